Top control
===========

The top's control logic sits in ``tsr_control`` under ``tsr_top``. It takes the
samples at the west edge, moves them into ``clk_dsp`` through an eight-word FIFO,
cuts them into blocks and launches them to the four banks. It also holds the
AHB-Lite slave, the register files of the four domains with the handshakes
between them, and the reset control that restarts every crossing around a reset
of either of its sides. ``tsr_top`` adds the four clock multiplexers, the banks
and the data units described in the merge, report, recorder and replay section.

========================  =========  ==================================================
unit                      clock      job
========================  =========  ==================================================
``tsr_reset_control``     all        domain resets, live flags, crossing sequences
``tsr_ahb_slave``         hclk       decode, wait states, ERROR, hclk side of handshakes
``tsr_registers_hclk``    hclk       ID and STATUS
``tsr_register_port``     far clock  far side of one register handshake (three copies)
``tsr_registers_dsp``     clk_dsp    CTRL, SHIFT, THRESHOLD, tracker settings, read-back
``tsr_registers_fe``      clk_fe     REC_CTRL, REC_WPTR
``tsr_registers_rp``      clk_rp     RP_START, RP_LENGTH, RP_CTRL, RP_STATUS
``tsr_config_sequencer``  clk_dsp    bank register writes to ``cfg_``, pending sets
``tsr_sample_input``      clk_fe     west-edge registers of ``fe_``
``tsr_sample_fifo``       both       eight words, Gray pointers, clk_fe to clk_dsp
``tsr_broadcast``         clk_dsp    block register, launch registers per bank
``tsr_recorder_link``     clk_rp     recorder write pointer and activity in clk_rp
========================  =========  ==================================================

Clock tree roots
----------------

Each functional tree starts at a ``tsr_clock_mux`` (``u_clock_mux_dsp``,
``u_clock_mux_fe``, ``u_clock_mux_rp``, ``u_clock_mux_hclk``) whose select is
``scan_mode``, so every top flop and every bank flop runs on ``scan_clk`` in
shift. Nothing else sits between a clock port and its tree.

Broadcast and configuration
---------------------------

The FIFO read side pops whenever it is not empty. The block register counts the
samples of a block from 0 to N-1 and marks N-1 as the swap. From there each
sample goes to a launch register set per bank, which drives ``bb_valid``,
``bb_index``, ``bb_data`` and ``bb_swap`` with no logic behind it. The bank
captures them on the falling edge, registers them on the next rising edge and
writes its buffer one edge later:

========================================  ==========================
stage                                     edge after block register
========================================  ==========================
launch register (bank pins)               1
bank falling-edge capture                 1.5
bank rising-edge register                 2
block buffer written                      3
========================================  ==========================

A register write to RATE_BASE, RATE_STEP, COUNT or COMMIT of bank b becomes one
``cfg_`` beat for bank b alone (addresses 0, 1, 2 and 7). A write to SHIFT
becomes one beat with address 3 for all four banks in the same cycle. The beat
is registered in the sequencer and then in the same launch register sets as the
broadcast, so ``cfg_`` and ``bb_`` have equal depth and a bank sees both in the
order in which the top issued them. The sequencer keeps each bank's pending
RATE_BASE, RATE_STEP and COUNT for read-back, updated at the edge that loads the
launch register. COUNT is limited to 1,024 there, as in the bank.

``block_start`` to the merge is a copy of ``bb_swap`` and ``block_mask`` is the
CTRL mask sampled at the same edge, so the merge takes the mask of each block at
the cycle in which the banks see its swap.

The tracker is started by each closed list, with entry 0 as its candidate. When
it finishes, ``list_ack`` to the merge and ``build`` to the report are one pulse,
and BLOCK_SEQ takes that list's sequence number.

Registers
---------

Every register is a 32-bit word. Accesses other than a word (``hsize`` other
than 2), addresses that are not word aligned or not in this table, and accesses
to a domain whose STATUS bit is set get an ERROR response. Unused bits read as 0
and write-only registers read as 0. Writes to read-only registers are ignored
with an OKAY response.

==============  ============  ======  =========  ===================================================
address         name          domain  reset      fields and behaviour
==============  ============  ======  =========  ===================================================
0x000           ID            hclk    constant   0x5453_5201
0x004           STATUS        hclk    see below  [0] clk_dsp, [1] clk_fe, [2] clk_rp in reset
0x100           CTRL          dsp     0          [3:0] bank enable mask, taken at each swap
0x104           SHIFT         dsp     0          [3:0]; a write is sent to all banks (cfg 3)
0x108           THRESHOLD     dsp     0          [15:0] Q8.8
0x10C           TRK_Q         dsp     0          [31:0]
0x110           TRK_R         dsp     0          [31:0]
0x114           TRK_PMAX      dsp     0          [31:0]
0x118           REPORT_DROPS  dsp     0          [15:0], read only
0x11C           BLOCK_SEQ     dsp     0          [31:0] sequence of the last closed list, read only
0x120           TRK_FREQ      dsp     0          tracker frequency, read only
0x124           TRK_RATE      dsp     0          tracker rate, read only
0x128           TRK_ACCEL     dsp     0          tracker rate of change, read only
0x200 + 0x20 b  RATE_BASE[b]  dsp     0          bank b pending value, read back from the top's copy
0x204 + 0x20 b  RATE_STEP[b]  dsp     0          as RATE_BASE
0x208 + 0x20 b  COUNT[b]      dsp     0          [10:0]; a written value above 1,024 reads as 1,024
0x20C + 0x20 b  COMMIT[b]     dsp     n/a        any write commits bank b; reads 0
0x300           REC_CTRL      fe      1          [0] record enable
0x304           REC_WPTR      fe      0          [12:0] next sample index, read only
0x400           RP_START      rp      0          [10:0] first beat
0x404           RP_LENGTH     rp      0          [11:0] beats
0x408           RP_CTRL       rp      n/a        [0] a write of 1 starts a replay; reads 0
0x40C           RP_STATUS     rp      0          [0] busy, [1] overran, [31:16] overrun count
==============  ============  ======  =========  ===================================================

AHB timing
----------

ID and STATUS are served with no wait state. The data phase of any other
register holds ``ahb_hreadyout`` low while the access crosses into the
register's domain. ``ahb_hreadyout``, ``ahb_hresp`` and ``ahb_hrdata`` leave
flops, and ``ahb_hrdata`` is zero outside a read's last data cycle.

=======================================  ================================================
case                                     data phase
=======================================  ================================================
ID, STATUS, any write to them            0 wait states, OKAY
clk_dsp register                         5 to 8 wait states
clk_fe register                          7 to 11 wait states
clk_rp register                          6 to 8 wait states
ERROR                                    (hreadyout, hresp) = (0, 1), then (1, 1)
=======================================  ================================================

The wait states are those measured by the unit testbench with back-to-back
accesses and 0 to 3 idle cycles between them. An access to an idle handshake
takes 2 + ceil(4 T_far / T_hclk) + 3 wait states at most: two hclk edges to load
the held access and raise the request, up to three edges of the far clock to
synchronize it and one to perform it, and three hclk edges to see the
acknowledge. A following access first waits for the acknowledge to fall.

A domain's STATUS bit is the output of that domain's reset synchronizer taken
through two hclk flops. It is set at most three hclk cycles after the reset
asserts and clears at most three cycles of the domain's clock plus three hclk
cycles after it is released. An access is answered with ERROR when the bit is
set at the address phase or while the access waits, and also when the crossing
restarts while the access is in flight. A request that reaches the far side
within the synchronizer latency of a reset's assertion can complete with OKAY
and its effect is then cleared by that reset.

``hresetn`` resets the slave directly, with no synchronizer, because the fabric
releases it at an hclk edge. The slave shows ``hreadyout`` high and OKAY during
reset and samples a transfer at the first edge with ``hresetn`` high. If
``hresetn`` was shorter than its minimum length, the first access to another
domain waits on ``hreadyout`` until the handshake runs again and is then served.

Register handshake
------------------

The slave keeps one held access (word address, direction, write data) and one
request flop per domain. The held registers are loaded one hclk edge before the
request rises and never while a request or acknowledge is high, so the far side
only samples settled values and they need no reset. The far side
(``tsr_register_port``) synchronizes the request, performs the access in one
cycle with a write strobe and a read of its register file, captures the read
data in a held register and raises the acknowledge. The slave ends the data
phase when it sees the acknowledge and drops the request, and the far side drops
the acknowledge when it sees the request low. A four-phase handshake never needs
a reset to agree on its phase, which is what the reset sequence below relies on.

Resets
------

Domain resets and live flags
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``rst_dsp_n``, ``rst_fe_n`` and ``rst_rp_n`` are asserted asynchronously and
released through a ``tsr_reset_sync`` in their own clock. ``hresetn`` is used as
it comes. Each domain also has a live flag, its synchronized reset taken through
two more flops of its own clock, so that logic which feeds a crossing stops at a
clock edge of its own domain rather than at the moment the reset asserts.

Registers that feed or terminate a crossing are never cleared by their own
domain's asynchronous reset. Their asynchronous reset is a quiet reset, asserted
only while all four resets are low, when no logic anywhere can read them. It is
released through a ``tsr_reset_sync`` in each clock. All other clearing is done
synchronously, by the sequence below, in each side's own clock. The reasoning is
that of the synchronization reference (*Synchronization problems in digital
devices*, section "Solving the problem"): a memory element may only take a new
value at its clock when the values it takes have settled. A Gray pointer that
jumps from 0101 to 0000 at an arbitrary time offers the reading flops a
transition of several bits and therefore a value that belongs to neither state.

Crossing sequence
~~~~~~~~~~~~~~~~~

Each crossing has two controllers (``tsr_crossing_side``), one in each clock,
which exchange a two-bit state through two-flop synchronizers. The states are
in Gray order, so a synchronized copy always shows a state that was passed:

========  ====  ======================================================================
state     code  meaning and exit
========  ====  ======================================================================
RUN       00    crossing in use; leaves when the own domain enters a reset not yet
                served, or when the other side shows ISOLATE or CLEAR
ISOLATE   01    this side has stopped using the crossing; leaves when the other side
                shows ISOLATE or CLEAR
CLEAR     11    this side's crossing registers are held clear; leaves after one
                edge in CLEAR once the other side shows CLEAR or RELEASE
RELEASE   10    still held clear; leaves when the other side no longer shows CLEAR
========  ====  ======================================================================

A side clears its registers only after the other side has isolated, and uses
the crossing again one edge after RUN, when the other side's cleared values have
passed its data synchronizers. A sequence runs to the end while the reset is
still held and marks the reset as served, so a long reset does not restart it.
A reset that ends early simply lets the sequence finish.

==================================  ============  ======================================
crossing                            sides         isolated means
==================================  ============  ======================================
sample FIFO                         fe, dsp       no push; read side sees the FIFO empty
register handshake to clk_dsp       hclk, dsp     no request raised, far side ignores it
register handshake to clk_fe        hclk, fe      as above
register handshake to clk_rp        hclk, rp      as above
recorder pointer and activity       fe, rp        replay sees the last settled pointer
==================================  ============  ======================================

Flops and their resets:

==========================================  ===================  ==========================
flops                                       asynchronous reset   synchronous clear
==========================================  ===================  ==========================
AHB slave state, ``hrdata``, target         ``hresetn``          none
request flops, ack synchronizers            quiet (hclk)         handshake CLEAR (hclk)
far-side acknowledge, request synchronizer  quiet (far clock)    handshake CLEAR (far)
FIFO write pointers, read pointer copy      quiet (clk_fe)       FIFO CLEAR (clk_fe)
FIFO read pointers, write pointer copy      quiet (clk_dsp)      FIFO CLEAR (clk_dsp)
block register count                        ``rst_dsp_n`` sync   FIFO CLEAR (clk_dsp)
fe sample valid, REC_CTRL                   quiet (clk_fe)       live flag low
recorder writer (``tsr_recorder_write``)    recorder CLEAR,      none
                                            registered
recorder pointer copy in clk_rp             quiet (clk_rp)       recorder CLEAR (clk_rp)
live flags, sequence controllers            quiet                none
clk_dsp registers, launch registers,        ``rst_dsp_n`` sync   none
merge, tracker, report, banks
clk_rp registers, replay                    ``rst_rp_n`` sync    none
held address, data and read data, FIFO      none                 none (qualified)
words, sample data
==========================================  ===================  ==========================

The writer only has a reset pin, so its side of the recorder crossing is cleared
through a flop that drives its reset low at a clk_fe edge once the replay side
has isolated. Its pointers and REC_WPTR return to 0 after a reset of either
clk_fe or clk_rp, and the memories keep their contents.

Reset of one domain alone
~~~~~~~~~~~~~~~~~~~~~~~~~

=============  ===============================================================================
reset          effect
=============  ===============================================================================
rst_dsp_n      banks, merge, tracker, report and clk_dsp registers reset; ``trk_tvalid`` low;
               the sample FIFO and the clk_dsp handshake restart; samples arriving meanwhile
               are dropped; after release the next sample is index 0 of a new block
rst_fe_n       no sample is taken (``fe_valid`` ignored); REC_CTRL returns to 1; the FIFO, the
               clk_fe handshake and the recorder pointer restart, the writer's pointers
               return to 0; the partial block in clk_dsp is dropped and the next sample is
               index 0 of a new block
rst_rp_n       replay and clk_rp registers reset; ``rp_tvalid`` low; the clk_rp handshake
               and the recorder pointer restart, so the writer's pointers return to 0
hresetn        the slave resets; the three handshakes restart; no register of another domain
               changes
=============  ===============================================================================

Minimum reset lengths
~~~~~~~~~~~~~~~~~~~~~

A reset must last until every crossing of its domain has run its sequence, so
that the first access or sample after it finds every crossing running. For a
reset of a domain with clock period T and a partner with period T_p, counting
the worst case of each synchronizer (three edges):

- live flag low: 3 T, then ISOLATE: 1 T
- partner sees it and isolates, then clears: 4 T_p + 1 T_p
- own side sees the partner isolated and clears, one edge in CLEAR: 4 T + 1 T
- partner sees CLEAR, releases; own side sees it and runs one edge later: 4 T_p + 5 T

which gives 13 T + 8 T_p for the own side and 9 T + 10 T_p for the partner. The
slowest partner sets the length:

=============  ==============  ====================  =========  ===========================
reset          own period      slowest partner       bound      minimum length
=============  ==============  ====================  =========  ===========================
rst_dsp_n      8.51 ns         clk_fe, 25 ns         327 ns     40 clk_dsp cycles (340 ns)
rst_fe_n       25 ns           hclk, 20 ns           485 ns     20 clk_fe cycles (500 ns)
rst_rp_n       10 ns           clk_fe, 25 ns         340 ns     35 clk_rp cycles (350 ns)
hresetn        20 ns           clk_fe, 25 ns         460 ns     24 hclk cycles (480 ns)
=============  ==============  ====================  =========  ===========================

All four clocks must run during a reset. Several resets may overlap in any
order. If all four are low together the quiet reset clears every crossing at
once and no sequence is needed after it.

In ``scan_mode`` every reset synchronizer, the quiet ones included, passes its
input straight through.

Verification
------------

``tests/unit/run_topcontrol.sh`` builds ``tests/unit/topcontrol_tb.sv`` with
Verilator and runs it on ``tsr_control`` at the nominal clock periods. The
testbench keeps a sample source at one sample per clk_fe cycle, checks every
broadcast beat (tags in order, the same beat on all four banks, ``bb_swap`` at
index N-1, a restart only at index 0) and flags any cycle in which a running read
side sees its copy of a Gray pointer change by more than one bit. It covers:

- every register, read and written, with its width, limit and side effect
  (``cfg_`` beats, replay start, record enable, tracker settings)
- ERROR for byte, halfword and doubleword sizes, a misaligned address and
  unmapped addresses in each region
- an access in the first cycle after ``hresetn``, after a minimum-length and a
  short ``hresetn``, and ``hresetn`` in the middle of a transfer to clk_dsp
- each reset alone at its minimum length during sample traffic and register
  accesses, with STATUS, ERROR on the reset domain, OKAY on the others, and the
  register contents afterwards
- no sample reaching clk_dsp while clk_fe is held in reset, and a new block from
  index 0 afterwards
- the sequence length of each reset alone, from 12 random start phases, against
  the minimum lengths above (measured worst case: 231 ns, 350 ns, 238 ns and 305
  ns for rst_dsp_n, rst_fe_n, rst_rp_n and hresetn)
- all four resets together

The run ends with ``171 passed, 0 failed``. With the FIFO's write side cleared
by ``rst_fe_n`` directly, the bench replays stale words into clk_dsp and reports
the pointer jump, which is the failure the sequence is there to prevent.

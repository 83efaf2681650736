Keighley-TSR interface
======================

This is what is seen at the ports and registers of ``tsr_top`` and of the
hardened bank ``tsr_bank``. It is the reference for the testbench. The design
behind it, its sizes and its clocking are in the Keighley-TSR plan.

Cycles are counted in rising edges of the clock named, from the edge that
samples the input in question (edge 0). N is the FFT length, 2^FFT_LOG2 from
``tsr_pkg`` (128, FFT_LOG2 = 7), and C a bank's active COUNT. Where two requests can meet on
one address or resource, the outcome is stated, or the order is stated to be
free.

Top ports
---------

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - clock
     - meaning
   * - ``clk_dsp``, ``clk_fe``, ``clk_rp``, ``hclk``, ``scan_clk``
     - in
     - 
     - clocks, see the plan
   * - ``rst_dsp_n``, ``rst_fe_n``, ``rst_rp_n``, ``hresetn``
     - in
     - 
     - active-low domain resets, asserted asynchronously
   * - ``fe_valid``
     - in
     - ``clk_fe``
     - one sample in this cycle
   * - ``fe_i[15:0]``, ``fe_q[15:0]``
     - in
     - ``clk_fe``
     - two's complement I and Q, with ``fe_valid``
   * - ``trk_tvalid``, ``trk_tdata[63:0]``, ``trk_tlast``
     - out
     - ``clk_dsp``
     - tracker report, AXI4-Stream master
   * - ``trk_tready``
     - in
     - ``clk_dsp``
     - 
   * - ``rp_tvalid``, ``rp_tdata[63:0]``, ``rp_tlast``
     - out
     - ``clk_rp``
     - replay, AXI4-Stream master
   * - ``rp_tready``
     - in
     - ``clk_rp``
     - 
   * - ``ahb_hsel``, ``ahb_haddr[11:0]``, ``ahb_htrans[1:0]``,
       ``ahb_hwrite``, ``ahb_hsize[2:0]``, ``ahb_hwdata[31:0]``,
       ``ahb_hready``
     - in
     - ``hclk``
     - AHB-Lite slave
   * - ``ahb_hreadyout``, ``ahb_hrdata[31:0]``, ``ahb_hresp``
     - out
     - ``hclk``
     - 
   * - ``scan_mode``, ``scan_en``, ``scan_in[23:0]``
     - in
     - ``scan_clk``
     - scan; 0 in function
   * - ``scan_out[23:0]``
     - out
     - ``scan_clk``
     - 

Port timing counts from the mean clock arrival at the port registers.

.. list-table::
   :header-rows: 1

   * - ports
     - edge
     - input delay max, min
     - output delay max, min
   * - ``fe_``
     - west
     - 10.0, 1.0 ns
     - 
   * - ``trk_``
     - east
     - 3.8, 0 ns
     - 3.8, 0 ns
   * - ``rp_``
     - south
     - 5.0, 1.0 ns
     - 5.0, -0.3 ns
   * - ``ahb_``
     - south
     - 11.0, 1.0 ns
     - 11.0, -0.3 ns

Front-end samples
-----------------

A sample is taken at a ``clk_fe`` edge with ``fe_valid`` high, at most one per
cycle. The receiver sends 100 ksps, and the testbench may send up to one per
cycle. Every sample goes to the search and, while recording is enabled, to the
recorder. Samples are counted into blocks of N from the first sample after a
reset, and sample k of a block goes to the banks with ``bb_index`` = k.

Tracker report stream
---------------------

The top sends one packet per closed candidate list, 11 beats of 64 bits, with
``trk_tlast`` on beat 10. It obeys AXI4-Stream: ``trk_tdata`` and ``trk_tlast``
hold while ``trk_tvalid`` is high and ``trk_tready`` low, and ``trk_tvalid``
never falls before the beat is taken, except by ``rst_dsp_n``.

.. list-table::
   :header-rows: 1

   * - beat
     - fields
   * - 0
     - [63:32] sequence number of the list, [31:16] REPORT_DROPS when the
       packet was built, [15:12] enable mask of the block, [11:8]
       ``res_overrun`` seen per enabled bank, [4] detected, [3:0] valid
       candidates (0 to 8)
   * - 1 to 8
     - candidate k-1, strongest first: [63:32] peak, [31] valid, [29:28] bank,
       [25:16] hypothesis, [8:0] bin (zero-extended, so [8:7] are zero at
       N = 128); all zero if not valid
   * - 9
     - [63:32] tracker frequency, [31:0] tracker rate
   * - 10
     - [63:32] tracker rate of change, [31:0] mean of the strongest candidate
       (zero when there is none)

Bits not named are zero. The sequence number counts blocks from 0 after
``rst_dsp_n`` and steps by one per block, so a gap shows a block that got no
list, and a packet cut by a reset shows as a header that follows a beat
without ``trk_tlast``.

The packet buffer holds one packet. It counts as empty once beat 10 has moved
into the output register, so a new packet can be taken while beat 10 still
waits for ``trk_tready``. A packet that finds the buffer holding beats is
dropped and REPORT_DROPS counts it. A packet is built when the tracker has
finished its update for the list, which takes 118 cycles for an accepted
detection without halving, 29 to 52 for a miss, a rejection or a restart, and
fewer than 900 in the worst case. With
``trk_tready`` high a packet takes 11 cycles, beat 0 one cycle after the
build.

Replay stream
-------------

The recorder holds the last 8,192 samples as 8-bit I and Q. Sample index s
(13 bits) wraps at 8,192. Each 16-bit recorder sample is stored as

  I8 = sat((I16 + 128) >> 8)  to [-128, 127], with an arithmetic shift,

and the same for Q, so only inputs from 32,640 up saturate. Beat b (0 to 2,047)
holds samples 4b to 4b+3, sample 4b+j in ``rp_tdata[16j+15:16j]`` with I in
the high byte.

A write of 1 to RP_CTRL[0] starts a replay with RP_START and RP_LENGTH as they
are at that moment. The replay sends RP_LENGTH data beats from beat RP_START
on, wrapping at 2,048, and then one status beat with ``rp_tlast``:

.. list-table::
   :header-rows: 1

   * - status beat bits
     - meaning
   * - [63]
     - overrun: the replay ended at a beat that failed the check
   * - [47:32]
     - data beats sent
   * - [10:0]
     - RP_START
   * - others
     - zero

While recording is active, the next beat of the replay is checked against
the writer's word pointer as seen in ``clk_rp``, in every cycle while data
beats remain and not only when the beat is read. With w\ :sub:`b` = REC_WPTR
>> 2 as seen in ``clk_rp``, the beat that holds the next sample to be stored,
beat b passes only if
4 <= (b - w\ :sub:`b`) mod 2048 <= 2044 (REC_GUARD_BEATS = 4). A beat that fails
is not read: the status beat follows the beats already read with overrun set,
the overrun count steps and RP_STATUS[1] is set until the next start.
Recording counts as active from before the first write after REC_CTRL[0] is
set until after the last write once it is cleared. With recording frozen,
every beat is read.

With ``rp_tready`` high the replay sends one beat per cycle, except one idle
cycle before the status beat of a replay that ends on overrun. A start sampled
at edge 0 sets RP_STATUS busy at edge 0 and shows the first beat on
``rp_tvalid`` at edge 4. Busy falls at the edge that takes the status beat.

AHB-Lite slave
--------------

The slave takes 32-bit single transfers (``ahb_hsize`` = 2) to word-aligned
addresses. A transfer is sampled when ``ahb_hsel``, ``ahb_hready`` and
``ahb_htrans[1]`` (NONSEQ or SEQ) are high; IDLE and BUSY get a zero-wait
OKAY. The slave answers with a two-cycle ERROR response (``ahb_hreadyout``
low with ``ahb_hresp`` high, then both high) to:

- any ``ahb_hsize`` other than 2, or an address not word aligned
- an unmapped address
- an access to a register whose domain is in reset (STATUS shows it)

ID and STATUS answer with no wait state. A register of another domain is
reached by a four-phase request and acknowledge handshake with held address
and data, and ``ahb_hreadyout`` stays low until the acknowledge returns. A
write takes effect in its domain when the request arrives there, and a read
returns the value at that moment. ``ahb_hreadyout``, ``ahb_hresp`` and
``ahb_hrdata`` leave flops, and ``ahb_hrdata`` is zero outside the last data
cycle of a read. Reads of write-only registers and unused bits return 0, and
writes to read-only registers are ignored with an OKAY response.

.. list-table::
   :header-rows: 1

   * - access
     - data phase
   * - ID, STATUS
     - 0 wait states, OKAY
   * - ``clk_dsp`` register
     - 5 to 8 wait states
   * - ``clk_fe`` register
     - 7 to 11 wait states
   * - ``clk_rp`` register
     - 6 to 8 wait states
   * - ERROR
     - (``ahb_hreadyout``, ``ahb_hresp``) = (0, 1), then (1, 1)

The wait states were measured with back-to-back accesses and 0 to 3 idle
cycles between them. An access to an idle handshake takes at most
2 + ceil(4 T\ :sub:`far` / T\ :sub:`hclk`) + 3 wait states, and a following
access to the same domain first waits for the acknowledge to fall.

Registers
~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 10 14 8 8 60

   * - address
     - name
     - domain
     - access
     - fields (reset value 0 unless stated)
   * - 0x000
     - ID
     - hclk
     - RO
     - 0x5453_5201
   * - 0x004
     - STATUS
     - hclk
     - RO
     - [0] ``clk_dsp`` domain in reset, [1] ``clk_fe`` in reset, [2] ``clk_rp``
       in reset
   * - 0x100
     - CTRL
     - dsp
     - RW
     - [3:0] bank enable mask, latched with each block at its swap
   * - 0x104
     - SHIFT
     - dsp
     - RW
     - [3:0] requantizer shift of all four banks
   * - 0x108
     - THRESHOLD
     - dsp
     - RW
     - [15:0] unsigned Q8.8, detection threshold
   * - 0x10C
     - TRK_Q
     - dsp
     - RW
     - tracker process noise, Q7.25 signed
   * - 0x110
     - TRK_R
     - dsp
     - RW
     - tracker measurement noise, Q7.25 signed; the tracker applies a floor
       of 0x0020_0000
   * - 0x114
     - TRK_PMAX
     - dsp
     - RW
     - covariance ceiling, Q7.25; all 32 bits read back, and the tracker uses
       [30:0]
   * - 0x118
     - REPORT_DROPS
     - dsp
     - RO
     - [15:0] packets dropped on a full report buffer, saturating at 65,535
   * - 0x11C
     - BLOCK_SEQ
     - dsp
     - RO
     - sequence number of the last list that the tracker has finished,
       whether or not its packet was dropped
   * - 0x120
     - TRK_FREQ
     - dsp
     - RO
     - tracker frequency, Q7.25 bins, modulo N
   * - 0x124
     - TRK_RATE
     - dsp
     - RO
     - tracker rate, Q7.25 bins per block
   * - 0x128
     - TRK_ACCEL
     - dsp
     - RO
     - tracker rate of change, Q7.25 bins per block squared
   * - 0x200 + 0x20 b
     - RATE_BASE[b]
     - dsp
     - RW
     - bank b pending RATE_BASE, b = 0 to 3
   * - 0x204 + 0x20 b
     - RATE_STEP[b]
     - dsp
     - RW
     - bank b pending RATE_STEP
   * - 0x208 + 0x20 b
     - COUNT[b]
     - dsp
     - RW
     - [10:0] bank b pending COUNT
   * - 0x20C + 0x20 b
     - COMMIT[b]
     - dsp
     - WO
     - any write commits bank b
   * - 0x210 + 0x20 b
     - SET_BLOCK[b]
     - dsp
     - RO
     - [31:0] sequence number of the first block that bank b searched with
       its active set
   * - 0x300
     - REC_CTRL
     - fe
     - RW
     - [0] record enable, reset value 1
   * - 0x304
     - REC_WPTR
     - fe
     - RO
     - [12:0] index of the next sample to be stored
   * - 0x400
     - RP_START
     - rp
     - RW
     - [10:0] first beat
   * - 0x404
     - RP_LENGTH
     - rp
     - RW
     - [11:0] data beats; 0 sends the status beat alone, above 2,048 sends
       2,048 and reads back as written
   * - 0x408
     - RP_CTRL
     - rp
     - WO
     - [0] a write of 1 starts a replay; ignored while one runs
   * - 0x40C
     - RP_STATUS
     - rp
     - RO
     - [0] busy, [1] last replay overran, [31:16] overrun count, saturating at
       65,535

The tracker formats are Q(L).(32-L) with L = FFT_LOG2, that is Q7.25 at
N = 128, so the integer range is one transform, [-N/2, N/2) bins.

Search configuration
~~~~~~~~~~~~~~~~~~~~

A write to RATE_BASE[b], RATE_STEP[b], COUNT[b] or COMMIT[b] is sent to bank b
as one ``cfg_`` beat, and a write to SHIFT to all four banks in one cycle
(bank address 3). Each bank keeps three sets of RATE_BASE, RATE_STEP and
COUNT:

- pending: written by the registers, read back at their addresses
- staged: a snapshot of the pending set taken by COMMIT; later pending writes
  do not change it
- active: used by the blocks that start after the swap at which it was taken

At each swap, a valid staged set becomes the active set and the staged set is
marked empty, and the pending SHIFT becomes the active SHIFT of every bank. A
block runs with the active set and SHIFT of the swap that started it, so a
block never mixes two sets, and all banks requantize one block with one SHIFT.
A write to COUNT[b] stores the whole 32-bit value taken unsigned, limited to
1,024. CTRL takes effect at the next swap in the same way: a block is searched
by the banks enabled at its swap.

The ``cfg_`` path and the ``bb_`` path have the same depth, so a register write
and a swap that the top issues in one ``clk_dsp`` cycle meet in the bank in one
cycle. Such a write lands after the swap.

SET_BLOCK[b] tells software which reports a committed set applies to. At the
swap that makes bank b's staged set active, SET_BLOCK[b] takes the number of
the block that this swap starts, which is the sequence number of that block's
report. Every report from that number on, up to the next change of
SET_BLOCK[b], has bank b's entries searched with the set, so an entry's
hypothesis h gives the rate RATE_BASE + h x RATE_STEP of that set. The
register changes at the ``clk_dsp`` edge at which the top launches the swap to
the banks. The addresses 0x214 to 0x21C + 0x20 b are unmapped.

Where requests meet
-------------------

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - case
     - outcome
   * - recorder write and replay read
     - never on one address while recording: a beat within 4 beats of the
       writer at either end is not read and the replay ends with overrun;
       with recording frozen there is no write
   * - replay stalled by ``rp_tready`` while recording
     - up to five beats wait in the output queue and reads stop; the next
       beat is still checked every cycle, so when the writer enters its guard
       during the stall the replay ends there with overrun, after the queued
       beats
   * - RP_CTRL start while a replay runs
     - ignored, and so is a start that arrives at the edge that takes the
       status beat; RP_START and RP_LENGTH written during a replay are used by
       the next start
   * - results of several banks in one cycle
     - inserted into the list bank 0 first
   * - equal peak powers in the merge
     - an equal power never displaces an entry, so the earlier insertion stays
       ahead, and within one cycle the lower bank
   * - equal powers within one spectrum
     - the lowest bin wins
   * - more than eight results in a block
     - the list keeps the eight strongest; the rest are lost
   * - result of a bank not enabled for its block
     - dropped, overrun included
   * - a block that finds both lists busy
     - gets no list; its results are dropped and its sequence number is skipped
   * - full report buffer
     - the packet is dropped and REPORT_DROPS steps, saturating; a packet
       built at the edge at which beat 10 leaves the buffer is taken
   * - swap during a transform
     - the transform completes from the half it latched; if hypotheses were
       still to start, it carries ``res_last`` and ``res_overrun``
   * - configuration written mid-block
     - goes to the pending set; the running block keeps its active set
   * - COMMIT mid-block
     - the staged set becomes active at the next swap
   * - COMMIT, then a pending write before the swap
     - the staged set keeps the values of the COMMIT
   * - COMMIT and swap in one cycle at the bank
     - the COMMIT lands after the swap; its set becomes active at the
       following swap
   * - SHIFT written mid-block
     - all four banks change SHIFT at the next swap, with or without COMMIT
   * - two COMMITs before one swap
     - the second snapshot replaces the first
   * - COUNT = 0
     - one null result per block (hypothesis 0, bin 0, peak 0, mean 0) with
       ``res_last``; it is inserted like any result, so it is a valid
       candidate of peak 0 when fewer than eight stronger entries exist
   * - COUNT written above 1,024
     - 1,024 is stored and read back
   * - access to a domain in reset
     - ERROR; a write is lost, a read returns 0
   * - access pending when its domain enters reset
     - ERROR once STATUS shows the reset or the crossing restarts; a request
       that reached the far side within the synchronizer latency of the
       assertion may complete with OKAY, and its effect is then cleared by the
       reset
   * - CTRL written in the cycle of a swap
     - the swap takes the old mask; the new one applies from the following
       swap
   * - TRK_FREQ, TRK_RATE, TRK_ACCEL read during a tracker update
     - the update runs from the close of a list until its packet is built;
       a read in that time may return a partly updated state, so the report
       packet is the consistent copy
   * - THRESHOLD, TRK_Q, TRK_R or TRK_PMAX written during a tracker update
     - the tracker reads these registers while it runs, so such a write may
       take effect within the update in progress
   * - counters at their limits
     - REPORT_DROPS and the overrun count stay at 65,535; the sequence number
       wraps at 2^32

Bank ports
----------

Every bank port is on ``clk_dsp``, on the bank's south edge.

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - meaning
   * - ``clk_dsp``, ``rst_dsp_n``
     - in
     - clock and reset; ``rst_dsp_n`` arrives as at the top's port and the
       bank releases it through its own synchronizer
   * - ``bb_valid``
     - in
     - one sample in this cycle
   * - ``bb_index[FFT_LOG2-1:0]``
     - in
     - position of the sample in its block ([6:0] at N = 128)
   * - ``bb_data[31:0]``
     - in
     - I in [31:16], Q in [15:0], two's complement
   * - ``bb_swap``
     - in
     - with ``bb_valid``: last sample of the block (index N-1); the halves
       exchange after it is written
   * - ``cfg_valid``
     - in
     - one register write in this cycle
   * - ``cfg_addr[2:0]``, ``cfg_data[31:0]``
     - in
     - register address and data
   * - ``res_valid``
     - out
     - one cycle per result, at least eight cycles after the bank's result
       before
   * - ``res_last``
     - out
     - with ``res_valid``: last result of the block, exactly one per block
   * - ``res_overrun``
     - out
     - with ``res_last``: the block was cut short by the next swap
   * - ``res_hyp[9:0]``
     - out
     - hypothesis index h
   * - ``res_bin[FFT_LOG2-1:0]``
     - out
     - bin of the peak ([6:0] at N = 128), natural order; on equal power the
       lowest bin
   * - ``res_peak[31:0]``
     - out
     - largest bin power I\ :sup:`2` + Q\ :sup:`2`, saturating at 2^32 - 1
   * - ``res_mean[31:0]``
     - out
     - sum of the N bin powers shifted right by FFT_LOG2, truncated
   * - ``scan_mode``, ``scan_en``, ``scan_in[3:0]``, ``scan_out[3:0]``
     - 
     - scan; the chains are stitched in the layout

The bank captures ``bb_`` and ``cfg_`` on the falling edge of ``clk_dsp`` and
registers them again on the next rising edge. Every ``res_`` output leaves a
rising-edge register and holds its value until the next result.

Bank registers
~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - ``cfg_addr``
     - name
     - format
     - takes effect
   * - 0
     - RATE_BASE
     - signed 32-bit, 2^-32 cycle per sample squared
     - pending, staged by COMMIT, active at the next swap
   * - 1
     - RATE_STEP
     - signed 32-bit, same units
     - as RATE_BASE
   * - 2
     - COUNT
     - unsigned, 0 to 1,024; a larger 32-bit value is stored as 1,024
     - as RATE_BASE
   * - 3
     - SHIFT
     - unsigned, ``cfg_data[3:0]``
     - pending, active at the next swap without COMMIT
   * - 7
     - COMMIT
     - data ignored
     - snapshot of pending RATE_BASE, RATE_STEP and COUNT into the staged
       set, marked valid
   * - 4 to 6
     - 
     - 
     - ignored

Every bank register resets to zero, so a bank sends one null result per block
until it is configured.

Bank results
~~~~~~~~~~~~

With the bank idle, a swap presented at the ports in cycle k starts hypothesis
0 in cycle k+3 and hypothesis h in cycle k + 3 + 144 h. Results leave in the
order of their hypotheses, block after block. The result of hypothesis h has
``res_valid`` 298 cycles after its start, so in steady state results are 144
cycles apart (FRAME_CYCLES).

.. list-table::
   :header-rows: 1

   * - case
     - ``res_hyp``
     - ``res_bin``, ``res_peak``, ``res_mean``
     - ``res_last``
     - ``res_overrun``
   * - hypothesis h < C-1
     - h
     - of the spectrum
     - 0
     - 0
   * - hypothesis C-1
     - C-1
     - of the spectrum
     - 1
     - 0
   * - hypothesis in flight when the block is cut
     - h
     - of the spectrum
     - 1
     - 1
   * - COUNT = 0
     - 0
     - 0
     - 1
     - 0

COUNT = 0 gives ``res_valid`` in cycle k+3, or eight cycles after the last
result of the block before if that is still in the pipeline (after a swap
during the flush frame of the block before) or left less than eight cycles
earlier, so results leave in block order and are at least eight cycles
apart. A swap presented at the ports in cycle k cuts the block when slot 0 of
its last hypothesis falls in cycle k + 2 or later. A swap that
arrives after the last hypothesis has started is not an overrun: that
hypothesis and the flush frame complete, and the new block starts after them.
Swaps must be at least 289 cycles apart (2 x FRAME_CYCLES + 1), which the
top's sample rate guarantees: at one sample per ``clk_fe`` cycle they are 376
cycles apart.

Resets
------

Each reset is asserted asynchronously and may be asserted at any time. While
a domain is in reset, no port of that domain takes a transfer:

- ``rst_fe_n``: ``fe_valid`` is ignored.
- ``rst_dsp_n``: ``trk_tvalid`` is low; the banks take no ``bb_`` or ``cfg_``
  beat and send no result.
- ``rst_rp_n``: ``rp_tvalid`` is low.
- ``hresetn``: ``ahb_hreadyout`` is high and ``ahb_hresp`` low, as AHB-Lite
  requires.

A domain leaves reset when its reset has passed the synchronizer in its own
clock, at the second or third rising edge after the reset input rises, so the
first transfer is taken from the third edge on. The ``fe_`` port waits for
the domain's live flag as well and takes its first sample at the fifth
``clk_fe`` edge after ``rst_fe_n`` rises. ``hresetn`` has no
synchronizer: the slave shows ``ahb_hreadyout`` high and OKAY during reset and
samples a transfer at the first ``hclk`` edge with ``hresetn`` high. A STATUS
bit is set at most three ``hclk`` cycles after its domain's reset asserts and
clears at most three cycles of the domain's clock plus three ``hclk`` cycles
after it is released. While it is set, an access to that domain gets ERROR.
If ``hresetn`` was shorter than its minimum length, the first access to
another domain waits on ``ahb_hreadyout`` until its handshake runs again and
is then served.

At every crossing a reset of either side clears both sides, in this order:

1. The side in reset stops using the crossing at an edge of its own clock.
2. The other side sees that through a synchronizer and stops using the
   crossing too, at an edge of its clock.
3. When each side sees the other stopped, it clears its pointers, handshake
   flops and held data synchronously.
4. When each side sees the other cleared, the crossing restarts, still
   inside the reset.

No running logic is ever cleared asynchronously, so a reset of one domain
cannot make a live domain see a false pointer, a partial count or half-loaded
data. Crossing registers are cleared asynchronously only when all four resets
are asserted together. A reset held for its minimum length in the plan
completes the sequence before it ends. A shorter one lets the sequence finish
after it, and the crossing is not used until then. Samples that arrive after
a short ``rst_fe_n``, before its crossings restart, may be dropped by the
search and the recorder.

.. list-table::
   :header-rows: 1

   * - crossing
     - sides
     - the side stopped
   * - sample FIFO
     - ``clk_fe``, ``clk_dsp``
     - no push; the read side sees the FIFO empty
   * - register handshakes
     - ``hclk`` and each of ``clk_dsp``, ``clk_fe``, ``clk_rp``
     - no request raised; the far side ignores requests
   * - recorder pointer and activity
     - ``clk_fe``, ``clk_rp``
     - the replay sees the last settled pointer

.. list-table::
   :header-rows: 1
   :widths: 18 20 62

   * - reset alone
     - crossing or port
     - effect
   * - ``rst_fe_n``
     - ``fe_`` port
     - samples ignored from the first ``clk_fe`` edge after the assertion
       until the fifth edge after ``rst_fe_n`` rises
   * - 
     - recorder
     - REC_WPTR returns to 0, a held half word is lost, memory contents are
       kept; REC_CTRL returns to 1, so recording restarts at sample 0
   * - 
     - sample FIFO into ``clk_dsp``
     - cleared on both sides; every sample taken before the assertion
       reaches the search; the block count in ``clk_dsp`` restarts, the
       partial block is dropped without a swap and the next sample is index 0;
       the banks finish their current block undisturbed
   * - 
     - recorder pointer into ``clk_rp``
     - a running replay checks against the last pointer seen before the
       reset, then against pointer 0 with recording active, so it may end
       with overrun near beat 0
   * - 
     - REC_CTRL, REC_WPTR
     - ERROR while STATUS[1] is set
   * - ``rst_dsp_n``
     - banks, merge, tracker, report
     - cleared; every bank register returns to zero, the list and the packet
       buffer are emptied, REPORT_DROPS and the sequence number return to 0,
       and the tracker state is zero until the first detection restarts the
       track at its bin with P = TRK_PMAX I
   * - 
     - ``trk_`` port
     - ``trk_tvalid`` low at once; a packet in flight is cut without
       ``trk_tlast``
   * - 
     - sample FIFO from ``clk_fe``
     - cleared on both sides; samples arriving meanwhile are recorded but
       dropped from the search, and after release the next sample is index 0
       of a new block; a sample taken at the ``fe_`` port within 40 ns of the
       release may be index 0 or be dropped, earlier ones are dropped and
       later ones are in the new block
   * - 
     - dsp registers
     - return to their reset values; ERROR while STATUS[0] is set
   * - ``rst_rp_n``
     - ``rp_`` port
     - ``rp_tvalid`` low at once; a replay in flight is cut without
       ``rp_tlast``, RP_STATUS returns to 0
   * - 
     - recorder pointer from ``clk_fe``
     - cleared on both sides; memory contents are kept and REC_CTRL keeps its
       value. The writer goes on
       storing samples and returns to sample 0 at one ``clk_fe`` edge, 120 to
       190 ns after the assertion. A sample steps the pointer at the second
       ``clk_fe`` edge after the ``fe_`` port takes it. Samples that step it
       before the return are stored at the old pointer and later ones from
       sample 0. A sample that steps it at the return completes its word at
       the old pointer if its index is odd and becomes sample 0 if it is even.
       An even sample still waiting for its partner at the return becomes
       sample 0, so every sample is stored.
   * - 
     - rp registers
     - return to their reset values; ERROR while STATUS[2] is set
   * - ``hresetn``
     - AHB-Lite slave
     - cleared at once; the transfer in flight gets no response
   * - 
     - register handshakes
     - restarted on all three; no register of another domain is reset, and a
       write whose request was already raised may still take effect in its
       domain

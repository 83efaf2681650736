Keighley-TSR plan
=================

Keighley-TSR searches the relay receiver's decimated channel for the lander's
multiple-frequency-shift tones during entry, descent and landing, and records
the same channel for the decoder. Samples arrive as 16-bit I and Q at 100 ksps
on ``clk_fe``. The top cuts them into blocks of N = 128 samples (1.28 ms) and
broadcasts every block to four identical search banks. A bank dechirps the
block for one Doppler-rate hypothesis at a time, takes an N-point FFT and
reports the strongest bin and the mean power of each spectrum. The top merges
the eight strongest candidates of each block, runs a three-state Kalman
tracker on them and sends one report packet per block on an AXI4-Stream. Beside
the search, the top keeps the last 8,192 samples as 8-bit I and Q and replays
them on request over a second AXI4-Stream. Registers sit behind a 32-bit
AHB-Lite slave.

The block is built in IHP SG13G2 in two levels:

- ``tsr_bank``, hardened once and placed four times (``u_bank0`` to
  ``u_bank3``)
- ``tsr_top``, which holds the banks, the four recorder memories and all logic
  that the banks share

The limits of each level are the specification's and stand in
``signoff/tsr_bank.limits.toml`` and ``signoff/tsr_top.limits.toml``. Ports,
registers and everything else seen from outside are specified in the
Keighley-TSR interface, and the testbench and its runs in Keighley-TSR
verification. This document gives the design behind them, its floorplan and
clocking, and the sizes and margins derived from them.

Sizes
-----

The FFT length sets the size of almost everything in a bank. It is
N = 2^FFT_LOG2 in ``rtl/tsr_pkg.sv``, and the specification let it move from
the planned 256 to anywhere from 128 to 512 after the first synthesis. N is set to
128 (FFT_LOG2 = 7) after that synthesis, because it came nearest the
planned bank size. The counts at both lengths are in the run record of the
first synthesis. The block length equals N, the block buffer is 2N deep and
the first FFT stage delays N/2 samples in a memory at least twice that deep. A
transform occupies FRAME_CYCLES = N + 16 cycles, and a block with the largest
count needs 1,024 hypothesis frames and one flush frame.

.. list-table::
   :header-rows: 1

   * - FFT_LOG2
     - 7 (chosen)
     - 8
     - 9
   * - block length and time
     - 128, 1.28 ms
     - 256, 2.56 ms
     - 512, 5.12 ms
   * - block buffer
     - 256x32
     - 512x32
     - 1024x32
   * - first-stage delay memory
     - 256x32 (delay 64)
     - 256x32 (delay 128)
     - 512x32 (delay 256)
   * - FRAME_CYCLES
     - 144
     - 272
     - 528
   * - clk_dsp cycles per block
     - 150,400
     - 300,800
     - 601,600
   * - cycles for 1,024 + 1 frames
     - 147,600
     - 278,800
     - 541,200
   * - margin
     - 1.9%
     - 7.3%
     - 10.0%
   * - FFT output width
     - 16
     - 17
     - 18

The cycles per block are the block time at 117.5 MHz (1.28 ms x 117.5 MHz =
150,400). The last result of a block with COUNT = 1,024 leaves
3 + 1,023 x 144 + 298 = 147,613 cycles after its swap (see Peak and mean), so
it completes with 2,787 cycles to spare. The margin is thin but positive. Every
figure below is given at N = 128.

Clocks and modes
----------------

All clocks are asynchronous to each other.

.. list-table::
   :header-rows: 1

   * - clock
     - source
     - period
     - setup uncertainty (3%)
     - clocks
   * - ``clk_dsp``
     - SoC clock generator
     - 8.51 ns (117.5 MHz)
     - 0.256 ns
     - banks, broadcast, merge, tracker, report
   * - ``clk_fe``
     - front end
     - 25.0 ns
     - 0.75 ns
     - sample capture, recorder writes
   * - ``clk_rp``
     - decoder fabric
     - 10.0 ns
     - 0.30 ns
     - recorder reads, replay
   * - ``hclk``
     - fabric
     - 20.0 ns
     - 0.60 ns
     - AHB-Lite slave
   * - ``scan_clk``
     - tester
     - 40.0 ns
     - 1.20 ns
     - every flop, shift mode only

Hold uncertainty is 50 ps for every clock. Setup is timed at the slow corner
(1.08 V, 125 C), hold at slow, typical and fast (1.32 V, -40 C), with 5%
derates early and late on cells and nets.

There are two modes:

- ``func``: ``scan_mode`` and ``scan_en`` are 0 and every functional clock
  runs.
- ``shift``: ``scan_mode`` and ``scan_en`` are 1. A ``tsr_clock_mux`` at the
  root of each functional tree of the top (``clk_dsp``, ``clk_fe``,
  ``clk_rp``, ``hclk``) selects ``scan_clk``. The bank has no multiplexer of
  its own and takes ``scan_clk`` through the top's ``clk_dsp`` tree.

The functional crossings stay timed in shift, because the D-pin checks of a
scan flop carry no scan-enable condition. That is why the four top trees are
built to one insertion delay (see Clock trees).

The crossings between the functional clocks are:

.. list-table::
   :header-rows: 1

   * - from
     - to
     - what crosses
     - how
   * - ``clk_fe``
     - ``clk_dsp``
     - samples
     - 8-word FIFO with Gray pointers
   * - ``clk_fe``
     - ``clk_rp``
     - recorder write pointer, record enable
     - Gray word pointer, two-flop synchronizers
   * - ``hclk``
     - ``clk_dsp``, ``clk_fe``, ``clk_rp``
     - register accesses
     - request and acknowledge handshake with held address and data
   * - ``clk_dsp``, ``clk_fe``, ``clk_rp``
     - ``hclk``
     - in-reset state of each domain
     - two-flop synchronizers
   * - each side of a crossing
     - the other side
     - state of the crossing's reset sequencer
     - 2-bit Gray state, two-flop synchronizers

Every crossing path is bounded by ``set_max_delay -ignore_clock_latency`` of
the shorter of its two periods, with ``set_false_path -hold``. For a Gray
pointer the bound keeps the skew between its bits below one source period, so
the far side never sees two bits change in one capture. For held data the
bound keeps the data settled before the request toggle that qualifies it has
passed its two synchronizer flops. Synchronizers are instances of
``tsr_sync`` and ``tsr_reset_sync`` only, so the constraints find every
crossing by module.

Period budgets
--------------

The tight paths are the SRAM reads, because clock to DOUT takes most of a
cycle. DOUT therefore goes straight into a flop with no logic in front. The
figures are at the slow corner at the pin slews and loads expected after
placement, with the 5% late derate on the macro arc. For the 256x32 the
kit's slow Liberty gives 5.35 to 5.36 ns for a rising DOUT at a clock slew of
0.03 to 0.06 ns and a load of 34 fF.

.. list-table::
   :header-rows: 1

   * - path
     - clock to DOUT
     - budget
     - left for setup and wire
   * - 256x32 block buffer and FFT delay reads
     - 5.35 ns
     - 8.51 - 0.256 - 5.35 x 1.05
     - 2.64 ns
   * - 1024x32 recorder read on ``clk_rp``
     - 7.47 ns
     - 10.0 - 0.30 - 7.47 x 1.05
     - 1.86 ns
   * - 1024x32 recorder write on ``clk_fe``
     - 
     - 25.0 - 0.75
     - 24.25 ns for address and data

Each read budget gains the SRAM clock lead, at most 0.3 ns (see Clock trees).
Logic paths on ``clk_dsp`` have about 7.3 ns after clock to output, setup,
uncertainty and derate, which is 12 to 16 levels of simple gates. Every unit is
pipelined to that depth: a 16 x 12 multiply takes two stages, and the
tracker's 33 x 33 multiply two (radix-4 Booth partial products and a Wallace
tree, then the 64-bit add) before its window shift and rounding.

Clock trees
-----------

.. list-table::
   :header-rows: 1

   * - budget
     - figure
     - measured by
   * - insertion to top flops, every functional tree
     - at most 3.0 ns at slow
     - own script, per domain
   * - spread of ``scan_clk`` in shift over every top flop, lockup latch,
       SRAM and bank clock pin
     - at most 0.55 ns at fast and 1.3 ns at slow
     - own script
   * - insertion to bank flops, flat
     - at most 5.1 ns at slow
     - own script, flat
   * - bank's own tree, clock pin to flops
     - at most 2.1 ns
     - signoff ``clock_latency_ns`` of the bank
   * - skew per domain within each level, SRAM clock pins included
     - 0.6 ns
     - own script
   * - SRAM clock lead over the register tree
     - 0 to 0.3 ns
     - own script
   * - port registers of one interface
     - within 2% of the period or 0.3 ns of their mean arrival
     - signoff timing

Each top tree starts at its scan multiplexer. The tree builder's balancing
against the banks' own insertion is turned off, since it would delay the
top's registers by the bank tree (nine buffers, about 1 ns). The banks'
clock pins, like the SRAM pins, are held back from the tree builder and hung
on the nearest register-tree leaf with a spare load. The tree builder splits
each level by sink count, so the registers at the western banks' pins hung
on branch points over a millimetre east of them (R09 to R11). ``clk_dsp`` is
therefore split at its multiplexer into two trees: the sinks in the band
between the recorder row and the banks (about 440 registers west of the
recorder's east edge) below a tap at their centroid, fed
by a trunk of repeaters every 600 um, and the rest below a tap beside the
multiplexer. Buffers ahead of the earlier tap match their mean arrivals
within half a buffer. A leaf that is still more than 0.15 ns late and over
600 um from its driver is fed through repeaters. After the tree
is built, each tree whose mean arrival at its rising-edge flops is below
2.2 ns, or below the deepest tree, gets buffers between its multiplexer and
its tree. The routed trees come out 0.25 to 0.5 ns slower than this estimate
(R09, R10). Clock nets are estimated and routed on Metal4 and Metal5.

No clock sink of either level may lie more than 400 um from the cell that
drives its net. An unbuffered wire of length L has an Elmore delay of
r c L^2 / 2 at its far end and slows the edge there by about twice that.
Metal2 is the most resistive layer a leaf can take, at 2.54 ohm/um and
0.189 fF/um with the slow corner's capacitance scaling, so 0.05 ns of wire
delay, a twelfth of the 0.6 ns skew, allows 457 um. The limit is rounded
down to 400 um (0.038 ns), which leaves most of the edge to the leaf buffer,
since the SRAM clock pins accept only 0.38 ns at fast and 0.595 ns at slow.
The tree step hangs each memory and bank clock pin on the nearest leaf with a load to spare.
Where no leaf with room lies within 400 um, the pin gets an
``sg13g2_buf_16`` of its own beside it, fed from that leaf's input net one
level up the tree, as the routed ECO did before (R13 to R15). An SRAM pin
that does not lead its tree's mean flop by 0.1 ns at slow gets such a driver
as well, and its driver then takes its feed a level further up the tree
until the pin leads by 0.1 ns. It does not climb past a far leaf's
repeaters: fed from the first repeater of a chain, a pin's wire slowed the
whole chain, and the far leaf's flops came 0.14 ns later (R20t).
The lead covers the routed feed wires, which came 0.06 to 0.12 ns later
against the mean than the tree step's estimate (R16, R18), and stays inside
the 0.3 ns that SRAM clock pins may lead. A bank's clock pin climbs in the
same way while it is more than 0.15 ns after the mean. Since the 0.6 ns skew
limit counts these pins with the flops, a step that brings a pin more than
0.5 ns before the tree's latest flop is taken back: in R19 a write clock
that had climbed two levels came 0.686 ns before the latest ``clk_fe`` flop.
The routed ECO keeps a guard for late memory and bank pins, which feeds the
pin one buffer earlier by a driver that stays at the pin, and never moves a
pin onto its driver's feed (in R19 that gave ``u_bank1``'s pin a 1,056 um
wire). A
register over 400 um from its driver gets a copy of that driver beside it,
fed from the same net as the driver. The own clock report prints the
farthest sink of each tree and fails over 400 um.

The trees have no insertion floor of their own. The plan first asked 2.4 ns
of each tree at slow, so that the four would meet in shift; what shift needs
is the spread between them, derived here. In shift ``scan_clk`` reaches the
four top trees through their multiplexers, so every path between two trees
becomes a path of one clock, skewed by the difference of their arrivals:

- no chain changes trees at the top: each of the top's own chains stays
  inside one tree, and a bank's chain enters the bank through a lockup latch
  open while ``clk_dsp`` is high. The latch opens on the rising edge and the
  bank's falling-edge head flop captures half a ``scan_clk`` period (20 ns)
  later, so that hop keeps 20 ns of hold margin less the bank's lateness
  (see Scan);
- inside a tree, the hops see at most the domain's skew, 0.6 ns;
- the functional crossings are timed in shift like any path of one clock.
  The top has 370 capture registers whose launch lies in another synchronous
  domain (sign-off's crossings report of R10f2). A launch tree that is S
  later than the capture tree asks S plus the hold time and 50 ps of
  uncertainty, less clock to output and wire, of delay cells.

The budget allows two ``sg13g2_dlygate4sd3_1`` to each crossing endpoint:
about 0.29 ns each at the fast corner and 0.66 ns at slow at a light load,
16.3 um2 each. Two cells a crossing cover a spread of 0.58 ns at fast and
1.32 ns at slow, and all 370 take 12,100 um2, 1.7% of the top's standard-cell
area against the 8% hold budget. In functional operation the two cells add
about 1.3 ns at slow to a crossing, whose bound is at least the shorter of
its two periods, 8.51 ns. The own clock report therefore holds the spread of
``scan_clk`` over every top flop, lockup latch, SRAM and bank clock pin to
0.55 ns at fast and 1.3 ns at slow; R12 read 0.245 and 0.721 ns, with tree
means of 2.27 to 2.65 ns at slow. A scripted pass on the
routed database removes the leaf buffers that still lag the tree's first
flop by 0.5 ns, and gives a memory clock pin more than 0.1 ns behind its
tree's mean a buffer of its own from its leaf's input net (R13; moved onto
that net itself, the pin took its long wire and broke the memory's slew
limit); a pin that already has a driver of its own has that driver climb a
level instead. The same pass gives each tree multiplexer's ``scan_clk`` input an
``sg13g2_buf_8`` of its own, since a fanout repair of that net after the
shift pass moved the trees apart in shift (R16). The routed ECO runs that
edit pass first, then removes the hold buffers whose paths keep the hold
margin plus 0.1 ns without them in both modes at both corners, then repairs
shift and func on a fresh extraction to a hold margin of 0.12 ns (sign-off
read R19 8.6 ps under the 0.1 ns that the ECO had repaired to), trims again,
repairs capacitance and slew, and trims a last time on a fresh extraction.
Bank flops then sit 0 to 2.7 ns behind the top flops that feed them: 2.1 ns
of bank tree plus at most 0.6 ns of top skew.

Top to bank interface
~~~~~~~~~~~~~~~~~~~~~

``bb_`` and ``cfg_`` leave launch registers of the top placed at each bank's
pins and are captured in the bank on the falling edge of ``clk_dsp`` (flops
behind a local clock inverter). They pass to rising-edge flops half a cycle
later. With T = 8.51 ns and s the lateness of the bank flops against the
launch register, setup has T/2 + s and hold has T/2 - s before the flop's own
terms. The hold hazard here is the one described in "Synchronization problems
in digital devices" (section "Solving the problem"): the fastest launch
changes the data before the late capture has held it. Capturing half a cycle
away removes it without delay elements.

.. list-table::
   :header-rows: 1

   * - s
     - setup (T/2 + s)
     - hold (T/2 - s)
   * - 0
     - 4.26 ns
     - 4.26 ns
   * - 2.1 ns (bank tree alone)
     - 6.36 ns
     - 2.16 ns
   * - 2.7 ns (bank tree and top skew)
     - 6.96 ns
     - 1.56 ns

Both margins stay positive at every corner and for any bank latency within the
limits, at no area. Hold buffers for the same skew at the top would cost about
15,000 um2 (about three delay cells on each of 308 paths at the fast corner)
and would have to track the skew across corners. The falling-edge to
rising-edge transfer inside the bank has T/2 less the bank skew and setup
uncertainty, about 3.4 ns, and is kept free of logic.

In the other direction ``res_`` leaves a bank register and enters a capture
register of the top next to the bank with no logic between. Setup then has
T - s less uncertainty, at least 5.5 ns, and hold has s plus clock to output,
so the skew costs setup only.

SRAM clock pins
~~~~~~~~~~~~~~~

SRAM inputs need up to 1.03 ns of hold on DIN at the slow corner (0.40 ns
fast) and 0.85 ns on the address. SRAM clock pins count in the 0.6 ns skew of
their domain, so they are taken off the tree builder's macro tree and hung on
the register tree with a lead of at most 0.3 ns. The lead helps hold on the
SRAM inputs and the read budgets above. Every driven SRAM input then needs
about one delay cell. The bit-mask pins are tied high, because every write is
a full word.

Resets
------

Each domain has its own active-low reset: ``rst_dsp_n``, ``rst_fe_n``,
``rst_rp_n`` and ``hresetn``. Assertion is asynchronous. ``rst_dsp_n``,
``rst_fe_n`` and ``rst_rp_n`` are released through a ``tsr_reset_sync`` in
each level that uses them. The top passes ``rst_dsp_n`` to the bank ports
as it comes from the top's port, and each bank releases it through its own
synchronizer on its own tree, so the release meets the bank flops with the
bank's own insertion delay. ``hresetn`` is
released synchronously by the fabric, as AHB-Lite requires, and resets the AHB
slave directly, timed as an ``hclk`` input, so that the slave takes a transfer
in the first cycle after it. In ``scan_mode`` every synchronizer is bypassed.
Clocks must run during reset.

A reset of either side of a crossing clears both sides, and a live side never
sees an asynchronous clear. Each side of each crossing has a four-state
sequencer (run, isolate, clear, release) whose state is Gray coded and
synchronized into the other side:

1. The side in reset sees its own reset as a level in its own clock and
   moves to isolate: it stops using the crossing.
2. The other side sees that and moves to isolate too.
3. Each side moves to clear when it sees the other isolated, and holds its
   pointers, handshake flops and held data at their reset values. The
   recorder writer instead clears only its pointers, at the edge after it
   enters clear and at every edge of clear while ``clk_fe`` is in reset, and
   goes on storing samples. An even sample waiting for its partner then
   becomes sample 0, unless a reset of ``clk_fe`` takes part in the
   sequence: each side remembers a reset of its own domain until a clear
   has served it, also when the reset was shorter than its minimum and
   ended first.
4. Each side moves to release once it has held clear for an edge and sees the
   other in clear, and back to run when it sees the other leave clear. The
   crossing is used one edge after run, so that its data synchronizers have
   settled behind the state synchronizer.

The crossing restarts while the reset is still held, and the reset is served
once the crossing has been in clear during it, so a long reset does not
restart it, and a reset that begins after the clear of the other side's
sequence gets a sequence of its own. Each domain has a live flag, its
synchronized reset taken through two more flops of its own clock, so that
logic feeding a crossing stops at an edge of its own clock rather than when
the reset asserts. Registers that feed or end a crossing are never cleared by
their own domain's asynchronous reset. Their asynchronous reset is a quiet
reset, asserted only while all four resets are low, when no logic can be
reading them, and released through a ``tsr_reset_sync`` in each clock. The
reason is the one given in "Synchronization problems in digital devices"
(section "Solving the problem"): a flop may take a new value only when the
value has settled, and a Gray pointer cleared at an arbitrary time offers the
reading flops a change of several bits at once.

A change of state is acted on by the other side within four of its periods:
two synchronizer flops, one period of phase, one more if the first flop goes
metastable and settles to the old value. Counting each step of the sequence
that way, with T\ :sub:`X` the period of the domain in reset and T\ :sub:`Y`
that of the other side, both sides are back in run after at most
max(13 T\ :sub:`X` + 8 T\ :sub:`Y`, 9 T\ :sub:`X` + 10 T\ :sub:`Y`). The same
time covers the in-reset flag, which reaches STATUS within three ``hclk``
periods.

.. list-table::
   :header-rows: 1

   * - reset
     - crossings (other clock)
     - longest sequence
     - minimum length
   * - ``rst_dsp_n``
     - sample FIFO (``clk_fe``), register handshake (``hclk``)
     - 9 x 8.51 + 10 x 25 = 327 ns
     - 40 ``clk_dsp`` cycles (340 ns)
   * - ``rst_fe_n``
     - sample FIFO (``clk_dsp``), recorder pointer (``clk_rp``), register
       handshake (``hclk``)
     - 13 x 25 + 8 x 20 = 485 ns
     - 20 ``clk_fe`` cycles (500 ns)
   * - ``rst_rp_n``
     - recorder pointer (``clk_fe``), register handshake (``hclk``)
     - 9 x 10 + 10 x 25 = 340 ns
     - 35 ``clk_rp`` cycles (350 ns)
   * - ``hresetn``
     - register handshakes (``clk_dsp``, ``clk_fe``, ``clk_rp``)
     - 13 x 20 + 8 x 25 = 460 ns
     - 24 ``hclk`` cycles (480 ns)

The unit bench measured at most 231, 350, 238 and 305 ns for the four
sequences, from 12 random start phases each. The bank adds nothing, because
its flops are cleared asynchronously and its only crossing is with the top on
one clock. With all four resets asserted together, only the synchronizers
need clock edges after release. What each reset does at each port and
crossing is part of the interface.

The bank
--------

A bank is a pipeline that never stalls inside a transform. All bank logic runs
on ``clk_dsp``, and ``rst_dsp_n``, released by the bank's own synchronizer,
clears every flop.

.. list-table::
   :header-rows: 1

   * - unit
     - contents
   * - input stage
     - ``bb_`` and ``cfg_`` in falling-edge flops, then rising-edge flops
   * - block buffer
     - 2N x 32 two-port SRAM (RM_IHPSG13_2P_256x32), port A writes, port B
       reads
   * - sequencer
     - hypothesis frames, flush frame, read half, result tags
   * - dechirp
     - quadratic-phase NCO, quarter-wave sine table, 16 x 12 rotator,
       requantizer to 8-bit I and Q
   * - FFT
     - N-point radix-2\ :sup:`2` single-path delay-feedback pipeline, first
       delay in a 256x32 two-port SRAM (RM_IHPSG13_2P_256x32)
   * - peak and mean
     - bin power, its maximum and bin, and the sum of all N powers
   * - result register
     - drives ``res_`` with no logic behind it

Block buffer
~~~~~~~~~~~~

The buffer holds two halves of N words of ``{I[15:0], Q[15:0]}``. A fill-half
bit selects the half that port A writes. The rising-edge register of the input
stage drives port A directly, so a sample presented at the ports in cycle k is
written at the edge that ends cycle k+1, at word ``{fill half, bb_index}``. At
the same edge a sample with ``bb_swap`` inverts the fill half, so the block
just completed becomes readable and the next one goes to the other half. Port B
reads ``{frame half, read index}`` with both parts taken straight from flops.

Sequencer
~~~~~~~~~

Work is done in frames of FRAME_CYCLES = N + 16 cycles. In slot n = 0 to N-1
of a frame one sample is read, and the 16 remaining slots restart the NCO and
the rate. Frames follow each other without idle cycles, so in steady state a
transform starts every 144 cycles. A block with COUNT = C runs C hypothesis
frames, h = 0 to C-1, then one flush frame:

- The rate of hypothesis h is RATE_BASE + h x RATE_STEP, modulo 2^32.
- Each hypothesis frame latches its read half at slot 0 and keeps it to its
  end, even when a swap arrives during the frame.
- The flush frame pushes N zeros into the FFT to bring out the last spectrum
  of the block, because the FFT moves only on a push. It reads nothing and
  gives no result.

A block starts when the bank is free after a swap and takes the active set,
SHIFT and the half just filled at that moment. With the bank idle, a swap
presented at the ports in cycle k gives slot 0 of hypothesis 0 in cycle k+3,
and of hypothesis h in cycle k + 3 + 144 h. A swap that arrives while the bank
is busy waits for the frame in flight and the flush frame it owes. Successive
swaps are at least 2 x FRAME_CYCLES + 1 = 289 cycles apart, the longest time a
cut block takes to clear. Samples at one per ``clk_fe`` cycle, the fastest
that the top can send, give blocks 376 cycles apart.

If a swap arrives before the last hypothesis of a block has started, the block
is cut: the frame in flight completes from its latched half and is reported
with ``res_last`` and ``res_overrun``, the flush frame follows, and the new
block starts. A swap in the last slot of a frame counts as arriving during that
frame. The frame in flight reads its half one word a cycle while the new block
writes the same half from index 0 at most once per ``clk_fe`` cycle, so the
read stays ahead of the writes.

Dechirp
~~~~~~~

The NCO holds a 32-bit phase P and a 32-bit frequency F, both zero in slot 0.
After each of slots 0 to N-1, P takes P + F and F takes F + rate, both modulo
2^32, so sample n is rotated by P(n) = rate x n(n-1)/2 modulo 2^32. P counts
2^-32 of a cycle, and the rate registers count 2^-32 cycle per sample squared.

The rotator angle uses the top ten bits of P, a = P[31:22], as the angle
2 pi (a + 1/2) / 1024. The half step makes the table symmetric, so one quarter
wave of 256 entries in logic gives both sine and cosine:

  T[k] = floor(2047 sin(pi (2k + 1) / 1024) + 1/2),  k = 0 to 255

With quadrant q = a[9:8], k = a[7:0] and k' = 255 - k:

.. list-table::
   :header-rows: 1

   * - q
     - sine
     - cosine
   * - 0
     - T[k]
     - T[k']
   * - 1
     - T[k']
     - -T[k]
   * - 2
     - -T[k]
     - -T[k']
   * - 3
     - -T[k']
     - T[k]

Sine and cosine are 12-bit signed, within [-2047, 2047]. In the flush frame
both are forced to zero. The rotator multiplies I + jQ by cos - j sin, which
removes the hypothesized chirp:

  X = I cos + Q sin,   Y = Q cos - I sin

X and Y are exact 28-bit signed values. Each 16 x 12 product is formed from two
16 x 6 partial products in one stage and summed in the next. The requantizer
divides by 2^s with s = 8 + SHIFT (8 to 23), rounds half away from zero and
saturates symmetrically:

  r = X + 2^(s-1) - (1 if X < 0 else 0),   t = floor(r / 2^s),
  out = min(max(t, -127), 127)

The same applies to Y. SHIFT = 3 keeps the scale of the input samples, because
the table amplitude is close to 2^11, and a full-scale 16-bit input just fills
the 8-bit range at SHIFT = 11. The output never takes the value -128, so the
requantizer is odd-symmetric and adds no DC.

.. list-table::
   :header-rows: 1

   * - cycle
     - registers
   * - slot n
     - read address, NCO phase P(n)
   * - n + 1
     - two table entries and the quadrant
   * - n + 2
     - sample from the SRAM, sine and cosine
   * - n + 3
     - eight 22-bit partial products
   * - n + 4
     - X and Y
   * - n + 5
     - rounded values r
   * - n + 6
     - 8-bit I and Q at the FFT input (one push)

The FFT tag, given with the first push of a frame, carries a result flag
(clear for the flush frame), a last flag (set for h = C-1) and h.

FFT
~~~

Stage s (s = 1 to L, L = FFT_LOG2) is a radix-2 butterfly with a feedback
delay of N/2\ :sup:`s` samples. Odd stages are BF2I butterflies and even stages
BF2II, which also apply the trivial factor -j. A twiddle multiplier follows
every even stage except the last. For odd L the last stage is a plain BF2I
behind the last twiddle multiplier. At N = 128:

.. list-table::
   :header-rows: 1

   * - stage
     - kind
     - delay
     - storage
     - in width
     - out width
   * - 1
     - BF2I
     - 64
     - 256x32 SRAM
     - 8
     - 9
   * - 2
     - BF2II
     - 32
     - flops
     - 9
     - 10
   * - R1
     - twiddle
     - 
     - 
     - 10
     - 11
   * - 3
     - BF2I
     - 16
     - flops
     - 11
     - 12
   * - 4
     - BF2II
     - 8
     - flops
     - 12
     - 13
   * - R2
     - twiddle
     - 
     - 
     - 13
     - 13
   * - 5
     - BF2I
     - 4
     - flops
     - 13
     - 14
   * - 6
     - BF2II
     - 2
     - flops
     - 14
     - 15
   * - R3
     - twiddle
     - 
     - 
     - 15
     - 15
   * - 7
     - BF2I
     - 1
     - flops
     - 15
     - 16

Every butterfly adds one bit and the first twiddle multiplier adds the guard
bit, so the output is 8 + L + 1 = 16 bits. The width follows from the largest
input. An input sample has magnitude at most 128 sqrt(2) = 181.02, counting
the value -128 that the requantizer never produces. A butterfly at most
doubles the largest magnitude, so a 128-point output reaches
128 x 181.02 = 23,170 in one component, above the 16,383 of the 15 bits that
the butterflies alone would give (a full-scale clipped tone at bin 33 reaches
20,692). A twiddle multiplier scales by at most 1 + 2^-10.5 and its rounding
adds at most sqrt(2)/2, which gives a bound of 23,249 after stage 7, and 16
bits hold it with a factor of about 1.41 to spare. The power
I\ :sup:`2` + Q\ :sup:`2` is the squared magnitude, at most
23,249\ :sup:`2` = 5.41 x 10\ :sup:`8` < 2\ :sup:`30`. With the requantizer's
limit of 127 the bound is 23,067 and the power stays below 2\ :sup:`29`
(5.32 x 10\ :sup:`8`). There is no scaling or saturation inside the FFT.

Butterfly. A stage counts its input samples by index i within the frame. With
b = bit log2(D) of i, it stores the first D samples of every block of 2D and
combines them with the next D. With a the delay output and x the input:

.. list-table::
   :header-rows: 1

   * - b
     - output
     - into the delay
   * - 0
     - a
     - x
   * - 1
     - a + x'
     - a - x'

In a BF2I stage x' = x. In a BF2II stage x' = -j x (I' = Q, Q' = -I) when bit
log2(2D) of i is also set, else x' = x.

Twiddle multiplier. Behind stage s it works on sub-transforms of length
M = N / 4\ :sup:`(s-2)/2`. For a sample at index i, with u = i mod M,
k1 = bit log2(M) - 1 of u, k2 = bit log2(M) - 2 of u and n = u mod M/4, the
sample is multiplied by exp(-j 2 pi e / M) with e = n (k1 + 2 k2). Twiddles
are kept in units of 2 pi / 512 at every FFT length (index t = 512 e / M, 0 to
383) as 12-bit signed values with 10 fraction bits, so 1.0 is 1024 and the
trivial twiddles are exact. One octant, i = 0 to 64, is a case table in logic:

  C(i) = floor(1024 cos(2 pi i / 512) + 1/2),   S(i) = floor(1024 sin(2 pi i / 512) + 1/2)

With q = t div 128 and r = t mod 128, the pair is (C(r), S(r)) for r up to 64
and (S(128 - r), C(128 - r)) above. The pair (c, s) gives cos and sin by
quadrant: (c, s), (-s, c), (-c, -s), (s, -c) for q = 0 to 3, and W = cos - j
sin. With input (vI, vQ) and W = (wI, wQ):

  I = (vI wI - vQ wQ + 512) >> 10,   Q = (vI wQ + vQ wI + 512) >> 10

with an arithmetic shift, so a result rounds half up. The multiplier has three
register stages. The first holds the sample, vI + vQ and the factors wI,
wQ - wI and wI + wQ, which fit in 12 bits because abs(wI) + abs(wQ) is at most
1,448. The second holds three real products, each factor split into a signed
high and an unsigned low part of 6 bits, and the third the rounded sums, using

  vI wI - vQ wQ = (vI + vQ) wI - vQ (wI + wQ),   vI wQ + vQ wI = (vI + vQ) wI + vI (wQ - wI)

Both identities are exact, so the result is the same bit for bit. The twiddle
is looked up two registers ahead of the data, from the index at the input of
the stage before.

First-stage delay. The 64 samples of stage 1 stand in a 256x32 behind
``tsr_sram_2p``, the smallest macro, with the 9-bit I in bits 24:16 and Q in
bits 8:0. Ports A and B write and read on every stage-1 sample. The loop has
two registers besides the array, the macro's read register and one behind it,
so a word written with sample t is read with sample t + N/2 - 2 = t + 62. The
read address is the write address plus 194 modulo 256: the ports never meet on
one address, and a word is read 62 samples after its write and 194 samples
before it is written again.

Timing. The pipeline is data-driven: a register, delay line or the delay
memory advances only in a cycle in which its own valid is high, so idle cycles
change nothing. Delay lines and the output registers of stages 2 to L are
clocked through ``tsr_clock_gate`` with the stage's input valid as enable.
There are R = 1 + L + 3 floor((L-1)/2) = 17 registers from input to output.
Output
position j of a frame carries bin bitrev(j), and appears R cycles after the
push of input sample N - 1 + j counted from the frame's sample 0. Position 0
therefore leaves R cycles after the frame's last push, and the rest during the
next frame, which for the last hypothesis is the flush frame.

Peak and mean
~~~~~~~~~~~~~

For every bin the bank forms p = min(re\ :sup:`2` + im\ :sup:`2`, 2\ :sup:`32`
- 1) from the 16-bit outputs. The peak is the largest p of the frame and its
bin the lowest bin number among the bins with that power, compared by bin
number because bins arrive in bit-reversed order. The sum of the N powers is
kept in 32 + FFT_LOG2 bits and the mean is the sum shifted right by FFT_LOG2,
truncated. Each square is formed from three partial products in one stage and
summed in the next. The power is registered in a third stage, and the maximum
and sum are updated in a fourth. A power stays below 2\ :sup:`30` at N = 128
(see FFT), so the saturation to 2\ :sup:`32` - 1 is not built, and the third
stage is a plain register.

The FFT tag of a frame is 12 bits: a result flag, a last flag and h. A tag of
zero gives no result, so whatever the FFT holds after reset is never reported.
The result of hypothesis h has ``res_valid`` a fixed time after its slot 0:

.. list-table::
   :header-rows: 1

   * - step
     - cycles
   * - slot 0 to the first push of the frame
     - 6
   * - to the last push of the next frame, which brings out the last bin
     - FRAME_CYCLES + N - 1
   * - through the FFT
     - R - 1
   * - power, maximum and result registers
     - 5
   * - total at N = 128
     - 298

In steady state results are FRAME_CYCLES apart. A block can start while the
last result of the block before is still in the FFT, for example after a swap
that arrives while the flush frame of the block before runs. A null result
(COUNT = 0) then waits for that result and follows it eight cycles later, so
results leave in block order and the merge, which takes one result of a bank
in eight cycles, never loses one. When a block is cut, the
FFT tag of the frame in flight was already sent, so the result register keeps
a mark with its hypothesis number and sets ``res_last`` and ``res_overrun`` on
that result.

The top
-------

Sample input
~~~~~~~~~~~~

``fe_`` is registered at the west edge on ``clk_fe``. Each sample goes to the
recorder and into an 8-word FIFO with Gray pointers into ``clk_dsp``. At most
one sample arrives per ``clk_fe`` cycle, and ``clk_dsp`` takes one per cycle, so
the FIFO never fills in operation.

Broadcast
~~~~~~~~~

The block register counts samples 0 to N-1. Sample k goes to the launch
registers of all four banks with ``bb_index`` = k, and ``bb_swap`` with
k = N-1. Each launch register is placed at its bank's pins.

.. list-table::
   :header-rows: 1

   * - edge
     - register
   * - 0
     - block register
   * - 1
     - launch register at the bank's pins
   * - 1.5
     - bank falling-edge capture
   * - 2
     - bank rising-edge register
   * - 3
     - block buffer write
   * - 4
     - limit of the specification

All four banks write each sample and exchange halves on the same edge. The
configuration path (register to launch register to bank) has the same depth,
so a write and a swap issued by the top in one cycle meet in the bank in one
cycle, and the write lands after the swap.

The top keeps its own copy of each bank's pending RATE_BASE, RATE_STEP and
COUNT for read-back, and one staged flag per bank. Both are updated at the
edge that loads the launch registers, so a COMMIT and a swap are ordered in
the top exactly as the bank will see them. At a swap that makes a bank's
staged set active, SET_BLOCK[b] takes the number of the block that this swap
starts, which is also the sequence number of that block's report. Software
that commits a new set reads SET_BLOCK[b] to learn the first report whose
entries from bank b were searched with it.

Merge
~~~~~

Each bank's ``res_`` outputs enter a capture register of the top with no
logic in front. From there a result waits until it is inserted into the list
of its block, in the order of capture, and results captured at one edge are
inserted bank 0 first. An insertion takes two stages: a compare stage that
compares the new peak with all eight entries at once, and a shift stage that
moves the entries. A new result enters the compare stage every other cycle, so
it always compares against a list that already holds the result before it. A
result captured at edge 0 is in the list at edge 4, and four results captured
together at edges 4, 6, 8 and 10. A bank must leave at least eight cycles
between two of its results, and leaves 144.

A new result goes in front of the first entry that is empty or strictly
smaller, and the entries behind move down one place, so the ninth falls off. The list is a stable sort
of the block's results by peak power, descending, cut to eight. All
hypotheses of a block see the same noise and all banks requantize a block with
one SHIFT, so raw peak power ranks them. Only the mean of entry 0 is kept,
because an entry that leaves place 0 never returns to it. The null result of
a bank with COUNT = 0 is inserted like any other, so it takes a place as a
candidate of peak 0 when fewer than eight stronger results exist.

There are two lists, front and back. The list of block k opens at the block's
swap, in the front slot if that is free and otherwise in the back slot, and
takes the enable mask latched at that swap. It closes when every bank enabled
in its mask has sent ``res_last`` for block k, and at once if the mask is
empty. Each bank counts its own ``res_last`` results, and a result belongs to
the block whose number equals that count, so a bank can finish block k,
overrun result included, after block k+1 has opened. Two bits of each count
are compared, which is enough because a bank is never more than one block
behind (swaps are at least 289 cycles apart). The closed front list is held
until the tracker and the report have taken it, while the back list collects
the next block. Lists are handed on in block order.

Tracker
~~~~~~~

The tracker is a three-state Kalman filter with a time step of one block. Its
state is the frequency f in bins, the rate r in bins per block and the rate of
change a in bins per block squared. The top starts one update per closed list.
Every update begins with a prediction. If the strongest candidate passes the
detection test, its bin z is then tested against a gate and either updates the
state, is rejected or restarts the track. Without a detection the update is a
prediction only:

.. code-block:: text

       | 1  1  1/2 |
   F = | 0  1  1   |      Q = diag(0, 0, TRK_Q)      H = [1 0 0]
       | 0  0  1   |

   predict:  x = F x,  P = F P F' + Q
   gate:     y = z - f,  S = P00 + max(TRK_R, Rmin),  outside if y^2 > 16 S
   update:   K = P H' / S,  x = x + K y,  P = (I - K H) P
   restart:  x = (z, 0, 0),  P = TRK_PMAX I

Every state, covariance and noise value is Q(L).(32-L): a signed 32-bit word
with 32 - L fraction bits, whose integer range is one transform, [-N/2, N/2)
bins. At N = 128 that is Q7.25. The measurement z is ``cand_bin`` followed by
32 - L zero bits, read as signed, and frequency sums wrap modulo 2^32, that is
modulo N bins, so a tone crossing from bin N/2 - 1 to N/2 gives an innovation
of one bin. The other sums saturate. P is stored as its upper triangle, so it
stays symmetric. After every prediction and every measurement update P is
bounded in two steps:

1. Each diagonal element below zero is set to zero.
2. While any diagonal element exceeds TRK_PMAX, all six elements are halved
   (floor(P / 2)).

Halving the whole matrix keeps its correlations, so P stays positive
semidefinite, and a long fade ends with the largest diagonal element between
TRK_PMAX / 2 and TRK_PMAX. Clamping elements one by one does not: from
P = TRK_PMAX I one prediction and element clamps give P00 = P01 = P11 =
TRK_PMAX, a correlation of one between f and r, and the next detection moves r
by the whole innovation, from which the filter does not recover.

.. list-table::
   :header-rows: 1

   * - quantity
     - format at N = 128
     - rule
   * - f
     - Q7.25
     - wraps modulo N bins
   * - r, a, P, gains K
     - Q7.25
     - saturate
   * - TRK_Q, TRK_R
     - Q7.25 signed
     - TRK_Q added to P22 at every prediction
   * - Rmin
     - 0x0020_0000 (1/16 bin squared, 2^(28-L) in general)
     - floor of TRK_R
   * - TRK_PMAX
     - Q7.25, bits 30:0
     - ceiling of the diagonal of P
   * - reciprocal
     - Q2.30
     - of the normalized S, in [1/2, 1)

Rmin lies below the quantization noise of an integer bin (1/12 bin squared),
so it never limits a sensible setting, and it keeps S at or above 1/16, which
bounds the reciprocal and the gains.

The gate is four standard deviations of the innovation. A detection far
outside it, such as a false candidate 60 bins away, would move r by tens of
bins at full gain, and a state with r near N/2 sees wrapped innovations that
alternate in sign and never bring it back. The test is exact in the state
format: round(y^2 / 64), a multiplier window with a shift of 32 - L + 6, is
compared with floor(floor(S / 2) / 2), and the detection is outside when it
is greater. The window can saturate only where y^2 / 64 reaches N / 2, while
floor(S / 4) stays below N / 8, so saturation never changes the outcome at
any FFT length.

Three bits of track state are kept beside x and P:

.. list-table::
   :header-rows: 1

   * - state
     - meaning
     - after reset
   * - lost
     - no track since reset
     - 1
   * - rejected (2 bits)
     - rejections since the last two accepted detections in a row
     - 0
   * - accepted
     - the last detection was accepted or restarted the track
     - 0

A detection is handled by these rules, and a miss changes none of the three
bits:

- While lost, the detection restarts the track.
- Inside the gate, it is accepted and the measurement update runs. It clears
  the count when the detection before it was accepted too.
- Outside the gate, it is rejected and the update stays a prediction only.
  The count steps, and the third rejection restarts the track instead.

A restart sets f = z, r = a = 0 and P = TRK_PMAX I with zero off-diagonal
elements, clears lost and the count, and sets accepted. The count needs two
acceptances in a row to clear, because a state with r at N/2 meets a steady
tone every second block and would otherwise clear the count between its
rejections.

A state whose prediction misses a tone's gate is restarted at the tone by its
third detection at the latest. From a restart a steady tone gives y = 0, so f
stays exactly at its bin. A state whose prediction falls inside the gate
converges as the filter does. We simulated the model from 48,000 random
histories (false and noise detections, ramps, fades of up to 150 blocks and
mixtures of these), 1,000 at each of 48 settings with TRK_R from 1/16 to 1/4
bin squared, TRK_PMAX from 1/2 to 32 bin squared and TRK_Q from 2^-15 to 1/64
bin squared. After every history, a steady tone that then leads every list was
within one bin from its 18th detection on, and after at least 93.5% of them
at each setting from its third. A single false detection 59 or 61 bins away,
three to five blocks after reset, is rejected and f stays within one bin of
the tone. After 60 to 120 blocks without detections, a tone moving by up to
0.4 bins a block (TRK_Q = 1/64, TRK_R = 1/8, TRK_PMAX = 1/4 bin squared) was
within one bin from its sixth detection on.

Recovery is slower outside these settings. With TRK_R of 1/2 or 1 bin squared
it took up to 32 detections. Where TRK_PMAX lies below the steady-state
predicted P00, for example TRK_Q = 1/64, TRK_R = 1/4 and TRK_PMAX = 1/8 bin
squared, the ceiling keeps the gains from settling, and f swung by more than a
bin around a steady tone for the whole 100 blocks of some histories.

The gate also bounds the rate at which a tone can be acquired. A restart
leaves r = 0, and its next prediction and two halvings give
P00 = 0.5625 TRK_PMAX. A tone whose bin moves by more than
sqrt(9 TRK_PMAX + 16 TRK_R) bins from one block to the next therefore lies
outside the gate at the first detection after every restart and is never
tracked. That is 4.5 bins a block at TRK_PMAX = 2 and TRK_R = 1/8 bin squared,
and the figure holds for TRK_PMAX up to 16 bin squared. With TRK_R at most
TRK_PMAX / 2 the model acquired every steady-rate tone at least one bin a
block slower than the bound.

The detection test forms M = min(floor(THRESHOLD x mean / 256), 2^32 - 1) on
the multiplier and detects when the list has a candidate and peak > M. That
equals peak x 256 > THRESHOLD x mean exactly for every input, so an equal
product is not a detection.

Products are formed exactly in 64 bits and a 32-bit window is taken by an
arithmetic shift with rounding half up (truncation for the normalization and
the detection product), then saturated. The reciprocal of S is taken after a
leading-zero normalization: d = S 2^e / 4 lies in [1/2, 1), the seed
48/17 - (32/17) d has a relative error of at most 1/17, and three
Newton-Raphson iterations x = x (2 - d x) bring the error below the resolution
of Q2.30. The gains take the exponent back in their window, so K keeps the
full precision of x for every S.

One pipelined 33 x 33 multiplier and one 33-bit adder serve every step. The
multiplier forms the 17 radix-4 Booth partial products and reduces them to two
rows in a Wallace tree in its first stage, with a constant row that also adds
the rounding bit of the window. It adds the rows into the 64-bit product in
the second stage, shifts in the third and saturates in the fourth. The adder
applies the output rule of its operation a cycle after the sum. A
product can be read 5 cycles after it issues, an adder result 3 cycles after,
and a flag for a branch 2 cycles after. One operation issues per cycle and the
microcode places every operation after its operands are written, so there is
no interlock.

.. list-table::
   :header-rows: 1

   * - update, without halving
     - cycles from start to done
   * - prediction only
     - 29
   * - accepted detection
     - 118
   * - rejected detection
     - 43
   * - restart while lost
     - 39
   * - restart on the third rejection
     - 52

Each halving pass adds 12 cycles. The update after a restart takes two
passes, because the prediction of TRK_PMAX I gives P00 = 2.25 TRK_PMAX, and a
long fade takes one now and then. There are at most 31 passes per bound, and
only an accepted detection bounds P twice, so the worst update stays below
900 cycles.

The fixed update sequence is a microprogram with its microcode as a case
table in logic. It follows the compositional microprogram control unit with
natural addressing in "Optimization of a compositional microprogram control
unit": the update is cut into operational linear chains whose
microinstructions sit at consecutive addresses, a microinstruction counter
steps through each chain, and a transition is computed only at the output of
a chain. The condition and target of a transition are held in spare bits of
the microinstruction itself, a second source of the state code as in "Two
sources of code and natural encoding in a compositional microprogram control
unit" (section 3), so the transition logic is a multiplexer. The branch
conditions, in a three-bit field, are MISS (no detection), FIT (no diagonal
element above TRK_PMAX), OUTSIDE (the innovation is outside the gate), LOST,
LIMIT (the count stands at two, so this rejection is the third) and ALWAYS. A
two-bit field updates the track state at the word that decides (accept,
reject or restart). The datapath controls are grouped into encoded fields
(operation, sources and window) and direct bits, after "Method of encoding
fragment sets of variables". The case table is read at the next address and
its word registered, so the datapath starts each cycle from flops.

The gate takes words of the gain chain that the normalization and the
reciprocal seed leave free, so an accepted detection pays no cycle for it. The
square issues at 38, floor(S / 2) is formed at 41 and the comparison at 44,
and its flag decides the branch at 46. The seed product issued at 45 still
lands in T4 after a branch to the rejection, where no word reads T4.

.. list-table::
   :header-rows: 1

   * - address
     - chain
   * - 0
     - entry: detection product; falls into the prediction
   * - 1 to 25
     - prediction; to 33 when no diagonal element exceeds TRK_PMAX
   * - 26 to 32
     - halving; back to the ceiling test at 21
   * - 33
     - detection branch; to 130 without a detection
   * - 34
     - floor of TRK_R; to 133 while lost
   * - 35 to 46
     - innovation, S, gate, normalization and seed; to 131 outside the gate
   * - 47 to 122
     - acceptance, Newton-Raphson written out, gains and measurement update;
       to 130 when within the ceiling
   * - 123 to 129
     - halving; back to the ceiling test at 118
   * - 130
     - end
   * - 131
     - rejection; to 133 on the third
   * - 132
     - end, count stepped
   * - 133 to 142
     - restart at the measurement; end, lost and count cleared

The tracker holds its inputs (the strongest candidate and the four tracker
registers) from start to done, and its outputs are valid from done to the next
start. A block is 150,400 cycles, so the tracker is idle for more than 99.4%
of it. The bit-exact model of the update sequence is ``model/tracker.py``.

Report
~~~~~~

When the tracker has finished its update for the front list, the top takes
the list and the tracker outputs into a buffer that holds one packet, and
releases the list. The packet leaves on ``trk_`` as eleven beats through one
output register. A build at edge 0 shows beat 0 at edge 1. The buffer counts
as empty once beat 10 has moved into the output register. A full buffer costs
a packet and never holds up the merge.

Recorder
~~~~~~~~

Four two-port 1024x32 (RM_IHPSG13_2P_1024x32) hold 4 x 1,024 words x 2 samples
= 8,192 samples of 8-bit I and Q, which is exactly 81.92 ms at 100 ksps.
Samples are paired into words, even sample in bits 15:0 and odd sample in bits
31:16, and word w is written into memory w[1:0] at address w >> 2 when its
odd sample arrives. A replay beat b reads words 2b and 2b+1 from memories 0
and 1 (b even) or 2 and 3 (b odd) at address b >> 1, so one 64-bit beat reads
two memories in one cycle. Port A writes on ``clk_fe`` and port B reads on
``clk_rp``, and only a two-input decode stands between the unit registers and
the memory pins.

.. list-table::
   :header-rows: 1

   * - ``clk_fe`` edge after the sample
     - writer
   * - 1
     - requantized sample registered
   * - 2
     - sample pointer steps; for an odd sample the memory write register and
       the Gray word pointer load
   * - 3
     - memory written

The word pointer is sent to ``clk_rp`` in Gray code from a register of its own,
one ``clk_fe`` cycle ahead of its write. The writer's activity flag (recording
enabled, or a write still on its way) goes with it, so the replay sees
recording start before the first write and stop only after the last.

While recording is active, the next replay beat is checked against that
pointer with a guard of REC_GUARD_BEATS = 4 beats (16 samples, 0.16 ms) at
both ends of the window. The check runs in every cycle while data beats
remain, also while a full output queue holds the reads back. A writer that
laps a stalled replay would otherwise pass the next beat unseen, and the
distance would wrap back into the readable range. The pointer is up to 75 ns old when the read happens: one ``clk_fe``
cycle to be sampled, two ``clk_rp`` cycles in the synchronizer, one to convert
it to binary and two from the check to the read. At the fastest sample rate
(one per ``clk_fe`` cycle) the writer moves three samples in that time, less
than one beat, so the guard leaves three beats at each end and no read meets a
write on one address. While recording, 2,041 of the 2,048 beats are readable
(81.64 ms). With recording frozen, all 8,192 samples are.

The replay pipeline never stalls. A read issued at edge 1 is performed by the
memory at edge 2, captured at edge 3 (clock to DOUT is 7.5 ns, so DOUT goes
straight into the capture flops) and pushed into a five-entry output queue at
edge 4. A read is issued only while fewer than five beats are in flight or
queued. A beat holds its credit for four cycles with ``rp_tready`` high, so
five credits sustain one beat per cycle and back-pressure fills the queue
without loss.

Registers
~~~~~~~~~

The AHB-Lite slave runs on ``hclk``. Each register lives in the domain that
uses it. An access to a register of another domain crosses by a request and
acknowledge handshake with held address and data, and the slave inserts wait
states on ``ahb_hreadyout`` until the acknowledge returns.

Scan
----

Flops become ``sg13g2_sdfrbpq`` before the power grid is built. Each chain
stays inside one clock tree and one level, falling-edge flops first. Each bank
has 4 chains. At the top each bank chain is entered through a lockup latch
(``sg13g2_dlhrq``, open while ``clk_dsp`` is high, its reset tied inactive)
placed beside its ``scan_in`` port and left through one top flop beside the
bank, both on the top's ``clk_dsp`` tree, and its ends are ``scan_in[15:0]``
and ``scan_out[15:0]`` (bank b on bits 4b to 4b+3). Every register on a scan
port path is therefore a top register. The top's own flops form 8 chains, at
least one per domain, on ``scan_in[23:16]`` and ``scan_out[23:16]``. The
chains are shared out by flop count: 16 to 20 on ``clk_dsp``, 21 on
``clk_fe``, 22 on ``hclk`` and 23 on ``clk_rp``. In functional mode the top's
SDC times each scan port against the clock of its chain. Clock gates are
``sg13g2_slgcp`` with ``scan_en`` on the test enable.

The latch passes the tester's bit while ``clk_dsp`` is high and holds it across
the falling edge, at which the bank's head flop takes it. It therefore holds
no bit of its own, and it launches on the rising edge, half a period before
the head flop captures. The hop into the bank is then timed like the broadcast
(see Top to bank interface). With the bank's flops up to s = 2.7 ns behind
the latch, hold has T/2 - s plus the route, which is at least 1.56 ns in
functional mode (T = 8.51 ns) and 17.3 ns in shift (T = 40 ns). Both bank SDCs
time ``scan_in`` from the rising edge, with the broadcast's earliest change
(-2.0 ns against the bank's mean arrival) and a latest one of 3.0 ns (the
latch's gate to output and the route across the top at slow), so hold repair
puts no delay cell on it. A latch open while the clock is low would open on
the head flop's own edge, and the hop would race the bank's later tree by up
to s.

The latch stands at its port because of setup at its own input in functional
mode. ``scan_in`` may change 2.0 ns after the top's mean arrival and the latch
closes half a period after it, which leaves T/2 - 2.0 ns less 0.256 ns of
uncertainty and about 0.3 ns of setup, 1.7 ns at slow. The scan ports lie on
the south edge east of the recorder, up to 4.5 mm from bank 0's pins. A
placement estimate of that route took 2.0 ns at slow after the flow's
buffering and setup repair, so a latch beside the bank would miss by 0.32 ns.
Beside the port the latch keeps about 1.5 ns, and the route behind it, 2.6 ns
from the latch's gate, has T/2 + s to the head flop's capture. In shift the
latch closes 20 ns after the mean and the tester's data comes at most 10 ns
after it. Data reaches the open latch in both modes and borrows from the path
behind it, so timing reports give each latch input zero slack and show the
margin at the head flop, and a setup repair with a margin lists those inputs
as not repaired (RSZ-0062).

Flat timing judges the hop in shift at every corner: the hold slack from each
``scan_lockup_*`` latch into its bank chain's head flop must be at least a
quarter of the ``scan_clk`` period, 10 ns. The hop as built keeps at least
17.3 ns. A hop that races on one edge keeps the latch's gate to output and the
route less s, at most about 1.3 ns at fast before repair, and hold repair
lifts it only to its margin. Reaching the bar at fast would take over 8 ns of
delay cells, about 30 ``sg13g2_dlygate4sd3_1`` on one path, so the bar lies
7 ns under the hop as built and out of reach of a repaired race.

Spare cells
-----------

Each level carries clusters of spare gates, so that a logic fix after the
masks are made needs only metal and via layers. A cluster holds:

.. list-table::
   :header-rows: 1

   * - cell
     - count
   * - ``sg13g2_inv_2``
     - 2
   * - ``sg13g2_nand2_2``
     - 2
   * - ``sg13g2_nor2_2``
     - 2
   * - ``sg13g2_a21oi_2`` (AND-OR-invert)
     - 1
   * - ``sg13g2_o21ai_1`` (OR-AND-invert)
     - 1
   * - ``sg13g2_mux2_2``
     - 1
   * - ``sg13g2_xor2_1``
     - 1
   * - ``sg13g2_buf_2``
     - 2
   * - ``sg13g2_sdfrbpq_1``
     - 1
   * - ``sg13g2_tielo``, at most 8 inputs each
     - 4

The 27 inputs of a cluster are tied low through its own tie cells, the
outputs stay open, and every name starts with ``spare_cNNN_``. A cluster
takes 226.8 um2 in one row segment.

A metal-only fix reaches the spare at distance d and comes back, so it adds
about 2d of wire to the path that it changes. At the slow corner a spare
``sg13g2_nand2_2`` drives 2.17 kohm (the Liberty delay slope between 47 and
78 fF), and Metal2 has 2.54 ohm/um and 0.189 fF/um (see Clock trees). The
wire of a fix is held to 0.2 ns at slow, about one gate delay, so that a
``clk_dsp`` path with a few tenths of a nanosecond of slack can take a fix:

    2.17 kohm x 0.189 fF/um x 2d + 2.54 ohm/um x 0.189 fF/um x (2d)^2 / 2 = 0.2 ns

which gives 2d = 396 um. No point of a standard-cell row may therefore lie
more than 200 um from the centre of the nearest cluster, along x plus y. The
clusters stand one in each cell of a grid of at most 180 um that holds rows,
at the free row position nearest the cell's centre, which leaves room for
the offset of a cluster from its cell's centre.

.. list-table::
   :header-rows: 1

   * - figure
     - bank
     - top
   * - grid
     - 6 x 8 cells of 175 x 164 um
     - 25 x 12 cells of 174 x 165 um, 68 of them with rows
   * - clusters
     - 48
     - 68
   * - spare cells, tie cells
     - 624, 192
     - 884, 272
   * - share of the placed cells
     - 2.2%
     - 2.7%
   * - area
     - 10,886 um2
     - 15,422 um2
   * - greatest distance from a row to a cluster
     - 170.8 um (R24)
     - 170.3 um (R24)

The spares are placed after the chains are stitched, and at the top after the
scan stage has removed the dangling cells, so that neither the stitchers nor
the removal meet them. They are locked. The logic spares, their tie cells and
tie nets are ``dont_touch``, so that no repair resizes, buffers or removes
them. A ``dont_touch`` flop stops the tree builder, so the spare flops are
not: they are scan flops with ``SCD``, ``SCE``, ``D`` and ``RESET_B`` tied
low, on no chain, and their clock pins join ``clk_dsp``. That is the bank's
only functional clock, and at the top its tree spans the band and the region
east of the memories, the only rows that hold clusters. A spare flop on
``hclk`` or ``clk_rp`` in a far cluster would stretch those small trees
past the 3.0 ns insertion. A spare flop with a tied clock pin is an unclocked
register, which the placement checks and sign-off reject. A fix that needs a
flop of another domain moves the spare's clock pin to a leaf of that tree.

The spares count in utilization, which moves the bank from R23's 56.22% to
about 57.0% with the die unchanged, and not in the standard-cell area of the
hold-buffer budget. The utilization report counts them by type in the final
database, measures the greatest distance from a row to a cluster, and fails
under the plan's count, over 200 um, or on a spare that a repair step removed,
moved, unlocked or connected.

Floorplan
---------

Bank
~~~~

The bank core is 1,050.24 x 1,315.44 um (2,188 sites by 348 rows). The first
routed bank (R04) had 580,800 um2 of standard cells, clock tree and hold
buffers included, beside 192,533 um2 of memories, and this core puts the two
at 56%. Both memories are RM_IHPSG13_2P_256x32
(702.83 x 136.97 um), so the floorplan script finds them by instance, not by
master: the block buffer under ``u_buffer`` and the delay memory under
``u_fft``. The block buffer is flush with the north edge, pins facing south.
The delay memory is flush with the south edge at the west, mirrored so that
its pins face north. The bank's pins and clock entry
sit on the south edge east of the 256x32, which leaves 347 um for them. The
data flows from the pins north to the buffer, down through the dechirp to the
first FFT stage beside the 256x32, then east through the later stages to the
peak unit at the pins. The placement adds about 9% to the cell area through the
clock tree, hold repair and routing repair, so the placed bank stands near
52%.

Signals route on Metal1 to Metal5. Metal5 straps cross the SRAMs' Metal4
supply pins, and TopMetal1 stripes are the bank's supply pins.

Top
~~~

The top die is 4,349.76 x 1,999.62 um with a core of 4,340.16 x 1,984.50 um
(525 rows): the bank row, the recorder and a band of 269 um between them. The
band carries about 680 horizontal wires between the central registers and the
four banks' pins (broadcast, configuration and results). At 166 um it
overflowed in global routing (R06). The
four banks sit in a row along the north edge, each outline 1,059.84 x
1,330.56 um, with 20 um channels between them and 20 um to the west and east
edges of the core (4 x 1,059.84 + 3 x 20 + 2 x 20 = 4,339.36). The four
1024x32 (685.49 x 385.37 um) sit along the south edge from the west, mirrored
so that their pins face north. East of the memories lies a region of about
1,480 x 400 um.

- broadcast block register: centre of the band
- launch and capture registers: in the band at each bank's pins
- recorder interface: above the memories
- replay and AHB: at the south pins east of the memories
- tracker and report: towards the east edge

.. list-table::
   :header-rows: 1

   * - edge
     - ports
   * - west
     - ``fe_``, ``clk_fe``, ``rst_fe_n``
   * - east
     - ``trk_``
   * - south
     - ``rp_``, ``ahb_``, scan, other clocks and resets

Signals may use TopMetal1. TopMetal2 carries the receiver's grid and joins the
banks' TopMetal1 stripes.

The keep-outs of the west and east banks leave strips of rows 10 um wide
along the west and east edges of the core, beside the banks. No cell was
placed there (R23), and a spare cluster does not fit, so those rows are
removed at the floorplan.

Power
-----

The static IR-drop limit of 3% per rail is shared out between the levels,
because their drops add: 1.5% in the bank (18 mV at 1.2 V) and 1.5% at the top,
from the TopMetal2 connection to the bank's TopMetal1 pins and the top's own
cells. The bank's grid is Metal1 rails, Metal5 straps and TopMetal1 stripes.
The top's grid is TopMetal1 stripes joined to TopMetal2.

Decoupling capacitance
~~~~~~~~~~~~~~~~~~~~~~

Each level carries decap cells for its own switching charge, so a bank needs
nothing from the top and the top is sized on its own cells and memories. We
size the decap against a droop of 10% of 1.2 V (120 mV) within a ``clk_dsp``
cycle, on the first-order model that the whole charge of a cycle comes from
the capacitance on the die. That overstates the droop, since the grid and
the package supply part of the charge within the cycle.

The kit's netlist gives ``sg13g2_decap_8`` an NMOS of 0.84 x 1.0 um and a
PMOS of 2.0 x 1.0 um, and ``sg13g2_decap_4`` half of each (IHP SG13G2
standard-cell library, SPICE netlist, cells ``sg13g2_decap_8`` and
``sg13g2_decap_4``). An AC analysis of those netlists with the kit's
transistor models (``make decap-capacitance``) gives:

.. list-table::
   :header-rows: 1

   * - cell
     - area
     - typ (1.2 V, 25 C)
     - slow (1.08 V, 125 C)
     - fast (1.32 V, -40 C)
   * - ``sg13g2_decap_8``
     - 12.70 um2
     - 35.5 fF
     - 33.8 fF
     - 36.9 fF
   * - ``sg13g2_decap_4``
     - 7.26 um2
     - 17.9 fF
     - 17.1 fF
     - 18.6 fF

``sg13g2_decap_8`` holds 2.79 fF/um2 and is used wherever it fits. The
intrinsic capacitance is that of the quiet nets. A net that does not switch
in a cycle is held to one rail by its driver, and about half of its
capacitance lies towards the other rail, so we count half of the net
capacitance that does not switch. The memories' own capacitance is not
counted, since the kit's views give no figure for it. The figures are R23's
at typ, with the charge taken from the power on the workload:

.. list-table::
   :header-rows: 1

   * - figure
     - bank
     - top, own cells and memories
   * - power on the workload
     - 56.46 mW
     - 48.77 mW
   * - charge a cycle at 1.2 V, 117.5 MHz
     - 400 pC
     - 346 pC
   * - net capacitance, pins and wires
     - 477 pF
     - 901 pF
   * - switched a cycle (switching power / V^2 f)
     - 75 pF
     - 55 pF
   * - intrinsic, half of the quiet nets
     - 0.20 nF
     - 0.42 nF
   * - need at 120 mV
     - 3.33 nF, 3.13 nF of it decap
     - 2.88 nF, 2.46 nF of it decap

The free site area is budgeted after placement, where the level's cells and
spares are placed and the tree, hold and routing repairs are still to come.
The figures are R24's, the trial run of this change. The bank's reserve and
decap are those of the stage as it stands, applied to R24's globally routed
bank, which R24 itself filled with ten-site slots (1.335 nF):

.. list-table::
   :header-rows: 1

   * - budget
     - bank
     - top
   * - free site area after placement
     - 625,700 um2
     - 1,022,300 um2
   * - taken by the tree and repairs up to global routing
     - 50,000 um2
     - 63,500 um2
   * - reserve for the routed ECO and the diodes
     - 56,500 um2 (1,831 slots)
     - 73,700 um2 (2,391 slots)
   * - gaps under four sites, left to fill
     - 51,800 um2
     - 57,500 um2
   * - decap
     - 467,400 um2, 1.291 nF
     - 827,500 um2, 2.295 nF
   * - droop with the decap
     - 268 mV (22.4%)
     - 127 mV (10.6%)

The spares (see Spare cells) are placed with the logic and count with the
cells. The reserve is a slot of free sites every 100 um along each row, staggered
by 14 um from row to row. Three slots in four have 14 sites, room for an
``sg13g2_dlygate4sd3_1`` with a diode or for an ``sg13g2_buf_8``, and every
fourth has 26, room for an ``sg13g2_buf_16``. A cell that the routed ECO adds
or enlarges then finds a slot within 50 um in its own row and nearer in the
rows around it. In R24 the top's shift pass moved its 470 new and grown
cells 26 um on average and at most 149 um (R23 6 um and 115 um). R23's routed ECO added 9 buffers in the bank; at the top it
added 137 hold buffers, 134 repair buffers and 82 diodes and resized 291
cells, about a quarter of the top's slots.

At the top the rows within 20 um of a bank get no decap. The routed ECO puts
most of its hold and slew buffers and antenna diodes in the band just south
of the banks, and with that band filled R25's routing after antenna repair
did not converge: the diodes found room only in reserve slots up to 104 um
from their gates. The halo takes about 0.13 nF: R27's top holds 2.157 nF
(R25 2.284 nF without it), and its droop by this model is 134 mV (11.2%).

The bank's need does not fit: its free area holds 1.291 nF, which with the
intrinsic 0.20 nF gives a droop of 268 mV by this model, against the
120 mV aimed at. Every row of the bank is filled, so the decap stands beside
the FFT stages, the rotators and the memories. The top's free area outside the banks' halo holds 2.157 nF, under the
2.46 nF that 120 mV asks. It stands beside the
merge, the tracker and the recorder interface in the band and in the region
east of the memories.

The decap goes in before detailed routing, after the last placement change
of global routing, so that the router works around the decap cells' Metal1.
R24's bank, filled so, passed the kit's DRC with its extra rules. Each cell is named ``decap_N``
and locked, so no later step moves it, and the routed ECO removes and places
``sg13g2_fill_*`` only. Filler takes every site that is left. The
utilization report counts the decap cells, their area and capacitance in the
final database and fails under 1.25 nF in the bank and 2.15 nF at the top,
where 2.15 nF gives 135 mV (11.2%).

Area and cells
--------------

.. list-table::
   :header-rows: 1

   * - figure
     - bank
     - top
   * - cells, estimate of the specification
     - 18,000
     - 13,000
   * - cells planned in the specification's limits
     - 36,000
     - 26,000
   * - cells at the first synthesis
     - about 37,000 mapped (estimate)
     - 25,768 generic
   * - standard-cell area
     - about 585,000 um2 (estimate)
     - about 330,000 um2 (estimate)
   * - macros
     - two 256x32, 192,533 um2
     - four 1024x32, 1,056,668 um2
   * - core
     - 1,050.24 x 1,315.44 um at 56% (R04 cell area)
     - 4,349.76 x 1,999.62 um die
   * - hold-buffer budget, 8% of standard-cell area
     - about 47,000 um2
     - about 26,000 um2

The size check lets the synthesized netlist hold 1.5 times the planned cells,
so the bank has room up to 54,000. The bank stands at about twice the
specification's estimate: the three twiddle rotators, the dechirp rotator and
the power squares dominate, and the FFT's delay flops are fixed by the
architecture. The bank figures at N = 128 are estimates that the placed run
will replace. The mapped count is that of the first synthesis at 256 scaled by
the generic counts at the two lengths. The area takes the mapped average of
14.3 um2 a cell and adds 14.5 um2 for each of about 4,000 flops when they
become scan flops (the later FFT delays hold 1,436 bits). At 56%, 585,000 um2
of cells and 192,533 um2 of macros need 1.39 mm2 of core. The width of 1,050 um
is kept for the 347 um of pins beside the delay memory, which gives a height
of about 1,320 um.

The hold budget is expected to bind in the bank only through the SRAM inputs:
about 100 driven inputs at one delay cell each, about 0.3% of the bank's cell
area. At the top, the recorder inputs take about 1% and the functional
crossings timed in shift are small with balanced trees. The account of hold
repair by cause, with the buffer area at each level, is kept with the runs.

Outline and RTL freeze
----------------------

The routed runs set both outlines. The bank's core of 1,050.24 x 1,315.44 um
puts its routed cells (584,170 um2 in R07, clock tree, hold and ECO buffers
included) and its two memories at 56.2%. The top's die of 4,349.76 x
1,999.62 um holds the bank row (1,330.56 um), the recorder memories
(385.37 um) and a band of 269 um between them, whose height the top's global
routing needs (R06).

The RTL of commit f4273fc is ready for freeze: R07 gave SIGNOFF PASS on the
bank with it, and R09 routed the top. From then on an RTL change needs a
reason from a report, a review or a failing test. The changes since then:

.. list-table::
   :header-rows: 1

   * - change
     - reason
   * - the bank sequencer's swap-spacing assertion is armed once
       ``rst_dsp_n`` has been seen low
     - the gate-level bench from all ones (R08, R09) tripped it at the first
       clock edge, before reset had acted

That change leaves the bank's synthesized netlist unchanged, byte for byte,
so the routed bank of R07 stands.

The RTL was frozen at commit e416442, with the bank's outline held at 56%
utilization (die of 1,059.84 x 1,330.56 um, at most 1,410,500 um2). The
changes since then, each with the test that fails without it:

.. list-table::
   :header-rows: 1

   * - change
     - reason and test
   * - the tracker gates each detection against S and restarts on the third
       rejected one (Tracker)
     - a false detection 60 bins away, noise detections before a tone or a
       long fade left r at its limit for good; the tracker unit bench's
       sequences of those cases
   * - the recorder writer clears only its pointers in the crossing sequence,
       and a reset is served only by a clear during it (Resets)
     - ``rst_rp_n`` lost 7 or 8 samples at one sample per ``clk_fe`` cycle;
       the sample path unit bench
   * - at a restart that no reset of ``clk_fe`` takes part in, the writer
       keeps an even sample waiting for its partner as sample 0 (Resets)
     - at 100 ksps ``rst_rp_n`` lost that sample in about every second
       reset; the sample path unit bench
   * - the ``fe_`` port closes at the first ``clk_fe`` edge after
       ``rst_fe_n`` asserts
     - two samples after the assertion completed and swapped the block; the
       sample path unit bench
   * - ``ahb_hrdata`` is zero in both cycles of a decode ERROR
     - ID and STATUS data showed in the first ERROR cycle; the top control
       unit bench

The bank's RTL is unchanged by them.

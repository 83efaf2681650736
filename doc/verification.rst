Keighley-TSR verification
=========================

The top-level testbench ``tb/tsr_tb.sv`` drives ``tsr_top`` through its ports
alone and takes every expectation from the system model. ``model/tsr_model.py``
holds the merge order, the block timing of the banks, the tracker updates, the
report packet and the recorder layout, and calls the bank, FFT and tracker
models (``model/bank.py``, ``model/fft.py``, ``model/tracker.py``) for the
bit-exact results. ``model/gen_cases.py`` writes for each run a command list,
the samples, their 8-bit recorder form, the expected report packets and the
expected replay beats into ``tests/cases``. The testbench plays the commands
and checks the design against those files. Apart from the rules of AXI4-Stream
and AHB-Lite, no expectation is written into the testbench itself.

The cases are written for the ``FFT_LOG2`` of ``rtl/tsr_pkg.sv`` and must be
generated again after a change to the specification or to a model. The
generator stops with an error when a case no longer tests what it is for, for
example a sweep that never straddles a swap or a clipped tone that no longer
needs the guard bit. The ports, registers and rules checked are those of the
Keighley-TSR interface, and the sizes and timing those of the Keighley-TSR
plan.

Checking
--------

A failed check stops the run with the time, the command and the field, and
prints ``BENCH FAIL``. A passing run ends with ``BENCH PASS``. Each run has a
watchdog, and every wait has its own time limit.

- Report packets are matched in order against the model's list, whole, except
  the drop count in beat 0, which is checked against the packets that the
  testbench saw missing. An expected packet can be optional (one that a reset
  may cut), droppable (under back-pressure) or paired with an alternative (a
  write timed to land on either side of a swap). Each entry also says whether
  the sequence number and the tracker beats are compared, because a sweep of
  ``rst_fe_n`` across a swap leaves one list more or less.
- ``trk_`` and ``rp_`` are held to AXI4-Stream: data and last hold while valid
  waits for ready, valid never falls before the beat is taken, ``trk_tlast``
  comes only with beat 10, and valid is low while the domain is in reset.
- Replay beats are checked when they first show. The testbench logs every
  sample that the recorder took and the last two writes at each memory
  position, and each beat must continue its packet with consecutive samples of
  one recording. A stream that jumps by a lap, or a word read while it was
  written, fails. A frozen replay is also compared word for word with the
  model's memory image. The status beat must carry the start, the beats sent
  and the overrun flag that the case expects, and RP_STATUS must agree.
- The AHB-Lite master models the interconnect: ``ahb_hready`` is the slave's
  ``ahb_hreadyout`` in the data phase of a transfer to it and high otherwise.
  An ERROR must take two cycles, IDLE and BUSY must get a zero-wait OKAY, and
  the slave must show ready and OKAY while ``hresetn`` is low.

Samples are sent faster than 100 ksps where a case allows it, because COUNT and
not the sample rate sets the work per block. At one sample every four
``clk_fe`` cycles (10 Msps) a sample lasts 11.75 ``clk_dsp`` cycles and a
block of 128 samples 1,504 cycles. COUNT 9 then keeps the banks 96% busy
(10 frames of 144 cycles), close to the 98% of COUNT 1,024 at 100 ksps.

Runs
----

.. list-table::
   :header-rows: 1
   :widths: 14 56 30

   * - run
     - what it covers
     - design review
   * - ``workload``
     - All four banks search a Doppler tone with a changing rate at COUNT 9,
       one sample every four ``clk_fe`` cycles, every clock at its period,
       with replays of the newest samples under back-pressure. Every packet is
       checked, then the tracker registers and BLOCK_SEQ. The last block runs
       at COUNT 1, and its report leaves 8 transforms earlier than the one
       before, which gives ``FIGURE transform_cycles``. The specification's
       goal is at most 272, and the design gives FRAME_CYCLES = 144. The run
       also gives the activity for power.
     - throughput
   * - ``registers``
     - Every register written and read with four patterns and a random one,
       reserved bits reading 0, the COUNT limit, write-only and read-only
       registers, ERROR for unmapped addresses, sizes and misalignment, IDLE
       and BUSY, STATUS and ERROR while each domain is in reset, the first
       access after each reset, and each reset swept in 10 ns steps over a
       register handshake of its domain.
     - R4, R5, R6, R17
   * - ``recorder``
     - Requantizer corners, a replay from the oldest end while recording under
       back-pressure, a start and new settings ignored during a replay, a
       full-window replay stalled while recording that must end with overrun,
       a replay into the newest end, frozen replays of all 8,192 samples
       against the model, lengths 0 and 4,095, and recording resumed. With
       the writer at rest on each of beats 544 to 547, three replays end at
       the newest guard, just inside the oldest guard and at the oldest
       boundary, and the status beat's count of data beats must equal the
       model's.
     - R8
   * - ``report``
     - Random back-pressure on ``trk_tready`` and a long stall that drops
       packets, with REPORT_DROPS and the header count checked against the
       gaps. Then one block at COUNT 8 with no further samples, arranged so
       that the last hypothesis of every bank is among the eight candidates.
       Last, a packet stalled with ``trk_tready`` low is cut by
       ``rst_dsp_n``: ``trk_tvalid`` must fall and stay low during the reset.
     - R2
   * - ``config``
     - The enable mask changed in mid-block three times and cleared, a retune
       with a swap between RATE_BASE and RATE_STEP, pending RATE_BASE and
       RATE_STEP writes after COMMIT (the committed RATE_BASE is checked
       through a candidate of that bank), two COMMITs before one swap, and
       COMMIT swept over the cycles
       around twelve swaps, each block checked against both outcomes and both
       outcomes seen.
     - R3, R18
   * - ``shift``
     - SHIFT written in mid-block, with two banks on one rate set so that
       their equal peaks test the merge order, then SHIFT swept around ten
       swaps, all banks checked together against the model.
     - R19
   * - ``count``
     - COUNT 1,024, 1 and 0 in one block, a write above 1,024 read back, all
       banks at 0 (four null candidates), then COUNT 1. The block at 1,024
       must report within one block time at 100 ksps. Then three blocks back
       to back at one sample per ``clk_fe`` cycle, with COUNT 2 in banks 0
       and 1 and COUNT 0 in banks 2 and 3, so that the null results of a
       block go into the back list while the list before it waits. Then bank
       0 turns to COUNT 0 in the second of two such blocks, so that its null
       result follows its last result of the first block by eight cycles
       (see Faults found). Last, the same with all four banks at COUNT 2 and
       bank 3 turning to COUNT 0. The four last results of the first block
       are captured together and bank 3's is inserted six cycles after the
       others, so a null result that left less than eight cycles behind it
       would overwrite it in the capture register and the list would never
       close.
     - R2, R6
   * - ``clip``
     - Saturated tones at six bins, which need the FFT's guard bit, then a
       block cut during its third hypothesis by the next swap. The cut
       transform of bank 1 is the strongest candidate, so its last sample,
       read from the half that the next block is filling, is checked.
     - R7, R15
   * - ``fade``
     - A tone for 6 blocks, 24 blocks of noise with no detection, then a new
       tone, with the tracker state checked in every packet.
     - R16
   * - ``resets`` (seeds 1 and 2)
     - Each reset alone in mid-traffic (``rst_fe_n`` with ``fe_valid`` held
       high and a partial block dropped, ``rst_dsp_n`` with a block in
       flight, ``rst_rp_n`` cutting a replay, ``hresetn`` during a write),
       each followed by checked traffic. Then random traffic from the seed
       before each reset alone and before all four together, with every
       register checked against its reset value or its last write, and
       checked traffic at the end.
     - R4, R17
   * - ``sweep``
     - ``rst_fe_n`` and ``rst_dsp_n`` asserted at 14 points across the FIFO
       transfer of a block's last sample. The next two blocks must start at
       sample 0.
     - R4, R17

The runs hold ``rst_dsp_n``, ``rst_fe_n``, ``rst_rp_n`` and ``hresetn`` low
for 213, 250, 180 and 260 ns, shorter than the minimum lengths in the plan
(340, 500, 350 and 480 ns). The interface lets a shorter reset finish its
sequence after release, so every case waits for STATUS to clear before it
sends samples again. Asynchronous resets are asserted 0.37 ns off the sweep
grid, so that no assertion meets a clock edge exactly.

The unit benches in ``tests/unit`` check each unit against its model or its
section of the specification: the FFT at L = 7 and 8, the bank, the tracker,
the merge, the report, the recorder and replay, the top control, and the
sample path through the whole top. The top control bench holds each reset at
the plan's minimum length and measures the longest crossing sequence of each
reset. It requires ``ahb_hrdata`` to be zero outside the last data cycle of a
read in every cycle of its run, and it reads ID and, while a domain is in
reset, STATUS with each wrong size and alignment, with zero data required in
both cycles of the ERROR. The bank bench sends its first block one sample a
cycle from reset, so that the swap reaches the idle bank 131 cycles after
reset, within the time of one frame.

The sample path bench (``tests/unit/run_sample_path.sh``) builds ``tsr_top``
from the design's file list and sends one sample per ``clk_fe`` cycle, or
leaves a random number of idle edges after each sample. The gaps come from
the seed given as ``+seed=N``, which is 1 by default. Each sample carries the
number of the edge that takes it, so every beat at the banks and every
recorder write names its edge. We check:

- ``rst_rp_n`` while recording, for 35 ``clk_rp`` cycles (its minimum) at 16
  phases against ``clk_fe``, and for 36, 41, 50, 100 and 250 cycles. Then
  16 more phases at 35 cycles with up to two idle edges after each sample, so
  that the writer often returns while an even sample waits for its partner.
  Every sample must be stored, at the addresses after the old pointer until
  the writer returns to sample 0 and from sample 0 after that, and the return
  must come before the release. No sample may be lost, a waiting even sample
  included.
- ``rst_rp_n`` for 35 cycles with samples 12 to 40 ``clk_fe`` cycles apart,
  asserted 1 to 4 cycles after the edge that takes a sample. The writer then
  returns to sample 0 before the next sample arrives, as it does at 100 ksps.
  In 12 trials that sample is even. It still waits in the half word at the
  return and must become sample 0, with the next sample as sample 1 and
  REC_WPTR at 21 after 20 more samples. In 4 trials it is odd and must
  complete its word at the old pointer, and the next sample becomes sample 0.
  Every sample of a trial must be written once.
- ``rst_rp_n`` held across an ``rst_fe_n`` of 20 or 24 cycles and released
  10 ns, 200 ns or 1 us after it. The first sample taken after the release
  must be index 0 at the banks and sample 0 of the recorder.
- ``rst_fe_n`` for 20 cycles, asserted at five phases between the edges that
  take samples N-3 and N-2 of a block. No sample of a later edge may reach the
  banks or the recorder and no swap may follow. The first block after the
  release must run from index 0, and its report must carry the sequence number
  after that of the last block before the reset. The run prints the
  ``clk_fe`` edge after the release at which the port takes its first sample.
- ``rst_fe_n`` while an even sample waits in the half word, with samples far
  apart. It is held for 3 cycles, which ends before its crossing sequence
  does, and twice for 20 cycles (its minimum), the second time with
  recording frozen through REC_CTRL. After the release REC_WPTR must read 0
  and REC_CTRL 1, the waiting sample must never be written, and the first
  four samples after the release must be samples 0 to 3.
- A frozen replay of all 2,048 beats, compared with the writes seen at the
  memory ports.

Bank at its own ports
~~~~~~~~~~~~~~~~~~~~~

The top never sends a bank a partial block or a swap soon after ``rst_dsp_n``,
so the bank sign-off also runs the bank bench (``tests/unit/bank_tb.sv``) as
an extra bench of ``tsr_bank``. It counts for coverage and mutants at the bank
level. ``tests/unit/bank_vectors.py`` writes two cases, and each run takes
under 0.3 s:

- ``+cases=tests/cases/bank`` has the blocks of the unit bench: COUNT 0 from
  reset, full 32-bit rates, a dechirped tone, COMMIT and SHIFT in the swap
  cycle, an overrun, a swap during a flush frame, an impulse and COUNT 1,024.
- ``+cases=tests/cases/bank_resets`` drives ``rst_dsp_n`` at the bank's port.
  A block at COUNT 2 is running and the next block lacks only its last
  sample when the reset is asserted for 40 cycles, the plan's minimum. The
  result of hypothesis 1, still in the FFT, must never show, and a swap and a
  COMMIT presented during the reset must be ignored. From the third cycle
  after the release the registers are written again and a partial block
  writes indices 64 to 127 only, with its swap 66 cycles after the release.
  Because the reset clears the fill half and the block buffer keeps its
  contents, that block reads indices 0 to 63 from the words of the first
  block in half 0. A block at COUNT 3 follows, and a reset of 57 cycles cuts
  it after hypothesis 1. Three cycles after that release a block of one
  sample (index 127 with the swap) meets the cleared registers and must give
  a null result three cycles later, well inside the first frame time. A
  block at COUNT 4 ends the run.

The model keeps the memory of both halves through a reset and drops the
results that would leave at or after it. The generator stops if the partial
block gives the same result from either half, if no swap comes within one
frame time of a release, or if a result falls within two cycles of a reset.
The testbench compares every result with its cycle, requires ``res_valid``
low while the reset is asserted, stops at the first mismatch with
``BENCH FAIL`` and ends a passing run with ``BENCH PASS``.

Coverage
--------

Line and branch coverage comes from the sign-off command over the twelve runs
and, at the bank level, the two runs of the bank at its own ports:

.. code-block:: text

   signoff run signoff/tsr_top.toml --only lock,design,bench,coverage,mutants -j 3 --out build/verif-survivors/final-top
   signoff run signoff/tsr_bank.toml --only lock,design,bench,coverage,mutants -j 3 --out build/verif-survivors/final-bank

The bank level counts the bank's modules in the same testbench, through
``u_bank0`` to ``u_bank3``, and in the bank bench. The twelve runs take 4.1 s
of simulation at each level, ``count`` being the longest at 1.4 s, and the two
bank runs add 0.3 s. The bench check takes about 40 s at each level, most of
it to build the testbench.

.. list-table::
   :header-rows: 1

   * - level
     - lines
     - branches
   * - ``tsr_top``
     - 99.4% (1,883 of 1,894)
     - 98.4% (967 of 983)
   * - ``tsr_bank``
     - 100% (824 of 824)
     - 99.6% (476 of 478)

One exclusion applies at both levels. At FFT_LOG2 = 7 the largest
sub-transform behind a rotator has 128 points, so every twiddle address is the
exponent shifted left by at least two bits, a multiple of 4. The other 48
entries of the octant table in ``tsr_fft_twiddle`` serve only FFT_LOG2 = 8 and
9.

These points are not reached:

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - point
     - reason
   * - ``tsr_ahb_slave``: request state to ERROR
     - The target domain must enter reset in the one ``hclk`` cycle of the
       request. The handshake sweep of the ``registers`` run misses it.
   * - ``tsr_bank_sequencer``: the assertion before it is armed (both
       levels)
     - Needs ``rst_dsp_n`` high before it has ever been low. Every run starts
       in reset.
   * - ``tsr_merge``: a result held back by an older one of another bank
     - Needs results of two banks captured in different cycles and both
       waiting. Banks send results at least eight cycles apart, and banks
       with equal timing are captured together.
   * - ``tsr_replay``: saturation of the overrun count
     - 65,535 overruns take too long. The replay unit bench covers it.
   * - ``tsr_reset_sync`` and ``tsr_reset_control``: the ``scan_mode``
       bypass (the bank's other miss)
     - The scan ports are held at 0. The scan shift simulation uses it.
   * - ``tsr_tracker_datapath``: default read sources
     - No microinstruction selects the unused source codes.
   * - ``tsr_tracker_microcode``: addresses 123 to 129, the halving after a
       measurement update
     - Cannot be reached. The bound before the update leaves no diagonal
       element of P above TRK_PMAX, and the update subtracts K\ :sub:`i`
       P\ :sub:`0i` from each, which is never negative because K\ :sub:`i` has
       the sign of P\ :sub:`0i` or is zero.
   * - ``tsr_tracker_multiplier``: unsigned saturation of the detection
       product
     - Cannot be reached at N = 128. The requantizer limits the mean power to
       about 2 x 127\ :sup:`2` x N = 4.1 x 10\ :sup:`6`, and
       65,535 x 4.13 x 10\ :sup:`6` / 256 = 1.06 x 10\ :sup:`9` stays below
       2\ :sup:`32`.

Mutants
-------

The mutants are drawn and judged by the sign-off command, which fixes the
draw for a given RTL. The figures come from the runs above and from runs of
the mutants alone with the same benches:

.. code-block:: text

   signoff run signoff/tsr_top.toml --only lock,design,bench,mutants -j 3 --out build/verif-survivors/mut-top-after
   signoff run signoff/tsr_bank.toml --only lock,design,bench,mutants -j 3 --out build/verif-survivors/mut-bank-after

Both gave the same verdicts. A mutant proved equivalent is replaced by the
next one drawn and is not counted. The times are those of the mutants check
in the runs with coverage, at three threads.

.. list-table::
   :header-rows: 1

   * - level
     - all modules (bar 26 of 30)
     - control logic (bar 14 of 20)
     - time
   * - ``tsr_bank``
     - 30 of 30, 1 more proved equivalent
     - 17 of 20, 6 more proved equivalent
     - 208 s
   * - ``tsr_top``
     - 29 of 30, 2 more proved equivalent
     - 18 of 20, 2 more proved equivalent
     - 404 s

Without the bank bench and the last two blocks of the ``count`` run, the
same draws gave 29 of 30 and 16 of 20 at the bank level and 28 of 30 and
18 of 20 at the top. The new tests catch these:

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - mutant
     - caught by
   * - bank: ``u_buffer.fill_half`` never reset
     - ``bank_tb`` with ``bank_resets``. The partial block after the first
       reset is read from half 1, which holds the lower indices of the block
       cut by the reset, and its result differs.
   * - bank: ``u_sequencer.busy`` stuck at 1
     - ``bank_tb`` with ``bank_resets``. The sequencer counts one frame time
       from reset before it takes a swap, so the first result after reset
       leaves five cycles late.
   * - top: ``quiet[0]`` of the result register of ``u_bank3`` stuck at 1
     - ``count``. The null result of bank 3 leaves four cycles after its
       last result of the block before, overwrites it in the merge's capture
       register, and the packet of that block never comes.

The ``config`` run catches the bank mutant that copies the pending RATE_BASE
into the staged set in every cycle, because RATE_BASE is written again after
COMMIT and bank 2's candidates show the committed value.

The argument that the survivors change no output:

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - survivor
     - argument
   * - bank: ``operand_valid`` of the last rotator never reset
     - Equivalent. A valid left over from before the reset moves one word of
       index 0 into stage 7. Its one-word delay is written again by the first
       sample of the first frame (index 2 at that stage) before it is read,
       and the FFT holds ``out_valid`` low until that frame has passed. The
       ``bank_resets`` case asserts the reset twice while the FFT is pushing
       and passes with this mutant.
   * - bank: ``start_block`` stuck at 1 as the load of ``step``
     - Equivalent. ``step`` then follows the active RATE_STEP in every cycle.
       The active set changes only at a swap, and after a swap the running
       block starts no further hypothesis: a swap with hypotheses left cuts
       the block, and a later one finds none left. Every rate is stepped with
       the step of its own block.
   * - bank: ``settle == SETTLED`` stuck at 1
     - Equivalent. ``live`` then rises at the last push of the first frame
       after reset, 15 cycles early. The outputs of those cycles carry what
       the pipeline held before the reset, and none of them is output 0. The
       peak unit starts its position, maximum and sum at output 0 and reports
       only at position N - 1, so they change no result.
   * - top: read enable of recorder memory 1 also set on odd beats
     - Equivalent. Beat b reads memories 2 and 3 when b is odd, at address
       b >> 1, and the mutant reads memory 1 there as well. A read of the
       two-port SRAM only loads its output register. The replay loads
       ``read_words`` from the memory outputs in every cycle, one edge after
       the read, and forms a data beat from ``read_words[1]`` and
       ``read_words[0]`` only when that read was of an even beat, which the
       mutant performs unchanged. The extra read of an odd beat is
       overwritten in ``read_words`` one cycle later without being used. The
       tool sets such a mutant aside when its analysis finishes, which it
       did not do on the whole top.
   * - top: ``busy <= 1'b0`` inverted in the sequencer of ``u_bank3``
     - Equivalent. ``busy`` then stays high after the first frame with the
       slot held at its last value, 143, because the slot does not count in
       the cycle of ``frame_end``. So ``frame_end`` and ``free`` stay high.
       That is what a low ``busy`` gives every other signal: the sequencer is
       free, the next start loads ``busy`` and the slot as before, and a
       slot of 143 never matches the end of the reads at slot N - 1.
   * - top: ``tag_current`` of the FFT in ``u_bank0`` loaded in every cycle
     - Equivalent. The sequencer sets the frame tag at slot 0 and holds it
       for the 144 cycles of a frame, a flush frame included, and the frame's
       first push comes six cycles after slot 0. The tag is set aside at the
       frame's last push, six cycles after slot 127, so ``tag_current`` then
       holds the tag of the same frame either way. Frames always run their
       128 pushes, and a reset clears both registers.

Faults found
------------

The ``count`` run's last two blocks found a fault in the bank's result order.
Bank 0 has COUNT 2 in the first block and COUNT 0 in the second, whose swap
arrives 376 cycles after the first, during bank 0's flush frame. The bank then
sent its null result one cycle after its last result of the first block, while
the merge has one capture register per bank and takes one result of a bank in
eight cycles (plan, Merge). The null result replaced that last result before
it was inserted:

.. code-block:: text

   ERROR at 1311586.7 ns, test count, command 93: report packet 7 (expected entry 7, sequence 7) differs from the model:
     beat 3: got 0244ffb29000001f, expected 024f0b698001001f (mask ffffffffffffffff)
     beat 4: got 00000000a0000000, expected 0244ffb29000001f (mask ffffffffffffffff)

The bank's result register now holds a null result until eight cycles have
passed since its last result, and the plan and the interface say so. The run
passes at both levels, and the bank unit bench checks the new cycle of the
null result.

Reset simulation
----------------

``scripts/reset_sim.py`` runs the RTL of each level in Icarus Verilog
(``iverilog -g2012``) with four-state values, so every flop and memory word
starts unknown. The testbenches are in ``scripts/reset_sim.sv``, the memories
are the kit's SRAM models and the two kit cells behind the wrappers come from
``tests/unit/kit_cells.sv``. All clocks run at their periods, ``scan_clk``
included, and the inputs are idle: no samples, both streams ready, AHB-Lite
IDLE, scan off. Every reset is asserted at time 0 and released after its
minimum length in the plan, on a falling edge of its clock (``rst_dsp_n`` at
340.4 ns, ``rst_rp_n`` at 350 ns, ``hresetn`` at 480 ns, ``rst_fe_n`` at
500 ns). The top then runs 300 ``clk_fe`` cycles and the bank 300 ``clk_dsp``
cycles.

Each watched output is sampled on every falling edge of its clock, in reset
and after it. A control output must always be known, a data output while its
qualifier is not 0. ``res_last`` and ``res_overrun`` count as control because
the merge counts blocks by them. The front end has no ready, and ``scan_out``
is tied low in the RTL.

.. list-table::
   :header-rows: 1

   * - level
     - control outputs
     - data outputs (qualifier)
   * - top
     - ``trk_tvalid``, ``trk_tlast``, ``rp_tvalid``, ``rp_tlast``,
       ``ahb_hreadyout``, ``ahb_hresp``
     - ``trk_tdata`` (``trk_tvalid``), ``rp_tdata`` (``rp_tvalid``),
       ``ahb_hrdata`` (``ahb_hreadyout``)
   * - bank
     - ``res_valid``, ``res_last``, ``res_overrun``
     - ``res_hyp``, ``res_bin``, ``res_peak``, ``res_mean`` (``res_valid``)

Icarus cannot select inside an element of a two-dimensional packed array that
a variable indexes, which ``tsr_merge`` does in four places. The script
compiles a copy in ``build/sims`` in which ``older`` is one flat vector and
the tag of ``slot_seq[s]`` is taken by a size cast. These are the same bits,
and each edit must match a stated number of places, so a change to the module
stops the run. Every other file is compiled as it is.

The run fails with status 1 on an unknown output. It fails with status 2 when
a patch does not apply, the compile fails, or the simulation stops early, runs
past 20 minutes or watched nothing. Note that an unknown ``if`` condition in
RTL takes the else branch, so this run can miss an unknown that a netlist
would show.

``make reset-sim-bad`` applies the patches in ``tests/cases/reset`` to the
copy and requires status 1 on the expected output. ``bank_result_last.patch``
removes the reset of ``res_last``, which then stays unknown.
``replay_read_valid.patch`` removes the reset of the replay's read pipeline
valid, and ``rp_tvalid`` turns unknown 40 ns after ``rst_rp_n`` is released.

.. list-table::
   :header-rows: 1

   * - run
     - result
     - run time
   * - ``make reset-sim``, bank
     - pass, 7 outputs watched
     - 0.1 s
   * - ``make reset-sim``, top
     - pass, 9 outputs watched
     - 0.6 s
   * - ``make reset-sim-bad``
     - both cases fail on the expected output
     - 1.3 s

After reset the only unknown state is the memory contents and data registers
without reset (FFT data and twiddle registers, held register accesses, the
replay's read words). None of it reaches a watched output.

Scan shift simulation
---------------------

``scripts/scan_shift.sh LEVEL NETLIST CHAINS [BANK_NETLIST]`` shifts a
pseudo-random pattern through every chain of a gate-level netlist at once and
measures each chain from the simulation. ``scripts/scan_shift.py`` builds the
testbench and judges the result. A netlist given as an ``.odb`` is first
written out by ``openroad -no_init`` with ``write_verilog``, reading the
database only. At the top the bank is a black box, so the bank's own netlist
is the fourth argument. ``make scan-sim-bank`` and ``make scan-sim-top`` take
each level's ``6_final.v``, or ``6_final.odb`` where the netlist is missing.

The testbench holds every reset inactive and ``scan_mode`` and ``scan_en``
high, so the synchronizers are bypassed. The shift clock has the 40 ns period
of ``scan_clk``. At the top it drives ``scan_clk`` while ``clk_dsp``, ``clk_fe``, ``clk_rp`` and ``hclk`` are
held low, so the clock multiplexers must select it. At the bank it drives
``clk_dsp``. The pattern changes a quarter period after each rising edge,
ahead of the falling-edge flops, and ``scan_out`` is taken 1 ns before the
next rising edge. Each chain has its own pattern from a fixed seed.

The length of a chain is the first delay d at which ``scan_out[k]`` from cycle
d on equals ``scan_in[k]`` delayed by d, over at least 64 bits. A chain with no
such delay fails, and the script names the likely cause: stuck, inverted,
unknown, carrying another chain's pattern, or no match. The run is sized from
the netlist. The script traces each chain through SCD pins, lockup latches,
buffers and delay cells on the scan path and the bank instances, and shifts
for the longest traced chain plus 100 cycles. The traced flop count is printed
beside each measured length. A chain that cannot be traced still runs and is
judged by the simulation alone.

The kit's cell models have no delays. A flop on a shallow branch of a clock
tree can then change before a flop on a deeper branch samples it, and the
chain loses a bit. The script therefore compiles a copy of the models in
``build/sims`` with 0.1 ns on every flop and latch output and none on the clock
cells. The SRAMs are the kit's models. Compared with the traced flop count, a
chain that starts with falling-edge flops measures one less, because the last
falling-edge flop and the first rising-edge flop hold the same bit. A lockup
latch open while the clock is high adds none, because it passes the pattern
during the high phase and holds it across the falling edge at which the flop
behind it samples. A top chain through a bank therefore measures the bank
chain plus 1, for the exit flop.

The hand-stitched cases in ``tests/cases/scan`` have falling-edge flops behind
a clock inverter, a clock gate, a lockup latch, a three-buffer clock branch and
hold and input buffers on the scan path. ``make scan-sim-bad`` requires both
to pass with the lengths that their structure gives, and the crossed copy to
fail on chain 1 alone. Chain 1 of ``bank.v`` measures 2 instead of 3 with the
kit's models as they are, which is the lost bit described above.

.. list-table::
   :header-rows: 1

   * - netlist
     - chains
     - lengths
     - result
     - run time
   * - ``tests/cases/scan/bank.v``
     - 2
     - 6, 3 (7 and 4 flops, one latch)
     - pass
     - under 1 s
   * - ``tests/cases/scan/top.v`` with ``bank.v``
     - 6
     - 7, 4, 7, 4, 2, 3
     - pass
     - under 1 s
   * - ``tests/cases/scan/bank_crossed.v``
     - 2
     - 6, chain 1 carries chain 0's pattern
     - fails as required
     - under 1 s
   * - routed bank of R07, ``6_final.v``
     - 4
     - 962, 963, 962, 964 (963 to 965 flops)
     - pass
     - 4 s compile, 15 s simulation
   * - routed top of R09 with the R07 bank
     - 24
     - bank chains 964 to 966, own chains 828, 828, 829, 828, 829, 139 and
       672; chain 21 (``clk_fe``, 457 flops) stuck at 0
     - fails on chain 21
     - not recorded
   * - routed top of R10f with the R07 bank
     - 24
     - bank chains 964 to 966, own chains 828, 828, 829, 828, 829, 457, 139
       and 672
     - pass
     - 21 s compile, 181 s simulation

The routed tops of R09 and R10f had lockup latches open while the clock was
low, which added one bit to each bank chain. Chain 21 of R09 was stuck
because the recorder writer's reset then came from a register of the
crossing sequence, which toggled as it shifted. The writer's asynchronous
reset is now the quiet reset of ``clk_fe``, like every other register at a
crossing, and its pointers are cleared synchronously.

What is not covered
-------------------

- ``scan_clk`` and the scan ports are held at 0. Scan shift is simulated by
  its own script.
- The workload runs at 10 Msps rather than 100 ksps, so one run covers eight
  blocks, with the activity per cycle of a nearly full block.
- The wrap of the sequence number at 2^32 and the saturation of REPORT_DROPS
  and of the overrun count at 65,535 take too long to reach. The unit benches
  of the report and the replay cover them.
- After ``rst_fe_n`` or ``rst_rp_n`` the memories keep the older recording
  beyond the new writer, and no replay reads across that boundary.
- The top-level runs hold no reset at exactly the plan's minimum length.
- No run reads SET_BLOCK[b] against the sequence numbers of the reports.
- The resets from a random start check the registers and the ports. The
  packets of the random traffic are not compared with the model, because the
  testbench chooses that traffic at run time.

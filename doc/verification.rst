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
       block go into the back list while the list before it waits. Last, bank
       0 turns to COUNT 0 in the second of two such blocks, so that its null
       result follows its last result of the first block by eight cycles
       (see Faults found).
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
the merge, the report, the recorder and replay, and the top control. The top
control bench holds each reset at the plan's minimum length and measures the
longest crossing sequence of each reset. The bank bench sends its first block
one sample a cycle from reset, so that the swap reaches the idle bank 131
cycles after reset, within the time of one frame.

Coverage
--------

Line and branch coverage comes from the sign-off command over the twelve runs,
at each level:

.. code-block:: text

   signoff run signoff/tsr_top.toml --only coverage -j 6 --out build/verif/cov-top
   signoff run signoff/tsr_bank.toml --only coverage -j 6 --out build/verif/cov-bank

The bank level counts the bank's modules in the same testbench, through
``u_bank0`` to ``u_bank3``. The twelve runs take 6.7 s of simulation at each
level, ``count`` being the longest at 1.9 s. The figures below were measured
with the last two blocks of the ``count`` run left out, because a failing run
stops the check (see Open failures).

.. list-table::
   :header-rows: 1

   * - level
     - lines
     - branches
   * - ``tsr_top``
     - 99.4% (1,872 of 1,883)
     - 98.6% (962 of 976)
   * - ``tsr_bank``
     - 100% (814 of 814)
     - 99.8% (472 of 473)

One exclusion applies at both levels. At FFT_LOG2 = 7 the largest
sub-transform behind a rotator has 128 points, so every twiddle address is the
exponent shifted left by at least two bits, a multiple of 4. The other 48
entries of the octant table in ``tsr_fft_twiddle`` serve only FFT_LOG2 = 8 and
9. Without the exclusion the top has 96.9% of lines and 93.9% of branches, and
the bank 94.4% and 90.6%.

These points are not reached:

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - point
     - reason
   * - ``tsr_ahb_slave``: request state to ERROR
     - The target domain must enter reset in the one ``hclk`` cycle of the
       request. The handshake sweep of the ``registers`` run misses it.
   * - ``tsr_merge``: a result held back by an older one of another bank
     - Needs results of two banks captured in different cycles and both
       waiting. Only the failing end of the ``count`` run does this.
   * - ``tsr_replay``: saturation of the overrun count
     - 65,535 overruns take too long. The replay unit bench covers it.
   * - ``tsr_reset_sync``: the ``scan_mode`` bypass (the bank's only miss)
     - The scan ports are held at 0. The scan shift simulation uses it.
   * - ``tsr_tracker_datapath``: default read sources
     - No microinstruction selects the unused source codes.
   * - ``tsr_tracker_microcode``: addresses 128 to 134, the halving after a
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
draw:

.. code-block:: text

   signoff run signoff/tsr_bank.toml --only mutants -j 6 --out build/verif/mut-bank
   signoff run signoff/tsr_top.toml --only mutants -j 6 --out build/verif/mut-top

The figures are from the same cut of the ``count`` run as the coverage.

.. list-table::
   :header-rows: 1

   * - level
     - all modules (bar 85%)
     - control logic (bar 70%)
   * - ``tsr_bank``
     - 29 of 30, 1 more proved equivalent
     - 16 of 20, 6 more proved equivalent
   * - ``tsr_top``
     - 30 of 30, 2 more proved equivalent, 1 set aside
     - 18 of 20, 2 more proved equivalent, 1 set aside

The ``config`` run catches the bank mutant that copies the pending RATE_BASE
into the staged set in every cycle, because RATE_BASE is written again after
COMMIT and bank 2's candidates show the committed value. The tool set aside,
without proof, a recorder read enable that also reads memory 1 on odd beats,
whose words no output uses, and a rotator in bank 2 whose output register
loads in every cycle.

We argue that the survivors change no output of any run:

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - survivor
     - argument
   * - bank: ``u_buffer.fill_half`` never reset
     - Not reachable from the top. The half that port A writes and the half
       that a frame reads both follow ``fill_half``, so a value kept through a
       reset only exchanges the two halves. It could show only in a frame that
       reads a word not written since the reset. After ``rst_dsp_n`` the top
       starts its block at index 0 and sends all of it before the swap, so
       every word read was written after the reset. A bank driven at its own
       ports with a partial block after a reset would show it.
   * - bank: ``operand_valid`` of the last rotator never reset
     - Equivalent. A valid left over from before the reset moves one word of
       index 0 into stage 7. Its one-word delay is written again by the first
       sample of the first frame (index 2 at that stage) before it is read,
       and the FFT holds ``out_valid`` low until that frame has passed.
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
   * - bank: ``busy`` stuck at 1
     - Not reachable from the top. The sequencer then counts one frame time
       from reset, 143 cycles, before it takes the first swap. From the top
       the first swap after ``rst_dsp_n`` comes 128 samples after the sample
       FIFO restarts, more than 376 cycles. The bank unit bench sends its
       first swap 131 cycles after reset and catches it.
   * - top: ``busy <= 1'b0`` inverted in the sequencer of ``u_bank3``
     - Equivalent. ``busy`` then stays high after the first frame with the
       slot held at its last value, so ``frame_end`` and ``free`` stay high.
       That is what a low ``busy`` gives every other signal: the sequencer is
       free and the slot does not count.
   * - top: ``tag_current`` of the FFT in ``u_bank0`` loaded in every cycle
     - Equivalent. The sequencer holds the frame tag for the 144 cycles of a
       frame, and the frame's last push, where the tag is set aside, comes six
       cycles after slot 127, before the next frame can change it.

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
latch open while the clock is low adds one, because the falling-edge flop
behind it samples before the latch opens in this zero-delay model. A top chain
through a bank therefore measures the bank chain plus 2 (latch and exit flop).

The hand-stitched cases in ``tests/cases/scan`` have falling-edge flops behind
a clock inverter, a clock gate, a lockup latch, a three-buffer clock branch and
hold and input buffers on the scan path. ``make scan-sim-bad`` requires both
to pass, the bank case with the lengths that its structure gives, and the
crossed copy to fail on chain 1 alone. Chain 1 of ``bank.v`` measures 3 instead of 4 with the kit's
models as they are, which is the lost bit described above.

.. list-table::
   :header-rows: 1

   * - netlist
     - chains
     - lengths
     - result
     - run time
   * - ``tests/cases/scan/bank.v``
     - 2
     - 6, 4 (7 and 4 flops, one latch)
     - pass
     - under 1 s
   * - ``tests/cases/scan/top.v`` with ``bank.v``
     - 6
     - 8, 5, 8, 5, 2, 3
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
   * - routed top of R10f with the R07 bank
     - 24
     - bank chains 964 to 966, own chains 828, 828, 829, 828, 829, 457, 139
       and 672
     - pass

Chain 21 of R09 was stuck because the recorder writer's reset came from a
register of the crossing sequence, which toggled as it shifted and cleared
the writer's flops. Scan mode now bypasses that register with ``rst_fe_n``,
as it bypasses the reset synchronizers.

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

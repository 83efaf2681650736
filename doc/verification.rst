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
       with a swap between RATE_BASE and RATE_STEP, a pending write after
       COMMIT, two COMMITs before one swap, and COMMIT swept over the cycles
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
       must report within one block time at 100 ksps.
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
longest crossing sequence of each reset.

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

Verification
============

The top-level testbench ``tb/tsr_tb.sv`` drives ``tsr_top`` only through its
ports. Everything it expects comes from the system model: ``model/tsr_model.py``
holds the merge order, the block timing of the banks, the tracker updates, the
report packet and the recorder layout. It uses the bank and tracker models
(``model/bank.py``, ``model/fft.py`` and ``model/tracker.py``) for the bit-exact
results. ``model/gen_cases.py`` writes, for every run, a command list, the
samples, their 8-bit recorder form, the expected report packets and the
expected replay beats under ``tests/cases``. The testbench then plays the
commands against the design. No expectation is written into the testbench
itself, apart from the rules of the streams and of AHB-Lite.

Run ``python3 model/gen_cases.py`` after a change to the specification or to a
model. The cases are written for the ``FFT_LOG2`` in ``rtl/tsr_pkg.sv``, and
the generator stops with an error when a case no longer tests what it is there
for (for example a sweep that never straddles a swap, or a clipped tone that
no longer needs the guard bit).

Checking
--------

Every check stops the run at once with a message naming the time, the command
and the field, then prints ``BENCH FAIL``. The last line of a passing run is
``BENCH PASS``. Each run has a watchdog (the first command), and every wait has
its own time limit.

- Report packets are matched in order against the model's list. The whole
  packet is compared except the drop count in beat 0, which the testbench
  checks against the packets that it saw missing. An entry can be marked
  optional (a packet that a reset may or may not cut), droppable (under
  back-pressure), or paired with an alternative (a write timed to land on
  either side of a swap). Entries also say whether the sequence number and the
  tracker beats are compared, because a sweep of ``rst_fe_n`` over a swap
  leaves one list more or less.
- ``trk_`` and ``rp_`` are held to AXI4-Stream: data and last hold while valid
  waits for ready, valid never falls before the beat is taken, ``tlast`` only
  on beat 10, and valid is low while the domain's reset is low.
- Replay beats are checked when they first show. The testbench keeps a log of
  every sample that the recorder took and the last two log entries written at
  each memory position, and it requires each beat to continue its packet with
  consecutive samples of one recording. A stream that jumps by a lap, or a word
  read while it was written, fails. A frozen replay is compared word for word
  with the model's memory image as well. The status beat must carry the start,
  the beats received and the overrun flag that the case expects, and RP_STATUS
  must agree afterwards.
- The AHB master models the interconnect: ``ahb_hready`` is the slave's
  ``ahb_hreadyout`` in the data phase of a transfer to it and high otherwise.
  An ERROR must take its two cycles, IDLE and BUSY must get a zero-wait OKAY,
  and the slave must show ready and OKAY while ``hresetn`` is low.

Samples are sent faster than 100 ksps where the case allows, because COUNT,
not the sample rate, sets the work per block. A block of N samples at one
sample every four ``clk_fe`` cycles lasts 11.8 ``clk_dsp`` cycles per sample,
which keeps the banks 96% busy at COUNT 9, close to the 98% of COUNT 1,024 at
100 ksps.

Runs
----

The twelve runs take about 13 s together on the RTL.

.. list-table::
   :header-rows: 1
   :widths: 14 56 30

   * - run
     - what it covers
     - findings answered
   * - ``workload``
     - All four banks searching a Doppler tone with a changing rate, COUNT 9,
       one sample every four ``clk_fe`` cycles, every clock at its period and
       replays of the newest samples running under back-pressure. Every packet
       is checked, then the tracker registers and BLOCK_SEQ. The last block
       runs with COUNT 1; its report leaves 8 transforms earlier than the one
       before, which gives ``FIGURE transform_cycles``. This run gives the
       activity for power.
     - transform cycles
   * - ``registers``
     - Every register written and read with four patterns and a random one,
       reserved bits reading 0, COUNT limits, write-only and read-only
       registers, ERROR for unmapped addresses, sizes and misalignment, IDLE
       and BUSY, STATUS and ERROR while each domain is in reset, the first
       access after each reset, and each reset swept in 10 ns steps over a
       register handshake of its domain.
     - R4, R5, R6 (COUNT), R17
   * - ``recorder``
     - Requantizer corners, a replay from the oldest end while recording
       under back-pressure, a start and new settings ignored during a replay,
       a full-window replay stalled while recording that must end with
       overrun, a replay into the newest end, frozen replays of all 8,192
       samples against the model, lengths 0 and 4,095, recording resumed.
     - R8
   * - ``report``
     - Random back-pressure on ``trk_tready`` and a long stall that drops
       packets; REPORT_DROPS and the header count against the gaps seen. Then
       one block with COUNT 8 and no further samples, arranged so that the
       last hypothesis of every bank is among the eight candidates.
     - R2
   * - ``config``
     - Enable mask changed mid-block three times and cleared, a retune with
       a swap between RATE_BASE and RATE_STEP, a pending write after COMMIT,
       two COMMITs before one swap, SET_BLOCK of every bank, and COMMIT swept over the cycles around
       twelve swaps, each block checked against both outcomes and both seen.
     - R3, R18
   * - ``shift``
     - SHIFT written mid-block, with two banks on one rate set so that their
       equal peaks test the merge order, then SHIFT swept around ten swaps,
       all banks checked together against the model.
     - R19
   * - ``count``
     - COUNT 1,024, 1 and 0 in one block, a write above 1,024 read back,
       all banks at 0 (four null candidates), then COUNT 1. The 1,024 block
       must report within one block time at 100 ksps.
     - R2, R6
   * - ``clip``
     - Saturated tones at six bins, needing the FFT's guard bit, then a
       block cut during its third hypothesis by the next swap.
     - R7, R15
   * - ``fade``
     - A tone for 6 blocks, 24 blocks of noise with no detection, then a new
       tone, tracker state checked in every packet.
     - R16
   * - ``resets`` (seeds 1 and 2)
     - Each reset alone in mid-traffic (``rst_fe_n`` with ``fe_valid`` held
       high in reset and a partial block dropped, ``rst_dsp_n`` with a block
       in flight, ``rst_rp_n`` cutting a replay, ``hresetn`` during a write),
       each followed by checked traffic. Then random traffic from the
       testbench's seed before each reset alone at its minimum length and
       before all four together, with every register checked against its
       reset value or its last write, and checked traffic at the end.
     - R4, R17
   * - ``sweep``
     - ``rst_fe_n`` and ``rst_dsp_n`` asserted at 14 points over the FIFO
       transfer of a block's last sample; the next two blocks must be
       aligned at sample 0.
     - R4, R17

Resets are held for the minimum lengths of the plan (40 ``clk_dsp`` cycles,
500 ns, 350 ns and 24 ``hclk`` cycles), or longer where the testbench reads
STATUS and a register of the domain during the reset. Every case waits for
STATUS to clear before it sends samples again. Asynchronous resets are
asserted 0.37 ns off the sweep grid, so that no assertion meets a clock edge
exactly.

What is not covered
-------------------

- ``scan_clk`` and the scan ports are held at 0; scan shift is simulated by
  its own script.
- The workload runs at 10 Msps rather than 100 ksps, so one run covers eight
  blocks. Its activity per cycle is that of a nearly full block.
- The sequence number wrap at 2^32 and the saturation of REPORT_DROPS and of
  the overrun count at 65,535 are too long to reach; the unit benches of the
  report and the replay cover them.
- After ``rst_fe_n`` or ``rst_rp_n`` the memory keeps the older recording
  beyond the new writer, and no replay reads across that boundary.
- The resets from a random start check the registers and the ports; the
  packets of the random traffic itself are not compared with the model,
  because the testbench chooses that traffic at run time.

# Keighley-TSR

Keighley-TSR is the tone search and telemetry recorder of an orbiter relay
receiver, in IHP SG13G2. It cuts the receiver's decimated channel (16-bit I/Q,
100 ksps) into blocks, and four identical search banks dechirp and FFT every
block for up to 1,024 Doppler-rate hypotheses each. The top merges the eight
strongest candidates of each block, runs a three-state Kalman tracker and
reports over AXI4-Stream, records the last 8,192 samples and replays them over
a second stream. Registers sit behind an AHB-Lite slave. The bank (`tsr_bank`)
is hardened once and placed four times in the top (`tsr_top`).

![Routed top: four banks along the north edge, recorder memories along the south edge from the west, the top's logic in the band between them and in the south-east (R14c)](runs/tsr_top_routed.png)

Status at this commit: **not signed off**. The bank is signed off; the top
misses one item. R14, `make signoff` in a fresh clone of commit 7363b40 with
an empty `build/`, gave SIGNOFF PASS for the bank (recorded in
runs/signoff.csv), and `signoff run --release` passed on the same bank. The
top failed on slew at the write clock pins of two recorder memories
(0.626 ns at slow against 0.595), which the tree step had hung at the end of
a 2 mm leaf net. Setup, hold and every other check that had finished passed
(setup +0.051 ns, hold +0.105 ns), and every own check passed. The routed ECO was corrected, and
R14b, the corrected ECO on R14's routed database, cleared the slew but put one memory clock 0.99 ns late; R14c, the ECO corrected again on the same route, passes every sign-off check that the ECO can move (DRC aside) and every own check. No clean run of
the corrected flow has been made, so the top's rows in runs/signoff.csv are
still those of R10f2. Figures below name their run (runs/runs.rst, records
in runs/); the flow is that of this commit, with the routed ECO of R14c.

## Targets and results

| target | specification | measured | run |
|---|---|---|---|
| clk_dsp period, setup at slow | 8.51 ns | bank +0.335 ns; top +0.051 ns (R14), +0.059 (R14c) | R14, R14c |
| hold, slow/typ/fast, both modes | no negative slack | bank +0.102 ns; top +0.105 ns (R14), +0.106 (R14c) | R14, R14c |
| transform throughput | at most 272 cycles between transforms | 144 (N = 128) | bench workload |
| hypotheses per block | up to 1,024 | 1,024 + flush in 147,600 of 150,400 cycles | bench count |
| top tree insertion | at most 3.0 ns at slow | latest sink 2.955 ns (clk_rp); means 2.29 (clk_fe) to 2.68 ns (hclk) | R14c |
| scan_clk spread over the top trees in shift (plan, derived) | 0.55 ns at fast, 1.3 ns at slow | 0.376 / 0.917 ns | R14c |
| bank flops from the top's clk_dsp port | at most 5.1 ns | 4.35 to 4.67 ns | R14c |
| skew per domain, SRAM and bank clock pins included | 0.6 ns | bank 0.257 ns; top clk_dsp 0.416, clk_fe 0.319, clk_rp 0.449, hclk 0.106 ns | R14, R14c |
| hold buffers | at most 8% of cell area | bank 0.79% (284); top 1.40% (606 buffers) | R14, R14c |
| bank outline | 56% utilization, die at most 1,410,500 um2 | 56.22%, 1,410,181 um2 | R14 |
| static IR drop, power | 1.5% per level | both levels pass (sign-off's ir); power on the workload 274.4 mW (R14c) | R14, R14c |
| DRC, LVS, antennas | clean | bank clean; top LVS and antennas clean, DRC not run on R14c (R13's top DRC passed) | R14, R14c |
| cells | 18,000 a bank and 13,000 at the top, about 85,000 placed (specification's estimates) | FFT length 128, chosen after the first synthesis as nearest the bank's estimate (runs/r01_fft_length.rst); synthesized 38,304 a bank and 39,661 at the top; placed 37,671 a bank and 40,255 at the top, 190,939 (four banks and the top) in all (logic, clock, hold and repair cells, without fill) | R14, R14c |
| SRAMs | 12 | per bank two RM_IHPSG13_2P_256x32 (the block buffer, 2N x 32 since the block follows the FFT length, and the first FFT stage's delay); at the top four RM_IHPSG13_2P_1024x32 (the recorder, 8,192 samples of 8-bit I and Q) | design |

## Closed and open

Closed:
- specification, interface, design review, integration and verification
  notes (doc/); the RTL is frozen at commit e416442 (doc/plan.rst lists any
  later change with its reason: none so far)
- bit-exact model and full RTL; the top-level bench passes at both levels,
  with coverage of 99.4% of lines and 98.6% of branches at the top and 100%
  and 99.8% in the bank, and the mutant bars met at both levels
- the bank from RTL to GDS in one clean `make signoff`: SIGNOFF PASS (R14),
  and `signoff run --release` passes on it
- every own check passes on R14: reset and scan simulations, clock and
  hold-buffer reports, utilization, flat timing at all corners, bad cases
- hand-off views (`make handoff`), tested on R13's bank and R13d's top;
  hold repair account (runs/hold_repair.rst)
- CI: 14 min in a fresh clone on a loaded machine (two chains side by side)

Open:
- the top is not signed off. R14 failed only on slew at two memory clock
  pins; R14c, the corrected routed ECO on R14's routed database, passes every sign-off check that the ECO can move and the own checks; its DRC was not run (about three hours)
- signoff/pending is empty at this commit: R14's slew miss is cleared by
  the corrected ECO (R14c), and a stale pending row would itself fail
  sign-off; the clean run of this commit decides
- one clean `make signoff` of the corrected flow, recorded with `--record`
  (about five and a half hours); the top's rows in runs/signoff.csv are
  still R10f2's
- the top's DRC on R14 had not finished at this commit (the top's DRC takes
  about three hours); the last top DRC that passed is R13's
- release 1.0 (`signoff run --release` on the top, tag v1.0) waits for the
  top's sign-off
- the integration notes and the hold account give R13d's top figures
- weaknesses found: the shift-hold session picks its port reference before
  the placement estimates, which cost R13 about 800 needless hold buffers
  (runs/hold_repair.rst); the functional SDC sets no exception between
  `clk_fe` and `clk_rp`, so that crossing is timed as synchronous (three
  hold buffers, setup held to 5 ns instead of 10); the tree step hangs a
  memory clock pin on the nearest leaf of its tree however far away

## Use

The test command, which CI runs through `.ci/run`:

    make ci

It runs `signoff run --only lock,design,bench,coverage,mutants` on both
levels, the bank's flow through placement and its views, the top's
synthesis, `signoff run --early` on both, and the floorplan check (which must
also fail on two bad cases in tests/cases/floorplan).

`make signoff` builds both levels to GDS, ECOs included, runs `signoff` on
each with `--record` (figures into runs/signoff.csv) and the project's own
checks beside the top's sign-off, each step's log in build/logs; it takes
about five hours at four threads (R13). The stages
are also targets: `make bank-place`, `bank-cts`, `bank-route`, `bank-eco`,
`bank-final`, `bank-views`, and the same for the top. `build/` holds every
result and starts empty. Unit benches run with `tests/unit/run_*.sh`.

Tools needed (all on the machine): the `signoff` command (the project's
sign-off), OpenROAD-flow-scripts in `$FLOW_HOME`, OpenROAD, Yosys with
read_slang, Verilator, Icarus Verilog, KLayout and the IHP SG13G2 kit in
`$PDK_ROOT`.

## Layout of the repository

| folder | contents |
|---|---|
| rtl/ | SystemVerilog, one module per file |
| tb/ | top-level testbench |
| model/ | reference model and the case generator |
| tests/ | cases (generated, with their generator), unit benches, bad cases of the own checks |
| constraints/ | SDC by level and mode |
| flow/ | ORFS configurations and the project's Tcl hooks (floorplan, grid, scan, clock tree, ECO) |
| signoff/ | sign-off configurations, locked limits, pending list |
| scripts/ | the project's own checks and the picture script |
| doc/ | specification and notes (reStructuredText) |
| runs/ | runs table, run records, sign-off figures and layout pictures |

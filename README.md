# Keighley-TSR

Keighley-TSR is the tone search and telemetry recorder of an orbiter relay
receiver, in IHP SG13G2. It cuts the receiver's decimated channel (16-bit I/Q,
100 ksps) into blocks, and four identical search banks dechirp and FFT every
block for up to 1,024 Doppler-rate hypotheses each. The top merges the eight
strongest candidates of each block, runs a three-state Kalman tracker and
reports over AXI4-Stream, records the last 8,192 samples and replays them over
a second stream. Registers sit behind an AHB-Lite slave. The bank (`tsr_bank`)
is hardened once and placed four times in the top (`tsr_top`).

![Placed top: four banks along the north edge, recorder memories along the south](runs/tsr_top_placed.png)

The design is **not signed off**. Both levels are synthesized at full size and
placed on their floorplans; clock trees, routing, GDS and a whole sign-off run
are the next stage of work. The figures below come from commit ea9fa57 of the
RTL (unchanged since), with the flow and bench of this commit.

## Targets and results

| target | specification | measured | run |
|---|---|---|---|
| clk_dsp period | 8.51 ns | bank +1.557 ns, top -0.040 ns setup WNS at slow after placement (ideal clocks) | R02, R03 |
| clk_fe, clk_rp, hclk | 25, 10, 20 ns | top worst +3.17, +0.01, +2.20 ns after placement | R03 |
| transform throughput | at most 272 cycles between transforms | 144 (N = 128) | bench workload |
| hypotheses per block | up to 1,024 | 1,024 + flush in 147,600 of 150,400 cycles | bench count |
| bank utilization | 56% | 56.2% | R02 |
| bank channels | at most 30 um | 20 um | R03 |
| cells | bank 36,000, top 26,000 planned (1.5 times allowed) | bank 30,585 logic cells (37,870 with buffers), top 29,902 (39,427) | R02, R03 |
| hold at every corner | no negative slack | not measured: no clock tree | open |
| skew per domain | 0.6 ns | not measured | open |
| insertion delay | top 3.0 ns, bank flops 5.1 ns | not measured | open |
| hold buffers | at most 8% of cell area | not measured | open |
| static IR drop | 1.5% per level | not measured | open |
| DRC, LVS, antennas | clean | not run | open |

The FFT length was set to 128 after the first synthesis, as it came nearest
the planned bank size (runs/r01_fft_length.rst).

## Closed and open

Closed:
- specification (doc/plan.rst), interface (doc/interface.rst), design review
  table with R1 to R16 and three cases of a second review
  (doc/design_review.rst), integration notes, verification plan
- bit-exact reference model (model/) and the full RTL (rtl/)
- top-level testbench: twelve runs pass at both levels under `signoff`
  (`--only lock,design,bench`), and mutants pass at both levels (survivors
  are listed below)
- constraints for `func` and `shift` at both levels, synthesis, scan flop
  replacement, floorplan, power grid and placement of both levels, and
  `signoff run --early` PARTIAL (pass) on both placed databases

Open (rows in signoff/pending):
- clock trees, hold repair, routing, GDS, views from the routed bank and a
  whole `signoff run` at both levels
- scan chain stitching and the shift simulation, the four-state reset
  simulation, skew and insertion per domain, hold-buffer area, flat timing
- coverage in CI (from RTL freeze)
- mutant survivors. Both levels pass the mutant bars, but each survivor still
  wants a better test. At the top, a bank sequencer's end-of-frame busy value
  and the FFT's tag capture condition change no output (the sequencer is free
  either way, and the tag is held for the whole frame), and an extra recorder
  memory read feeds nothing. The bank's own draw left six that are not yet
  answered: the buffer's fill half and a rotator's operand valid without
  reset, the sequencer's block start and busy stuck at 1, the FFT's settle
  condition and the register file's commit stuck at 1.

## Use

The test command, which CI runs through `.ci/run`:

    make ci

It runs `signoff run --only lock,design,bench,mutants` on both levels, the
bank's flow through placement and its views, the top's synthesis,
`signoff run --early` on both, and the floorplan check (which must also fail
on two bad cases in tests/cases/floorplan).

Other targets: `make bank-place`, `make bank-views`, `make top-place`,
`make bank-report`, `make top-report`, `make pictures`. `build/` holds every
result and starts empty. Unit benches run with `tests/unit/run_*.sh`.

Tools needed (all on the machine): the `signoff` command (the project's
sign-off), OpenROAD-flow-scripts in `$FLOW_HOME`, OpenROAD, Yosys with
read_slang, Verilator, KLayout and the IHP SG13G2 kit in `$PDK_ROOT`.

## Layout of the repository

| folder | contents |
|---|---|
| rtl/ | SystemVerilog, one module per file |
| tb/ | top-level testbench |
| model/ | reference model and the case generator |
| tests/ | cases (generated, with their generator), unit benches |
| constraints/ | SDC by level and mode |
| flow/ | ORFS configurations and the project's Tcl hooks |
| signoff/ | sign-off configurations, locked limits, pending list |
| scripts/ | the floorplan check and the picture script |
| doc/ | specification and notes (reStructuredText) |
| runs/ | runs table, run records and layout pictures |

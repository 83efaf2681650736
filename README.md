# Keighley-TSR

Keighley-TSR is the tone search and telemetry recorder of an orbiter relay
receiver, in IHP SG13G2. It cuts the receiver's decimated channel (16-bit I/Q,
100 ksps) into blocks, and four identical search banks dechirp and FFT every
block for up to 1,024 Doppler-rate hypotheses each. The top merges the eight
strongest candidates of each block, runs a three-state Kalman tracker and
reports over AXI4-Stream, records the last 8,192 samples and replays them over
a second stream. Registers sit behind an AHB-Lite slave. The bank (`tsr_bank`)
is hardened once and placed four times in the top (`tsr_top`).

![Routed bank: block buffer at the north edge, FFT delay memory at the south-west, pins on the south edge](runs/tsr_bank_routed.png)

![Routed top (R13): four banks along the north edge, recorder memories along the south-west edge, the top's logic in the band between them](runs/tsr_top_routed.png)

Status at this commit: the bank is signed off from a clean run; the top is
**not signed off**. R13, `make signoff` in a fresh clone of commit 3c96c00
with an empty `build/` (4 h 50 min), gave SIGNOFF PASS for the bank and
failed the top on two items, both at the recorder memories: setup -0.012 ns
on one memory read path (func, slow) and one memory clock pin at 0.405 ns
of slew against 0.38 (fast); the top's other 27 checks passed, DRC among
them. Both misses came from one edit of the routed ECO. The ECO stage was
corrected and, run again on R13's routed database (R13d), passes every
check that the ECO can move (23 checks, DRC aside): setup +0.060 ns, hold
+0.076 ns, electrical and clocks clean; the own clock, hold-buffer, flat
timing and scan shift checks pass on it too. No clean run of the corrected
flow has been made yet. The last whole top run that passed is R10f2 (commit
73fe213); runs/signoff.csv holds R13's bank figures and R10f2's top
figures. Figures below name their run (runs/runs.rst, records in runs/),
made with the flow of this commit unless the record says otherwise.

## Targets and results

| target | specification | measured | run |
|---|---|---|---|
| clk_dsp period, setup at slow | 8.51 ns | bank +0.338 ns; top -0.012 ns (R13), +0.060 ns (R13d) | R13, R13d |
| hold, slow/typ/fast, both modes | no negative slack | bank +0.102 ns; top +0.076 ns (R13d) | R13, R13d |
| transform throughput | at most 272 cycles between transforms | 144 (N = 128) | bench workload |
| hypotheses per block | up to 1,024 | 1,024 + flush in 147,600 of 150,400 cycles | bench count |
| top tree insertion | at most 3.0 ns at slow | latest sink 2.934 ns (clk_fe); means 2.33 (clk_dsp) to 2.57 ns (clk_fe) | R13d |
| scan_clk spread over the top trees in shift (plan, derived) | 0.55 ns at fast, 1.3 ns at slow | 0.384 / 0.739 ns | R13d |
| bank flops from the top's clk_dsp port | at most 5.1 ns | 4.21 to 4.45 ns | R13d |
| skew per domain | 0.6 ns | bank 0.257 ns; top clk_dsp 0.466, clk_fe 0.430, clk_rp 0.355, hclk 0.074 ns (bank and SRAM clock pins included, sign-off's corner parasitics) | R13, R13d |
| hold buffers | at most 8% of cell area | top 2.29% (1,003 buffers, 800 on port outputs held 0.3 ns) | R13d |
| bank utilization | 56% | 56.22% | R13 |
| static IR drop, power | 1.5% per level | passed at both levels (sign-off's ir); top 274 mW on the workload | R13, R13d |
| DRC, LVS, antennas | clean | bank and top clean (top DRC on R13's GDS, before the corrected ECO; LVS also on R13d) | R13, R13d |
| cells | bank 36,000, top 26,000 planned (1.5 times allowed) | bank 38,304, top 39,661 synthesized cells (sign-off's size check passes) | R13 |

## Closed and open

Closed:
- specification, interface, design review, integration and verification
  notes (doc/); the RTL is frozen at commit e416442 (doc/plan.rst lists any
  later change with its reason: none so far)
- bit-exact model and full RTL; the top-level bench passes at both levels,
  with coverage of 99.4% of lines and 98.6% of branches at the top and 100%
  and 99.8% in the bank, and the mutant bars met at both levels
- the bank from RTL to GDS in one clean `make signoff`: SIGNOFF PASS (R13)
- the top's trees: own clock report passes in both modes on R12 and R13;
  the insertion floor is derived again from shift-mode hold (plan, Clock
  trees) and the clock report holds the spread it derives
- CI: 471 s in a fresh clone (two chains side by side)

Open:
- the top: R13 failed setup (-0.012 ns) and one memory clock slew; the routed
  ECO was corrected (a buffer of its own for a late memory clock pin, edits
  in a pass of their own ahead of the repairs, setup repaired to 0.05 ns, a
  last pass that repairs only capacitance and slew on a fresh extraction);
  R13d, the corrected ECO on R13's routed database, passes those 23 checks and the own ones; its DRC was not run (three hours)
- one clean `make signoff` of this commit, recorded with `--record`, is still
  to be run; it takes about five hours (the top's DRC alone about three)
- the sign-off command's `lock` check had nothing to compare with in the
  clean clone (N/A); `signoff lock` passes in this checkout and in CI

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

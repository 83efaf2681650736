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

The design is **not signed off**. The bank is routed to GDS and gives
SIGNOFF PASS (run R07). The top is routed to GDS on the bank's views, and its
sign-off run still has misses, listed in signoff/pending and below. The
figures come from the runs that each row names (runs/runs.rst), made with
the flow of this commit except where the run records say otherwise; the RTL
is that of commit f4273fc.

## Targets and results

| target | specification | measured | run |
|---|---|---|---|
| clk_dsp period, setup at slow | 8.51 ns | bank +0.338 ns; top -0.054 ns on 2 recorder read paths (no routed ECO) | R07, R09 |
| hold, slow/typ/fast, both modes | no negative slack | bank +0.095 ns worst (fast); top -0.085 ns func, -0.178 ns shift (34 endpoints) | R07, R09 |
| transform throughput | at most 272 cycles between transforms | 144 (N = 128) | bench workload |
| hypotheses per block | up to 1,024 | 1,024 + flush in 147,600 of 150,400 cycles | bench count |
| top tree insertion | 2.4 to 3.0 ns, all four trees | 2.67 to 2.85 ns estimated at the tree step; 3.12 to 3.37 ns after routing (miss) | R09 |
| bank flops from the top's clk_dsp port | at most 5.1 ns | 5.13 to 5.57 ns (miss) | R09 |
| skew per domain | 0.6 ns | bank 0.263 ns (SRAM pins included); top clk_dsp 0.721 ns (miss), clk_fe 0.348, hclk 0.055, clk_rp 0.328 ns | R07, R09 |
| hold buffers | at most 8% of cell area | bank 0.79% (283 buffers); top 0.65% (274 buffers) | R07, R09 |
| bank utilization | 56% | 56.2% | R07 |
| bank channels | at most 30 um | 20 um | R09 |
| static IR drop | 1.5% per level | bank 0.050%; top 0.050% (275 mW) | R07, R09 |
| DRC, LVS, antennas | clean | bank clean; top LVS clean (R08, R09), antennas clean, DRC not finished | R07, R09 |
| cells | bank 36,000, top 26,000 planned (1.5 times allowed) | bank 30,837 logic cells; top 29,902 logic cells (39,419 with buffers) | R07, R09 |

## Closed and open

Closed:
- specification, interface, design review, integration and verification
  notes (doc/)
- bit-exact model and full RTL; the top-level bench passes at both levels,
  with coverage of 99.4% of lines and 98.6% of branches at the top and 100%
  and 99.8% in the bank, and the mutant bars met at both levels
- the bank from RTL to GDS with scan chains, clock tree, hold repair, routed
  ECO and views: `signoff run` gives SIGNOFF PASS (R07), and the project's
  own scan shift, reset, clock and hold-buffer checks pass on it
- the top from RTL to GDS on the bank's views (R09)

Open (rows in signoff/pending, with figures and causes):
- top timing (R09, which ran without the routed ECO): two recorder read
  paths miss setup by up to 0.054 ns, scan_in to the lockup latches and two
  rp_tdata outputs miss hold by up to 0.085 ns, and 34 crossings timed in
  shift miss hold by up to 0.178 ns. The ECO that repairs them stopped on
  resized cells; the script is fixed and has not run on the top yet.
- top clock trees: after routing the four trees reach 3.12 to 3.37 ns and
  the bank flops 5.13 to 5.57 ns flat, over the 3.0 and 5.1 ns targets;
  clk_dsp skew is 0.721 ns (bank clock pins and lockup latches included),
  over 0.6 ns. Flat timing across the bank boundary misses setup by 0.906 ns
  and hold by 0.782 ns at slow. The tree step's estimate was 0.4 ns short.
- top scan: chain 21 (clk_fe) is stuck at 0 in the shift simulation; the
  other 23 chains shift.
- top sign-off groups that need entries or fixes: [[crossing]] entries for
  the top, an [[allow]] for the unread ahb_htrans[0], the bank scan_in pins
  in the equivalence checks, the recorder read-data capacitance (73 fF
  against 64 fF), and the gate-level bench from all ones, which trips the
  bank sequencer's swap-spacing assertion before reset reaches it (an RTL
  change for the next bank run).
- top DRC and a whole top run; runs/signoff.csv holds the bank's figures
  only.

## Use

The test command, which CI runs through `.ci/run`:

    make ci

It runs `signoff run --only lock,design,bench,coverage,mutants` on both
levels, the bank's flow through placement and its views, the top's
synthesis, `signoff run --early` on both, and the floorplan check (which must
also fail on two bad cases in tests/cases/floorplan).

`make signoff` builds both levels to GDS, ECOs included, runs `signoff` on
each and then the project's own checks; it takes about three hours. The stages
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

# Keighley-TSR

Keighley-TSR is the tone search and telemetry recorder of an orbiter relay
receiver, in IHP SG13G2. It cuts the receiver's decimated channel (16-bit I/Q,
100 ksps) into blocks, and four identical search banks dechirp and FFT every
block for up to 1,024 Doppler-rate hypotheses each. The top merges the eight
strongest candidates of each block, runs a three-state Kalman tracker and
reports over AXI4-Stream, records the last 8,192 samples and replays them over
a second stream. Registers sit behind an AHB-Lite slave. The bank (`tsr_bank`)
is hardened once and placed four times in the top (`tsr_top`).

![Routed top: four banks along the north edge, recorder memories along the south edge from the west, the top's logic in the band between them and in the south-east (R29)](runs/tsr_top_routed.png)

Status at this commit: **release 1.1 is the signed-off release** (tag
v1.1, commit 6647e3b). This commit carries six mends made after freeze
(see "Mends after freeze"). Their layout is R29 (runs/r29_clock_spread.rst):
R27's build, the `make signoff SIGNOFF_JOBS=12` of commit 5da3cd2, which
holds the first five, with the top's routed ECO run again from its edit
pass with the clock-spread edits (R27e, ended at commit d635d18), and the
sixth, the recorder writer keeping a waiting even sample at an `rst_rp_n`
restart, put in by the functional ECO (`make top-function-eco`, commit
2648e71). The bank is R27's. Its figures below come from the sign-off and
own checks run on that build at commit d635d18.

R29's sign-off gives **SIGNOFF OPEN at both levels, not PASS**. Every check
passes but the locked top bench's resets run at seed 1 and what needs it:
that bench expects REC_WPTR 0 after every `rst_rp_n`, and the mended
interface row makes it 1 after an odd pointer, which that run meets. The
run itself (bench and gatesim), coverage and the mutant draw, which need
every run to pass, and the top's levels check on the bank's open run stand
in signoff/pending. With the bench following the row (commit 2697261, taken
back since the bench is locked) all 19 runs, coverage and the mutant draw
passed. Every own check passes on R29, the top's clock report included
(`clk_rp` 0.512 ns of skew and 2.924 ns of insertion at slow, limits 0.6
and 3.0 ns). `make handoff` wrote both levels' views on R29's build;
`signoff run --release` was not run, since its open items fail it by
definition.

This commit also carries release 1.2's decap and spare stages (see
"Release 1.2, in progress"). The figures of release 1.1, R23's clean run
before the mends, are under "Release 1.1" (runs/r23_clean_run.rst, and
runs/signoff.csv at tag v1.1). Release 1.0 (tag v1.0, commit de1d40c, R15)
and release 1.1 stay buildable at their tags.

## Targets and results

Figures of R29 (runs/r29_clock_spread.rst), from its recorded sign-off
(runs/signoff.csv) and the own reports on its final databases; the bank is
R27's, so its figures are R27's, confirmed by R29's bank sign-off:

| target | specification | measured | run |
|---|---|---|---|
| clk_dsp period, setup at slow | 8.51 ns | bank +0.409 ns; top 0 in sign-off (the lockup latches borrow at their D pins), +0.115 ns register to register (flat timing) | R29 |
| hold, slow/typ/fast, both modes | no negative slack | bank +0.1049 ns; top +0.1230 ns | R29 |
| transform throughput | at most 272 cycles between transforms | 144 (N = 128) | bench workload |
| hypotheses per block | up to 1,024 | 1,024 + flush in 147,600 of 150,400 cycles | bench count |
| top tree insertion | at most 3.0 ns at slow | latest sink 2.924 ns (`clk_rp`, `u_replay.read_words[0]`); means 2.33 (`clk_dsp`) to 2.74 ns (`clk_rp`) | R29 |
| scan_clk spread over the top trees in shift (plan, derived) | 0.55 ns at fast, 1.3 ns at slow | 0.479 / 0.915 ns | R29 |
| bank flops from the top's clk_dsp port | at most 5.1 ns | 4.24 to 4.46 ns at slow | R29 |
| skew per domain, SRAM and bank clock pins included | 0.6 ns | bank 0.252 ns; top clk_dsp 0.361, clk_fe 0.472, hclk 0.036, clk_rp 0.512 ns | R29 |
| hold buffers | at most 8% of cell area | bank 0.724% (259); top 0.758% (327) | R29 |
| bank outline | 56% utilization, die at most 1,410,500 um2 | 57.00% (plan 56 +/- 2 points), 1,410,181 um2 | R29 |
| static IR drop, power | 1.5% per level | both levels pass (sign-off's ir); power on the workload 278.02 mW at the top, 57.03 mW a bank | R29 |
| DRC, LVS, antennas | clean | clean at both levels, the kit's extra rules included (top DRC 3,514 s) | R29 |
| cells | 18,000 a bank and 13,000 at the top, about 85,000 placed (specification's estimates) | FFT length 128, chosen after the first synthesis as nearest the bank's estimate (runs/r01_fft_length.rst); synthesized 38,304 a bank and 39,818 at the top; placed 37,667 a bank and 42,172 at the top, 192,840 in all (logic, clock, hold and repair cells, without fill, decap and spares; the hold-buffer reports), and 816 and 1,156 spares | R29 |
| SRAMs | 12 | per bank two RM_IHPSG13_2P_256x32 (the block buffer, 2N x 32 since the block follows the FFT length, and the first FFT stage's delay); at the top four RM_IHPSG13_2P_1024x32 (the recorder, 8,192 samples of 8-bit I and Q) | design |

## Release 1.1

What changes against release 1.0:

- The functional SDC bounds `clk_fe` to `clk_rp` and back to 10 ns
  (`-ignore_clock_latency`, hold not checked), like every other pair of
  asynchronous clocks. The recorder's Gray write pointer and active flag had
  been timed as synchronous paths at 5 ns, with eleven hold buffers in R15.
  No path joins `clk_dsp` and `clk_rp`. The own clock pair report
  (`make top-clock-pairs`) lists every ordered pair with its endpoints and
  bound, and fails on a crossing timed by clock edges.
- The tree step gives a memory or bank clock pin over 400 um from every
  leaf with room a driver of its own (the limit is derived in doc/plan.rst),
  lets a late SRAM clock pin climb the tree (but not past a far leaf's
  repeaters, R20t) until it leads its tree's mean flop by 0.1 ns, and a bank clock pin
  until it is within 0.15 ns after the mean, but takes back a step that
  brings a pin more than 0.5 ns before the tree's latest flop (R19's
  `clk_fe` skew); and it gives a register over 400 um from its driver a copy
  of that driver. The own clock report prints each tree's farthest sink and
  fails over 400 um. The routed ECO's memory and bank clock passes stay as
  a guard that feeds a late pin one buffer earlier by a driver at the pin
  (R19's guard moved `u_bank1`'s pin onto a 1,056 um feed), and print how
  many pins they moved.
- The shift-hold session and the routed ECO read their SDC after the
  parasitics, so that the port reference registers are picked as sign-off
  picks them, and the session prints its reference.
- A routed pass removes the hold buffers whose worst paths keep the hold
  margin plus 0.1 ns without them, in both modes and at both corners; it
  runs after the edit pass, after the shift and func repairs, and a last
  time after the capacitance and slew pass. Each scan clock multiplexer
  gets a driver of its own, so that the repairs after the shift pass no
  longer split that net. The routed ECO repairs hold to 0.12 ns, since
  sign-off read R19 8.6 ps under the 0.1 ns the ECO had aimed at.

Figures of R23, the clean run of release 1.1 (runs/r23_clean_run.rst),
against R15 and R19, the clean run of a13714c (runs/r19_clean_run.rst); the
trials R16 and R18c are in runs/r16_release_trials.rst. R23's figures come
from its recorded sign-off (runs/signoff.csv at tag v1.1) and the own reports:

| figure | target | R15 (release 1.0) | R19 | R23 |
|---|---|---|---|---|
| bank setup / hold | margins as chosen for R15 | +0.335 / +0.102 ns | +0.338 / +0.102 ns, SIGNOFF PASS and `--release` PASS | +0.338 / +0.102 ns, SIGNOFF PASS and `--release` PASS |
| top setup / hold | at least +0.05 / +0.1 ns | +0.059 / +0.106 ns | +0.396 / +0.0914 ns | +0.363 / +0.1065 ns, SIGNOFF PASS and `--release` PASS |
| top hold buffers | at most 450 | 606 (1.40%) | 288 (0.67%) | 359 (0.83%) |
| top hold buffers on paths over 0.5 ns in every mode | none | 182 | 2 (shift crossings) | 0 |
| bank hold buffers | at most R15's 284 | 284 | 284 | 284 |
| routed ECO's memory and bank clock guard | moves none | 6 pins (5 drivers, 1 joined) | 1 memory and 1 bank pin moved | 0 pins moved |
| farthest clock sink from its driver | 400 um | not measured | 1,056 um (`u_bank1` pin, moved by the guard): fails | 389 um (`hclk`) |
| skew per domain, SRAM and bank pins included, at slow | 0.6 ns | 0.449 ns (`clk_rp`) | 0.686 ns (`clk_fe`): fails | clk_dsp 0.519, clk_fe 0.482, clk_rp 0.429, hclk 0.064 ns |
| latest top sink in func at slow | 3.0 ns | 2.955 ns (`clk_rp`) | | 2.934 ns (`clk_rp`) |
| top power on the workload | | 274.39 mW | check passed, figure not written | 274.59 mW |

R23's top hold buffers (359) exceed R19's (288) because the routed ECO now
repairs hold to 0.12 ns: its shift pass added 134 buffers against R19's 82.
That margin is there because the ECO and sign-off pick the shift SDC's port
reference register differently: the ECO's session loads two corners and
picks one register for both, sign-off picks one at each corner. In R23 the
ECO's session reads +0.1185 ns on the path on which sign-off reads
+0.1065 ns, the same arrival against a reference 11.9 ps later
(runs/r23_clean_run.rst, "The ECO's aim and sign-off's hold").

Figures repeat exactly on one machine at a fixed thread count (R14c and R15
gave the same databases) but can move from one machine to another. A
`make signoff SIGNOFF_JOBS=12` of de1d40c on a machine other than R15's gave
SIGNOFF PASS on the bank and every own check passing, while the top's DRC
was still running after 3 h 40 min when that check stopped; its figures
differ from R15's:

| figure | R15 | de1d40c on another machine |
|---|---|---|
| bank setup / hold | +0.335 / +0.102 ns | +0.338 / +0.102 ns |
| top setup / hold | +0.059 / +0.106 ns | +0.048 / +0.075 ns |
| top hold buffers | 606, 1.40% (112 from the shift session) | 1,006, 2.30% (792 from the shift session) |
| top skew clk_dsp / clk_fe / clk_rp / hclk at slow | 0.416 / 0.319 / 0.449 / 0.106 ns | 0.466 / 0.430 / 0.350 / 0.075 ns |
| latest top sink in func at slow | 2.955 ns | 2.934 ns (clk_fe) |

R16 and R17, on a third machine, gave the bank R15's figures to the last
digit. R19, on that third machine in a clone at another path, did not: its
detailed placement mirrored one cell fewer (13,211 against 13,212) from the
same database and script, and its bank then gave the other machine's
figures (+0.338 / +0.102 ns). R23, a third clone on that machine, mirrored
13,211 cells as R19 did and gave R19's bank to the last digit. Figures
therefore repeat at a fixed thread count in most runs, but can move from one clone or machine to another, and
each release is judged on its own clean run.

## Mends after freeze

Six faults found against the requirements and the interface are mended at
their causes (doc/design_review.rst, F1 to F5; doc/plan.rst, "Outline and
RTL freeze"), each with a unit test that fails without the mend:

- The tracker gates each detection at y^2 > 16 S and restarts its state at
  the detected bin on the first detection after reset and on the third
  rejected one, so a false detection, noise before a tone or a long fade no
  longer leaves r at its limit (tracker unit bench, sequences `false`,
  `descent` and `longfade`; the recovery that the model gives is stated in
  the plan's Tracker section).
- The recorder writer keeps storing samples through an `rst_rp_n` sequence
  and clears only its pointers, and a reset counts as served only by a
  clear during it (sample path unit bench).
- At a restart that no reset of `clk_fe` takes part in, the writer keeps
  an even sample waiting for its partner as sample 0, so an `rst_rp_n`
  during recording loses no sample at any rate. A reset of `clk_fe` still
  loses the half word, also one shorter than its minimum whose clear comes
  after its release: each crossing side remembers a reset of its own
  domain until a clear has served it (sample path unit bench, 53 of its
  345 checks fail without the mend).
- The `fe_` port takes no sample from the first `clk_fe` edge after
  `rst_fe_n` asserts, so a partial block is dropped without a swap (sample
  path unit bench).
- `ahb_hrdata` is zero in both cycles of a decode ERROR (top control unit
  bench).
- Each bank chain is entered through a lockup latch open while `clk_dsp` is
  high, beside its `scan_in` port, and the bank's `scan_in` is timed from
  the rising edge, so the hop into the falling-edge head flops has half a
  `scan_clk` period of hold margin. Flat timing checks that margin in shift
  (at least 10 ns) and fails on R26's routed top with the old latch (1.74 ns
  at fast, runs/r26_eco_trial.rst).

The top-level cases are regenerated from the mended model, and the case
generator's waits now end a quarter `hclk` period after an edge: a wait that
ended on an edge made the next AHB access race the slave's sampling, which
the netlists as Yosys reads them and the synthesized netlist resolved the
other way from the RTL.

R27 laid out both levels with the first five mends
(runs/r27_clean_run.rst), and R28 is R27 with the writer's restart put into
its routed top by a functional ECO (runs/r28_function_eco.rst). R29 is R27
with the top's routed ECO run again from its edit pass with the
clock-spread edits, and then the same functional ECO
(runs/r29_clock_spread.rst). Their figures:

| figure | R25 (before the mends) | R27 | R28 (the sixth mend by ECO) | R29 (clock spread and the sixth mend) |
|---|---|---|---|---|
| bank sign-off | SIGNOFF PASS, `--release` PASS | SIGNOFF PASS, `--release` PASS (30 checks, record 16 of 16) | R27's bank; its sign-off run again on the mended RTL and locked bench: SIGNOFF OPEN, 25 checks pass, open only on the resets run at seed 1 (bench, gatesim) and on coverage and the mutant draw | R27's bank; SIGNOFF OPEN as in R28 |
| bank setup / hold | +0.337 / +0.1136 ns | +0.409 / +0.1049 ns | +0.409 / +0.1049 ns | +0.409 / +0.1049 ns |
| bank hold buffers (limit 300) | 299 | 259 (0.724%), none on `scan_in` | 259 (0.724%) | 259 (0.724%) |
| bank power on the workload | 56.98 mW | 57.03 mW | 57.03 mW | 57.03 mW |
| bank decap | 1.291 nF | 1.300 nF | 1.300 nF | 1.300 nF |
| top decap (floor 2.15 nF), spares | 2.284 nF | 2.157 nF, with the banks' 20 um halo; decap and the 1,156 spares kept through the routed ECO | R27's, kept through the functional ECO | R27's, kept through the routed ECO and the functional ECO |
| top hold buffers before the routed ECO | 277 | 436, 223 of them on paths over 0.5 ns | | 436, R27's |
| top routed ECO | stopped in the shift pass's routing after antenna repair | all seven passes clean (edit, trim, shift 386 cells in 68 min, func 68 cells in 56 min, trim, capacitance and slew, trim), the last three in 48 min | R27's, then the functional pass: 27 cone cells and the register `unserved`, 1 cell removed, 5 slew buffers, 1 diode, clean after two routings, 32 min | edit (8 clock-spread edits), trim, shift 454 cells, func 74 cells in 78 min, trim, capacitance and slew, trim (the last three in 32 min), then the functional pass: the same patch, 7 slew buffers, 2 diodes, 18 min; clean |
| top hold buffers (limit 450) | not reached | 285 (0.662%), none on paths over 0.5 ns in every mode | 285 (0.661%); 1 (16.3 um2) on a path of 0.507 ns in both modes (`g_mem[1]` write data bit 14, 0.462 ns in R27) | 327 (0.758%); 2 (32.7 um2) on paths over 0.5 ns in every mode (`hold20744` 0.519 ns, `hold21273` on `rp_tdata[19]` 0.631 ns) |
| top sign-off | not reached | first run SIGNOFF FAIL on crossings alone (an entry named a register that synthesis had merged; mended in e5d1d3f); DRC 4,220 s; second run SIGNOFF PASS, 30 checks, DRC 4,237 s, figures recorded; `--release` PASS, 31 checks, record 16 of 16 | SIGNOFF OPEN, 25 checks pass, open only on the resets run at seed 1 (bench, gatesim), coverage, the mutant draw and levels; DRC 4,723 s; figures recorded | SIGNOFF OPEN as in R28; DRC 3,514 s; figures recorded; hand-off views written |
| top setup / hold at sign-off | | 0 (the lockup latches' borrow; without them +0.074 ns, `g_mem[1]`'s read data, whose clock is 0.2 ns late) / +0.10295 ns | 0 / +0.1027 ns; flat +0.077 ns register to register at slow | 0 / +0.1230 ns; flat +0.115 ns register to register at slow |
| top power on the workload | 274.59 mW (R23) | 278.01 mW | 278.01 mW | 278.02 mW |
| top clock report | | fails: `clk_rp` 0.743 ns of skew and 3.122 ns of insertion at slow; `clk_fe` 0.589 ns | fails as in R27 (the ECO leaves the trees alone) | passes: `clk_rp` 0.512 ns of skew and 2.924 ns of insertion at slow; `clk_fe` 0.472 ns |
| other own checks of the top | | pass: reset and scan simulations, hold buffers, clock pairs, utilization, flat timing, bad cases | pass, as in R27 | pass |

## Release 1.2, in progress

Release 1.2 adds on-die decoupling and spare cells to both levels, a change
of the flows alone (doc/plan.rst, "Decoupling capacitance" and "Spare
cells"):

- After the chains are stitched, a cluster of 13 spare cells and 4 tie
  cells is placed and locked in each cell of a 180 um grid that holds rows:
  48 clusters in the bank and 68 at the top, every row within 200 um of a
  cluster. Logic spares are `dont_touch`; spare flops are scan flops with
  tied scan pins on no chain, clocked by `clk_dsp`. The top's 10 um strips
  of rows beside the outer banks are removed.
- Before detailed routing, `sg13g2_decap_8` and `sg13g2_decap_4` fill every
  row, named `decap_N` and locked, leaving a slot of 14 or 26 free sites
  every 100 um for the routed ECO. At the top the rows within 20 um of a
  bank get none, since the routed ECO's buffers and diodes crowd there. The
  ECO removes and places fill only, and makes cells wider than a slot
  `dont_use`.
- The utilization report counts the decap's capacitance (at least 1.25 nF
  in the bank and 2.15 nF at the top) and the spares by type, their reach
  and their connections, and fails on the bad cases `decap_removed` and
  `spare_used`. The hold-buffer budget leaves spares out, and the clock
  report counts the spare flops.
- The bank's routed ECO repairs hold to 0.11 ns, and the flows run at eight
  threads.
- Each routing of the routed ECO stops after the router's iteration 3 (the
  first guide-tile iteration), and the nets in the markers left are routed
  again, up to four rounds. A marker that a round does not reduce is
  stubborn: the next round also routes again every net with a wire within
  1 um of it and blocks its box while it routes, in a session of its own,
  since the router reads blockages only when it first loads a design. That
  cleared R27's two stubborn markers (a Metal5 short over an SRAM and a
  Metal2 notch) in one round. A report with markers in boxes that the
  session blocked is checked again in a new session, and a stubborn marker
  over a pin of its net mirrors that cell in its row once a pass (d635d18,
  not yet run in a layout). Antenna repair gets up to three rounds, routed
  the same way. Each ECO pass leaves a stamp, and a stopped ECO goes on at
  the first pass without one (runs/r27_clean_run.rst, "Routed ECO, second
  session").

R24, the trial, and R24b, its bank again with the fixes
(runs/r24_decap_spares.rst), and R25, the clean run of 64be513
(runs/r25_clean_run.rst), give:

| figure | R23 (release 1.1) | R24, R24b | R25 |
|---|---|---|---|
| bank decap | none | R24b 1.291 nF | 1.291 nF, 467,437 um2 (plan at least 1.25 nF) |
| top decap | none | R24 2.295 nF (from R23's bank views), all of it kept through six ECO passes | 2.284 nF inserted (the floor was then 2.25 nF); no final database |
| top hold buffers | 359 | R24 368 before the last trim (limit 450) | not reached |
| droop within a cycle, first-order (plan) | | bank 268 mV (22.4%), top 127 mV (10.6%), against 120 mV aimed at | |
| spares | none | bank 816 cells in 48 clusters, top 1,156 in 68 | the same |
| bank utilization | 56.22% | R24b 57.07% | 57.07% |
| bank hold buffers | 284 | R24b 299 (limit 300) | 299 (limit 300), 0.835% |
| bank setup / hold at sign-off | +0.338 / +0.102 ns | R24 +0.337 / +0.0983 ns; R24b +0.337 / +0.1136 ns | +0.337 / +0.1136 ns, SIGNOFF PASS and `--release` PASS |
| bank power on the workload | 56.46 mW | R24b 56.98 mW | 56.98 mW |
| bank static IR drop | 0.050% | R24b 0.063% | 0.063% |
| bank clock skew at slow | 0.257 ns | | 0.262 ns, farthest sink 334.4 um (a spare flop) |
| bank DRC, the kit's extra rules included | clean, 1,765 s | R24b clean, 1,144 s | clean, 1,014 s |
| bank detailed routing | 22 min 32 s at four threads | R24 50 min 50 s at four, R24b 23 min at eight | 22 min 15 s at eight |
| top detailed routing, routed ECO | 38 min at four; ECO 1 h 38 min | R24 66 min at four; one ECO routing iteration of 65 min | 39 min at eight; the ECO's shift pass stopped in one routing iteration for over two hours |

R25's bank databases are byte for byte R24b's: the flow and thread count
were the same.

R24's bank failed sign-off's grid and IR checks on 768 spare cells whose
supply pins were on no net, and read hold at +0.0983 ns; R24b, with both
fixed, passed every sign-off check but the record against release 1.1's
row, which a clean run with `--record` replaces.

## Closed and open

Closed:
- specification, interface, design review, integration and verification
  notes (doc/); the RTL was frozen at commit e416442, and doc/plan.rst
  lists the four changes since with the failing test of each
- bit-exact model and full RTL; every unit bench passes, the tests of the
  six mends included; the top-level bench passes at both levels but for
  its resets run at seed 1 (see Open), and with that run following the
  interface the coverage and mutant bars were met (29 of 30 and 17 of 20
  mutants caught at the top)
- the six mends after freeze in RTL, model, microcode, flow and documents
  (see "Mends after freeze"); R29 lays them out, R27's bank and R27's top
  with its routed ECO run again with the clock-spread edits and the sixth
  put in by the functional ECO, and passes every sign-off check at both
  levels but those of the locked bench's resets run; every own check
  passes on R29 at both levels, the reports' bad cases included
- the specification's clock limits at the top: R29's trees meet them
  (`clk_rp` 0.512 ns of skew and 2.924 ns of insertion at slow, where R27
  and R28 had 0.743 and 3.122 ns), through the routed ECO's clock-spread
  edits (e5d1d3f)
- hand-off views (`make handoff`) of R29, written on its build
- release 1.1: both levels from RTL to GDS in one clean `make signoff` of
  one commit: SIGNOFF PASS on `tsr_bank` and `tsr_top` (R23, the top's
  sign-off run a second time on the same build), recorded in
  runs/signoff.csv at tag v1.1; signoff/pending is empty
- `signoff run --release` passes on both levels (R23's build); release 1.1
  is the commit tagged v1.1, release 1.0 (R15) the commit tagged v1.0
- every target of release 1.1 met in R23: the `clk_fe`/`clk_rp` crossing
  bounded, no functional crossing buffer, every clock sink within 400 um of
  its driver, the routed guard moving no pin, 359 top hold buffers (at most
  450) and none on a hold path over 0.5 ns in every mode, the bank's 284,
  setup and hold margins kept (see "Release 1.1")
- the own reports' bad cases run again on a design with spares: the
  excess-hold case leaves dont_touch flops alone (5d3a9ea), and `make
  reports-bad` passed on R27's build
- every own check passes on R23: reset and scan simulations, clock,
  clock-pair and hold-buffer reports, utilization, flat timing at all
  corners, bad cases
- hand-off views (`make handoff`) of release 1.1, written from R23's
  databases in R23's own build
- release 1.2's bank, decap and spares in place: SIGNOFF PASS recorded in
  R25's clone and `signoff run --release` PASS (R25); its own utilization,
  clock and hold-buffer reports pass on R25's final database
- CI: `.ci/run` (`make ci` at its default jobs) in a fresh clone of
  b58948b with an empty home folder passed 7 of 7 in about 12 minutes,
  `make unit-tests` included; its `signoff --only` runs are open on the
  locked bench's resets run alone (signoff/pending). The later commits
  change only records and this file

Open:
- the locked top bench expects REC_WPTR 0 after every `rst_rp_n` and
  restarts its record of the recorder at sample 0, against the mended
  `rst_rp_n` row, where a waiting even sample becomes sample 0. Its resets
  run at seed 1 meets an odd REC_WPTR at a random start and fails on the
  mended RTL, so R29's sign-off is SIGNOFF OPEN at both levels: that run
  under bench and gatesim, coverage and the mutant draw, which need every
  run to pass, and the top's levels check on the bank's open run stand in
  signoff/pending. Commit 2697261 holds a bench that follows the row (all
  19 runs, coverage and the mutant draw passed with it); it was taken back
  because the bench is locked. `signoff run --release` was not run on
  R29
- R27's bank build has no stamp of its routed ECO's pass, so `make
  handoff` on a copy of it begins the bank's ECO again from
  5_3_fillcell.odb. On R28's build that went on to the bank's views and
  then to the top's flow from placement before it was stopped (R28's
  5_route.odb, 6_final files and SPEF are intact, its top stages from
  placement to 5_1 are not); on R29's build it was stopped within a minute
  and the stamp set by hand (runs/r29_clock_spread.rst, "Hand-off
  views"). A build made by `make` from the start has the stamp
- the register `unserved` that the writer mend adds is a plain
  `sg13g2_dfrbpq_1` on no scan chain in R28 and R29, the one flop of the top that
  scan does not reach; a top laid out from the mended RTL scans it
- two top hold buffers of R29 sit on paths with more than 0.5 ns of slack
  in every mode that times them: `hold20744` (0.519 ns, `g_mem[1]` write
  data bit 14; 0.507 ns in R28) and `hold21273` (0.692 / 0.631 ns,
  `rp_tdata[19]`); their causes were not traced
- a probe of the sample path found that an `rst_fe_n` held for one
  `clk_fe` cycle can let a sample held from before the reset be written
  at the old pointer together with the first sample after the release, in
  2 of 6 trials, before REC_WPTR returns to 0; the RTL before the writer
  mend does the same, and the bench does not test it
- the routed ECO at the top takes about four hours over its seven passes
  (R27: edit 34 and first trim 25 minutes, shift 68, func 56, and the last
  three 48; R29's func pass 78 minutes, 58 of them in its first routing's
  guide-tile iteration), longer than what a working session leaves after the flow: the
  shift pass took 68 minutes, 31 of them in one guide-tile iteration after
  antenna repair (43 markers to none), mostly on one thread. That iteration
  is what clears the markers after antenna repair: stopping those routings
  at iteration 2 and routing the markers' nets again did not converge
  (742ef47, reverted by 19aa9cb). Its time is not bounded. The diodes that
  antenna repair adds find room only in the decap's reserve slots, every
  100 um along a row, so their wires are long; letting a diode take the
  decap beside its gate is not built
- the clock limits are met in R29 by the routed ECO's edits, not by the
  tree step, which still judges the trees on placement estimates
  (`clk_rp` 0.648 ns there in R27) and does not hold them to the limits.
  The edits cost hold buffers: `clk_rp` without its pad arrives 0.146 ns
  earlier, and the shift pass put 141 buffers in (R27 76), most on the
  `rp_*` outputs in shift (runs/hold_repair.rst). R29's farthest `clk_fe`
  sink is 386.4 um from its driver, against a limit of 400 um
- R27e's shift pass kept one Metal2 marker at a pin of `_44528_` through
  twelve rounds, and its rounds in new sessions counted shorts with their
  own removed blockages as markers. Since d635d18 such a report is checked
  again in a new session, and a stubborn marker over a pin of its net
  mirrors that cell once a pass; neither has run in a layout yet (the
  marker was gone when R29's func pass routed)
- the top's recorded setup slack is 0 in every mode and corner: data from
  the `scan_in` ports reaches the 16 lockup latches while they are open and
  borrows time there. Flat timing gives the register-to-register margin
  (+0.115 ns in func at slow in R29); a functional constraint that takes
  the `scan_in` ports out of func timing would need a proof and is not
  written
- the shift-hold session times the trees before `scan_clk` has the drivers
  that the routed ECO's edit pass gives it. In R27 an `sg13g2_buf_1` drove
  0.33 pF to the `clk_rp` and `clk_fe` multiplexers (slew 2.07 ns), which
  put those trees 1.8 ns after the others in shift, so the session repaired
  shift crossings and ports against a reference 0.37 ns before the mean:
  256 buffers, 211 of which the first trim removed. Giving `scan_clk` its
  drivers before that session is left for the next layout
  (runs/r27_clean_run.rst, "Routed ECO, second session")
- a memory clock pin below a far leaf's repeaters stays late: R23's
  `g_mem[3]` write clock comes 0.39 ns after its tree's mean at slow (2.667
  against 2.274 ns), the latest SRAM pin but inside the 0.6 ns skew, since
  the `clk_fe` flops end at 2.683 ns. Climbing past the repeaters (R20t)
  made the far leaf's flops 0.14 ns later, so the climb stops there and says
  so; a repeater chain of its own for such a pin is not built
- the routed ECO picks the shift SDC's port reference with two corners
  loaded, sign-off with one: in R23 that made sign-off's hold 11.9 ps
  tighter than the ECO's (+0.1065 against +0.1185 ns). The ECO's 0.12 ns
  aim covers it; a repair in one session a corner is not built
- four bank hold buffers keep 0.51 to 0.71 ns in both modes (as in R15);
  the release's target for such buffers is the top's
- no metal fill is drawn at either level and the kit's density rules were
  not run (they apply after fill); density is left to the receiver's fill
  (doc/integration.rst)
- release 1.2 (decap and spares) is not signed off at the top and v1.2 is
  not tagged. R25's top routed ECO stopped for hours in one routing
  iteration after antenna repair, in the band just south of the banks,
  where the locked decap left the diodes only reserve slots up to 104 um
  from their gates. The flow now keeps decap 20 um off the banks and stops
  each of the ECO's routings at iteration 3, with rounds after it (see
  "Release 1.2, in progress"); R27 is the first run with both, and its
  guide-tile iteration after antenna repair took 31 minutes. R29's top
  has the decap and spares, its figures and hold-buffer account are
  recorded and its hand-off views written, but it is SIGNOFF OPEN on the
  locked bench, so the top's `--release` run waits for a top that signs
  off
- the bank's hold buffers stood at 299 (R24b, R25) against a limit of 300;
  R27's bank, without the scan_in delay cells, has 259
- the bank's free area holds 1.29 nF of decap, against the 3.13 nF that a
  droop of 120 mV asks by the plan's first-order model (268 mV with it); the
  top's 2.157 nF with the banks' halo gives 134 mV (R27, doc/plan.rst)
- the locked decap makes detailed routing about twice as slow and the
  routed ECO's incremental routing up to six times (R24): R27's bank took
  about 50 minutes and its top reached the routed ECO two hours after the
  start
- the top's full sign-off took three to three and three quarter hours up
  to R23, most of it two single-threaded decks of the kit's extra DRC rules
  (R23: 13,173 s of DRC); R27's took 1 h 11 min, its DRC 4,220 s, on the
  same kind of machine. With the routed ECO, a whole `make signoff` is
  expected to take nine to eleven hours, more than a working session

## Use

The test command, which CI runs through `.ci/run`:

    make ci

It runs `signoff run --only lock,design,bench,coverage,mutants` on both
levels, every unit bench in tests/unit (`make unit-tests`), the bank's flow
through placement and its views, the top's synthesis, `signoff run --early` on both, and the floorplan check (which must
also fail on two bad cases in tests/cases/floorplan).

`make signoff` builds both levels to GDS, ECOs included, runs `signoff` on
each with `--record` (figures into runs/signoff.csv) and the project's own
checks beside the top's sign-off, each step's log in build/logs. Release 1.1
took about six to six and a half hours, the flows at four threads and
sign-off at 12 jobs (R15, `make signoff SIGNOFF_JOBS=12`: bank 42 min, top flow
1 h 53 min, top sign-off 2 h 58 min, of which 10,665 s DRC; R19: bank
49 min, top flow 2 h 15 min, the top's sign-off past its LVS after 24 min
and still in the DRC's extra rules after 2 h 45 min; R23: bank 44 min,
top flow 2 h 38 min, top sign-off 3 h 40 min, of which 13,173 s DRC). The
flows now run at eight threads (`NUM_CORES`), since the decap slows
detailed routing. `make top-function-eco` puts a mend that changes a few registers' next
state into a top routed from older RTL (R28 at 2648e71 on R27's build, R29 at d635d18 on R27e's),
see runs/r28_function_eco.rst; a top laid out from the mended RTL needs
none of it. `make decap-capacitance` gives the kit's decap cells'
capacitance at each corner from their netlists (ngspice). The stages
are also targets: `make bank-place`, `bank-cts`, `bank-route`, `bank-eco`,
`bank-final`, `bank-views`, and the same for the top. `build/` holds every
result and starts empty. Each unit bench also runs alone with
`tests/unit/run_*.sh`.

Tools needed (all on the machine): the `signoff` command (the project's
sign-off), OpenROAD-flow-scripts in `$FLOW_HOME`, OpenROAD, Yosys with
read_slang, Verilator, Icarus Verilog, KLayout, ngspice and the IHP SG13G2
kit in `$PDK_ROOT`.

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

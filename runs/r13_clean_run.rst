R12 timed and R13: one clean ``make signoff`` of both levels
=============================================================

R10f2 signed the top off from a database built before the flow's last
changes, and R11, the first clean ``make top``, missed the clock report, one
hold path and the port-register skew. R12 (R11's placement with clk_dsp in
two trees, r11_views_parasitics.rst) passed the own clock report. This record
covers the sign-off command's timing checks on R12, the changes made before
the clean run, and R13, ``make signoff`` in a fresh clone of one commit with
an empty ``build/``.

R12 at sign-off's timing checks
-------------------------------

``signoff run signoff/tsr_top.toml -D top=<R12> --only slack,electrical,clocks``
(the bank's R07 views):

::

   PASS  slack        42 of 42 items passed, 50 s
   PASS  electrical   19 of 19 items passed, 50 s
   PASS  clocks       19 of 19 items passed, 105 s
   figures: period_ns=8.51 setup_slack_ns=0.11555 hold_slack_ns=0.10226

R11's three misses are gone on R12: the scan input into the first lockup
latch (hold -0.003 ns in R11), the port registers of clk_dsp (0.509 ns from
their mean in R11) and the clock report's skew and insertion. All three came
from the far leaves of R11's single clk_dsp tree, which the two trees remove.
No flow change beyond R12's tree step was needed for them.

Margins
-------

Hold is repaired to 0.1 ns (HOLD_SLACK_MARGIN) at the tree step, in the
shift-mode pass and in each routed ECO pass; the routed passes read sign-off's
corner parasitics. R12 signed off at +0.102 ns, so the routed ECO ends where
it aims. Between R10f2 (+0.019 ns) and R11 (-0.003 ns), two builds before
R12's tree, the worst hold endpoint moved by 0.022 ns, and 0.1 ns is over
four times that; a larger margin buys more buffers (the top's hold buffers
took 1.05% of cell area in R10f against a budget of 8%). Setup has no margin
of its own in the flow: its repair aims at zero on the flow's estimate, which
lay 0.064 ns under sign-off's in R11, and the top signed off at +0.038 to
+0.116 ns in R10f2, R11 and R12. A clean run that missed setup by less than
that spread would be fixed in the routed ECO with a setup margin of its own.

Insertion floor
---------------

The plan's 2.4 ns floor on every tree was its way to make the trees meet in
shift, and R12's clk_fe and clk_dsp means (2.27 and 2.43 ns) sat at or under
it. The plan (Clock trees) now derives what shift needs instead: every top
chain stays in one tree or enters a bank through a lockup latch, so the
spread matters only to the 370 functional crossing endpoints that shift
times as paths of one clock. Two delay cells an endpoint cover 0.58 ns at
fast and 1.32 ns at slow and cost 1.7% of the top's cell area. The own clock
report now holds scan_clk's spread over every top flop, lockup latch, SRAM
and bank clock pin to 0.55 ns at fast and 1.3 ns at slow. On R12:

::

   all trees   scan_clk  slow  all  5454  2.318  2.743  3.039  0.721
     earliest u_recorder_mem.g_mem[1].u_sram.g_1024.u_macro/A_CLK, latest u_bank1/clk_dsp
   all trees   scan_clk  fast  all  5454  1.069  1.162  1.314  0.245

The check fails on its bad case, a top database with sixteen buffers
between the replay clock's multiplexer and its tree
(tests/cases/reports/late_tree.tcl, in ``make reports-bad``). First written
on the tree step's database (R12's, where it failed for the replay tree), the
case failed in R13 for another reason: on that stage's placement estimates a
far clk_fe synchronizer flop alone stood 6.2 ns late, so the spread failed
whatever the edit did, and the case's own check (the latest sink in the
replay tree) missed. The case now edits the final database, whose own report
passes, and on R13's it fails for the replay tree alone:

::

   FAIL: spread of scan_clk over the top trees at slow is 1.537 ns, over 1.30 ns
     (earliest u_tracker.u_datapath.result_dst[1]$_DFF_PN0_/CLK, latest u_replay.read_words[4]$_DFF_PN0_/CLK)
   FAIL: spread of scan_clk over the top trees at fast is 0.741 ns, over 0.55 ns
     (earliest u_tracker.u_datapath.result_dst[1]$_DFF_PN0_/CLK, latest u_replay.overrun_count[14]$_DFFE_PN0P_/CLK)

Checks handed back to the sign-off command
------------------------------------------

``make drc-marker-check`` (scripts/min_area.py and its case) measured the
M3.d marker inside u_bank1 in the GDS; the sign-off command's DRC passes the
top since R10f2, so the script and its case were removed and the analysis
stays in r10_top_closure.rst. The kit's stricter antenna deck, run by hand on
R10f's GDS, stopped a third time at its rule Ant.i (exit status 0, no report
written), as it had twice before; it was never part of the repository and is
not run again. Antennas are the sign-off command's ``antenna`` check.

CI
--

``make ci`` now runs two chains side by side: the sign-off command's checks
of the RTL, bench, coverage and mutants (both levels, ``-j 10``), and the flow
chain (bank placement and views, top synthesis, both ``--early`` runs and the
floorplan check). In a fresh clone with an empty HOME, beside R13's bank
build on the same machine: 6 passed, 0 failed, 471 s (the last landing's CI
took 680 s, an earlier one 1,654 s).

R13: the clean run
------------------

Commit 3c96c00, cloned into an empty folder, ``make signoff`` with an empty
HOME and four threads.
The clone sat outside the project's shared folder, so the sign-off command's
``lock`` check had nothing to compare with (N/A) at both levels; ``signoff
lock`` in the working checkout passes, and CI runs it.

Bank: SIGNOFF PASS, 28 passed, figures recorded (runs/signoff.csv):

::

   PASS  slack        39 of 39 items passed, 60 s
   PASS  drc          3 of 3 items passed, 1329 s
   PASS  goals        1 of 1 items passed, 0 s
   figures: ... cell_area_um2=5.8422e+05 ... power_mw=56.457 period_ns=8.51
            setup_slack_ns=0.33791 hold_slack_ns=0.10199
   SIGNOFF PASS tsr_bank: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record

The bank's LEF came out byte for byte as R07's; its Liberty views differ,
since the routed ECO now reads the corner parasitics.

Top, on the bank views that the same run wrote. Two items failed, both on the
recorder memories:

::

   FAIL  electrical   17 of 19 items passed, 92 s
         fail slew/func/fast_1p32V_m40C: 1 pins over; worst
           u_recorder_mem.g_mem[3].u_sram.g_1024.u_macro/A_CLK 0.4052 ns (at most 0.38)
         fail slew/shift/fast_1p32V_m40C: (the same pin)
   FAIL  slack        41 of 42 items passed, 93 s
         fail setup/func/slow_1p08V_125C: -0.011813 ns (at least 0),
           u_recorder_mem.g_mem[0].u_sram.g_1024.u_macro/B_DOUT[8] to
           u_replay.read_words[8]$_DFF_PN0_/D; 1 of 11424 endpoints miss
   PASS  clocks       19 of 19 items passed, 153 s
   PASS  lvs          11 of 11 items passed, 1090 s
   PASS  drc          3 of 3 items passed, 10101 s
   figures: ... cell_area_um2=7.1329e+05 wire_length_um=3.256e+06 power_mw=274.32
            setup_slack_ns=-0.011813 hold_slack_ns=0.017088
   SIGNOFF FAIL tsr_top (not signed off): 27 passed; failed: slack, electrical;
     not applicable: lock, frozen, rebuilt, faults, record

``make signoff`` took 4 h 50 min (15:06 to 19:56) and ended "3 steps
failed": signoff-top, flat-timing and reports-bad. The top's hold of
+0.017 ns is that of R13's ECO order (func, shift, then the fix pass in
func); R13d's is +0.076 ns.

The own checks that ran beside it: reset and scan shift simulations (all 24
chains) and their bad cases, clock reports (func and shift), hold buffers
(2.24% of cell area, 980 buffers, 800 of them on port output paths),
utilization pass; flat timing fails on the same read path (-0.004 ns at slow
in func), and passes elsewhere; the reports' bad cases fail, as they must,
except the new spread case, which failed for a reason of its own (see
Insertion floor above) and has been moved to the final database.

::

   u_clock_mux_dsp  clk_dsp   slow  all  4178  2.140  2.313  2.600  0.460
   u_clock_mux_fe   clk_fe    slow  all   461  2.467  2.570  2.931  0.464
   u_clock_mux_hclk hclk      slow  all   139  2.505  2.529  2.579  0.074
   u_clock_mux_rp   clk_rp    slow  all   676  2.354  2.400  2.518  0.164
   all trees        scan_clk  slow  all  5454  2.434  2.645  3.034  0.600
   all trees        scan_clk  fast  all  5454  1.024  1.117  1.354  0.329

Diagnosis. Both misses come from one edit of the routed fix pass, which then
ran last, after the func and shift passes. A memory clock pin more than
0.1 ns after its tree's mean was moved onto its leaf's input net, one buffer
earlier. In R13 that net was a level-4 branch with seven other loads: the
pin took its long wire, and g_mem[3]'s A_CLK saw 0.405 ns of slew at fast
(0.539 at slow). g_mem[0]'s B_CLK, moved the same way, still arrived at
2.375 ns against 2.211 ns at the register that captures its data, behind
1.5 ns of read-data wire with an sg13g2_buf_1 repeater driving 53 fF. The
pass repaired setup in the same session as its edits, when the edited nets
had no extracted parasitics (EST-0027, wire load models), so it saw the path
as met ("No setup violations found").

Fixes, in the routed ECO (flow/scripts/eco_fix.tcl, eco_hold.tcl, Makefile):

- a late memory clock pin gets a buffer of its own (sg13g2_buf_16) fed from
  its leaf's input net and placed at the pin, instead of joining that net;
- the edit pass runs first and repairs nothing; the shift and func passes
  after it repair on a fresh extraction, func last;
- the func pass repairs setup to 0.05 ns (ECO_SETUP_MARGIN), twice the 25 ps
  by which the flow's extraction and sign-off's may differ, so that a path
  the pass meets by a hair does not miss at sign-off.

R13b: the corrected ECO on R13's routed database
------------------------------------------------

R13's top work folder copied, 5_route.odb restored from 5_3_fillcell.odb,
and ``make top-final top-spef`` on the bank of R13. The edit pass gave the
three late memory clock pins buffers of their own (memclk_0 to memclk_2) and
46 read-data buffers; the shift pass then resized 189 cells and added 116
buffers for slew and 33 for hold; the func pass found 597 endpoints under
the 0.05 ns setup margin and ended at +0.050 ns. Sign-off,
``--only`` every check that the ECO can move (DRC aside, which takes three
hours, and the RTL-level bench, coverage and mutants, unchanged since R13):

::

   PASS  slack        42 of 42 items passed, 104 s
   PASS  clocks       19 of 19 items passed, 198 s
   PASS  gatesim      24 of 24 items passed, 239 s
   FAIL  electrical   17 of 19 items passed, 103 s
         fail capacitance/func/slow_1p08V_125C: 1 pins over; worst wire21950/X 305.8 fF (at most 300)
   figures: ... setup_slack_ns=0.059533 hold_slack_ns=0.075997

Both of R13's misses are gone; a new one stands. wire21950 is an
sg13g2_buf_1 that a repair in the last (func) pass put on a 1,225 um net.
The repairer had no parasitics for the net it created (EST-0027, "Using wire
load models"), so it sized the driver for no wire at all.

R13c: placement estimates behind the SPEF (stopped)
---------------------------------------------------

The first remedy tried gave the repairer placement estimates
(``estimate_parasitics -placement``) before reading each corner's SPEF for
its minimum and its maximum. The worst slacks read the same as from the SPEF
alone, but the first repair of the shift pass stopped the session:

::

   [ERROR EST-0104] inconsistent parasitics state
   Error: eco_hold.tcl, 62 EST-0104

The estimates were taken out again.

R13d: a last pass for capacitance and slew
------------------------------------------

The routed ECO ends with a pass that repairs only capacitance, slew and
fanout (``repair_design``) on a fresh extraction, where the nets the earlier
repairs created have their routed parasitics; it resizes drivers in place
where it can. R13d is R13b with that pass run on its routed database, which
is what the flow now makes of R13's route.

The pass resized 4 drivers and added 14 buffers on 51 nets (53 slew,
5 capacitance and 1 fanout misses against the flow's margins). Sign-off,
``--only`` the same 23 checks as R13b:

::

   PASS  electrical   19 of 19 items passed, 76 s
   PASS  slack        42 of 42 items passed, 76 s
   PASS  clocks       19 of 19 items passed, 154 s
   PASS  lvs          11 of 11 items passed, 844 s
   figures: cell_area_um2=7.1397e+05 wire_length_um=3.2561e+06 power_mw=274.35
            setup_slack_ns=0.059528 hold_slack_ns=0.07601
   SIGNOFF PARTIAL tsr_top (not signed off): 23 passed; not run: lock, bench,
     coverage, mutants, rtl, frozen, drc, rebuilt, goals, faults, record

Own checks on R13d: clock report passes in both modes (clk_dsp skew 0.466,
clk_fe 0.430, clk_rp 0.355 ns; latest sink 2.934 ns; scan_clk spread 0.384 ns
at fast and 0.739 at slow), hold buffers 2.29% of cell area (1,003), flat
timing passes in both modes at all three corners (func slow setup +0.065 ns,
fast hold +0.088 ns, register to register), scan shift passes on all 24
chains. DRC was not run on R13d; it takes about three hours at the top.

Left open
---------

- One clean ``make signoff`` of the corrected flow, recorded with
  ``--record``. R13d is the corrected ECO on R13's route, not a clean run.
- The margins that R13d kept: setup +0.060 ns (the func pass aims at
  +0.050), hold +0.076 ns (repairs aim at +0.1; the last pass for
  capacitance and slew took 0.024 ns of it).
- The top's rows in runs/signoff.csv are still R10f2's; R13's top run failed
  and R13d was not a whole run.

Runs
====

One row per run that decided something. R01 to R03 are placed runs, with
slack at the slow corner from ideal clocks (hold there is for reference only).
From R04 on, slack and hold are the sign-off command's, worst over modes and
corners, from the extracted layout, and overflow is that of global routing.

.. list-table::
   :header-rows: 1

   * - run
     - level
     - stage reached
     - setup WNS (ns)
     - setup TNS (ns)
     - hold WNS slow / fast (ns)
     - overflow
     - DRC
     - cell area (um2)
     - record
   * - R01
     - tsr_bank, N = 256
     - placement
     - +0.112
     - 0
     - -0.603 / -0.245
     - not run
     - not run
     - 853,175 (synthesis, with SRAMs)
     - r01_fft_length.rst
   * - R02
     - tsr_bank, N = 128
     - placement
     - +1.557
     - 0
     - -0.532 / -0.215
     - not run
     - not run
     - 532,144 cells + 192,533 SRAMs
     - r02_trial_placement.rst
   * - R03
     - tsr_top, N = 128
     - placement
     - -0.040
     - -0.040
     - -0.545 / -0.220
     - not run
     - not run
     - 635,807 cells + 6,328,822 macros
     - r02_trial_placement.rst
   * - R04
     - tsr_bank, first route
     - GDS
     - +0.796
     - 0
     - -0.014 (fast)
     - 0
     - 0
     - 580,762 cells + 192,533 SRAMs
     - r04_bank_routing.rst
   * - R05
     - tsr_bank, RTL and tree fixes
     - GDS
     - +0.305
     - 0
     - +0.036
     - 0
     - 0
     - 586,599 cells
     - r04_bank_routing.rst
   * - R06
     - tsr_top, trees and band
     - global route
     - not timed
     - not timed
     - not timed
     - 1,319 tiles (166 um band), 0 (269 um)
     - not run
     - not measured
     - r04_bank_routing.rst
   * - R07
     - tsr_bank at 56%, routed ECO
     - GDS, SIGNOFF PASS
     - +0.338
     - 0
     - +0.095
     - 0
     - 0
     - 584,170 cells + 192,533 SRAMs
     - r04_bank_routing.rst
   * - R08
     - tsr_top on R07 views
     - GDS
     - 0.000
     - 0
     - -0.142 (shift, fast)
     - 0
     - LVS clean; DRC not finished
     - 686,141 cells + 6,697,392 macros
     - r08_top_routing.rst
   * - R09
     - tsr_top, scan and ECO fixes
     - GDS
     - -0.054
     - -0.068
     - -0.178 (shift, fast)
     - 0
     - LVS clean; DRC not run
     - 686,435 cells + 6,697,392 macros
     - r08_top_routing.rst
   * - R10
     - tsr_top, trees, diodes, ECO in both modes
     - GDS
     - -0.285
     - -15.97
     - -0.014 (func, fast)
     - 0
     - LVS clean; DRC stopped unfinished
     - 704,462 cells + 6,697,392 macros
     - r10_top_closure.rst
   * - R10e
     - R10 and the routed fix pass
     - GDS
     - -0.050
     - -0.102
     - met
     - 0
     - LVS clean; DRC as R10f
     - 704,891 cells + 6,697,392 macros
     - r10_top_closure.rst
   * - R10f
     - R10e and the fix pass's clock edits
     - GDS
     - +0.041
     - 0
     - +0.019 (fast)
     - 0
     - LVS clean; DRC 1 marker from the checked layout
     - 704,800 cells + 6,697,392 macros
     - r10_top_closure.rst
   * - R10f2
     - R10f on R07's views, whole sign-off run
     - GDS
     - +0.041
     - 0
     - +0.019 (fast)
     - 0
     - clean (SIGNOFF PASS)
     - 704,800 cells + 6,697,392 macros
     - r11_views_parasitics.rst
   * - R07c
     - tsr_bank R07, bank bench added to mutants and coverage
     - GDS
     - +0.338
     - 0
     - +0.095
     - 0
     - clean
     - 584,170 cells + 192,533 SRAMs
     - r11_views_parasitics.rst
   * - R11
     - tsr_top by ``make top`` on R07's views, corner SPEF in the ECO
     - GDS
     - +0.038
     - 0
     - -0.003 (func, fast)
     - 0
     - not run
     - not measured
     - r11_views_parasitics.rst
   * - R12
     - R11's placement, clk_dsp split into two trees
     - GDS
     - +0.116
     - 0
     - +0.102 (sign-off's slack, electrical and clocks only)
     - not read
     - not run
     - not measured
     - r11_views_parasitics.rst, r13_clean_run.rst
   * - R13
     - both levels by ``make signoff`` in a fresh clone of 3c96c00
     - GDS, sign-off
     - bank +0.338; top -0.012 (func, slow)
     - top -0.012
     - bank +0.102; top +0.017
     - not read
     - clean at both levels
     - bank 584,217; top 713,290
     - r13_clean_run.rst
   * - R13b
     - R13's route, routed ECO with own memory clock buffers, edits first, setup margin
     - GDS, sign-off ``--only`` (DRC aside); capacitance fails (305.8 fF)
     - +0.060
     - 0
     - +0.076
     - not read
     - not run
     - 713,860
     - r13_clean_run.rst
   * - R13c
     - R13b with placement estimates behind the SPEF
     - stopped in the ECO (EST-0104)
     - not run
     - not run
     - not run
     - not read
     - not run
     - not measured
     - r13_clean_run.rst
   * - R13d
     - R13b plus a last pass for capacitance and slew
     - GDS, sign-off ``--only`` (DRC aside)
     - +0.060
     - 0
     - +0.076
     - not read
     - not run
     - 713,970
     - r13_clean_run.rst
   * - R14
     - both levels by ``make signoff`` in a fresh clone of 7363b40
     - GDS, sign-off; top slew fails at two memory clock pins
     - bank +0.335; top +0.051 (func, slow)
     - 0
     - bank +0.102; top +0.105
     - not read
     - bank clean; top not finished at landing
     - bank 584,210; top 706,894
     - r14_clean_run.rst
   * - R14b
     - R14's route, routed ECO with far memory clock pins on buffers of their own
     - GDS, sign-off ``--only`` (DRC aside); own clock report fails (clk_fe skew 0.990 ns)
     - +0.046
     - 0
     - +0.107
     - not read
     - not run
     - 707,010
     - r14_clean_run.rst
   * - R14c
     - R14b with the far pin on the nearest memory clock buffer of its tree
     - GDS, sign-off ``--only`` (DRC aside); own checks pass
     - +0.059
     - 0
     - +0.106
     - not read
     - not run
     - 707,060
     - r14_clean_run.rst
   * - R15
     - both levels by ``make signoff`` in a fresh clone of 4539df4
     - GDS; SIGNOFF PASS at both levels, recorded (the top's sign-off run a second time on the same build, the first stopped in its DRC)
     - bank +0.335; top +0.059 (func, slow)
     - 0
     - bank +0.102; top +0.106
     - not read
     - clean at both levels
     - bank 584,210; top 707,055
     - r15_clean_run.rst
   * - R16
     - both levels, flow of 386abf3 with abb2973's fix, main checkout, another machine
     - GDS; bank SIGNOFF PASS (own ``--out``); top sign-off (own ``--out``)
     - bank +0.335; top +0.075
     - 0
     - bank +0.102; top +0.068 (shift, fast)
     - not read
     - bank clean; top still running at the landing
     - bank 584,210; top 702,909
     - r16_release_trials.rst
   * - R17
     - ``make signoff`` in a fresh clone of abb2973
     - bank to views, SIGNOFF PASS recorded in the clone; top stopped in its ECO
     - bank +0.335
     - 0
     - bank +0.102
     - not read
     - bank clean
     - bank 584,210
     - r16_release_trials.rst
   * - R18c
     - R16's placement, tree step and routed ECO of 30ab91a
     - GDS; sign-off ``--only`` the timing checks (DRC aside)
     - +0.123
     - 0
     - +0.100 (shift, fast)
     - not read
     - not run
     - 702,897
     - r16_release_trials.rst
   * - R18d
     - R18c's routed database, the trim pass once more, finish
     - GDS; sign-off ``--only`` the timing checks (DRC aside)
     - +0.123
     - 0
     - +0.100 (shift, fast)
     - not read
     - not run
     - 702,680
     - r16_release_trials.rst
   * - R19
     - ``make signoff`` in a fresh clone of a13714c
     - GDS at both levels; bank SIGNOFF PASS, recorded in the clone, and
       ``--release`` PASS; top sign-off (see the record); own clock report
       of the top failed
     - bank +0.338; top see the record
     - 0
     - bank +0.102; top see the record
     - not read
     - bank clean
     - bank 584,217; top 701,233
     - r19_clean_run.rst
   * - R21t
     - R19's final database, one more trim pass, finish
     - GDS; sign-off ``--only`` placement, parasitics, electrical, slack,
       antenna, clocks, routing
     - +0.396
     - 0
     - +0.091 (shift, fast)
     - not read
     - not run
     - 701,200
     - r19_clean_run.rst
   * - R20t
     - R19's placement, tree step and routed ECO of e3e7d0b (climb through repeaters, ECO hold margin 0.1 ns)
     - routed ECO to its func pass, then stopped; own clock report on the database after the shift pass
     - not read
     - 
     - not read
     - not read
     - not run
     - not read
     - r19_clean_run.rst
   * - R22t
     - R19's placement, flow of 74b03fb
     - tree step and shift-hold session; ended by the landing
     - not read
     - 
     - not read
     - not read
     - not run
     - not read
     - r19_clean_run.rst
   * - R23
     - ``make signoff`` in a fresh clone of 79397e6
     - GDS at both levels; bank SIGNOFF PASS, recorded in the clone, and
       ``--release`` PASS; top sign-off stopped in its DRC, every
       other check passed; every own check passed
     - bank +0.338; top +0.363 (sign-off's timing reports)
     - 0
     - bank +0.102; top +0.1065 (shift, fast, sign-off's timing reports)
     - not read
     - bank clean; top not finished
     - bank 584,217; top 702,479
     - r23_clean_run.rst
   * - R23b
     - R23's build and clone, ``make signoff-top SIGNOFF_JOBS=12``, then
       ``signoff run --release`` on the top and ``make handoff``
     - top SIGNOFF PASS, recorded in the clone (release 1.1's
       runs/signoff.csv); ``--release`` PASS; ``make handoff`` passed
     - +0.363
     - 0
     - +0.1065 (shift, fast)
     - not read
     - clean, the kit's extra rules included (13,173 s)
     - 702,479
     - r23_clean_run.rst
   * - R24
     - trial of the decap and spare stages from the working tree; bank at
       four threads, top from R23's bank views
     - bank GDS, sign-off without ``--record``: FAIL on grid and IR (spare
       supply pins on no net), every other check passed; top routed, its
       routed ECO's shift pass clean after one routing iteration of 65
       minutes on 8 violations; utilization report passed after the sixth
       ECO pass (decap and spares kept, 368 hold buffers); last trim and
       final database unfinished at this record
     - bank +0.337
     - 0
     - bank +0.0983 (fast)
     - 0 at both levels
     - bank clean, the kit's extra rules included (1,441 s)
     - bank 595,867 with spares; decap 483,051
     - r24_decap_spares.rst
   * - R24b
     - the bank again from the flow of 1438588 (spare supplies joined, ECO
       hold margin 0.11 ns, eight threads)
     - GDS; sign-off without ``--record`` passed every check but the record
       against release 1.1's row (cell area 2.0% over)
     - +0.337
     - 0
     - +0.1136 (fast)
     - 0
     - clean, the kit's extra rules included (1,144 s)
     - 595,911 with spares; decap 467,437
     - r24_decap_spares.rst
   * - R25
     - ``make signoff SIGNOFF_JOBS=12`` of 64be513 in a fresh clone, flows
       at eight threads
     - bank GDS, SIGNOFF PASS recorded in the clone and ``--release`` PASS,
       databases equal to R24b's; top routed clean, its routed ECO stopped
       in the shift pass's routing after antenna repair (one guide-tile
       iteration on one thread for over two hours on 50 markers in the
       band south of the banks); no top sign-off
     - bank +0.337
     - 0
     - bank +0.1136 (fast)
     - 0 at both levels
     - bank clean, the kit's extra rules included (1,014 s)
     - bank 595,910.6 with spares; decap 467,436.6
     - r25_clean_run.rst
   * - R26
     - ``make bank top`` of 37a311d (R25's flow) on a new machine, stopped
       at the top's routed ECO; a trial of the bounded ECO routing and the
       banks' decap halo on a copy of its routed top
     - bank GDS (R25's figures); top routed clean; the trial's shift pass
       passed R25's stopping point in minutes, with two Metal2 spacing
       markers left
     - 
     - 
     - 
     - 0 at both levels
     - top routed clean
     - 
     - r26_eco_trial.rst
   * - R27
     - ``make signoff SIGNOFF_JOBS=12`` of 5da3cd2 (the mends after freeze
       and the scan latch of the bank chains), the routed ECO's script
       from 2eebac6, its shift pass onward from 71d7cd3 to 19aa9cb, its
       last three passes at 6590a7e, the top's second sign-off at 5d3a9ea
     - bank GDS, SIGNOFF PASS and ``--release`` PASS; top GDS after all
       seven ECO passes, first sign-off FAIL on crossings alone (an entry
       naming a merged register), second SIGNOFF PASS (30 checks) and
       ``--release`` PASS (31 checks); the own
       clock report fails ``clk_rp`` (0.743 ns skew, 3.122 ns insertion)
     - bank +0.409; top 0 (latch borrow; +0.074 without it)
     - 0
     - bank +0.1049; top +0.10295
     - 0 at both levels
     - clean at both levels, the kit's extra rules included (bank 1,184 s,
       top 4,237 s)
     - bank 594,950.8, top 718,802 with spares; top hold buffers 285
     - r27_clean_run.rst
   * - R27e
     - the routed ECO of e5d1d3f (clock spread edits) from its edit pass,
       on a copy of R27's build
     - edit and first trim passes ended; the shift pass (454 cells) left
       four Metal2 markers on one net after four rounds and was in its
       routing after antenna repair when the session ended
     -
     -
     -
     -
     -
     -
     - r27_clean_run.rst
   * - R28
     - R27's build with ``make top-function-eco`` at 2648e71 (the writer
       mend of 43c4cfc), sign-off at 1a6c838
     - top GDS after the functional pass (27 cone cells and ``unserved``,
       clean after two routings); SIGNOFF OPEN at both levels, open only
       on the locked bench's resets run at seed 1 and the checks that need
       it; the own clock report fails ``clk_rp`` as in R27
     - bank +0.409; top 0 (latch borrow; +0.077 register to register)
     - 0
     - bank +0.1049; top +0.1027
     - 0 at both levels
     - clean at both levels (top DRC 4,723 s)
     - bank 594,950.8, top 719,078 with spares; top hold buffers 285
     - r28_function_eco.rst
   * - R29
     - R27e: R27's build with its top's routed ECO run again from the edit
       pass with the clock-spread edits (e5d1d3f), ended at d635d18, then
       ``make top-function-eco``; sign-off at d635d18
     - top GDS with the six mends and the clock-spread edits; SIGNOFF OPEN at
       both levels on the same locked-bench items as R28; every own check
       passes, the top's clock report included (``clk_rp`` skew 0.512 ns,
       insertion 2.924 ns at slow); hand-off views written
     - bank +0.409; top 0 (latch borrow; +0.115 register to register)
     - 0
     - bank +0.1049; top +0.1230
     - 0 at both levels
     - clean at both levels (top DRC 3,514 s)
     - bank 594,950.8, top 719,852 with spares; top hold buffers 327
     - r29_clock_spread.rst

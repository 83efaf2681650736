R29: R27's top with the clock-spread edits and the writer mend
==============================================================

R29 is R27e, the routed ECO of R27's top run again from its edit pass with
the clock-spread edits (``eco_fix.tcl``, "CLOCK SPREAD", commit e5d1d3f),
followed by the functional ECO of the writer mend (``make
top-function-eco``, commit 2648e71), the same pass that made R28. Its
routed ECO ended at commit d635d18 and its sign-off ran at that commit. The
bank is R27's, unchanged (the same ``6_final.odb``).

The routed ECO
--------------

R27e's edit pass (8 clock-spread edits, 3 of them delay cells; 62 cells,
ended 02:57) and its first trim (213 of 433 timed hold buffers removed)
are described in r27_clean_run.rst. The passes after them:

.. list-table::
   :header-rows: 1

   * - pass
     - what it changed
     - routing
   * - shift
     - 454 cells: 157 resized, 156 slew buffers on 182 nets, 141 hold
       buffers
     - one Metal2 marker on ``net14600`` at the ``B`` pin of ``_44528_``
       (``sg13g2_nor2_1``) through twelve rounds in three routings; its last
       report held only shorts between that net and boxes that the same
       session had blocked (12, 24 and 36 of them in turn); ended 13:45
   * - func
     - 74 cells: 25 resized and 40 buffers on 63 nets for capacitance and
       slew, 5 upsized for setup, 5 hold buffers
     - the first routing's guide-tile iteration ran 58 minutes to 0
       markers; antenna repair on 7 nets, then 0 markers; 78 minutes
   * - trim_last
     - 38 of 366 timed hold buffers removed
     - 0 markers; 11 minutes
   * - clean
     - 18 cells: 3 resized, 15 buffers on 44 nets
     - 0 markers; 9 minutes
   * - trim_final
     - 1 of 328 timed hold buffers removed
     - 0 markers; 12 minutes
   * - function
     - 27 cone cells and ``unserved`` added, ``_41510_`` removed; 7 buffers
       on 41 nets and 1 resize
     - 0 markers; antenna repair added 2 diodes, then 0 markers; 18 minutes

The functional pass printed the same patch as in R28::

   Function patch: new register u_control.u_reset_control.u_rec_fe.unserved$_DFFE_PN0P_, CLK on clknet_leaf_49_fe_clk (8 loads, peer at 20.34 um)
   Function patch: new register u_control.u_reset_control.u_rec_fe.unserved$_DFFE_PN0P_, RESET_B on net16813 (7 loads, peer at 52.32 um)
   Function patch: removed _41510_ (sg13g2_o21ai_1), which drove _01106_ alone
   Function patch: 27 cells added, 1 removed, 2 registers fed, 13 nets routed again

The shift pass's shorts with blocked boxes were the router's own: it reads
blockages once a session, and the database had lost them after their round.
Commit d635d18 therefore checks a report with markers in boxes that the
session blocked again in a new session, and a stubborn marker over a pin of
its net mirrors that cell in its row once a pass. Neither ran in R29: the
func pass's first routing reported no marker, and sign-off's routing and
DRC checks pass on the final database, so the marker that the shift pass
had blocked did not remain. In a scratch session on the shift pass's
database, the mirroring turned ``_44528_`` from MX to R180 with its
bounding box unchanged (pin ``B`` then at 2,032.18 um, ``A`` where ``B``
was) and left it alone when called again, and the report reader stopped
with an error on a report whose box had no type line.

Clock trees
-----------

From the own clock report on the final database (slow, func, late
arrivals)::

   domain                 clock     corner sinks             count     min    mean     max    skew
   u_clock_mux_dsp        clk_dsp   slow   all                4253   2.174   2.332   2.535   0.361
   u_clock_mux_fe         clk_fe    slow   all                 461   2.246   2.363   2.717   0.472
   u_clock_mux_hclk       hclk      slow   all                 139   2.524   2.541   2.560   0.036
   u_clock_mux_rp         clk_rp    slow   all                 676   2.412   2.737   2.924   0.512
     earliest u_recorder_mem.g_mem[3].u_sram.g_1024.u_macro/B_CLK, latest u_replay.read_words[0]$_DFF_PN0_/CLK
   PASS: clock report of tsr_top in func

``clk_rp`` thus meets the specification's skew (0.6 ns) and insertion
(3.0 ns) limits, which R27 and R28 missed at 0.743 and 3.122 ns; ``clk_fe``
went from 0.589 to 0.472 ns. The farthest ``clk_fe`` sink lies 386.4 um from
its driver ``clkfar_3_1`` (limit 400 um), a leaf that the edits took out.
The shift report passes too (``scan_clk`` over all top sinks 0.915 ns at
slow and 0.479 ns at fast).

Own checks
----------

Every own check of ``make signoff``'s list ran on R29's build after the
functional ECO and passed:
reset and scan simulations with their bad cases, the clock reports of both
levels, hold-buffer reports, clock pairs, utilization, flat timing at all
corners in both modes, and the reports' bad cases.

- hold buffers at the top: 327, 5,339.8 um2, 0.758% of standard-cell
  area (R28 285, 0.661%), 141 of them from the shift pass; two sit on
  paths with more than 0.5 ns in every mode that times them:
  ``hold20744`` (0.519 ns, ``g_mem[1]`` write data bit 14, 0.507 ns in
  R28) and ``hold21273`` (0.692 / 0.631 ns, ``rp_tdata[19]``)
- flat timing, register to register: func at slow setup +0.115 ns
  (R28 +0.077) and hold +0.325 ns, at fast hold +0.105 ns

Sign-off
--------

``make signoff-bank SIGNOFF_JOBS=6`` ran on R29's build beside the func pass
(the bank's bench is the top's bench with the top's RTL), and ``make
signoff-top SIGNOFF_JOBS=8`` after the functional ECO. Both give SIGNOFF
OPEN, on the same items as R28::

   SIGNOFF OPEN tsr_bank (not signed off): 25 passed; open: bench, coverage, mutants, gatesim; not applicable: frozen, rebuilt, levels, faults, record
   SIGNOFF OPEN tsr_top (not signed off): 25 passed; open: bench, coverage, mutants, gatesim, levels; not applicable: frozen, rebuilt, faults, record
   PASS  equiv        6 of 6 items passed, 129 s
   PASS  lvs          11 of 11 items passed, 1236 s
   PASS  drc          3 of 3 items passed, 3514 s
   figures: ... cell_area_um2=7.1985e+05 wire_length_um=3.2288e+06 power_mw=278.01 period_ns=8.51 setup_slack_ns=0 hold_slack_ns=0.12297 ...

Every open item is the locked bench's resets run at seed 1 or a check that
needs it (signoff/pending). The figures are in runs/signoff.csv.

.. list-table::
   :header-rows: 1

   * - figure
     - R28
     - R29
   * - top verdict
     - SIGNOFF OPEN (25 pass, 5 open on the locked bench)
     - the same
   * - bank verdict
     - SIGNOFF OPEN (25 pass, 4 open on the locked bench)
     - the same (same bank)
   * - top setup / hold
     - 0 / +0.1027 ns
     - 0 / +0.1230 ns
   * - top flat timing at slow, register to register
     - +0.077 ns setup, +0.333 ns hold
     - +0.115 ns setup, +0.325 ns hold
   * - top cell area
     - 719,078 um2
     - 719,852 um2
   * - top wire length
     - 3,220,480 um
     - 3,228,770 um
   * - top power on the workload
     - 278.01 mW
     - 278.02 mW
   * - top hold buffers
     - 285 (0.661%)
     - 327 (0.758%)
   * - ``clk_rp`` at slow
     - 2.379 to 3.122 ns, skew 0.743 ns: fails
     - 2.412 to 2.924 ns, skew 0.512 ns: passes
   * - top DRC time
     - 4,723 s
     - 3,514 s

The top's setup slack stays 0 from the lockup latches' borrow.

Hand-off views
--------------

``make handoff`` wrote both levels' views on R29's build (GDS, LEF,
netlists, SPEF and Liberty of each mode and corner, one session each) in
about 6 minutes. Two things happened on the way:

- A first ``make handoff`` began the bank's routed ECO again and was
  stopped within a minute: R27's bank build has no stamp of its func pass,
  so the pass copied 5_3_fillcell.odb over 5_route.odb. The bank's
  5_route.odb, its ECO parasitics and its log were put back from R27's
  build (the same file contents, checked by checksum for 5_route.odb), and
  a stamp ``5_4_eco_func.done`` with the date of the pass's 5_4_eco.odb was
  set in the build by hand. The same missing stamp is what made R28's
  ``make handoff`` begin the bank's ECO, and then the top's flow, again.
- The second run's finish steps merged the bank's GDS and then the top's
  again from unchanged inputs, at 18:08 and 18:10, while the top's DRC was
  running. Sign-off's DRC and LVS had read the GDS of 17:14 (its own copy
  at 17:38). The two merges were not compared.

Not run on R29: ``signoff run --release``, which its open items fail by
definition.

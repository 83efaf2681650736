R23: clean run of release 1.1
=============================

R23 is ``make signoff SIGNOFF_JOBS=12`` of commit 79397e6 in a fresh clone,
with ``build/`` a link to an empty folder and an empty home folder, on the
same machine as R16 to R22t (15 cores, 47 GB). The flows ran at four
threads. It started at 07:50 UTC. The commits after 79397e6 change only the
README, doc/ and runs/, which no flow or sign-off step reads.

Bank
----

The bank's step took 44 minutes (07:50 to 08:34). Its detailed placement
mirrored 13,211 cells, as in R19, and its layout picture is byte for byte
R19's; every sign-off figure equals R19's. The tree step inserted 273 hold
buffers, global routing 2 and the routed ECO 9: 284, as in R15 and R19.

The bank's sign-off (``make signoff``, beside the top's flow, 30 minutes)
gave SIGNOFF PASS and recorded its figures into runs/signoff.csv of the
clone::

   PASS  lvs          10 of 10 items passed, 418 s
   PASS  drc          3 of 3 items passed, 1765 s
   N/A   record       14 figures were written to runs/signoff.csv, not compared
   figures: ... cell_area_um2=5.8422e+05 wire_length_um=1.1886e+06 power_mw=56.457
            period_ns=8.51 setup_slack_ns=0.33791 hold_slack_ns=0.10199
   SIGNOFF PASS tsr_bank: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

``signoff run signoff/tsr_bank.toml --release -j 8`` on the same build, with
its own ``--out``, then gave ``SIGNOFF PASS tsr_bank: 30 passed`` (record 16
of 16 items passed).

Top flow
--------

The top's flow took 2 h 38 min (08:34 to 11:12); detailed routing took
38 minutes and the routed ECO 1 h 38 min.

Tree step. As in R19 and R22t, four macro clock pins got drivers of their
own (``u_bank1``'s ``clk_dsp`` 1,025 um from the nearest leaf with room, the
write and read clocks of ``g_mem[0]`` 991 and 937 um, the write clock of
``g_mem[2]`` 496 um), the two far ``clk_fe`` leaves (1,223 and 1,207 um from
their branch buffer) three repeaters each, and one register 866 um away a
copy of its driver. The climb moved every late SRAM clock pin up the tree,
and the floor (the tree's latest flop less 0.5 ns) held three write clocks
one level back, for example::

   Clock pin u_recorder_mem.g_mem\[1\]...A_CLK at 2.139 ns, tree mean 2.188 ns: clkpin_4 up from clknet_3_7_0_fe_clk to clknet_1_1_0_fe_clk
   Clock pin u_recorder_mem.g_mem\[1\]...A_CLK: 1.898 ns one level up, under the floor of 1.962 ns, back on clknet_3_7_0_fe_clk at 2.139 ns
   Clock pin u_recorder_mem.g_mem\[3\]...A_CLK left at 2.517 ns, tree mean 2.188 ns: clkfar_1_2_out is driven by clkfar_1_2, a far leaf's repeater

The shift-hold session took
``u_control.u_reset_control.u_reset_sync_quiet_dsp.stage1`` as its port
reference (2.974 ns against a mean of 2.963 ns at slow, 1.185 against 1.233
at fast), as in R19, and added 63 buffers.

Routed guard: ``Memory clock pins moved: 0`` and ``Bank clock pins moved:
0``. It left ``u_bank1``'s pin on its own driver, because the net above that
driver's feed is full, and ``g_mem[3]``'s write clock below its far leaf's
repeater, and said so for each.

Hold buffers by pass: the tree step 152, the shift session 63, global
routing 65; in the routed ECO the first trim removed 37 of 280, the shift
pass added 134 and the func pass 3, the second trim removed 17 of 380, and
the last trim, after the capacitance and slew pass, 4 of 363: 359 in the
final database. The shift pass adds more than in R19 (82) because it now
repairs to 0.12 ns.

Own checks
----------

Run by ``make signoff`` beside the top's sign-off. The reset simulation and
its bad case, scan shift of both levels and its bad case, the clock and hold
reports of both levels, the clock pair report and the utilization report
passed. Flat timing of both netlists, each with its own sign-off
parasitics, passed in both modes at all three corners (register to
register: setup +0.366 ns at slow, hold +0.314 / +0.176 / +0.103 ns at slow,
typical and fast; port paths are information only there, as they are signed
off at each level's own ports). Every own report failed on its bad case in
tests/cases (``make reports-bad``), so every own check of R23 passed.

Top clock report (``build/reports/tsr_top/clock_func.log``), PASS in both
modes:

.. list-table::
   :header-rows: 1

   * - tree
     - sinks
     - slow, min / mean / max
     - skew, slow
     - fast, min / mean / max
     - farthest sink from its driver
   * - ``clk_dsp``
     - 4,178 (4 bank pins)
     - 2.321 / 2.517 / 2.840
     - 0.519
     - 0.993 / 1.066 / 1.241
     - 266.4 um
   * - ``clk_fe``
     - 461 (4 SRAM pins)
     - 2.201 / 2.274 / 2.683
     - 0.482
     - 0.933 / 0.973 / 1.159
     - 212.8 um
   * - ``clk_rp``
     - 676 (4 SRAM pins)
     - 2.505 / 2.798 / 2.934
     - 0.429
     - 0.990 / 1.127 / 1.210
     - 109.6 um
   * - ``hclk``
     - 139
     - 2.450 / 2.478 / 2.513
     - 0.064
     - 1.034 / 1.061 / 1.090
     - 389.3 um

Every sink lies within the 400 um that doc/plan.rst derives, and every
tree's skew within 0.6 ns; the latest sink (2.934 ns, ``clk_rp``) is within
the 3.0 ns insertion limit. ``g_mem[3]``'s write clock is still the latest
SRAM pin (2.667 ns at slow), but the ``clk_fe`` flops now end at 2.683 ns,
so it no longer sets the skew.

Top hold report (``build/reports/tsr_top/hold_buffers.log``), PASS: 359
buffers, 5,862.3 um2, 0.835% of 702,479 um2 of standard cells; SRAM inputs
109, scan shift paths 36, port outputs held 0.3 ns 121, shift crossings 90,
register to register 3; no functional crossing; **0 buffers on hold paths
with more than 0.5 ns of slack in every mode**. runs/hold_repair.rst gives
the account by cause against R15.

Clock pair report, PASS: the same endpoints and bounds as R16's on the SDC
of release 1.1 (``clk_fe`` to ``clk_rp`` 14 endpoints and back 2, each
bounded by a 10 ns max_delay with no hold check; ``clk_dsp`` to ``clk_rp``
and back 0 endpoints). runs/r16_release_trials.rst gives the table before
and after.

The typical corner of the clock report was run on its own afterwards
(``make top-clock-report REPORTS=... CORNERS=typ``, PASS); doc/integration.rst
gives the three corners.

Layout pictures of R23, written by ``make pictures`` from its final
databases: runs/r23_tsr_top_routed.png and runs/r23_tsr_bank_routed.png.

Top sign-off
------------

The top's first sign-off, started by ``make signoff`` at 11:12, had passed
every check but DRC by 11:37, LVS included (1,513 s); the DRC's decks of
the kit's extra rules, started at 11:31, were still running when the run was
stopped at about 12:10, some two hours before their expected end (R15's DRC
took 10,665 s). That run gave no verdict and recorded no top figures; the
top's sign-off was run again on this same build, as R15's was (see "Second
top sign-off" below). The first run's reports:

::

   PASS  electrical   19 of 19 items passed, 110 s
   PASS  slack        42 of 42 items passed, 120 s
   PASS  crossings    18 of 18 items passed, 123 s
   PASS  clocks       19 of 19 items passed, 266 s
   PASS  sdc          24 of 24 items passed, 278 s
   PASS  gatesim      24 of 24 items passed, 299 s
   PASS  power        6 of 6 items passed, 372 s
   PASS  routing      5 of 5 items passed, 409 s
   PASS  ir           2 of 2 items passed, 625 s
   PASS  rtl          6 of 6 items passed, 632 s
   PASS  mutants      2 of 2 items passed, 940 s
   PASS  lvs          11 of 11 items passed, 1513 s

and lock, design, size, bench, structure, placement, antenna, equiv, grid,
parasitics, coverage, corners, macros, exceptions and constrained. The least
slacks in sign-off's timing reports (``build/signoff/tsr_top/timing`` of the
clone, ``sta.tsv`` of each mode and corner), in ns:

.. list-table::
   :header-rows: 1

   * - mode
     - setup, slow
     - hold, slow
     - hold, typ
     - hold, fast
   * - func
     - +0.3634
     - +0.3736
     - +0.2216
     - +0.1237
   * - shift
     - +2.8137
     - +0.3542
     - +0.2001
     - +0.1065

Setup keeps +0.363 ns (target at least +0.05) on the replay memory's read
data into ``u_replay.read_words[28]``. Hold keeps +0.1065 ns (target at
least +0.1) on the output hold of ``rp_tdata[23]`` in shift at fast.

The power check's instance table gives the top's own cells and memories
48.77 mW on the sustained workload at typical (clock trees 24.88 mW, the
359 hold buffers 0.012 mW), against 48.56 mW in R15; with four banks at
56.457 mW the top draws 274.6 mW (R15 274.39 mW).

Second top sign-off
-------------------

``make signoff-top SIGNOFF_JOBS=12`` ran the top's sign-off again on the
same build and clone, with ``--record``, from 12:19 to 15:59 (3 h 40 min).
Every check passed; the DRC took 13,173 s (R15's 10,665 s), most of it in
two decks of the kit's extra rules that started at 12:38: one ended between
15:14 and 15:40, the other at about 15:59, 3 h 21 min after it started::

   PASS  lvs          11 of 11 items passed, 1459 s
   PASS  drc          3 of 3 items passed, 13173 s
           note: density was not checked
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        1 of 1 items passed, 0 s
   N/A   record       14 figures were written to runs/signoff.csv, not compared
   figures: bench_transform_cycles=144 synth_cells=39661 die_area_um2=8.6979e+06
            core_area_um2=8.613e+06 cell_area_um2=7.0248e+05 wire_length_um=3.191e+06
            power_mw=274.59 period_ns=8.51 setup_slack_ns=0.36335 hold_slack_ns=0.10653
            timed_endpoints=38170 exceptions=35 excepted_endpoints=11198 max_delays_ns=63.51
   SIGNOFF PASS tsr_top: 30 passed; not applicable: frozen, rebuilt, faults, record

Its setup (+0.363 ns) and hold (+0.1065 ns) equal the first run's timing
reports above, and its power (274.59 mW) the sum from the first run's
instance table. The clone's runs/signoff.csv, with both levels' rows of R23,
is the repository's runs/signoff.csv of release 1.1.

``signoff run signoff/tsr_top.toml --release -j 12`` then ran on the same
build with its own ``--out`` (15:59 to 16:19) and passed, with the record
compared with the rows just written; its DRC leaves out the kit's extra
rules, as the release run does for a design of over 10,000 cells::

   PASS  lvs          11 of 11 items passed, 1090 s
   PASS  drc          3 of 3 items passed, 1171 s
           note: the kit's extra rules were not run: this is a release of over 10,000 cells
   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF PASS tsr_top: 31 passed; not applicable: frozen, rebuilt, faults

With the bank's SIGNOFF PASS and ``--release`` PASS above, R23 closes
release 1.1 at both levels.

The ECO's aim and sign-off's hold
---------------------------------

The routed ECO repairs hold to 0.12 ns, and on R23's final database its own
session reads +0.1185 ns; sign-off reads +0.1065 ns on the same path. The
path's arrival is the same in both (1.5287 ns at fast): the 11.9 ps are in
the port reference. The shift SDC counts the port budgets from the register
nearest the mean arrival of ``scan_clk`` (``at_mean_arrival``). The ECO's
session loads the slow and the fast corner together, so the pick is the one
register that is nearest the mean at both corners:
``u_control.u_config_sequencer.block_number[4]``, at 1.0602 ns at fast.
Sign-off loads one corner a session and picks at each corner on its own:
``u_control.u_register_port_dsp.held_rdata[21]`` at slow and
``u_tracker.u_datapath.result_b[17]`` at fast, at 1.0721 ns. A later
reference makes the output hold tighter by the same amount. The figures come
from runs/r23_reference_pick.tcl, run on R23's final database with
sign-off's corner SPEFs::

   chosen scan_clk,u_control.u_config_sequencer.block_number[4]$_DFFE_PN0P_/CLK
   1.0602    1.0602   clock network delay (propagated)
             0.1185   slack (MET)

R19's gap (8.6 ps) had the same source. The 0.12 ns aim covers it in R23;
the gap depends on which registers lie nearest each corner's mean, so it can
differ from one placement to the next.

Hand-off views
--------------

``make handoff`` first ran in a second clone of 79397e6 on a copy of R23's
build (``tsr_bank`` and ``tsr_top`` copied with their dates, and the
clone's files dated before them, so that no flow step ran again), while
R23's first top sign-off was running, and passed (11:37 to 11:45). After
the second top sign-off and the top's ``--release`` run it ran in R23's own
clone and build, from 16:19 to 16:24, and passed. Both runs read the same
databases: the two builds' result files are equal byte for byte but for
the GDS files, which the target writes again, and so are the views that the
two runs wrote (abstracts, Liberty, netlists, SPEF and SDC of both levels),
the GDS files again aside. In both, the abstracts read back, the top's with its two
lines of TopMetal2 obstruction taken out, and no obstruction or signal pin
on TopMetal2. The read-back log gives the models' clock insertion, which
doc/integration.rst lists.

Still open after R23
--------------------

Release 1.1 is closed by R23. The README's open items stand: ``g_mem[3]``'s
write clock below its far leaf's repeater (the latest SRAM pin, inside the
skew), the ECO's two-corner pick of the shift port reference (covered by
the 0.12 ns aim), the four bank hold buffers over 0.5 ns, and the metal
fill left to the receiver.

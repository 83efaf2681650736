R24: trial of the decap and spare stages
========================================

R24 ran the flows of both levels from the working tree of this change,
beside the main checkout, to judge the spare stage at placement and the
decap stage at global routing before a clean run. The bank ran first at four
threads. The top ran beside it from R23's bank views, at four threads up to
its routed ECO and at twelve from there. Figures that rest on R23's bank
views are estimates for the top.

Placement
---------

The spare stage placed 48 clusters in the bank (a 6 x 8 grid) and 68 at the
top (25 x 12, the cells that hold rows), 13 spare cells and 4 tie cells each.
Both levels passed the placement checks, with no unconstrained endpoint, and
the bank passed CI's floorplan check (3,903 scan flops, 4 chains) and an
early sign-off with 22,736 timed endpoints, R23's count, since the spare
flops' data pins are tied. The greatest distance from a row to a cluster was
170.8 um in the bank and 170.3 um at the top. At the top this needed the
removal of the 10 um strips of rows between the outer banks' keep-outs and
the core edges: 710 rows, which held no cell in R23 and lay up to 1,440 um
from the nearest cluster.

Global routing and decap
------------------------

Neither level overflowed in global routing. The bank's ``clk_dsp`` slack at
global routing was +0.009 ns (R23 +0.001 ns). The decap stage then filled
the rows:

.. list-table::
   :header-rows: 1

   * - level
     - free at the stage
     - decap cells
     - capacitance at typ
     - reserve slots
   * - bank, ten-site slots
     - 575,673 um2
     - 34,496 + 6,190
     - 1.335 nF
     - 2,262
   * - bank, 14 and 26 sites (stage applied again to R24's 5_1_grt)
     - 575,673 um2
     - 33,178 + 6,345
     - 1.291 nF
     - 1,831
   * - top, 14 and 26 sites
     - 958,785 um2
     - 60,862 + 7,514
     - 2.295 nF
     - 2,391

Detailed routing ended clean at both levels, but took 50 min 50 s in the
bank (R23 22 min 32 s) and 66 min at the top (R23 38 min). An iteration of
the bank's router took 9 min 26 s against R23's 4 min 6 s, and an
incremental pass of the top's routed ECO 8 min 47 s against 1 min 32 s.
The Metal1 pin shapes of about 40,000 decap cells in the bank and 68,000 at
the top are checked in every worker, where the rows were empty before. The
release therefore runs its flows at eight threads.

Routed ECO
----------

The bank's routed ECO stopped in legalization::

   [INFO DPL-0034] Detailed placement failed on the following 1 instances:
   [INFO DPL-0035]  u_input.bb_data_fall\[3\]$_DFF_NN0_
   [ERROR DPL-0036] Detailed placement failed.

The repair had upsized a flop to ``sg13g2_sdfrbpq_2`` (36 sites), and with
every other cell and the decap locked no free segment of that width was
left. The ECO now makes every cell wider than the widest reserve slot
``dont_use``, which leaves out only the flops. Run again, the pass added 22
cells (15 hold buffers) and kept every decap cell.

Top's routed ECO
----------------

The top's routed ECO ran at twelve threads from R24's routed top. The edit
pass changed 50 cells and the first trim removed 23 of 227 hold buffers.
The shift pass inserted 188 hold buffers (R23 134) and changed 470 cells in
all, and legalization placed them in the reserve slots without a failure.
Its routing went down from 576 violations to 40 in three iterations of
about 4 min, then inserted 74 diodes and routed again. The third
guides-tiles iteration of that second routing worked for 65 minutes on its
last 8 violations, almost all of it on one thread, before it reached 0
(R23's took under a minute)::

   [INFO DRT-0195] Start 3rd guides tiles iteration.
   [INFO DRT-0199]   Number of violations = 0.
   [INFO DRT-0267] cpu time = 01:08:01, elapsed time = 01:04:54, memory = 5723.24 (MB)

A copy of the pass, from the same database at eight threads and stopped
after three iterations with a report after each, left 9 violations: 8
shorts between signal nets and 1 spacing, on Metal2 among the
configuration sequencer's flops and gates at the east end of the band, and
on Metal5 over the recorder memories. None involves ``VDD``, ``VSS`` or a
decap pin, though decap cells stand beside the Metal2 spots. The shift pass's
legalization moved its cells 12,126 um in all and at most 148.6 um, against
2,630 um and 115.2 um in R23, since a new or grown cell now waits for the
nearest reserve slot. The hard spots therefore lie in the band's densest
logic, where those cells went into slots away from the pins that they
serve. Denser slots in the band would shorten those moves at the cost of
decap. The func pass then changed 76 cells, the second trim removed 34 of 402
hold buffers, and the capacitance and slew pass followed. On the database
after that pass, the utilization report passed at the top::

   decap: 60862 sg13g2_decap_8 and 7514 sg13g2_decap_4, 827529.7 um2, 2.295 nF at typ, plan at least 2.25 nF
   spares: 1156 cells in 68 clusters (plan 68), 15422.4 um2: ...
   greatest distance from a row to the nearest spare cluster 170.3 um (at 4.8, 504.6), limit 200 um
   PASS: utilization and floorplan of tsr_top

so every decap cell and spare came through six ECO passes. The top then
held 368 hold buffers (R23 359, limit 450). The last trim, the final
database, its timing and its own reports were still running when this
record was written, and the top was not signed off in R24.

Final bank
----------

.. list-table::
   :header-rows: 1

   * - figure
     - R23
     - R24
   * - cells, spares included
     - 37,691
     - 38,561
   * - utilization without fill and decap
     - 56.22%
     - 57.07%
   * - decap
     - none
     - 1.335 nF, 483,051 um2
   * - hold buffers
     - 284
     - 296 (275 tree, 6 global routing, 15 routed ECO)
   * - clock skew at slow, all sinks
     - 0.257 ns
     - 0.262 ns
   * - farthest clock sink
     -
     - 334.4 um (``spare_c047_sdfrbpq_1_12``)

The own utilization, clock and hold-buffer reports and the scan shift
simulation passed, and the bad cases ``decap_removed`` and ``spare_used``
failed the utilization report for their own reasons. The 48 spare flops sit
on ``clk_dsp`` between 1.779 and 1.961 ns at slow, inside the tree's spread.

Sign-off of R24's bank, without ``--record``, passed every check but one::

   FAIL  grid         6 of 7 items passed, 245 s
        fail pins: 1536 supply pins are on no net of their kind (global_connect
        ties cells that were added late): spare_c047_buf_2_11/VDD, ...

``dont_touch`` refuses a connection, and the spare stage had set it before
``global_connect``. The stage now joins the supply pins first. LVS passed
(520 s) and so did equivalence, the gate-level bench, power and routing.

Bank again with the fixes (R24b)
--------------------------------

R24b ran the bank again from the flow of commit 1438588, with the spares'
supply pins joined, the routed ECO's hold margin at 0.11 ns and the flows at
eight threads. Detailed routing at eight threads took 23 min. The decap
stage placed 33,178 ``sg13g2_decap_8`` and 6,345 ``sg13g2_decap_4``
(1.291 nF) with 1,831 reserve slots, and the routed ECO added 25 cells, 18
of them hold buffers. Sign-off without ``--record`` passed every check but
the record, which compares with release 1.1's row::

   FAIL  record       15 of 16 items passed, 0 s
        fail cell_area_um2: 5.9591e+05, recorded as 5.8422e+05 (within 1.17e+04)

The cells grew by 11,694 um2 (2.0%), 10,886 um2 of it spares, just over
what the record allows against R23's row. A clean run with ``--record``
writes a row of its own.

.. list-table::
   :header-rows: 1

   * - figure
     - R23
     - R24b
   * - setup / hold at sign-off
     - +0.338 / +0.102 ns
     - +0.337 / +0.1136 ns
   * - hold buffers
     - 284
     - 299 (275 tree, 6 global routing, 18 routed ECO), limit 300
   * - power on the workload
     - 56.46 mW (leakage 0.008 mW)
     - 56.98 mW (leakage 0.037 mW)
   * - static IR drop
     - 0.050%
     - 0.063%
   * - DRC, the kit's extra rules included
     - clean, 1,765 s
     - clean, 1,144 s
   * - LVS
     - 418 s
     - 386 s
   * - utilization, decap
     - 56.22%, none
     - 57.07%, 1.291 nF

The grid and IR checks passed. The own utilization, clock and hold-buffer
reports and the scan shift simulation passed. The bank's hold-buffer count
stands one under its limit of 300, so a run that differs in its routing can
miss it.

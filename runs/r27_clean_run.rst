R27: the mended RTL and scan latch, laid out
============================================

R27 is ``make signoff SIGNOFF_JOBS=12`` of commit 5da3cd2 in a fresh clone,
with ``build/`` a link to an empty folder and an empty home folder, flows at
eight threads, started at 14:46 UTC. It carries the four RTL mends after
freeze (tracker gate and restart, recorder writer restart, ``fe_`` port
closed in reset, no read data in a decode ERROR), the bank chains' lockup
latch open while ``clk_dsp`` is high with the bank's ``scan_in`` timed from
the rising edge, the top's decap halo around the banks and the bounded
routing of the routed ECO. At 16:46, while the top was in detailed routing
and before its routed ECO started, the clone was brought to commit 2eebac6,
whose only flow change is in the routed ECO's routing (a round of routing the
marker nets again that does not reduce them ends the rounds); no step before
the routed ECO reads that file.

Bank
----

The bank's step took about 50 minutes. Its sign-off, beside the top's flow,
gave SIGNOFF PASS and recorded its figures into the clone's runs/signoff.csv::

   PASS  routing      6 of 6 items passed, 599 s
   PASS  drc          3 of 3 items passed, 1184 s
   figures: bench_transform_cycles=144 synth_cells=38304 die_area_um2=1.4102e+06
            core_area_um2=1.3815e+06 cell_area_um2=5.9495e+05 wire_length_um=1.1967e+06
            power_mw=57.029 period_ns=8.51 setup_slack_ns=0.40938 hold_slack_ns=0.10493
            timed_endpoints=22736 exceptions=6 excepted_endpoints=3094 max_delays_ns=8.51
   SIGNOFF PASS tsr_bank: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

``signoff run signoff/tsr_bank.toml --release -j 4 --out build/release-bank``
on the same build then passed (30 checks, record 16 of 16)::

   SIGNOFF PASS tsr_bank: 30 passed; not applicable: frozen, rebuilt, levels, faults

The bank's own reports on its final database, run in the clone with the
targets of ``make signoff``:

.. list-table::
   :header-rows: 1

   * - figure
     - R25
     - R27
   * - hold buffers (limit 300)
     - 299: tree step 275, global routing 6, routed ECO 18
     - 259 (0.724%): tree step 247, shift-hold session 1, global routing 1,
       routed ECO 10
   * - hold buffers on paths over 0.5 ns in every mode
     - 5
     - 3
   * - hold cells on each bank ``scan_in``
     - 10
     - 0
   * - setup / hold at sign-off
     - +0.337 / +0.1136 ns
     - +0.409 / +0.1049 ns
   * - decap
     - 1.291 nF
     - 1.300 nF (33,444 ``decap_8``, 6,275 ``decap_4``, 1,790 slots)
   * - utilization without fill, decap and taps
     - 57.07%
     - 57.00%
   * - clock skew at slow / farthest sink
     - 0.262 ns / 334.4 um
     - 0.252 ns / 317.9 um (a spare flop)
   * - power on the workload
     - 56.98 mW
     - 57.03 mW
   * - DRC with the kit's extra rules
     - clean, 1,014 s
     - clean, 1,184 s

The bank's hold buffers fall by 40: the tree step's functional repair had put
ten delay cells on each ``scan_in``, which the old SDCs timed from the falling
edge against the falling-edge head flops. Layout picture:
runs/r27_tsr_bank_routed.png.

Top
---

- Decap 2.157 nF at typ (56,971 ``decap_8``, 7,539 ``decap_4``, 2,400
  slots); the halo of 20 um around the banks takes about 0.13 nF (R25
  2.284 nF). The utilization report's floor is 2.15 nF.
- Spares: 68 clusters, the spare flops on ``dsp_clk`` (4,165 flops).
- Detailed routing 31 min 40 s, clean.
- Hold buffers before the routed ECO: tree step 122, shift-hold session 256
  (R25 87), global routing 58: 436, of which 223 sit on hold paths with more
  than 0.5 ns of slack in every mode (the own report on ``5_3_fillcell``).
  By cause: shift crossings of trees of unequal depth 126, shift port inputs
  104, held port outputs 96, SRAM inputs 81. The shift-hold session picked
  ``u_merge.capture_bin[14]`` as the shift port reference, 2.347 ns against a
  mean of 2.712 ns at slow (R25: 3.446 against 3.469 ns), which puts the
  shift port budgets 0.37 ns earlier (the cause is under "Routed ECO,
  second session").
  The routed ECO's trim passes remove buffers that keep 0.1 ns over the
  margin.
- The routed ECO's edit pass (59 cells) routed clean in one bounded routing
  (55 markers, then 0) and one antenna round (15, then 0). The first trim
  removed 211 of 433 timed hold buffers and routed clean.

- The shift pass resized or added 386 cells: 156 slew buffers in 182 nets
  and 76 hold buffers (R25 374: 150 and 80). Its first routing left two
  markers on three nets, which two rounds of routing those nets again and
  the last routing of 20 iterations did not remove::

     violation type: Metal Spacing
             srcs: net:net20242
             bbox = (2222.2950, 453.3250) - (2222.5000, 453.5000) on Layer Metal2
     violation type: Short
             srcs: net:_11997_ net:u_control.u_reset_control.u_reg_ahb_dsp.cleared
             bbox = (2769.2800, 389.6600) - (2769.4800, 389.8600) on Layer Metal5

  The first is a spacing within one repair net in the band, the second a
  Metal5 short between two nets just above the recorder memories' top edge
  (y = 393 um). Like the two markers of R26's trial, they do not lie in the
  band along the banks, and routing only the nets in a marker again does
  not move them; routing the nets of the cells and wires around a marker
  again is the next step to try.

- Antenna repair then found 39 nets and added 40 diodes, and the routing
  after it went from 1,281 markers to 90 and 45. Its guide-tile iteration
  (the fourth) reached 90% with 20 markers within two minutes and then ran
  on one thread, its memory rising from 5.4 to 7.0 GB, as R25's had, but
  ended after 28 min 8 s with the same two markers as the first routing::

     Completing 90% with 20 violations.
     elapsed time = 00:01:50, memory = 7012.80 (MB).
     Completing 100% with 2 violations.
     elapsed time = 00:28:08, memory = 5448.20 (MB).

  In the trial on R26's top the same iteration took four minutes, and in
  R25 it did not end in three hours, so the halo shortens that iteration
  but does not bound it. The routed ECO's routing therefore needs a bound
  that does not rest on the iteration count alone: routings that stop
  before the guide-tile iterations (``ECO_ROUTE_ITERATIONS`` of 2), with the
  nets around the markers left routed again, and a last routing in a
  session of its own under a time limit, whose database is kept only if it
  ends. The pass then went on to route the two markers' nets again.

The rest of the top's routed ECO, its final database, its sign-off and the
own reports of the top did not run in that session; the run was stopped
with the session.

Routed ECO, second session
--------------------------

The build and clone were kept. The edit and first trim passes had ended
(their stamps were written by hand with the times of their logs, once the
Makefile's ECO stamps existed), so the ECO went on from the shift pass on
the first trim's ``5_route.odb``, in the clone at each commit below.

The two stubborn markers. A copy of the build (the shift pass's repair, then
one routing to iteration 3, which gave the same two markers) showed their
wires::

   _11997_                    Metal5  (2766.720, 389.760) - (2803.580, 389.760)
   ..u_reg_ahb_dsp.cleared    Metal5  (2723.780, 389.340) - (2769.380, 389.340)
                              Metal5  (2769.380, 389.340) - (2769.380, 390.600)
   net20242                   Metal2  (2222.400, 453.180) - (2222.400, 453.600)
                              Metal2  (2221.920, 453.600) - (2222.400, 453.600)

Over ``g_mem[3]`` only Metal5 is free, and ``cleared`` changes track there
by a jog across the track of ``_11997_``; ``net20242`` jogs along Metal2
and leaves a notch beside its own via. The router's guide-tile and stubborn
iterations spent no time on either (``cpu time = 00:00:00``), so routing the
three nets again put the same wires back. On the copy, one round that routed
again the 11 nets with a wire within 1 um of the markers, with each
marker's box blocked on its layer, ended with none (167, 14, 11, 0 markers,
5 min 39 s). Rounds of the bounded routing without the guide-tile iteration
(iteration 2 as the last) went the other way on the same copy: from the
first routing's 420 markers, routing their 442 nets again gave 73, and
routing again the 398 nets near those gave 189.

- 34c3488 added that round for markers that a round does not reduce. In the
  shift pass it did not act: the router reads blockages only when it first
  loads the design in a session, and the round came after two routings in
  the same session, so both markers stayed.
- 71d7cd3 moves such a round to a session of its own (``eco_resume.tcl``).
  In the shift pass the round in the new session ended with no marker
  (167, 14, 11, 0), as on the copy. Antenna repair then found 39 nets, and
  the routing after it reached 43 markers at iteration 2; its guide-tile
  iteration was on its last tenth with 18 markers after 21 minutes, and
  the pass was stopped for the next change.
- 742ef47 stopped every routing after antenna repair at iteration 2 and
  allowed six rounds. It did not converge: 43 markers, then 53 after
  routing their 56 nets again, 42 after the blocked round in a new session
  (209 nets, 53 boxes), and the pass was stopped in the next round. 19aa9cb
  restores 71d7cd3's settings: after antenna repair only the guide-tile
  iteration clears such markers, slowly on the long nets that antenna
  repair reroutes.
- ca25ed8 gives each ECO pass a stamp, so that a stopped ECO goes on at the
  first pass without one instead of at ``5_3_fillcell.odb``.

At 19aa9cb the edit and first trim passes route as they did at 2eebac6,
since each of their routings ended with no marker, so the flow of 19aa9cb
gives R27's ECO as it ran.

The shift pass then ran again at 19aa9cb from 21:52 and ended clean at
23:00, in 68 minutes:

.. list-table::
   :header-rows: 1

   * - routing
     - markers by iteration (0, 1, 2, 3)
     - then
   * - after the repair (386 cells)
     - 5,215, 553, 420, 2
     - the two stubborn markers
   * - round 1, their 3 nets again
     - 37, 2, 2, 2
     - stubborn
   * - round 2, new session, 11 nets again, 2 boxes blocked
     - 167, 14, 11, 0
     - antenna repair: 39 nets, 40 diodes
   * - after antenna repair
     - 1,279, 88, 43, 0
     - the guide-tile iteration took 30 min 41 s, mostly on one thread

The func pass started at 23:01 (68 cells, with 23 resized, 35 slew and
capacitance buffers and 6 hold buffers among them); its first routing ended
clean (1,267, 115, 106, 0), and antenna repair found 9 nets and added 10
diodes. The routing after it left seven Metal2 markers between ``VSS`` and
``net17337`` at (2433.5, 423.2) to (2433.7, 423.7) um, which routing that
net again did not reduce; the blocked round in a new session (7 nets, 7
boxes) ended with none (75, 10, 10, 0). A second antenna round (1 net)
routed clean (34, then 0), and the pass ended at 23:57, clean. The trim
after it was running when this record was written.

Why the shift reference moved. The shift-hold session times the trees with
``scan_clk`` at their root multiplexers, but before the routed ECO's edit
pass gives ``scan_clk`` its drivers. On R27's ``4_1_cts.odb`` (the session's
SDC and placement parasitics) the multiplexers of ``clk_rp`` and ``clk_fe``
hang on an ``sg13g2_buf_1`` that drives 0.33 pF::

   input1837/X   (sg13g2_buf_1)   0.16   0.17 ^
   place20182/X  (sg13g2_buf_1)   1.30   1.47 ^   slew 2.07 ns
   u_clock_mux_rp.u_cell/X        1.25   2.72 ^

so the session's registers fall in two groups at slow: 4,249 between 2.2
and 2.3 ns (``clk_dsp`` and ``hclk``) and 1,267 between 4.0 and 4.3 ns
(``u_replay``, ``u_recorder_write`` and part of ``u_control``). No register
lies near the mean (2.712 ns), and the one nearest at both corners is 0.37
ns early at slow. The session therefore repairs shift crossings between
trees that are 1.8 ns apart, and ports against that reference: 256 buffers.
The edit pass swaps that buffer for ``sg13g2_buf_8`` and gives each
multiplexer a driver, so the first trim removed most of them again (211).
Giving ``scan_clk`` its drivers before the shift-hold session is left for
the next layout.

Routed ECO, third session, and the final top
--------------------------------------------

The build was kept; the clone was laid anew at 6590a7e, with its files
dated before the build's stages, so that make took the routed database and
the stamps of the edit, first trim, shift and func passes as current. Between
5da3cd2 and 6590a7e only the routed ECO's scripts, its variables in the two
config.mk files, the Makefile's ECO chain and documents changed. ``make top`` then went on at the trim after
the func pass, at eight threads:

.. list-table::
   :header-rows: 1

   * - pass
     - time (UTC)
     - cells
     - routing, markers by iteration (0, 1, 2, 3)
   * - trim after shift and func
     - 01:00 to 01:15
     - 19 of 304 hold buffers removed
     - 47, 7, 7, 0
   * - capacitance and slew
     - 01:15 to 01:36
     - 2 resized, 8 buffers on 45 nets
     - 72, 11, 12, 0; antenna repair 1 net, 1 diode; 8, 0
   * - last trim
     - 01:36 to 01:48
     - 0 of 285 removed
     - 7, 7, 7, 0
   * - finish, corner parasitics
     - 01:48 to 01:58
     -
     -

The top's final database holds 285 hold buffers (4,653.9 um2, 0.662% of
its 703,379.4 um2 of standard cells; limit 450): 518 inserted (tree step
122, shift-hold session 256, global routing 58, the routed ECO's shift pass
76 and func pass 6), of which the three trims removed 233. None sits on a
hold path with more than 0.5 ns of slack in every mode. By cause (the own
hold-buffer report):

.. list-table::
   :header-rows: 1

   * - cause
     - mode
     - buffers
     - area (um2)
   * - SRAM inputs
     - both
     - 81
     - 1,322.7
   * - scan shift paths
     - func / shift / both
     - 5 / 13 / 33
     - 832.8
   * - port outputs held 0.3 ns
     - func / shift
     - 66 / 45
     - 1,812.6
   * - crossings of trees of unequal depth
     - shift
     - 41
     - 669.5
   * - register to register
     - both
     - 1
     - 16.3

Decap 2.157 nF and the 1,156 spares in 68 clusters were all kept (the
utilization report passes). Layout picture: runs/r27_tsr_top_routed.png.

Own checks on the final databases, run in the clone beside the top's
sign-off with the targets of ``make signoff``: the reset simulations, the
three scan simulations, the bank's clock report, both hold-buffer reports,
the clock-pair report, the utilization report and flat timing passed
(flat timing in func at slow: setup +0.077 ns and hold +0.333 ns register
to register; hold +0.105 ns at fast; the lockup latches into the bank
chains within their 10 ns). Two failed:

- The top's clock report, in both modes::

     u_clock_mux_rp  clk_rp  slow  all              676  2.379  2.857  3.122  0.743
     u_clock_mux_rp  clk_rp  slow  SRAM clock pins    4  2.379  2.636  3.065  0.686
     FAIL: skew of u_clock_mux_rp at slow is 0.743 ns, over 0.6 ns (latest u_replay.read_words[0]$_DFF_PN0_/CLK)
     FAIL: insertion of u_clock_mux_rp at slow is 3.122 ns, over 3.0 ns (u_replay.read_words[0]$_DFF_PN0_/CLK)

  ``clk_fe`` passed at 0.589 ns. The same report on the routed database
  before the ECO (``5_3_fillcell``, extracted) gives ``clk_rp`` 0.733 ns and
  3.152 ns and ``clk_fe`` 0.610 ns, and on the tree step's database with
  placement estimates ``clk_rp`` 0.648 ns and ``clk_fe`` 0.747 ns, so the
  misses come from the tree step and the ECO did not cause them. Traced on
  the final database at slow: ``g_mem[0]``'s read clock hangs on
  ``clkpin_1``, fed from the root net ``clknet_0_rp_clk`` over 1.5 mm, and
  comes first; the six ``read_words`` flops of ``clkbuf_leaf_85_rp_clk``
  and four of ``clkbuf_leaf_0_rp_clk`` sit behind the two repeaters of a
  far leaf each (``clkfar_0_0``, ``clkfar_0_1``; ``clkfar_1_0``,
  ``clkfar_1_1``) at 3.08 to 3.12 ns, with ``g_mem[1]``'s read clock behind
  the second chain at 3.065 ns; and the tree's other flops reach 2.991 ns,
  behind six pads (``clkpad_0`` to ``clkpad_5``) and four levels of
  buffers.
- The bad cases of the own reports stopped in
  ``tests/cases/reports/excess_hold.tcl`` with ODB-0373: the bank's
  ``4_cts`` database holds spare flops since release 1.2, and the case put
  delay cells in front of their dont_touch tied pins. With the case taking
  only flops and nets that are not dont_touch (commit 5d3a9ea), ``make
  reports-bad`` passed on R27's build: every report failed on its bad case.

The top's sign-off, ``make signoff-top SIGNOFF_JOBS=12`` with ``--record``
from 01:59, gave::

   FAIL  crossings    17 of 18 items passed, 104 s
           fail synchroniser/u_control.u_sample_fifo.wr_gray: u_control.u_sample_fifo.wr_bin:
                matches no crossing that an earlier entry has not taken
   PASS  lvs          11 of 11 items passed, 1293 s
   PASS  drc          3 of 3 items passed, 4220 s
   figures: bench_transform_cycles=144 synth_cells=39676 die_area_um2=8.6979e+06
            core_area_um2=8.613e+06 cell_area_um2=7.188e+05 wire_length_um=3.2189e+06
            power_mw=278.01 period_ns=8.51 setup_slack_ns=0 hold_slack_ns=0.10295
            timed_endpoints=38208 exceptions=35 excepted_endpoints=11612 max_delays_ns=63.51
   SIGNOFF FAIL tsr_top (not signed off): 29 passed; failed: crossings; not applicable: frozen, rebuilt, faults, record

Every other check passed; DRC with the kit's extra rules took 4,220 s
(R23 13,173 s). The sample FIFO's Gray and binary pointers agree in their
top bit, and synthesis keeps one flop for both: R23's netlist kept
``wr_bin[3]`` and ``rd_bin[3]``, R27's keeps ``wr_gray[3]`` and
``rd_bin[3]``, so the entry's name ``wr_bin`` matched no crossing. The
entry now names each pointer by prefix (``wr_*``, ``rd_*``), with ``to``
holding it to the synchronizers' first stages (commit e5d1d3f); ``signoff
run --only crossings`` with its own ``--out`` passed on R27's final netlist
with it (18 of 18 items). The recorded setup slack of 0 is the borrow at
the lockup latches' D pins (``scan_in[0]`` to ``scan_lockup_0/D`` in every
mode and corner), which the README lists as open.

The bank's sign-off was run again in the new clone (``make signoff-bank
SIGNOFF_JOBS=6``, 01:03 to 01:45), since the old clone's runs/signoff.csv
was gone with it: SIGNOFF PASS with the figures above to the last digit.

The top's sign-off then ran again on the same build in the clone brought to
5d3a9ea (``make signoff-top SIGNOFF_JOBS=8``, 03:10 to 04:21)::

   PASS  crossings    18 of 18 items passed, 142 s
   PASS  lvs          11 of 11 items passed, 1226 s
   PASS  drc          3 of 3 items passed, 4237 s
   figures: (as above)
   SIGNOFF PASS tsr_top: 30 passed; not applicable: frozen, rebuilt, faults, record

Its figures are those of the first run to the last digit, and they are in
runs/signoff.csv with the bank's. Without the lockup latches, the least
setup slack in func at slow is +0.074 ns, on ``g_mem[1]``'s read data into
``u_replay.read_words[45]``: that memory's read clock is the late one
behind the far repeaters (3.065 ns). ``signoff run signoff/tsr_top.toml --release -j 6`` with its own ``--out``
then passed on the same build (04:26 to 04:52)::

   PASS  lvs          11 of 11 items passed, 1516 s
   PASS  drc          3 of 3 items passed, 1639 s
   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF PASS tsr_top: 31 passed; not applicable: frozen, rebuilt, faults

So R27's top passes sign-off and the release run but misses the
specification's clock limits on ``clk_rp``, which the own clock report
holds it to. ``make handoff`` was not run on it.

Clock spread in the routed ECO (R27e)
-------------------------------------

The tree step judges the trees on placement estimates, which put
``clk_rp`` at 0.648 ns of skew; routing added the rest. The routed ECO's
edit pass now corrects a tree whose sinks, flops and memory pins, spread
over more than 0.55 ns or reach past 2.95 ns at slow (commit e5d1d3f,
``eco_fix.tcl``, "CLOCK SPREAD"): a late far leaf loses its buffer where
its repeater can drive the leaf's sinks within the fanout limit and 400 um,
and otherwise the first repeater of its chain climbs a level; a late memory
pin's own driver behind a repeater goes where the pin lies within 400 um of
it; a tree whose latest flop still comes after 2.95 ns loses the pad next
to its root buffer; and a memory pin more than 0.5 ns before the tree's
latest flop gets a delay cell in front of its driver, chosen to bring it to
0.45 ns before that flop. On R27's final database with its slow and fast
SPEF (a scratch session; the edited nets keep or lack their parasitics as
the edit leaves them) the section printed::

   Clock spread of fe_clk: 2.149 to 2.738 ns, mean flop 2.376 ns
   Far leaf clkbuf_leaf_56_fe_clk at 2.665 ns, 0.289 ns after the mean: clkfar_2_1 drives clknet_leaf_56_fe_clk
   Far leaf clkbuf_leaf_47_fe_clk at 2.622 ns, 0.246 ns after the mean: clkfar_3_1 drives clknet_leaf_47_fe_clk
   Memory clock ...g_mem\[2\]...A_CLK at 2.149 ns, latest flop 2.738 ns: clkdly_0 (sg13g2_dlygate4sd1_1) in front of clkpin_6, 2.329 ns
   Memory clock ...g_mem\[3\]...A_CLK at 2.181 ns, latest flop 2.738 ns: clkdly_1 (sg13g2_dlygate4sd1_1) in front of clkpin_8, 2.327 ns
   Clock spread of rp_clk: 2.379 to 3.122 ns, mean flop 2.859 ns
   Far leaf clkbuf_leaf_85_rp_clk at 3.120 ns, 0.261 ns after the mean: clkfar_0_1 would drive 7 loads up to 568 um away,
      so clkfar_0_0 climbs from clknet_3_0_0_rp_clk to clknet_1_0_0_rp_clk
   Far leaf clkbuf_leaf_0_rp_clk at 3.073 ns, 0.215 ns after the mean: clkfar_1_1 would drive 6 loads up to 557 um away,
      so clkfar_1_0 climbs from clknet_3_0_0_rp_clk to clknet_1_0_0_rp_clk
   Memory clock ...g_mem\[1\]...B_CLK at 3.065 ns kept on clkpin_5: clkfar_1_1 would drive 2 loads up to 533 um away
   Clock pad clkpad_0_rp_clk removed: latest flop 2.991 ns at slow, 0.146 ns earlier
   Memory clock ...g_mem\[0\]...B_CLK at 2.233 ns, latest flop 2.845 ns: clkdly_2 (sg13g2_dlygate4sd1_1) in front of clkpin_1, 2.460 ns
   Clock spread edits: 8 (3 delay cells)

after which the same session timed ``read_words[0]`` at 2.799 ns, and
``g_mem[0]`` and ``g_mem[1]``'s read clocks at 2.460 and 2.740 ns. The
edits move clock arrivals, and so hold and setup on every path they touch,
so they belong before the hold repairs: R27e is the routed ECO run again
from its edit pass at e5d1d3f, on a copy of R27's build whose ECO stamps
were removed (clone and build of their own), from 02:23. Its edit pass made
the same edits on the routed database before the ECO (``rp_clk`` 2.399 to
3.132 ns there) and ended at 02:57 (62 cells, clean after one antenna
round); its first trim removed 213 of 433 timed hold buffers and ended at
03:45, clean after an antenna round of 6 nets.

The shift pass resized or added 454 cells (R27 386): 157 resized, 156 slew
buffers on 182 nets and 141 hold buffers (R27 76), the difference being the
shift crossings out of ``clk_rp``, which is 0.146 ns earlier without its
pad. Its first routing went 4,009, 609, 496, 5 markers; four rounds, two of
them blocked in new sessions, left four Metal2 markers on ``net14600`` at
the ``B`` pin of ``_44528_`` (2,033.1 to 2,033.2, 451.75 to 452.0 um), and
the pass went on to antenna repair (37 nets, 42 diodes). The routing after
it went 1,179, 90, 65 markers and was in its guide-tile iteration at 06:10,
when R27e was stopped with the working session. Its build keeps the stamps of the
edit and first trim passes, so ``make top`` there goes on at the shift
pass.

R19: clean run of release 1.1
=============================

R19 is ``make signoff SIGNOFF_JOBS=12`` of commit a13714c in a fresh clone,
with ``build/`` a link to an empty folder and an empty home folder, on the
same machine as R16 to R18 (15 cores, 47 GB). The flows ran at four threads.
It started at 02:10 UTC.

The bank's steps ran 1.5 to 1.8 times slower than in R16 and R17 on this
machine (global placement 136 s against 75 s on the same input, detailed
routing 1,396 s against 951 s); the top's detailed routing took 1,695 s,
as in R16 (1,717 s).

Bank
----

The bank's step took 49 minutes (02:10 to 02:59). Every stage up to the
resized placement wrote the same database as R16 and R17, byte for byte
(the flow prints each database's checksum). At detailed placement the
mirroring pass turned 13,211 cells, one fewer than in R16 and R17 (13,212),
from the same database and script, in a clone at another path; from there
on the bank differs from R15, R16 and R17. Its sign-off figures equal those
that the release check of de1d40c gave on another machine (setup +0.338,
hold +0.102 ns). So figures can move between two clones on one machine as
well, and the move between machines that the README describes may be this
same one-cell difference; R19 does not show which.

The tree step inserted 273 hold buffers, global routing 2 and the routed
ECO 9: 284, as in R15. The shift-hold session took
``u_fft.g_stage[4].g_rotator.u_rotator.operand_sum[13]`` as its port
reference (1.954 ns against a mean of 1.955 ns at slow, 0.965 against 0.965
at fast), and added no buffer.

The bank's sign-off (``make signoff``, beside the top's flow, 28 minutes)
gave SIGNOFF PASS and recorded its figures into runs/signoff.csv::

   PASS  lock         3 of 3 items passed, 1 s
   PASS  electrical   19 of 19 items passed, 78 s
   PASS  slack        39 of 39 items passed, 80 s
   PASS  routing      6 of 6 items passed, 247 s
   PASS  power        3 of 3 items passed, 268 s
   PASS  mutants      2 of 2 items passed, 319 s
   PASS  ir           2 of 2 items passed, 322 s
   PASS  lvs          10 of 10 items passed, 484 s
   PASS  drc          3 of 3 items passed, 1691 s
   N/A   record       14 figures were written to runs/signoff.csv, not compared
   figures: ... cell_area_um2=5.8422e+05 wire_length_um=1.1886e+06 power_mw=56.457
            period_ns=8.51 setup_slack_ns=0.33791 hold_slack_ns=0.10199
            timed_endpoints=22736 exceptions=6 excepted_endpoints=3094
   SIGNOFF PASS tsr_bank: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

``signoff run signoff/tsr_bank.toml --release -j 8`` on the same build, with
its own ``--out``, then gave SIGNOFF PASS with 30 checks, the record among
them (16 of 16 figures within the bar of the rows just recorded). Its DRC,
which leaves out the kit's extra rules at a release of over 10,000 cells,
took 520 s.

Top flow
--------

The top's flow took 2 h 15 min (03:00 to 05:15).

The tree step gave four macro clock pins drivers of their own: ``u_bank1``'s
``clk_dsp`` (1,025 um from the nearest leaf with room), the write and read
clocks of ``g_mem[0]`` (991 and 937 um) and the write clock of ``g_mem[2]``
(496 um). Two ``clk_fe`` leaves 1.2 mm from their branch buffer got three
repeaters each, and one register 866 um from that buffer a copy of it. Seven
SRAM clock pins climbed the tree until they led its mean flop by 0.1 ns, for
example::

   Memory clock u_recorder_mem.g_mem\[1\]...A_CLK at 2.273 ns, tree mean 2.188 ns: clkpin_4_fe_clk from clknet_4_14__leaf_fe_clk
   Memory clock u_recorder_mem.g_mem\[1\]...A_CLK at 2.263 ns, tree mean 2.188 ns: clkpin_4 up from clknet_4_14__leaf_fe_clk to clknet_3_7_0_fe_clk
   Memory clock u_recorder_mem.g_mem\[1\]...A_CLK at 2.111 ns, tree mean 2.188 ns: clkpin_4 up from clknet_3_7_0_fe_clk to clknet_1_1_0_fe_clk
   Memory clock u_recorder_mem.g_mem\[1\]...A_CLK at 1.931 ns on clkpin_4_fe_clk

The write clock of ``g_mem[3]`` did not: its leaf was one of the far
leaves, its driver of its own took its feed from the last repeater
(``clkfar_1_2_out``), and the climb, which only passed ``clkbuf_`` cells,
stopped there without a message, 0.344 ns after the tree's mean
(2.532 against 2.188 ns).

The shift-hold session took
``u_control.u_reset_control.u_reset_sync_quiet_dsp.stage1`` as its port
reference (2.974 ns against a mean of 2.966 ns at slow, 1.185 against 1.235
at fast) and added 63 buffers (R16 and R18c 44 to 45, on
``u_merge.capture_last[0]``): the register closest to the mean at slow is
a different one in this placement, and the count follows from its fast
arrival, 0.05 ns before the mean, which the output budgets of shift then
count from.

Hold buffers: the tree step 132, the shift session 63, global routing 58;
the routed ECO's trim pass removed 36 of 253, its shift and func passes
added 82 and 2, and the second trim removed 13 of 301, leaving 288.

The routed edit pass gave the four scan clock multiplexers their own
drivers and made two clock pin moves, both against the aim of this
release:

- ``Bank clock u_bank1/clk_dsp at 2.806 ns, earliest flop 2.318 ns: moved
  ahead of clkpin_0``: the bank pin was 0.49 ns after the earliest flop, and
  the pass moved it onto its driver's feed, whose wire runs 1,056 um.
- ``Memory clock ...g_mem[3]...A_CLK at 2.666 ns, tree mean 2.321 ns, 18 um
  from clkpin_7: memclk_0 from its input`` (``Memory clock pins moved: 1``):
  a second driver on the same feed, which gained nothing (2.670 ns in the
  clock report).

Own checks
----------

Run by ``make signoff`` beside the top's sign-off. All passed but one:

- reset simulation and its bad case, scan shift of both levels and its bad
  case, utilization and floorplan of both levels, the bank's clock report,
  the hold reports of both levels, flat timing in both modes at all three
  corners and every report on its bad case passed;
- the top's clock pair report passed with the same endpoints as R16: every
  pair of different clocks is bounded by a max_delay, and no path joins
  ``clk_dsp`` and ``clk_rp``;
- the top's clock report failed in both modes::

     FAIL: skew of u_clock_mux_fe at slow is 0.686 ns, over 0.6 ns (latest u_control.u_reset_control.u_live_fe.stage1$_DFF_PN0_/CLK)
     FAIL: leaf wire of u_clock_mux_dsp is 1055.7 um, over 400 um (u_bank1/clk_dsp from clkbuf_7_41__f_dsp_clk_bulk_out)

  The first is ``g_mem[1]``'s write clock at 2.033 ns, which climbed two
  levels to 1.931 ns on the estimates, against the latest ``clk_fe`` flop at
  2.719 ns; the ``clk_fe`` flops alone spread 0.513 ns and the SRAM pins
  0.637 ns (``g_mem[3]`` at 2.670 ns). The second is the routed guard's
  move of ``u_bank1``'s pin above. Sign-off's own clocks check, which
  judges other figures, passed.

The hold report counted 288 buffers (4,702.9 um2, 0.67%): SRAM inputs 66,
scan shift paths 35, port outputs held 0.3 ns 120, shift crossings 64,
register to register 3. Two keep more than 0.5 ns in every mode,
``hold21049`` and ``hold21039``, shift crossings from the sample FIFO into
``u_control.u_broadcast.block_data[7]`` and ``[24]`` (0.523 and 0.506 ns in
shift), the same kind as R18d's two.

Layout pictures of R19, written by ``make pictures`` from its final
databases: runs/r19_tsr_top_routed.png and runs/r19_tsr_bank_routed.png.

Top sign-off
------------

The top's sign-off started at 05:15, once the top's flow had ended. By the
landing every check but DRC had passed::

   PASS  electrical   19 of 19 items passed, 156 s
   PASS  slack        42 of 42 items passed, 159 s
   PASS  crossings    18 of 18 items passed, 161 s
   PASS  clocks       19 of 19 items passed, 329 s
   PASS  sdc          24 of 24 items passed, 338 s
   PASS  power        6 of 6 items passed, 341 s
   PASS  ir           2 of 2 items passed, 665 s
   PASS  routing      5 of 5 items passed, 887 s
   PASS  mutants      2 of 2 items passed, 961 s
   PASS  rtl          6 of 6 items passed, 1177 s
   PASS  lvs          11 of 11 items passed, 1455 s

and 16 more (lock, design, size, bench, structure, placement, equiv,
antenna, parasitics, grid, corners, coverage, macros, gatesim, exceptions,
constrained). Its DRC, with the kit's extra rules, was still running after
2 h 45 min and was ended by the landing, so R19 gives the top no sign-off
verdict and recorded no top figures; the run gives those only at its end. The least slacks in its
timing reports (build/signoff/tsr_top/timing in the clone), in ns:

.. list-table::
   :header-rows: 1

   * - mode
     - setup, slow
     - hold, slow
     - hold, typ
     - hold, fast
   * - func
     - +0.3956
     - +0.3033
     - +0.1741
     - +0.0915
   * - shift
     - +2.6846
     - +0.2634
     - +0.1647
     - +0.0914

Hold is positive at every corner, but under the +0.1 ns that the release
keeps at sign-off. The least paths at fast are ``scan_in[6]`` into the
lockup latch ``scan_lockup_6`` (func) and the shift crossings from the
sample FIFO into ``u_control.u_broadcast.block_data[18]``, ``[1]`` and
``[8]``, which the routed ECO had repaired to 0.1 ns on its own
extraction: sign-off reads them 8.6 ps lower. The ECO now repairs hold to
0.12 ns (``ECO_HOLD_MARGIN``).

Why R19 is not the release
--------------------------

- the own clock report fails (``clk_fe`` skew 0.686 ns, ``u_bank1``'s clock
  pin 1,056 um from its driver);
- the routed guard moved a memory and a bank clock pin (target: none);
- hold at sign-off is +0.0914 ns (target: at least +0.1);
- two hold buffers keep more than 0.5 ns in every mode (target: none).

The flow after R19 changes each of these at its cause: the tree step's
climb passes a far leaf's repeaters, takes back a step that brings a pin
more than 0.5 ns before the tree's latest flop, and also climbs bank clock
pins; the routed guard has a pin's own driver climb instead of moving the
pin onto its feed; the routed ECO repairs hold to 0.12 ns; and a last trim
pass runs after the capacitance and slew pass. Two trials follow.

R21t: a last trim on R19's final database
-----------------------------------------

The trim pass of eco_trim.tcl ran once more on R19's routed database, in a
copy of R19's build, followed by the finish step and the own hold report.
R19's second trim had removed ``hold21048`` and ``hold21038`` and charged
their delays to their shift endpoints, ``block_data[7]`` and ``[24]``;
``hold21049`` and ``hold21039`` sit on other paths into the same endpoints
(0.543 and 0.549 ns at fast in that trim's shift session), so with the
charge they no longer fitted the 0.2 ns margin. On a fresh extraction the
pass removed both (``Hold buffers removed: 2 of 288 timed``), and the hold
report then counted 286 buffers (4,670.3 um2, 0.67%), none on a path over
0.5 ns in every mode. Sign-off ``--only`` placement, parasitics,
electrical, slack, antenna, clocks and routing, with its own ``--out``,
passed all 7 with R19's slacks (setup +0.3956 ns, hold +0.0914 ns; the
removed cells' paths are not the least ones). The routed ECO now ends with
this trim.

The same session carried a pass that would give a remaining surplus delay
cell the fastest cell that keeps the margin. It found no cell to change once
the two were removed, and is not kept. Its first try named a variable as
eco_hold.tcl does and unlocked every cell for the reroute (41,979 cells
taken as changed, 11,766 routing violations in the first iteration); that
run was stopped and the second run is the one reported here.

R20t: the new tree step and routed guard on R19's placement
-----------------------------------------------------------

The tree step, routing and routed ECO ran from R19's placement (a copy of
R19's build) with the tree step and routed guard of commit e3e7d0b, whose
climb still passed a far leaf's repeaters; the routed ECO's hold margin was
still 0.1 ns. At the tree step:

- the floor held three write clocks back a level, for example
  ``Clock pin ...g_mem[1]...A_CLK: 1.898 ns one level up, under the floor of
  1.962 ns, back on clknet_3_7_0_fe_clk at 2.139 ns``;
- ``g_mem[3]``'s write clock climbed two repeaters of its far leaf, from
  2.529 to 2.347 ns, and stopped where the net above was full;
- no bank pin was over 0.15 ns after the mean.

The tree step inserted 145 hold buffers, the shift session 64 (the same
reference as R19) and global routing 68. The routed guard moved no memory
and no bank clock pin (``Memory clock pins moved: 0``, ``Bank clock pins
moved: 0``); the first trim removed 26 of 277 buffers.

The own clock report, run on the database after the routed shift pass,
found every clock sink within 400 um of its driver (the farthest 389 um, on
``hclk``), and the bank pins within 0.27 ns of each other, but ``clk_fe``
failed again::

   FAIL: skew of u_clock_mux_fe at slow is 0.645 ns, over 0.6 ns (latest u_control.u_registers_fe.record_enable$_DFFE_PN1P_/CLK)

This time the SRAM pins lay inside the flops' spread (2.268 to 2.630 ns);
the flops themselves spread from 2.212 to 2.857 ns. ``record_enable`` hangs
on the far leaf ``clkbuf_leaf_52_fe_clk`` behind the repeaters
``clkfar_1_0`` to ``clkfar_1_2``, and ``g_mem[3]``'s driver had taken its
feed from ``clkfar_1_0_out``, so that repeater drove the pin's wire as well
and the whole chain slowed (R19's latest ``clk_fe`` flop: 2.719 ns). The
climb no longer passes a far leaf's repeaters. The run was stopped in its
func pass, since the tree it carried is not the flow's any more.

R22t: the tree step of this flow on R19's placement
---------------------------------------------------

The flow of commit 74b03fb started from R19's placement (a copy of R19's
build) and ran its tree step and shift-hold session before the landing;
its routing and routed ECO were still to run, and were ended by it. In the
tree step the floor held the write clocks of ``g_mem[0]``, ``g_mem[1]``
and ``g_mem[2]`` a level back, as in R20t, and ``g_mem[3]``'s write clock
stayed on its far leaf's last repeater and said so::

   Clock pin u_recorder_mem.g_mem\[3\]...A_CLK left at 2.517 ns, tree mean 2.188 ns: clkfar_1_2_out is driven by clkfar_1_2, a far leaf's repeater

No bank clock pin was over 0.15 ns after the mean on the estimates, so
``u_bank1``'s pin kept the driver of its own that R19 gave it. The tree
step inserted 152 hold buffers and the shift session 63, with R19's
reference. Whether the routed ``clk_fe`` skew stays under 0.6 ns with this
tree, whether the routed guard moves no pin, and what sign-off reads of
hold with the ECO's 0.12 ns margin are not known from this trial.

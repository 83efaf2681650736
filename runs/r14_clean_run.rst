R14: clean run of the corrected routed ECO
==========================================

R14 is ``make signoff`` in a fresh clone of commit 7363b40, beside the main
checkout so that sign-off's lock check has the locked limits to compare, with
an empty ``build/`` and an empty home folder, at four threads. The flow is
that of 0ed8ce8: the routed ECO with its own buffer for a late memory clock
pin, the edit pass ahead of the repairs, setup repaired to 0.05 ns and a last
pass for capacitance and slew.

.. list-table::
   :header-rows: 1

   * - step
     - time
     - result
   * - bank, RTL to views
     - 36 min
     - passed
   * - bank sign-off, beside the top's flow
     - 57 min (DRC 3,023 s)
     - SIGNOFF PASS, recorded
   * - top, RTL to GDS with the ECO
     - 2 h 25 min (ECO 1 h 04 min)
     - passed
   * - own checks, beside the top's sign-off
     - 26 min
     - all passed
   * - top sign-off
     - see below
     - failed: slew at two memory clock pins

Bank
----

::

   PASS  lock         2 of 2 items passed, 0 s
   PASS  electrical   19 of 19 items passed, 93 s
   PASS  slack        39 of 39 items passed, 94 s
   PASS  drc          3 of 3 items passed, 3023 s
   figures: ... cell_area_um2=5.8421e+05 power_mw=56.457 period_ns=8.51
            setup_slack_ns=0.33474 hold_slack_ns=0.10177
   SIGNOFF PASS tsr_bank: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

``signoff run signoff/tsr_bank.toml --release`` on the same build gave
SIGNOFF PASS with 30 checks, the record among them (16 figures within the
bar of runs/signoff.csv). At a release of over 10,000 cells the DRC leaves
out the kit's extra rules and took 887 s. The release also counts coverage
and mutants by the design's own testbench alone: lines 100.0%, branches
99.6%, mutants 96.7% overall and 80.0% in control logic.

Top
---

Every check that the ECO aimed at passed, setup among them, and sign-off
failed on slew at the write clock pins of the two eastern recorder memories:

::

   FAIL  electrical   13 of 19 items passed, 143 s
     fail slew/func/slow_1p08V_125C: 1 pins over; worst
       u_recorder_mem.g_mem[3].u_sram.g_1024.u_macro/A_CLK 0.6259 ns (at most 0.5952)
     fail slew/func/typ_1p20V_25C: ... A_CLK 0.5217 ns (at most 0.476)
     fail slew/func/fast_1p32V_m40C: 2 pins over; worst ... g_mem[3] ... A_CLK 0.4406 ns
       (at most 0.38), ... g_mem[2] ... A_CLK 0.3943 ns (at most 0.38)
   FAIL  slack        42 of 43 items passed, 145 s
     fail pending/setup/func/slow_1p08V_125C: nothing fails under the pending
       row tsr_top:slack:setup/func/slow_1p08V_125C: remove the row

The slack item is the pending row of R13's setup miss, which R14 no longer
has. The shift items repeat the func ones.

The tree step hangs every memory clock pin on the nearest leaf of its own
tree (the log lines are the tree step's):

::

   Macro clock u_recorder_mem.g_mem\[0\]...A_CLK on clknet_leaf_44_fe_clk, 574.3 um from its buffer
   Macro clock u_recorder_mem.g_mem\[1\]...A_CLK on clknet_leaf_44_fe_clk, 596.9 um from its buffer
   Macro clock u_recorder_mem.g_mem\[2\]...A_CLK on clknet_leaf_44_fe_clk, 1302.4 um from its buffer
   Macro clock u_recorder_mem.g_mem\[3\]...A_CLK on clknet_leaf_44_fe_clk, 2007.9 um from its buffer

R14's placement differs from R13's (the western trunk of ``clk_dsp`` spans
1,654 um against 1,636), and its ``clk_fe`` flops all sit in the west, so
the four write clock pins, spread over 2.1 mm of the south edge, came onto
one leaf. In R13 the nearest ``clk_fe`` leaves were 91 to 304 um away. The
routed edit pass then split that leaf, which had ten loads against the
fanout limit of 8, and its copy took the eastern half, the three far memory
pins among them, on a net named ``clksplit_0_out``. The memory clock edit
that follows finds a memory's tree by the ``_fe_clk`` ending of its net's
name, so it passed over those three pins, and ``g_mem[3]`` was left at the
end of 1,775 um of wire.

Own checks on R14, all passed: reset simulation and its bad case, scan shift
on both levels (24 chains at the top) and its bad case, the clock report in
both modes (``clk_dsp`` skew 0.404 ns, ``clk_fe`` 0.286, ``clk_rp`` 0.455,
``hclk`` 0.105 at slow), the hold-buffer report, utilization, flat timing in
both modes at all three corners, and every report on its bad case.

R14b: far memory clock pins on buffers of their own
---------------------------------------------------

The routed edit pass (flow/scripts/eco_fix.tcl) was changed in three ways:

- the split copy's net is named after the tree, as ``clksplit_0_fe_clk``, so
  that the memory clock edit sees the pins on it;
- a memory clock pin more than 400 um from its leaf buffer gets a buffer of
  its own at the pin, whatever its arrival, as a pin more than 0.1 ns after
  its tree's mean already did;
- where the leaf's input net was at the fanout limit, that buffer hung on
  the leaf's own net.

R14b is the whole routed ECO run again with these edits on R14's routed
database (``5_3_fillcell.odb``), then the finish step and sign-off
``--only`` the checks that the ECO can move, DRC aside. The edit pass gave
five pins a buffer from their leaf's input net and put ``g_mem[3]``'s write
clock behind a sixth on the leaf's own net, since ``clknet_4_6__leaf_fe_clk``
was full. Sign-off's slew and setup items then passed, and only the two
pending rows of R13 failed, since nothing fails under them any more:

::

   FAIL  electrical   19 of 20 items passed, 85 s
     fail pending/slew/*/fast_1p32V_m40C: nothing fails under the pending row
       tsr_top:electrical:slew/*/fast_1p32V_m40C: remove the row
   FAIL  slack        42 of 43 items passed, 86 s
     fail pending/setup/func/slow_1p08V_125C: nothing fails under the pending row ...

The own clock report failed on the write clock that had been moved:

::

   FAIL: skew of u_clock_mux_fe at slow is 0.990 ns, over 0.6 ns
     (latest u_recorder_mem.g_mem[3].u_sram.g_1024.u_macro/A_CLK)
   FAIL: insertion of u_clock_mux_fe at slow is 3.208 ns, over 3.0 ns
   FAIL: spread of scan_clk over the top trees at slow is 1.328 ns, over 1.30 ns

Behind 1.8 mm of wire the buffer's input switches slowly, and with the
buffer's own delay on top the pin came 0.7 ns after R14's 2.487 ns. Flat
timing, the hold-buffer report (602 buffers, 1.39%) and scan shift passed
on R14b.

R14c: the far pin on the nearest memory clock buffer
----------------------------------------------------

Where the leaf's input net is full, a far memory clock pin now joins the
output net of the nearest memory clock buffer of its tree, if that one is
nearer than its leaf; otherwise it is left and the log says so. The edit
pass of R14c, on R14's routed database again:

::

   Memory clock u_recorder_mem.g_mem\[2\]...A_CLK at 2.201 ns, tree mean 2.281 ns,
     1302 um from clksplit_0: memclk_4 from its input
   Memory clock u_recorder_mem.g_mem\[3\]...A_CLK joins memclk_4_fe_clk, 705 um away

Sign-off ``--only`` the checks that the ECO can move, DRC aside, passed all of them but for the pending row of R14's slew miss, under which nothing fails now (setup +0.059 ns and hold +0.106 ns from its timing reports, cell area 707,060 um2):

::

   FAIL  electrical   19 of 20 items passed, 124 s
     fail pending/slew/*/*: nothing fails under the pending row tsr_top:electrical:slew/*/*: remove the row
   PASS  slack        42 of 42 items passed, 130 s
   PASS  clocks       19 of 19 items passed, 314 s
   PASS  ir           2 of 2 items passed, 899 s
   PASS  lvs          11 of 11 items passed, 1251 s
   figures: ... cell_area_um2=7.0706e+05 power_mw=274.39 setup_slack_ns=0.058833 hold_slack_ns=0.10554
   SIGNOFF FAIL tsr_top (not signed off): 22 passed; failed: electrical; not run: lock, bench,
     coverage, mutants, rtl, frozen, drc, rebuilt, goals, faults, record

The own clock report passes in both modes (skew at slow: ``clk_dsp`` 0.416 ns,
``clk_fe`` 0.319, ``clk_rp`` 0.449, ``hclk`` 0.106; latest sink 2.955 ns;
``scan_clk`` spread 0.376 ns at fast and 0.917 at slow; bank flops 4.35 to
4.67 ns from the port), as do the hold-buffer report (606 buffers, 1.40%),
flat timing in both modes at all three corners, and scan shift through all 24 chains. DRC was not
run on R14c.

The cause itself, a tree with no leaf near a memory, lies in the tree step
(flow/scripts/cts_finish.tcl hangs each memory clock pin on the nearest
leaf of its tree, however far). It is mended in the routed ECO, which every
clean run passes through, so that the fix could be judged on R14's own
route; the tree step is left as it is.

Left open
---------

- One clean ``make signoff`` of the corrected flow, recorded with
  ``--record``; R14b and R14c are ECOs on R14's route.
- The top's DRC of R14 had not finished when these records were written,
  and R14b and R14c had no DRC run.
- The top's rows in runs/signoff.csv are still R10f2's; R14 recorded the
  bank's.

R25: clean run of release 1.2
=============================

R25 is ``make signoff SIGNOFF_JOBS=12`` of commit 64be513 in a fresh clone,
with ``build/`` a link to an empty folder and an empty home folder, on the
same machine as R16 to R24 (15 cores, 47 GB). The flows ran at eight
threads. It started at 22:18 UTC. The commits after 64be513 change only the
README, doc/ and runs/, which no flow or sign-off step reads.

Bank
----

The bank's step took 45 minutes (22:18 to 23:03), detailed routing 22 min
15 s of it. Its final and routed databases are byte for byte those of R24b,
the bank trial from the same flow at the same thread count
(runs/r24_decap_spares.rst), and so is every figure below.

- Spares: 48 clusters (a 6 x 8 grid) of 13 spare cells and 4 tie cells,
  816 cells, 10,886.4 um2; the spare flops joined ``clk_dsp``.
- Decap: 33,178 ``sg13g2_decap_8`` and 6,345 ``sg13g2_decap_4``,
  467,436.6 um2, 1.291 nF at typ (plan at least 1.25 nF), 1,831 reserve
  slots.
- Hold buffers: the tree step 275, global routing 6, the routed ECO 18: 299
  (limit 300).

The bank's sign-off (``make signoff``, beside the top's flow, 16 minutes)
gave SIGNOFF PASS and recorded its figures into runs/signoff.csv of the
clone::

   PASS  ir           2 of 2 items passed, 347 s
   PASS  lvs          10 of 10 items passed, 399 s
   PASS  routing      6 of 6 items passed, 526 s
   PASS  drc          3 of 3 items passed, 1014 s
   figures: bench_transform_cycles=144 synth_cells=38304 die_area_um2=1.4102e+06
            core_area_um2=1.3815e+06 cell_area_um2=5.9591e+05 wire_length_um=1.2013e+06
            power_mw=56.975 period_ns=8.51 setup_slack_ns=0.33688 hold_slack_ns=0.11364
            timed_endpoints=22736 exceptions=6 excepted_endpoints=3094 max_delays_ns=8.51
   SIGNOFF PASS tsr_bank: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

``signoff run signoff/tsr_bank.toml --release -j 6`` on the same build, with
its own ``--out``, then gave ``SIGNOFF PASS tsr_bank: 30 passed`` (record 16
of 16 items passed against the rows just written).

The bank's own reports, run on the final database beside the top's flow
with their output in a folder of their own (``REPORTS=...``):

- utilization, PASS: 57.07% without fill, decap and taps (R23 56.22%, die
  unchanged at 1,410,181 um2), 98.71% with them; decap 1.291 nF; 816 spares
  in 48 clusters, every type at the plan's count.
- hold buffers, PASS: 299, 4,882.6 um2, 0.835% of 585,024.2 um2 of standard
  cells (spares, fill, decap and taps left out); SRAM inputs 154, scan shift
  paths 144, register to register 1; 5 buffers (81.6 um2) on hold paths
  with more than 0.5 ns of slack in every mode (R23: 4).
- clock, PASS in both modes: ``clk_dsp`` at slow 1.731 / 1.912 / 1.993 ns
  (min / mean / max), skew 0.262 ns (R23 0.257); the 48 spare flops
  1.779 to 1.962 ns; the farthest sink is a spare flop, 334.4 um from its
  leaf driver.

Top flow
--------

The top's flow started at 23:03. Synthesis to detailed routing took an
hour: detailed routing 39 min 24 s at eight threads (R23 38 min at four, R24
66 min at four), ending clean.

- Spares: 68 clusters (25 x 12 grid cells that hold rows), 1,156 cells; the
  spare flops joined ``dsp_clk``, the net of 4,158 flops before the tree.
- Decap: 60,521 ``sg13g2_decap_8`` and 7,589 ``sg13g2_decap_4``, 2.284 nF at
  typ (plan at least 2.25 nF), 2,444 reserve slots.
- Hold buffers before the routed ECO: the tree step 148, the shift-hold
  session 87 (its reference ``u_control.u_ahb_slave.hrdata[21]``, 3.446 ns
  against a mean of 3.469 ns at slow), global routing 42 (R23: 152, 63,
  65).
- Global routing: no overflow.

The clock report, run beside the flow on the routed database before the
ECO (``5_2_route.odb``, extracted in the report's own session, output in a
folder of its own), passed in func: at slow ``clk_dsp`` 2.380 / 2.579 /
2.783 ns (min / mean / max, 4,246 sinks with the 68 spare flops at 2.423 to
2.735 ns), skew 0.404 ns; ``clk_fe`` skew 0.515 ns, latest 2.642 ns;
``clk_rp`` skew 0.343 ns, latest 2.948 ns; ``hclk`` skew 0.047 ns; the
farthest sink 388.0 um from its driver; flat insertion to bank flops 4.602
to 4.776 ns. These are pre-ECO figures, not the release's.

Routed ECO. The edit pass (41 cells, 2 min) and the first trim (33 of 277
hold buffers removed, 13 min) routed clean. The shift pass resized 144
cells, added 150 slew buffers and 80 hold buffers (374 cells, displacement
6,033 um in all, 137.1 um at most), and its first detailed routing ended
clean after four iterations. Antenna repair then found 60 nets and added 78
diodes, and the routing after it went from 2,009 markers to 101 and 50 in
three iterations. At 00:54 its fourth iteration, the first in guide-tile
mode, started on the 50 markers and stayed at 10% on one thread: at 03:50,
after 2 h 56 min, it had not moved on, and the run was still there when the
session that ran it ended. The flow's remaining ECO passes (func, the last
trims and the capacitance and slew pass), the top's final database, its
sign-off and the own reports of the top did not run.

A copy of the top's build, taken at 02:06 from the first trim's output,
ran the shift pass again at eight threads beside the run and gave the same
counts (314 slew misses, 150 and 80 buffers, 6,033 um of displacement,
4,764 then 2,009 markers), and wrote its databases after the first routing,
after the antenna repair and after two iterations of the second routing:

- The 50 markers lie between y = 527 and 660 um, the northern half of the
  band just south of the banks (their outlines start at y = 661.5 um),
  from x = 978 to 4,043 um: 47 shorts (Metal5 21, Metal3 18, Metal2 7,
  Metal4 1; two of the Metal2 shorts join a signal to ``VDD`` or ``VSS``)
  and 3 Metal4 spacing markers. The nets are mostly repair and hold-buffer nets and the banks'
  result and configuration buses (``res_peak``, ``res_hyp``, ``cfg_data``).
- Of the 105 repair diodes in the database (8 from global routing, 19
  from the routing step, 78 from this pass), the mean distance to the
  nearest gate on the diode's net is 17.8 um, and 16 stand 35 to 104 um
  away, nine of them at y = 612 to 647 um. The likely cause, reasoned and
  not yet tested: with every other site of a row held by locked decap, the
  legalizer can put a diode only in a reserve slot, up to 50 um along the
  row or in another row, so its net grows a branch through that crowded
  strip. Measured the same way on R23's final database (no decap), the
  top's 125 repair diodes stand 6.4 um from their nearest gate on average,
  one of them 35 um or more away (248 um). R23's shift pass had found 55
  antenna nets and added 72 diodes, and its routing after them went from
  1,506 markers to 75, 44 and 0 in four iterations.
- Antenna repair with jumpers only (``repair_antennas -jumper_only``) on
  the copy's database after the first routing routed clean in 13 minutes
  but left all 60 antenna nets, so jumpers alone do not replace the
  diodes.
- Destroying the wires of the 71 nets in the markers and routing them
  again gave 966, 51 and 34 markers; the guide-tile iteration then spent
  25 min 32 s, most of it on one thread at 50%, and ended with none (the
  copy's run, 02:36 to 03:01).

- With the 2,219 decap cells within 20 um of the banks' edge removed from
  the copy's database after the first routing (a test of the cause, not a
  step that the ECO may take), the same antenna repair added 78 diodes and
  the routing went from 611 markers to 38, 26 and 0; its guide-tile
  iteration took 17 min 7 s, and the whole routing 26.5 minutes. One
  antenna net was left after it, which the flow's pass, with its one round
  of antenna repair, would leave to sign-off's antenna check.
- The decap in the rows just south of the banks, in the same database:
  within 20 um of the banks' edge 2,190 ``decap_8`` and 29 ``decap_4``
  (0.078 nF at typ), within 30 um 0.143 nF, within 45 um 0.243 nF, within
  60 um 0.348 nF. A keep-out there would take the top under the plan's
  2.25 nF (2.284 nF inserted), so it needs the plan's droop figure
  recomputed, or the area found elsewhere.

R24's top had stopped the same way, for 65 minutes on its last 8 markers
(runs/r24_decap_spares.rst). R25 therefore gives no top figures for release
1.2. Its bank stands: SIGNOFF PASS and ``--release`` PASS from the flow
of 64be513. For the top, the next change of the flow has to make the
routed ECO converge with the decap in place, first judged on the copy
above, which reaches the stopped iteration in about 25 minutes: the
candidates are room for the ECO's diodes and buffers near their gates in
the band along the banks' south edges, and a bound on the time of the
ECO's routing.

Layout picture of R25's bank, written by the script of ``make pictures``
from its final DEF (fill and decap are not drawn; the spare clusters are
the short rows in the otherwise empty corners): runs/r25_tsr_bank_routed.png.
No top picture was made, since the top has no final database.

The clone's runs/signoff.csv holds the bank's rows of R25; it is not the
repository's, which keeps release 1.1's rows of both levels until a run
records the top of release 1.2.

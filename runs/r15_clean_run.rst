R15: clean run of commit 4539df4
================================

R15 is ``make signoff SIGNOFF_JOBS=12`` in a fresh clone of commit 4539df4,
beside the main checkout so that sign-off's lock check has the locked limits
to compare, with an empty ``build/`` and an empty home folder. The flows run
at four threads, as in every earlier run; only sign-off's own parallel jobs
were raised from 8 to 12, which changes its run time and nothing it judges.
The flow is that of 78e65e9 (the routed ECO of R14c); 4539df4 adds only the
emptied pending list.

.. list-table::
   :header-rows: 1

   * - step
     - time
     - result
   * - bank, RTL to views
     - 42 min
     - passed
   * - bank sign-off, beside the top's flow
     - 26 min (DRC 1,557 s)
     - SIGNOFF PASS, recorded
   * - top, RTL to GDS with the ECO
     - 1 h 53 min (ECO 58 min)
     - passed
   * - own checks, beside the top's sign-off
     - 31 min
     - all passed
   * - top sign-off, first try
     - over 3 h 35 min; DRC still running when the session stopped
     - every other check passed; no verdict
   * - top sign-off, ``make signoff-top SIGNOFF_JOBS=12`` on the same build
     - 2 h 58 min (DRC 10,665 s)
     - SIGNOFF PASS, recorded

Repeatability
-------------

At a fixed thread count the flow repeats exactly. R15's bank has the same
netlist, DEF and views as R14's (compared byte for byte), and R15's top has
the same routed database, DEF and netlist as R14c, the routed ECO of this
flow on R14's route. The bank's sign-off figures equal R14's to the last
digit, and the figures of the top's release run (below) equal R14c's.

Margins
-------

The routed ECO repairs setup to 0.05 ns and hold to 0.1 ns over sign-off's
corner parasitics, and R15 keeps +0.059 ns setup and +0.106 ns hold at the
top, and +0.335 and +0.102 ns in the bank. R10f2 had passed with +0.041 ns
setup and +0.019 ns hold on a database built before the flow's last changes,
and the next clean rebuild moved it by more than that. Since R13 every
database that the top reads comes from the same run, and R14c and R15, run
a day apart from the same inputs, gave the same database, so a clean
rebuild of this commit keeps these margins exactly. The hold margin of
0.1 ns is the plan's; the setup margin of 0.05 ns is what the ECO's last
repair aims at, on the same corner parasitics that sign-off reads.

Bank
----

::

   PASS  lock         2 of 2 items passed, 0 s
   PASS  electrical   19 of 19 items passed, 69 s
   PASS  slack        39 of 39 items passed, 70 s
   PASS  ir           2 of 2 items passed, 263 s
   PASS  mutants      2 of 2 items passed, 270 s
   PASS  lvs          10 of 10 items passed, 359 s
   PASS  drc          3 of 3 items passed, 1557 s
   figures: ... cell_area_um2=5.8421e+05 power_mw=56.457 period_ns=8.51
            setup_slack_ns=0.33474 hold_slack_ns=0.10177
   SIGNOFF PASS tsr_bank: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

``signoff run signoff/tsr_bank.toml --release -j 8`` on the same build
(its own ``--out``) gave SIGNOFF PASS with 30 checks, the record among them
(16 of 16 figures within the bar of runs/signoff.csv); its DRC, which leaves
out the kit's extra rules at a release of over 10,000 cells, took 394 s.

Top
---

The first sign-off of the top, started by ``make signoff`` once the top's
flow had ended, passed every check but DRC:

::

   PASS  electrical   19 of 19 items passed, 124 s
   PASS  slack        42 of 42 items passed, 131 s
   PASS  clocks       19 of 19 items passed, 215 s
   PASS  power        6 of 6 items passed, 507 s
   PASS  routing      5 of 5 items passed, 754 s
   PASS  ir           2 of 2 items passed, 853 s
   PASS  mutants      2 of 2 items passed, 908 s
   PASS  rtl          6 of 6 items passed, 933 s
   PASS  lvs          11 of 11 items passed, 1241 s

Its DRC started at 05:19 with six decks side by side; five had ended by
08:04, and the sixth (the kit's extra rules, one thread) was still running
at 08:40, when the session stopped and ended it. So that run gave no
verdict and recorded nothing.

The top's sign-off then ran again, whole, on the same build in the same
clone, with nothing rebuilt in between (``make signoff-top
SIGNOFF_JOBS=12``, the target that ``make signoff`` calls, which has no
prerequisites). It gave SIGNOFF PASS and recorded the top's figures into
runs/signoff.csv, replacing R10f2's rows:

::

   PASS  electrical   19 of 19 items passed, 90 s
   PASS  slack        42 of 42 items passed, 92 s
   PASS  clocks       19 of 19 items passed, 176 s
   PASS  power        6 of 6 items passed, 379 s
   PASS  ir           2 of 2 items passed, 665 s
   PASS  routing      5 of 5 items passed, 751 s
   PASS  rtl          6 of 6 items passed, 754 s
   PASS  mutants      2 of 2 items passed, 757 s
   PASS  lvs          11 of 11 items passed, 989 s
   PASS  drc          3 of 3 items passed, 10665 s
   PASS  levels       1 of 1 items passed, 0 s
   N/A   record       14 figures were written to runs/signoff.csv, not compared
   figures: ... cell_area_um2=7.0706e+05 power_mw=274.39 period_ns=8.51
            setup_slack_ns=0.058833 hold_slack_ns=0.10554 timed_endpoints=38174
            exceptions=31 excepted_endpoints=11174
   SIGNOFF PASS tsr_top: 30 passed; not applicable: frozen, rebuilt, faults, record

The DRC ran the kit's main and extra rules; the extra rules' longest deck
took most of its 10,665 s on one thread. The extra rules' report keeps the
one M3.d marker inside ``u_bank1`` that sign-off does not count (R10f2's
record); every other deck reported no marker.

Own checks on R15, all passed: reset simulation and its bad case, scan shift
on both levels (24 chains at the top, 966 cycles) and its bad case, the
clock report in both modes (skew at slow: ``clk_dsp`` 0.416 ns, ``clk_fe``
0.319, ``clk_rp`` 0.449, ``hclk`` 0.106; latest sink 2.955 ns; ``scan_clk``
spread 0.376 ns at fast and 0.917 at slow; bank flops 4.35 to 4.67 ns from
the port), the hold-buffer report (bank 284 buffers, 0.79%; top 606, 1.40%;
runs/hold_repair.rst), utilization, flat timing in both modes at all three
corners (register to register hold +0.102 ns at worst), and every report on
its bad case.

Release of the top, before the record
-------------------------------------

``signoff run signoff/tsr_top.toml --release -j 8`` ran on R15's build, into
a folder of its own, while R15's top sign-off was still in its DRC, so
before R15 had recorded the top's figures. It passed 30 checks and failed
only the record, which compared its figures with R10f2's rows:

::

   PASS  drc          3 of 3 items passed, 1582 s
     note: the kit's extra rules were not run: this is a release of over 10,000 cells
   PASS  levels       1 of 1 items passed, 0 s
   FAIL  record       15 of 16 items passed, 0 s
     fail excepted_endpoints: 11174, recorded as 11158 (within 0.02)
   SIGNOFF FAIL tsr_top (not signed off): 30 passed; failed: record;
     not applicable: frozen, rebuilt, faults

It took 45 minutes.

Release of the top, after the record
------------------------------------

``signoff run signoff/tsr_top.toml --release -j 12`` on the same build, into
a folder of its own, after the top's sign-off had recorded its figures, gave
SIGNOFF PASS in 21 minutes, the record compared with R15's rows:

::

   PASS  mutants      2 of 2 items passed, 856 s
   PASS  lvs          11 of 11 items passed, 1196 s
   PASS  drc          3 of 3 items passed, 1281 s
     note: the kit's extra rules were not run: this is a release of over 10,000 cells
     note: density was not checked
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        1 of 1 items passed, 0 s
   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF PASS tsr_top: 31 passed; not applicable: frozen, rebuilt, faults

With the bank's release run above, both levels pass ``--release``; this is
release 1.0. The release's DRC leaves the kit's extra rules out, as the
command does at any release of over 10,000 cells; the recorded sign-off run
above ran them and passed. Density was not checked at either level: the
configuration does not enable the kit's density rules, which apply after
metal fill, and the flow draws no metal fill (its fill stage copies the
routed database; the rows hold filler cells only).

Hand-off views
--------------

``make handoff-tsr_bank handoff-tsr_top`` in the R15 clone, into a folder of
its own once the top's flow had finished, wrote every view of both levels
in 10 minutes; both abstracts passed the TopMetal2 check. The integration
notes (doc/integration.rst) give R15's figures, measured on these databases
with sign-off's parasitics of each corner, one corner a session.

Left open
---------

- The weaknesses listed in the README.

R26: R25's flow again, and a trial of the routed ECO's fix
=========================================================

R26 is ``make bank top`` of commit 37a311d (R25's flow, the RTL before the
mends of this change) in a fresh clone with an empty build and home folder,
on a new machine of the same kind (15 cores, 47 GB), flows at eight threads.
It was run to have a routed top on which to judge a fix of R25's stopped
routed ECO, and was stopped at the start of its own routed ECO, which would
have run R25's script.

Flows
-----

The bank took about 45 minutes and gave the figures of R25: 33,178
``sg13g2_decap_8`` and 6,345 ``sg13g2_decap_4``, 1.291 nF, 1,831 reserve
slots. The top's decap was also R25's, 2.284 nF in 2,444 slots. The top's
detailed routing took 29 min 34 s and ended clean; after its antenna round it
went 271, 26, 19 and then 0 markers in its first guide-tile iteration.

Routed ECO on a copy
--------------------

A copy of the top's routed database ran the routed ECO of commit 452fdda,
whose routing stops each detailed routing after ``ECO_ROUTE_ITERATIONS`` (3),
routes the nets in the markers left again up to three times, and gives
antenna repair up to three rounds. The decap that the new halo keeps away
from the banks (3,273 cells within 20 um of a bank) was taken out of the copy
first, since its routing had been done with it in place.

.. list-table::
   :header-rows: 1

   * - pass
     - cells
     - markers by iteration
     - left
   * - edit (eco_fix.tcl)
     - 41
     - 348, 50, 43, 0
     - 0
   * - first trim
     - 0 added
     - 65, 21, 18, 0
     - 0
   * - shift, first routing
     - 374 (R25 374)
     - 4,739, 472, 366, 2
     - 2 after three rounds and 20 iterations
   * - shift, after antenna repair (49 nets, 68 diodes)
     - 
     - 1,088, 48, 29, 2
     - 2

The iteration that stopped R25 for hours, the guide-tile iteration after
antenna repair, took four minutes here and went from 29 markers to 2. Two
Metal2 spacing markers between nets ``_07729_`` and ``_07904_``, at
(3,581.14, 202.30) um east of the recorder memories, stayed through three
rounds of routing both nets again and a last routing of 20 iterations::

   violation type: Metal Spacing
           srcs: net:_07729_ net:_07904_
           bbox = (3581.1400, 202.2950) - (3581.1800, 202.5850) on Layer Metal2

Before the ECO that spot was a reserve slot, with a locked ``decap_8`` to its
east and an ``sg13g2_buf_16`` clock leaf in the row below. Each round cost the
router's first passes again (about five minutes), so the shift pass had run
for 85 minutes when the trial was stopped in its second antenna round (three
nets, five diodes). Since then a round that does not reduce the markers ends
the rounds (commit 2eebac6), and the nets and report of markers that stay
are kept. The two markers' cause is not found yet.

Lockup check on the old latch
-----------------------------

The flat-timing check of the lockup hop into the bank chains (at least a
quarter of the ``scan_clk`` period, 10 ns) ran on R26's routed top
(``5_route.odb``, the old latch open while ``clk_dsp`` is low) and the final
bank, with parasitics from the flow's extraction. It fails in shift at every
corner, as it must on that design::

   FAIL: lockup hold 1.737 ns from scan_lockup_9 to u_bank2/u_input.cfg_data_fall[3]$_DFF_NN0_/SCD at fast in shift, under 10.0 ns
   FAIL: lockup hold 1.792 ns from scan_lockup_14 to u_bank3/u_input.bb_index_fall[3]$_DFF_NN0_/SCD at fast in shift, under 10.0 ns
   FAIL: flat timing in shift at fast

R02 and R03: trial placement of both levels at N = 128
======================================================

Both levels were synthesized at full size and placed on their designed
floorplans with the RTL of commit ea9fa57 (unchanged since). The bank was
placed first and its views (LEF, and Liberty written one corner per session
without a driving cell) were used by the top.

Bank (R02)
----------

The core of 1,050.2 x 1,228.5 um was set from the placed cell area to the
specification's 56% utilization. From the placement report::

   setup WNS slow 1.557 ns, TNS 0.000 ns, failing endpoints 0
   hold WNS slow -0.532 ns, TNS -18.807 ns
   hold WNS fast -0.215 ns, TNS -7.842 ns
   core 1050.2 x 1228.5 um, cells 532144 um2, macros 192533 um2, utilization 56.2%
   placed cells 35850 (buffers 2428, logic 33422), flops 3852 (scan 3852), clock gates 6, macros 2

Synthesis gave 37,870 cells, of which 7,281 are ABC buffers, so 30,585 logic
cells. The worst paths run from the sequencer's slot counter to the result
register's count of last results owed (+1.61 ns) and through the rotator's
cosine registers (+1.67 ns). No RTL change was needed for setup. Hold is
negative before the tree, as expected, and is for the clock-tree stage.

Top (R03)
---------

The die is 4,349.8 x 1,810.6 um with the four banks along the north edge in
20 um channels and the four recorder memories along the south edge.
Synthesis gave 39,427 cells, of which 9,515 are ABC buffers, so 29,902 logic
cells. The placed cell area is 635,807 um2, almost twice the plan's estimate.

The first run stopped in the project's placement check, which reported the
four bank reset pins as unconstrained endpoints::

   Warning: There are 4 unconstrained endpoints.
     u_bank0/rst_dsp_n
     ...

The bank's view carries a check on ``rst_dsp_n`` only through the bank's own
set_max_delay bound, and ``report_checks -to u_bank0/rst_dsp_n`` times the
path with 2.70 ns of slack. The check was changed to count such an endpoint
as constrained only where a timed path with a finite slack ends on it. It was
then seen to fail on a copy of the top SDC without the reset's bound (four
unconstrained endpoints) and to pass on the committed SDC.

With the check fixed, ``make top-place`` ran through and the placement
report reads::

   setup WNS slow -0.040 ns, TNS -0.040 ns, failing endpoints 1
   hold WNS slow -0.545 ns, TNS -11.781 ns
   hold WNS fast -0.220 ns, TNS -8.056 ns
   core 4340.2 x 1795.5 um, cells 635807 um2, macros 6328822 um2, utilization 89.4%
   placed cells 38136 (buffers 6487, logic 31649), flops 5426 (scan 5426), clock gates 0, macros 8

Worst setup per clock, from an earlier session on the resized database with
the same repair::

   clk_rp   rp_tready -> u_replay.queue_data[145]   +0.01 ns
   clk_dsp  -> u_report.packet_bin[41]              +0.56 ns
   hclk     -> u_ahb_slave.hrdata[7]                +2.20 ns
   clk_fe   -> u_reset_control sync stage 1        +3.17 ns

The only failing path (-0.036 ns in that session) runs from ``scan_mode`` to
``u_bank0/scan_mode``, which the flow times at clk_dsp while sign-off holds
it constant by case analysis. Both levels are within the 0.43 ns (5% of the
period) allowed at this stage.

Not checked
-----------

- no clock tree, routing, parasitics or sign-off timing
- scan chains are not stitched; every scan flop shifts its own output
- ``signoff run --early`` passed (PARTIAL) on both placed databases; a whole
  ``signoff run`` has not been made

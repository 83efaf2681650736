Hold repair by cause
====================

Each level keeps its hold buffers under 8% of its standard-cell area. The
figures below are those of R23, the clean ``make signoff`` of release 1.1
(runs/r23_clean_run.rst), against R15, the clean run of release 1.0
(runs/r15_clean_run.rst). Hold is repaired to a 0.1 ns margin at the slow
and fast corners in four places:

- the tree step, in functional mode with the test pins free, so that the scan
  paths are repaired at the functional clocks as well;
- a session of its own with the shift SDC, read after the tree step's
  placement estimates, so that it picks its port reference register as the
  placed trees give it;
- after global routing, in functional mode;
- the routed ECO on extracted parasitics: one functional pass in the bank; at
  the top, after the edit pass, a trim pass, a shift pass and a functional
  pass that repair to 0.12 ns (``ECO_HOLD_MARGIN``, see "The ECO's aim and
  sign-off's hold" in the R23 record), a second trim, a pass that repairs
  only capacitance and slew, and a last trim.

A trim pass removes each hold buffer whose worst paths keep the hold margin
plus 0.1 ns without it, in both modes and at both corners, and times hold and
setup again after the removal.

Every pass inserts its buffers with ``repair_timing``, which names them
``holdN``, and those instances are the hold buffers. The cells of the routed
edit pass (``memclk_`` drivers of late memory clock pins, ``read_buffer_``
read-data drivers, ``clksplit_`` fanout splits) are counted as standard cells
but not as hold buffers.

``make bank-hold-report`` and ``make top-hold-report`` time each mode in a
session of its own, with the level's SDC and sign-off's parasitics of each
corner, and find the worst hold path through every hold buffer. A buffer is
counted once, in the mode whose path has the least slack over the corners, or
under "both" where the two slacks agree to the picosecond, as they do for
paths inside one tree. The path gives the cause, tested in this order:

- SRAM inputs: the path ends at a memory pin.
- Scan shift paths: it ends at an SCD or SCE pin, a bank's scan pin or a
  ``scan_out`` port, or starts at a ``scan_in`` port.
- Port outputs held 0.3 ns: it ends at an output with a negative minimum
  output delay (replay and AHB-Lite).
- Broadcast and configuration into the banks: it runs from a top register to
  a bank's input pin.
- Crossings of trees of unequal depth: it joins two sinks on different trees
  (the root multiplexers at the top), or two whose clock skew in the check is
  over the 0.6 ns skew limit.
- Port inputs, and port outputs without hold time (the tracker stream), where
  they occur.
- Register to register: the rest.

The share is the buffers' area over that of every placed core cell, clock
tree, hold and antenna cells included, fill and macros left out. The report
fails over 8%, when a mode's session fails, and when a buffer lies on no hold
path in either mode.

Bank (R23)
----------

The bank has 584,217 um2 of standard cells and 284 hold buffers: 273 from the
tree step, 2 from global routing and 9 from the routed ECO. They take
4,637.6 um2, 0.79% against the 8% budget. Release 1.1 changes nothing in the
bank's flow, and R23's bank has R15's count, causes and area; only its
detailed placement differs by one mirrored cell (runs/r19_clean_run.rst).

.. list-table::
   :header-rows: 1

   * - cause
     - mode
     - buffers
     - area (um2)
   * - SRAM inputs
     - both
     - 151
     - 2,465.8
   * - scan shift paths
     - both
     - 132
     - 2,155.5
   * - port outputs held 0.3 ns
     -
     - 0
     - 0
   * - broadcast and configuration into the banks
     -
     - 0
     - 0
   * - crossings of trees of unequal depth
     -
     - 0
     - 0
   * - register to register
     - both
     - 1
     - 16.3

Both modes time the one ``clk_dsp`` tree with the same budgets, so every bank
buffer has the same slack in both. The SRAM buffers sit on the write data and
addresses of the two 256x32 memories (92 on ``A_DIN``, 57 on the addresses and
2 on the enables), about one delay cell per driven input as the plan expected. Of the scan
buffers, 92 join neighbouring flops of a chain. The other 40 sit on the four
``scan_in`` ports, ten per chain: ``scan_in`` is timed from the falling edge
with a minimum input delay of -2.0 ns, the top's lockup latch against the
bank's later tree, and each chain starts at a falling-edge flop of
``u_input``, so this hop has no half cycle in hand. It is a crossing into the
bank from the shallower top tree, counted with the scan paths. The broadcast
and configuration inputs need no buffer, because the bank captures them on the
falling edge. Four bank buffers keep more than 0.5 ns in both modes (0.51 to
0.71 ns), on the write data of the first FFT stage's delay memory and one
register beside it; the release's target for such buffers is set at the top.

Top (R23)
---------

The top has 702,479 um2 of standard cells and 359 hold buffers: 152 from the
tree step, 63 from the shift session, 65 from global routing, and in the
routed ECO 134 from the shift pass and 3 from the func pass, less 37, 17 and
4 removed by the three trims. They take 5,862.3 um2, 0.83% against the 8%
budget. No buffer lies on a hold path with more than 0.5 ns of slack in
every mode.

.. list-table::
   :header-rows: 1

   * - cause
     - mode
     - R15 buffers
     - R23 buffers
     - R23 area (um2)
   * - SRAM inputs
     - both
     - 207
     - 109
     - 1,779.9
   * - scan shift paths
     - func / shift / both
     - 9 / 19 / 7
     - 10 / 12 / 14
     - 587.9
   * - port outputs held 0.3 ns
     - shift
     - 184
     - 121
     - 1,975.9
   * - broadcast and configuration into the banks
     -
     - 0
     - 0
     - 0
   * - crossings of trees of unequal depth
     - func
     - 11
     - 0
     - 0
   * - crossings of trees of unequal depth
     - shift
     - 89
     - 90
     - 1,469.7
   * - port outputs without hold time
     - func
     - 51
     - 0
     - 0
   * - register to register
     - both
     - 29
     - 3
     - 49.0
   * - total
     -
     - 606 (9,895.7 um2, 1.40%)
     - 359
     - 5,862.3 (0.83%)
   * - on hold paths over 0.5 ns in every mode
     -
     - 182 (2,972.0 um2)
     - 0
     - 0

By cause, against R15:

- SRAM inputs, 207 to 109. R15's tree step hung all four ``clk_fe`` write
  clocks on one leaf up to 2 mm away, so they were late while hold was
  repaired, and 123 of those buffers ended with more than 0.5 ns. The tree
  step now gives a far pin a driver of its own and lets a late pin climb the
  tree, and the routed guard moved no pin in R23. The 109 sit on the write
  data (74), write addresses (19), write enable (1) and read addresses (15),
  at ``g_mem[0]`` 35, ``[1]`` 39, ``[2]`` 9 and ``[3]`` 26; 51 keep between
  0.3 and 0.5 ns. ``g_mem[3]``'s write clock is still the latest SRAM pin,
  below its far leaf's repeater.
- port outputs held 0.3 ns in shift, 184 to 121: the replay stream
  (``rp_tdata`` 64, ``rp_tlast``, ``rp_tvalid``) and the AHB-Lite read data
  (``ahb_hrdata`` 53, ``ahb_hresp``, ``ahb_hreadyout``), with least slacks
  of 0.12 to 0.34 ns. The shift session now picks its port reference after
  the placement estimates (``u_reset_sync_quiet_dsp.stage1``, 0.05 ns before
  the mean at fast), and the count follows from that register's arrival,
  against which every output's 0.3 ns of hold is counted. The least hold
  slack of the top at sign-off is on one of these outputs
  (``rp_tdata[23]``, +0.1065 ns).
- crossings in func, 11 to 0: the functional SDC now bounds ``clk_fe`` to
  ``clk_rp`` and back by a max_delay with no hold check, so the recorder's
  Gray write pointer and active flag take no buffer.
- crossings in shift, 89 to 90: paths between the four trees at
  ``scan_clk``, into ``clk_dsp`` sinks from ``clk_fe`` (35) and ``hclk``
  (30), and the rest between ``clk_fe``, ``clk_rp`` and ``hclk``; mainly
  the broadcast registers (29), the configuration sequencer (27), the reset
  control (12) and the recorder link (9).
- port outputs without hold time (the tracker stream) in func, 51 to 0, and
  register to register, 29 to 3. R15's register-to-register buffers sat
  mostly on the recorder write registers that also feed the memories, and
  went with the late write clocks. Why the tracker stream needs none in R23
  was not traced: its outputs count their hold from the functional port
  reference, which the placement decides.

Hold at the typical corner is left to sign-off. The per-buffer paths are in
``build/reports/<level>/hold_buffers_by_instance.txt``.

Power before and after
----------------------

Sign-off's power check on the sustained workload at the typical corner:

.. list-table::
   :header-rows: 1

   * - figure
     - R15
     - R23
   * - ``tsr_top``, own cells and the four recorder memories
     - 48.56 mW
     - 48.77 mW
   * - of which clock trees
     - 24.67 mW
     - 24.88 mW
   * - of which hold buffers
     - not read
     - 0.012 mW
   * - ``tsr_bank``, one copy
     - 56.46 mW
     - 56.457 mW
   * - ``tsr_top`` with its four banks
     - 274.39 mW
     - 274.59 mW

The hold buffers draw 0.012 mW in all (the instance table's sum over the
359), so R23's 247 fewer buffers than R15 save area (4,033 um2) rather than
power. The top's own power rose by 0.21 mW, all of it in the clock trees
(24.67 to 24.88 mW), which now carry drivers of their own at far memory and
bank clock pins and repeaters on far leaves; the share of each was not read.
R23's top figures by part come from the power check's instance table
(``build/signoff/tsr_top/power/instances.tsv``) of its first top sign-off;
the total, 274.59 mW, is the figure that its second top sign-off recorded
in runs/signoff.csv.

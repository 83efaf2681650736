Hold repair by cause
====================

Hold is repaired in five places: after the clock tree in functional mode
(both corners, 0.1 ns margin), in a session of its own with the shift SDC,
after global routing, by the routed ECO in each mode and, at the top, by the
functional fix pass that follows it. The tables come from
``make bank-hold-report`` and ``make top-hold-report``
(scripts/hold_buffers.tcl), which follow each hold buffer to its endpoints
and count a buffer that serves several causes under the endpoint with the
least slack. The area counts every placed standard cell, clock tree, hold
and antenna cells included, and leaves out fill and macros.

Bank (R07)
----------

584,170 um2 of standard cells; 283 hold buffers, 4,621 um2, 0.79% against
the 8% budget. The tree step inserted 273, global routing 2 and the routed
ECO 8.

.. list-table::
   :header-rows: 1

   * - cause
     - buffers
     - area (um2)
   * - SRAM input pin
     - 147
     - 2,400.5
   * - scan shift path into an SCD pin
     - 132
     - 2,155.5
   * - register to register
     - 4
     - 65.3

The SRAM data and address inputs need hold against clock pins that hang on
leaves of the register tree, and the scan paths join neighbouring flops with
short wires. No broadcast or configuration path needs a buffer, since the
bank captures them on the falling edge.

Top (R09)
---------

686,435 um2 of standard cells; 274 hold buffers, 4,474 um2, 0.65% against
the 8% budget. The tree step inserted 187, the shift session 38 and global
routing 49. R09 ran without the routed ECO, and its remaining hold misses are
listed in signoff/pending.

.. list-table::
   :header-rows: 1

   * - cause
     - buffers
     - area (um2)
   * - port output path (rp_, ahb_ outputs held 0.3 ns)
     - 119
     - 1,943.2
   * - SRAM input pin
     - 82
     - 1,339.0
   * - clock-domain crossing into a synchronizer
     - 33
     - 538.9
   * - register to register
     - 21
     - 342.9
   * - scan shift path into an SCD pin
     - 11
     - 179.6
   * - port input path
     - 8
     - 130.6

Top (R10f)
----------

704,800 um2 of standard cells; 454 hold buffers, 7,414 um2, 1.05% against
the 8% budget. The tree step inserted 156, the shift session 74, global
routing 62, the functional ECO 38, the shift ECO 109 and the fix pass 2
(the fix pass's first run, R10e, added 14 more under the same log name, so
the count by step is short of the total).

.. list-table::
   :header-rows: 1

   * - cause
     - buffers
     - area (um2)
   * - register to register
     - 171
     - 2,792.4
   * - port output path
     - 126
     - 2,057.5
   * - SRAM input pin
     - 78
     - 1,273.7
   * - clock-domain crossing into a synchronizer
     - 39
     - 636.9
   * - scan shift path into an SCD pin
     - 30
     - 489.9
   * - port input path
     - 10
     - 163.3

Against R09 the register-to-register count grew from 21 to 171. Most come
from the shift ECO, which holds the crossings timed at ``scan_clk`` to the
0.1 ns margin. One of its cells, behind the ``trk_tready`` port, cost
functional setup 0.62 ns and was taken out again by the fix pass.

Hold repair by cause
====================

Hold is repaired in four places: after the clock tree in functional mode
(both corners, 0.1 ns margin), in a session of its own with the shift SDC,
after global routing, and by the routed ECO. The tables come from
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

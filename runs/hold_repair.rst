Hold repair by cause
====================

Each level keeps its hold buffers under 8% of its standard-cell area. Hold is
repaired to a 0.1 ns margin at the slow and fast corners in four places:

- the tree step, in functional mode with the test pins free, so that the scan
  paths are repaired at the functional clocks as well;
- a session of its own with the shift SDC, on the tree step's placement
  estimates;
- after global routing, in functional mode;
- the routed ECO on extracted parasitics: one functional pass in the bank, and
  at the top a shift pass and a functional pass after the edit pass, followed
  by a pass that repairs only capacitance and slew.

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

Bank (R15)
----------

The bank has 584,217 um2 of standard cells and 284 hold buffers: 273 from the
tree step, 2 from global routing and 9 from the routed ECO. They take
4,637.6 um2, 0.79% against the 8% budget.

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
falling edge.

Top (R15)
---------

R15 is the clean ``make signoff`` of commit 4539df4 (runs/r15_clean_run.rst);
its bank's DEF is identical to R14's. The top has
707,055 um2 of standard cells and 606 hold buffers: 289 from the tree step,
112 from the shift session, 52 from global routing, and 139 and 14 from the
routed ECO's shift and functional passes. They take 9,895.7 um2, 1.40%
against the 8% budget.

.. list-table::
   :header-rows: 1

   * - cause
     - mode
     - buffers
     - area (um2)
   * - SRAM inputs
     - both
     - 207
     - 3,380.2
   * - scan shift paths
     - func
     - 9
     - 147.0
   * - scan shift paths
     - shift
     - 19
     - 310.3
   * - scan shift paths
     - both
     - 7
     - 114.3
   * - port outputs held 0.3 ns
     - shift
     - 184
     - 3,004.6
   * - broadcast and configuration into the banks
     -
     - 0
     - 0
   * - crossings of trees of unequal depth
     - func
     - 11
     - 179.6
   * - crossings of trees of unequal depth
     - shift
     - 89
     - 1,453.3
   * - port outputs without hold time
     - func
     - 51
     - 832.8
   * - register to register
     - both
     - 29
     - 473.6

The SRAM buffers sit on the recorder memories' write data (94), write
addresses (73), write enables (17), read addresses (21) and read enables
(2). 123 of them keep more than 0.5 ns of hold slack, 64 of those at
``g_mem[3]``. In this placement the tree step hung all four ``clk_fe`` write
clocks on one leaf up to 2 mm away (runs/r14_clean_run.rst), so the write
clocks were late when the tree step and global routing repaired hold, and the
routed edit pass then gave the far pins buffers of their own, which brought
them earlier. The register-to-register buffers are mostly on the same
recorder write registers, whose outputs also feed the memories (28 of 29 keep
over 0.5 ns).

The 184 held-output buffers are on the replay stream (``rp_tdata`` 99,
``rp_tlast``, ``rp_tvalid``) and the AHB-Lite read data (``ahb_hrdata`` 78,
``ahb_hresp``, ``ahb_hreadyout``), which shift holds 0.3 ns after
``scan_clk``; their least slack lies between 0.148 and 0.526 ns. The
tracker stream (``trk_tdata`` 49, ``trk_tlast``, ``trk_tvalid``) has no hold
time of its own and takes 51 buffers in func, none with more than 0.5 ns.

The crossings are shift-mode paths between the four trees, as the plan
expects: mainly AHB-Lite writes into the configuration sequencer and the
register ports of the other domains (about 45), the sample FIFO's pointers
between ``clk_fe`` and ``clk_dsp``, and the reset handshakes. The eleven in
func carry the recorder's Gray write pointer and its active flag from
``clk_fe`` into ``clk_rp``, a pair for which the functional SDC sets no hold
exception. 25 crossing buffers keep more than 0.5 ns. No broadcast or
configuration path into a bank needs a buffer, since the banks capture on the
falling edge.

Across the top, 182 buffers (2,972.0 um2) lie on hold paths with more than
0.5 ns of slack in every mode that times them. In R13 the shift session
picked its output reference register before the placement estimates, on the
late ``clk_fe`` tree, and added 792 buffers, about 800 of them on output
paths that kept 0.70 to 1.36 ns in the end; in R15 the same session added
112. The session still reads the SDC before the estimates, so the count
depends on which register it picks. Hold at the typical corner is left to
sign-off. The per-buffer paths are in
``build/reports/<level>/hold_buffers_by_instance.txt``.

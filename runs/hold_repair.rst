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

Bank (R13)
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

Top (R13d)
----------

The top has 713,972 um2 of standard cells and 1,003 hold buffers: 160 from the
tree step, 792 from the shift session, 18 from global routing and 33 from the
routed ECO's shift pass. They take 16,349.6 um2, 2.29% against the 8% budget.

.. list-table::
   :header-rows: 1

   * - cause
     - mode
     - buffers
     - area (um2)
   * - SRAM inputs
     - both
     - 84
     - 1,371.7
   * - scan shift paths
     - func
     - 8
     - 130.6
   * - scan shift paths
     - shift
     - 73
     - 1,192.1
   * - scan shift paths
     - both
     - 6
     - 98.0
   * - port outputs held 0.3 ns
     - shift
     - 447
     - 7,270.3
   * - broadcast and configuration into the banks
     -
     - 0
     - 0
   * - crossings of trees of unequal depth
     - func
     - 3
     - 49.0
   * - crossings of trees of unequal depth
     - shift
     - 85
     - 1,388.0
   * - port outputs without hold time
     - func
     - 280
     - 4,572.3
   * - register to register
     - both
     - 17
     - 277.6

800 buffers (13,034.7 um2, 1.83%) sit on output paths: the AHB-Lite and replay
outputs (447), the tracker stream (280) and ``scan_out`` (73). They come from
the shift session, where the shift SDC places its output budgets at the
register nearest the mean arrival of ``scan_clk``. The session reads the SDC
before it estimates parasitics, and on R13's tree-step database that picks
``u_control.u_reset_control.u_live_fe.q`` on the ``clk_fe`` tree, which
``scan_clk`` reached through two ``sg13g2_buf_1`` about 2 ns after the
``clk_dsp`` tree at slow. Every output then needed up to 1.4 ns of delay
(``trk_tdata[57]`` at -1.409 ns). We read that database in a session of our
own with the shift SDC in both orders: as the session reads it, 189 of the
190 outputs fall below the margin; read after the estimates, the SDC takes a
``clk_dsp`` register and 4 do. The routed edit pass makes the ``scan_clk``
drivers ``sg13g2_buf_8``, and on R13d these outputs keep 0.70 to 1.36 ns of
hold slack in both modes. The mode they count in is decided by 10 to 90 ps
between the two modes' reference registers, and for ``scan_out`` by the
0.3 ns that shift holds it.

The crossings are shift-mode paths between the four trees, as the plan
expects: mainly the AHB-Lite writes into ``clk_dsp`` and ``clk_fe``, and the
sample FIFO's read pointers and the reset handshakes into ``clk_fe``. 55 of
them keep more than 0.5 ns, 53 of those into the same late ``clk_fe`` tree. The three in func carry the
recorder's Gray write pointer from ``clk_fe`` into ``clk_rp``, a pair for
which the functional SDC sets no hold exception. The SRAM buffers sit on the
recorder memories' write data (58), addresses (24) and enables (2). No
broadcast or configuration path into a bank needs a buffer, since the banks
capture on the falling edge.

Across the top, 876 buffers (14,276 um2) lie on hold paths with more than
0.5 ns of slack in every mode that times them. Hold at the typical corner is
left to sign-off. The per-buffer paths are in
``build/reports/<level>/hold_buffers_by_instance.txt``.

Hold repair by cause
====================

Each level keeps its hold buffers under 8% of its standard-cell area. The
top's figures of the current layout, R29 (runs/r29_clock_spread.rst), come
first. The account by cause that follows them is R28's, which is R27's
layout with one functional ECO on the routed top (runs/r27_clean_run.rst,
runs/r28_function_eco.rst), against R23, the clean ``make signoff`` of
release 1.1 (runs/r23_clean_run.rst); R29's bank is R28's. Hold is repaired to a 0.1 ns margin at the slow
and fast corners in four places:

- The tree step, in functional mode with the test pins free, so that the
  scan paths are repaired at the functional clocks as well.
- A session of its own with the shift SDC, read after the tree step's
  placement estimates, so that it picks its port reference register as the
  placed trees give it.
- Global routing, in functional mode.
- The routed ECO on extracted parasitics. In the bank this is one functional
  pass, which repairs to 0.11 ns (``ECO_HOLD_MARGIN``, since sign-off read
  R24's bank 1.7 ps under 0.1 ns). At the top it runs seven passes: an edit
  pass, a trim, a shift pass and a functional pass that repair to 0.12 ns
  (``ECO_HOLD_MARGIN``, see "The ECO's aim and sign-off's hold" in the R23
  record), a second trim, a pass that repairs only capacitance, slew and
  fanout, and a last trim.

The edit pass repairs nothing, but it removes a delay cell right behind an
input port where that cell leaves functional setup negative. A trim pass
removes each hold buffer whose worst hold path, less the buffer's own delay,
keeps the hold margin plus 0.1 ns in both modes and at both corners. The
functional session times hold again after each removal. Shift is timed once
beforehand in a session of its own, and each removal is charged to the
endpoint of the shift path that the buffer sat on. A buffer between two
ports stays.

R28's functional ECO is one more pass on the routed top. It repairs only
capacitance, slew and fanout, so it adds no hold buffer.

Every pass inserts its buffers with ``repair_timing``, which names them
``holdN``, and those instances are the hold buffers. The cells of the routed
edit pass (``memclk_`` drivers of late memory clock pins, ``read_buffer_``
read-data drivers, ``clksplit_`` fanout splits) and the cone cells and slew
buffers of the functional ECO are counted as standard cells but not as hold
buffers.

``make bank-hold-report`` and ``make top-hold-report`` time each mode in a
session of its own, with the level's SDC and sign-off's parasitics of each
corner, and find the worst hold path through every hold buffer. A buffer is
counted once, in the mode whose path has the least slack over the corners, or
under "both" where the two slacks agree to the picosecond, as they do for
paths inside one tree. The path gives the cause, tested in this order:

- SRAM inputs, where the path ends at a memory pin.
- Scan shift paths, which end at an SCD or SCE pin, a bank's scan pin or a
  ``scan_out`` port, or start at a ``scan_in`` port.
- Port outputs held 0.3 ns, which end at an output with a negative minimum
  output delay (replay and AHB-Lite).
- Broadcast and configuration into the banks, from a top register to a
  bank's input pin.
- Crossings of trees of unequal depth, which join two sinks on different
  trees (the root multiplexers at the top), or two whose clock skew in the
  check is over the 0.6 ns skew limit.
- Port inputs, and port outputs without hold time (the tracker stream),
  where they occur.
- Register to register, the rest.

The share is the buffers' area over that of every placed core cell, clock
tree, hold and antenna cells included, fill, decap, spares and macros left
out. The report fails over 8%, when a mode's session fails, and when a
buffer lies on no hold path in either mode.

Bank (R28)
----------

R28's bank is R27's, unchanged, and its report gives R27's figures to the
last digit. The bank has 584,064.4 um2 of standard cells and 259 hold
buffers, of which the tree step inserted 247, the shift session 1, global
routing 1 and the routed ECO 10. The bank's ECO has no trim, so all 259 are
still in place. They take 4,229.4 um2, 0.724% against the 8% budget (R23
284 buffers, 4,637.6 um2, 0.79%).

.. list-table::
   :header-rows: 1

   * - cause
     - mode
     - R23 buffers
     - R28 buffers
     - R28 area (um2)
   * - SRAM inputs
     - both
     - 151
     - 153
     - 2,498.4
   * - scan shift paths
     - both
     - 132
     - 103
     - 1,681.9
   * - port outputs held 0.3 ns
     -
     - 0
     - 0
     - 0
   * - broadcast and configuration into the banks
     -
     - 0
     - 0
     - 0
   * - crossings of trees of unequal depth
     -
     - 0
     - 0
     - 0
   * - register to register
     - both
     - 1
     - 3
     - 49.0
   * - total
     -
     - 284 (4,637.6 um2, 0.79%)
     - 259
     - 4,229.4 (0.724%)
   * - on hold paths over 0.5 ns in every mode
     -
     - 4
     - 3
     - 49.0

Both modes time the one ``clk_dsp`` tree with the same budgets, so every bank
buffer has the same slack in both. Against R23:

- Scan shift paths, 132 to 103. The four ``scan_in`` ports take no delay
  cell, where R23 had ten on each. Each bank chain is now entered from a
  lockup latch at the top that is open while the clock is high, and the
  bank's SDC times ``scan_in`` from the rising edge, so the falling-edge
  head flops of ``u_input`` capture it half a period later. All 103 join
  neighbouring flops of a chain (R23 92).
- SRAM inputs, 151 to 153, on the two 256x32 memories (83 on the input
  buffer, 70 on the first FFT stage's delay memory). They sit on the write
  data (92, as in R23), the addresses (59) and the enables (2). The 153
  serve 84 inputs, and 64 of those inputs take two or more delay cells in
  series, where the plan expected about one per driven input.
- Register to register, 1 to 3.

Three bank buffers keep more than 0.5 ns in both modes (0.58 to 0.65 ns,
against four from 0.51 to 0.71 ns in R23). Two sit on the write data of the
first FFT stage's delay memory and one on the register beside it
(``delayed_im[8]`` to ``out_im[8]``). The broadcast and configuration inputs
need no buffer, because the bank captures them on the falling edge.

Top (R29)
---------

R29 ran the top's routed ECO of R27 again from its edit pass, with the
clock-spread edits, and then the functional ECO. The top has 704,429.9 um2
of standard cells and 327 hold buffers, which take 5,339.8 um2, 0.758%
against the 8% budget (R28 285, 0.661%). The stages before the routed ECO
are R27's.

.. list-table::
   :header-rows: 1

   * - step
     - R28
     - R29
   * - before the routed ECO (tree step 122, shift session 256, global routing 58)
     - 436
     - 436
   * - edit pass, port delay cells
     - 3 removed
     - 3 removed
   * - first trim
     - 211 of 433 removed
     - 213 of 433 removed
   * - shift pass
     - 76 added
     - 141 added
   * - func pass
     - 6 added
     - 5 added
   * - second trim
     - 19 of 304 removed
     - 38 of 366 removed
   * - capacitance, slew and fanout
     - none
     - none
   * - last trim
     - none of 285 removed
     - 1 of 328 removed
   * - functional ECO
     - none
     - none
   * - final database
     - 285
     - 327

The shift pass added 65 more than R28's. The edit pass took out the pad
next to ``clk_rp``'s root buffer, so that clock arrives 0.146 ns earlier at
slow, and every one of the 84 port-output buffers of shift sits on a
``clk_rp`` output (81 on ``rp_tdata``, 2 on ``rp_tvalid``, 1 on
``rp_tlast``; R28 45); the scan shift paths timed in both modes went from
33 to 46.

.. list-table::
   :header-rows: 1

   * - cause
     - mode
     - R28 buffers
     - R29 buffers
     - R29 area (um2)
   * - SRAM inputs
     - both
     - 81
     - 89
     - 1,453.3
   * - scan shift paths
     - func / shift / both
     - 5 / 13 / 33
     - 5 / 14 / 46
     - 1,061.4
   * - port outputs held 0.3 ns
     - func / shift
     - 66 / 45
     - 46 / 84
     - 2,122.9
   * - crossings of trees of unequal depth
     - shift
     - 41
     - 42
     - 685.8
   * - register to register
     - both
     - 1
     - 1
     - 16.3
   * - total
     -
     - 285 (4,653.9 um2, 0.661%)
     - 327
     - 5,339.8 (0.758%)
   * - on hold paths over 0.5 ns in every mode
     -
     - 1
     - 2
     - 32.7

The two buffers over 0.5 ns are ``hold20744`` (0.519 ns in both modes,
``g_mem[1]`` write data bit 14; 0.507 ns in R28) and ``hold21273`` (0.692
and 0.631 ns, port output ``rp_tdata[19]``); their causes were not traced.
These figures are the own hold-buffer report's on R29's final database.

Top (R28)
---------

The top has 703,655.2 um2 of standard cells and 285 hold buffers, which take
4,653.9 um2, 0.661% against the 8% budget (R23 359 buffers, 5,862.3 um2,
0.835%). R28's functional ECO added and removed no hold buffer, so the
buffers are R27's, with the same causes and modes. With the ECO's cells the
standard-cell area grew by 275.8 um2. The least slack of 85 buffers moved by
-15 to +9 ps, and that of one buffer by +45 ps (below).

.. list-table::
   :header-rows: 1

   * - step
     - R23
     - R28
   * - tree step
     - 152 added
     - 122 added
   * - shift session
     - 63 added
     - 256 added
   * - global routing
     - 65 added
     - 58 added
   * - before the routed ECO
     - 280
     - 436
   * - edit pass, port delay cells
     - none removed
     - 3 removed
   * - first trim
     - 37 of 280 removed
     - 211 of 433 removed
   * - shift pass
     - 134 added
     - 76 added
   * - func pass
     - 3 added
     - 6 added
   * - second trim
     - 17 of 380 removed
     - 19 of 304 removed
   * - capacitance, slew and fanout
     - none
     - none
   * - last trim
     - 4 of 363 removed
     - none of 285 removed
   * - functional ECO
     -
     - none
   * - final database
     - 359
     - 285

Of R28's 285, 120 come from the tree step, 36 from the shift session, 47
from global routing and 82 from the routed ECO, as the stage databases show.

.. list-table::
   :header-rows: 1

   * - cause
     - mode
     - R23 buffers
     - R28 buffers
     - R28 area (um2)
   * - SRAM inputs
     - both
     - 109
     - 81
     - 1,322.7
   * - scan shift paths
     - func / shift / both
     - 10 / 12 / 14
     - 5 / 13 / 33
     - 832.8
   * - port outputs held 0.3 ns
     - func / shift
     - 0 / 121
     - 66 / 45
     - 1,812.6
   * - broadcast and configuration into the banks
     -
     - 0
     - 0
     - 0
   * - crossings of trees of unequal depth
     - shift
     - 90
     - 41
     - 669.5
   * - register to register
     - both
     - 3
     - 1
     - 16.3
   * - total
     -
     - 359 (5,862.3 um2, 0.835%)
     - 285
     - 4,653.9 (0.661%)
   * - on hold paths over 0.5 ns in every mode
     -
     - 0
     - 1
     - 16.3

Crossings in func and port outputs without hold time (the tracker stream)
take no buffer in either run. By cause, against R23:

- SRAM inputs, 109 to 81. The write data takes 65 (R23 74), 32 on
  ``g_mem[0]`` and 33 on ``g_mem[1]``. The write addresses take 6 (R23 19),
  the write enable none (R23 1) and the read addresses 10 (R23 15), all of
  the read addresses on ``g_mem[2]``. By memory, ``g_mem[0]`` to ``[3]``
  take 32, 33, 15 and 1 (R23 35, 39, 9 and 26). In R23 ``g_mem[3]``'s write
  clock was the latest SRAM pin (2.667 ns at slow), below its far leaf's
  repeater. In R28 the four ``clk_fe`` memory clocks arrive at 2.149 to
  2.317 ns at slow, before the tree's mean flop at 2.377 ns. Of the 81, 58
  keep between 0.3 and 0.5 ns (R23 51).
- One buffer over 0.5 ns. ``hold20744``, a tree-step buffer on
  ``g_mem[1]``'s write data bit 14 (from
  ``u_recorder_write.mem_wr_data[14]``), keeps 0.507 ns in both modes,
  against 0.462 ns in R27 before the functional ECO. Its path's clock skew
  is 0.217 ns in both runs, and the 45 ps were not traced further. No trim
  runs after the functional ECO, and the report counts such buffers without
  failing on them. Release 1.1's target for such buffers was none.
- Port outputs held 0.3 ns, 121 to 111. The replay stream keeps its 66
  (``rp_tdata`` 64, ``rp_tlast``, ``rp_tvalid``), now counted in func,
  whose slack on these outputs is 25 to 26 ps under shift's. The AHB-Lite
  read side falls from 55 to 45 (``ahb_hrdata`` 43, ``ahb_hresp``,
  ``ahb_hreadyout``) and stays in shift, by 2 to 3 ps. Their least slacks
  run from 0.161 to 0.374 ns (R23 0.12 to 0.34 ns). Each output counts its
  0.3 ns of hold from its mode's port reference register, so the count
  follows that register's arrival.
- The shift session and the first trim. The shift session inserted 256
  buffers (R23 63). It picked ``u_merge.capture_bin[14]`` as its port
  reference, 2.347 ns at slow against a mean of 2.712 ns. Until the edit
  pass gives ``scan_clk`` its drivers, the ``clk_rp`` and ``clk_fe``
  multiplexers hang on one ``sg13g2_buf_1``, and their registers come about
  1.8 ns after the others (R27 record, "Routed ECO, second session"). The
  session therefore repaired shift crossings between trees 1.8 ns apart,
  and ports against an early reference. The edit pass removed three of its
  buffers, the delay cells behind ``ahb_haddr[2]``, ``ahb_haddr[11]`` and
  ``scan_en``, which left functional setup negative. The first trim then
  removed 211 of the 433 timed buffers, 208 of them the session's, and the
  second trim 9 more of them. Of the session's 256, 36 remain, 33 on shift
  crossings and 3 on scan paths.
- Crossings in shift, 90 to 41. R23's ended mostly at ``clk_dsp`` sinks,
  from ``clk_fe`` (35) and ``hclk`` (30), on the broadcast registers, the
  configuration sequencer, the reset control and the recorder link. R28's
  end at ``hclk`` (19), ``clk_fe`` (15), ``clk_dsp`` (4) and ``clk_rp`` (3)
  sinks. They sit on the AHB-Lite slave with its acknowledge synchronizer
  (15), the reset control's synchronizers (15), the register ports and their
  request synchronizers (7) and the sample FIFO's read pointer synchronizer
  (4), with shift slacks of 0.226 to 0.452 ns. 33 of them are the shift
  session's. Why the crossings into ``clk_dsp`` went was not traced.
- Scan shift paths, 36 to 51. In both modes 33 join neighbouring flops of a
  chain. In shift 13 end at ``scan_out`` ports (0.318 to 0.402 ns), and in
  func 5 start at ``scan_in`` ports (0.266 to 0.366 ns), which the
  functional SDC leaves free. The routed ECO's shift and func passes put in
  45 of the 51.
- Register to register, 3 to 1. The one left sits between two stages of
  the recorder link's synchronizer on ``clk_rp``.

Hold at the typical corner is left to sign-off. The per-buffer paths are in
``build/reports/<level>/hold_buffers_by_instance.txt``.

Power before and after
----------------------

Sign-off's power check on the sustained workload at the typical corner:

.. list-table::
   :header-rows: 1

   * - figure
     - R23
     - R28
   * - ``tsr_top``, own cells and the four recorder memories
     - 48.77 mW
     - 49.90 mW
   * - of which clock trees
     - 24.88 mW
     - 25.37 mW
   * - of which hold buffers
     - 0.012 mW
     - 0.008 mW
   * - ``tsr_bank``, one copy
     - 56.457 mW
     - 57.03 mW
   * - ``tsr_top`` with its four banks
     - 274.59 mW
     - 278.01 mW

The hold buffers draw 0.008 mW in all (the instance table's sum over the
285), so R28's 74 fewer buffers than R23 save area (1,208 um2) rather than
power. The top's own power rose by 1.13 mW, 0.49 mW of it in the clock
trees. The rest was not split by cause. R28's top figures come from the
power check's instance table (``build/signoff/tsr_top/power/instances.tsv``)
of its top sign-off. The clock trees are the sum over the cells that the
check groups as clock, and the same sum on the bank gives its recorded clock
power (20.66 mW) to the last digit. The total, which that sign-off recorded,
is the top's own figure with four banks at 57.03 mW.

R04 to R07: the bank from placement to GDS
==========================================

The bank was taken through scan stitching, the clock tree, hold repair,
routing, fill and GDS, and each database went through a whole sign-off run.
All runs use 8 threads and the flow of the commit that records them.

R04: first route
----------------

Scan chains were stitched by location after the first global placement (4
chains of 962 to 964 flops, falling-edge flops first). The SRAM clock pins
were taken off the tree builder's macro tree and joined to the nearest leaf
of the register tree after it was built, and the SDC was read again with the
tree built before repair. Routing finished with no violation in 10 minutes.
Sign-off failed on three items:

::

   fail fanout/func/slow_1p08V_125C: 2 pins over; worst clkbuf_leaf_422_clk_dsp_regs/X 9 (at most 8)
   fail hold/func/fast_1p32V_m40C: -0.01412 ns, u_input.sample_data[1]$_DFF_PN0_/Q to u_buffer.u_memory.g_256.u_macro/A_DIN[1]
   fail registers: 114 of 3779 registers' next states differ from the RTL: u_fft.g_stage[3].g_flops.u_stage.delay_re[0][0], ...

- The SRAM clock pins had been hung on leaves that already drove eight
  flops. The script now takes the nearest leaf with a load to spare.
- The SRAM input hold miss is the known risk of SRAM inputs against a clock
  pin at another depth. The hold margin of the flow went from 0.05 to 0.1 ns.
- Synthesis had mapped the stage 3 and stage 4 delay lines of the FFT as
  memories and then split them into words of 96 bits, so their flops no longer
  carried the RTL's names and the check could not pair them. The delay lines
  are now packed arrays, which synthesis keeps as flops by name.

The bench's ``count`` run also found the null-result fault described in the
verification notes (Faults found). The bank now holds a null result for
eight cycles after its last result.

R05: second route
-----------------

With those three changes, a separate shift-mode hold repair after the tree
and the RTL fixes, sign-off passed every check but ``record``, which had no
runs/signoff.csv yet. Hold repair inserted 305 buffers in the tree step, 1 in
shift mode and 4 after global routing:

::

   SIGNOFF FAIL tsr_bank (not signed off): 28 passed; failed: record

.. list-table::
   :header-rows: 1

   * - figure
     - R04
     - R05
   * - setup WNS, slow (ns)
     - +0.796
     - +0.305
   * - hold WNS, fast (ns)
     - -0.014
     - +0.036
   * - clock latency / skew (ns)
     - 1.767 / 0.259
     - 1.795 / 0.280
   * - cell area (um2)
     - 580,762
     - 586,599
   * - utilization
     - 59.9%
     - 60.4%
   * - power (mW), IR drop
     - 56.8, 0.051%
     - 57.2, 0.040%
   * - DRC, LVS
     - clean
     - clean

R06: top trees and global routing
---------------------------------

The first top clock trees came out far too deep. The tree builder balanced
the register tree against the banks' clock pins with the banks' own insertion
from their timing views, which put nine buffers (about 1 ns) in front of every
top flop. With that balancing off, the clock nets estimated and routed on
Metal4 and Metal5, and a buffer distance of 400 um, the four trees came to
1.55 (``clk_dsp``), 1.45, 1.38 and 0.83 ns, and buffers at their roots then
took all four to 2.67 to 2.85 ns. A first attempt read the padding target
from the first arrival that the timer gave at each flop, which was the
unclocked ``scan_mode`` path through the multiplexer (3.4 ns); the script
now takes clock arrivals only.

Global routing of the top then overflowed in the band between the recorder
and the banks, where about 680 wires run east and west between the central
registers and the four banks' pins:

::

   violation type: Horizontal congestion
     comment: capacity:20 usage:22 overflow:2
     bbox = (1828.8000, 518.4000) - (1836.0000, 525.6000) on Layer -

1,319 congested tiles lay between x = 1,000 and 2,250 um in the 166 um band.
With the band at 269 um (the die 102 um taller) global routing finished in
16 s with no overflow (Metal3 at 48% of its derated capacity).

R07: bank at 56%
----------------

The R04 cell area sets the bank's core to 56%: 1,050.24 x 1,315.44 um. The
routed bank again missed hold on the same SRAM input:

::

   fail hold/func/fast_1p32V_m40C: -0.057976 ns, u_input.sample_data[1]$_DFF_PN0_/Q to u_buffer.u_memory.g_256.u_macro/A_DIN[1]; 2 of 7805 endpoints miss

The miss was repaired by the scripted ECO stage on the routed database
(eco_hold.tcl): extraction in a session of its own, 8 hold buffers with only
the new cells free to move, and the touched nets routed again (60 violations
after the first pass, none after the third). The sign-off figures of R07 are
in runs.rst.

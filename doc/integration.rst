Integration notes
=================

Keighley-TSR is handed to chip integration as one hard block, ``tsr_top``,
which contains four placed copies of the hardened bank ``tsr_bank``. These
notes cover what the receiver's top level needs to place, connect and time
it. Ports, registers and behaviour are in the Keighley-TSR interface, and the
sizes and budgets behind them in the Keighley-TSR plan.

Views
-----

``make handoff`` builds the views of both levels into ``build/handoff``, one
folder for each level, from the level's final database (``6_final``, after the
routed ECO). It first runs the flows of both levels, which stop at once where
they are up to date apart from the GDS merge that the finish step repeats
every time, and writes the corner SPEF again only where it is older than the
final database. The corners are slow (1.08 V, 125 C), typical
(1.20 V, 25 C) and fast (1.32 V, -40 C).

.. list-table::
   :header-rows: 1

   * - view
     - files
     - made by
     - checked by ``make handoff``
   * - GDS
     - ``<level>.gds``
     - copy of the flow's ``6_final.gds``; the top's contains the four banks
       and the memories
     - nothing; sign-off's DRC and LVS read the same file
   * - LEF abstract
     - ``<level>.lef``
     - ``write_abstract_lef -bloat_occupied_layers``: the pins with their
       shapes, and an obstruction over the whole die on every layer the level
       uses except TopMetal2, where the top has only its supply pins
     - read back beside the database: every port with its direction and
       shapes, no other pin, size equal to the die; the target fails on an
       obstruction or a signal pin on TopMetal2
   * - timing models
     - ``<level>_<corner>.lib``, ``<level>_shift_<corner>.lib``
     - ``write_timing_model``, one session for each mode and corner
     - read back with ``read_liberty`` in a fresh session: every signal port
       present, a minimum and a maximum clock tree path on every clock port
       that has one
   * - netlists
     - ``<level>.v``, ``<level>_power.v``
     - ``write_verilog`` from the final database, without and with supply
       pins
     - nothing
   * - parasitics
     - ``<level>_<corner>.spef``
     - copies of the flow's corner SPEF
     - nothing
   * - constraints
     - ``<level>.func.sdc``, ``<level>.shift.sdc``, ``sdc.tcl``
     - copies of the committed SDC and of the sign-off installation's
       ``sdc.tcl``, which they source
     - nothing beyond sign-off's timing in both modes

The abstract writer obstructs every occupied layer whole, TopMetal2 as well,
where the top's only shapes are the supply stripes that the receiver's grid
joins. The obstruction on TopMetal2 is taken out of the top's abstract once
the database shows no other shape there (no signal wire or via, no other
special wire, and no cell, memory or bank with geometry on that layer), so
the receiver sees the stripes as pins and the rest of the layer as free.

The kit's extraction rules are nominal, so the slow SPEF carries 1.12 times
the extracted capacitance and the fast one 0.88 times, as sign-off times them.
The SDC sources ``sdc.tcl`` by its path in the sign-off installation, so the
receiver points that line at the copy.

Each model is written in an OpenROAD session of its own, with only that
corner's libraries and SPEF loaded. With several corners in one session the
fast model gets the slow clock to output, which would hide hold misses. The
top's session reads the bank's own model of the same corner. The level's SDC
is read without driving cells and with the test pins free, as in the flow,
so the functional models also carry setup arcs of ``scan_mode`` and
``scan_en``.
The tool sets OCV derating aside while it writes a model, and the arcs are
scalars except the output delays, which follow the load. The bank's
functional models and abstract come from the same script and database as
those that the top's flow and sign-off read.

The clock to output, setup and hold arcs count from the clock port, so they
already include the tree inside the block. Each clock port also carries
``min_clock_tree_path`` and ``max_clock_tree_path`` groups, the insertion to
the earliest and the latest sink, for balancing the receiver's tree. They are
not to be added to the other arcs. The installed OpenSTA ends these paths at
the banks' clock pins and leaves out the banks' own trees, so the session
measures the latency with them (``report_clock_latency
-include_internal_latency``, without derating) and writes that instead, after
checking that the tool's figure equals it less the bank's tree. At the top,
the minimum of ``clk_dsp`` is therefore set by a top flop and the maximum by
a bank flop. ``clk_fe``, ``clk_rp`` and ``hclk`` reach only top flops and memories.
``scan_clk`` has its groups in the shift models, where it drives all four
trees. The figures from the recorded sign-off run are listed, port by port
and corner by corner, in the read-back log of ``make handoff``.

The target does not compare the models with flat timing of the netlists,
the abstract with the GDS, or the SPEF with sign-off's own extraction, and it
reads neither netlist back. A one-page account of hold repair by cause, with
the buffer area at each level, goes with the views.

Outline and pins
----------------

``tsr_top`` is 4,349.76 x 1,999.62 um (8.70 mm2), with its core inset by
4.80 um at the west and east edges and 7.56 um at the south and north. The
four banks stand in a row along the north edge of the core and the four
recorder memories along the south edge. Each bank is 1,059.84 x 1,330.56 um
(1,410,181 um2, within the specification's 1,410,500 um2). Both outlines are
read from the final databases of R15.

The signal pins lie on three edges. The spans below are those of the pin
centres in R15:

.. list-table::
   :header-rows: 1

   * - edge
     - layer
     - span
     - ports
   * - west
     - Metal3
     - y = 459.9 to 600.2 um
     - ``fe_valid``, ``fe_i``, ``fe_q``, ``clk_fe``, ``rst_fe_n``, next to
       the front end
   * - east
     - Metal3
     - y = 146.6 to 620.3 um
     - ``trk_`` stream, towards the carrier loop
   * - south
     - Metal2
     - x = 2,817.1 to 3,220.3 um
     - ``rp_`` stream and ``ahb_`` slave towards the decoder fabric,
       ``clk_dsp``, ``clk_rp``, ``hclk``, ``scan_clk``, ``rst_dsp_n``,
       ``rst_rp_n``, ``hresetn``, ``scan_mode``, ``scan_en``, ``scan_in``,
       ``scan_out``
   * - north
     - 
     - 
     - none, the banks sit along this edge

``clk_dsp``, ``clk_rp`` and ``hclk`` go straight to the multiplexer at the
root of their tree. ``ahb_htrans[0]`` is not connected, because the slave
serves NONSEQ and SEQ alike and decodes only ``ahb_htrans[1]``. Every other
port has a single buffer or delay cell inside the block. Inputs are
characterized for a driver no weaker than ``sg13g2_buf_2`` and outputs for a
load of 10 fF.

Signals route on Metal2 to TopMetal1 at the top and on Metal2 to Metal5 in
the banks. Metal1 carries only the cell rails, and no signal of the block
uses TopMetal2.

Supply
------

The block has one supply, VDD at 1.2 V, and its ground VSS. The supply pins
are horizontal TopMetal2 stripes, 33 for VDD and 33 for VSS, each 6 um wide
and running the whole core width (x = 4.80 to 4,344.96 um). They repeat every
60 um with each VSS stripe 12 um below its VDD stripe, from the lowest (VSS)
at y = 14.56 um to the highest (VDD) ending at y = 1,952.56 um. These stripes
are the receiver's TopMetal2 grid over the block's area, drawn with the
block, and the receiver's grid must join every one of them. Under them the
top's own cells hang on vertical TopMetal1 stripes (4 um wide, 50.4 um pitch)
over Metal1 rails, and each bank brings its supply up as 21 VDD and 21 VSS
vertical TopMetal1 stripes, which the TopMetal2 stripes cross with vias.

The static IR-drop limit of 3% per rail is shared out between the levels,
because their drops add. The bank has 1.5% (18 mV), counted from its
TopMetal1 pins, and the top has 1.5%, counted from the TopMetal2 stripes. The
drop in the receiver's own grid, along these stripes included, comes on top
of the block's 3%. Sign-off's static analysis holds every pin shape at the
ideal supply and draws the power of the sustained workload at the typical
corner:

.. list-table::
   :header-rows: 1

   * - level
     - share of the limit
     - run
     - VDD
     - VSS
   * - ``tsr_bank``
     - 1.5%
     - R15
     - 0.597 mV (0.050%)
     - 0.549 mV (0.046%)
   * - ``tsr_top``
     - 1.5%
     - R15
     - 0.494 mV (0.041%)
     - 0.629 mV (0.052%)

The top's analysis takes each bank as one block drawing its whole power, so
the sum of the two levels, 1.09 mV (0.09%) on VDD and 1.18 mV (0.10%) on
VSS, is an estimate.

Power
-----

Sign-off's power check takes the activity of the testbench's sustained
workload (111.2 us, every clock at its own period) at the typical corner. The
top's total adds the bank's own figure, four times, to that of its own cells:

.. list-table::
   :header-rows: 1

   * - part
     - run
     - power
     - of which clock trees
   * - ``tsr_bank``, one copy
     - R15
     - 56.46 mW
     - 20.47 mW
   * - ``tsr_top``, own cells and the four recorder memories
     - R15
     - 48.56 mW
     - 24.67 mW
   * - ``tsr_top`` with its four banks
     - R15
     - 274.39 mW
     - 

Clocks and modes
----------------

.. list-table::
   :header-rows: 1

   * - port
     - frequency
     - edge
     - drives
   * - ``clk_dsp``
     - 117.5 MHz
     - south
     - banks, broadcast, merge, tracker and report
   * - ``clk_fe``
     - 40 MHz
     - west
     - sample input and recorder writes
   * - ``clk_rp``
     - 100 MHz
     - south
     - replay reads
   * - ``hclk``
     - 50 MHz
     - south
     - AHB-Lite slave
   * - ``scan_clk``
     - 25 MHz
     - south
     - every flop, shift mode only

The five clocks are asynchronous to each other and none is divided or
generated inside the block.

There are two modes. In ``func``, ``scan_mode`` and ``scan_en`` are 0. In
``shift``, both are 1 and ``scan_clk`` drives every flop through a clock
multiplexer at the root of each functional tree. Capture with scan is not a
signed-off mode, so ``scan_mode`` must stay 0 in function.

Insertion delay
~~~~~~~~~~~~~~~

The receiver balances its ``clk_dsp`` tree against the block's insertion.
The specification bounds that insertion at the slow corner, to match the
receiver's other ``clk_dsp`` loads: at most 3.0 ns from a clock port to the
top's flops in every functional tree, and at most 5.1 ns from ``clk_dsp`` to
the bank flops. Each domain keeps its skew within 0.6 ns in each level, SRAM
clock pins included. ``scan_clk`` has no insertion bound. In shift its spread
over every top sink is held to 1.3 ns at slow and 0.55 ns at fast, as the
Keighley-TSR plan derives in section Clock trees.

The late arrival of the active edge at every sink, in ns, measured on R15,
both levels:

.. list-table::
   :header-rows: 1

   * - clock
     - sinks
     - slow, min / mean / max
     - typical
     - fast
     - bound
   * - ``clk_dsp``
     - top flops and lockup latches (4,174)
     - 2.281 / 2.459 / 2.672
     - 1.458 / 1.554 / 1.700
     - 0.983 / 1.052 / 1.157
     - at most 3.0 ns at slow
   * - ``clk_dsp``
     - bank flops (15,420)
     - 3.674 / 4.021 / 4.235
     - 2.362 / 2.596 / 2.782
     - 1.625 / 1.798 / 1.927
     - at most 5.1 ns at slow
   * - ``clk_dsp``
     - bank SRAM clock pins (16)
     - 3.858 / 4.040 / 4.197
     - 2.487 / 2.609 / 2.718
     - 1.728 / 1.814 / 1.894
     - bank skew
   * - ``clk_fe``
     - top flops (457)
     - 2.218 / 2.288 / 2.505
     - 1.395 / 1.444 / 1.603
     - 0.938 / 0.977 / 1.102
     - at most 3.0 ns at slow
   * - ``clk_fe``
     - recorder SRAM ``A_CLK`` (4)
     - 2.363 / 2.454 / 2.537
     - 1.490 / 1.565 / 1.632
     - 1.011 / 1.073 / 1.128
     - top skew
   * - ``clk_rp``
     - top flops (672)
     - 2.506 / 2.669 / 2.802
     - 1.542 / 1.648 / 1.756
     - 1.007 / 1.082 / 1.171
     - at most 3.0 ns at slow
   * - ``clk_rp``
     - recorder SRAM ``B_CLK`` (4)
     - 2.686 / 2.834 / 2.955
     - 1.661 / 1.765 / 1.863
     - 1.091 / 1.169 / 1.247
     - top skew
   * - ``hclk``
     - top flops (139)
     - 2.633 / 2.679 / 2.739
     - 1.619 / 1.664 / 1.722
     - 1.061 / 1.104 / 1.159
     - at most 3.0 ns at slow
   * - ``scan_clk``, shift
     - every top sink (5,454)
     - 2.321 / 2.925 / 3.238
     - 1.440 / 1.811 / 2.017
     - 0.975 / 1.210 / 1.351
     - spread 1.3 ns at slow, 0.55 ns at fast
   * - ``scan_clk``, shift
     - bank flops (15,420)
     - 4.188 / 4.563 / 4.761
     - 2.657 / 2.890 / 3.060
     - 1.798 / 1.972 / 2.096
     - none

Each corner was read in a session of its own, with sign-off's parasitics of
that corner. The arrivals count from the clock edge at the port, which a
``sg13g2_buf_2`` drives, and carry the 5% late derate. The top's sinks come
from the project's clock report on the R15 database. The bank flops and
bank SRAM pins come from a flat session of R15's top and bank netlists, each
with its own sign-off parasitics. The clock report's own
flat figure adds the bank's insertion timed from the bank's port behind a
``sg13g2_buf_2``, so it reads up to 0.43 ns later (4.669 ns at slow).

Port timing
-----------

The budgets of ``fe_``, ``trk_``, ``rp_`` and ``ahb_`` are given in the
Keighley-TSR interface, section Top ports. They count from the mean clock
arrival at the block's port registers, and so do the budgets of the other
timed inputs and outputs:

.. list-table::
   :header-rows: 1

   * - ports
     - mode
     - clock
     - input delay max, min
     - output delay max, min
   * - ``hresetn``
     - ``func``
     - ``hclk``
     - 11.0, 1.0 ns
     - 
   * - ``scan_in[k]``, ``scan_out[k]``
     - ``func``
     - the clock of chain k (see Scan)
     - 2.0, 0 ns
     - 2.0, 0 ns
   * - ``scan_in``, ``scan_en``
     - ``shift``
     - ``scan_clk``
     - 10.0, 1.0 ns
     - 
   * - ``scan_out``
     - ``shift``
     - ``scan_clk``
     - 
     - 10.0, -0.3 ns

In shift the functional ports keep their budgets, timed against
``scan_clk``. ``scan_mode`` is held for a whole test and is not timed.

Resets
------

- Each reset is active low and may be asserted asynchronously at any time,
  alone or together with others.
- ``rst_dsp_n``, ``rst_fe_n`` and ``rst_rp_n`` may also be released
  asynchronously. The block releases them through its own synchronizers, and
  their assertion is timed to reach every flop within one period of the
  domain's clock.
- ``hresetn`` must be released synchronously to ``hclk``, as AHB-Lite
  requires. It resets the slave directly and is timed as an ``hclk`` input
  with the ``ahb_`` budget.
- Every clock must run while its reset is asserted, and each reset must be
  held for at least the length below.
- When all four resets are asserted together, as at power-up, the crossings
  are cleared at once and only the synchronizers need clock edges after
  release.
- In ``scan_mode`` the synchronizers are bypassed, so the tester drives every
  reset directly.

.. list-table::
   :header-rows: 1

   * - reset
     - clock
     - minimum assertion
   * - ``rst_dsp_n``
     - ``clk_dsp``
     - 40 cycles (340 ns)
   * - ``rst_fe_n``
     - ``clk_fe``
     - 20 cycles (500 ns)
   * - ``rst_rp_n``
     - ``clk_rp``
     - 35 cycles (350 ns)
   * - ``hresetn``
     - ``hclk``
     - 24 cycles (480 ns)

Each length covers the restart of every crossing that the reset clears, as
the Keighley-TSR plan derives in section Resets. A shorter reset lets the
restart finish after the release, and the crossing is not used until then.

Scan
----

Shift is the only test mode that is signed off. The tester holds
``scan_mode`` at 1 for the whole test, which selects ``scan_clk`` at the root
multiplexer of every top tree and bypasses the reset synchronizers. It keeps
every reset released and raises ``scan_en`` to shift, which also enables
every clock gate. ``scan_clk`` runs at 25 MHz (40 ns) and reaches the banks
through the top's ``clk_dsp`` tree.

The 24 chains, counted on R15's netlists of both levels:

.. list-table::
   :header-rows: 1

   * - ``scan_in`` and ``scan_out`` bits
     - tree
     - chains
     - length
   * - 4b to 4b+3, b = 0 to 3
     - ``clk_dsp``
     - chains 0 to 3 of bank b, each entered through a lockup latch and left
       through a top flop
     - 964, 965, 964, 966
   * - 16 to 20
     - ``clk_dsp``
     - the top's own ``clk_dsp`` flops
     - 828, 828, 829, 828, 829
   * - 21
     - ``clk_fe``
     - the top's ``clk_fe`` flops
     - 457
   * - 22
     - ``hclk``
     - the top's ``hclk`` flops
     - 139
   * - 23
     - ``clk_rp``
     - the top's ``clk_rp`` flops
     - 672

A chain's length is the number of ``scan_clk`` cycles from ``scan_in`` to
``scan_out`` and equals its flop count. The 20,846 scan flops (15,420 of them
in the banks) and 16 lockup latches load in 966 cycles, 38.64 us at 25 MHz.
A shift simulation of R15's top netlist with its banks passed through all
24 chains with these lengths (``make scan-sim-top``).

Every chain stays inside one clock tree and one level. Each bank chain enters
its bank through a lockup latch (``sg13g2_dllrq``) on the top's ``clk_dsp``
tree, open while the clock is low. That gives the hop into the bank half a
``scan_clk`` period (20 ns) of hold margin against the bank's later tree. The
bank's falling-edge flops stand first in its chains. Every register on a scan port path
is a top register, and the balanced top trees keep them within the port skew
check in shift.

Open items
----------

- The figures in these notes come from R15, the clean ``make signoff`` of
  commit 4539df4, which gave SIGNOFF PASS at both levels (the top's
  sign-off run a second time on the same build, the first having stopped in
  its DRC). ``signoff run --release`` passed on both levels; this is
  release 1.0.
- Neither level draws metal fill: the flow's fill stage copies the routed
  database, and the rows hold filler cells only. Sign-off did not run the
  kit's density rules, which apply after fill, so metal density is left to
  the receiver's fill and its density check over the whole chip.
- The functional SDC of release 1.0 sets no exception between ``clk_fe``
  and ``clk_rp``: the recorder's Gray pointer into ``clk_rp`` is timed as a
  synchronous path (eleven hold buffers in R15), which is stricter than the
  crossing needs. The SDC at this commit bounds both directions to 10 ns
  with ``-ignore_clock_latency`` and no hold check, like the other pairs of
  asynchronous clocks. No path joins ``clk_dsp`` and ``clk_rp``. These notes
  will give release 1.1's figures once its clean run has passed.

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

For R23, the clean run of release 1.1, ``make handoff`` ran in R23's own
clone and build after its top sign-off and ``--release`` run had passed, so
the views are written from the databases that sign-off passed. The
rising-edge insertion that the top's models carry at each clock port,
earliest and latest sink, in ns (the read-back log of that run):

.. list-table::
   :header-rows: 1

   * - port
     - slow
     - typical
     - fast
   * - ``clk_dsp``
     - 2.222 / 4.085
     - 1.388 / 2.646
     - 0.935 / 1.854
   * - ``clk_fe``
     - 1.752 / 2.215
     - 1.123 / 1.431
     - 0.781 / 1.000
   * - ``clk_rp``
     - 1.734 / 2.144
     - 1.112 / 1.396
     - 0.769 / 0.981
   * - ``hclk``
     - 2.077 / 2.139
     - 1.316 / 1.375
     - 0.907 / 0.962
   * - ``scan_clk``, shift
     - 2.184 / 4.416
     - 1.360 / 2.837
     - 0.923 / 1.974

They carry neither the OCV derate nor a driving cell at the port, so they
read earlier than the clock report's figures under Insertion delay.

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

Every path between two different clocks is a crossing through the block's
own synchronizers or handshakes, and the functional SDC bounds each such
path by ``set_max_delay -ignore_clock_latency`` with no hold check, in both
directions. The clock pair report (``make top-clock-pairs``) lists each
ordered pair of the functional mode with its timed endpoints and bound; the
figures are those of R23, the clean run of release 1.1, from its
run record:

.. list-table::
   :header-rows: 1

   * - launch
     - capture
     - endpoints
     - bound
   * - ``clk_dsp``
     - ``clk_fe`` / ``clk_rp`` / ``hclk``
     - 6 / 0 / 36
     - 8.51 / none / 8.51 ns
   * - ``clk_fe``
     - ``clk_dsp`` / ``clk_rp`` / ``hclk``
     - 38 / 14 / 17
     - 8.51 / 10.0 / 20.0 ns
   * - ``clk_rp``
     - ``clk_dsp`` / ``clk_fe`` / ``hclk``
     - 0 / 2 / 32
     - none / 10.0 / 10.0 ns
   * - ``hclk``
     - ``clk_dsp`` / ``clk_fe`` / ``clk_rp``
     - 196 / 19 / 57
     - 8.51 (2 at 20.0) / 20.0 / 10.0 (2 at 20.0) ns

The bound is the shorter of the two periods, so that a Gray pointer's bits
or a held word settle within one cycle of the faster clock; the paths from
``hresetn``, which is timed as an ``hclk`` input, are bounded to one
``hclk`` period (20 ns). Release 1.1 adds the two ``clk_fe``/``clk_rp``
rows, among them the recorder's Gray write pointer and its active flag into
``clk_rp``. Release 1.0 timed those 16 endpoints as synchronous paths, at
5 ns with hold checked, and put eleven hold buffers on them (R15); R23 has
none there. No path joins ``clk_dsp`` and ``clk_rp`` in either direction, so
that pair needs no bound. Inside each clock the paths are timed by clock
edges.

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

The late arrival of the active edge at every sink, in ns, measured on R23,
the clean run of release 1.1:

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
     - 2.321 / 2.518 / 2.716
     - 1.479 / 1.580 / 1.727
     - 0.993 / 1.066 / 1.177
     - at most 3.0 ns at slow
   * - ``clk_dsp``
     - bank clock pins (4)
     - 2.540 / 2.652 / 2.840
     - 1.592 / 1.675 / 1.811
     - 1.072 / 1.136 / 1.241
     - top skew
   * - ``clk_dsp``
     - latest bank flop, estimated (see below)
     - 4.812
     - 3.067
     - 2.102
     - at most 5.1 ns at slow
   * - ``clk_fe``
     - top flops (457)
     - 2.201 / 2.273 / 2.683
     - 1.385 / 1.437 / 1.703
     - 0.933 / 0.973 / 1.159
     - at most 3.0 ns at slow
   * - ``clk_fe``
     - recorder SRAM ``A_CLK`` (4)
     - 2.254 / 2.378 / 2.667
     - 1.422 / 1.507 / 1.687
     - 0.958 / 1.022 / 1.146
     - top skew
   * - ``clk_rp``
     - top flops (672)
     - 2.723 / 2.799 / 2.934
     - 1.675 / 1.724 / 1.825
     - 1.088 / 1.128 / 1.210
     - at most 3.0 ns at slow
   * - ``clk_rp``
     - recorder SRAM ``B_CLK`` (4)
     - 2.505 / 2.578 / 2.646
     - 1.529 / 1.590 / 1.653
     - 0.990 / 1.042 / 1.098
     - top skew
   * - ``hclk``
     - top flops (139)
     - 2.450 / 2.478 / 2.513
     - 1.534 / 1.561 / 1.594
     - 1.034 / 1.061 / 1.090
     - at most 3.0 ns at slow
   * - ``scan_clk``, shift
     - every top sink, bank clock pins included (5,454)
     - 2.372 / 2.832 / 3.218
     - 1.474 / 1.765 / 2.030
     - 0.997 / 1.186 / 1.378
     - spread 1.3 ns at slow, 0.55 ns at fast

Each corner was read in a session of its own, with sign-off's parasitics of
that corner, by the project's clock report (``make top-clock-report``; the
typical corner in a run of its own with ``CORNERS=typ``). The arrivals count
from the clock edge at the port, which a ``sg13g2_buf_2`` drives, and carry
the 5% late derate. Skew at slow is 0.519 ns on ``clk_dsp`` (bank clock pins
included), 0.482 on ``clk_fe``, 0.429 on ``clk_rp`` and 0.064 on ``hclk``;
the spread of ``scan_clk`` over the top sinks in shift is 0.846 ns at slow
and 0.381 ns at fast. The latest bank flop is estimated as the latest bank
clock pin plus the bank's own latest flop timed from its port behind a
``sg13g2_buf_2`` (1.972, 1.256 and 0.861 ns); on R15 that estimate read up to
0.43 ns later than a flat session of both netlists, which gave the bank
flops 3.674 / 4.021 / 4.235 ns at slow, 2.362 / 2.596 / 2.782 at typical
and 1.625 / 1.798 / 1.927 at fast, and the bank SRAM clock pins 3.858 /
4.040 / 4.197 ns at slow. No flat session was run on R23.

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
- Every clock must run while its reset is asserted, and each reset should be
  held for at least the length below. A shorter one is allowed; its crossings
  restart after the release and are not used until then.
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
     - 963, 964, 963, 965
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
``scan_out``. A chain of the top's own equals its flop count. A bank chain
measures one less than its flops, exit flop included, because its
falling-edge head flop takes each bit in the cycle in which the tester
applies it, and the lockup latch holds no bit. The 20,846 scan flops (15,420
of them in the banks) and 16 lockup latches load in 965 cycles, 38.60 us at
25 MHz. A shift simulation of R15's top netlist with its banks passed through
all 24 chains (``make scan-sim-top``). Its lockup latches were of the other
phase and held one bit each, so the bank chains' lengths above are counted
from R15's flops and have not yet been simulated.

Every chain stays inside one clock tree and one level. Each bank chain enters
its bank through a lockup latch (``sg13g2_dlhrq``) beside its ``scan_in``
port, on the top's ``clk_dsp`` tree and open while the clock is high. The
bank's falling-edge flops stand first in its chains. The latch passes the
tester's bit during the high phase and holds it across the falling edge, at
which the bank's head flop takes it, so the hop into the bank has half a
``scan_clk`` period (20 ns) of hold margin less the bank's later tree, at
least 17.3 ns. Every register on a scan port path is a top register, and the
balanced top trees keep them within the port skew check in shift.

Spare cells and metal-only changes
----------------------------------

Both levels carry clusters of spare gates for a logic fix after the masks
are made. Each cluster holds two ``sg13g2_inv_2``, two ``sg13g2_nand2_2``,
two ``sg13g2_nor2_2``, one each of ``sg13g2_a21oi_2``, ``sg13g2_o21ai_1``,
``sg13g2_mux2_2`` and ``sg13g2_xor2_1``, two ``sg13g2_buf_2`` and one
``sg13g2_sdfrbpq_1``, with their inputs tied low through four
``sg13g2_tielo`` of the cluster. Instances are named
``spare_cNNN_TYPE_K`` and tie nets ``spare_cNNN_lowK``.

.. list-table::
   :header-rows: 1

   * - level
     - clusters
     - spare cells
     - where
   * - ``tsr_bank``, in each of the four banks
     - 48
     - 624 and 192 tie cells
     - one in each cell of a 6 x 8 grid over the core
   * - ``tsr_top``
     - 68
     - 884 and 272 tie cells
     - one in each cell of a 25 x 12 grid that holds rows: the band between
       the banks and the recorder memories, and the region east of the
       memories

The utilization report of ``make signoff`` lists every cluster with its
centre, and the greatest distance from a row to the nearest cluster, which
the plan holds to 200 um. The spare flops are clocked by ``clk_dsp`` at both
levels and held in reset by their tied ``RESET_B``.

A metal-only change starts from a level's final database and changes only
wires and vias:

1. Copy ``6_final.odb`` and ``6_final.sdc`` into the results of a new flow
   variant, as ``6_1_fill.odb`` and ``6_1_fill.sdc``.
2. In OpenROAD, read the database and pick the spares nearest the fix from
   the utilization report. Clear ``dont_touch`` on those spares and on the
   tie nets that they leave, and on nothing else.
3. Run ``global_route -start_incremental``. Disconnect the chosen spare
   inputs from their tie nets and connect the spares to the logic nets of
   the fix; a spare flop that joins another domain moves its ``CLK`` to a
   leaf net of that tree, and its ``RESET_B`` to the domain's reset.
4. Destroy the wires (``odb::dbWire_destroy``) of every net whose pins
   changed, then run ``global_route -end_incremental`` and
   ``detailed_route``.
5. Write the database, run the variant's ``do-6_report`` and ``do-gds``, and
   run sign-off on the result.

No step places, moves, resizes or removes an instance, and none removes or
places fill or decap. ``detailed_placement`` and ``filler_placement`` are not
run. The base layers (``Activ``, ``GatPoly``, ``Cont``, the wells and
implants) must come out unchanged: an XOR of those layers between the old
and the new GDS is empty. No metal-only change has been made to either
level.

Decoupling capacitance
----------------------

Each level fills its rows with ``sg13g2_decap_8`` and ``sg13g2_decap_4``
(``decap_N``, locked) before detailed routing, keeping a slot of free sites
every 100 um of each row for ECO cells. The plan sizes them against the
level's own switching charge, so a bank needs no decap from the top.

Open items
----------

- The crossing bounds, the clock insertion and the hold buffer figures
  above come from R23, the clean ``make signoff`` of commit 79397e6 and the
  run of release 1.1, which gave SIGNOFF PASS at both levels (the top's
  sign-off run a second time on the same build, the first having been
  stopped in its DRC) and passed ``signoff run --release`` on both levels;
  its views were written by ``make handoff`` from its own databases. R23's
  top draws 48.77 mW of its own on the workload (R15 48.56 mW) and 274.59 mW
  with its banks, and carries 359 hold buffers (5,862.3 um2, 0.83% of its
  standard cells; R15 606, 1.40%), the bank 284 (0.79%) in both. The other
  figures in these notes (outline and pins, drop, scan chains) come from
  R15, the clean ``make signoff`` of commit 4539df4 and the run of release
  1.0. The outlines are the same in R23 (both runs recorded the same die
  areas in runs/signoff.csv); the pin spans were not measured again on R23.
- Neither level draws metal fill: the flow's fill stage copies the routed
  database, and the rows hold filler cells only. Sign-off did not run the
  kit's density rules, which apply after fill, so metal density is left to
  the receiver's fill and its density check over the whole chip.

R16 to R18: trials of the release 1.1 flow
==========================================

Release 1.1 changes four things against release 1.0 (R15): the functional
SDC bounds the crossings between ``clk_fe`` and ``clk_rp``, the tree step
gives far and late memory clock pins drivers of their own, the shift-hold
session and the routed ECO read their SDC after the parasitics, and a
routed pass removes hold buffers that keep far more slack than the margin.
R16 ran that flow (commit 386abf3 with the trim pass's fix of abb2973) in
the main checkout at four threads, with an empty ``build/``, on a machine
other than R15's. R17 was ``make signoff SIGNOFF_JOBS=12`` of abb2973 in a
fresh clone; it was stopped after the bank, because its top's sign-off
could not end before the landing and R16 had already shown the changes of
R18 to be needed. R18 tried those changes on R16's placement.

.. list-table::
   :header-rows: 1

   * - run
     - flow
     - stages
     - outcome
   * - R16
     - 386abf3 + abb2973, main checkout
     - both levels to GDS; bank sign-off (own ``--out``); top sign-off
       (own ``--out``) and own checks
     - bank SIGNOFF PASS with R15's figures; top see below
   * - R17
     - abb2973, ``make signoff`` in a fresh clone
     - bank to views and its sign-off, recorded; top to the ECO's trim
       pass, then stopped
     - bank SIGNOFF PASS, same figures as R16; top identical to R16 as
       far as it ran
   * - R18
     - tree step climbing to the mean (no lead), R16's placement
     - tree step to the routed ECO's edit pass, then stopped
     - routed ECO still moved one memory clock pin
   * - R18c
     - 30ab91a, R16's placement
     - tree step to GDS; sign-off ``--only`` the timing, electrical,
       placement and routing checks (DRC, LVS and IR not run); own hold,
       clock and clock pair reports
     - every check run passed; 13 surplus hold buffers

Bank
----

The bank's tree step hung its four SRAM clock pins on leaves 28 to 57 um
away, so none needed a driver of its own, and the bank is R15's: 284 hold
buffers (273 from the tree step, 2 from global routing, 9 from the routed
ECO) and, from R16's sign-off, setup +0.33474 ns and hold +0.10177 ns, the
same figures as R15 to the last digit. Its shift-hold session now reads the
SDC on placement estimates and takes
``u_fft.g_stage[4].g_rotator.u_rotator.operand_sum[13]`` as its port
reference (1.954 ns against a mean of 1.955 ns at slow, 0.965 against 0.965
at fast), and adds no buffer, as in R15. The sign-off's DRC took 1,288 s
(R15 1,557 s).

Clock crossings
---------------

The clock pair report (``make top-clock-pairs``) on R16's final database,
functional mode, with the SDC of release 1.0 and with that of 1.1. Only the
two ``clk_fe``/``clk_rp`` rows change; no path joins ``clk_dsp`` and
``clk_rp`` in either direction, so that pair needs no bound:

.. list-table::
   :header-rows: 1

   * - launch
     - capture
     - endpoints
     - bound, release 1.0
     - bound, release 1.1
   * - ``clk_dsp``
     - ``clk_dsp``
     - 324 + 12,277
     - clock edges, 4.255 and 8.51 ns
     - unchanged
   * - ``clk_dsp``
     - ``clk_fe`` / ``clk_rp`` / ``hclk``
     - 6 / 0 / 36
     - max_delay 8.51 / none / 8.51 ns
     - unchanged
   * - ``clk_fe``
     - ``clk_dsp`` / ``clk_fe`` / ``hclk``
     - 38 / 1,230 / 17
     - max_delay 8.51 / clock edges 25.0 / max_delay 20.0 ns
     - unchanged
   * - ``clk_fe``
     - ``clk_rp``
     - 14
     - clock edges, 5.00 ns, hold checked
     - max_delay 10.0 ns, no hold check
   * - ``clk_rp``
     - ``clk_fe``
     - 2
     - clock edges, 5.00 ns, hold checked
     - max_delay 10.0 ns, no hold check
   * - ``clk_rp``
     - ``clk_dsp`` / ``clk_rp`` / ``hclk``
     - 0 / 2,080 / 32
     - none / clock edges 10.0 / max_delay 10.0 ns
     - unchanged
   * - ``hclk``
     - ``clk_dsp`` / ``clk_fe`` / ``clk_rp`` / ``hclk``
     - 196 / 19 / 57 / 385
     - max_delay 8.51 (2 at 20.0) / 20.0 / 10.0 (2 at 20.0) / clock edges 20.0 ns
     - unchanged

With the old SDC the report fails as it should::

   FAIL: clk_fe to clk_rp: 14 endpoints are timed by clock edges, 5.00 ns, not bounded by a max_delay
   FAIL: clk_rp to clk_fe: 2 endpoints are timed by clock edges, 5.00 ns, not bounded by a max_delay

The eleven functional crossing buffers of R15 are gone: R16's hold account
has no functional crossing buffer.

Top, R16
--------

The tree step gave three clock pins drivers of their own: ``u_bank1``'s
``clk_dsp`` (502 um from the nearest leaf with room), the read clock of
``g_mem[0]`` (994 um) and the write clock of ``g_mem[2]`` (403 um). Two more
SRAM pins were over 0.05 ns late on the estimates and got drivers from
their leaf's input net. The tree step inserted 165 hold buffers (R15 289).
The shift-hold session took ``u_merge.capture_last[0]`` as its reference
(2.965 ns against a mean of 2.944 ns at slow, 1.189 against 1.230 at fast)
and added 44 buffers (R15 112, R13 792). Global routing added 55, the trim
pass removed 18 of 264, and the routed shift and func passes added 33 and 8,
287 in all.

Three weaknesses showed:

- The routed ECO's guard still moved ``g_mem[3]``'s write clock, 0.206 ns
  late after routing although the tree step had given it a driver, and found
  the read clocks of ``g_mem[0]`` and ``g_mem[1]`` late with their feed net
  full. A driver fed from the leaf's input net alone left these pins late.
- The own clock report failed: the far-leaf repeaters had taken every leaf
  off ``clkbuf_4_14__f_fe_clk`` but one register that the tree builder had
  hung on that buffer directly, 807 um away
  (``FAIL: leaf wire of u_clock_mux_fe is 807.0 um``).
- Sign-off's shift hold at fast was +0.068 ns, under the 0.1 ns that the
  routed ECO aims at. The worst paths run from the sample FIFO on the
  ``clk_fe`` tree into the broadcast registers on ``clk_dsp``'s western
  tree. The ``scan_clk`` net to the four tree multiplexers carried nine
  antenna diodes from routing, 13 loads against the fanout limit of 8, and
  the func pass, after the shift pass had repaired hold, split it with two
  ``sg13g2_buf_1`` cells, one for the ``clk_fe`` and ``clk_rp`` multiplexers
  (0.295 ns) and one for the other two. The trees moved apart in shift, and
  two shift crossing buffers were left with more than 0.5 ns.

R16's sign-off with its own ``--out`` (the timing checks first, then the
whole run)::

   figures: power_mw=274.7 period_ns=8.51 setup_slack_ns=0.07456 hold_slack_ns=0.06822
            timed_endpoints=38184 exceptions=35 excepted_endpoints=11226
   hold: func slow +0.303, typ +0.183, fast +0.098; shift slow +0.204, typ +0.115, fast +0.068

Hold buffers by cause, from the own hold report:

.. list-table::
   :header-rows: 1

   * - cause
     - R15
     - R16
   * - SRAM inputs
     - 207
     - 99
   * - scan shift paths
     - 35
     - 25
   * - port outputs held 0.3 ns
     - 184
     - 121
   * - crossings of trees of unequal depth
     - 100 (11 func, 89 shift)
     - 42 (shift)
   * - port outputs without hold time
     - 51
     - 0
   * - register to register
     - 29
     - 0
   * - total
     - 606 (9,895.7 um2, 1.40%)
     - 287 (4,686.6 um2, 0.67%)
   * - on paths with more than 0.5 ns in every mode
     - 182
     - 2

Fixes tried in R18
------------------

- A late SRAM clock pin climbs the tree: its driver takes its feed one
  level up at a time, a step that gains nothing is taken back, until the
  pin leads its tree's mean flop. R18 stopped at the mean and the guard
  still moved ``g_mem[0]``'s read clock, 0.121 ns late after routing on a
  1 mm feed, so the pins now climb until they lead by 0.1 ns.
- A clock sink over 400 um from its driver gets a copy of the driver beside
  it, or the driver itself moves where all its loads are far.
- Each tree multiplexer gets its own ``sg13g2_buf_8`` for ``scan_clk`` in the
  routed edit pass, placed at the port buffer, and the diodes on the shared
  net follow their branch, three to a branch on R16's route.

R18c
----

R18c ran the tree step, routing, the routed ECO and the finish step of
commit 30ab91a on R16's placement (``3_place.odb``, copied), at four
threads. In the tree step the far-sink pass moved ``clkbuf_4_14__f_fe_clk``
beside the one register left on it, and seven SRAM clock pins climbed the
tree, for example::

   Memory clock u_recorder_mem.g_mem\[2\]...B_CLK at 2.288 ns, tree mean 2.193 ns: clkpin_6_rp_clk from clknet_4_1__leaf_rp_clk
   Memory clock u_recorder_mem.g_mem\[2\]...B_CLK at 2.279 ns, tree mean 2.193 ns: clkpin_6 up from clknet_4_1__leaf_rp_clk to clknet_3_0_0_rp_clk
   Memory clock u_recorder_mem.g_mem\[2\]...B_CLK at 2.101 ns, tree mean 2.193 ns: clkpin_6 up from clknet_3_0_0_rp_clk to clknet_1_0_0_rp_clk
   Memory clock u_recorder_mem.g_mem\[2\]...B_CLK at 2.000 ns on clkpin_6_rp_clk

The routed edit pass moved no memory clock pin
(``Memory clock pins moved: 0``), gave the four scan clock multiplexers
their own drivers with three diodes on each branch, and moved ``u_bank0``'s
clock pin one level up its leaf (0.455 ns after the earliest ``clk_dsp``
flop). The tree step inserted 143 hold buffers, the shift session 45
(reference ``u_merge.capture_last[0]``, 2.965 ns against a mean of 2.950 ns
at slow), global routing 63, the trim pass removed 29 of 251, and the routed
shift and func passes added 56 and 2: 280 in all.

Sign-off ``--only`` parasitics, electrical, corners, slack, clocks,
exceptions, sdc, crossings, constrained, power, placement, routing and
antenna, with its own ``--out``, passed all 13::

   figures: cell_area_um2=7.029e+05 power_mw=274.75 period_ns=8.51 setup_slack_ns=0.12273
            hold_slack_ns=0.10013 timed_endpoints=38180 exceptions=35 excepted_endpoints=11218
   hold: func slow +0.272, typ +0.163, fast +0.101; shift slow +0.265, typ +0.163, fast +0.100

The own clock report passed in both modes (farthest sinks 364 um on
``clk_dsp``, 288 on ``clk_fe``, 372 on ``hclk``, 112 on ``clk_rp``), and so
did the clock pair report. The ``clk_fe`` skew at slow, 0.584 ns, is close to
the 0.6 ns limit, because the write clocks now lead the tree's mean flop by
up to 0.235 ns. The hold report passed with 280 buffers (4,572.3 um2,
0.65%), by cause: SRAM inputs 77, scan shift paths 27, port outputs held
0.3 ns 120, shift crossings 54, register to register 2. 13 of them keep
more than 0.5 ns in every mode, against a target of none. Twelve are
crossings from the sample FIFO into the broadcast registers, which only
shift times, inserted by the routed shift pass after the trim pass had run.
Several share an endpoint (``hold21137`` and ``hold21138`` end at
``block_data[7]``, ``hold21148`` and ``hold21149`` at ``block_data[8]``), so
the pass delayed the paths of one endpoint at more than one point, and these
cells kept 0.54 to 0.79 ns. The thirteenth sits on a recorder write address
at 0.503 ns.

R18d ran the trim pass once more on R18c's routed database, followed by
the finish step: it removed 13 of 280 buffers, and the same sign-off
``--only`` run passed all 13 checks with unchanged figures (setup
+0.12273 ns, hold +0.10013 ns, 274.75 mW, cell area 702,680 um2). The hold
report then counted 267 buffers (4,360.0 um2, 0.62%), 2 of them still over
0.5 ns: their paths keep less than the trim margin of 0.2 ns without them,
and a smaller delay cell in their place was not tried. The own clock report
passed in both modes. From this run on, the routed ECO runs the trim pass a
second time after the func pass.

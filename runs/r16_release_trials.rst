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
     - tree step to GDS
     - see below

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

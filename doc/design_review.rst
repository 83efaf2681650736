Design review
=============

Each finding was shown on the plan with a concrete failing case, and the plan
was fixed before design work. R1 to R16 are findings against the first plan.
R17 to R19 are findings against the reset, configuration and merge rules that
those fixes introduced.

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 30 24

   * - id
     - failing case
     - severity
     - fix
     - cover
   * - R1
     - In shift, ``scan_clk`` reached top flops through unequal functional
       trees (``clk_dsp`` about 3.0 ns, ``hclk`` about 1.2 ns). The crossings
       stay timed in shift, so about 280 ``hclk`` to ``clk_dsp`` paths became
       same-clock hold paths near -1.6 ns, and the scan port registers spread
       1.8 ns.
     - serious
     - The four top trees are built to one insertion delay, 2.4 to 3.0 ns;
       bank chains enter through a lockup latch and leave through a top flop,
       so every scan port register is a top register.
     - signoff timing in shift at both levels; skew script in shift; hold
       repair by cause
   * - R2
     - The later FFT delays move only on a push, so the second half of a
       block's last spectrum left with the next block's first frame, about
       2,900 cycles late at COUNT 1,024, and never if samples stopped.
     - serious
     - One flush frame of zeros after the last hypothesis, with no result;
       the merge list is double-buffered.
     - bench run ``report`` (samples stop after one block, every last result
       reaches the list); run ``count`` (COUNT 1,024 reported within one
       block time); FFT unit bench (last frame complete after the flush)
   * - R3
     - Enabling bank 3 during block k made list k wait for a bank that first
       reports in block k+1, and a retune written as RATE_BASE, swap,
       RATE_STEP ran one block with a mixed set.
     - serious
     - Pending bank registers take effect together at the swap after a
       COMMIT; the enable mask is latched with each block at its swap.
     - bench run ``config`` (mask changed in mid-block, retune with a swap
       between RATE_BASE and RATE_STEP)
   * - R4
     - ``rst_fe_n`` alone moved the FIFO write pointer from Gray 0101 to 0000
       while the read side held 6, so the read side could see 0001 or 0100,
       read stale words and shift every later swap. A write into a domain in
       reset was never acknowledged, and a packet cut by a reset had no
       ``tlast``.
     - serious
     - A reset of either side clears both sides of each crossing, released
       through a synchronizer in each clock; an access to a domain in reset
       gets ERROR; ``tvalid`` is low in reset; report packets carry a sequence
       number; each reset has a minimum length.
     - bench runs ``resets`` (each reset alone in mid-traffic, minimum
       lengths from a random start, alone and together), ``sweep`` (resets
       across the cycles of the sample crossing) and ``registers`` (access in
       the first cycle after each reset); top-control unit bench
   * - R5
     - The fabric releases ``hresetn`` after edge k and may issue a NONSEQ at
       k+1. Behind a two-flop synchronizer the slave was still in reset at
       k+1 and lost the write.
     - serious
     - ``hresetn`` resets the slave directly and is timed as an ``hclk``
       input.
     - bench run ``registers``; top-control unit bench (access in the first
       cycle after ``hresetn``, minimum-length and short)
   * - R6
     - A bank with COUNT 0 sent no ``res_last``, so the list never closed and
       no report was sent; a count above 1,024 wrapped ``res_hyp``.
     - serious
     - Exactly one ``res_last`` result per bank and block, a null result at
       COUNT 0; COUNT is limited to 1,024 when written.
     - bench run ``count`` (COUNT 0, 1 and 1,024, and a write of 5,000)
   * - R7
     - A clipped tone has corner samples of magnitude 181 and reaches N x 181
       in one component (23,170 at N = 128, and 20,692 for a tone at bin 33),
       beyond an output of 8 + L bits (16,383 at 15 bits), so the peak wrapped
       and the wrong rate ranked first.
     - serious
     - One guard bit, 8 + L + 1 = 16-bit output; the power stays below 2^30.
     - FFT unit bench (clipped tones at bins 0, 1, 33, 64 and 127 at
       L = 7); bench run ``clip``
   * - R8
     - Only the newest end of the window was guarded. A full-window replay
       stalled by ``rp_tready`` for about 20 us while recording had its
       oldest word overwritten, jumped 82 ms unflagged, and both ports could
       meet on one address. The window was given as 82 ms, not 81.92 ms.
     - serious
     - Every beat is checked against the synchronized write pointer with a
       guard of 4 beats at both ends; a failing beat ends the packet with
       overrun counted; frozen replay covers all 8,192 samples.
     - bench run ``recorder`` (full-window replay with a long stall while
       recording, newest-end guard, frozen replay of all 8,192 samples);
       recorder unit bench
   * - R9
     - The plan quoted the SRAM address hold (0.85 ns slow) for every input;
       DIN needs 1.03 ns slow and 0.40 ns fast.
     - minor
     - One delay cell per driven SRAM input budgeted; bit masks tied high.
     - hold repair by cause
   * - R10
     - A 0.5 ns SRAM clock lead put SRAM pins outside the 0.6 ns skew window,
       which SRAM pins count in.
     - minor
     - SRAM pins count; lead at most 0.3 ns; hold closed with delay cells.
     - skew script with SRAM pins listed
   * - R11
     - The plan assumed signoff does not measure skew and latency. It does,
       but for one level's own registers, without SRAM clock pins and
       without the banks' flops at the top.
     - minor
     - The project's scripts measure skew with SRAM pins and flat insertion
       to bank flops.
     - those scripts, each seen to fail once on a bad input
   * - R12
     - The falling-edge capture argument had setup and hold reversed.
     - minor
     - Corrected: setup has T/2 plus the skew, hold T/2 less it, so with
       bank flops 2.7 ns late (2.1 ns of bank tree and 0.6 ns of top skew)
       setup has 6.96 ns and hold 1.56 ns; the scheme stays for its margin at
       every corner.
     - signoff timing of ``bb_`` and ``cfg_`` at all corners; flat timing
   * - R13
     - At real slews and loads, clock to DOUT is about 5.35 ns (256x32) and
       7.47 ns (1024x32), not the figures in the budget table.
     - minor
     - Budgets recomputed, 2.64 ns and 1.86 ns; both close.
     - placed and signoff timing
   * - R14
     - A first-stage read at w - N/2 plus the macro's read register gives a
       delay of N/2 + 1 or N/2 + 2.
     - minor
     - The read runs behind the write by the delay less the loop's two
       register stages (read address = write address + 194 modulo 256 at
       N = 128); the memory is at least twice the delay deep.
     - FFT unit bench against the model
   * - R15
     - A swap exchanged the halves at once, so the transform in flight read
       part of the new block.
     - minor
     - Each transform latches its read half at its start.
     - bench run ``clip`` (next swap during hypothesis 2)
   * - R16
     - During a fade P grew without bound; Newton-Raphson from a fixed seed
       diverged once S x0 > 2; with R = 0 the reciprocal overflowed.
     - minor
     - Leading-zero normalization before the iteration; P halved as a whole
       while a diagonal element exceeds TRK_PMAX, so its correlations are
       kept; a floor on R; every number format specified.
     - tracker unit bench, sequence ``fade``; bench run ``fade``
   * - R17
     - ``rst_fe_n`` alone cleared the FIFO's read pointer and synchronized
       write pointer in ``clk_dsp`` asynchronously while the block counter
       there ran on, so "not empty" could pulse and the counter take a
       partial increment (63 to 127), giving an early ``bb_swap``.
       ``hresetn`` likewise cleared held write data while a live ``clk_dsp``
       register was loading it.
     - serious
     - Assertion is synchronized into the far domain as well as release;
       each side first stops using the crossing, and only then are pointers,
       handshakes and held data cleared on both sides; the sequence is part
       of each reset's minimum length.
     - bench run ``sweep`` (``rst_fe_n`` and ``rst_dsp_n`` swept across the
       FIFO transfer, swaps checked); top-control unit bench, which flags any
       Gray pointer copy that changes by more than one bit
   * - R18
     - The top and a bank could apply different rate sets to one block: a
       COMMIT followed by a pending write before the swap, or a COMMIT within
       a cycle or two of ``bb_swap``.
     - serious
     - COMMIT takes a snapshot that later pending writes cannot change;
       ``cfg_`` and ``bb_`` have equal depth; the top mirrors each bank's
       staged set at the launch stage and takes the enable mask there, so its
       copy changes in the cycle in which the banks see the swap; a write in
       the swap's cycle lands after the swap. SET_BLOCK[b] gives the sequence
       number of the first block searched with the committed set, so software
       knows which reports used it.
     - bench run ``config`` (a pending write after COMMIT; COMMIT swept
       across the cycles around a swap); top-control unit bench (SET_BLOCK
       mapped); the value of SET_BLOCK is not yet checked by a run
   * - R19
     - The merge ranked raw peak powers from banks that could use different
       requantizer shifts for one block, so a real tone in one bank could
       rank below noise in another.
     - serious
     - SHIFT is one top-level register written to all four banks in one
       cycle and applied by all at the same swap, outside the per-bank
       COMMIT.
     - bench run ``shift`` (SHIFT written in mid-block and swept across the
       cycles around a swap, all banks against the model)

Release 1.2 change
------------------

The plan for decoupling capacitance and spare cells was reviewed before work
began. C1 to C5 are its findings, each folded into the flow and the plan.

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 30 24

   * - id
     - failing case
     - severity
     - fix
     - cover
   * - C1
     - Each routed ECO pass started with ``remove_fillers``, which destroys
       every unlocked spacer-class cell, and the kit's decap cells are of
       that class. The pass then restored only ``sg13g2_fill_1`` and
       ``sg13g2_fill_2``, so decap placed before detailed routing would have
       been gone from the final database of both levels (one pass in the
       bank, eight at the top). Locked into every gap instead, it would have
       left no room for the ECO's buffers (9 in the bank and 137 at the top
       in R23) or the post-route diodes.
     - serious
     - The decap stage names its cells ``decap_N`` and locks them, and keeps
       a reserve slot of free sites every 100 um along each row. The ECO
       removes and places ``sg13g2_fill_*`` only.
     - the utilization report on the final database (decap count,
       capacitance and lock), which fails on the bad case
       ``decap_removed``; the clean run
   * - C2
     - Sized from the whole charge of a cycle at a fixed droop, a bank needs
       about 3.3 nF (400 pC at 10% of 1.2 V), more than its whole free area
       can hold in decap.
     - moderate
     - The plan credits the intrinsic capacitance of the quiet nets, budgets
       the free area (ECO reserve, spares, decap) and states the droop that
       results.
     - plan, "Decoupling capacitance"; the utilization report against the
       plan's figure
   * - C3
     - The top's 274.59 mW includes its four banks. Its own cells and
       memories draw about 48.8 mW, so a need sized on the total was 5.6
       times too large for its free area.
     - moderate
     - The top is sized on its own power, and each bank carries its own
       decap.
     - plan, "Decoupling capacitance"
   * - C4
     - Spares placed after global placement met the top's scan stage, whose
       dangling-cell removal stops on a ``dont_touch`` spare and whose
       stitcher takes any scan flop. CI's floorplan check fails on a plain
       flop.
     - serious
     - The spares are placed after the chains are stitched and the dangling
       cells removed. Spare flops are scan flops with their scan pins tied
       low, on no chain.
     - the spare section of the utilization report on the final database,
       which fails on the bad case ``spare_used``; CI's floorplan check; the
       scan shift simulation
   * - C5
     - A top spare flop on the ``hclk`` or ``clk_rp`` tree in a cluster 2,500
       to 3,000 um from that tree would have put ``hclk`` near 3.3 ns and a
       ``clk_rp`` sink past 3.0 ns (R23's latest ``clk_rp`` sink is
       2.934 ns).
     - serious
     - Spare flops join ``clk_dsp`` at both levels, whose tree spans every
       row that holds a cluster.
     - the clock report on the final database, which counts the spare flops
       as sinks of their tree


Faults found after freeze
-------------------------

F1 to F5 were found against the requirements and the interface with the
design laid out, each with a failing case. Each is mended at its cause and
covered by a test that fails without the mend.

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 30 24

   * - id
     - failing case
     - severity
     - fix
     - cover
   * - F1
     - Bins 33, 33, 33, 102, then 33 for 65 blocks (N = 128) left the
       tracker at r = -64 bins a block, its frequency alternating between
       about 53 and 4 bins. Noise detections before a tone and a long fade
       did the same. Every innovation was applied at full gain, and the
       first update started from x = 0.
     - serious
     - The tracker gates each detection at y^2 > 16 S, and restarts the
       state at the detected bin on the first detection after reset and on
       the third rejected detection; only two accepted detections in a row
       clear the count of rejections.
     - tracker unit bench, sequences ``false``, ``descent`` and ``longfade``
       against the model; plan, "Tracker", for the recovery stated
   * - F2
     - An ``rst_rp_n`` of 35 ``clk_rp`` cycles during recording, one sample
       a ``clk_fe`` cycle, lost 7 or 8 samples: the crossing's clear held
       the whole recorder writer in reset.
     - moderate
     - The writer keeps running and clears only its pointers in the
       crossing sequence. A reset counts as served only once its crossing
       has been in clear during it.
     - sample path unit bench (21 resets at several lengths and phases, and
       ``rst_rp_n`` held across ``rst_fe_n``)
   * - F3
     - ``rst_fe_n`` asserted between samples 125 and 126 of a block: both
       were still taken, completed the block and swapped it during the
       reset.
     - moderate
     - The ``fe_`` port's valid register is gated by the synchronized reset
       as well as the live flag, so it closes at the first ``clk_fe`` edge
       after the assertion.
     - sample path unit bench (five phases of the assertion)
   * - F4
     - A read of ID with ``ahb_hsize`` 0 returned 0x5453_5201 in the first
       cycle of its ERROR response.
     - minor
     - The read data register does not load for a transfer that decodes to
       ERROR.
     - top control unit bench (ID and STATUS at every bad size and
       misaligned address, and a monitor of ``ahb_hrdata`` in every cycle)
   * - F5
     - Each bank chain was entered through a latch open while ``clk_dsp`` is
       low, into the bank's falling-edge head flops: a same-edge hold race
       in shift, repaired with ten delay cells on every bank ``scan_in``.
     - moderate
     - The lockup latch is open while ``clk_dsp`` is high, and the bank's
       ``scan_in`` is timed from the rising edge, so the hop has half a
       ``scan_clk`` period of hold margin.
     - flat timing in shift, which reports the hop's hold slack and fails
       under the plan's bar

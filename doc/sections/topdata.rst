Merge, report, recorder and replay
==================================

The top's data path behind the banks is four self-contained units. The merge
(``tsr_merge``) collects each block's results from the four banks into a sorted
list of eight candidates. The report (``tsr_report``) turns each closed list and
the tracker's state into one packet on the ``trk_`` stream. The recorder writer
(``tsr_recorder_write``, clk_fe) stores every sample as 8-bit I/Q in the four
recorder memories (``tsr_recorder_mem``), and the replay (``tsr_replay``, clk_rp)
reads them back on the ``rp_`` stream. ``tsr_top`` instantiates all of them and
owns the register file, the crossings and the resets.

Every unit registers its outputs, except where a table below says otherwise.
Cycle counts are given in rising edges of the unit's own clock, counted from the
edge that samples the input in question.

Merge
-----

The merge keeps two lists (a front list and a back list) of eight entries each.
An entry holds the peak power, the bank, the hypothesis and the bin of one
result. The list for block k opens at the ``block_start`` pulse of block k and
takes the block's enable mask with it. It closes when every bank enabled in that
mask has sent its ``res_last`` for block k. The closed front list is offered on
``list_valid`` until ``list_ack``, while the back list collects the next block.

Results
~~~~~~~

Each bank's ``res_`` outputs enter a capture register with no logic in front of
it, because the bank's clock arrives up to 2.1 ns later than the top's. From the
capture register a result waits as pending until it is inserted. We insert
results in the order of capture, and results captured at the same edge are
inserted bank 0 first. An insertion takes two stages. The compare stage compares
the new peak with all eight entries of its list at once, and the shift stage
moves the entries. A new result enters the compare stage every other cycle, so
it always compares against a list that already holds the result before it. The
rules are:

- The new result goes in front of the first entry that is empty or has a
  strictly smaller peak, and the entries behind it move down by one place.
- An equal peak never displaces an entry, so among equal peaks the earlier
  insertion stays ahead.
- The ninth entry falls off the list and is lost.

The result is a stable sort of the block's results by peak, descending, cut to
eight. Only the strongest candidate's mean is kept, because an entry that has
left place 0 never returns to it.

Every result of an enabled bank is inserted, the null result of a bank with
count 0 (peak 0, hypothesis 0, bin 0) included. A null result therefore shows as
a valid candidate with peak 0 when fewer than eight stronger results exist.

Blocks
~~~~~~

The merge counts ``block_start`` pulses from reset. A list takes the count at
its open as its sequence number, so the first list after reset is 0. Each bank
also counts its own ``res_last`` results, and a result belongs to the block whose
number equals the bank's count when the result was captured. A bank therefore
finishes block k (its overrun result included) even after block k+1 has opened,
and its results for block k+1 never enter list k. Two bits of each count are
compared, which is enough while no bank runs four blocks behind.

A result is dropped without taking an insertion cycle when no list with its
block number is open or when its bank is not enabled in that list. A bank's
``res_last`` still advances its block count when the result is dropped.

When ``block_start`` comes, the new list opens in the front slot if that slot is
free after this edge and otherwise in the back slot. A list whose mask is empty
opens closed. When the front list is acknowledged, the back list (open or
closed) moves to the front at the same edge, together with a result that is
inserted into it at that edge.

Lists are offered in block order. A later list that closes first (an empty mask
behind a list that still waits for an overrun result) waits behind the older
one.

Timing
~~~~~~

======================================  ==========================================
event                                   first edge at which it shows
======================================  ==========================================
``res_valid`` sampled at edge 0         captured at 0, in the list at 4
four results captured at edge 0         in the list at 4, 6, 8 and 10
last enabled ``res_last`` inserted      ``list_valid`` at the same edge
``block_start`` with mask 0             ``list_valid`` at the same edge, if the front slot is free
``list_ack`` with ``list_valid``        ``list_valid`` low at the same edge, or the back list shown if it is closed
======================================  ==========================================

A bank must leave at least eight cycles between two of its results. The capture
register loads in every cycle, and a result can wait there seven cycles: one to
become pending and six while the other three banks' results go through the
compare stage. A bank leaves 272.

Corner cases
~~~~~~~~~~~~

==============================================  =============================================================
case                                            outcome
==============================================  =============================================================
``block_start`` while both slots are busy       the block gets no list and every result of it is dropped; its
                                                sequence number is skipped, so the gap shows in the report
``block_start`` at the edge of ``list_ack``     the acknowledged slot counts as free
``list_ack`` without ``list_valid``             ignored
bank not enabled for a block                    its results for that block are dropped, overrun included
more than eight results                         the weakest fall off; ``list_count`` stays at 8
``res_overrun`` with ``res_last``               sets the bank's bit in ``list_overrun`` for an enabled bank
fewer than eight results                        entries from ``list_count`` on have ``list_entry_valid`` low
                                                and hold stale fields, which the report replaces with zeros
``list_mean`` with ``list_count`` 0             stale, replaced with zero by the report
==============================================  =============================================================

Ports
~~~~~

All ports are on clk_dsp. B is ``BANKS`` (4), C is ``CANDIDATES`` (8), H is
``HYP_W`` (10) and F is ``FFT_LOG2``.

=========================  ====  =========  ================================================
port                       dir   width      meaning
=========================  ====  =========  ================================================
``clk``, ``rst_n``         in    1          clk_dsp and its synchronized reset
``res_valid``              in    [B]        per bank, one result in this cycle
``res_last``               in    [B]        per bank, with ``res_valid``, last result of a block
``res_overrun``            in    [B]        per bank, with ``res_last``, block cut short
``res_hyp``                in    [B][H]     hypothesis index
``res_bin``                in    [B][F]     bin of the peak
``res_peak``               in    [B][32]    peak power
``res_mean``               in    [B][32]    mean power
``block_start``            in    1          one-cycle pulse in the cycle the top issues the block's ``bb_swap``
``block_mask``             in    [B]        enable mask of that block, with ``block_start``
``list_valid``             out   1          the front list is closed and offered
``list_ack``               in    1          one-cycle pulse, the front list is taken
``list_seq``               out   32         sequence number of the list
``list_mask``              out   [B]        enable mask of the list's block
``list_overrun``           out   [B]        ``res_overrun`` seen per enabled bank
``list_count``             out   4          valid entries, 0 to 8
``list_entry_valid``       out   [C]        entry holds a result
``list_peak``              out   [C][32]    entries, strongest first
``list_bank``              out   [C][2]
``list_hyp``               out   [C][H]
``list_bin``               out   [C][F]
``list_mean``              out   32         mean of entry 0
=========================  ====  =========  ================================================

The ``list_`` outputs hold still while ``list_valid`` is high.

Report
------

A ``build`` pulse takes the closed list and the tracker's outputs into a buffer
that holds one packet, and the packet leaves on ``trk_`` as eleven beats of 64
bits with ``trk_tlast`` on beat 10. The fields of each beat are given in the
interface specification. Candidates whose entry is not valid are sent as zero,
and so is the mean in beat 10 when the list has no candidate. Beat 0 carries
the drop count as it stood when the packet was built.

Beats go out through one output register that drives ``trk_tvalid``,
``trk_tdata`` and ``trk_tlast``. The buffer counts as empty once its last beat
has moved into the output register, so a new packet can be taken while beat 10
still waits for ``trk_tready``. A ``build`` that finds the buffer holding beats
is dropped, and ``report_drops`` counts it, saturating at 65,535. A ``build`` at
the edge at which beat 10 moves out is taken.

``build`` sampled at edge 0 loads the buffer at 0, and beat 0 shows on
``trk_tdata`` with ``trk_tvalid`` at edge 1. With ``trk_tready`` high the packet
takes eleven cycles. ``trk_tdata`` and ``trk_tlast`` never change while
``trk_tvalid`` is high and ``trk_tready`` low, and ``trk_tvalid`` is low in reset.

=====================================  ====  ==========  ==========================================
port                                   dir   width       meaning
=====================================  ====  ==========  ==========================================
``clk``, ``rst_n``                     in    1           clk_dsp and its synchronized reset
``build``                              in    1           one-cycle pulse, take a packet
``list_seq`` ... ``list_mean``         in                the merge's list outputs, as above
``track_detected``                     in    1           detection test passed for this block
``track_freq``                         in    32          tracker frequency
``track_rate``                         in    32          tracker rate
``track_accel``                        in    32          tracker rate of change
``report_drops``                       out   16          packets dropped, saturating (REPORT_DROPS)
``trk_tvalid``                         out   1           AXI4-Stream handshake
``trk_tready``                         in    1
``trk_tdata``                          out   64          beat
``trk_tlast``                          out   1           with beat 10
=====================================  ====  ==========  ==========================================

The top is expected to pulse ``build`` and ``list_ack`` together once the
tracker has finished its update for the list, so that a full report buffer
costs a packet and never holds up the merge.

Recorder
--------

The writer runs on clk_fe and takes each sample from the registered west-edge
inputs. It requantizes I and Q to 8 bits,

.. math::

   I_8 = \mathrm{sat}_{[-128,\,127]}\big((I_{16} + 128) \gg 8\big),

with an arithmetic shift, so only inputs from 32,640 up saturate (to 127). It
pairs two samples into a 32-bit word (even sample in [15:0], odd sample in
[31:16], I in the high byte of each half) and writes word w when its odd sample
arrives. The memory module puts word w in memory w[1:0] at address w >> 2 and
reads a beat b as words 2b and 2b+1 from memories {0, 1} (b even) or {2, 3}
(b odd) at address b >> 1, so every beat reads two memories in one cycle.

The sample pointer (REC_WPTR, 13 bits) is the index of the next sample to be
stored and wraps at 8,192. The word pointer (12 bits) is the next word to be
written. It is sent to clk_rp in Gray code from a register of its own, and it
steps at the edge that loads the memory write register, one clk_fe cycle ahead
of the memory write itself.

While ``record_enable`` is low no sample is taken and both pointers hold. The
writer registers ``record_enable`` before using it, and its ``rec_active``
output stays high while recording is enabled or a write is still on its way, so
the replay sees recording start before the first write and stop only after the
last one. The top synchronizes ``rec_active``, not REC_CTRL[0], into clk_rp.

=====================================  ==============================================
sample sampled at edge 0               effect
=====================================  ==============================================
edge 1                                 requantized sample registered
edge 2                                 sample pointer steps; for an odd sample the
                                       memory write register and the Gray pointer load
edge 3                                 memory written
=====================================  ==============================================

At 100 ksps the memories hold the last 8,192 samples, 81.92 ms.

Corner cases
~~~~~~~~~~~~

=============================================  ==================================================
case                                           outcome
=============================================  ==================================================
recording frozen with an even sample held      the half word stays in the writer and REC_WPTR
                                               stays odd; memory keeps the previous word there; the
                                               first sample after recording resumes completes it
reset of the writer                            pointers return to 0 and a held half word is lost;
                                               memory contents are kept
``sample_valid`` in the cycle                  taken only if the registered enable was already
``record_enable`` changes                      high, so a sample near the change may be missed
=============================================  ==================================================

Writer ports (clk_fe):

=====================================  ====  ======  ================================================
port                                   dir   width   meaning
=====================================  ====  ======  ================================================
``clk``, ``rst_n``                     in    1       clk_fe and its synchronized reset
``sample_valid``                       in    1       one sample, from the west-edge registers
``sample_i``, ``sample_q``             in    16      two's complement I and Q
``record_enable``                      in    1       REC_CTRL[0]
``mem_wr_en``                          out   1       write one word
``mem_wr_word``                        out   12      word index
``mem_wr_data``                        out   32      word, odd sample in [31:16]
``rec_wptr``                           out   13      next sample index (REC_WPTR)
``rec_word_gray``                      out   12      next word index, Gray code, for clk_rp
``rec_active``                         out   1       recording, or a write pending
=====================================  ====  ======  ================================================

Memory ports (``tsr_recorder_mem``, four ``tsr_sram_2p`` of depth 1,024):

=====================================  ====  ========  ============================================
port                                   dir   width     meaning
=====================================  ====  ========  ============================================
``wr_clk``                             in    1         clk_fe, port A of every memory
``wr_en``                              in    1         from the writer's registers
``wr_word``                            in    12
``wr_data``                            in    32
``rd_clk``                             in    1         clk_rp, port B of every memory
``rd_en``                              in    1         from the replay's registers
``rd_beat``                            in    11
``rd_words``                           out   [4][32]   DOUT of memories 0 to 3, for flops only
=====================================  ====  ========  ============================================

Only a two-input decode stands between the writer or replay registers and the
memory pins. DOUT (7.5 ns after the clock at the slow corner) goes straight into
the replay's capture flops.

Replay
------

A ``start`` pulse (a write of 1 to RP_CTRL) takes RP_START and RP_LENGTH,
unless a replay is running. The replay then sends RP_LENGTH data beats from beat
RP_START onwards, wrapping at 2,048, and one status beat with ``rp_tlast``:
[63] overrun, [47:32] data beats sent and [10:0] RP_START. A length above 2,048
is taken as 2,048, and a length of 0 sends the status beat alone.

While ``rec_active`` (synchronized) is high, the next beat to be read is
checked against the writer's word pointer, synchronized in Gray code and turned
into binary in one more register. With wb the beat being written (word pointer
>> 1), beat b is read only if

.. math::

   G \le (b - w_b) \bmod 2048 \le 2048 - G, \qquad G = 4 \text{ (REC\_GUARD\_BEATS)}.

The check runs in every cycle while data beats remain, also when the output
queue is full and no read can be issued. A replay stalled by ``rp_tready`` would
otherwise let the writer pass its next beat unseen: once the writer is past,
the distance wraps back into the readable range and the replay would go on with
data 81.92 ms newer. A beat that fails is not read. The packet ends with the
status beat, overrun set, the overrun counter (16 bits, saturating) steps and
RP_STATUS[1] is set until the next start. With recording frozen every beat is
read, so one replay can return all 8,192 samples.

The guard covers the time from the writer's pointer to the replay's read. The
pointer steps one clk_fe cycle before its write. It then takes at most one clk_fe
cycle to be sampled, two clk_rp cycles in the synchronizer, one for the binary
register and two from the check to the memory read, 25 + 50 = 75 ns in all. At
the fastest sample rate (one per clk_fe cycle, 25 ns) the writer moves three
samples in that time, less than one beat, so G = 4 leaves three beats of margin
at each end and no read meets a write on one address.

The read pipeline never stalls. A read issued at edge 1 (``rd_en`` and
``rd_beat`` registered) is performed by the memory at edge 2, captured at edge 3
and pushed into a five-entry output queue at edge 4. The head of the queue
drives ``rp_tvalid``, ``rp_tdata`` and ``rp_tlast`` from flops. The replay issues
a read only while fewer than five beats are in flight or queued. A beat holds
its credit for four cycles with ``rp_tready`` high, so five credits sustain one
beat per cycle, and under back-pressure the queue fills without loss.

==================================  ==================================================
event                               first edge
==================================  ==================================================
``start`` sampled at edge 0         RP_STATUS busy at 0, first read issued at 1,
                                    first beat on ``rp_tvalid`` at 4
data beats with ``rp_tready`` high  one per cycle
status beat accepted                busy low at the same edge
==================================  ==================================================

Corner cases
~~~~~~~~~~~~

==========================================  ==================================================
case                                        outcome
==========================================  ==================================================
``start`` while busy                        ignored
RP_LENGTH 0                                 status beat alone, overrun 0, beats sent 0
RP_LENGTH above 2,048                       2,048 beats
writer enters the guard at the oldest end   packet ends at the failing beat, overrun counted
replay reaches the guard at the newest end  the same: the packet ends and the overrun counts
``rp_tready`` low for long while recording  the queue holds five beats and reads stop; the
                                            writer enters the guard of the next beat during
                                            the stall and the packet ends there
overrun counter at 65,535                   stays there
==========================================  ==================================================

Replay ports (clk_rp):

=====================================  ====  ========  ================================================
port                                   dir   width     meaning
=====================================  ====  ========  ================================================
``clk``, ``rst_n``                     in    1         clk_rp and its synchronized reset
``start``                              in    1         one-cycle pulse, RP_CTRL[0] written with 1
``start_beat``                         in    11        RP_START
``length``                             in    12        RP_LENGTH
``wptr_gray``                          in    12        writer's ``rec_word_gray`` through ``tsr_sync``
``rec_active``                         in    1         writer's ``rec_active`` through ``tsr_sync``
``mem_rd_en``, ``mem_rd_beat``         out   1, 11     to the memory module
``mem_rd_words``                       in    [4][32]   the memory module's ``rd_words``
``rp_tvalid``                          out   1         AXI4-Stream handshake
``rp_tready``                          in    1
``rp_tdata``                           out   64        samples 4b to 4b+3, sample j in [16j+15:16j]
``rp_tlast``                           out   1         with the status beat
``busy``                               out   1         RP_STATUS[0]
``overran``                            out   1         RP_STATUS[1]
``overrun_count``                      out   16        RP_STATUS[31:16]
=====================================  ====  ========  ================================================

Verification
------------

Each unit has a self-checking testbench in ``tests/unit``, run by
``tests/unit/run_topdata.sh`` with Verilator, the kit's behavioural SRAM model
and the unit models of the kit cells:

- The merge bench drives directed blocks (equal peaks, results in one cycle,
  null results, masks changing from block to block, a late overrun result, an
  empty mask, a third list) and a random run of several hundred blocks with
  overlapping blocks and delayed acknowledges, against a stable sort in the
  bench.
- The report bench checks every beat of every packet, the AXI4-Stream rules
  under random ``trk_tready``, a drop under back-pressure, the drop count in
  beat 0 and the counter's saturation.
- The recorder bench writes at the fastest sample rate and checks the
  requantizer's corners, the interleaving in the memories, a held half word,
  a frozen replay of all 2,048 beats under random back-pressure, a replay that
  overruns during a long stall of ``rp_tready`` while recording, an overrun at
  the newest end, and the length and start corner cases.

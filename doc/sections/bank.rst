Search bank
===========

A bank (``tsr_bank``) searches one block of samples over a list of Doppler-rate
hypotheses. It keeps the block being searched and the block being received in
the two halves of one two-port SRAM. For each hypothesis it reads the block
once, removes the hypothesized chirp with a quadratic-phase NCO and a complex
rotator, requantizes the result to 8-bit I and Q, transforms it with the
N-point FFT (N = 2^FFT_LOG2, 256 in this design) and reports the largest bin
power, its bin and the mean bin power. All bank logic runs on ``clk_dsp``.

The data path is a single stream, one sample per cycle:

- input stage: ``bb_`` and ``cfg_`` are captured on the falling edge and
  registered again on the rising edge
- block buffer: a 2N x 32 two-port SRAM, written on port A and read on port B
- NCO and sine table: phase of the dechirp for each sample
- rotator and requantizer: 16-bit sample times 12-bit cosine and sine, rounded
  and saturated to 8 bits
- FFT: data-driven pipeline, one frame of N pushes per transform
- peak and mean: bin power, maximum and sum
- result register: drives ``res_`` with no logic behind it

Ports
-----

All ports are synchronous to ``clk_dsp``. ``rst_dsp_n`` clears every flop
asynchronously.

.. list-table::
   :header-rows: 1
   :widths: 22 8 70

   * - port
     - dir
     - meaning
   * - ``bb_valid``
     - in
     - one sample in this cycle
   * - ``bb_index[FFT_LOG2-1:0]``
     - in
     - position of the sample in its block
   * - ``bb_data[31:0]``
     - in
     - I in [31:16], Q in [15:0], two's complement
   * - ``bb_swap``
     - in
     - with ``bb_valid``: this is the last sample of the block (index N-1)
   * - ``cfg_valid``
     - in
     - one register write in this cycle
   * - ``cfg_addr[2:0]``, ``cfg_data[31:0]``
     - in
     - register address and data
   * - ``res_valid``
     - out
     - one cycle per result
   * - ``res_last``
     - out
     - with ``res_valid``: last result of the block
   * - ``res_overrun``
     - out
     - with ``res_last``: the block was cut short by the next swap
   * - ``res_hyp[9:0]``
     - out
     - hypothesis index h
   * - ``res_bin[FFT_LOG2-1:0]``
     - out
     - bin of the peak, natural order
   * - ``res_peak[31:0]``
     - out
     - largest bin power
   * - ``res_mean[31:0]``
     - out
     - mean bin power
   * - ``scan_mode``, ``scan_en``, ``scan_in[3:0]``, ``scan_out[3:0]``
     - 
     - scan; ``scan_out`` is tied low in RTL and the chains are stitched in
       the layout

Every ``res_`` output holds its value until the next result.

Input stage and block buffer
----------------------------

The bank clocks ``bb_`` and ``cfg_`` into falling-edge flops and then into
rising-edge flops. We use the falling edge because bank flops see ``clk_dsp``
up to 2.1 ns later than the top flops that drive these ports, and half a period
of hold margin covers that skew at every corner without hold buffers. A value
presented at the ports in cycle k is therefore seen by the bank logic in cycle
k+1, the rising-edge stage. The ``bb_`` and ``cfg_`` paths have equal depth.

The block buffer holds two halves of N words. A fill-half bit selects the half
that port A writes. The rising-edge register drives port A directly, so a
sample presented in cycle k is written at the edge that ends cycle k+1, at
word ``{fill half, bb_index}``. At the same edge a sample with ``bb_swap``
inverts the fill half, so the block just completed becomes readable and the
next block goes to the other half. Port B reads ``{frame half, read index}``
with both parts taken straight from flops, and its data output goes into a
flop with no logic in front, because the SRAM clock-to-output time leaves about
1.3 ns of the cycle.

Registers
---------

A register write is one ``cfg_`` beat. Writes take effect through three sets:
pending (written by ``cfg_``), staged (a snapshot taken by COMMIT) and active
(used by the next block to start).

.. list-table::
   :header-rows: 1
   :widths: 8 14 34 44

   * - addr
     - name
     - format
     - takes effect
   * - 0
     - RATE_BASE
     - signed 32-bit, phase units of 2^-32 cycle per sample squared
     - pending, staged by COMMIT, active at the next swap
   * - 1
     - RATE_STEP
     - signed 32-bit, same units
     - as RATE_BASE
   * - 2
     - COUNT
     - unsigned 0 to 1024; a value above 1024 is stored as 1024
     - as RATE_BASE
   * - 3
     - SHIFT
     - unsigned 4-bit, ``cfg_data[3:0]``
     - pending, active at the next swap without COMMIT
   * - 7
     - COMMIT
     - data ignored
     - copies pending RATE_BASE, RATE_STEP and COUNT to the staged set and
       marks it valid
   * - 4 to 6
     - 
     - 
     - writes are ignored

COUNT compares the whole 32-bit ``cfg_data`` with 1024. A later write to a
pending register never changes the staged set. At a swap the bank applies,
in this order:

1. If the staged set is valid it becomes the active set and the valid flag
   clears. Otherwise the active set stays as it was.
2. Pending SHIFT becomes the active SHIFT.
3. A ``cfg_`` write seen at the rising-edge stage in the same cycle as the
   swap is applied after it. It reaches the pending or staged set and takes
   effect at the following swap. A COMMIT in that cycle leaves the staged set
   valid.

Because the top sends a SHIFT write to all four banks in one cycle, all banks
change SHIFT at the same swap. Every register resets to zero, so a bank sends
one null result per block until it is configured.

Sequencing
----------

A block starts when the bank is free after a swap. It takes the active set and
SHIFT at that moment and the half just filled. The active set cannot change
again before the start, because swaps are at least 2 x FRAME_CYCLES + 1 cycles
apart (see below).

Work is done in frames of FRAME_CYCLES = N + 16 = 272 cycles. In slot n = 0 to
N-1 of a frame one sample is read, and the remaining 16 slots restart the NCO
and the rate. Frames follow each other without idle cycles, so in steady state
a transform starts every 272 cycles. A block with COUNT = C has C hypothesis
frames, h = 0 to C-1, followed by one flush frame:

- The rate of hypothesis h is RATE_BASE + h x RATE_STEP, modulo 2^32.
- Each hypothesis frame latches its read half at its first slot and keeps it
  to the end, even when a swap arrives during the frame.
- The flush frame pushes N zeros into the FFT to bring out the last spectrum
  of the block, because the FFT only moves on a push. It reads nothing and
  gives no result.

With the bank idle, a swap presented at the ports in cycle k starts hypothesis
0 with its slot 0 in cycle k+3, and hypothesis h in cycle k + 3 + 272 h. A swap
that arrives while the bank is busy waits until the current frame (and a flush
frame still owed) has ended. The next block then starts in the cycle after.

Dechirp
-------

NCO
~~~

The NCO holds a 32-bit phase P and a 32-bit frequency F. Both are zero in
slot 0. After each of slots 0 to N-1, P takes P + F and F takes F + rate,
both modulo 2^32. Sample n is rotated by the phase in slot n, so
P(n) = rate x n(n-1)/2 modulo 2^32. P counts 2^-32 of a cycle.

Sine table
~~~~~~~~~~

The top ten bits of P, a = P[31:22], select the angle 2 pi (a + 1/2) / 1024.
The half step keeps the table symmetric, so one quarter wave of 256 entries
gives both sine and cosine::

  T[k] = floor(2047 sin(pi (2k + 1) / 1024) + 1/2),  k = 0 to 255

T rises from 6 to 2047. With quadrant q = a[9:8], k = a[7:0] and k' = 255 - k:

.. list-table::
   :header-rows: 1

   * - q
     - sine
     - cosine
   * - 0
     - T[k]
     - T[k']
   * - 1
     - T[k']
     - -T[k]
   * - 2
     - -T[k]
     - -T[k']
   * - 3
     - -T[k']
     - T[k]

Sine and cosine are 12-bit signed, within [-2047, 2047]. In the flush frame
both are forced to zero, so the rotator output is exactly zero.

Rotator
~~~~~~~

The rotator multiplies the sample I + jQ (16-bit signed each) by
cos - j sin, which removes the hypothesized chirp::

  X = I cos + Q sin,   Y = Q cos - I sin

X and Y are exact 28-bit signed values (each product lies within
+/-2^26 and their sum within +/-2^27). Each 16 x 12 product is formed from two
16 x 6 partial products in one stage and summed in the next.

Requantizer
~~~~~~~~~~~

The requantizer divides X and Y by 2^s with s = 8 + SHIFT (8 to 23), rounds
half away from zero and saturates symmetrically::

  r = X + 2^(s-1) - (1 if X < 0 else 0)      (29-bit signed)

  t = floor(r / 2^s)                         (arithmetic shift)

  out = min(max(t, -127), 127)               (8-bit signed)

The same applies to Y. Since the table amplitude is 2047, SHIFT = 3 keeps the
scale of the input samples and each further step halves it. A full-scale
16-bit input just fills the 8-bit range at SHIFT = 11. The output never takes
the value -128, so the requantizer is odd-symmetric and adds no DC.

Pipeline
~~~~~~~~

.. list-table::
   :header-rows: 1

   * - cycle
     - registers
   * - slot n
     - read address, NCO phase P(n)
   * - n + 1
     - two table entries and the quadrant
   * - n + 2
     - sample from the SRAM, sine and cosine
   * - n + 3
     - eight 22-bit partial products
   * - n + 4
     - X and Y
   * - n + 5
     - rounded values r
   * - n + 6
     - 8-bit I and Q at the FFT input (one push)

The FFT tag, given with the first push of a frame, carries a result flag (clear
for the flush frame), a last flag (set for h = C-1) and h, 12 bits in all. The
sequencer holds these for the whole frame. The 16 restart slots are longer
than the pipeline, so frame-wide values need not travel with the samples. A tag
of zero gives no result, so whatever the FFT holds after reset is never
reported.

Peak and mean
-------------

For every bin of a frame the bank forms the power from the 17-bit signed FFT
outputs::

  p = min(re^2 + im^2, 2^32 - 1)

The peak is the largest p of the frame, and its bin is the lowest bin number
(natural order) among the bins with that power. The FFT delivers bins in
bit-reversed order, so the tie rule compares bin numbers, not arrival order.
The sum of the N powers is kept in 32 + FFT_LOG2 bits, which cannot overflow,
and the mean is that sum shifted right by FFT_LOG2 (truncated).

Because the requantizer never exceeds 127, a bin power stays near or below
2 (127 N)^2. That is about 2^31 at N = 256, so the saturation is built only
for N = 512, where a clipped tone can pass 2^32.

Each square is split into three partial products of the upper bits and the
lower nine bits, summed in the next stage. Saturation follows in a third
stage, and the maximum and sum are updated in a fourth. A frame ends at its
Nth output.

Results
-------

.. list-table::
   :header-rows: 1

   * - case
     - res_hyp
     - res_bin
     - res_peak
     - res_mean
     - res_last
     - res_overrun
   * - hypothesis h < C-1
     - h
     - peak bin
     - peak
     - mean
     - 0
     - 0
   * - hypothesis C-1
     - C-1
     - peak bin
     - peak
     - mean
     - 1
     - 0
   * - in flight when the block is cut
     - h
     - peak bin
     - peak
     - mean
     - 1
     - 1
   * - COUNT = 0
     - 0
     - 0
     - 0
     - 0
     - 1
     - 0

Every block gives exactly one result with ``res_last``, and results leave in
the order of their hypotheses, block after block. The result of hypothesis h
has ``res_valid`` a fixed number of cycles after its slot 0:

- 6 cycles to the first push of the frame
- FRAME_CYCLES + N - 1 cycles to the last push of the next frame (which may be
  the flush frame), which brings out the last bin of this frame
- R - 1 cycles through the FFT, where R is its count of registers from input
  to output (18 at N = 256)
- 5 cycles of power, maximum and result registers

That is 555 cycles at N = 256, and in steady state results are FRAME_CYCLES
apart.

Special cases
-------------

COUNT = 0
  The block start sends one null result and runs no frame. With the bank idle,
  a swap at the ports in cycle k gives ``res_valid`` in cycle k+3. A block can
  start while the last result of the block before is still in the FFT (it
  leaves R - 7 cycles after the flush frame ends), so the null result waits
  for it and follows it by one cycle. The result register counts the last
  results still owed for this purpose.

Overrun
  A swap that arrives while hypotheses of the running block have not yet
  started cuts the block. The hypothesis whose frame is running (the last one
  started, reading or in its restart slots) completes from its latched half
  and is reported with ``res_last`` and ``res_overrun``. The flush frame
  follows at once, and then the new block starts. A swap in the last slot of a
  frame counts as arriving during that frame, so the next hypothesis is not
  started. The FFT tag of the frame in flight was sent before the swap, so the
  result register keeps a mark with its hypothesis number and sets
  ``res_last`` and ``res_overrun`` on that result.
  The read of the frame in flight stays ahead of the writes into the same
  half, because it reads one word a cycle from an index at or above zero while
  the new block starts writing at index 0 no sooner than the cycle after the
  swap.

Swap after the last hypothesis has started
  This is not an overrun. The last hypothesis and the flush frame complete and
  the new block starts after them.

Swap spacing
  Successive swaps must be at least 2 x FRAME_CYCLES + 1 = 545 cycles apart,
  the longest time that a cut block can take to clear (its frame in flight and
  the flush). At one sample per ``clk_fe`` cycle, the fastest that the top
  sends, blocks are 752 cycles apart. An assertion in the sequencer flags a
  swap that finds a block still waiting to start.

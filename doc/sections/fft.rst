FFT
===

Each bank transforms its dechirped, requantized frames with a radix-2\ :sup:`2` single-path
delay-feedback pipeline (R2\ :sup:`2`\ SDF) of N = 2\ :sup:`L` points, L = ``FFT_LOG2`` from
``tsr_pkg`` (7, 8 or 9, planned 8). The pipeline takes one complex sample per push and gives one
complex sample per push, in bit-reversed order, with the natural bin index beside it. There is no
scaling and no saturation anywhere: every word is wide enough for any 8-bit input frame, so the
output is the transform of the frame exactly as the model below computes it.

The module is ``tsr_fft`` with the submodules ``tsr_fft_memory_stage`` (stage 1),
``tsr_fft_stage`` (stages 2 to L), ``tsr_fft_butterfly``, ``tsr_fft_rotator`` and
``tsr_fft_twiddle``. The bit-exact model is ``fft()`` in ``model/fft.py``.

Structure
---------

Stage s (s = 1 to L) is a radix-2 butterfly with a feedback delay of D\ :sub:`s` = N/2\ :sup:`s`
samples. Odd stages are BF2I butterflies and even stages are BF2II butterflies, which also apply the
trivial factor -j. A twiddle multiplier (rotator) follows every even stage except the last one. For
odd L the last stage is a plain radix-2 BF2I stage behind the last rotator. At N = 256:

=====  ========  =====  ===============  ========  =========
stage  kind      delay  delay storage    in width  out width
=====  ========  =====  ===============  ========  =========
1      BF2I      128    256x32 SRAM      8         9
2      BF2II     64     flops            9         10
R1     rotator                           10        11
3      BF2I      32     flops            11        12
4      BF2II     16     flops            12        13
R2     rotator                           13        13
5      BF2I      8      flops            13        14
6      BF2II     4      flops            14        15
R3     rotator                           15        15
7      BF2I      2      flops            15        16
8      BF2II     1      flops            16        17
=====  ========  =====  ===============  ========  =========

Widths are those of the signed I and Q words. Every butterfly adds one bit, so no butterfly can
overflow for any input. The first rotator adds the guard bit, the others keep the width. The output
is ``FFT_OUT_W`` = 8 + L + 1 bits (16 at N = 128, 17 at 256, 18 at 512).

Butterflies
-----------

A stage counts its input samples by their index i within the frame (0 to N-1). With b = bit
log2(D) of i, the stage stores the first D samples of every block of 2D and combines them with the
next D. With a the delay output and x the input sample:

========  ==========================  ================
b         output                      into the delay
========  ==========================  ================
0         a                           x
1         a + x'                      a - x'
========  ==========================  ================

In a BF2I stage x' = x. In a BF2II stage x' = -j x (that is, I' = Q and Q' = -I) when bit
log2(2D) of i is also set, else x' = x. The delay word is one bit wider than the input, which holds
both x' and a - x'. The output of a stage for frame index m is formed when the input sample m + D
arrives, so the first half of each block leaves as sums during the block and the second half as
differences during the next block.

Twiddle multipliers
-------------------

The rotator behind stage s works on sub-transforms of length M = N / 4\ :sup:`(s-2)/2` (M = N behind
stage 2). For a sample at frame index i, let u = i mod M, k1 = bit log2(M) - 1 of u, k2 = bit
log2(M) - 2 of u and n = u mod M/4. The sample is multiplied by W\ :sub:`M`\ :sup:`e` =
exp(-j 2 pi e / M) with e = n (k1 + 2 k2).

Twiddles are kept in units of 2 pi / 512 for every FFT length, so the table index is
t = e 512 / M (0 to 383). They are 12-bit signed numbers with 10 fraction bits, so 1.0 is 1024 and
the trivial twiddles are exact. One octant is stored, for i = 0 to 64:

    C(i) = floor(1024 cos(2 pi i / 512) + 1/2),    S(i) = floor(1024 sin(2 pi i / 512) + 1/2)

The octant table is a case table in logic. The quadrant q = t div 128 and r = t mod 128 select the
entry: for r up to 64 the pair is (C(r), S(r)), above 64 it is (S(128 - r), C(128 - r)). The pair
(c, s) then gives cos and sin of the angle by quadrant: (c, s), (-s, c), (-c, -s), (s, -c) for
q = 0 to 3. The twiddle is W = cos - j sin. By symmetry every table value equals
floor(1024 cos(2 pi t / 512) + 1/2) and its sine counterpart, since no entry lies on a half.

With the input v = (vI, vQ) and W = (wI, wQ) the rotator gives

    I = (vI wI - vQ wQ + 512) >> 10,    Q = (vI wQ + vQ wI + 512) >> 10

where >> is an arithmetic shift, so a result is rounded half up. The result is truncated to the
output width, which never drops a significant bit (see below).

The rotator has three register stages. The first holds the sample, I + Q, and the twiddle factors
wI, wQ - wI and wI + wQ, which all fit in 12 bits because |wI| + |wQ| is at most 1,448. The second
holds three real products, from which

    vI wI - vQ wQ = (vI + vQ) wI - vQ (wI + wQ),    vI wQ + vQ wI = (vI + vQ) wI + vI (wQ - wI)

To meet timing each factor is split into a signed high part and an unsigned low part of 6 bits
(w = 64 wh + wl), so this stage holds six products by 6 bits. The third stage holds the rounded
sums. Both identities are exact, so the rotator gives the results above bit for bit.

The twiddle itself is looked up ahead of the data from the index at the input of the stage before
(stage s - 1), two registers earlier: the first register holds the table address, the quadrant and
the exchange flag, the second the twiddle. Between the two stages the sample passes delays of 3M/4
in all, which leaves n unchanged and adds one to the quarter u div (M/4).

Word growth
-----------

An input sample has magnitude at most 128 sqrt(2) = 181.02. A butterfly at most doubles the
largest magnitude and -j keeps it. A rotator multiplies it by |W|, at most 1 + 2\ :sup:`-10.5`, and
its rounding adds at most sqrt(2)/2. Carried through the stages this bounds the output magnitude by
23,249 at N = 128, 46,497 at 256 and 93,059 at 512, and each of I and Q by the same. From the first
rotator on the widths hold 128 x 2\ :sup:`s+1` - 1 after stage s, a margin of about 1.41 at every
point, and before it the exact butterfly widths are enough. A full-scale clipped tone (every sample
at a corner, magnitude 127 sqrt(2)) reaches 41,388 in one component at N = 256 (bin 65), above the
32,767 of a 16-bit word but well inside 17 bits. The power I\ :sup:`2` + Q\ :sup:`2` of an output
is at most 46,497\ :sup:`2`, about 2.16 x 10\ :sup:`9`, below 2\ :sup:`32`.

The model checks every intermediate word against its width and fails on an overflow.

Output order
------------

The output stream position j (0 to N-1) of a frame carries bin k = bitrev\ :sub:`L`\ (j), the L-bit
reversal of j. ``out_bin`` gives k, so position 0 is bin 0, position 1 is bin N/2 and position N-1
is bin N-1.

Timing
------

The pipeline is data-driven. A push (``in_valid``) loads the input register, and a wave of valid
bits carries the sample through one register a cycle. A register, a delay line or the delay memory
advances only in the cycle in which its own valid is high, so idle cycles between or inside frames
change nothing, and a stage's delay holds its contents until the next sample reaches it. The
delay lines take their clock from ``tsr_clock_gate`` with the stage's input valid as enable and
``scan_en`` as test enable, and so do the output registers of stages 2 to L.

There are R = 1 + L + 3 P registers from the port to the outputs, where P is the number of rotators
(floor((L-1)/2)). A butterfly can give output m only when input m + D has arrived, so together the
stages hold back N - 1 samples. Output position j of a frame is therefore formed by the push of the
input sample N - 1 + j samples after the frame's sample 0, and appears R cycles after that push:

====  ====  =====  ==============================
L     N     R      position 0 of frame F appears
====  ====  =====  ==============================
7     128   17     17 cycles after F's last push
8     256   18     18 cycles after F's last push
9     512   22     22 cycles after F's last push
====  ====  =====  ==============================

Positions 1 to N-1 appear R cycles after the pushes of samples 0 to N-2 of the next frame. The last
spectrum of a run of frames is therefore complete R cycles after the second-to-last push of one
more frame, which is the bank's flush frame of zeros. The flush frame's own position 0 leaves R cycles
after its last push.

All ``out_*`` ports are registers. ``out_valid`` is high for one cycle for each output sample, and the
other ports hold their values until the next one. ``out_valid`` is high only for samples of frames
pushed since reset: it is low until R cycles after the last push of the first frame that began with
``in_first``.

Frames and tags
---------------

A frame is exactly N contiguous pushes, the first with ``in_first``. ``in_first`` sets the input
index to 0 and otherwise the index counts on. The index travels with the data, and each stage takes
its butterfly and twiddle controls from the index at its input, so no counter has to be aligned
separately. ``in_tag`` is sampled with ``in_first``. The tag of a frame is copied aside at its last
push, because the next frame's tag can arrive before the frame leaves, and it is loaded into
``out_tag`` with ``out_first``, which marks position 0. ``out_tag`` holds it for the whole frame.

=========  =====  ==========================================================
port       dir    meaning
=========  =====  ==========================================================
in_valid   in     one push
in_first   in     with ``in_valid``: sample 0 of a frame
in_tag     in     ``TAG_W`` bits, sampled with ``in_first``
in_re/im   in     8-bit signed I and Q
out_valid  out    one cycle for each output sample of a frame pushed since reset
out_first  out    with ``out_valid``: output position 0 (bin 0) of a frame
out_tag    out    that frame's ``in_tag``, held for the frame
out_bin    out    natural bin index of the sample
out_re/im  out    ``FFT_OUT_W``-bit signed I and Q
=========  =====  ==========================================================

First-stage delay memory
------------------------

The N/2 samples of stage 1 are kept in a two-port SRAM behind ``tsr_sram_2p``, of depth N (256 at
N = 128, the smallest macro). Port A writes and port B reads, both on every stage-1 sample. A word
holds the 9-bit delay I in bits 24:16 and Q in bits 8:0. The other bits are written as zero and
never read.

The loop has two registers besides the memory's array: the macro's read-data register and a
register behind it, because the macro's clock-to-output leaves too little of the cycle for the
butterfly. A value written with sample t must reach the butterfly with sample t + N/2, so it is
read with sample t + N/2 - 2. The write pointer counts from 0 and the read pointer runs
N/2 - 2 behind it (it starts at depth - N/2 + 2). At N = 256 the read address is the write address
plus 130 modulo 256, so the two ports never meet on one address, and a word is read 126 samples
before it is written again. Both pointers and the read-data register advance only with a stage-1
sample, like the flop delays.

Verification
------------

``model/fft.py`` computes a frame stage by stage on Python integers, with the butterflies, the -j
factors and the rotators defined above, and returns the output in natural bin order
(``fft()``) or in pipeline order (``fft_stream()``). Run as a script it compares the model with a
floating-point DFT at L = 7, 8 and 9 on random frames, impulses and full-scale clipped tones. It
fails if a bin is off by more than sqrt(N) LSB (the rotators' rounding, which the later stages
accumulate) plus 2\ :sup:`-11` of the frame's largest output (the twiddles' own error).

``model/gen_fft_cases.py`` writes the unit-bench vectors ``tests/cases/fft/fft<L>_input.txt`` and
``fft<L>_expected.txt`` (comment lines begin with ``#``; the first names the script). The input
file gives one push a line (first, tag, I, Q) and the expected file one output sample a line in
pipeline order (first, tag, bin, I, Q). The frames are random data, impulses at several positions,
full-scale clipped tones at bins 0, 1, 65, 128 and 255, frames of -128 and a flush frame of zeros.

``tests/unit/run_fft.sh`` builds ``tests/unit/fft_tb.sv`` with Verilator and the SRAM's functional
model and runs it at L = 8 and at L = 7. The testbench pushes the frames with random idle gaps,
including gaps inside frames and a long gap before the flush frame, compares every output sample
and its flags with the expected file, checks that no output comes before the first frame's last
push and that the last data frame is complete after the flush frame, and ends with the counts of
samples passed and failed.

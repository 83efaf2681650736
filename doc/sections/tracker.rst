Tracker
=======

The tracker follows the strongest tone from block to block with a three-state Kalman filter. Its
state is the frequency f in bins, the rate r in bins per block and the rate of change a in bins per
block squared, with a time step of one block. The top starts one update per closed candidate list.
If the strongest candidate passes the detection test, the update is a prediction followed by a
measurement update with the candidate's bin; otherwise it is a prediction only.

The update runs as a microprogram on a small datapath: a register file, one pipelined multiplier
(32x32 signed, widened to 33 bits so that it also takes the unsigned mean) and one 32-bit adder. The module is ``tsr_tracker`` with the submodules
``tsr_tracker_control`` (the microinstruction counter), ``tsr_tracker_microcode`` (the microcode as
a case table in logic), ``tsr_tracker_datapath`` and ``tsr_tracker_multiplier``, and the package
``tsr_tracker_pkg`` with the microinstruction fields. The bit-exact model is ``model/tracker.py``.

Ports
-----

All ports are on clk_dsp.

==========================  =====  =======================================================
port                        dir    meaning
==========================  =====  =======================================================
start                       in     one-cycle pulse, a closed list is ready
cand_valid                  in     the list holds at least one candidate
cand_peak[31:0]             in     peak power of the strongest candidate, unsigned
cand_mean[31:0]             in     mean power of the strongest candidate, unsigned
cand_bin[L-1:0]             in     bin of the strongest candidate, natural order
threshold[15:0]             in     THRESHOLD, unsigned Q8.8
q_noise[31:0]               in     TRK_Q
r_noise[31:0]               in     TRK_R
p_max[31:0]                 in     TRK_PMAX
busy                        out    an update is running
done                        out    one-cycle pulse at the end of an update
detected                    out    the last update passed the detection test
freq[31:0], rate[31:0],     out    f, r and a
accel[31:0]
==========================  =====  =======================================================

L is ``FFT_LOG2`` and N = 2\ :sup:`L`. The candidate inputs and the four register inputs must hold
their values from start until done, which the top does because it starts an update only from a
closed list and holds the registers during an update. The outputs are valid from done until the
next start. They change while busy is high. A start while busy is high is ignored. The top never
sends one.

Number formats
--------------

Every state, covariance and noise value uses one format, Q(L).(32-L): a signed 32-bit word with
32 - L fraction bits, whose integer range is exactly one transform, [-N/2, N/2) bins. At N = 256 that
is Q8.24, with a resolution of 2\ :sup:`-24` (6.0e-8).

===================  ======================  ==================================================
quantity             format (N = 256)        notes
===================  ======================  ==================================================
f (TRK_FREQ)         Q8.24, wraps            frequency modulo N bins
r (TRK_RATE)         Q8.24, saturates        bins per block
a (TRK_ACCEL)        Q8.24, saturates        bins per block squared
P (six elements)     Q8.24, saturates        bins squared and the matching products
TRK_Q                Q8.24 signed            added to P22 at every prediction
TRK_R                Q8.24 signed            measurement noise, floor R\ :sub:`min`
TRK_PMAX             Q8.24, bits [30:0]      ceiling of the diagonal of P, bit 31 ignored
R\ :sub:`min`        Q8.24, 0x0010_0000      1/16 bin squared, 2\ :sup:`28-L` in general
z                    Q8.24                   cand_bin read as a signed L-bit number
gains K              Q8.24, saturates
reciprocal           Q2.30                   1/d for the normalized d in [1/2, 1)
THRESHOLD            unsigned Q8.8
peak, mean           unsigned 32-bit
===================  ======================  ==================================================

Because the integer range of the format is one transform, z needs no arithmetic: it is cand_bin
followed by 32 - L zero bits, which reads bin - N for bin >= N/2. Frequency sums wrap modulo
2\ :sup:`32`, that is modulo N bins, so a tone that crosses from bin N/2 - 1 to bin N/2 gives an
innovation of one bin and f follows it across the edge.

R\ :sub:`min` lies below the quantization noise of an integer bin (1/12 bin squared), so it never
limits a sensible setting. It keeps S = P00 + R at or above 1/16, which bounds the
reciprocal and the gains.

Filter
------

With x = (f, r, a), the prediction is x = F x and P = F P F\ :sup:`T` + Q, where

.. code-block:: text

       | 1  1  1/2 |
   F = | 0  1  1   |      Q = diag(0, 0, TRK_Q)      H = [1 0 0]
       | 0  0  1   |

The measurement update is S = P00 + R with R = max(TRK_R, R\ :sub:`min`),
K = P H\ :sup:`T` / S, x = x + K (z - f) and P = (I - K H) P.
P is stored as its upper triangle (P00, P01, P02, P11, P12, P22 with index 0 for f, 1 for r and 2
for a), so it stays symmetric.

After every prediction and every measurement update, P is bounded in two steps:

1. Each diagonal element below zero is set to zero.
2. While any diagonal element exceeds TRK_PMAX, all six elements are halved (floor(P / 2)).

Halving the whole matrix keeps its correlations, so P stays positive semidefinite, and a long fade
ends with a P whose largest diagonal element lies between TRK_PMAX / 2 and TRK_PMAX. A ceiling on
each diagonal element alone does not do this. From P = TRK_PMAX I, one prediction and element
clamps give P00 = P01 = P11 = TRK_PMAX, a correlation of one between f and r, and the next detection
then moves r by the whole innovation, from which the filter does not recover. There are no halving
passes in steady tracking and at most 31 per bound, because every diagonal element is below
2\ :sup:`31`.

The first update after reset loads P00 = P11 = P22 = TRK_PMAX before its prediction. Reset clears f,
r, a, P and detected.

Detection test
--------------

The test runs on the shared multiplier and adder. The multiplier forms
M = min(floor(THRESHOLD x mean / 256), 2\ :sup:`32` - 1) and the adder compares it with the peak:

   detected = cand_valid and peak > M

which equals peak x 256 > THRESHOLD x mean exactly, for every input. An equal product is not a
detection. Without cand_valid the update is a prediction only, whatever peak and mean hold.

Rounding and saturation
-----------------------

Products are formed exactly (64 bits) and a 32-bit window is taken by an arithmetic shift right by
s bits:

======  ========================  ==========================  =============  ===============
window  operands                  s                           rounding       saturation
======  ========================  ==========================  =============  ===============
WQ      Q(L) x Q(L)               32 - L                      half up        signed 32-bit
WR      Q2.30 x Q2.30             30                          half up        signed 32-bit
WK      Q(L) x Q2.30              30 + L - e                  half up        signed 32-bit
WN      S x 2\ :sup:`e`           2                           truncate       signed 32-bit
WD      THRESHOLD x mean          8                           truncate       unsigned 32-bit
======  ========================  ==========================  =============  ===============

Half up means floor(p / 2\ :sup:`s` + 1/2). Truncation is floor(p / 2\ :sup:`s`). Signed saturation
limits to [-2\ :sup:`31`, 2\ :sup:`31` - 1] and unsigned saturation to [0, 2\ :sup:`32` - 1].

The adder works on 33-bit operands, sign-extended except in CMPU, so its result is exact before the
output rule. Its operations are:

=====  ======================================  ==========================================
op     result                                  used for
=====  ======================================  ==========================================
ADD    sat(A + B)                              rate, rate of change, P, S, halving
SUB    sat(A - B)                              P update
ADDW   (A + B) mod 2\ :sup:`32`                frequency
SUBW   (A - B) mod 2\ :sup:`32`                innovation, Newton-Raphson constants
MAX    B if A < B, else A                      zero floor of P, R floor
CMPU   detected = cand_valid and B > A,        detection test
       both unsigned
OVER   over = A > B                            ceiling test, first element
OVERO  over = over or A > B                    ceiling test, other elements
=====  ======================================  ==========================================

B can be halved on the way in, as floor(B / 2), for the terms with 1/2 in F and for the ceiling.
Saturation acts after every single operation, so a sum of three terms saturates after each of its two
additions, in the order of the sequence below.

Reciprocal
----------

K needs 1/S. S lies in [R\ :sub:`min`, 2\ :sup:`31` - 1], because P00 >= 0 after the bound. The
adder result S carries a leading-zero count e (1 <= e <= L + 3), and the multiplier scales S by
2\ :sup:`e` with window WN, which gives d = floor(S 2\ :sup:`e` / 4) in Q2.30, in [1/2, 1). Then,
all in Q2.30 with window WR:

1. Seed: x = 48/17 - (32/17) d, with the constants 0xB4B4_B4B5 and 0x7878_7878. The first exceeds
   the range of the format, so the subtraction wraps, and its true result, within [16/17, 32/17],
   comes out exact.
2. Three Newton-Raphson iterations x = x (2 - d x). The constant 2 is 0x8000_0000, again with a
   wrapping subtraction.

The linear seed has a relative error of at most 1/17, so the error is below 1.2e-5 after two
iterations and at the resolution of Q2.30 after three. Every iterate stays in (0, 2], and x = 2
saturates to 2 - 2\ :sup:`-30`. In integers S = d 2\ :sup:`32-e`, so the gains are
K\ :sub:`i` = P\ :sub:`i0` x 2\ :sup:`e-L-30`. The exponent is applied once, in window WK, and K
keeps the full precision of x for every S. Over 20,000 random S the relative error of the model's
reciprocal stays below 2e-9.

Update sequence
---------------

The microprogram runs these steps in this order. Each line is one operation of the adder or the
multiplier, and every intermediate result is rounded and saturated as above. T0 to T5 are temporary
registers.

Entry, on every update:

1. T5 = WD(THRESHOLD x mean).
2. On the first update after reset only: P00 = P11 = P22 = TRK_PMAX. P01, P02 and P12 are still
   zero from reset.

Prediction, on every update:

=====  ==============================  =====  ==============================
step   operation                       step   operation
=====  ==============================  =====  ==============================
1      T0 = ADD(P00, P01)              10     P01 = ADD(T1, P02)
2      T1 = ADD(P01, P11)              11     T0 = ADD(T0, T1)
3      T2 = ADD(P02, P12)              12     P11 = ADD(T3, P12)
4      T3 = ADD(P11, P12)              13     f = ADDW(f, T4)
5      T0 = ADD(T0, P02/2)             14     P00 = ADD(T0, P02/2)
6      T1 = ADD(T1, P12/2)             15     r = ADD(r, a)
7      P02 = ADD(T2, P22/2)            16     P22 = ADD(P22, TRK_Q)
8      P12 = ADD(P12, P22)             17     CMPU(T5, peak)
9      T4 = ADDW(r, a/2)               18     bound P
=====  ==============================  =====  ==============================

Steps 1 to 14 are F P F\ :sup:`T`, with the rows of F P held in T0 to T3. Steps 10 and 14 read the
new P02, and step 12 the new P12. The bound (step 18) is P00, P11 and P22 = MAX(x, 0), then the
ceiling loop: OVER(P00, TRK_PMAX), OVERO for P11 and P22, and, while over is set, P = ADD(0, P/2)
for P00, P01, P02, P11, P12 and P22 in that order. If the update is not a detection, it ends here.

Measurement update, only when detected:

====  ===================================  ====  ===================================
step  operation                            step  operation
====  ===================================  ====  ===================================
1     T0 = MAX(TRK_R, R\ :sub:`min`)       11    K0 = WK(P00 x x)
2     T1 = SUBW(z, f), the innovation y    12    K1 = WK(P01 x x)
3     S = ADD(P00, T0), e = lz(S)          13    K2 = WK(P02 x x)
4     d = WN(S x 2\ :sup:`e`)              14    f = ADDW(f, WQ(K0 x y))
5     T4 = WR(d x 0x7878_7878)             15    r = ADD(r, WQ(K1 x y))
6     x = SUBW(0xB4B4_B4B5, T4)            16    a = ADD(a, WQ(K2 x y))
7     T4 = WR(d x x)                       17    P00 = SUB(P00, WQ(K0 x P00))
8     T4 = SUBW(0x8000_0000, T4)           18    P01 = SUB(P01, WQ(K0 x P01))
9     x = WR(x x T4)                       19    P02 = SUB(P02, WQ(K0 x P02))
10    steps 7 to 9 twice more              20    P11 = SUB(P11, WQ(K1 x P01))
                                           21    P12 = SUB(P12, WQ(K1 x P02))
                                           22    P22 = SUB(P22, WQ(K2 x P02))
                                           23    bound P
====  ===================================  ====  ===================================

Steps 17 to 22 all use P00, P01 and P02 as they were before step 17. The bound in step 23 is the
same as in the prediction.

Microprogram control
--------------------

The control is a compositional microprogram control unit with natural addressing, after
"Optimization of a compositional microprogram control unit": the update is cut into operator
linear chains whose microinstructions sit at consecutive addresses, a microinstruction counter
steps through each chain, and a transition is computed only at the output of a chain. The
condition and the target of a transition are held in the microinstruction itself, so the
transition logic is a multiplexer and decodes no address. This uses spare microinstruction bits as
a second source of the state code, as in "Two sources of code and natural encoding in a
compositional microprogram control unit" (section 3). The datapath controls are grouped into
encoded fields (the operation, the sources and the window) and direct bits, as in "Method of
encoding fragment sets of variables".

The case table is read at the next address, and its word is registered, so the word register always
holds the microinstruction of the current address and the datapath starts each cycle from flops. A
microinstruction has these fields:

=======  ====  ===========================================================================
field    bits  meaning
=======  ====  ===========================================================================
op       4     NOP, ADD, SUB, ADDW, SUBW, MAX, CMPU, OVER, OVERO or MUL
src_a    5     zero, a register, z, THRESHOLD, TRK_R, 48/17 or 2
src_b    5     zero, a register, mean, peak, TRK_Q, TRK_PMAX, R\ :sub:`min`, 32/17 or 2\ :sup:`e`
dst      4     destination register, none for CMPU, OVER and OVERO
half     1     B is halved
window   3     WQ, WR, WK, WN or WD, for MUL
norm     1     the leading-zero count e of this result is kept
seq      2     NEXT, BRANCH or END
cond     2     STEADY (not the first update after reset), MISS (not detected),
               FIT (no diagonal element above TRK_PMAX) or ALWAYS
target   8     branch address
=======  ====  ===========================================================================

Only the branch words carry a condition and a target:

==========  ======================  ========================================
address     chain                   transition at its output
==========  ======================  ========================================
0           entry                   to 6 if STEADY
1 to 5      initial covariance      falls into the prediction
6 to 30     prediction              to 38 if FIT (30)
31 to 37    halving                 back to 26, the ceiling test (37)
38          detection branch        to 135 if MISS
39 to 127   measurement update      to 135 if FIT (127)
128 to 134  halving                 back to 123 (134)
135         end                     done, first-update flag cleared
==========  ======================  ========================================

The Newton-Raphson iterations are written out in the measurement chain rather than looped, since a
loop would need an iteration counter and another condition for three short passes. The two ceiling
loops are separate copies because they leave to different places.

There is no interlock. One operation issues per cycle, and the microcode places every operation
after its operands are written: an adder result can be read 3 cycles after its operation issues, a
product 5 cycles after, and the over and detected flags are ready for a branch 2 cycles after.
Most of the measurement chain waits for the multiplier. The two units write the register file
through their own ports, and the microcode never writes one register from both in the same cycle
(the product would win). The nine products of the measurement update land in five temporaries in
turn, each read by the adder just before it is overwritten.

Datapath
--------

* **Register file.** f, r, a, the six elements of P and T0 to T5, fifteen 32-bit registers. Two
  read ports load the 33-bit operand registers, sign- or zero-extending, halving B, and inverting it
  for the subtracting operations.
* **Adder.** A 33-bit adder into a result register, and the output rule of the operation in the
  next cycle, on the way into the register file, so the carry chain has a cycle to itself. CMPU,
  OVER and OVERO write flags from the carry instead.
* **Multiplier.** 33x33 signed, so that the unsigned mean needs no special case. The first stage
  forms the 17 radix-4 Booth partial products, with their sign bits inverted, and reduces them with
  a row of negation bits and a constant row (19 rows) to two in a Wallace tree of six carry-save
  levels. The constant row removes the offset of the inverted signs and, for the rounding windows,
  adds 2\ :sup:`s-1`, so the product arrives already rounded. The second stage adds the two rows
  into the 64-bit product, the third shifts it right by s, and the fourth saturates and writes the
  register file.
* **Normalization.** A leading-zero count of the adder result, kept when the word has norm set, and
  its power of two as an operand.

Cycle count
-----------

Counted from the cycle of start (cycle 0) to the cycle in which done is high, with no halving pass:

=====================================  ======
update                                 cycles
=====================================  ======
prediction only                        29
detection                              118
first after reset, prediction only     34
first after reset, detection           123
=====================================  ======

Each halving pass adds 12 cycles. The first update after reset takes two passes (the prediction of
TRK_PMAX I gives P00 = 2.25 TRK_PMAX), and a long fade takes one now and then. The worst update, the first
after reset with 31 passes in each bound, takes 123 + 62 x 12 = 867 cycles, against a block of
300,800 cycles at N = 256.

Verification
------------

The unit testbench ``tests/unit/tracker_tb.sv`` (run by ``tests/unit/run_tracker.sh``) plays
sequences of updates from ``tests/cases/tracker/``, written by ``model/tracker.py``, and checks
detected, f, r, a and the cycle count after every update, and that the outputs hold for three cycles
after done. A second start is sent during every update and must change nothing. The script first
regenerates the vectors and stops if they differ from the committed ones. The sequences are:

==========  =====================================================================================
sequence    content
==========  =====================================================================================
steady      a fixed tone, then a second fixed tone
ramp        a constant rate of 0.37 bins per block, then a constant rate of change
fade        lock, 400 blocks without a detection (P at its ceiling), then reacquisition
rfloor      TRK_R at R\ :sub:`min`, one below, zero, negative, 0x8000_0000 and above
edges       bins 0, N/2 - 1, N/2 and N - 1, and tones crossing the edge in both directions
detect      peak x 256 equal to THRESHOLD x mean and one above, mean and peak above 2\ :sup:`31`,
            THRESHOLD 0 and 0xFFFF, cand_valid low with a strong peak
limits      TRK_PMAX 0, 1/64, with bit 31 set, 2\ :sup:`31` - 1 and all ones, negative and largest
            TRK_Q
random      random tones, noise settings, thresholds and detections
==========  =====================================================================================

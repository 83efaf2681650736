"""Bit-exact model of the bank's radix-2^2 single-path delay-feedback FFT."""

import cmath
import math
import random
import sys

IN_W = 8
TWIDDLE_FRAC = 10
TWIDDLE_ROUND = 1 << (TWIDDLE_FRAC - 1)
TABLE_LOG2 = 9  # twiddles in units of 2 pi / 512 at every length


# TWIDDLE TABLE

def _table_entry(i):
    angle = 2.0 * math.pi * i / (1 << TABLE_LOG2)
    cosine = math.floor((1 << TWIDDLE_FRAC) * math.cos(angle) + 0.5)
    sine = math.floor((1 << TWIDDLE_FRAC) * math.sin(angle) + 0.5)
    return cosine, sine


OCTANT = [_table_entry(i) for i in range((1 << TABLE_LOG2) // 8 + 1)]


def twiddle(t):
    """Twiddle exp(-j 2 pi t / 512) as (I, Q), 12-bit signed with 10 fraction bits."""
    quadrant = (t >> 7) & 3
    r = t & 127
    if r <= 64:
        c, s = OCTANT[r]
    else:
        s, c = OCTANT[128 - r]
    cosine, sine = [(c, s), (-s, c), (-c, -s), (s, -c)][quadrant]
    return cosine, -sine


# SIZES

def out_width(log2):
    return IN_W + log2 + 1


def stage_width(s):
    """Width of stage s's output words (s >= 1); stage 0 is the input."""
    if s == 0:
        return IN_W
    return IN_W + s + (1 if s >= 3 else 0)


def rotator_stages(log2):
    return [s for s in range(2, log2, 2)]


def registers(log2):
    """Registers from the port to the outputs: input, one per stage, three per rotator."""
    return 1 + log2 + 3 * len(rotator_stages(log2))


def bit_reverse(j, log2):
    k = 0
    for _ in range(log2):
        k = (k << 1) | (j & 1)
        j >>= 1
    return k


def _check(value, width, where):
    low = -(1 << (width - 1))
    high = (1 << (width - 1)) - 1
    if not low <= value <= high:
        raise OverflowError(f"{where}: {value} outside {width} bits")


# STAGES

def _butterfly(data, s, log2):
    n = 1 << log2
    delay = n >> s
    width = stage_width(s)
    result = [None] * n
    for base in range(0, n, 2 * delay):
        for i in range(delay):
            a_re, a_im = data[base + i]
            x_re, x_im = data[base + i + delay]
            if s % 2 == 0 and (base + i + delay) & (2 * delay):
                x_re, x_im = x_im, -x_re
            result[base + i] = (a_re + x_re, a_im + x_im)
            result[base + i + delay] = (a_re - x_re, a_im - x_im)
    for j, (re, im) in enumerate(result):
        _check(re, width, f"stage {s} I[{j}]")
        _check(im, width, f"stage {s} Q[{j}]")
    return result


def rotator_exponent(i, s, log2):
    """Table index t of the twiddle applied behind stage s to frame index i."""
    sub_log2 = log2 - s + 2
    u = i & ((1 << sub_log2) - 1)
    k1 = (u >> (sub_log2 - 1)) & 1
    k2 = (u >> (sub_log2 - 2)) & 1
    n = u & ((1 << (sub_log2 - 2)) - 1)
    return (n * (k1 + 2 * k2)) << (TABLE_LOG2 - sub_log2)


def _rotate(data, s, log2):
    width = stage_width(s) + (1 if s == 2 else 0)
    result = []
    for i, (v_re, v_im) in enumerate(data):
        w_re, w_im = twiddle(rotator_exponent(i, s, log2))
        re = (v_re * w_re - v_im * w_im + TWIDDLE_ROUND) >> TWIDDLE_FRAC
        im = (v_re * w_im + v_im * w_re + TWIDDLE_ROUND) >> TWIDDLE_FRAC
        _check(re, width, f"rotator {s} I[{i}]")
        _check(im, width, f"rotator {s} Q[{i}]")
        result.append((re, im))
    return result


# TRANSFORM

def fft_stream(frame, log2=8):
    """One frame of N (I, Q) 8-bit inputs to N outputs in pipeline order."""
    n = 1 << log2
    if not 7 <= log2 <= 9:
        raise ValueError("FFT_LOG2 must be 7, 8 or 9")
    if len(frame) != n:
        raise ValueError(f"frame has {len(frame)} samples, not {n}")
    data = [(int(re), int(im)) for re, im in frame]
    for j, (re, im) in enumerate(data):
        _check(re, IN_W, f"input I[{j}]")
        _check(im, IN_W, f"input Q[{j}]")
    for s in range(1, log2 + 1):
        data = _butterfly(data, s, log2)
        if s in rotator_stages(log2):
            data = _rotate(data, s, log2)
    return data


def fft(frame, log2=8):
    """One frame of N (I, Q) 8-bit inputs to N 17-bit (at N = 256) outputs in natural bin order."""
    stream = fft_stream(frame, log2)
    result = [None] * len(stream)
    for j, value in enumerate(stream):
        result[bit_reverse(j, log2)] = value
    return result


def power(value):
    re, im = value
    return re * re + im * im


# TEST FRAMES

def clipped_tone(k, log2, phase=0.0):
    """Tone at bin k clipped to the corners: every sample is (+-127, +-127)."""
    n = 1 << log2
    frame = []
    for i in range(n):
        angle = 2.0 * math.pi * k * i / n + phase
        re = 127 if math.cos(angle) >= 0 else -127
        im = 127 if math.sin(angle) >= 0 else -127
        frame.append((re, im))
    return frame


def impulse(position, log2, value=(127, -128)):
    frame = [(0, 0)] * (1 << log2)
    frame[position] = value
    return frame


def random_frame(generator, log2):
    return [(generator.randint(-128, 127), generator.randint(-128, 127)) for _ in range(1 << log2)]


# SELF-CHECK

def _dft(frame):
    n = len(frame)
    samples = [complex(re, im) for re, im in frame]
    return [sum(x * cmath.exp(-2j * math.pi * k * i / n) for i, x in enumerate(samples)) for k in range(n)]


def _largest_error(frame, log2):
    reference = _dft(frame)
    model = fft(frame, log2)
    return max(max(abs(re - r.real), abs(im - r.imag)) for (re, im), r in zip(model, reference))


def error_limit(frame, log2):
    """Allowed error: sqrt(N) LSB of rounding noise and 2^-11 of the largest output for the twiddles."""
    largest = max(abs(x) for x in _dft(frame))
    return math.sqrt(1 << log2) + largest / 2048


def self_check():
    generator = random.Random(1)
    passed = 0
    failed = 0
    for log2 in (7, 8, 9):
        n = 1 << log2
        frames = [random_frame(generator, log2) for _ in range(3)]
        frames += [impulse(0, log2), impulse(n - 1, log2), [(-128, -128)] * n]
        frames += [clipped_tone(k, log2) for k in (0, 1, n // 4 + 1, n // 2, n - 1)]
        for frame in frames:
            error = _largest_error(frame, log2)
            limit = error_limit(frame, log2)
            if error <= limit:
                passed += 1
            else:
                failed += 1
                print(f"L={log2}: error {error:.2f} LSB, limit {limit:.2f}")
        peak = max(max(abs(re), abs(im)) for re, im in fft(clipped_tone(n // 4 + 1, log2), log2))
        print(f"L={log2}: clipped tone at bin {n // 4 + 1} peaks at {peak}")
    print(f"{passed} passed, {failed} failed")
    return failed == 0


if __name__ == "__main__":
    sys.exit(0 if self_check() else 1)

import math
import os
import re

import fft


def package_log2():
    root = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
    with open(os.path.join(root, "rtl", "tsr_pkg.sv")) as handle:
        match = re.search(r"FFT_LOG2\s*=\s*(\d+)", handle.read())
    return int(match.group(1))


# SIZES
FFT_LOG2 = package_log2()
FFT_LEN = 1 << FFT_LOG2
FRAME_GAP = 16
FRAME_CYCLES = FFT_LEN + FRAME_GAP
COUNT_MAX = 1024
SHIFT_BASE = 8

# PIPELINE
DECHIRP_STAGES = 6              # slot to FFT push
RESULT_STAGES = 5               # FFT output to res_valid

# SINE TABLE
PHASE_BITS = 10
QUARTER = 1 << (PHASE_BITS - 2)
AMPLITUDE = 2047

MASK32 = (1 << 32) - 1


def quarter_table():
    return [math.floor(AMPLITUDE * math.sin(math.pi * (2 * k + 1) / (4 * QUARTER)) + 0.5)
            for k in range(QUARTER)]


SINE_TABLE = quarter_table()


def rate_of(rate_base, rate_step, hyp):
    return (rate_base + hyp * rate_step) & MASK32


def count_of(value):
    return min(value & MASK32, COUNT_MAX)


def nco_phases(rate, length=FFT_LEN):
    phase = 0
    frequency = 0
    phases = []
    for _ in range(length):
        phases.append(phase)
        phase = (phase + frequency) & MASK32
        frequency = (frequency + rate) & MASK32
    return phases


def sine_cosine(phase):
    address = phase >> (32 - PHASE_BITS)
    quadrant = address >> (PHASE_BITS - 2)
    k = address & (QUARTER - 1)
    direct = SINE_TABLE[k]
    mirror = SINE_TABLE[QUARTER - 1 - k]
    if quadrant == 0:
        return direct, mirror
    if quadrant == 1:
        return mirror, -direct
    if quadrant == 2:
        return -direct, -mirror
    return -mirror, direct


def rotate(i, q, sine, cosine):
    return i * cosine + q * sine, q * cosine - i * sine


def requantize(value, shift):
    s = SHIFT_BASE + shift
    rounded = value + (1 << (s - 1)) - (1 if value < 0 else 0)
    return max(-127, min(127, rounded >> s))


def dechirp(samples, rate, shift):
    out = []
    for (i, q), phase in zip(samples, nco_phases(rate, len(samples))):
        sine, cosine = sine_cosine(phase)
        x, y = rotate(i, q, sine, cosine)
        out.append((requantize(x, shift), requantize(y, shift)))
    return out


def power(re, im):
    return min(re * re + im * im, MASK32)


def peak_mean(spectrum):
    peak = -1
    peak_bin = 0
    total = 0
    for k, (re, im) in enumerate(spectrum):
        p = power(re, im)
        total += p
        if p > peak:
            peak = p
            peak_bin = k
    return peak, peak_bin, total >> FFT_LOG2


def hypothesis(samples, rate, shift):
    return peak_mean(fft.fft(dechirp(samples, rate & MASK32, shift), FFT_LOG2))


def result_latency():
    # from slot 0 of a hypothesis to its res_valid: its last bin leaves the FFT
    # during the next frame, N - 1 pushes after that frame's first push
    fft_delay = fft.registers(FFT_LOG2) - 1
    return DECHIRP_STAGES + FRAME_CYCLES + FFT_LEN - 1 + fft_delay + RESULT_STAGES

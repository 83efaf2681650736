import argparse
import math
import os
import random
import re
import sys

MASK32 = (1 << 32) - 1
MAX32 = (1 << 31) - 1
MIN32 = -(1 << 31)

SEED0 = 0xB4B4B4B5  # 48/17 in Q2.30, wraps
SEED1 = 0x78787878  # 32/17 in Q2.30
TWO = 0x80000000    # 2.0 in Q2.30, wraps
ITERATIONS = 3

GATE_SHIFT = 6      # y^2 / 64 against S / 4
REJECT_LIMIT = 3

# TRK_Q, TRK_R, TRK_PMAX in bins squared
FAULT_SETTINGS = [(2 ** -13, 0.25, 2.0), (2 ** -11, 1.0, 0.5), (2 ** -15, 0.125, 8.0)]

CYCLES = {
    "miss": 29,
    "accept": 118,
    "reject": 43,
    "limit": 52,
    "lost": 39,
}
PASS_CYCLES = 12


def package_log2():
    root = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
    with open(os.path.join(root, "rtl", "tsr_pkg.sv")) as handle:
        match = re.search(r"FFT_LOG2\s*=\s*(\d+)", handle.read())
    return int(match.group(1))


# WORDS

def signed32(value):
    value &= MASK32
    return value - (1 << 32) if value >> 31 else value


def saturate(value):
    return max(MIN32, min(MAX32, value))


def window(product, shift, rounding, unsigned=False):
    """32-bit window of an exact product, shifted right by shift bits."""
    upper = product >> (shift - 1)
    value = (upper >> 1) + ((upper & 1) if rounding else 0)
    if unsigned:
        return min(value, MASK32)
    return saturate(value)


def leading_zeros(value):
    return 32 - (value & MASK32).bit_length()


# ADDER

def add(a, b):
    return saturate(a + b)


def sub(a, b):
    return saturate(a - b)


def add_wrap(a, b):
    return signed32(a + b)


def sub_wrap(a, b):
    return signed32(a - b)


def half(b):
    return b >> 1


# TRACKER

class Tracker:

    def __init__(self, log2):
        self.log2 = log2
        self.frac = 32 - log2
        self.r_min = 1 << (self.frac - 4)
        self.reset()

    def reset(self):
        self.f = 0
        self.r = 0
        self.a = 0
        self.p = {"00": 0, "01": 0, "02": 0, "11": 0, "12": 0, "22": 0}
        self.detected = False
        self.lost = True
        self.rejected = 0
        self.accepted = False
        self.path = None

    def mul_q(self, x, y):
        return window(x * y, self.frac, True)

    def bound(self, p_max):
        """Zero floor on the diagonal, then halve P until no diagonal element exceeds p_max."""
        p = self.p
        for key in ("00", "11", "22"):
            p[key] = p[key] if p[key] >= 0 else 0
        passes = 0
        while max(p["00"], p["11"], p["22"]) > p_max:
            for key in p:
                p[key] = add(0, half(p[key]))
            passes += 1
        return passes

    def predict(self, q_noise):
        p = self.p
        t0 = add(p["00"], p["01"])
        t1 = add(p["01"], p["11"])
        t2 = add(p["02"], p["12"])
        t3 = add(p["11"], p["12"])
        t0 = add(t0, half(p["02"]))
        t1 = add(t1, half(p["12"]))
        p["02"] = add(t2, half(p["22"]))
        p["12"] = add(p["12"], p["22"])
        t4 = add_wrap(self.r, half(self.a))
        p["01"] = add(t1, p["02"])
        t0 = add(t0, t1)
        p["11"] = add(t3, p["12"])
        self.f = add_wrap(self.f, t4)
        p["00"] = add(t0, half(p["02"]))
        self.r = add(self.r, self.a)
        p["22"] = add(p["22"], q_noise)

    def reciprocal(self, s):
        """Normalized reciprocal of s: x in Q2.30 and the count e, with p / s = p x 2**(e - L - 30) in the state format."""
        e = leading_zeros(s)
        d = window(s << e, 2, False)
        x = sub_wrap(signed32(SEED0), window(d * SEED1, 30, True))
        for _ in range(ITERATIONS):
            t = window(d * x, 30, True)
            t = sub_wrap(signed32(TWO), t)
            x = window(x * t, 30, True)
        return x, e

    def innovation(self, z, r_noise):
        r = r_noise if r_noise >= self.r_min else self.r_min
        return sub_wrap(z, self.f), add(self.p["00"], r)

    def outside(self, y, s):
        """Gate: y^2 > 16 S, as round(y^2 / 64) > floor(floor(S / 2) / 2) in the state format."""
        return window(y * y, self.frac + GATE_SHIFT, True) > half(add(0, half(s)))

    def restart(self, z, p_max):
        self.f = z
        self.r = 0
        self.a = 0
        self.p = {"00": p_max, "01": 0, "02": 0, "11": p_max, "12": 0, "22": p_max}
        self.lost = False
        self.rejected = 0
        self.accepted = True

    def measure(self, y, s):
        p = self.p
        x, e = self.reciprocal(s)
        shift = 30 + self.log2 - e
        k0 = window(p["00"] * x, shift, True)
        k1 = window(p["01"] * x, shift, True)
        k2 = window(p["02"] * x, shift, True)
        self.f = add_wrap(self.f, self.mul_q(k0, y))
        self.r = add(self.r, self.mul_q(k1, y))
        self.a = add(self.a, self.mul_q(k2, y))
        m00 = self.mul_q(k0, p["00"])
        m01 = self.mul_q(k0, p["01"])
        m02 = self.mul_q(k0, p["02"])
        m11 = self.mul_q(k1, p["01"])
        m12 = self.mul_q(k1, p["02"])
        m22 = self.mul_q(k2, p["02"])
        p["00"] = sub(p["00"], m00)
        p["01"] = sub(p["01"], m01)
        p["02"] = sub(p["02"], m02)
        p["11"] = sub(p["11"], m11)
        p["12"] = sub(p["12"], m12)
        p["22"] = sub(p["22"], m22)

    def update(self, cand_valid, peak, mean, bin_index, threshold, q_noise, r_noise, p_max):
        """One update. Register values are 32-bit patterns; returns (detected, f, r, a, cycles)."""
        q_noise = signed32(q_noise)
        r_noise = signed32(r_noise)
        p_max = p_max & MAX32

        # ENTRY
        product = window(threshold * mean, 8, False, unsigned=True)

        # PREDICTION
        self.predict(q_noise)
        self.detected = bool(cand_valid) and peak > product
        passes = self.bound(p_max)

        # GATE, RESTART OR MEASUREMENT
        z = signed32(bin_index << self.frac)
        if not self.detected:
            self.path = "miss"
        elif self.lost:
            self.restart(z, p_max)
            self.path = "lost"
        else:
            y, s = self.innovation(z, r_noise)
            if not self.outside(y, s):
                if self.accepted:
                    self.rejected = 0
                self.accepted = True
                self.measure(y, s)
                passes += self.bound(p_max)
                self.path = "accept"
            elif self.rejected == REJECT_LIMIT - 1:
                self.restart(z, p_max)
                self.path = "limit"
            else:
                self.rejected += 1
                self.accepted = False
                self.path = "reject"

        cycles = CYCLES[self.path] + PASS_CYCLES * passes
        return self.detected, self.f, self.r, self.a, cycles


# SEQUENCES

class Sequence:

    def __init__(self, log2, name):
        self.log2 = log2
        self.size = 1 << log2
        self.frac = 32 - log2
        self.name = name
        self.tracker = Tracker(log2)
        self.records = []
        self.paths = []
        self.pending_reset = True
        self.threshold = 0x0400  # 4.0
        self.q_noise = self.q(1e-6)
        self.r_noise = self.q(0.25)
        self.p_max = self.q(16.0)

    def q(self, value):
        return int(round(value * (1 << self.frac))) & MASK32

    def step(self, cand_valid=True, peak=100000, mean=1000, bin_index=0):
        if self.pending_reset:
            self.tracker.reset()
        detected, f, r, a, cycles = self.tracker.update(
            cand_valid, peak, mean, bin_index, self.threshold, self.q_noise, self.r_noise, self.p_max)
        flags = (1 if self.pending_reset else 0) | (2 if cand_valid else 0) | (4 if detected else 0)
        self.records.append([flags, peak, mean, bin_index, self.threshold, self.q_noise,
                             self.r_noise, self.p_max, f & MASK32, r & MASK32, a & MASK32, cycles])
        self.paths.append(self.tracker.path)
        self.pending_reset = False
        return detected, f, r, a

    def tone(self, frequency, **kwargs):
        self.step(bin_index=int(math.floor(frequency + 0.5)) % self.size, **kwargs)

    def miss(self):
        self.step(peak=1000, mean=1000)

    def reset(self):
        self.pending_reset = True

    def write(self, folder):
        path = os.path.join(folder, self.name + ".hex")
        with open(path, "w") as handle:
            handle.write("// written by model/tracker.py\n")
            for record in self.records:
                handle.write(" ".join("%08x" % word for word in record) + "\n")
            handle.write(" ".join(["ffffffff"] * 12) + "\n")
        return path


def steady(log2):
    seq = Sequence(log2, "steady")
    for _ in range(40):
        seq.tone(37)
    for _ in range(40):
        seq.tone(-20)
    return seq


def ramp(log2):
    seq = Sequence(log2, "ramp")
    for k in range(120):
        seq.tone(-30 + 0.37 * k)
    seq.reset()
    for k in range(120):
        seq.tone(10 + 0.02 * k + 0.0015 * k * k)
    return seq


def fade(log2):
    seq = Sequence(log2, "fade")
    seq.p_max = seq.q(4.0)
    seq.q_noise = seq.q(1e-5)
    frequency = 12.0
    for _ in range(40):
        seq.tone(frequency)
        frequency += 0.25
    for _ in range(400):
        seq.miss()
        frequency += 0.25
    for _ in range(60):
        seq.tone(frequency)
        frequency += 0.25
    return seq


def rfloor(log2):
    seq = Sequence(log2, "rfloor")
    r_min = 1 << (32 - log2 - 4)
    for r_noise in (r_min, r_min - 1, 0, seq.q(-0.5), 0x80000000, r_min + 1, seq.q(2.0)):
        seq.r_noise = r_noise & MASK32
        seq.reset()
        for k in range(12):
            seq.tone(5 + 0.3 * k + (1 if k % 3 == 0 else 0))
    return seq


def edges(log2):
    seq = Sequence(log2, "edges")
    half_size = seq.size // 2
    for bin_index in (0, half_size - 1, half_size, seq.size - 1):
        seq.reset()
        for _ in range(10):
            seq.step(bin_index=bin_index)
    seq.reset()
    for k in range(60):
        seq.tone(half_size - 8 + 0.4 * k)
    for k in range(60):
        seq.tone(half_size + 16 - 0.5 * k)
    for k in range(40):
        seq.tone(-3 + 0.3 * k if k % 2 else 3 - 0.3 * k)
    return seq


def detect(log2):
    seq = Sequence(log2, "detect")
    seq.threshold = 0x0480  # 4.5
    for _ in range(5):
        seq.tone(9)
    cases = [
        (True, 0x0480 * 1000 // 256, 1000),
        (True, 0x0480 * 1000 // 256 + 1, 1000),
        (True, 4500, 1000),
        (True, 4501, 1000),
        (True, 0xFFFFFFFF, 0xFFFFFFFF),
        (True, 0x90000000, 0x20000000),
        (True, 0x90000000, 0x80000000),
        (False, 0xFFFFFFFF, 1),
        (True, 0, 0),
        (True, 1, 0),
    ]
    for cand_valid, peak, mean in cases:
        seq.step(cand_valid=cand_valid, peak=peak, mean=mean, bin_index=9)
    seq.threshold = 0
    seq.step(peak=0, mean=5)
    seq.step(peak=1, mean=0xFFFFFFFF)
    seq.threshold = 0xFFFF
    seq.step(peak=0xFFFFFFFF, mean=0x00FFFFFF)
    seq.step(peak=0xFFFFFFFF, mean=0x01010102)
    seq.step(peak=0xFFFF00FF, mean=0x01000000)
    seq.step(peak=0xFFFF0100, mean=0x01000000)
    return seq


def limits(log2):
    seq = Sequence(log2, "limits")
    for p_max in (0, seq.q(1.0 / 64), 0x80000000 | seq.q(8.0), 0x7FFFFFFF, 0xFFFFFFFF):
        seq.p_max = p_max
        seq.reset()
        for k in range(10):
            seq.tone(20 + 0.5 * k)
        for _ in range(30):
            seq.miss()
        for k in range(10):
            seq.tone(30 - 0.5 * k)
    seq.p_max = seq.q(2.0)
    seq.q_noise = seq.q(-0.01)
    seq.reset()
    for k in range(30):
        seq.tone(-40 + 0.2 * k)
    seq.q_noise = 0x7FFFFFFF
    for k in range(10):
        seq.tone(-30 + 0.2 * k)
    return seq


def false_detection(log2):
    seq = Sequence(log2, "false")
    tone = seq.size // 4 + 1
    for q_noise, r_noise, p_max in FAULT_SETTINGS:
        seq.q_noise = seq.q(q_noise)
        seq.r_noise = seq.q(r_noise)
        seq.p_max = seq.q(p_max)
        for position, offset in ((0, 59), (2, -59), (3, 61), (4, -61)):
            seq.reset()
            for _ in range(position):
                seq.tone(tone)
            seq.tone(tone + offset)
            for _ in range(20):
                seq.tone(tone)
    return seq


def descent(log2):
    seq = Sequence(log2, "descent")
    rng = random.Random(4101)
    for trial in range(9):
        q_noise, r_noise, p_max = FAULT_SETTINGS[trial % 3]
        seq.q_noise = seq.q(q_noise)
        seq.r_noise = seq.q(r_noise)
        seq.p_max = seq.q(p_max)
        seq.reset()
        for _ in range(rng.randint(3, 14)):
            if rng.random() < 0.6:
                seq.step(bin_index=rng.randrange(seq.size))
            else:
                seq.miss()
        tone = rng.randrange(seq.size)
        for _ in range(30):
            seq.step(bin_index=tone)
    return seq


def long_fade(log2):
    seq = Sequence(log2, "longfade")
    rng = random.Random(4102)
    seq.q_noise = seq.q(1.0 / 64)
    seq.r_noise = seq.q(1.0 / 8)
    seq.p_max = seq.q(1.0 / 4)
    for _ in range(4):
        seq.reset()
        frequency = rng.uniform(-seq.size / 2, seq.size / 2)
        rate = rng.uniform(-0.4, 0.4)
        tracked = rng.randint(6, 15)
        faded = rng.randint(60, 120)
        for k in range(tracked + faded + 30):
            if tracked <= k < tracked + faded:
                seq.miss()
            else:
                seq.tone(frequency)
            frequency += rate

    # r reaches N/2 in the fade, and the prediction meets the tone every second block
    seq.q_noise = seq.q(2 ** -13)
    seq.r_noise = seq.q(0.25)
    seq.p_max = seq.q(8.0)
    seq.reset()
    for offset in (0, 0, 4, 10):
        seq.step(bin_index=20 + offset)
    for _ in range(60):
        seq.miss()
    for _ in range(30):
        seq.step(bin_index=50)
    return seq


def random_sequence(log2):
    seq = Sequence(log2, "random")
    rng = random.Random(20240611)
    for _ in range(12):
        seq.reset()
        seq.p_max = rng.choice([seq.q(rng.uniform(0.01, 30.0)), rng.getrandbits(32)])
        seq.q_noise = rng.choice([seq.q(10 ** rng.uniform(-7, -1)), rng.getrandbits(32)])
        seq.r_noise = rng.choice([seq.q(10 ** rng.uniform(-3, 1)), rng.getrandbits(32)])
        seq.threshold = rng.getrandbits(16)
        frequency = rng.uniform(-seq.size / 2, seq.size / 2)
        rate = rng.uniform(-2.0, 2.0)
        accel = rng.uniform(-0.02, 0.02)
        for _ in range(30):
            mean = rng.getrandbits(rng.randint(1, 32))
            peak = rng.getrandbits(rng.randint(1, 32))
            seq.step(cand_valid=rng.random() < 0.9, peak=peak, mean=mean,
                     bin_index=int(math.floor(frequency + rng.gauss(0, 0.7) + 0.5)) % seq.size)
            frequency += rate
            rate += accel
    return seq


SEQUENCES = [steady, ramp, fade, rfloor, edges, detect, limits, false_detection, descent, long_fade, random_sequence]


def main():
    parser = argparse.ArgumentParser(description="Tracker vectors for the unit testbench.")
    parser.add_argument("folder", help="output folder")
    parser.add_argument("--log2", type=int, default=None, help="FFT_LOG2, default from tsr_pkg")
    args = parser.parse_args()
    log2 = args.log2 if args.log2 is not None else package_log2()
    os.makedirs(args.folder, exist_ok=True)
    for make in SEQUENCES:
        seq = make(log2)
        seq.write(args.folder)
        detections = sum(1 for record in seq.records if record[0] & 4)
        rejected = seq.paths.count("reject") + seq.paths.count("limit")
        restarts = seq.paths.count("lost") + seq.paths.count("limit")
        print("%-8s %4d updates %4d detections %4d rejected %4d restarts" % (
            seq.name, len(seq.records), detections, rejected, restarts))
    return 0


if __name__ == "__main__":
    sys.exit(main())

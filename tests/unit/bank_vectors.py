#!/usr/bin/env python3
import cmath
import math
import pathlib
import random
import sys

ROOT = pathlib.Path(__file__).resolve().parents[2]
sys.path.append(str(ROOT / "model"))

import bank  # noqa: E402

N = bank.FFT_LEN
MASK32 = bank.MASK32
SAMPLE_PACE = 3                 # cycles per sample, close to one per clk_fe cycle
FIRST_SWAP = 4 + (N - 1)        # inside the first frame time after reset

# TIMING OF THE SPECIFICATION
START_LATENCY = 3               # port cycle of the swap to slot 0 of hypothesis 0
RESULT_LATENCY = bank.result_latency()

# EVENT KINDS
SAMPLE = 1
SWAP = 2
CONFIG = 3

RATE_BASE = 0
RATE_STEP = 1
COUNT = 2
SHIFT = 3
COMMIT = 7


def noise(rng, sigma):
    return [(clip16(round(rng.gauss(0, sigma))), clip16(round(rng.gauss(0, sigma)))) for _ in range(N)]


def full_range(rng):
    return [(rng.randint(-32768, 32767), rng.randint(-32768, 32767)) for _ in range(N)]


def chirped_tone(amplitude, tone_bin, rate):
    samples = []
    for n, phase in enumerate(bank.nco_phases(rate, N)):
        value = amplitude * cmath.exp(2j * math.pi * (tone_bin * n / N + phase / 2**32))
        samples.append((clip16(round(value.real)), clip16(round(value.imag))))
    return samples


def impulse(i, q):
    return [(i, q)] + [(0, 0)] * (N - 1)


def clip16(value):
    return max(-32768, min(32767, value))


def blocks(rng):
    # a step of 16 bins of sweep per frame at any FFT length
    tone_step = 1 << (36 - 2 * bank.FFT_LOG2)
    tone_base = 3 * tone_step
    tone_rate = (tone_base + 2 * tone_step) & MASK32
    return [
        # nothing configured yet, so a null result; one sample a cycle from reset, so the
        # swap finds the bank idle well before a frame time has passed
        dict(name="reset count 0", samples=noise(rng, 1000), spacing=0, pace=1, writes=[]),
        # four hypotheses of noise at full 32-bit rates, and writes to unused addresses
        dict(name="count 4", samples=noise(rng, 1000), spacing=800, writes=[
            (-200, SHIFT, 7), (-190, RATE_BASE, rng.getrandbits(32)), (-180, RATE_STEP, rng.getrandbits(32)),
            (-170, COUNT, 4), (-166, 4, MASK32), (-165, 5, MASK32), (-164, 6, MASK32), (-160, COMMIT, 0)]),
        # clipped tone dechirped by hypothesis 2
        dict(name="tone", samples=chirped_tone(20000, 37, tone_rate), spacing=1500, writes=[
            (-300, RATE_BASE, tone_base & MASK32), (-290, RATE_STEP, tone_step), (-280, COUNT, 3),
            (-270, COMMIT, 0)]),
        # a commit in the swap cycle lands after the swap, and a later pending write leaves the snapshot
        dict(name="commit at swap", samples=noise(rng, 3000), spacing=1200, writes=[
            (-300, RATE_BASE, 0x00123456), (-290, RATE_STEP, 0xFFF00000), (-280, COUNT, 2),
            (0, COMMIT, 0), (50, RATE_BASE, 0x7FFFFFFF)]),
        # SHIFT written in the swap cycle applies from the next block
        dict(name="shift at swap", samples=full_range(rng), spacing=1200, writes=[
            (0, SHIFT, 11), (100, RATE_BASE, rng.getrandbits(32)), (110, RATE_STEP, 0x01000000),
            (120, COUNT, 4), (130, COMMIT, 0)]),
        # four hypotheses cut by the next swap
        dict(name="overrun", samples=full_range(rng), spacing=900, writes=[
            (100, RATE_BASE, 0), (110, RATE_STEP, 12345), (120, COUNT, 1), (130, COMMIT, 0), (140, SHIFT, 9)]),
        # one hypothesis, started after the flush of the cut block
        dict(name="count 1", samples=noise(rng, 8000), spacing=N * SAMPLE_PACE, writes=[
            (100, COUNT, 0), (110, COMMIT, 0)]),
        # swap during the flush frame of the block before
        dict(name="count 0 after flush", samples=noise(rng, 8000), spacing=N * SAMPLE_PACE, writes=[
            (100, SHIFT, 6), (110, RATE_BASE, rng.getrandbits(32)), (120, RATE_STEP, rng.getrandbits(32)),
            (130, COUNT, 3), (140, COMMIT, 0)]),
        # every bin has the same power, so bin 0 must win
        dict(name="impulse", samples=impulse(20000, -7000), spacing=N * SAMPLE_PACE, writes=[
            (100, COUNT, 0x80000003), (110, RATE_BASE, (-3 * 2**20) & MASK32), (120, RATE_STEP, 6151),
            (130, COMMIT, 0)]),
        # swap in the last slot of hypothesis 1, COUNT above 1024, then samples stop
        dict(name="count 1024", samples=noise(rng, 1500), spacing=2 * bank.FRAME_CYCLES + 1, pace=2, writes=[]),
    ]


class Registers:
    def __init__(self):
        self.pending = [0, 0, 0]
        self.pending_shift = 0
        self.staged = [0, 0, 0]
        self.staged_valid = False
        self.active = [0, 0, 0]
        self.active_shift = 0

    def swap(self):
        if self.staged_valid:
            self.active = list(self.staged)
            self.staged_valid = False
        self.active_shift = self.pending_shift

    def write(self, addr, data):
        if addr in (RATE_BASE, RATE_STEP):
            self.pending[addr] = data & MASK32
        elif addr == COUNT:
            self.pending[2] = bank.count_of(data)
        elif addr == SHIFT:
            self.pending_shift = data & 15
        elif addr == COMMIT:
            self.staged = list(self.pending)
            self.staged_valid = True


def schedule(block_list):
    events = []
    swaps = []
    swap_cycle = FIRST_SWAP
    for index, block in enumerate(block_list):
        if index:
            swap_cycle += block["spacing"]
        pace = block.get("pace", SAMPLE_PACE)
        first = swap_cycle - pace * (N - 1)
        for j, (i, q) in enumerate(block["samples"]):
            kind = SWAP if j == N - 1 else SAMPLE
            events.append((first + pace * j, kind, j, ((i & 0xFFFF) << 16) | (q & 0xFFFF)))
        for offset, addr, data in block["writes"]:
            events.append((swap_cycle + offset, CONFIG, addr, data & MASK32))
        swaps.append(swap_cycle)
    events.sort(key=lambda event: (event[0], event[1]))

    # register sets, with a write in the swap cycle landing after the swap
    registers = Registers()
    settings = []
    pending_swaps = list(swaps)
    for cycle, kind, addr, data in events + [(math.inf, 0, 0, 0)]:
        while pending_swaps and pending_swaps[0] <= cycle:
            registers.swap()
            settings.append((list(registers.active), registers.active_shift))
            pending_swaps.pop(0)
        if kind == CONFIG:
            registers.write(addr, data)

    # frames, cuts and flush frames
    results = []
    free_from = 0
    for index, (block, swap_cycle) in enumerate(zip(block_list, swaps)):
        (base, step, count), shift = settings[index]
        decision = max(swap_cycle + START_LATENCY - 1, free_from)
        if count == 0:
            # a null result waits for the last result of the block before, and
            # leaves eight cycles after it
            previous = results[-1][0] if results else -math.inf
            results.append((max(decision + 1, previous + 8), True, False, 0, 0, 0, 0, block["name"]))
            free_from = decision + 1
            continue
        starts = [decision + 1 + bank.FRAME_CYCLES * h for h in range(count)]
        started = count
        overrun = False
        if index + 1 < len(swaps):
            seen = swaps[index + 1] + 1
            running = sum(1 for start in starts if start <= seen)
            if running < count:
                started = running
                overrun = True
        for h in range(started):
            peak, peak_bin, mean = bank.hypothesis(block["samples"], bank.rate_of(base, step, h), shift)
            last = h == started - 1
            results.append((starts[h] + RESULT_LATENCY, last, overrun and last, h, peak_bin, peak, mean,
                            block["name"]))
        free_from = starts[started - 1] + 2 * bank.FRAME_CYCLES - 1
        print(f"{block['name']}: count {count}, {started} started, shift {shift}")
    return events, results


def main():
    rng = random.Random(2024)
    block_list = blocks(rng)
    events, results = schedule(block_list)

    # the tone must stand out in hypothesis 2 only, and the impulse must tie in every bin
    tone = [result for result in results if result[7] == "tone"]
    assert tone[2][4] == 37 and tone[2][5] > 4 * max(tone[0][5], tone[1][5]), "tone not dechirped"
    flat = [result for result in results if result[7] == "impulse"]
    assert all(result[4] == 0 and result[5] == result[6] for result in flat), "impulse spectrum not flat"

    out = ROOT / "tests" / "cases" / "bank"
    out.mkdir(parents=True, exist_ok=True)
    with open(out / "stimulus.hex", "w") as f:
        for cycle, kind, addr, data in events:
            f.write(f"{cycle:08x}{kind:01x}{addr:03x}0000{data:08x}\n")
        f.write("f" * 24 + "\n")
    with open(out / "expected.hex", "w") as f:
        for cycle, last, overrun, hyp, peak_bin, peak, mean, _ in sorted(results):
            flags = (2 if last else 0) | (1 if overrun else 0)
            f.write(f"{cycle:08x}{flags:01x}{hyp:03x}{peak_bin:04x}{peak:08x}{mean:08x}\n")
        f.write("f" * 32 + "\n")
    print(f"{len(events)} events, {len(results)} results")


if __name__ == "__main__":
    main()

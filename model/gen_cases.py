"""Write the top-level testbench's commands, samples and expected packets and beats under tests/cases."""

import argparse
import cmath
import math
import os
import random
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import tsr_model as tm  # noqa: E402

HEADER = "// written by model/gen_cases.py"
ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
OUT = os.path.join(ROOT, "tests", "cases")

# COMMAND CODES (tb/tsr_tb.sv reads the same numbers)
OP_END = 0
OP_LIMIT = 1
OP_SEND = 2
OP_WAIT_SENT = 3
OP_WAIT_IDLE = 4
OP_WRITE = 5
OP_READ = 6
OP_READ_EITHER = 7
OP_ERROR = 8
OP_WAIT_NS = 9
OP_WAIT_PACKETS = 10
OP_TRK_READY = 11
OP_RP_READY = 12
OP_REPLAY = 13
OP_WAIT_REPLAY = 14
OP_RESET = 15
OP_WAIT_STATUS = 16
OP_FIRST_ACCESS = 17
OP_ACCESS_RESET = 18
OP_SAMPLE_RESET = 19
OP_RANDOM = 20
OP_CHECK = 21
OP_FIGURE = 22
OP_DROPS = 23
OP_REGISTERS = 24
OP_WRITE_AT = 25
OP_ALTERNATIVES = 26
OP_SELECT_IDLE = 27
OP_LATENCY = 28

# REPLAY FLAGS
RP_EXPECT_OVERRUN = 1 << 0
RP_MAY_OVERRUN = 1 << 1
RP_COMPARE_FILE = 1 << 2
RP_FROM_WRITER = 1 << 3
RP_BACKGROUND = 1 << 4
RP_NO_SETUP = 1 << 5
RP_EXACT = 1 << 6           # expected data beats in bits 27:16

# REPORT ENTRY FLAGS (bits of the control word)
EX_OPTIONAL = 1 << 32
EX_ALTERNATIVE = 1 << 33
EX_CHECK_SEQ = 1 << 34
EX_CHECK_TRACKER = 1 << 35
EX_MAY_DROP = 1 << 36

# RESETS
R_DSP = 1
R_FE = 2
R_RP = 4
R_H = 8
R_ALL = 15
RS_STOP = 1
RS_TRK_HELD = 16
RESET_NS = {R_DSP: 341, R_FE: 500, R_RP: 350, R_H: 480}   # the plan's minimum lengths

# REGISTERS
A_ID = 0x000
A_STATUS = 0x004
A_CTRL = 0x100
A_SHIFT = 0x104
A_THRESHOLD = 0x108
A_TRK_Q = 0x10C
A_TRK_R = 0x110
A_TRK_PMAX = 0x114
A_REPORT_DROPS = 0x118
A_BLOCK_SEQ = 0x11C
A_TRK_FREQ = 0x120
A_TRK_RATE = 0x124
A_TRK_ACCEL = 0x128
A_SET_BLOCK = 0x210
A_REC_CTRL = 0x300
A_REC_WPTR = 0x304
A_RP_START = 0x400
A_RP_LENGTH = 0x404
A_RP_CTRL = 0x408
A_RP_STATUS = 0x40C

MASK32 = tm.MASK32
N = tm.FFT_LEN
DSP_NS = 8.51
FE_NS = 25.0
HCLK_NS = 20.0
WRITE_NS = 400.0            # allowance for one register write to reach its domain


def off_edge(ns):
    """A wait of at least ns that ends a quarter hclk period after an edge.

    Every bench operation ends at a rising edge of hclk, and an AHB access
    that starts on an edge races the slave's sampling of that edge.
    """
    return int(math.ceil(ns / HCLK_NS) * HCLK_NS + HCLK_NS / 4)
STEP = 1 << (32 - 2 * tm.FFT_LOG2)   # one bin of drift over a block


def rate_base(bank):
    return tm.A_BANK + tm.BANK_STRIDE * bank


def rate_step(bank):
    return rate_base(bank) + 0x4


def count_reg(bank):
    return rate_base(bank) + 0x8


def commit_reg(bank):
    return rate_base(bank) + 0xC


# SIGNALS

def clip16(value):
    return max(-32768, min(32767, int(round(value))))


def chirp(rng, bin_start, rate, amplitude, noise, length=N):
    """Tone starting at bin_start whose frequency moves by rate (NCO units) per sample, in Gaussian noise."""
    samples = []
    for n in range(length):
        cycles = (bin_start * (1 << 32) / N * n + rate * n * (n - 1) / 2) / (1 << 32)
        tone = amplitude * cmath.exp(2j * math.pi * cycles) if amplitude else 0
        samples.append((clip16(tone.real + rng.gauss(0, noise)) if amplitude or noise else 0,
                        clip16(tone.imag + rng.gauss(0, noise)) if amplitude or noise else 0))
    return samples


def noise_block(rng, noise):
    return chirp(rng, 0, 0, 0, noise)


def signed(value):
    value &= MASK32
    return value - (1 << 32) if value >> 31 else value


def latency(block):
    """Rough clk_dsp cycles from a block's swap to the end of its packet, to judge what a reset cuts."""
    counts = [block.sets[b][2] for b in range(tm.BANKS) if block.mask >> b & 1] or [0]
    return 3 + tm.FRAME_CYCLES * max(max(counts) - 1, 0) + 600 + 160 + 40


# CASE

class Case:
    """One run of the bench: commands and data, with the model kept in step."""

    def __init__(self, name, limit_us, seed):
        self.name = name
        self.rng = random.Random(seed)
        self.commands = []
        self.samples = []
        self.record = []
        self.entries = []
        self.replay = []
        self.top = tm.Top()
        self.recorder = tm.Recorder()
        self.clock = 0.0
        self.other = None
        self.other_block = None
        self.ambiguous_write = None
        self.reset_pending = []
        self.checking = True
        self.op(OP_LIMIT, limit_us)

    # COMMANDS

    def op(self, code, a=0, b=0, c=0, d=0):
        self.commands.append((code, a & MASK32, b & MASK32, c & MASK32, d & MASK32))

    def write(self, address, data):
        self.op(OP_WRITE, address, data)
        self.apply(address, data)

    def apply(self, address, data):
        self.top.write(address, data)
        if self.other is not None:
            self.other.write(address, data)
        if address == A_REC_CTRL:
            self.recorder.enabled = bool(data & 1)

    def read(self, address, value, mask=MASK32):
        self.op(OP_READ, address, value, mask)

    def error(self, address, size=2, write=0):
        self.op(OP_ERROR, address, size, write)

    def wait_ns(self, ns):
        self.op(OP_WAIT_NS, off_edge(ns))

    def configure(self, sets, commit=True):
        for bank, (base, step, count) in sets.items():
            self.write(rate_base(bank), base)
            self.write(rate_step(bank), step)
            self.write(count_reg(bank), count)
            if commit:
                self.write(commit_reg(bank), 0)

    def tracker_setup(self, threshold=0x1000, q_noise=0x0000_4000, r_noise=0x0040_0000, p_max=0x0400_0000):
        self.write(A_THRESHOLD, threshold)
        self.write(A_TRK_Q, q_noise)
        self.write(A_TRK_R, r_noise)
        self.write(A_TRK_PMAX, p_max)

    # ENTRIES

    def entry(self, packet, flags):
        self.entries.append(dict(seq=packet["seq"], words=packet["words"], flags=flags,
                                 packet=packet))

    def add_packets(self, packets, flags):
        for packet in packets:
            self.entry(packet, flags)

    # SAMPLES

    def stream(self, blocks, spacing=1, events=(), wait=True, flags=EX_CHECK_SEQ | EX_CHECK_TRACKER,
               continuous=False):
        """Send whole blocks back to back; events are (sample offset, kind, arguments)."""
        samples = [s for block in blocks for s in block]
        base = len(self.samples)
        if not continuous:
            self.clock += 1e7
        self.op(OP_SEND, len(samples), spacing)
        plan = sorted(events, key=lambda e: e[0])
        for offset, kind, args in plan:
            self.check_event(offset, kind, args, spacing, len(samples))
        index = 0
        ready = {}
        for offset, kind, args in plan:
            ready.setdefault(offset, []).append((kind, args))
        for i, (si, sq) in enumerate(samples):
            for kind, args in ready.get(i, []):
                self.event(base + i, kind, args, spacing)
            time = self.clock + i * spacing * FE_NS / DSP_NS
            self.samples.append((si, sq))
            self.record.append(tm.record_value(si, sq))
            self.recorder.sample(si, sq)
            self.feed(si, sq, time, base + i, flags)
            index = i
        self.clock += (index + 1) * spacing * FE_NS / DSP_NS
        if wait:
            self.op(OP_WAIT_IDLE)
            self.finish(flags)
        return base

    def finish(self, flags=EX_CHECK_SEQ | EX_CHECK_TRACKER):
        """The stream has stopped: the block in hand completes and every packet is awaited."""
        if self.other is not None:
            raise RuntimeError(f"{self.name}: a stream ended inside an ambiguous block")
        self.add_packets(self.top.flush(), flags)
        self.op(OP_WAIT_PACKETS, len(self.entries), 3000)

    def feed(self, si, sq, time, index, flags):
        packets = self.top.sample((si, sq), time)
        if self.other is None:
            self.add_packets(packets, flags)
            return
        # Ambiguous write: the other branch takes it right after the swap it is close to
        other_packets = self.other.sample((si, sq), time)
        if index == self.other_block["swap_index"]:
            address, data = self.ambiguous_write
            self.other.write(address, data)
        if packets or other_packets:
            if len(packets) != len(other_packets):
                raise RuntimeError("branches disagree on packet count")
            for before, after in zip(packets, other_packets):
                if before["words"] == after["words"]:
                    self.entry(before, flags)
                else:
                    self.entry(before, flags | EX_ALTERNATIVE)
                    self.entry(after, flags)
                    self.check_tracker_agrees(before, after)
            if packets and packets[-1]["seq"] >= self.other_block["seq"]:
                self.other = None

    def check_tracker_agrees(self, before, after):
        if (before["words"][0] & 0x10 != after["words"][0] & 0x10 or before["words"][9] != after["words"][9]
                or before["words"][10] >> 32 != after["words"][10] >> 32):
            raise RuntimeError(f"{self.name}: the two outcomes of block {before['seq']} move the tracker apart")
        if self.other is not None:
            mine = self.top.tracker
            theirs = self.other.tracker
            if (mine.f, mine.r, mine.a, mine.p) != (theirs.f, theirs.r, theirs.a, theirs.p):
                raise RuntimeError(f"{self.name}: tracker states differ after block {before['seq']}")

    def check_event(self, offset, kind, args, spacing, length):
        if kind != "write":
            return
        position = offset % N
        writes = len(args)
        before = position * spacing * FE_NS
        after = (N - position) * spacing * FE_NS
        if before < 300 or after < 300 + WRITE_NS * writes:
            raise RuntimeError(f"{self.name}: writes at offset {offset} are too close to a swap "
                               f"({before:.0f} ns after, {after:.0f} ns before)")

    def event(self, index, kind, args, spacing):
        if kind == "write":
            self.op(OP_WAIT_SENT, index)
            for address, data in args:
                self.write(address, data)
        elif kind == "write_at":
            # Write timed near the swap at the end of the block that holds sample index
            address, data, offset_ps = args
            if self.other is not None:
                raise RuntimeError(f"{self.name}: a second ambiguous write before the first is resolved")
            self.op(OP_WRITE_AT, index, address, data, offset_ps)
            self.other = tm.branch(self.top)
            self.other_block = dict(swap_index=self.swap_index(index), seq=self.top.seq)
            self.ambiguous_write = (address, data)
            self.top.write(address, data)
        elif kind == "recent":
            self.op(OP_WAIT_SENT, index)
            self.recent_replay(*args)
        elif kind == "ops":
            self.op(OP_WAIT_SENT, index)
            for command in args:
                self.op(*command)
        else:
            raise ValueError(kind)

    def swap_index(self, index):
        """Sample index of the last sample of the block that holds index, counted in the model's fill."""
        filled = len(self.top.fill)
        return index + (N - 1 - filled)

    # REPLAY

    def replay_command(self, start, length, flags, compare=False):
        offset = 0
        if compare:
            offset = len(self.replay)
            for k in range(min(length, tm.REC_BEATS)):
                self.replay.append(self.recorder.beat((start + k) % tm.REC_BEATS))
            flags |= RP_COMPARE_FILE
        self.op(OP_REPLAY, start, length, flags, offset)

    def guard_replay(self, start, length):
        """Replay against a writer at rest: the model's guard gives the data beats before the status."""
        start %= tm.REC_BEATS
        beats = 0
        while beats < length and self.recorder.readable((start + beats) % tm.REC_BEATS):
            beats += 1
        flags = RP_EXACT | beats << 16 | (RP_EXPECT_OVERRUN if beats < length else 0)
        self.replay_command(start, length, flags, compare=True)
        return beats

    def recent_replay(self, flags, limit=1500):
        """Replay of the newest samples written since the writer last started from 0."""
        beats = min(self.recorder.position // 4 - 16, limit)
        if beats < 8:
            raise RuntimeError(f"{self.name}: too few samples recorded for a replay")
        self.op(OP_REPLAY, tm.REC_BEATS - (beats + 8), beats, flags | RP_FROM_WRITER)

    # RESETS

    def reset(self, mask, low_ns=None, junk=False):
        """Reset right after the samples stop; packets still on their way may be cut."""
        if low_ns is None:
            low_ns = max(RESET_NS[bit] for bit in (R_DSP, R_FE, R_RP, R_H) if mask & bit)
        self.op(OP_WAIT_IDLE)
        self.op(OP_RESET, mask, int(low_ns), 1 | (2 if junk else 0))
        if mask & R_DSP:
            self.cut_by_reset()
        if mask & R_FE:
            self.top.reset_fe()
            self.recorder.reset()
        if mask & R_RP:
            self.recorder.restart()

    def cut_by_reset(self):
        """Entries for packets that may still be on their way when rst_dsp_n comes become optional."""
        for e in self.entries:
            block = e["packet"]["block"]
            if block is not None and block.swap + latency(block) > self.clock - 400:
                e["flags"] |= EX_OPTIONAL
        waiting = self.top.waiting
        if waiting is not None:
            arrival = waiting.swap + latency(waiting)
            if arrival < self.clock - 400:
                self.add_packets(self.top.flush(), EX_CHECK_SEQ | EX_CHECK_TRACKER)
            elif arrival < self.clock + 400:
                self.add_packets(self.top.flush(), EX_CHECK_SEQ | EX_CHECK_TRACKER | EX_OPTIONAL)
        self.top.reset_dsp()

    def random_traffic(self, duration_ns):
        """The bench's own random traffic, fed from a pool of samples after the current ones."""
        self.op(OP_RANDOM, duration_ns, 0)
        for _ in range(4 * N):
            si = self.rng.randint(-6000, 6000)
            sq = self.rng.randint(-6000, 6000)
            self.samples.append((si, sq))
            self.record.append(tm.record_value(si, sq))

    # OUTPUT

    def write_files(self):
        self.op(OP_END)
        os.makedirs(OUT, exist_ok=True)
        path = os.path.join(OUT, self.name)
        with open(path + "_commands.hex", "w") as handle:
            handle.write(HEADER + "\n")
            for code, a, b, c, d in self.commands:
                handle.write(f"{code:08x}{a:08x}{b:08x}{c:08x}{d:08x}\n")
        with open(path + "_samples.hex", "w") as handle:
            handle.write(HEADER + "\n")
            for si, sq in self.samples or [(0, 0)]:
                handle.write(f"{si & 0xFFFF:04x}{sq & 0xFFFF:04x}\n")
        with open(path + "_record.hex", "w") as handle:
            handle.write(HEADER + "\n")
            for value in self.record or [0]:
                handle.write(f"{value:04x}\n")
        with open(path + "_report.hex", "w") as handle:
            handle.write(HEADER + "\n")
            handle.write(f"{len(self.entries):016x}\n")
            for e in self.entries:
                handle.write(f"{e['flags'] | (e['seq'] & MASK32):016x}\n")
                for word in e["words"]:
                    handle.write(f"{word:016x}\n")
        with open(path + "_replay.hex", "w") as handle:
            handle.write(HEADER + "\n")
            for word in self.replay or [0]:
                handle.write(f"{word:016x}\n")
        print(f"{self.name}: {len(self.commands)} commands, {len(self.samples)} samples, "
              f"{len(self.entries)} packets, {len(self.replay)} replay beats")


# SCENARIOS

TONE = 2400
NOISE = 400


def doppler_blocks(rng, count, bin_start, rate, accel=0.0, amplitude=TONE, noise=NOISE):
    """Blocks of one tone whose rate moves by accel each block, continuous in frequency."""
    blocks = []
    frequency = bin_start
    for _ in range(count):
        blocks.append(chirp(rng, frequency % N, int(rate), amplitude, noise))
        frequency += rate / STEP
        rate += accel
    return blocks


def spread_sets(count, first=-18 * STEP, step=STEP):
    return {b: ((first + b * count * step) & MASK32, step & MASK32, count) for b in range(tm.BANKS)}


def standard(case, sets, shift=8, ctrl=0xF):
    case.tracker_setup()
    case.write(A_SHIFT, shift)
    case.configure(sets)
    case.write(A_CTRL, ctrl)


def workload(seed):
    case = Case("workload", 1500, seed)
    count = 9
    standard(case, spread_sets(count, -18 * STEP))
    blocks = doppler_blocks(case.rng, 8, 40.0, 5.3 * STEP, 0.2 * STEP)
    # replays of the newest samples, as the decoder reads while the search runs
    early = 5 * N + 40
    late = 6 * N + 40
    events = [
        (early, "ops", [(OP_RP_READY, 1, 192),
                        (OP_REPLAY, 2048 - (early // 4 - 10), early // 4 - 20, RP_FROM_WRITER | RP_BACKGROUND)]),
        (late, "ops", [(OP_WAIT_REPLAY,),
                       (OP_REPLAY, 2048 - (late // 4 - 10), late // 4 - 20, RP_FROM_WRITER | RP_BACKGROUND)]),
        (7 * N + N // 2, "write", [(count_reg(b), 1) for b in range(tm.BANKS)] +
         [(commit_reg(b), 0) for b in range(tm.BANKS)]),
    ]
    first = case.stream(blocks, spacing=4, events=events)
    case.op(OP_WAIT_REPLAY)
    steady = len(case.entries) - 2
    last = len(case.entries) - 1
    if case.entries[steady]["packet"]["detected"] != case.entries[last]["packet"]["detected"]:
        raise RuntimeError("workload: the figure's two blocks differ in detection")
    case.op(OP_FIGURE, first + 7 * N - 1, steady, first + 8 * N - 1, (count - 1) << 16 | last)
    final = case.entries[last]["words"]
    case.read(A_BLOCK_SEQ, case.entries[last]["seq"])
    case.read(A_TRK_FREQ, final[9] >> 32)
    case.read(A_TRK_RATE, final[9] & MASK32)
    case.read(A_TRK_ACCEL, final[10] >> 32)
    case.read(A_REPORT_DROPS, 0)
    return case


def registers(seed):
    case = Case("registers", 1500, seed)
    rng = case.rng
    case.read(A_ID, 0x5453_5201)
    case.read(A_STATUS, 0)

    # READ AND WRITE EVERY REGISTER
    patterns = [0xFFFF_FFFF, 0x0000_0000, 0xA5A5_5A5A, 0x5A5A_A5A5]
    fields = {A_CTRL: 0xF, A_SHIFT: 0xF, A_THRESHOLD: 0xFFFF, A_TRK_Q: MASK32, A_TRK_R: MASK32,
              A_TRK_PMAX: MASK32, A_RP_START: 0x7FF, A_RP_LENGTH: 0xFFF}
    for b in range(tm.BANKS):
        fields[rate_base(b)] = MASK32
        fields[rate_step(b)] = MASK32
    for address, mask in fields.items():
        for pattern in patterns + [rng.getrandbits(32)]:
            data = pattern
            case.write(address, data)
            case.read(address, data & mask)
    for b in range(tm.BANKS):
        for written, stored in [(5, 5), (1024, 1024), (1025, 1024), (2000, 1024), (0xFFFF_FFFF, 1024),
                                (0x8000_0000, 1024), (0, 0)]:
            case.write(count_reg(b), written)
            case.read(count_reg(b), stored)
        case.write(commit_reg(b), 0xFFFF_FFFF)
        case.read(commit_reg(b), 0)
    case.write(A_REC_CTRL, 0xFFFF_FFFE)
    case.read(A_REC_CTRL, 0)
    case.write(A_REC_CTRL, 1)
    case.read(A_REC_CTRL, 1)
    case.read(A_RP_CTRL, 0)
    case.read(A_RP_STATUS, 0)

    # READ-ONLY REGISTERS IGNORE WRITES
    set_blocks = tuple(A_SET_BLOCK + tm.BANK_STRIDE * b for b in range(tm.BANKS))
    for address in (A_ID, A_STATUS, A_REPORT_DROPS, A_BLOCK_SEQ, A_TRK_FREQ, A_TRK_RATE, A_TRK_ACCEL,
                    A_REC_WPTR, A_RP_STATUS) + set_blocks:
        case.write(address, 0xFFFF_FFFF)
    case.read(A_ID, 0x5453_5201)
    case.read(A_STATUS, 0)
    for address in (A_REPORT_DROPS, A_BLOCK_SEQ, A_TRK_FREQ, A_TRK_RATE, A_TRK_ACCEL, A_REC_WPTR,
                    A_RP_STATUS) + set_blocks:
        case.read(address, 0)

    # IDLE AND BUSY
    for address in (A_CTRL, 0x008, A_REC_CTRL, A_RP_CTRL):
        case.op(OP_SELECT_IDLE, address, 0, 1)
        case.op(OP_SELECT_IDLE, address, 1, 1)
    case.read(A_CTRL, 0x5)
    case.read(A_RP_STATUS, 0)

    # DOMAINS IN RESET, AND THE FIRST ACCESS AFTER EACH RESET
    case.write(A_THRESHOLD, 0x1234)
    case.op(OP_RESET, R_DSP, 600, 1 | 4)
    case.read(A_THRESHOLD, 0)
    case.op(OP_RESET, R_FE, 600, 1 | 4)
    case.op(OP_RESET, R_RP, 600, 1 | 4)
    case.op(OP_FIRST_ACCESS, R_H, RESET_NS[R_H], A_THRESHOLD, 0x0000_BEEF)
    case.op(OP_FIRST_ACCESS, R_DSP, RESET_NS[R_DSP], A_CTRL, 0x3)
    case.op(OP_FIRST_ACCESS, R_FE, RESET_NS[R_FE], A_REC_CTRL, 0)
    case.op(OP_FIRST_ACCESS, R_RP, RESET_NS[R_RP], A_RP_START, 0x123)
    case.write(A_REC_CTRL, 1)

    # RESET ACROSS A REGISTER HANDSHAKE
    sweeps = [(R_DSP, A_THRESHOLD, 0x1111, 0x2222, 0, 0x5555), (R_H, A_THRESHOLD, 0x3333, 0x4444, None, 0x6666),
              (R_FE, A_REC_CTRL, 0, 0, 1, 0), (R_RP, A_RP_LENGTH, 0x155, 0x2AA, 0, 0x3CC)]
    for mask, address, old, new, reset_value, live in sweeps:
        for offset_ns in range(0, 321, 10):
            case.write(address, old)
            case.op(OP_ACCESS_RESET, address, new, mask | RESET_NS[mask] << 8, offset_ns * 1000)
            if reset_value is None:
                case.op(OP_READ_EITHER, address, old, new)
            else:
                case.read(address, reset_value)
            case.write(address, live)
            case.read(address, live)
        case.write(A_REC_CTRL, 1)

    # ERROR RESPONSES
    for address in (0x008, 0x0FC, 0x12C, 0x1FC, 0x280, 0x2FC, 0x308, 0x3FC, 0x410, 0x500, 0x800,
                    0xFFC):
        case.error(address, 2, 0)
        case.error(address, 2, 1)
    for address in (A_ID, A_CTRL, A_REC_CTRL, A_RP_START):
        for size in (0, 1, 3):
            case.error(address, size, 0)
            case.error(address, size, 1)
    for address in (0x101, 0x102, 0x303, 0x406):
        case.error(address, 2, 1)
    case.write(A_CTRL, 0x5)
    case.error(A_CTRL, 0, 1)
    case.read(A_CTRL, 0x5)

    for b in range(tm.BANKS):
        for offset in (0x14, 0x18, 0x1C):
            case.error(rate_base(b) + offset, 2, 0)
            case.error(rate_base(b) + offset, 2, 1)
    return case


def recorder(seed):
    case = Case("recorder", 2500, seed)
    rng = case.rng
    corners = [32767, 32640, 32639, 32512, 127, 128, 129, 0, -1, -128, -129, -32640, -32641, -32768]
    samples = [(corners[k % len(corners)], corners[(k * 5 + 3) % len(corners)]) for k in range(64)]
    total = 10240 // N
    samples += [(rng.randint(-32768, 32767), rng.randint(-32768, 32767)) for _ in range(total * N - len(samples))]
    blocks = [samples[k * N:(k + 1) * N] for k in range(total)]
    events = [
        # oldest data onwards while recording, under back-pressure
        (9000, "ops", [(OP_RP_READY, 1, 128), (OP_REPLAY, 24, 1000, RP_FROM_WRITER | RP_BACKGROUND)]),
        # a second start and new settings during the replay are ignored by it
        (9100, "ops", [(OP_WRITE, A_RP_START, 5), (OP_WRITE, A_RP_LENGTH, 7), (OP_WRITE, A_RP_CTRL, 1)]),
        (9600, "ops", [(OP_WAIT_REPLAY,), (OP_REPLAY, 5, 7, RP_NO_SETUP | RP_MAY_OVERRUN)]),
        # full window from the oldest end with a long stall: the writer laps the read
        (9700, "ops", [(OP_RP_READY, 2, 0), (OP_REPLAY, 24, 2048, RP_FROM_WRITER | RP_BACKGROUND | RP_EXPECT_OVERRUN),
                       (OP_WAIT_NS, off_edge(6000)), (OP_RP_READY, 0, 0), (OP_WAIT_REPLAY,)]),
        # reading towards the writer ends at the guard of the newest end
        (9950, "ops", [(OP_REPLAY, 2048 - 40, 100, RP_FROM_WRITER | RP_EXPECT_OVERRUN)]),
    ]
    case.stream(blocks, spacing=1, events=events)
    case.read(A_REC_WPTR, case.recorder.position)

    # FROZEN
    case.write(A_REC_CTRL, 0)
    case.wait_ns(200)
    case.read(A_REC_WPTR, case.recorder.position)
    case.op(OP_RP_READY, 1, 100)
    case.replay_command(100, 2048, 0, compare=True)
    case.op(OP_RP_READY, 0, 0)
    case.replay_command(2047, 2048, 0, compare=True)
    case.replay_command(3, 0, 0)
    case.replay_command(7, 4095, 0, compare=True)
    case.op(OP_RP_READY, 1, 200)
    case.stream([noise_block(rng, 3000)], spacing=1)
    case.read(A_REC_WPTR, case.recorder.position)
    case.replay_command(0, 2048, 0, compare=True)
    case.write(A_REC_CTRL, 1)
    case.stream([noise_block(rng, 3000)], spacing=1)
    case.read(A_REC_WPTR, case.recorder.position)

    # GUARD BOUNDARIES WITH THE WRITER AT REST
    # The writer beat is moved to each value of its two low bits, because an error in the
    # synchronized pointer shows as one beat more or less at either end of the window.
    if case.recorder.position % 16:
        raise RuntimeError("recorder: the writer must rest on a beat that is a multiple of 4")
    tail = [(rng.randint(-32768, 32767), rng.randint(-32768, 32767)) for _ in range(12)]
    for step in range(4):
        if step:
            case.stream([tail[4 * (step - 1):4 * step]], spacing=1)
        case.wait_ns(300)
        writer = case.recorder.position // 4
        case.read(A_REC_WPTR, case.recorder.position)
        newest = case.guard_replay(writer - 10, 20)
        oldest = case.guard_replay(writer + tm.REC_GUARD_BEATS - 1, 5)
        case.guard_replay(writer + tm.REC_GUARD_BEATS, 3)
        if (newest, oldest) != (10 - tm.REC_GUARD_BEATS + 1, 0):
            raise RuntimeError(f"recorder: replays at the guard give {newest} and {oldest} beats")
    return case


def report(seed):
    case = Case("report", 1500, seed)
    rng = case.rng
    standard(case, spread_sets(2, -4 * STEP))
    blocks = doppler_blocks(rng, 10, 100.0, 1.0 * STEP, 0.1 * STEP)
    events = [
        (10, "ops", [(OP_TRK_READY, 1, 40)]),
        (3 * N + 10, "ops", [(OP_TRK_READY, 2, 0)]),
        (7 * N + 10, "ops", [(OP_TRK_READY, 1, 128)]),
    ]
    case.stream(blocks, spacing=2, events=events, flags=EX_CHECK_SEQ | EX_CHECK_TRACKER | EX_MAY_DROP)
    case.op(OP_TRK_READY, 0, 0)
    case.op(OP_DROPS, 1)

    # R2: one block, then no more samples; the last result of every bank must reach the list
    true_rate = 3 * STEP
    sets = {b: ((true_rate - 7 * (b + 1) * STEP // 2) & MASK32, (b + 1) * STEP // 2, 8) for b in range(tm.BANKS)}
    case.configure(sets)
    case.stream([chirp(rng, 30.0, true_rate, TONE, NOISE)], spacing=1)
    entries = case.entries[-1]["packet"]["entries"]
    for b in range(tm.BANKS):
        if not any(e["bank"] == b and e["hyp"] == 7 for e in entries):
            raise RuntimeError(f"report: bank {b}'s last hypothesis is not among the candidates")
    case.read(A_BLOCK_SEQ, case.entries[-1]["seq"])

    # rst_dsp_n while a packet waits on trk_tready; trk_tvalid stays low until the next packet
    case.op(OP_TRK_READY, 2, 0)
    case.stream([chirp(rng, 50.0, true_rate, TONE, NOISE)], spacing=1, wait=False)
    case.op(OP_WAIT_IDLE)
    block = case.top.waiting
    case.add_packets(case.top.flush(), EX_OPTIONAL)
    case.wait_ns(latency(block) * DSP_NS + 2000)
    case.op(OP_RESET, R_DSP, RESET_NS[R_DSP], RS_STOP | RS_TRK_HELD)
    case.top.reset_dsp()
    case.wait_ns(3000)
    case.op(OP_TRK_READY, 0, 0)
    standard(case, spread_sets(2, -4 * STEP))
    case.stream(doppler_blocks(rng, 2, 80.0, 1.0 * STEP), spacing=1)
    return case


def config(seed):
    case = Case("config", 2500, seed)
    rng = case.rng
    count = 3
    standard(case, spread_sets(count, -6 * STEP))
    blocks = doppler_blocks(rng, 10, 60.0, -1.5 * STEP, 0.3 * STEP)
    events = [
        # R3: enable mask changes in mid-block
        (1 * N + 100, "write", [(A_CTRL, 0x7)]),
        (2 * N + 100, "write", [(A_CTRL, 0xE)]),
        (3 * N + 100, "write", [(A_CTRL, 0xF)]),
        # R3: retune with a swap between RATE_BASE and RATE_STEP
        (4 * N + 60, "write", [(rate_base(1), -2 * STEP)]),
        (5 * N + 60, "write", [(rate_step(1), STEP // 2), (count_reg(1), 4), (commit_reg(1), 0)]),
        # R18: pending writes after COMMIT leave the snapshot alone
        (6 * N + 60, "write", [(rate_base(2), 1 * STEP), (commit_reg(2), 0), (rate_step(2), 3 * STEP),
                               (rate_base(2), -20 * STEP)]),
        # two COMMITs before one swap: the second snapshot wins
        (8 * N + 60, "write", [(rate_base(0), -5 * STEP), (commit_reg(0), 0), (rate_base(0), -4 * STEP),
                               (commit_reg(0), 0)]),
        (9 * N + 60, "write", [(A_CTRL, 0x0)]),
    ]
    case.stream(blocks, spacing=2, events=events)
    # the committed RATE_BASE of bank 2 must show in the candidates of the block searched with it
    snapshot = next(e for e in case.entries if e["seq"] == 6)["packet"]["entries"]
    if not any(e["bank"] == 2 for e in snapshot):
        raise RuntimeError("config: no candidate of bank 2 in the block searched with its COMMIT")
    for b in range(tm.BANKS):
        case.read(A_SET_BLOCK + tm.BANK_STRIDE * b, case.top.set_block[b])

    # R18: COMMIT swept across the cycles around a swap, every other block
    case.write(A_CTRL, 0xF)
    sets = {0: (0, 0, 1), 1: (0, 0, 1), 2: (2 * STEP, 0, 1), 3: (-2 * STEP & MASK32, 0, 1)}
    case.configure(sets)
    blocks = [chirp(rng, 80.0 + 3 * k, 0, TONE, NOISE) for k in range(25)]
    events = []
    for i in range(12):
        k = 2 * i + 1
        events.append((k * N + 64, "write", [(rate_base(1), (i + 1) * STEP // 3)]))
        events.append((k * N + N - 5, "write_at", (commit_reg(1), 0, 20_000 * i + 7_000 * (i % 3))))
    case.stream(blocks, spacing=1, events=events)
    case.op(OP_ALTERNATIVES, 1)
    return case


def shift(seed):
    case = Case("shift", 2500, seed)
    rng = case.rng
    count = 3
    sets = spread_sets(count, -6 * STEP)
    sets[2] = sets[0]
    standard(case, sets)
    blocks = doppler_blocks(rng, 6, 150.0, -4.0 * STEP, 0.5 * STEP, amplitude=1800)
    events = [
        (1 * N + 100, "write", [(A_SHIFT, 7)]),
        (2 * N + 100, "write", [(A_SHIFT, 9)]),
        (3 * N + 30, "write", [(A_SHIFT, 6)]),
        (3 * N + 3 * N // 4, "write", [(A_SHIFT, 8)]),
    ]
    case.stream(blocks, spacing=2, events=events)
    case.read(A_SHIFT, 8)

    # SHIFT swept across the cycles around a swap, every other block
    sets = {0: (0, 0, 1), 1: (STEP, 0, 1), 2: (0, 0, 1), 3: (-STEP & MASK32, 0, 1)}
    case.configure(sets)
    blocks = [chirp(rng, 20.0 + 7 * k, 0, TONE, NOISE) for k in range(21)]
    events = []
    for i in range(10):
        k = 2 * i + 1
        events.append((k * N + N - 5, "write_at", (A_SHIFT, 7 + i % 2 * 2, 23_000 * i + 5_000)))
    case.stream(blocks, spacing=1, events=events)
    case.op(OP_ALTERNATIVES, 1)
    return case


def count(seed, largest=1024):
    case = Case("count", 6000, seed)
    rng = case.rng
    case.tracker_setup()
    case.write(A_SHIFT, 8)
    case.write(count_reg(3), 5000)
    case.read(count_reg(3), 1024)
    case.write(count_reg(3), largest)
    case.read(count_reg(3), largest)
    case.configure({0: (-8 * STEP & MASK32, STEP // 64, largest), 1: (STEP, 0, 1), 2: (0, 0, 0),
                    3: (-STEP & MASK32, STEP, 0)})
    case.write(A_CTRL, 0xF)
    true_rate = -8 * STEP + (2 * largest // 3) * STEP // 64
    base = case.stream([chirp(rng, 10.0, true_rate, TONE, NOISE)], spacing=1)
    # R2: the largest block leaves its report within one block time at 100 ksps
    case.op(OP_LATENCY, base + N - 1, len(case.entries) - 1, int(N * 10_000 / DSP_NS))
    case.configure({b: (0, 0, 0) for b in range(tm.BANKS)})
    case.stream([chirp(rng, 11.0, 0, TONE, NOISE)], spacing=1)
    case.configure({b: (b * STEP, 0, 1) for b in range(tm.BANKS)})
    case.stream([chirp(rng, 12.0, STEP, TONE, NOISE)] * 2, spacing=1)

    # Back-to-back blocks: the null results of banks 2 and 3 arrive while the list before
    # still waits for banks 0 and 1, so they go into the back list
    case.configure({0: (STEP, 0, 2), 1: (-STEP & MASK32, STEP, 2), 2: (0, 0, 0), 3: (0, 0, 0)})
    case.stream([chirp(rng, 13.0 + 5 * k, 0, TONE, NOISE) for k in range(3)], spacing=1)
    blocks = [e["packet"]["block"] for e in case.entries[-3:]]
    for earlier, later in zip(blocks[:-1], blocks[1:]):
        if later.starts[2] > earlier.starts[1] + tm.FRAME_CYCLES + tm.bank.result_latency():
            raise RuntimeError("count: a null result comes after the block before has closed")

    # Bank 0 turns to COUNT 0 in the second of two blocks, whose swap finds it in its flush
    # frame, so its null result follows its last result of the first block by eight cycles
    events = [(N + N // 2, "write", [(count_reg(0), 0), (commit_reg(0), 0)])]
    case.stream([chirp(rng, 31.0 + 5 * k, 0, TONE, NOISE) for k in range(2)], spacing=1, events=events)
    blocks = [e["packet"]["block"] for e in case.entries[-2:]]
    last_result = blocks[0].starts[0] + tm.FRAME_CYCLES + tm.bank.result_latency()
    if blocks[1].sets[0][2] != 0 or not blocks[1].starts[0] < last_result:
        raise RuntimeError("count: the null result of bank 0 does not wait behind the block before")

    # The same for bank 3 with all four banks at COUNT 2. Its last result of the first block is
    # captured together with those of banks 0 to 2 and inserted after them, six cycles later, so a
    # null result that left sooner than eight cycles behind it would replace it in the capture register.
    case.configure({0: (STEP, 0, 2), 1: (-STEP & MASK32, STEP, 2), 2: (2 * STEP, -STEP & MASK32, 2),
                    3: (-2 * STEP & MASK32, STEP // 2, 2)})
    events = [(N + N // 2, "write", [(count_reg(3), 0), (commit_reg(3), 0)])]
    case.stream([chirp(rng, 51.0 + 7 * k, 0, TONE, NOISE) for k in range(2)], spacing=1, events=events)
    blocks = [e["packet"]["block"] for e in case.entries[-2:]]
    last_result = blocks[0].starts[3] + tm.FRAME_CYCLES + tm.bank.result_latency()
    if len(set(blocks[0].starts)) != 1 or [s[2] for s in blocks[0].sets] != [2] * tm.BANKS:
        raise RuntimeError("count: the banks do not send their last results of the first block together")
    if blocks[1].sets[3][2] != 0 or not blocks[1].starts[3] < last_result:
        raise RuntimeError("count: the null result of bank 3 does not wait behind the block before")
    if sum(1 for e in case.entries[-2]["packet"]["entries"] if e["bank"] == 3 and e["hyp"] == 1) != 1:
        raise RuntimeError("count: bank 3's last result of the first block is not a candidate")
    return case


def clip(seed):
    case = Case("clip", 2500, seed)
    rng = case.rng
    standard(case, {0: (0, STEP // 4, 2), 1: (-STEP // 4 & MASK32, 0, 2), 2: (STEP // 2, STEP, 2),
                    3: (0, 0, 1)}, shift=3)
    blocks = [chirp(rng, k, 0, 30000, 200) for k in (0, 1, N // 4 + 1, N // 2, 3 * N // 4 + 8, N - 1)]
    blocks.append(chirp(rng, N // 4 + 1, STEP // 4, 30000, 0))
    case.stream(blocks, spacing=2)
    peaks = [e["packet"]["entries"][0]["peak"] for e in case.entries[-len(blocks):]]
    # R7: some component must need the guard bit, beyond 7 + FFT_LOG2 bits and sign
    if max(peaks) <= ((1 << (7 + tm.FFT_LOG2)) - 1) ** 2:
        raise RuntimeError("clip: no peak that needs the FFT's guard bit")

    # R15: the next swap arrives during hypothesis 2; that transform keeps its own half
    # Bank 1 reaches the true rate at hypothesis 2, the transform in flight at the swap. Its last
    # sample is read after the swap from the half that the next block fills, so a stray write
    # there changes the strongest candidate.
    case.write(A_SHIFT, 8)
    sets = {b: ((-4 + b) * STEP & MASK32, STEP // 2, 8) for b in range(tm.BANKS)}
    sets[1] = (-5 * STEP & MASK32, STEP, 8)
    case.configure(sets)
    first = doppler_blocks(rng, 1, 70.0, -3.0 * STEP)
    second = [chirp(rng, 190.0, 2 * STEP, TONE, NOISE)]
    case.stream(first + second, spacing=1)
    cut = case.entries[-2]["words"][0] >> 8 & 0xF
    if cut != 0xF:
        raise RuntimeError("clip: the first block was not cut in every bank")
    entries = case.entries[-2]["packet"]["entries"]
    if not any(e["bank"] == 1 and e["hyp"] == 2 for e in entries[:2]):
        raise RuntimeError("clip: bank 1's cut hypothesis is not among the strongest candidates")
    cut_block = case.entries[-2]["packet"]["block"]
    offset = (case.entries[-1]["packet"]["block"].swap - cut_block.starts[1]) % tm.FRAME_CYCLES
    if not 20 < offset < tm.FFT_LEN - 20:
        raise RuntimeError(f"clip: the swap lands {offset:.0f} cycles into the cut frame, not inside its reads")
    return case


def fade(seed):
    case = Case("fade", 2500, seed)
    rng = case.rng
    case.tracker_setup(threshold=0x1000, q_noise=0x0001_0000, r_noise=0x0040_0000, p_max=0x0200_0000)
    case.write(A_SHIFT, 8)
    case.configure({0: (0, 0, 1), 1: (0, 0, 0), 2: (0, 0, 0), 3: (0, 0, 0)})
    case.write(A_CTRL, 0x1)
    blocks = [chirp(rng, 100.0 + 0.4 * k, 0, TONE, NOISE) for k in range(6)]
    blocks += [noise_block(rng, NOISE) for _ in range(24)]
    blocks += [chirp(rng, 140.0 + 0.4 * k, 0, TONE, NOISE) for k in range(8)]
    case.stream(blocks, spacing=1)
    detected = [e["packet"]["detected"] for e in case.entries]
    if detected[:6] != [True] * 6 or any(detected[6:30]) or not all(detected[32:]):
        raise RuntimeError(f"fade: detections {detected}")
    return case


def resets(seed):
    case = Case("resets", 3000, seed)
    rng = case.rng
    count = 2
    sets = spread_sets(count, -4 * STEP)
    standard(case, sets)
    tone = doppler_blocks(rng, 12, 50.0, 0.5 * STEP, 0.1 * STEP)

    # EACH RESET ALONE IN MID-TRAFFIC
    case.stream(tone[0:3] + [tone[3][:100]], spacing=2, wait=False)
    case.reset(R_FE, junk=True)
    case.read(A_REC_WPTR, 0)
    case.read(A_REC_CTRL, 1)
    case.stream(tone[4:6], spacing=2)

    case.stream(tone[6:8] + [tone[8][:180]], spacing=2, wait=False)
    case.reset(R_DSP)
    case.read(A_CTRL, 0)
    case.read(count_reg(0), 0)
    standard(case, sets)
    case.stream(tone[9:11], spacing=2)

    events = [(20, "ops", [(OP_RP_READY, 1, 4)]), (N // 2, "recent", (RP_BACKGROUND | RP_MAY_OVERRUN,))]
    case.stream([tone[11]], spacing=4, events=events, wait=False)
    case.reset(R_RP)
    case.read(A_RP_STATUS, 0)
    case.read(A_REC_WPTR, 0)
    case.op(OP_RP_READY, 0, 0)
    case.stream(tone[0:2], spacing=2)
    case.recent_replay(0)

    # hresetn in mid-traffic, during a write to the clk_dsp domain
    case.stream(tone[2:4], spacing=2, wait=False)
    case.op(OP_ACCESS_RESET, A_THRESHOLD, 0x1000, R_H | RESET_NS[R_H] << 8, 30_000)
    case.op(OP_READ_EITHER, A_THRESHOLD, 0x1000, 0x1000)
    case.stream(tone[4:6], spacing=2, continuous=True)

    # MINIMUM LENGTHS FROM A RANDOM START, ALONE AND TOGETHER
    case.op(OP_CHECK, 0)
    for mask in (R_DSP, R_FE, R_RP, R_H):
        case.random_traffic(40_000)
        case.op(OP_RESET, mask, RESET_NS[mask], 1)
        case.op(OP_REGISTERS, mask)
    case.random_traffic(40_000)
    case.op(OP_RESET, R_ALL, 0, 1 | 8)
    case.op(OP_REGISTERS, R_ALL)
    case.top.reset_dsp()
    case.recorder = tm.Recorder()
    case.op(OP_CHECK, 1)
    standard(case, sets)
    case.stream(tone[6:9], spacing=2)
    case.recent_replay(0)
    return case


def sweep(seed):
    case = Case("sweep", 4000, seed)
    rng = case.rng
    sets = {b: ((b - 2) * STEP & MASK32, STEP // 2, 1) for b in range(tm.BANKS)}
    tone = [chirp(rng, 30.0 + 9 * k, -STEP, TONE, NOISE) for k in range(6)]
    standard(case, sets)
    for mask in (R_FE, R_DSP):
        for step in range(14):
            offset_ps = int(step * DSP_NS * 1000) + 1_300 * (step % 4)
            index = case.stream([tone[step % 3]], spacing=1, wait=False)
            case.op(OP_SAMPLE_RESET, index + N - 1, mask, RESET_NS[mask], offset_ps)
            if mask == R_DSP:
                # the block in flight is lost with its list; the next list is number 0
                case.top.reset_dsp()
                standard(case, sets)
                flags = EX_CHECK_SEQ | EX_CHECK_TRACKER
            else:
                # whether the swap crossed before the reset decides one list more or less
                case.add_packets(case.top.flush(), EX_OPTIONAL)
                case.top.reset_fe()
                case.recorder.reset()
                flags = 0
            case.stream([tone[3 + step % 3], tone[(4 + step) % 6]], spacing=1, flags=flags)
    return case


CASES = {
    "workload": workload,
    "registers": registers,
    "recorder": recorder,
    "report": report,
    "config": config,
    "shift": shift,
    "count": count,
    "clip": clip,
    "fade": fade,
    "resets": resets,
    "sweep": sweep,
}


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("names", nargs="*", help="cases to write (default: all)")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--largest-count", type=int, default=1024)
    arguments = parser.parse_args()
    for name in arguments.names or CASES:
        if name == "count":
            case = count(arguments.seed, arguments.largest_count)
        else:
            case = CASES[name](arguments.seed)
        case.write_files()


if __name__ == "__main__":
    main()

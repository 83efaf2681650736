"""System model of the top: block timing, merge, tracker updates, report packets, recorder and replay."""

import copy
import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import bank  # noqa: E402
import tracker  # noqa: E402

MASK32 = (1 << 32) - 1

# SIZES
FFT_LOG2 = tracker.package_log2()
FFT_LEN = 1 << FFT_LOG2
FRAME_CYCLES = FFT_LEN + 16
BANKS = 4
CANDIDATES = 8
REPORT_BEATS = CANDIDATES + 3
COUNT_MAX = 1024
START_DELAY = 3                      # swap at the bank's ports to slot 0 of hypothesis 0

# RECORDER
REC_SAMPLES = 8192
REC_BEATS = REC_SAMPLES // 4
REC_GUARD_BEATS = 4

# REGISTERS
A_CTRL = 0x100
A_SHIFT = 0x104
A_THRESHOLD = 0x108
A_TRK_Q = 0x10C
A_TRK_R = 0x110
A_TRK_PMAX = 0x114
A_BANK = 0x200
BANK_STRIDE = 0x20
A_REC_CTRL = 0x300

# BANK CONFIGURATION ADDRESSES
CFG_RATE_BASE = 0
CFG_RATE_STEP = 1
CFG_COUNT = 2
CFG_SHIFT = 3
CFG_COMMIT = 7


def signed16(value):
    value &= 0xFFFF
    return value - 0x10000 if value & 0x8000 else value


# BANK REGISTERS

class BankRegisters:
    """Pending, staged and active sets of one bank."""

    def __init__(self):
        self.pending = [0, 0, 0]
        self.staged = [0, 0, 0]
        self.staged_valid = False
        self.active = [0, 0, 0]
        self.shift_pending = 0
        self.shift = 0

    def write(self, address, data):
        data &= MASK32
        if address == CFG_RATE_BASE:
            self.pending[0] = data
        elif address == CFG_RATE_STEP:
            self.pending[1] = data
        elif address == CFG_COUNT:
            self.pending[2] = min(data, COUNT_MAX)
        elif address == CFG_SHIFT:
            self.shift_pending = data & 0xF
        elif address == CFG_COMMIT:
            self.staged = list(self.pending)
            self.staged_valid = True

    def swap(self):
        """Active set and SHIFT of the block this swap starts, and whether a staged set was taken."""
        taken = self.staged_valid
        if self.staged_valid:
            self.active = list(self.staged)
            self.staged_valid = False
        self.shift = self.shift_pending
        return tuple(self.active), self.shift, taken


# BANK RESULTS

_results = {}


def hypothesis(samples, rate, shift):
    """(peak, bin, mean) of one transform, cached because cases repeat blocks and rate sets."""
    key = (samples, rate & MASK32, shift)
    if key not in _results:
        peak, peak_bin, mean = bank.hypothesis(list(samples), rate & MASK32, shift)
        _results[key] = (peak, peak_bin, mean)
    return _results[key]


class BankTiming:
    """Frame timing of one bank, from the swap times at its ports (bank specification, Sequencing)."""

    def __init__(self):
        self.free = None          # first cycle at which a new block can start
        self.start = None         # slot 0 of hypothesis 0 of the running block
        self.count = 0

    def begin(self, swap, count):
        if self.free is None or swap + START_DELAY >= self.free:
            start = swap + START_DELAY
        else:
            start = self.free
        self.start = start
        self.count = count
        self.free = start + FRAME_CYCLES * (count + 1) if count else start
        return start

    def cut(self, swap):
        """Hypotheses done when the next swap arrives at cycle swap; None if the block is not cut."""
        if self.count == 0 or self.start is None:
            return None
        running = int((swap - self.start) // FRAME_CYCLES)
        if running >= self.count - 1:
            return None
        running = max(running, 0)
        self.free = self.start + FRAME_CYCLES * (running + 2)
        return running + 1

    def margin(self, swap):
        """Cycles from the swap to the nearest frame boundary of the running block."""
        if self.count == 0 or self.start is None or swap >= self.start + FRAME_CYCLES * self.count:
            return FRAME_CYCLES
        offset = (swap - self.start) % FRAME_CYCLES
        return min(offset, FRAME_CYCLES - offset)


# MERGE

def merge(results):
    """Stable sort by peak, descending, cut to eight; results are in insertion order."""
    ordered = sorted(enumerate(results), key=lambda item: (-item[1]["peak"], item[0]))
    return [entry for _, entry in ordered[:CANDIDATES]]


# TOP

class Block:

    def __init__(self, seq, samples, swap, mask, sets, shifts):
        self.seq = seq
        self.samples = samples
        self.swap = swap
        self.mask = mask
        self.sets = sets
        self.shifts = shifts
        self.starts = [None] * BANKS
        self.done = [None] * BANKS  # hypotheses done, None for the whole count


class Top:
    """Register state and block processing of tsr_top, one list and packet per block."""

    def __init__(self):
        self.reset_dsp()

    def reset_dsp(self):
        self.ctrl = 0
        self.threshold = 0
        self.q_noise = 0
        self.r_noise = 0
        self.p_max = 0
        self.banks = [BankRegisters() for _ in range(BANKS)]
        self.timing = [BankTiming() for _ in range(BANKS)]
        self.tracker = tracker.Tracker(FFT_LOG2)
        self.seq = 0
        self.waiting = None
        self.fill = []
        self.margins = []
        self.set_block = [0] * BANKS

    def reset_fe(self):
        self.fill = []

    def write(self, address, data):
        data &= MASK32
        if address == A_CTRL:
            self.ctrl = data & 0xF
        elif address == A_SHIFT:
            for registers in self.banks:
                registers.write(CFG_SHIFT, data)
        elif address == A_THRESHOLD:
            self.threshold = data & 0xFFFF
        elif address == A_TRK_Q:
            self.q_noise = data
        elif address == A_TRK_R:
            self.r_noise = data
        elif address == A_TRK_PMAX:
            self.p_max = data
        elif A_BANK <= address < A_BANK + BANKS * BANK_STRIDE:
            index = (address - A_BANK) // BANK_STRIDE
            offset = (address - A_BANK) % BANK_STRIDE
            cfg = {0x0: CFG_RATE_BASE, 0x4: CFG_RATE_STEP, 0x8: CFG_COUNT, 0xC: CFG_COMMIT}.get(offset)
            if cfg is not None:
                self.banks[index].write(cfg, data)

    def sample(self, value, time):
        """One sample into the block register; returns the packets that this completes."""
        self.fill.append(value)
        if len(self.fill) < FFT_LEN:
            return []
        samples = tuple(self.fill)
        self.fill = []
        return self.swap(samples, time)

    def swap(self, samples, time):
        packets = []
        self.margins.append(self.cut_margin(time))
        if self.waiting is not None:
            packets.append(self.finish(time))
        sets = []
        shifts = []
        for b, registers in enumerate(self.banks):
            active, shift, taken = registers.swap()
            sets.append(active)
            shifts.append(shift)
            if taken:
                self.set_block[b] = self.seq & MASK32
        block = Block(self.seq, samples, time, self.ctrl, sets, shifts)
        for b in range(BANKS):
            block.starts[b] = self.timing[b].begin(time, sets[b][2])
        self.seq += 1
        self.waiting = block
        return packets

    def flush(self):
        """The stream stops: the block in hand completes with all its hypotheses."""
        if self.waiting is None:
            return []
        return [self.finish(None)]

    def cut_margin(self, time):
        return min(t.margin(time) for t in self.timing)

    def finish(self, next_swap):
        block = self.waiting
        self.waiting = None
        if next_swap is not None:
            for b in range(BANKS):
                block.done[b] = self.timing[b].cut(next_swap)
        return self.evaluate(block)

    def results(self, block):
        """Results of every enabled bank in the order the merge inserts them."""
        arrivals = []
        overrun = 0
        for b in range(BANKS):
            if not block.mask >> b & 1:
                continue
            base, step, count = block.sets[b]
            if count == 0:
                arrivals.append((block.starts[b], b, dict(peak=0, bank=b, hyp=0, bin=0, mean=0)))
                continue
            done = count if block.done[b] is None else block.done[b]
            if done < count:
                overrun |= 1 << b
            for h in range(done):
                peak, peak_bin, mean = hypothesis(block.samples, bank.rate_of(base, step, h), block.shifts[b])
                time = block.starts[b] + FRAME_CYCLES * h + 1
                arrivals.append((time, b, dict(peak=peak, bank=b, hyp=h, bin=peak_bin, mean=mean)))
        arrivals.sort(key=lambda item: (item[0], item[1]))
        return [entry for _, _, entry in arrivals], overrun

    def evaluate(self, block):
        results, overrun = self.results(block)
        entries = merge(results)
        strongest = entries[0] if entries else None
        detected, f, r, a, _ = self.tracker.update(
            strongest is not None,
            strongest["peak"] if strongest else 0,
            strongest["mean"] if strongest else 0,
            strongest["bin"] if strongest else 0,
            self.threshold, self.q_noise, self.r_noise, self.p_max)
        return packet(block.seq, block.mask, overrun, detected, entries, f, r, a, block)


def packet(seq, mask, overrun, detected, entries, f, r, a, block=None):
    words = [(seq & MASK32) << 32 | (mask & 0xF) << 12 | (overrun & 0xF) << 8 | int(detected) << 4 | len(entries)]
    for k in range(CANDIDATES):
        if k < len(entries):
            e = entries[k]
            words.append((e["peak"] & MASK32) << 32 | 1 << 31 | e["bank"] << 28 | e["hyp"] << 16 | e["bin"])
        else:
            words.append(0)
    words.append((f & MASK32) << 32 | (r & MASK32))
    mean = entries[0]["mean"] if entries else 0
    words.append((a & MASK32) << 32 | (mean & MASK32))
    return dict(seq=seq, words=words, block=block, entries=entries, detected=detected)


# RECORDER

def requantize8(value):
    return max(-128, min(127, (signed16(value) + 128) >> 8))


def record_value(i16, q16):
    """16-bit recorder form of one sample: I in the high byte."""
    return (requantize8(i16) & 0xFF) << 8 | (requantize8(q16) & 0xFF)


class Recorder:
    """Writer pointer and memory image of the four recorder memories."""

    def __init__(self):
        self.memory = [None] * REC_SAMPLES
        self.reset()

    def reset(self):
        """rst_fe_n: the pointer returns to 0, a held half word is lost and recording restarts."""
        self.position = 0
        self.held = None
        self.enabled = True

    def restart(self):
        """rst_rp_n alone: the pointer returns to 0, and an even sample waiting for its partner becomes sample 0."""
        self.position = 1 if self.held is not None else 0

    def sample(self, i16, q16):
        if not self.enabled:
            return
        value = record_value(i16, q16)
        if self.position % 2 == 0:
            self.held = value
        else:
            if self.held is not None:
                self.memory[self.position - 1] = self.held
            self.memory[self.position] = value
            self.held = None
        self.position = (self.position + 1) % REC_SAMPLES

    def beat(self, address):
        """64-bit replay beat: samples 4b to 4b+3, sample j in bits 16j+15 to 16j."""
        word = 0
        for j in range(4):
            value = self.memory[4 * address + j]
            if value is None:
                raise ValueError(f"beat {address} was never written")
            word |= value << (16 * j)
        return word

    def readable(self, address):
        """Replay window check with recording enabled, against the current writer."""
        writing = (self.position >> 1) >> 1
        distance = (address - writing) % REC_BEATS
        return REC_GUARD_BEATS <= distance <= REC_BEATS - REC_GUARD_BEATS


def branch(top):
    return copy.deepcopy(top)

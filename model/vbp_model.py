#!/usr/bin/env python3
"""Bit-exact reference model of Timpanogos-VBP as seen at its ports."""

import argparse
import sys

RF_ENTRIES = 8
LANES = 8
BANKS = 16
MEMORY_WORDS = 4096
ACC_BITS = 40
LLR_FIFO_BEATS = 20
BEAT_BYTES = 16

WAIT, LOAD, STORE, MAC, MUL, ACCREAD, DEMAP, SAMPLE = range(8)
OPCODE_NAMES = ["WAIT", "LOAD", "STORE", "MAC", "MUL", "ACCREAD", "DEMAP", "SAMPLE"]
LINEAR, MODULO, BITREV, INDEXED = range(4)
INTERLEAVED, BLOCKED = range(2)
QPSK, QAM16, QAM64, QAM256 = range(4)

ID_VALUE = 0x5642_0001
UNIT_WORD = 0x4000_0000
REG_ID = 0x0000
REG_STATUS = 0x0001
REG_ROUND_SHIFT = 0x0100
REG_MOD_LENGTH = 0x0110
REG_MOD_OFFSET = 0x0111
RING_WRITE = 1
RING_READ = 2


class Unknown(Exception):
    """A value that the model cannot know reached an observable result."""


class Ambiguous(Exception):
    """The program leaves the outcome free (sample writer against lanes, configuration race)."""


class Unwritten(Exception):
    """An operation reads a memory word or a register that the program never wrote."""


# fixed-point helpers

def signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def unpack(word):
    return signed(word >> 16, 16), signed(word, 16)


def pack(i, q):
    return ((i & 0xFFFF) << 16) | (q & 0xFFFF)


def wrap_acc(value):
    return signed(value, ACC_BITS)


def round_half_even(value, shift, low=-32768, high=32767):
    if shift == 0:
        quotient = value
    else:
        quotient, remainder = divmod(value, 1 << shift)
        half = 1 << (shift - 1)
        if remainder > half or (remainder == half and quotient & 1):
            quotient += 1
    return max(low, min(high, quotient))


def complex_product(memory_word, register_word, conjugate_memory=False, conjugate_register=False):
    a, b = unpack(memory_word)
    c, d = unpack(register_word)
    if conjugate_memory:
        b = -b
    if conjugate_register:
        d = -d
    return a * c - b * d, a * d + b * c


# demapper

def bits_per_dimension(modulation):
    return modulation + 1


def amplitude(modulation):
    return 1 << (15 - bits_per_dimension(modulation))


def dimension_points(modulation):
    """Points of one dimension with their Gray labels (c0 is the sign bit), TS 38.211 section 5.1."""
    h = bits_per_dimension(modulation)
    a = amplitude(modulation)
    points = []
    for code in range(1 << h):
        label = [(code >> (h - 1 - j)) & 1 for j in range(h)]
        magnitude = 1
        for j in range(h - 1, 0, -1):
            magnitude = (1 << (h - j)) - (1 - 2 * label[j]) * magnitude
        points.append(((1 - 2 * label[0]) * magnitude * a, tuple(label)))
    return points


POINTS = [dimension_points(modulation) for modulation in range(4)]


def dimension_metrics(y, modulation):
    """Exact max-log metric D of each bit of one dimension, brute force over its points."""
    a = amplitude(modulation)
    metrics = []
    for j in range(bits_per_dimension(modulation)):
        nearest = [None, None]
        for point, label in POINTS[modulation]:
            distance = (y - point) ** 2
            bit = label[j]
            if nearest[bit] is None or distance < nearest[bit]:
                nearest[bit] = distance
        difference = nearest[1] - nearest[0]
        if difference % (4 * a):
            raise AssertionError("metric not integral")
        metrics.append(difference // (4 * a))
    return metrics


def llr_value(metric, reliability):
    return round_half_even(metric * reliability, 16, -127, 127)


def demap_symbol(z_i, z_q, modulation, reliability):
    """LLRs b0 .. b(m-1) of one rounded symbol."""
    metrics_i = dimension_metrics(z_i, modulation)
    metrics_q = dimension_metrics(z_q, modulation)
    llrs = []
    for j in range(bits_per_dimension(modulation)):
        llrs.append(llr_value(metrics_i[j], reliability))
        llrs.append(llr_value(metrics_q[j], reliability))
    return llrs


def symbol_bytes(z_i, z_q):
    return [z_i & 0xFF, (z_i >> 8) & 0xFF, z_q & 0xFF, (z_q >> 8) & 0xFF]


# operation word

class Op:
    FIELDS = (("opcode", 61, 3), ("mask", 53, 8), ("mode", 51, 2), ("order", 50, 1), ("base", 38, 12),
              ("stride", 30, 8), ("count", 21, 9), ("rd", 16, 5), ("ra", 11, 5), ("rb", 6, 5),
              ("flags", 2, 4), ("shift", 0, 2))

    def __init__(self, opcode, mask=0xFF, mode=LINEAR, order=INTERLEAVED, base=0, stride=1, count=0,
                 rd=0, ra=0, rb=0, flags=0, shift=0):
        self.opcode = opcode
        self.mask = mask
        self.mode = mode
        self.order = order
        self.base = base
        self.stride = stride
        self.count = count
        self.rd = rd
        self.ra = ra
        self.rb = rb
        self.flags = flags
        self.shift = shift
        for name, _, width in self.FIELDS:
            if not 0 <= getattr(self, name) < (1 << width):
                raise ValueError(f"{name} out of range")

    @classmethod
    def decode(cls, word):
        values = {name: (word >> low) & ((1 << width) - 1) for name, low, width in cls.FIELDS}
        return cls(**values)

    def encode(self):
        word = 0
        for name, low, _ in self.FIELDS:
            word |= getattr(self, name) << low
        return word

    @property
    def steps(self):
        return self.count + 1

    @property
    def lanes(self):
        return [lane for lane in range(LANES) if self.mask >> lane & 1]

    @property
    def rb_fixed(self):
        return bool(self.flags & 1)

    @property
    def modulation(self):
        return (self.flags >> 1) & 3

    @property
    def symbol_output(self):
        return bool(self.flags & 8)

    @property
    def empty(self):
        """A stepped class that completes at once: no lane in mask, or a DEMAP in blocked order."""
        return not self.mask or (self.opcode == DEMAP and self.order == BLOCKED)

    def bytes_per_element(self):
        return 4 if self.symbol_output else 2 * bits_per_dimension(self.modulation)

    def rounds(self):
        return self.opcode in (MUL, ACCREAD, DEMAP)

    def __repr__(self):
        fields = ", ".join(f"{name}={getattr(self, name)}" for name, _, _ in self.FIELDS[1:])
        return f"{OPCODE_NAMES[self.opcode]}({fields})"


# address generation

def element(lane, step, steps, order):
    if order == INTERLEAVED:
        return 8 * step + lane
    return lane * steps + ((step + lane) % steps)


def bit_reverse(value, width):
    low = value & ((1 << width) - 1)
    reversed_low = int(format(low, f"0{width}b")[::-1], 2)
    return (value & ~((1 << width) - 1)) | reversed_low


def reverse_width(stride):
    width = stride & 0xF
    return width if 3 <= width <= 12 else 12


def address(op, lane, step, mod_length=0, mod_offset=0, index_word=None):
    if op.mode == INDEXED:
        if index_word is None:
            raise Unknown("index register unknown")
        return (op.base + (index_word & 0xFFF)) % MEMORY_WORDS
    n = element(lane, step, op.steps, op.order)
    if op.mode == LINEAR:
        offset = n * op.stride
    elif op.mode == MODULO:
        length = mod_length if mod_length else MEMORY_WORDS
        offset = (mod_offset + n * op.stride) % length
    else:
        offset = bit_reverse(n, reverse_width(op.stride))
    return (op.base + offset) % MEMORY_WORDS


def bank(word_address):
    return word_address & 0xF


def step_cycles(requests):
    """Cycles a step needs on its busiest bank; requests are (lane, address, write).

    Lanes reading one word share a cycle.  Writes to one word are served one lane per cycle."""
    per_bank = {}
    for lane, word_address, write in requests:
        key = (word_address, lane) if write else (word_address, None)
        per_bank.setdefault(bank(word_address), set()).add(key)
    return max((len(keys) for keys in per_bank.values()), default=1)


# LLR packing

def pack_beats(stream):
    beats = []
    for start in range(0, len(stream), BEAT_BYTES):
        chunk = stream[start:start + BEAT_BYTES]
        data = 0
        for j, value in enumerate(chunk):
            data |= (value & 0xFF) << (8 * j)
        keep = (1 << len(chunk)) - 1
        beats.append((data, keep, start + BEAT_BYTES >= len(stream)))
    return beats


# configuration ring

def ring_header(hop, command, acknowledge=0, reserved=0):
    return ((hop & 0xFF) << 8) | ((command & 3) << 6) | ((acknowledge & 1) << 5) | (reserved & 0x1F)


def ring_frame(hop, command, register, data, acknowledge=0, reserved=0):
    return [ring_header(hop, command, acknowledge, reserved), register & 0xFFFF, (data >> 16) & 0xFFFF,
            data & 0xFFFF]


def ring_forward(frame, accepts_write=True, read_value=None):
    """Words the node sends on for a frame it receives.

    accepts_write: whether the node accepts a write it takes.  read_value: the value of a register read."""
    header = frame[0]
    hop = header >> 8
    command = (header >> 6) & 3
    out = list(frame)
    out[0] = (header & 0xFF) | (((hop - 1) & 0xFF) << 8)
    if hop == 0:
        if command == RING_WRITE and accepts_write:
            out[0] |= 1 << 5
        elif command == RING_READ:
            out[0] |= 1 << 5
            out[2] = (read_value >> 16) & 0xFFFF
            out[3] = read_value & 0xFFFF
    return out


def readable_value(register, status=0):
    if register == REG_ID:
        return ID_VALUE
    if register == REG_STATUS:
        return status
    return 0


# machine

class Machine:
    """Architectural state and the sequential semantics of the operation queue."""

    def __init__(self):
        self.memory = [None] * MEMORY_WORDS
        self.registers = [[None] * RF_ENTRIES for _ in range(LANES)]
        self.memory_written = [False] * MEMORY_WORDS
        self.registers_written = [[False] * RF_ENTRIES for _ in range(LANES)]
        self.settle()
        self.accumulators = [None] * LANES
        self.reset_configuration()
        self.beats = []
        self.sample_queue = []
        self.sample_words = set()
        self.lane_words = set()
        self.since_idle = []
        self.cycles = 0

    def reset_configuration(self):
        self.round_shift = [15, 15, 15, 15]
        self.mod_length = 0
        self.mod_offset = 0

    # events

    def core_reset(self):
        """A core reset between quiet points: contents stay, configuration returns to reset values.

        Accumulators keep their values through the reset, and are treated as unknown so that no vector depends on
        them."""
        self.reset_configuration()
        self.accumulators = [None] * LANES
        self.sample_queue = []
        self.quiet()

    def core_reset_in_traffic(self):
        """A core reset while operations run: whatever they could have changed becomes unknown, and what they alone
        wrote counts as not written."""
        self.memory_written = list(self.settled_memory)
        self.registers_written = [list(lane) for lane in self.settled_registers]
        for op in self.since_idle:
            if op.opcode == SAMPLE or (op.opcode == STORE and op.mode != INDEXED):
                for word in self.touched_words(op):
                    self.memory[word] = None
            elif op.opcode == STORE and op.mask:
                self.memory = [None] * MEMORY_WORDS
            if op.opcode in (LOAD, MUL, ACCREAD):
                for lane in op.lanes:
                    for register in self.written_registers(op):
                        self.registers[lane][register] = None
            if op.opcode in (MAC, ACCREAD):
                for lane in op.lanes:
                    self.accumulators[lane] = None
        self.core_reset()

    def quiet(self):
        """The block is idle: every earlier operation and stream has finished."""
        self.barrier()
        self.since_idle = []
        self.settle()

    def settle(self):
        self.settled_memory = list(self.memory_written)
        self.settled_registers = [list(lane) for lane in self.registers_written]

    def read_memory(self, op, lane, step, word_address):
        if not self.memory_written[word_address]:
            raise Unwritten(f"{op} lane {lane} step {step} reads word {word_address:#05x}, never written")
        return self.memory[word_address]

    def read_register(self, op, lane, step, index, use):
        if not self.registers_written[lane][index]:
            raise Unwritten(f"{op} lane {lane} step {step} reads R{index} ({use}), never written")
        return self.registers[lane][index]

    def write_register_file(self, lane, index, value):
        self.registers[lane][index] = value
        self.registers_written[lane][index] = True

    def barrier(self):
        """A WAIT: later operations start after the sample writer is idle."""
        self.sample_words = set()
        self.lane_words = set()

    def push_samples(self, words):
        self.sample_queue.extend(words)

    def write_register(self, register, data):
        self.check_configuration_race(register)
        if REG_ROUND_SHIFT <= register <= REG_ROUND_SHIFT + 3:
            self.round_shift[register - REG_ROUND_SHIFT] = data & 0x1F
        elif register == REG_MOD_LENGTH:
            self.mod_length = data & 0x1FFF
        elif register == REG_MOD_OFFSET:
            self.mod_offset = data & 0xFFF

    def check_configuration_race(self, register):
        for op in self.since_idle:
            if REG_ROUND_SHIFT <= register <= REG_ROUND_SHIFT + 3:
                if op.rounds() and op.shift == register - REG_ROUND_SHIFT and not op.empty:
                    raise Ambiguous(f"write of {register:#x} races {op}")
            if register in (REG_MOD_LENGTH, REG_MOD_OFFSET):
                if op.mode == MODULO and op.opcode not in (WAIT, SAMPLE, ACCREAD) and not op.empty:
                    raise Ambiguous(f"write of {register:#x} races {op}")

    # operations

    def register_index(self, base, step):
        return (base + step) % RF_ENTRIES

    def touched_words(self, op):
        if op.opcode == SAMPLE:
            start = op.base & ~3
            return {(start + j) % MEMORY_WORDS for j in range(4 * op.steps)}
        if op.opcode in (WAIT, ACCREAD) or op.empty:
            return set()
        words = set()
        for step in range(op.steps):
            for lane in op.lanes:
                index = None
                if op.mode == INDEXED:
                    index = self.registers[lane][self.register_index(op.ra, step)]
                    if index is None:
                        return set(range(MEMORY_WORDS))
                words.add(address(op, lane, step, self.mod_length, self.mod_offset, index))
        return words

    def written_registers(self, op):
        if op.opcode in (LOAD, MUL):
            return {self.register_index(op.rd, step) for step in range(op.steps)}
        if op.opcode == ACCREAD:
            return {op.rd % RF_ENTRIES}
        return set()

    def execute(self, op):
        """Runs one operation; returns the LLR beats it sends."""
        self.since_idle.append(op)
        if op.opcode == WAIT:
            self.barrier()
            return []
        if op.opcode == SAMPLE:
            return self.execute_sample(op)
        if op.empty:
            return []
        if op.opcode == ACCREAD:
            return self.execute_accread(op)
        touched = self.touched_words(op)
        if touched & self.sample_words:
            raise Ambiguous(f"{op} touches words of an unfinished sample stream")
        self.lane_words |= touched
        stream = []
        for step in range(op.steps):
            requests = []
            for lane in op.lanes:
                stream.extend(self.execute_step(op, lane, step, requests))
            self.cycles += step_cycles(requests)
        return pack_beats(stream) if op.opcode == DEMAP else []

    def execute_sample(self, op):
        words = 4 * op.steps
        if len(self.sample_queue) < words:
            raise ValueError("sample stream shorter than its SAMPLE")
        touched = self.touched_words(op)
        if touched & (self.lane_words | self.sample_words):
            raise Ambiguous(f"{op} writes words that unfinished operations touch")
        self.sample_words |= touched
        start = op.base & ~3
        for j in range(words):
            self.memory[(start + j) % MEMORY_WORDS] = self.sample_queue[j]
            self.memory_written[(start + j) % MEMORY_WORDS] = True
        del self.sample_queue[:words]
        return []

    def execute_accread(self, op):
        shift = self.round_shift[op.shift]
        for lane in op.lanes:
            accumulator = self.accumulators[lane]
            if accumulator is None:
                value = None
            else:
                value = pack(round_half_even(accumulator[0], shift), round_half_even(accumulator[1], shift))
            self.write_register_file(lane, op.rd % RF_ENTRIES, value)
            if op.flags & 8:
                self.accumulators[lane] = (0, 0)
        return []

    def execute_step(self, op, lane, step, requests):
        index_word = None
        if op.mode == INDEXED or op.opcode == DEMAP:
            use = "index" if op.mode == INDEXED else "reliability"
            index_word = self.read_register(op, lane, step, self.register_index(op.ra, step), use)
        word_address = address(op, lane, step, self.mod_length, self.mod_offset, index_word)
        operand = None
        if op.opcode in (STORE, MAC, MUL, DEMAP):
            operand_index = op.rb % RF_ENTRIES if op.rb_fixed else self.register_index(op.rb, step)
            operand = self.read_register(op, lane, step, operand_index, "operand")
        requests.append((lane, word_address, op.opcode == STORE))
        shift = self.round_shift[op.shift]

        if op.opcode == STORE:
            self.memory[word_address] = operand
            self.memory_written[word_address] = True
            return []
        memory_word = self.read_memory(op, lane, step, word_address)
        if op.opcode == LOAD:
            self.write_register_file(lane, self.register_index(op.rd, step), memory_word)
            return []

        memory_word = self.memory[word_address]
        if op.opcode == MAC:
            start = (0, 0) if (op.flags & 8 and step == 0) else self.accumulators[lane]
            if memory_word is None or operand is None or start is None:
                self.accumulators[lane] = None
                return []
            p_i, p_q = complex_product(memory_word, operand, op.flags & 2, op.flags & 4)
            self.accumulators[lane] = (wrap_acc(start[0] + p_i), wrap_acc(start[1] + p_q))
            return []
        if op.opcode == MUL:
            if memory_word is None or operand is None:
                self.write_register_file(lane, self.register_index(op.rd, step), None)
                return []
            p_i, p_q = complex_product(memory_word, operand, op.flags & 2, op.flags & 4)
            self.write_register_file(lane, self.register_index(op.rd, step),
                                     pack(round_half_even(p_i, shift), round_half_even(p_q, shift)))
            return []

        if memory_word is None or operand is None:
            raise Unknown(f"DEMAP lane {lane} step {step} reads an unknown operand")
        p_i, p_q = complex_product(memory_word, operand)
        z_i = round_half_even(p_i, shift)
        z_q = round_half_even(p_q, shift)
        if op.symbol_output:
            return symbol_bytes(z_i, z_q)
        if index_word is None:
            raise Unknown(f"DEMAP lane {lane} step {step} reads an unknown reliability")
        return [value & 0xFF for value in demap_symbol(z_i, z_q, op.modulation, index_word >> 16)]

    def run(self, events):
        """Runs a program: ("op", Op), ("samples", [words]), ("write", register, data), ("quiet",),
        ("reset",).  Returns the LLR beats."""
        beats = []
        for event in events:
            kind = event[0]
            if kind == "op":
                beats.extend(self.execute(event[1]))
            elif kind == "samples":
                self.push_samples(event[1])
            elif kind == "write":
                self.write_register(event[1], event[2])
            elif kind == "quiet":
                self.quiet()
            elif kind == "reset":
                self.core_reset()
            else:
                raise ValueError(kind)
        self.beats.extend(beats)
        return beats


# self-test

def reference_metric(y, modulation, j):
    """Region form of the max-log metric: the nearest point of each label set found by comparisons."""
    a = amplitude(modulation)
    h = bits_per_dimension(modulation)
    limit = (1 << h) - 1
    region = max(-limit, min(limit, 2 * (y // (2 * a)) + 1))
    labels = {point: label for point, label in POINTS[modulation]}
    own = labels[region * a][j]
    best_other = None
    for point, label in POINTS[modulation]:
        if label[j] != own and (best_other is None or abs(y - point) < abs(y - best_other)):
            best_other = point
    nearest = {own: region * a, 1 - own: best_other}
    return ((y - nearest[1]) ** 2 - (y - nearest[0]) ** 2) // (4 * a)


def self_test():
    failures = []

    def expect(name, got, want):
        if got != want:
            failures.append(f"{name}: got {got}, want {want}")

    # constellation labels
    for modulation in range(4):
        h = bits_per_dimension(modulation)
        a = amplitude(modulation)
        values = sorted(point for point, _ in POINTS[modulation])
        expect(f"points order {modulation}", values, [(2 * i + 1) * a for i in range(-(1 << (h - 1)), 1 << (h - 1))])
        ordered = [label for _, label in sorted(POINTS[modulation])]
        for left, right in zip(ordered, ordered[1:]):
            expect(f"gray {modulation} {left}->{right}", sum(x != y for x, y in zip(left, right)), 1)
    expect("16qam labels", {p // 8192: l for p, l in POINTS[QAM16]},
           {3: (0, 1), 1: (0, 0), -1: (1, 0), -3: (1, 1)})
    expect("64qam labels", {p // 4096: l for p, l in POINTS[QAM64]},
           {7: (0, 1, 1), 5: (0, 1, 0), 3: (0, 0, 0), 1: (0, 0, 1),
            -1: (1, 0, 1), -3: (1, 0, 0), -5: (1, 1, 0), -7: (1, 1, 1)})

    # every region boundary of every order, and one code either side
    for modulation in range(4):
        a = amplitude(modulation)
        h = bits_per_dimension(modulation)
        edges = {-32768, 32767, 0}
        for i in range(-(1 << h), (1 << h) + 1):
            edges.add(i * a)
        samples = sorted({y + d for y in edges for d in (-1, 0, 1) if -32768 <= y + d <= 32767})
        for y in samples:
            metrics = dimension_metrics(y, modulation)
            for j in range(h):
                expect(f"region mod {modulation} y {y} bit {j}", metrics[j], reference_metric(y, modulation, j))
                if -(1 << 18) > metrics[j] or metrics[j] >= (1 << 18):
                    failures.append(f"metric width mod {modulation} y {y}")
        for y in range(-32768, 32767, 97):
            now = dimension_metrics(y, modulation)
            later = dimension_metrics(y + 1, modulation)
            for j in range(h):
                if abs(later[j] - now[j]) > (1 << h):
                    failures.append(f"metric jump mod {modulation} y {y} bit {j}")

    # the recursion disagrees with max-log at 3A for the 16-QAM sign bit
    expect("16qam sign at 3A", dimension_metrics(3 * 8192, QAM16)[0], 4 * 8192)
    expect("16qam sign at A", dimension_metrics(8192, QAM16)[0], 8192)
    expect("16qam magnitude at 2A", dimension_metrics(2 * 8192, QAM16)[1], 0)
    expect("qpsk at -5", dimension_metrics(-5, QPSK)[0], -5)
    expect("256qam sign at 15A", dimension_metrics(15 * 2048, QAM256)[0], 64 * 2048)

    # llr rounding and saturation
    expect("llr half down even", llr_value(1, 1 << 15), 0)
    expect("llr half up even", llr_value(3, 1 << 15), 2)
    expect("llr negative half", llr_value(-1, 1 << 15), 0)
    expect("llr negative three halves", llr_value(-3, 1 << 15), -2)
    expect("llr saturate high", llr_value(128, 1 << 16), 127)
    expect("llr saturate low", llr_value(-128, 1 << 16), -127)
    expect("llr 127.5", llr_value(255, 1 << 15), 127)
    expect("llr -126.5", llr_value(-253, 1 << 15), -126)
    expect("llr -127.5", llr_value(-255, 1 << 15), -127)
    expect("llr reliability scales", [llr_value(16384, 4), llr_value(16384, 16)], [1, 4])

    # round half even at several shifts
    for shift in range(1, 32):
        half = 1 << (shift - 1)
        unit = 1 << shift
        expect(f"round +0.5 s{shift}", round_half_even(half, shift), 0)
        expect(f"round +1.5 s{shift}", round_half_even(unit + half, shift), 2)
        expect(f"round -0.5 s{shift}", round_half_even(-half, shift), 0)
        expect(f"round -1.5 s{shift}", round_half_even(-unit - half, shift), -2)
        expect(f"round +0.5+ s{shift}", round_half_even(half + 1, shift), 1)
        expect(f"round +0.5- s{shift}", round_half_even(half - 1, shift), 0)
        expect(f"round max s{shift}", round_half_even(32767 * unit + half - 1, shift), 32767)
        expect(f"round max half s{shift}", round_half_even(32767 * unit + half, shift), 32767)
        expect(f"round min s{shift}", round_half_even(-32768 * unit - half, shift), -32768)
        expect(f"round min beyond s{shift}", round_half_even(-32769 * unit, shift), -32768)
    expect("round s0 saturate", round_half_even(32768, 0), 32767)
    expect("round s0 exact", round_half_even(-32768, 0), -32768)
    expect("round s31 full", round_half_even((1 << 39) - 1, 31), 256)
    expect("round s31 negative", round_half_even(-(1 << 39), 31), -256)
    expect("round s14 saturate", round_half_even(32767 * 16384 + 8192, 14), 32767)
    expect("round s15 even", round_half_even(3 << 14, 15), 2)

    # products and the identity operand
    for value in (0x7FFF8000, 0x80007FFF, 0x80008000, 0x12345678, 0xFFFF0001):
        p_i, p_q = complex_product(value, 0x40000000)
        expect(f"identity {value:#x}", pack(round_half_even(p_i, 14), round_half_even(p_q, 14)), value)
        p_i, p_q = complex_product(0x40000000, value)
        expect(f"identity reversed {value:#x}", pack(round_half_even(p_i, 14), round_half_even(p_q, 14)), value)
    expect("worst product", complex_product(0x80008000, 0x80007FFF), (-32768 * -32768 - -32768 * 32767,
                                                                        -32768 * 32767 + -32768 * -32768))
    expect("conjugates", complex_product(pack(1, 2), pack(3, 4), True, True), (1 * 3 - 2 * 4, -1 * 4 - 2 * 3))
    expect("wrap", wrap_acc((1 << 39) + 5), -(1 << 39) + 5)

    # addresses
    expect("bitrev 6", bit_reverse(0b000011, 6), 0b110000)
    expect("bitrev keeps high", bit_reverse(0b1000001, 6), 0b1100000)
    expect("bitrev width", [reverse_width(w) for w in (0, 2, 3, 12, 13, 15, 0x13)], [12, 12, 3, 12, 12, 12, 3])
    for steps, width in ((8, 6), (16, 7), (512, 12)):
        for order_mode in ((BLOCKED, BITREV), (BLOCKED, LINEAR)):
            op = Op(LOAD, order=order_mode[0], mode=order_mode[1], base=0x123, stride=width if
                    order_mode[1] == BITREV else 1, count=steps - 1)
            for step in range(steps):
                requests = [(lane, address(op, lane, step), False) for lane in range(LANES)]
                if step_cycles(requests) != 1:
                    failures.append(f"blocked conflict N {8 * steps} {order_mode} step {step}")
            seen = sorted(element(lane, step, steps, BLOCKED) for lane in range(LANES) for step in range(steps))
            expect(f"blocked covers N {8 * steps}", seen, list(range(8 * steps)))
    expect("modulo", address(Op(LOAD, mode=MODULO, base=100, stride=3, count=3), 5, 2, 7, 4), 100 + (4 + 21 * 3) % 7)
    expect("modulo zero length", address(Op(LOAD, mode=MODULO, base=4000, stride=1), 7, 0, 0, 200), (4000 + 207) % 4096)
    expect("linear wrap", address(Op(LOAD, base=4095, stride=255, count=1), 7, 1), (4095 + 15 * 255) % 4096)
    expect("conflicts", step_cycles([(l, 16 * l, False) for l in range(8)]), 8)
    expect("merged", step_cycles([(l, 5, False) for l in range(8)]), 1)
    expect("same word writes", step_cycles([(l, 5, True) for l in range(8)]), 8)

    # operation word
    op = Op(DEMAP, mask=0xA5, mode=BITREV, order=BLOCKED, base=0xABC, stride=0x3C, count=0x1FF, rd=31, ra=17,
            rb=9, flags=0xB, shift=2)
    expect("encode round trip", Op.decode(op.encode()).encode(), op.encode())
    expect("encode fields", op.encode() >> 61, DEMAP)

    # sequential semantics: highest lane wins one word, modulo register numbers, packing
    machine = Machine()
    machine.push_samples([pack(l, -l) for l in range(16)])
    machine.execute(Op(SAMPLE, base=0, count=3))
    machine.execute(Op(WAIT))
    machine.execute(Op(LOAD, base=0, rd=15, count=1))
    expect("rf wrap", machine.registers[3][0], pack(11, -11))
    machine.execute(Op(STORE, base=40, stride=0, rb=15, flags=1))
    expect("highest lane wins", machine.memory[40], pack(7, -7))
    machine.registers = [[0x40000000] * RF_ENTRIES for _ in range(LANES)]
    machine.registers_written = [[True] * RF_ENTRIES for _ in range(LANES)]
    beats = machine.execute(Op(DEMAP, mask=0x03, base=0, count=1, flags=0x4, shift=0))
    expect("partial beat", [(keep, last) for _, keep, last in beats], [(0xFFFF, False), (0xFF, True)])
    interleaved = Op(DEMAP, base=0, stride=1, count=1, flags=0x8, shift=0)
    blocked = Op.decode(interleaved.encode() | 1 << 50)
    expect("blocked demap dropped", [len(machine.execute(interleaved)), machine.execute(blocked), blocked.empty],
           [4, [], True])

    # reads of what was never written: a word beyond the samples, a reliability, and a load cut by a reset
    def unwritten(machine, op):
        try:
            machine.execute(op)
        except Unwritten:
            return True
        return False

    machine = Machine()
    machine.push_samples([UNIT_WORD] * 8)
    machine.execute(Op(SAMPLE, base=0, count=1))
    machine.quiet()
    expect("unwritten word", unwritten(machine, Op(LOAD, base=1, stride=1, rd=0)), True)
    expect("written words", unwritten(machine, Op(LOAD, base=0, stride=1, rd=0)), False)
    expect("unwritten reliability", unwritten(machine, Op(DEMAP, base=0, stride=0, ra=1, rb=0, flags=9)), True)
    expect("written reliability", unwritten(machine, Op(DEMAP, base=0, stride=0, ra=8, rb=0, flags=9)), False)
    machine.quiet()
    machine.execute(Op(LOAD, base=0, stride=0, rd=1))
    machine.core_reset_in_traffic()
    expect("load cut by a reset", unwritten(machine, Op(STORE, base=0, stride=0, rb=1, flags=1)), True)

    ring = ring_forward(ring_frame(0, RING_READ, REG_ID, 0xDEADBEEF), read_value=ID_VALUE)
    expect("ring read", ring, [0xFFA0, 0x0000, 0x5642, 0x0001])
    ring = ring_forward(ring_frame(3, RING_WRITE, REG_MOD_LENGTH, 0x12345678, reserved=0x15))
    expect("ring pass", ring, [0x0255, 0x0110, 0x1234, 0x5678])
    ring = ring_forward(ring_frame(0, RING_WRITE, REG_MOD_LENGTH, 5), accepts_write=False)
    expect("ring refused", ring[0], 0xFF40)

    for line in failures:
        print("FAIL", line)
    print(f"self-test: {len(failures)} failures")
    return not failures


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--self-test", action="store_true")
    arguments = parser.parse_args()
    if arguments.self_test:
        sys.exit(0 if self_test() else 1)
    parser.print_help()


if __name__ == "__main__":
    main()

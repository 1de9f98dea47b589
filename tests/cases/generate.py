#!/usr/bin/env python3
import copy
import math
import os
import random
import sys

HERE = os.path.dirname(os.path.abspath(__file__))
ROOT = os.path.normpath(os.path.join(HERE, "..", ".."))
sys.path.insert(0, os.path.join(ROOT, "model"))

import kernite_pca_model as pca  # noqa: E402

HYPS = pca.HYPS
MASK24 = pca.MASK24
MASK8 = pca.MASK8
DATA_BEATS = pca.PACKET_BEATS[pca.TYPE_DATA]

# STIMULUS OPCODES
OP_HEADER = 0x00
OP_BEAT = 0x01
OP_DATA = 0x02
OP_IDLE = 0x03
OP_CORE_RESET = 0x04
OP_BUS_RESET = 0x05
OP_DRAIN = 0x06
OP_OUTPUT = 0x07
OP_GAPS = 0x08
OP_GARBAGE = 0x09
OP_FIGURE = 0x0A
OP_SYMBOL = 0x0B
OP_END = 0x0F

FLAG_LAST = 0x01
FLAG_MARK = 0x02
FLAG_KEEP_VALID = 0x01
FLAG_WAIT_OUTPUT = 0x02
FLAG_NAMED = 0x01

# OUTPUT READY MODES
READY_ALWAYS = 0
READY_RANDOM = 1
READY_SWEEP = 2
READY_HOLD_LOW = 3

# DATA PACKET TAP MODES
TAPS_RANDOM = 0
TAPS_CONSTANT = 1
TAPS_PAIRED = 2

# EXPECTED ENTRY KINDS
KIND_BEAT = 0x1
KIND_SEGMENT = 0x2
KIND_END = 0xF

SYMBOL_CYCLES = 256
CORE_RESET_MIN = 16
BUS_RESET_MIN = 4


def xorshift(state):
    state ^= (state << 13) & 0xFFFFFFFF
    state ^= state >> 17
    state ^= (state << 5) & 0xFFFFFFFF
    return state


def expand_data(cell, seed, mode, constant, number):
    """Beats of an OP_DATA packet, exactly as the testbench expands them."""
    beats = [(pca.header(pca.TYPE_DATA, cell, ignored=seed, number=number), 0)]
    state = seed
    for index in range(pca.TAPS // 2):
        if mode == TAPS_RANDOM:
            state = xorshift(state)
            first = state & MASK24
            spare_first = state >> 24
            state = xorshift(state)
            second = state & MASK24
            spare_second = state >> 24
            word = first | (second << 24) | (spare_first << 48) | ((spare_second & 0x7F) << 56)
        elif mode == TAPS_PAIRED:
            state = xorshift(state)
            word = (state & MASK24) | ((state & MASK24) << 24) | ((state >> 24) << 48)
        else:
            word = (constant & MASK24) | ((constant & MASK24) << 24)
        beats.append((word, 1 if index == pca.TAPS // 2 - 1 else 0))
    return beats


class Run:
    """One testbench run: its stimulus, its model and its expected results."""

    def __init__(self, name, seed):
        self.name = name
        self.rng = random.Random(seed)
        self.model = pca.KernitePcaModel()
        self.stim = []
        self.expect = []
        self.estimate = 200
        self.drained = 0
        self.after_garbage = False
        self.window_counts = []

        # The estimator's symbol number: one more for every symbol that it sends.
        self.number = 0
        self.number_sent = False
        self.bench_number = 0

    # LOW LEVEL

    def op(self, code, data=0, flags=0):
        self.stim.append((code, flags, data))

    def _accept(self, data, last):
        if data >> 63 and (data >> 56) & 0xF == pca.TYPE_DATA and (data >> 40) & MASK8 == self.number:
            self.number_sent = True
        completed = self.model.counts["symbols"]
        for word, word_last in self.model.beat(data, last):
            self.expect.append((KIND_BEAT, word_last, word))
        if self.model.counts["symbols"] != completed:
            self.number = (self.model.last_number + 1) & MASK8
            self.number_sent = False

    def beats(self, beats, mark=False):
        for index, (data, last) in enumerate(beats):
            flags = (FLAG_LAST if last else 0) | (FLAG_MARK if mark and index == 0 else 0)
            self.op(OP_BEAT, data, flags)
            self._accept(data, last)
        self.estimate += 2 * len(beats)

    def data(self, cell, mode=TAPS_RANDOM, constant=0, mark=False, seed=None):
        if seed is None:
            seed = self.rng.randrange(1, 1 << 32)
        if self.bench_number != self.number:
            self.op(OP_SYMBOL, self.number)
            self.bench_number = self.number
        self.op(OP_DATA, (seed << 32) | ((constant & MASK24) << 8) | (mode << 4) | cell, FLAG_MARK if mark else 0)
        for data, last in expand_data(cell, seed, mode, constant, self.number):
            self._accept(data, last)
        self.estimate += SYMBOL_CYCLES // 4 + 8

    def packet(self, cell, seed=None):
        """Beats of a random data packet of the current symbol, for runs that cut or alter them."""
        if seed is None:
            seed = self.rng.randrange(1, 1 << 32)
        return expand_data(cell, seed, TAPS_RANDOM, 0, self.number)

    def next_symbol(self, count=1):
        self.number = (self.number + count) & MASK8
        self.number_sent = False

    def symbol(self, order=(0, 1, 2, 3), mode=TAPS_RANDOM, constant=0, mark=False):
        for position, cell in enumerate(order):
            self.data(cell, mode, constant, mark and position == 0)

    def symbols(self, count, **options):
        for _ in range(count):
            self.symbol(**options)

    def finish_window(self):
        while self.model.window_open or self.model.bank:
            self.symbol(order=[cell for cell in range(4) if cell not in self.model.bank])

    def to_symbol(self, position):
        """Sends whole symbols until the next one is symbol `position` of a running window."""
        if position < 1:
            raise pca.ModelError("use finish_window for a window boundary")
        while self.model.bank or not self.model.window_open or self.model.symbol != position:
            self.symbol(order=[cell for cell in range(4) if cell not in self.model.bank])

    def coming_sets(self):
        """Sets of the window that the symbol now filling has started, or that the next data packet starts."""
        if self.model.window_open:
            if self.model.symbol != 0:
                raise pca.ModelError("a window is still running")
            return self.model.sets[self.model.window]
        trial = copy.deepcopy(self.model)
        for data, last in expand_data(0, 1, TAPS_CONSTANT, 0, self.number):
            trial.beat(data, last)
        return trial.sets[trial.window]

    # CONFIGURATION

    def control(self, window_length, kept, ignored=0):
        self.beats(pca.control_packet(window_length, kept, ignored))

    def table(self, cell, candidate, frequency, rate):
        self.beats(pca.table_packet(cell, candidate, frequency, rate))

    def initial(self, cell, candidates):
        self.beats(pca.initial_packet(cell, candidates))

    def grid_entry(self):
        return self.rng.randrange(1 << 24), self.rng.randrange(1 << 24)

    def fill_table(self, cells=range(4), candidates=range(64), style="grid"):
        for cell in cells:
            for candidate in candidates:
                if style == "grid":
                    doppler = candidate >> 3
                    rate = candidate & 7
                    frequency = ((doppler - 4) * 0x031000 + self.rng.randrange(0x1000)) & MASK24
                    rate_value = ((rate - 4) * 0x000C00 + self.rng.randrange(0x100)) & MASK24
                else:
                    frequency, rate_value = self.grid_entry()
                self.table(cell, candidate, frequency, rate_value)

    # CONTROL OF THE BENCH

    def idle(self, cycles):
        self.op(OP_IDLE, cycles)
        self.estimate += cycles

    def gaps(self, percent):
        self.op(OP_GAPS, percent)

    def output(self, mode, value=0, cycles=0, min_input_beats=0):
        self.op(OP_OUTPUT, mode | (value << 8) | (cycles << 16) | (min_input_beats << 48))
        if mode == READY_HOLD_LOW:
            self.estimate += cycles

    def drain(self):
        self.op(OP_DRAIN, len(self.expect))
        self.drained = len(self.expect)
        self.estimate += 1500

    def pending_results(self):
        return len(self.expect) > self.drained

    def core_reset(self, length=CORE_RESET_MIN, delay=0, keep_valid=False, wait_output=False, bus_length=0,
                   bus_delay=0, resume=False):
        if keep_valid:
            # Beats that follow the marker may be taken before the reset acts, so they must all be payload
            # beats of the packet that the reset cuts.
            if not self.model.mid_packet() or self.model.packet["type"] != pca.TYPE_DATA:
                raise pca.ModelError("keep_valid reset outside a data packet")
            remaining = DATA_BEATS - 1 - len(self.model.packet["payload"])
            if remaining < delay + 6:
                raise pca.ModelError("keep_valid reset too close to the end of the packet")
        if wait_output and not self.pending_results():
            raise pca.ModelError("reset waits for results that are not due")
        flags = (FLAG_KEEP_VALID if keep_valid else 0) | (FLAG_WAIT_OUTPUT if wait_output else 0)
        self.op(OP_CORE_RESET, length | (delay << 16) | (bus_length << 32) | (bus_delay << 48), flags)
        if self.after_garbage:
            self.model.forget_table()
            self.after_garbage = False
        self.window_counts.append(self.model.counts["windows"])
        self.model.reset()

        # The estimator is not reset. It goes on with the next symbol, or with the rest of the one that was cut.
        if self.number_sent and not resume:
            self.next_symbol()
        self.expect.append((KIND_SEGMENT, 0, 0))
        self.drained = len(self.expect)
        self.estimate += length + delay + 40

    def bus_reset(self, length=BUS_RESET_MIN, delay=0):
        self.op(OP_BUS_RESET, length | (delay << 16))

    def garbage(self, cycles):
        self.op(OP_GARBAGE, cycles)
        self.after_garbage = True
        self.estimate += cycles + 2000

    def figure(self, symbols, named=False):
        self.op(OP_FIGURE, symbols, FLAG_NAMED if named else 0)

    # OUTPUT

    def write(self, folder):
        self.op(OP_END)
        self.expect.append((KIND_END, 0, 0))
        budget = 2 * self.estimate + 20000
        self.stim.insert(0, (OP_HEADER, 0, budget))
        tag = "// Generated by tests/cases/generate.py (%s); do not edit.\n" % self.name
        with open(os.path.join(folder, self.name + "_stim.hex"), "w") as handle:
            handle.write(tag)
            for code, flags, data in self.stim:
                handle.write("%02x%02x%016x\n" % (code, flags, data))
        with open(os.path.join(folder, self.name + "_expect.hex"), "w") as handle:
            handle.write(tag)
            for kind, last, data in self.expect:
                handle.write("%x%x%016x\n" % (kind, last, data))
        beats = sum(1 for kind, _, _ in self.expect if kind == KIND_BEAT)
        windows = self.model.counts["windows"] + sum(self.window_counts)
        return "%-16s %6d ops %6d result beats %4d windows  budget %7d cycles" % (
            self.name, len(self.stim), beats, windows, budget)


# SIGNALS WITH A KNOWN BEST HYPOTHESIS

def tone_packet(cell, frequency, rate, symbol, rng, number, taps=(5, 23, 41), amplitudes=(900, 500, 250),
                noise=300):
    """A data packet whose taps turn with the phase of (frequency, rate) at this symbol of the window."""
    angle = pca.phase_angles(frequency, rate, symbol + 1)[symbol]
    theta = 2.0 * math.pi * angle / 1024.0
    words = []
    for tap in range(pca.TAPS):
        real = rng.randint(-noise, noise)
        imaginary = rng.randint(-noise, noise)
        if tap in taps:
            amplitude = amplitudes[taps.index(tap)]
            real += int(round(amplitude * math.cos(theta)))
            imaginary += int(round(amplitude * math.sin(theta)))
        real = max(-2048, min(2047, real))
        imaginary = max(-2048, min(2047, imaginary))
        words.append(pca.tap_word(real, imaginary))
    return pca.data_packet(cell, words, number)


def random_set(rng, exclude=()):
    pool = [candidate for candidate in range(pca.CANDIDATES) if candidate not in exclude]
    return rng.sample(pool, HYPS)


def first_candidates(count):
    """Candidates 0 to count-1 for a table that was written only in part after a reset.

    Above 12 slots the neighbours of a pruned set reach past candidate 24, so the whole table is written then."""
    if HYPS > 12:
        return range(pca.CANDIDATES)
    return range(count)


# RUNS

def run_workload():
    run = Run("workload", 101)
    run.output(READY_ALWAYS)
    run.fill_table()
    run.initial(2, random_set(run.rng))
    run.initial(3, random_set(run.rng))
    run.control(4, 4)
    for symbol in range(28):
        run.symbol(mark=symbol in (8, 24))
    run.figure(16)
    run.drain()
    return run


def run_reset_core():
    run = Run("reset_core", 202)
    run.output(READY_RANDOM, 80)
    run.fill_table()
    run.control(3, 4)
    run.symbols(6)

    # mid data packet, estimator keeps driving
    run.symbol(order=(0, 1))
    cut = run.packet(2, 0x1234567)
    run.beats(cut[:11])
    run.core_reset(length=CORE_RESET_MIN, delay=0, keep_valid=True)
    run.beats(cut[11:])
    run.control(2, 2)
    run.initial(1, random_set(run.rng))
    run.symbols(6)
    run.drain()

    # between packets, idle input
    run.symbols(2)
    run.symbol(order=(3, 0))
    run.core_reset(length=24, delay=3)
    run.control(2, 5)
    run.symbols(5)
    run.drain()

    # while a result packet is leaving
    run.output(READY_RANDOM, 40)
    run.symbols(2)
    run.core_reset(length=20, wait_output=True)
    run.output(READY_RANDOM, 90)
    run.control(3, 1)
    run.symbols(6)
    run.drain()

    # mid control packet, long reset
    run.symbol()
    run.beats(pca.control_packet(9, 7)[:1])
    run.core_reset(length=40, delay=1)
    run.beats(pca.control_packet(9, 7)[1:])
    run.symbols(8)
    run.drain()

    # at the first beat after a window's last packet
    run.control(2, 3)
    run.symbols(2)
    run.core_reset(length=17, delay=0)
    run.symbols(8)
    run.drain()
    return run


def run_reset_min():
    run = Run("reset_min", 404)
    run.output(READY_RANDOM, 75)

    # core alone at minimum length from a random state
    run.garbage(2500)
    run.core_reset(length=CORE_RESET_MIN)
    run.fill_table(candidates=first_candidates(32))
    run.control(2, 3)
    run.symbols(6)
    run.drain()

    # core alone while the sets of the next window are loading
    # The set load follows the first data packet of a window by some 80 cycles and lasts about 150, so these
    # delays put the reset at several points of it.
    for delay in (85, 115, 145, 175):
        run.data(0)
        run.core_reset(length=CORE_RESET_MIN, delay=delay)
        run.control(2, 3)
        run.symbols(4)
        run.drain()

    # both together at minimum length
    run.garbage(1500)
    run.core_reset(length=CORE_RESET_MIN, bus_length=BUS_RESET_MIN, bus_delay=0)
    run.fill_table(candidates=first_candidates(24))
    run.control(2, 2)
    run.symbols(6)
    run.drain()

    # bus first, core two cycles later
    run.garbage(1500)
    run.bus_reset(BUS_RESET_MIN, 0)
    run.core_reset(length=CORE_RESET_MIN, delay=2)
    run.fill_table(candidates=first_candidates(24))
    run.control(2, 1)
    run.symbols(3)
    run.drain()

    # core first, bus three cycles later, overlapping
    run.garbage(1200)
    run.core_reset(length=CORE_RESET_MIN, bus_length=BUS_RESET_MIN, bus_delay=3)
    run.fill_table(candidates=first_candidates(24))
    run.control(2, 4)
    run.symbols(4)

    # bus alone at minimum length under traffic
    run.bus_reset(BUS_RESET_MIN, 20)
    run.symbols(2)
    run.drain()

    # the three orders again, from other random states
    run.garbage(2100)
    run.core_reset(length=CORE_RESET_MIN, bus_length=BUS_RESET_MIN, bus_delay=1)
    run.fill_table(candidates=first_candidates(24))
    run.control(2, 3)
    run.symbols(4)
    run.drain()

    run.garbage(1700)
    run.bus_reset(BUS_RESET_MIN, 1)
    run.core_reset(length=CORE_RESET_MIN, delay=5)
    run.fill_table(candidates=first_candidates(24))
    run.control(2, 2)
    run.symbols(4)
    run.drain()

    run.garbage(1300)
    run.core_reset(length=CORE_RESET_MIN, bus_length=BUS_RESET_MIN, bus_delay=6)
    run.fill_table(candidates=first_candidates(24))
    run.control(2, 4)
    run.symbols(4)
    run.drain()

    # bus alone at several lengths and offsets, core traffic running on
    run.output(READY_RANDOM, 85)
    run.fill_table()
    run.control(2, 4)
    run.bus_reset(BUS_RESET_MIN, 0)
    run.symbols(3)
    run.bus_reset(5, 37)
    run.symbols(3)
    run.bus_reset(12, 3)
    run.symbol(order=(0, 1))
    run.bus_reset(BUS_RESET_MIN, 150)
    run.symbol(order=(2, 3))
    run.symbols(2)
    run.bus_reset(7, 0)
    run.symbols(2)
    run.drain()
    run.bus_reset(BUS_RESET_MIN, 10)
    run.idle(200)
    return run


def run_backpressure():
    run = Run("backpressure", 505)
    run.fill_table()
    run.control(2, 4)

    # tready dropped at every beat position of a result packet
    run.output(READY_SWEEP, 1)
    run.symbols(10)
    run.drain()
    run.output(READY_SWEEP, 3)
    run.symbols(10)
    run.drain()

    # long stall, reaching the input
    run.output(READY_ALWAYS)
    run.symbols(2)
    run.output(READY_HOLD_LOW, 0, 4000)
    run.symbols(8)
    run.drain()

    # light random back-pressure
    run.output(READY_RANDOM, 30)
    run.control(3, 2)
    run.symbols(9)
    run.drain()

    # results held from the end of a long window: the slices still run all but the last symbol of the next one
    window_length = 8
    run.output(READY_ALWAYS)
    run.finish_window()
    run.control(window_length, 4)
    run.symbols(2 * window_length)
    if run.model.window_open or run.model.bank:
        raise pca.ModelError("the hold must start at a window boundary")
    run.output(READY_HOLD_LOW, 0, 5000, (window_length - 1) * pca.CELLS * DATA_BEATS)
    run.symbols(window_length + 4)
    run.finish_window()
    run.drain()

    # gaps in the input, including idle periods longer than a symbol
    run.output(READY_RANDOM, 70)
    run.gaps(50)
    run.fill_table()
    run.control(3, 4)
    run.symbols(6)
    run.gaps(85)
    run.symbols(3)
    run.gaps(0)
    run.symbol(order=(0,))
    beats = run.packet(1, 0x0BADCAFE)
    run.beats(beats[:17])
    run.idle(300)
    run.beats(beats[17:])
    run.idle(400)
    run.symbol(order=(2, 3))
    run.gaps(30)
    run.symbols(5)
    run.idle(600)
    run.symbols(3)
    run.drain()
    return run


def run_malformed():
    run = Run("malformed", 707)
    run.output(READY_RANDOM, 80)
    run.fill_table()
    run.control(2, 4)
    rng = run.rng

    # stray payload beats and unknown types before any packet
    run.beats([(0x0123456789ABCDEF & ~pca.HEADER_MARK, 0), (0x1, 1)])
    for packet_type in (4, 8, 15):
        run.beats([(pca.header(packet_type, 1), 0), (0x5, 0), (0x2 | (1 << 16), 1)])
    run.beats([(pca.header(9, 2), 1)])

    # wrong tlast on data packets
    beats = run.packet(0, 0x51)
    run.beats(beats[:20] + [(beats[20][0], 1)])
    beats = run.packet(0, 0x52)
    run.beats(beats[:32] + [(beats[32][0], 0)] + [(0x77, 0), (0x78, 1)])
    beats = run.packet(1, 0x53)
    run.beats([(beats[0][0], 1)])
    run.symbol()

    # marked payload beat, taken as the header of the next packet
    beats = run.packet(0, 0x61)
    run.beats(beats[:9])
    run.data(0)
    run.data(1)
    run.data(2)
    run.data(2)
    run.data(3)

    # out-of-range control values, wrong lengths
    for window_length, kept in ((0, 4), (1, 4), (257, 4), (511, 4), (2, 0), (2, max(17, HYPS + 1)), (2, 31)):
        run.control(window_length, kept)
    run.beats(pca.control_packet(3, 1)[:1] + [(3 | (1 << 16), 0), (0x0, 1)])
    run.beats([(pca.header(pca.TYPE_CONTROL), 1)])
    run.control(2, 16, ignored=(0xABC << 24) | (0x7F << 9))
    run.symbols(2)

    # bad initial sets and table writes
    bad_set = random_set(rng)
    bad_set[11] = bad_set[3]
    run.initial(2, bad_set)
    clean = pca.initial_packet(1, random_set(rng))
    run.beats(clean[:2] + [(clean[2][0], 0), (0x0, 1)])
    run.beats(clean[:1] + [(clean[1][0], 1)])
    run.beats(pca.table_packet(0, 3, 0x123456, 0x654321)[:1] + [(0x0, 0), (0x0, 1)])
    run.beats([(pca.header(pca.TYPE_TABLE, 0, 4), 0), (0x111111 | pca.HEADER_MARK, 1)])
    run.initial(0, [3, 4] + random_set(rng, exclude=(3, 4))[:HYPS - 2])
    run.symbols(2)

    # duplicate cells in an open bank
    run.data(1)
    run.data(1)
    run.data(0)
    run.data(1)
    run.data(3)
    run.data(2)
    run.data(2)
    run.data(3, mode=TAPS_PAIRED)
    run.data(0)
    run.data(1)
    run.data(2)

    # a cell dropped part way, filled by a later packet
    run.beats(run.packet(3, 0x71)[:25])
    run.data(0)
    run.data(3)
    run.beats(run.packet(1, 0x72)[:12] + [(pca.header(pca.TYPE_DATA, 1, number=run.number), 0)]
              + run.packet(1, 0x73)[1:])
    run.data(2)
    run.symbols(3)
    run.drain()
    return run


def run_config():
    run = Run("config", 808)
    run.output(READY_RANDOM, 90)
    rng = run.rng
    run.fill_table(style="random")
    run.control(3, 4)
    run.symbols(3)

    # window length and K changed inside windows
    run.symbol(order=(0, 1))
    run.control(2, 1)
    run.symbol(order=(2, 3))
    run.symbol()
    run.control(4, 6)
    run.symbols(2)
    run.symbol(order=(3,))
    run.control(5, 16)
    run.symbol(order=(0, 1, 2))
    run.symbols(4)

    # initial sets inside windows
    run.symbol(order=(1, 2))
    run.initial(2, random_set(rng))
    run.symbol(order=(0, 3))
    run.control(2, 3)
    run.symbols(3)
    run.initial(0, random_set(rng))
    run.initial(0, random_set(rng))
    run.symbols(2)
    run.initial(3, random_set(rng))
    run.symbols(4)

    # table writes just after and just before a window start, to entries that window runs
    for _ in range(3):
        run.finish_window()
        run.data(0)
        sets = run.coming_sets()
        for cell in range(4):
            for candidate in sets[cell][:6]:
                run.table(cell, candidate, *run.grid_entry())
        run.finish_window()
        seed = rng.randrange(1, 1 << 32)
        sets = run.coming_sets()
        for cell in range(4):
            for candidate in sets[cell][:6]:
                run.table(cell, candidate, *run.grid_entry())
        run.data(2, seed=seed)
    run.symbols(6)

    # table writes while a set is loaded after a result
    run.control(2, 2)
    for _ in range(3):
        run.finish_window()
        for candidate in range(64):
            run.table(candidate % 4, candidate, *run.grid_entry())
    run.symbols(4)
    run.drain()
    return run


def run_windows():
    run = Run("windows", 909)
    run.output(READY_RANDOM, 90)
    run.fill_table()
    run.table(0, 0, 0, 0)
    run.table(0, 1, 0, 0)
    run.table(1, 5, 0, 0)
    run.control(2, 4)
    run.symbols(6)
    run.initial(0, list(range(HYPS)))
    run.initial(1, list(range(HYPS)))
    run.control(256, 2)
    run.symbol()
    run.control(2, 5)
    for _ in range(255):
        run.data(0, mode=TAPS_CONSTANT, constant=pca.tap_word(-2048, -2048))
        run.data(1, mode=TAPS_CONSTANT, constant=pca.tap_word(2047, -2048))
        run.data(2)
        run.data(3)
    run.symbols(6)
    run.drain()
    return run


def run_pruning():
    run = Run("pruning", 1010)
    rng = run.rng
    run.output(READY_RANDOM, 95)
    run.fill_table()
    truth = {}
    for cell in range(4):
        candidate = [0, 63, 31, 44][cell]
        truth[cell] = run.model.table[cell][candidate]
    run.initial(0, [7, 56] + random_set(rng, exclude=(0, 7, 56, 1, 8, 9))[:HYPS - 2])
    run.initial(1, list(range(min(48, pca.CANDIDATES - HYPS), pca.CANDIDATES)))
    run.initial(2, random_set(rng))
    run.initial(3, random_set(rng))

    for kept in (1, 4):
        run.control(2, kept)
        for window in range(7):
            for symbol in range(2):
                for cell in range(4):
                    run.beats(tone_packet(cell, truth[cell][0], truth[cell][1], symbol, rng, run.number))
        for cell in range(4):
            run.initial(cell, random_set(rng))

    run.control(2, 16)
    run.symbols(6)
    run.control(2, 7)
    run.symbols(6, mode=TAPS_PAIRED)

    # equal metrics: identical entries in several slots, then all-zero taps
    for cell in range(4):
        for candidate in range(max(16, HYPS)):
            run.table(cell, candidate, 0x2A0000 + (candidate % 2) * 0x010000, 0x000400)
        run.initial(cell, list(range(HYPS)))
    run.control(2, 3)
    run.symbols(6)
    run.symbols(4, mode=TAPS_CONSTANT, constant=0)
    run.drain()
    return run


def run_reset_framing():
    run = Run("reset_framing", 1111)
    rng = run.rng
    run.output(READY_RANDOM, 90)
    run.fill_table()

    def probe(cell_set):
        for cell in cell_set:
            run.initial(cell, random_set(rng))

    def after_reset():
        run.control(2, rng.randint(1, HYPS))
        probe([rng.randrange(4)])
        run.symbols(2)
        run.drain()

    # Payload beats after the cut read as control or table headers if bit 63 were ignored.
    def decoy_packet(cell):
        beats = run.packet(cell, rng.randrange(1, 1 << 32))
        decoyed = []
        for index, (data, last) in enumerate(beats):
            if index % 2:
                data &= ~(0x7FFF << 48)
                data |= (pca.TYPE_CONTROL << 56) | (cell << 48)
            elif index:
                data = (data & ~(0x7FFF << 48) & ~0x1F01FF) | 2 | (1 << 16)
            decoyed.append((data, last))
        return decoyed

    for cut in range(DATA_BEATS):
        run.control(2, 4)
        cell = cut % 4
        run.symbol(order=[other for other in range(4) if other < cell])
        packet = decoy_packet(cell)
        run.beats(packet[:cut + 1])
        run.core_reset(length=CORE_RESET_MIN + (cut % 3) * 5, delay=cut % 4)
        run.beats(packet[cut + 1:])
        after_reset()

    # control packet: the cut payload would shorten the window to 2
    for cut in range(2):
        run.symbol()
        packet = pca.control_packet(2, 1)
        run.beats(packet[:cut + 1])
        run.core_reset(length=CORE_RESET_MIN, delay=0 if cut == 0 else 40)
        run.beats(packet[cut + 1:])
        run.symbols(8)
        run.drain()

    # table write: a cut write must not reach the table, a complete one must
    for cut in range(2):
        run.symbol()
        packet = pca.table_packet(1, 40 + cut, 0x7A5A5A, 0x012345)
        run.beats(packet[:cut + 1])
        run.core_reset(length=CORE_RESET_MIN, delay=0 if cut == 0 else 64)
        run.beats(packet[cut + 1:])
        run.control(2, 4)
        run.initial(1, [40 + cut] + random_set(rng, exclude=(40 + cut,))[:HYPS - 1])
        run.symbols(2)
        run.drain()

    # initial set: the cut payload must not replace the reset set
    for cut in range(3):
        run.control(2, 4)
        run.symbol()
        packet = pca.initial_packet(3, random_set(rng))
        run.beats(packet[:cut + 1])
        run.core_reset(length=CORE_RESET_MIN, delay=cut)
        run.beats(packet[cut + 1:])
        run.control(2, 4)
        run.symbols(2)
        run.drain()
    return run


def run_symbol_mix():
    run = Run("symbol_mix", 1212)
    rng = run.rng
    run.output(READY_RANDOM, 90)
    run.fill_table()
    run.next_symbol(0xF4)
    run.control(3, 2)
    run.symbols(9)

    # a core reset cuts cell 1, and the stream resumes at the next header of the same symbol
    run.data(0)
    cut = run.packet(1)
    run.beats(cut[:12])
    run.core_reset(length=CORE_RESET_MIN, keep_valid=True, resume=True)
    run.beats(cut[12:])
    run.data(2)
    run.data(3)
    run.control(3, 2)
    run.next_symbol()
    run.symbols(10)

    # mid-window, cell 2 ends early and the symbol goes on
    run.to_symbol(1)
    run.data(0)
    run.data(1)
    beats = run.packet(2)
    run.beats(beats[:20] + [(beats[20][0], 1)])
    run.data(3)
    run.next_symbol()
    run.symbols(9)

    # last symbol of a window, cell 3 misses its tlast and the next symbol follows
    run.to_symbol(2)
    run.data(0)
    run.data(1)
    run.data(2)
    run.beats([(data, 0) for data, _ in run.packet(3)])
    run.next_symbol()
    run.symbols(9)

    # mid-window, a whole symbol missing
    run.to_symbol(1)
    run.next_symbol()
    run.symbols(10)

    # between windows, a number gap with no window to abandon
    run.finish_window()
    run.next_symbol(3)
    run.symbols(6)

    # mid-window, a symbol sent twice
    run.to_symbol(1)
    run.symbol()
    run.next_symbol(-1)
    run.symbols(10)
    run.finish_window()
    run.drain()

    # A packet two numbers ahead abandons the window and starts the next one. The symbol that it skipped then
    # discards it, breaks nothing and becomes symbol 0 of that window.
    for position, cells in ((1, 1), (2, 2)):
        run.to_symbol(position)
        run.next_symbol()
        run.symbol(order=range(cells))
        run.next_symbol(-1)
        run.symbol()
        run.symbols(5)

    # one, two and three discards before the staging bank closes
    run.to_symbol(1)
    run.data(0)
    run.next_symbol()
    run.symbol()
    run.symbols(4)

    run.to_symbol(1)
    run.symbol(order=(0, 1))
    run.next_symbol(2)
    run.data(2)
    run.next_symbol(-2)
    run.symbol()
    run.symbols(4)

    run.to_symbol(2)
    run.data(3)
    run.next_symbol(2)
    run.symbol(order=(0, 1))
    run.next_symbol(-2)
    run.data(2)
    run.next_symbol(4)
    run.symbol(order=(3, 1))
    run.symbol(order=(0, 2))
    run.symbols(4)

    # Settings change between a window's first packet and the discard of its symbol. With no break the window
    # keeps its length, K, sets and table entries. A break abandons it, and the next window takes the new ones.
    run.finish_window()
    run.next_symbol()
    run.data(1)
    sets = run.coming_sets()
    run.control(2, 5)
    run.initial(0, random_set(rng))
    run.table(3, sets[3][0], *run.grid_entry())
    run.table(2, sets[2][HYPS - 1], *run.grid_entry())
    run.next_symbol(-1)
    run.symbol()
    run.symbols(6)

    run.finish_window()
    run.data(2)
    sets = run.coming_sets()
    run.control(3, 3)
    run.initial(1, random_set(rng))
    run.table(0, sets[0][1], *run.grid_entry())
    run.next_symbol()
    run.symbol()
    run.symbols(5)
    run.drain()

    # Results held from a window end through a run of one-symbol windows, each abandoned by a number gap. The
    # second of them needs a set built from the held peaks, so the input stops once the first two have moved.
    run.control(2, 4)
    run.finish_window()
    run.symbols(2)
    run.drain()
    run.symbols(2)
    run.output(READY_HOLD_LOW, 0, 3500, 2 * pca.CELLS * DATA_BEATS)
    for _ in range(6):
        run.symbol()
        run.next_symbol()
    run.output(READY_RANDOM, 90)
    run.symbols(6)
    run.drain()
    return run


def run_prune_stall():
    run = Run("prune_stall", 1313)
    rng = run.rng
    run.output(READY_ALWAYS)
    run.fill_table()
    truth = {}
    for cell in range(4):
        truth[cell] = run.model.table[cell][[9, 54, 27, 36][cell]]
        run.initial(cell, random_set(rng))

    # Results held from several points of a window, for several lengths. A hold from a window start keeps the
    # peaks of the window before in the slices, so the set loaded during this window is built late.
    holds = {
        8: {2: (0, 3000), 4: (5, 1500), 6: (2, 700), 8: (0, 450), 9: (7, 1100)},
        HYPS: {2: (0, 6000), 4: (3, 1000), 6: (6, 2500), 8: (0, 300), 9: (1, 1800)},
    }
    for kept in (8, HYPS):
        run.control(2, kept)
        for window in range(10):
            position, cycles = holds[kept].get(window, (None, 0))
            for symbol in range(2):
                for cell in range(4):
                    if 4 * symbol + cell == position:
                        starts_window = position == 0 and cycles >= 3000
                        run.output(READY_HOLD_LOW, 0, cycles, pca.CELLS * DATA_BEATS if starts_window else 0)
                    run.beats(tone_packet(cell, truth[cell][0], truth[cell][1], symbol, rng, run.number))
    run.drain()

    # sustained, window length 2 and the output always ready
    run.control(2, 4)
    for symbol in range(28):
        run.symbol(mark=symbol in (8, 24))
    run.figure(16, named=True)
    run.drain()
    return run


def run_config_stall():
    run = Run("config_stall", 1414)
    rng = run.rng
    run.output(READY_ALWAYS)
    run.fill_table()
    run.control(4, 4)
    run.symbols(12)

    # Results of window w-1 are held, so the slices stop at the start of the last symbol of w while the stream
    # carries the first symbol of w+1 and then the change. Window w+1 must keep the settings of its start.
    def stalled(change):
        if run.model.window_open or run.model.bank:
            raise pca.ModelError("the hold must start at a window boundary")
        run.output(READY_HOLD_LOW, 0, 4000, 5 * pca.CELLS * DATA_BEATS)
        run.symbols(4)
        run.symbol()
        change()
        run.finish_window()

    # window length
    stalled(lambda: run.control(8, 4))
    run.symbols(16)

    # K
    run.control(4, 4)
    run.symbols(4)
    stalled(lambda: run.control(4, 1))
    run.symbols(12)

    # initial sets
    def new_sets():
        run.initial(1, random_set(rng))
        run.initial(3, random_set(rng))
    stalled(new_sets)
    run.symbols(12)
    run.drain()
    return run


RUNS = [run_workload, run_reset_core, run_reset_min, run_backpressure, run_malformed, run_config, run_windows,
        run_pruning, run_reset_framing, run_symbol_mix, run_prune_stall, run_config_stall]


def main():
    for builder in RUNS:
        run = builder()
        print(run.write(HERE))


if __name__ == "__main__":
    main()

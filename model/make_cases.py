#!/usr/bin/env python3
"""ADCCAL test case generator"""

import argparse
import copy
import filecmp
import math
import os
import sys
import tempfile
import time

import numpy as np

import adccal_model as model


def design_taps():
    """Read DIFF_TAPS from the top level, so the cases follow the RTL's setting."""
    with open(os.path.join(os.path.dirname(os.path.dirname(os.path.abspath(__file__))), "rtl", "adccal.v")) as handle:
        for line in handle:
            words = line.replace("=", " = ").split()
            if words[:2] == ["parameter", "DIFF_TAPS"]:
                return int(words[3].rstrip(","))
    raise SystemExit("make_cases: no DIFF_TAPS parameter in rtl/adccal.v")


DIFF_TAPS = design_taps()
import checks
import filters
import signals
from adccal_model import (APPLY, BIN_BASE, BIN_EN, C_BASE, CTRL, GAIN_BASE, GAIN_EN, INFO, OFFSET_BASE,
                          OFFSET_EN, ONCE, PERIOD, R_BASE, RESTARTS, RUN, STATUS, STEP, TABLE_BASE, TIMING_EN,
                          WEIGHT_BASE, Adccal, Operation)

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
CASES = os.path.join(ROOT, "tests", "cases")

# Register operations start at least this many core cycles apart, so none waits for the one before.
SPACING = 100
# Write latencies the cases must not depend on, in core cycles from the start cycle.
LATENCIES = (30, 4, 60)
FULL = 0xFFFFFFFF
# The testbench holds the register port in reset for about the first 50 cycles.
FIRST_OPERATION = 60
# Assertions on the cases themselves, off while the selftest builds failing variants
VERIFY = True


def step_value(timing=0, weight=0, offset=0, gain=0):
    return timing | (weight << 8) | (offset << 16) | (gain << 24)


def table_value(entry):
    cosine = round(32767 * math.cos(math.pi * entry / 256))
    sine = round(32767 * math.sin(math.pi * entry / 256))
    return (cosine & 0xFFFF) | ((sine & 0xFFFF) << 16)


def entries_for(indices):
    needed = set()
    for index in indices:
        needed.update(model.table_entries(index))
    return sorted(needed)


class CaseError(Exception):
    pass


class Case:
    def __init__(self, name, reset=8):
        self.name = name
        self.reset_lines = [(0, reset)]
        self.release = reset
        self.first_line = reset + 2
        self.c0 = reset + 3
        self.segments = []
        self.invalid_lines = set()
        self.test_lines = set()
        self.operations = []
        self.cursor = FIRST_OPERATION
        self.read_guard = 0
        self.results = []
        self.cycles = None
        self.model = None
        self.loaded = set()
        self.values_written = False
        self.applied_first = set()

    # stimulus

    def signal(self, converter, first_line=None):
        self.segments.append((self.first_line if first_line is None else first_line, converter))

    def invalid_word(self, word):
        self.invalid_lines.add(self.first_line + word)

    def core_reset(self, line, length):
        self.reset_lines.append((line, length))

    def test_mode(self, first_line, last_line):
        self.test_lines.update(range(first_line, last_line + 1))

    def stimulus(self):
        rst = [1] * self.cycles
        for first, length in self.reset_lines:
            for line in range(first, min(first + length, self.cycles)):
                rst[line] = 0
        valid = [0] * self.cycles
        lanes = [(0, 0, 0, 0)] * self.cycles
        bounds = [first for first, _ in self.segments[1:]] + [self.cycles]
        for (first, converter), last in zip(self.segments, bounds):
            count = last - first
            samples = converter.samples(4 * count, 4 * (first - self.first_line)).reshape(count, 4)
            for i in range(count):
                lanes[first + i] = tuple(int(v) for v in samples[i])
                valid[first + i] = 1
        for line in range(self.cycles):
            if rst[line] == 0 or line in self.invalid_lines:
                valid[line] = 0
        test = [int(line in self.test_lines) for line in range(self.cycles)]
        return rst, valid, lanes, test

    # register operations

    def cycle(self, t):
        return self.c0 + t

    def slot(self, after=0):
        start = max(after, self.cursor)
        self.cursor = start + SPACING
        return start

    def add(self, operation):
        self.operations.append(operation)
        return operation

    def write(self, address, data, after=0):
        if C_BASE <= address < C_BASE + 3 or OFFSET_BASE <= address < GAIN_BASE + 4 \
                or WEIGHT_BASE <= address < WEIGHT_BASE + 16:
            self.values_written = True
        return self.add(Operation(self.slot(max(after, self.read_guard)), model.WRITE, address, data & FULL))

    def held_write(self, address, data, hold, after=0):
        """Write that keeps reg_req high for hold reg_clk cycles after reg_ack rises."""
        start = self.slot(max(after, self.read_guard))
        self.cursor = start + SPACING + 10 * hold
        self.add(Operation(start, model.WRITE_HELD, address, data & FULL, hold))
        return start

    def read(self, address, after=0, mask=FULL):
        operation = self.add(Operation(self.slot(after), model.READ, address, 0, mask))
        self.read_guard = operation.start + model.READ_WINDOW + 1
        return operation

    def ctrl(self, value, after=0):
        """Write CTRL in the window of the period that lets a request meet the next boundary."""
        start = max(after, self.cursor, self.read_guard)
        phase = (start - self.c0) % PERIOD
        if not 4 <= phase <= 40:
            start += (8 - phase) % PERIOD
        self.cursor = start + SPACING
        self.add(Operation(start, model.WRITE, CTRL, value))
        if value & (RUN | ONCE) and self.values_written and not value & APPLY:
            self.applied_first.add(start)
        if value & (RUN | ONCE | APPLY):
            self.values_written = False
        return start

    def boundary(self, start, apply=False):
        """Boundary at which a request written at start begins (model latency). A round that
        follows values written while stopped begins after the apply that puts them in force, unless
        apply asks for the boundary of that apply."""
        request = start + 30 - self.c0
        first = -(-(request + 2) // PERIOD) * PERIOD
        if apply or start not in self.applied_first:
            return first
        end = first + model.APPLY_COMMIT + model.LATENCY
        return -(-(end + 2) // PERIOD) * PERIOD

    def port_reset(self, start, length):
        self.add(Operation(start, model.PORT_RESET, 0, length, 0))
        release = start + 10 * length
        self.add(Operation(release, model.WAIT, 0, 0, 0))
        # let the next access start at the release itself
        self.cursor = release
        return release

    def load_table(self, entries, after=0):
        for entry in entries:
            self.write(TABLE_BASE + entry, table_value(entry), after)
            self.loaded.add(entry)

    def read_coefficients(self, after=0):
        for q in range(3):
            self.read(C_BASE + q, after)

    def read_weights(self, bins, after=0):
        for b in bins:
            self.read(WEIGHT_BASE + 2 * b, after)
            self.read(WEIGHT_BASE + 2 * b + 1, after)

    def read_levels(self, after=0):
        for k in range(4):
            self.read(OFFSET_BASE + k, after)
        for k in range(4):
            self.read(GAIN_BASE + k, after)

    def read_estimates(self, after=0):
        for k in range(4):
            self.read(R_BASE + k, after)

    def write_coefficients(self, values, after=0):
        for q, value in enumerate(values):
            self.write(C_BASE + q, int(round(value)), after)

    def write_weights(self, b, values, after=0):
        self.write(WEIGHT_BASE + 2 * b, int(round(values[0])), after)
        self.write(WEIGHT_BASE + 2 * b + 1, int(round(values[1])), after)

    # model runs

    def check_operations(self):
        previous = None
        follows_wait = False
        for operation in self.operations:
            if previous is not None and operation.start < previous.start:
                raise CaseError(f"{self.name}: operations out of order at {operation.start}")
            spaced = previous is None or operation.start - previous.start >= SPACING
            special = operation.op in (model.PORT_RESET, model.WAIT) or follows_wait
            if not spaced and not special:
                raise CaseError(f"{self.name}: operation at {operation.start} follows too closely")
            follows_wait = operation.op == model.WAIT
            previous = operation

    def run_model(self, latency, **options):
        simulator = Adccal(diff_taps=DIFF_TAPS, write_latency=latency, **options)
        operations = [copy.copy(o) for o in self.operations]
        rst, valid, lanes, test = self.stimulus()
        lines = simulator.run(rst, valid, lanes, operations, test)
        return simulator, operations, lines

    def finish(self, cycles):
        self.cycles = cycles
        last = max(o.start for o in self.operations)
        if last + 2 * SPACING + model.SETTLE >= cycles:
            raise CaseError(f"{self.name}: stimulus ends too soon after the last operation")
        self.check_operations()
        reference = None
        for latency in LATENCIES:
            simulator, operations, lines = self.run_model(latency)
            outcome = (lines, [o.result for o in operations], [o.dropped for o in operations],
                       [(r.kind, r.boundary, r.commit_word) for r in simulator.rounds])
            if reference is None:
                reference = outcome
                self.model = simulator
                self.lines = lines
                for mine, theirs in zip(self.operations, operations):
                    if mine.op == model.READ:
                        mine.data = theirs.result
                    mine.dropped = theirs.dropped
            elif outcome != reference:
                raise CaseError(f"{self.name}: results depend on the register latency ({latency} cycles)")
        self.check_table()

    def check_table(self):
        """Every table entry that a latched bin index can touch was loaded first."""
        for record in self.model.rounds:
            needed = entries_for(record.config["bins"])
            missing = [e for e in needed if e not in self.model.table]
            if missing:
                raise CaseError(f"{self.name}: round at {record.boundary} may read unloaded entries {missing}")

    def check(self, result):
        self.results.append(result)
        if VERIFY:
            print(f"  {result}")

    def require(self, condition, text):
        if not VERIFY:
            return
        if not condition:
            raise CaseError(f"{self.name}: {text}")
        print(f"  ok: {text}")

    # output

    def z_samples(self, first_word, count, epoch=0):
        datapath = self.model.epoch_list[epoch].datapath
        out = []
        for word in range(first_word, first_word + count):
            out.extend(datapath.z(word))
        return out

    def write_files(self, folder):
        os.makedirs(folder, exist_ok=True)
        rst, valid, lanes, test = self.stimulus()
        with open(os.path.join(folder, "meta.hex"), "w") as handle:
            handle.write(f"{self.cycles:08x}\n{len(self.operations):08x}\n")
        with open(os.path.join(folder, "stim.hex"), "w") as handle:
            for line in range(self.cycles):
                data = 0
                for k in range(4):
                    data |= (lanes[line][k] & 0xFFF) << (12 * k)
                handle.write(f"{(test[line] << 50) | (rst[line] << 49) | (valid[line] << 48) | data:013x}\n")
        with open(os.path.join(folder, "expect.hex"), "w") as handle:
            handle.write(model.expect_text(self.lines))
        with open(os.path.join(folder, "regs.hex"), "w") as handle:
            for operation in self.operations:
                handle.write(operation.line() + "\n")

    def summary(self):
        reads = sum(1 for o in self.operations if o.op == model.READ)
        writes = sum(1 for o in self.operations if o.op in (model.WRITE, model.WRITE_HELD))
        dropped = sum(1 for o in self.operations if o.dropped)
        commits = [r.commit_word for r in self.model.rounds if r.commit_word is not None]
        return (f"{self.cycles} cycles, {writes} writes ({dropped} dropped), {reads} reads, "
                f"commits at words {commits}")


# Stimulus shared by the cases

# Tones at odd multiples of fs/1024: orthogonal to every spur bin over a snapshot, and placed so that
# their images reach the estimator's high band through both modulations.
ESTIMATOR_TONES = [19, 51, 63, 225, 249]
WORKLOAD_TONES = [19, 51, 63, 101, 225, 249, 301, 355]


def case_workload():
    case = Case("workload")
    converter = signals.Converter(
        tones=signals.coherent_tones(WORKLOAD_TONES, [200, 200, 200, 120, 200, 200, 120, 100], seed=1),
        skews=signals.skews_for((40, -30, 25)), gains=(0.004, -0.003, 0.002, -0.003),
        offsets=(2.5, -1.5, 0.75, -1.75), spurs=[(64, 3.0, 0.7), (160, 2.0, -2.0)], noise=0.3, seed=2)
    case.signal(converter)
    bins = [64, 160, 96]
    case.load_table(entries_for(bins + [0]))
    for b, index in enumerate(bins):
        case.write(BIN_BASE + b, index)
    case.write(BIN_EN, 0b111)
    case.write(STEP, step_value(timing=16, weight=18, offset=8, gain=12))
    start = case.ctrl(RUN | TIMING_EN | OFFSET_EN | GAIN_EN)
    first = case.boundary(start)
    second = first + model.ROUND_REPEAT

    # first round
    case.read_coefficients(case.cycle(first + model.TIMING_END + 50))
    case.read(STATUS)
    for p in range(3):
        case.read_weights([p], case.cycle(first + model.SPUR_START + model.SPUR_CYCLES * (p + 1) + 50))
    case.read_levels(case.cycle(first + model.LEVEL_END + 50))
    case.read_estimates(case.cycle(first + model.ROUND_COMMIT + 50))
    case.read(STATUS)

    # stop after the second round
    case.write(CTRL, TIMING_EN | OFFSET_EN | GAIN_EN, case.cycle(second + model.CAPTURE_LAST + 100))
    case.read_coefficients(case.cycle(second + model.TIMING_END + 50))
    for p in range(3):
        case.read_weights([p], case.cycle(second + model.SPUR_START + model.SPUR_CYCLES * (p + 1) + 50))
    case.read_levels(case.cycle(second + model.LEVEL_END + 50))
    case.read_estimates(case.cycle(second + model.ROUND_COMMIT + model.LATENCY + 30))
    case.read(STATUS)
    case.read(CTRL)
    case.finish(case.cursor + 300)

    rounds = case.model.rounds
    case.require(len(rounds) == 2 and all(r.commit_word for r in rounds), "two rounds committed")
    targets = signals.coefficients_for(converter.skews)
    print(f"  for information: timing coefficients after each round {[r.coefficients for r in rounds]}, "
          f"ideal {[round(v) for v in targets]}")
    print(f"  for information: offsets {rounds[-1].offsets} (ideal {[round(16 * v) for v in converter.offsets]}), "
          f"gains {rounds[-1].gains} (ideal {[round(-32768 * g) for g in converter.gains]})")
    return case


def case_back_to_back():
    case = Case("back_to_back")
    coefficients = (320, -260, 180)
    converter = signals.Converter(
        tones=signals.coherent_tones(ESTIMATOR_TONES, 250, seed=3), skews=signals.skews_for(coefficients),
        spurs=[(96, 20.0, 1.1)], noise=0.3, seed=4)
    case.signal(converter)
    case.load_table(entries_for([96, 0]))
    case.write(BIN_BASE, 96)
    case.write(BIN_EN, 0b1)
    case.write(STEP, step_value(timing=15, weight=16))
    starts = []
    for _ in range(2):
        start = case.ctrl(ONCE | TIMING_EN)
        starts.append(start)
        boundary = case.boundary(start)
        case.read_coefficients(case.cycle(boundary + model.TIMING_END + 50))
        case.read_weights([0], case.cycle(boundary + model.SPUR_START + model.SPUR_CYCLES + 50))
        case.read_estimates(case.cycle(boundary + model.ROUND_COMMIT + model.LATENCY + 30))
        case.read(STATUS)
    case.finish(case.cursor + 300)

    rounds = case.model.rounds
    case.require(len(rounds) == 2 and all(r.commit_word for r in rounds), "two ONCE rounds committed")
    for number, record in enumerate(rounds, 1):
        raw, offsets, start_values, step = record.timing_inputs
        moved = timing_moves(raw, offsets, start_values, step, case.model.taps)
        # Require most updates of one coefficient to move it, and a good share of every other's
        case.require(max(moved) >= 0.7 and min(moved) >= 0.35,
                     f"round {number}: c1, c2 and c3 change on {', '.join(f'{m:.0%}' for m in moved)} "
                     f"of the updates")
        shifted = []
        for delay in (model.TIMING_DELAY - 1, model.TIMING_DELAY + 1):
            saved = model.TIMING_DELAY
            model.TIMING_DELAY = delay
            shifted.append(model.timing_pass(raw, offsets, start_values, step, case.model.taps)[0])
            model.TIMING_DELAY = saved
        case.require(all(s != record.coefficients for s in shifted),
                     f"round {number}: an update delay of 8 or 10 samples gives other coefficients "
                     f"({record.coefficients} against {shifted})")
        weights_moved = weight_moves(record.corrected, 96, case.model.table, record.start_weights[0], 16)
        case.require(weights_moved >= 0.75, f"round {number}: the bin 0 weights change on "
                     f"{weights_moved:.0%} of the samples")
    return case


def timing_moves(raw, offsets, start_values, step, taps):
    """Fraction of updates that change each coefficient."""
    changes = [0, 0, 0]
    count = [0]
    original = model.leak_update

    def counting(value, leak, gradient, bits):
        result = original(value, leak, gradient, bits)
        index = count[0] % 3
        changes[index] += int(result != value)
        count[0] += 1
        return result
    model.leak_update = counting
    try:
        model.timing_pass(raw, offsets, start_values, step, taps)
    finally:
        model.leak_update = original
    updates = count[0] // 3
    return [c / updates for c in changes]


def weight_moves(z, index, table, weights, step):
    cosine_weight, sine_weight = weights
    moved = 0
    for i in range(model.SNAPSHOT_SAMPLES):
        cosine, sine = model.table_pair(table, (index * i) % 512)
        new_cosine = model.leak_update(cosine_weight, model.WEIGHT_LEAK, model.sat(model.rnd(z[i] * cosine, step), 26), 24)
        new_sine = model.leak_update(sine_weight, model.WEIGHT_LEAK, model.sat(model.rnd(z[i] * sine, step), 26), 24)
        moved += int(new_cosine != cosine_weight or new_sine != sine_weight)
        cosine_weight, sine_weight = new_cosine, new_sine
    return moved / model.SNAPSHOT_SAMPLES


DR1_LENGTH = 4096
DR1_TONES = (1229, 1597)
DR1_IMAGE_LIMIT = -70.0


def case_dr1_fullscale():
    case = Case("dr1_fullscale")
    skews = (0.004, -0.003, 0.002, -0.003)
    words = DR1_LENGTH // 4
    first = signals.Converter(tones=[(DR1_TONES[0] / DR1_LENGTH, 2040, 0.3)], skews=skews)
    second = signals.Converter(tones=[(DR1_TONES[1] / DR1_LENGTH, 2040, 1.7)], skews=skews)
    case.signal(first)
    case.load_table([0])
    case.write_coefficients(signals.coefficients_for(skews))
    start = case.ctrl(APPLY)
    boundary = case.boundary(start)
    commit = boundary + model.APPLY_COMMIT
    switch = commit + words + 16
    case.signal(second, case.first_line + switch)
    case.read_estimates(case.cycle(commit + 40))
    case.read(STATUS)
    end_word = switch + words + 16
    case.finish(max(case.cursor + 300, case.cycle(end_word) + model.LATENCY + 20))

    case.require(case.model.rounds[0].commit_word == commit, f"apply commits at word {commit}")
    case.windows = ((commit + 8, DR1_TONES[0]), (switch + 8, DR1_TONES[1]))
    for first_word, tone in case.windows:
        z = case.z_samples(first_word, words)
        peak = max(abs(v) for v in z)
        case.require(peak < 32767, f"tone {tone}/{DR1_LENGTH}: output within range (peak {peak})")
        datapath = case.model.epoch_list[0].datapath
        uncorrected = []
        for word in range(first_word, first_word + words):
            uncorrected.extend(datapath.y(word))
        before = checks.image_level("uncorrected", uncorrected, DR1_LENGTH, tone, 0.0)
        print(f"  tone at {tone}/{DR1_LENGTH} cycles per sample: before correction {before.detail}")
    for result in dr1_checks(case):
        case.check(result)
    return case


def dr1_checks(case):
    results = []
    for first_word, tone in case.windows:
        z = case.z_samples(first_word, DR1_LENGTH // 4)
        results.append(checks.image_level(f"DR-1 image level at {2 * tone / DR1_LENGTH:.2f} pi", z, DR1_LENGTH,
                                          tone, DR1_IMAGE_LIMIT))
    return results


DR2_COEFFICIENTS = (300, -300, -150)
DR2_SPURS = [(64, 5.0, 0.6), (160, 4.0, 3.8)]
DR2_TIMING_TOLERANCE = 45
DR2_WEIGHT_TOLERANCE = 512


def case_dr2_leak():
    case = Case("dr2_leak")
    converter = signals.Converter(
        tones=signals.coherent_tones(ESTIMATOR_TONES, 250, seed=5), skews=signals.skews_for(DR2_COEFFICIENTS),
        spurs=DR2_SPURS, noise=0.3, seed=6)
    case.signal(converter)
    bins = [index for index, _, _ in DR2_SPURS]
    case.load_table(entries_for(bins + [0]))
    for b, index in enumerate(bins):
        case.write(BIN_BASE + b, index)
    case.write(BIN_EN, 0b11)
    case.write(STEP, step_value(timing=16, weight=17))
    case.write_coefficients([0.9 * v for v in DR2_COEFFICIENTS])
    start = case.ctrl(RUN | TIMING_EN)
    first = case.boundary(start)
    second = first + model.ROUND_REPEAT
    case.read_coefficients(case.cycle(first + model.TIMING_END + 50))
    case.read_weights([0, 1], case.cycle(first + model.SPUR_START + 2 * model.SPUR_CYCLES + 50))
    case.write(CTRL, TIMING_EN, case.cycle(second + model.CAPTURE_LAST + 100))
    case.read_estimates(case.cycle(second - 200))
    case.read_coefficients(case.cycle(second + model.TIMING_END + 50))
    case.read_weights([0, 1], case.cycle(second + model.SPUR_START + 2 * model.SPUR_CYCLES + 50))
    case.read_estimates(case.cycle(second + model.ROUND_COMMIT + model.LATENCY + 30))
    case.read(STATUS)
    case.finish(case.cursor + 300)
    for result in dr2_checks([r for r in case.model.rounds if r.kind != "apply"]):
        case.check(result)
    return case


def dr2_checks(rounds):
    weights = [signals.spur_weights(amplitude, phase) for _, amplitude, phase in DR2_SPURS]
    targets = [w for pair in weights for w in pair]
    results = []
    for number, record in enumerate(rounds, 1):
        results.append(checks.convergence(f"DR-2 timing coefficients, round {number}", record.coefficients,
                                          DR2_COEFFICIENTS, DR2_TIMING_TOLERANCE, "Q0.15 LSB"))
        values = [w for b in range(2) for w in record.weights[b]]
        results.append(checks.convergence(f"DR-2 spur weights, round {number}", values, targets,
                                          DR2_WEIGHT_TOLERANCE, "Q12.11 LSB"))
    return results


DR3_OFFSETS = (3, -1, 1, -3)
DR3_STEP = 12
DR3_TOLERANCE = 40


# One tone at 51/1024 cycles per sample (0.0996 pi). The images that c1 and c2 act on lie at 0.40 pi
# and 0.60 pi, in the high-pass filter's stopband, where the sum of its two responses is negative.
NARROWBAND_TONE = 51
NARROWBAND_AMPLITUDE = 1800
NARROWBAND_COEFFICIENTS = (200, -150, 100)
NARROWBAND_SNAPSHOTS = 16
NARROWBAND_STEP = 16
NARROWBAND_GROWTH = 25
# The bench case runs at a larger step, where c1 and c2 take nonzero gradients from the small references
NARROWBAND_CASE_STEP = 14


def narrowband_converter():
    return signals.Converter(tones=[(NARROWBAND_TONE / 1024, NARROWBAND_AMPLITUDE, 0.4)],
                             skews=signals.skews_for(NARROWBAND_COEFFICIENTS), noise=0.3, seed=31)


def highpass_response(omega):
    """Zero-phase response of the high-pass filter at omega radians per sample."""
    taps = model.HIGHPASS
    centre = len(taps) // 2
    total = taps[centre] + sum(2 * taps[centre + k] * math.cos(k * omega) for k in range(1, centre + 1))
    return total / 32768


def case_dr3_offsets():
    case = Case("dr3_offsets")
    converter = signals.Converter(tones=signals.coherent_tones(ESTIMATOR_TONES, 12.6, seed=7),
                                  offsets=DR3_OFFSETS, noise=0.3, seed=8)
    case.signal(converter)
    case.load_table([0])
    for k, offset in enumerate(DR3_OFFSETS):
        case.write(OFFSET_BASE + k, 16 * offset)
    case.write(STEP, step_value(timing=DR3_STEP))
    start = case.ctrl(ONCE | TIMING_EN)
    boundary = case.boundary(start)
    case.read_coefficients(case.cycle(boundary + model.TIMING_END + 50))
    case.read_estimates(case.cycle(boundary + model.ROUND_COMMIT + model.LATENCY + 30))
    case.read_levels()
    case.read(STATUS)

    # then one tone near 0.1 pi with a timing mismatch, from known coefficients and no offsets
    switch = case.cursor + 100
    case.signal(narrowband_converter(), switch)
    for k in range(4):
        case.write(OFFSET_BASE + k, 0, switch + 100)
    case.write(STEP, step_value(timing=NARROWBAND_CASE_STEP))
    case.write_coefficients(NARROWBAND_COEFFICIENTS)
    start = case.ctrl(RUN | TIMING_EN)
    first = case.boundary(start)
    second = first + model.ROUND_REPEAT
    case.read_coefficients(case.cycle(first + model.TIMING_END + 50))
    case.write(CTRL, TIMING_EN, case.cycle(second + model.CAPTURE_LAST + 100))
    case.read_coefficients(case.cycle(second + model.TIMING_END + 50))
    case.read_estimates(case.cycle(second + model.ROUND_COMMIT + model.LATENCY + 30))
    case.read(STATUS)
    case.finish(case.cursor + 300)

    rounds = [r for r in case.model.rounds if r.kind != "apply"]
    case.require(len(rounds) == 3 and all(r.commit_word for r in rounds), "a ONCE round and two narrowband rounds")
    case.check(dr3_check(rounds[0].coefficients))
    for number, record in enumerate(rounds[1:], 1):
        raw, offsets, start_values, step = record.timing_inputs
        moved = timing_moves(raw, offsets, start_values, step, case.model.taps)
        case.require(min(moved) >= 0.05, f"narrowband round {number}: c1, c2 and c3 change on "
                     f"{', '.join(f'{m:.0%}' for m in moved)} of the updates")
    print(f"  for information: narrowband coefficients after each round {[r.coefficients for r in rounds[1:]]}, "
          f"ideal {list(NARROWBAND_COEFFICIENTS)}")
    case.check(narrowband_check())
    return case


def dr3_check(coefficients):
    return checks.near_zero("DR-3 timing coefficients with offsets and no skew", coefficients, DR3_TOLERANCE,
                            "Q0.15 LSB")


DR5_SPURS = [(128, 6.0, 0.4), (64, 4.0, -1.2)]
DR5_BINS = [128, 64, 64]
DR5_LIMIT = 0.5
DR5_WINDOW = 1024


def case_dr5_bins():
    case = Case("dr5_bins")
    converter = signals.Converter(tones=signals.coherent_tones(WORKLOAD_TONES, 150, seed=9),
                                  offsets=(0.5, -0.25, 0.25, -0.5), spurs=DR5_SPURS, noise=0.3, seed=10)
    case.signal(converter)
    case.load_table(entries_for(DR5_BINS + [0]))
    for b, index in enumerate(DR5_BINS):
        case.write(BIN_BASE + b, index)
    case.write(BIN_EN, 0b111)
    case.write(STEP, step_value(weight=17, offset=8))
    start = case.ctrl(RUN | OFFSET_EN)
    first = case.boundary(start)
    second = first + model.ROUND_REPEAT
    case.read(STATUS, case.cycle(first + model.CAPTURE_LAST + 50))
    case.read_weights([0, 1, 2], case.cycle(first + model.LEVEL_END + 50))
    case.read_levels()
    case.write(CTRL, OFFSET_EN, case.cycle(second + model.CAPTURE_LAST + 100))
    case.read_weights([0, 1, 2], case.cycle(second + model.LEVEL_END + 50))
    case.read_levels()
    case.read(STATUS, case.cycle(second + model.ROUND_COMMIT + model.LATENCY + 30))
    end = second + model.ROUND_COMMIT + DR5_WINDOW + 16
    case.finish(max(case.cursor + 300, case.cycle(end) + model.LATENCY + 20))
    case.require(case.model.bin_flags == 0b101, "BIN_FLAGS marks bin 0 (index 128) and bin 2 (duplicate of bin 1)")
    for result in dr5_checks(case):
        case.check(result)
    return case


def dr5_checks(case):
    residuals = []
    spur = []
    for record in case.model.rounds:
        z = case.z_samples(record.commit_word + 8, DR5_WINDOW)
        residuals.append(checks.fs4_residual(z))
        spur.append(spur_amplitude(z, 64))
    results = [checks.stable_residual("DR-5 fs/4 residual", residuals, DR5_LIMIT)]
    results.append(checks.stable_residual("DR-5 bin 64 residual (duplicate bin)", spur, DR5_LIMIT))
    return results


def spur_amplitude(z, index):
    """Amplitude in LSB and signed cosine part of the component at bin index of a corrected stream."""
    samples = np.asarray(z, float) / 16
    n = np.arange(len(samples))
    cosine = 2 * np.mean(samples * np.cos(2 * np.pi * index * n / 512))
    sine = 2 * np.mean(samples * np.sin(2 * np.pi * index * n / 512))
    return float(np.hypot(cosine, sine)), float(cosine), float(sine)


def case_dr6_commit():
    case = Case("dr6_commit")
    converter = signals.Converter(
        tones=signals.coherent_tones(WORKLOAD_TONES, 220, seed=11), skews=(0.003, -0.002, 0.001, -0.002),
        offsets=(1.0, -2.0, 0.5, 0.5), gains=(0.01, -0.01, 0.005, -0.005), spurs=[(64, 4.0, 0.2)], noise=0.3,
        seed=12)
    case.signal(converter)
    case.load_table(entries_for([64, 0]))
    case.write(BIN_BASE, 64)
    case.write(BIN_EN, 0b1)
    settings = [
        ((160, -120, 80, -160), (1500, -1200, 900, -1600), (-100, 80, -30), (8000, -6000)),
        ((-96, 64, -32, 112), (-900, 1100, -700, 600), (120, -60, 40), (-5000, 7000)),
    ]
    commits = []
    for offsets, gains, coefficients, weights in settings:
        for k in range(4):
            case.write(OFFSET_BASE + k, offsets[k])
        for k in range(4):
            case.write(GAIN_BASE + k, gains[k])
        case.write_coefficients(coefficients)
        case.write_weights(0, weights)
        start = case.ctrl(APPLY)
        commit = case.boundary(start) + model.APPLY_COMMIT
        commits.append(commit)
        case.read_estimates(case.cycle(commit + 40))
        case.read(STATUS)
        case.cursor = max(case.cursor, case.cycle(commit + 300))
    case.finish(case.cursor + 300)

    datapath = case.model.epoch_list[0].datapath
    for commit in commits:
        differing = [w for w in range(commit - 3, commit + 4) if naive_z(datapath, w) != datapath.z(w)]
        case.require(len(differing) > 0, f"commit word {commit}: switching every value at the commit word for "
                     f"whole windows would give other outputs on words {differing}")
    return case


def naive_z(datapath, word):
    """Output of a word if its whole window used the values in force for that word."""
    settings = datapath.settings_at(word)
    out = []
    samples = {}
    for w in range(word - 2, word + 3):
        raw = datapath.raw_words[w] if datapath.word_valid(w) else (0, 0, 0, 0)
        for k in range(4):
            samples[4 * w + k] = model.front_end(raw[k], settings.offsets[k], settings.gains[k])
    for k in range(4):
        n = 4 * word + k
        total = sum(datapath.taps[j - 1] * (samples[n + j] - samples[n - j]) for j in range(1, datapath.half + 1))
        d = model.sat(model.rnd(total, 14), 18)
        t = model.sat(model.rnd(settings.estimates[k] * d, 15), 16)
        x = model.sat(samples[n] - t, 16)
        out.append(model.sat(x - settings.wave[n % 512], 16))
    return tuple(out)


def case_dr7_midround():
    case = Case("dr7_midround")
    converter = signals.Converter(
        tones=signals.coherent_tones(ESTIMATOR_TONES, 200, seed=13), skews=signals.skews_for((60, -40, 30)),
        offsets=(1.5, -0.5, 1.0, -2.0), spurs=[(64, 3.0, 0.9), (160, 2.5, -0.4), (96, 2.0, 2.2)], noise=0.3,
        seed=14)
    case.signal(converter)
    case.load_table(entries_for([64, 160, 96, 192, 0]))
    case.write(BIN_BASE, 64)
    case.write(BIN_BASE + 1, 160)
    case.write(BIN_EN, 0b011)
    old_step = step_value(timing=16, weight=17, offset=8)
    new_step = step_value(timing=18, weight=19, offset=10)
    case.write(STEP, old_step)
    start = case.ctrl(ONCE | TIMING_EN | OFFSET_EN)
    boundary = case.boundary(start)

    # rewrite the step shifts and bins during the passes and during resynthesis
    case.write(STEP, new_step, case.cycle(boundary + model.TIMING_START + 100))
    case.write(BIN_BASE + 2, 96, case.cycle(boundary + model.SPUR_START + 100))
    case.write(BIN_EN, 0b111)
    case.write(BIN_BASE, 192, case.cycle(boundary + model.RESYNTH_START + 2048))
    commit = boundary + model.ROUND_COMMIT
    case.read_weights([0, 1, 2], case.cycle(commit + 40))
    case.read_coefficients()
    case.read_levels()
    case.read(STEP)
    case.read(BIN_BASE)
    case.read(BIN_EN)
    case.read(STATUS)

    # an apply takes the new bins
    start = case.ctrl(APPLY)
    apply_commit = case.boundary(start) + model.APPLY_COMMIT
    case.read(STATUS, case.cycle(apply_commit + 40))
    case.finish(case.cursor + 300)

    record, applied = case.model.rounds
    case.require(record.config["bins"][:3] == [64, 160, 0] and record.config["s_w"] == 17,
                 "the round keeps the bins and step shifts latched at its capture")
    case.require(applied.config["bins"][:3] == [192, 160, 96] and applied.config["s_w"] == 19,
                 "the apply latches the rewritten bins and step shifts")
    alternative = model.spur_pass(record.corrected, 64, case.model.table, record.start_weights[0], 19)
    case.require(alternative != record.weights[0], "bin 0 weights with the new step shift would differ")
    mixed = model.resynthesis(record.weights, record.config["enabled"], [192, 160, 0, 0, 0, 0, 0, 0],
                              case.model.table)
    case.require(mixed != record.wave, "a waveform built with the rewritten bin 0 index would differ")
    return case


def case_dr9_capture():
    case = Case("dr9_capture")
    converter = signals.Converter(
        tones=signals.coherent_tones(ESTIMATOR_TONES, 200, seed=15), skews=signals.skews_for((50, -40, 60)),
        offsets=(1.0, -1.0, 0.5, -0.5), spurs=[(64, 3.0, 1.3)], noise=0.3, seed=16)
    case.signal(converter)
    case.load_table(entries_for([64, 0]))
    case.write(BIN_BASE, 64)
    case.write(BIN_EN, 0b1)
    case.write(STEP, step_value(timing=16, weight=17, offset=8))
    start = case.ctrl(ONCE | TIMING_EN | OFFSET_EN)
    boundary = case.boundary(start)
    case.invalid_word(boundary - 1)
    case.invalid_word(boundary + PERIOD + model.CAPTURE_LAST)
    capture = boundary + 4 * PERIOD
    case.read(RESTARTS, case.cycle(capture + model.CAPTURE_LAST + 50))
    case.read(STATUS)
    commit = capture + model.ROUND_COMMIT
    case.read_coefficients(case.cycle(commit + 40))
    case.read_weights([0])
    case.read_levels()
    case.read_estimates()
    case.read(STATUS)
    case.read(RESTARTS)

    # reset the core, which leaves both snapshots as the round captured them
    reset_line = case.cursor + 200
    reset_length = 8
    case.core_reset(reset_line, reset_length)
    first_c0 = case.c0
    case.c0 = reset_line + reset_length + 3
    case.cursor = case.c0 + 100
    case.write(BIN_BASE, 64)
    case.write(BIN_EN, 0b1)
    case.write(STEP, step_value(timing=16, weight=17, offset=8))

    # capture in test mode, so the round works on the snapshots of the first. The request starts
    # early in its period, so that its access ends before test mode begins.
    early = case.cursor + (8 - (case.cursor - case.c0)) % PERIOD
    start = case.ctrl(ONCE | TIMING_EN | OFFSET_EN, early)
    test_boundary = case.boundary(start)
    case.test_mode(case.cycle(test_boundary - 10), case.cycle(test_boundary + model.CAPTURE_LAST))
    test_commit = test_boundary + model.ROUND_COMMIT
    case.read_coefficients(case.cycle(test_commit + 40))
    case.read_weights([0])
    case.read_levels()
    case.read_estimates()
    case.read(STATUS)
    case.c0 = first_c0
    case.finish(case.cursor + 300)

    record = case.model.rounds[0]
    case.require(record.boundary == capture and record.commit_word == commit,
                 f"capture at boundary {capture} after two restarts, commit word {commit}")
    restarts = [o.data for o in case.operations if o.op == model.READ and o.address == RESTARTS
                and o.start < reset_line]
    case.require(restarts == [2, 2], "RESTARTS reads 2 after the first round")
    dr9_test_mode_checks(case, test_boundary)
    return case


def dr9_test_mode_checks(case, boundary):
    """Show that the round after the reset used the first round's snapshots, and that new ones differ."""
    first, second = case.model.rounds
    case.require(second.boundary == boundary and second.commit_word == boundary + model.ROUND_COMMIT,
                 f"test-mode capture at boundary {boundary} of the second epoch commits")
    raw = second.timing_inputs[0]
    case.require(raw == first.timing_inputs[0], "the timing pass reads the first round's raw snapshot")

    # corrected words leave stage 13 after the capture phase from word 245 on
    held = 4 * (model.CAPTURE_LAST - model.CORRECTED_WRITE_DELAY + 1)
    fresh_z = case.z_samples(boundary, model.SNAPSHOT_WORDS, epoch=1)
    case.require(second.corrected[:held] == first.corrected[:held] and second.corrected[held:] == fresh_z[held:],
                 f"the spur passes read the first round's corrected words 0 to {held // 4 - 1} and new "
                 f"words {held // 4} to 255")

    # results from the samples that test mode kept out of the snapshots
    epoch = case.model.epoch_list[1]
    fresh_raw = []
    for w in range(model.SNAPSHOT_WORDS):
        fresh_raw.extend(epoch.raw[boundary + w])
    _, offsets, start_values, step = second.timing_inputs
    fresh_coefficients, _ = model.timing_pass(fresh_raw, offsets, start_values, step, case.model.taps)
    case.require(fresh_coefficients != second.coefficients,
                 f"a fresh capture would give coefficients {fresh_coefficients}, not {second.coefficients}")
    fresh_weights = model.spur_pass(fresh_z, 64, case.model.table, second.start_weights[0],
                                    second.config["s_w"])
    case.require(fresh_weights != second.weights[0],
                 f"a fresh capture would give bin 0 weights {fresh_weights}, not {second.weights[0]}")


DR12_SPUR = (64, 3.0, 0.5)
DR12_BIN = 3
DR12_STEP = 17
DR12_WEIGHT_TOLERANCE = 512
DR12_RESIDUAL_LIMIT = 0.25
DR11_ENTRY = 0x20
DR13_MOVED = 96
DR13_WEIGHT_LIMIT = 512
DR13_INJECTED_LIMIT = 0.25
DR13_WINDOW = 1024
DR14_HOLD = 40
DR14_RESET_DELAY = 150
DR14_RESET_LENGTH = 20
# Epoch of the restored weight, after the fourth core reset
RESTORE_EPOCH = 4
# Core resets that meet a read. Each pin falls at an offset from the core edge after which the port's
# acknowledge synchroniser samples the acknowledge, and stays low for the given cycles.
RESET_READ_STEP = 0x1F1F3F3F
RESET_READS = ((TABLE_BASE + DR11_ENTRY, 0, 16), (INFO, 10, 16), (STEP, -1, 12), (STEP, -2, 12))


def case_core_reset():
    case = Case("core_reset")
    converter = signals.Converter(
        tones=signals.coherent_tones(WORKLOAD_TONES, 180, seed=17), skews=signals.skews_for((40, -30, 20)),
        offsets=(2.0, -1.0, 1.0, -2.0), gains=(0.003, -0.002, 0.001, -0.002), spurs=[DR12_SPUR],
        noise=0.3, seed=18)
    case.signal(converter)
    case.load_table(entries_for([64, 0]))
    case.write(BIN_BASE, 64)
    case.write(BIN_EN, 0b1)
    case.write(STEP, step_value(timing=16, weight=17, offset=8, gain=8))
    case.write_weights(0, (3000, -2000))
    case.write_coefficients((40, -30, 20))
    start = case.ctrl(APPLY)
    commit = case.boundary(start) + model.APPLY_COMMIT
    start = case.ctrl(RUN | TIMING_EN | OFFSET_EN | GAIN_EN, case.cycle(commit + 60))
    boundary = case.boundary(start)

    # first reset in the middle of the round, with a request issued during it
    reset_line = case.cycle(boundary + 3000)
    reset_length = 40
    case.core_reset(reset_line, reset_length)
    case.cursor = reset_line + 10
    case.write(BIN_BASE, 96)
    release = reset_line + reset_length
    second_c0 = release + 3
    case.read(STATUS, second_c0 + 200)
    case.read(BIN_BASE)
    case.read(C_BASE)
    case.read(R_BASE)

    # set up again and commit through an apply after the reset
    case.write(BIN_BASE, 64)
    case.write(BIN_EN, 0b1)
    case.write_weights(0, (-2500, 1500))
    case.write_coefficients((30, -20, 10))
    phase_origin = case.c0
    case.c0 = second_c0
    start = case.ctrl(APPLY)
    second_commit = case.boundary(start) + model.APPLY_COMMIT
    case.read_estimates(case.cycle(second_commit + 40))
    case.read(STATUS)

    # second reset in mid-traffic, with a request in the first cycle after it
    reset_line = case.cursor + 200
    reset_length = 24
    case.core_reset(reset_line, reset_length)
    release = reset_line + reset_length
    case.cursor = release + 3
    case.read(STATUS)
    case.read(C_BASE)
    third_c0 = release + 3
    case.c0 = third_c0
    case.write(BIN_BASE, 64)
    case.write(BIN_EN, 0b1)
    case.write_weights(0, (4000, 1000))
    start = case.ctrl(APPLY)
    third_commit = case.boundary(start) + model.APPLY_COMMIT
    case.read(STATUS, case.cycle(third_commit + 40))
    case.read_estimates()

    # core resets while reg_req is still held after the acknowledge of a write
    for address, value in ((STEP, step_value(timing=9, weight=11)), (CTRL, RUN | TIMING_EN)):
        start = case.held_write(address, value, DR14_HOLD)
        reset_line = start + DR14_RESET_DELAY
        case.core_reset(reset_line, DR14_RESET_LENGTH)
        held_reads = [case.read(address, reset_line + DR14_RESET_LENGTH + 10 * DR14_HOLD), case.read(STATUS)]

    # restore a saved spur weight after the last reset, index first, and start without an apply. The
    # weights are phases against the word count, which restarts at the reset, so they are saved for
    # the spur's phase at the epoch's first word.
    index, amplitude, phase = DR12_SPUR
    first_word_sample = 4 * (reset_line + DR14_RESET_LENGTH + 2 - case.first_line)
    case.dr12_targets = signals.spur_weights(amplitude, phase + 2 * math.pi * index * first_word_sample / 512)
    case.c0 = reset_line + DR14_RESET_LENGTH + 3
    case.load_table(entries_for([DR13_MOVED]) + [DR11_ENTRY])
    case.write(BIN_BASE + DR12_BIN, index)
    case.write(BIN_EN, 1 << DR12_BIN)
    case.write(STEP, step_value(weight=DR12_STEP))
    case.write_weights(DR12_BIN, case.dr12_targets)
    start = case.ctrl(RUN)
    first = case.boundary(start)
    second = first + model.ROUND_REPEAT
    case.require(start in case.applied_first, "RUN after weights written while stopped applies them first")

    # read the table while the bin's pass reads it
    pass_start = first + model.SPUR_START + DR12_BIN * model.SPUR_CYCLES
    table_read = case.read(TABLE_BASE + DR11_ENTRY, case.cycle(pass_start + 100))
    case.read(STATUS, mask=model.READ_BUSY | model.BUSY)
    case.write(STATUS, model.READ_BUSY)

    # move the bin during the first round, and stop after the second
    case.read_weights([DR12_BIN], case.cycle(first + model.LEVEL_END + 50))
    case.write(BIN_BASE + DR12_BIN, DR13_MOVED)
    case.write(CTRL, 0, case.cycle(second + model.CAPTURE_LAST + 100))
    case.read_weights([DR12_BIN], case.cycle(second + model.ROUND_COMMIT + model.LATENCY + 30))
    case.read(STATUS)
    case.read(TABLE_BASE + DR11_ENTRY)
    last_line = case.cycle(second + model.ROUND_COMMIT + DR13_WINDOW + 16) + model.LATENCY + 20
    case.c0 = phase_origin

    # reads met by a core reset after the acknowledge, once the DR-13 window has passed
    case.cursor = max(case.cursor + 300, last_line)
    met = []
    for address, offset, length in RESET_READS:
        if address == STEP:
            case.write(STEP, RESET_READ_STEP)
        read = case.read(address)
        timing = model.PortTiming(read.start)
        reset_line = timing.acknowledge_sampled + offset
        case.core_reset(reset_line, length)
        met.append((read, reset_line + 2 > timing.acknowledge_sampled))
        case.cursor = max(case.cursor, read.start + 2 * SPACING)
    case.read(STEP)
    case.read(INFO)
    case.read(TABLE_BASE + DR11_ENTRY)
    case.finish(case.cursor + 300)

    epochs = case.model.epoch_list
    case.require(len(epochs) == RESTORE_EPOCH + 1 + len(RESET_READS), "a reset epoch after each core reset")
    after_held = [r.kind for r in case.model.rounds if r.epoch in epochs[3:]]
    case.require(all(o.data == 0 for o in held_reads) and after_held[0] == "apply",
                 "CTRL and STATUS read zero after a reset that met a held request, and no round starts")
    case.require(table_read.data == 0, "the table read during a spur pass returns zero")
    restored = [r for r in case.model.rounds if r.epoch is epochs[RESTORE_EPOCH] and r.kind != "apply"]
    case.require(len(restored) == 2 and [r.config["bins"][DR12_BIN] for r in restored] == [index, DR13_MOVED],
                 f"the second round after the restore latches bin {DR12_BIN} at index {DR13_MOVED}")
    for result in dr12_checks(case) + dr13_checks(case):
        case.check(result)
    commits = [(r.kind, r.commit_word) for r in case.model.rounds]
    case.require(commits[0] == ("apply", commit) and commits[1][1] is None and commits[2][1] == second_commit
                 and commits[3][1] == third_commit, f"commits {commits[:4]}")

    info = DIFF_TAPS | (model.LATENCY << 8)
    expected = {TABLE_BASE + DR11_ENTRY: table_value(DR11_ENTRY), INFO: info}
    for read, before in met:
        value = expected.get(read.address, RESET_READ_STEP if before else 0)
        case.require(read.data == value, f"read of 0x{read.address:03x} met by a core reset returns 0x{read.data:08x}, "
                     f"the value from {'before' if before else 'after'} the reset")
    return case


# Table reads issued around the fall of BUSY after an apply, at offsets from the cycle in which BUSY
# falls. A read at an offset of zero or less is refused.
BUSY_END_FIRST = 0x11
BUSY_END_READS = ((0x22, -4), (0x33, -2), (0x44, 0), (0x55, 2))


def busy_end_value(entry):
    return (0x01000100 * (entry + 1)) & FULL


def case_reg_reset():
    case = Case("reg_reset")
    converter = signals.Converter(
        tones=signals.coherent_tones(WORKLOAD_TONES, 200, seed=19), skews=signals.skews_for((30, -20, 10)),
        offsets=(1.0, -1.0, 0.5, -0.5), spurs=[(64, 3.0, 2.0)], noise=0.3, seed=20)
    case.signal(converter)
    case.load_table(entries_for([64, 0]))
    case.write(BIN_BASE, 64)
    case.write(BIN_EN, 0b1)
    case.write_weights(0, (4000, -3000))

    # port reset in mid-traffic, then a read in the first cycle after it
    start = case.slot()
    release = case.port_reset(start, 5)
    case.read(INFO, release)
    case.cursor = release + 2 * SPACING

    # requests that meet the estimator during an apply
    start = case.ctrl(APPLY)
    boundary = case.boundary(start)
    case.write(C_BASE, 1234, case.cycle(boundary + 200))
    case.write(TABLE_BASE + 64, 0x12345678)
    case.write(CTRL, ONCE)
    case.read(TABLE_BASE + 0)
    case.read(C_BASE + 1)
    case.read(STATUS)

    # port reset in the middle of a write that leaves BIN_EN as it is
    write = case.write(BIN_EN, 0b1)
    release = case.port_reset(write.start + 20, 4)
    case.read(STATUS, release)
    case.cursor = release + 2 * SPACING
    commit = boundary + model.APPLY_COMMIT
    case.read(STATUS, case.cycle(commit + 40))
    case.read(C_BASE)
    case.read(TABLE_BASE + 64)
    case.read(TABLE_BASE + 0)
    case.write(STATUS, model.WRITE_DROPPED | model.READ_BUSY)
    case.read(STATUS)
    case.read_estimates()

    # read-only and unused addresses
    case.write(R_BASE, 0x5555)
    case.write(0x006, 0xFFFFFFFF)
    case.read(R_BASE)
    case.read(0x006)
    case.read(0x013)
    case.read(0x3FF)
    case.read(INFO)

    # load the entries, and leave the memory's output on another entry than the timed reads'
    for entry in [BUSY_END_FIRST] + [entry for entry, _ in BUSY_END_READS]:
        case.write(TABLE_BASE + entry, busy_end_value(entry))
        case.loaded.add(entry)
    case.read(TABLE_BASE + BUSY_END_FIRST)

    # table reads issued as BUSY falls after an apply
    timed = []
    for entry, offset in BUSY_END_READS:
        case.write(STATUS, model.READ_BUSY)

        # find an apply after which a read started on a reg_clk edge issues at the offset
        boundary = -(-(case.cursor - case.c0 + PERIOD - 8) // PERIOD) * PERIOD
        for _ in range(model.REG_CLK_CYCLES):
            issue = case.cycle(boundary + model.APPLY_COMMIT + model.LATENCY) + offset
            start = issue - 14
            if model.edge_cycle(model.PortTiming(start).issue) == issue:
                break
            boundary += PERIOD
        else:
            raise CaseError(f"{case.name}: no apply lets a table read issue at offset {offset}")
        apply_start = case.ctrl(APPLY, case.cycle(boundary - PERIOD + 8))
        case.require(case.boundary(apply_start) == boundary and case.cursor <= start,
                     f"apply at boundary {boundary}, table read of entry 0x{entry:02x} issued at offset {offset}")
        timed.append((case.read(TABLE_BASE + entry, start), case.read(STATUS), offset))
    case.finish(case.cursor + 300)

    dropped = [o for o in case.operations if o.dropped]
    case.require(len(dropped) == 3, "the coefficient, table and ONCE writes during the apply are dropped")
    case.require(not any(r.kind == "once" for r in case.model.rounds), "the dropped ONCE starts no round")
    for read, status, offset in timed:
        entry = read.address - TABLE_BASE
        refused = offset <= 0
        case.require(read.data == (0 if refused else busy_end_value(entry))
                     and status.data & model.READ_BUSY == (model.READ_BUSY if refused else 0),
                     f"entry 0x{entry:02x} issued at offset {offset} reads 0x{read.data:08x}, "
                     f"READ_BUSY {'set' if refused else 'clear'}")
    return case


LIMIT_BINS = [32, 64, 96, 160, 192, 224, 16, 48]
# Entry 48 holds the most negative cosine and sine, which bins 16 and 48 negate at phase 304.
LIMIT_ENTRY = 48
LIMIT_ENTRY_VALUE = 0x80008000
LIMIT_OFFSETS = (-400, 400, -400, 400)
LIMIT_GAINS = (3000, 3000, 3000, 3000)
LIMIT_COEFFICIENTS = (20000, -20000, 10000)
LIMIT_WEIGHTS = {0: (-2000000, 5000000), 6: (-1000000, 3000000)}
LIMIT_STEPS = (step_value(timing=2, weight=14, offset=2, gain=2), step_value(timing=40, weight=3, offset=2, gain=2))


def case_limits():
    case = Case("limits")
    # Saturate the sample paths with a full-scale fs/2 component, and raise the derivative with a tone near fs/2
    converter = signals.Converter(tones=[(0.5, 1800, 0.0), (461 / 1024, 400, 0.7)], noise=0.3, seed=21)
    case.signal(converter)
    for entry in entries_for(LIMIT_BINS + [0]):
        case.write(TABLE_BASE + entry, LIMIT_ENTRY_VALUE if entry == LIMIT_ENTRY else table_value(entry))
        case.loaded.add(entry)
    for b, index in enumerate(LIMIT_BINS):
        case.write(BIN_BASE + b, index)
    case.write(BIN_EN, 0xFF)
    for k in range(4):
        case.write(OFFSET_BASE + k, LIMIT_OFFSETS[k])
        case.write(GAIN_BASE + k, LIMIT_GAINS[k])
    case.write_coefficients(LIMIT_COEFFICIENTS)
    for b, values in LIMIT_WEIGHTS.items():
        case.write_weights(b, values)
    case.write(STEP, LIMIT_STEPS[0])

    # first round, one period late after an invalid word
    start = case.ctrl(RUN | TIMING_EN | OFFSET_EN | GAIN_EN)
    first = case.boundary(start)
    case.invalid_word(first - 1)
    capture = first + PERIOD
    case.read(RESTARTS, case.cycle(capture + model.CAPTURE_LAST + 50))
    case.read_coefficients(case.cycle(capture + model.TIMING_END + 50))

    # the second round takes other steps and leaves the gain loop off
    case.write(STEP, LIMIT_STEPS[1])
    case.write(CTRL, RUN | TIMING_EN | OFFSET_EN)
    case.read_weights(range(model.BINS), case.cycle(capture + model.LEVEL_END + 50))
    case.read_levels()
    case.read_estimates(case.cycle(capture + model.ROUND_COMMIT + model.LATENCY + 30))
    case.read(STATUS)

    # second round, also one period late, and the last
    second = capture + model.ROUND_REPEAT
    case.invalid_word(second - 1)
    second_capture = second + PERIOD
    case.read(RESTARTS, case.cycle(second_capture + model.CAPTURE_LAST + 50))
    case.write(CTRL, TIMING_EN | OFFSET_EN, case.cycle(second_capture + model.CAPTURE_LAST + 100))
    case.read_coefficients(case.cycle(second_capture + model.TIMING_END + 50))
    case.read_weights(range(model.BINS), case.cycle(second_capture + model.LEVEL_END + 50))
    case.read_levels()
    case.read_estimates(case.cycle(second_capture + model.ROUND_COMMIT + model.LATENCY + 30))
    case.read(STATUS)

    # a round cancelled while it waits for valid words
    start = case.ctrl(RUN | TIMING_EN)
    waiting = case.boundary(start)
    for word in range(waiting - 8, waiting + 600):
        case.invalid_word(word)
    case.write(CTRL, TIMING_EN, case.cycle(waiting + 200))
    case.read(STATUS)
    case.read(RESTARTS)

    # a round cancelled during its capture
    start = case.ctrl(RUN | TIMING_EN, case.cycle(waiting + 700))
    capturing = case.boundary(start)
    case.write(CTRL, TIMING_EN, case.cycle(capturing + 100))
    case.read(STATUS, case.cycle(capturing + model.CAPTURE_LAST + 100))
    case.read(RESTARTS)
    case.read(TABLE_BASE + LIMIT_ENTRY)
    case.read_weights([0, 6])

    # RUN, ONCE and APPLY in one write, and RUN cleared while the apply resynthesizes
    start = case.ctrl(RUN | ONCE | APPLY | TIMING_EN)
    applied = case.boundary(start)
    case.write(CTRL, TIMING_EN, case.cycle(applied + 200))
    busy_end = applied + model.APPLY_COMMIT + model.LATENCY
    case.read(STATUS, case.cycle(busy_end + 30))
    case.read(CTRL)

    # run past the commit of the round that must not start
    round_commit = -(-(busy_end + 2) // PERIOD) * PERIOD + model.ROUND_COMMIT
    case.read(STATUS, case.cycle(round_commit + model.LATENCY + 30))
    case.read_estimates()

    # a coefficient written while stopped makes RUN and ONCE apply first
    case.write(C_BASE, 100)
    start = case.ctrl(RUN | ONCE | TIMING_EN)
    case.require(start in case.applied_first, "RUN and ONCE after a coefficient written while stopped apply first")
    second_applied = case.boundary(start, apply=True)
    case.write(CTRL, TIMING_EN, case.cycle(second_applied + 200))
    case.read(STATUS, case.cycle(second_applied + model.APPLY_COMMIT + model.LATENCY + 30))
    case.read(C_BASE)
    case.read_estimates()
    case.finish(case.cursor + 300)

    rounds = [r for r in case.model.rounds if r.kind != "apply"]
    case.require(len(rounds) == 2 and [r.boundary for r in rounds] == [capture, second_capture]
                 and all(r.commit_word for r in rounds), f"two rounds commit, captured at {capture} and "
                 f"{second_capture}")
    cancelled = [text for _, (_, text) in case.model.log if "cancelled" in text]
    case.require(len(cancelled) == 2, "two rounds cancelled, one waiting and one capturing")
    case.require(case.model.restarts == 3, "RESTARTS counts one restart in each round and one while waiting")
    late = [(r.kind, r.boundary, r.commit_word) for r in case.model.rounds if r.boundary >= applied]
    case.require(late == [("apply", applied, applied + model.APPLY_COMMIT),
                          ("apply", second_applied, second_applied + model.APPLY_COMMIT)],
                 f"after RUN is cleared during each of the last two applies, they commit and no round runs ({late})")
    case.require(round_commit < second_applied, f"the last apply starts after word {round_commit}, where a round "
                 "started after the one before would commit")
    return case


def epoch_z(record, first_word, count):
    """Corrected samples of the words from first_word in the round's own reset epoch."""
    z = []
    for word in range(first_word, first_word + count):
        z.extend(record.epoch.datapath.z(word))
    return z


def dr12_checks(case):
    """The restored weight is in force before the first capture, and the first round keeps it."""
    index, amplitude, phase = DR12_SPUR
    targets = case.dr12_targets
    restored = [r for r in case.model.rounds if r.epoch is case.model.epoch_list[RESTORE_EPOCH] and r.kind != "apply"]
    if not restored:
        return [checks.Result("DR-12 restore", False, "no round after the restore")]
    first = restored[0]
    results = [checks.convergence("DR-12 restored weights after the first round", first.weights[DR12_BIN],
                                  targets, DR12_WEIGHT_TOLERANCE, "Q12.11 LSB")]
    z = epoch_z(first, first.boundary, model.SNAPSHOT_WORDS)
    residual = spur_amplitude(z, index)[0]
    results.append(checks.Result("DR-12 spur in the first round's capture", residual <= DR12_RESIDUAL_LIMIT,
                                 f"residual {residual:.2f} LSB of {amplitude:.1f}, limit {DR12_RESIDUAL_LIMIT:.2f} LSB"))
    return results


def dr13_checks(case):
    """A moved bin starts from zero weights and injects no tone at its new index."""
    moved = [r for r in case.model.rounds if r.epoch is case.model.epoch_list[RESTORE_EPOCH] and r.kind != "apply"
             and r.config["bins"][DR12_BIN] == DR13_MOVED and r.commit_word is not None]
    if not moved:
        return [checks.Result("DR-13 bin move", False, f"no round committed with index {DR13_MOVED}")]
    moved = moved[0]
    results = [checks.near_zero("DR-13 weights after the move", [int(w) for w in moved.weights[DR12_BIN]],
                                DR13_WEIGHT_LIMIT, "Q12.11 LSB")]
    z = epoch_z(moved, moved.commit_word + 8, DR13_WINDOW)
    injected = spur_amplitude(z, DR13_MOVED)[0]
    results.append(checks.Result(f"DR-13 tone at index {DR13_MOVED} after the move", injected <= DR13_INJECTED_LIMIT,
                                 f"amplitude {injected:.2f} LSB, limit {DR13_INJECTED_LIMIT:.2f} LSB"))
    return results


def narrowband_check():
    """Run the timing pass over successive snapshots from zero and require no coefficient error to grow."""
    omega = 2 * math.pi * NARROWBAND_TONE / 1024
    images = highpass_response(math.pi / 2 - omega) + highpass_response(math.pi / 2 + omega)
    converter = narrowband_converter()
    taps = model.DIFFERENTIATOR[DIFF_TAPS]
    coefficients = [0, 0, 0]
    first = [abs(t) for t in NARROWBAND_COEFFICIENTS]
    growth = 0
    for snapshot in range(NARROWBAND_SNAPSHOTS):
        raw = [int(v) for v in converter.samples(model.SNAPSHOT_SAMPLES, 4 * model.ROUND_REPEAT * snapshot)]
        coefficients, _ = model.timing_pass(raw, [0, 0, 0, 0], coefficients, NARROWBAND_STEP, taps)
        errors = [abs(c - t) for c, t in zip(coefficients, NARROWBAND_COEFFICIENTS)]
        growth = max([growth] + [e - f for e, f in zip(errors, first)])
    detail = (f"H(0.40 pi) + H(0.60 pi) = {images:.4f}, errors {', '.join(str(f) for f in first)} at the start and "
              f"{', '.join(str(e) for e in errors)} after {NARROWBAND_SNAPSHOTS} snapshots, largest growth "
              f"{growth} Q0.15 LSB, limit {NARROWBAND_GROWTH} Q0.15 LSB")
    return checks.Result("narrowband timing coefficient errors", growth <= NARROWBAND_GROWTH, detail)


CASE_BUILDERS = [
    ("workload", case_workload, "sustained traffic, RUN with every loop and three bins, two rounds"),
    ("back_to_back", case_back_to_back, "timing coefficients and spur weights updated on consecutive samples"),
    ("dr1_fullscale", case_dr1_fullscale, "full-scale tones at 0.6 pi and 0.78 pi, known coefficients applied"),
    ("dr2_leak", case_dr2_leak, "convergence of coefficients and weights of both signs"),
    ("dr3_offsets", case_dr3_offsets, "channel offsets with no skew at a low level"),
    ("dr5_bins", case_dr5_bins, "bin 128 and a duplicate bin with an fs/4 tone"),
    ("dr6_commit", case_dr6_commit, "large value changes applied in mid-traffic"),
    ("dr7_midround", case_dr7_midround, "bins and step shifts rewritten during a round"),
    ("dr9_capture", case_dr9_capture, "invalid words at the edges of two capture attempts"),
    ("core_reset", case_core_reset, "core resets in mid-round and mid-traffic"),
    ("reg_reset", case_reg_reset, "register-port resets and requests that meet the estimator"),
    ("limits", case_limits, "saturation in every loop, restarts in repeated rounds and cancelled rounds"),
]


def generate(folder, names, events=False):
    started = time.time()
    for name, builder, text in CASE_BUILDERS:
        if names and name not in names:
            continue
        print(f"case {name}: {text}")
        begun = time.time()
        case = builder()
        failed = [r for r in case.results if not r.passed]
        if failed:
            raise CaseError(f"{name}: {len(failed)} model-level checks failed")
        if events:
            for epoch, (t, text) in case.model.log:
                print(f"    epoch {epoch} cycle {t}: {text}")
        case.write_files(os.path.join(folder, name))
        print(f"  {name}: {case.summary()} ({time.time() - begun:.1f} s)")
    print(f"generated in {time.time() - started:.1f} s")


def compare(names):
    with tempfile.TemporaryDirectory() as scratch:
        generate(scratch, names)
        differences = []
        for name, _, _ in CASE_BUILDERS:
            if names and name not in names:
                continue
            fresh = os.path.join(scratch, name)
            committed = os.path.join(CASES, name)
            files = sorted(set(os.listdir(fresh)) | set(os.listdir(committed) if os.path.isdir(committed) else []))
            for file in files:
                a = os.path.join(fresh, file)
                b = os.path.join(committed, file)
                if not (os.path.exists(a) and os.path.exists(b) and filecmp.cmp(a, b, shallow=False)):
                    differences.append(f"{name}/{file}")
        if differences:
            print("tests/cases differ from the generator: " + ", ".join(differences))
            return 1
        print("tests/cases match the generator")
        return 0


def image_at_taps():
    """Run the DR-1 image check at every accepted DIFF_TAPS, for the sizing rule."""
    global DIFF_TAPS
    design = DIFF_TAPS
    meets = []
    print(f"DR-1 image level at each accepted DIFF_TAPS (the design is built at {design})")
    try:
        for taps in filters.DIFF_TAPS_ACCEPTED:
            DIFF_TAPS = taps
            results = dr1_checks(case_dr1_fullscale())
            print(f"DIFF_TAPS {taps}: " + "; ".join(f"{result.name} {result.detail}" for result in results))
            if all(result.passed for result in results):
                meets.append(taps)
    finally:
        DIFF_TAPS = design
    if not meets:
        print("no accepted DIFF_TAPS meets the image limit")
        return 1
    print(f"smallest DIFF_TAPS that meets the image limit: {meets[0]}")
    return 0 if meets[0] == design else 1


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--check", action="store_true", help="regenerate into a scratch folder and compare")
    parser.add_argument("--selftest", action="store_true", help="feed each design check a failing input")
    parser.add_argument("--events", action="store_true", help="print the model's sequencer events")
    parser.add_argument("--image-at-taps", action="store_true",
                        help="run the DR-1 image check at every accepted DIFF_TAPS")
    parser.add_argument("cases", nargs="*", help="case names (default: all)")
    arguments = parser.parse_args()
    try:
        if arguments.image_at_taps:
            return image_at_taps()
        if arguments.selftest:
            import selftest
            return selftest.run()
        if arguments.check:
            return compare(arguments.cases)
        generate(CASES, arguments.cases, arguments.events)
    except (CaseError, model.ModelError) as error:
        print(f"error: {error}")
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())

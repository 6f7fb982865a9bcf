"""ADCCAL reference model"""

import bisect

from filters import DIFFERENTIATOR, HIGHPASS

# Datapath
LATENCY = 14
LANES = 4
WAVE_SAMPLES = 512
PERIOD = 128

# Round schedule, cycles after the capture boundary
SNAPSHOT_WORDS = 256
SNAPSHOT_SAMPLES = 1024
CAPTURE_LAST = 257
TIMING_START = 258
TIMING_END = 1298
SPUR_START = 1298
SPUR_CYCLES = 1036
LEVEL_START = 9586
LEVEL_END = 9594
RESYNTH_START = 9594
RESYNTH_END = 13702
ROUND_COMMIT = 13824
ROUND_REPEAT = 13952
APPLY_COMMIT = 4224
BINS = 8

# Snapshot writes and bank reads, in cycles after the word's own
RAW_WRITE_DELAY = 1
CORRECTED_WRITE_DELAY = 13
WAVE_READ_DELAY = 8

# Test mode: outputs left unchecked after a window, and the cycles that a register access occupies
TEST_SETTLE = 20
ACCESS_CYCLES = 100

# Loop constants
TIMING_LEAK = 14
WEIGHT_LEAK = 20
LEVEL_LEAK = 12
TIMING_DELAY = 9
MODULATION = ((2, 0, -2, 0), (0, -2, 0, 2), (1, -1, 1, -1))

# Register map
CTRL = 0x000
STATUS = 0x001
STEP = 0x002
BIN_EN = 0x003
RESTARTS = 0x004
INFO = 0x005
BIN_BASE = 0x008
C_BASE = 0x010
OFFSET_BASE = 0x014
GAIN_BASE = 0x018
R_BASE = 0x01C
WEIGHT_BASE = 0x020
TABLE_BASE = 0x100

RUN = 1 << 0
ONCE = 1 << 1
APPLY = 1 << 2
TIMING_EN = 1 << 4
OFFSET_EN = 1 << 5
GAIN_EN = 1 << 6

BUSY = 1 << 0
BANK_VALID = 1 << 1
WRITE_DROPPED = 1 << 2
READ_BUSY = 1 << 3

WRITE = 0
READ = 1
PORT_RESET = 2
WAIT = 3
WRITE_HELD = 4

# Unstable windows around estimator updates, in cycles
SETTLE = 16

# Cycles after its start cycle over which a read must be stable
READ_WINDOW = 200

# Core cycles per reg_clk cycle in the testbench. reg_clk rises 0.3 core periods after every tenth
# core edge from edge 0, and the testbench raises reg_req just after such an edge.
REG_CLK_CYCLES = 10

# Width of the differentiator output in the lanes
D_BITS = 18


def sat(value, bits):
    high = (1 << (bits - 1)) - 1
    low = -(1 << (bits - 1))
    return high if value > high else low if value < low else value


def rnd(value, shift):
    if shift == 0:
        return value
    return (value + (1 << (shift - 1))) >> shift


def signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def leak_update(value, leak, gradient, bits):
    return sat(value - rnd(value, leak) + gradient, bits)


def channel_estimates(c):
    c1, c2, c3 = c
    return [sat(2 * c1 + c3, 16), sat(-2 * c2 - c3, 16), sat(-2 * c1 + c3, 16), sat(2 * c2 - c3, 16)]


def table_pair(table, phase):
    """Cosine and sine for a phase 0..511 from the half-wave table."""
    entry = table.get(phase % 256)
    if entry is None:
        raise ModelError(f"table entry {phase % 256} used but never loaded")
    cosine = signed(entry, 16)
    sine = signed(entry >> 16, 16)
    if phase >= 256:
        cosine = sat(-cosine, 16)
        sine = sat(-sine, 16)
    return cosine, sine


def table_entries(index):
    """Table entries that a bin index reads over a snapshot or a waveform period."""
    return sorted({(index * i) % 512 % 256 for i in range(SNAPSHOT_SAMPLES)})


def front_end(raw, offset, gain):
    s = sat(16 * raw - offset, 16)
    return sat(s + rnd(s * gain, 15), 16)


class ModelError(Exception):
    pass


# Estimator passes

def filtered_reference(d, i):
    """u_1 to u_3 of sample i: each modulated derivative through the high-pass filter."""
    reference = []
    for modulation in MODULATION:
        total = 0
        for m in range(len(HIGHPASS)):
            total += HIGHPASS[m] * modulation[(i - m) % 4] * d[i - m]
        reference.append(rnd(total, 15))
    return reference


def timing_pass(raw, offsets, coefficients, step, taps):
    """Timing pass over 1,024 raw samples. Returns the coefficients and the update count."""
    half = len(taps)
    y = [sat(16 * raw[i] - offsets[i % 4], 16) for i in range(SNAPSHOT_SAMPLES)]
    d = [0] * SNAPSHOT_SAMPLES
    for i in range(half, SNAPSHOT_SAMPLES - half):
        total = 0
        for j in range(1, half + 1):
            total += taps[j - 1] * (y[i + j] - y[i - j])
        d[i] = sat(rnd(total, 14), 18)

    c = list(coefficients)
    x = [0] * SNAPSHOT_SAMPLES
    gradients = {}
    first_update = half + len(HIGHPASS) - 1
    last = SNAPSHOT_SAMPLES - 1 - half

    def update(sample):
        gradient = gradients.pop(sample)
        for q in range(3):
            c[q] = leak_update(c[q], TIMING_LEAK, gradient[q], 16)

    for i in range(half, last + 1):
        # apply the update of sample i - 9 before x[i]
        if i - TIMING_DELAY in gradients:
            update(i - TIMING_DELAY)
        estimate = channel_estimates(c)[i % 4]
        x[i] = sat(y[i] - sat(rnd(estimate * d[i], 15), 16), 16)
        if i >= first_update:
            total = 0
            for m in range(len(HIGHPASS)):
                total += HIGHPASS[m] * x[i - m]
            error = sat(rnd(total, 15), 16)
            reference = filtered_reference(d, i)
            gradients[i] = [sat(rnd(error * reference[q], step), 18) for q in range(3)]

    for sample in sorted(gradients):
        update(sample)
    return c, last - first_update + 1


def spur_pass(z, index, table, weights, step):
    cosine_weight, sine_weight = weights
    for i in range(SNAPSHOT_SAMPLES):
        cosine, sine = table_pair(table, (index * i) % 512)
        gc = sat(rnd(z[i] * cosine, step), 26)
        gs = sat(rnd(z[i] * sine, step), 26)
        cosine_weight = leak_update(cosine_weight, WEIGHT_LEAK, gc, 24)
        sine_weight = leak_update(sine_weight, WEIGHT_LEAK, gs, 24)
    return [cosine_weight, sine_weight]


def level_sums(z):
    sums = [0] * 4
    magnitudes = [0] * 4
    for i in range(SNAPSHOT_SAMPLES):
        sums[i % 4] += z[i]
        magnitudes[i % 4] += abs(z[i])
    return sums, magnitudes


def level_update(offsets, gains, sums, magnitudes, config):
    offsets = list(offsets)
    gains = list(gains)
    total = sum(magnitudes)
    if config["offset_en"]:
        for k in range(4):
            offsets[k] = leak_update(offsets[k], LEVEL_LEAK, sat(rnd(sums[k], config["s_o"]), 18), 16)
    if config["gain_en"]:
        for k in range(4):
            gains[k] = leak_update(gains[k], LEVEL_LEAK, sat(rnd(total - 4 * magnitudes[k], config["s_e"]), 18), 16)
    return offsets, gains


def resynthesis(weights, enabled, bins, table):
    wave = []
    for n in range(WAVE_SAMPLES):
        total = 0
        for b in range(BINS):
            if enabled[b]:
                cosine, sine = table_pair(table, (bins[b] * n) % 512)
                total += weights[b][0] * cosine + weights[b][1] * sine
        wave.append(sat(rnd(total, 22), 16))
    return wave


def effective_bins(bins, bin_en):
    """Bins the round uses, and BIN_FLAGS for enabled bins that it treats as disabled."""
    enabled = [False] * BINS
    flags = 0
    for b in range(BINS):
        if not (bin_en >> b) & 1:
            continue
        index = bins[b]
        duplicate = any((bin_en >> lower) & 1 and bins[lower] == index for lower in range(b))
        if index in (0, 128) or duplicate:
            flags |= 1 << b
        else:
            enabled[b] = True
    return enabled, flags


# Datapath of one reset epoch

class Settings:
    """Values in force in the datapath from a commit word on."""

    def __init__(self, offsets, gains, estimates, wave):
        self.offsets = list(offsets)
        self.gains = list(gains)
        self.estimates = list(estimates)
        self.bank = wave is not None
        self.wave = list(wave) if wave is not None else [0] * WAVE_SAMPLES


class Datapath:
    def __init__(self, raw_words, valid, taps):
        self.raw_words = raw_words
        self.valid = valid
        self.taps = taps
        self.half = len(taps)
        self.commit_words = [0]
        self.settings = [Settings([0] * 4, [0] * 4, [0] * 4, None)]
        self.y_cache = {}
        self.z_cache = {}

    def commit(self, word, settings):
        if word <= self.commit_words[-1]:
            raise ModelError("commits out of order")
        if any(w >= word - 2 for w in self.y_cache) or any(w >= word for w in self.z_cache):
            raise ModelError(f"commit at word {word} after its words were computed")
        self.commit_words.append(word)
        self.settings.append(settings)

    def settings_at(self, word):
        return self.settings[bisect.bisect_right(self.commit_words, word) - 1]

    def word_valid(self, word):
        return 0 <= word < len(self.valid) and self.valid[word]

    def y(self, word):
        if word < 0:
            return (0, 0, 0, 0)
        cached = self.y_cache.get(word)
        if cached is None:
            settings = self.settings_at(word)
            raw = self.raw_words[word] if self.word_valid(word) else (0, 0, 0, 0)
            cached = tuple(front_end(raw[k], settings.offsets[k], settings.gains[k]) for k in range(4))
            self.y_cache[word] = cached
        return cached

    def z(self, word):
        cached = self.z_cache.get(word)
        if cached is None:
            settings = self.settings_at(word)
            window = []
            for w in range(word - 2, word + 3):
                window.extend(self.y(w))
            base = 4 * (word % PERIOD)
            out = []
            for k in range(4):
                centre = 8 + k
                total = 0
                for j in range(1, self.half + 1):
                    total += self.taps[j - 1] * (window[centre + j] - window[centre - j])
                d = sat(rnd(total, 14), D_BITS)
                t = sat(rnd(settings.estimates[k] * d, 15), 16)
                x = sat(window[centre] - t, 16)
                out.append(sat(x - settings.wave[base + k], 16))
            cached = tuple(out)
            self.z_cache[word] = cached
        return cached


# Cycle model

def edge_cycle(edge):
    """Model cycle that holds the effect of a core edge, numbered as the stimulus lines. Word t of
    an epoch enters stage 1 at the edge before cycle t, so an access that samples the registers at
    an edge acts in the cycle after it."""
    return edge + 1


class PortTiming:
    """Core edges of a register access that the testbench starts at its start cycle, outside resets.

    The interface counts from the first core edge that samples the port's request: the access is
    issued at the fourth (a write takes effect, and a table read is granted or refused on BUSY),
    and the read data and the acknowledge are loaded at the eighth. The port captures the read data
    two reg_clk edges after the first one that samples the acknowledge.
    """

    def __init__(self, start):
        raised = -(-(start - 1) // REG_CLK_CYCLES) * REG_CLK_CYCLES
        self.sampled = raised + REG_CLK_CYCLES
        first = self.sampled + 1
        self.issue = first + 3
        self.acknowledge = first + 7
        self.acknowledge_sampled = -(-self.acknowledge // REG_CLK_CYCLES) * REG_CLK_CYCLES
        self.capture = self.acknowledge_sampled + 2 * REG_CLK_CYCLES


class Operation:
    def __init__(self, start, op, address=0, data=0, mask=0xFFFFFFFF):
        self.start = start
        self.op = op
        self.address = address
        self.data = data
        self.mask = mask
        self.effective = None
        self.result = None
        self.dropped = False
        self.exact = False

    def line(self):
        value = (self.start << 80) | (self.op << 76) | ((self.address & 0xFFF) << 64)
        value |= ((self.data & 0xFFFFFFFF) << 32) | (self.mask & 0xFFFFFFFF)
        return f"{value:028x}"


class Round:
    """Record of one round or apply, for the checks."""

    def __init__(self, kind, boundary, config):
        self.kind = kind
        self.boundary = boundary
        self.config = config
        self.commit_word = None
        self.coefficients = None
        self.weights = None
        self.offsets = None
        self.gains = None
        self.estimates = None
        self.wave = None
        self.sums = None
        self.magnitudes = None
        self.corrected = None
        self.timing_inputs = None
        self.start_weights = None
        self.epoch = None


class Epoch:
    def __init__(self, release, last_edge, rst, valid, lanes, taps):
        self.release = release
        self.first_word_edge = release + 2
        self.start = release + 3
        self.last_edge = last_edge
        count = max(0, last_edge - self.first_word_edge + 1)
        first = self.first_word_edge
        self.valid = [valid[first + w] for w in range(count)]
        self.raw = [tuple(lanes[first + w]) for w in range(count)]
        self.datapath = Datapath(self.raw, self.valid, taps)
        self.test_windows = []

    def word_valid(self, word):
        return self.datapath.word_valid(word)

    def in_test(self, t):
        return any(first <= t <= last for first, last in self.test_windows)

    def test_overlap(self, first, last):
        return any(first <= window_last and window_first <= last for window_first, window_last in self.test_windows)


class Adccal:
    def __init__(self, diff_taps=11, write_latency=30, read_window=READ_WINDOW):
        if diff_taps not in DIFFERENTIATOR:
            raise ModelError(f"DIFF_TAPS {diff_taps} not accepted")
        self.diff_taps = diff_taps
        self.taps = DIFFERENTIATOR[diff_taps]
        self.write_latency = write_latency
        self.read_window = read_window
        self.table = {}
        self.raw_snapshot = [None] * SNAPSHOT_WORDS
        self.corrected_snapshot = [None] * SNAPSHOT_WORDS
        self.rounds = []
        self.log = []

    # register state

    def clear(self):
        self.ctrl = 0
        self.step = 0
        self.bin_en = 0
        self.bins = [0] * BINS
        self.coefficients = [0, 0, 0]
        self.offsets = [0] * 4
        self.gains = [0] * 4
        self.weights = [[0, 0] for _ in range(BINS)]
        self.weight_index = [0] * BINS
        self.values_written = False
        self.once_after = False
        self.estimates = [0] * 4
        self.busy = False
        self.bank_valid = False
        self.write_dropped = False
        self.read_busy = False
        self.bin_flags = 0
        self.round_count = 0
        self.restarts = 0
        self.unstable = {}
        self.mode = None
        self.kind = None
        self.target = None
        self.searching = False
        self.events = {}
        self.config = None
        self.current = None

    def config_now(self):
        step = self.step
        return {
            "s_t": step & 0x3F,
            "s_w": (step >> 8) & 0x3F,
            "s_o": (step >> 16) & 0x1F,
            "s_e": (step >> 24) & 0x1F,
            "bins": list(self.bins),
            "bin_en": self.bin_en,
            "timing_en": bool(self.ctrl & TIMING_EN),
            "offset_en": bool(self.ctrl & OFFSET_EN),
            "gain_en": bool(self.ctrl & GAIN_EN),
        }

    def mark_unstable(self, names, first, last):
        for name in names:
            self.unstable.setdefault(name, []).append((first, last))

    def is_unstable(self, name, t):
        return any(first <= t <= last for first, last in self.unstable.get(name, ()))

    def status(self):
        value = int(self.busy) | (int(self.bank_valid) << 1)
        value |= (int(self.write_dropped) << 2) | (int(self.read_busy) << 3)
        value |= self.bin_flags << 8
        value |= (self.round_count & 0xFFFF) << 16
        return value

    def peek(self, address, t):
        """Register value at spec cycle t without side effects, or None while it may change."""
        if address == CTRL:
            return self.ctrl & (RUN | TIMING_EN | OFFSET_EN | GAIN_EN)
        if address == STATUS:
            return self.status()
        if address == STEP:
            return self.step
        if address == BIN_EN:
            return self.bin_en
        if address == RESTARTS:
            return self.restarts & 0xFFFF
        if address == INFO:
            return self.diff_taps | (LATENCY << 8)
        if BIN_BASE <= address < BIN_BASE + BINS:
            return self.bins[address - BIN_BASE]
        if C_BASE <= address < C_BASE + 3:
            name = "c"
            value = self.coefficients[address - C_BASE]
        elif OFFSET_BASE <= address < OFFSET_BASE + 4:
            name = "level"
            value = self.offsets[address - OFFSET_BASE]
        elif GAIN_BASE <= address < GAIN_BASE + 4:
            name = "level"
            value = self.gains[address - GAIN_BASE]
        elif R_BASE <= address < R_BASE + 4:
            name = "r"
            value = self.estimates[address - R_BASE]
        elif WEIGHT_BASE <= address < WEIGHT_BASE + 2 * BINS:
            b = (address - WEIGHT_BASE) >> 1
            name = f"weight{b}"
            value = self.weights[b][(address - WEIGHT_BASE) & 1]
        elif TABLE_BASE <= address < TABLE_BASE + 256:
            if self.busy:
                return 0
            entry = self.table.get(address - TABLE_BASE)
            if entry is None:
                raise ModelError(f"read of table entry {address - TABLE_BASE} that was never loaded")
            return entry
        else:
            return 0
        if self.is_unstable(name, t):
            return None
        return value & 0xFFFFFFFF

    def write(self, address, data, t, operation):
        protected = (C_BASE <= address < C_BASE + 3 or OFFSET_BASE <= address < GAIN_BASE + 4
                     or WEIGHT_BASE <= address < WEIGHT_BASE + 2 * BINS
                     or TABLE_BASE <= address < TABLE_BASE + 256)
        if protected and self.busy:
            self.write_dropped = True
            operation.dropped = True
            return
        if protected and not TABLE_BASE <= address < TABLE_BASE + 256:
            self.values_written = True
        if address == CTRL:
            self.write_ctrl(data, t, operation)
        elif address == STATUS:
            if data & WRITE_DROPPED:
                self.write_dropped = False
            if data & READ_BUSY:
                self.read_busy = False
        elif address == STEP:
            self.step = data & 0x1F1F3F3F
        elif address == BIN_EN:
            self.bin_en = data & 0xFF
        elif BIN_BASE <= address < BIN_BASE + BINS:
            self.bins[address - BIN_BASE] = data & 0xFF
        elif C_BASE <= address < C_BASE + 3:
            self.coefficients[address - C_BASE] = signed(data, 16)
        elif OFFSET_BASE <= address < OFFSET_BASE + 4:
            self.offsets[address - OFFSET_BASE] = signed(data, 16)
        elif GAIN_BASE <= address < GAIN_BASE + 4:
            self.gains[address - GAIN_BASE] = signed(data, 16)
        elif WEIGHT_BASE <= address < WEIGHT_BASE + 2 * BINS:
            b = (address - WEIGHT_BASE) >> 1
            self.weights[b][(address - WEIGHT_BASE) & 1] = signed(data, 24)
            # a weight written while stopped belongs to the bin's index at that time
            self.weight_index[b] = self.bins[b]
        elif TABLE_BASE <= address < TABLE_BASE + 256:
            self.table[address - TABLE_BASE] = data & 0xFFFFFFFF

    def write_ctrl(self, data, t, operation):
        was_busy = self.busy
        if was_busy and data & (ONCE | APPLY):
            self.write_dropped = True
            operation.dropped = True
        self.ctrl = data & (RUN | TIMING_EN | OFFSET_EN | GAIN_EN)
        if not was_busy:
            if self.applies_first(data):
                # values written while stopped are put in force before the first capture
                self.values_written = False
                self.once_after = bool(data & ONCE and not data & RUN)
                self.request("apply", t)
            elif data & (RUN | ONCE):
                self.request("run" if data & RUN else "once", t)
        elif not data & RUN and self.mode == "wait" and self.kind == "run":
            self.note(t, "round cancelled before its capture")
            if not self.searching and t >= self.target:
                self.abandon_capture(self.target, t)
            self.mode = None
            self.busy_clear_at = t + 1

    def applies_first(self, data):
        return bool(data & APPLY or (data & (RUN | ONCE) and self.values_written))

    def request(self, kind, t):
        self.kind = kind
        self.busy_from = t + 1
        self.target = -(-(t + 2) // PERIOD) * PERIOD
        self.searching = False
        self.mode = "apply_wait" if kind == "apply" else "wait"
        self.note(t, f"{kind} requested, boundary {self.target}")

    def note(self, t, text):
        self.log.append((self.epoch_index, (t, text)))

    def schedule(self, t, action):
        self.events.setdefault(t, []).append(action)

    # sequencer

    def sequencer(self, t, epoch):
        if self.mode == "wait":
            self.capture_step(t, epoch)
        elif self.mode == "apply_wait" and t == self.target:
            self.start_apply(t)
        for action in self.events.pop(t, ()):
            action(t)

    def next_boundary_after(self, t):
        target = (t // PERIOD + 1) * PERIOD
        if t >= target - 2:
            target += PERIOD
        return target

    def capture_step(self, t, epoch):
        boundary = self.target
        valid = epoch.word_valid(t)
        if self.searching:
            if t in (boundary - 2, boundary - 1) and not valid:
                self.target = self.next_boundary_after(t)
                return
            if t < boundary:
                return
            self.searching = False
        if t < boundary - 2:
            return
        if t == boundary:
            self.latch(t)
        if not valid:
            if t >= boundary:
                self.abandon_capture(boundary, t)
            self.restarts += 1
            self.target = self.next_boundary_after(t)
            self.searching = True
            self.note(t, f"capture restart, invalid word {t}, next boundary {self.target}")
            return
        if t == boundary + CAPTURE_LAST:
            self.start_round(boundary, epoch)

    def latch(self, t):
        """Latch the settings for a round or an apply, and clear the weights of moved bins."""
        self.config = self.config_now()
        enabled, flags = effective_bins(self.config["bins"], self.config["bin_en"])
        self.config["enabled"] = enabled
        self.bin_flags = flags
        self.clear_moved_weights(t)
        self.weight_index = list(self.bins)

    def clear_moved_weights(self, t):
        for b in range(BINS):
            if self.bins[b] != self.weight_index[b]:
                self.weights[b] = [0, 0]
                self.mark_unstable([f"weight{b}"], t - 2, t + SETTLE)
                self.note(t, f"bin {b} moved from index {self.weight_index[b]} to {self.bins[b]}, weights cleared")

    def abandon_capture(self, boundary, t):
        """A capture attempt stopped part way: its writes leave the snapshots mixed."""
        if self.epoch.test_overlap(boundary, t + CORRECTED_WRITE_DELAY):
            raise ModelError(f"test mode during the capture attempt at boundary {boundary}, which fails")
        self.raw_snapshot = [None] * SNAPSHOT_WORDS
        self.corrected_snapshot = [None] * SNAPSHOT_WORDS

    def check_test_mode(self, first, last, work):
        if self.epoch.test_overlap(first, last):
            raise ModelError(f"test mode during the {work} in cycles {first} to {last}")

    def write_snapshots(self, boundary, epoch):
        """Write the capture into both snapshots, except at the edges where test mode disables them."""
        datapath = epoch.datapath
        for w in range(SNAPSHOT_WORDS):
            word = boundary + w
            if not epoch.in_test(word + RAW_WRITE_DELAY):
                self.raw_snapshot[w] = epoch.raw[word]
            if epoch.in_test(word + CORRECTED_WRITE_DELAY):
                continue
            if epoch.in_test(word + WAVE_READ_DELAY) and datapath.settings_at(word).bank:
                raise ModelError(f"word {word} enters the corrected snapshot with a bank read in test mode")
            self.corrected_snapshot[w] = (datapath, word)

    def start_round(self, boundary, epoch):
        self.mode = "round"
        record = Round(self.kind, boundary, self.config)
        record.epoch = epoch
        self.current = record
        self.rounds.append(record)
        self.note(boundary + CAPTURE_LAST, f"capture at boundary {boundary} complete")
        self.check_test_mode(boundary + TIMING_START, boundary + TIMING_END - 1, "timing pass")
        self.check_test_mode(boundary + SPUR_START, boundary + LEVEL_START - 1, "spur passes")
        self.check_test_mode(boundary + RESYNTH_START, boundary + RESYNTH_END - 1, "resynthesis")
        self.write_snapshots(boundary, epoch)
        self.schedule(boundary + TIMING_START, self.run_timing)
        for p in range(BINS):
            self.schedule(boundary + SPUR_START + SPUR_CYCLES * p, lambda t, p=p: self.run_spur(t, p))
        self.schedule(boundary + LEVEL_START, self.run_levels)
        self.schedule(boundary + RESYNTH_START, self.run_resynthesis)
        self.schedule(boundary + ROUND_COMMIT, self.run_commit)
        self.schedule(boundary + ROUND_COMMIT + LATENCY, self.end_round)

    def snapshot_raw(self):
        raw = []
        for w, word in enumerate(self.raw_snapshot):
            if word is None:
                raise ModelError(f"raw snapshot word {w} read before a complete capture wrote it")
            raw.extend(word)
        return raw

    def snapshot_corrected(self):
        z = []
        for w, entry in enumerate(self.corrected_snapshot):
            if entry is None:
                raise ModelError(f"corrected snapshot word {w} read before a complete capture wrote it")
            datapath, word = entry
            z.extend(datapath.z(word))
        return z

    def publish(self, name, first, last, apply):
        self.mark_unstable([name], first, last + SETTLE)
        self.schedule(last, lambda t: apply())

    def run_timing(self, t):
        config = self.config
        if not config["timing_en"]:
            self.current.coefficients = list(self.coefficients)
            return
        raw = self.snapshot_raw()
        self.current.timing_inputs = (raw, list(self.offsets), list(self.coefficients), config["s_t"])
        result, _ = timing_pass(raw, self.offsets, self.coefficients, config["s_t"], self.taps)
        self.current.coefficients = result
        end = self.current.boundary + TIMING_END

        def apply():
            self.coefficients = list(result)
        self.publish("c", t, end, apply)

    def run_spur(self, t, p):
        config = self.config
        record = self.current
        if p == 0:
            z = self.snapshot_corrected()
            record.corrected = z
            record.sums, record.magnitudes = level_sums(z)
        if record.weights is None:
            record.weights = [list(w) for w in self.weights]
            record.start_weights = [list(w) for w in self.weights]
        if not config["enabled"][p]:
            return
        result = spur_pass(record.corrected, config["bins"][p], self.table, self.weights[p], config["s_w"])
        record.weights[p] = list(result)

        def apply():
            self.weights[p] = list(result)
        self.publish(f"weight{p}", t, t + SPUR_CYCLES, apply)

    def run_levels(self, t):
        record = self.current
        offsets, gains = level_update(self.offsets, self.gains, record.sums, record.magnitudes, self.config)
        record.offsets = offsets
        record.gains = gains

        def apply():
            self.offsets = list(offsets)
            self.gains = list(gains)
        self.publish("level", t, record.boundary + LEVEL_END, apply)

    def run_resynthesis(self, t):
        record = self.current
        record.wave = resynthesis(self.weights, self.config["enabled"], self.config["bins"], self.table)

    def run_commit(self, t):
        record = self.current
        record.commit_word = t
        record.coefficients = list(self.coefficients)
        record.offsets = list(self.offsets)
        record.gains = list(self.gains)
        record.weights = [list(w) for w in self.weights]
        record.estimates = channel_estimates(self.coefficients)
        record.epoch.datapath.commit(t, Settings(self.offsets, self.gains, record.estimates, record.wave))
        self.estimates = list(record.estimates)
        self.mark_unstable(["r"], t - 2, t + SETTLE)
        self.bank_valid = True
        if record.kind != "apply":
            self.round_count += 1
        self.note(t, f"{record.kind} commit word {t}")

    def end_round(self, t):
        if self.ctrl & RUN and self.current.kind != "apply":
            self.mode = "wait"
            self.kind = "run"
            self.target = self.current.boundary + ROUND_REPEAT
            self.searching = False
        elif self.ctrl & RUN:
            # RUN written together with APPLY starts its rounds once the apply has committed
            self.request("run", t)
        elif self.once_after:
            self.once_after = False
            self.request("once", t)
        else:
            self.mode = None
            self.busy_clear_at = t
        self.current = None

    def start_apply(self, t):
        self.mode = "apply"
        self.latch(t)
        enabled = self.config["enabled"]
        record = Round("apply", t, self.config)
        record.epoch = self.epoch
        self.current = record
        self.rounds.append(record)
        self.check_test_mode(t, t + RESYNTH_END - RESYNTH_START - 1, "resynthesis")
        record.wave = resynthesis(self.weights, enabled, self.config["bins"], self.table)
        self.schedule(t + APPLY_COMMIT, self.run_commit)
        self.schedule(t + APPLY_COMMIT + LATENCY, self.end_round)

    # simulation

    def epochs(self, rst, valid, lanes):
        count = len(rst)
        if rst[0] != 0:
            raise ModelError("the stimulus must start in core reset")
        result = []
        c = 1
        while c < count:
            if rst[c] == 1 and rst[c - 1] == 0:
                low = c - 1
                while low > 0 and rst[low - 1] == 0:
                    low -= 1
                if c - low < 3:
                    raise ModelError(f"core reset at line {low} shorter than three cycles")
                fall = c
                while fall < count and rst[fall] == 1:
                    fall += 1
                last_edge = min(fall + 1, count - 1)
                result.append(Epoch(c, last_edge, rst, valid, lanes, self.taps))
                c = fall
            c += 1
        return result

    def test_mode_windows(self, rst, test, operations):
        """Runs of test-mode lines. The model covers only captures and idle traffic in test mode."""
        windows = []
        line = 0
        while line < len(test):
            if not test[line]:
                line += 1
                continue
            first = line
            while line < len(test) and test[line]:
                line += 1
            last = line - 1
            if first < 3 or last + 3 >= len(rst) or not all(rst[first - 3:last + 4]):
                raise ModelError(f"test mode in lines {first} to {last} meets a core reset edge")
            for operation in operations:
                if operation.op == WAIT:
                    continue
                end = operation.start + ACCESS_CYCLES
                if operation.op == WRITE_HELD:
                    end += 10 * operation.mask
                if operation.op == PORT_RESET:
                    end += 10 * operation.data
                if operation.start <= last + 3 and first - 3 <= end:
                    raise ModelError(f"test mode in lines {first} to {last} meets the register "
                                     f"operation at {operation.start}")
            epoch = next(e for e in self.epoch_list if e.start <= first and last <= e.last_edge)
            epoch.test_windows.append((first - epoch.start, last - epoch.start))
            windows.append((first, last))
        return windows

    def end_epoch(self, t):
        """Forget snapshot words that a core reset may have cut off part way through a capture."""
        if self.mode == "wait" and not self.searching and t >= self.target - 1:
            self.raw_snapshot = [None] * SNAPSHOT_WORDS
            self.corrected_snapshot = [None] * SNAPSHOT_WORDS
        elif self.mode == "round" and t <= self.current.boundary + CORRECTED_WRITE_DELAY + SNAPSHOT_WORDS:
            self.corrected_snapshot = [None] * SNAPSHOT_WORDS

    def run(self, rst, valid, lanes, operations, test=None):
        """Simulate the whole stimulus. Fills in read data and returns the expect lines."""
        count = len(rst)
        self.epoch_list = self.epochs(rst, valid, lanes)
        self.test_windows = self.test_mode_windows(rst, test or [0] * count, operations)

        # operations by the bench cycle in which they act, and the edges at which core resets clear
        clears = [line + 2 for line in range(1, count) if rst[line] == 0 and rst[line - 1] == 1]
        for operation in operations:
            if operation.op in (WRITE, READ, WRITE_HELD):
                operation.effective = self.acting_cycle(operation, clears)
        acting = {}
        for operation in operations:
            if operation.op not in (WRITE, READ, WRITE_HELD):
                continue
            cycle = operation.effective
            for epoch in self.epoch_list:
                if cycle < epoch.start:
                    cycle = epoch.start
                    break
                if cycle <= epoch.last_edge:
                    break
            else:
                raise ModelError(f"operation at {operation.start} acts after the stimulus ends")
            if operation.exact and cycle != operation.effective:
                raise ModelError(f"operation at {operation.start} acts in a core reset")
            operation.effective = cycle
            operation.window_first = max(operation.start, epoch.start)
            acting.setdefault(cycle, []).append(operation)

        reads = sorted((o for o in operations if o.op == READ and not o.exact), key=lambda o: o.window_first)
        for operation in reads:
            operation.samples = []
        next_read = 0
        watching = []
        for self.epoch_index, epoch in enumerate(self.epoch_list):
            self.clear()
            self.epoch = epoch
            self.busy_from = None
            self.busy_clear_at = None
            for c in range(epoch.start, epoch.last_edge + 1):
                t = c - epoch.start
                for operation in acting.get(c, ()):
                    self.act(operation, t)
                self.sequencer(t, epoch)
                if self.busy_from is not None and t + 1 >= self.busy_from:
                    self.busy = True
                    self.busy_from = None
                if self.busy_clear_at is not None and t >= self.busy_clear_at:
                    self.busy = False
                    self.busy_clear_at = None

                # sample every read over its stable window
                while next_read < len(reads) and reads[next_read].window_first <= c:
                    watching.append(reads[next_read])
                    next_read += 1
                for operation in list(watching):
                    operation.samples.append(self.peek(operation.address, t))
                    if c >= operation.start + self.read_window:
                        watching.remove(operation)
            self.end_epoch(epoch.last_edge - epoch.start)

        for operation in reads:
            if len(operation.samples) != operation.start + self.read_window + 1 - operation.window_first:
                raise ModelError(f"read of {operation.address:03x} at {operation.start} "
                                 "runs into a core reset or the end of the stimulus")
            for sample in operation.samples:
                if operation.mask and (sample is None or sample & operation.mask != operation.result & operation.mask):
                    raise ModelError(f"read of {operation.address:03x} at {operation.start} "
                                     "is not stable for its window")
        return self.expect_lines(rst, count)

    def acting_cycle(self, operation, clears):
        """Cycle at which an access acts. The write latency stands in for the port's timing, except
        where the outcome depends on the exact cycle."""
        timing = PortTiming(operation.start)
        met = [edge for edge in clears if timing.sampled < edge <= timing.capture]
        if met and met[0] > timing.acknowledge_sampled:
            # The port's synchroniser sampled the acknowledge before the core reset cleared it, so the
            # port completes on that acknowledge and the access is not performed again.
            operation.exact = True
            return edge_cycle(timing.acknowledge if operation.op == READ else timing.issue)
        if met:
            return max(operation.start + self.write_latency, edge_cycle(met[0]))
        if operation.op == READ and TABLE_BASE <= operation.address < TABLE_BASE + 256:
            # granted or refused on BUSY at the edge that issues it
            operation.exact = True
            return edge_cycle(timing.issue)
        return operation.start + self.write_latency

    def act(self, operation, t):
        if operation.op in (WRITE, WRITE_HELD):
            self.write(operation.address, operation.data, t, operation)
            self.note(t, f"write {operation.address:03x} = {operation.data:08x}"
                      + (" dropped" if operation.dropped else ""))
        else:
            value = self.peek(operation.address, t)
            if value is None:
                raise ModelError(f"read of {operation.address:03x} at {operation.start} while it changes")
            if TABLE_BASE <= operation.address < TABLE_BASE + 256 and self.busy:
                self.read_busy = True
            operation.result = value & 0xFFFFFFFF

    def expect_lines(self, rst, count):
        lines = []
        epoch_index = 0
        for e in range(count):
            if e < 2:
                lines.append((0, 0, 0))
                continue
            if rst[e - 2] == 0:
                lines.append((1, 0, 0))
                continue
            # skip the words whose bank read test mode held
            if any(first <= e <= last + TEST_SETTLE for first, last in self.test_windows):
                lines.append((0, 0, 0))
                continue
            while self.epoch_list[epoch_index].last_edge < e:
                epoch_index += 1
            epoch = self.epoch_list[epoch_index]
            word = e - epoch.release - 15
            if word < 0:
                lines.append((1, 0, 0))
                continue
            z = epoch.datapath.z(word)
            data = 0
            for k in range(4):
                data |= (z[k] & 0xFFFF) << (16 * k)
            lines.append((1, int(epoch.word_valid(word)), data))
        return lines


def expect_text(lines):
    return "".join(f"{(check << 65) | (valid << 64) | data:017x}\n" for check, valid, data in lines)

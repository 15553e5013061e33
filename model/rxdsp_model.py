"""Bit-exact reference model of Prasiolite-RXDSP, counted in words rather than cycles.

The core is modelled one core-reset segment at a time. Inputs and register
events are recorded against the number of words transferred so far, and the
outputs of a segment are computed from that record, because a commit or a
window clear reaches back to words that were already transferred (8 and 20
words, from the pipeline positions of the taps and the window).
"""

import math
import os
import re

PACKAGE = os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "rtl", "rxdsp_pkg.sv")


def read_phase_count(path=PACKAGE):
    """B as set in the RTL package, which is the only place it is set."""
    with open(path) as handle:
        found = re.findall(r"^\s*localparam\s+int\s+B\s*=\s*(\d+)\s*;", handle.read(), re.MULTILINE)
    if len(found) != 1:
        raise RuntimeError(f"{path}: expected one line 'localparam int B = N;', found {len(found)}")
    return int(found[0])


B = read_phase_count()

LANES = 8
W_DEFAULT = 8
W_MIN = 4
W_MAX = 16
WORDS_BEHIND = 31
TAP_LAG = 8
WINDOW_LAG = 20

REG_CTRL = 0x04
REG_WINDOW = 0x08
REG_TAP = 0x20
TAPS = 12

IDENTITY_TAPS = (0, 16, 0, 0, 0, 0, 0, 0, 0, 0, 16, 0)


def rsqrt_table():
    return [0] + [math.floor(512 / math.sqrt(p) + 0.5) for p in range(1, 256)]


def quarter_wave(phases):
    return [math.floor(64 * math.sin(m * math.pi / (2 * phases)) + 0.5) for m in range(phases + 1)]


RSQRT = rsqrt_table()
QUARTER = quarter_wave(B)


# integer helpers

def to_signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def saturate(value, bits):
    low = -(1 << (bits - 1))
    high = (1 << (bits - 1)) - 1
    return min(max(value, low), high)


def clamp_window(value):
    return min(max(value & 0xFFFFFFFF, W_MIN), W_MAX)


# word packing

def unpack_stokes(word):
    lanes = []
    for lane in range(LANES):
        bits = word >> (32 * lane)
        lanes.append((bits & 0xFF,
                      to_signed(bits >> 8, 8),
                      to_signed(bits >> 16, 8),
                      to_signed(bits >> 24, 8)))
    return lanes


def pack_stokes(lanes):
    word = 0
    for lane, (s0, s1, s2, s3) in enumerate(lanes):
        bits = (s0 & 0xFF) | (s1 & 0xFF) << 8 | (s2 & 0xFF) << 16 | (s3 & 0xFF) << 24
        word |= bits << (32 * lane)
    return word


def pack_soft(lanes):
    word = 0
    for lane, ((x_i, x_q), (y_i, y_q)) in enumerate(lanes):
        bits = (x_i & 0xFF) | (x_q & 0xFF) << 8 | (y_i & 0xFF) << 16 | (y_q & 0xFF) << 24
        word |= bits << (32 * lane)
    return word


def unpack_soft(word):
    lanes = []
    for lane in range(LANES):
        bits = word >> (32 * lane)
        lanes.append(((to_signed(bits, 8), to_signed(bits >> 8, 8)),
                      (to_signed(bits >> 16, 8), to_signed(bits >> 24, 8))))
    return lanes


def tap_value(register):
    return to_signed(register, 6), to_signed(register >> 6, 6)


# data path

ZERO_FIELD = (0, 0, 0)


def rebuild_field(s0, s1, s2, s3):
    power = min(max(s0 + s1, 0), 255)
    scale = RSQRT[power]
    x = min((power * scale + 128) >> 8, 31)
    y_i = saturate((s2 * scale + 128) >> 8, 6)
    y_q = saturate((-s3 * scale + 128) >> 8, 6)
    return x, y_i, y_q


def mimo(taps, fields):
    """taps: 12 (re, im) pairs; fields: (x, y_i, y_q) of symbols n-1, n, n+1."""
    outputs = []
    for path in (0, 2):
        real = 0
        imag = 0
        for j in range(3):
            x, y_i, y_q = fields[j]
            from_x = taps[3 * path + j]
            from_y = taps[3 * (path + 1) + j]
            real += from_x[0] * x
            imag += from_x[1] * x
            real += from_y[0] * y_i - from_y[1] * y_q
            imag += from_y[0] * y_q + from_y[1] * y_i
        outputs.append((saturate((real + 2) >> 2, 8), saturate((imag + 2) >> 2, 8)))
    return outputs


# Every function that depends on B also takes another phase count, so that
# the tests can check a B other than the package's.

def quarter_table(phases):
    return QUARTER if phases == B else quarter_wave(phases)


def trig(u, phases=B):
    quarter = quarter_table(phases)
    quadrant, offset = divmod(u, phases)
    if quadrant == 0:
        return quarter[phases - offset], quarter[offset]
    if quadrant == 1:
        return -quarter[offset], quarter[phases - offset]
    if quadrant == 2:
        return -quarter[phases - offset], -quarter[offset]
    return quarter[offset], -quarter[phases - offset]


def slice_level(value):
    if value < -64:
        return -96
    if value < 0:
        return -32
    if value < 64:
        return 32
    return 96


_metric_cache = {}


def metric(symbol, b, phases=B):
    quarter = quarter_table(phases)
    cos = quarter[phases - b]
    sin = quarter[b]
    z_i, z_q = symbol
    r_i = (z_i * cos + z_q * sin + 32) >> 6
    r_q = (z_q * cos - z_i * sin + 32) >> 6
    e_i = r_i - slice_level(r_i)
    e_q = r_q - slice_level(r_q)
    return min((e_i * e_i + e_q * e_q) >> 4, 255)


def metrics(symbol):
    # Only 65,536 distinct symbols exist, so memoize every phase at once.
    found = _metric_cache.get(symbol)
    if found is None:
        found = tuple(metric(symbol, b) for b in range(B))
        _metric_cache[symbol] = found
    return found


def pick(sums):
    return min(range(len(sums)), key=lambda b: sums[b])


def unwrap(u, b, phases=B):
    step = (b - u) % phases
    if 2 * step <= phases:
        return (u + step) % (4 * phases)
    return (u + step - phases) % (4 * phases)


def rotate(symbol, u, phases=B):
    cos, sin = trig(u, phases)
    z_i, z_q = symbol
    return (saturate((z_i * cos + z_q * sin + 32) >> 6, 8),
            saturate((z_q * cos - z_i * sin + 32) >> 6, 8))


class Window:
    """Running sums of B lane sums of one polarization over the last W words since a clear."""

    def __init__(self, length):
        self.clear(length)

    def clear(self, length):
        self.length = length
        self.history = []
        self.sums = [0] * B

    def add(self, lane_sums):
        if len(self.history) >= self.length:
            old = self.history[-self.length]
            self.sums = [total + new - gone for total, new, gone in zip(self.sums, lane_sums, old)]
            del self.history[0]
        else:
            self.sums = [total + new for total, new in zip(self.sums, lane_sums)]
        self.history.append(lane_sums)

    @property
    def full(self):
        return len(self.history) >= self.length


class Trace:
    """Per-word state of one segment, for checks and case building."""

    def __init__(self):
        self.taps = []
        self.symbols = []
        self.metrics = []
        self.full = []
        self.picks = []
        self.phases = []


def front_end(words, tap_schedule):
    """Taps, MIMO outputs and lane metrics of words 0 .. len(words)-2.

    Word k needs lane 0 of word k+1, so the last word gives no output.
    tap_schedule holds (first word, registers) entries in event order, with
    non-decreasing first words. A later entry with the same first word
    replaces an earlier one.
    """
    fields = [rebuild_field(*lane) for word in words for lane in unpack_stokes(word)]
    taps_of_words = []
    symbols_of_words = []
    metrics_of_words = []

    entry = 0
    for k in range(len(words) - 1):
        while entry + 1 < len(tap_schedule) and tap_schedule[entry + 1][0] <= k:
            entry += 1
        registers = tap_schedule[entry][1]
        taps = [tap_value(register) for register in registers]

        symbols = []
        lane_metrics = []
        for lane in range(LANES):
            n = LANES * k + lane
            previous = fields[n - 1] if n > 0 else ZERO_FIELD
            pair = mimo(taps, (previous, fields[n], fields[n + 1]))
            symbols.append(pair)
            lane_metrics.append((metrics(pair[0]), metrics(pair[1])))

        taps_of_words.append(tuple(registers))
        symbols_of_words.append(symbols)
        metrics_of_words.append(lane_metrics)
    return taps_of_words, symbols_of_words, metrics_of_words


def lane_sums(lane_metrics, p):
    return [sum(column) for column in zip(*(pair[p] for pair in lane_metrics))]


def decisions(sums, window_schedule):
    """Window fill, pick and unwrapped phase of one polarization, word by word.

    sums holds the B lane sums of each word. window_schedule holds (first
    word, W) entries like the tap schedule.
    """
    # A clear zeroes the accumulators while the word before the new window
    # still waits for its pick, so that word keeps the held phase.
    undecided = {start - 1 for start, _ in window_schedule[1:] if start > 0}

    entry = 0
    window = Window(window_schedule[0][1])
    phase = 0
    for k, row in enumerate(sums):
        cleared = False
        while entry + 1 < len(window_schedule) and window_schedule[entry + 1][0] <= k:
            entry += 1
            cleared = True
        if cleared:
            window.clear(window_schedule[entry][1])
        window.add(row)

        choice = None
        if window.full and k not in undecided:
            choice = pick(window.sums)
            phase = unwrap(phase, choice)
        yield window.full, choice, phase


def follow(sums, window_schedule):
    full, picks, phases = zip(*decisions(sums, window_schedule)) if sums else ((), (), ())
    return list(full), list(picks), list(phases)


def rotate_word(symbols, phases):
    return pack_soft([(rotate(x_symbol, phases[0]), rotate(y_symbol, phases[1]))
                      for x_symbol, y_symbol in symbols])


def run_segment(words, tap_schedule, window_schedule):
    """Outputs for words 0 .. len(words)-2, and their trace."""
    trace = Trace()
    trace.taps, trace.symbols, trace.metrics = front_end(words, tap_schedule)

    decided = [follow([lane_sums(row, p) for row in trace.metrics], window_schedule)
               for p in range(2)]
    trace.full = decided[0][0]
    for k in range(len(trace.full)):
        both = (decided[0][1][k], decided[1][1][k])
        trace.picks.append(None if both[0] is None else both)
        trace.phases.append((decided[0][2][k], decided[1][2][k]))

    outputs = [rotate_word(symbols, phases) for symbols, phases in zip(trace.symbols, trace.phases)]
    return outputs, trace


class Segment:
    def __init__(self, window_length):
        self.words = []
        self.tap_schedule = [(0, IDENTITY_TAPS)]
        self.window_schedule = [(0, window_length)]
        self._result = None

    def add_word(self, word):
        self.words.append(word)
        self._result = None

    def commit(self, registers):
        self.tap_schedule.append((max(len(self.words) - TAP_LAG, 0), tuple(registers)))
        self._result = None

    def clear(self, window_length):
        self.window_schedule.append((max(len(self.words) - WINDOW_LAG, 0), window_length))
        self._result = None

    def result(self):
        if self._result is None:
            self._result = run_segment(self.words, self.tap_schedule, self.window_schedule)
        return self._result

    def expected(self):
        """Output words that the core gives once 31 more words have followed."""
        count = max(len(self.words) - WORDS_BEHIND, 0)
        return self.result()[0][:count]


class Rxdsp:
    """The core at its ports: Stokes transfers, AXI writes and both resets."""

    def __init__(self):
        self.window_register = W_DEFAULT
        self.shadow = list(IDENTITY_TAPS)
        self.segments = []
        self.core_reset()

    # aclk domain

    def axi_write(self, address, data):
        register = address & 0xFC
        if register == REG_CTRL:
            if data & 1:
                self.segment.commit(self.shadow)
            if data & 2:
                self.segment.clear(self.window_length)
        elif register == REG_WINDOW:
            self.window_register = clamp_window(data)
            self._follow_window()
        elif REG_TAP <= register < REG_TAP + 4 * TAPS:
            self.shadow[(register - REG_TAP) // 4] = data & 0xFFF

    def axi_reset(self):
        self.window_register = W_DEFAULT
        self.shadow = list(IDENTITY_TAPS)
        self._follow_window()

    def _follow_window(self):
        # The clk-domain copy clears the window only when its value changes.
        if self.window_register != self.window_length:
            self.window_length = self.window_register
            self.segment.clear(self.window_length)

    # clk domain

    def core_reset(self):
        self.window_length = self.window_register
        self.segment = Segment(self.window_length)
        self.segments.append(self.segment)

    def transfer(self, word):
        self.segment.add_word(word)

    def expected(self):
        """Expected output words of every segment, one list per segment."""
        return [segment.expected() for segment in self.segments]

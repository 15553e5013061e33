"""Self-test of the reference model and the case generator."""

import filecmp
import math
import os
import random
import subprocess
import sys

import pytest

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import gen_cases  # noqa: E402
import rxdsp_model  # noqa: E402
from rxdsp_model import (  # noqa: E402
    B, IDENTITY_TAPS, LANES, QUARTER, REG_CTRL, REG_TAP, REG_WINDOW, RSQRT, Rxdsp, Window,
    decisions, lane_sums, metric, metrics, mimo, pack_stokes, pick, quarter_wave,
    read_phase_count, rebuild_field, rotate, slice_level, tap_value, trig, unpack_soft, unwrap,
)

HERE = os.path.dirname(os.path.abspath(__file__))
ROOT = os.path.dirname(HERE)
CASE_FILES = ("stokes.hex", "soft.hex", "events.hex", "size.hex")

# The package's B, plus 7 and 8 so that an odd and an even count are always checked.
PHASE_COUNTS = sorted({B, 7, 8})

QUARTER_WAVES = {
    7: [0, 14, 28, 40, 50, 58, 62, 64],
    8: [0, 12, 24, 36, 45, 53, 59, 63, 64],
}


def identity():
    return [tap_value(register) for register in IDENTITY_TAPS]


def random_words(count, seed):
    rng = random.Random(seed)
    return [rng.getrandbits(256) for _ in range(count)]


# sizing parameter

def test_phase_count_from_package(tmp_path):
    assert B == read_phase_count(os.path.join(ROOT, "rtl", "rxdsp_pkg.sv"))
    assert 6 <= B <= 12

    package = tmp_path / "other_pkg.sv"
    package.write_text("package other_pkg;\n  localparam int BCAST_BITS = 176;\nendpackage\n")
    with pytest.raises(RuntimeError):
        read_phase_count(str(package))
    package.write_text("package other_pkg;\n  localparam int B = 11;\nendpackage\n")
    assert read_phase_count(str(package)) == 11


# tables

def test_tables():
    assert len(RSQRT) == 256
    assert (RSQRT[0], RSQRT[1], RSQRT[4], RSQRT[255]) == (0, 512, 256, 32)
    assert max(RSQRT) < 1024
    assert QUARTER == quarter_wave(B)
    for phases, table in QUARTER_WAVES.items():
        assert quarter_wave(phases) == table
    for phases in range(6, 13):
        table = quarter_wave(phases)
        assert table[0] == 0 and table[-1] == 64
        assert all(low < high for low, high in zip(table, table[1:]))


def test_tables_package_is_current(tmp_path):
    written = tmp_path / "rxdsp_tables_pkg.sv"
    subprocess.run([sys.executable, os.path.join(HERE, "gen_tables.py"), str(written)], check=True)
    with open(os.path.join(ROOT, "rtl", "rxdsp_tables_pkg.sv")) as handle:
        assert written.read_text() == handle.read()


# field rebuild

def test_field_examples():
    # P = 100, T = 51
    assert rebuild_field(100, 0, 50, 20) == (20, 10, -4)
    assert rebuild_field(60, 40, 50, 20) == (20, 10, -4)


def test_field_limits():
    assert rebuild_field(1, 0, 127, -128) == (2, 31, 31)
    assert rebuild_field(1, 0, -128, 127) == (2, -32, -32)
    assert rebuild_field(255, 127, 127, -128) == (31, 16, 16)
    assert rebuild_field(0, -128, 127, 127) == (0, 0, 0)


# MIMO

def test_mimo_identity():
    fields = [(5, 1, 2), (20, 10, -4), (7, -3, 3)]
    assert mimo(identity(), fields) == [(80, 0), (40, -16)]


def test_mimo_rounding_and_complex_taps():
    taps = [(0, 0)] * 12
    taps[10] = (1, 0)
    assert mimo(taps, [(0, 0, 0), (0, 3, -3), (0, 0, 0)])[1] == (1, -1)
    assert mimo(taps, [(0, 0, 0), (0, 2, -2), (0, 0, 0)])[1] == (1, 0)
    taps[10] = (1, 2)
    assert mimo(taps, [(0, 0, 0), (0, 3, 4), (0, 0, 0)])[1] == (-1, 3)


def test_mimo_neighbours_and_paths():
    taps = [(0, 0)] * 12
    taps[0] = (16, 0)
    taps[5] = (0, 16)
    taps[6] = (-16, 0)
    fields = [(5, 1, 2), (20, 10, -4), (7, -3, 3)]
    # x from the previous x plus j times the next y, y from minus the previous x
    assert mimo(taps, fields) == [(20 - 4 * 3, -4 * 3), (-20, 0)]


def test_mimo_saturation():
    taps = [(31, 31)] * 12
    assert mimo(taps, [(31, 31, 31)] * 3) == [(127, 127), (127, 127)]
    taps = [(-32, -32)] * 12
    assert mimo(taps, [(31, 31, 31)] * 3) == [(-128, -128), (-128, -128)]


# metric

def test_slicer():
    table = {-128: -96, -65: -96, -64: -32, -1: -32, 0: 32, 63: 32, 64: 96, 127: 96}
    for value, level in table.items():
        assert slice_level(value) == level


def test_metric_examples():
    assert [metric((40, -16), b, 7) for b in range(7)] == [20, 4, 0, 9, 27, 60, 45]
    assert [metric((40, -16), b, 8) for b in range(8)] == [20, 6, 0, 5, 17, 39, 71, 42]
    assert metric((127, 127), 0) == 120
    assert metric((127, 127), B // 2) == 255
    assert metrics((40, -16)) == tuple(metric((40, -16), b) for b in range(B))


DIRECTION_POINTS = [(32, 32), (96, -32), (-32, 96), (-96, -96), (32, -96)]


@pytest.mark.parametrize("phases", PHASE_COUNTS)
def test_direction(phases):
    # Turned forward by two test steps, every point scores best at b = 2.
    # Turned back by two, every point scores zero at b = B - 2, but a single
    # outer point may tie with another b because the outer points lie 36.9
    # degrees apart, so the sum over all points decides as the window does.
    step = math.pi / (2 * phases)
    for angle, best in ((2 * step, 2), (-2 * step, phases - 2)):
        total = [0] * phases
        for point in DIRECTION_POINTS:
            turned = complex(*point) * complex(math.cos(angle), math.sin(angle))
            symbol = (round(turned.real), round(turned.imag))
            scores = [metric(symbol, b, phases) for b in range(phases)]
            assert scores[best] == 0
            if best == 2:
                assert pick(scores) == best
            total = [sum(pair) for pair in zip(total, scores)]
        assert pick(total) == best
        assert total.count(0) == 1


# pick, unwrap, trig, rotation

def test_pick_lowest_on_ties():
    assert pick([5, 3, 3, 7, 3, 9, 9]) == 1
    assert pick([5, 3, 3, 7, 3, 9, 9, 9]) == 1
    assert pick([0] * B) == 0


@pytest.mark.parametrize("phases, u, b, result", [
    (7, 0, 0, 0), (7, 0, 1, 1), (7, 0, 3, 3),
    (7, 0, 4, 25),      # 2d = 8 is above B, so back by three
    (7, 4, 0, 7), (7, 3, 0, 0),
    (7, 0, 6, 27), (7, 27, 0, 0), (7, 6, 0, 7), (7, 7, 6, 6),
    (7, 13, 0, 14), (7, 14, 4, 11), (7, 20, 1, 22), (7, 24, 3, 24),
    (8, 0, 0, 0), (8, 0, 1, 1), (8, 0, 3, 3),
    (8, 0, 4, 4),       # 2d = B goes forward
    (8, 4, 0, 8),       # 2d = B goes forward from the other side too
    (8, 0, 5, 29), (8, 0, 7, 31),
    (8, 31, 0, 0), (8, 7, 0, 8), (8, 8, 7, 7), (8, 12, 0, 16), (8, 20, 1, 17),
])
def test_unwrap(phases, u, b, result):
    assert unwrap(u, b, phases) == result


@pytest.mark.parametrize("phases", PHASE_COUNTS)
def test_unwrap_nearest(phases):
    # The new phase is congruent to b and no further from u than any other
    # candidate. Only an even count can tie, and a tie goes forward.
    turn = 4 * phases
    for u in range(turn):
        for b in range(phases):
            result = unwrap(u, b, phases)
            assert 0 <= result < turn and result % phases == b
            distance = min((result - u) % turn, (u - result) % turn)
            assert 2 * distance <= phases
            if 2 * distance == phases:
                assert phases % 2 == 0
                assert (result - u) % turn == distance


@pytest.mark.parametrize("phases", [count for count in PHASE_COUNTS if count % 2 == 0])
def test_unwrap_half_step_goes_forward(phases):
    half = phases // 2
    assert unwrap(0, half, phases) == half
    assert unwrap(half, 0, phases) == phases
    assert unwrap(4 * phases - half, 0, phases) == 0


TRIG_VALUES = {
    7: {0: (64, 0), 2: (58, 28), 3: (50, 40), 4: (40, 50), 7: (0, 64), 8: (-14, 62),
        14: (-64, 0), 17: (-50, -40), 21: (0, -64), 25: (50, -40)},
    8: {0: (64, 0), 4: (45, 45), 8: (0, 64), 12: (-45, 45), 16: (-64, 0),
        20: (-45, -45), 24: (0, -64), 28: (45, -45), 2: (59, 24), 9: (-12, 63)},
}


@pytest.mark.parametrize("phases", PHASE_COUNTS)
def test_trig(phases):
    for u, pair in TRIG_VALUES.get(phases, {}).items():
        assert trig(u, phases) == pair
    for u in range(4 * phases):
        angle = u * math.pi / (2 * phases)
        assert trig(u, phases) == (round(64 * math.cos(angle)), round(64 * math.sin(angle)))
    assert [trig(u) for u in range(4 * B)] == [trig(u, B) for u in range(4 * B)]


def test_rotate():
    assert rotate((40, -16), 0) == (40, -16)
    assert rotate((40, -16), B) == (-16, -40)

    assert rotate((17, 42), 2, 7) == (34, 31)
    assert rotate((127, 127), 3, 7) == (127, 20)
    assert rotate((-128, 127), 25, 7) == (-128, 19)

    assert rotate((17, 42), 2, 8) == (31, 32)
    assert rotate((127, 127), 4, 8) == (127, 0)
    assert rotate((-128, 127), 28, 8) == (-128, -1)


# window

def test_window_fill_and_slide():
    window = Window(4)
    history = []
    for k in range(10):
        sums = [3 * k + b for b in range(B)]
        history.append(sums)
        window.add(sums)
        assert window.full == (k >= 3)
        assert window.sums == [sum(row[b] for row in history[-4:]) for b in range(B)]
    window.clear(5)
    assert not window.full
    assert window.sums == [0] * B


# events

def outputs(model):
    return model.segment.result()[0]


def test_commit_lag():
    words = random_words(80, 1)
    plain = Rxdsp()
    tapped = Rxdsp()
    for model in (plain, tapped):
        for word in words[:40]:
            model.transfer(word)
    tapped.axi_write(REG_TAP + 4 * 10, 0x3F & -16)
    tapped.axi_write(REG_TAP + 4 * 1, 8)
    tapped.axi_write(REG_CTRL, 1)
    for model in (plain, tapped):
        for word in words[40:]:
            model.transfer(word)
    trace = tapped.segment.result()[1]
    assert trace.taps[31] == IDENTITY_TAPS
    assert trace.taps[32] != IDENTITY_TAPS
    assert outputs(plain)[:32] == outputs(tapped)[:32]
    assert outputs(plain)[32] != outputs(tapped)[32]


def test_shadow_writes_need_commit():
    model = Rxdsp()
    for word in random_words(40, 2):
        model.transfer(word)
    model.axi_write(REG_TAP + 4 * 10, 0xFFFFF000 | 24)
    assert model.shadow[10] == 24
    assert model.segment.tap_schedule == [(0, IDENTITY_TAPS)]


def first_words_of_windows(model):
    return [(start, length) for start, length in model.segment.window_schedule]


def test_window_clear_lag():
    model = Rxdsp()
    for word in random_words(100, 3):
        model.transfer(word)
    model.axi_write(REG_CTRL, 2)
    for word in random_words(40, 4):
        model.transfer(word)
    assert first_words_of_windows(model) == [(0, 8), (80, 8)]
    trace = model.segment.result()[1]
    assert trace.full[79]
    assert not any(trace.full[80:87])
    assert trace.full[87]

    # word 79 sits in the accumulators at the clear and is never decided
    assert trace.picks[78] is not None
    assert trace.picks[79] is None
    assert trace.picks[86] is None
    assert trace.picks[87] is not None


def test_window_writes():
    model = Rxdsp()
    for value, register, clears in ((8, 8, 1), (3, 4, 2), (4, 4, 2), (16, 16, 3), (17, 16, 3),
                                    (0, 4, 4), (31, 16, 5)):
        model.axi_write(REG_WINDOW, value)
        assert model.window_register == register
        assert len(model.segment.window_schedule) == clears


def test_axi_reset():
    model = Rxdsp()
    model.axi_write(REG_TAP + 4 * 10, 24)
    model.axi_write(REG_CTRL, 1)
    model.axi_write(REG_TAP + 4 * 10, 20)
    model.axi_reset()
    assert model.shadow == list(IDENTITY_TAPS)
    assert model.segment.tap_schedule[-1][1][10] == 24
    assert len(model.segment.window_schedule) == 1

    model.axi_write(REG_WINDOW, 16)
    for word in random_words(50, 5):
        model.transfer(word)
    model.axi_reset()
    assert model.window_register == 8
    assert model.segment.window_schedule[-1] == (30, 8)


def test_core_reset():
    model = Rxdsp()
    model.axi_write(REG_WINDOW, 12)
    model.axi_write(REG_TAP + 4 * 10, 24)
    model.axi_write(REG_CTRL, 1)
    for word in random_words(100, 6):
        model.transfer(word)
    first = model.segment
    model.core_reset()
    assert model.segment is not first
    assert model.segment.tap_schedule == [(0, IDENTITY_TAPS)]
    assert model.segment.window_schedule == [(0, 12)]
    assert model.shadow[10] == 24
    for word in random_words(40, 7):
        model.transfer(word)
    counts = [len(words) for words in model.expected()]
    assert counts == [69, 9]

    # a fresh core gives the same words after the reset
    fresh = Rxdsp()
    fresh.axi_write(REG_WINDOW, 12)
    for word in random_words(40, 7):
        fresh.transfer(word)
    assert fresh.expected()[0] == model.expected()[1]
    assert model.segment.result()[1].phases[0] == fresh.segment.result()[1].phases[0]


def test_first_word_sees_zero_field():
    # Lane 0 of word 0 takes a zero field as its previous symbol, whatever came before the reset.
    taps = [0] * 12
    taps[0] = 16
    words = random_words(40, 8)
    results = []
    for before in (None, random_words(50, 9)):
        model = Rxdsp()
        for t, register in enumerate(taps):
            model.axi_write(REG_TAP + 4 * t, register)
        if before:
            for word in before:
                model.transfer(word)
            model.core_reset()
        model.axi_write(REG_CTRL, 1)
        for word in words:
            model.transfer(word)
        results.append(model.expected()[-1])
    assert results[0] == results[1]
    assert unpack_soft(results[0][0])[0][0] == (0, 0)


# cases

def built(case):
    return case, gen_cases.build(case)


def replay(case):
    """One core-reset segment of a case, with its register writes in place."""
    model = Rxdsp()
    events = sorted(case.events, key=lambda event: event[1])
    position = 0
    for index, word in enumerate(case.words):
        while position < len(events) and events[position][1] == index:
            assert events[position][0] == 1
            model.axi_write(events[position][2], events[position][3])
            position += 1
        model.transfer(word)
    return model


def test_drift_points_recovered():
    case, result = built(gen_cases.case_drift())
    judged = [levels for levels in result.points if levels is not None]
    assert len(judged) >= 0.95 * len(result.soft)
    for output, levels in zip(result.soft, result.points):
        if levels is None:
            continue
        for lane, (_, (y_i, y_q)) in enumerate(unpack_soft(output)):
            assert (slice_level(y_i), slice_level(y_q)) == levels[lane]

    # the phase crosses quarter-turn boundaries both ways and wraps through 0
    phases = [pair[1] for pair in replay(case).segment.result()[1].phases]
    assert {0, 4 * B - 1, B, 2 * B} <= set(phases)
    steps = {(after - before) % (4 * B) for before, after in zip(phases, phases[1:])}
    assert {1, 4 * B - 1} <= steps
    up = {after for before, after in zip(phases, phases[1:])
          if after % B == 0 and (after - before) % (4 * B) == 1}
    down = {before for before, after in zip(phases, phases[1:])
            if before % B == 0 and (before - after) % (4 * B) == 1}
    assert 0 in up and 0 in down
    assert (up & down) - {0}


def test_window_case_holds_middle_phase(monkeypatch):
    case = gen_cases.case_window()
    model = replay(case)
    outputs, trace = model.segment.result()
    starts = [start for start, _ in model.segment.window_schedule]
    assert len(starts) > 8
    assert all(picks[1] == B // 2 for picks in trace.picks if picks)
    assert all(phase[1] == B // 2 for phase in trace.phases[7:])

    # A core that picks from partial windows must fail the case after a clear.
    monkeypatch.setattr(rxdsp_model.Window, "full", property(lambda self: True))
    eager = replay(case).segment.result()[0]
    differ = [k for k, (held, early) in enumerate(zip(outputs, eager)) if held != early]
    assert any(k >= starts[1] for k in differ)


def test_case_sizes():
    total = 0
    for case in gen_cases.all_cases():
        total += len(case.words)
        assert 300 <= len(case.words) <= 2000
    assert total <= 20000


# restarts

def expected_words(case):
    """Expected output words of a case, as soft.hex holds them."""
    model = Rxdsp()
    words = []
    events = sorted(case.events, key=lambda event: event[1])
    position = 0
    for index, word in enumerate(case.words + [None]):
        while position < len(events) and events[position][1] == index:
            kind, _, address, data = events[position]
            if kind == 1:
                model.axi_write(address, data)
            elif kind == 2:
                model.axi_reset()
            else:
                words.extend(model.segment.expected())
                model.core_reset()
            position += 1
        if word is not None:
            model.transfer(word)
    words.extend(model.segment.expected())
    return words if case.expected_outputs else []


def is_restart(event):
    return event[0] == 1 and event[2] & 0xFC == REG_CTRL and event[3] & 2


@pytest.mark.parametrize("make", [gen_cases.case_drift,
                                  lambda: gen_cases.case_stall("stall_w4", 102, 4),
                                  lambda: gen_cases.case_stall("stall_w16", 103, 16)])
def test_every_restart_is_seen(make):
    # A core that drops any one of these restarts gives other output words.
    case = make()
    reference = expected_words(case)
    restarts = [number for number, event in enumerate(case.events) if is_restart(event)]
    assert restarts
    for number in restarts:
        case = make()
        del case.events[number]
        assert expected_words(case) != reference


def test_ignored_restart_changes_cases(monkeypatch):
    cases = {case.name: case for case in gen_cases.all_cases()}
    reference = {name: expected_words(case) for name, case in cases.items()}

    write = Rxdsp.axi_write

    def without_restart(self, address, data):
        if address & 0xFC == REG_CTRL:
            data &= ~2
        write(self, address, data)

    monkeypatch.setattr(Rxdsp, "axi_write", without_restart)
    changed = {name for name, case in cases.items() if expected_words(case) != reference[name]}
    assert {"drift", "stall_w4", "stall_w16"} <= changed


@pytest.mark.parametrize("lag", [rxdsp_model.WINDOW_LAG - 1, rxdsp_model.WINDOW_LAG + 1])
def test_clear_lag_is_seen(monkeypatch, lag):
    # A core that starts the new window one word early or late fails these cases.
    cases = [gen_cases.case_drift(), gen_cases.case_stall("stall_w4", 102, 4)]
    reference = [expected_words(case) for case in cases]
    monkeypatch.setattr(rxdsp_model, "WINDOW_LAG", lag)
    for case, words in zip(cases, reference):
        assert expected_words(case) != words, case.name


def test_held_words_not_judged():
    case, result = built(gen_cases.case_drift())
    model = replay(case)
    starts = model.segment.window_schedule[1:]
    assert len(starts) >= 6
    for first, length in starts:
        assert first + length < len(result.points)
        assert all(levels is None for levels in result.points[first - 1:first + length - 1])
        assert result.points[first + length] is not None


# injected metric faults

PRODUCTS = ("z_i c", "z_q s", "z_q c", "z_i s")


def faulty_metric(symbol, b, product=None, square=None):
    """metric() with one bit of one test rotation product or one square inverted."""
    cos = QUARTER[B - b]
    sin = QUARTER[b]
    z_i, z_q = symbol
    terms = [z_i * cos, z_q * sin, z_q * cos, z_i * sin]
    if product is not None:
        terms[product[0]] ^= 1 << product[1]
    r_i = (terms[0] + terms[1] + 32) >> 6
    r_q = (terms[2] - terms[3] + 32) >> 6
    e_i = r_i - slice_level(r_i)
    e_q = r_q - slice_level(r_q)
    squares = [e_i * e_i, e_q * e_q]
    if square is not None:
        squares[square[0]] ^= 1 << square[1]
    return min((squares[0] + squares[1]) >> 4, 255)


def rail_can_change(b, product):
    """Whether a flipped product bit moves the rounded rail for some symbol.

    Every table value is even at B = 7, so a flipped bit 0 of most products
    never reaches the rail, and no stimulus can show it.
    """
    index, bit = product
    cos = QUARTER[B - b]
    sin = QUARTER[b]
    own = (cos, sin, cos, sin)[index]
    partner = (sin, cos, -sin, cos)[index]
    rests = {(z * partner + 32) % 64 for z in range(-128, 128)}
    for z in range(-128, 128):
        term = z * own
        change = (term ^ (1 << bit)) - term
        if index == 3:
            term = -term
            change = -change
        for rest in rests:
            if not 0 <= (term + rest) % 64 + change < 64:
                return True
    return False


def metric_faults():
    """(family, polarization, phase, lane, faulty metric of (symbol, good metric), product)."""
    faults = []
    for p in range(2):
        for b in range(B):
            variants = []
            for offset in (1, -1, 2, -2, 16, -16):
                variants.append((f"metric {offset:+d}",
                                 lambda symbol, value, offset=offset: (value + offset) & 0xFF, None))
            for level in (0, 1):
                variants.append((f"metric bit 0 stuck at {level}",
                                 lambda symbol, value, level=level: value & ~1 | level, None))
            for index in range(4):
                for bit in (0, 2, 4, 6):
                    variants.append((f"product bit {bit}",
                                     lambda symbol, value, b=b, index=index, bit=bit:
                                     faulty_metric(symbol, b, product=(index, bit)),
                                     (index, bit)))
            for index in range(2):
                for bit in (3, 6):
                    variants.append((f"square bit {bit}",
                                     lambda symbol, value, b=b, index=index, bit=bit:
                                     faulty_metric(symbol, b, square=(index, bit)), None))
            for number, (family, change, product) in enumerate(variants):
                faults.append((family, p, b, (p * B + b + number) % LANES, change, product))
    return faults


def case_segments(case):
    """Fault-free segments of a case, each with its number of expected words."""
    model = Rxdsp()
    segments = []
    events = sorted(case.events, key=lambda event: event[1])
    position = 0
    for index, word in enumerate(case.words + [None]):
        while position < len(events) and events[position][1] == index:
            kind, _, address, data = events[position]
            if kind == 1:
                model.axi_write(address, data)
            elif kind == 2:
                model.axi_reset()
            else:
                segments.append(model.segment)
                model.core_reset()
            position += 1
        if word is not None:
            model.transfer(word)
    segments.append(model.segment)
    if not case.expected_outputs:
        return []
    prepared = []
    for segment in segments:
        count = len(segment.expected())
        if count == 0:
            continue
        trace = segment.result()[1]
        sums = [[lane_sums(row, p) for row in trace.metrics] for p in range(2)]
        prepared.append((segment, trace, sums, count))
    return prepared


def catches(prepared, fault):
    """Whether an expected output word differs with the fault in place."""
    _, p, b, lane, change, _ = fault
    for segment, trace, sums, count in prepared:
        faulty = []
        for k in range(count):
            symbol = trace.symbols[k][lane][p]
            value = trace.metrics[k][lane][p][b]
            row = sums[p][k]
            wrong = change(symbol, value)
            if wrong != value:
                row = list(row)
                row[b] += wrong - value
            faulty.append(row)
        for k, (_, _, phase) in enumerate(decisions(faulty, segment.window_schedule)):
            good = trace.phases[k][p]
            if phase != good and any(rotate(pair[p], phase) != rotate(pair[p], good)
                                     for pair in trace.symbols[k]):
                return True
    return False


def fault_table():
    """Faults caught by each case, counted by family."""
    faults = metric_faults()
    table = {}
    for case in gen_cases.all_cases():
        prepared = case_segments(case)
        table[case.name] = [catches(prepared, fault) for fault in faults]
    return faults, table


@pytest.fixture(scope="module")
def fault_results():
    return fault_table()


def test_fault_free_replay_matches(fault_results):
    # The fault simulation must see exactly the model's phases without a fault.
    case = gen_cases.case_stall("stall_w4", 102, 4)
    for segment, trace, sums, count in case_segments(case):
        for p in range(2):
            phases = [phase for _, _, phase in decisions(sums[p], segment.window_schedule)]
            assert phases == [pair[p] for pair in trace.phases]


def visible(fault):
    return fault[5] is None or rail_can_change(fault[2], fault[5])


def test_rail_change_search():
    # exhaustive over every symbol for a few product faults
    for b, product in ((0, (0, 4)), (0, (3, 6)), (1, (0, 0)), (1, (3, 0)), (3, (0, 2)), (5, (1, 2))):
        changes = any(faulty_metric((z_i, z_q), b, product=product) != metric((z_i, z_q), b)
                      for z_i in range(-128, 128) for z_q in range(-128, 128))
        assert rail_can_change(b, product) == changes, (b, product)


def test_metric_faults_reach_the_ports(fault_results):
    # Every fault that can change a metric at all must move a pick. Each
    # stall case carries the tie stimulus and must show nearly all of them.
    faults, table = fault_results
    shown = [visible(fault) for fault in faults]
    assert sum(shown) > 0.8 * len(faults)
    for number, fault in enumerate(faults):
        assert any(caught[number] for caught in table.values()) == shown[number], fault[:4]
    for name in ("stall_w4", "stall_w16"):
        assert sum(table[name]) >= 0.99 * sum(shown)


# files

def read_hex(path):
    with open(path) as handle:
        lines = handle.read().splitlines()
    assert lines[0].startswith("// Generated by model/gen_cases.py")
    return [int(line, 16) for line in lines if not line.startswith("//")]


@pytest.fixture(scope="module")
def written(tmp_path_factory):
    folders = []
    for _ in range(2):
        folder = tmp_path_factory.mktemp("cases")
        subprocess.run([sys.executable, os.path.join(HERE, "gen_cases.py"), "--out", str(folder)],
                       check=True, capture_output=True)
        folders.append(folder)
    return folders


def test_generator_is_deterministic(written):
    first, second = written
    names = sorted(os.listdir(first))
    assert names == sorted(os.listdir(second))
    assert len(names) == 10
    for name in names:
        files = sorted(os.listdir(first / name))
        assert files == sorted(os.listdir(second / name))
        match, mismatch, errors = filecmp.cmpfiles(first / name, second / name, files, shallow=False)
        assert not mismatch and not errors


@pytest.mark.parametrize("name", ["workload", "stall_w4", "stall_w16", "window", "axi_reset",
                                  "ignore_ready", "drift", "taps", "saturate", "resets"])
def test_files_replay(written, name):
    """Replays each case from its files alone, as the testbench reads them."""
    folder = written[0] / name
    for file in CASE_FILES:
        assert (folder / file).exists()
    words = read_hex(folder / "stokes.hex")
    soft = read_hex(folder / "soft.hex")
    events = read_hex(folder / "events.hex")
    sizes = read_hex(folder / "size.hex")
    assert sizes == [len(words), len(soft), len(events) - 1]
    assert events[-1] == 0

    model = Rxdsp()
    expected = []
    segment_words = 0
    position = 0
    decoded = [(event >> 88, (event >> 64) & 0xFFFFFF, (event >> 32) & 0xFFFFFFFF, event & 0xFFFFFFFF)
               for event in events[:-1]]
    for index in range(len(words) + 1):
        while position < len(decoded) and decoded[position][1] == index:
            kind, _, address, data = decoded[position]
            assert kind in (1, 2, 3)
            if kind == 1:
                model.axi_write(address, data)
            elif kind == 2:
                model.axi_reset()
            else:
                expected.extend(model.segment.expected())
                assert data == len(expected)
                model.core_reset()
                segment_words = 0
            position += 1
        if index < len(words):
            model.transfer(words[index])
            segment_words += 1
    assert position == len(decoded)
    expected.extend(model.segment.expected())

    if name == "ignore_ready":
        assert soft == []
    else:
        assert soft == expected

    if (folder / "points.hex").exists():
        points = read_hex(folder / "points.hex")
        assert len(points) == len(soft)
        for word, value in zip(soft, points):
            for lane, (_, (y_i, y_q)) in enumerate(unpack_soft(word)):
                level_i = (value >> (16 * lane)) & 0xFF
                level_q = (value >> (16 * lane + 8)) & 0xFF
                if level_i == 0:
                    assert level_q == 0
                    continue
                assert slice_level(y_i) & 0xFF == level_i
                assert slice_level(y_q) & 0xFF == level_q


def test_pack_round_trip():
    lanes = [(255, -128, 127, -1), (0, 127, -128, 0)] * 4
    word = pack_stokes(lanes)
    assert word & 0xFFFFFFFF == 0xFF7F80FF

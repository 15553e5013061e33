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
    B, IDENTITY_TAPS, QUARTER, REG_CTRL, REG_TAP, REG_WINDOW, RSQRT, Rxdsp, Window, metric,
    metrics, mimo, pack_stokes, pick, quarter_wave, read_phase_count, rebuild_field, rotate,
    slice_level, tap_value, trig, unpack_soft, unwrap,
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
        sums = [[k + b for b in range(B)], [2 * k + 1] * B]
        history.append(sums)
        window.add(sums)
        assert window.full == (k >= 3)
        for p in range(2):
            for b in range(B):
                assert window.sums[p][b] == sum(row[p][b] for row in history[-4:])
    window.clear(5)
    assert not window.full
    assert window.sums == [[0] * B, [0] * B]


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
    assert first_words_of_windows(model) == [(0, 8), (81, 8)]
    trace = model.segment.result()[1]
    assert trace.full[80]
    assert not any(trace.full[81:88])
    assert trace.full[88]

    # word 80 sits in the accumulators at the clear and is never decided
    assert trace.picks[79] is not None
    assert trace.picks[80] is None
    assert trace.picks[87] is None
    assert trace.picks[88] is not None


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
    assert model.segment.window_schedule[-1] == (31, 8)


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
    assert total <= 15000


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

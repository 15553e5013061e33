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
from rxdsp_model import (  # noqa: E402
    B, IDENTITY_TAPS, QUARTER, REG_CTRL, REG_TAP, REG_WINDOW, RSQRT, Rxdsp, Window, metric,
    metrics, mimo, pack_stokes, pick, rebuild_field, rotate, slice_level, tap_value, trig,
    unpack_soft, unwrap,
)

HERE = os.path.dirname(os.path.abspath(__file__))
CASE_FILES = ("stokes.hex", "soft.hex", "events.hex", "size.hex")


def identity():
    return [tap_value(register) for register in IDENTITY_TAPS]


def random_words(count, seed):
    rng = random.Random(seed)
    return [rng.getrandbits(256) for _ in range(count)]


# tables

def test_tables():
    assert B == 8
    assert len(RSQRT) == 256
    assert (RSQRT[0], RSQRT[1], RSQRT[4], RSQRT[255]) == (0, 512, 256, 32)
    assert max(RSQRT) < 1024
    assert QUARTER == [0, 12, 24, 36, 45, 53, 59, 63, 64]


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
    assert metric((40, -16), 0) == 20
    assert metric((40, -16), 2) == 0
    assert metric((127, 127), 0) == 120
    assert metric((127, 127), 4) == 255
    assert metrics((40, -16))[2] == 0


@pytest.mark.parametrize("point", [(32, 32), (96, -32), (-32, 96), (-96, -96), (32, -96)])
def test_direction(point):
    # A point turned by +22.5 degrees scores best at b = 2, and by -22.5 at b = 6.
    for degrees, best in ((22.5, 2), (-22.5, 6)):
        turned = complex(*point) * complex(math.cos(math.radians(degrees)), math.sin(math.radians(degrees)))
        symbol = (round(turned.real), round(turned.imag))
        scores = metrics(symbol)
        assert pick(scores) == best
        assert scores[best] == 0


# pick, unwrap, trig, rotation

def test_pick_lowest_on_ties():
    assert pick([5, 3, 3, 7, 3, 9, 9, 9]) == 1
    assert pick([0] * B) == 0


@pytest.mark.parametrize("u, b, result", [
    (0, 0, 0), (0, 1, 1), (0, 3, 3),
    (0, 4, 4),      # 2d = B goes forward
    (4, 0, 8),      # 2d = B goes forward from the other side too
    (0, 5, 29), (0, 7, 31),
    (31, 0, 0), (7, 0, 8), (8, 7, 7), (12, 0, 16), (20, 1, 17),
])
def test_unwrap(u, b, result):
    assert unwrap(u, b) == result


def test_trig():
    fixed = {0: (64, 0), 4: (45, 45), 8: (0, 64), 12: (-45, 45), 16: (-64, 0),
             20: (-45, -45), 24: (0, -64), 28: (45, -45), 2: (59, 24), 9: (-12, 63)}
    for u, pair in fixed.items():
        assert trig(u) == pair
    for u in range(4 * B):
        angle = u * math.pi / (2 * B)
        assert trig(u) == (round(64 * math.cos(angle)), round(64 * math.sin(angle)))


def test_rotate():
    assert rotate((17, 42), 2) == (31, 32)
    assert rotate((40, -16), 0) == (40, -16)
    assert rotate((40, -16), 8) == (-16, -40)
    assert rotate((127, 127), 4) == (127, 0)
    assert rotate((-128, 127), 28) == (-128, -1)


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


def test_drift_points_recovered():
    case, result = built(gen_cases.case_drift())
    judged = [levels for levels in result.points if levels is not None]
    assert len(judged) >= 0.95 * len(result.soft)
    for output, levels in zip(result.soft, result.points):
        if levels is None:
            continue
        for lane, (_, (y_i, y_q)) in enumerate(unpack_soft(output)):
            assert (slice_level(y_i), slice_level(y_q)) == levels[lane]

    # the phase crosses quarter-turn boundaries in both directions and wraps at 0
    model = Rxdsp()
    for event in case.events:
        model.axi_write(event[2], event[3])
    for word in case.words:
        model.transfer(word)
    phases = [pair[1] for pair in model.segment.result()[1].phases]
    assert {0, 31, 8, 16} <= set(phases)
    steps = {(after - before) % (4 * B) for before, after in zip(phases, phases[1:])}
    assert {1, 4 * B - 1} <= steps


def test_window_case_holds_half_quarter():
    case = gen_cases.case_window()
    model = Rxdsp()
    events = sorted(case.events, key=lambda event: event[1])
    position = 0
    for index, word in enumerate(case.words):
        while position < len(events) and events[position][1] == index:
            model.axi_write(events[position][2], events[position][3])
            position += 1
        model.transfer(word)
    trace = model.segment.result()[1]
    assert len(model.segment.window_schedule) > 8
    assert all(picks[1] == B // 2 for picks in trace.picks if picks)
    assert all(phase[1] == B // 2 for phase in trace.phases[7:])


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

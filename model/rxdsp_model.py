"""Bit-exact reference model of Prasiolite-RXDSP (doc/plan.rst)."""

import math

B = 8


def rsqrt_table():
    return [0] + [math.floor(512 / math.sqrt(p) + 0.5) for p in range(1, 256)]


def quarter_wave(phases):
    return [math.floor(64 * math.sin(m * math.pi / (2 * phases)) + 0.5) for m in range(phases + 1)]

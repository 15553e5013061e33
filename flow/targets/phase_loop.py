#!/usr/bin/env python3
# Phase loop: register steps from each tile's metric register back to its broadcast input register
import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from netlist import Unmeasured, load, run, tiles_by_lane, verdict

LOOP_STEPS = 11
# cos and sin of both polarizations in the broadcast word
PHASE_BITS = range(144, 176)


def main():
    tile, top = load()

    # Tile side: a register drives each metric bit, and each phase bit of the
    # broadcast goes straight into registers
    problems = []
    metric_registers = set()
    for index, bit in enumerate(tile.port_bits("metric")):
        sources = tile.fanin(bit)
        if not sources or any(kind != "flop" for kind, _ in sources):
            problems.append(f"metric[{index}] is driven by {sorted(sources)}")
        metric_registers |= {cell for _, cell in sources}
    bcast = tile.port_bits("bcast")
    first_registers = set()
    for index in PHASE_BITS:
        distance = tile.stages([bcast[index]])
        registers = [cell for cell, steps in tile.register_inputs(distance).items() if steps == 0]
        leaks = [port for port, info in tile.ports.items() if info["direction"] == "output"
                 and any(distance.get(bit) == 0 for bit in info["bits"])]
        if not registers or leaks:
            problems.append(f"bcast[{index}] reaches registers {len(registers)}, output ports {leaks}")
        first_registers |= set(registers)
    print(f"lane_tile: {len(metric_registers)} metric registers, {len(first_registers)} registers take the phase")

    # Top side: registers from each tile's metric pins to its own phase pins,
    # plus the tile's broadcast input register. Every metric bit and every
    # phase bit is counted on its own shortest path. Bit 0 of each cosine and
    # sine is tied low at B = 7, where every table value is even, so tied
    # bits are left out and listed.
    figures = []
    for lane, cell in enumerate(tiles_by_lane(top)):
        pins = top.pins[cell]["bcast"]
        tied = [index for index in PHASE_BITS if top.constant(pins[index])]
        if lane == 0:
            print(f"rxdsp: phase bits tied off {tied}")
        counts = top.path_counts(top.pins[cell]["metric"], [pins[index] for index in PHASE_BITS])
        steps = [count + 1 for count in counts if count is not None]
        if None in counts or not steps:
            problems.append(f"tile {lane}: {counts.count(None)} metric or phase bits not on the loop")
        low, high = (min(steps), max(steps)) if steps else ("none", "none")
        figures.append(f"tile {lane}: {low}" if low == high else f"tile {lane}: {low} to {high}")
        if low != LOOP_STEPS or high != LOOP_STEPS:
            problems.append(f"tile {lane}: {low} to {high} steps")
    for line in figures:
        print(f"  {line}")
    return verdict(not problems, "phase_loop", "; ".join(figures), f"{LOOP_STEPS} steps for every tile", problems)


if __name__ == "__main__":
    run(main)

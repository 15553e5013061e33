#!/usr/bin/env python3
# Relay, pair-sum and half-sum registers of the top on clock gates enabled by stall replicas
import os
import re
import sys
from collections import defaultdict

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from netlist import Unmeasured, load, run, tiles_by_lane, verdict

GROUPS = {
    "lane_relay": r"u_lane_relay_\w+\.",
    "soft_relay": r"u_soft_relay_\w+\.",
    "field_wrap": r"u_field_wrap\.",
    "pair_sum": r"g_pair\[\d+\]\.u_pair_sum\.",
    "half_sum": r"u_half_sum_\w+\.",
}


def output_inversion(pin):
    return 1 if pin.startswith("QN") else 0


def main():
    _, top = load()

    # The flow controller's run_next, as the tiles' run_next pins see it
    traced = [top.trace_back(top.pins[cell]["run_next"][0]) for cell in tiles_by_lane(top)]
    drivers = {driver for driver, _ in traced}
    if len(drivers) != 1 or None in drivers:
        raise Unmeasured(f"the tiles' run_next pins trace back to {sorted(map(str, drivers))}")
    if len({inversions % 2 for _, inversions in traced}) != 1:
        raise Unmeasured("the tiles' run_next pins see both polarities of one driver")
    run_next, run_next_inversions = traced[0]

    # Stall replicas: registers that capture run_next, with the polarity of
    # their output relative to it
    replicas = {}
    for cell, kind in top.kinds.items():
        if kind != "flop" or "D" not in top.pins[cell]:
            continue
        source, inversions = top.trace_back(top.pins[cell]["D"][0])
        if source == run_next:
            (output,) = [pin for pin, direction in top.directions[cell].items() if direction == "output"]
            replicas[cell] = (inversions - run_next_inversions + output_inversion(output)) % 2
    print(f"rxdsp: run_next from {run_next[0]}/{run_next[1]}, {len(replicas)} stall replicas")

    # Each group register's clock, through the clock tree to a gate or a port
    per_gate = defaultdict(lambda: defaultdict(int))
    problems = []
    totals = {}
    for group, pattern in GROUPS.items():
        registers = [cell for cell, kind in top.kinds.items()
                     if kind == "flop" and re.match(pattern, cell) and cell not in replicas]
        totals[group] = len(registers)
        if not registers:
            problems.append(f"{group}: no register matches {pattern}")
        for cell in registers:
            clock_pins = [pin for pin in top.pins[cell] if pin.startswith("CLK")]
            driver, _ = top.trace_back(top.pins[cell][clock_pins[0]][0]) if clock_pins else (None, 0)
            if driver is None or driver[0] is None:
                problems.append(f"{group}: {cell} is on the free-running clock {driver[1] if driver else 'none'}")
            elif top.kinds[driver[0]] != "gate":
                problems.append(f"{group}: {cell} is clocked from {top.types[driver[0]]} {driver[0]}")
            else:
                per_gate[driver[0]][group] += 1

    # Each gate's enable straight from a replica, in the run polarity
    for gate in sorted(per_gate):
        enable, inversions = top.trace_back(top.pins[gate]["ENA"][0])
        if enable is None or enable[0] not in replicas:
            where = "nothing" if enable is None else f"{enable[0] or 'port'}/{enable[1]}"
            problems.append(f"{gate}: enable comes from {where}, not a stall replica")
            continue
        if (replicas[enable[0]] + inversions) % 2:
            problems.append(f"{gate}: enable is the inverse of {enable[0]}")
        counts = ", ".join(f"{group} {count}" for group, count in per_gate[gate].items())
        print(f"  {gate} ({top.types[gate]}) enabled by {enable[0]}: {counts}")

    gated = sum(sum(groups.values()) for groups in per_gate.values())
    figure = f"{gated}/{sum(totals.values())} gated by {len(per_gate)} gates"
    return verdict(not problems and gated == sum(totals.values()), "clock_gates", figure,
                   "every relay, pair-sum and half-sum register gated by a stall replica", problems)


if __name__ == "__main__":
    run(main)

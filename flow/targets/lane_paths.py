#!/usr/bin/env python3
# Top-level register counts on every lane's input, soft output and metric paths
import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from netlist import load, run, tiles_by_lane, verdict

LANE_BITS = 32


def span(counts):
    if not counts or None in counts:
        return "unreached"
    return str(min(counts)) if min(counts) == max(counts) else f"{min(counts)}-{max(counts)}"


def main():
    _, top = load()
    tiles = tiles_by_lane(top)
    stokes = top.port_bits("stokes_data")
    soft = top.port_bits("soft_data")

    # Registers crossed between the pins, each bit on its own shortest path
    paths = {"input": [], "soft": [], "metric": []}
    for lane, cell in enumerate(tiles):
        bits = slice(LANE_BITS * lane, LANE_BITS * (lane + 1))
        paths["input"].append(span(top.path_counts(stokes[bits], top.pins[cell]["lane_in"])))
        paths["soft"].append(span(top.path_counts(top.pins[cell]["soft_out"], soft[bits])))

    # Metric path: up to and including the lane-sum registers, the first that
    # every tile's metrics reach
    arrivals = [top.register_inputs(top.stages(top.pins[cell]["metric"])) for cell in tiles]
    merged = set.intersection(*(set(arrival) for arrival in arrivals))
    backward = top.stages_back([bit for cell in merged for bit in top.inputs[cell]])
    for cell in tiles:
        counts = [backward.get(bit) for bit in top.pins[cell]["metric"]]
        paths["metric"].append(span([None if count is None else count + 1 for count in counts]))

    ok = True
    for path, counts in paths.items():
        ok &= verdict(len(set(counts)) == 1 and "-" not in counts[0] and "unreached" not in counts, f"lane_{path}",
                      " ".join(f"{lane}:{count}" for lane, count in enumerate(counts)), "one count on every bit of lanes 0 to 7")
    return ok


if __name__ == "__main__":
    run(main)

#!/usr/bin/env python3
# Static IR drop of the tile and the top added per rail
import json
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from netlist import Unmeasured, run, verdict

LIMIT_PCT = 2.0


def drops(path):
    """Drop of each supply net in percent, from the items drop/NET of the ir check"""
    if not os.path.isfile(path):
        raise Unmeasured(f"missing signoff report {path}")
    with open(path) as stream:
        report = json.load(stream)
    check = report.get("checks", {}).get("ir")
    if not check:
        raise Unmeasured(f"{path} has no ir check (not run: {'ir' in report.get('not_run', [])})")
    found = {}
    for item in check.get("items", []):
        if not item["name"].startswith("drop/"):
            continue
        net = item["name"][len("drop/"):]
        match = re.match(r"([-+0-9.eE]+) %", item.get("text", ""))
        if not match:
            raise Unmeasured(f"{path}: {item['name']} has no figure ({item.get('status')}: {item.get('text')})")
        found[net] = float(match.group(1))
    if not found:
        raise Unmeasured(f"{path}: the ir check has no drop figure ({check.get('status')})")
    return found


def main():
    tile = drops(os.environ["TILE_REPORT"])
    top = drops(os.environ["TOP_REPORT"])
    problems = []
    figures = []
    for rail in ("VDD", "VSS"):
        if rail not in tile or rail not in top:
            problems.append(f"{rail}: no figure (tile {sorted(tile)}, top {sorted(top)})")
            continue
        total = tile[rail] + top[rail]
        figures.append(f"{rail} {tile[rail]:.3f}+{top[rail]:.3f}={total:.3f}%")
        if total >= LIMIT_PCT:
            problems.append(f"{rail}: {total:.3f}% from the tile's {tile[rail]:.3f}% and the top's {top[rail]:.3f}%")
    return verdict(not problems, "ir_drop", ", ".join(figures) or "none", f"<{LIMIT_PCT}% per rail", problems)


if __name__ == "__main__":
    run(main)

#!/usr/bin/env python3
"""Print the [power] feed points of the top's bump array for signoff/rxdsp.toml."""

import re
import sys

# Bump array assumed for the chip: 43.2 um columns, three rows 38.16 um
# apart, supplies alternating in a checkerboard. The first VDD bump column
# is 10.76 um from the die's west edge and the first VSS column 7.56 um.
COLUMN_PITCH = 43.2
ROW_PITCH = 38.16
FIRST_COLUMN = {"VDD": 10.76, "VSS": 7.56}

# A bump pad is 16 um across. Its V9 cuts land on every M9 strap of its own
# supply that it covers, and each covered strap is fed at three points.
PAD = 16.0
PAD_POINTS = (-6.0, 0.0, 6.0)


def read_def(path):
    """Die width and height, and the M9 straps of each supply as (x, half width, y0, y1) in um"""
    die = None
    straps = {"VDD": [], "VSS": []}
    net = None
    in_special = False
    stripe = re.compile(r"(?:ROUTED|NEW) M9 (\d+) \+ SHAPE STRIPE \( (-?\d+) (-?\d+) \) \( (\*|-?\d+) (\*|-?\d+) \)")
    with open(path) as stream:
        for line in stream:
            if die is None:
                match = re.match(r"\s*DIEAREA\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", line)
                if match:
                    x0, y0, x1, y1 = (int(value) for value in match.groups())
                    die = ((x1 - x0) / 1000.0, (y1 - y0) / 1000.0)
            if line.startswith("SPECIALNETS"):
                in_special = True
                continue
            if line.startswith("END SPECIALNETS"):
                break
            if not in_special:
                continue
            match = re.match(r"\s*- (\S+)", line)
            if match:
                net = match.group(1)
            match = stripe.search(line)
            if match and net in straps:
                width, x0, y0, x1, y1 = match.groups()
                x1 = x0 if x1 == "*" else x1
                y1 = y0 if y1 == "*" else y1
                if x0 != x1:
                    continue
                low, high = sorted((int(y0), int(y1)))
                straps[net].append((int(x0) / 1000.0, int(width) / 2000.0, low / 1000.0, high / 1000.0))
    if die is None:
        raise SystemExit(f"bumps.py: no DIEAREA in {path}")
    for net, found in straps.items():
        if not found:
            raise SystemExit(f"bumps.py: no M9 strap of {net} in {path}")
    return die, straps


def points(supply, die, straps):
    width, height = die
    centre_row = height / 2
    rows = [centre_row - ROW_PITCH, centre_row, centre_row + ROW_PITCH]
    found = []
    for row, y in enumerate(rows):
        column = 0
        while FIRST_COLUMN[supply] + column * COLUMN_PITCH < width:
            bump_x = FIRST_COLUMN[supply] + column * COLUMN_PITCH
            bump_supply = "VDD" if (row + column) % 2 == 0 else "VSS"
            column += 1
            if bump_supply != supply:
                continue
            covered = [strap for strap in straps[supply]
                       if abs(strap[0] - bump_x) < PAD / 2 + strap[1]
                       and strap[2] <= y + PAD_POINTS[0] and y + PAD_POINTS[-1] <= strap[3]]
            if not covered:
                raise SystemExit(f"bumps.py: the {supply} bump at ({bump_x:g}, {y:g}) covers no {supply} strap on M9")
            for x, _, _, _ in sorted(covered):
                for offset in PAD_POINTS:
                    found.append((round(x, 3), round(y + offset, 3)))
    return found


def main():
    path = sys.argv[1] if len(sys.argv) > 1 else "build/rxdsp/final.def"
    die, straps = read_def(path)
    print("# feed points written by signoff/bumps.py")
    for supply in ("VDD", "VSS"):
        items = ", ".join(f'["M9", {x}, {y}]' for x, y in points(supply, die, straps))
        print(f"sources.{supply} = [{items}]")


if __name__ == "__main__":
    main()

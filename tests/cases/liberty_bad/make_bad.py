#!/usr/bin/env python3
"""Bad copy of the rxdsp Liberty view: one setup constraint moved, one hold arc removed."""
import re
import sys

SHIFT_PS = 30.0


def pin_block(text, pin):
    start = text.find(f'pin("{pin}") {{')
    if start < 0:
        sys.exit(f"make_bad: pin {pin} not found")
    depth = 0
    for position in range(text.index("{", start), len(text)):
        if text[position] == "{":
            depth += 1
        elif text[position] == "}":
            depth -= 1
            if depth == 0:
                return start, position + 1
    sys.exit(f"make_bad: pin {pin} not closed")


def timing_groups(block):
    for match in re.finditer(r"^(\s*)timing\(\) \{\n.*?^\1\}\n", block, re.M | re.S):
        yield match


def main():
    if len(sys.argv) != 3:
        sys.exit("usage: make_bad.py LIBERTY OUT")
    text = open(sys.argv[1]).read()

    # stokes_valid needs 30 ps more setup than the layout
    start, end = pin_block(text, "stokes_valid")
    block = text[start:end]
    for match in timing_groups(block):
        if "timing_type : setup_rising;" in match.group(0):
            moved = re.sub(r'values\("(-?[0-9.]+)"\)',
                           lambda value: f'values("{float(value.group(1)) + SHIFT_PS:.5f}")', match.group(0))
            block = block[:match.start()] + moved + block[match.end():]
            break
    else:
        sys.exit("make_bad: no setup arc on stokes_valid")
    text = text[:start] + block + text[end:]

    # rst_n loses its hold arc
    start, end = pin_block(text, "rst_n")
    block = text[start:end]
    for match in timing_groups(block):
        if "timing_type : hold_rising;" in match.group(0):
            block = block[:match.start()] + block[match.end():]
            break
    else:
        sys.exit("make_bad: no hold arc on rst_n")
    text = text[:start] + block + text[end:]

    open(sys.argv[2], "w").write(text)


if __name__ == "__main__":
    main()

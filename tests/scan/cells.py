#!/usr/bin/env python3
"""Zero-delay models of the standard cells that a set of netlists uses."""
import re
import sys
from pathlib import Path

PLATFORM_FILES = [
    "asap7sc7p5t_AO_RVT_TT_201020.v",
    "asap7sc7p5t_OA_RVT_TT_201020.v",
    "asap7sc7p5t_INVBUF_RVT_TT_201020.v",
    "asap7sc7p5t_SIMPLE_RVT_TT_201020.v",
]
CELL = re.compile(r"^\s*(\w+_ASAP7_75t_(?:R|L|SL))\s", re.M)
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)\w*$")


def platform_modules(directory):
    modules = {}
    for name in PLATFORM_FILES:
        text = (directory / name).read_text()
        for match in re.finditer(r"^module (\w+) .*?^endmodule", text, re.M | re.S):
            body = re.sub(r"^\s*specify\b.*?^\s*endspecify\s*$", "", match.group(0), flags=re.M | re.S)
            modules[match.group(1)] = body
    return modules


def main():
    if len(sys.argv) < 5:
        sys.exit("usage: cells.py PLATFORM_VERILOG_DIR OWN_MODELS OUT NETLIST...")
    directory, own_models, out = Path(sys.argv[1]), Path(sys.argv[2]), Path(sys.argv[3])
    used = set()
    for netlist in sys.argv[4:]:
        used.update(CELL.findall(Path(netlist).read_text()))

    own = set(re.findall(r"^`(?:SCAN_FLOP|CLOCK_GATE)\((\w+)\)", own_models.read_text(), re.M))
    modules = platform_modules(directory)
    lines = []
    missing = []
    for name in sorted(used):
        if name in own:
            continue
        base, flavour = re.match(r"(\w+_ASAP7_75t_)(R|L|SL)$", name).groups()
        if PHYSICAL.match(base[:-len("_ASAP7_75t_")]):
            lines.append(f"module {name};\nendmodule\n")
        elif base + "R" in modules:
            lines.append(modules[base + "R"].replace(base + "R", name, 1) + "\n")
        else:
            missing.append(name)

    if missing:
        sys.exit("cells: no simulation model for " + " ".join(missing))
    out.write_text("\n".join(lines))
    print(f"cells: {len(used)} cell types, {len(used & own)} from {own_models.name}")


if __name__ == "__main__":
    main()

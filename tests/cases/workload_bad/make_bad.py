#!/usr/bin/env python3
"""Bad copy of a lane_tile netlist: the inverter that drives soft_out[0] becomes a buffer."""
import re
import sys

if len(sys.argv) != 3:
    sys.exit("usage: make_bad.py NETLIST OUT")
text = open(sys.argv[1]).read()
statement = re.compile(r"^ INVx\w+?_(ASAP7_75t_[A-Z]+) ([^;]*?\.Y\(soft_out\[0\]\)\);)$", re.M)
found = statement.findall(text)
if len(found) != 1:
    sys.exit(f"make_bad: {len(found)} inverters drive soft_out[0], expected one")
open(sys.argv[2], "w").write(statement.sub(r" BUFx2_\1 \2", text))

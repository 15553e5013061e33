#!/usr/bin/env python3
"""Bad copy of a lane_tile netlist for the scan shift simulation, one fault per case."""
import re
import sys

INSTANCE = re.compile(r"^ (\w+) +(\\\S+ |\S+) *\((.*?)\);$", re.M | re.S)
PIN = re.compile(r"\.(\w+)\(([^()]*)\)")


# Pins map to their nets as written, so an escaped name keeps its closing space
def instances(text):
    for match in INSTANCE.finditer(text):
        yield match, dict(PIN.findall(match.group(3)))


# The instance match of the flop at a position on a chain, counted from 1,
# looking through the hold and repair buffers behind each scan output
def chain_flop(text, chain, position):
    loads = {}
    for match, pins in instances(text):
        for name, net in pins.items():
            loads.setdefault(net.strip(), []).append((match, pins, name))
    net = f"scan_in[{chain}]"
    for _ in range(position):
        nets = [net]
        flops = []
        for reached in nets:
            for match, pins, name in loads.get(reached, []):
                if name == "SI":
                    flops.append((match, pins))
                elif name == "A" and re.match(r"(BUF|HB)", match.group(1)):
                    nets.append(pins["Y"].strip())
        if len(flops) != 1:
            sys.exit(f"make_bad: {len(flops)} scan inputs behind net {net} of chain {chain}")
        match, pins = flops[0]
        net = pins["QN"].strip()
    return match, pins


def reconnect_scan_input(text, match, net):
    block = re.sub(r"\.SI\([^()]*\)", f".SI({net})", match.group(0), count=1)
    return text[: match.start()] + block + text[match.end():]


def main():
    source, target, case = sys.argv[1:4]
    text = open(source).read()

    if case == "cut":
        # The 100th flop of chain 0 loses its scan input
        match, pins = chain_flop(text, 0, 100)
        text = reconnect_scan_input(text, match, "")
    elif case == "crossed":
        # scan_out[0] and scan_out[2] trade drivers, which leaves both chains
        # at their own length
        body = text.index(";\n", text.index("output [3:0] scan_out"))
        swapped = text[body:].replace("scan_out[0]", "\0").replace("scan_out[2]", "scan_out[0]").replace("\0", "scan_out[2]")
        text = text[:body] + swapped
    elif case == "inverted":
        # An inverter in front of the 100th flop of chain 1
        match, pins = chain_flop(text, 1, 100)
        text = reconnect_scan_input(text, match, "scan_bad_inverted")
        first_wire = text.index("\n wire ")
        text = text[:first_wire] + "\n wire scan_bad_inverted;" + text[first_wire:]
        end = text.rindex("endmodule")
        text = text[:end] + f" INVx1_ASAP7_75t_SL scan_bad_inverter (.A({pins['SI']}), .Y(scan_bad_inverted));\n" + text[end:]
    else:
        sys.exit(f"make_bad: unknown case {case}")

    open(target, "w").write(text)
    print(f"make_bad: {case} written to {target}")


if __name__ == "__main__":
    main()

#!/usr/bin/env python3
"""Latency and polarity of every scan chain in a shift trace."""
import sys

# Shortest stretch of pattern that a delay is matched on
MIN_MATCH = 64


def read_chains(path):
    chains = []
    with open(path) as handle:
        header = handle.readline().split()
        if header[:3] != ["chain", "clock", "flops"]:
            sys.exit(f"check: {path} has no chain table header")
        for line in handle:
            if not line.strip():
                continue
            chain, clock, flops = line.split()[:3]
            chains.append((int(chain), clock, int(flops)))
    return chains


def read_trace(path, width):
    driven, observed = [], []
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            fields = line.split()
            if len(fields) != 2 or len(fields[0]) != width or len(fields[1]) != width:
                sys.exit(f"check: {path} line {number} does not hold {width} chains")
            driven.append(fields[0])
            observed.append(fields[1])
    return driven, observed


# The first delay, and its polarity, at which the output repeats the input
# to the end of the trace
def find_delay(pattern, output):
    inverse = pattern.translate(str.maketrans("01", "10"))
    for delay in range(len(output) - MIN_MATCH + 1):
        tail = output[delay:]
        if tail == pattern[: len(tail)]:
            return delay, "true"
        if tail == inverse[: len(tail)]:
            return delay, "inverted"
    return None, None


def main():
    if len(sys.argv) != 5:
        sys.exit("usage: check.py LEVEL CHAIN_TABLE TRACE CYCLES")
    level, table, trace, cycles = sys.argv[1], sys.argv[2], sys.argv[3], int(sys.argv[4])
    chains = read_chains(table)
    width = len(chains)
    driven, observed = read_trace(trace, width)
    failed = False
    if len(driven) != cycles:
        print(f"trace has {len(driven)} of {cycles} cycles")
        failed = True
    if sorted(chain for chain, _, _ in chains) != list(range(width)):
        print(f"chain table does not number chains 0 to {width - 1}")
        failed = True

    for chain, clock, flops in chains:
        column = width - 1 - chain
        pattern = "".join(line[column] for line in driven)
        output = "".join(line[column] for line in observed)

        # Every SDFH drives its successor from QN, so a chain inverts when its
        # flop count is odd
        expected = "inverted" if flops % 2 else "true"
        delay, polarity = find_delay(pattern, output)
        unknown = next((cycle for cycle in range(flops, len(output)) if output[cycle] not in "01"), None)
        problems = []
        if len(pattern) < 2 * flops:
            problems.append("pattern shorter than twice the chain")
        if delay is None:
            problems.append("pattern not found")
        elif delay != flops:
            problems.append(f"length {delay}")
        elif polarity != expected:
            problems.append(f"{polarity} output")
        if unknown is not None:
            problems.append(f"{output[unknown]} at cycle {unknown}")
        found = "none" if delay is None else f"{delay} {polarity}"
        verdict = "FAIL (" + ", ".join(problems) + ")" if problems else "PASS"
        print(f"chain {chain:2d} {clock:5s} expected {flops:5d} {expected:8s}  found {found:14s} {verdict}")
        failed = failed or bool(problems)

    print(f"scan_flush {level}: {'FAIL' if failed else 'PASS'}")
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()

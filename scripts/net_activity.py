#!/usr/bin/env python3
"""Toggle density and duty of each net, from the simulator's activity file."""

import argparse
import re
import sys

ENTRY = re.compile(r"\((\S+) \(T0 (\d+)\) \(T1 (\d+)\) \(TX (\d+)\) \(TC (\d+)\)\)")
HEADER = re.compile(r"\((TIMESCALE|DURATION) ([^)]*)\)")
UNITS = {"s": 1e9, "ms": 1e6, "us": 1e3, "ns": 1.0, "ps": 1e-3, "fs": 1e-6}


def unescape(name):
    return re.sub(r"\\(.)", r"\1", name)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("activity", help="SAIF file as the simulator writes it, with nets only")
    parser.add_argument("output")
    parser.add_argument("--scope", default="occ_tb/dut", help="instance path of the netlist's top")
    args = parser.parse_args()

    scope = args.scope.split("/")
    header = {}
    nets = {}
    stack = []
    with open(args.activity) as handle:
        for line in handle:
            line = line.strip()
            if line.startswith("(INSTANCE"):
                stack.append(unescape(line.split(None, 1)[1]))
            elif line == "(NET":
                stack.append(None)
            elif line == ")":
                if stack:
                    stack.pop()
            elif HEADER.match(line):
                key, value = HEADER.match(line).groups()
                header[key] = value.split()
            elif stack and stack[-1] is None and stack[:-1] == scope:
                match = ENTRY.match(line)
                if match:
                    name, *counts = match.groups()
                    nets[unescape(name)] = [int(count) for count in counts]

    if not nets or "DURATION" not in header:
        print(f"net_activity: no nets under {args.scope} in {args.activity}")
        return 1

    # Duration in ns
    scale, unit = header.get("TIMESCALE", ["1", "ns"])
    tick_ns = float(scale) * UNITS[unit]
    duration = float(header["DURATION"][0])
    unknown = 0
    with open(args.output, "w") as out:
        out.write(f"{duration * tick_ns:.3f}\n")
        for name, (zero, one, x_time, toggles) in sorted(nets.items()):
            known = zero + one
            if x_time > duration / 2:
                unknown += 1
            duty = one / known if known else 0.0
            out.write(f"{name} {toggles / (duration * tick_ns):.6e} {duty:.6f}\n")
    print(f"net_activity: {len(nets)} nets over {duration * tick_ns:.1f} ns, "
          f"{unknown} unknown for more than half of it")
    return 0


if __name__ == "__main__":
    sys.exit(main())

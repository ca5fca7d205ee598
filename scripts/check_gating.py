#!/usr/bin/env python3
"""Share of flip-flops behind clock gates in a gate-level netlist."""

import argparse
import collections
import sys

from netlist import Netlist


def clock_path(netlist, net):
    """Gates met from a clock net up to where buffers and inverters end,
    nearest first, and the net or instance where the trace stopped."""
    gates = []
    seen = set()
    while net not in seen:
        seen.add(net)
        if net not in netlist.driver:
            return gates, net
        instance, pin = netlist.driver[net]
        kind = netlist.kind(instance)
        if kind in ("buffer", "inverter"):
            net = netlist.pins[instance].get("A", "")
        elif kind == "clock_gate" and pin == "GCLK":
            gates.append(instance)
            net = netlist.pins[instance].get("CLK", "")
        else:
            return gates, instance
    return gates, net


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("--limit", type=float, default=90.0, help="smallest share in percent")
    args = parser.parse_args()

    netlist = Netlist(args.netlist)
    flops = netlist.flops()
    if not flops:
        print(f"FAIL clock_gating no flip-flops found in {args.netlist}")
        return 1

    behind_any = 0
    behind_leaf = 0
    ungated = collections.Counter()
    gate_depth = collections.Counter()
    for flop in flops:
        pins = netlist.pins[flop]
        clock = pins.get("CLK", pins.get("CLK_N", ""))
        gates, source = clock_path(netlist, clock)
        gate_depth[len(gates)] += 1
        if gates:
            behind_any += 1
        else:
            ungated[source] += 1
        # A root gate takes its clock from a port through buffers alone
        root_on_top = bool(gates) and source not in netlist.cells
        if len(gates) > (1 if root_on_top else 0):
            behind_leaf += 1

    total = len(flops)
    share = 100.0 * behind_any / total
    share_below_root = 100.0 * behind_leaf / total
    gates = sum(1 for name in netlist.cells if netlist.kind(name) == "clock_gate")
    print(f"clock_gating: {total} flip-flops, {gates} clock gates, gates on the clock path: "
          + ", ".join(f"{depth}: {count}" for depth, count in sorted(gate_depth.items())))
    for source, count in ungated.most_common(5):
        print(f"clock_gating: {count} flip-flops clocked without a gate from {source}")
    print(f"clock_gating: {share_below_root:.2f}% behind a gate below the root gate")
    verdict = "PASS" if share >= args.limit else "FAIL"
    print(f"{verdict} clock_gating {share:.2f}% of flip-flops behind a clock gate "
          f"({behind_any} of {total}, limit {args.limit:g}%)")
    return 0 if verdict == "PASS" else 1


if __name__ == "__main__":
    sys.exit(main())

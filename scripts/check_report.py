#!/usr/bin/env python3
"""Verdicts of the own checks on the final layout, from their openroad logs."""

import argparse
import os
import re
import sys

# Share of leaf pins whose activity must come from the simulation
ANNOTATED_SHARE = 0.95

# Drivers without parasitics that are still accepted
UNANNOTATED_LIMIT = 1000
PARTIAL_LIMIT = 100


def read(path):
    if not os.path.exists(path):
        return []
    with open(path, errors="replace") as handle:
        return handle.read().splitlines()


def tool_errors(lines):
    return [line for line in lines if line.startswith(("Error", "[ERROR")) or "Segmentation fault" in line]


def parasitics_problems(path, lines):
    """The parasitics must come from the layout of the netlist. A few hundred
    drivers without wires are usual, because the SPEF's antenna diodes are not
    in the netlist, and a bad case adds a few nets of its own. Thousands of
    partly annotated nets mean another layout."""
    problems = []
    for line in lines:
        match = re.match(r"Found (\d+) (partially )?unannotated drivers", line)
        if not match:
            continue
        count = int(match.group(1))
        if count > (PARTIAL_LIMIT if match.group(2) else UNANNOTATED_LIMIT):
            problems.append(f"{path}: {line.strip()} (the parasitics are not of this netlist's layout)")
    return problems


def power_figures(path):
    lines = read(path)
    figures = {}
    for line in lines:
        match = re.match(r"power: (\w+) ([-\d.e+]+)$", line)
        if match:
            figures[match.group(1)] = float(match.group(2))
        match = re.match(r"power: pins (\d+) annotated (\d+) over ([\d.]+) ns", line)
        if match:
            figures["pins"], figures["annotated"], figures["duration_ns"] = map(float, match.groups())
    problems = [f"{path}: {line}" for line in tool_errors(lines)] + parasitics_problems(path, lines)
    if "cells_mw" not in figures or "pins" not in figures:
        problems.append(f"{path}: no power figures")
    elif figures["annotated"] < ANNOTATED_SHARE * figures["pins"]:
        problems.append(f"{path}: activity on {figures['annotated']:.0f} of {figures['pins']:.0f} pins")
    return figures, problems


def idle_power(args):
    workload, problems = power_figures(args.logs[0])
    idle, more = power_figures(args.logs[1])
    problems += more
    for name, figures in (("workload", workload), ("idle", idle)):
        if "cells_mw" in figures:
            print(f"idle_power: {name} total {figures['total_mw']:.3f} mW, standard cells {figures['cells_mw']:.3f} mW, "
                  f"macros {figures['macro_mw']:.3f} mW, clock network {figures['clock_mw']:.3f} mW, "
                  f"over {figures.get('duration_ns', 0) / 1000:.1f} us")
    if problems or workload.get("cells_mw", 0) <= 0:
        for problem in problems:
            print(f"idle_power: {problem}")
        print("FAIL idle_power could not be measured")
        return 1
    share = 100.0 * idle["cells_mw"] / workload["cells_mw"]
    verdict = "PASS" if share <= args.limit else "FAIL"
    print(f"{verdict} idle_power {share:.2f}% of the workload's standard-cell power "
          f"({idle['cells_mw']:.3f} of {workload['cells_mw']:.3f} mW, limit {args.limit:g}%)")
    return 0 if verdict == "PASS" else 1


def loop_slack(args):
    lines = read(args.logs[0])
    worst = None
    for line in lines:
        if line.startswith("loop: ") and not line.startswith(("loop: start ", "loop: end ")):
            print(line)
        match = re.match(r"loop: worst slack ([-\d.]+) ns", line)
        if match:
            worst = float(match.group(1))
    errors = tool_errors(lines) + parasitics_problems(args.logs[0], lines)
    for line in errors:
        print(f"loop_slack: {line}")
    if worst is None or errors:
        print(f"FAIL loop_slack no loop path was timed ({args.logs[0]})")
        return 1
    verdict = "PASS" if worst >= args.limit else "FAIL"
    print(f"{verdict} loop_slack {worst:.3f} ns worst setup slack of the hold-or-advance loop "
          f"at the slow corner (limit {args.limit:g} ns)")
    return 0 if verdict == "PASS" else 1


def clock_report(args):
    failed = []
    summary = []
    holds = []
    for path in args.logs:
        corner = re.sub(r"^clock_|\.log$", "", os.path.basename(path))
        lines = read(path)
        faults = None
        for line in lines:
            if line.startswith("clock: "):
                print(f"{corner} {line}")
            match = re.match(r"clock: faults (\d+)", line)
            if match:
                faults = int(match.group(1))
            match = re.match(r"clock: core_clk macros_minus_registers ([-\d.]+) ns", line)
            if match:
                summary.append(f"{corner} {float(match.group(1)):+.3f} ns")
            match = re.match(r"clock: macro_hold pins (\d+) worst ([-\d.]+) ns at (\S+),", line)
            if match:
                holds.append(f"{corner} {float(match.group(2)):+.3f} ns at {match.group(3)} ({match.group(1)} pins)")
        problems = tool_errors(lines) + parasitics_problems(path, lines)
        for problem in problems:
            print(f"{corner} clock: {problem}")
        if not any(line.startswith("clock: macro_hold ") for line in lines):
            print(f"{corner} clock: no line on hold at the macros in {path}")
            problems.append("macro_hold")
        if faults is None or faults or problems:
            failed.append(corner)
    if failed:
        print(f"FAIL clock_report a missing tree, latency, hold check or parasitics, or a negative hold slack "
              f"at the macros, at {', '.join(failed)}")
        return 1
    print(f"PASS clock_report core_clk macros against registers, mean latency: {', '.join(summary)}; "
          f"worst hold at the macros' other input pins: {'; '.join(holds)}")
    return 0


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("check", choices=["idle_power", "loop_slack", "clock_report"])
    parser.add_argument("logs", nargs="+")
    parser.add_argument("--limit", type=float, default=0.0)
    args = parser.parse_args()
    return {"idle_power": idle_power, "loop_slack": loop_slack, "clock_report": clock_report}[args.check](args)


if __name__ == "__main__":
    sys.exit(main())

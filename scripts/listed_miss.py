#!/usr/bin/env python3
"""Verdict of a bench run that shows a listed miss of the throughput goal: passes only when the
run played every named frame and failed on nothing but the frame and row budgets."""

import argparse
import re
import sys

BUDGET = re.compile(r"MISMATCH segment \d+ cycle \d+: (the frame takes \d+ cycles|block row \d+ takes \d+ cycles),"
                    r" budget \d+$")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("log")
    parser.add_argument("--status", type=int, required=True, help="exit status of the simulation")
    parser.add_argument("--frames", nargs="+", required=True, help="cases whose frame figures must be reported")
    args = parser.parse_args()

    with open(args.log, errors="replace") as handle:
        lines = handle.read().splitlines()

    problems = []
    figures = {}
    for line in lines:
        fields = line.split()
        if line.startswith("FIGURE ") and len(fields) == 3:
            figures[fields[1]] = int(fields[2])
            print(line)
    budget = [line for line in lines if BUDGET.match(line)]
    other = [line for line in lines if line.startswith("MISMATCH") and not BUDGET.match(line)]
    verdicts = [line for line in lines if line.startswith("BENCH ")]
    for line in budget:
        print(line)

    for frame in args.frames:
        if f"{frame}_cycles" not in figures or f"{frame}_row_cycles" not in figures:
            problems.append(f"no figures for {frame}")
    if other:
        problems.append(f"{len(other)} mismatches besides the budgets, first: {other[0]}")
    if not verdicts:
        problems.append(f"no verdict, status {args.status}")
    elif verdicts[-1] == "BENCH PASS" or args.status == 0:
        problems.append("the run passes, so the miss is no longer there and its listing is stale")
    elif verdicts[-1] != f"BENCH FAIL: {len(budget)} mismatches":
        problems.append(f"verdict '{verdicts[-1]}' against {len(budget)} budget misses")

    if problems:
        for problem in problems:
            print(f"LISTED MISS CHECK FAIL: {problem} ({args.log})")
        return 1
    print(f"LISTED MISS as listed: {len(budget)} budget misses and nothing else ({args.log})")
    return 0


if __name__ == "__main__":
    sys.exit(main())

#!/usr/bin/env python3
"""Verdict of a check's simulation from its exit status and log: passes only
on status 0 with the check's PASS line and no FAIL line."""

import argparse
import sys


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("log")
    parser.add_argument("--tag", required=True, help="word that starts the verdict line, such as XCHECK")
    parser.add_argument("--status", type=int, required=True, help="exit status of the simulation")
    parser.add_argument("--prefix", default="", help="start of the lines to show besides the verdict")
    args = parser.parse_args()

    with open(args.log, errors="replace") as handle:
        lines = handle.read().splitlines()

    verdicts = [line for line in lines if line.startswith(args.tag + " ")]
    for line in lines:
        if (args.prefix and line.startswith(args.prefix)) or line.startswith(args.tag + " "):
            print(line)

    if not verdicts:
        for line in lines[-15:]:
            print(f"  {line}")
        print(f"{args.tag} FAIL: the simulation ended with status {args.status} and no verdict ({args.log})")
        return 1
    if args.status != 0 or any(line.startswith(args.tag + " FAIL") for line in verdicts):
        if args.status != 0 and not any(line.startswith(args.tag + " FAIL") for line in verdicts):
            print(f"{args.tag} FAIL: the simulation ended with status {args.status} ({args.log})")
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())

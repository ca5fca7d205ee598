#!/usr/bin/env python3
"""Chain lengths of the flow's scan report as plusargs of the scan testbench."""

import re
import sys

CHAINS = 8


def main():
    lengths = {}
    with open(sys.argv[1]) as report:
        for line in report:
            match = re.match(r"chain\s+(\d+):\s+(\d+)\s+flops", line)
            if match:
                lengths[int(match.group(1))] = int(match.group(2))
    if sorted(lengths) != list(range(CHAINS)):
        print(f"scan report {sys.argv[1]} lists chains {sorted(lengths)}, not 0 to {CHAINS - 1}", file=sys.stderr)
        return 1
    print(" ".join(f"+length{chain}={lengths[chain]}" for chain in range(CHAINS)))
    return 0


if __name__ == "__main__":
    sys.exit(main())

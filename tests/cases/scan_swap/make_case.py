#!/usr/bin/env python3
"""Copy of a stitched netlist with the scan inputs of two flip-flops swapped,
one a third of the way into the file and one two thirds."""

import pathlib
import re
import sys

SCAN_INPUT = re.compile(r"\.SCD\(\s*((?:\\\S+\s*)|[^()\s]*)\s*\)")


def main():
    source = pathlib.Path(sys.argv[1])
    out = pathlib.Path(sys.argv[2])
    text = source.read_text()

    pins = list(SCAN_INPUT.finditer(text))
    if len(pins) < 3:
        print(f"{source}: {len(pins)} scan inputs, too few to swap", file=sys.stderr)
        return 1
    first = pins[len(pins) // 3]
    second = pins[2 * len(pins) // 3]
    if first.group(1).strip() == second.group(1).strip():
        print(f"{source}: the chosen scan inputs share net {first.group(1).strip()}", file=sys.stderr)
        return 1

    swapped = (text[:first.start(1)] + second.group(1) + text[first.end(1):second.start(1)]
               + first.group(1) + text[second.end(1):])
    out.parent.mkdir(parents=True, exist_ok=True)
    out.write_text(swapped)
    print(f"scan inputs swapped: {first.group(1).strip()} and {second.group(1).strip()}")
    return 0


if __name__ == "__main__":
    sys.exit(main())

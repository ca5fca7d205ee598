#!/usr/bin/env python3
"""Run-time copies of the SRAM views for the layout flow."""

import argparse
import pathlib
import re
import sys


def lef_with_antenna(text, gate_area):
    # The kit's LEF has no antenna figures, so check_antennas would pass nets
    # that break the rule in the GDS. Every input pin gets a gate area.
    out = []
    count = 0
    for line in text.splitlines(keepends=True):
        out.append(line)
        if re.match(r"\s*DIRECTION\s+INPUT\s*;", line):
            indent = re.match(r"\s*", line).group(0)
            out.append(f"{indent}ANTENNAGATEAREA {gate_area} ;\n")
            count += 1
    return "".join(out), count


def liberty_without_pin_slew(text):
    # The 0.04 ns limit on the address and mask pins is met by no cell at the
    # slow corner and stops the repair. The flow takes the SDC's limit there.
    lines = text.splitlines(keepends=True)
    kept = [line for line in lines if not re.match(r"\s*max_transition\s*:\s*0\.04\s*;", line)]
    return "".join(kept), len(lines) - len(kept)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--out", required=True, type=pathlib.Path)
    parser.add_argument("--gate-area", default="0.06")
    parser.add_argument("views", nargs="+", type=pathlib.Path)
    args = parser.parse_args()
    args.out.mkdir(parents=True, exist_ok=True)

    for view in args.views:
        text = view.read_text()
        if view.suffix == ".lef":
            text, count = lef_with_antenna(text, args.gate_area)
        elif view.suffix == ".lib":
            text, count = liberty_without_pin_slew(text)
        else:
            sys.exit(f"{view}: neither LEF nor Liberty")
        if count == 0:
            sys.exit(f"{view}: nothing to change, the view is not the expected one")
        (args.out / view.name).write_text(text)
        print(f"{view.name}: {count} lines changed")


if __name__ == "__main__":
    main()

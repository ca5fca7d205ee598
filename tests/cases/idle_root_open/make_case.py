#!/usr/bin/env python3
"""A copy of the final netlist whose root clock gate is held open by its test enable."""

import re
import sys


def main():
    source, target = sys.argv[1:3]
    with open(source) as handle:
        text = handle.read()
    gate = re.search(r"sky130_fd_sc_hd__sdlclkp_\d+ \\u_root_gate\.u_gate\s*\((.*?)\);", text, re.S)
    if not gate:
        print(f"make_case: no root gate in {source}")
        return 1
    connections, count = re.subn(r"\.SCE\([^)]*\)", ".SCE(1'b1)", gate.group(1))
    if count != 1:
        print("make_case: the root gate has no test enable")
        return 1
    text = text[:gate.start(1)] + connections + text[gate.end(1):]
    with open(target, "w") as handle:
        handle.write(text)
    return 0


if __name__ == "__main__":
    sys.exit(main())

#!/usr/bin/env python3
"""Two copies of a final DEF that break the frozen macros and power grid."""

import re
import sys
from pathlib import Path

# One placement site, the smallest step that a placer could take
SHIFT = 460
MACRO = re.compile(r"^(\s*- \S+ sky130_sram_\S+ .*\+ (?:FIXED|PLACED) \( )(-?\d+)( -?\d+ \) \S+)")
VIA_ONLY = re.compile(r"^\s*NEW \S+ 0 (?:\+ SHAPE \S+ )?\( -?\d+ -?\d+ \) \S+\s*$")


def main():
    source, out = Path(sys.argv[1]), Path(sys.argv[2])
    out.mkdir(parents=True, exist_ok=True)
    section = None
    net_use = None
    moved = removed = None

    with open(source) as base, open(out / "macro_moved.def", "w") as macro_moved, \
            open(out / "via_removed.def", "w") as via_removed:
        for number, line in enumerate(base, 1):
            words = line.split()
            if words[:1] in (["COMPONENTS"], ["SPECIALNETS"]):
                section = words[0]
            elif words[:1] == ["END"]:
                section = None
            elif section == "SPECIALNETS" and words[:1] == ["-"]:
                net_use = words[words.index("USE") + 1] if "USE" in words else None

            moved_line = line
            if section == "COMPONENTS" and moved is None:
                match = MACRO.match(line)
                if match:
                    moved_line = f"{match.group(1)}{int(match.group(2)) + SHIFT}{match.group(3)}" + line[match.end():]
                    moved = (number, words[1])
            macro_moved.write(moved_line)

            # The via's line is dropped whole, so the net keeps its other shapes
            if section == "SPECIALNETS" and net_use == "GROUND" and removed is None and VIA_ONLY.match(line):
                removed = (number, line.strip())
                continue
            via_removed.write(line)

    if moved is None or removed is None:
        print(f"make_case: no SRAM macro or no via of the ground net found in {source}")
        return 1
    print(f"make_case: macro_moved.def has {moved[1]} (line {moved[0]}) moved {SHIFT} units east")
    print(f"make_case: via_removed.def lacks line {removed[0]}: {removed[1]}")
    return 0


if __name__ == "__main__":
    sys.exit(main())

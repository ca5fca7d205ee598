#!/usr/bin/env python3
"""Cells added, removed, moved and resized by the revision, against the base layout."""

import argparse
import re
import sys

FILLER = re.compile(r"__fill_\d+$")
FLOP = re.compile(r"__s?e?df\w*_\d+$")
COMPONENT = re.compile(r"^\s*-\s+(\S+)\s+(\S+)\s*(.*?);", re.M | re.S)
PLACE = re.compile(r"\+\s+(PLACED|FIXED|FIRM|LOCKED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\w+)")


def components(path):
    text = open(path).read()
    start = text.index("\nCOMPONENTS")
    end = text.index("END COMPONENTS", start)
    found = {}
    for name, master, rest in COMPONENT.findall(text[start:end]):
        if FILLER.search(master):
            continue
        place = PLACE.search(rest)
        found[name] = (master, place.groups()[1:] if place else None)
    return found


SPARE = re.compile(r"^spare_\d+_\d+_")
NET = re.compile(r"^\s*-\s+(\S+)(.*?);", re.M | re.S)
PIN = re.compile(r"\(\s*(\S+)\s+(\S+)\s*\)")


def spare_pins(path):
    """Each spare cell's pins with the nets on them, from the DEF's NETS."""
    text = open(path).read()
    start = text.index("\nNETS")
    end = text.index("END NETS", start)
    pins = {}
    for net, body in NET.findall(text[start:end]):
        connections = body.split("+ ROUTED")[0].split("\n  +")[0]
        for inst, pin in PIN.findall(connections):
            if SPARE.match(inst):
                pins.setdefault(inst, {})[pin] = net
    return pins


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("base", help="final DEF of the base revision")
    parser.add_argument("revision", help="final DEF of the revision")
    parser.add_argument("--new-cells", help="file for the names of the added cells, one a line")
    parser.add_argument("--spares", action="store_true",
                        help="also list the spare cells whose connections changed, and count them by type")
    parser.add_argument("--changed-cells",
                        help="file for the added, moved and resized cells, one a line: kind and name")
    args = parser.parse_args()
    base = components(args.base)
    revision = components(args.revision)

    added = [name for name in revision if name not in base]
    removed = [name for name in base if name not in revision]
    resized = [name for name in revision if name in base and revision[name][0] != base[name][0]]
    moved = [name for name in revision if name in base and revision[name][0] == base[name][0]
             and revision[name][1] != base[name][1]]
    flops = [name for name in added if FLOP.search(revision[name][0])]
    if args.new_cells:
        with open(args.new_cells, "w") as names:
            names.write("".join(name + "\n" for name in added))
    if args.changed_cells:
        with open(args.changed_cells, "w") as names:
            for kind, group in (("added", added), ("moved", moved), ("resized", resized)):
                names.write("".join(f"{kind} {name}\n" for name in group))
    counts = [("cells_added", len(added)), ("cells_removed", len(removed)), ("cells_moved", len(moved)),
              ("cells_resized", len(resized)), ("flops_added", len(flops))]
    for label, value in counts:
        print(f"{label} {value}")
    for name in flops:
        print(f"flop {name} {revision[name][0]}")
    if args.spares:
        before = spare_pins(args.base)
        after = spare_pins(args.revision)
        spares = sorted(name for name in base if SPARE.match(name))
        used = [name for name in spares if name in revision and before.get(name) != after.get(name)]
        gone = [name for name in spares if name not in revision]
        types = {}
        for name in used:
            master = re.sub(r"^sky130_fd_sc_hd__", "", revision[name][0])
            types[master] = types.get(master, 0) + 1
        print(f"spares {len(spares)}")
        print(f"spares_used {len(used)}")
        print(f"spares_removed {len(gone)}")
        for master in sorted(types):
            print(f"spares_used_{master} {types[master]}")
        for name in used:
            print(f"spare {name} {revision[name][0]}")
    for name in moved[:20]:
        print(f"moved {name} {base[name][1]} to {revision[name][1]}")
    for name in resized[:20]:
        print(f"resized {name} {base[name][0]} to {revision[name][0]}")
    return 0


if __name__ == "__main__":
    sys.exit(main())

#!/usr/bin/env python3
"""Take the wiring of the changed nets from the DEF of their own route into
the patched DEF, whose other nets keep the wires of the base.

Usage: splice_nets.py PATCHED.def ROUTED.def NETS.txt OUT.def

Both DEF files come from the same writer. Every listed net must stand in
the NETS section of both, and the routed file's VIAS section must equal the
patched one's, since the spliced wires may name only vias that the patched
file defines. Anything else is an error.
"""
import sys


def sections(lines):
    """Start and end line of each top-level section (VIAS, NETS, ...)."""
    found = {}
    name = None
    for index, line in enumerate(lines):
        words = line.split()
        if not words:
            continue
        if name is None and words[0] in ("VIAS", "NETS", "SPECIALNETS", "COMPONENTS", "PINS"):
            name = words[0]
            found[name] = [index, None]
        elif name is not None and words[0] == "END" and len(words) > 1 and words[1] == name:
            found[name][1] = index
            name = None
    return found


def net_entries(lines, start, end):
    """Each net of a NETS section by name: its first and last line."""
    entries = {}
    index = start + 1
    while index < end:
        words = lines[index].split()
        if not words:
            index += 1
            continue
        if words[0] != "-" or len(words) < 2:
            raise SystemExit(f"splice: line {index + 1} is not the start of a net: {lines[index]!r}")
        first = index
        while not lines[index].rstrip().endswith(";"):
            index += 1
            if index >= end:
                raise SystemExit(f"splice: the net at line {first + 1} has no end")
        entries[words[1]] = (first, index)
        index += 1
    return entries


def main():
    if len(sys.argv) != 5:
        raise SystemExit(__doc__)
    patched_path, routed_path, nets_path, out_path = sys.argv[1:]
    patched = open(patched_path).read().split("\n")
    routed = open(routed_path).read().split("\n")
    names = [line.strip() for line in open(nets_path) if line.strip()]
    if not names:
        raise SystemExit("splice: no nets listed")

    patched_sections = sections(patched)
    routed_sections = sections(routed)
    for name in ("NETS", "VIAS"):
        for label, found in (("patched", patched_sections), ("routed", routed_sections)):
            if name not in found or found[name][1] is None:
                raise SystemExit(f"splice: the {label} DEF has no whole {name} section")
    vias = [patched[slice(*patched_sections["VIAS"])], routed[slice(*routed_sections["VIAS"])]]
    if vias[0] != vias[1]:
        raise SystemExit("splice: the routed DEF defines other vias than the patched one")

    patched_nets = net_entries(patched, *patched_sections["NETS"])
    routed_nets = net_entries(routed, *routed_sections["NETS"])
    replace = {}
    for name in names:
        if name not in patched_nets:
            raise SystemExit(f"splice: net {name} is not in the patched DEF's NETS")
        if name not in routed_nets:
            raise SystemExit(f"splice: net {name} is not in the routed DEF's NETS")
        first, last = routed_nets[name]
        entry = routed[first:last + 1]
        if not any("ROUTED" in line for line in entry):
            raise SystemExit(f"splice: net {name} has no wires in the routed DEF")
        replace[patched_nets[name][0]] = (patched_nets[name][1], entry)

    out = []
    index = 0
    while index < len(patched):
        if index in replace:
            last, entry = replace[index]
            out.extend(entry)
            index = last + 1
        else:
            out.append(patched[index])
            index += 1
    with open(out_path, "w") as stream:
        stream.write("\n".join(out))
    print(f"splice: {len(replace)} nets take their new wires")


if __name__ == "__main__":
    main()

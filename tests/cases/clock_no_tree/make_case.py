#!/usr/bin/env python3
"""A copy of the final netlist with every buffer and inverter of the clock
trees taken out, so the sinks below them are left without a clock."""

import collections
import re
import sys

INSTANCE = re.compile(r"^ (sky130_\w+) (\\\S+|\S+)\s*\((.*?)\);\n", re.S | re.M)
CONNECTION = re.compile(r"\.(\w+)\((\\\S+ |[^()]*?)\)")
TREE_CELL = re.compile(r"sky130_fd_sc_hd__(clk)?(buf|inv|clkbuf|clkinv|clkdlybuf4s\d+)_\d+$")
PASS_THROUGH = {"sdlclkp": ("CLK", "GCLK"), "mux2": (None, "X")}


def main():
    source, target = sys.argv[1:3]
    with open(source) as handle:
        text = handle.read()

    cells = {}
    loads = collections.defaultdict(list)
    for match in INSTANCE.finditer(text):
        cell, name, body = match.groups()
        pins = {pin: net.strip() for pin, net in CONNECTION.findall(body)}
        cells[name] = (cell, pins, match.span())
        for pin, net in pins.items():
            loads[net].append((name, pin))

    # Walk the trees from the clock ports through gates and the scan mux
    removed = {}
    seen = set()
    nets = ["core_clk", "cfg_clk"]
    while nets:
        net = nets.pop()
        if net in seen:
            continue
        seen.add(net)
        for name, pin in loads[net]:
            cell, pins, _ = cells[name]
            if TREE_CELL.search(cell) and pin == "A":
                output = pins.get("X", pins.get("Y"))
                removed[output] = net
                nets.append(output)
                continue
            for kind, (clock_pin, output_pin) in PASS_THROUGH.items():
                if f"__{kind}_" in cell and (clock_pin is None or pin == clock_pin):
                    nets.append(pins[output_pin])
    if not removed:
        print(f"make_case: no clock tree in {source}")
        return 1

    # Drop the tree cells and leave their nets undriven
    spans = sorted(cells[name][2] for name, (cell, pins, _) in cells.items()
                   if TREE_CELL.search(cell) and pins.get("X", pins.get("Y")) in removed)
    kept = []
    position = 0
    for start, end in spans:
        kept.append(text[position:start])
        position = end
    kept.append(text[position:])
    text = "".join(kept)
    with open(target, "w") as handle:
        handle.write(text)
    print(f"make_case: {len(spans)} tree cells taken out")
    return 0


if __name__ == "__main__":
    sys.exit(main())

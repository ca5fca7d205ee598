#!/usr/bin/env python3
"""Copy the top cell's pin shapes onto the drawing datatype of their layer."""

import argparse
import sys

import klayout.db as db

# sky130 metal layers: pin shapes on datatype 16, drawing on 20
METALS = {"met1": 68, "met2": 69, "met3": 70, "met4": 71, "met5": 72}
PIN = 16
DRAWING = 20


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("gds_in")
    parser.add_argument("gds_out")
    args = parser.parse_args()

    layout = db.Layout()
    layout.read(args.gds_in)
    top = layout.top_cell()

    # The merged stream has the block's pins on datatype 16 only, so the
    # checks would see wires that stop short of them.
    copied = 0
    for name, number in METALS.items():
        pins = layout.find_layer(number, PIN)
        if pins is None:
            continue
        drawing = layout.layer(number, DRAWING)
        for shape in top.shapes(pins).each():
            top.shapes(drawing).insert(shape)
            copied += 1
    if copied == 0:
        sys.exit(f"{args.gds_in}: no pin shapes in {top.name}")
    layout.write(args.gds_out)
    print(f"{top.name}: {copied} pin shapes copied to datatype {DRAWING}")


if __name__ == "__main__":
    main()

#!/usr/bin/env python3
"""Fill metal holes below the kit's least hole area in the top cell."""

import argparse
import sys

import klayout.db as db

# sky130 metal layers, with the least hole area of rules m1.7 to m5.7 (um2)
METALS = {"met1": (68, 0.14), "met2": (69, 0.14), "met3": (70, 0.2), "met4": (71, 0.2), "met5": (72, 0.14)}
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
    store = db.DeepShapeStore()
    store.threads = 4

    # A hole lies inside one merged polygon, which is one net (or a short that
    # LVS would report anyway), so filling it joins nothing new. The router
    # leaves such holes where a net doubles back beside its own via landing.
    filled = 0
    for name, (number, least_area) in METALS.items():
        layers = [layout.layer(number, datatype) for datatype in (DRAWING, PIN)]
        metal = db.Region(db.RecursiveShapeIterator(layout, top, layers), store)
        small = metal.holes().with_area(0, int(round(least_area / layout.dbu ** 2)), False)
        small.flatten()
        drawing = layout.layer(number, DRAWING)
        for hole in small.each():
            box = hole.bbox().to_dtype(layout.dbu)
            print(f"{name}: hole of {hole.area() * layout.dbu ** 2:.4f} um2 at ({box.center().x:.3f}, "
                  f"{box.center().y:.3f}) filled")
            top.shapes(drawing).insert(hole)
            filled += 1
    layout.write(args.gds_out)
    print(f"{top.name}: {filled} metal holes filled")


if __name__ == "__main__":
    sys.exit(main())

#!/usr/bin/env python3
# Pin copy and via check of the final GDS
import argparse
import sys

import klayout.db as db

METALS = {"li1": 67, "met1": 68, "met2": 69, "met3": 70, "met4": 71, "met5": 72}
VIAS = {"via": 68, "via2": 69, "via3": 70, "via4": 71}
PIN, DRAWING, CUT = 16, 20, 44


def main():
    parser = argparse.ArgumentParser(description="Copy the top cell's pin shapes to drawing and count its vias")
    parser.add_argument("source")
    parser.add_argument("target")
    parser.add_argument("--top", default="ppe")
    arguments = parser.parse_args()

    # Read the merged layout
    layout = db.Layout()
    layout.read(arguments.source)
    top = layout.cell(arguments.top)
    if top is None:
        sys.exit(f"gds_pins: no cell {arguments.top} in {arguments.source}")
    print(f"gds_pins: read {arguments.source}, {layout.cells()} cells")

    # Copy the top cell's pin shapes onto the drawing layers
    copied = 0
    for name, number in METALS.items():
        pins = layout.find_layer(number, PIN)
        if pins is None:
            continue
        region = db.Region(top.shapes(pins))
        if region.is_empty():
            continue
        top.shapes(layout.layer(number, DRAWING)).insert(region)
        copied += region.count()
        print(f"gds_pins: {region.count():6d} pin shapes on {name} copied from {number}/{PIN} to {number}/{DRAWING}")
    if copied == 0:
        sys.exit("gds_pins: the top cell has no pin shapes")

    # Count the vias of the routing, outside the kit's cells and macros
    placements = {top.cell_index(): 1}
    for instance in top.each_inst():
        if not instance.cell.name.startswith("sky130_"):
            placements[instance.cell_index] = placements.get(instance.cell_index, 0) + instance.size()
    missing = []
    for name, number in VIAS.items():
        layer = layout.find_layer(number, CUT)
        count = 0
        if layer is not None:
            for index, placed in placements.items():
                count += layout.cell(index).shapes(layer).size() * placed
        print(f"gds_pins: {count:8d} {name} cuts in the routing")
        if count == 0:
            missing.append(name)
    if missing:
        sys.exit(f"gds_pins: no {', '.join(missing)} cuts in the routing; the vias were lost")

    layout.write(arguments.target)
    print(f"gds_pins: wrote {arguments.target}")


if __name__ == "__main__":
    main()

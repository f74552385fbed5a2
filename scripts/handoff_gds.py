#!/usr/bin/env python3
# Hand-off GDS read back by the stream reader
import argparse
import re
import sys

import klayout.db as kdb


def die_area(def_path):
    pattern = re.compile(r"^DIEAREA\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)")
    units = None
    with open(def_path) as handle:
        for line in handle:
            found = re.match(r"^UNITS\s+DISTANCE\s+MICRONS\s+(\d+)", line)
            if found:
                units = int(found.group(1))
            found = pattern.match(line)
            if found:
                if units is None:
                    raise SystemExit(f"gds: no UNITS before DIEAREA in {def_path}")
                return [int(value) / units for value in found.groups()]
    raise SystemExit(f"gds: no DIEAREA in {def_path}")


parser = argparse.ArgumentParser(description="Check the top cell and outline of a GDS against a DEF")
parser.add_argument("gds")
parser.add_argument("def_file")
parser.add_argument("--top", required=True)
parser.add_argument("--out", required=True)
args = parser.parse_args()

print(f"gds: reading {args.gds}")
layout = kdb.Layout()
layout.read(args.gds)
tops = [cell.name for cell in layout.top_cells()]
box = layout.top_cells()[0].dbbox() if len(tops) == 1 else None
expected = die_area(args.def_file)
faults = []
if tops != [args.top]:
    faults.append(f"top cells {tops}, expected [{args.top}]")
elif [round(value, 3) for value in (box.left, box.bottom, box.right, box.top)] != [round(value, 3) for value in expected]:
    faults.append(f"bounding box {box} differs from the die area {expected}")

# Record what was read
with open(args.out, "w") as handle:
    handle.write(f"top {' '.join(tops)}\n")
    handle.write(f"cells {layout.cells()}\n")
    if box is not None:
        handle.write(f"bounding_box_um {box.left:.3f} {box.bottom:.3f} {box.right:.3f} {box.top:.3f}\n")
    handle.write(f"die_area_um {' '.join(f'{value:.3f}' for value in expected)}\n")
for fault in faults:
    print(f"gds: FAIL {fault}")
if faults:
    sys.exit(1)
print(f"gds: top cell {args.top}, {layout.cells()} cells, bounding box {box} equals the die area")

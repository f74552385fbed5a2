#!/usr/bin/env python3
# Cell counts of a netlist by unit
import argparse
import fnmatch
import os
import re
import sys
from collections import defaultdict

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from check_cells import NetlistError, instances  # noqa: E402

MACROS = "sky130_sram_*"


def read_kinds(path):
    kinds = {}
    with open(path) as handle:
        for line in handle:
            if line.startswith("#") or line.startswith("cell\t"):
                continue
            cell, kind, area = line.split("\t")[:3]
            kinds[cell] = (kind, 0.0 if area == "-" else float(area))
    return kinds


def natural(text):
    return [int(part) if part.isdigit() else part for part in re.split(r"(\d+)", text)]


class Tally:
    def __init__(self):
        self.cells = 0
        self.flops = 0
        self.gates = 0
        self.macros = 0
        self.area = 0.0

    def add(self, other):
        self.cells += other.cells
        self.flops += other.flops
        self.gates += other.gates
        self.macros += other.macros
        self.area += other.area


def main():
    parser = argparse.ArgumentParser(description="Count the cells of a netlist by top-level instance and survivor unit.")
    parser.add_argument("netlist")
    parser.add_argument("--top", default="ppe")
    parser.add_argument("--unit", default="ppe_su*", help="module pattern of the units counted one by one")
    parser.add_argument("--kinds", default="cells/cells.tsv")
    parser.add_argument("-o", "--output", default="-")
    args = parser.parse_args()

    kinds = read_kinds(args.kinds)
    try:
        modules, found = instances(args.netlist)
    except (OSError, NetlistError) as error:
        print(f"cell_counts: ERROR: {error}", file=sys.stderr)
        return 2
    if args.top not in modules:
        print(f"cell_counts: ERROR: no module {args.top} in {args.netlist}", file=sys.stderr)
        return 2
    children = defaultdict(list)
    for module, cell, name in found:
        children[module].append((cell, name))

    # Count each module once, with what it holds
    totals = {}
    unknown = set()

    def count(module):
        if module in totals:
            return totals[module]
        tally = Tally()
        for cell, _ in children[module]:
            if cell in modules:
                tally.add(count(cell))
            elif cell in kinds:
                kind, area = kinds[cell]
                tally.cells += 1
                tally.area += area
                tally.flops += kind == "flop"
                tally.gates += kind == "clock_gate"
            elif fnmatch.fnmatchcase(cell, MACROS):
                tally.macros += 1
            else:
                unknown.add(cell)
        totals[module] = tally
        return tally

    whole = count(args.top)
    if unknown:
        print(f"cell_counts: ERROR: cells of no known kind: {' '.join(sorted(unknown))}", file=sys.stderr)
        return 2

    # Gather the top-level instances and the units below them
    rows = []
    loose = Tally()
    for cell, name in children[args.top]:
        if cell in modules:
            rows.append((name.lstrip("\\"), cell, count(cell)))
        elif cell in kinds:
            kind, area = kinds[cell]
            loose.cells += 1
            loose.area += area
            loose.flops += kind == "flop"
    units = []

    def find_units(module, path):
        for cell, name in children[module]:
            if cell not in modules:
                continue
            inner = f"{path}/{name.lstrip(chr(92))}" if path else name.lstrip("\\")
            if fnmatch.fnmatchcase(cell, args.unit):
                units.append((inner, cell, count(cell)))
            else:
                find_units(cell, inner)

    find_units(args.top, "")

    lines = [f"Cell counts of {args.netlist} (made by scripts/cell_counts.py)", "",
             f"{'':40s} {'cells':>8s} {'flops':>8s} {'area_um2':>12s}",
             f"{'total standard cells':40s} {whole.cells:8d} {whole.flops:8d} {whole.area:12.1f}",
             f"{'clock gates':40s} {whole.gates:8d}",
             f"{'SRAM macros':40s} {whole.macros:8d}", "", "By top-level instance"]
    for name, cell, tally in sorted(rows, key=lambda row: natural(row[0])):
        lines.append(f"  {name:38s} {tally.cells:8d} {tally.flops:8d} {tally.area:12.1f}  ({cell})")
    if loose.cells:
        lines.append(f"  {'(top level)':38s} {loose.cells:8d} {loose.flops:8d} {loose.area:12.1f}")
    lines += ["", f"By survivor unit ({len(units)})"]
    for name, cell, tally in sorted(units, key=lambda row: natural(row[0])):
        lines.append(f"  {name:38s} {tally.cells:8d} {tally.flops:8d} {tally.area:12.1f}  ({cell})")
    if units:
        lines.append(f"  {'mean':38s} {sum(t.cells for *_, t in units) / len(units):8.0f} "
                     f"{sum(t.flops for *_, t in units) / len(units):8.0f}")
    text = "\n".join(lines) + "\n"
    if args.output == "-":
        sys.stdout.write(text)
    else:
        with open(args.output, "w") as handle:
            handle.write(text)
        print(f"cell_counts: {whole.cells} cells, {whole.flops} flops, {len(units)} units, written to {args.output}")
    return 0


if __name__ == "__main__":
    sys.exit(main())

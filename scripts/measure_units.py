#!/usr/bin/env python3
# Cells of a routed netlist by unit
import argparse
import fnmatch
import os
import re
import sys
from collections import Counter, defaultdict

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from cell_counts import natural, read_kinds  # noqa: E402
from check_cells import MACROS, NetlistError, instances  # noqa: E402
from layout_db import SPARE_CLASS, SPARE_PREFIX, is_spare  # noqa: E402

NAME = "measure_units"
PHYSICAL = r"__(tap|tapvgnd|tapvgnd2|tapvpwrvgnd|fill|decap|lpflow_decapkapwr|diode)_"
REPEATER = r"__(buf|bufbuf|clkbuf|inv|clkinv|clkinvlp|bufinv)_[0-9]+$"
SURVIVOR = re.compile(r"^u_search/g_su\[([0-9]+)\]\.u_su/")


def log(text):
    print(f"{NAME}: {text}", flush=True)


def leaf_paths(path, top):
    modules, found = instances(path)
    if top not in modules:
        raise NetlistError(f"{path}: no module {top}")
    children = defaultdict(list)
    for module, cell, name in found:
        children[module].append((cell, name.lstrip("\\")))

    # Walk the hierarchy, if any, so that flat and hierarchical netlists give the same paths
    paths = []
    pending = [(top, "")]
    while pending:
        module, prefix = pending.pop()
        for cell, name in children[module]:
            if cell in modules:
                pending.append((cell, f"{prefix}{name}/"))
            else:
                paths.append((f"{prefix}{name}", cell))
    return paths


def serial_prefix(name):
    leaf = name.rsplit("/", 1)[-1]
    match = re.match(r"^([A-Za-z_]+?)_?[0-9]+(_.*)?$", leaf)
    return match.group(1) if match and not leaf.startswith("_") else leaf


class Tally:
    def __init__(self):
        self.cells = 0
        self.area = 0.0
        self.repeaters = 0
        self.repeater_area = 0.0
        self.other_added = 0

    def row(self, label):
        return (f"  {label:34s} {self.cells:8d} {self.area:12.1f} {self.repeaters:8d} {self.repeater_area:11.1f} "
                f"{self.other_added:8d}")


HEADER = f"  {'':34s} {'cells':>8s} {'area_um2':>12s} {'repeaters':>8s} {'rep_um2':>11s} {'new_logic':>8s}"


def main():
    parser = argparse.ArgumentParser(description="Count the cells of a layout netlist by top-level instance and "
                                                 "survivor unit, with the flow's buffers and inverters apart.")
    parser.add_argument("netlist")
    parser.add_argument("--synthesis", default="build/synth/ppe.v",
                        help="synthesized netlist; instances missing from it were added by the flow")
    parser.add_argument("--top", default="ppe")
    parser.add_argument("--states", type=int, default=0, help="expected number of survivor units")
    parser.add_argument("--kinds", default="cells/cells.tsv")
    parser.add_argument("-o", "--output", default="-")
    args = parser.parse_args()

    # Read both netlists and the cell areas
    try:
        kinds = read_kinds(args.kinds)
        log(f"reading {args.netlist}")
        layout = leaf_paths(args.netlist, args.top)
        log(f"reading {args.synthesis}")
        synthesized = {name for name, _ in leaf_paths(args.synthesis, args.top)}
    except (OSError, NetlistError, ValueError) as error:
        log(f"ERROR {error}")
        return 2

    # Sort each instance: macro, physical, spare, synthesized, or added by the flow
    groups = defaultdict(Tally)
    units = defaultdict(Tally)
    whole = Tally()
    spares = Tally()
    physical = Counter()
    added_kinds = Counter()
    unknown = set()
    kept = 0
    macros = 0
    for name, cell in layout:
        if cell in MACROS:
            macros += 1
            continue
        if re.search(PHYSICAL, cell) or fnmatch.fnmatchcase(cell, "sky130_ef_sc_hd__*"):
            physical[cell] += 1
            continue
        if cell not in kinds:
            unknown.add(cell)
            continue
        area = kinds[cell][1]
        if is_spare(name):
            for tally in (whole, spares):
                tally.cells += 1
                tally.area += area
            continue
        added = name not in synthesized
        repeater = added and re.search(REPEATER, cell) is not None
        kept += not added
        group = name.split("/", 1)[0] if "/" in name else "(top level)"
        match = SURVIVOR.match(name)
        for tally in [whole, groups[group]] + ([units[int(match.group(1))]] if match else []):
            tally.cells += 1
            tally.area += area
            tally.repeaters += repeater
            tally.repeater_area += area if repeater else 0.0
            tally.other_added += added and not repeater
        if added:
            added_kinds[(serial_prefix(name), "repeater" if repeater else "logic")] += 1
    if unknown:
        log(f"ERROR cells of no known kind: {' '.join(sorted(unknown))}")
        return 2
    if not whole.cells:
        log(f"ERROR {args.netlist} holds no standard cell")
        return 2

    # Check that the layout comes from this synthesis and holds its units
    # Repair removes and replaces buffers and some logic, but most synthesized cells stay.
    found = kept / len(synthesized) if synthesized else 0.0
    log(f"{kept} of {len(synthesized)} synthesized instances ({100 * found:.1f}%) stand in the layout")
    if found < 0.5:
        log(f"ERROR the layout does not come from {args.synthesis}: too few of its instances remain")
        return 2
    if not units or (args.states and len(units) != args.states):
        expected = f", expected {args.states}" if args.states else ""
        log(f"ERROR {len(units)} survivor units found{expected}")
        return 2

    # Write the table
    lines = [f"Cells of {args.netlist} by unit (made by scripts/measure_units.py)",
             f"Repeaters are buffers and inverters that are not in {args.synthesis}; new_logic counts its other "
             f"new cells. Spare cells ({SPARE_PREFIX}*) are counted apart, in no unit. Fill, decap, tap and diode "
             f"cells and macros are left out.", "", HEADER,
             whole.row("all standard cells"), spares.row(SPARE_CLASS), "", "By top-level instance"]
    for group in sorted(groups, key=natural):
        lines.append(groups[group].row(group))
    lines += ["", f"By survivor unit ({len(units)})"]
    for unit in sorted(units):
        lines.append(units[unit].row(f"u_search/g_su[{unit}].u_su"))
    lines += ["", "Added by the flow, by name prefix"]
    for (prefix, kind), count in sorted(added_kinds.items(), key=lambda item: -item[1]):
        lines.append(f"  {prefix:34s} {count:8d} {kind}")
    lines += ["", "Physical cells and macros"]
    for cell, count in sorted(physical.items()):
        lines.append(f"  {cell:34s} {count:8d}")
    lines.append(f"  {'SRAM macros':34s} {macros:8d}")
    text = "\n".join(lines) + "\n"
    if args.output == "-":
        sys.stdout.write(text)
    else:
        with open(args.output, "w") as handle:
            handle.write(text)
        log(f"wrote {args.output}")

    # Give the figures
    survivor_cells = [tally.cells for tally in units.values()]
    figures = [("unit_cells", whole.cells), ("flow_repeaters", whole.repeaters),
               ("flow_repeater_area_um2", f"{whole.repeater_area:.1f}"), ("flow_new_logic", whole.other_added),
               ("spare_cells", spares.cells), ("spare_area_um2", f"{spares.area:.1f}"),
               ("survivor_units", len(units)), ("survivor_cells_mean", f"{sum(survivor_cells) / len(units):.0f}"),
               ("survivor_cells_max", max(survivor_cells)), ("survivor_cells_min", min(survivor_cells))]
    figures += [(f"cells_{re.sub(r'[^A-Za-z0-9]+', '_', group).strip('_') or 'top'}", groups[group].cells)
                for group in sorted(groups, key=natural)]
    for name, value in figures:
        print(f"{NAME}: figure {name} {value}")
    return 0


if __name__ == "__main__":
    sys.exit(main())

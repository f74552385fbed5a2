#!/usr/bin/env python3
# Cell area by class on the routed netlist
import argparse
import json
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from layout_db import (FLOP, MACRO, SPARE_CLASS, Classes, Layout, Log, MeasureError, Netlist, first_stage,  # noqa: E402
                       lef_paths, need, read_lef, synthesized)

log = Log("area_classes")
OUTSIDE = ("taps", "fill", "decap")
TOLERANCE = 0.001


def scan_version(master, cells):
    """The scan flop that the floorplan swaps in for a plain one, at the same drive if there is one."""
    match = re.match(r"^(.*__)(e?dfxtp)_(\d+)$", master)
    if not match:
        return master
    prefix, name, drive = match.groups()
    for candidate in (f"{prefix}s{name}_{drive}", f"{prefix}s{name}_1"):
        if candidate in cells:
            return candidate
    raise MeasureError(f"no scan flop for {master}")


def main():
    parser = argparse.ArgumentParser(description="Split the routed cell area into synthesized logic and what layout added.")
    parser.add_argument("build", nargs="?", default="build")
    parser.add_argument("signoff", nargs="?", default="build/signoff/ppe")
    parser.add_argument("--out", default="build/measure/power_report")
    args = parser.parse_args()
    out = args.out

    with open(need(os.path.join(args.signoff, "report.json"), "sign-off report")) as handle:
        figures = json.load(handle).get("figures", {})
    if "cell_area_um2" not in figures:
        raise MeasureError("sign-off report has no figure cell_area_um2")
    cells = read_lef(lef_paths(args.build))
    layout = Layout(os.path.join(args.build, "layout", "final.def"), log)
    synth = synthesized(os.path.join(args.build, "synth", "ppe.v"), log)
    classes = Classes(Netlist(layout, cells), synth, first_stage(os.path.join(args.build, "layout"), log), log)

    def area(master):
        width, height = cells[master]["size"]
        return width * height

    # Split each cell's area by what put it there
    totals = {SPARE_CLASS: [0, 0.0]}

    def add(name, value, count=1):
        entry = totals.setdefault(name, [0, 0.0])
        entry[0] += count
        entry[1] += value

    for inst, (master, *_) in layout.components.items():
        if MACRO.match(master):
            continue
        if inst in classes.spares:
            add(SPARE_CLASS, area(master))
            continue
        if inst not in synth:
            add(classes.group(inst).replace("logic", "logic made by repair (rebuilt, cloned)"), area(master))
            continue
        original = synth[inst]
        kind = "flops" if FLOP.search(original) else classes.kind[inst]
        add(f"synthesized {kind}", area(original))
        swapped = scan_version(original, cells)
        if swapped != original:
            add("scan swap (sdfxtp, sedfxtp over dfxtp, edfxtp)", area(swapped) - area(original))
        change = area(master) - area(swapped)
        if change > 0:
            add("upsizing of synthesized cells", change)
        elif change < 0:
            add("downsizing of synthesized cells", change)
    removed = [name for name, master in synth.items() if name not in layout.components and not MACRO.match(master)]
    removed_area = sum(area(synth[name]) for name in removed)

    # Hold the sum to sign-off's cell area
    inside = sum(value for name, (_, value) in totals.items() if name not in OUTSIDE)
    placed = sum(area(master) for master, *_ in layout.components.values() if not MACRO.match(master))
    everything = sum(value for _, value in totals.values())
    failed = []
    if abs(everything - placed) > 1e-3 * placed:
        failed.append(f"classes hold {everything:.1f} um2 of {placed:.1f} um2 placed")
    if abs(inside - figures["cell_area_um2"]) > TOLERANCE * figures["cell_area_um2"]:
        failed.append(f"cell area without taps, fill and decap {inside:.1f} um2 against sign-off's "
                      f"{figures['cell_area_um2']:.1f} um2")
    repeaters = sum(count for name, (count, _) in totals.items() if name.startswith("repeaters"))
    spares, spare_area = totals.get(SPARE_CLASS, [0, 0.0])

    # Write the table
    os.makedirs(out, exist_ok=True)
    path = os.path.join(out, "area_classes.txt")
    with open(path, "w") as handle:
        handle.write(f"Cell area by class, final.def against the synthesized netlist {args.build}/synth/ppe.v.\n"
                     "A synthesized cell counts at its synthesized size; the scan swap and later resizing are\n"
                     "counted apart. Repeater classes as in repeater_causes.txt. Spare cells are a class of their\n"
                     "own, whatever their kind.\n\n")
        handle.write(f"{'class':54s} {'cells':>7s} {'area um2':>11s} {'share':>6s}\n")
        for name in sorted(totals, key=lambda n: (n in OUTSIDE, -totals[n][1])):
            count, value = totals[name]
            share = "" if name in OUTSIDE else f"{100 * value / inside:5.1f}%"
            counted = "" if name.startswith(("scan swap", "upsizing", "downsizing")) else f"{count:7d}"
            handle.write(f"{name:54s} {counted:>7s} {value:11.1f} {share:>6s}\n")
        handle.write(f"\n{'cell area without taps, fill and decap':54s} {'':7s} {inside:11.1f}\n")
        handle.write(f"{'sign-off cell_area_um2':54s} {'':7s} {figures['cell_area_um2']:11.1f}\n")
        handle.write(f"{'repeaters besides clock trees, hold buffers and spares':54s} {repeaters:7d}\n")
        handle.write(f"{'buffers and inverters that layout added':54s} {len(classes.repeaters):7d}\n")
        handle.write(f"{'synthesized cells no longer in the layout':54s} {len(removed):7d} {removed_area:11.1f}\n")
    log(f"wrote {path}")
    print(f"area_classes: figure cell_area_um2 {inside:.1f}")
    print(f"area_classes: figure repeaters {repeaters}")
    print(f"area_classes: figure layout_buffers {len(classes.repeaters)}")
    print(f"area_classes: figure spare_cells {spares}")
    print(f"area_classes: figure spare_area_um2 {spare_area:.1f}")
    for text in failed:
        log(f"FAIL {text}")
    return 1 if failed else 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (MeasureError, OSError, json.JSONDecodeError) as error:
        log(f"ERROR {error}")
        sys.exit(2)

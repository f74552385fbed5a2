#!/usr/bin/env python3
# Causes of the repeaters, class by class
import argparse
import os
import re
import statistics
import sys
from collections import Counter

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from layout_db import (STAGE_NAMES, Classes, Layout, Log, MeasureError, Netlist, first_stage, lef_paths,  # noqa: E402
                       read_lef, read_limits, synthesized)

log = Log("repeater_causes")
ORIGIN = re.compile(r"^(.*?)(\d*)$")
LOW_LAYERS = ("met1", "met2")
WORST = 10


def describe(classes, layout, root, tree, limits, name):
    members = [inst for inst in tree["repeaters"] if classes.group(inst) == f"repeaters: {name}"]
    layers = Counter()
    for net in tree["nets"]:
        for layer, length in layout.lengths.get(net, {}).items():
            layers[layer] += length / layout.dbu
    routed = sum(layers.values())
    low = sum(layers[layer] for layer in LOW_LAYERS)
    origins = Counter(f"{ORIGIN.match(inst.rsplit('/', 1)[-1]).group(1)}@{STAGE_NAMES[classes.first[inst]]}"
                      for inst in members)
    over = [item for inst in members + [tree["driver"][0]] + [i for i, _ in tree["leaves"]]
            for item in limits.get(inst, [])]
    worst = max(over, key=lambda item: item[2] - item[1]) if over else None
    return {"root": root, "driver": "/".join(tree["driver"]), "repeaters": len(members),
            "fanout": len(tree["leaves"]), "span": tree["span"], "routed": routed,
            "low_share": low / routed if routed else 0.0, "layers": layers, "origins": origins,
            "over": len(over), "worst": worst}


def main():
    parser = argparse.ArgumentParser(description="Read each repeater class's cause from its worst nets.")
    parser.add_argument("build", nargs="?", default="build")
    parser.add_argument("signoff", nargs="?", default="build/signoff/ppe")
    parser.add_argument("--out", default="build/measure/power_report")
    args = parser.parse_args()

    layout_dir = os.path.join(args.build, "layout")
    limits = read_limits(os.path.join(layout_dir, "detail_route_limits.rpt"))
    log(f"{sum(len(v) for v in limits.values())} pins over a limit after detailed routing")
    layout = Layout(os.path.join(layout_dir, "final.def"), log, routes=True)
    if not layout.lengths:
        raise MeasureError("final.def holds no routed wire")
    classes = Classes(Netlist(layout, read_lef(lef_paths(args.build))),
                      synthesized(os.path.join(args.build, "synth", "ppe.v"), log), first_stage(layout_dir, log), log)

    # Describe every driven net by its repeater class
    by_class = {}
    for root, tree in classes.trees.items():
        for inst in tree["repeaters"]:
            group = classes.group(inst)
            if group.startswith("repeaters"):
                by_class.setdefault(group[11:], set()).add(root)
    log(f"{len(classes.trees)} driven nets in {len(by_class)} classes")

    os.makedirs(args.out, exist_ok=True)
    path = os.path.join(args.out, "repeater_causes.txt")
    with open(path, "w") as handle:
        handle.write("Repeaters by class on final.def, with the nets that hold the most of them. A net that holds\n"
                     "repeaters of setup repair besides others is listed under both, with the count of each.\n"
                     "span: half-perimeter of the pins' bounding box; routed: the net's wires after its repeaters,\n"
                     "all pieces added; low: share on met1 and met2; origin: name prefix @ stage where the name first\n"
                     "appears; over: pins of the net over a slew or load limit in detail_route_limits.rpt (before the\n"
                     "ECO, whose repair uses a 10% slew and load margin; global route's repair uses 20%).\n")
        for name in sorted(by_class, key=lambda n: -len(by_class[n])):
            nets = [describe(classes, layout, root, classes.trees[root], limits, name) for root in by_class[name]]
            nets = [net for net in nets if net["repeaters"]]
            count = sum(net["repeaters"] for net in nets)
            origins = Counter()
            for net in nets:
                origins.update(net["origins"])
            ratios = [net["routed"] / net["span"] for net in nets if net["span"] > 10]
            handle.write(f"\n{name}: {count} repeaters on {len(nets)} nets\n")
            handle.write(f"  median fanout {statistics.median(n['fanout'] for n in nets):.0f}, "
                         f"median span {statistics.median(n['span'] for n in nets):.0f} um, "
                         f"median routed/span {statistics.median(ratios) if ratios else 0:.2f}, "
                         f"met1+met2 {100 * sum(n['low_share'] * n['routed'] for n in nets) / max(1e-9, sum(n['routed'] for n in nets)):.0f}% "
                         f"of {sum(n['routed'] for n in nets) / 1000:.1f} mm routed, "
                         f"{sum(1 for n in nets if n['over'])} nets over a limit before the ECO\n")
            handle.write("  origin: " + ", ".join(f"{key} {value}" for key, value in origins.most_common(8)) + "\n")
            handle.write(f"  {'repeaters':>9s} {'fanout':>6s} {'span':>7s} {'routed':>8s} {'low':>4s}  "
                         f"{'over':>4s}  driver / main origin / worst pin before the ECO\n")
            for net in sorted(nets, key=lambda n: -n["repeaters"])[:WORST]:
                origin = net["origins"].most_common(1)[0][0]
                worst = (f"{net['worst'][0]} {net['worst'][2]:.2f} of {net['worst'][1]:.2f}"
                         if net["worst"] else "-")
                handle.write(f"  {net['repeaters']:9d} {net['fanout']:6d} {net['span']:7.0f} {net['routed']:8.0f} "
                             f"{100 * net['low_share']:3.0f}%  {net['over']:4d}  {net['driver']} / {origin} / {worst}\n")
    log(f"wrote {path}")
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (MeasureError, OSError, statistics.StatisticsError) as error:
        log(f"ERROR {error}")
        sys.exit(2)

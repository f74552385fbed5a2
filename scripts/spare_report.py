#!/usr/bin/env python3
"""Spare cells of a layout: clusters, cells, area, reach and use, by unit region."""

import argparse
import collections
import math
import re
import sys

SPARE_PREFIX = "spare_"
CLUSTER = re.compile(r"^spare_(\d+)_(\d+)_")
TIE_NET = re.compile(r"^spare_\d+_\d+_lo_\d+$")
SKIPPED_MASTERS = re.compile(r"__(decap|fill|tapvpwrvgnd)")
UNIT = re.compile(r"^\\?(u_[A-Za-z0-9]+)")


def read_lef_sizes(paths):
    sizes = {}
    for path in paths:
        master = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if len(words) >= 2 and words[0] == "MACRO":
                    master = words[1]
                elif master and len(words) >= 4 and words[0] == "SIZE":
                    sizes[master] = (float(words[1]), float(words[3]))
                    master = None
    return sizes


def read_def(path):
    components = {}
    nets = collections.defaultdict(list)
    units = 1000
    section = None
    net = None
    with open(path) as def_file:
        statement = ""
        for line in def_file:
            stripped = line.strip()
            if stripped.startswith("UNITS DISTANCE MICRONS"):
                units = int(stripped.split()[3])
            if stripped.startswith("COMPONENTS "):
                section = "components"
                continue
            if stripped.startswith("END COMPONENTS") or stripped.startswith("END NETS"):
                section = None
                continue
            if stripped.startswith("NETS "):
                section = "nets"
                continue
            if section is None:
                continue
            statement += " " + stripped
            if not stripped.endswith(";"):
                continue
            words = statement.split()
            statement = ""
            if section == "components" and words[0] == "-":
                place = re.search(r"\+ (?:PLACED|FIXED|FIRM) \( (-?\d+) (-?\d+) \)", " ".join(words))
                if place:
                    components[words[1]] = (words[2], int(place.group(1)) / units, int(place.group(2)) / units)
            elif section == "nets" and words[0] == "-":
                net = words[1]
                for inst, pin in re.findall(r"\( (\S+) (\S+) \)", " ".join(words)):
                    if inst != "PIN":
                        nets[net].append((inst, pin))
    return components, nets


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file")
    parser.add_argument("--lef", action="append", required=True, help="cell LEF, for the cells' sizes")
    parser.add_argument("--reach", type=float, help="fail when a logic cell lies farther than this from a cluster (um)")
    parser.add_argument("--near", nargs="*", default=[], metavar="INSTANCE",
                        help="list the nearest clusters to these cells, with their free spares")
    args = parser.parse_args()

    print(f"spare_report: reading {args.def_file}", flush=True)
    sizes = read_lef_sizes(args.lef)
    components, nets = read_def(args.def_file)
    if not components:
        sys.exit("spare_report: no placed component in the DEF")

    # Group the spares by cluster
    clusters = collections.defaultdict(list)
    for name, (master, x, y) in components.items():
        match = CLUSTER.match(name)
        if match:
            clusters[(int(match.group(1)), int(match.group(2)))].append(name)
        elif name.startswith(SPARE_PREFIX):
            sys.exit(f"spare_report: spare {name} has no cluster in its name")
    if not clusters:
        sys.exit("spare_report: the layout holds no spare cell")
    area = 0.0
    kinds = collections.Counter()
    centres = {}
    for key, names in clusters.items():
        xs = []
        ys = []
        for name in names:
            master, x, y = components[name]
            if master not in sizes:
                sys.exit(f"spare_report: no size for {master}")
            width, height = sizes[master]
            area += width * height
            kinds[master] += 1
            xs.append(x + width / 2)
            ys.append(y + height / 2)
        centres[key] = (sum(xs) / len(xs), sum(ys) / len(ys))

    # Find how far each logic cell lies from its nearest cluster, and the unit around each cluster
    farthest = (0.0, None)
    near_units = collections.defaultdict(collections.Counter)
    points = list(centres.items())
    bucket = 100.0
    grid = collections.defaultdict(list)
    for key, (x, y) in points:
        grid[(int(x // bucket), int(y // bucket))].append((key, x, y))
    for name, (master, x, y) in components.items():
        if name.startswith(SPARE_PREFIX) or SKIPPED_MASTERS.search(master) or master not in sizes:
            continue
        best = None
        ring = 0
        while best is None or ring * bucket < best[0] + bucket:
            cx, cy = int(x // bucket), int(y // bucket)
            for gx in range(cx - ring, cx + ring + 1):
                for gy in range(cy - ring, cy + ring + 1):
                    if max(abs(gx - cx), abs(gy - cy)) != ring:
                        continue
                    for key, px, py in grid.get((gx, gy), ()):
                        distance = math.hypot(px - x, py - y)
                        if best is None or distance < best[0]:
                            best = (distance, key)
            ring += 1
        if best[0] > farthest[0]:
            farthest = (best[0], name)
        unit = UNIT.match(name)
        if unit and best[0] < 60.0:
            near_units[best[1]][unit.group(1)] += 1
    if farthest[1] is None:
        sys.exit("spare_report: no logic cell to measure the reach from")

    # Find the spares in use: an input off its tie net, or a connected output
    pins_of = collections.defaultdict(list)
    for net, pins in nets.items():
        for inst, pin in pins:
            if inst.startswith(SPARE_PREFIX):
                pins_of[inst].append((pin, net))
    used = set()
    for name, pins in pins_of.items():
        if "_tie_" in name:
            continue
        for pin, net in pins:
            if not TIE_NET.match(net):
                used.add(name)

    # Report
    print(f"spare_report: {len(clusters)} clusters, {sum(len(n) for n in clusters.values())} cells, {area:.0f} um2")
    for master, count in sorted(kinds.items()):
        print(f"spare_report:   {master:32s} {count:5d}")
    print(f"spare_report: farthest logic cell from a cluster {farthest[0]:.1f} um ({farthest[1]})")
    by_region = collections.defaultdict(lambda: [0, 0])
    for key, names in clusters.items():
        region = near_units[key].most_common(1)[0][0] if near_units[key] else "(no unit within 60 um)"
        for name in names:
            if "_tie_" in name:
                continue
            by_region[region][0] += 1
            by_region[region][1] += name in used
    print(f"spare_report: {'region':24s} {'spares':>7s} {'used':>5s} {'left':>6s}")
    for region, (count, in_use) in sorted(by_region.items()):
        print(f"spare_report: {region:24s} {count:7d} {in_use:5d} {count - in_use:6d}")
    for name in sorted(used):
        print(f"spare_report: used {name} {components[name][0]}")
    for name in args.near:
        if name not in components:
            print(f"spare_report: FAIL: no cell {name}")
            return 1
        master, x, y = components[name]
        ranked = sorted(centres.items(), key=lambda item: math.hypot(item[1][0] - x, item[1][1] - y))
        for key, (px, py) in ranked[:3]:
            free = collections.Counter(components[spare][0].split("__")[1] for spare in clusters[key]
                                       if spare not in used and "_tie_" not in spare)
            listing = " ".join(f"{kind}x{count}" for kind, count in sorted(free.items()))
            print(f"spare_report: near {name}: cluster {key[0]:02d}_{key[1]:02d} at "
                  f"{math.hypot(px - x, py - y):.0f} um, free {listing}")
    if args.reach is not None and farthest[0] > args.reach:
        print(f"spare_report: FAIL: {farthest[1]} lies {farthest[0]:.1f} um from a cluster, over {args.reach} um")
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())

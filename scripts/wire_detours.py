#!/usr/bin/env python3
# Estimated against routed wire of the nets that the ECO repaired
import argparse
import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from layout_db import (MACRO, SRAM_INPUTS, Classes, Layout, Log, MeasureError, Netlist, first_stage,  # noqa: E402
                       lef_paths, need, read_lef, synthesized)

log = Log("wire_detours")
PERCENTILES = (50, 90, 95, 99, 100)
MINIMUM_UM = 20.0
WORST = 25


def spanning_length(points):
    """Rectilinear minimum spanning tree over the pins, the upper bound of the Steiner estimate."""
    if len(points) < 2:
        return 0.0
    distance = {index: abs(points[index][0] - points[0][0]) + abs(points[index][1] - points[0][1])
                for index in range(1, len(points))}
    total = 0.0
    while distance:
        nearest = min(distance, key=distance.get)
        total += distance.pop(nearest)
        x, y = points[nearest]
        for index in distance:
            distance[index] = min(distance[index], abs(points[index][0] - x) + abs(points[index][1] - y))
    return total


def guide_lengths(path, wanted):
    """Length of each wanted net's global-route guide: the long side less the short side of each box."""
    lengths = {}
    with open(need(path, "global-route guide")) as handle:
        net = None
        for number, line in enumerate(handle, 1):
            words = line.split()
            if len(words) == 1 and words[0] not in "()":
                net = words[0].replace("\\", "")
            elif words == ["("] or words == [")"]:
                continue
            elif len(words) == 5 and net is not None:
                if net in wanted:
                    width = abs(int(words[2]) - int(words[0]))
                    height = abs(int(words[3]) - int(words[1]))
                    lengths[net] = lengths.get(net, 0) + max(width, height) - min(width, height)
            else:
                raise MeasureError(f"{path}:{number}: cannot read '{line.strip()[:80]}'")
    return lengths


def percentile(values, share):
    ordered = sorted(values)
    return ordered[min(len(ordered) - 1, int(round(share / 100 * (len(ordered) - 1))))]


def main():
    parser = argparse.ArgumentParser(description="Compare estimated and routed wire on the nets repaired after routing.")
    parser.add_argument("build", nargs="?", default="build")
    parser.add_argument("signoff", nargs="?", default="build/signoff/ppe")
    parser.add_argument("--out", default="build/measure/power_report")
    args = parser.parse_args()

    # Find the repeaters that the ECO put in
    layout_dir = os.path.join(args.build, "layout")
    cells = read_lef(lef_paths(args.build))
    final = Netlist(Layout(os.path.join(layout_dir, "final.def"), log), cells)
    classes = Classes(final, synthesized(os.path.join(args.build, "synth", "ppe.v"), log),
                      first_stage(layout_dir, log), log)
    added = {inst for inst in classes.repeaters if classes.first[inst] == "eco"
             and not inst.rsplit("/", 1)[-1].startswith("hold")}
    if not added:
        raise MeasureError("the ECO added no repeater, so there is no net to compare")

    # Trace each up to the driver that was there before the ECO
    drivers = set()
    for inst in added:
        for _ in range(100):
            net = classes.input_net(inst)
            inst, pin = final.driver.get(net, ("PIN", net))
            if inst not in added:
                drivers.add((inst, pin))
                break
    routed = Netlist(Layout(os.path.join(layout_dir, "detail_route.def"), log, routes=True), cells)
    by_driver = {driver: net for net, driver in routed.driver.items()}
    nets = sorted({by_driver[driver] for driver in drivers if driver in by_driver})
    log(f"{len(added)} repeaters of the ECO on {len(nets)} nets of detail_route.def "
        f"({len(drivers) - len(nets)} drivers not found there)")
    layout = routed.layout
    driven = [net for net in layout.lengths if net in routed.driver and routed.loads.get(net)]
    guides = guide_lengths(os.path.join(layout_dir, "global_route.guide"), set(driven))

    # Compare each net's estimate with its routed wire
    repaired = set(nets)
    everything = []
    for net in driven:
        pins = [routed.driver[net]] + routed.loads[net]
        estimate = spanning_length([routed.position(*pin) for pin in pins])
        layers = {layer: length / layout.dbu for layer, length in layout.lengths[net].items()}
        wire = sum(layers.values())
        sram = any(i != "PIN" and MACRO.match(routed.master(i)) and SRAM_INPUTS.match(p) for i, p in routed.loads[net])
        everything.append({"net": net, "estimate": estimate, "guide": guides.get(net, 0) / layout.dbu, "wire": wire,
                           "layers": layers, "sram": sram, "fanout": len(pins) - 1, "driver": "/".join(pins[0])})
    missing = repaired - {row["net"] for row in everything}
    if missing:
        raise MeasureError(f"{len(missing)} repaired nets have no routed wire in detail_route.def, such as {sorted(missing)[:3]}")
    everything = [row for row in everything if row["estimate"] >= MINIMUM_UM]
    measured = [row for row in everything if row["net"] in repaired]
    rows = measured
    log(f"{len(everything)} routed nets compared")

    # Write the distribution and the worst detours
    os.makedirs(args.out, exist_ok=True)
    path = os.path.join(args.out, "wire_detours.txt")
    with open(path, "w") as handle:
        handle.write("Nets that the ECO repaired, as they stood in detail_route.def before it.\n"
                     "estimate: rectilinear spanning tree over the net's pins (the Steiner estimate of\n"
                     "estimate_parasitics -placement is at most this); guide: global-route guide length;\n"
                     f"routed: the net's detailed wires. Nets under {MINIMUM_UM:.0f} um of estimate are left out.\n\n")
        handle.write(f"{'routed / estimate':34s} {'nets':>6s} " + " ".join(f"{'p' + str(p) if p < 100 else 'max':>6s}"
                                                                   for p in PERCENTILES) + "\n")
        for name, subset, key in (("repaired by the ECO", measured, "estimate"),
                                  ("repaired, into SRAM inputs", [r for r in measured if r["sram"]], "estimate"),
                                  ("every routed net", everything, "estimate"),
                                  ("every net into SRAM inputs", [r for r in everything if r["sram"]], "estimate"),
                                  ("routed / guide, repaired", [r for r in measured if r["guide"]], "guide"),
                                  ("routed / guide, every net", [r for r in everything if r["guide"]], "guide")):
            ratios = [row["wire"] / row[key] for row in subset]
            values = " ".join(f"{percentile(ratios, p):6.2f}" for p in PERCENTILES) if ratios else "  none"
            handle.write(f"{name:34s} {len(ratios):6d} {values}\n")
        low = sum(r["layers"].get("met1", 0) + r["layers"].get("met2", 0) for r in measured)
        handle.write(f"\nRepaired nets: {len(measured)}, {sum(r['wire'] for r in measured) / 1000:.1f} mm routed against "
                     f"{sum(r['estimate'] for r in measured) / 1000:.1f} mm estimated, "
                     f"{100 * low / sum(r['wire'] for r in measured):.0f}% of it on met1 and met2\n")
        handle.write(f"\n{WORST} worst detours of the repaired nets by routed / estimate\n")
        handle.write(f"{'net':34s} {'fanout':>6s} {'estimate':>8s} {'guide':>7s} {'routed':>7s} {'ratio':>6s} "
                     f"{'met1+2':>6s}  layers; driver\n")
        for row in sorted(measured, key=lambda r: -r["wire"] / r["estimate"])[:WORST]:
            low = row["layers"].get("met1", 0) + row["layers"].get("met2", 0)
            layers = ", ".join(f"{layer} {100 * length / row['wire']:.0f}%"
                               for layer, length in sorted(row["layers"].items()))
            handle.write(f"{row['net'][:34]:34s} {row['fanout']:6d} {row['estimate']:8.0f} {row['guide']:7.0f} "
                         f"{row['wire']:7.0f} {row['wire'] / row['estimate']:6.2f} {100 * low / row['wire']:5.0f}%  "
                         f"{layers}; {row['driver']}{'  (SRAM)' if row['sram'] else ''}\n")
    log(f"wrote {path}")
    print(f"wire_detours: figure repaired_nets {len(rows)}")
    print(f"wire_detours: figure ratio_p95 {percentile([r['wire'] / r['estimate'] for r in measured], 95):.2f}")
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (MeasureError, OSError) as error:
        log(f"ERROR {error}")
        sys.exit(2)

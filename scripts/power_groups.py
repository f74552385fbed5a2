#!/usr/bin/env python3
# Sign-off power by group
import argparse
import json
import os
import sys
import tomllib

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from layout_db import (Classes, Layout, Log, MeasureError, Netlist, first_stage, lef_paths, need,  # noqa: E402
                       read_lef, synthesized, unit_of)

log = Log("power_groups")
TOLERANCE_MW = 0.01


def read_instances(path):
    rows = {}
    with open(need(path, "sign-off power table")) as handle:
        header = handle.readline().rstrip("\n").split("\t")
        if header != ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]:
            raise MeasureError(f"{path}: unexpected header {header}")
        for number, line in enumerate(handle, 2):
            fields = line.rstrip("\n").split("\t")
            try:
                values = [float(value) * 1e3 for value in fields[2:6]]
            except ValueError:
                values = []
            if len(fields) != 6 or len(values) != 4:
                raise MeasureError(f"{path}:{number}: cannot read '{line.strip()[:80]}'")
            if abs(sum(values[:3]) - values[3]) > 1e-9 + 1e-6 * abs(values[3]):
                raise MeasureError(f"{path}:{number}: parts do not add up to the total")
            if fields[0] in rows:
                raise MeasureError(f"{path}:{number}: {fields[0]} listed twice")
            rows[fields[0]] = (fields[1], values)
    if not rows:
        raise MeasureError(f"{path} lists no instance")
    return rows


def group_of(classes, inst):
    group = classes.group(inst)
    if group == "flops":
        return f"flops: {unit_of(inst)}"
    if group == "logic":
        return "logic: synthesized" if inst in classes.synth else "logic: made by repair (rebuilt, cloned)"
    return group


def main():
    parser = argparse.ArgumentParser(description="Group sign-off's own instance power by class.")
    parser.add_argument("build", nargs="?", default="build")
    parser.add_argument("signoff", nargs="?", default="build/signoff/ppe")
    parser.add_argument("--limits", default="signoff/ppe.limits.toml")
    parser.add_argument("--out", default="build/measure/power_report")
    args = parser.parse_args()
    out = args.out

    # Read sign-off's figures and its per-instance table
    with open(need(os.path.join(args.signoff, "report.json"), "sign-off report")) as handle:
        figures = json.load(handle).get("figures", {})
    for key in ("power_mw", "macro_power_mw", "internal_power_mw", "switching_power_mw", "leakage_power_mw"):
        if key not in figures:
            raise MeasureError(f"sign-off report has no figure {key}")
    with open(need(args.limits, "limits"), "rb") as handle:
        allowance = tomllib.load(handle).get("power", {}).get("macro_mw", {})
    log("reading power/instances.tsv")
    rows = read_instances(os.path.join(args.signoff, "power", "instances.tsv"))
    log(f"{len(rows)} instances with power")

    # Sort the layout's instances into groups
    layout = Layout(os.path.join(args.build, "layout", "final.def"), log)
    netlist = Netlist(layout, read_lef(lef_paths(args.build)))
    classes = Classes(netlist, synthesized(os.path.join(args.build, "synth", "ppe.v"), log),
                      first_stage(os.path.join(args.build, "layout"), log), log)
    unknown = sorted(set(rows) - set(layout.components))
    if unknown or len(rows) != len(layout.components):
        raise MeasureError(f"power table and final.def differ: {len(rows)} against {len(layout.components)} "
                           f"instances, {len(unknown)} unknown, such as {unknown[:3]}")

    # Add up each group
    totals = {}
    for inst, (cell, values) in rows.items():
        group = group_of(classes, inst)
        entry = totals.setdefault(group, [0, 0.0, 0.0, 0.0, 0.0])
        entry[0] += 1
        for index, value in enumerate(values):
            entry[index + 1] += value
    macros = [cell for cell, _ in rows.values() if cell in allowance]
    added = sum(allowance[cell] for cell in macros)
    if macros:
        totals["SRAM macros: sign-off's fixed allowance"] = [len(macros), 0.0, 0.0, 0.0, added]

    # Hold the sums to sign-off's figures
    grand = [sum(entry[index] for entry in totals.values()) for index in range(1, 5)]
    checks = [("internal", grand[0], figures["internal_power_mw"]), ("switching", grand[1], figures["switching_power_mw"]),
              ("leakage", grand[2], figures["leakage_power_mw"]), ("total", grand[3], figures["power_mw"])]
    sram = sum(entry[4] for group, entry in totals.items() if group.startswith("SRAM"))
    checks.append(("SRAM macros", sram, figures["macro_power_mw"]))
    failed = [f"{name} {mine:.4f} mW against sign-off's {theirs:.4f} mW" for name, mine, theirs in checks
              if abs(mine - theirs) > TOLERANCE_MW]

    # Write the table
    os.makedirs(out, exist_ok=True)
    path = os.path.join(out, "power_groups.txt")
    with open(path, "w") as handle:
        handle.write(f"Power by group, from {args.signoff}/power/instances.tsv (sign-off's typical corner, "
                     f"workload of {figures.get('workload_ns', 0):,.0f} ns)\n")
        handle.write("Groups from final.def; repeater classes as in repeater_causes.txt.\n\n")
        handle.write(f"{'group':48s} {'cells':>7s} {'internal':>9s} {'switching':>9s} {'leakage':>8s} "
                     f"{'total mW':>9s} {'share':>6s}\n")
        for group in sorted(totals, key=lambda g: -totals[g][4]):
            count, internal, switching, leakage, total = totals[group]
            handle.write(f"{group:48s} {count:7d} {internal:9.3f} {switching:9.3f} {leakage:8.4f} {total:9.3f} "
                         f"{100 * total / grand[3]:5.1f}%\n")
        handle.write(f"{'all':48s} {len(rows):7d} {grand[0]:9.3f} {grand[1]:9.3f} {grand[2]:8.4f} {grand[3]:9.3f}\n\n")
        for name, prefix in (("all flops", "flops"), ("survivor unit flops", "flops: u_search/g_su"),
                             ("repeaters besides clock trees and hold buffers", "repeaters")):
            parts = [entry for group, entry in totals.items() if group.startswith(prefix)]
            handle.write(f"{name:48s} {sum(p[0] for p in parts):7d} {sum(p[1] for p in parts):9.3f} "
                         f"{sum(p[2] for p in parts):9.3f} {sum(p[3] for p in parts):8.4f} "
                         f"{sum(p[4] for p in parts):9.3f} {100 * sum(p[4] for p in parts) / grand[3]:5.1f}%\n")
        handle.write(f"{'all but SRAM macros':48s} {'':7s} {'':9s} {'':9s} {'':8s} {grand[3] - sram:9.3f}\n\n")
        for name, mine, theirs in checks:
            handle.write(f"{name:12s} {mine:10.4f} mW, sign-off {theirs:10.4f} mW\n")
    log(f"wrote {path}")
    print(f"power_groups: figure power_mw {grand[3]:.3f}")
    print(f"power_groups: figure non_sram_power_mw {grand[3] - sram:.3f}")
    for text in failed:
        log(f"FAIL {text}")
    if failed:
        return 1
    log(f"PASS the groups add up to sign-off's {figures['power_mw']:.3f} mW")
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (MeasureError, OSError, json.JSONDecodeError, tomllib.TOMLDecodeError) as error:
        log(f"ERROR {error}")
        sys.exit(2)

#!/usr/bin/env python3
# Layout measurements and their summary
import argparse
import os
import re
import subprocess
import sys
import time

SCRIPTS = os.path.dirname(os.path.abspath(__file__))
FIGURE = re.compile(r"^(measure_\w+): figure (\S+) (\S+)$")
STAGES = ["final", "detail_route", "cts", "place"]
UNREPAIRED = {"floorplan.def", "place.def"}
TIME_LIMIT = 900


def log(text):
    print(f"measure_summary: {text}", flush=True)


class Summary:
    def __init__(self):
        self.figures = []
        self.errors = []
        self.sources = []

    def figure(self, name, value):
        if any(known == name for known, _ in self.figures):
            self.errors.append(f"figure {name} given twice")
        self.figures.append((name, value))

    def value(self, name):
        return next((value for known, value in self.figures if known == name), None)


def run(summary, step, command, log_path, expected, environment=None, rename=None):
    log(f"{step}: {' '.join(command)}")
    started = time.time()
    try:
        result = subprocess.run(command, capture_output=True, text=True, timeout=TIME_LIMIT,
                                env=dict(os.environ, **(environment or {})))
    except (OSError, subprocess.TimeoutExpired) as error:
        summary.errors.append(f"{step}: {error}")
        log(f"{step}: ERROR {error}")
        return
    output = result.stdout + result.stderr
    with open(log_path, "w") as handle:
        handle.write(output)

    # Show the step's own lines and any tool error, and collect its figures
    found = set()
    for line in output.splitlines():
        if line.startswith(("measure_", "check_cells")) or "ERROR" in line:
            print(f"  {line}", flush=True)
        match = FIGURE.match(line)
        if match:
            name = (rename or {}).get(match.group(2), match.group(2))
            summary.figure(name, match.group(3))
            found.add(match.group(2))
    log(f"{step}: exit {result.returncode} after {time.time() - started:.0f} s, log in {log_path}")
    if result.returncode:
        summary.errors.append(f"{step} failed (exit {result.returncode}), see {log_path}")
    missing = sorted(set(expected) - found)
    if missing:
        summary.errors.append(f"{step} gave no figure {', '.join(missing)}")


def main():
    parser = argparse.ArgumentParser(description="Measure the final layout and write the summary of its figures.")
    parser.add_argument("--layout-dir", default="build/layout")
    parser.add_argument("--def", dest="def_file", help="layout to measure (default: the latest stage's DEF)")
    parser.add_argument("--netlist", help="routed netlist to check as well (default: final.v beside final.def)")
    parser.add_argument("--out", default="build/measure")
    parser.add_argument("--states", type=int, default=int(os.environ.get("N_STATES", "0") or 0))
    parser.add_argument("--synthesis", default="build/synth/ppe.v")
    parser.add_argument("--approved", default="cells/approved.txt")
    parser.add_argument("--hold-prefix", default="hold")
    parser.add_argument("--hold-limit", type=float, default=2.0, help="percent of the standard-cell area")
    parser.add_argument("--hold-repaired", choices=["auto", "yes", "no"], default="auto",
                        help="whether hold repair ran on the layout (auto: yes after placement)")
    args = parser.parse_args()
    os.makedirs(args.out, exist_ok=True)
    summary = Summary()

    # Choose the layout and the netlists
    def_file = args.def_file
    if not def_file:
        def_file = next((os.path.join(args.layout_dir, f"{stage}.def") for stage in STAGES
                         if os.path.exists(os.path.join(args.layout_dir, f"{stage}.def"))), None)
    netlist = args.netlist
    if not netlist and def_file and os.path.basename(def_file) == "final.def":
        candidate = os.path.join(os.path.dirname(def_file), "final.v")
        netlist = candidate if os.path.exists(candidate) else None
    if not def_file or not os.path.isfile(def_file):
        summary.errors.append(f"no layout to measure: {def_file or 'no layout DEF of any stage in ' + args.layout_dir}")
    else:
        stamp = time.strftime("%Y-%m-%d %H:%M:%S", time.gmtime(os.path.getmtime(def_file)))
        summary.sources.append(f"layout {def_file} (written {stamp} UTC)")
        log(f"measuring {def_file}")
        if os.path.basename(def_file) != "final.def":
            log(f"note: {def_file} is not the final layout")
        for stage in STAGES:
            earlier = os.path.join(os.path.dirname(def_file), f"{stage}.def")
            if os.path.exists(earlier) and os.path.getmtime(earlier) > os.path.getmtime(def_file):
                log(f"note: {earlier} is newer than {def_file}, which may be out of date")
        stem = os.path.splitext(os.path.basename(def_file))[0]
        def_netlist = os.path.join(args.out, f"{stem}.v")
        summary.sources.append(f"netlist {def_netlist} (written from the layout)")
        if netlist:
            summary.sources.append(f"netlist {netlist} (the router's)")
        repaired = args.hold_repaired == "yes" or (args.hold_repaired == "auto"
                                                   and os.path.basename(def_file) not in UNREPAIRED)
        layout = {"LAYOUT_DEF": def_file}
        openroad = ["openroad", "-no_splash", "-threads", "1", "-exit"]

        # Measure utilisation and hold share on the layout
        run(summary, "utilisation", openroad + [os.path.join(SCRIPTS, "measure_utilisation.tcl")],
            os.path.join(args.out, "utilisation.log"), ["utilisation_pct", "cell_area_um2", "macro_area_um2"], layout)
        run(summary, "hold", openroad + [os.path.join(SCRIPTS, "measure_hold.tcl")],
            os.path.join(args.out, "hold.log"), ["hold_share_pct", "hold_buffers", "hold_base_area_um2"],
            dict(layout, HOLD_PREFIX=args.hold_prefix, HOLD_LIMIT_PCT=str(args.hold_limit),
                 HOLD_REPAIRED="1" if repaired else "0"))

        # Check the cells of the netlists
        if os.path.exists(def_netlist):
            os.remove(def_netlist)
        run(summary, "netlist", openroad + [os.path.join(SCRIPTS, "measure_netlist.tcl")],
            os.path.join(args.out, "netlist.log"), [], dict(layout, MEASURE_NETLIST=def_netlist))
        if os.path.isfile(def_netlist):
            run(summary, "cells", [sys.executable, os.path.join(SCRIPTS, "measure_cells.py"), def_netlist,
                                   "--approved", args.approved],
                os.path.join(args.out, "cells.log"), ["offlist_cells"])
            units = [sys.executable, os.path.join(SCRIPTS, "measure_units.py"), def_netlist, "--synthesis",
                     args.synthesis, "-o", os.path.join(args.out, "units.txt")]
            run(summary, "units", units + (["--states", str(args.states)] if args.states else []),
                os.path.join(args.out, "units.log"), ["unit_cells", "flow_repeaters", "spare_cells", "survivor_units"])
        else:
            summary.errors.append(f"no netlist written from {def_file}")
        if netlist:
            run(summary, "router netlist cells", [sys.executable, os.path.join(SCRIPTS, "measure_cells.py"), netlist,
                                                  "--approved", args.approved],
                os.path.join(args.out, "cells_router.log"), ["offlist_cells"],
                rename={"offlist_cells": "offlist_cells_router", "offlist_cell_types": "offlist_cell_types_router"})

    # Hold the figures to their limits
    limits = [("hold_share_pct", "max", args.hold_limit), ("offlist_cells", "max", 0)]
    if netlist:
        limits.append(("offlist_cells_router", "max", 0))
    limit_lines = []
    for name, kind, bound in limits:
        value = summary.value(name)
        if value is None:
            summary.errors.append(f"no figure {name} to hold to its limit")
            limit_lines.append(f"limit {name} {kind} {bound} unmeasured")
            continue
        met = float(value) <= bound
        limit_lines.append(f"limit {name} {kind} {bound} {'met' if met else 'missed'}")
        if not met:
            summary.errors.append(f"{name} {value} is over its limit {bound}")

    # Write the summary
    result = "FAIL" if summary.errors else "PASS"
    lines = ["# Layout measurements, made by scripts/measure_summary.py", *summary.sources]
    lines += [f"figure {name} {value}" for name, value in summary.figures]
    lines += limit_lines + [f"error {error}" for error in summary.errors] + [f"result {result}"]
    path = os.path.join(args.out, "summary.txt")
    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    for error in summary.errors:
        log(f"FAIL {error}")
    log(f"{result}: {len(summary.figures)} figures written to {path}")
    return 1 if summary.errors else 0


if __name__ == "__main__":
    sys.exit(main())

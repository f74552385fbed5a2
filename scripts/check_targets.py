#!/usr/bin/env python3
# Release targets of the layout
import argparse
import fnmatch
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from layout_db import (MACRO, SPARE_CLASS, SPARE_PREFIX, Classes, Layout, MeasureError, Netlist,  # noqa: E402
                       lef_paths, need, read_lef, read_limits, synthesized)

# Release 1.1 targets
REPEATER_LIMIT = 35000
SLEW_PIN_LIMIT = 100
ECO_ROUND_LIMIT = 2
ECO_SETUP_DROP_NS = 0.1

# Release 1.2 rises over release 1.1's 39,371 repeaters and 197 slew pins
RELEASE_1_1_REPEATERS = 39371
RELEASE_1_1_SLEW_PINS = 197
REPEATER_RISE_PERCENT = 2
SLEW_RISE_PERCENT = 10
REPEATER_RISE_LIMIT = RELEASE_1_1_REPEATERS * (100 + REPEATER_RISE_PERCENT) // 100
SLEW_RISE_LIMIT = RELEASE_1_1_SLEW_PINS * (100 + SLEW_RISE_PERCENT) // 100

STAGE_LIMITS = re.compile(r"^detail_route: (\d+) slew, (\d+) load and (\d+) fanout violations$")
ECO_ROUND = re.compile(r"^(?:round (\d+)|final) slew (\d+) load (\d+) setup (-?\d+\.\d+) hold (-?\d+\.\d+)$")


def log(text):
    print(f"check_targets: {text}", flush=True)


def progress(text):
    log(f"  {text}")


# Repeaters besides clock trees, hold buffers and spare cells in the final layout
def repeaters(build):
    layout = Layout(os.path.join(build, "layout", "final.def"), progress)
    synth = synthesized(os.path.join(build, "synth", "ppe.v"), progress)
    cells = [name for name, master in synth.items() if not MACRO.match(master)]
    kept = sum(1 for name in cells if name in layout.components)
    if kept < len(cells) / 2:
        raise MeasureError(f"only {kept} of the {len(cells)} synthesized cells are in final.def, "
                           "so the layout does not come from this synthesis")
    # The stage where each cell first appears only splits setup repair from the other repeaters.
    classes = Classes(Netlist(layout, read_lef(lef_paths(build))), synth, {}, progress)
    count = sum(1 for inst in classes.repeaters if classes.group(inst).startswith("repeaters"))
    spare_area = sum(classes.area(inst) for inst in classes.spares)
    log(f"release_repeaters: {SPARE_CLASS} ({SPARE_PREFIX}*) {len(classes.spares)} cells of {spare_area:.1f} um2, "
        "left out of the repeaters")
    return count


# Pins over the slew limit after detailed routing, with the test controls' case analysis lifted
def slew_pins(build):
    report = os.path.join(build, "layout", "detail_route_limits.rpt")
    listed = sum(1 for pins in read_limits(report).values() for check, *_ in pins if check == "slew")
    stage_log = need(os.path.join(build, "layout", "detail_route.log"), "detailed-route log")
    with open(stage_log) as handle:
        counts = [int(match.group(1)) for match in map(STAGE_LIMITS.match, handle.read().splitlines()) if match]
    if len(counts) != 1:
        raise MeasureError(f"{stage_log} holds {len(counts)} lines of limit violations, expected one")
    # An empty report means no violation, so the stage's own count must confirm it.
    if counts[0] != listed:
        raise MeasureError(f"{stage_log} counts {counts[0]} pins over the slew limit, {report} lists {listed}")
    return listed


# Rounds of repair in the ECO, and its setup in each against the routed figure
def eco_rounds(build):
    path = need(os.path.join(build, "layout", "eco_rounds.rpt"), "ECO rounds report")
    rounds = []
    final = None
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            text = line.strip()
            if not text or text.startswith("#"):
                continue
            match = ECO_ROUND.match(text)
            if not match or final is not None:
                raise MeasureError(f"{path}:{number}: cannot read '{text[:80]}'")
            if match.group(1) is None:
                final = float(match.group(4))
            elif int(match.group(1)) != len(rounds) + 1:
                raise MeasureError(f"{path}:{number}: round {match.group(1)} after round {len(rounds)}")
            else:
                rounds.append(float(match.group(4)))
    if final is None:
        raise MeasureError(f"{path} has no final line")
    return rounds + [final]


# Bound on a count
def at_most(limit, noun):
    def bound(key, figure):
        log(f"{key}: figure {figure}, limit {limit}")
        return figure > limit, f"{figure} {noun} against at most {limit}"
    return bound


# Bounds on the ECO, whose first setup is the routed layout's, taken before the first round
def eco_bounds(key, setups):
    rounds = setups[:-1]
    lowest = round(min(setups), 3)
    bound = round(setups[0] - ECO_SETUP_DROP_NS, 3)
    trail = " -> ".join(f"{setup:+.3f}" for setup in setups)
    log(f"{key}: figure {len(rounds)} rounds, limit {ECO_ROUND_LIMIT}; "
        f"figure lowest setup {lowest:+.3f} ns, limit {bound:+.3f} ns (routed {setups[0]:+.3f} ns "
        f"less {ECO_SETUP_DROP_NS} ns)")
    return (len(rounds) > ECO_ROUND_LIMIT or lowest < bound,
            f"{len(rounds)} rounds of repair against at most {ECO_ROUND_LIMIT}, setup {trail} ns "
            f"against at least {bound:+.3f} ns")


# Targets by measurement, each measured once
TARGETS = [
    ("repeaters", repeaters, [
        ("release_repeaters", at_most(REPEATER_LIMIT, "repeaters"),
         "repeaters besides clock trees, hold buffers and spare cells in {layout}/final.def, "
         f"at most {REPEATER_LIMIT}"),
        ("release_repeaters_rise", at_most(REPEATER_RISE_LIMIT, "repeaters"),
         f"the same repeaters, at most {REPEATER_RISE_LIMIT}, which is {REPEATER_RISE_PERCENT}% over "
         f"release 1.1's {RELEASE_1_1_REPEATERS}"),
    ]),
    ("slew", slew_pins, [
        ("release_slew_after_routing", at_most(SLEW_PIN_LIMIT, "pins over the slew limit"),
         f"pins over the slew limit in {{layout}}/detail_route_limits.rpt, at most {SLEW_PIN_LIMIT}"),
        ("release_slew_rise_after_routing", at_most(SLEW_RISE_LIMIT, "pins over the slew limit"),
         f"the same pins, at most {SLEW_RISE_LIMIT}, which is {SLEW_RISE_PERCENT}% over "
         f"release 1.1's {RELEASE_1_1_SLEW_PINS}"),
    ]),
    ("eco", eco_rounds, [
        ("release_eco_rounds", eco_bounds,
         f"rounds of repair in {{layout}}/eco_rounds.rpt, at most {ECO_ROUND_LIMIT}, with setup never more than "
         f"{ECO_SETUP_DROP_NS} ns below the routed figure"),
    ]),
]


def read_pending(path):
    if not os.path.isfile(path):
        return []
    with open(path) as handle:
        return [line.split()[0] for line in map(str.strip, handle) if line and not line.startswith("#")]


def judge(key, missed, text, pending, pending_path):
    listed = any(fnmatch.fnmatchcase(key, row) for row in pending)
    if missed and listed:
        log(f"FAIL {key}: {text}, missed; listed in {pending_path}, so the target stays open")
    elif missed:
        log(f"FAIL {key}: {text}, missed")
    elif listed:
        log(f"FAIL {key}: {text}, met, but still listed in {pending_path}; remove its row")
    else:
        log(f"{key}: {text}, met")
    return missed or listed


def main():
    parser = argparse.ArgumentParser(description="Hold the layout to the release targets of its own measurement.")
    parser.add_argument("build", nargs="?", default="build")
    parser.add_argument("--pending", default="signoff/pending")
    parser.add_argument("--only", action="append", choices=[name for name, *_ in TARGETS],
                        help="run this measurement's targets alone (may be given more than once)")
    args = parser.parse_args()
    pending = read_pending(args.pending)

    # Run every check, even after one has failed
    failed = []
    groups = [group for group in TARGETS if not args.only or group[0] in args.only]
    checks = [key for *_, targets in groups for key, *_ in targets]
    for _, measure, targets in groups:
        for key, _, what in targets:
            log(f"{key}: {what.format(layout=os.path.join(args.build, 'layout'))}")
        try:
            figure = measure(args.build)
        except Exception as error:
            for key, *_ in targets:
                log(f"FAIL {key}: cannot measure, {error}")
                failed.append(key)
            continue
        for key, bound, _ in targets:
            missed, text = bound(key, figure)
            if judge(key, missed, text, pending, args.pending):
                failed.append(key)

    if failed:
        log(f"FAIL {len(failed)} of {len(checks)} targets: {', '.join(failed)}")
        return 1
    log(f"all {len(checks)} targets met")
    return 0


if __name__ == "__main__":
    sys.exit(main())

#!/usr/bin/env python3
# Insertion delays and minimum periods of the clock pins in the hand-off timing models
import argparse
import re
import sys

CLOCKS = ["clk", "axi_clk"]


def pin_block(text, pin):
    """The text of one pin group of the cell."""
    start = re.search(r'pin\s*\(\s*"?%s"?\s*\)\s*\{' % re.escape(pin), text)
    if not start:
        return None
    depth = 0
    for index in range(start.end() - 1, len(text)):
        if text[index] == "{":
            depth += 1
        elif text[index] == "}":
            depth -= 1
            if depth == 0:
                return text[start.end():index]
    return None


def timing_groups(block):
    """Each timing group of a pin, as its text."""
    groups = []
    for match in re.finditer(r"timing\s*\(\s*\)\s*\{", block):
        depth = 0
        for index in range(match.end() - 1, len(block)):
            if block[index] == "{":
                depth += 1
            elif block[index] == "}":
                depth -= 1
                if depth == 0:
                    groups.append(block[match.end():index])
                    break
    return groups


def first_value(group, table):
    match = re.search(table + r'\s*\([^)]*\)\s*\{\s*values\s*\(\s*"([^"]+)"', group)
    if not match:
        return None
    return float(match.group(1).split(",")[0])


def clock_periods(path):
    """The period of each clock that the constraint file creates."""
    periods = {}
    with open(path) as handle:
        for line in handle:
            match = re.match(r"create_clock\s+-name\s+(\S+)\s+-period\s+(\S+)", line)
            if match:
                periods[match.group(1)] = float(match.group(2))
    return periods


parser = argparse.ArgumentParser(description="Clock figures of the hand-off timing models")
parser.add_argument("models", nargs="+", help="ppe_CORNER.lib files")
parser.add_argument("--sdc", action="append", default=[], help="ppe_MODE.sdc of a grade, against whose "
                    "periods each minimum period is compared")
parser.add_argument("--out", required=True)
args = parser.parse_args()

# Read each grade's clock periods
grades = []
for path in args.sdc:
    mode = re.search(r"ppe_(\w+)\.sdc$", path)
    if not mode:
        sys.exit(f"clocks: FAIL {path} is not named ppe_MODE.sdc")
    periods = clock_periods(path)
    missing = [clock for clock in CLOCKS if clock not in periods]
    if missing:
        sys.exit(f"clocks: FAIL {path} creates no {', '.join(missing)}")
    grades.append((mode.group(1), periods))
    print(f"clocks: {mode.group(1)} " + ", ".join(f"{clock} {periods[clock]:.3f} ns" for clock in CLOCKS))

lines = []
for path in args.models:
    corner = re.search(r"ppe_(\w+)\.lib$", path)
    if not corner:
        sys.exit(f"clocks: FAIL {path} is not named ppe_CORNER.lib")
    with open(path) as handle:
        text = handle.read()
    for clock in CLOCKS:
        block = pin_block(text, clock)
        if block is None:
            sys.exit(f"clocks: FAIL no pin {clock} in {path}")
        figures = {}
        for group in timing_groups(block):
            kind = re.search(r"timing_type\s*:\s*(\w+)", group)
            if not kind:
                continue
            kind = kind.group(1)
            if kind in ("min_clock_tree_path", "max_clock_tree_path"):
                figures[kind] = first_value(group, "cell_rise")
            elif kind == "minimum_period":
                figures[kind] = first_value(group, "rise_constraint")
        missing = [kind for kind in ("min_clock_tree_path", "max_clock_tree_path", "minimum_period")
                   if figures.get(kind) is None]
        if missing:
            sys.exit(f"clocks: FAIL {path} pin {clock} has no {', '.join(missing)}")
        # The clock tree paths at the table's smallest input slew, rising edge, and the margin of the
        # minimum period under each grade's period
        margins = "".join(f" margin_{mode}_ns {periods[clock] - figures['minimum_period']:.3f}"
                          for mode, periods in grades)
        lines.append(f"{corner.group(1)} {clock} insertion_ns {figures['min_clock_tree_path']:.3f} "
                     f"{figures['max_clock_tree_path']:.3f} minimum_period_ns {figures['minimum_period']:.3f}"
                     f"{margins}")
with open(args.out, "w") as handle:
    handle.write("\n".join(lines) + "\n")
for line in lines:
    print(f"clocks: {line}")

#!/usr/bin/env python3
# Clock-to-output of the timing models, slow to fast
import argparse
import sys

FIGURE = "answer_setup_clock_to_output_ns"
ORDER = ["ss_100C_1v60", "tt_025C_1v80", "ff_n40C_1v95"]

parser = argparse.ArgumentParser(description="Fail unless each model's clock-to-output falls from slow to fast")
parser.add_argument("figures", nargs="+", help="read-back figures of one corner each")
parser.add_argument("--out", required=True)
args = parser.parse_args()

# Read each corner's figure
delays = {}
for path in args.figures:
    figures = {}
    with open(path) as handle:
        for line in handle:
            name, _, value = line.strip().partition(" ")
            figures[name] = value
    if "corner" not in figures or FIGURE not in figures:
        sys.exit(f"corners: FAIL {path} gives no corner or no {FIGURE}")
    delays[figures["corner"]] = float(figures[FIGURE])
missing = [corner for corner in ORDER if corner not in delays]
if missing:
    sys.exit(f"corners: FAIL no figures for {', '.join(missing)}")

# A model written with several corners loaded keeps the slow clock-to-output
lines = [f"{corner} clk to hw_valid {delays[corner]:.3f} ns" for corner in ORDER]
for line in lines:
    print(f"corners: {line}")
ordered = all(delays[slow] > delays[fast] for slow, fast in zip(ORDER, ORDER[1:]))
with open(args.out, "w") as handle:
    handle.write("\n".join(lines) + "\n")
    handle.write(f"falls from slow to fast: {'yes' if ordered else 'no'}\n")
if not ordered:
    print("corners: FAIL the clock-to-output does not fall from slow to fast")
    sys.exit(1)
print("corners: clock-to-output falls from slow to fast")

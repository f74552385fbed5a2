#!/usr/bin/env python3
# Clock figures of the hand-off models against both grades
import os
import subprocess
import sys
import tempfile

SCRIPT = os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", "scripts", "handoff_clocks.py")

# Clock pins of a small model: insertion delays and minimum period
PIN = """
    pin (%s) {
      direction : input;
      clock : true;
      timing () {
        timing_type : min_clock_tree_path;
        cell_rise (scalar) { values ("%s"); }
      }
      timing () {
        timing_type : max_clock_tree_path;
        cell_rise (scalar) { values ("%s"); }
      }
      timing () {
        timing_type : minimum_period;
        rise_constraint (scalar) { values ("%s"); }
      }
    }
"""


def write(path, text):
    with open(path, "w") as handle:
        handle.write(text)


def run(folder, sdcs):
    model = os.path.join(folder, "ppe_ss_100C_1v60.lib")
    out = os.path.join(folder, "clocks.txt")
    command = [sys.executable, SCRIPT, model, *[item for sdc in sdcs for item in ("--sdc", sdc)], "--out", out]
    result = subprocess.run(command, capture_output=True, text=True)
    figures = open(out).read() if result.returncode == 0 else ""
    return result, figures


results = []


def check(name, passed, detail=""):
    print(f"test_clocks: {'pass' if passed else 'FAIL'} {name}{': ' + detail if detail and not passed else ''}")
    results.append(passed)


with tempfile.TemporaryDirectory() as folder:
    # Write a model and the constraints of both grades
    write(os.path.join(folder, "ppe_ss_100C_1v60.lib"), "library (ppe_ss_100C_1v60) {\n  cell (ppe) {"
          + PIN % ("clk", "5.4", "6.2", "8.3") + PIN % ("axi_clk", "5.5", "5.6", "7.2") + "  }\n}\n")
    grade_120 = os.path.join(folder, "ppe_func120.sdc")
    grade_108 = os.path.join(folder, "ppe_func.sdc")
    write(grade_120, "create_clock -name clk -period 8.3330 [get_ports {clk}]\n"
          "create_clock -name axi_clk -period 16.6660 [get_ports {axi_clk}]\n")
    write(grade_108, "create_clock -name clk -period 9.2590 [get_ports {clk}]\n"
          "create_clock -name axi_clk -period 18.5180 [get_ports {axi_clk}]\n")

    # Give each minimum period its margin at both grades
    result, figures = run(folder, [grade_120, grade_108])
    check("both grades read", result.returncode == 0, result.stdout + result.stderr)
    check("clk margins", "clk insertion_ns 5.400 6.200 minimum_period_ns 8.300 margin_func120_ns 0.033 "
          "margin_func_ns 0.959" in figures, figures)
    check("axi_clk margins", "axi_clk insertion_ns 5.500 5.600 minimum_period_ns 7.200 margin_func120_ns 9.466 "
          "margin_func_ns 11.318" in figures, figures)

    # Keep the figures without a grade
    result, figures = run(folder, [])
    check("no grade", result.returncode == 0 and "margin" not in figures, result.stdout + result.stderr)

    # Refuse constraints that create no axi_clk
    write(grade_108, "create_clock -name clk -period 9.2590 [get_ports {clk}]\n")
    result, figures = run(folder, [grade_120, grade_108])
    check("grade without axi_clk refused", result.returncode != 0 and "FAIL" in result.stdout + result.stderr,
          result.stdout + result.stderr)

failures = results.count(False)
print(f"{results.count(True)} passed, {failures} failed")
sys.exit(1 if failures else 0)

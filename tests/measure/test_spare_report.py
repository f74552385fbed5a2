#!/usr/bin/env python3
# Tests of the spare-cell report
import os
import re
import subprocess
import sys
import traceback

ROOT = os.path.abspath(os.path.join(os.path.dirname(__file__), "..", ".."))
SCRIPT = os.path.join(ROOT, "scripts", "spare_report.py")
WORK = os.path.join(ROOT, "build", "measure", "tests", "spare_report")
CELL_LEF = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "sky130hd", "lef",
                        "sky130_fd_sc_hd_merged.lef")

results = []

# Two clusters 250 um apart, each of a tie, an inverter, a NAND and a flop (35.03 um2)
CLUSTER_MIX = [("tie_0", "conb_1", 0), ("inv_0", "inv_2", 1380), ("nand2_0", "nand2_2", 2760),
               ("dfxtp_0", "dfxtp_2", 5060)]
CLUSTER_ORIGINS = {"00_00": 100000, "01_00": 350000}

# Logic cells at 46 um, 26 um and 160.1 um from their nearest cluster centre
LOGIC = [("u_map/_1_", "dfxtp_1", 150000, 101360), ("u_search/_3_", "inv_2", 380000, 100000),
         ("u_search/_2_", "inv_2", 228910, 201360), ("TAP_1", "tapvpwrvgnd_1", 900000, 900000),
         ("FILLER_1", "decap_4", 900000, 800000)]


def test(function):
    results.append(function)
    return function


def check(condition, text):
    if not condition:
        raise AssertionError(text)


def spare_cells(cluster):
    origin = CLUSTER_ORIGINS[cluster]
    return [(f"spare_{cluster}_{name}", master, origin + offset, 100000) for name, master, offset in CLUSTER_MIX]


def tie_net(cluster):
    pins = [f"( spare_{cluster}_tie_0 LO )", f"( spare_{cluster}_inv_0 A )", f"( spare_{cluster}_nand2_0 A )",
            f"( spare_{cluster}_nand2_0 B )", f"( spare_{cluster}_dfxtp_0 D )", f"( spare_{cluster}_dfxtp_0 CLK )"]
    return (f"spare_{cluster}_lo_0", " ".join(pins))


def layout(spares=True, logic=LOGIC):
    cells = [(name, f"sky130_fd_sc_hd__{master}", x, y) for name, master, x, y in logic]
    nets = [("clk", "( PIN clk ) ( u_map/_1_ CLK )"), ("n1", "( u_map/_1_ Q ) ( u_search/_2_ A )"),
            ("n2", "( u_search/_2_ Y ) ( u_search/_3_ A )")]
    if spares:
        for cluster in CLUSTER_ORIGINS:
            cells += [(name, f"sky130_fd_sc_hd__{master}", x, y) for name, master, x, y in spare_cells(cluster)]
            nets.append(tie_net(cluster))
    return cells, nets


def write_def(name, cells, nets):
    lines = ["VERSION 5.8 ;", "DIVIDERCHAR \"/\" ;", "DESIGN ppe ;", "UNITS DISTANCE MICRONS 1000 ;",
             "DIEAREA ( 0 0 ) ( 1000000 1000000 ) ;", f"COMPONENTS {len(cells)} ;"]
    for cell, master, x, y in cells:
        state = "FIXED" if cell.startswith("spare_") else "PLACED"
        lines.append(f"    - {cell} {master} + {state} ( {x} {y} ) N ;")
    lines += ["END COMPONENTS", "PINS 1 ;", "    - clk + NET clk + DIRECTION INPUT + USE SIGNAL",
              "      + PORT + LAYER met2 ( -140 -140 ) ( 140 140 ) + PLACED ( 0 100000 ) N ;", "END PINS",
              f"NETS {len(nets)} ;"]
    for net, pins in nets:
        lines += [f"    - {net} {pins}", "      + USE SIGNAL ;"]
    lines += ["END NETS", "END DESIGN"]
    os.makedirs(WORK, exist_ok=True)
    path = os.path.join(WORK, f"{name}.def")
    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print(f"  wrote {os.path.relpath(path, ROOT)}", flush=True)
    return path


def run(path, *extra):
    command = [sys.executable, SCRIPT, path, "--lef", CELL_LEF] + list(extra)
    result = subprocess.run(command, capture_output=True, text=True, cwd=ROOT, timeout=60)
    for line in (result.stdout + result.stderr).splitlines()[-3:]:
        print(f"  | {line}", flush=True)
    print(f"  exit {result.returncode}", flush=True)
    return result


def region(result, unit):
    match = re.search(rf"^spare_report: {re.escape(unit)}\s+(\d+)\s+(\d+)\s+(\d+)$", result.stdout, re.M)
    check(match, f"no region row for {unit}")
    return tuple(int(value) for value in match.groups())


@test
def two_clusters_pass_with_their_counts():
    path = write_def("two_clusters", *layout())
    result = run(path, "--reach", "200", "--near", "u_map/_1_")
    check(result.returncode == 0, "a layout within reach failed")
    check("2 clusters, 8 cells, 70 um2" in result.stdout, "cluster, cell or area count wrong")
    check(re.search(r"sky130_fd_sc_hd__conb_1\s+2$", result.stdout, re.M)
          and re.search(r"sky130_fd_sc_hd__dfxtp_2\s+2$", result.stdout, re.M), "cells by type wrong")
    check("farthest logic cell from a cluster 160.1 um (u_search/_2_)" in result.stdout, "farthest cell wrong")
    check(region(result, "u_map") == (3, 0, 3) and region(result, "u_search") == (3, 0, 3), "regions wrong")
    check("near u_map/_1_: cluster 00_00 at 46 um, free dfxtp_2x1 inv_2x1 nand2_2x1" in result.stdout,
          "nearest cluster wrong")
    check(not re.search(r"^spare_report: used ", result.stdout, re.M), "an untouched spare reported as used")


@test
def a_rewired_spare_is_used():
    cells, nets = layout()
    nets = [(net, pins.replace(" ( spare_01_00_nand2_0 A )", "")) for net, pins in nets]
    nets = [(net, pins + " ( spare_01_00_nand2_0 A )" if net == "n2" else pins) for net, pins in nets]
    path = write_def("rewired", cells, nets)
    result = run(path, "--reach", "200", "--near", "u_search/_3_")
    check(result.returncode == 0, "a layout with a used spare failed")
    check("used spare_01_00_nand2_0 sky130_fd_sc_hd__nand2_2" in result.stdout, "the used spare was not reported")
    check(region(result, "u_search") == (3, 1, 2) and region(result, "u_map") == (3, 0, 3), "regions wrong")
    check("near u_search/_3_: cluster 01_00 at 26 um, free dfxtp_2x1 inv_2x1\n" in result.stdout,
          "the used spare was listed as free")


@test
def no_spares_fail():
    path = write_def("no_spares", *layout(spares=False))
    result = run(path, "--reach", "200")
    check(result.returncode != 0 and "holds no spare cell" in result.stderr, "a layout without spares passed")


@test
def a_cell_beyond_reach_fails():
    logic = [(name, master, x, 301360 if name == "u_search/_2_" else y) for name, master, x, y in LOGIC]
    path = write_def("beyond_reach", *layout(logic=logic))
    result = run(path, "--reach", "200")
    check(result.returncode == 1 and "FAIL: u_search/_2_ lies 235.8 um from a cluster" in result.stdout,
          "a cell 235.8 um from a cluster passed")
    result = run(path, "--reach", "240")
    check(result.returncode == 0, "the same layout failed within a 240 um reach")


@test
def a_layout_without_logic_cells_fails():
    logic = [cell for cell in LOGIC if not cell[0].startswith("u_")]
    path = write_def("spares_only", *layout(logic=logic))
    result = run(path, "--reach", "200")
    check(result.returncode != 0 and "no logic cell" in result.stderr, "a layout of spares alone passed its reach")


@test
def an_unknown_near_cell_fails():
    path = write_def("two_clusters", *layout())
    result = run(path, "--reach", "200", "--near", "u_map/_9_")
    check(result.returncode == 1 and "FAIL: no cell u_map/_9_" in result.stdout, "an unknown cell passed")


def main():
    passed = failed = 0
    for function in results:
        print(f"test_spare_report: {function.__name__}", flush=True)
        try:
            function()
            passed += 1
            print("  passed", flush=True)
        except Exception:
            failed += 1
            print(traceback.format_exc(), flush=True)
            print("  FAILED", flush=True)
    print(f"{passed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())

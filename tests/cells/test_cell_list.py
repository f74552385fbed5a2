#!/usr/bin/env python3
# Tests of the cell list and the netlist check
import fnmatch
import os
import subprocess
import sys
import tempfile
import traceback

ROOT = os.path.abspath(os.path.join(os.path.dirname(__file__), "..", ".."))
sys.path.insert(0, os.path.join(ROOT, "scripts"))

import cell_list  # noqa: E402

PREFIX = "sky130_fd_sc_hd__"
FOUR_INPUT = ["and4*", "nand4*", "or4*", "nor4*", "a41*", "o41*", "a2111*", "o2111*"]
results = []
rows_cache = {}


def test(function):
    results.append(function)
    return function


def check(condition, text):
    if not condition:
        raise AssertionError(text)


def kit_rows():
    if "rows" not in rows_cache:
        pdk = os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"), "sky130A", "libs.ref", "sky130_fd_sc_hd")
        liberty = [os.path.join(pdk, "lib", f"sky130_fd_sc_hd__{corner}.lib")
                   for corner in ("ss_100C_1v60", "tt_025C_1v80", "ff_n40C_1v95")]
        spice = os.path.join(pdk, "spice", "sky130_fd_sc_hd.spice")
        cdl = os.path.join(pdk, "cdl", "sky130_fd_sc_hd.cdl")
        rows_cache["rows"] = cell_list.derive(liberty, spice, cdl)
    return rows_cache["rows"]


def depth(text, name):
    with tempfile.NamedTemporaryFile("w", suffix=".spice", delete=False) as handle:
        handle.write(text)
    try:
        table, _ = cell_list.stack_table(handle.name, [name])
    finally:
        os.unlink(handle.name)
    return table[name]


# Stack measurement on small netlists
@test
def parallel_fingers_count_once():
    netlist = """.subckt nand3x A B C VGND VNB VPB VPWR Y
X0 Y A n1 VNB sky130_fd_pr__nfet_01v8 w=650000u l=150000u
X1 Y A n1 VNB sky130_fd_pr__nfet_01v8 w=650000u l=150000u
X2 n1 B n2 VNB sky130_fd_pr__nfet_01v8 w=650000u l=150000u
X3 n2 B n1 VNB sky130_fd_pr__nfet_01v8 w=650000u l=150000u
X4 n2 C VGND VNB sky130_fd_pr__nfet_01v8 w=650000u l=150000u
X5 Y A VPWR VPB sky130_fd_pr__pfet_01v8_hvt w=1e+06u l=150000u
X6 Y B VPWR VPB sky130_fd_pr__pfet_01v8_hvt w=1e+06u l=150000u
X7 Y C VPWR VPB sky130_fd_pr__pfet_01v8_hvt w=1e+06u l=150000u
.ends
"""
    check(depth(netlist, "nand3x") == (3, 1), f"got {depth(netlist, 'nand3x')}, expected (3, 1)")


@test
def series_fingers_of_one_input_count_once():
    netlist = """.subckt nand2long A B VGND VNB VPB VPWR Y
X0 Y A n1 VNB sky130_fd_pr__nfet_01v8 w=650000u l=150000u
X1 n1 A n2 VNB sky130_fd_pr__nfet_01v8 w=650000u l=150000u
X2 n2 B VGND VNB sky130_fd_pr__nfet_01v8 w=650000u l=150000u
X3 Y A VPWR VPB sky130_fd_pr__pfet_01v8_hvt w=1e+06u l=150000u
X4 Y B VPWR VPB sky130_fd_pr__pfet_01v8_hvt w=1e+06u l=150000u
.ends
"""
    check(depth(netlist, "nand2long") == (2, 1), f"got {depth(netlist, 'nand2long')}, expected (2, 1)")


@test
def four_in_series_is_a_stack_of_four():
    netlist = """.subckt nor4x A B C D VGND VNB VPB VPWR Y
MN0 Y A VGND VNB nfet_01v8 m=1 w=0.65 l=0.15
MN1 Y B VGND VNB nfet_01v8 m=1 w=0.65 l=0.15
MN2 Y C VGND VNB nfet_01v8 m=1 w=0.65 l=0.15
MN3 Y D VGND VNB nfet_01v8 m=1 w=0.65 l=0.15
MP0 p1 A VPWR VPB pfet_01v8_hvt m=2 w=1.0 l=0.15
MP1 p2 B p1 VPB pfet_01v8_hvt m=2 w=1.0 l=0.15
MP2 p3 C p2 VPB pfet_01v8_hvt m=2 w=1.0 l=0.15
MP3 Y D p3 VPB pfet_01v8_hvt m=2 w=1.0 l=0.15
.ends
"""
    check(depth(netlist, "nor4x") == (1, 4), f"got {depth(netlist, 'nor4x')}, expected (1, 4)")


@test
def stack_ends_at_a_stage_output():
    # A clocked inverter drives a pass gate; the walk must not run on through it
    netlist = """.subckt latchx D G GN VGND VNB VPB VPWR Q
X0 n1 D VGND VNB sky130_fd_pr__nfet_01v8 w=420000u l=150000u
X1 m G n1 VNB sky130_fd_pr__nfet_01v8 w=420000u l=150000u
X2 p1 D VPWR VPB sky130_fd_pr__pfet_01v8_hvt w=420000u l=150000u
X3 m GN p1 VPB sky130_fd_pr__pfet_01v8_hvt w=420000u l=150000u
X4 m GN s VNB sky130_fd_pr__nfet_01v8 w=420000u l=150000u
X5 m G s VPB sky130_fd_pr__pfet_01v8_hvt w=420000u l=150000u
X6 Q s VGND VNB sky130_fd_pr__nfet_01v8 w=420000u l=150000u
X7 Q s VPWR VPB sky130_fd_pr__pfet_01v8_hvt w=420000u l=150000u
.ends
"""
    check(depth(netlist, "latchx") == (2, 2), f"got {depth(netlist, 'latchx')}, expected (2, 2)")


# Rules on the installed kit
@test
def stack_rule_removes_exactly_the_four_input_families():
    rows = kit_rows()
    stacked = {row["cell"][len(PREFIX):] for row in rows if "stack" in row["rules"]}
    families = {row["cell"][len(PREFIX):] for row in rows
                if any(fnmatch.fnmatchcase(row["cell"][len(PREFIX):], pattern) for pattern in FOUR_INPUT)}
    print(f"  stack rule removes {len(stacked)} cells; the 4-input families hold {len(families)}")
    check(families, "no 4-input family found in the kit")
    check(not (families - stacked), f"4-input cells left on the list: {sorted(families - stacked)}")
    check(not (stacked - families), f"cells removed by the stack rule outside the 4-input families: {sorted(stacked - families)}")
    for pattern in FOUR_INPUT:
        check(any(fnmatch.fnmatchcase(cell, pattern) for cell in stacked), f"family {pattern} not found")


@test
def drive0_delay_and_latch_rules():
    rows = kit_rows()
    approved = {row["cell"][len(PREFIX):] for row in rows if not row["rules"]}
    by_rule = {rule: {row["cell"][len(PREFIX):] for row in rows if rule in row["rules"]}
               for rule in ("drive0", "delay", "latch")}
    print(f"  drive0 {len(by_rule['drive0'])}, delay {len(by_rule['delay'])}, latch {len(by_rule['latch'])}")
    check(all(cell.endswith("_0") for cell in by_rule["drive0"]), "drive0 rule removed a cell of another drive")
    check(not [cell for cell in approved if cell.endswith("_0")], "a drive-0 cell is approved")
    delay = ("dlygate*", "dlymetal*", "clkdlybuf*")
    check(not [cell for cell in approved if any(fnmatch.fnmatchcase(cell, pattern) for pattern in delay)],
          "a delay cell is approved")
    check(all(any(fnmatch.fnmatchcase(cell, pattern) for pattern in delay) for cell in by_rule["delay"]),
          "delay rule removed another cell")
    gates = {cell for cell in approved if cell.startswith(("dlclkp", "sdlclkp"))}
    check(gates == {"dlclkp_1", "dlclkp_2", "dlclkp_4", "sdlclkp_1", "sdlclkp_2", "sdlclkp_4"},
          f"clock gates on the list: {sorted(gates)}")
    latches = {cell for cell in by_rule["latch"]}
    check(latches and all(cell.startswith(("dlx", "dlr", "lpflow_inputisolatch")) for cell in latches),
          f"latch rule removed {sorted(latches)}")
    check(not [cell for cell in approved if cell.startswith(("dlx", "dlr"))], "a latch is approved")


@test
def committed_views_are_current():
    with tempfile.TemporaryDirectory() as out:
        subprocess.run([sys.executable, os.path.join(ROOT, "scripts", "cell_list.py"), "--out", out],
                       check=True, capture_output=True, text=True)
        for name in sorted(os.listdir(out)):
            committed = os.path.join(ROOT, "cells", name)
            check(os.path.isfile(committed), f"cells/{name} is not committed")
            with open(os.path.join(out, name)) as fresh, open(committed) as held:
                check(fresh.read() == held.read(), f"cells/{name} differs from a fresh derivation: run 'make cells'")
            print(f"  cells/{name} is current")


# Netlist check
NETLIST = """// scratch netlist
module leaf (input a, b, output y);
  sky130_fd_sc_hd__nand2_1 \\g[0].u  (.A(a), .B(b), .Y(y));
endmodule
module top (input clk, a, b, output q);
  wire n1, n2;
  (* keep *) sky130_fd_sc_hd__dfxtp_1 \\u.q_reg$_DFF_P_  (.CLK(clk), .D(n1), .Q(q));
  leaf u_leaf (.a(a), .b(b), .y(n1));
  sky130_sram_1kbyte_1rw1r_32x256_8 u_ram (.clk0(clk));
  PLANTED
endmodule
"""


def run_check(text):
    with tempfile.TemporaryDirectory() as work:
        path = os.path.join(work, "net.v")
        with open(path, "w") as handle:
            handle.write(text)
        return subprocess.run([sys.executable, os.path.join(ROOT, "scripts", "check_cells.py"),
                               "--approved", os.path.join(ROOT, "cells", "approved.txt"), path],
                              capture_output=True, text=True)


@test
def netlist_check_passes_a_clean_netlist():
    result = run_check(NETLIST.replace("PLANTED", ""))
    check(result.returncode == 0, f"clean netlist failed:\n{result.stdout}{result.stderr}")


@test
def netlist_check_fails_on_one_off_list_cell():
    result = run_check(NETLIST.replace("PLANTED", "sky130_fd_sc_hd__nand4_1 planted (.A(a), .B(b), .C(a), .D(b), .Y(n2));"))
    print("  " + result.stdout.strip().replace("\n", "\n  "))
    check(result.returncode == 1, f"exit {result.returncode}, expected 1")
    check("sky130_fd_sc_hd__nand4_1, which is off the approved list" in result.stdout, "no report of the off-list cell")


@test
def netlist_check_fails_on_an_unknown_cell():
    result = run_check(NETLIST.replace("PLANTED", "mystery_cell planted (.A(a));"))
    check(result.returncode == 1, f"exit {result.returncode}, expected 1")


@test
def netlist_check_fails_on_unreadable_text():
    result = run_check(NETLIST.replace("PLANTED", "sky130_fd_sc_hd__inv_1 = broken;"))
    check(result.returncode == 2, f"exit {result.returncode}, expected 2")


def main():
    passed = failed = 0
    for function in results:
        print(f"test {function.__name__} ...", flush=True)
        try:
            function()
        except Exception:
            failed += 1
            print(f"FAIL {function.__name__}", flush=True)
            traceback.print_exc()
        else:
            passed += 1
            print(f"ok   {function.__name__}", flush=True)
    print(f"{passed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())

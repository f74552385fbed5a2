#!/usr/bin/env python3
# Tests of the layout measurements
import os
import re
import shutil
import subprocess
import sys
import traceback

ROOT = os.path.abspath(os.path.join(os.path.dirname(__file__), "..", ".."))
SCRIPTS = os.path.join(ROOT, "scripts")
WORK = os.path.join(ROOT, "build", "measure", "tests")
LAYOUT = os.environ.get("MEASURE_TEST_DEF", os.path.join(ROOT, "build", "layout", "place.def"))
OPENROAD = ["openroad", "-no_splash", "-threads", "1", "-exit"]
sys.path.insert(0, SCRIPTS)
sys.path.insert(0, os.path.join(ROOT, "tests", "floorplan"))
from cell_counts import read_kinds  # noqa: E402
from spare_layout import add_spares  # noqa: E402
results = []


def test(function):
    results.append(function)
    return function


def check(condition, text):
    if not condition:
        raise AssertionError(text)


def run(command, **environment):
    result = subprocess.run(command, capture_output=True, text=True, cwd=ROOT, timeout=600,
                            env=dict(os.environ, **environment))
    lines = [line for line in (result.stdout + result.stderr).splitlines()
             if line.startswith(("measure_", "check_cells")) or "ERROR" in line]
    for line in lines[-12:]:
        print(f"  | {line}", flush=True)
    print(f"  exit {result.returncode}", flush=True)
    return result


def figures(result):
    return dict(re.findall(r"^measure_\w+: figure (\S+) (\S+)$", result.stdout, re.M))


def layout_text():
    check(os.path.isfile(LAYOUT), f"no layout to build the inputs from: {LAYOUT}")
    with open(LAYOUT) as handle:
        return handle.read()


def write(name, text):
    path = os.path.join(WORK, name)
    with open(path, "w") as handle:
        handle.write(text)
    print(f"  wrote {os.path.relpath(path, ROOT)}", flush=True)
    return path


# Utilisation
@test
def utilisation_of_the_placed_layout():
    result = run(OPENROAD + [os.path.join(SCRIPTS, "measure_utilisation.tcl")], LAYOUT_DEF=LAYOUT)
    check(result.returncode == 0, "the placed layout was not measured")
    values = figures(result)
    check(values.get("macros") == "13", f"macros {values.get('macros')}, expected 13")
    check(40.0 < float(values.get("utilisation_pct", 0)) < 90.0, f"utilisation {values.get('utilisation_pct')}")


@test
def utilisation_fails_on_a_cut_layout():
    text = layout_text()
    path = write("cut.def", text[:text.index("END COMPONENTS") // 2])
    result = run(OPENROAD + [os.path.join(SCRIPTS, "measure_utilisation.tcl")], LAYOUT_DEF=path)
    check(result.returncode != 0, "a cut DEF passed")
    check("measure_utilisation: ERROR" in result.stdout, "no error line")


@test
def utilisation_fails_on_an_unplaced_cell():
    text = layout_text()
    text = re.sub(r"(\n\s*- \S+ sky130_fd_sc_hd__(?!tap)\S+) \+ PLACED \( -?\d+ -?\d+ \) \w+", r"\1 + UNPLACED",
                  text, count=1)
    path = write("unplaced.def", text)
    result = run(OPENROAD + [os.path.join(SCRIPTS, "measure_utilisation.tcl")], LAYOUT_DEF=path)
    check(result.returncode == 1, f"exit {result.returncode}, expected 1")
    check("1 instances are not placed" in result.stdout, "no report of the unplaced cell")


@test
def utilisation_fails_without_a_layout():
    result = run(OPENROAD + [os.path.join(SCRIPTS, "measure_utilisation.tcl")],
                 LAYOUT_DEF=os.path.join(WORK, "missing.def"))
    check(result.returncode == 1 and "cannot read" in result.stdout, "a missing DEF was not reported")


# Hold share
def hold_buffers_in(text, count=None):
    """Rename plain buffers of a layout as hold buffers, every one or the first few."""
    names = {}
    for match in re.finditer(r"\n\s*- (\S+) sky130_fd_sc_hd__(buf|clkbuf)_\d+ ", text):
        if count is None or len(names) < count:
            names[match.group(1)] = f"hold{90000000 + len(names)}"
    check(names, "the layout has no buffer to rename")
    text = re.sub(r"(\n\s*- )(\S+)( )", lambda match: match.group(1) + names.get(match.group(2), match.group(2))
                  + match.group(3), text)
    text = re.sub(r"\( (\S+) (\S+) \)", lambda match: f"( {names.get(match.group(1), match.group(1))} {match.group(2)} )",
                  text)
    print(f"  {len(names)} buffers renamed", flush=True)
    return text


@test
def hold_share_fails_over_the_limit():
    # Rename every plain buffer of the layout as a hold buffer, which puts the share far over 2%
    path = write("hold_heavy.def", hold_buffers_in(layout_text()))
    result = run(OPENROAD + [os.path.join(SCRIPTS, "measure_hold.tcl")], LAYOUT_DEF=path)
    check(result.returncode == 1, f"exit {result.returncode}, expected 1")
    check("over the 2.0% limit" in result.stdout, "no report of the limit")
    check(float(figures(result)["hold_share_pct"]) > 2.0, "share not over 2%")


@test
def hold_share_leaves_spares_out():
    # Add 300 tiles of spares, buffers and inverters among them, to a layout with 500 hold buffers.
    # Counted in the base, their area (about 2% of the cells') would lower the share.
    text = hold_buffers_in(layout_text(), 500)
    plain = write("hold_plain.def", text)
    text, count = add_spares(text, [(index // 20, index % 20) for index in range(300)])
    spared = write("hold_spares.def", text)
    without = run(OPENROAD + [os.path.join(SCRIPTS, "measure_hold.tcl")], LAYOUT_DEF=plain, HOLD_REPAIRED="1")
    spares = run(OPENROAD + [os.path.join(SCRIPTS, "measure_hold.tcl")], LAYOUT_DEF=spared, HOLD_REPAIRED="1")
    check(without.returncode == 0 and spares.returncode == 0, "the hold share was not measured")
    check(f"{count} spare cells (spare_*)" in spares.stdout, f"no report of the {count} spare cells")
    for name in ("hold_buffers", "hold_area_um2", "hold_base_area_um2", "hold_share_pct"):
        check(figures(spares)[name] == figures(without)[name],
              f"{name} {figures(spares)[name]} with spares, {figures(without)[name]} without")
    check(figures(spares)["hold_buffers"] == "500", f"hold buffers {figures(spares)['hold_buffers']}, expected 500")


@test
def hold_share_fails_when_no_name_matches_after_repair():
    result = run(OPENROAD + [os.path.join(SCRIPTS, "measure_hold.tcl")], LAYOUT_DEF=LAYOUT,
                 HOLD_PREFIX="delayfix", HOLD_REPAIRED="1")
    check(result.returncode == 1, f"exit {result.returncode}, expected 1")
    check("although hold repair ran" in result.stdout, "no report of the missing hold buffers")


@test
def hold_share_fails_on_a_bad_limit():
    result = run(OPENROAD + [os.path.join(SCRIPTS, "measure_hold.tcl")], LAYOUT_DEF=LAYOUT, HOLD_LIMIT_PCT="two")
    check(result.returncode == 1 and "not understood" in result.stdout, "a bad limit was taken")


# Off-list cells
CLEAN = """// scratch netlist for the cell measurement
module ppe (input a, b, output y);
  sky130_fd_sc_hd__nand2_1 \\u_x/_1_  (.A(a), .B(b), .Y(y));
  sky130_fd_sc_hd__tapvpwrvgnd_1 TAP_1 ();
  sky130_fd_sc_hd__fill_1 FILLER_1 ();
  sky130_fd_sc_hd__decap_4 FILLER_2 ();
  sky130_fd_sc_hd__diode_2 ANTENNA_1 (.DIODE(a));
  sky130_sram_1kbyte_1rw1r_32x256_8 \\u_cm/u_macro  (.clk0(a));
  PLANTED
endmodule
"""


@test
def cells_pass_a_clean_netlist():
    path = write("clean.v", CLEAN.replace("PLANTED", ""))
    result = run([sys.executable, os.path.join(SCRIPTS, "measure_cells.py"), path])
    check(result.returncode == 0, f"exit {result.returncode}, expected 0")
    check(figures(result).get("offlist_cells") == "0", "off-list count not 0")


@test
def cells_fail_on_a_fill_cell_of_another_library():
    path = write("ef_fill.v", CLEAN.replace("PLANTED", "sky130_ef_sc_hd__fill_4 FILLER_3 ();"))
    result = run([sys.executable, os.path.join(SCRIPTS, "measure_cells.py"), path])
    check(result.returncode == 1, f"exit {result.returncode}, expected 1")
    check("1 instances of sky130_ef_sc_hd__fill_4" in result.stdout, "no report of the fill cell")


@test
def cells_fail_on_a_cell_planted_in_the_layout_netlist():
    path = os.path.join(WORK, "planted.v")
    result = run(OPENROAD + [os.path.join(SCRIPTS, "measure_netlist.tcl")], LAYOUT_DEF=LAYOUT, MEASURE_NETLIST=path)
    check(result.returncode == 0 and os.path.isfile(path), "no netlist written from the layout")
    subprocess.run([sys.executable, os.path.join(ROOT, "tests", "cells", "plant_off_list_cell.py"), path, "ppe"],
                   check=True, cwd=ROOT)
    result = run([sys.executable, os.path.join(SCRIPTS, "measure_cells.py"), path])
    check(result.returncode == 1, f"exit {result.returncode}, expected 1")
    check(figures(result).get("offlist_cells") == "1", f"off-list count {figures(result).get('offlist_cells')}")


@test
def cells_fail_on_an_unreadable_netlist():
    path = write("broken.v", CLEAN.replace("PLANTED", "sky130_fd_sc_hd__inv_1 = broken;"))
    result = run([sys.executable, os.path.join(SCRIPTS, "measure_cells.py"), path])
    check(result.returncode == 2, f"exit {result.returncode}, expected 2")


# Cells by unit
SYNTHESIS = """// scratch synthesized netlist for the unit counts
module ppe_su (input a, output y);
  sky130_fd_sc_hd__inv_1 _1_ (.A(a), .Y(n));
  sky130_fd_sc_hd__nand2_1 _2_ (.A(a), .B(n), .Y(y));
endmodule
module ppe_search (input a, output y);
  ppe_su \\g_su[0].u_su  (.a(a), .y(m));
  ppe_su \\g_su[1].u_su  (.a(m), .y(y));
endmodule
module ppe (input a, output y);
  ppe_search u_search (.a(a), .y(m));
  sky130_fd_sc_hd__buf_1 \\u_hwy/_3_  (.A(m), .X(y));
endmodule
"""
ROUTED = """// scratch routed netlist for the unit counts
module ppe (input a, output y);
  sky130_fd_sc_hd__inv_1 \\u_search/g_su[0].u_su/_1_  (.A(a), .Y(n0));
  sky130_fd_sc_hd__nand2_1 \\u_search/g_su[0].u_su/_2_  (.A(a), .B(n0), .Y(m0));
  sky130_fd_sc_hd__buf_2 \\u_search/g_su[0].u_su/rebuffer7  (.A(m0), .X(m));
  sky130_fd_sc_hd__inv_1 \\u_search/g_su[1].u_su/_1_  (.A(m), .Y(n1));
  sky130_fd_sc_hd__nand2_1 \\u_search/g_su[1].u_su/_2_  (.A(m), .B(n1), .Y(m1));
  sky130_fd_sc_hd__buf_1 \\u_hwy/_3_  (.A(m1), .X(k));
  sky130_fd_sc_hd__clkbuf_2 hold9  (.A(k), .X(j));
  sky130_fd_sc_hd__nand2_1 remap4  (.A(j), .B(j), .Y(y));
  sky130_fd_sc_hd__tapvpwrvgnd_1 TAP_1 ();
endmodule
"""


@test
def units_count_a_small_layout():
    synthesis = write("units_synth.v", SYNTHESIS)
    routed = write("units_routed.v", ROUTED)
    result = run([sys.executable, os.path.join(SCRIPTS, "measure_units.py"), routed, "--synthesis", synthesis,
                  "--states", "2"])
    check(result.returncode == 0, f"exit {result.returncode}, expected 0")
    values = figures(result)
    expected = {"unit_cells": "8", "flow_repeaters": "2", "flow_new_logic": "1", "survivor_units": "2",
                "cells_top_level": "2", "cells_u_search": "5", "cells_u_hwy": "1"}
    wrong = {name: values.get(name) for name, value in expected.items() if values.get(name) != value}
    check(not wrong, f"figures {wrong}, expected {expected}")


SPARES = """  sky130_fd_sc_hd__conb_1 spare_00_00_tie  (.HI(spare_00_00_hi), .LO(spare_00_00_lo));
  sky130_fd_sc_hd__inv_2 spare_00_00_inv_0  (.A(spare_00_00_lo));
  sky130_fd_sc_hd__buf_2 spare_00_00_buf_0  (.A(spare_00_00_lo));
  sky130_fd_sc_hd__nand2_1 spare_00_00_nand2_0  (.A(spare_00_00_lo), .B(spare_00_00_lo));
  sky130_fd_sc_hd__dfrtp_1 spare_00_00_dfrtp_0  (.CLK(spare_00_00_lo), .D(spare_00_00_lo), .RESET_B(spare_00_00_hi));
endmodule
"""


@test
def units_count_spares_apart():
    synthesis = write("units_synth.v", SYNTHESIS)
    routed = write("units_spares.v", ROUTED.replace("endmodule\n", SPARES))
    result = run([sys.executable, os.path.join(SCRIPTS, "measure_units.py"), routed, "--synthesis", synthesis,
                  "--states", "2"])
    check(result.returncode == 0, f"exit {result.returncode}, expected 0")
    values = figures(result)
    kinds = read_kinds(os.path.join(ROOT, "cells", "cells.tsv"))
    area = sum(kinds[f"sky130_fd_sc_hd__{cell}"][1] for cell in ("conb_1", "inv_2", "buf_2", "nand2_1", "dfrtp_1"))
    expected = {"unit_cells": "13", "flow_repeaters": "2", "flow_new_logic": "1", "spare_cells": "5",
                "spare_area_um2": f"{area:.1f}", "cells_top_level": "2", "cells_u_search": "5"}
    wrong = {name: values.get(name) for name, value in expected.items() if values.get(name) != value}
    check(not wrong, f"figures {wrong}, expected {expected}")


@test
def units_fail_on_a_missing_survivor_unit():
    synthesis = write("units_synth.v", SYNTHESIS)
    routed = write("units_routed.v", ROUTED)
    result = run([sys.executable, os.path.join(SCRIPTS, "measure_units.py"), routed, "--synthesis", synthesis,
                  "--states", "3"])
    check(result.returncode == 2 and "2 survivor units found, expected 3" in result.stdout, "a missing unit passed")


@test
def units_fail_on_another_synthesis():
    synthesis = write("units_other.v", SYNTHESIS.replace("_1_", "_8_").replace("_2_", "_9_").replace("_3_", "_7_"))
    routed = write("units_routed.v", ROUTED)
    result = run([sys.executable, os.path.join(SCRIPTS, "measure_units.py"), routed, "--synthesis", synthesis])
    check(result.returncode == 2 and "does not come from" in result.stdout, "a foreign synthesis passed")


# Summary
def summary_text(out):
    with open(os.path.join(out, "summary.txt")) as handle:
        return handle.read()


@test
def summary_fails_without_a_layout():
    empty = os.path.join(WORK, "empty_layout")
    out = os.path.join(WORK, "summary_empty")
    os.makedirs(empty, exist_ok=True)
    result = run([sys.executable, os.path.join(SCRIPTS, "measure_summary.py"), "--layout-dir", empty, "--out", out])
    check(result.returncode == 1, f"exit {result.returncode}, expected 1")
    text = summary_text(out)
    check("result FAIL" in text and "error no layout" in text, f"summary reads:\n{text}")


@test
def summary_fails_on_a_cut_layout():
    text = layout_text()
    path = write("cut.def", text[:text.index("END COMPONENTS") // 2])
    out = os.path.join(WORK, "summary_cut")
    result = run([sys.executable, os.path.join(SCRIPTS, "measure_summary.py"), "--def", path, "--out", out])
    check(result.returncode == 1, f"exit {result.returncode}, expected 1")
    summary = summary_text(out)
    check("result FAIL" in summary and "limit hold_share_pct max 2.0 unmeasured" in summary, f"summary reads:\n{summary}")


def main():
    shutil.rmtree(WORK, ignore_errors=True)
    os.makedirs(WORK)
    print(f"test_measure: inputs built in {os.path.relpath(WORK, ROOT)} from {os.path.relpath(LAYOUT, ROOT)}")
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

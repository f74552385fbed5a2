#!/usr/bin/env python3
# Tests of the power and area breakdown
import json
import os
import re
import shutil
import subprocess
import sys
import traceback

ROOT = os.path.abspath(os.path.join(os.path.dirname(__file__), "..", ".."))
SCRIPTS = os.path.join(ROOT, "scripts")
WORK = os.path.join(ROOT, "build", "measure", "tests", "power")
KIT_SRAM = os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"), "sky130A", "libs.ref", "sky130_sram_macros", "lef")
sys.path.insert(0, SCRIPTS)
from layout_db import lef_paths, read_lef  # noqa: E402

results = []

SYNTH = """module ppe_map(clk, a, y);
  input clk;
  input a;
  output y;
  wire q;
  sky130_fd_sc_hd__dfxtp_1 _1_ (.CLK(clk), .D(a), .Q(y));
  sky130_fd_sc_hd__edfxtp_1 _2_ (.CLK(clk), .D(q), .DE(a), .Q(q));
endmodule
module ppe(clk, a, y);
  input clk;
  input a;
  output y;
  ppe_map u_map (.clk(clk), .a(a), .y(y));
endmodule
"""

CELLS = [("u_map/_1_", "sky130_fd_sc_hd__sdfxtp_1", 100000), ("u_map/_2_", "sky130_fd_sc_hd__sedfxtp_1", 120000),
         ("rebuffer1", "sky130_fd_sc_hd__buf_2", 140000), ("clkbuf_0_clk", "sky130_fd_sc_hd__clkbuf_4", 160000),
         ("TAP_1", "sky130_fd_sc_hd__tapvpwrvgnd_1", 180000), ("FILLER_1", "sky130_fd_sc_hd__fill_1", 190000)]
NETS = [("clk", "( PIN clk ) ( clkbuf_0_clk A )"),
        ("clknet_0_clk", "( clkbuf_0_clk X ) ( u_map/_1_ CLK ) ( u_map/_2_ CLK )"),
        ("a", "( PIN a ) ( u_map/_1_ D ) ( u_map/_2_ DE )"),
        ("q1", "( u_map/_1_ Q ) ( rebuffer1 A )"),
        ("y", "( rebuffer1 X ) ( PIN y )"),
        ("u_map/q", "( u_map/_2_ Q ) ( u_map/_2_ D )")]
POWER = {"u_map/_1_": (2e-4, 1e-5, 1e-9), "u_map/_2_": (3e-4, 2e-5, 1e-9), "rebuffer1": (1e-5, 4e-5, 1e-10),
         "clkbuf_0_clk": (1e-4, 2e-4, 1e-10), "TAP_1": (0.0, 0.0, 0.0), "FILLER_1": (0.0, 0.0, 0.0)}
# Spares have power but no activity of their own, and their flop counts in no flop group
SPARE_CELLS = [("spare_00_00_tie", "sky130_fd_sc_hd__conb_1", 200000),
               ("spare_00_00_buf_0", "sky130_fd_sc_hd__buf_2", 210000),
               ("spare_00_00_inv_0", "sky130_fd_sc_hd__inv_2", 220000),
               ("spare_00_00_dfxtp_0", "sky130_fd_sc_hd__dfxtp_1", 230000)]
SPARE_NETS = [("spare_00_00_lo", "( spare_00_00_tie LO ) ( spare_00_00_buf_0 A ) ( spare_00_00_inv_0 A ) "
               "( spare_00_00_dfxtp_0 CLK ) ( spare_00_00_dfxtp_0 D )")]
POWER.update({name: (0.0, 0.0, 2e-9) for name, _, _ in SPARE_CELLS})
ACTIVITY = {"clk": (2e8, 0.5), "u_map._1_.CLK": (2e8, 0.5), "u_map._1_.Q": (1e6, 0.3),
            "u_map._2_.CLK": (2e8, 0.5), "u_map._2_.Q": (2e5, 0.1), "u_map._2_.DE": (4e5, 0.02)}


def test(function):
    results.append(function)
    return function


def check(condition, text):
    if not condition:
        raise AssertionError(text)


def write(path, text):
    os.makedirs(os.path.dirname(path), exist_ok=True)
    with open(path, "w") as handle:
        handle.write(text)


ECO_CELLS = CELLS + [("load_slew5", "sky130_fd_sc_hd__buf_2", 300000)]
ECO_NETS = NETS[:4] + [("net5", "( rebuffer1 X ) ( load_slew5 A )"), ("y", "( load_slew5 X ) ( PIN y )"), NETS[5]]


def def_text(cells=CELLS, nets=NETS):
    lines = ["VERSION 5.8 ;", "DIVIDERCHAR \"/\" ;", "DESIGN ppe ;", "UNITS DISTANCE MICRONS 1000 ;",
             "DIEAREA ( 0 0 ) ( 400000 400000 ) ;", f"COMPONENTS {len(cells)} ;"]
    lines += [f"    - {name} {master} + PLACED ( {x} 100000 ) N ;" for name, master, x in cells]
    lines += ["END COMPONENTS", "PINS 3 ;"]
    for port, direction, x in (("clk", "INPUT", 0), ("a", "INPUT", 0), ("y", "OUTPUT", 400000)):
        lines += [f"    - {port} + NET {port} + DIRECTION {direction} + USE SIGNAL",
                  f"      + PORT + LAYER met2 ( -140 -140 ) ( 140 140 ) + PLACED ( {x} 100000 ) N ;"]
    lines += ["END PINS", f"NETS {len(nets)} ;"]
    for name, pins in nets:
        lines += [f"    - {name} {pins} + USE SIGNAL",
                  "      + ROUTED met1 ( 100000 101360 ) ( 140000 * )",
                  "      NEW met2 ( 140000 101360 ) ( * 120000 ) ;"]
    lines += ["END NETS", "END DESIGN"]
    return "\n".join(lines) + "\n"


def make_inputs(eco=False, spares=False):
    """A two-flop layout with its synthesized netlist and a sign-off output that agrees with it.

    With eco, the ECO adds a buffer on the output net, so that there is a repaired net to compare.
    With spares, every stage holds a tile of spare cells.
    """
    added = SPARE_CELLS if spares else []
    cells = CELLS + added
    nets = NETS + (SPARE_NETS if spares else [])
    shutil.rmtree(WORK, ignore_errors=True)
    build = os.path.join(WORK, "build")
    signoff = os.path.join(build, "signoff", "ppe")
    os.makedirs(os.path.join(build, "kit"))
    for macro in ("sky130_sram_2kbyte_1rw1r_32x512_8", "sky130_sram_1kbyte_1rw1r_32x256_8"):
        shutil.copy(os.path.join(KIT_SRAM, f"{macro}.lef"), os.path.join(build, "kit"))
    write(os.path.join(build, "synth", "ppe.v"), SYNTH)
    for stage in ("place", "cts", "detail_route", "eco", "final"):
        write(os.path.join(build, "layout", f"{stage}.def"),
              def_text(ECO_CELLS, ECO_NETS) if eco and stage in ("eco", "final") else def_text(cells, nets))
    guide = [f"{name}\n(\n100000 100000 200000 106900 met1\n)" for name, _ in NETS]
    write(os.path.join(build, "layout", "global_route.guide"), "\n".join(guide) + "\n")
    write(os.path.join(build, "layout", "detail_route_limits.rpt"),
          "max slew\n\nPin    Limit    Slew   Slack\n------\nrebuffer1/X   0.50   0.60  -0.10 (VIOLATED)\n")
    rows = ["instance\tcell\tinternal_w\tswitching_w\tleakage_w\ttotal_w"]
    rows += [f"{name}\t{master}\t{POWER[name][0]}\t{POWER[name][1]}\t{POWER[name][2]}\t{sum(POWER[name])}"
             for name, master, _ in cells]
    if eco:
        rows.append("load_slew5\tsky130_fd_sc_hd__buf_2\t0.0\t0.0\t0.0\t0.0")
    write(os.path.join(signoff, "power", "instances.tsv"), "\n".join(rows) + "\n")
    views = read_lef(lef_paths(build))
    area = sum(views[master]["size"][0] * views[master]["size"][1] for _, master, _ in CELLS[:4] + added)
    power = [POWER[name] for name, _, _ in cells]
    figures = {"power_mw": 1e3 * sum(sum(values) for values in power), "macro_power_mw": 0.0,
               "internal_power_mw": 1e3 * sum(values[0] for values in power),
               "switching_power_mw": 1e3 * sum(values[1] for values in power),
               "leakage_power_mw": 1e3 * sum(values[2] for values in power),
               "workload_ns": 1000.0, "cell_area_um2": area}
    write(os.path.join(signoff, "report.json"), json.dumps({"figures": figures}))
    lines = [f'set "::so::activity({name})" {{{rate} {duty}}}' for name, (rate, duty) in ACTIVITY.items()]
    write(os.path.join(signoff, "activity", "activity.tcl"), "\n".join(lines + ["foreach {a b} {} {}"]) + "\n")
    write(os.path.join(WORK, "limits.toml"), "[power]\n")
    print(f"  wrote the inputs under {os.path.relpath(WORK, ROOT)}", flush=True)
    return build, signoff


def run(script, build, signoff, *extra):
    command = [sys.executable, os.path.join(SCRIPTS, script), build, signoff, "--out", os.path.join(WORK, "out")]
    result = subprocess.run(command + list(extra), capture_output=True, text=True, cwd=ROOT, timeout=300)
    for line in (result.stdout + result.stderr).splitlines()[-4:]:
        print(f"  | {line}", flush=True)
    print(f"  exit {result.returncode}", flush=True)
    return result


def edit(path, old, new):
    with open(path) as handle:
        text = handle.read()
    check(old in text, f"{old} not in {path}")
    write(path, text.replace(old, new, 1))


LIMITS = ("--limits", os.path.join(WORK, "limits.toml"))


@test
def all_three_pass_on_matching_inputs():
    build, signoff = make_inputs()
    result = run("power_groups.py", build, signoff, *LIMITS)
    check(result.returncode == 0, "power_groups failed on matching inputs")
    figures = dict(re.findall(r"figure (\S+) (\S+)", result.stdout))
    check(abs(float(figures["power_mw"]) - 0.880) < 1e-3, f"power {figures['power_mw']}")
    result = run("enable_flops.py", build, signoff)
    check(result.returncode == 0 and "figure enable_flops 1" in result.stdout, "enable flop not found")
    result = run("area_classes.py", build, signoff)
    check(result.returncode == 0 and "figure repeaters 1" in result.stdout, "area classes failed")
    with open(os.path.join(WORK, "out", "power_groups.txt")) as handle:
        text = handle.read()
    check(re.search(r"clock trees\s+1 ", text) and re.search(r"flops: u_map\s+2 ", text), "groups wrong")


@test
def spares_form_a_class_of_their_own():
    build, signoff = make_inputs(spares=True)
    result = run("power_groups.py", build, signoff, *LIMITS)
    check(result.returncode == 0, "power_groups failed with spares")
    with open(os.path.join(WORK, "out", "power_groups.txt")) as handle:
        text = handle.read()
    check(re.search(r"^spare cells\s+4 ", text, re.M) and re.search(r"clock trees\s+1 ", text)
          and re.search(r"flops: u_map\s+2 ", text) and re.search(r"repeaters: \S.*\s+1 ", text), "groups wrong")
    result = run("enable_flops.py", build, signoff)
    check(result.returncode == 0 and "figure flops 2" in result.stdout and "figure enable_flops 1" in result.stdout,
          "the spare flop was measured")
    result = run("area_classes.py", build, signoff)
    figures = dict(re.findall(r"figure (\S+) (\S+)", result.stdout))
    check(result.returncode == 0 and figures.get("repeaters") == "1" and figures.get("layout_buffers") == "2",
          f"repeaters {figures.get('repeaters')} and layout buffers {figures.get('layout_buffers')}, expected 1 and 2")
    check(figures.get("spare_cells") == "4" and figures.get("spare_area_um2") == "32.5",
          f"spare cells {figures.get('spare_cells')} of {figures.get('spare_area_um2')} um2, expected 4 of 32.5 um2")


@test
def power_fails_when_the_total_differs():
    build, signoff = make_inputs()
    path = os.path.join(signoff, "report.json")
    with open(path) as handle:
        report = json.load(handle)
    report["figures"]["power_mw"] += 0.5
    write(path, json.dumps(report))
    result = run("power_groups.py", build, signoff, *LIMITS)
    check(result.returncode == 1 and "FAIL total" in result.stdout, "a wrong total passed")


@test
def power_fails_on_an_unparsed_line():
    build, signoff = make_inputs()
    edit(os.path.join(signoff, "power", "instances.tsv"), "\t0.0002\t", "\tabc\t")
    result = run("power_groups.py", build, signoff, *LIMITS)
    check(result.returncode == 2 and "cannot read" in result.stdout, "a damaged line passed")


@test
def power_fails_on_a_missing_instance():
    build, signoff = make_inputs()
    edit(os.path.join(signoff, "power", "instances.tsv"), "rebuffer1\t", "rebuffer9\t")
    result = run("power_groups.py", build, signoff, *LIMITS)
    check(result.returncode == 2 and "differ" in result.stdout, "an unknown instance passed")


@test
def power_fails_on_a_missing_figure():
    build, signoff = make_inputs()
    edit(os.path.join(signoff, "report.json"), '"macro_power_mw"', '"macro_mw"')
    result = run("power_groups.py", build, signoff, *LIMITS)
    check(result.returncode == 2 and "no figure macro_power_mw" in result.stdout, "a missing figure passed")


@test
def enable_fails_on_an_unparsed_activity_line():
    build, signoff = make_inputs()
    edit(os.path.join(signoff, "activity", "activity.tcl"), '{1000000.0 0.3}', '{1000000.0}')
    result = run("enable_flops.py", build, signoff)
    check(result.returncode == 2 and "cannot read" in result.stdout, "a damaged activity line passed")


@test
def enable_fails_without_a_pin_activity():
    build, signoff = make_inputs()
    edit(os.path.join(signoff, "activity", "activity.tcl"), 'u_map._2_.DE', 'u_map._2_.XX')
    result = run("enable_flops.py", build, signoff)
    check(result.returncode == 2 and "no activity for u_map/_2_/DE" in result.stdout, "a missing pin passed")


@test
def area_fails_on_a_cut_layout():
    build, signoff = make_inputs()
    path = os.path.join(build, "layout", "final.def")
    with open(path) as handle:
        text = handle.read()
    write(path, text[:text.index("END NETS")])
    result = run("area_classes.py", build, signoff)
    check(result.returncode == 2 and "missing NETS" in result.stdout, "a cut DEF passed")


@test
def area_fails_when_the_cell_area_differs():
    build, signoff = make_inputs()
    edit(os.path.join(signoff, "report.json"), '"cell_area_um2": ', '"cell_area_um2": 1')
    result = run("area_classes.py", build, signoff)
    check(result.returncode == 1 and "FAIL cell area" in result.stdout, "a wrong cell area passed")


@test
def area_fails_without_a_stage():
    build, signoff = make_inputs()
    os.remove(os.path.join(build, "layout", "cts.def"))
    result = run("area_classes.py", build, signoff)
    check(result.returncode == 2 and "missing DEF" in result.stdout, "a missing stage passed")


@test
def causes_list_the_classes():
    build, signoff = make_inputs(eco=True)
    result = run("repeater_causes.py", build, signoff)
    check(result.returncode == 0, "repeater_causes failed")
    with open(os.path.join(WORK, "out", "repeater_causes.txt")) as handle:
        text = handle.read()
    check("other long nets: 2 repeaters on 1 nets" in text, "the output net's repeaters are missing")
    check("slew 0.60 of 0.50" in text, "the slew over the limit is missing")


@test
def causes_fail_on_an_unparsed_limit_line():
    build, signoff = make_inputs(eco=True)
    edit(os.path.join(build, "layout", "detail_route_limits.rpt"), "0.60  -0.10", "0.60")
    result = run("repeater_causes.py", build, signoff)
    check(result.returncode == 2 and "cannot read" in result.stdout, "a damaged limit line passed")


@test
def detours_compare_the_repaired_net():
    build, signoff = make_inputs(eco=True)
    result = run("wire_detours.py", build, signoff)
    check(result.returncode == 0 and "figure repaired_nets 1" in result.stdout, "the repaired net was not found")
    with open(os.path.join(WORK, "out", "wire_detours.txt")) as handle:
        text = handle.read()
    check(re.search(r"^y\s+1\s+260\s+93\s+59\s+0\.23", text, re.M), "the net's lengths are wrong")


@test
def detours_fail_without_an_eco_repeater():
    build, signoff = make_inputs()
    result = run("wire_detours.py", build, signoff)
    check(result.returncode == 2 and "added no repeater" in result.stdout, "a layout without ECO passed")


@test
def detours_fail_on_an_unparsed_guide_line():
    build, signoff = make_inputs(eco=True)
    edit(os.path.join(build, "layout", "global_route.guide"), "200000 106900 met1", "200000 met1")
    result = run("wire_detours.py", build, signoff)
    check(result.returncode == 2 and "cannot read" in result.stdout, "a damaged guide passed")


def main():
    passed = failed = 0
    for function in results:
        print(f"test_power_report: {function.__name__}", flush=True)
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

#!/usr/bin/env python3
# Tests of the release target checks
import os
import re
import shutil
import subprocess
import sys
import traceback

ROOT = os.path.abspath(os.path.join(os.path.dirname(__file__), "..", ".."))
SCRIPT = os.path.join(ROOT, "scripts", "check_targets.py")
WORK = os.path.join(ROOT, "build", "measure", "tests", "targets")
BUILD = os.path.join(WORK, "build")
LAYOUT = os.path.join(BUILD, "layout")
PENDING = os.path.join(WORK, "pending")
ECO_CASE = os.path.join(ROOT, "tests", "cases", "eco_rounds_release_1_1.rpt")
KIT_SRAM = os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"), "sky130A", "libs.ref", "sky130_sram_macros", "lef")
results = []

SYNTH = """module ppe(clk, a, y);
  input clk;
  input a;
  output y;
  wire q;
  wire d;
  wire n;
  sky130_fd_sc_hd__dfxtp_1 _1_ (.CLK(clk), .D(d), .Q(q));
  sky130_fd_sc_hd__and2_1 _2_ (.A(q), .B(d), .X(n));
  sky130_fd_sc_hd__buf_1 _3_ (.A(n), .X(y));
endmodule
"""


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


def edit(path, old, new):
    with open(path) as handle:
        text = handle.read()
    check(old in text, f"{old} not in {path}")
    write(path, text.replace(old, new, 1))


# A tile of spare cells: tie cell, buffer, inverters, a gate and flops, inputs tied and outputs open
SPARES = [("spare_00_00_tie", "sky130_fd_sc_hd__conb_1", "LO"),
          ("spare_00_00_buf_0", "sky130_fd_sc_hd__buf_2", "A"),
          ("spare_00_00_inv_0", "sky130_fd_sc_hd__inv_2", "A"),
          ("spare_00_00_inv_1", "sky130_fd_sc_hd__clkinv_1", "A"),
          ("spare_00_00_nand2_0", "sky130_fd_sc_hd__nand2_1", "A"),
          ("spare_00_00_dfxtp_0", "sky130_fd_sc_hd__dfxtp_1", "CLK")]


def layout_def(repeaters, spares=False):
    """A final layout with a clock tree, two hold buffers, a synthesized buffer and the given repeaters."""
    cells = [("_1_", "sky130_fd_sc_hd__dfxtp_1"), ("_2_", "sky130_fd_sc_hd__and2_1"), ("_3_", "sky130_fd_sc_hd__buf_1"),
             ("clkbuf_0_clk", "sky130_fd_sc_hd__clkbuf_8"), ("clkbuf_1_0__f_clk", "sky130_fd_sc_hd__clkbuf_4"),
             ("hold1", "sky130_fd_sc_hd__buf_1"), ("u_map/hold2", "sky130_fd_sc_hd__clkbuf_1"),
             ("TAP_1", "sky130_fd_sc_hd__tapvpwrvgnd_1")]
    cells += [(f"rebuffer{index}", "sky130_fd_sc_hd__buf_2") for index in range(repeaters)]
    nets = [("clk", "( PIN clk ) ( clkbuf_0_clk A )"), ("clknet_0_clk", "( clkbuf_0_clk X ) ( clkbuf_1_0__f_clk A )"),
            ("clknet_1_0__leaf_clk", "( clkbuf_1_0__f_clk X ) ( _1_ CLK )"),
            ("a", "( PIN a ) ( hold1 A )"), ("net1", "( hold1 X ) ( u_map/hold2 A )"),
            ("d", "( u_map/hold2 X ) ( _1_ D ) ( _2_ B )"), ("q", "( _1_ Q ) ( _2_ A )"),
            ("n", "( _2_ X ) ( _3_ A )"),
            ("y0", " ".join(["( _3_ X )"] + [f"( rebuffer{index} A )" for index in range(repeaters)])),
            ("y", "( rebuffer0 X ) ( PIN y )")]
    nets += [(f"net{index + 10}", f"( rebuffer{index} X )") for index in range(1, repeaters)]
    if spares:
        cells += [(name, master) for name, master, _ in SPARES]
        nets.append(("spare_00_00_lo", " ".join(f"( {name} {pin} )" for name, _, pin in SPARES)
                     + " ( spare_00_00_dfxtp_0 D ) ( spare_00_00_nand2_0 B )"))
    lines = ["VERSION 5.8 ;", "DIVIDERCHAR \"/\" ;", "DESIGN ppe ;", "UNITS DISTANCE MICRONS 1000 ;",
             "DIEAREA ( 0 0 ) ( 400000 400000 ) ;", f"COMPONENTS {len(cells)} ;"]
    lines += [f"    - {name} {master} + PLACED ( {1000 * (index % 300)} {2720 * (index // 300)} ) N ;"
              for index, (name, master) in enumerate(cells)]
    lines += ["END COMPONENTS", "PINS 3 ;"]
    for port, direction, x in (("clk", "INPUT", 0), ("a", "INPUT", 0), ("y", "OUTPUT", 400000)):
        lines += [f"    - {port} + NET {port} + DIRECTION {direction} + USE SIGNAL",
                  f"      + PORT + LAYER met2 ( -140 -140 ) ( 140 140 ) + PLACED ( {x} 100000 ) N ;"]
    lines += ["END PINS", f"NETS {len(nets)} ;"]
    lines += [f"    - {name} {pins} + USE SIGNAL ;" for name, pins in nets]
    lines += ["END NETS", "END DESIGN"]
    return "\n".join(lines) + "\n"


def limits_report(slew_pins, load_pins=0):
    """A detailed-route limit report and its stage log with the given counts of pins over a limit."""
    rows = ["max slew", "", "Pin                                    Limit    Slew   Slack",
            "------------------------------------------------------------"]
    rows += [f"rebuffer{index}/A                          0.50    0.61   -0.11 (VIOLATED)" for index in range(slew_pins)]
    if load_pins:
        rows += ["", "max capacitance", "", "Pin                                    Limit     Cap   Slack",
                 "------------------------------------------------------------"]
        rows += [f"u_map/_{index}_/X                         0.10    0.12   -0.02 (VIOLATED)" for index in range(load_pins)]
    log = ["detail_route: 0 antenna violations",
           "detail_route: func_slow  setup WNS   0.197 ns TNS      0.0 ns, hold WNS   0.545 ns TNS      0.0 ns",
           f"detail_route: {slew_pins} slew, {load_pins} load and 0 fanout violations",
           "detail_route: paths in build/layout/detail_route_timing.rpt, limits in detail_route_limits.rpt"]
    return ("\n".join(rows) + "\n" if slew_pins or load_pins else ""), "\n".join(log) + "\n"


def make_inputs(repeaters=35000, slew_pins=100, load_pins=3, pending="", spares=False):
    """A build that meets each target exactly at its limit, with the ECO rounds of release 1.1's layout."""
    shutil.rmtree(WORK, ignore_errors=True)
    os.makedirs(os.path.join(BUILD, "kit"))
    for macro in ("sky130_sram_2kbyte_1rw1r_32x512_8", "sky130_sram_1kbyte_1rw1r_32x256_8"):
        shutil.copy(os.path.join(KIT_SRAM, f"{macro}.lef"), os.path.join(BUILD, "kit"))
    write(os.path.join(BUILD, "synth", "ppe.v"), SYNTH)
    write(os.path.join(LAYOUT, "final.def"), layout_def(repeaters, spares))
    report, log = limits_report(slew_pins, load_pins)
    write(os.path.join(LAYOUT, "detail_route_limits.rpt"), report)
    write(os.path.join(LAYOUT, "detail_route.log"), log)
    shutil.copy(ECO_CASE, os.path.join(LAYOUT, "eco_rounds.rpt"))
    write(PENDING, "# open items\nppe:goals:routed_cell_area_um2  over\n" + pending)
    print(f"  wrote the inputs under {os.path.relpath(WORK, ROOT)}: {repeaters} repeaters, {slew_pins} slew pins",
          flush=True)


def run(*only):
    command = [sys.executable, SCRIPT, BUILD, "--pending", PENDING]
    command += [argument for name in only for argument in ("--only", name)]
    result = subprocess.run(command, capture_output=True, text=True, cwd=ROOT, timeout=300)
    for line in (result.stdout + result.stderr).splitlines():
        if "FAIL" in line or "figure" in line or "met" in line or "spare" in line or "Error" in line:
            print(f"  | {line}", flush=True)
    print(f"  exit {result.returncode}", flush=True)
    return result


def figure(result, key):
    match = re.search(rf"^check_targets: {key}: figure (\d+)", result.stdout, re.M)
    return match.group(1) if match else None


def failed(result, key, text):
    return result.returncode == 1 and re.search(rf"^check_targets: FAIL {key}: .*{text}", result.stdout, re.M)


# Every target at its limit
@test
def all_targets_pass_at_the_release_1_1_limits():
    make_inputs()
    result = run()
    check(result.returncode == 0 and "all 5 targets met" in result.stdout, "targets at their limits failed")
    check(figure(result, "release_repeaters") == "35000", f"repeaters {figure(result, 'release_repeaters')}")
    check(figure(result, "release_repeaters_rise") == "35000", "repeaters against the rise not 35000")
    check(figure(result, "release_slew_after_routing") == "100", "slew pins not 100")
    check(figure(result, "release_slew_rise_after_routing") == "100", "slew pins against the rise not 100")
    check(figure(result, "release_eco_rounds") == "2", "ECO rounds not 2")
    check("setup +0.197 -> +0.230 -> +0.230 ns against at least +0.097 ns" in result.stdout, "ECO setup not shown")


# Repeaters
@test
def repeaters_fail_one_over_the_limit():
    make_inputs(repeaters=35001)
    result = run("repeaters")
    check(failed(result, "release_repeaters", "35001 repeaters against at most 35000, missed$"),
          "35,001 repeaters passed")


@test
def repeaters_leave_spares_out():
    # Three of the spares are buffers or inverters, which would take the count over the limit.
    # The six spares are 14.72 um wide in all, so 40.0 um2.
    make_inputs(spares=True)
    result = run("repeaters")
    check(result.returncode == 0 and figure(result, "release_repeaters") == "35000",
          f"repeaters {figure(result, 'release_repeaters')} with spares, expected 35000")
    check(re.search(r"release_repeaters: spare cells \(spare_\*\) 6 cells of 40\.0 um2", result.stdout),
          "the spare cells are not reported as a class of their own")


@test
def repeaters_fail_when_listed_as_pending():
    make_inputs(repeaters=35001, pending="release_repeaters  35,001 repeaters\n")
    result = run("repeaters")
    check(failed(result, "release_repeaters", "35001 repeaters .*listed in .*pending, so the target stays open"),
          "a pending target passed or was not named as pending")


@test
def repeaters_fail_when_met_but_still_pending():
    make_inputs(pending="release_repeaters  35,001 repeaters\n")
    result = run("repeaters")
    check(failed(result, "release_repeaters", "35000 repeaters .*met, but still listed"), "a stale row passed")


@test
def repeaters_fail_on_a_cut_layout():
    make_inputs()
    path = os.path.join(LAYOUT, "final.def")
    with open(path) as handle:
        text = handle.read()
    write(path, text[:text.index("END NETS")])
    result = run("repeaters")
    check(failed(result, "release_repeaters", "cannot measure, .*missing NETS"), "a cut DEF passed")


@test
def repeaters_fail_without_the_layout():
    make_inputs()
    os.remove(os.path.join(LAYOUT, "final.def"))
    result = run("repeaters")
    check(failed(result, "release_repeaters", "cannot measure, missing DEF"), "a missing DEF passed")
    check(failed(result, "release_repeaters_rise", "cannot measure, missing DEF"), "a missing DEF passed the rise")


@test
def repeaters_fail_on_another_synthesis():
    make_inputs()
    edit(os.path.join(BUILD, "synth", "ppe.v"), "_1_ (", "_7_ (")
    edit(os.path.join(BUILD, "synth", "ppe.v"), "_2_ (", "_8_ (")
    result = run("repeaters")
    check(failed(result, "release_repeaters", "does not come from this synthesis"), "a foreign synthesis passed")


# Rise of the repeaters over release 1.1
@test
def repeaters_rise_passes_at_its_limit():
    make_inputs(repeaters=40158)
    result = run("repeaters")
    check(re.search(r"^check_targets: release_repeaters_rise: 40158 repeaters against at most 40158, met$",
                    result.stdout, re.M), "40,158 repeaters missed the rise")
    check(result.returncode == 1 and "FAIL 1 of 2 targets: release_repeaters" in result.stdout,
          "the release 1.1 target did not fail alone")
    check(result.stdout.count("release_repeaters: spare cells") == 1, "the repeaters were measured more than once")


@test
def repeaters_rise_fails_one_over_its_limit():
    make_inputs(repeaters=40159)
    result = run("repeaters")
    check(failed(result, "release_repeaters_rise", "40159 repeaters against at most 40158, missed$"),
          "40,159 repeaters passed the rise")


@test
def repeaters_rise_fails_when_listed_as_pending():
    make_inputs(repeaters=40159, pending="release_repeaters_rise  40,159 repeaters\n")
    result = run("repeaters")
    check(failed(result, "release_repeaters_rise", "40159 repeaters .*listed in .*pending, so the target stays open"),
          "a pending rise passed or was not named as pending")


@test
def repeaters_rise_fails_when_met_but_still_pending():
    make_inputs(pending="release_repeaters_rise  40,159 repeaters\n")
    result = run("repeaters")
    check(failed(result, "release_repeaters_rise", "35000 repeaters against at most 40158, met, but still listed"),
          "a stale row of the rise passed")
    check("FAIL 1 of 2 targets: release_repeaters_rise" in result.stdout,
          "the row of the rise was taken for the release 1.1 target")


# Slew pins after detailed routing
@test
def slew_fails_one_over_the_limit():
    make_inputs(slew_pins=101)
    result = run("slew")
    check(failed(result, "release_slew_after_routing", "101 pins over the slew limit against at most 100, missed"),
          "101 slew pins passed")


@test
def slew_passes_without_a_violation():
    make_inputs(slew_pins=0, load_pins=0)
    result = run("slew")
    check(result.returncode == 0 and figure(result, "release_slew_after_routing") == "0", "an empty report failed")


@test
def slew_fails_on_an_unparsed_row():
    make_inputs()
    edit(os.path.join(LAYOUT, "detail_route_limits.rpt"), "0.61   -0.11 (VIOLATED)", "0.61 (VIOLATED)")
    result = run("slew")
    check(failed(result, "release_slew_after_routing", "cannot read"), "a damaged row passed")


@test
def slew_fails_on_a_cut_report():
    make_inputs()
    path = os.path.join(LAYOUT, "detail_route_limits.rpt")
    with open(path) as handle:
        lines = handle.readlines()
    write(path, "".join(lines[:60]))
    result = run("slew")
    check(failed(result, "release_slew_after_routing", "counts 100 pins .* lists 56"), "a cut report passed")


@test
def slew_fails_without_the_stage_count():
    make_inputs()
    edit(os.path.join(LAYOUT, "detail_route.log"), "100 slew, 3 load", "100 slew and 3 load")
    result = run("slew")
    check(failed(result, "release_slew_after_routing", "0 lines of limit violations"), "a missing count passed")


@test
def slew_fails_without_the_report():
    make_inputs()
    os.remove(os.path.join(LAYOUT, "detail_route_limits.rpt"))
    result = run("slew")
    check(failed(result, "release_slew_after_routing", "missing limit report"), "a missing report passed")
    check(failed(result, "release_slew_rise_after_routing", "missing limit report"),
          "a missing report passed the rise")


# Rise of the slew pins over release 1.1
@test
def slew_rise_passes_at_its_limit():
    make_inputs(slew_pins=216)
    result = run("slew")
    check(re.search(r"^check_targets: release_slew_rise_after_routing: 216 pins over the slew limit against at most "
                    r"216, met$", result.stdout, re.M), "216 slew pins missed the rise")
    check(result.returncode == 1 and "FAIL 1 of 2 targets: release_slew_after_routing" in result.stdout,
          "the release 1.1 target did not fail alone")


@test
def slew_rise_fails_one_over_its_limit():
    make_inputs(slew_pins=217)
    result = run("slew")
    check(failed(result, "release_slew_rise_after_routing",
                 "217 pins over the slew limit against at most 216, missed$"), "217 slew pins passed the rise")


@test
def slew_rise_fails_when_listed_as_pending():
    make_inputs(slew_pins=217, pending="release_slew_rise_after_routing  217 pins\n")
    result = run("slew")
    check(failed(result, "release_slew_rise_after_routing", "217 pins .*listed in .*pending, so the target stays open"),
          "a pending rise passed or was not named as pending")


@test
def slew_rise_fails_when_met_but_still_pending():
    make_inputs(pending="release_slew_rise_after_routing  217 pins\n")
    result = run("slew")
    check(failed(result, "release_slew_rise_after_routing", "100 pins .* at most 216, met, but still listed"),
          "a stale row of the rise passed")
    check("FAIL 1 of 2 targets: release_slew_rise_after_routing" in result.stdout,
          "the row of the rise was taken for the release 1.1 target")


# ECO rounds
@test
def eco_fails_on_a_third_round():
    make_inputs()
    edit(os.path.join(LAYOUT, "eco_rounds.rpt"), "final ", "round 3 slew 2 load 0 setup 0.230 hold 0.130\nfinal ")
    result = run("eco")
    check(failed(result, "release_eco_rounds", "3 rounds of repair against at most 2"), "three rounds passed")


@test
def eco_passes_a_drop_of_exactly_the_limit():
    make_inputs()
    edit(os.path.join(LAYOUT, "eco_rounds.rpt"), "setup 0.230 hold 0.130\nfinal", "setup 0.097 hold 0.130\nfinal")
    result = run("eco")
    check(result.returncode == 0 and "lowest setup +0.097 ns, limit +0.097 ns" in result.stdout,
          "a drop of 0.1 ns failed")


@test
def eco_fails_on_a_setup_drop():
    make_inputs()
    edit(os.path.join(LAYOUT, "eco_rounds.rpt"), "setup 0.230 hold 0.130\nfinal", "setup 0.096 hold 0.130\nfinal")
    result = run("eco")
    check(failed(result, "release_eco_rounds", r"setup \+0.197 -> \+0.096 -> \+0.230 ns against at least \+0.097"),
          "a drop of 0.101 ns passed")


@test
def eco_fails_without_a_final_line():
    make_inputs()
    edit(os.path.join(LAYOUT, "eco_rounds.rpt"), "final slew 0 load 0 setup 0.230 hold 0.130\n", "")
    result = run("eco")
    check(failed(result, "release_eco_rounds", "has no final line"), "a report without its final line passed")


@test
def eco_fails_on_an_unparsed_line():
    make_inputs()
    edit(os.path.join(LAYOUT, "eco_rounds.rpt"), "round 2 slew 49 load 1", "round 2 slew 49")
    result = run("eco")
    check(failed(result, "release_eco_rounds", "cannot read 'round 2 slew 49 setup"), "a damaged line passed")


@test
def eco_fails_on_an_empty_report():
    make_inputs()
    write(os.path.join(LAYOUT, "eco_rounds.rpt"), "")
    result = run("eco")
    check(failed(result, "release_eco_rounds", "has no final line"), "an empty report passed")


@test
def eco_fails_without_the_report():
    make_inputs()
    os.remove(os.path.join(LAYOUT, "eco_rounds.rpt"))
    result = run("eco")
    check(failed(result, "release_eco_rounds", "missing ECO rounds report"), "a missing report passed")


# The whole run fails on one missed target, and names it
@test
def one_missed_target_fails_the_run():
    make_inputs(slew_pins=101)
    result = run()
    check(result.returncode == 1 and "FAIL 1 of 5 targets: release_slew_after_routing" in result.stdout,
          "the run did not fail on the one missed target")
    check(figure(result, "release_repeaters") == "35000" and "release_eco_rounds: 2 rounds" in result.stdout,
          "the other targets were not checked")


def main():
    passed = failed_tests = 0
    for function in results:
        print(f"test_check_targets: {function.__name__}", flush=True)
        try:
            function()
            passed += 1
            print("  passed", flush=True)
        except Exception:
            failed_tests += 1
            print(traceback.format_exc(), flush=True)
            print("  FAILED", flush=True)
    print(f"{passed} passed, {failed_tests} failed")
    return 1 if failed_tests else 0


if __name__ == "__main__":
    sys.exit(main())

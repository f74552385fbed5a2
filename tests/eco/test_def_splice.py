#!/usr/bin/env python3
# Tests of the DEF splice and its comparison
import os
import shutil
import subprocess
import sys
import traceback

ROOT = os.path.abspath(os.path.join(os.path.dirname(__file__), "..", ".."))
SCRIPT = os.path.join(ROOT, "scripts", "def_splice.py")
WORK = os.path.join(ROOT, "build", "eco", "tests", "splice")
results = []

CELLS = [("_1_", "sky130_fd_sc_hd__inv_1", 10000), ("_2_", "sky130_fd_sc_hd__nand2_1", 20000),
         ("_3_", "sky130_fd_sc_hd__buf_1", 30000), ("spare_0_0_tie_0", "sky130_fd_sc_hd__conb_1", 40000),
         ("spare_0_0_nand2_0", "sky130_fd_sc_hd__nand2_1", 50000), ("FILLER_0_1", "sky130_fd_sc_hd__fill_1", 60000)]

# Nets of the base layout: pins and wiring
BASE_NETS = {
    "a": ("( PIN a ) ( _1_ A )", ["met2 ( 10230 5000 ) ( * 12000 )", "met1 ( 10230 12000 ) M1M2_PR"]),
    "n1": ("( _1_ Y ) ( _2_ A )", ["met1 ( 11000 12000 ) ( 20500 * )", "li1 ( 20500 12000 ) L1M1_PR"]),
    "n2": ("( _2_ Y ) ( _3_ A )", ["met1 ( 21000 12000 ) ( 30500 * ) RECT ( -50 -70 0 70 )"]),
    "spare_0_0_lo_0": ("( spare_0_0_tie_0 LO ) ( spare_0_0_nand2_0 A ) ( spare_0_0_nand2_0 B )",
                       ["met1 ( 40500 12000 ) ( 50500 * )", "met2 ( 50500 12000 ) ( * 14000 )"]),
    "y": ("( _3_ X ) ( PIN y )", ["met2 ( 31000 12000 ) ( * 20000 )"]),
}


def test(function):
    results.append(function)
    return function


def check(condition, text):
    if not condition:
        raise AssertionError(text)


def net_text(name, pins, wiring):
    lines = [f"    - {name} {pins} + USE SIGNAL"]
    if wiring:
        lines.append(f"      + ROUTED {wiring[0]}")
        lines += [f"      NEW {segment}" for segment in wiring[1:]]
    lines[-1] += " ;"
    return "\n".join(lines)


def layout(nets, cells=CELLS):
    """A small routed DEF with the given nets."""
    lines = ["VERSION 5.8 ;", "DIVIDERCHAR \"/\" ;", "BUSBITCHARS \"[]\" ;", "DESIGN ppe ;",
             "UNITS DISTANCE MICRONS 1000 ;", "DIEAREA ( 0 0 ) ( 100000 40000 ) ;",
             "TRACKS Y 170 DO 100 STEP 340 LAYER met1 ;", f"COMPONENTS {len(cells)} ;"]
    lines += [f"    - {name} {master} + PLACED ( {x} 10880 ) N ;" for name, master, x in cells]
    lines += ["END COMPONENTS", "PINS 2 ;",
              "    - a + NET a + DIRECTION INPUT + USE SIGNAL",
              "      + PORT + LAYER met2 ( -140 -140 ) ( 140 140 ) + PLACED ( 10230 140 ) N ;",
              "    - y + NET y + DIRECTION OUTPUT + USE SIGNAL",
              "      + PORT + LAYER met2 ( -140 -140 ) ( 140 140 ) + PLACED ( 31000 39860 ) N ;",
              "END PINS", "SPECIALNETS 1 ;",
              "    - VPWR ( * VPWR ) + USE POWER",
              "      + ROUTED met1 480 + SHAPE FOLLOWPIN ( 0 13600 ) ( 100000 13600 ) ;",
              "END SPECIALNETS", f"NETS {len(nets)} ;"]
    lines += [net_text(name, pins, wiring) for name, (pins, wiring) in nets.items()]
    lines += ["END NETS", "END DESIGN", ""]
    return "\n".join(lines)


def write(name, text):
    path = os.path.join(WORK, name)
    with open(path, "w") as handle:
        handle.write(text)
    return path


def run(*arguments):
    result = subprocess.run([sys.executable, SCRIPT, *arguments], capture_output=True, text=True)
    return result.returncode, result.stdout + result.stderr


# The edit: _2_/A leaves n1 for the spare's output net, a new net, and the spare's input leaves
# its tie net for n1
def edited_nets(wired):
    nets = dict(BASE_NETS)
    nets["n1"] = ("( _1_ Y ) ( spare_0_0_nand2_0 A )", ["met1 ( 11000 12000 ) ( 50500 * )"] if wired else [])
    nets["spare_0_0_lo_0"] = ("( spare_0_0_tie_0 LO ) ( spare_0_0_nand2_0 B )",
                              ["met1 ( 40500 12000 ) ( 50700 * )"] if wired else [])
    nets["eco_n1"] = ("( spare_0_0_nand2_0 Y ) ( _2_ A )", ["met2 ( 50800 12000 ) ( * 15000 )",
                                                           "met1 ( 20500 15000 ) ( 50800 * )"] if wired else [])
    return nets


TOUCHED = ["n1", "spare_0_0_lo_0", "eco_n1"]


def routed_nets():
    """What the scratch session writes: the touched nets routed, the held nets without wires."""
    nets = {name: (pins, []) for name, (pins, wiring) in edited_nets(True).items()}
    for name in TOUCHED:
        nets[name] = edited_nets(True)[name]
    return nets


def prepare():
    base = write("base.def", layout(BASE_NETS))
    patched_nets = edited_nets(False)
    patched = write("patched.def", layout(patched_nets))
    routed = write("routed.def", layout(routed_nets()))
    nets = write("touched.txt", "\n".join(TOUCHED) + "\n")
    return base, patched, routed, nets


@test
def splice_then_compare_passes():
    base, patched, routed, nets = prepare()
    spliced = os.path.join(WORK, "spliced.def")
    status, output = run("splice", "--patched", patched, "--routed", routed, "--nets", nets, "--output", spliced)
    check(status == 0, f"splice failed: {output}")
    with open(spliced) as handle:
        check(handle.read() == layout(edited_nets(True)), "the spliced DEF is not the patched one with the routes")
    status, output = run("compare", "--before", base, "--after", spliced, "--nets", nets)
    check(status == 0 and "PASS" in output, f"compare failed: {output}")
    check("3 nets with other wiring, 3 touched" in output, f"counts not reported: {output}")


@test
def splice_that_drops_a_held_net_fails():
    base, patched, routed, nets = prepare()
    broken = edited_nets(True)
    broken["y"] = (broken["y"][0], [])
    spliced = write("dropped.def", layout(broken))
    status, output = run("compare", "--before", base, "--after", spliced, "--nets", nets)
    check(status == 1, f"a dropped held net passed: {output}")
    check("untouched net y changed: wiring" in output, f"the dropped net is not named: {output}")


@test
def moved_held_wire_fails():
    base, patched, routed, nets = prepare()
    broken = edited_nets(True)
    broken["n2"] = (broken["n2"][0], ["met1 ( 21000 12340 ) ( 30500 * ) RECT ( -50 -70 0 70 )"])
    status, output = run("compare", "--before", base, "--after", write("moved.def", layout(broken)), "--nets", nets)
    check(status == 1 and "untouched net n2 changed" in output, f"a moved neighbour passed: {output}")


@test
def moved_cell_fails():
    base, patched, routed, nets = prepare()
    cells = [(name, master, x + (460 if name == "_3_" else 0)) for name, master, x in CELLS]
    after = write("moved_cell.def", layout(edited_nets(True), cells))
    status, output = run("compare", "--before", base, "--after", after, "--nets", nets)
    check(status == 1 and "1 cells moved" in output, f"a moved cell passed: {output}")


@test
def resized_or_removed_cell_fails():
    base, patched, routed, nets = prepare()
    cells = [(name, master.replace("buf_1", "buf_2"), x) for name, master, x in CELLS if name != "FILLER_0_1"]
    after = write("resized.def", layout(edited_nets(True), cells))
    status, output = run("compare", "--before", base, "--after", after, "--nets", nets)
    check(status == 1 and "1 cells removed" in output and "1 cells resized" in output,
          f"a removed filler or resized cell passed: {output}")


@test
def touched_net_with_old_wiring_fails():
    base, patched, routed, nets = prepare()
    kept = edited_nets(True)
    kept["spare_0_0_lo_0"] = (kept["spare_0_0_lo_0"][0], BASE_NETS["spare_0_0_lo_0"][1])
    status, output = run("compare", "--before", base, "--after", write("kept.def", layout(kept)), "--nets", nets)
    check(status == 1 and "touched net spare_0_0_lo_0 kept its wiring" in output, f"an old wire passed: {output}")


@test
def compare_without_a_list_fails_on_any_change():
    base, patched, routed, nets = prepare()
    status, output = run("compare", "--before", base, "--after", base)
    check(status == 0 and "PASS" in output, f"a layout differs from itself: {output}")
    status, output = run("compare", "--before", base, "--after", write("edited.def", layout(edited_nets(True))))
    check(status == 1 and "nets changed that the edit did not touch" in output, f"an unlisted edit passed: {output}")


@test
def routed_net_with_other_pins_fails():
    base, patched, routed_path, nets = prepare()
    routed = routed_nets()
    routed["n1"] = ("( _1_ Y ) ( _2_ A )", routed["n1"][1])
    status, output = run("splice", "--patched", patched, "--routed", write("other_pins.def", layout(routed)),
                         "--nets", nets, "--output", os.path.join(WORK, "out.def"))
    check(status == 1 and "net n1 has other pins" in output, f"a net with other pins was spliced: {output}")


@test
def unrouted_net_fails():
    base, patched, routed_path, nets = prepare()
    routed = routed_nets()
    routed["eco_n1"] = (routed["eco_n1"][0], [])
    status, output = run("splice", "--patched", patched, "--routed", write("unrouted.def", layout(routed)),
                         "--nets", nets, "--output", os.path.join(WORK, "out.def"))
    check(status == 1 and "eco_n1 has pins but no wiring" in output, f"an unrouted net was spliced: {output}")


@test
def missing_net_fails():
    base, patched, routed, nets = prepare()
    listed = write("extra.txt", "\n".join(TOUCHED + ["ghost"]) + "\n")
    status, output = run("splice", "--patched", patched, "--routed", routed, "--nets", listed,
                         "--output", os.path.join(WORK, "out.def"))
    check(status == 1 and "lacks 1 routed nets" in output, f"a net missing from both files was accepted: {output}")


@test
def cut_file_fails():
    base, patched, routed, nets = prepare()
    with open(routed) as handle:
        text = handle.read()
    cut = write("cut.def", text[:text.index("END NETS")])
    status, output = run("splice", "--patched", patched, "--routed", cut, "--nets", nets,
                         "--output", os.path.join(WORK, "out.def"))
    check(status == 1 and "FAIL" in output, f"a cut DEF was read: {output}")


@test
def extract_writes_the_touched_nets():
    base, patched, routed, nets = prepare()
    spliced = os.path.join(WORK, "spliced.def")
    run("splice", "--patched", patched, "--routed", routed, "--nets", nets, "--output", spliced)
    extracted = os.path.join(WORK, "touched.def")
    status, output = run("extract", "--source", spliced, "--nets", nets, "--output", extracted)
    check(status == 0, f"extract failed: {output}")
    with open(extracted) as handle:
        text = handle.read()
    wanted = "".join(net_text(name, *edited_nets(True)[name]) + "\n" for name in TOUCHED)
    check(text == wanted, f"extract wrote other statements: {text}")


def main():
    shutil.rmtree(WORK, ignore_errors=True)
    os.makedirs(WORK)
    failures = 0
    for function in results:
        try:
            function()
            print(f"test_def_splice: pass {function.__name__}", flush=True)
        except Exception:
            failures += 1
            print(f"test_def_splice: FAIL {function.__name__}", flush=True)
            traceback.print_exc()
    print(f"test_def_splice: {len(results) - failures} of {len(results)} passed")
    sys.exit(1 if failures else 0)


if __name__ == "__main__":
    main()

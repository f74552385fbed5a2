#!/usr/bin/env python3
# Tests of the spare ECO's edit rules on a routed layout
import os
import shlex
import shutil
import subprocess
import sys
import traceback

ROOT = os.path.abspath(os.path.join(os.path.dirname(__file__), "..", ".."))
sys.path.insert(0, os.path.join(ROOT, "scripts"))
from def_splice import Design  # noqa: E402

WORK = os.path.join(ROOT, "build", "eco", "tests", "rules")
BASE_DIR = os.path.abspath(os.environ.get("ECO_TEST_BASE_DIR", os.path.join(ROOT, "build", "layout")))
TIE = "sky130_fd_sc_hd__conb_1"
results = []


def test(function):
    results.append(function)
    return function


def check(condition, text):
    if not condition:
        raise AssertionError(text)


def connections(statement):
    """The (instance, pin) pairs of a net statement."""
    head = statement.split("+")[0]
    pairs = []
    for group in head.split("(")[1:]:
        words = group.split(")")[0].split()
        if len(words) == 2:
            pairs.append((words[0], words[1]))
    return pairs


def find_names():
    """Two tie-low nets of ordinary cells with one load each, and a spare gate's input on its tie net."""
    design = Design(os.path.join(BASE_DIR, "final.def"))
    masters = {name: text.split()[2] for name, text in design.keyed["COMPONENTS"].items()}
    ties = []
    spare_input = None
    for net, statement in design.keyed["NETS"].items():
        pins = connections(statement)
        drivers = [(inst, pin) for inst, pin in pins if masters.get(inst) == TIE and pin == "LO"]
        if len(drivers) != 1 or len(pins) < 2:
            continue
        loads = [pair for pair in pins if pair != drivers[0]]
        if drivers[0][0].startswith("spare_"):
            spares = [pair for pair in loads if pair[0].startswith("spare_") and masters.get(pair[0]) != TIE]
            if spares and spare_input is None:
                spare_input = (spares[0][0], spares[0][1], net)
        elif len(pins) == 2 and loads[0][0] in masters and masters[loads[0][0]].startswith("sky130_fd_sc_hd__"):
            ties.append((net, drivers[0][0], loads[0]))
    check(len(ties) >= 2, f"fewer than two tie-low nets with one load in {BASE_DIR}/final.def")
    return ties[0], ties[1], spare_input


def run(name, edits, any_pin=False):
    """Check an edit list on the base layout, without routing; returns the status and the log."""
    command = os.environ.get("LAYOUT_RUN")
    check(command, "LAYOUT_RUN, the command that runs a layout script, is not set")
    folder = os.path.join(WORK, name)
    os.makedirs(folder, exist_ok=True)
    edit_list = os.path.join(folder, "edits.tcl")
    with open(edit_list, "w") as handle:
        handle.write(edits)
    environment = dict(os.environ, LAYOUT_DIR=BASE_DIR, ECO_DIR=folder, ECO_EDITS=edit_list, ECO_CHECK_ONLY="1",
                       ECO_ANY_PIN="1" if any_pin else "0", LAYOUT_THREADS="4",
                       KIT_DIR=os.environ.get("KIT_DIR", os.path.join(ROOT, "build", "kit")),
                       LAYOUT_SDC=os.path.join(ROOT, "constraints", "ppe_func.sdc"),
                       LAYOUT_SHIFT_SDC=os.path.join(ROOT, "constraints", "ppe_shift.sdc"))
    result = subprocess.run(shlex.split(command) + [os.path.join(ROOT, "flow", "spare_eco.tcl")], cwd=ROOT,
                            env=environment, capture_output=True, text=True)
    output = result.stdout + result.stderr
    with open(os.path.join(folder, "check.log"), "w") as handle:
        handle.write(output)
    return result.returncode, output


def refused(name, edits, text, any_pin=False):
    status, output = run(name, edits, any_pin)
    check(status != 0, f"{name}: the edit list was accepted")
    check(text in output, f"{name}: no '{text}' in the log, {output[-600:]}")


def plain(name):
    """An instance name as written without the database's escapes."""
    return name.replace("\\[", "[").replace("\\]", "]")


NAMES = {}


@test
def other_command_is_refused():
    refused("other_command", "# Set a variable\nset count 1\n", 'invalid command name "set"')


@test
def cell_creation_is_refused():
    refused("cell_creation", "# Add a buffer\nodb::dbInst_create block sky130_fd_sc_hd__buf_1 eco_buffer\n",
            'invalid command name "odb::dbInst_create"')


@test
def step_without_comment_is_refused():
    refused("no_comment", "create_net eco_net\n", "a step without a comment above it")


@test
def unknown_instance_is_refused():
    refused("unknown_instance", "# Rewire a cell that is not there\nconnect u_nowhere A eco_net\n",
            "unknown instance u_nowhere")


@test
def ordinary_cell_as_spare_is_refused():
    first, second, spare = NAMES["ties"]
    refused("not_spare", f"# Use an ordinary cell\nuse_spare {{{first[1]}}}\n", "is not a spare")


@test
def existing_net_is_not_created_again():
    first, second, spare = NAMES["ties"]
    refused("net_again", f"# Create a net that exists\ncreate_net {{{first[0]}}}\n", "exists already")


@test
def ordinary_pin_onto_ordinary_net_is_refused():
    first, second, spare = NAMES["ties"]
    inst, pin = first[2]
    refused("ordinary_pin", f"# Move a tie-low input to another tie-low net\nconnect {{{inst}}} {pin} {{{second[0]}}}\n",
            "which no spare drives")


@test
def ordinary_pin_moves_in_development():
    first, second, spare = NAMES["ties"]
    inst, pin = first[2]
    status, output = run("development", f"# Move a tie-low input to another tie-low net, named without escapes\n"
                         f"connect {{{plain(inst)}}} {pin} {{{second[0]}}}\n", any_pin=True)
    check(status == 0 and "passes its checks" in output, f"the development edit was refused: {output[-600:]}")
    check("2 nets touched" in output, f"the touched nets are not counted: {output[-600:]}")


@test
def open_input_is_refused():
    first, second, spare = NAMES["ties"]
    inst, pin = first[2]
    refused("open_input", f"# Take a tie-low input off its net\ndisconnect {{{inst}}} {pin}\n", "is left open", True)


@test
def second_driver_is_refused():
    first, second, spare = NAMES["ties"]
    refused("two_drivers", f"# Join two tie cells\nconnect {{{first[1]}}} LO {{{second[0]}}}\n", "has 2 drivers", True)


@test
def supply_net_is_refused():
    first, second, spare = NAMES["ties"]
    inst, pin = first[2]
    refused("supply", f"# Tie an input to the supply\nconnect {{{inst}}} {pin} VPWR\n", "is a supply or special net",
            True)


@test
def same_net_is_refused():
    first, second, spare = NAMES["ties"]
    inst, pin = first[2]
    refused("same_net", f"# Connect a pin to its own net\nconnect {{{inst}}} {pin} {{{first[0]}}}\n", "already", True)


@test
def undeclared_spare_is_refused():
    first, second, spare = NAMES["ties"]
    check(spare is not None, f"no spare gate on a tie net in {BASE_DIR}/final.def")
    inst, pin, net = spare
    refused("undeclared_spare", f"# Hang a spare on a signal\nconnect {{{inst}}} {pin} {{{first[0]}}}\n",
            "not declared with use_spare")


@test
def declared_spare_connects():
    first, second, spare = NAMES["ties"]
    check(spare is not None, f"no spare gate on a tie net in {BASE_DIR}/final.def")
    inst, pin, net = spare
    status, output = run("declared_spare", f"# Take a spare\nuse_spare {inst}\n\n"
                         f"# Hang its input on a tie-low net\nconnect {inst} {pin} {{{first[0]}}}\n")
    check(status == 0 and f"use_spare {inst}" in output and "1 spares used" in output,
          f"the declared spare was refused: {output[-600:]}")


@test
def route_first_of_untouched_net_is_refused():
    first, second, spare = NAMES["ties"]
    refused("route_first_untouched", f"# Route a net first that the edit does not touch\nroute_first {{{first[0]}}}\n",
            "the edit does not touch it")


@test
def route_first_twice_is_refused():
    first, second, spare = NAMES["ties"]
    refused("route_first_twice", f"# Route a net first\nreroute {{{first[0]}}}\nroute_first {{{first[0]}}}\n\n"
            f"# Route it first again\nroute_first {{{first[0]}}}\n", "is routed first already")


@test
def route_first_of_touched_net_is_taken():
    first, second, spare = NAMES["ties"]
    status, output = run("route_first", f"# Route a net again, before the rest\nreroute {{{first[0]}}}\n"
                         f"route_first {{{first[0]}}}\n")
    check(status == 0 and "passes its checks" in output and "before the other touched nets" in output,
          f"the route_first edit was refused: {output[-600:]}")


def main():
    shutil.rmtree(WORK, ignore_errors=True)
    os.makedirs(WORK)
    print(f"test_edit_rules: base layout {BASE_DIR}", flush=True)
    NAMES["ties"] = find_names()
    first, second, spare = NAMES["ties"]
    print(f"test_edit_rules: tie nets {first[0]} and {second[0]}, spare input "
          f"{'none' if spare is None else spare[0] + '/' + spare[1]}", flush=True)
    failures = 0
    for function in results:
        try:
            function()
            print(f"test_edit_rules: pass {function.__name__}", flush=True)
        except Exception:
            failures += 1
            print(f"test_edit_rules: FAIL {function.__name__}", flush=True)
            traceback.print_exc()
    print(f"test_edit_rules: {len(results) - failures} of {len(results)} passed")
    sys.exit(1 if failures else 0)


if __name__ == "__main__":
    main()

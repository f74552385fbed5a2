#!/usr/bin/env python3
# Off-list cells of a routed netlist
import argparse
import os
import re
import subprocess
import sys
from collections import Counter

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from check_cells import MACROS, NetlistError, instances, read_list  # noqa: E402

NAME = "measure_cells"
PHYSICAL = [("tap", r"__(tap|tapvgnd|tapvgnd2|tapvpwrvgnd)_"), ("fill", r"__fill_"),
            ("decap", r"__(decap|lpflow_decapkapwr)_"), ("diode", r"__diode_")]


def log(text):
    print(f"{NAME}: {text}", flush=True)


def physical_kind(cell):
    return next((kind for kind, pattern in PHYSICAL if re.search(pattern, cell)), "")


def main():
    parser = argparse.ArgumentParser(description="Count the instances of a netlist whose cell is off the approved list.")
    parser.add_argument("netlist")
    parser.add_argument("--approved", default="cells/approved.txt")
    args = parser.parse_args()

    # Run the project's cell check first
    checker = os.path.join(os.path.dirname(os.path.abspath(__file__)), "check_cells.py")
    result = subprocess.run([sys.executable, checker, "--approved", args.approved, args.netlist],
                            capture_output=True, text=True)
    for line in (result.stdout + result.stderr).splitlines():
        log(f"  {line}")
    if result.returncode not in (0, 1):
        log(f"ERROR check_cells.py could not check {args.netlist} (exit {result.returncode})")
        return 2

    # Count every leaf instance off the list but the SRAMs
    # The cell check lets the sky130_ef_sc_hd fill and decap cells through as physical cells,
    # but they come from another library than the list's, so they are counted here.
    try:
        approved = read_list(args.approved)
        modules, found = instances(args.netlist)
    except (OSError, NetlistError) as error:
        log(f"ERROR {error}")
        return 2
    leaves = Counter(cell for _, cell, _ in found if cell not in modules)
    if not leaves:
        log(f"ERROR {args.netlist} holds no cell instance")
        return 2
    off_list = {cell: count for cell, count in leaves.items() if cell not in approved and cell not in MACROS}
    macros = sum(count for cell, count in leaves.items() if cell in MACROS)
    log(f"{sum(leaves.values())} cell instances of {len(leaves)} cells, {macros} of them SRAM macros")

    # Show the physical cells and their standing
    for kind, _ in PHYSICAL:
        cells = sorted(cell for cell in leaves if physical_kind(cell) == kind)
        for cell in cells:
            standing = "on the list" if cell in approved else "OFF the list"
            log(f"  {kind:6s} {leaves[cell]:7d} {cell}, {standing}")
        if not cells:
            log(f"  {kind:6s} none")

    for cell, count in sorted(off_list.items()):
        log(f"FAIL {count} instances of {cell}, which is off the approved list")
    total = sum(off_list.values())
    print(f"{NAME}: figure offlist_cells {total}")
    print(f"{NAME}: figure offlist_cell_types {len(off_list)}")
    if total or result.returncode:
        log(f"FAIL {args.netlist} holds {total} instances off the list")
        return 1
    log(f"PASS every instance of {args.netlist} is on the approved list or an SRAM macro")
    return 0


if __name__ == "__main__":
    sys.exit(main())

#!/usr/bin/env python3
# Changed gate for a failing eqcheck run
import argparse
import re
import sys

KIT = "sky130_fd_sc_hd__"
SWAPS = {"buf": ("inv", "X", "Y"), "clkbuf": ("clkinv", "X", "Y"), "inv": ("buf", "Y", "X"), "clkinv": ("clkbuf", "Y", "X")}


# Swap the buffer or inverter that drives an output port for its opposite
def invert_port(text, port):
    driver = re.search(r"^\s*" + KIT + r"(clkbuf|buf|clkinv|inv)_(\d+)\s+(\\\S+|\S+)\s*\(([^;]*)\.([XY])\("
                       + re.escape(port) + r"\)", text, re.M)
    if not driver:
        raise SystemExit(f"eqcheck fault: no buffer or inverter drives {port}")
    kind, size, name = driver.group(1), driver.group(2), driver.group(3)
    opposite, old_pin, new_pin = SWAPS[kind]
    statement = driver.group(0)
    statement = statement.replace(f"{KIT}{kind}_{size}", f"{KIT}{opposite}_{size}", 1)
    statement = statement[:-len(f".{old_pin}({port})")] + f".{new_pin}({port})"
    text = text[:driver.start()] + statement + text[driver.end():]
    return text, f"{name} driving {port} changed from {KIT}{kind}_{size} to {KIT}{opposite}_{size}"


# Change the middle instance of a cell into another of the same pins
def change_cell(text, cell, into):
    matches = list(re.finditer(r"(?<![\w\\])" + re.escape(cell) + r"\s+(\\\S+|\S+)", text))
    if not matches:
        raise SystemExit(f"eqcheck fault: no {cell}")
    chosen = matches[len(matches) // 2]
    text = text[:chosen.start()] + into + text[chosen.start() + len(cell):]
    return text, f"{chosen.group(1)} changed from {cell} to {into}"


def main():
    parser = argparse.ArgumentParser(description="Change one gate of a layout netlist, in place or into a copy")
    parser.add_argument("netlist", help="a .v file, or a .def with --cell")
    parser.add_argument("--output", help="the changed copy; default: the input, in place")
    parser.add_argument("--port", default="hw_sample[3]", help="invert the output port's driver")
    parser.add_argument("--cell", help="change the middle instance of this cell instead, into --into")
    parser.add_argument("--into", default=KIT + "nor2_1")
    args = parser.parse_args()

    print(f"eqcheck fault: reading {args.netlist}", flush=True)
    with open(args.netlist) as handle:
        text = handle.read()
    if args.cell:
        text, change = change_cell(text, args.cell, args.into)
    else:
        text, change = invert_port(text, args.port)
    output = args.output or args.netlist
    with open(output, "w") as handle:
        handle.write(text)
    print(f"eqcheck fault: {change}, written to {output}", flush=True)
    return 0


if __name__ == "__main__":
    sys.exit(main())

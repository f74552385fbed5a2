#!/usr/bin/env python3
# Scan chain break in a layout DEF or netlist
import argparse
import bisect
import re
import sys


# Move the pin from its net to a net tied low, in the NETS section of a DEF
def break_def(text, pin, flop):
    start = re.search(r"^NETS \d+ ;", text, re.M).end()
    end = text.index("\nEND NETS", start)
    pins = [match for match in re.finditer(r"\( (\S+) " + pin + r" \)", text[start:end])
            if flop is None or match.group(1) == flop]
    tie = re.search(r"^\s*- (\S+) .*?(\( \S+ LO \))", text[start:end], re.M)
    if not pins or not tie:
        raise SystemExit(f"scan break: no {pin} pin or no net tied low in the DEF")
    chosen = pins[len(pins) // 2] if flop is None else pins[0]
    cut = start + chosen.start()
    text = text[:cut] + text[cut + len(chosen.group(0)):]
    insert = start + tie.end(2)
    if insert > cut:
        insert -= len(chosen.group(0))
    text = text[:insert] + f" ( {chosen.group(1)} {pin} )" + text[insert:]
    return text, chosen.group(1), tie.group(1)


# Connect the pin to a net tied low, in a Verilog netlist
def break_verilog(text, pin, flop):
    instances = list(re.finditer(r"^\s*sky130_fd_sc_hd__\w+\s+(\\\S+|\S+)\s*\(", text, re.M))
    starts = [instance.start() for instance in instances]
    pins = []
    for match in re.finditer(r"\." + pin + r"\((\\\S+ |[^()\s]+)\)", text):
        index = max(0, bisect.bisect_right(starts, match.start()) - 1)
        name = instances[index].group(1)
        if flop is None or name == flop:
            pins.append((match, name))
    tie = re.search(r"\.LO\((\\\S+ |[^()\s]+)\)", text)
    if not pins or not tie:
        raise SystemExit(f"scan break: no {pin} pin or no net tied low in the netlist")
    chosen, name = pins[len(pins) // 2] if flop is None else pins[0]
    text = text[:chosen.start()] + f".{pin}({tie.group(1)})" + text[chosen.end():]
    return text, name, tie.group(1).strip()


def main():
    parser = argparse.ArgumentParser(
        description="Tie one scan flop's SCD or SCE pin low in a DEF or netlist, in place or into a copy")
    parser.add_argument("layout", help="a .def or a .v file")
    parser.add_argument("--output", help="the broken copy; default: the input, in place")
    parser.add_argument("--pin", choices=["SCD", "SCE"], default="SCD",
                        help="SCD cuts the chain; SCE makes the flop capture D, so the chain loses a bit")
    parser.add_argument("--flop", help="the flop's name as the file writes it; default: the middle one")
    args = parser.parse_args()

    # Read, break and write
    print(f"scan break: reading {args.layout}", flush=True)
    with open(args.layout) as handle:
        text = handle.read()
    if args.layout.endswith(".def"):
        text, flop, net = break_def(text, args.pin, args.flop)
    else:
        text, flop, net = break_verilog(text, args.pin, args.flop)
    output = args.output or args.layout
    with open(output, "w") as handle:
        handle.write(text)
    print(f"scan break: {flop} {args.pin} tied low by net {net}, written to {output}", flush=True)
    return 0


if __name__ == "__main__":
    sys.exit(main())

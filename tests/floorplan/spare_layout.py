#!/usr/bin/env python3
# Spare cells in a copy of a placed DEF
import argparse
import os
import re
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", "scripts"))
from layout_db import SPARE_PREFIX  # noqa: E402

KIT = "sky130_fd_sc_hd__"
# One tile of spares: every input tied, every output left open, as the layout inserts them
MIX = [("inv_0", "inv_2", {"A": "lo"}),
       ("buf_0", "buf_2", {"A": "lo"}),
       ("nand2_0", "nand2_1", {"A": "lo", "B": "lo"}),
       ("nor2_0", "nor2_1", {"A": "lo", "B": "lo"}),
       ("a21oi_0", "a21oi_1", {"A1": "lo", "A2": "lo", "B1": "lo"}),
       ("a22o_0", "a22o_1", {"A1": "lo", "A2": "lo", "B1": "lo", "B2": "lo"}),
       ("o21a_0", "o21a_1", {"A1": "lo", "A2": "lo", "B1": "lo"}),
       ("mux2_0", "mux2_1", {"A0": "lo", "A1": "lo", "S": "lo"}),
       ("dfxtp_0", "dfxtp_1", {"CLK": "lo", "D": "lo"}),
       ("dfrtp_0", "dfrtp_1", {"CLK": "lo", "D": "lo", "RESET_B": "hi"})]
SPARE_FLOPS = sum(1 for _, master, _ in MIX if master.startswith("df"))


def section(text, name):
    match = re.search(rf"^{name} (\d+) ;\n", text, re.M)
    if not match:
        raise SystemExit(f"spare layout: no {name} section")
    end = text.index(f"\nEND {name}\n", match.end())
    return match, end


def add_section_lines(text, name, lines):
    match, end = section(text, name)
    count = int(match.group(1)) + len(lines)
    body = "".join(f"{line}\n" for line in lines)
    text = text[:end + 1] + body + text[end + 1:]
    return text[:match.start()] + f"{name} {count} ;\n" + text[match.end():]


def add_spares(text, tiles):
    """Add one tile of spares and its tie cell for each (row, column), on top of a placed cell."""
    match, end = section(text, "COMPONENTS")
    spot = re.search(r"^\s*- \S+ " + KIT + r"(?!tap|fill|decap)\S+ .*?\+ PLACED \( (-?\d+) (-?\d+) \) (\w+) ;$",
                     text[match.end():end], re.M)
    if not spot:
        raise SystemExit("spare layout: no placed standard cell to stand the spares on")
    x, y, orient = spot.groups()
    components = []
    nets = []
    for row, column in tiles:
        tile = f"{SPARE_PREFIX}{row:02d}_{column:02d}"
        tied = {"lo": [f"( {tile}_tie LO )"], "hi": [f"( {tile}_tie HI )"]}
        components.append(f"    - {tile}_tie {KIT}conb_1 + PLACED ( {x} {y} ) {orient} ;")
        for suffix, master, pins in MIX:
            components.append(f"    - {tile}_{suffix} {KIT}{master} + PLACED ( {x} {y} ) {orient} ;")
            for pin, level in pins.items():
                tied[level].append(f"( {tile}_{suffix} {pin} )")
        nets += [f"    - {tile}_{level} {' '.join(pins)} + USE SIGNAL ;" for level, pins in tied.items()]
    text = add_section_lines(text, "COMPONENTS", components)
    return add_section_lines(text, "NETS", nets), len(components)


def unchain_flop(text, unit):
    """Take a scan flop of the unit out of its chain: its scan input's net feeds the next flop instead."""
    match, end = section(text, "NETS")
    nets = text[match.end():end]
    link = re.compile(r"\( (" + re.escape(unit) + r"\S+) Q \).*?\( (\S+) SCD \)")
    for line in nets.splitlines():
        found = link.search(line)
        if found and found.group(1) != found.group(2):
            flop, following = found.groups()
            break
    else:
        raise SystemExit(f"spare layout: no scan link from a flop of {unit}")
    feed = re.search(r"^.*\( " + re.escape(flop) + r" SCD \).*$", nets, re.M)
    if not feed:
        raise SystemExit(f"spare layout: no net on the scan input of {flop}")
    edited = nets.replace(f" ( {following} SCD )", "", 1)
    old_feed = feed.group(0)
    edited = edited.replace(old_feed, old_feed.replace(f"( {flop} SCD )", f"( {following} SCD )"), 1)
    return text[:match.end()] + edited + text[end:], flop


def rename(text, old, new):
    count = len(re.findall(rf"(?<=[ (]){re.escape(old)}(?= )", text))
    if not count:
        raise SystemExit(f"spare layout: no instance {old}")
    return re.sub(rf"(?<=[ (]){re.escape(old)}(?= )", new, text), count


def main():
    parser = argparse.ArgumentParser(description="Write a copy of a placed DEF with spare cells, and with one "
                                                 "fault planted if asked")
    parser.add_argument("layout")
    parser.add_argument("output")
    parser.add_argument("--tiles", type=int, default=2, help="tiles of spares, each with its own tie cell")
    parser.add_argument("--unchain", metavar="UNIT", help="take a scan flop of this unit out of its chain")
    parser.add_argument("--rename", nargs=2, metavar=("OLD", "NEW"), help="rename an instance")
    args = parser.parse_args()

    # Read, edit and write
    print(f"spare layout: reading {args.layout}", flush=True)
    with open(args.layout) as handle:
        text = handle.read()
    # Tiles 90 and up, clear of the grid names that a layout with spares already holds
    text, count = add_spares(text, [(90 + index, 90 + index) for index in range(args.tiles)])
    print(f"spare layout: {count} spare cells in {args.tiles} tiles, {SPARE_FLOPS * args.tiles} of them flops",
          flush=True)
    if args.unchain:
        text, flop = unchain_flop(text, args.unchain)
        print(f"spare layout: {flop} taken out of its scan chain", flush=True)
    if args.rename:
        text, count = rename(text, *args.rename)
        print(f"spare layout: {args.rename[0]} renamed {args.rename[1]} in {count} places", flush=True)
    with open(args.output, "w") as handle:
        handle.write(text)
    print(f"spare layout: wrote {args.output}", flush=True)
    return 0


if __name__ == "__main__":
    sys.exit(main())

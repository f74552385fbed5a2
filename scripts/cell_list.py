#!/usr/bin/env python3
# Approved cell list of sky130_fd_sc_hd
import argparse
import fnmatch
import os
import re
import sys

PREFIX = "sky130_fd_sc_hd__"
SUPPLIES = {"VGND", "VNB", "VPB", "VPWR", "KAPWR", "LOWLVPWR", "VPWRIN"}
CLOCK_GATES = ("dlclkp_*", "sdlclkp_*")
DELAY_CELLS = ("dlygate*", "dlymetal*", "clkdlybuf*")
MAX_STACK = 3

# Cells that pass the yield rules but that no tool of this flow may place. Each has a reason.
FLOW_EXCLUSIONS = [
    ("lpflow_*", "power-management cell with its own supply or isolation pins, for power domains that the block does not have"),
    ("probe_p_*", "probe buffer with its output on met5, above the signal layers"),
    ("probec_p_*", "probe buffer with its output on met5, above the signal layers"),
    ("macro_sparecell", "spare-cell macro, for ECOs by hand only"),
]


def log(text):
    print(f"cell_list: {text}", flush=True)


def fail(text):
    print(f"cell_list: ERROR: {text}", file=sys.stderr, flush=True)
    sys.exit(1)


def short(cell):
    return cell[len(PREFIX):] if cell.startswith(PREFIX) else cell


# Liberty reading
def read_liberty(path):
    cells = {}
    cell = None
    depth = 0
    cell_depth = 0
    with open(path) as handle:
        for line in handle:
            text = line.strip()
            match = re.match(r'cell\s*\(\s*"?([A-Za-z0-9_]+)"?\s*\)\s*\{', text)
            if match and cell is None:
                cell = match.group(1)
                cell_depth = depth
                cells[cell] = {"area": None, "ff": False, "latch": False, "gate": "", "dont_use": False}
            elif cell is not None:
                entry = cells[cell]
                if re.match(r"ff\s*\(", text) or re.match(r"ff_bank\s*\(", text):
                    entry["ff"] = True
                elif re.match(r"latch\s*\(", text) or re.match(r"latch_bank\s*\(", text):
                    entry["latch"] = True
                elif text.startswith("clock_gating_integrated_cell"):
                    entry["gate"] = text.split(":", 1)[1].strip(' ";')
                elif text.startswith("area") and entry["area"] is None:
                    entry["area"] = float(text.split(":", 1)[1].strip(" ;"))
                elif text.startswith("dont_use") and "true" in text:
                    entry["dont_use"] = True
            depth += text.count("{") - text.count("}")
            if cell is not None and depth <= cell_depth:
                cell = None
    if not cells:
        fail(f"no cell found in {path}")
    return cells


# SPICE and CDL reading
def read_netlist(path):
    lines = []
    with open(path) as handle:
        for raw in handle:
            line = raw.rstrip("\n")
            if line.startswith("+") and lines:
                lines[-1] += " " + line[1:]
            else:
                lines.append(line)
    subckts = {}
    current = None
    for line in lines:
        words = line.split()
        if not words or words[0].startswith("*"):
            continue
        head = words[0].lower()
        if head == ".subckt":
            current = {"ports": words[2:], "devices": [], "instances": []}
            subckts[words[1]] = current
        elif head == ".ends":
            current = None
        elif current is not None and head[0] in "mx":
            nodes = [word for word in words[1:] if "=" not in word]
            model = nodes[-1]
            nodes = nodes[:-1]
            if "fet" in model:
                if len(nodes) != 4:
                    fail(f"{path}: cannot read device line: {line}")
                kind = "n" if "nfet" in model else "p" if "pfet" in model else None
                if kind is None:
                    fail(f"{path}: unknown transistor model {model}")
                drain, gate, source, _ = nodes
                current["devices"].append((kind, drain, gate, source))
            elif head[0] == "x":
                current["instances"].append((words[0], model, nodes))
    if not subckts:
        fail(f"no subcircuit found in {path}")
    return subckts


def flatten(subckts, name, prefix="", mapping=None):
    subckt = subckts[name]
    mapping = mapping or {}

    def net(node):
        return mapping.get(node, node if node in subckt["ports"] else prefix + node)

    devices = [(kind, net(drain), net(gate), net(source)) for kind, drain, gate, source in subckt["devices"]]
    for instance, model, nodes in subckt["instances"]:
        if model not in subckts:
            continue
        child = subckts[model]
        inner = {port: net(node) for port, node in zip(child["ports"], nodes)}
        devices += flatten(subckts, model, f"{prefix}{instance}/", inner)
    return devices


# Series stack depth
def stacks(devices, ports):
    channel_kinds = {}
    gates = set()
    for kind, drain, gate, source in devices:
        gates.add(gate)
        for node in (drain, source):
            channel_kinds.setdefault(node, set()).add(kind)
    rails = {node for node in channel_kinds if node in SUPPLIES}
    ends = {node for node, kinds in channel_kinds.items() if len(kinds) == 2}
    ends |= (gates | set(ports)) - SUPPLIES
    depth = {"n": 0, "p": 0}
    for kind in ("n", "p"):
        edges = {}
        for device_kind, drain, gate, source in devices:
            if device_kind != kind:
                continue
            edges.setdefault(drain, []).append((source, gate))
            edges.setdefault(source, []).append((drain, gate))

        # Walk from each rail through inner nodes; fingers of one input count once
        def walk(node, seen, inputs):
            best = 0
            for other, gate in edges.get(node, []):
                if other in seen or other in rails:
                    continue
                count = len(inputs | {gate})
                if other in ends:
                    best = max(best, count)
                else:
                    best = max(best, walk(other, seen | {other}, inputs | {gate}))
            return best

        for rail in rails:
            depth[kind] = max(depth[kind], walk(rail, {rail}, frozenset()))
    return depth["n"], depth["p"]


def stack_table(path, names):
    subckts = read_netlist(path)
    table = {}
    for name in names:
        if name not in subckts:
            continue
        table[name] = stacks(flatten(subckts, name), subckts[name]["ports"])
    return table, set(subckts)


def matches(cell, patterns):
    return any(fnmatch.fnmatchcase(short(cell), pattern) for pattern in patterns)


def derive(liberty_paths, spice_path, cdl_path):
    libraries = [read_liberty(path) for path in liberty_paths]
    for path, library in zip(liberty_paths[1:], libraries[1:]):
        if set(library) != set(libraries[0]):
            fail(f"{os.path.basename(path)} has other cells than {os.path.basename(liberty_paths[0])}")
    liberty = libraries[0]
    log(f"read {len(liberty)} cells from {len(liberty_paths)} Liberty files")

    spice_subckts = set(read_netlist(spice_path))
    names = sorted(name for name in spice_subckts if name.startswith(PREFIX))
    missing = sorted(set(liberty) - set(names))
    if missing:
        fail(f"Liberty cells without a SPICE netlist: {' '.join(missing)}")
    spice, _ = stack_table(spice_path, names)
    cdl, cdl_names = stack_table(cdl_path, names)
    log(f"measured series stacks of {len(spice)} cells in the layout netlist and {len(cdl)} in the schematic")

    # Check the layout against the schematic
    differing = [name for name in names if name in cdl and max(cdl[name]) != max(spice[name])]
    if differing:
        fail("stack depth differs between layout and schematic netlists: "
             + ", ".join(f"{short(name)} {spice[name]} against {cdl[name]}" for name in differing))
    absent = [short(name) for name in names if name in liberty and name not in cdl]
    if absent:
        fail(f"cells without a schematic netlist: {' '.join(absent)}")

    rows = []
    for name in names:
        entry = liberty.get(name)
        if entry is None:
            kind = "physical"
        elif entry["gate"]:
            kind = "clock_gate"
        elif entry["latch"]:
            kind = "latch"
        elif entry["ff"]:
            kind = "flop"
        else:
            kind = "logic"
        stack_n, stack_p = spice[name]
        rules = []
        if max(stack_n, stack_p) > MAX_STACK:
            rules.append("stack")
        if re.search(r"_0$", name):
            rules.append("drive0")
        if matches(name, DELAY_CELLS):
            rules.append("delay")
        if kind in ("latch", "clock_gate") and not matches(name, CLOCK_GATES):
            rules.append("latch")
        if kind == "clock_gate" and not entry["gate"].startswith("latch"):
            fail(f"{short(name)} is a clock gate of kind {entry['gate']}, which the latch rule does not cover")
        flow = next((reason for pattern, reason in FLOW_EXCLUSIONS if matches(name, [pattern])), "")
        area = entry["area"] if entry else None
        rows.append({"cell": name, "kind": kind, "area": area, "stack_n": stack_n, "stack_p": stack_p,
                     "rules": rules, "flow": flow, "dont_use": bool(entry and entry["dont_use"])})
    return rows


def header(tool_inputs, comment="#"):
    lines = [f"{comment} Generated by scripts/cell_list.py; do not edit. Remake with 'make cells'.",
             f"{comment} Inputs: {', '.join(tool_inputs)}"]
    return "\n".join(lines) + "\n"


def kit_path(path):
    root = os.environ.get("PDK_ROOT", "")
    if root and os.path.abspath(path).startswith(os.path.abspath(root) + os.sep):
        return "$PDK_ROOT" + os.path.abspath(path)[len(os.path.abspath(root)):]
    return path


def write_views(rows, out, inputs):
    os.makedirs(out, exist_ok=True)
    approved = [row for row in rows if not row["rules"]]
    removed = [row for row in rows if row["rules"]]
    barred = [row for row in rows if row["kind"] != "physical" and (row["rules"] or row["flow"])]
    top = header(inputs)

    with open(os.path.join(out, "approved.txt"), "w") as handle:
        handle.write(top)
        handle.write("# One approved cell a line; physical cells without Liberty are included.\n")
        for row in approved:
            handle.write(row["cell"] + "\n")

    with open(os.path.join(out, "cells.tsv"), "w") as handle:
        handle.write(top)
        handle.write("cell\tkind\tarea_um2\tstack_n\tstack_p\tverdict\trules\n")
        for row in rows:
            area = "-" if row["area"] is None else f"{row['area']:.4f}"
            verdict = "removed" if row["rules"] else "approved"
            rules = ",".join(row["rules"]) or "-"
            handle.write(f"{row['cell']}\t{row['kind']}\t{area}\t{row['stack_n']}\t{row['stack_p']}\t{verdict}\t{rules}\n")

    with open(os.path.join(out, "dont_use.txt"), "w") as handle:
        handle.write(top)
        handle.write("# Liberty cells that synthesis, repair, the clock tree and ECOs must not use, one a line.\n")
        for row in barred:
            handle.write(row["cell"] + "\n")

    with open(os.path.join(out, "dont_use.tcl"), "w") as handle:
        handle.write(top)
        handle.write("\n# Remove cells off the approved list\n")
        for row in removed:
            if row["kind"] != "physical":
                handle.write(f"set_dont_use {row['cell']}\n")
        for pattern, reason in FLOW_EXCLUSIONS:
            handle.write(f"\n# Bar {pattern}: {reason}\n")
            for row in approved:
                if row["flow"] == reason and matches(row["cell"], [pattern]) and row["kind"] != "physical":
                    handle.write(f"set_dont_use {row['cell']}\n")
    return approved, removed, barred


def main():
    pdk = os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"), "sky130A", "libs.ref", "sky130_fd_sc_hd")
    parser = argparse.ArgumentParser(description="Derive the approved sky130_fd_sc_hd cell list and its views.")
    parser.add_argument("--liberty", nargs="+", default=[
        os.path.join(pdk, "lib", "sky130_fd_sc_hd__ss_100C_1v60.lib"),
        os.path.join(pdk, "lib", "sky130_fd_sc_hd__tt_025C_1v80.lib"),
        os.path.join(pdk, "lib", "sky130_fd_sc_hd__ff_n40C_1v95.lib")])
    parser.add_argument("--spice", default=os.path.join(pdk, "spice", "sky130_fd_sc_hd.spice"))
    parser.add_argument("--cdl", default=os.path.join(pdk, "cdl", "sky130_fd_sc_hd.cdl"))
    parser.add_argument("--out", default="cells")
    args = parser.parse_args()

    for path in args.liberty + [args.spice, args.cdl]:
        if not os.path.isfile(path):
            fail(f"missing input {path}")
    rows = derive(args.liberty, args.spice, args.cdl)
    inputs = [kit_path(path) for path in args.liberty + [args.spice, args.cdl]]
    approved, removed, barred = write_views(rows, args.out, inputs)

    # Summarise by rule
    for rule in ("stack", "drive0", "delay", "latch"):
        count = sum(1 for row in removed if rule in row["rules"])
        log(f"rule {rule}: {count} cells removed")
    marked = [short(row["cell"]) for row in rows if row["dont_use"]]
    if marked:
        log(f"Liberty marks dont_use on {' '.join(marked)}")
    log(f"{len(approved)} approved, {len(removed)} removed, {len(barred)} barred for the tools, views in {args.out}/")


if __name__ == "__main__":
    main()

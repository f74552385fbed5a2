#!/usr/bin/env python3
# Netlist check against the approved cell list
import argparse
import fnmatch
import os
import re
import sys
from collections import Counter, defaultdict

KIT_PREFIX = "sky130_fd_sc_hd__"
MACROS = ["sky130_sram_2kbyte_1rw1r_32x512_8", "sky130_sram_1kbyte_1rw1r_32x256_8"]
PHYSICAL = ["sky130_ef_sc_hd__decap_*", "sky130_ef_sc_hd__fill_*"]
KEYWORDS = {"module", "macromodule", "input", "output", "inout", "wire", "reg", "logic", "tri", "wand", "wor",
            "supply0", "supply1", "assign", "parameter", "localparam", "defparam", "genvar", "specparam",
            "timeunit", "timeprecision", "always", "initial", "function", "task", "generate", "endgenerate"}
TOKEN = re.compile(r'\\\S+|"(?:\\.|[^"])*"|[A-Za-z_][A-Za-z0-9_$]*|\d[\w\']*|\S')


class NetlistError(Exception):
    pass


def read_list(path):
    names = set()
    with open(path) as handle:
        for line in handle:
            line = line.strip()
            if line and not line.startswith("#"):
                names.add(line)
    if not names:
        raise NetlistError(f"{path} lists no cell")
    return names


def strip(text):
    # Drop comments and attributes, but not inside escaped names
    out = []
    position = 0
    length = len(text)
    while position < length:
        char = text[position]
        if char == "\\":
            end = position
            while end < length and not text[end].isspace():
                end += 1
            out.append(text[position:end])
            position = end
        elif text.startswith("//", position):
            end = text.find("\n", position)
            position = length if end < 0 else end
        elif text.startswith("/*", position):
            end = text.find("*/", position + 2)
            if end < 0:
                raise NetlistError("unterminated block comment")
            position = end + 2
        elif text.startswith("(*", position) and not text.startswith("(*)", position):
            end = text.find("*)", position + 2)
            if end < 0:
                raise NetlistError("unterminated attribute")
            position = end + 2
        else:
            out.append(char)
            position += 1
    return "".join(out)


def instances(path):
    with open(path) as handle:
        text = strip(handle.read())
    modules = set()
    found = []
    module = None
    statement = []
    for token in TOKEN.findall(text):
        if token in ("endmodule", ";"):
            if statement:
                module = parse(statement, module, modules, found, path)
            statement = []
            if token == "endmodule":
                module = None
            continue
        statement.append(token)
    if statement:
        raise NetlistError(f"{path}: text after the last statement: {' '.join(statement[:8])}")
    if not modules:
        raise NetlistError(f"{path}: no module found")
    return modules, found


def parse(words, module, modules, found, path):
    head = words[0]
    if head in ("module", "macromodule"):
        if len(words) < 2:
            raise NetlistError(f"{path}: module without a name")
        modules.add(words[1].lstrip("\\"))
        return words[1].lstrip("\\")
    if head in KEYWORDS or head.startswith("`"):
        return module
    if module is None:
        raise NetlistError(f"{path}: statement outside a module: {' '.join(words[:8])}")
    rest = words[1:]
    if rest and rest[0] == "#":
        depth = 0
        for index, word in enumerate(rest[1:], start=1):
            depth += word == "("
            depth -= word == ")"
            if depth == 0:
                rest = rest[index + 1:]
                break
    if len(rest) < 2 or rest[1] not in ("(", "["):
        raise NetlistError(f"{path}: cannot read statement in {module}: {' '.join(words[:8])}")
    found.append((module, head.lstrip("\\"), rest[0]))
    return module


def main():
    parser = argparse.ArgumentParser(description="Fail if a netlist holds a kit cell off the approved list.")
    parser.add_argument("netlist", nargs="+")
    parser.add_argument("--approved", default="cells/approved.txt")
    parser.add_argument("--allow", action="append", default=[],
                        help="further cell patterns that are not kit logic cells, such as macros")
    args = parser.parse_args()

    try:
        approved = read_list(args.approved)
    except (OSError, NetlistError) as error:
        print(f"check_cells: ERROR: cannot read the approved list: {error}", file=sys.stderr)
        return 2
    allowed = MACROS + PHYSICAL + args.allow
    failed = False
    for path in args.netlist:
        print(f"check_cells: reading {path}", flush=True)
        try:
            modules, found = instances(path)
        except (OSError, NetlistError) as error:
            print(f"check_cells: ERROR: {error}", file=sys.stderr)
            return 2
        counts = Counter(cell for _, cell, _ in found)
        examples = defaultdict(list)
        for module, cell, name in found:
            if len(examples[cell]) < 3:
                examples[cell].append(f"{module}/{name}")

        # Sort cell types
        off_list = sorted(cell for cell in counts if cell.startswith(KIT_PREFIX) and cell not in approved)
        unknown = sorted(cell for cell in counts if not cell.startswith(KIT_PREFIX) and cell not in modules
                         and not any(fnmatch.fnmatchcase(cell, pattern) for pattern in allowed))
        kit = sum(count for cell, count in counts.items() if cell.startswith(KIT_PREFIX))
        others = sum(count for cell, count in counts.items() if cell not in modules and not cell.startswith(KIT_PREFIX))
        print(f"check_cells: {kit} kit cell instances of {sum(1 for cell in counts if cell.startswith(KIT_PREFIX))} types, "
              f"{others} macro or physical instances, {len(modules)} modules", flush=True)
        for cell in off_list:
            print(f"check_cells: FAIL: {counts[cell]} instances of {cell}, which is off the approved list "
                  f"(for example {', '.join(examples[cell])})", flush=True)
        for cell in unknown:
            print(f"check_cells: FAIL: {counts[cell]} instances of {cell}, which is neither a kit cell, "
                  f"an allowed macro nor a module of the netlist (for example {', '.join(examples[cell])})", flush=True)
        if off_list or unknown:
            failed = True
        elif not kit:
            print(f"check_cells: FAIL: {path} holds no kit cell", flush=True)
            failed = True
        else:
            print(f"check_cells: PASS: {os.path.basename(path)} uses only approved cells", flush=True)
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())

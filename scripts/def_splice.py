#!/usr/bin/env python3
# Wiring splice and comparison of routed DEF files
import argparse
import re
import sys
import time

ROUTING = re.compile(r"\+\s+(ROUTED|FIXED|COVER|NOSHIELD)\s")
SECTION = re.compile(r"^([A-Z]+)\s+\d+\s*;\s*$")
KEYED = ("COMPONENTS", "PINS", "SPECIALNETS", "NETS")


def say(text):
    print(f"def_splice: {text}", flush=True)


def statements(lines):
    """Group the lines of a section into its statements, each from '- ' to the closing ';'."""
    current = []
    for line in lines:
        if not current and not line.lstrip().startswith("-"):
            raise ValueError(f"line outside a statement: {line.strip()[:80]}")
        current.append(line)
        if line.rstrip().endswith(";"):
            yield current
            current = []
    if current:
        raise ValueError(f"statement without its ';': {current[0].strip()[:80]}")


def statement_name(statement):
    tokens = statement[0].split()
    if len(tokens) < 2 or tokens[0] != "-":
        raise ValueError(f"statement without a name: {statement[0].strip()[:80]}")
    return tokens[1]


def split_net(text):
    """Split a net statement into its connections and attributes, and its wiring."""
    match = ROUTING.search(text)
    if match is None:
        return " ".join(text.rstrip().rstrip(";").split()), ""
    return " ".join(text[:match.start()].split()), " ".join(text[match.start():].split())


class Design:
    """The sections of a DEF file: keyed sections by name, the others as lists of statements."""

    def __init__(self, path):
        self.path = path
        self.outside = []
        self.keyed = {name: {} for name in KEYED}
        self.listed = {}
        started = time.time()
        with open(path) as handle:
            lines = handle.readlines()
        index = 0
        while index < len(lines):
            line = lines[index]
            match = SECTION.match(line)
            if match is None or match.group(1) in ("VERSION", "UNITS"):
                self.outside.append(line)
                index += 1
                continue
            section = match.group(1)
            end = index + 1
            while end < len(lines) and lines[end].strip() != f"END {section}":
                end += 1
            if end == len(lines):
                raise ValueError(f"{path}: section {section} has no END")
            body = list(statements(lines[index + 1:end]))
            if section in KEYED:
                table = self.keyed[section]
                for statement in body:
                    name = statement_name(statement)
                    if name in table:
                        raise ValueError(f"{path}: {section} lists {name} twice")
                    table[name] = "".join(statement)
            else:
                self.listed[section] = ["".join(statement) for statement in body]
            self.outside.append(f"{section} section\n")
            index = end + 1
        if not self.keyed["NETS"]:
            raise ValueError(f"{path}: no NETS section")
        say(f"read {path}: {len(self.keyed['COMPONENTS'])} components, {len(self.keyed['NETS'])} nets "
            f"in {time.time() - started:.1f} s")


def read_names(path):
    with open(path) as handle:
        names = [line.strip() for line in handle if line.strip() and not line.startswith("#")]
    if len(set(names)) != len(names):
        raise ValueError(f"{path} lists a net twice")
    return names


def splice(arguments):
    """Copy the patched DEF, with each named net's wiring taken from the routed DEF."""
    names = read_names(arguments.nets)
    routed = Design(arguments.routed).keyed["NETS"]
    missing = [name for name in names if name not in routed]
    if missing:
        raise ValueError(f"{arguments.routed} lacks {len(missing)} routed nets, first {missing[0]}")
    wanted = set(names)
    replaced = 0
    wires = 0
    with open(arguments.patched) as source, open(arguments.output, "w") as target:
        in_nets = False
        pending = []
        for line in source:
            if not in_nets:
                target.write(line)
                in_nets = line.startswith("NETS ")
                continue
            if line.strip() == "END NETS":
                if pending:
                    raise ValueError(f"{arguments.patched}: unfinished net {pending[0].strip()[:80]}")
                target.write(line)
                in_nets = False
                continue
            pending.append(line)
            if not line.rstrip().endswith(";"):
                continue
            statement = "".join(pending)
            pending = []
            name = statement_name([statement])
            if name not in wanted:
                target.write(statement)
                continue

            # Take the wiring of a routed net, once its pins match the patched net's
            head = split_net(statement)[0]
            routed_head, routed_wiring = split_net(routed[name])
            if routed_head != head:
                raise ValueError(f"net {name} has other pins in the routed DEF: '{routed_head[:120]}' "
                                 f"against '{head[:120]}'")
            if not routed_wiring and head.count("(") >= 2:
                raise ValueError(f"net {name} has pins but no wiring in the routed DEF")
            target.write(routed[name])
            replaced += 1
            wires += bool(routed_wiring)
    if replaced != len(names):
        found = replaced
        raise ValueError(f"{arguments.patched} holds {found} of the {len(names)} nets to splice")
    say(f"spliced {replaced} nets ({wires} with wiring) from {arguments.routed} into {arguments.output}")


def extract(arguments):
    """Write the named nets' statements alone, for a session that takes their wiring."""
    names = read_names(arguments.nets)
    nets = Design(arguments.source).keyed["NETS"]
    missing = [name for name in names if name not in nets]
    if missing:
        raise ValueError(f"{arguments.source} lacks {len(missing)} nets, first {missing[0]}")
    with open(arguments.output, "w") as target:
        for name in names:
            target.write(nets[name])
    say(f"wrote {len(names)} nets of {arguments.source} to {arguments.output}")


def compare(arguments):
    """Hold two layouts to each other: only the named nets may differ, and only in their nets."""
    names = set(read_names(arguments.nets)) if arguments.nets else set()
    before = Design(arguments.before)
    after = Design(arguments.after)
    faults = []

    # Compare the cells: none added, removed, resized or moved
    cells_before = before.keyed["COMPONENTS"]
    cells_after = after.keyed["COMPONENTS"]
    added = sorted(set(cells_after) - set(cells_before))
    removed = sorted(set(cells_before) - set(cells_after))
    resized = []
    moved = []
    for name in set(cells_before) & set(cells_after):
        old = cells_before[name].split()
        new = cells_after[name].split()
        if old[2] != new[2]:
            resized.append(name)
        elif old != new:
            moved.append(name)
    say(f"cells: {len(added)} added, {len(removed)} removed, {len(resized)} resized, {len(moved)} moved "
        f"of {len(cells_before)}")
    for label, found in (("added", added), ("removed", removed), ("resized", resized), ("moved", moved)):
        if found:
            faults.append(f"{len(found)} cells {label}, first {sorted(found)[0]}")

    # Compare the ports, supply wiring and the rest of the file
    for section in ("PINS", "SPECIALNETS"):
        old = before.keyed[section]
        new = after.keyed[section]
        changed = sorted(name for name in set(old) | set(new) if old.get(name) != new.get(name))
        say(f"{section.lower()}: {len(changed)} of {len(old)} changed")
        if changed:
            faults.append(f"{len(changed)} {section.lower()} changed, first {changed[0]}")
    for section in sorted(set(before.listed) | set(after.listed)):
        if before.listed.get(section) != after.listed.get(section):
            faults.append(f"section {section} changed")
    if before.outside != after.outside:
        faults.append("the lines outside the sections changed")

    # Compare the nets: pins and wiring
    nets_before = before.keyed["NETS"]
    nets_after = after.keyed["NETS"]
    new_nets = set(nets_after) - set(nets_before)
    lost_nets = set(nets_before) - set(nets_after)
    pins_changed = set()
    wiring_changed = set()
    for name in set(nets_before) & set(nets_after):
        if nets_before[name] == nets_after[name]:
            continue
        old_head, old_wiring = split_net(nets_before[name])
        new_head, new_wiring = split_net(nets_after[name])
        if old_head != new_head:
            pins_changed.add(name)
        if old_wiring != new_wiring:
            wiring_changed.add(name)
    wiring_changed |= {name for name in new_nets if split_net(nets_after[name])[1]}
    unwired = {name for name in names if name in nets_after and not split_net(nets_after[name])[1]
               and (name in new_nets or not split_net(nets_before.get(name, ""))[1])}
    say(f"nets: {len(nets_after)} after, {len(new_nets)} new, {len(lost_nets)} gone, {len(pins_changed)} with "
        f"other pins, {len(wiring_changed)} with other wiring; {len(names)} touched by the edit")
    if lost_nets:
        faults.append(f"{len(lost_nets)} nets gone, first {sorted(lost_nets)[0]}")
    strays = sorted((new_nets | pins_changed | wiring_changed) - names)
    for name in strays[:20]:
        say(f"  untouched net {name} changed: "
            f"{'new' if name in new_nets else 'pins' if name in pins_changed else 'wiring'}")
    if strays:
        faults.append(f"{len(strays)} nets changed that the edit did not touch")
    absent = sorted(name for name in names if name not in nets_after)
    if absent:
        faults.append(f"{len(absent)} touched nets are not in {arguments.after}, first {absent[0]}")
    still = sorted(names - wiring_changed - unwired - set(absent))
    for name in still[:20]:
        say(f"  touched net {name} kept its wiring")
    if still:
        faults.append(f"{len(still)} touched nets kept their wiring")
    if unwired:
        say(f"{len(unwired)} touched nets have no wiring before or after: {' '.join(sorted(unwired)[:5])}")

    # Give the verdict
    say(f"{len(wiring_changed)} nets with other wiring, {len(names)} touched")
    if faults:
        for fault in faults:
            say(f"FAIL {fault}")
        sys.exit(1)
    say("PASS: only the touched nets differ")


def main():
    parser = argparse.ArgumentParser(description="Splice routed nets into a DEF, or compare two DEF files")
    commands = parser.add_subparsers(dest="command", required=True)
    command = commands.add_parser("splice", help="take the named nets' wiring from the routed DEF")
    command.add_argument("--patched", required=True, help="DEF with the edit applied")
    command.add_argument("--routed", required=True, help="DEF in which the named nets were routed")
    command.add_argument("--nets", required=True, help="file with one net name a line")
    command.add_argument("--output", required=True)
    command = commands.add_parser("extract", help="write the named nets' statements alone")
    command.add_argument("--source", required=True)
    command.add_argument("--nets", required=True)
    command.add_argument("--output", required=True)
    command = commands.add_parser("compare", help="fail unless only the named nets differ")
    command.add_argument("--before", required=True)
    command.add_argument("--after", required=True)
    command.add_argument("--nets", help="file with the touched nets; none may differ without it")
    arguments = parser.parse_args()
    try:
        {"splice": splice, "extract": extract, "compare": compare}[arguments.command](arguments)
    except (OSError, ValueError, IndexError) as error:
        say(f"FAIL {error}")
        sys.exit(1)


if __name__ == "__main__":
    main()

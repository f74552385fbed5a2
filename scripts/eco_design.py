#!/usr/bin/env python3
# Design file of a patched source copy
import argparse
import json
import os
import sys

COPIED = ("rtl", "tb", "model")
PATH_KEYS = [("files",), ("inc",), ("model",), ("spec",), ("bench", "files"), ("bench", "inc"), ("bench", "data")]


def log(text):
    print(f"eco_design: {text}", flush=True)


def copied(path):
    return isinstance(path, str) and path.split("/", 1)[0] in COPIED


def strings(value, trail=()):
    if isinstance(value, dict):
        for key, entry in value.items():
            yield from strings(entry, (*trail, key))
    elif isinstance(value, list):
        for index, entry in enumerate(value):
            yield from strings(entry, (*trail, str(index)))
    elif isinstance(value, str):
        yield trail, value


def main():
    parser = argparse.ArgumentParser(description="Point the paths of a copied design.json at the copy.")
    parser.add_argument("source", help="folder of the copy, relative to the project's root, holding design.json")
    args = parser.parse_args()
    path = os.path.join(args.source, "design.json")
    with open(path) as handle:
        design = json.load(handle)

    # Rewrite each listed path that lies in a copied folder
    moved = 0
    for keys in PATH_KEYS:
        holder = design
        for key in keys[:-1]:
            holder = holder.get(key, {}) if isinstance(holder, dict) else {}
        if not isinstance(holder, dict) or keys[-1] not in holder:
            continue
        value = holder[keys[-1]]
        if isinstance(value, list):
            holder[keys[-1]] = [os.path.join(args.source, entry) if copied(entry) else entry for entry in value]
            moved += sum(1 for entry in value if copied(entry))
        elif copied(value):
            holder[keys[-1]] = os.path.join(args.source, value)
            moved += 1

    # Refuse a path into the copied folders under a key that this script does not know
    left = [f"{'.'.join(trail)} = {value}" for trail, value in strings(design) if copied(value)]
    if left:
        log(f"FAIL paths into {', '.join(COPIED)} under keys not rewritten: {'; '.join(left)}")
        return 1

    # Require every rewritten file to exist in the copy
    missing = [value for _, value in strings(design) if value.startswith(args.source + "/") and not os.path.exists(value)]
    if missing:
        log(f"FAIL listed but not in the copy: {', '.join(missing)}")
        return 1

    with open(path + ".tmp", "w") as handle:
        json.dump(design, handle, indent=2)
        handle.write("\n")
    os.replace(path + ".tmp", path)
    log(f"{moved} paths of {path} now point into {args.source}")
    return 0


if __name__ == "__main__":
    sys.exit(main())

#!/usr/bin/env python3
# Tests of the base database digest
import os
import shutil
import struct
import subprocess
import sys
import tempfile

ROOT = os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__))))
SCRIPT = os.path.join(ROOT, "scripts", "base_digest.py")


def record(kind, payload=b""):
    return struct.pack(">HH", 4 + len(payload), kind) + payload


def words(*values):
    return struct.pack(f">{len(values)}h", *values)


# Write a GDS stream of one structure with one box, stamped with the given date
def gds(path, date, right=1000):
    stamp = words(*date, *date)
    points = struct.pack(">10i", 0, 0, right, 0, right, 500, 0, 500, 0, 0)
    stream = b"".join([
        record(0x0002, words(600)), record(0x0102, stamp), record(0x0206, b"LIB\0"),
        record(0x0305, bytes.fromhex("3e4189374bc6a7ef3944b82fa09b5a51")),
        record(0x0502, stamp), record(0x0606, b"ppe\0"),
        record(0x0800), record(0x0D02, words(68)), record(0x0E02, words(20)), record(0x1003, points), record(0x1100),
        record(0x0700), record(0x0400),
    ])
    with open(path, "wb") as handle:
        handle.write(stream + bytes(2048 - len(stream) % 2048))


def layout(folder):
    os.makedirs(folder, exist_ok=True)
    for name, text in [("final.def", "VERSION 5.8 ;\nDESIGN ppe ;\nEND DESIGN\n"), ("final.v", "module ppe ();\nendmodule\n"),
                       ("final.slow.spef", "*SPEF \"IEEE 1481-1998\"\n"), ("final.fast.spef", "*SPEF \"IEEE 1481-1998\"\n")]:
        with open(os.path.join(folder, name), "w") as handle:
            handle.write(text)
    with open(os.path.join(folder, "final.odb"), "wb") as handle:
        handle.write(bytes(range(256)) * 64)
    gds(os.path.join(folder, "final.gds"), (2026, 12, 23, 12, 7, 1))


def run(action, digest, folder):
    result = subprocess.run([sys.executable, SCRIPT, action, digest, "--layout-dir", folder], capture_output=True, text=True)
    return result.returncode, result.stdout + result.stderr


def main():
    work = tempfile.mkdtemp(prefix="base_digest.")
    folder = os.path.join(work, "layout")
    digest = os.path.join(work, "release.sha256")
    layout(folder)
    code, output = run("write", digest, folder)
    if code:
        print(output)
        print("test_base_digest: FAIL the digest was not written")
        return 1
    failures = []

    def case(title, change, status, says):
        shutil.rmtree(folder)
        layout(folder)
        change()
        code, output = run("check", digest, folder)
        ok = code == status and says in output
        print(f"test_base_digest: {title}: {'ok' if ok else f'FAIL exit {code}'}", flush=True)
        if not ok:
            print(output)
            failures.append(title)

    def edit(name, old, new):
        path = os.path.join(folder, name)
        with open(path, "rb") as handle:
            data = handle.read()
        assert old in data
        with open(path, "wb") as handle:
            handle.write(data.replace(old, new, 1))

    def rewrite_digest(keep):
        with open(digest) as handle:
            lines = handle.readlines()
        with open(digest + ".case", "w") as handle:
            handle.writelines(line for line in lines if keep(line))
        return digest + ".case"

    # Equal and changed databases
    case("the same database", lambda: None, 0, "PASS")
    case("GDS written at another time", lambda: gds(os.path.join(folder, "final.gds"), (2027, 1, 2, 3, 4, 5)), 0, "PASS")
    case("one changed byte in the DEF", lambda: edit("final.def", b"ppe", b"ppf"), 1, "FAIL final.def")
    case("one changed point in the GDS", lambda: gds(os.path.join(folder, "final.gds"), (2026, 12, 23, 12, 7, 1), 1001),
         1, "FAIL final.gds")
    case("a cut GDS", lambda: open(os.path.join(folder, "final.gds"), "r+b").truncate(100), 1, "FAIL final.gds")
    case("a missing netlist", lambda: os.remove(os.path.join(folder, "final.v")), 1, "missing")
    case("a changed database", lambda: edit("final.odb", bytes([7, 8, 9]), bytes([7, 9, 9])), 1, "FAIL final.odb")

    # Digest files that cannot serve
    def check_with(title, path, says):
        code, output = run("check", path, folder)
        ok = code == 1 and says in output
        print(f"test_base_digest: {title}: {'ok' if ok else f'FAIL exit {code}'}", flush=True)
        if not ok:
            print(output)
            failures.append(title)

    shutil.rmtree(folder)
    layout(folder)
    check_with("no digest file", os.path.join(work, "none.sha256"), "no digest file")
    check_with("a digest without the GDS", rewrite_digest(lambda line: "final.gds" not in line), "does not list final.gds")
    unreadable = rewrite_digest(lambda line: True)
    with open(unreadable, "a") as handle:
        handle.write("not a digest line\n")
    check_with("an unreadable digest line", unreadable, "cannot read")

    shutil.rmtree(work)
    total = 10
    print(f"{total - len(failures)} passed, {len(failures)} failed")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())

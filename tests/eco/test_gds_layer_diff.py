#!/usr/bin/env python3
# Tests of the GDS layer comparison
import os
import re
import shutil
import subprocess
import sys
import tempfile

import klayout.db as db

ROOT = os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__))))
SCRIPT = os.path.join(ROOT, "scripts", "gds_layer_diff.py")
NWELL, DIFF, POLY, LI1, MCON, MET1, VIA, MET2 = (64, 20), (65, 20), (66, 20), (67, 20), (67, 44), (68, 20), (68, 44), (69, 20)


def box(cell, layout, layer, left, bottom, right, top):
    cell.shapes(layout.layer(*layer)).insert(db.DBox(left, bottom, right, top))


# Build a small block: two inverter-like cells, a met1 and a met2 wire and a via between them
def block(path, changes=()):
    layout = db.Layout()
    layout.dbu = 0.001
    cell = layout.create_cell("inverter")
    box(cell, layout, NWELL, 0, 1.5, 2, 3)
    box(cell, layout, DIFF, 0.2, 0.3, 1.8, 1.0)
    box(cell, layout, DIFF, 0.2, 1.8, 1.8, 2.5)
    box(cell, layout, POLY, 0.9, 0.1, 1.1, 2.7 + (0.5 if "poly" in changes else 0))
    box(cell, layout, LI1, 0.3, 1.0, 0.6, 2.0)
    box(cell, layout, MCON, 0.4, 2.7, 0.6, 2.9)
    box(cell, layout, MET1, 0, 2.6, 2, 3.0)
    top = layout.create_cell("block")
    second = 15 if "moved" in changes else 10
    for x in (0, second):
        top.insert(db.DCellInstArray(cell.cell_index(), db.DTrans(x, 0)))
    box(top, layout, MET1, 0.4, 1.2, 10.6, 1.6)
    box(top, layout, VIA, 5.0, 1.3, 5.2, 1.5)
    box(top, layout, MET2, 4.9, 1.2, 5.3, 6.0 + (25 if "met2" in changes else 0))
    if "via" in changes:
        box(top, layout, VIA, 5.0, 5.6, 5.2, 5.8)
    if "li1" in changes:
        box(top, layout, LI1, 10.3, 0.8, 10.6, 1.0)
    top.shapes(layout.layer(68, 5)).insert(db.DText("net", 5.0, 1.4))
    if "second_top" in changes:
        layout.create_cell("stray")
    layout.write(path)


def run(before, after, *options):
    result = subprocess.run([sys.executable, SCRIPT, before, after, *options], capture_output=True, text=True)
    return result.returncode, result.stdout + result.stderr


def areas(report):
    return {match[1]: float(match[2]) for match in re.finditer(r"^differs (\S+) \S+ class .* area_um2 (\S+)", report, re.M)}


def main():
    work = tempfile.mkdtemp(prefix="gds_layer_diff.")
    paths = {}
    for name, changes in [("base", ()), ("again", ()), ("met2", ("met2", "via")), ("li1", ("li1",)),
                          ("moved", ("moved",)), ("poly", ("poly",)), ("two_tops", ("second_top",))]:
        paths[name] = os.path.join(work, f"{name}.gds")
        block(paths[name], changes)
    failures = []

    def expect(title, name, status, wanted, *options):
        out = os.path.join(work, f"{name}{'_flat' if options else ''}.txt")
        code, output = run(paths["base"], paths[name], "--out", out, *options)
        found = areas(open(out).read()) if os.path.exists(out) else {}
        problems = []
        if code != status:
            problems.append(f"exit {code}, expected {status}")
        for layer, area in wanted.items():
            if abs(found.get(layer, 0.0) - area) > 1e-6:
                problems.append(f"{layer} differs by {found.get(layer, 0.0)} um2, expected {area}")
        extra = sorted(set(found) - set(wanted))
        if extra:
            problems.append(f"unexpected layers {', '.join(extra)}")
        print(f"test_gds_layer_diff: {title}: {'ok' if not problems else 'FAIL ' + '; '.join(problems)}", flush=True)
        if problems:
            print(output)
            failures.append(title)
        return output

    # Each case, on the hierarchy and flat
    for options in [(), ("--flat", "--tile-um", "4")]:
        mode = "flat" if options else "hierarchy"
        expect(f"equal files written twice ({mode})", "again", 0, {}, *options)
        expect(f"longer met2 wire and a new via ({mode})", "met2", 0, {"69/20": 10.0, "68/44": 0.04}, *options)
        expect(f"li1 pad beside a cell ({mode})", "li1", 0, {"67/20": 0.06}, *options)
        expect(f"cell moved by 5 um ({mode})", "moved", 1, {
            "64/20": 6.0, "65/20": 4.48, "66/20": 1.04, "67/20": 0.6, "67/44": 0.08, "68/20": 1.6}, *options)
        expect(f"poly of a cell changed under its own name ({mode})", "poly", 1, {"66/20": 0.2}, *options)

    # Bad inputs fail, as an unreadable file or an unnamed top cell
    code, output = run(paths["base"], os.path.join(work, "missing.gds"))
    ok = code == 2 and "FAIL" in output
    print(f"test_gds_layer_diff: missing file: {'ok' if ok else 'FAIL exit ' + str(code)}", flush=True)
    if not ok:
        failures.append("missing file")
    code, output = run(paths["base"], paths["two_tops"])
    ok = code == 2 and "top cells" in output
    print(f"test_gds_layer_diff: two top cells: {'ok' if ok else 'FAIL exit ' + str(code)}", flush=True)
    if not ok:
        failures.append("two top cells")
    code, output = run(paths["base"], paths["two_tops"], "--top", "block")
    ok = code == 0
    print(f"test_gds_layer_diff: two top cells, one named: {'ok' if ok else 'FAIL exit ' + str(code)}", flush=True)
    if not ok:
        failures.append("two top cells, one named")

    shutil.rmtree(work)
    total = 10 + 3
    print(f"{total - len(failures)} passed, {len(failures)} failed")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())

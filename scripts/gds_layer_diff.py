#!/usr/bin/env python3
# Layer by layer comparison of two GDS files
import argparse
import sys
import time

import klayout.db as db

# Classes of sky130 layers, by GDS layer and datatype
# Routing is met1 to met5 with their pins and labels, and the cuts via to via4 between them. li1 and
# mcon are the standard cells' own interconnect and its contacts up to met1; the router only lands
# on them at the cells' pins, where each via stack from met1 brings an mcon cut and an li1 pad.
# Every other layer (wells, diffusion, poly, implants, licon1, marker and boundary layers) is
# front-end, so a change there means changed devices or moved cells. Texts carry no mask and are
# left out; the ports are held by the sign-off's frozen pins.
METALS = {68: "met1", 69: "met2", 70: "met3", 71: "met4", 72: "met5"}
VIAS = {68: "via", 69: "via2", 70: "via3", 71: "via4"}
PURPOSES = {20: "drawing", 16: "pin", 5: "label", 44: "drawing", 48: "pin", 58: "pin"}
LOCAL = {(67, 20): "li1", (67, 16): "li1.pin", (67, 5): "li1.label", (67, 44): "mcon", (67, 48): "mcon.pin"}
CLASSES = ["front-end", "cell interconnect", "routing"]


def layer_name(layer, datatype):
    if (layer, datatype) in LOCAL:
        return LOCAL[(layer, datatype)]
    if layer in METALS and datatype in (20, 16, 5):
        return METALS[layer] + ("" if datatype == 20 else "." + PURPOSES[datatype])
    if layer in VIAS and datatype in (44, 48, 58):
        return VIAS[layer] + ("" if datatype == 44 else ".pin")
    return ""


def layer_class(layer, datatype):
    if (layer, datatype) in LOCAL:
        return "cell interconnect"
    if layer_name(layer, datatype):
        return "routing"
    return "front-end"


def log(text):
    print(f"gds_layer_diff: {text}", flush=True)


class CompareError(Exception):
    pass


def read(path, top_name):
    layout = db.Layout()
    try:
        layout.read(path)
    except RuntimeError as error:
        raise CompareError(f"cannot read {path}: {error}")
    if top_name:
        top = layout.cell(top_name)
        if top is None:
            raise CompareError(f"{path} has no cell {top_name}")
    else:
        tops = layout.top_cells()
        if len(tops) != 1:
            raise CompareError(f"{path} has {len(tops)} top cells; name one with --top")
        top = tops[0]
    return layout, top


def layer_index(layout, layer, datatype):
    found = layout.find_layer(layer, datatype)
    return found if found is not None else layout.layer(layer, datatype)


# XOR one layer of the flattened top cells
# The default works on the hierarchy, which takes seconds a layer on the whole block where the flat
# tiles below take minutes; --flat is kept to cross-check it.
def xor_layer(first, second, layer, datatype, args, store):
    (layout_a, top_a), (layout_b, top_b) = first, second
    index_a = layer_index(layout_a, layer, datatype)
    index_b = layer_index(layout_b, layer, datatype)
    if not args.flat:
        before = db.Region(top_a.begin_shapes_rec(index_a), store)
        after = db.Region(top_b.begin_shapes_rec(index_b), store)
        return before ^ after
    difference = db.Region()
    processor = db.TilingProcessor()
    processor.input("a", layout_a, top_a.cell_index(), index_a)
    processor.input("b", layout_b, top_b.cell_index(), index_b)
    processor.output("o", difference)
    processor.tile_size(args.tile_um, args.tile_um)
    processor.dbu = layout_a.dbu
    processor.threads = args.threads
    processor.queue("_output(o, a ^ b)")
    processor.execute(f"XOR of {layer}/{datatype}")
    difference.merge()
    return difference


def compare(args):
    started = time.time()
    first = read(args.before, args.top)
    second = read(args.after, args.top)
    if abs(first[0].dbu - second[0].dbu) > 1e-12:
        raise CompareError(f"database units differ: {first[0].dbu} and {second[0].dbu} um")
    dbu = first[0].dbu
    log(f"{args.before} ({first[1].name}) against {args.after} ({second[1].name}), "
        f"{dbu * 1000:g} nm units, {'flat' if args.flat else 'on the hierarchy'}, on {args.threads} threads")

    # List every layer and datatype of either file
    pairs = sorted({(info.layer, info.datatype) for layout, _ in (first, second)
                    for info in (layout.get_info(index) for index in layout.layer_indexes())})
    store = db.DeepShapeStore()
    store.threads = args.threads
    rows = []
    for layer, datatype in pairs:
        difference = xor_layer(first, second, layer, datatype, args, store)
        kind = layer_class(layer, datatype)
        name = layer_name(layer, datatype) or "-"
        if difference.is_empty():
            log(f"{layer}/{datatype} {name} ({kind}): equal")
            continue
        area = difference.area() * dbu * dbu
        count = difference.count()
        box = difference.bbox()
        where = f"({box.left * dbu:.3f} {box.bottom * dbu:.3f}) ({box.right * dbu:.3f} {box.top * dbu:.3f})"
        rows.append((kind, layer, datatype, name, area, count, where))
        log(f"{layer}/{datatype} {name} ({kind}): {area:.4f} um2 in {count} polygons within {where}")

    # Verdict by class
    lines = ["# Layer by layer XOR of the flattened top cells, made by scripts/gds_layer_diff.py",
             f"before {args.before}", f"after {args.after}", f"layers compared {len(pairs)}"]
    lines += [f"differs {layer}/{datatype} {name} class {kind} area_um2 {area:.4f} polygons {count} within {where}"
              for kind, layer, datatype, name, area, count, where in rows]
    for kind in CLASSES:
        changed = [f"{layer}/{datatype}" for other, layer, datatype, *_ in rows if other == kind]
        total = sum(row[4] for row in rows if row[0] == kind)
        verdict = f"{len(changed)} layers differ, {total:.4f} um2 ({', '.join(changed)})" if changed else "none differ"
        lines.append(f"class {kind}: {verdict}")
        log(f"{kind} layers: {verdict}")
    front_end = any(row[0] == "front-end" for row in rows)
    local = any(row[0] == "cell interconnect" for row in rows)
    lines.append(f"front-end changed {'yes' if front_end else 'no'}")
    lines.append(f"cell interconnect changed {'yes' if local else 'no'}")
    if args.out:
        with open(args.out, "w") as handle:
            handle.write("\n".join(lines) + "\n")
        log(f"report in {args.out}")
    log(f"{len(rows)} of {len(pairs)} layers differ, in {time.time() - started:.0f} s")
    if front_end:
        log("FAIL a front-end or marker layer differs, so the change is not metal-only")
        return 1
    log("PASS no front-end layer differs" + (", but li1 or mcon does" if local else ""))
    return 0


def main():
    parser = argparse.ArgumentParser(description="Compare two GDS files layer by layer.")
    parser.add_argument("before")
    parser.add_argument("after")
    parser.add_argument("--top", help="top cell of both files (default: each file's only top cell)")
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--flat", action="store_true", help="XOR flat, tile by tile, in place of the hierarchy")
    parser.add_argument("--tile-um", type=float, default=250.0, help="tile size of --flat")
    parser.add_argument("--out", help="report file")
    args = parser.parse_args()
    try:
        return compare(args)
    except CompareError as error:
        log(f"FAIL {error}")
        return 2


if __name__ == "__main__":
    sys.exit(main())

#!/usr/bin/env python3
# Placement by unit and global-route congestion, as one picture
import argparse
import re
import struct
import sys
import zlib

import numpy
from PIL import Image, ImageDraw, ImageFont

UNITS = [
    ("input unit and memories", r"^(u_din|u_ib|u_cm)/", (80, 160, 255)),
    ("mapper", r"^u_map/", (0, 220, 220)),
    ("scheduler", r"^u_sched/", (255, 140, 0)),
    ("host and AXI port", r"^(u_host|u_axi)/", (255, 0, 255)),
    ("survivor units, even", r"^u_search/g_su\[\d*[02468]\]", (0, 200, 0)),
    ("survivor units, odd", r"^u_search/g_su\[\d*[13579]\]", (120, 255, 120)),
    ("search control", r"^u_search/", (255, 255, 0)),
    ("prefilter engine", r"^u_pfe/", (255, 80, 80)),
    ("highway and output memories", r"^(u_hwy|u_ob0|u_ob1)/", (255, 200, 200)),
    ("memory wrappers", r"^(g_pc\[\d+\]|u_ps[0-9])[./]", (170, 170, 170)),
    ("top-level repeaters", r"", (90, 90, 90)),
]


def write_png(path, image):
    height, width, _ = image.shape
    raw = b"".join(b"\x00" + image[row].astype(numpy.uint8).tobytes() for row in range(height))
    def chunk(kind, data):
        return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data) & 0xFFFFFFFF)
    with open(path, "wb") as handle:
        handle.write(b"\x89PNG\r\n\x1a\n")
        handle.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        handle.write(chunk(b"IDAT", zlib.compress(raw, 9)))
        handle.write(chunk(b"IEND", b""))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("def_file")
    parser.add_argument("congestion")
    parser.add_argument("png")
    parser.add_argument("--lef", action="append", default=[])
    parser.add_argument("--scale", type=float, default=5.0, help="microns per pixel")
    parser.add_argument("--legend-width", type=int, default=250, help="pixels")
    parser.add_argument("--font", default="/usr/share/fonts/truetype/dejavu/DejaVuSans.ttf")
    args = parser.parse_args()

    # Read the macro sizes and the placement
    sizes = {}
    for lef in args.lef:
        text = open(lef).read()
        for name, width, height in re.findall(r"MACRO (\S+).*?SIZE ([0-9.]+) BY ([0-9.]+)", text, re.S):
            sizes[name] = (float(width), float(height))
    text = open(args.def_file).read()
    units_per_um = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [int(value) / units_per_um for value in re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text).groups()]
    components = text[text.index("\nCOMPONENTS"):text.index("END COMPONENTS")]
    width = int(die[2] / args.scale) + 1
    height = int(die[3] / args.scale) + 1
    placement = numpy.zeros((height, width, 3))
    counts = [0] * len(UNITS)
    patterns = [re.compile(pattern) for _, pattern, _ in UNITS]
    macros = []
    for name, master, x, y in re.findall(r"- (\S+) (\S+)[^;]*?\+ (?:PLACED|FIXED|FIRM) \( (-?\d+) (-?\d+) \)", components):
        x = int(x) / units_per_um
        y = int(y) / units_per_um
        if master in sizes:
            macros.append((x, y) + sizes[master])
            continue
        if re.search(r"tapvpwrvgnd|__fill_|__decap_", master):
            continue
        name = name.replace("\\", "")
        for index, pattern in enumerate(patterns):
            if pattern.search(name):
                break
        counts[index] += 1
        placement[height - 1 - int(y / args.scale), int(x / args.scale)] = UNITS[index][2]
    if not macros:
        sys.exit("placement_map: no macros found; give the macros' LEF files with --lef")

    # Sum the overflow of each congested routing cell
    congestion = numpy.zeros((height, width))
    report = open(args.congestion).read()
    entries = re.findall(r"congestion:(\d+)\s*\n\s*bbox = \(([0-9.]+), ([0-9.]+)\) - \(([0-9.]+), ([0-9.]+)\)", report)
    for value, x0, y0, x1, y1 in entries:
        x0, y0, x1, y1 = (float(v) / args.scale for v in (x0, y0, x1, y1))
        congestion[height - 1 - int(y1):height - int(y0), int(x0):int(x1) + 1] += int(value)
    peak = max(congestion.max(), 1)
    level = numpy.clip(congestion / min(peak, 20), 0, 1)
    heat = numpy.zeros((height, width, 3))
    heat[..., 0] = 255 * numpy.clip(2 * level, 0, 1)
    heat[..., 1] = 255 * numpy.clip(2 * level - 1, 0, 1)

    # Outline the macros on both panels
    for panel in (placement, heat):
        for x, y, w, h in macros:
            x0, x1 = int(x / args.scale), min(width - 1, int((x + w) / args.scale))
            y0, y1 = height - 1 - min(height - 1, int((y + h) / args.scale)), height - 1 - int(y / args.scale)
            panel[y0:y1 + 1, x0:x1 + 1] = numpy.maximum(panel[y0:y1 + 1, x0:x1 + 1], 40)
            panel[y0:y1 + 1, [x0, x1]] = 200
            panel[[y0, y1], x0:x1 + 1] = 200

    # Put the panels side by side, with a legend of the units named beside their colours
    legend = numpy.zeros((height, args.legend_width, 3))
    step = height // len(UNITS)
    for index, (_, _, colour) in enumerate(UNITS):
        legend[index * step:(index + 1) * step - 2, 4:20] = colour
    gap = numpy.full((height, 8, 3), 255)
    image = Image.fromarray(numpy.concatenate([legend, placement, gap, heat], axis=1).astype(numpy.uint8))
    draw = ImageDraw.Draw(image)
    font = ImageFont.truetype(args.font, max(10, min(16, step // 3)))
    for index, (label, _, _) in enumerate(UNITS):
        draw.text((26, index * step + step // 2), label, fill=(255, 255, 255), font=font, anchor="lm")
    write_png(args.png, numpy.asarray(image))
    print(f"placement_map: {sum(counts)} cells, {len(macros)} macros, {len(entries)} congested routing cells "
          f"(worst overflow {int(congestion.max())} tracks) in {args.png}")
    for (label, _, colour), count in zip(UNITS, counts):
        print(f"placement_map: {label:28s} {count:7d} cells, colour {colour}")
    return 0


if __name__ == "__main__":
    sys.exit(main())

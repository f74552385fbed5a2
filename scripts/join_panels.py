#!/usr/bin/env python3
# Picture panels side by side

import argparse
import sys

from PIL import Image, ImageDraw, ImageFont


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("panels", help="list of panels: legend and panel rows, tab-separated")
    parser.add_argument("--out", required=True)
    parser.add_argument("--font", default="/usr/share/fonts/truetype/dejavu/DejaVuSans.ttf")
    parser.add_argument("--colours", type=int, default=64)
    args = parser.parse_args()

    # Read the list
    legend = ""
    panels = []
    with open(args.panels) as stream:
        for number, line in enumerate(stream, 1):
            fields = line.rstrip("\n").split("\t")
            if fields[0] == "legend" and len(fields) == 2:
                legend = fields[1]
            elif fields[0] == "panel" and len(fields) == 3:
                panels.append((fields[1], fields[2]))
            else:
                sys.exit(f"join: {args.panels}:{number}: cannot parse {line!r}")
    if not panels:
        sys.exit(f"join: no panel in {args.panels}")

    # Lay the panels out in a row under their captions
    font = ImageFont.truetype(args.font, 16)
    images = [Image.open(path).convert("RGB") for path, _ in panels]
    gap = 12
    band = 32
    width = sum(image.width for image in images) + gap * (len(images) + 1)
    height = max(image.height for image in images) + 2 * band + 2 * gap
    picture = Image.new("RGB", (width, height), (0, 0, 0))
    draw = ImageDraw.Draw(picture)
    x = gap
    for image, (path, caption) in zip(images, panels):
        draw.text((x, gap + band // 2), caption, fill=(255, 255, 255), font=font, anchor="lm")
        picture.paste(image, (x, gap + band))
        draw.rectangle((x - 1, gap + band - 1, x + image.width, gap + band + image.height), outline=(128, 128, 128))
        print(f"join: placed {path}, {image.width} x {image.height} px")
        x += image.width + gap
    draw.text((gap, height - gap - band // 2), legend, fill=(255, 255, 255), font=font, anchor="lm")

    # Write the picture with a small palette, which keeps a layout drawing exact and small
    picture = picture.quantize(colors=args.colours, method=Image.Quantize.MEDIANCUT)
    picture.save(args.out, optimize=True)
    print(f"join: wrote {args.out}, {width} x {height} px")


if __name__ == "__main__":
    main()

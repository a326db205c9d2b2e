#!/usr/bin/env python3
"""A picture of a placed DEF of fde for the documents: the die and its notch, the SRAMs, the standard cells shaded
by how much of each pixel they cover, the spare cell islands as red squares and the central band's edges as blue
lines."""
import argparse
import glob
import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from check_floorplan import read_def, read_sizes  # noqa: E402
from density_map import BAND_NORTH, BAND_SOUTH, png  # noqa: E402


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--png", required=True)
    parser.add_argument("--width", type=int, default=800, help="pixels across the die")
    parser.add_argument("--halo", type=float, default=10.0, help="macro halo in um")
    args = parser.parse_args()
    views = os.path.join(os.environ["FLOW_HOME"], "platforms", "ihp-sg13g2", "lef")
    sizes = read_sizes(glob.glob(os.path.join(views, "*.lef")))
    design = read_def(args.def_path)
    units = design["units"]
    die_w = max(x for x, _ in design["die"]) / units
    die_h = max(y for _, y in design["die"]) / units
    scale = args.width / die_w
    width, height = args.width, int(die_h * scale) + 1
    cover = [0.0] * (width * height)
    kind = [0] * (width * height)  # 0 empty, 1 outside the die, 2 macro, 3 spare
    islands = {}

    def box_pixels(x0, y0, x1, y1):
        for py in range(max(0, int(y0 * scale)), min(height, int(y1 * scale) + 1)):
            for px in range(max(0, int(x0 * scale)), min(width, int(x1 * scale) + 1)):
                w = min(x1, (px + 1) / scale) - max(x0, px / scale)
                h = min(y1, (py + 1) / scale) - max(y0, py / scale)
                if w > 0 and h > 0:
                    yield py * width + px, w * h * scale * scale

    # outside the die: the notch
    xs = sorted({x for x, _ in design["die"]})
    if len(xs) == 3:
        notch_ys = sorted({y for x, y in design["die"] if x == xs[1]})
        for i, _ in box_pixels(xs[1] / units, notch_ys[0] / units, die_w, notch_ys[1] / units):
            kind[i] = 1
    macros = {}
    for name, (master, x, y, orient) in design["components"].items():
        w, h = sizes[master]
        x0, y0 = x / units, y / units
        if h > 50:
            macros[name] = (x0, y0, x0 + w, y0 + h)
            for i, _ in box_pixels(x0, y0, x0 + w, y0 + h):
                kind[i] = 2
        elif name.startswith("spare_"):
            island = name.split("_")[1]
            box = islands.get(island, (x0, y0, x0 + w, y0 + h))
            islands[island] = (min(box[0], x0), min(box[1], y0), max(box[2], x0 + w), max(box[3], y0 + h))
        elif not master.startswith(("sg13g2_fill", "sg13g2_decap")):
            for i, part in box_pixels(x0, y0, x0 + w, y0 + h):
                cover[i] += part

    pixels = bytearray(width * height * 3)
    for py in range(height):
        for px in range(width):
            i = py * width + px
            if kind[i] == 1:
                colour = (255, 255, 255)
            elif kind[i] == 2:
                colour = (120, 135, 160)
            else:
                shade = int(245 - 185 * min(cover[i], 1.0))
                colour = (shade, shade, shade)
            at = ((height - 1 - py) * width + px) * 3
            pixels[at:at + 3] = bytes(colour)

    def paint(x0, y0, x1, y1, colour):
        for py in range(max(0, y0), min(height, y1)):
            for px in range(max(0, x0), min(width, x1)):
                at = ((height - 1 - py) * width + px) * 3
                pixels[at:at + 3] = bytes(colour)

    # the band's edges, dashed
    if BAND_SOUTH in macros and BAND_NORTH in macros:
        for y in (macros[BAND_SOUTH][3] + args.halo, macros[BAND_NORTH][1] - args.halo):
            for px in range(0, width, 12):
                paint(px, int(y * scale), px + 7, int(y * scale) + 2, (30, 80, 230))
    # islands: a square of at least 7 pixels around each
    for x0, y0, x1, y1 in islands.values():
        cx, cy = int((x0 + x1) / 2 * scale), int((y0 + y1) / 2 * scale)
        half = max(3, int((x1 - x0) * scale / 2))
        paint(cx - half, cy - 3, cx + half + 1, cy + 4, (220, 30, 30))
    # the die's outline
    outline = design["die"] + design["die"][:1]
    for (ax, ay), (bx, by) in zip(outline, outline[1:]):
        ax, ay, bx, by = (int(v / units * scale) for v in (ax, ay, bx, by))
        paint(min(ax, bx), min(ay, by), max(ax, bx) + 2, max(ay, by) + 2, (0, 0, 0))
    png(args.png, pixels, width, height)
    print(f"layout_picture: {args.png}, {width} x {height} pixels, {len(macros)} SRAMs, {len(islands)} islands")
    return 0


if __name__ == "__main__":
    sys.exit(main())

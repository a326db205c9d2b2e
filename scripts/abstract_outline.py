#!/usr/bin/env python3
"""Gives the block's abstract the notched outline of its DEF: obstructions clipped to the die, an OVERLAP polygon,
and TopMetal2 left free for the chip."""

import argparse
import re
import sys

CHIP_LAYERS = {"TopMetal2"}


def die_polygon(def_path):
    """The die's corners in microns, from DIEAREA, which may span several lines."""
    text = open(def_path).read(1 << 20)
    units = int(re.search(r"UNITS\s+DISTANCE\s+MICRONS\s+(\d+)", text).group(1))
    area = re.search(r"DIEAREA\s+(.*?);", text, re.S).group(1)
    points = [(int(x) / units, int(y) / units) for x, y in re.findall(r"\(\s*(-?\d+)\s+(-?\d+)\s*\)", area)]
    if len(points) == 2:
        (x1, y1), (x2, y2) = points
        points = [(x1, y1), (x2, y1), (x2, y2), (x1, y2)]
    return points


def slabs(points):
    """The rectilinear die as rectangles, one for each band between its distinct y values."""
    ys = sorted({y for _, y in points})
    edges = [(points[i], points[(i + 1) % len(points)]) for i in range(len(points))]
    boxes = []
    for low, high in zip(ys, ys[1:]):
        middle = (low + high) / 2
        crossings = sorted(x1 for (x1, y1), (x2, y2) in edges if x1 == x2 and min(y1, y2) < middle < max(y1, y2))
        boxes += [(crossings[i], low, crossings[i + 1], high) for i in range(0, len(crossings) - 1, 2)]
    return boxes


def clip(rect, boxes):
    pieces = []
    for x1, y1, x2, y2 in boxes:
        box = (max(rect[0], x1), max(rect[1], y1), min(rect[2], x2), min(rect[3], y2))
        if box[0] < box[2] and box[1] < box[3]:
            pieces.append(box)
    return pieces


def number(value):
    return f"{value:.3f}".rstrip("0").rstrip(".")


def rewrite(lef_lines, points):
    boxes = slabs(points)
    out, in_obs, layer = [], False, None
    for line in lef_lines:
        words = line.split()
        if words[:1] == ["OBS"]:
            in_obs = True
            out.append(line)
            out.append("    LAYER OVERLAP ;")
            out.append("     POLYGON " + " ".join(f"{number(x)} {number(y)}" for x, y in points) + " ;")
            continue
        if in_obs and words[:1] == ["END"]:
            in_obs = False
        elif in_obs and words[:1] == ["LAYER"]:
            layer = words[1]
            if layer not in CHIP_LAYERS:
                out.append(line)
            continue
        elif in_obs and words[:1] == ["RECT"]:
            if layer not in CHIP_LAYERS:
                rect = tuple(float(word) for word in words[1:5])
                out += [f"     RECT  {' '.join(number(value) for value in piece)} ;" for piece in clip(rect, boxes)]
            continue
        if "generated-by" not in line:
            out.append(line)
    return out


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--lef", required=True, help="the abstract as the layout tool wrote it")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()
    points = die_polygon(args.def_path)
    lines = open(args.lef).read().splitlines()
    if not any(line.split()[:1] == ["OBS"] for line in lines):
        sys.exit(f"abstract_outline: {args.lef} has no obstructions")
    with open(args.out, "w") as text:
        text.write("\n".join(rewrite(lines, points)) + "\n")
    print(f"abstract_outline: {args.out} with an outline of {len(points)} corners")
    return 0


if __name__ == "__main__":
    sys.exit(main())

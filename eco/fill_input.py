#!/usr/bin/env python3
"""Marks where the kit's fill tool may fill: a seal-ring stand-in around the die and no-fill bands."""
import argparse
import re

import klayout.db as db

# kit layer numbers: drawing, filler and no-fill datatypes
FILL_LAYERS = {
    "Activ": 1, "GatPoly": 5, "Metal1": 8, "Metal2": 10, "Metal3": 30,
    "Metal4": 50, "Metal5": 67, "TopMetal1": 126, "TopMetal2": 134,
}
EDGE_SEAL = (39, 0)
NO_FILL = 23


def die_polygon(def_path):
    with open(def_path) as handle:
        for line in handle:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = int(line.split()[3])
            if line.startswith("DIEAREA"):
                points = [(int(x), int(y)) for x, y in re.findall(r"\(\s*(-?\d+)\s+(-?\d+)\s*\)", line)]
                break
    scale = 1000 // units
    return db.Polygon([db.Point(x * scale, y * scale) for x, y in points])


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--gds", required=True)
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--top", default="fde")
    parser.add_argument("--margins", required=True, help="LAYER=UM,... band along the die edge with no fill")
    parser.add_argument("--keepouts", help="file of 'LAYER x1 y1 x2 y2' lines in um, more no-fill boxes")
    args = parser.parse_args()

    layout = db.Layout()
    layout.read(args.gds)
    top = layout.cell(args.top)
    die = db.Region(die_polygon(args.def_path))

    # The fill tool fills only inside a seal ring's opening, so a ring with the die as its opening stands in.
    frame = db.Region(die.bbox().enlarged(10000, 10000)) - die
    top.shapes(layout.layer(*EDGE_SEAL)).insert(frame)

    # edge bands
    for item in args.margins.split(","):
        name, microns = item.split("=")
        band = die - die.sized(-round(float(microns) * 1000))
        top.shapes(layout.layer(FILL_LAYERS[name], NO_FILL)).insert(band)

    if args.keepouts:
        count = 0
        for line in open(args.keepouts):
            fields = line.split()
            if not fields or fields[0].startswith("#"):
                continue
            name, box = fields[0], [round(float(value) * 1000) for value in fields[1:5]]
            top.shapes(layout.layer(FILL_LAYERS[name], NO_FILL)).insert(db.Box(*box))
            count += 1
        print(f"fill_input: {count} keep-out boxes")

    layout.write(args.out)
    print(f"fill_input: {args.out}")


if __name__ == "__main__":
    main()

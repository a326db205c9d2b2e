#!/usr/bin/env python3
"""Fill boxes for the database: the metal fill and the kit tool's TopMetal1 fill, one box a line."""
import argparse

import klayout.db as db

TOP_METAL1 = (126, 22)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--metal", required=True, help="Metal1 to Metal5 fill boxes")
    parser.add_argument("--kit-gds", required=True, help="the kit tool's output")
    parser.add_argument("--top", default="fde")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    layout = db.Layout()
    layout.read(args.kit_gds)
    top = layout.cell(args.top)
    index = layout.find_layer(*TOP_METAL1)
    if index is None:
        raise SystemExit("fill_collect: no TopMetal1 fill in the kit tool's output")

    count = 0
    with open(args.out, "w") as out:
        for line in open(args.metal):
            out.write(line)
            count += 1
        for polygon in db.Region(top.begin_shapes_rec(index)).each():
            if not polygon.is_box():
                raise SystemExit(f"fill_collect: TopMetal1 fill {polygon} is not a box")
            box = polygon.bbox()
            out.write(f"TopMetal1 {box.left} {box.bottom} {box.right} {box.top}\n")
            count += 1
    print(f"fill_collect: {count} boxes")


if __name__ == "__main__":
    main()

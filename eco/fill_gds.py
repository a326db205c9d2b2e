#!/usr/bin/env python3
"""The filled GDS: the layout streamed from the filled DEF, the Activ and GatPoly fill, and the block's
boundary, written without time stamps so that the same database always gives the same bytes."""
import argparse

import klayout.db as db

from fill_input import die_polygon

PR_BOUNDARY = (189, 0)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--streamed", required=True)
    parser.add_argument("--front", required=True, help="GDS of the Activ and GatPoly fill")
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--top", default="fde")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    layout = db.Layout()
    layout.read(args.streamed)
    top = layout.cell(args.top)

    front = db.Layout()
    front.read(args.front)
    front_top = front.cell(args.top)
    for index in front.layer_indexes():
        info = front.get_info(index)
        region = db.Region(front_top.begin_shapes_rec(index))
        top.shapes(layout.layer(info.layer, info.datatype)).insert(region)
        print(f"fill_gds: {region.count()} shapes on {info.layer}/{info.datatype}")

    # The kit's density deck measures over the placement boundary, which is the notched outline of the block.
    top.shapes(layout.layer(*PR_BOUNDARY)).insert(die_polygon(args.def_path))

    options = db.SaveLayoutOptions()
    options.gds2_write_timestamps = False
    layout.write(args.out, options)
    print(f"fill_gds: {args.out}")


if __name__ == "__main__":
    main()

#!/usr/bin/env python3
"""Boxes around chosen nets' wires that the metal fill keeps clear of, found by net in the routed DEF."""
import argparse
import re

import klayout.db as db

METALS = {"Metal1": 8, "Metal2": 10, "Metal3": 30, "Metal4": 50, "Metal5": 67}
NET_LINE = re.compile(r"^\s*- (\S+) ")


def clock_nets(def_path):
    """Nets that the DEF marks as clock nets (the tree and its root)."""
    names = set()
    inside = False
    net = None
    for line in open(def_path):
        if line.startswith("NETS "):
            inside = True
        elif line.startswith("END NETS"):
            break
        elif inside:
            match = NET_LINE.match(line)
            if match:
                net = match.group(1)
            if net and "+ USE CLOCK" in line:
                names.add(net)
    return names


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--layer-map", required=True)
    parser.add_argument("--clock", type=float, required=True, help="um kept clear around clock wires")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    nets = clock_nets(args.def_path)
    if not nets:
        raise SystemExit(f"fill_keepouts: no clock net in {args.def_path}")

    options = db.LoadLayoutOptions()
    config = options.lefdef_config
    config.lef_files = args.lef
    config.read_lef_with_def = True
    config.map_file = args.layer_map
    config.net_property_name = "net"
    config.produce_cell_outlines = False
    layout = db.Layout()
    layout.read(args.def_path, options)
    top = layout.top_cell()

    distance = round(args.clock * 1000)
    kept = 0
    with open(args.out, "w") as out:
        for name, number in METALS.items():
            index = layout.find_layer(number, 0)
            if index is None:
                continue
            region = db.Region()
            for shape in top.shapes(index).each():
                if shape.property("net") in nets:
                    region.insert(shape.polygon)
            for polygon in region.sized(distance).merged().each():
                for box in polygon.decompose_trapezoids() if not polygon.is_box() else [polygon]:
                    bounds = box.bbox()
                    out.write(f"{name} {bounds.left / 1000:.3f} {bounds.bottom / 1000:.3f} "
                              f"{bounds.right / 1000:.3f} {bounds.top / 1000:.3f}\n")
                    kept += 1
    print(f"fill_keepouts: {len(nets)} clock nets, {kept} boxes")


if __name__ == "__main__":
    main()

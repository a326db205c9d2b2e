#!/usr/bin/env python3
"""Activ and GatPoly fill of the routed block, by the kit's fill rules."""
import argparse

import klayout.db as db

from fill_input import die_polygon

ACTIV, GATPOLY, FILL = 1, 5, 22
GRID = 5

# Device layers may not be drawn over a cell, so the front-end fill goes only where no cell or SRAM is placed,
# and keeps 1.1 um from every cell's outline. Each cell keeps its own Activ, GatPoly, Cont and NWell inside
# that outline, so this one distance meets the kit's rules to all of them (AFil.c 1.1 um to Cont and GatPoly,
# AFil.c1 0.42 um to Activ, AFil.d 1 um to an NWell edge, GFil.d and GFil.e 1.1 um).
TO_CELLS = 1.1
# Activ fill 1 to 5 um wide, 0.42 um apart (AFil.a1, AFil.a, AFil.b); the kit's own tile first
ACTIV_TILES = [(3.4, 3.4), (3.0, 1.0), (1.0, 1.0)]
ACTIV_SPACE = 0.45
# GatPoly fill 0.7 to 5 um wide, 0.8 um apart (GFil.b, GFil.a, GFil.c), and 1.1 um from the Activ fill, so that
# no fill shape forms a gate (GFil.d)
POLY_TILES = [(5.0, 1.4), (2.0, 0.7)]
POLY_SPACE = 0.8
POLY_TO_ACTIV = 1.1


def um(value):
    return round(value * 1000)


def fill(layout, top, name, allowed, layer, tiles, space):
    free = allowed
    for size, (length, width) in enumerate(tiles):
        cell = layout.create_cell(f"{name}_fill_{size}")
        cell.shapes(layer).insert(db.Box(0, 0, um(length), um(width)))
        box = cell.bbox()
        top.fill_region_multi(free, cell.cell_index(), box, db.Vector(box.width() + um(space), 0),
                              db.Vector(0, box.height() + um(space)), db.Vector(um(space), um(space)), None,
                              db.Box())
        free = allowed - db.Region(top.begin_shapes_rec(layer)).sized(um(space))

    # Arrays from different origins can come closer than the spacing, and such pairs are taken out. The tiles
    # are taken one by one, so that touching tiles can't merge and hide a pair.
    placed = db.Region()
    placed.merged_semantics = False
    shapes = top.begin_shapes_rec(layer)
    while not shapes.at_end():
        placed.insert(shapes.shape().bbox().transformed(shapes.trans()))
        shapes.next()
    placed -= placed.interacting(placed.isolated_check(um(space)).polygons(1))
    merged = placed.dup()
    merged.merged_semantics = True
    placed -= placed.interacting(merged.merged().interacting(placed, 2))
    if not placed.isolated_check(um(space)).is_empty():
        raise SystemExit(f"fill_front: {name} fill still closer than {space} um")
    for box in placed.each():
        bounds = box.bbox()
        if any(value % GRID for value in (bounds.left, bounds.bottom, bounds.right, bounds.top)):
            raise SystemExit(f"fill_front: {name} fill {bounds} is off the 5 nm grid")
    return placed

def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--gds", required=True)
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--top", default="fde")
    parser.add_argument("--margin", type=float, required=True, help="um of no fill along the die edge")
    parser.add_argument("--out", required=True, help="GDS of the fill alone")
    args = parser.parse_args()

    layout = db.Layout()
    layout.read(args.gds)
    top = layout.cell(args.top)
    die = db.Region(die_polygon(args.def_path)).sized(-um(args.margin))

    cells = db.Region()
    for inst in top.each_inst():
        cells.insert(inst.bbox())
    for shape in top.shapes(layout.layer(ACTIV, 0)).each():
        raise SystemExit(f"fill_front: Activ drawn in the top cell at {shape.bbox()}")

    # The tiles are placed in a scratch layout, and the fill goes as plain boxes into a layout of its own, which
    # the GDS step adds to the block.
    work = db.Layout()
    work.dbu = layout.dbu
    work_top = work.create_cell(args.top)
    allowed = die - cells.sized(um(TO_CELLS))
    activ_fill = fill(work, work_top, "Activ", allowed, work.layer(ACTIV, FILL), ACTIV_TILES, ACTIV_SPACE)
    allowed -= activ_fill.sized(um(POLY_TO_ACTIV))
    poly_fill = fill(work, work_top, "GatPoly", allowed, work.layer(GATPOLY, FILL), POLY_TILES, POLY_SPACE)

    out = db.Layout()
    out.dbu = layout.dbu
    out_top = out.create_cell(args.top)
    out_top.shapes(out.layer(ACTIV, FILL)).insert(activ_fill)
    out_top.shapes(out.layer(GATPOLY, FILL)).insert(poly_fill)
    out.write(args.out)
    for name, region in (("Activ", activ_fill), ("GatPoly", poly_fill)):
        print(f"fill_front: {name} {region.count()} boxes, {region.area() / 1e6:.0f} um2")


if __name__ == "__main__":
    main()

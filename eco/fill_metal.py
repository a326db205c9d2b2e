#!/usr/bin/env python3
"""Metal1 to Metal5 fill of the routed block, by the kit's fill rules."""
import argparse

import klayout.db as db

from fill_input import die_polygon

# GDS layer, the fill's long side
METALS = {
    "Metal1": (8, "x"), "Metal2": (10, "y"), "Metal3": (30, "x"), "Metal4": (50, "y"), "Metal5": (67, "x"),
}
# The SRAMs draw their own Metal1 to Metal4, and the fill stays out of them there.
SRAM_LAYERS = {"Metal1", "Metal2", "Metal3", "Metal4"}

# The kit's rules for metal fill: width 1 to 5 um (MnFil.a1, MnFil.a2), 0.42 um to other fill (MnFil.b) and
# to drawn metal (MnFil.c). The tiles keep 0.45 um to each other.
TO_METAL = 0.42
SPACE = 0.45
GRID = 5
# Squares for open ground come first, then strips along the tracks and small squares in what is left. The
# squares keep 0.6 um apart, 69% of open ground, and 1.2 um on Metal5, which lies open over the SRAMs, so that
# no 800 um window comes near the kit's 75% local limit (MnFil.k).
SQUARE_SPACE = {"Metal5": 1.2}
TILES = [(3.0, 3.0, None), (3.0, 1.0, SPACE), (2.0, 1.0, SPACE), (1.0, 1.0, SPACE)]
# dense fill (--dense): the kit's fill width of 1 to 5 um (MnFil.a1, MnFil.a2)
MIN_WIDTH = 1.0
MAX_WIDTH = 5.0


def um(value):
    return round(value * 1000)


def fill_cell(layout, name, layer, width, height):
    cell = layout.create_cell(name)
    cell.shapes(layer).insert(db.Box(0, 0, um(width), um(height)))
    return cell


def dense_fill(top, target, allowed):
    """Fills the allowed region itself, cut into pieces of at most MAX_WIDTH by lines SPACE wide, and keeps only
    pieces that are at least MIN_WIDTH wide and SPACE from each other everywhere, notches included. Release 1.5 fills
    Metal2 and Metal3 so: its 800 um windows around the notch hold the empty notch and parts of two SRAMs, and the
    tiles left them at 21.8% and 24.4% against the kit's 25%."""
    half = um(MIN_WIDTH) // 2
    box = allowed.bbox()
    cuts = db.Region()
    pitch = um(MAX_WIDTH - SPACE) + um(SPACE)
    for x in range(box.left - box.left % GRID, box.right, pitch):
        cuts.insert(db.Box(x, box.bottom, x + um(SPACE), box.top))
    for y in range(box.bottom - box.bottom % GRID, box.top, pitch):
        cuts.insert(db.Box(box.left, y, box.right, y + um(SPACE)))
    pieces = (allowed.sized(-half).sized(half) - cuts).sized(-half).sized(half)
    # Where a piece is too narrow at a corner or comes too close to itself or another, the place is cut away and
    # the rest opened again, and what still breaks a rule is dropped whole.
    kept = pieces
    for _ in range(5):
        faults = kept.width_check(um(MIN_WIDTH)).polygons(1) + kept.space_check(um(SPACE)).polygons(1)
        if faults.is_empty():
            break
        cut = db.Region([db.Box(b.left - b.left % GRID, b.bottom - b.bottom % GRID, b.right + (-b.right) % GRID,
                                b.top + (-b.top) % GRID) for b in (polygon.bbox() for polygon in faults.each())])
        kept = (kept - cut).sized(-half).sized(half)
    faults = kept.width_check(um(MIN_WIDTH)).polygons(1) + kept.space_check(um(SPACE)).polygons(1)
    kept -= kept.interacting(faults)
    top.shapes(target).insert(kept.decompose_trapezoids_to_region(db.Polygon.TD_htrapezoids))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--gds", required=True)
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--top", default="fde")
    parser.add_argument("--margin", type=float, required=True, help="um of no fill along the die edge")
    parser.add_argument("--keepouts", help="file of 'LAYER x1 y1 x2 y2' lines in um")
    parser.add_argument("--layer", action="append", help="only these layers")
    parser.add_argument("--out", required=True, help="fill boxes, 'LAYER x1 y1 x2 y2' in nm a line")
    parser.add_argument("--dense", action="append", default=[], help="layers filled to the most that the rules allow")
    args = parser.parse_args()

    layout = db.Layout()
    layout.read(args.gds)
    top = layout.cell(args.top)
    die = db.Region(die_polygon(args.def_path)).sized(-um(args.margin))

    srams = db.Region()
    for inst in top.each_inst():
        if inst.cell.name.startswith("RM_IHPSG13_1P_"):
            srams.insert(inst.bbox())

    keepouts = {}
    if args.keepouts:
        for line in open(args.keepouts):
            fields = line.split()
            if fields and not fields[0].startswith("#"):
                keepouts.setdefault(fields[0], db.Region()).insert(db.Box(*[um(float(v)) for v in fields[1:5]]))

    out = open(args.out, "w")
    for name, (number, along) in METALS.items():
        if args.layer and name not in args.layer:
            continue
        drawn = db.Region()
        for datatype in (0, 2):
            index = layout.find_layer(number, datatype)
            if index is not None:
                drawn.insert(top.begin_shapes_rec(index))
        allowed = die - drawn.sized(um(TO_METAL))
        if name in SRAM_LAYERS:
            allowed -= srams
        allowed -= keepouts.get(name, db.Region())

        target = layout.layer(number, 22)
        free = allowed
        if name in args.dense:
            dense_fill(top, target, allowed)
            free = allowed - db.Region(top.begin_shapes_rec(target)).sized(um(SPACE))
        # Each size is placed from several origins in turn, and the next size fills what is left.
        for size, (length, width, space) in enumerate(TILES):
            space = space or SQUARE_SPACE.get(name, 0.6)
            along_x = along == "x"
            cell = fill_cell(layout, f"{name}_fill_{size}", target,
                             length if along_x else width, width if along_x else length)
            box = cell.bbox()
            step_x = db.Vector(box.width() + um(space), 0)
            step_y = db.Vector(0, box.height() + um(space))
            top.fill_region_multi(free, cell.cell_index(), box, step_x, step_y,
                                  db.Vector(um(SPACE), um(SPACE)), None, db.Box())
            placed = db.Region(top.begin_shapes_rec(target))
            free = allowed - placed.sized(um(SPACE))

        # Arrays placed from different origins can come closer than the tiles' spacing, so such pairs are
        # taken out.
        placed = db.Region(top.begin_shapes_rec(target))
        close = placed.isolated_check(um(SPACE))
        placed -= placed.interacting(close.polygons(1))
        if not placed.isolated_check(um(SPACE)).is_empty():
            raise SystemExit(f"fill_metal: {name} fill still closer than {SPACE} um")

        count = 0
        area = 0
        if name in args.dense:
            placed = placed.decompose_trapezoids_to_region(db.Polygon.TD_htrapezoids)
        for shape in placed.each():
            box = shape.bbox()
            if not shape.is_box() or any(value % GRID for value in (box.left, box.bottom, box.right, box.top)):
                raise SystemExit(f"fill_metal: {name} fill {shape} is no box on the 5 nm grid")
            out.write(f"{name} {box.left} {box.bottom} {box.right} {box.top}\n")
            count += 1
            area += box.area()
        print(f"fill_metal: {name} {count} boxes, {area / 1e6:.0f} um2, {close.count()} close pairs taken out")
    out.close()


if __name__ == "__main__":
    main()

#!/usr/bin/env python3
"""The kit's DRC deck across the seam of two abutted copies of fde."""

import argparse
import os
import re
import subprocess
import sys
import time
import xml.etree.ElementTree as ElementTree

import klayout.db as db

import checks_common as common

BLOCK = "fde"
PAIR = "fde_seam"
# The die's outline in the GDS, whose top edge is the seam: the kit's placement and routing boundary
BOUNDARY = (189, 0)

# The deck runs on a strip of 50 um each side of the seam, and markers count within 25 um of it. The cut at the
# strip's edge leaves shapes that the deck flags (slivers, cells cut in half), and the widest reach of a local
# rule is 20 um (LU.a, LU.b), so 25 um between the cut and the band keep those markers out of it. The spacing
# rules that two copies can break across the seam reach at most 4.9 um (TM1Fil.d).
STRIP_HALF = 50.0
BAND_HALF = 25.0

# The extra rules run too, because the spacing between fill shapes (M2Fil.b, AFil.b, GFil.c, TM1Fil.b) is only in
# them. Each table of the main deck and the extra deck run as a process of their own, four at a time.
DECK_FOLDERS = ["feol", "beol", "forbidden", "geometry", "pin"]
EXTRA = "sg13g2_maximal"
DECK_MINUTES = 30

# A few rules of each deck that its report must declare
DECK_RULES = {"main": ["M1.b", "M2Fil.c", "AFil.c1", "TM1Fil.c"], EXTRA: ["M2Fil.b", "AFil.b", "LU.a"]}


def read_boxes(path):
    """[(layer, datatype, box in um)] from lines of 'layer/datatype x1 y1 x2 y2'."""
    boxes = []
    for number, line in enumerate(open(path), 1):
        line = line.split("#")[0].strip()
        if not line:
            continue
        match = re.fullmatch(r"(\d+)/(\d+)\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)", line)
        if match is None:
            sys.exit(f"seam_drc: {path}:{number}: not 'layer/datatype x1 y1 x2 y2'")
        layer, datatype, *corners = match.groups()
        boxes.append((int(layer), int(datatype), db.DBox(*map(float, corners))))
    return boxes


def build_strip(args):
    """Two copies, one a die height north of the other, clipped to the strip; returns the layers of the block
    that reach beyond its north or south edge."""
    layout = db.Layout()
    if args.gds:
        layout.read(args.gds)
    else:
        layout.dbu = 0.001
        layout.create_cell(BLOCK)
    block = layout.cell(BLOCK)
    if block is None:
        sys.exit(f"seam_drc: no cell {BLOCK} in {args.gds}")

    # planted shapes
    for layer, datatype, box in read_boxes(args.boxes) if args.boxes else []:
        block.shapes(layout.layer(layer, datatype)).insert(box)

    # The die height comes from the block's boundary unless given, so that the copies abut at the layout's own
    # height (release 1.5 is shorter than the releases before it).
    if args.height is None:
        index = layout.find_layer(*BOUNDARY)
        outline = block.dbbox_per_layer(index) if index is not None else db.DBox()
        if outline.empty():
            sys.exit(f"seam_drc: the cell {BLOCK} has no boundary on {BOUNDARY[0]}/{BOUNDARY[1]} to take the die height from")
        if abs(outline.bottom) > layout.dbu / 2:
            sys.exit(f"seam_drc: the boundary of {BLOCK} starts at y = {outline.bottom:g} um, not 0")
        args.height = outline.top

    # Shapes beyond the north or south edge lie over the next copy.
    beyond = []
    for index in layout.layer_indexes():
        extent = block.dbbox_per_layer(index)
        if not extent.empty() and (extent.bottom < 0 or extent.top > args.height + layout.dbu / 2):
            beyond.append(f"{layout.get_info(index)} from y = {extent.bottom:g} to {extent.top:g} um")
    extent = block.dbbox()
    if extent.empty():
        sys.exit(f"seam_drc: the cell {BLOCK} is empty")
    print(f"NOTE block {BLOCK}: extent {extent}, die height {args.height:g} um")

    # the column: same orientation, one die height apart
    pair = layout.create_cell(PAIR + "_full")
    pair.insert(db.DCellInstArray(block.cell_index(), db.DTrans(0, 0)))
    pair.insert(db.DCellInstArray(block.cell_index(), db.DTrans(0, args.height)))

    strip = db.DBox(extent.left - 1, args.height - args.strip, extent.right + 1, args.height + args.strip)
    clipped = layout.clip(pair, strip)
    clipped.name = PAIR
    options = db.SaveLayoutOptions()
    options.select_cell(clipped.cell_index())
    layout.write(args.strip_gds, options)
    print(f"NOTE strip {strip} of the pair written to {args.strip_gds}")
    return beyond


def run_deck(args):
    """The kit's runner on the strip without density; returns its report, or exits when a table did not finish."""
    deck_folder = os.path.join(args.work, "deck")
    if not os.path.isfile(args.deck):
        sys.exit(f"seam_drc: no deck runner {args.deck}")
    os.makedirs(deck_folder, exist_ok=True)
    command = [args.python, args.deck, f"--path={os.path.abspath(args.strip_gds)}", f"--topcell={PAIR}",
               f"--run_dir={os.path.abspath(deck_folder)}", "--mp=4", "--density_thr=1", "--run_mode=flat",
               "--no_density"]
    log = os.path.join(args.work, "deck.log")
    started = time.time()
    with open(log, "w") as output:
        try:
            status = subprocess.run(command, stdout=output, stderr=subprocess.STDOUT, timeout=DECK_MINUTES * 60).returncode
        except subprocess.TimeoutExpired:
            sys.exit(f"seam_drc: the deck ran past {DECK_MINUTES} minutes; see {log}")
        except OSError as problem:
            sys.exit(f"seam_drc: the deck did not start: {problem}")
    print(f"NOTE deck: exit status {status} after {time.time() - started:.0f} s; log {log}")

    # The runner exits with 1 on violations too, and it only logs a table that failed. So every table's own log
    # must show that it reached its end. The tables are found as the runner finds them, one to a rule file.
    tables = []
    for folder in DECK_FOLDERS:
        for rule_file in sorted(os.listdir(os.path.join(os.path.dirname(args.deck), "rule_decks", folder))):
            if rule_file.endswith(".drc"):
                tables.append("_".join(rule_file[:-4].split("_")[2:]))
    stem = os.path.join(deck_folder, f"{os.path.splitext(os.path.basename(args.strip_gds))[0]}_{PAIR}")
    unfinished = []
    for table in tables + [EXTRA]:
        finished = ("KLayout DRC run for maximum ruleSet completed" if table == EXTRA
                    else f"KLayout DRC run for tables '{table}' completed")
        table_log = f"{stem}_{table}.log"
        if not os.path.isfile(table_log) or finished not in open(table_log, errors="replace").read():
            unfinished.append(table)
    if unfinished:
        sys.exit(f"seam_drc: the deck's tables {', '.join(unfinished)} did not finish; see {log}")
    report = f"{stem}_full.lyrdb"
    if not os.path.isfile(report):
        sys.exit(f"seam_drc: no report {report}; see {log}")
    print(f"NOTE deck: {len(tables)} tables of the main deck and the extra rules finished")
    return report


def read_markers(report):
    """[(rule, box in um)] of every item in the deck's report."""
    try:
        root = ElementTree.parse(report).getroot()
    except ElementTree.ParseError as problem:
        sys.exit(f"seam_drc: {report} cannot be read: {problem}")

    def name(text):
        return (text or "").strip().strip("'")

    declared = {name(category.findtext("name")) for category in root.iter("category")}
    for deck, rules in DECK_RULES.items():
        lacking = [rule for rule in rules if rule not in declared]
        if lacking:
            sys.exit(f"seam_drc: {report} lacks the rules {', '.join(lacking)} of the {deck} deck")

    items = root.find("items")
    if items is None:
        sys.exit(f"seam_drc: {report} has no items section")
    markers = []
    for item in items.findall("item"):
        rule, cell = name(item.findtext("category")), name(item.findtext("cell"))
        if cell != PAIR:
            sys.exit(f"seam_drc: a {rule} marker in cell {cell}, not in the flat strip {PAIR}")
        values = " ".join(value.text or "" for value in item.iter("value"))
        points = [(float(x), float(y)) for x, y in re.findall(r"(-?[\d.]+(?:e-?\d+)?),(-?[\d.]+(?:e-?\d+)?)", values)]
        if not rule or not points:
            sys.exit(f"seam_drc: an item of {report} has no rule or no shape: {values[:120]}")
        box = db.DBox()
        for x, y in points:
            box += db.DPoint(x, y)
        markers.append((rule, box))
    return markers


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--gds", help="block GDS; without it the block holds only the boxes")
    parser.add_argument("--boxes", help="shapes added to the block, one 'layer/datatype x1 y1 x2 y2' a line")
    parser.add_argument("--work", required=True)
    parser.add_argument("--deck", required=True, help="the kit's DRC runner")
    parser.add_argument("--python", default=os.environ.get("PYTHON_EXE", "python3"))
    parser.add_argument("--height", type=float, help="die height in um; by default the top of the block's boundary")
    parser.add_argument("--strip", type=float, default=STRIP_HALF)
    parser.add_argument("--band", type=float, default=BAND_HALF)
    parser.add_argument("--expect", help="rules that a bad input must break, one a line")
    args = parser.parse_args()
    if not args.gds and not args.boxes:
        sys.exit("seam_drc: give a block GDS, boxes or both")
    os.makedirs(args.work, exist_ok=True)
    args.strip_gds = os.path.join(args.work, "strip.gds")

    beyond = build_strip(args)
    report = run_deck(args)
    markers = read_markers(report)

    # judged band
    inside, outside = {}, {}
    for rule, box in markers:
        near = box.top >= args.height - args.band and box.bottom <= args.height + args.band
        (inside if near else outside).setdefault(rule, []).append(box)
    checker = common.Checker("seam_drc")
    checker.expect("outline", not beyond, "; ".join(beyond) or f"every layer within y = 0 to {args.height:g} um")
    checker.figure("seam_drc_markers", sum(len(boxes) for boxes in inside.values()))
    for rule in sorted(outside):
        depth = max(min(box.top - (args.height - args.strip), args.height + args.strip - box.bottom)
                    for box in outside[rule])
        print(f"NOTE {rule}: {len(outside[rule])} marker(s) ignored, farther than {args.band:g} um from the seam "
              f"and at most {depth:.2f} um inside the strip's cut")
    # A marker that does not reach the seam may be the block's own, which the block's DRC finds as well.
    def distance(box):
        return max(box.bottom - args.height, args.height - box.top, 0)

    for rule in sorted(inside):
        nearest = min(inside[rule], key=distance)
        checker.expect(rule, False, f"{len(inside[rule])} marker(s) within {args.band:g} um of the seam, the nearest "
                       f"{distance(nearest):.2f} um from it at x = {nearest.center().x:.2f}, "
                       f"y = {nearest.center().y:.2f} um")
    if not inside:
        print(f"PASS seam: no marker of the main deck or the extra rules within {args.band:g} um of the seam over "
              f"{len(markers)} in the strip")
    return checker.finish(args.expect)


if __name__ == "__main__":
    sys.exit(main())

#!/usr/bin/env python3
"""Holds a placed DEF of fde and the layout's settings to the floorplan and scan rules."""

import argparse
import glob
import os
import math
import re
import subprocess
import sys

MACROS = {
    # instance: (column, row from north, orientation in DEF)
    "u_node_store.u_macro0.u_macro": ("west", 0, "FS"),
    "u_node_store.u_macro1.u_macro": ("east", 0, "FS"),
    "u_tile_store.u_bank0.u_macro": ("west", 1, "N"),
    "u_tile_store.u_bank1.u_macro": ("east", 1, "N"),
    "u_tile_store.u_bank2.u_macro": ("west", 2, "FS"),
    "u_tile_store.u_bank3.u_macro": ("east", 2, "FS"),
    "u_leaf_store.u_macro.u_macro": ("west", 3, "N"),
    "u_track_table.u_macro.u_macro": ("east", 3, "N"),
}

PARTNERS = [
    ("dl_in_data", "dl_out_data"), ("dl_in_type", "dl_out_type"), ("dl_in_valid", "dl_out_valid"),
    ("dl_in_credit", "dl_out_credit"), ("ul_out_data", "ul_in_data"), ("ul_out_valid", "ul_in_valid"),
    ("ul_out_credit", "ul_in_credit"), ("rst_n", "rst_n_out"), ("scan_in", "scan_out"),
]

WEST = ["clk", "scan_en", "bist_en", "bist_done", "bist_fail", "copy_id"]
SIGNAL_LAYERS = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5"]
GRID = 5
# the kit's core site, in um
SITE = 0.48
ROW_HEIGHT = 3.78


def read_settings(paths):
    """The settings of a release, its files in order, each later one over the earlier ones."""
    settings = {}
    for path in paths:
        settings.update(read_settings_file(path))
    return settings


def read_settings_file(path):
    settings = {}
    with open(path) as text:
        for line in text:
            match = re.match(r"\s*set\s+(\w+)\s+(.+?)\s*$", line)
            if match:
                value = match.group(2).strip("{}")
                settings[match.group(1)] = value.split() if " " in value else value
    return settings


def read_sizes(paths):
    sizes = {}
    for path in paths:
        master = None
        with open(path) as text:
            for line in text:
                words = line.split()
                if words[:1] == ["MACRO"]:
                    master = words[1]
                elif words[:1] == ["SIZE"] and master:
                    sizes[master] = (float(words[1]), float(words[3]))
    return sizes


def statements(lines):
    """Yields the words of each statement of a DEF section, from '-' to ';'."""
    words = []
    for line in lines:
        words += line.split()
        if words and words[-1] == ";":
            yield words[1:-1] if words[0] == "-" else words[:-1]
            words = []


def read_def(path):
    design = {"rows": [], "components": {}, "pins": {}, "blockages": [], "special": [], "nets": {}}
    section = None
    body = []
    with open(path) as text:
        for line in text:
            words = line.split()
            if not words:
                continue
            if section is None:
                if words[0] == "UNITS":
                    design["units"] = int(words[3])
                elif words[0] == "DIEAREA":
                    numbers = [int(word) for word in words if re.fullmatch(r"-?\d+", word)]
                    design["die"] = list(zip(numbers[0::2], numbers[1::2]))
                elif words[0] == "ROW":
                    x, y = int(words[3]), int(words[4])
                    count, step = int(words[7]), int(words[11])
                    design["rows"].append((x, y, x + count * step))
                elif words[0] in ("COMPONENTS", "PINS", "BLOCKAGES", "SPECIALNETS", "NETS"):
                    section, body = words[0], []
            elif words[0] == "END" and words[1] == section:
                parse_section(design, section, body)
                section = None
            else:
                body.append(line)
    return design


def parse_section(design, section, body):
    for words in statements(body):
        if section == "COMPONENTS":
            at = words.index("(")
            design["components"][words[0]] = (words[1], int(words[at + 1]), int(words[at + 2]), words[at + 4])
        elif section == "PINS":
            pin = {"net": words[2], "use": words[words.index("USE") + 1] if "USE" in words else "SIGNAL",
                   "shapes": []}
            for i, word in enumerate(words):
                if word == "LAYER":
                    pin["shapes"].append([words[i + 1]] + [int(words[i + k]) for k in (3, 4, 7, 8)])
                elif word in ("PLACED", "FIXED"):
                    pin["at"] = (int(words[i + 2]), int(words[i + 3]))
            design["pins"][words[0]] = pin
        elif section == "BLOCKAGES":
            if words[0] == "LAYER":
                design["blockages"].append((words[1], int(words[4]), int(words[5]), int(words[8]), int(words[9])))
        elif section == "SPECIALNETS":
            layer, width, points = None, 0, []
            for i, word in enumerate(words):
                if word in ("ROUTED", "NEW", "FIXED", "COVER"):
                    if layer and points:
                        design["special"].append((words[0], layer, width, points))
                    layer, width, points = words[i + 1], int(words[i + 2]), []
                elif word == "(" and layer:
                    x = words[i + 1]
                    y = words[i + 2]
                    last = points[-1] if points else (0, 0)
                    points.append((last[0] if x == "*" else int(x), last[1] if y == "*" else int(y)))
            if layer and points:
                design["special"].append((words[0], layer, width, points))
        elif section == "NETS":
            pairs = []
            for i, word in enumerate(words):
                if word == "(":
                    pairs.append((words[i + 1], words[i + 2]))
            design["nets"][words[0]] = pairs


def overlaps(a, b):
    return a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]


class Checker:
    def __init__(self):
        self.misses = []

    def expect(self, rule, passed, detail):
        print(f"{'PASS' if passed else 'MISS'} {rule}: {detail}")
        if not passed:
            self.misses.append(rule)


def band_bounds(result, design, settings, sizes, core, macro_area, cell_area):
    """The placed cells against the central band's density bound, over the band and over every row."""
    units = design["units"]
    um = lambda value: value / units
    row_height = ROW_HEIGHT
    # The central band, which holds most of the logic, is held to the density that the settings allow it
    # once placed, repaired and clocked; the placed cells as a whole may fill every row to that density and
    # no more.
    density = float(settings.get("placed_band_density", settings["place_density"]))
    rows_area = sum((x1 - x0) * row_height * units for x0, _, x1 in design["rows"]) / units / units
    bound = (macro_area + density * rows_area) / core
    placed = (cell_area + macro_area) / core
    result.expect("placed utilization", placed <= bound,
                  f"{placed:.3f} with scan flops and repair buffers, at most {bound:.3f}: the macros and the "
                  f"band's bound {density} over {rows_area:.0f} um2 of rows")
    south = [c for n, c in design["components"].items() if n in MACROS and MACROS[n][1] == 2]
    north = [c for n, c in design["components"].items() if n in MACROS and MACROS[n][1] == 1]
    halo = float(settings["macro_halo"])
    if south and north:
        low = um(south[0][2]) + sizes[south[0][0]][1] + halo
        high = um(north[0][2]) - halo
        band_rows = sum((x1 - x0) / units * row_height for x0, y0, x1 in design["rows"]
                        if low <= um(y0) and um(y0) + row_height <= high)
        band_cells = sum(sizes[c[0]][0] * sizes[c[0]][1] for n, c in design["components"].items()
                         if n not in MACROS and low <= um(c[2]) + sizes[c[0]][1] / 2 <= high)
        band = band_cells / band_rows if band_rows else float("inf")
        result.expect("band density", band <= density,
                      f"{band:.3f} of the central band's rows (y = {low:.1f} to {high:.1f} um), at most {density}")
    else:
        result.expect("band density", False, "the macros around the central band are missing")


def notch_clearance(result, design, settings, sizes, notch_top):
    """Macros on the row grid, and whole rows between the core's notch and the capture strips of bank 1."""
    units = design["units"]
    um = lambda value: value / units
    margin_y = float(settings["core_margin_y"])
    off = [n for n, c in design["components"].items()
           if n in MACROS and abs((um(c[2]) - margin_y) / ROW_HEIGHT - round((um(c[2]) - margin_y) / ROW_HEIGHT)) > 1e-6]
    result.expect("macro rows", not off, "every macro on the row grid" + (f"; off: {', '.join(off)}" if off else ""))
    core_notch_top = margin_y + math.ceil(notch_top / ROW_HEIGHT - 1e-9) * ROW_HEIGHT
    bank = design["components"].get("u_tile_store.u_bank1.u_macro")
    if bank is None:
        result.expect("notch clearance", False, "bank 1 is missing")
        return
    strip = um(bank[2]) - float(settings["macro_halo"]) - float(settings["capture_depth"])
    rows = math.floor((strip - core_notch_top) / ROW_HEIGHT + 1e-6)
    wanted = int(settings["notch_clearance_rows"])
    result.expect("notch clearance", rows >= wanted,
                  f"{rows} rows ({strip - core_notch_top:.1f} um) from the core's notch at y = {core_notch_top:.2f} um "
                  f"to bank 1's capture strip at {strip:.2f} um, at least {wanted}")


def check(design, settings, floorplan, sizes, check_chains):
    result = Checker()
    units = design["units"]
    um = lambda value: value / units

    # die and notch
    die = design["die"]
    width = max(x for x, _ in die)
    height = max(y for _, y in die)
    depth = round(float(settings["notch_depth"]) * units)
    tall = round(float(settings["notch_height"]) * units)
    notch_x = [x for x, _ in die if 0 < x < width]
    notch_y = sorted({y for x, y in die if x == width - depth})
    notched = len(die) == 8 and notch_x == [width - depth] * 2 and len(notch_y) == 2
    if notched:
        notch = (width - depth, notch_y[0], width, notch_y[1])
        middle = abs(notch_y[0] + notch_y[1] - height) <= GRID
        notched = notch_y[1] - notch_y[0] == tall and middle
    result.expect("die", notched, f"{um(width):.2f} x {um(height):.2f} um with a notch {um(depth):.0f} um deep "
                  f"and {um(tall):.0f} um tall in the middle of the east edge")
    if not notched:
        return result.misses
    # The core keeps its margins inside the die and ends on whole rows and sites; its notch keeps the margin from
    # the die's notch and ends on whole rows too, so both are taken from the layout's die and rows.
    margin_x = float(settings["core_margin_x"])
    margin_y = float(settings["core_margin_y"])
    site, row_height = SITE, ROW_HEIGHT

    def core_of(die_height, notch_bottom, notch_top):
        """Core area in um2 and the core notch's rows, for a die of the layout's width."""
        core_width = math.floor((um(width) - 2 * margin_x) / site + 1e-9) * site
        core_height = math.floor((die_height - 2 * margin_y) / row_height + 1e-9) * row_height
        notch_left = margin_x + math.floor((um(width - depth) - 2 * margin_x) / site + 1e-9) * site
        bottom = margin_y + math.floor((notch_bottom - 2 * margin_y) / row_height + 1e-9) * row_height
        top = margin_y + math.ceil((notch_top + margin_y - margin_y) / row_height - 1e-9) * row_height
        return core_width * core_height - (um(width) - margin_x - notch_left) * (top - bottom), \
            round((top - bottom) / row_height)

    core, notch_rows = core_of(um(height), um(notch[1]), um(notch[3]))
    macro_area = sum(sizes[c[0]][0] * sizes[c[0]][1] for n, c in design["components"].items() if n in MACROS)
    cell_area = sum(sizes[c[0]][0] * sizes[c[0]][1] for n, c in design["components"].items() if n not in MACROS)
    start = (float(floorplan["cell_area_um2"]) + macro_area) / core
    print(f"NOTE core: {core:.0f} um2 with a notch of {notch_rows} rows, from the layout's die")
    if "outline_utilization" in settings:
        # A derivative's outline: the die keeps its width, and its height is the fewest whole rows at which the
        # synthesized cells and macros fill at most the rule's share of the notched core, plus the extra rows.
        target = float(settings["outline_utilization"])
        extra = int(settings.get("outline_extra_rows", 0))
        needed = (float(floorplan["cell_area_um2"]) + macro_area) / target
        rows = int(math.ceil(float(settings["notch_height"]) / row_height)) + 2
        while True:
            die_height = rows * row_height + 2 * margin_y
            trial, _ = core_of(die_height, die_height / 2 - um(tall) / 2, die_height / 2 + um(tall) / 2)
            if trial >= needed:
                break
            rows += 1
        rows += extra
        ruled = round((rows * row_height + 2 * margin_y) * units)
        result.expect("outline", width == round(float(settings["die_width"]) * units) and abs(height - ruled) <= GRID,
                      f"{um(width):.2f} x {um(height):.2f} um; the rule of {target:.0%} gives {rows - extra} rows"
                      f"{f' and {extra} more' if extra else ''}, a die {float(settings['die_width']):.2f} x "
                      f"{um(ruled):.2f} um")
        result.expect("utilization", abs(start - target) <= 0.005,
                      f"{start:.3f} of {core:.0f} um2 from the synthesized cells, the rule's {target} within 0.005")
        band_bounds(result, design, settings, sizes, core, macro_area, cell_area)
    else:
        if "die_width" in settings:
            fixed = (round(float(settings["die_width"]) * units), round(float(settings["die_height"]) * units))
            result.expect("outline", (width, height) == fixed,
                          f"{um(width):.2f} x {um(height):.2f} um, fixed at {um(fixed[0]):.2f} x {um(fixed[1]):.2f} um")
        target = float(settings["utilization"])
        if "die_width" in settings:
            # Once the outline is fixed, the start utilization follows the netlist, within the settings' bound.
            bound = float(settings["max_start_utilization"])
            result.expect("utilization", start <= bound,
                          f"{start:.3f} of {core:.0f} um2 from the synthesized cells in the fixed outline, derived at "
                          f"{target}, at most {bound}")
        else:
            result.expect("utilization", abs(start - target) <= 0.005,
                          f"{start:.3f} of {core:.0f} um2 from the synthesized cells, target {target}")
        if "placed_band_density" in settings:
            band_bounds(result, design, settings, sizes, core, macro_area, cell_area)
        else:
            placed = (cell_area + macro_area) / core
            result.expect("placed utilization", placed <= 0.70, f"{placed:.3f} with scan flops and repair buffers")
        if "notch_clearance_rows" in settings:
            notch_clearance(result, design, settings, sizes, um(notch[3]))

    # nothing in the notch
    inside = [name for name, (master, x, y, _) in design["components"].items()
              if overlaps((x, y, x + sizes[master][0] * units, y + sizes[master][1] * units), notch)]
    rows = [row for row in design["rows"] if overlaps((row[0], row[1], row[2], row[1] + 1), notch)]
    wires = []
    for net, layer, wide, points in design["special"]:
        for (x1, y1), (x2, y2) in zip(points, points[1:] or points):
            # Special wires end flush with their points and spread half their width across.
            across_x = wide // 2 if x1 == x2 else 0
            across_y = wide // 2 if y1 == y2 else 0
            box = (min(x1, x2) - across_x, min(y1, y2) - across_y, max(x1, x2) + across_x, max(y1, y2) + across_y)
            if overlaps(box, notch):
                wires.append((net, layer))
    result.expect("notch", not inside and not rows and not wires,
                  f"{len(inside)} cells, {len(rows)} rows and {len(wires)} supply shapes in the notch")

    # macros
    placed_macros = {n: c for n, c in design["components"].items() if n in MACROS}
    result.expect("macros found", len(placed_macros) == len(MACROS), f"{len(placed_macros)} of {len(MACROS)}")
    orient = [n for n, c in placed_macros.items() if c[3] != MACROS[n][2]]
    result.expect("macro orientation", not orient, "rows MX, R0, MX, R0 from north to south" +
                  (f"; wrong: {', '.join(orient)}" if orient else ""))
    west = {c[1] for n, c in placed_macros.items() if MACROS[n][0] == "west"}
    east = {c[1] for n, c in placed_macros.items() if MACROS[n][0] == "east"}
    rows_y = [sorted({c[2] for n, c in placed_macros.items() if MACROS[n][1] == row}) for row in range(4)]
    columns = len(west) == 1 and len(east) == 1 and min(east) > min(west)
    ordered = all(len(y) == 1 for y in rows_y) and all(rows_y[i][0] > rows_y[i + 1][0] for i in range(3))
    result.expect("macro columns", columns and ordered, "two columns of four, rows in order north to south")
    grid = [n for n, c in placed_macros.items() if c[1] % GRID or c[2] % GRID]
    result.expect("macro grid", not grid, "on the manufacturing grid" + (f"; off: {grid}" if grid else ""))

    # pins
    pins = {name: pin for name, pin in design["pins"].items() if pin["use"] == "SIGNAL"}

    def edge(pin):
        x, y = pin["at"]
        if y + pin["shapes"][0][4] >= height:
            return "north"
        if y + pin["shapes"][0][2] <= 0:
            return "south"
        if x + pin["shapes"][0][1] <= 0:
            return "west"
        return "other"

    def base(name):
        return re.sub(r"\[\d+\]$", "", name)

    vertical = settings["north_south_layers"]
    horizontal = settings["west_layers"]
    link_end = (float(settings["core_margin_x"]) + float(settings["link_channel"])) * units
    misses = []
    for north, south in PARTNERS:
        for name in sorted(n for n in pins if base(n) == north):
            partner = south + name[len(north):]
            one, two = pins[name], pins.get(partner)
            if edge(one) != "north" or two is None or edge(two) != "south":
                misses.append(f"{name} or {partner} off its edge")
            elif one["at"][0] != two["at"][0] or one["shapes"][0][0] != two["shapes"][0][0]:
                misses.append(f"{name} and {partner} apart")
            elif one["shapes"][0][0] not in vertical or one["at"][0] > link_end:
                misses.append(f"{name} on {one['shapes'][0][0]} at x {um(one['at'][0])}")
    for name, pin in pins.items():
        if base(name) in WEST and (edge(pin) != "west" or pin["shapes"][0][0] not in horizontal):
            misses.append(f"{name} not on the west edge on {' or '.join(horizontal)}")
        if edge(pin) == "other":
            misses.append(f"{name} on the east edge or the notch")
    known = {base(n) for pair in PARTNERS for n in pair} | set(WEST)
    misses += [f"{name} has no side in the plan" for name in pins if base(name) not in known]
    clock = pins.get("clk")
    if clock and abs(clock["at"][1] - height / 2) > 20 * units:
        misses.append(f"clk at y {um(clock['at'][1])}, away from the middle of the west edge")
    result.expect("pins", not misses, f"{len(pins)} signal pins; " + ("; ".join(misses[:5]) or
                  "link partners at equal offsets and layers, clock and test pins on the west edge"))

    # keep-out along the north and south edges, opened only over pins of the same layer
    keepout = round(float(settings["edge_keepout"]) * units)
    misses = []
    for layer in SIGNAL_LAYERS:
        for side, (low, high) in (("south", (0, keepout)), ("north", (height - keepout, height))):
            spans = sorted((b[1], b[3]) for b in design["blockages"]
                           if b[0] == layer and b[2] <= low and b[4] >= high)
            openings, reach = [], 0
            for x1, x2 in spans:
                if x1 > reach:
                    openings.append((reach, x1))
                reach = max(reach, x2)
            if reach < width:
                openings.append((reach, width))
            for x1, x2 in openings:
                over = [n for n, p in pins.items() if edge(p) == side and p["shapes"][0][0] == layer
                        and x1 < p["at"][0] < x2]
                if len(over) != 1 or x2 - x1 > units:
                    misses.append(f"{layer} {side} open from {um(x1)} to {um(x2)} um")
    cells = [n for n, (m, x, y, _) in design["components"].items()
             if y < keepout or y + sizes[m][1] * units > height - keepout]
    misses += [f"cell {n} in the keep-out" for n in cells[:3]]
    result.expect("keep-out", not misses, f"{settings['edge_keepout']} um along the north and south edges" +
                  ("; " + "; ".join(misses[:5]) if misses else ""))

    # routing layers
    low, high = settings["signal_layers"].split("-")
    top_ok = high == "Metal5" and low in SIGNAL_LAYERS
    supply_layers = {layer for _, layer, _, _ in design["special"]}
    supply_pins = {s[0] for p in design["pins"].values() if p["use"] != "SIGNAL" for s in p["shapes"]}
    signal_pin_layers = {p["shapes"][0][0] for p in pins.values()}
    result.expect("routing layers", top_ok and "TopMetal2" not in supply_layers and supply_pins == {"TopMetal1"}
                  and signal_pin_layers <= set(SIGNAL_LAYERS),
                  f"signals {settings['signal_layers']}, supply pins on {', '.join(sorted(supply_pins))}, "
                  f"grid on {', '.join(sorted(supply_layers))}")

    # scan chains
    plain = [n for n, c in design["components"].items() if re.match(r"sg13g2_d(fr|lh|ll)", c[0])]
    # Spare flops (release 1.4 on) stay out of the chains until an ECO takes them.
    spares = {n for n, c in design["components"].items() if c[0].startswith("sg13g2_sdf") and n.startswith("spare_")}
    flops = {n for n, c in design["components"].items() if c[0].startswith("sg13g2_sdf")} - spares
    result.expect("scan flops", not plain and flops, f"{len(flops)} scan flops, {len(plain)} plain flops" +
                  (f", {len(spares)} spare flops outside the chains" if spares else ""))
    if check_chains:
        chains = int(settings["scan_chains"])
        loads, drives = {}, {}
        for net, pairs in design["nets"].items():
            for inst, pin in pairs:
                loads.setdefault(net, []).append((inst, pin))
                if pin in ("Q", "X", "Y"):
                    drives[inst] = net

        # Repair may have put buffers and inverters between a flop and the next one's scan input.
        def next_stop(net):
            stops, todo, inverted = [], [(net, 0)], 0
            while todo:
                net, parity = todo.pop()
                for inst, pin in loads.get(net, []):
                    if inst == "PIN":
                        stops.append((None, pin, parity))
                    elif pin == "SCD":
                        stops.append((inst, pin, parity))
                    elif re.match(r"sg13g2_(buf|dlygate)", design["components"][inst][0]) and pin == "A":
                        todo.append((drives.get(inst), parity))
                    elif design["components"][inst][0].startswith("sg13g2_inv") and pin == "A":
                        todo.append((drives.get(inst), 1 - parity))
            return stops

        lengths, seen, misses, inverted = [], set(), [], 0
        for chain in range(chains):
            net = next((n for n, p in design["nets"].items() if ("PIN", f"scan_in[{chain}]") in p), None)
            length = 0
            while length <= len(flops):
                stops = [s for s in next_stop(net) if s[0] is not None or s[1] == f"scan_out[{chain}]"]
                if len(stops) != 1:
                    misses.append(f"chain {chain} forks or stops after {length} flops")
                    break
                flop, pin, parity = stops[0]
                inverted += parity
                if flop is None:
                    break
                seen.add(flop)
                length += 1
                net = drives.get(flop)
            lengths.append(length)
        balanced = lengths and max(lengths) - min(lengths) <= 1
        result.expect("scan chains", balanced and not misses and seen == flops,
                      f"{chains} chains of {min(lengths)} to {max(lengths)} flops, "
                      f"{len(flops - seen)} flops outside them, {inverted} inverted hops" +
                      ("; " + "; ".join(misses) if misses else ""))
    return result.misses


def run(def_path, settings_paths, floorplan_path, chains=True):
    views = os.path.join(os.environ["FLOW_HOME"], "platforms", "ihp-sg13g2", "lef")
    sizes = read_sizes(glob.glob(os.path.join(views, "*.lef")))
    floorplan = dict(line.split() for line in open(floorplan_path) if line.strip())
    return check(read_def(def_path), read_settings(settings_paths), floorplan, sizes, chains)


def self_test():
    """Each small bad layout under tests/cases must miss exactly its planted faults: one in a fixed outline, one
    in an outline from release 1.5's utilization rule, and one with release 1.6's bounds in the fixed outline."""
    root = os.path.join(os.path.dirname(os.path.abspath(__file__)), "..")
    failed = 0
    for name in ("check_floorplan_bad", "check_floorplan_compact_bad", "check_floorplan_large_bad"):
        case = os.path.join(root, "tests", "cases", name)
        expected = set(open(os.path.join(case, "expected_misses.txt")).read().split("\n")) - {""}
        command = [sys.executable, os.path.abspath(__file__), "--def", os.path.join(case, "fde.def"),
                   "--settings", os.path.join(case, "settings.tcl"), "--floorplan", os.path.join(case, "floorplan.txt")]
        done = subprocess.run(command, capture_output=True, text=True)
        print(done.stdout, end="")
        found = {line[5:].split(":")[0] for line in done.stdout.splitlines() if line.startswith("MISS ")}
        if done.returncode == 1 and found == expected:
            print(f"self-test: the bad case {name} fails on exactly {', '.join(sorted(expected))}")
            continue
        print(f"self-test FAILED: {name}: exit {done.returncode}, misses {sorted(found)}, expected {sorted(expected)}")
        print(done.stderr, end="")
        failed = 1
    return failed


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_path")
    parser.add_argument("--settings", action="append", help="the release's settings files in order; may be given "
                        "more than once, each later file over the earlier ones")
    parser.add_argument("--floorplan", help="the floorplan stage's figures")
    parser.add_argument("--self-test", action="store_true")
    args = parser.parse_args()
    if args.self_test:
        return self_test()
    if not (args.def_path and args.settings and args.floorplan):
        parser.error("--def, --settings and --floorplan are needed")
    misses = run(args.def_path, args.settings, args.floorplan)
    print(f"check_floorplan: {len(misses)} misses" + (f" ({', '.join(misses)})" if misses else ""))
    return 1 if misses else 0


if __name__ == "__main__":
    sys.exit(main())

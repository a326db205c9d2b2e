#!/usr/bin/env python3
"""The spare cell islands of a DEF: whole, fixed where the floorplan put them, tied off, and near every logic cell."""
import argparse
import os
import re
import sys

import numpy

import checks_common as common

ISLAND = {
    ("tielo", 0): "sg13g2_tielo",
    ("nor2", 0): "sg13g2_nor2_1",
    ("nor2", 1): "sg13g2_nor2_1",
    ("or2", 0): "sg13g2_or2_1",
    ("o21ai", 0): "sg13g2_o21ai_1",
    ("xor2", 0): "sg13g2_xor2_1",
    ("inv", 0): "sg13g2_inv_2",
    ("inv", 1): "sg13g2_inv_2",
    ("flop", 0): "sg13g2_sdfrbpq_1",
    ("buf", 0): "sg13g2_buf_4",
    ("nand2", 0): "sg13g2_nand2_1",
    ("nand2", 1): "sg13g2_nand2_1",
    ("and2", 0): "sg13g2_and2_1",
    ("a21oi", 0): "sg13g2_a21oi_1",
    ("mux2", 0): "sg13g2_mux2_1",
    ("tiehi", 0): "sg13g2_tiehi",
}
KINDS = ["nand2", "nor2", "inv", "and2", "or2", "a21oi", "o21ai", "mux2", "xor2", "buf", "flop"]
TIES = {"tielo": "low", "tiehi": "high"}
FLOP_LEVELS = {"RESET_B": "high", "D": "low", "SCD": "low", "SCE": "low"}
SPARE_NAME = re.compile(r"spare_(\d+)_([a-z0-9]+)_(\d+)$")
NOT_LOGIC = re.compile(r"sg13g2_(fill|decap|antenna|.*tap)")
CLOCK_GATES = ("sg13g2_lgcp_1", "sg13g2_slgcp_1")
CLOCK_TREE = re.compile(r"sg13g2_(buf|inv)_\d+$")
SWAPPED = {"E", "W", "FE", "FW", "R90", "R270", "MXR90", "MYR90"}


def read_lef(paths):
    """Masters by name: class, size in um and pin directions, with the core site's size."""
    masters, site = {}, None
    for path in paths:
        master = pin = site_name = None
        properties = False
        with open(path) as text:
            for line in text:
                words = line.split()
                if not words:
                    continue
                if words[0] == "PROPERTYDEFINITIONS" or properties:
                    properties = words != ["END", "PROPERTYDEFINITIONS"]
                elif words[0] == "MACRO":
                    master = words[1]
                    masters[master] = {"class": None, "size": None, "pins": {}}
                elif words[0] == "SITE" and master is None:
                    site_name = words[1]
                elif words[0] == "SIZE" and site_name:
                    site = (float(words[1]), float(words[3]))
                elif words[0] == "END" and len(words) > 1 and words[1] == site_name:
                    site_name = None
                elif master is None:
                    continue
                elif words[0] == "CLASS" and pin is None:
                    masters[master]["class"] = words[1]
                elif words[0] == "SIZE" and pin is None:
                    masters[master]["size"] = (float(words[1]), float(words[3]))
                elif words[0] == "PIN":
                    pin = words[1]
                    masters[master]["pins"][pin] = {"direction": None, "use": "SIGNAL"}
                elif words[0] == "DIRECTION" and pin:
                    masters[master]["pins"][pin]["direction"] = words[1]
                elif words[0] == "USE" and pin:
                    masters[master]["pins"][pin]["use"] = words[1]
                elif words[0] == "END" and len(words) > 1:
                    if words[1] == pin:
                        pin = None
                    elif words[1] == master:
                        master = pin = None
    return masters, site


def read_def(path):
    """Units, rows, components and the connections of each net. Routing, special nets and fill are skipped."""
    design = {"units": None, "rows": [], "components": {}, "nets": {}, "sections": set()}
    section = None
    statement = []
    net = None
    with open(path) as text:
        for number, line in enumerate(text, 1):
            if section is None:
                words = line.split()
                if not words:
                    continue
                if words[0] == "UNITS":
                    design["units"] = int(words[3])
                elif words[0] == "ROW":
                    design["rows"].append((int(words[7]) * int(words[9]), words[2]))
                elif words[0] == "END" and len(words) > 1 and words[1] == "DESIGN":
                    design["sections"].add("END")
                elif words[0] in ("COMPONENTS", "NETS", "SPECIALNETS", "FILLS", "PINS", "BLOCKAGES", "VIAS",
                                  "NONDEFAULTRULES", "REGIONS", "GROUPS", "PROPERTYDEFINITIONS"):
                    section = words[0]
                continue

            if line.startswith("END ") and line.split()[1] == section:
                design["sections"].add(section)
                section = None
            elif section == "COMPONENTS":
                statement += line.split()
                if statement and statement[-1] == ";":
                    add_component(design, statement, path, number)
                    statement = []
            elif section == "NETS":
                stripped = line.lstrip()
                if stripped.startswith("- "):
                    words = stripped.split()
                    net = words[1]
                    design["nets"][net] = []
                    words = words[2:]
                elif net is None:
                    continue
                else:
                    words = line.split()
                for i, word in enumerate(words):
                    if word == "(":
                        design["nets"][net].append((words[i + 1], words[i + 2]))
                    elif word in ("+", ";"):
                        net = None
                        break
    for needed in ("COMPONENTS", "NETS", "END"):
        if needed not in design["sections"]:
            sys.exit(f"spare_reach: {path} has no complete {'END DESIGN' if needed == 'END' else needed} section")
    if not design["units"]:
        sys.exit(f"spare_reach: {path} has no UNITS line")
    return design


def add_component(design, words, path, number):
    try:
        name, master = words[1], words[2]
        status, place, orient = "UNPLACED", None, None
        for i, word in enumerate(words):
            if word in ("PLACED", "FIXED", "COVER"):
                status = word
                place = (int(words[i + 2]), int(words[i + 3]))
                orient = words[i + 5]
    except (IndexError, ValueError):
        sys.exit(f"spare_reach: {path} line {number}: component not understood: {' '.join(words)[:120]}")
    design["components"][name] = (master, status, place, orient)


def find_islands(components):
    islands, strays = {}, []
    for name, component in components.items():
        if not name.startswith("spare_"):
            continue
        match = SPARE_NAME.match(name)
        if not match:
            strays.append(name)
            continue
        cells = islands.setdefault(int(match.group(1)), {})
        cells[(match.group(2), int(match.group(3)))] = (name, component[0])
    return islands, strays


def pin_nets(nets):
    of_pin = {}
    for net, pins in nets.items():
        for pin in pins:
            of_pin[pin] = net
    return of_pin


def check_islands(result, islands, strays):
    broken = []
    for number in sorted(islands):
        cells = islands[number]
        missing = sorted(f"{kind}_{index}" for kind, index in set(ISLAND) - set(cells))
        extra = sorted(f"{kind}_{index}" for kind, index in set(cells) - set(ISLAND))
        wrong = sorted(cells[key][0] for key in set(cells) & set(ISLAND) if cells[key][1] != ISLAND[key])
        faults = [f"lacks {', '.join(missing)}"] if missing else []
        faults += [f"has {', '.join(extra)}"] if extra else []
        faults += [f"has the wrong master on {', '.join(wrong)}"] if wrong else []
        broken += [f"island {number} {' and '.join(faults)}"] if faults else []
    broken += [f"{name} is no island cell" for name in strays]
    if not islands:
        broken.append("no spare instance found")
    result.expect("islands", not broken,
                  f"{len(islands)} islands of {len(ISLAND)} instances" + ("; " + "; ".join(broken[:6]) if broken else ""))


def check_start(result, design, start):
    here = {name: c for name, c in design["components"].items() if name.startswith("spare_")}
    there = {name: c for name, c in start["components"].items() if name.startswith("spare_")}
    units = float(design["units"])
    faults = []
    for name in sorted(there):
        master, _, place, orient = there[name]
        if name not in here:
            faults.append(f"{name} missing")
            continue
        now_master, now_status, now_place, now_orient = here[name]
        if now_master != master:
            faults.append(f"{name} is {now_master}, was {master}")
        if now_place != place or now_orient != orient:
            where = f"({now_place[0] / units:.2f}, {now_place[1] / units:.2f}) {now_orient}" if now_place else "nowhere"
            faults.append(f"{name} at {where}, was ({place[0] / units:.2f}, {place[1] / units:.2f}) {orient}")
        if now_status != "FIXED":
            faults.append(f"{name} {now_status}")
    faults += [f"{name} not in the start" for name in sorted(set(here) - set(there))]
    result.expect("start", there and not faults,
                  f"{len(there)} spare instances in the start, {len(faults)} faults"
                  + ("; " + "; ".join(faults[:6]) if faults else ""))


def check_ties(result, design, masters, islands, used):
    """Inputs on the island's own ties, outputs open, and the tie nets holding only the island."""
    nets = design["nets"]
    of_pin = pin_nets(nets)
    faults, checked = [], 0
    for number in sorted(islands):
        low, high = f"spare_{number}_low", f"spare_{number}_high"
        ties = {"low": low, "high": high}
        cells = islands[number]
        names = {name for name, _ in cells.values()}
        for tie_net in (low, high):
            strangers = sorted({inst for inst, _ in nets.get(tie_net, []) if inst not in names and inst not in used})
            if strangers:
                faults.append(f"{tie_net} reaches {', '.join(strangers[:3])}")
        for (kind, index), (name, master) in sorted(cells.items()):
            if name in used:
                continue
            checked += 1
            for pin, about in masters[master]["pins"].items():
                if about["use"] in ("POWER", "GROUND"):
                    continue
                net = of_pin.get((name, pin))
                if kind in TIES:
                    wanted = ties[TIES[kind]]
                    if net != wanted:
                        faults.append(f"{name} {pin} drives {net or 'nothing'}, not {wanted}")
                elif about["direction"] == "OUTPUT":
                    if net is not None and len(nets[net]) > 1:
                        faults.append(f"{name} {pin} drives {net}")
                elif kind == "flop" and pin == "CLK":
                    continue
                elif kind == "flop" and pin in FLOP_LEVELS:
                    wanted = ties[FLOP_LEVELS[pin]]
                    if net != wanted:
                        faults.append(f"{name} {pin} on {net or 'nothing'}, not {wanted}")
                elif net not in (low, high):
                    faults.append(f"{name} {pin} on {net or 'nothing'}, not a tie of island {number}")
    result.expect("ties", checked and not faults,
                  f"{checked} spare instances held to the tie rule, {len(used)} used ones left out, {len(faults)} faults"
                  + ("; " + "; ".join(faults[:6]) if faults else ""))


def check_clocks(result, design, masters, islands, clock_port):
    """Each spare flop's clock traced back through tree buffers and inverters to the clock port."""
    nets = design["nets"]
    components = design["components"]
    of_pin = pin_nets(nets)
    drivers = {}
    for net, pins in nets.items():
        for inst, pin in pins:
            if inst in components and masters[components[inst][0]]["pins"].get(pin, {}).get("direction") == "OUTPUT":
                drivers[net] = (inst, pin)
    faults, flops = [], 0
    for number in sorted(islands):
        cell = islands[number].get(("flop", 0))
        if cell is None:
            continue
        flops += 1
        net = of_pin.get((cell[0], "CLK"))
        hops = 0
        while net is not None and ("PIN", clock_port) not in nets[net]:
            inst = drivers.get(net, (None,))[0]
            master = components[inst][0] if inst in components else None
            if master is None or master in CLOCK_GATES or not CLOCK_TREE.match(master) or hops > 64:
                faults.append(f"{cell[0]} CLK on {net}, driven by {inst or 'nothing'} ({master})")
                break
            net = of_pin.get((inst, "A"))
            hops += 1
        if net is None:
            faults.append(f"{cell[0]} CLK reaches no clock net")
    result.expect("flop clocks", flops and not faults,
                  f"{flops} spare flops on the {clock_port} port's tree, {len(faults)} faults"
                  + ("; " + "; ".join(faults[:6]) if faults else ""))


def area(masters, master):
    width, height = masters[master]["size"]
    return width * height


def centres(design, masters, names):
    units = design["units"]
    points = numpy.empty((len(names), 2))
    for row, name in enumerate(names):
        master, _, (x, y), orient = design["components"][name]
        width, height = masters[master]["size"]
        if orient in SWAPPED:
            width, height = height, width
        points[row] = (x / units + width / 2, y / units + height / 2)
    return points


def reach(logic, spares):
    """The largest distance along x plus y from a logic cell to its nearest spare: distance, cell row, spare row."""
    worst = (-1.0, None, None)
    for start in range(0, len(logic), 4096):
        block = logic[start:start + 4096]
        distance = numpy.abs(block[:, None, 0] - spares[None, :, 0]) + numpy.abs(block[:, None, 1] - spares[None, :, 1])
        nearest = distance.argmin(axis=1)
        lengths = distance[numpy.arange(len(block)), nearest]
        far = int(lengths.argmax())
        if lengths[far] > worst[0]:
            worst = (float(lengths[far]), start + far, int(nearest[far]))
    return worst


def core_area(design, site, report):
    if report:
        figures = dict(line.split()[:2] for line in open(report) if len(line.split()) >= 2)
        if "core_area_um2" not in figures:
            sys.exit(f"spare_reach: {report} holds no core_area_um2")
        return float(figures["core_area_um2"]), report
    if site is None:
        sys.exit("spare_reach: no core site in the LEF files, so no row area")
    return sum(count for count, _ in design["rows"]) * site[0] * site[1], "the DEF's rows"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--start", help="the floorplan's DEF, where the islands were placed")
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--limit", type=float, required=True, help="largest reach of each kind, um")
    parser.add_argument("--floorplan", help="the floorplan stage's figures, for the core area")
    parser.add_argument("--used", help="spare instances that an ECO took into use, one a line")
    parser.add_argument("--clock", default="clk", help="the clock port")
    parser.add_argument("--expect")
    args = parser.parse_args()
    for path in [args.def_path, args.start, args.floorplan, args.used] + args.lef:
        if path and not os.path.isfile(path):
            sys.exit(f"spare_reach: missing {path}")

    masters, site = read_lef(args.lef)
    design = read_def(args.def_path)
    used = set()
    if args.used:
        used = {line.strip() for line in open(args.used) if line.strip() and not line.startswith("#")}
    result = common.Checker("spare_reach")
    print(f"spare_reach: {args.def_path}" + (f" against {args.start}" if args.start else ""))

    unknown = sorted({c[0] for c in design["components"].values() if c[0] not in masters or not masters[c[0]]["size"]})
    if unknown:
        sys.exit(f"spare_reach: masters missing from the LEF files: {', '.join(unknown[:5])}")
    islands, strays = find_islands(design["components"])
    check_islands(result, islands, strays)
    if args.start:
        check_start(result, design, read_def(args.start))
    if args.used:
        spares = {name for cells in islands.values() for name, _ in cells.values()}
        result.expect("used cells", used <= spares,
                      f"{len(used)} listed" + (f", of which {', '.join(sorted(used - spares)[:5])} are no spare "
                                               f"instances here" if used - spares else ""))
        for name in sorted(used & spares):
            pins = sorted(f"{pin}={net}" for net, pins in design["nets"].items()
                          for inst, pin in pins if inst == name)
            print(f"used {name} {design['components'][name][0]}: {' '.join(pins)}")
    check_ties(result, design, masters, islands, used)
    check_clocks(result, design, masters, islands, args.clock)

    # figures
    cells = {name: c for name, c in design["components"].items()
             if masters[c[0]]["class"] == "CORE" and not NOT_LOGIC.match(c[0])}
    spare_names = sorted(name for name in cells if name.startswith("spare_"))
    logic_names = [n for n, c in cells.items() if not n.startswith("spare_") and c[1] != "UNPLACED"]
    if not logic_names:
        sys.exit(f"spare_reach: no placed logic cell in {args.def_path}")
    spare_area = sum(area(masters, cells[name][0]) for name in spare_names)
    cell_area = sum(area(masters, cell[0]) for cell in cells.values())
    core, core_source = core_area(design, site, args.floorplan)
    result.figure("spare_islands", len(islands))
    result.figure("spare_instances", len(spare_names))
    result.figure("spare_area_um2", f"{spare_area:.2f}")
    result.figure("spare_cell_share_pct", f"{100 * len(spare_names) / len(cells):.2f}")
    result.figure("spare_area_share_pct", f"{100 * spare_area / cell_area:.2f}")
    result.figure("spare_utilization_added_pct", f"{100 * spare_area / core:.3f}")
    print(f"{len(spare_names)} of {len(cells)} standard cells and {spare_area:.0f} of {cell_area:.0f} um2 are spares "
          f"(fill, decap and antenna cells not counted), over a core of {core:.0f} um2 from {core_source}")

    # reach of each kind
    logic = centres(design, masters, logic_names)
    kinds = {}
    for cells_of_island in islands.values():
        for (kind, _), (name, _) in cells_of_island.items():
            if design["components"][name][1] != "UNPLACED":
                kinds.setdefault(kind, []).append(name)
    found = {}
    for kind in KINDS:
        names = sorted(kinds.get(kind, []))
        if names:
            distance, cell, spare = reach(logic, centres(design, masters, names))
            found[kind] = (len(names), distance, f"{logic_names[cell]} ({logic[cell][0]:.1f}, {logic[cell][1]:.1f})",
                           names[spare])
    print(f"{'kind':<7}{'spares':>7}{'reach um':>10}  farthest logic cell (x, y um)  nearest spare")
    for kind, (count, distance, cell, spare) in found.items():
        print(f"{kind:<7}{count:>7}{distance:>10.1f}  {cell}  {spare}")
    for kind in KINDS:
        if kind not in found:
            result.expect(f"reach {kind}", False, "no placed spare of this kind")
            continue
        count, distance, cell, spare = found[kind]
        result.figure(f"spare_reach_{kind}_um", f"{distance:.1f}")
        result.expect(f"reach {kind}", distance <= args.limit,
                      f"{distance:.1f} um at most {args.limit:g}, from {cell} to {spare}")
    return result.finish(args.expect)


if __name__ == "__main__":
    sys.exit(main())

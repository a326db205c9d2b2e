#!/usr/bin/env python3
"""The scan enable of fde from the scan_en port to every scan flop, and the hold buffers on the scan data inputs."""

import argparse
import collections
import re
import sys

import checks_common as common

# Instance names by the step that made them. Hold repair names its buffers hold<N>.
ORIGINS = (
    ("port buffer", re.compile(r"port_buffer_scan_en$")),
    ("root buffer", re.compile(r"scan_enable_root$")),
    ("hold repair", re.compile(r"hold\d+$")),
    ("rebuffering", re.compile(r"rebuffer\d+$")),
    ("repair of limits", re.compile(r"(fanout|load_slew|max_cap)\d+$")),
    ("port tree", re.compile(r"port_tree_")),
)


def origin(name):
    for label, pattern in ORIGINS:
        if pattern.match(name):
            return label
    return "other"


def fail(message):
    print(f"scan_enable_trace: {message}")
    sys.exit(1)


# kit views

GROUP = re.compile(r"(\w+)\s*\(([^()]*)\)\s*\{")
ATTRIBUTE = re.compile(r"(\w+)\s*:\s*(\"[^\"]*\"|[^;{}]*?)\s*;")


def read_liberty(paths):
    """{cell: {"pins": {pin: direction}, "function": {pin: text}, "test": {pin: signal type}, "clock": pin}}"""
    cells = {}
    for path in paths:
        try:
            text = re.sub(r"/\*.*?\*/", "", open(path).read(), flags=re.S).replace("\\\n", " ")
        except OSError as error:
            fail(f"cannot read {path}: {error}")
        stack, position = [], 0
        cell = None
        while True:
            group = GROUP.search(text, position)
            close = text.find("}", position)
            attribute = ATTRIBUTE.search(text, position)
            candidates = [(m.start(), kind, m) for kind, m in (("group", group), ("attribute", attribute)) if m]
            if close >= 0:
                candidates.append((close, "close", None))
            if not candidates:
                break
            _, kind, match = min(candidates, key=lambda item: item[0])
            if kind == "close":
                closed = stack.pop() if stack else None
                if closed and closed[0] == "cell":
                    cell = None
                position = close + 1
                continue
            position = match.end()
            if kind == "group":
                name, argument = match.group(1), match.group(2).strip().strip('"')
                stack.append((name, argument))
                if name == "cell":
                    cell = cells.setdefault(argument, {"pins": {}, "function": {}, "test": {}, "clock": None})
                continue
            if cell is None or len(stack) < 2:
                continue
            key, value = match.group(1), match.group(2).strip('"').strip()
            kinds = [entry[0] for entry in stack]
            owner = stack[-1]
            in_test = "test_cell" in kinds
            if owner[0] in ("pin", "bus") and not in_test and key == "direction":
                base = re.sub(r"\[.*$", "", owner[1])
                cell["pins"].setdefault(base, value)
            elif owner[0] == "pin" and not in_test and key == "function":
                cell["function"][owner[1]] = value
            elif owner[0] == "pin" and in_test and key == "signal_type":
                cell["test"][owner[1]] = value
            elif owner[0] == "ff" and not in_test and key == "clocked_on":
                cell["clock"] = value
    if not cells:
        fail("no cells in the Liberty files")
    return cells


def repeater(cell):
    """(input, output, inverting) of a buffer, inverter or delay cell, or None"""
    inputs = [pin for pin, direction in cell["pins"].items() if direction == "input"]
    outputs = [pin for pin, direction in cell["pins"].items() if direction == "output"]
    if len(inputs) != 1 or len(outputs) != 1:
        return None
    function = cell["function"].get(outputs[0], "").replace(" ", "")
    if function in (inputs[0], f"({inputs[0]})"):
        return inputs[0], outputs[0], False
    if function in (f"!{inputs[0]}", f"!({inputs[0]})", f"{inputs[0]}'", f"({inputs[0]})'"):
        return inputs[0], outputs[0], True
    return None


# netlist

INSTANCE = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\)\s*;", re.S | re.M)
CONNECTION = re.compile(r"\.(\w+)\s*\(\s*(\{[^}]*\}|\\\S+\s*|[^()\s]*)\s*\)")
NET_NAME = re.compile(r"\\\S+|[\w$]+(?:\[\d+\])?|\d+'[bh][0-9a-fA-FxXzZ]+")


def plain(name):
    return name[1:] if name.startswith("\\") else name


def read_netlist(path, liberty):
    try:
        text = open(path).read()
    except OSError as error:
        fail(f"cannot read {path}: {error}")
    header = re.search(r"^\s*module\s+fde\b.*?;", text, re.S | re.M)
    if header is None:
        fail(f"no module fde in {path}")
    body = text[header.end():text.find("endmodule", header.end())]
    instances, drivers, loads, unknown = {}, {}, collections.defaultdict(list), collections.Counter()
    for match in INSTANCE.finditer(body):
        cell_name, name = match.group(1), plain(match.group(2))
        if cell_name in ("input", "output", "wire", "inout", "assign"):
            continue
        cell = liberty.get(cell_name)
        if cell is None:
            unknown[cell_name] += 1
            continue
        pins = {}
        for pin, connection in CONNECTION.findall(match.group(3)):
            nets = [plain(net) for net in NET_NAME.findall(connection)]
            pins[pin] = nets[0] if len(nets) == 1 else nets
            direction = cell["pins"].get(pin)
            if direction is None:
                fail(f"{name} ({cell_name}) has a pin {pin} that the Liberty does not list")
            for net in nets:
                if direction == "output":
                    drivers[net] = (name, pin)
                else:
                    loads[net].append((name, pin))
        instances[name] = (cell_name, pins)
    if unknown:
        fail("cells without a Liberty view: " + ", ".join(f"{cell} ({count})" for cell, count in unknown.items()))
    if not instances:
        fail(f"no instances in {path}")
    return instances, drivers, loads


def instance_names(path):
    try:
        text = open(path).read()
    except OSError as error:
        fail(f"cannot read {path}: {error}")
    return {plain(name) for name in re.findall(r"^\s*sg13g2_\w+\s+(\\\S+|\w+)\s*\(", text, re.M)}


def read_locations(path):
    """{instance or port: (x, y)} in um from a DEF"""
    locations, units, section = {}, 1000.0, None
    try:
        handle = open(path)
    except OSError as error:
        fail(f"cannot read {path}: {error}")
    for line in handle:
        words = line.split()
        if not words:
            continue
        if words[0] == "UNITS" and words[1:3] == ["DISTANCE", "MICRONS"]:
            units = float(words[3])
        elif words[0] in ("COMPONENTS", "PINS"):
            section, current = words[0], None
        elif words[0] == "END" and words[1:2] == [section]:
            section = None
        elif section and words[0] == "-":
            current = words[1].replace("\\", "")
        placed = [word for word in ("PLACED", "FIXED") if word in words]
        if section and placed and current is not None:
            at = words.index(placed[0])
            if words[at + 1] == "(":
                locations[current] = (float(words[at + 2]) / units, float(words[at + 3]) / units)
    return locations


# scan enable and scan data

def trace(instances, drivers, loads, liberty):
    """Every pin behind scan_en through repeaters: {(instance, pin): [repeaters from the port]}"""
    reached, tree = {}, set()
    front = [("scan_en", [])]
    while front:
        net, path = front.pop()
        for name, pin in loads.get(net, []):
            cell_name, pins = instances[name]
            kind = repeater(liberty[cell_name])
            if kind and pin == kind[0]:
                tree.add(name)
                output = pins.get(kind[1])
                if isinstance(output, str):
                    front.append((output, path + [name]))
                continue
            reached[(name, pin)] = path
    return reached, tree


def scan_pins(cell):
    """(scan enable, scan data) pin names of a scan flop, by its test_cell"""
    enable = [pin for pin, kind in cell["test"].items() if kind == "test_scan_enable"]
    data = [pin for pin, kind in cell["test"].items() if kind == "test_scan_in"]
    if cell["clock"] and enable and data:
        return enable[0], data[0]
    return None


def repeaters_before(net, instances, drivers, liberty):
    """the repeaters in front of a net, nearest first, and the first other driver"""
    chain = []
    while net in drivers:
        name, pin = drivers[net]
        kind = repeater(liberty[instances[name][0]])
        if not kind or pin != kind[1] or name in chain:
            return chain, f"{instances[name][0]}/{pin}"
        chain.append(name)
        net = instances[name][1].get(kind[0])
        if not isinstance(net, str):
            break
    return chain, "port " + net if isinstance(net, str) else "none"


def read_arrivals(path):
    corner, port, pins, ended = None, None, {}, False
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        fail(f"cannot read {path}: {error}")
    for line in lines:
        words = line.split()
        if words[:1] == ["corner"] and len(words) == 2:
            corner = words[1]
        elif words[:2] == ["port", "scan_en"] and len(words) == 6:
            port = [float(word) for word in words[2:]]
        elif words[:1] == ["pin"] and len(words) == 8:
            pins[words[1]] = [float(word) for word in words[2:]]
        elif words[:1] == ["end"] and len(words) == 3:
            ended = int(words[1]) == len(pins)
        elif words:
            fail(f"unparsed line in {path}: {line}")
    if not ended or port is None or not pins:
        fail(f"{path} is incomplete ({len(pins)} pins)")
    return corner, port, pins


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--def", dest="def_file", help="the layout, for the wire length along each branch")
    parser.add_argument("--liberty", nargs="+", required=True, help="the kit's cell and SRAM Liberty views")
    parser.add_argument("--stage", action="append", default=[], help="NAME=NETLIST of an earlier stage, in order")
    parser.add_argument("--arrivals", action="append", default=[], help="CORNER=FILE of scan_enable_arrival.tcl")
    parser.add_argument("--out", help="a copy of the report")
    args = parser.parse_args()
    lines = []

    def say(text=""):
        print(text)
        lines.append(text)

    liberty = read_liberty(args.liberty)
    instances, drivers, loads = read_netlist(args.netlist, liberty)
    reached, tree = trace(instances, drivers, loads, liberty)
    if not reached:
        fail("scan_en reaches no pin")

    # scan flops and the pins that scan_en reaches
    flops = {name: scan_pins(liberty[cell]) for name, (cell, _) in instances.items()}
    flops = {name: pins for name, pins in flops.items() if pins}
    enable_pins = {(name, pins[0]) for name, pins in flops.items()}
    reached_flops = {key: path for key, path in reached.items() if key in enable_pins}
    others = collections.Counter(f"{instances[name][0]}/{pin}" for name, pin in reached
                                 if (name, pin) not in enable_pins)
    say(f"netlist {args.netlist}")
    say(f"scan flops {len(flops)}, scan enable pins reached from scan_en {len(reached_flops)}")
    unreached = collections.Counter()
    for name, (enable, _) in flops.items():
        if (name, enable) not in reached:
            net = instances[name][1].get(enable)
            driver = drivers.get(net) if isinstance(net, str) else None
            unreached[f"{instances[driver[0]][0]}/{driver[1]}" if driver else f"net {net}"] += 1
    for source, count in sorted(unreached.items()):
        say(f"scan enable pins not on scan_en: {count} driven by {source}")
    for load, count in sorted(others.items()):
        say(f"other loads of the scan enable: {count} {load}")
    if not reached_flops:
        fail("scan_en reaches no scan enable pin")

    # stages from the port, and who made them
    depths = collections.Counter(len(path) for path in reached_flops.values())
    shallow = min(depths)
    deep = max(depths)
    say(f"stages from scan_en to a scan enable pin: {shallow} to {deep}, median "
        f"{sorted(len(path) for path in reached_flops.values())[len(reached_flops) // 2]}")
    say("pins by stages: " + ", ".join(f"{depth} {depths[depth]}" for depth in sorted(depths)))
    tree_origins = collections.Counter(origin(name) for name in tree)
    tree_cells = collections.Counter(instances[name][0] for name in tree)
    say(f"scan enable tree: {len(tree)} buffers and inverters: "
        + ", ".join(f"{count} {label}" for label, count in tree_origins.most_common()))
    say("  cells: " + ", ".join(f"{count} {cell}" for cell, count in tree_cells.most_common()))
    on_path = collections.Counter()
    for path in reached_flops.values():
        for label in {origin(name) for name in path}:
            on_path[label] += 1
    say("scan enable pins with a stage of each kind on their branch: "
        + ", ".join(f"{label} {count}" for label, count in on_path.most_common()))
    holds_on_path = collections.Counter(sum(origin(name) == "hold repair" for name in path)
                                        for path in reached_flops.values())
    say("hold repair buffers on a scan enable branch, pins: "
        + ", ".join(f"{count} buffers {pins}" for count, pins in sorted(holds_on_path.items())))

    for (name, pin), path in sorted(reached_flops.items()):
        holds = [cell for cell in path if origin(cell) == "hold repair"]
        if holds:
            say(f"  hold repair on the branch to {name}/{pin}: {' '.join(holds)}")

    # stages by unit, the first level of the hierarchy
    units = collections.defaultdict(list)
    for (name, _), path in reached_flops.items():
        units[re.sub(r"\[\d+\]$", "[]", name.split(".")[0]) if "." in name else "top"].append(len(path))
    say("stages by unit: " + ", ".join(f"{unit} {min(stages)}-{max(stages)} ({len(stages)})"
                                       for unit, stages in sorted(units.items())))

    # the earlier stage that first holds each tree cell
    seen = set()
    for item in args.stage:
        label, _, path = item.partition("=")
        names = instance_names(path)
        found = (tree & names) - seen
        say(f"  in the tree since {label}: {len(found)}")
        seen |= found
    if args.stage:
        say(f"  in the tree since the final netlist: {len(tree - seen)}")

    locations = read_locations(args.def_file) if args.def_file else None
    shallowest = min(reached_flops, key=lambda key: (len(reached_flops[key]), key))
    deepest = max(reached_flops, key=lambda key: (len(reached_flops[key]), key))
    for label, end in (("shallowest", shallowest), ("deepest", deepest)):
        path = reached_flops[end]
        say(f"{label} branch: {len(path)} stages to {end[0]}/{end[1]}")
        say("  " + " ".join(f"{name}({instances[name][0].replace('sg13g2_', '')})" for name in path))
        if locations is None:
            continue
        points = [locations.get("scan_en")] + [locations.get(name) for name in path] + [locations.get(end[0])]
        if None in points:
            fail(f"the DEF lacks a location on the {label} branch ({args.def_file})")
        walked = sum(abs(a[0] - b[0]) + abs(a[1] - b[1]) for a, b in zip(points, points[1:]))
        direct = abs(points[0][0] - points[-1][0]) + abs(points[0][1] - points[-1][1])
        say(f"  {walked:.0f} um from cell to cell along the branch, {direct:.0f} um from the port to the flop "
            f"at ({points[-1][0]:.0f}, {points[-1][1]:.0f}) um")

    # hold buffers on the scan data inputs
    data_pins, data_chain, counted = 0, collections.Counter(), set()
    for name, (enable, data) in flops.items():
        net = instances[name][1].get(data)
        if not isinstance(net, str):
            continue
        chain, _ = repeaters_before(net, instances, drivers, liberty)
        holds = [cell for cell in chain if origin(cell) == "hold repair"]
        if holds:
            data_pins += 1
            data_chain[len(holds)] += 1
        counted |= set(holds)
    all_holds = [name for name in instances if origin(name) == "hold repair"]
    say(f"hold repair buffers in the netlist: {len(all_holds)}; on scan data inputs: {len(counted)}, in front of "
        f"{data_pins} pins (" + ", ".join(f"{count} buffers {pins}" for count, pins in sorted(data_chain.items()))
        + f"); on the scan enable tree: {tree_origins.get('hold repair', 0)}")

    # arrivals at the scan enable pins, from the port's edge
    names = {f"{name}/{pin}": len(path) for (name, pin), path in reached_flops.items()}
    for item in args.arrivals:
        label, _, path = item.partition("=")
        status = common.run_status(path.replace(".txt", ".log"))
        if status != 0:
            fail(f"the {label} session ended with status {status}")
        corner, port, pins = read_arrivals(path)
        if corner != label:
            fail(f"{path} holds corner {corner}, not {label}")
        if set(pins) != set(names):
            fail(f"{path}: {len(set(pins) ^ set(names))} pins differ from the netlist walk")
        early = {pin: min(times[0], times[1]) - min(port[0], port[1]) for pin, times in pins.items()}
        late = {pin: max(times[2], times[3]) - max(port[2], port[3]) for pin, times in pins.items()}
        first = min(early, key=early.get)
        last = max(late, key=late.get)
        say(f"{corner}: scan_en to a scan enable pin, early {early[first]:.3f} to {max(early.values()):.3f} ns, "
            f"late {min(late.values()):.3f} to {late[last]:.3f} ns")
        say(f"{corner}:   earliest {first} ({names[first]} stages), latest {last} ({names[last]} stages)")
        soonest = min(min(times[0], times[1]) for times in pins.values())
        latest = max(max(times[2], times[3]) for times in pins.values())
        say(f"{corner}: arrival with the shift constraints' input delays, early {soonest:.3f}, late {latest:.3f} ns; "
            f"the port at {min(port[0], port[1]):.3f} and {max(port[2], port[3]):.3f} ns")
        say(f"{corner}: clock at these flops, early {min(t[4] for t in pins.values()):.3f} ns, "
            f"late {max(t[5] for t in pins.values()):.3f} ns")
        say(f"FIGURE scan_enable_delay_{corner}_ns {early[first]:.3f} {late[last]:.3f}")
    say(f"FIGURE scan_enable_stages {shallow} {deep}")
    if args.out:
        with open(args.out, "w") as handle:
            handle.write("\n".join(lines) + "\n")
    return 0


if __name__ == "__main__":
    sys.exit(main())

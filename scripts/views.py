#!/usr/bin/env python3
"""Constraints and a wrapper for the block's timing views, and the check of each view against the routed block."""

import argparse
import os
import re
import sys

import abstract_outline
import checks_common as common

CORNERS = ("slow", "typ", "fast")
LIMIT_NS = 0.05
KINDS = {"input": ("setup", "hold"), "output": ("clock-to-output max", "clock-to-output min")}


def inline(path):
    """The constraints with every project file that they source written in place."""
    lines = []
    for line in open(path):
        match = re.match(r"\s*source\s+(\S+)\s*$", line)
        if match and not os.path.isabs(match.group(1)) and os.path.exists(match.group(1)):
            lines += inline(match.group(1))
        else:
            lines.append(line.rstrip("\n"))
    return lines


def write_constraints(args):
    """A mode's constraints for the model and for measuring the ports. The model's drop the board's driving cell,
    which would enter every arc of the model, and the case analysis, so that the model keeps the arcs of every
    mode. The measuring ones count the port delays from the clock pin, so that a session can set them to zero,
    and come without the driving cell (ideal, as the model is written) and with it (as sign-off times the block)."""
    lines = inline(args.mode)
    board = [line for line in lines if line.strip().startswith("set_driving_cell")]
    lines = [line for line in lines if line not in board]
    os.makedirs(os.path.dirname(os.path.abspath(args.views_sdc)), exist_ok=True)
    with open(args.views_sdc, "w") as text:
        text.write("\n".join(line for line in lines if not line.strip().startswith("set_case_analysis")) + "\n")
    measured = [line.replace("[at_mean_arrival clk]", "[list -clock clk]") for line in lines]
    with open(args.measure_sdc, "w") as text:
        text.write("\n".join(measured) + "\n")
    if args.driven_sdc:
        with open(args.driven_sdc, "w") as text:
            text.write("\n".join(measured + board) + "\n")
    return 0


def write_wrapper(args):
    """A top with the block's own ports around one instance of its model."""
    ports = common.module_ports(args.netlist, "fde")
    lines = [f"module fde_model ({', '.join(ports)});"]
    for name, (direction, width) in ports.items():
        lines.append(f"  {direction} {f'[{width - 1}:0] ' if width > 1 else ''}{name};")
    lines.append(f"  fde u_model ({', '.join(f'.{name}({name})' for name in ports)});")
    lines.append("endmodule")
    with open(args.wrapper, "w") as text:
        text.write("\n".join(lines) + "\n")
    return 0


def read_ports(path):
    values, corner, ended = {}, None, False
    for line in open(path):
        words = line.split()
        if words[:1] == ["corner"]:
            corner = words[1]
        elif words[:1] in (["input"], ["output"]) and len(words) == 4:
            for kind, value in zip(KINDS[words[0]], words[2:]):
                values[(words[1], kind)] = None if value == "none" else float(value)
        elif words[:1] == ["end"]:
            ended = True
        elif words:
            raise ValueError(f"unparsed line in {path}: {line.strip()}")
    if not ended:
        raise ValueError(f"{path} ends early")
    return corner, values


def def_pins(def_path):
    text = open(def_path).read()
    section = re.search(r"^PINS\s+\d+\s*;(.*?)^END PINS", text, re.S | re.M)
    return set(re.findall(r"^\s*-\s+(\S+)", section.group(1), re.M)) if section else set()


def read_abstract(path):
    """SIZE, the OVERLAP polygon, {pin: {layer: [rect]}} and {layer: [rect]} of obstructions, in microns."""
    size, polygon, pins, obstructions = None, None, {}, {}
    pin, layer, in_obs = None, None, False
    for line in open(path):
        words = line.replace(";", " ").split()
        if not words:
            continue
        if words[0] == "SIZE":
            size = (float(words[1]), float(words[3]))
        elif words[0] == "PIN":
            pin, layer = words[1], None
            pins[pin] = {}
        elif words[0] == "OBS":
            in_obs, layer = True, None
        elif words[0] == "END" and len(words) == 1 and in_obs:
            in_obs = False
        elif words[0] == "END" and len(words) > 1 and words[1] == pin:
            pin = None
        elif words[0] == "LAYER" and (in_obs or pin):
            layer = words[1]
        elif words[0] == "POLYGON" and in_obs and layer == "OVERLAP":
            values = [float(word) for word in words[1:]]
            polygon = list(zip(values[0::2], values[1::2]))
        elif words[0] == "RECT" and layer:
            rect = tuple(float(word) for word in words[1:5])
            if in_obs:
                obstructions.setdefault(layer, []).append(rect)
            elif pin:
                pins[pin].setdefault(layer, []).append(rect)
    return size, polygon, pins, obstructions


def read_layer_map(path):
    """{layer: {"drawing", "pin", "label": (number, datatype)}} of the routing layers, and the outline's layer,
    from the kit's stream map."""
    layers, outline = {}, None
    for line in open(path):
        words = line.split()
        if len(words) != 4 or words[0].startswith("#"):
            continue
        name, kinds, number, datatype = words[0], words[1], int(words[2]), int(words[3])
        if name == "DIEAREA":
            outline = (number, datatype)
        elif name == "NAME" and kinds.endswith("/PIN"):
            layers.setdefault(kinds[:-4], {})["label"] = (number, datatype)
        elif "NET" in kinds.split(","):
            layers.setdefault(name, {})["drawing"] = (number, datatype)
        elif kinds == "PIN,LEFPIN":
            layers.setdefault(name, {})["pin"] = (number, datatype)
    routing = {name: kinds for name, kinds in layers.items() if {"drawing", "pin", "label"} <= set(kinds)}
    return routing, outline


class Layout:
    """The top cell of a GDS, read with KLayout's database."""

    def __init__(self, path, top):
        import klayout.db as db
        self.db = db
        self.layout = db.Layout()
        self.layout.read(path)
        self.top = self.layout.cell(top)
        if self.top is None:
            raise ValueError(f"{path} has no cell {top}")
        self.dbu = self.layout.dbu

    def index(self, number_datatype):
        return self.layout.find_layer(*number_datatype)

    def region(self, rects):
        region = self.db.Region()
        for rect in rects:
            region.insert(self.db.Box(*(round(value / self.dbu) for value in rect)))
        return region.merged()

    def polygons(self, number_datatype):
        index = self.index(number_datatype)
        if index is None:
            return []
        return [shape.polygon for shape in self.top.shapes(index).each() if shape.is_polygon() or shape.is_box()]

    def pins(self, kinds):
        """{pin: region} of one layer's pin shapes, named by the label inside them or else by their property."""
        shapes_index, labels_index = self.index(kinds["pin"]), self.index(kinds["label"])
        labels = []
        if labels_index is not None:
            labels = [(shape.text.string, shape.text.trans.disp) for shape in self.top.shapes(labels_index).each()
                      if shape.is_text()]
        found = {}
        if shapes_index is None:
            return found
        for shape in self.top.shapes(shapes_index).each():
            # The label names the pin. The property names its net, which a power strap without a label of its
            # own shares with its pin.
            box = shape.bbox()
            name = next((text for text, spot in labels if box.contains(self.db.Point(spot.x, spot.y))), None)
            if name is None:
                name = shape.property(1)
            found.setdefault(str(name), self.db.Region()).insert(shape.polygon)
        return {name: region.merged() for name, region in found.items()}

    def count_within(self, number_datatype, region):
        """Shapes of a layer anywhere in the hierarchy that overlap a rectilinear region."""
        index = self.index(number_datatype)
        if index is None:
            return 0
        count = 0
        for piece in region.decompose_trapezoids_to_region().each():
            shapes = self.top.begin_shapes_rec_overlapping(index, piece.bbox())
            while not shapes.at_end():
                count += 1
                shapes.next()
        return count

    def used(self, number_datatype):
        index = self.index(number_datatype)
        return index is not None and not self.top.begin_shapes_rec(index).at_end()


def check_abstract(result, lef, def_path, gds_path, layer_map):
    """The abstract against the DEF and the GDS: outline, pins by name, layer and shape, and obstructions that
    cover every metal of the GDS but leave the outside of the die and the chip's layer free."""
    try:
        size, polygon, pins, obstructions = read_abstract(lef)
        points = abstract_outline.die_polygon(def_path)
        layers, outline_layer = read_layer_map(layer_map)
        layout = Layout(gds_path, "fde")
    except (OSError, ValueError, AttributeError, IndexError) as error:
        result.expect("abstract", False, str(error))
        return
    db = layout.db

    def region_of_points(corners):
        region = db.Region()
        if corners:
            region.insert(db.Polygon([db.Point(round(x / layout.dbu), round(y / layout.dbu)) for x, y in corners]))
        return region

    die = region_of_points(points)

    # outline
    drawn = db.Region()
    for shape in layout.polygons(outline_layer):
        drawn.insert(shape)
    width, height = max(x for x, _ in points), max(y for _, y in points)
    sized = size is not None and abs(size[0] - width) < 1e-3 and abs(size[1] - height) < 1e-3
    outlined = polygon is not None and (region_of_points(polygon) ^ die).is_empty()
    streamed = not drawn.is_empty() and (drawn.merged() ^ die).is_empty()
    result.expect("abstract outline", sized and outlined and streamed,
                  f"size {'%g x %g' % size if size else 'none'} against {width:g} x {height:g}, "
                  f"outline of {len(polygon or [])} corners {'as' if outlined else 'unlike'} the DEF's "
                  f"{len(points)}, GDS outline {'as' if streamed else 'unlike'} the die")

    # pins by name, layer and shape
    expected = def_pins(def_path)
    drawn_pins = {}
    for layer, kinds in layers.items():
        for name, region in layout.pins(kinds).items():
            drawn_pins.setdefault(name, {})[layer] = region
    faults = []
    for name in sorted(expected | set(pins) | set(drawn_pins)):
        if name not in pins or name not in drawn_pins or name not in expected:
            where = [place for place, found in (("DEF", expected), ("abstract", pins), ("GDS", drawn_pins))
                     if name in found]
            faults.append(f"{name} only in {' and '.join(where)}")
            continue
        abstract_layers = {layer for layer, rects in pins[name].items() if rects}
        if abstract_layers != set(drawn_pins[name]):
            faults.append(f"{name} on {' '.join(sorted(abstract_layers))} in the abstract, "
                          f"{' '.join(sorted(drawn_pins[name]))} in the GDS")
            continue
        for layer in sorted(abstract_layers):
            if not (layout.region(pins[name][layer]) ^ drawn_pins[name][layer]).is_empty():
                faults.append(f"{name} on {layer} has other shapes than in the GDS")
    result.expect("abstract pins", not faults and pins,
                  f"{len(pins)} pins in the abstract, {len(drawn_pins)} in the GDS, {len(expected)} in the DEF"
                  + ("; " + "; ".join(faults[:5]) + (f" and {len(faults) - 5} more" if len(faults) > 5 else "")
                     if faults else ", each on the same layers and shapes"))

    # obstructions: on no chip layer, never outside the die, and over every metal that the GDS holds
    faults = [f"obstruction on {layer}" for layer in obstructions if layer in abstract_outline.CHIP_LAYERS]
    outside = 0
    for rects in list(obstructions.values()) + [rects for pin in pins.values() for rects in pin.values()]:
        for rect in rects:
            if not (layout.region([rect]) - die).is_empty():
                outside += 1
    if outside:
        faults.append(f"{outside} shapes of the abstract outside the die")
    beyond = db.Region(die.bbox()) - die
    for layer, kinds in sorted(layers.items()):
        if layer in abstract_outline.CHIP_LAYERS:
            if layout.used(kinds["drawing"]):
                faults.append(f"the GDS holds {layer}, which is the chip's")
            continue
        if not layout.used(kinds["drawing"]):
            continue
        stray = layout.count_within(kinds["drawing"], beyond)
        if stray:
            faults.append(f"{stray} shapes of {layer} outside the die in the GDS")
        covered = layout.region(obstructions.get(layer, []) + [rect for pin in pins.values()
                                                               for rect in pin.get(layer, [])])
        bare = layout.count_within(kinds["drawing"], die - covered)
        if bare:
            faults.append(f"{bare} shapes of {layer} in the GDS under no obstruction")
    used = sorted(layer for layer, kinds in layers.items() if layout.used(kinds["drawing"]))
    result.expect("abstract obstructions", not faults,
                  f"obstructions on {' '.join(sorted(obstructions))}; GDS metal on {' '.join(used)}"
                  + ("; " + "; ".join(faults) if faults else ""))


def judge(args):
    result = common.Checker("views")
    if args.manifest:
        try:
            recorded = dict(line.split(None, 1) for line in open(args.manifest) if line.startswith("def"))
            recorded = recorded.get("def_sha256", "").strip()
        except OSError as error:
            recorded = str(error)
        current = common.file_hash(args.def_path)
        result.expect("views current", recorded == current,
                      f"{args.manifest} records the DEF {recorded[:12] or 'nothing'}, the DEF is {current[:12]}")
    if args.gds:
        check_abstract(result, os.path.join(args.views, "fde.lef"), args.def_path, args.gds, args.layer_map)
    modes = args.modes.split()
    for corner in args.corners.split():
        view = os.path.join(args.views, f"fde_{corner}.lib")
        reached, listed = {"block": set(), "model": set()}, set()
        worst_of_corner = 0.0
        for mode in modes:
            name = f"{corner}_{mode}"
            sessions = [common.run_status(os.path.join(args.work, f"{name}_{side}.log")) for side in ("block", "model")]
            try:
                named_block, block = read_ports(os.path.join(args.work, f"{name}_block.txt"))
                named_model, model = read_ports(os.path.join(args.work, f"{name}_model.txt"))
                readable = named_block == named_model == corner and block
            except (OSError, ValueError) as error:
                print(error)
                readable = False
            result.expect(f"timing {corner} {mode}", os.path.exists(view) and sessions == [0, 0] and readable,
                          f"{view}, sessions exit {sessions}")
            if not (os.path.exists(view) and sessions == [0, 0] and readable):
                continue

            # Ports that no path reaches must be unreached in the model too.
            gaps, worst = [], (0.0, None)
            for key in sorted(set(block) | set(model)):
                one, two = block.get(key), model.get(key)
                if (one is None) != (two is None):
                    gaps.append(f"{key[0]} {key[1]} {'only in the block' if two is None else 'only in the model'}")
                elif one is not None and abs(one - two) >= worst[0]:
                    worst = (abs(one - two), key, one, two)
            listed |= set(block) | set(model)
            reached["block"] |= {key for key, value in block.items() if value is not None}
            reached["model"] |= {key for key, value in model.items() if value is not None}
            compared = sum(value is not None for value in block.values())
            detail = f"{compared} port values compared"
            if worst[1]:
                detail += (f", worst {worst[0] * 1000:.0f} ps at {worst[1][0]} {worst[1][1]} "
                           f"(block {worst[2]:.3f} ns, model {worst[3]:.3f} ns), limit {LIMIT_NS * 1000:.0f} ps")
            result.expect(f"model {corner} {mode}", not gaps and worst[0] <= LIMIT_NS and compared > 0,
                          detail + ("; " + "; ".join(gaps[:4]) if gaps else ""))
            result.figure(f"view_error_{corner}_{mode}_ps", f"{worst[0] * 1000:.1f}")
            worst_of_corner = max(worst_of_corner, worst[0])
        if listed:
            # every port timed in some mode, in the block and in the model alike
            missing = sorted(f"{port} {kind}" for port, kind in listed
                             if (port, kind) not in reached["block"] or (port, kind) not in reached["model"])
            ports = {port for port, _ in listed}
            result.expect(f"ports {corner}", not missing,
                          f"{len(ports)} ports timed in {' or '.join(modes)}"
                          + (f"; untimed: {', '.join(missing[:6])}" if missing else ""))
            result.figure(f"view_error_{corner}_ps", f"{worst_of_corner * 1000:.1f}")
    return result.finish(args.expect)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("step", choices=("constraints", "wrapper", "judge"))
    parser.add_argument("--mode", help="the mode's constraints")
    parser.add_argument("--views-sdc")
    parser.add_argument("--measure-sdc")
    parser.add_argument("--driven-sdc")
    parser.add_argument("--netlist")
    parser.add_argument("--wrapper")
    parser.add_argument("--views", help="the folder of the models and the abstract")
    parser.add_argument("--def", dest="def_path", help="the layout of the views")
    parser.add_argument("--work")
    parser.add_argument("--corners", default=" ".join(CORNERS))
    parser.add_argument("--modes", default="func", help="the modes whose sessions the work folder holds")
    parser.add_argument("--gds", help="the layout's GDS, against which the abstract is checked")
    parser.add_argument("--layer-map", help="the kit's stream layer map of LEF and DEF layers")
    parser.add_argument("--manifest", help="the views' record of the DEF that they were written from")
    parser.add_argument("--expect", help="misses that a bad input must give, and nothing else")
    args = parser.parse_args()
    if args.step == "constraints":
        return write_constraints(args)
    if args.step == "wrapper":
        return write_wrapper(args)
    return judge(args)


if __name__ == "__main__":
    sys.exit(main())

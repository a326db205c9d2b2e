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
    """Two copies of a mode's constraints without the board's driving cell, which would enter every arc of the
    model. The second counts the port delays from the clock pin, so that a session can set them to zero."""
    lines = [line for line in inline(args.mode) if not line.strip().startswith("set_driving_cell")]
    os.makedirs(os.path.dirname(os.path.abspath(args.views_sdc)), exist_ok=True)
    with open(args.views_sdc, "w") as text:
        text.write("\n".join(lines) + "\n")
    measured = [line.replace("[at_mean_arrival clk]", "[list -clock clk]") for line in lines]
    with open(args.measure_sdc, "w") as text:
        text.write("\n".join(measured) + "\n")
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


def check_abstract(result, lef, def_path):
    """The abstract has the die's outline and every pin, and leaves the notch and the chip's layer free."""
    try:
        lines = open(lef).read().splitlines()
        points = abstract_outline.die_polygon(def_path)
    except (OSError, AttributeError) as error:
        result.expect("abstract", False, str(error))
        return
    boxes = abstract_outline.slabs(points)
    width = max(x for x, _ in points)
    height = max(y for _, y in points)
    size = next((line.split() for line in lines if line.split()[:1] == ["SIZE"]), [])
    polygon, outside, chip_layer, layer, in_obs = None, 0, False, None, False
    for line in lines:
        words = line.split()
        if words[:1] == ["OBS"]:
            in_obs = True
        elif in_obs and words[:1] == ["END"]:
            in_obs = False
        elif in_obs and words[:1] == ["LAYER"]:
            layer = words[1]
            chip_layer |= layer in abstract_outline.CHIP_LAYERS
        elif in_obs and layer == "OVERLAP" and words[:1] == ["POLYGON"]:
            values = [float(word) for word in words[1:-1]]
            polygon = list(zip(values[0::2], values[1::2]))
        elif in_obs and words[:1] == ["RECT"]:
            rect = tuple(float(word) for word in words[1:5])
            inside = sum((piece[2] - piece[0]) * (piece[3] - piece[1]) for piece in abstract_outline.clip(rect, boxes))
            outside += inside < (rect[2] - rect[0]) * (rect[3] - rect[1]) - 1e-6
    pins = {line.split()[1] for line in lines if line.split()[:1] == ["PIN"]}
    missing = def_pins(def_path) - pins
    sized = size[1:4:2] == [abstract_outline.number(width), abstract_outline.number(height)]
    outlined = polygon is not None and [(round(x, 3), round(y, 3)) for x, y in polygon] == \
        [(round(x, 3), round(y, 3)) for x, y in points]
    result.expect("abstract", sized and outlined and not outside and not chip_layer and not missing and pins,
                  f"{lef}: {len(pins)} pins, size {' x '.join(size[1:4:2]) or 'none'}, "
                  f"outline of {len(polygon or [])} corners{'' if outlined else ' unlike the die'}, "
                  f"{outside} obstructions outside the die, "
                  f"{'an obstruction on the chip layer, ' if chip_layer else ''}{len(missing)} pins missing")


def judge(args):
    result = common.Checker("views")
    check_abstract(result, os.path.join(args.views, "fde.lef"), args.def_path)
    for corner in args.corners.split():
        view = os.path.join(args.views, f"fde_{corner}.lib")
        sessions = [common.run_status(os.path.join(args.work, f"{corner}_{side}.log")) for side in ("block", "model")]
        try:
            named_block, block = read_ports(os.path.join(args.work, f"{corner}_block.txt"))
            named_model, model = read_ports(os.path.join(args.work, f"{corner}_model.txt"))
            readable = named_block == named_model == corner and block
        except (OSError, ValueError) as error:
            print(error)
            readable = False
        result.expect(f"timing {corner}", os.path.exists(view) and sessions == [0, 0] and readable,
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
        compared = sum(value is not None for value in block.values())
        detail = f"{compared} port values compared"
        if worst[1]:
            detail += (f", worst {worst[0] * 1000:.0f} ps at {worst[1][0]} {worst[1][1]} "
                       f"(block {worst[2]:.3f} ns, model {worst[3]:.3f} ns), limit {LIMIT_NS * 1000:.0f} ps")
        result.expect(f"model {corner}", not gaps and worst[0] <= LIMIT_NS and compared > 0,
                      detail + ("; " + "; ".join(gaps[:4]) if gaps else ""))
        result.figure(f"view_error_{corner}_ps", f"{worst[0] * 1000:.0f}")
    return result.finish(args.expect)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("step", choices=("constraints", "wrapper", "judge"))
    parser.add_argument("--mode", help="the mode's constraints")
    parser.add_argument("--views-sdc")
    parser.add_argument("--measure-sdc")
    parser.add_argument("--netlist")
    parser.add_argument("--wrapper")
    parser.add_argument("--views", help="the folder of the models and the abstract")
    parser.add_argument("--def", dest="def_path", help="the layout of the views")
    parser.add_argument("--work")
    parser.add_argument("--corners", default=" ".join(CORNERS))
    parser.add_argument("--expect", help="misses that a bad input must give, and nothing else")
    args = parser.parse_args()
    if args.step == "constraints":
        return write_constraints(args)
    if args.step == "wrapper":
        return write_wrapper(args)
    return judge(args)


if __name__ == "__main__":
    sys.exit(main())

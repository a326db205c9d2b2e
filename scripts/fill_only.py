#!/usr/bin/env python3
"""The filled DEF against the DEF it started from: only a FILLS section of box fill on the filled layers added."""
import argparse
import re
import sys

import checks_common as common

FILL_LAYERS = {"Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1"}
STATEMENT = re.compile(r"^\s*- LAYER (\S+)(.*);\s*$")
BOX = re.compile(r"^\s*RECT \( -?\d+ -?\d+ \) \( -?\d+ -?\d+ \)\s*$")


def split(path):
    """The DEF's lines outside its FILLS section, and the statements inside it."""
    rest, fills, inside = [], [], False
    for line in open(path):
        if line.startswith("FILLS "):
            inside = True
            declared = int(line.split()[1])
        elif line.startswith("END FILLS"):
            inside = False
        elif inside:
            fills.append(line)
        else:
            rest.append(line)
    return rest, fills, declared if fills else 0


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--start", required=True)
    parser.add_argument("--filled", required=True)
    parser.add_argument("--expect")
    args = parser.parse_args()
    result = common.Checker("fill_only")

    start, start_fills, _ = split(args.start)
    filled, fills, declared = split(args.filled)
    result.expect("start without fill", not start_fills, f"{args.start} holds {len(start_fills)} fill statements")

    first = next((index for index, (old, new) in enumerate(zip(start, filled)) if old != new), None)
    same = first is None and len(start) == len(filled)
    where = "" if same else (f", first difference at line {first + 1} outside FILLS: {filled[first].strip()[:80]}"
                             if first is not None else f", {len(start)} lines against {len(filled)}")
    result.expect("design", same, f"{len(filled)} lines outside FILLS equal to the start{where}")

    layers = {}
    shapes = True
    for line in fills:
        match = STATEMENT.match(line)
        if not match or not BOX.match(match.group(2)):
            shapes = False
            continue
        layers[match.group(1)] = layers.get(match.group(1), 0) + 1
    result.expect("fill shapes", shapes and declared == len(fills) and fills,
                  f"{len(fills)} statements, {declared} declared, each one box: {shapes}")
    others = sorted(set(layers) - FILL_LAYERS)
    result.expect("fill layers", not others, f"fill on {', '.join(sorted(layers))}"
                  + (f", of which {', '.join(others)} may hold none" if others else ""))
    for layer in sorted(layers):
        result.figure(f"fill_boxes_{layer.lower()}", layers[layer])
    return result.finish(args.expect)


if __name__ == "__main__":
    sys.exit(main())

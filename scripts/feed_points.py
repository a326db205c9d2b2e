#!/usr/bin/env python3
"""Feed points of the static IR-drop run from a layout's own outline and straps (release 1.5).

The chip's TopMetal2 straps are assumed to run east to west with one strap of each rail every 200 um, VDD at
y = 100 + 200k um and VSS at y = 200 + 200k um in the block's die coordinates (integration notes, Power). A feed
point stands wherever such a strap crosses a TopMetal1 strap of its own net in the DEF, which leaves out the
notch, where the block's straps stop, and everything above the die.

write: the design description of the release, the shared one (--base) with its [power] sources replaced by the
points, and a header that names this script. check: the points of a description (--design) against those of the
DEF, and each point against the DEF's straps; any difference, a point off its strap, outside the die or in the
notch, or a description without points is a miss."""
import argparse
import re
import sys

PITCH = 200.0
OFFSETS = {"VDD": 100.0, "VSS": 200.0}
LAYER = "TopMetal1"


def straps(def_path):
    """TopMetal1 stripes of VDD and VSS as (net, x, y0, y1, half width) in um, and the die's polygon."""
    found, net, units, die = [], None, None, None
    section = False
    for line in open(def_path):
        words = line.split()
        if not words:
            continue
        if words[0] == "UNITS":
            units = int(words[3])
        elif words[0] == "DIEAREA":
            numbers = [int(w) for w in words if re.fullmatch(r"-?\d+", w)]
            die = [(x / units, y / units) for x, y in zip(numbers[0::2], numbers[1::2])]
        elif words[0] == "SPECIALNETS":
            section = True
        elif words[:2] == ["END", "SPECIALNETS"]:
            section = False
        elif section:
            if words[0] == "-":
                net = words[1]
            match = re.search(r"(?:ROUTED|NEW) (\S+) (\d+) \+ SHAPE STRIPE \( (-?\d+) (-?\d+) \) \( (\S+) (\S+) \)", line)
            if match and match.group(1) == LAYER and net in OFFSETS:
                width, x0, y0, x1, y1 = match.group(2, 3, 4, 5, 6)
                x1 = x0 if x1 == "*" else x1
                y1 = y0 if y1 == "*" else y1
                if x0 != x1:
                    continue
                ys = sorted((int(y0) / units, int(y1) / units))
                found.append((net, int(x0) / units, ys[0], ys[1], int(width) / units / 2))
    if units is None or die is None:
        raise SystemExit(f"feed_points: {def_path} has no UNITS or DIEAREA")
    return found, die


def points(found, die):
    height = max(y for _, y in die)
    result = {"VDD": set(), "VSS": set()}
    for net, x, y0, y1, _ in found:
        y = OFFSETS[net]
        while y < height:
            if y0 <= y <= y1:
                result[net].add((round(x, 2), round(y, 2)))
            y += PITCH
    return result


def inside_die(x, y, die):
    inside = False
    for (x1, y1), (x2, y2) in zip(die, die[1:] + die[:1]):
        if (y1 > y) != (y2 > y) and x < x1 + (x2 - x1) * (y - y1) / (y2 - y1):
            inside = not inside
    return inside


def render(result):
    lines = []
    for net in ("VDD", "VSS"):
        items = [f'["{LAYER}", {x:.2f}, {y:.1f}]' for x, y in sorted(result[net])]
        lines.append(f"sources.{net} = [")
        for start in range(0, len(items), 5):
            lines.append("    " + ", ".join(items[start:start + 5]) + ",")
        lines.append("]")
    return "\n".join(lines) + "\n"


def read_points(design_path):
    result = {"VDD": set(), "VSS": set()}
    net = None
    for line in open(design_path):
        match = re.match(r"sources\.(\w+) = \[", line)
        if match:
            net = match.group(1)
            continue
        if line.startswith("]"):
            net = None
        if net:
            for layer, x, y in re.findall(r'\["(\w+)", ([-0-9.]+), ([-0-9.]+)\]', line):
                result.setdefault(net, set()).add((round(float(x), 2), round(float(y), 2)))
    return result


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("mode", choices=["write", "check"])
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--base", help="write: the shared design description")
    parser.add_argument("--design", help="write: the output; check: the description to check")
    parser.add_argument("--on-straps", action="store_true",
                        help="check: every point of the description on a strap of its net at the rule's pitch, "
                        "whether or not the description has every point of the rule (release 1.6)")
    parser.add_argument("--expect", help="check: the misses that a bad input must give, one a line")
    args = parser.parse_args()
    found, die = straps(args.def_path)
    wanted = points(found, die)
    height = max(y for _, y in die)
    if args.mode == "write":
        base = open(args.base).read()
        head, power = base.split("\n[power]\n", 1)
        keep = [line for line in power.splitlines() if not line.startswith(("sources.", "    [", "]"))]
        header = ("# Generated by scripts/feed_points.py (make feed_points) from the release 1.5 layout: the shared design\n"
                  "# description with the feed points of its own outline. Do not edit; run the generator again.\n")
        rule = ("# Feed points where the chip's TopMetal2 straps are assumed to cross the block's TopMetal1 straps, VDD at\n"
                "# y = 100 + 200k um and VSS at y = 200 + 200k um (integration notes, Power), on every strap of the\n"
                f"# release 1.5 layout that passes there, below its die top at y = {height:.2f} um.\n")
        head = re.sub(r"\n# Feed points where.*\Z", "", head.rstrip("\n"), flags=re.S)
        text = header + head + "\n\n" + rule + "[power]\n" + "\n".join(l for l in keep if l.strip()) + "\n" + render(wanted)
        open(args.design, "w").write(text)
        print(f"feed_points: {len(wanted['VDD'])} VDD and {len(wanted['VSS'])} VSS points into {args.design}")
        return 0

    given = read_points(args.design)
    misses = []
    for net in ("VDD", "VSS"):
        have = given.get(net, set())
        if not have:
            misses.append(f"{net} none")
        extra, lacking = have - wanted[net], wanted[net] - have
        for x, y in sorted(extra):
            on = [s for s in found if s[0] == net and abs(s[1] - x) <= s[4] and s[2] <= y <= s[3]]
            where = "outside the die" if not inside_die(x, y, die) or y > height else \
                "off every strap of its net" if not on else "not on the rule's pitch"
            misses.append(f"{net} extra")
            print(f"MISS {net}: ({x:.2f}, {y:.1f}) in the description is {where}")
        if args.on_straps:
            if lacking:
                print(f"NOTE {net}: {len(lacking)} points of the rule are not in the description, at y = "
                      f"{', '.join(f'{y:.1f}' for y in sorted({y for _, y in lacking}))} um")
            lacking = set()
        for x, y in sorted(lacking):
            misses.append(f"{net} lacking")
            print(f"MISS {net}: ({x:.2f}, {y:.1f}) of the layout is not in the description")
        print(f"{'PASS' if not extra and not lacking and have else 'MISS'} {net}: {len(have)} points in the "
              f"description, {len(wanted[net])} from the layout's straps")
    misses = sorted(set(misses))
    if args.expect:
        expected = set(open(args.expect).read().split("\n")) - {""}
        if set(misses) == expected:
            print(f"self-test: the bad description fails on exactly {', '.join(sorted(expected))}")
            return 0
        print(f"self-test FAILED: misses {misses}, expected {sorted(expected)}")
        return 1
    print(f"feed_points: {len(misses)} misses")
    return 1 if misses else 0


if __name__ == "__main__":
    sys.exit(main())

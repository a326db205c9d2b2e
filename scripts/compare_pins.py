#!/usr/bin/env python3
"""The pins of a derivative's DEF against those of the release it derives from (release 1.5 against 1.4.1).

North and south pins must keep their x offsets, layers, shapes and order, so that the chip's column only gets
shorter. West pins must keep their order and layers, with the clock at the middle of the west edge. No signal pin
may face the notch or the east edge, and each north pin must sit on the new die's north edge. A derivative in the
same outline (release 1.6 against 1.4.1, --exact) keeps the die and every pin on every edge in place."""
import argparse
import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from check_floorplan import read_def  # noqa: E402


def edges(design):
    """Signal pins by edge as (name, offset along the edge, layer, shape), in order along the edge."""
    width = max(x for x, _ in design["die"])
    height = max(y for _, y in design["die"])
    found = {"north": [], "south": [], "west": [], "east": []}
    for name, pin in design["pins"].items():
        if pin["use"] != "SIGNAL":
            continue
        x, y = pin["at"]
        layer, x0, y0, x1, y1 = pin["shapes"][0]
        if y + y1 >= height:
            found["north"].append((name, x, layer, (x0, y0, x1, y1)))
        elif y + y0 <= 0:
            found["south"].append((name, x, layer, (x0, y0, x1, y1)))
        elif x + x0 <= 0:
            found["west"].append((name, y, layer, (x0, y0, x1, y1)))
        else:
            found["east"].append((name, y, layer, (x0, y0, x1, y1)))
    for side in found:
        found[side].sort(key=lambda pin: pin[1])
    return found, width, height


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--base", required=True, help="the DEF of the release derived from")
    parser.add_argument("--derived", required=True, help="the derivative's DEF")
    parser.add_argument("--exact", action="store_true", help="the same outline: every pin in place on every edge")
    parser.add_argument("--expect", help="misses that a bad input must give, one a line")
    args = parser.parse_args()
    base, base_width, base_height = edges(read_def(args.base))
    derived, width, height = edges(read_def(args.derived))
    units = read_def(args.derived)["units"]
    misses = []

    def expect(rule, passed, detail):
        print(f"{'PASS' if passed else 'MISS'} {rule}: {detail}")
        if not passed:
            misses.append(rule)

    expect("width", width == base_width, f"{width / units:.2f} um against {base_width / units:.2f} um")
    if args.exact:
        expect("height", height == base_height, f"{height / units:.2f} um against {base_height / units:.2f} um")
    for side in ("north", "south", "west") if args.exact else ("north", "south"):
        moved = [f"{a[0]} ({a[1] / units:.2f} {a[2]} to {b[1] / units:.2f} {b[2]})"
                 for a, b in zip(base[side], derived[side]) if a[0] != b[0] or a[1:] != b[1:]]
        same = len(base[side]) == len(derived[side]) and not moved
        expect(f"{side} pins", same, f"{len(derived[side])} pins against {len(base[side])}, offsets, layers, "
               f"shapes and order " + ("kept" if same else "changed: " + "; ".join(moved[:4])))
    if not args.exact:
        order = [pin[0] for pin in derived["west"]] == [pin[0] for pin in base["west"]]
        layers = [pin[2] for pin in derived["west"]] == [pin[2] for pin in base["west"]]
        expect("west pins", order and layers, f"{len(derived['west'])} pins, order and layers "
               + ("kept" if order and layers else "changed"))
    clock = [pin for pin in derived["west"] if pin[0] == "clk"]
    middle = clock and abs(clock[0][1] - height / 2) <= 0.42 * units
    expect("clock", bool(middle), f"clk at y = {clock[0][1] / units:.2f} um, the west edge's middle at "
           f"{height / 2 / units:.2f} um" if clock else "no clk pin on the west edge")
    expect("east edge", not derived["east"], f"{len(derived['east'])} signal pins on the east edge or the notch")
    shift = (height - base_height) / units
    print(f"NOTE north pins move by {shift:+.2f} um with the die's north edge; west pins from y = "
          f"{derived['west'][0][1] / units:.2f} to {derived['west'][-1][1] / units:.2f} um, against "
          f"{base['west'][0][1] / units:.2f} to {base['west'][-1][1] / units:.2f} um")
    if args.expect:
        expected = set(open(args.expect).read().split("\n")) - {""}
        if set(misses) == expected:
            print(f"self-test: compare_pins fails on exactly {', '.join(sorted(expected))}")
            return 0
        print(f"self-test FAILED: misses {sorted(misses)}, expected {sorted(expected)}")
        return 1
    print(f"compare_pins: {len(misses)} misses")
    return 1 if misses else 0


if __name__ == "__main__":
    sys.exit(main())

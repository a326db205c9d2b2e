#!/usr/bin/env python3
"""A speed grade's functional constraints against the base ones: the same lines but for comments and the core
clock's period, which must be the grade's.

  sdc_grade.py --base constraints/fde_func.sdc --grade constraints/fde_func_125.sdc --period 8.00 [--expect FILE]

With --expect, the misses must be exactly those listed in FILE, one a line, and the check passes only then.
"""
import argparse
import re
import sys

CLOCK = re.compile(r"^create_clock\s+-name\s+clk\s+-period\s+(\S+)\s+\[get_ports clk\]$")


def lines(path):
    kept = []
    for number, line in enumerate(open(path), 1):
        text = line.strip()
        if text and not text.startswith("#"):
            kept.append((number, text))
    return kept


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--base", required=True)
    parser.add_argument("--grade", required=True)
    parser.add_argument("--period", required=True, type=float)
    parser.add_argument("--expect")
    args = parser.parse_args()
    base, grade = lines(args.base), lines(args.grade)
    misses = []
    clocks = [(number, CLOCK.match(text)) for number, text in grade if CLOCK.match(text)]
    if len(clocks) != 1:
        misses.append(f"clock: {len(clocks)} create_clock lines for clk in {args.grade}, not one")
    elif abs(float(clocks[0][1].group(1)) - args.period) > 1e-9:
        misses.append(f"clock: period {clocks[0][1].group(1)} ns in {args.grade}, not {args.period:.2f}")
    strip = lambda items: [CLOCK.sub("create_clock -name clk -period P [get_ports clk]", text) for _, text in items]
    if strip(base) != strip(grade):
        for index, (one, other) in enumerate(zip(strip(base) + [None] * len(grade), strip(grade) + [None] * len(base))):
            if one != other:
                misses.append(f"line: {args.grade} differs from {args.base} beyond the period, first at its "
                              f"constraint {index + 1}: {other!r} against {one!r}")
                break
    for miss in misses:
        print(f"MISS {miss}")
    if args.expect:
        wanted = [line.strip() for line in open(args.expect) if line.strip()]
        found = [miss.split(":")[0] for miss in misses]
        if sorted(found) != sorted(wanted):
            print(f"self-test sdc_grade: expected misses {wanted}, found {found}")
            return 1
        print(f"self-test sdc_grade: the bad input gave exactly {wanted}")
        return 0
    if misses:
        return 1
    print(f"PASS sdc_grade: {args.grade} is {args.base} with the core clock at {args.period:.2f} ns")
    return 0


if __name__ == "__main__":
    sys.exit(main())

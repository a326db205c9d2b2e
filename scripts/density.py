#!/usr/bin/env python3
"""Metal and front-end density of the final layout, read from the kit's density deck."""
import argparse
import ast
import re
import sys

LAYERS = ["Activ", "GatPoly", "Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1", "TopMetal2"]
LINE = re.compile(r"\b(\w+)\s+Density % =\s*([0-9.]+)%\s*\[(?:Min = ([0-9.]+)%)?,?\s*(?:Max = ([0-9.]+)%)?\]")
VIOLATED = re.compile(r"Violated rules are : (\{.*\})")
PASSED = re.compile(r"KLayout DRC Check Passed|No violations")


def read(log):
    found, violated, clean = {}, None, False
    for line in open(log, errors="replace"):
        match = LINE.search(line)
        if match:
            layer, density, low, high = match.groups()
            found[layer] = (float(density), float(low) if low else None, float(high) if high else None)
        match = VIOLATED.search(line)
        if match:
            violated = set(ast.literal_eval(match.group(1)))
        if PASSED.search(line):
            clean = True
    return found, violated if violated is not None else (set() if clean else None)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--log", required=True)
    parser.add_argument("--strict", action="store_true", help="a layer outside its rule, or any rule of the "
                        "deck that is broken, is a miss")
    parser.add_argument("--allow", action="append", default=[], help="LAYER=RULE that may be broken")
    parser.add_argument("--expect", help="misses that a bad input must give, one a line")
    args = parser.parse_args()
    allowed = dict(item.split("=") for item in args.allow)
    found, violated = read(args.log)
    misses = []
    for layer in LAYERS:
        if layer not in found:
            misses.append(layer)
            print(f"MISS {layer}: no density in the deck's report")
            continue
        density, low, high = found[layer]
        bounds = " and ".join(f"{word} {value:.0f}%" for word, value in (("at least", low), ("at most", high))
                              if value is not None)
        within = (low is None or density >= low) and (high is None or density <= high)
        state = "within" if within else "outside"
        print(f"FIGURE density_{layer.lower()}_pct {density:.2f}")
        if args.strict and not within and layer not in allowed:
            misses.append(layer)
            print(f"MISS {layer}: {density:.2f}% over the block, outside the rule ({bounds})")
        else:
            note = f", allowed as {allowed[layer]}" if layer in allowed and not within else ""
            print(f"NOTE {layer}: {density:.2f}% over the block, {state} the rule ({bounds}){note}")
    if args.strict:
        if violated is None:
            misses.append("deck result")
            print("MISS deck result: the deck's report names no violated rules and no clean result")
        else:
            for rule in sorted(violated - set(allowed.values())):
                misses.append(rule)
                print(f"MISS {rule}: broken in the deck's report")
            for rule in sorted(violated & set(allowed.values())):
                print(f"NOTE {rule}: broken, and allowed")
    if args.expect:
        expected = {line.strip() for line in open(args.expect) if line.strip()}
        if set(misses) == expected:
            print(f"self-test: the bad report misses exactly {', '.join(sorted(expected))}")
            return 0
        print(f"self-test FAILED: misses {sorted(set(misses))}, expected {sorted(expected)}")
        return 1
    print(f"density: {len(misses)} misses")
    return 1 if misses else 0


if __name__ == "__main__":
    sys.exit(main())

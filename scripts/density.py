#!/usr/bin/env python3
"""Metal and front-end density of the final layout, read from the kit's density deck."""
import argparse
import re
import sys

LAYERS = ["Activ", "GatPoly", "Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1", "TopMetal2"]
LINE = re.compile(r"\b(\w+)\s+Density % =\s*([0-9.]+)%\s*\[(?:Min = ([0-9.]+)%)?,?\s*(?:Max = ([0-9.]+)%)?\]")


def read(log):
    found = {}
    for line in open(log, errors="replace"):
        match = LINE.search(line)
        if match:
            layer, density, low, high = match.groups()
            found[layer] = (float(density), float(low) if low else None, float(high) if high else None)
    return found


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--log", required=True)
    parser.add_argument("--expect", help="misses that a bad input must give, one a line")
    args = parser.parse_args()
    found = read(args.log)
    misses = []
    for layer in LAYERS:
        if layer not in found:
            misses.append(f"{layer}: no density in the deck's report")
            print(f"MISS {layer}: no density in the deck's report")
            continue
        density, low, high = found[layer]
        bounds = " and ".join(f"{word} {value:.0f}%" for word, value in (("at least", low), ("at most", high))
                              if value is not None)
        state = "within" if (low is None or density >= low) and (high is None or density <= high) else "outside"
        print(f"FIGURE density_{layer.lower()}_pct {density:.2f}")
        print(f"NOTE {layer}: {density:.2f}% over the block, {state} the chip-level rule ({bounds})")
    if args.expect:
        expected = {line.strip() for line in open(args.expect) if line.strip()}
        got = {miss.split(":")[0] for miss in misses}
        if got == expected:
            print(f"self-test: the bad report misses exactly {', '.join(sorted(expected))}")
            return 0
        print(f"self-test FAILED: misses {sorted(got)}, expected {sorted(expected)}")
        return 1
    print(f"density: {len(misses)} misses")
    return 1 if misses else 0


if __name__ == "__main__":
    sys.exit(main())

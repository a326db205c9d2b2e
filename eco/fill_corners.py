#!/usr/bin/env python3
"""Corner copies of the filled layout's extraction, and the record of what it was made from."""
import argparse
import hashlib
import json
import os
import re


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--spef", required=True)
    parser.add_argument("--scales", required=True, help="CORNER=SCALE ... of the capacitance")
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    text = open(args.spef).read()
    unit = re.search(r"^\*C_UNIT 1 PF$", text, re.M)
    if not unit or "*D_NET" not in text:
        raise SystemExit(f"fill_corners: {args.spef} has no '*C_UNIT 1 PF' line or no nets")
    for item in args.scales.split():
        corner, scale = item.split("=")
        with open(os.path.join(args.out, f"{corner}.spef"), "w") as out:
            out.write(text[:unit.start()] + f"*C_UNIT {scale} PF" + text[unit.end():])

    digest = hashlib.sha256(open(args.def_path, "rb").read()).hexdigest()
    record = {"def": args.def_path, "def_sha256": digest, "fill": "grounded",
              "scales": dict(item.split("=") for item in args.scales.split())}
    json.dump(record, open(os.path.join(args.out, "source.json"), "w"), indent=1)
    print(f"fill_corners: {args.scales} from {args.spef}")


if __name__ == "__main__":
    main()

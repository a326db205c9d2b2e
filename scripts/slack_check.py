#!/usr/bin/env python3
"""Setup and hold slack and the electrical limits of each mode at each corner, from the timing summaries."""
import argparse
import os
import sys

import checks_common as common

NEEDED = ["setup_slack_ns", "hold_slack_ns", "slew_violations", "capacitance_violations", "fanout_violations"]


def read(path):
    figures = {}
    for line in open(path):
        fields = line.split()
        if len(fields) == 3 and fields[0] == "FIGURE":
            figures[fields[1]] = float(fields[2])
    return figures


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--work", required=True, help="folder with MODE_CORNER.txt and .log of each session")
    parser.add_argument("--modes", required=True)
    parser.add_argument("--corners", required=True)
    parser.add_argument("--expect")
    args = parser.parse_args()
    result = common.Checker("slack_check")

    for mode in args.modes.split():
        for corner in args.corners.split():
            name = f"{mode} {corner}"
            base = os.path.join(args.work, f"{mode}_{corner}")
            status = common.run_status(base + ".log")
            if status != 0 or not os.path.exists(base + ".txt"):
                result.expect(f"timing {name}", False, f"session exit {status}, see {base}.log")
                continue
            figures = read(base + ".txt")
            missing = [key for key in NEEDED if key not in figures]
            result.expect(f"timing {name}", not missing, "all figures read" if not missing else
                          f"no {', '.join(missing)} in {base}.txt")
            if missing:
                continue
            for kind in ("setup", "hold"):
                slack = figures[f"{kind}_slack_ns"]
                result.expect(f"{kind} {name}", slack >= 0, f"worst slack {slack:+.3f} ns")
                result.figure(f"{kind}_slack_{mode}_{corner}_ns", f"{slack:.3f}")
            for kind in ("slew", "capacitance", "fanout"):
                count = int(figures[f"{kind}_violations"])
                result.expect(f"{kind} {name}", count == 0, f"{count} pins over the limit")
            for key in sorted(figures):
                if key.startswith(("sram_read", "node_store_read", "input", "output")):
                    result.figure(f"{key[:-3]}_{mode}_{corner}_ns", f"{figures[key]:.3f}")
    return result.finish(args.expect)


if __name__ == "__main__":
    sys.exit(main())

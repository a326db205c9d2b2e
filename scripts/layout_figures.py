#!/usr/bin/env python3
"""Figures of a release's layout for the run records, as FIGURE lines: the outline and rows, the start
utilization, the cell density over the central band and the whole core, and the global route's use of tracks."""
import argparse
import os
import re
import subprocess
import sys

HERE = os.path.dirname(os.path.abspath(__file__))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_path", required=True, help="the final DEF")
    parser.add_argument("--build", required=True, help="the build folder of the stages that made the layout")
    args = parser.parse_args()
    figures = {}
    floorplan = os.path.join(args.build, "reports", "floorplan", "floorplan.txt")
    values = dict(line.split() for line in open(floorplan) if line.strip())
    for key in ("die_width_um", "die_height_um", "core_height_um", "core_area_um2", "utilization", "macro_area_um2"):
        if key not in values:
            raise SystemExit(f"layout_figures: {floorplan} has no {key}")
    figures["die_width_um"] = float(values["die_width_um"])
    figures["die_height_um"] = float(values["die_height_um"])
    figures["die_area_um2"] = figures["die_width_um"] * figures["die_height_um"]
    figures["core_rows"] = round(float(values["core_height_um"]) / 3.78)
    figures["start_utilization"] = float(values["utilization"])
    figures["macro_area_um2"] = float(values["macro_area_um2"])

    density = subprocess.run([sys.executable, os.path.join(HERE, "density_map.py"), "--def", args.def_path],
                             capture_output=True, text=True)
    for key in ("band", "core"):
        match = re.search(rf"FIGURE density_{key} ([0-9.]+)", density.stdout)
        if density.returncode or not match:
            raise SystemExit(f"layout_figures: no {key} density from the density map\n{density.stdout}{density.stderr}")
        figures[f"density_{key}"] = float(match.group(1))

    log = os.path.join(args.build, "logs", "groute.log")
    totals = [line.split() for line in open(log) if re.match(r"^(Total|Metal[2-5])\s+\d", line)]
    if not totals or totals[-1][0] != "Total":
        raise SystemExit(f"layout_figures: no congestion table in {log}")
    first = totals[:next(i for i, row in enumerate(totals) if row[0] == "Total") + 1]
    for row in first:
        figures[f"groute_usage_{row[0].lower()}_pct"] = float(row[3].rstrip("%"))
    figures["groute_overflow"] = float(first[-1][-1])
    for key, value in figures.items():
        print(f"FIGURE {key} {value:g}")
    return 0


if __name__ == "__main__":
    sys.exit(main())

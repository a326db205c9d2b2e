#!/usr/bin/env python3
"""Where the static drop of a sign-off IR run lies, and the power drawn around it, for one or more runs.

  findings_ir.py --run LABEL=FOLDER ... [--net VDD] [--volts 1.2] [--box X0,Y0,X1,Y1 ...] [--out FILE]

FOLDER is a sign-off run's output folder, holding power/instances.tsv and ir/NET.voltage.csv. Each box is given
in um, and each run gets the power of the instances whose supply pin lies in it, by kind of cell, the worst
and mean drop in it, and the mean height of its power above the box's lower edge (an instance with several supply
pins in the box counts once). The first box is the default corner around the worst point of the first run.
"""
import argparse
import csv
import os
import sys

KINDS = [
    ("clock buffers", lambda name, cell: name.startswith(("clkbuf_", "port_tree_", "clkload"))),
    ("clock gates", lambda name, cell: "lgcp" in cell),
    ("registers", lambda name, cell: cell.startswith("sg13g2_sdf") or cell.startswith("sg13g2_df")),
    ("hold cells", lambda name, cell: name.startswith("hold") or cell.startswith("sg13g2_dlygate")),
    ("SRAMs", lambda name, cell: cell.startswith("RM_IHPSG13")),
    ("other logic", lambda name, cell: True),
]


def kind_of(name, cell):
    return next(kind for kind, test in KINDS if test(name, cell))


def read_run(folder, net):
    power_path = os.path.join(folder, "power", "instances.tsv")
    voltage_path = os.path.join(folder, "ir", f"{net}.voltage.csv")
    for path in (power_path, voltage_path):
        if not os.path.exists(path):
            raise SystemExit(f"findings_ir: missing {path}")
    power = {}
    with open(power_path) as handle:
        for row in csv.DictReader(handle, delimiter="\t"):
            power[row["instance"].replace("\\", "")] = (row["cell"], float(row["total_w"]))
    points = []
    with open(voltage_path) as handle:
        for row in csv.DictReader(handle):
            name = row["Instance"].replace("\\", "")
            points.append((name, float(row["X location"]), float(row["Y location"]), float(row["Voltage"])))
    if not power or not points:
        raise SystemExit(f"findings_ir: {folder} holds no power or no voltages")
    return power, points


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--run", nargs="+", required=True, help="LABEL=FOLDER")
    parser.add_argument("--net", default="VDD")
    parser.add_argument("--volts", type=float, default=1.2)
    parser.add_argument("--box", nargs="*", default=[])
    parser.add_argument("--out")
    args = parser.parse_args()

    boxes = [tuple(float(value) for value in box.split(",")) for box in args.box]
    lines = []
    for item in args.run:
        label, folder = item.split("=", 1)
        power, points = read_run(folder, args.net)
        ground = args.net == "VSS"
        drop = {name: (volts if ground else args.volts - volts) * 1e3 for name, x, y, volts in points}
        worst = max(points, key=lambda point: drop[point[0]])
        total = sum(watts for cell, watts in power.values())
        mean = sum(drop.values()) / len(drop)
        lines.append(f"RUN {label} net {args.net} power_mw {total * 1e3:.3f} worst_mv {drop[worst[0]]:.4f} "
                     f"worst_pct {drop[worst[0]] / args.volts / 10:.4f} mean_mv {mean:.4f} at {worst[1]:.1f} {worst[2]:.1f} "
                     f"{worst[0]}")
        for x0, y0, x1, y1 in boxes:
            inside = [point for point in points if x0 <= point[1] < x1 and y0 <= point[2] < y1]
            if not inside:
                raise SystemExit(f"findings_ir: no supply pin in the box {x0:g},{y0:g},{x1:g},{y1:g}")
            kinds, seen, moment = {}, set(), 0.0
            for name, x, y, volts in inside:
                if name in seen:
                    continue
                seen.add(name)
                cell, watts = power.get(name, ("", 0.0))
                moment += watts * (y - y0)
                kind = kind_of(name, cell)
                count, summed = kinds.get(kind, (0, 0.0))
                kinds[kind] = (count + 1, summed + watts)
            box_power = sum(summed for count, summed in kinds.values())
            box_worst = max(drop[point[0]] for point in inside)
            box_mean = sum(drop[point[0]] for point in inside) / len(inside)
            lines.append(f"BOX {label} {x0:g},{y0:g},{x1:g},{y1:g} pins {len(inside)} power_mw {box_power * 1e3:.4f} "
                         f"worst_mv {box_worst:.4f} mean_mv {box_mean:.4f} "
                         f"power_weighted_height_um {moment / box_power if box_power else 0.0:.1f}")
            for kind, test in KINDS:
                if kind in kinds:
                    count, summed = kinds[kind]
                    lines.append(f"KIND {label} {x0:g},{y0:g},{x1:g},{y1:g} {kind.replace(' ', '_')} {count} {summed * 1e3:.4f}")
    text = "\n".join(lines) + "\n"
    if args.out:
        open(args.out, "w").write(text)
    sys.stdout.write(text)


if __name__ == "__main__":
    main()

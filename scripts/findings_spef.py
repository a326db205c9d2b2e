#!/usr/bin/env python3
"""Per-net totals of SPEF files: total, grounded and coupling capacitance, resistance and the count of each.

  findings_spef.py --spef NAME=FILE ... [--nets FILE | --compare] [--out FILE]

Without --nets it prints the sums over every net for each file. With --nets (one net name a line) it prints one
line for each net and file. With --compare, the second file's total capacitance and resistance against the
first's, net by net, by the first file's net size. Capacitance is given in fF at the file's C_UNIT scale, resistance in ohm.
"""
import argparse
import re
import sys

UNITS = {"PF": 1e3, "FF": 1.0, "NF": 1e6}


def read(path, wanted=None):
    scale, names, nets = None, {}, {}
    section, current = None, None
    with open(path) as handle:
        for line in handle:
            if line.startswith("*C_UNIT"):
                value, unit = line.split()[1:3]
                scale = float(value) * UNITS[unit.upper()]
            elif line.startswith("*R_UNIT") and line.split()[2].upper() != "OHM":
                raise SystemExit(f"findings_spef: {path} gives resistance in {line.split()[2]}")
            elif section is None and re.match(r"^\*\d+ ", line):
                key, name = line.split(None, 1)
                names[key] = name.strip()
            elif line.startswith("*D_NET"):
                parts = line.split()
                name = names.get(parts[1], parts[1]).replace("\\", "")
                current = None
                if wanted is None or name in wanted:
                    current = nets[name] = {"total": float(parts[2]) * scale, "ground": 0.0, "coupling": 0.0,
                                            "couplings": 0, "resistance": 0.0, "resistors": 0}
                section = "net"
            elif line.startswith("*CAP"):
                section = "cap"
            elif line.startswith("*RES"):
                section = "res"
            elif line.startswith("*END"):
                section, current = "done", None
            elif current is not None and section in ("cap", "res") and line[:1].isdigit():
                parts = line.split()
                if section == "cap" and len(parts) == 3:
                    current["ground"] += float(parts[2]) * scale
                elif section == "cap" and len(parts) == 4:
                    current["coupling"] += float(parts[3]) * scale
                    current["couplings"] += 1
                elif section == "res" and len(parts) == 4:
                    current["resistance"] += float(parts[3])
                    current["resistors"] += 1
                else:
                    raise SystemExit(f"findings_spef: {path}: a line that does not parse: {line.strip()}")
    if scale is None or not nets:
        raise SystemExit(f"findings_spef: {path} has no C_UNIT or no nets")
    return nets


def compare(first, second):
    bounds = [0, 1, 2, 5, 10, 20, 50, 100, 1e9]
    lines = ["# total_ff_from total_ff_to nets capacitance_ratio resistance_ratio (sums of the second over the first)"]
    for low, high in zip(bounds, bounds[1:]):
        names = [name for name, net in first.items() if low <= net["total"] < high and name in second]
        if not names:
            continue
        capacitance = sum(second[name]["total"] for name in names) / sum(first[name]["total"] for name in names)
        resistance_first = sum(first[name]["resistance"] for name in names)
        resistance = sum(second[name]["resistance"] for name in names) / resistance_first if resistance_first else 0.0
        lines.append(f"{low:g} {high:g} {len(names)} {capacitance:.3f} {resistance:.3f}")
    return "\n".join(lines) + "\n"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--spef", nargs="+", required=True, help="NAME=FILE")
    parser.add_argument("--nets")
    parser.add_argument("--compare", action="store_true")
    parser.add_argument("--out")
    args = parser.parse_args()

    if args.compare:
        text = compare(*(read(item.split("=", 1)[1]) for item in args.spef[:2]))
        if args.out:
            open(args.out, "w").write(text)
        sys.stdout.write(text)
        return

    wanted = None
    if args.nets:
        wanted = [line.split()[0] for line in open(args.nets) if line.strip()]
    lines = []
    for item in args.spef:
        label, path = item.split("=", 1)
        nets = read(path, set(wanted) if wanted else None)
        if wanted is None:
            sums = {key: sum(net[key] for net in nets.values()) for key in next(iter(nets.values()))}
            lines.append(f"{label} nets {len(nets)} total_ff {sums['total']:.1f} ground_ff {sums['ground']:.1f} "
                         f"coupling_ff {sums['coupling']:.1f} couplings {sums['couplings']} "
                         f"resistance_ohm {sums['resistance']:.1f} resistors {sums['resistors']}")
            continue
        for name in wanted:
            if name not in nets:
                raise SystemExit(f"findings_spef: no net {name} in {path}")
            net = nets[name]
            lines.append(f"{label} {name} total_ff {net['total']:.3f} ground_ff {net['ground']:.3f} "
                         f"coupling_ff {net['coupling']:.3f} couplings {net['couplings']} "
                         f"resistance_ohm {net['resistance']:.1f} resistors {net['resistors']}")
    text = "\n".join(lines) + "\n"
    if args.out:
        open(args.out, "w").write(text)
    sys.stdout.write(text)


if __name__ == "__main__":
    main()

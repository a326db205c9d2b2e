#!/usr/bin/env python3
"""One timing path read net by net under several extractions, from reports of scripts/findings_path.tcl and the
per-net lines of scripts/findings_spef.py.

  findings_nets.py --reports LABEL=FILE ... --spef-nets FILE [--out FILE]

Every report must hold the same pins in the same order. Each net on the path gets its driver, its section (launch
clock, data, capture clock), and for each extraction its wire capacitance and resistance and its stage delay (the
driver's delay and the wire's delay to the next pin on the path). The first label is the reference.
"""
import argparse
import re
import sys

OUTPUT = re.compile(r"^\s+(\d+)\s+(-?\d+\.\d+)\s+(-?\d+\.\d+)\s+(-?\d+\.\d+)\s+(-?\d+\.\d+) [v^] (\S+) \((\S+)\)$")
INPUT = re.compile(r"^\s+(-?\d+\.\d+)\s+(-?\d+\.\d+)\s+(-?\d+\.\d+) [v^] (\S+) \((\S+)\)$")
NET = re.compile(r"^\s+(\S+) \(net\)$")
SLACK = re.compile(r"^\s+(-?\d+\.\d+)\s+slack \((MET|VIOLATED)\)$")
ADJUST = re.compile(r"^\s+(-?\d+\.\d+)\s+(-?\d+\.\d+)\s+(clock uncertainty|clock reconvergence pessimism|library setup time)$")


def read_report(path):
    stages, section, current, slack, adjust = [], None, None, None, {}
    clock_blocks = 0
    with open(path) as handle:
        lines = handle.read().splitlines()
    if "END" not in lines:
        raise SystemExit(f"findings_nets: {path} does not end")
    for line in lines:
        if "clock clk (rise edge)" in line:
            clock_blocks += 1
            section = "launch" if clock_blocks == 1 else "capture"
            continue
        match = OUTPUT.match(line)
        if match:
            fanout, cap, slew, delay, time, pin, cell = match.groups()
            if pin.endswith("/Q"):
                section = "data"
            current = {"section": section, "driver": pin, "cell": cell, "load_ff": float(cap) * 1e3,
                       "cell_ps": float(delay) * 1e3, "wire_ps": 0.0, "net": None}
            stages.append(current)
            continue
        match = NET.match(line)
        if match and current is not None:
            current["net"] = match.group(1)
            continue
        match = INPUT.match(line)
        if match and current is not None:
            current["wire_ps"] = float(match.group(2)) * 1e3
            current["load_pin"] = match.group(4)
            current = None
            continue
        match = ADJUST.match(line)
        if match:
            adjust[match.group(3)] = float(match.group(1)) * 1e3
            continue
        match = SLACK.match(line)
        if match:
            slack = float(match.group(1))
    if slack is None or not stages or any(stage["net"] is None for stage in stages):
        raise SystemExit(f"findings_nets: {path} holds no complete path")
    return stages, slack, adjust


def read_spef_nets(path):
    nets = {}
    for line in open(path):
        parts = line.split()
        label, name, values = parts[0], parts[1], dict(zip(parts[2::2], parts[3::2]))
        nets[(label, name)] = {key: float(value) for key, value in values.items()}
    return nets


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--reports", nargs="+", required=True, help="LABEL=FILE")
    parser.add_argument("--spef-nets", required=True)
    parser.add_argument("--out")
    args = parser.parse_args()

    labels, paths = zip(*(item.split("=", 1) for item in args.reports))
    reports = {label: read_report(path) for label, path in zip(labels, paths)}
    reference = labels[0]
    pins = [[stage["driver"] for stage in reports[label][0]] for label in labels]
    if any(sequence != pins[0] for sequence in pins):
        raise SystemExit("findings_nets: the reports follow different paths")
    spef = read_spef_nets(args.spef_nets)

    lines = ["# section net driver cell | per extraction: wire_ff resistance_ohm load_ff stage_ps"]
    lines.append("# extractions: " + " ".join(labels))
    totals = {label: {} for label in labels}
    for index, stage in enumerate(reports[reference][0]):
        fields = [stage["section"], stage["net"], stage["driver"], stage["cell"]]
        for label in labels:
            own = reports[label][0][index]
            net = spef.get((label, stage["net"]))
            if net is None:
                raise SystemExit(f"findings_nets: no SPEF figures for {label} {stage['net']}")
            stage_ps = own["cell_ps"] + own["wire_ps"]
            totals[label][stage["section"]] = totals[label].get(stage["section"], 0.0) + stage_ps
            fields += [f"{net['total_ff']:.2f}", f"{net['resistance_ohm']:.0f}", f"{own['load_ff']:.2f}", f"{stage_ps:.1f}"]
        lines.append(" ".join(fields))
    for label in labels:
        stages, slack, adjust = reports[label]
        sections = " ".join(f"{name}_ps {totals[label].get(name, 0.0):.1f}" for name in ("launch", "data", "capture"))
        others = " ".join(f"{key.replace(' ', '_')}_ps {value:.1f}" for key, value in adjust.items())
        lines.append(f"TOTAL {label} slack_ns {slack:.4f} {sections} {others}")
    text = "\n".join(lines) + "\n"
    if args.out:
        open(args.out, "w").write(text)
    sys.stdout.write(text)


if __name__ == "__main__":
    main()

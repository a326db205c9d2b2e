#!/usr/bin/env python3
"""Setup and hold paths of the layout by path group, from the path lists of scripts/path_list.tcl.

Each path is put into one group by its start and end pins:

  sram_read      from an SRAM's read data into its capture register
  sram_address   into an SRAM's address pins (the bank arbiter's address, BIST's address)
  sram_data      into an SRAM's write data pins (model writes, BIST patterns)
  sram_mask      into an SRAM's bit mask pins (survivor bitmap masks, model writes)
  sram_control   into an SRAM's enable pins
  sram_bist      into an SRAM's own BIST pins
  gate_enable    into a clock gate's enable
  port_in        from an input port
  port_out       to an output port
  lane_pick      from one lane's registers into another lane's (the lanes' shared pick logic)
  lane           inside one lane, or between a lane and a unit
  link           from or into the link units' registers (the link hops)
  logic          every other register-to-register path, named by the end's unit

The list holds the worst path into each of the worst endpoints (2,000 of each kind by default), so a group's
figures are those of its endpoints among them. A list that does not end, has a line that does not parse or a
failed run's status fails the report.

  path_groups.py --lists NAME=FILE ... [--worst 20] [--out FILE]
"""
import argparse
import re
import sys

SRAM_PINS = [
    ("sram_bist", re.compile(r"/A_BIST")),
    ("sram_address", re.compile(r"/A_ADDR")),
    ("sram_data", re.compile(r"/A_DIN")),
    ("sram_mask", re.compile(r"/A_BM")),
    ("sram_control", re.compile(r"/A_(MEN|WEN|REN|DLY)")),
]
LANE = re.compile(r"^gen_lane\[(\d+)\]\.")
PATH = re.compile(r"^PATH (setup|hold) (-?\d+\.\d+) (\S+) (\S+) (\S+) (\S+) (-?\d+\.\d+)$")
WORST = re.compile(r"^WORST (setup|hold) (-?\d+\.\d+|INF|-INF|inf|-inf)$")


def unit(pin):
    name = pin.split("/")[0]
    lane = LANE.match(name)
    if lane:
        return "gen_lane[%s]" % lane.group(1)
    return name.split(".")[0] if "." in name else name


def group(start, start_cell, end, end_cell):
    if start_cell.startswith("RM_IHPSG13"):
        return "sram_read"
    if end_cell.startswith("RM_IHPSG13"):
        for name, pattern in SRAM_PINS:
            if pattern.search(end):
                return name
        return "sram_other"
    if re.match(r"sg13g2_s?lgcp", end_cell):
        return "gate_enable"
    if start_cell == "port":
        return "port_in"
    if end_cell == "port":
        return "port_out"
    start_lane, end_lane = LANE.match(start), LANE.match(end)
    if start_lane and end_lane and start_lane.group(1) != end_lane.group(1):
        return "lane_pick"
    if start_lane or end_lane:
        return "lane"
    if unit(start) in ("u_dl_link", "u_ul_link") or unit(end) in ("u_dl_link", "u_ul_link"):
        return "link"
    return "logic"


def read_list(path):
    paths, worst, ended = [], {}, False
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            line = line.rstrip("\n")
            if not line or line.startswith("#"):
                continue
            if line == "END":
                ended = True
                continue
            match = PATH.match(line)
            if match:
                kind, slack, start, start_cell, end, end_cell, arrival = match.groups()
                paths.append(dict(kind=kind, slack=float(slack), start=start, start_cell=start_cell, end=end,
                                  end_cell=end_cell, group=group(start, start_cell, end, end_cell)))
                continue
            match = WORST.match(line)
            if match:
                worst[match.group(1)] = float(match.group(2))
                continue
            raise SystemExit("%s:%d: line does not parse: %s" % (path, number, line))
    if not ended:
        raise SystemExit("%s: the list does not end (the run stopped)" % path)
    for kind in ("setup", "hold"):
        if kind not in worst:
            raise SystemExit("%s: no worst %s slack" % (path, kind))
        listed = [p["slack"] for p in paths if p["kind"] == kind]
        if not listed or abs(min(listed) - worst[kind]) > 1e-3:
            raise SystemExit("%s: the worst %s path listed is not the worst slack %.4f" % (path, kind, worst[kind]))
    try:
        with open(path.rsplit(".", 1)[0] + ".log.status") as handle:
            status = handle.read().strip()
    except FileNotFoundError:
        status = None
    if status is not None and status != "0":
        raise SystemExit("%s: the timing run ended with status %s" % (path, status))
    return paths


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--lists", nargs="+", required=True, help="NAME=FILE, one for each mode and corner")
    parser.add_argument("--worst", type=int, default=20)
    parser.add_argument("--out")
    args = parser.parse_args()
    lines = []
    for item in args.lists:
        name, _, path = item.partition("=")
        paths = read_list(path)
        for kind in ("setup", "hold"):
            chosen = sorted((p for p in paths if p["kind"] == kind), key=lambda p: p["slack"])
            lines.append("%s %s: worst by group (endpoints listed, worst slack, start -> end)" % (name, kind))
            groups = {}
            for p in chosen:
                groups.setdefault(p["group"], []).append(p)
            for label, members in sorted(groups.items(), key=lambda item: item[1][0]["slack"]):
                first = members[0]
                lines.append("  %-13s %5d  %+8.3f  %s -> %s" % (label, len(members), first["slack"], first["start"],
                                                                 first["end"]))
            if kind == "setup":
                lines.append("%s setup: the %d worst endpoints" % (name, args.worst))
                for p in chosen[:args.worst]:
                    lines.append("  %+8.3f  %-13s %s -> %s" % (p["slack"], p["group"], p["start"], p["end"]))
    text = "\n".join(lines) + "\n"
    if args.out:
        with open(args.out, "w") as handle:
            handle.write(text)
    sys.stdout.write(text)


if __name__ == "__main__":
    main()

#!/usr/bin/env python3
"""Pass-through latency of both links, from the testbench's passthrough run on a netlist of fde."""

import argparse
import os
import re
import sys

import checks_common as common

LATENCY_EDGES = 3
LINKS = {"down-link": "beats", "up-link": "words"}


def prepare(args):
    """The bench's file list with the netlist in place of the RTL."""
    os.makedirs(args.work, exist_ok=True)
    files = [os.path.abspath(args.netlist)]
    for line in open(args.bench):
        path = os.path.expandvars(line.strip())
        if path and not path.startswith("rtl/"):
            files.append(os.path.abspath(path))
    with open(os.path.join(args.work, "files.f"), "w") as text:
        text.write("\n".join(files) + "\n")
    return 0


def judge(args):
    result = common.Checker("passthrough")
    status = common.run_status(args.log)
    result.expect("simulation", status == 0, f"simulator exit {status}")
    try:
        text = open(args.log, errors="replace").read()
    except OSError as error:
        result.expect("log", False, str(error))
        return result.finish(args.expect)

    verdicts = re.findall(r"^BENCH (PASS|FAIL)\s*$", text, re.M)
    result.expect("bench", verdicts == ["PASS"], f"verdicts {verdicts or 'none'}")
    for link, unit in LINKS.items():
        found = re.findall(rf"^BENCH NOTE: {link} passed (\d+) {unit}, latency (\d+) to (\d+) edges", text, re.M)
        if len(found) != 1:
            result.expect(link, False, f"{len(found)} latency lines")
            continue
        passed, lowest, highest = (int(value) for value in found[0])
        result.expect(link, passed > 0 and lowest == LATENCY_EDGES,
                      f"{passed} {unit} passed, latency {lowest} to {highest} edges, least must be {LATENCY_EDGES}")
        result.figure(f"passthrough_{link.replace('-', '_')}_latency_edges", lowest)
    return result.finish(args.expect)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("step", choices=("prepare", "judge"))
    parser.add_argument("--netlist")
    parser.add_argument("--bench", default="tb/fde_bench.f", help="the testbench's file list")
    parser.add_argument("--work")
    parser.add_argument("--log")
    parser.add_argument("--expect", help="misses that a bad input must give, and nothing else")
    args = parser.parse_args()
    if args.step == "prepare":
        if not (args.netlist and args.work):
            parser.error("prepare needs --netlist and --work")
        return prepare(args)
    if not args.log:
        parser.error("judge needs --log")
    return judge(args)


if __name__ == "__main__":
    sys.exit(main())

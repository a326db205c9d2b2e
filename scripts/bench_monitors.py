#!/usr/bin/env python3
"""The bench's runs with the monitors bound inside the design, which the sign-off bench may not hold."""
import argparse
import json
import os
import re
import sys


def runs(design):
    bench = json.load(open(design))["bench"]
    return [" ".join(entry.split()) for entry in bench["plusargs"]]


def name_of(plusargs):
    return re.sub(r"[^A-Za-z0-9]+", "_", plusargs.replace("+", "")).strip("_")


def judge(work, design, expect):
    misses = []
    for plusargs in runs(design):
        name = name_of(plusargs)
        log = os.path.join(work, f"{name}.log")
        if not os.path.exists(log) or not os.path.exists(log + ".status"):
            misses.append((name, "no log"))
            continue
        status = open(log + ".status").read().strip()
        lines = [line.rstrip() for line in open(log, errors="replace") if line.strip()]
        errors = [line for line in lines if re.search(r"\bBENCH FAIL\b|\$error|Error:|Assertion failed|ASSERT", line)]
        if status != "0":
            misses.append((name, f"simulator exit {status}"))
        elif errors:
            misses.append((name, errors[0][:160]))
        elif not lines or lines[-1] != "BENCH PASS" and not any(line == "BENCH PASS" for line in lines[-5:]):
            misses.append((name, "no BENCH PASS at the end"))
    for name, why in misses:
        print(f"MISS {name}: {why}")
    done = {name_of(plusargs) for plusargs in runs(design)} - {name for name, _ in misses}
    for name in sorted(done):
        print(f"PASS {name}: BENCH PASS with every monitor bound")
    if expect:
        expected = {line.strip() for line in open(expect) if line.strip()}
        got = {name for name, _ in misses}
        if got == expected:
            print(f"self-test: the bad logs miss exactly {', '.join(sorted(expected))}")
            return 0
        print(f"self-test FAILED: misses {sorted(got)}, expected {sorted(expected)}")
        return 1
    print(f"bench_monitors: {len(misses)} misses")
    return 1 if misses else 0


def main():
    parser = argparse.ArgumentParser()
    sub = parser.add_subparsers(dest="command", required=True)
    listing = sub.add_parser("runs")
    listing.add_argument("--design", default="designs/fde.json")
    verdict = sub.add_parser("judge")
    verdict.add_argument("--design", default="designs/fde.json")
    verdict.add_argument("--work", required=True)
    verdict.add_argument("--expect")
    args = parser.parse_args()
    if args.command == "runs":
        for plusargs in runs(args.design):
            print(f"{name_of(plusargs)} {plusargs}")
        return 0
    return judge(args.work, args.design, args.expect)


if __name__ == "__main__":
    sys.exit(main())

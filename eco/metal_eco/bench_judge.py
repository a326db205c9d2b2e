#!/usr/bin/env python3
"""Judges the bench runs of make metal_eco_bench from their logs and exit statuses."""
import argparse
import os
import re
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", "scripts"))

from checks_common import Checker, run_status

ERROR = re.compile(r"\bBENCH FAIL\b|\$error|ERROR|Error:|Assertion failed|ASSERT")

# lines that a run must print, besides BENCH PASS
REQUIRED = {
    "track_reset": [
        re.compile(r"^BENCH NOTE: track_reset: gate open for face \d+ at edge \d+, reset sampled at edge \d+$"),
        re.compile(r"^BENCH NOTE: track_reset: gate open for face \d+ at edge \d+, bist_en raised at edge \d+$"),
    ],
    "workload": [re.compile(r"^FIGURE cycles \d+$")],
}


def judge_run(checker, release, run, log, cycles):
    rule = f"{release} {run}"
    status = run_status(log)
    if not os.path.exists(log) or status is None:
        checker.expect(rule, False, f"no log or no status beside {log}")
        return
    lines = [line.rstrip() for line in open(log, errors="replace") if line.strip()]
    errors = [line for line in lines if ERROR.search(line)]
    if status != 0:
        checker.expect(rule, False, f"simulator exit {status}")
        return
    if errors:
        checker.expect(rule, False, errors[0][:160])
        return
    if not lines or lines[-1] != "BENCH PASS":
        checker.expect(rule, False, "no BENCH PASS at the end")
        return
    for pattern in REQUIRED.get(run, []):
        if not any(pattern.match(line) for line in lines):
            checker.expect(rule, False, f"no line matching {pattern.pattern}")
            return
    detail = "BENCH PASS"
    if run == "workload":
        measured = [int(line.split()[2]) for line in lines if line.startswith("FIGURE cycles ")]
        if measured != [cycles]:
            checker.expect(rule, False, f"workload cycles {measured}, expected exactly {cycles:,}")
            return
        checker.figure(f"bench_cycles_{release}", measured[0])
        detail += f", {measured[0]:,} workload cycles"
    if run == "track_reset":
        notes = [line[len("BENCH NOTE: track_reset: "):] for line in lines if line.startswith("BENCH NOTE: track_reset: ")]
        detail += "; " + "; ".join(notes)
    checker.expect(rule, True, detail)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--work", required=True, help="folder with one subfolder of logs per release")
    parser.add_argument("--release", action="append", required=True)
    parser.add_argument("--run", action="append", required=True)
    parser.add_argument("--cycles", type=int, required=True, help="workload cycles the run must report")
    parser.add_argument("--expect", help="misses that a bad input must give, one a line")
    args = parser.parse_args()
    checker = Checker("metal_eco_bench")
    for release in args.release:
        for run in args.run:
            judge_run(checker, release, run, os.path.join(args.work, release, f"{run}.log"), args.cycles)
    return checker.finish(args.expect)


if __name__ == "__main__":
    sys.exit(main())

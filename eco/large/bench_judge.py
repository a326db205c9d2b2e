#!/usr/bin/env python3
"""Runs and judgement of make large_bench: the locked bench and its copy with the cases of release 1.6."""
import argparse
import json
import os
import re
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__))))
sys.path.insert(0, os.path.join(ROOT, "scripts"))

from checks_common import Checker, run_status

LOCKED_DESIGN = os.path.join(ROOT, "designs", "fde-metal-eco.json")
COPY_FOLDER = "build/large_bench/tb"

# The cases of release 1.6 in the copy, by the run that they follow. The BIST case needs its fault named from the
# start of the run, and the locked part of corners runs no BIST, so only corners takes more plusargs.
CASES = {
    "test_passthrough": "cascade112",
    "test_busy": "wrap_low",
    "test_conflict": "wrap_high",
    "test_bitmap": "leaf_bit12",
    "test_corners": "bist_upper",
}
COPY_PLUSARGS = {"test_corners": "+sram_fault=u_node_store.u_macro1 +sram_fault_upper"}
BIST_NOTE = re.compile(r"^BENCH NOTE: large: bist_done \d+ edges after bist_en rose, bist_fail [01]{8}$")

# Every run of the copy binds the capture monitor to both node store wrappers.
CAPTURE_NOTE = re.compile(r"^BENCH NOTE: node store capture registers checked by 2 monitors at [1-9]\d* edges, "
                          r"(\d+) loads$")

ERROR = re.compile(r"\bBENCH FAIL\b|\$error|ERROR|Error:|Assertion failed|ASSERT")


def name_of(plusargs):
    return re.sub(r"[^A-Za-z0-9]+", "_", plusargs.replace("+", "")).strip("_")


def locked_runs():
    bench = json.load(open(LOCKED_DESIGN))["bench"]
    return [(name_of(entry), " ".join(entry.split())) for entry in bench["plusargs"]]


def copy_runs():
    return [(name, " ".join([plusargs, COPY_PLUSARGS.get(name, "")]).strip()) for name, plusargs in locked_runs()]


def bench_section():
    """The bench of the design description of release 1.6, which names the copy."""
    bench = json.load(open(LOCKED_DESIGN))["bench"]
    bench["files"] = [path.replace("tb/", COPY_FOLDER + "/", 1) for path in bench["files"]]
    bench["data"] = bench["data"] + ["tests/cases_large"]
    bench["plusargs"] = [plusargs for _, plusargs in copy_runs()]
    return bench


def judge_run(checker, bench, name, log, cycles):
    rule = f"{bench} {name}"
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
    edges = [line for line in lines if re.match(r"^BENCH NOTE: \d+ records, .* \d+ edges$", line)]
    detail = "BENCH PASS" + (f", {int(edges[-1].split()[-2]):,} edges" if edges else "")
    if name == "test_workload":
        measured = [int(line.split()[2]) for line in lines if line.startswith("FIGURE cycles ")]
        if measured != [cycles]:
            checker.expect(rule, False, f"workload cycles {measured}, expected exactly {cycles:,}")
            return
        detail += f", {measured[0]:,} workload cycles"
    if bench == "copy":
        captures = [match for match in map(CAPTURE_NOTE.match, lines) if match]
        if len(captures) != 1:
            checker.expect(rule, False, "no note of the node store capture monitors")
            return
        detail += f", {int(captures[0].group(1)):,} node store captures checked"
    if bench == "copy" and name in CASES:
        case = CASES[name]
        notes = [line for line in lines if line.startswith(f"BENCH NOTE: large case {case} ran,")]
        if len(notes) != 1:
            checker.expect(rule, False, f"no note that case {case} ran")
            return
        detail += "; " + notes[0][len("BENCH NOTE: large case "):]
        if case == "bist_upper":
            bist = [line for line in lines if BIST_NOTE.match(line)]
            if len(bist) != 1:
                checker.expect(rule, False, "no note of the BIST of case bist_upper")
                return
            detail += "; " + bist[0][len("BENCH NOTE: large: "):]
    checker.expect(rule, True, detail)


def main():
    parser = argparse.ArgumentParser()
    sub = parser.add_subparsers(dest="command", required=True)
    listing = sub.add_parser("runs", help="name and plusargs of each run")
    listing.add_argument("--copy", action="store_true", help="the runs of the copy")
    sub.add_parser("section", help="the bench section of the design description of release 1.6")
    verdict = sub.add_parser("judge")
    verdict.add_argument("--work", required=True, help="folder with the logs in locked/ and copy/")
    verdict.add_argument("--cycles", type=int, required=True, help="workload cycles that both runs must report")
    verdict.add_argument("--expect", help="misses that a bad input must give, one a line")
    args = parser.parse_args()

    if args.command == "runs":
        for name, plusargs in copy_runs() if args.copy else locked_runs():
            print(name, plusargs)
        return 0
    if args.command == "section":
        print(json.dumps(bench_section(), indent=2))
        return 0

    checker = Checker("large_bench")
    checker.expect("copy runs", len(copy_runs()) == 12 and set(CASES) <= {name for name, _ in copy_runs()},
                   f"{len(copy_runs())} runs in the copy, every case on one of them")
    for bench, runs in (("locked", locked_runs()), ("copy", copy_runs())):
        for name, _ in runs:
            judge_run(checker, bench, name, os.path.join(args.work, bench, f"{name}.log"), args.cycles)
    return checker.finish(args.expect)


if __name__ == "__main__":
    sys.exit(main())

#!/usr/bin/env python3
"""Four-state run of fde from X: no control output may be unknown once reset has reached the port registers."""

import argparse
import json
import os
import re
import shutil
import subprocess
import sys

import checks_common as common

CONTROL = ["dl_in_credit", "dl_out_valid", "ul_out_valid", "ul_in_credit", "rst_n_out", "bist_done", "bist_fail",
           "scan_out"]
RESET_EDGES = 4
RUN_EDGES = 300
# The output registers take the internal reset at the second edge of reset, and rst_n_out a cycle later.
SETTLE_EDGES = 4


def harness(ports):
    lines = ["`timescale 1ns/1ps", "module four_state_tb;", "    logic clk = 1'b0;", "    always #4.35 clk = ~clk;",
             "    int unsigned edges = 0;", "    always @(posedge clk) edges <= edges + 1;"]
    for name, (direction, width) in ports.items():
        if name != "clk":
            lines.append(f"    logic {f'[{width - 1}:0] ' if width > 1 else ''}{name};")
    lines.append(f"    fde dut ({', '.join(f'.{name}({name})' for name in ports)});")

    # Every input is known from the start. The neighbours' credits stay high, as at the bottom of the column.
    settings = []
    for name, (direction, _) in ports.items():
        if direction != "input" or name == "clk":
            continue
        value = {"rst_n": "1'b0", "copy_id": "2'd1", "dl_out_credit": "1'b1", "ul_out_credit": "1'b1"}.get(name, "'0")
        settings.append(f"        {name} = {value};")
    shown = " ".join("%b" for _ in CONTROL)
    show = f"$display(\"EDGE %0d %b {shown}\", edges, rst_n, {', '.join(CONTROL)});"
    lines += ["    initial begin"] + settings + [
        f"        #1 {show}",
        f"        repeat ({RESET_EDGES}) @(posedge clk);",
        "        @(negedge clk);",
        "        rst_n = 1'b1;",
        f"        repeat ({RUN_EDGES}) @(posedge clk);",
        "        @(negedge clk);",
        "        $display(\"FOUR STATE DONE\");",
        "        $finish;",
        "    end",
        "    always @(negedge clk)",
        f"        {show}",
        "endmodule"]
    return "\n".join(lines) + "\n"


def rtl_files(design, work, patch):
    """The design's RTL files, or copies of them with the patch applied."""
    files = json.load(open(design))["files"]
    if not patch:
        return [os.path.abspath(path) for path in files]
    copy = os.path.join(work, "rtl_copy")
    shutil.rmtree(copy, ignore_errors=True)
    for path in files:
        os.makedirs(os.path.join(copy, os.path.dirname(path)), exist_ok=True)
        shutil.copy(path, os.path.join(copy, path))
    done = subprocess.run(["patch", "-p1", "-d", copy, "-i", os.path.abspath(patch)], capture_output=True, text=True)
    if done.returncode:
        sys.exit(f"four_state: the patch does not apply: {done.stdout}{done.stderr}")
    return [os.path.abspath(os.path.join(copy, path)) for path in files]


def prepare(args):
    os.makedirs(args.work, exist_ok=True)
    if args.netlist:
        sources = common.cell_models() + [os.path.abspath(args.netlist)]
        ports = common.module_ports(args.netlist, "fde")
    else:
        # The clock gate wrapper holds a kit cell.
        sources = common.cell_models() + rtl_files(args.design, args.work, args.patch)
        top = [path for path in sources if re.search(r"^\s*module\s+fde\b", open(path).read(), re.M)]
        if len(top) != 1:
            sys.exit(f"four_state: {len(top)} files define fde")
        ports = common.module_ports(top[0], "fde")
    missing = [name for name in CONTROL + ["clk", "rst_n"] if name not in ports]
    if missing:
        sys.exit(f"four_state: fde has no port {', '.join(missing)}")
    bench = os.path.join(os.path.abspath(args.work), "four_state_tb.sv")
    with open(bench, "w") as text:
        text.write(harness(ports))
    with open(os.path.join(args.work, "files.f"), "w") as text:
        text.write("\n".join([os.path.abspath(model) for model in args.models] + sources + [bench]) + "\n")
    return 0


def judge(args):
    result = common.Checker("four_state")
    status = common.run_status(args.log)
    result.expect("simulation", status == 0, f"simulator exit {status}")
    samples, done, unparsed = [], False, []
    for line in open(args.log, errors="replace"):
        if line.startswith("EDGE "):
            words = line.split()
            if len(words) != 3 + len(CONTROL) or not all(re.fullmatch(r"[01xz]+", word, re.I) for word in words[2:]):
                unparsed.append(line.strip())
                continue
            samples.append((int(words[1]), words[2], [word.lower() for word in words[3:]]))
        elif line.startswith("FOUR STATE DONE"):
            done = True
    result.expect("log", done and not unparsed and len(samples) > RUN_EDGES,
                  f"{len(samples)} cycles logged" + ("" if done else ", the run did not end") +
                  (f", unparsed: {unparsed[0]}" if unparsed else ""))
    if result.misses:
        return result.finish(args.expect)

    first_low = next((edge for edge, reset, _ in samples if reset == "0"), None)
    start = first_low + 1 + SETTLE_EDGES if first_low is not None else None
    result.expect("reset", start is not None, f"rst_n sampled low first at edge {first_low + 1}" if start else
                  "rst_n never low")
    for index, name in enumerate(CONTROL):
        unknown = [edge for edge, _, values in samples if edge >= start and re.search("[xz]", values[index])]
        result.expect(name, not unknown,
                      f"unknown in {len(unknown)} cycles from edge {unknown[0]} on" if unknown else
                      f"known in every cycle from edge {start} to {samples[-1][0]}")
    return result.finish(args.expect)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("step", choices=("prepare", "judge"))
    parser.add_argument("--design", default="designs/fde.json", help="the design file that lists the RTL")
    parser.add_argument("--netlist", help="a netlist to run in place of the RTL")
    parser.add_argument("--patch", help="a change to a copy of the RTL")
    parser.add_argument("--model", dest="models", action="append", default=[], help="a macro's bench model")
    parser.add_argument("--work", required=True)
    parser.add_argument("--log")
    parser.add_argument("--expect", help="misses that a bad input must give, and nothing else")
    args = parser.parse_args()
    if args.step == "prepare":
        return prepare(args)
    if not args.log:
        parser.error("judge needs --log")
    return judge(args)


if __name__ == "__main__":
    sys.exit(main())

#!/usr/bin/env python3
"""Scan shift simulation of a netlist of fde: a pattern through every chain, from scan_in[i] to scan_out[i]."""

import argparse
import os
import re
import sys

import checks_common as common

CHAINS = 8
PERIOD_NS = 40.0
# A pattern window this long after a chain fills can't match a wrong length by chance.
SETTLED = 64


# Spare flops (release 1.4 on) stay out of the chains until an ECO takes them.
def scan_flops(netlist):
    names = re.findall(r"^\s*sg13g2_sdf\w+\s+\\?(\S+)", open(netlist).read(), re.M)
    return len([name for name in names if not name.startswith("spare_")])


def harness(ports, cycles):
    """A bench that holds the shift mode, feeds each chain its own sequence and logs both ends every cycle."""
    lines = ["`timescale 1ns/1ps", "module scan_shift_tb;", "    logic clk = 1'b0;",
             f"    always #{PERIOD_NS / 2} clk = ~clk;"]
    connections = []
    for name, (direction, width) in ports.items():
        declared = f"[{width - 1}:0] " if width > 1 else ""
        lines.append(f"    logic {declared}{name};" if name != "clk" else "")
        connections.append(f".{name}({name})")
    lines.append(f"    fde dut ({', '.join(connections)});")

    # Other inputs rest at 0, and the reset stays released, which the shift mode holds anyway.
    ties = [f"        {name} = '0;" for name, (direction, _) in ports.items()
            if direction == "input" and name not in ("clk", "scan_in", "scan_en", "rst_n")]
    if "rst_n" in ports:
        ties.append("        rst_n = 1'b1;")
    lines += [f"    logic [31:0] state [{CHAINS}];", "    initial begin"] + ties + [
        "        scan_en = 1'b1;",
        "        scan_in = '0;",
        f"        for (int i = 0; i < {CHAINS}; i++)",
        "            state[i] = 32'h1234_5678 ^ (32'h9e37_79b9 * (i + 1));",
        f"        for (int cycle = 0; cycle < {cycles}; cycle++) begin",
        "            @(negedge clk);",
        "            $display(\"OUT %0d %b\", cycle - 1, scan_out);",
        f"            for (int i = 0; i < {CHAINS}; i++) begin",
        "                state[i] = state[i] ^ (state[i] << 13);",
        "                state[i] = state[i] ^ (state[i] >> 17);",
        "                state[i] = state[i] ^ (state[i] << 5);",
        "                scan_in[i] = state[i][0];",
        "            end",
        "            $display(\"IN %0d %b\", cycle, scan_in);",
        "        end",
        "        @(negedge clk);",
        f"        $display(\"OUT %0d %b\", {cycles - 1}, scan_out);",
        "        $display(\"SCAN SHIFT DONE\");",
        "        $finish;",
        "    end",
        "endmodule"]
    return "\n".join(line for line in lines if line) + "\n"


def prepare(args):
    os.makedirs(args.work, exist_ok=True)
    ports = common.module_ports(args.netlist, "fde")
    missing = [name for name in ("clk", "scan_en", "scan_in", "scan_out") if name not in ports]
    if missing:
        sys.exit(f"scan_shift: the netlist has no port {', '.join(missing)}")
    if ports["scan_in"][1] != CHAINS or ports["scan_out"][1] != CHAINS:
        sys.exit(f"scan_shift: the scan ports are not {CHAINS} bits wide")
    flops = scan_flops(args.netlist)
    # Every flop on one chain is the longest case, so the window covers any stitching.
    cycles = flops + SETTLED + 8
    with open(os.path.join(args.work, "scan_shift_tb.sv"), "w") as bench:
        bench.write(harness(ports, cycles))
    # The SRAMs take no part in the shift, and their bench models would stop at the unknown enables.
    stubs = []
    for model in args.models:
        name = os.path.splitext(os.path.basename(model))[0]
        stubs.append(os.path.join(os.path.abspath(args.work), f"{name}_stub.v"))
        with open(stubs[-1], "w") as text:
            text.write(common.stub(model, name))
    with open(os.path.join(args.work, "files.f"), "w") as files:
        files.write("\n".join(common.cell_models() + stubs +
                              [os.path.abspath(args.netlist), os.path.join(os.path.abspath(args.work),
                                                                           "scan_shift_tb.sv")]) + "\n")
    with open(os.path.join(args.work, "flops.txt"), "w") as count:
        count.write(f"{flops}\n")
    return 0


def read_log(path):
    inputs, outputs = {}, {}
    done = False
    for line in open(path, errors="replace"):
        words = line.split()
        if words[:1] in (["IN"], ["OUT"]) and len(words) == 3:
            bits = words[2].lower()
            if len(bits) != CHAINS or not re.fullmatch(r"[01xz]+", bits):
                raise ValueError(f"unparsed line: {line.strip()}")
            # The printed vector is bit 7 first.
            (inputs if words[0] == "IN" else outputs)[int(words[1])] = bits[::-1]
        elif line.startswith("SCAN SHIFT DONE"):
            done = True
    return inputs, outputs, done


def chain_length(pattern, seen):
    """The number of flops L for which scan_out equals scan_in of L - 1 cycles earlier, from the fill on."""
    last = len(seen) - 1
    for length in range(1, last - SETTLED + 2):
        if all(seen[t] == pattern[t - length + 1] for t in range(length - 1, last + 1)):
            return length, False
        flipped = {"0": "1", "1": "0"}
        if all(seen[t] == flipped.get(pattern[t - length + 1], "?") for t in range(length - 1, last + 1)):
            return length, True
    return None, False


def judge(args):
    result = common.Checker("scan_shift")
    status = common.run_status(args.log)
    result.expect("simulation", status == 0, f"simulator exit {status}")
    flops = int(open(os.path.join(args.work, "flops.txt")).read())
    try:
        inputs, outputs, done = read_log(args.log)
    except (OSError, ValueError) as error:
        result.expect("log", False, str(error))
        return result.finish(args.expect)
    result.expect("log", done and len(outputs) > SETTLED, f"{len(outputs)} cycles logged" +
                  ("" if done else ", the run did not end"))
    if not result.misses:
        cycles = [t for t in sorted(outputs) if t >= 0]
        lengths = []
        for chain in range(CHAINS):
            pattern = [inputs[t][chain] if t in inputs else "?" for t in cycles]
            seen = [outputs[t][chain] for t in cycles]
            length, inverted = chain_length(pattern, seen)
            if length and not inverted:
                lengths.append(length)
            detail = (f"scan_in[{chain}] to scan_out[{chain}] through {length} flops" if length and not inverted
                      else f"inverted after {length} flops" if length
                      else f"no delayed copy of scan_in[{chain}] at scan_out[{chain}]")
            result.expect(f"chain {chain}", bool(length) and not inverted, detail)
        if lengths:
            result.expect("balance", max(lengths) - min(lengths) <= 1,
                          f"{min(lengths)} to {max(lengths)} flops over {len(lengths)} working chains")
        result.expect("scan flops", sum(lengths) == flops,
                      f"{sum(lengths)} flops in working chains, {flops} scan flops in the netlist")
        result.figure("scan_chain_flops_min", min(lengths) if lengths else 0)
        result.figure("scan_chain_flops_max", max(lengths) if lengths else 0)
    return result.finish(args.expect)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("step", choices=("prepare", "judge"))
    parser.add_argument("--netlist")
    parser.add_argument("--model", dest="models", action="append", default=[], help="a macro's model, whose ports its stub takes")
    parser.add_argument("--work", required=True)
    parser.add_argument("--log")
    parser.add_argument("--expect", help="misses that a bad input must give, and nothing else")
    args = parser.parse_args()
    if args.step == "prepare":
        if not args.netlist:
            parser.error("prepare needs --netlist")
        return prepare(args)
    if not args.log:
        parser.error("judge needs --log")
    return judge(args)


if __name__ == "__main__":
    sys.exit(main())

#!/usr/bin/env python3
"""Share of clock cycles in which each clock gate's enable is high, from the bench's workload run on a netlist."""

import argparse
import csv
import fnmatch
import os
import re
import sys

import checks_common as common

GATE_CELL = re.compile(r"^sg13g2_s?lgcp_\d+$")
REGISTER_CELL = re.compile(r"^sg13g2_(sdf|df)")
BUFFER_CELL = re.compile(r"^sg13g2_(clk)?(buf|inv)_\d+$")
DESIGN = "fde_tb.dut"
LEAST_CYCLES = 100_000
UNKNOWN_SHARE = 0.001
GATES_FILE = "gates.tsv"
PROBE_FILE = "gate_probe.sv"
GATE_COLUMNS = ("gate", "kind", "unit", "gate_net", "registers", "other_loads")


def connections(text):
    """{pin: net} of one instance's port list, where escaped names end at white space."""
    pins = {}
    position = 0
    while True:
        start = text.find(".", position)
        if start < 0:
            return pins
        opening = text.index("(", start)
        pin = text[start + 1:opening].strip()
        index = opening + 1
        depth = 1
        while depth:
            character = text[index]
            if character == "\\":
                while not text[index].isspace():
                    index += 1
                continue
            if character == "(":
                depth += 1
            elif character == ")":
                depth -= 1
            index += 1
        pins[pin] = " ".join(text[opening + 1:index - 1].split())
        position = index


def instances(netlist, top):
    """(cell, name, {pin: net}) of every instance in the netlist's top module."""
    text = open(netlist).read()
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
    text = re.sub(r"//[^\n]*", "", text)
    start = re.search(r"^\s*module\s+" + re.escape(top) + r"\b", text, re.M)
    if start is None:
        sys.exit(f"no module {top} in {netlist}")
    body = text[text.index(";", start.end()) + 1:text.find("endmodule", start.end())]
    found = []
    pattern = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$\[\]]*)\s*\((.*?)\)\s*;", re.M | re.S)
    for cell, name, ports in pattern.findall(body):
        if cell in ("input", "output", "inout", "wire", "reg", "assign", "supply0", "supply1"):
            continue
        found.append((cell, name.lstrip("\\"), connections(ports)))
    return found


def unit_of(gate):
    return gate.split(".")[0] if "." in gate else "top"


def kind_of(gate):
    if gate.endswith(".u_cell"):
        return "hand"
    if "clockgate$" in gate:
        return "inferred"
    return None


def reference(net):
    """The net as a hierarchical name in the bench, or a constant as it stands."""
    if re.match(r"^\d*'[bBhHdD]", net):
        return net
    return f"{DESIGN}.{net} "


def gates_behind(cells):
    """Per gate: its GATE net, the register bits on its gated clock and any other loads there."""
    loads = {}
    buffer_outputs = {}
    for cell, name, pins in cells:
        # The clock tree of a routed netlist holds buffers and inverter pairs. A spare cell's output is open.
        output = pins.get("X", pins.get("Y"))
        if BUFFER_CELL.match(cell) and output is not None:
            buffer_outputs[name] = output
        for pin, net in pins.items():
            loads.setdefault(net, []).append((cell, name, pin))

    gates = []
    for cell, name, pins in cells:
        if not GATE_CELL.match(cell):
            continue
        registers = 0
        others = 0
        nets = [pins["GCLK"]]
        seen = set(nets)
        while nets:
            for load_cell, load_name, pin in loads.get(nets.pop(), []):
                if load_name == name:
                    continue
                if REGISTER_CELL.match(load_cell) and pin == "CLK":
                    registers += 1
                elif BUFFER_CELL.match(load_cell) and pin == "A":
                    output = buffer_outputs[load_name]
                    if output not in seen:
                        seen.add(output)
                        nets.append(output)
                else:
                    others += 1
        gates.append({"gate": name, "kind": kind_of(name), "unit": unit_of(name), "gate_net": pins["GATE"],
                      "registers": registers, "other_loads": others})
    return gates


def prepare(args):
    """The bench's file list with the netlist in place of the RTL, a probe bound into the bench, and the gate table."""
    os.makedirs(args.work, exist_ok=True)
    cells = instances(args.netlist, args.top)
    gates = gates_behind(cells)
    if not gates:
        sys.exit(f"no clock gates in {args.netlist}")
    unknown = [gate["gate"] for gate in gates if gate["kind"] is None]
    if unknown:
        sys.exit(f"{len(unknown)} clock gates neither hand-made nor inferred, first {unknown[0]}")

    with open(os.path.join(args.work, GATES_FILE), "w") as table:
        table.write("\t".join(GATE_COLUMNS) + "\n")
        for gate in gates:
            table.write("\t".join(str(gate[column]) for column in GATE_COLUMNS) + "\n")

    # The enable counts where the gate's latch closes, so it is read as it stood just before the rising edge.
    lines = ["module gate_activity_probe;",
             "    longint unsigned cycles = 0;",
             f"    longint unsigned high [{len(gates)}];",
             f"    longint unsigned unknown [{len(gates)}];",
             "",
             "    initial begin",
             "        foreach (high[index]) begin",
             "            high[index] = 0;",
             "            unknown[index] = 0;",
             "        end",
             "    end",
             "",
             f"    always @(posedge {DESIGN}.clk) begin",
             f"        if ($sampled({DESIGN}.rst_n) === 1'b1) begin",
             "            cycles += 1;"]
    for index, gate in enumerate(gates):
        net = reference(gate["gate_net"])
        lines.append(f"            if ($sampled({net}) === 1'b1) high[{index}] += 1;"
                     f" else if ($sampled({net}) !== 1'b0) unknown[{index}] += 1;")
    lines += ["        end",
              "    end",
              "",
              "    final begin",
              '        $display("GATE_ACTIVITY cycles %0d", cycles);']
    for index, gate in enumerate(gates):
        lines.append(f'        $display("GATE_ACTIVITY gate %s high %0d unknown %0d", "{gate["gate"]}", '
                     f"high[{index}], unknown[{index}]);")
    lines += ["    end",
              "",
              "endmodule",
              "",
              "bind fde_tb gate_activity_probe u_gate_activity_probe ();",
              ""]
    probe = os.path.join(args.work, PROBE_FILE)
    with open(probe, "w") as text:
        text.write("\n".join(lines))

    files = [os.path.abspath(args.netlist)]
    for line in open(args.bench):
        path = os.path.expandvars(line.strip())
        if path and not path.startswith("rtl/"):
            files.append(os.path.abspath(path))
    files.append(os.path.abspath(probe))
    with open(os.path.join(args.work, "files.f"), "w") as text:
        text.write("\n".join(files) + "\n")

    kinds = {kind: sum(1 for gate in gates if gate["kind"] == kind) for kind in ("hand", "inferred")}
    print(f"{len(gates)} clock gates ({kinds['hand']} hand-made, {kinds['inferred']} inferred), "
          f"{sum(gate['registers'] for gate in gates)} register bits behind them")
    return 0


def share(high, cycles):
    return high / cycles if cycles else 0.0


def weighted(rows):
    """Bits, gates and the bit-weighted mean enable share of a set of gates."""
    bits = sum(row["registers"] for row in rows)
    mean = sum(row["registers"] * row["share"] for row in rows) / bits if bits else None
    return len(rows), bits, mean


def judge(args):
    result = common.Checker("gate_activity")
    status = common.run_status(args.log)
    result.expect("simulation", status == 0, f"simulator exit {status}")
    try:
        text = open(args.log, errors="replace").read()
        table = list(csv.DictReader(open(os.path.join(args.work, GATES_FILE)), delimiter="\t"))
    except OSError as error:
        result.expect("inputs", False, str(error))
        return result.finish(args.expect)
    gates = {row["gate"]: dict(row, registers=int(row["registers"])) for row in table}

    verdicts = re.findall(r"^BENCH (PASS|FAIL)\s*$", text, re.M)
    result.expect("bench", verdicts == ["PASS"], f"verdicts {verdicts or 'none'}")

    # counts
    cycles = []
    counts = {}
    unparsed = []
    for line in text.splitlines():
        if not line.startswith("GATE_ACTIVITY"):
            continue
        total = re.fullmatch(r"GATE_ACTIVITY cycles (\d+)\s*", line)
        count = re.fullmatch(r"GATE_ACTIVITY gate (\S+) high (\d+) unknown (\d+)\s*", line)
        if total:
            cycles.append(int(total.group(1)))
        elif count and count.group(1) in gates and count.group(1) not in counts:
            counts[count.group(1)] = (int(count.group(2)), int(count.group(3)))
        else:
            unparsed.append(line)
    result.expect("parse", not unparsed,
                  f"{len(unparsed)} lines not understood" + (f", first {unparsed[0]!r}" if unparsed else ""))
    missing = [gate for gate in gates if gate not in counts]
    result.expect("counts", not missing, f"{len(counts)} of {len(gates)} gates counted"
                  + (f", none for {missing[0]}" + (f" and {len(missing) - 1} more" if len(missing) > 1 else "")
                     if missing else ""))
    counted = cycles[0] if len(cycles) == 1 else 0
    result.expect("cycles", len(cycles) == 1 and counted >= LEAST_CYCLES,
                  f"{counted} cycles counted after reset in {len(cycles)} lines, at least {LEAST_CYCLES} needed")
    beyond = [gate for gate, (high, unknown) in counts.items() if high + unknown > counted]
    result.expect("range", not beyond, f"{len(beyond)} gates counted over more cycles than the run has")

    # An enable that is unknown in a few cycles leaves the share within the precision that the tables give.
    uncertain = sorted(gate for gate, (high, unknown) in counts.items() if unknown)
    for gate in uncertain:
        print(f"NOTE {gate}: enable unknown in {counts[gate][1]} cycles")
    worst = max((counts[gate][1] for gate in uncertain), default=0)
    result.expect("unknown", worst <= UNKNOWN_SHARE * counted,
                  f"{len(uncertain)} gates with an unknown enable after reset, at most {worst} cycles, "
                  f"at most {UNKNOWN_SHARE * counted:.0f} allowed")

    # Gates whose enable must be known in every counted cycle
    for pattern in args.known:
        named = sorted(gate for gate in counts if fnmatch.fnmatchcase(gate, pattern))
        unknown = sum(counts[gate][1] for gate in named)
        result.expect(f"known {pattern}", named and not unknown,
                      f"{len(named)} gates, enable unknown in {unknown} of {counted} cycles")

    # tables
    rows = []
    for gate, row in gates.items():
        if gate in counts:
            rows.append(dict(row, share=share(counts[gate][0], counted), unknown=share(counts[gate][1], counted)))
    os.makedirs(args.out, exist_ok=True)
    with open(os.path.join(args.out, "gates.csv"), "w", newline="") as output:
        writer = csv.writer(output)
        writer.writerow(("gate", "kind", "unit", "bits", "enable_share", "unknown_share"))
        for row in rows:
            writer.writerow((row["gate"], row["kind"], row["unit"], row["registers"], f"{row['share']:.4f}",
                             f"{row['unknown']:.4f}"))

    units = sorted({row["unit"] for row in rows}) + ["all"]
    summary = []
    for unit in units:
        members = [row for row in rows if unit in ("all", row["unit"])]
        entry = [unit, *weighted(members)]
        for kind in ("hand", "inferred"):
            entry += weighted([row for row in members if row["kind"] == kind])
        summary.append(entry)
    with open(os.path.join(args.out, "units.csv"), "w", newline="") as output:
        writer = csv.writer(output)
        writer.writerow(("unit", "gates", "bits", "enable_share", "hand_gates", "hand_bits", "hand_enable_share",
                         "inferred_gates", "inferred_bits", "inferred_enable_share"))
        for entry in summary:
            writer.writerow(["" if value is None else f"{value:.4f}" if isinstance(value, float) else value
                             for value in entry])

    def cell(value):
        return "-" if value is None else f"{value:.3f}"

    print(f"{'unit':<18}{'gates':>6}{'bits':>7}{'share':>7}   {'hand':>5}{'bits':>6}{'share':>7}"
          f"   {'inferred':>8}{'bits':>6}{'share':>7}")
    for unit, gate_count, bits, mean, hand, hand_bits, hand_mean, inferred, inferred_bits, inferred_mean in summary:
        print(f"{unit:<18}{gate_count:>6}{bits:>7}{cell(mean):>7}   {hand:>5}{hand_bits:>6}{cell(hand_mean):>7}"
              f"   {inferred:>8}{inferred_bits:>6}{cell(inferred_mean):>7}")
    if rows:
        result.figure("gate_activity_cycles", counted)
        result.figure("gate_activity_bits", summary[-1][2])
        result.figure("gate_activity_enable_share", cell(summary[-1][3]))
    return result.finish(args.expect)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("step", choices=("prepare", "judge"))
    parser.add_argument("--netlist")
    parser.add_argument("--top", default="fde", help="the netlist's top module")
    parser.add_argument("--bench", default="tb/fde_bench.f", help="the testbench's file list")
    parser.add_argument("--work")
    parser.add_argument("--log")
    parser.add_argument("--out")
    parser.add_argument("--expect", help="misses that a bad input must give, and nothing else")
    parser.add_argument("--known", action="append", default=[],
                        help="gates, by pattern, whose enable must be known in every counted cycle")
    args = parser.parse_args()
    if not args.work:
        parser.error("both steps need --work")
    if args.step == "prepare":
        if not args.netlist:
            parser.error("prepare needs --netlist")
        return prepare(args)
    if not (args.log and args.out):
        parser.error("judge needs --log and --out")
    return judge(args)


if __name__ == "__main__":
    sys.exit(main())

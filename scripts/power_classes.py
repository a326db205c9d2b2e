#!/usr/bin/env python3
"""Power of a sign-off run split by register class and by unit, with the clock network traced in the routed DEF."""

import argparse
import csv
import math
import os
import re
import sys
import time

HEADER = ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]
REGISTER = re.compile(r"sg13g2_s?df")
BUFFER = re.compile(r"sg13g2_(buf|inv)_\d+$")
GATE = "sg13g2_slgcp_1"
SRAM = "RM_IHPSG13_"
BUFFER_OUTPUTS = ("X", "Y")
ENABLED = "$_DFFE_"
TOLERANCE_W = 1e-9

CLASSES = [
    ("gated", "Registers behind a clock gate"),
    ("enabled", "Registers with a load enable and a free-running clock"),
    ("neither", "Registers with neither"),
    ("sram", "SRAM macros"),
    ("clock_buffer", "Clock buffers"),
    ("clock_gate", "Clock gates"),
    ("logic", "Other logic"),
]
REGISTER_CLASSES = ("gated", "enabled", "neither")
TOP_LEVEL = "top level"
CLOCK_TREE = "clock tree"


class InputError(Exception):
    pass


def unescape(name):
    return re.sub(r"\\(.)", r"\1", name) if "\\" in name else name


def unit_of(instance):
    """First hierarchy level, with a generate block kept together with the instance inside it."""
    parts = instance.split(".")
    if len(parts) == 1:
        return None
    if parts[0].startswith("gen_") and len(parts) > 2:
        return f"{parts[0]}.{parts[1]}"
    return parts[0]


def read_instances(path):
    """{instance: (cell, total W)} and the table's sum."""
    instances, total = {}, 0.0
    with open(path) as table:
        header = table.readline().rstrip("\n").split("\t")
        if header != HEADER:
            raise InputError(f"{path}: header {' '.join(header)!r} differs from {' '.join(HEADER)!r}")
        for number, line in enumerate(table, start=2):
            fields = line.rstrip("\n").split("\t")
            try:
                if len(fields) != len(HEADER) or not fields[0] or not fields[1]:
                    raise ValueError
                values = [float(field) for field in fields[2:]]
                if not all(math.isfinite(value) for value in values):
                    raise ValueError
            except ValueError:
                raise InputError(f"{path}:{number}: unparsed line {line.strip()!r}") from None
            if fields[0] in instances:
                raise InputError(f"{path}:{number}: instance {fields[0]} listed twice")
            instances[fields[0]] = (fields[1], values[3])
            total += values[3]
    if not instances:
        raise InputError(f"{path}: no instances")
    return instances, total


def read_def(path):
    """{instance: cell}, {instance: {pin: net}}, {net: [(instance, pin)]} and the net of port clk."""
    cells, pins, loads = {}, {}, {}
    clock_net = None
    section = None
    state = "idle"
    net = None
    with open(path) as layout:
        for line in layout:
            if state == "routing":
                if line.rstrip().endswith(";"):
                    state = "idle"
                continue
            words = line.split()
            if not words:
                continue

            # sections
            if words[0] in ("COMPONENTS", "NETS") and section is None:
                section = words[0]
                continue
            if words[0] == "END" and len(words) > 1 and words[1] == section:
                section = None
                continue
            if section == "COMPONENTS" and words[0] == "-":
                cells[unescape(words[1])] = words[2]
                continue
            if section != "NETS":
                continue

            # connections, up to the first option of the net
            if state == "idle":
                if words[0] != "-":
                    raise InputError(f"{path}: unparsed net line {line.strip()!r}")
                net = unescape(words[1])
                loads[net] = []
                words = words[2:]
                state = "connections"
            index = 0
            while index < len(words):
                word = words[index]
                if word == "(":
                    instance, pin = unescape(words[index + 1]), words[index + 2]
                    if instance == "PIN":
                        if pin == "clk":
                            clock_net = net
                    else:
                        loads[net].append((instance, pin))
                        pins.setdefault(instance, {})[pin] = net
                    index += 4
                elif word == ";":
                    state = "idle"
                    break
                elif word == "+":
                    state = "idle" if line.rstrip().endswith(";") else "routing"
                    break
                else:
                    raise InputError(f"{path}: unparsed net line {line.strip()!r}")
    if not cells or not loads:
        raise InputError(f"{path}: no components or no nets")
    if clock_net is None:
        raise InputError(f"{path}: no net on port clk")
    return cells, pins, loads, clock_net


def trace_clock(cells, pins, loads, clock_net):
    """{net: nearest gate above or None}, {clock buffer: the same} and the loads that fit no class."""
    gate_above = {clock_net: None}
    buffers = {}
    unexpected = []
    pending = [clock_net]
    while pending:
        net = pending.pop()
        gate = gate_above[net]
        for instance, pin in loads[net]:
            cell = cells.get(instance, "?")

            # driver of the net
            if (BUFFER.match(cell) and pin in BUFFER_OUTPUTS) or (cell == GATE and pin == "GCLK"):
                continue
            if BUFFER.match(cell) and pin == "A":
                outputs = [pins[instance][name] for name in BUFFER_OUTPUTS if name in pins[instance]]
                buffers[instance] = gate
                following = gate
            elif cell == GATE and pin == "CLK":
                outputs = [pins[instance]["GCLK"]] if "GCLK" in pins[instance] else []
                following = instance
            elif (REGISTER.match(cell) and pin == "CLK") or (cell.startswith(SRAM) and pin.endswith("CLK")):
                continue
            else:
                unexpected.append((instance, cell, pin, net))
                continue
            for output in outputs:
                if output not in gate_above:
                    gate_above[output] = following
                    pending.append(output)
    return gate_above, buffers, unexpected


def classify(instances, cells, pins, gate_above, buffers):
    """{instance: (class, unit, gate above)}, with a register's clock traced or an error."""
    result = {}
    for instance, (cell, _) in instances.items():
        if instance not in cells:
            raise InputError(f"instance {instance} of the power table is not in the layout")
        if cells[instance] != cell:
            raise InputError(f"instance {instance} is {cell} in the power table but {cells[instance]} in the layout")
        unit = unit_of(instance)
        gate = None
        if REGISTER.match(cell):
            clock = pins.get(instance, {}).get("CLK")
            if clock not in gate_above:
                raise InputError(f"register {instance}: clock pin net {clock} does not trace to clk")
            gate = gate_above[clock]
            if gate is not None:
                kind = "gated"
            elif ENABLED in instance:
                kind = "enabled"
            else:
                kind = "neither"
        elif cell.startswith(SRAM):
            kind = "sram"
        elif instance in buffers:
            kind = "clock_buffer"
            gate = buffers[instance]

            # A buffer behind a gate is booked to the gate's unit, one on the free-running tree to the clock tree.
            if gate is not None:
                unit = unit_of(gate)
            elif unit is None:
                unit = CLOCK_TREE
        elif cell == GATE:
            kind = "clock_gate"
        else:
            kind = "logic"
        result[instance] = (kind, unit or TOP_LEVEL, gate)
    missing = set(cells) - set(instances)
    if missing:
        raise InputError(f"{len(missing)} instances of the layout are not in the power table, "
                         f"for example {sorted(missing)[0]}")
    return result


def list_table(title, header, rows, widths=None):
    lines = [f".. list-table:: {title}", "   :header-rows: 1"]
    if widths:
        lines.append(f"   :widths: {' '.join(str(width) for width in widths)}")
    lines.append("")
    for row in [header] + rows:
        items = [f"- {cell}" if cell != "" else "-" for cell in row]
        lines.append(f"   * {items[0]}")
        lines.extend(f"     {item}" for item in items[1:])
    return "\n".join(lines) + "\n"


def milliwatts(watts, digits):
    return f"{watts * 1e3:.{digits}f}"


def cell_text(value, digits, grouped=True):
    if isinstance(value, float):
        return milliwatts(value, digits)
    if isinstance(value, int):
        return f"{value:,}" if grouped else str(value)
    return value


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--instances", required=True, help="per-instance power table of the sign-off run (TSV)")
    parser.add_argument("--def", dest="layout", required=True, help="routed DEF of the same layout")
    parser.add_argument("--out", required=True, help="folder for classes and units, as CSV and reStructuredText")
    args = parser.parse_args()
    start = time.monotonic()

    try:
        for path in (args.instances, args.layout):
            if not os.path.isfile(path):
                raise InputError(f"missing file {path}")
        instances, table_total = read_instances(args.instances)
        cells, pins, loads, clock_net = read_def(args.layout)
        gate_above, buffers, unexpected = trace_clock(cells, pins, loads, clock_net)
        kinds = classify(instances, cells, pins, gate_above, buffers)
    except (InputError, OSError) as error:
        print(f"power_classes: {error}")
        return 1

    # classes
    count = {kind: 0 for kind, _ in CLASSES}
    power = {kind: 0.0 for kind, _ in CLASSES}
    for instance, (kind, _, _) in kinds.items():
        count[kind] += 1
        power[kind] += instances[instance][1]
    class_total = sum(power.values())
    registers = sum(count[kind] for kind in REGISTER_CLASSES)
    gates = count["clock_gate"]
    if registers == 0:
        print(f"power_classes: no registers in {args.instances}")
        return 1
    coverage = count["gated"] / registers

    # units
    units = {}
    for instance, (kind, unit, _) in kinds.items():
        row = units.setdefault(unit, {"count": dict.fromkeys(power, 0), "power": dict.fromkeys(power, 0.0)})
        row["count"][kind] += 1
        row["power"][kind] += instances[instance][1]
    unit_total = sum(sum(row["power"].values()) for row in units.values())

    # totals must add up
    for name, figure in (("classes", class_total), ("units", unit_total)):
        if not abs(figure - table_total) <= TOLERANCE_W:
            print(f"power_classes: {name} add up to {figure * 1e3:.6f} mW but the table to {table_total * 1e3:.6f} mW")
            return 1

    # class table
    class_columns = ["class", "registers", "instances", "mw"]
    class_rows = [[title, count[kind] if kind in REGISTER_CLASSES else "", count[kind], power[kind]]
                  for kind, title in CLASSES]
    class_rows.append(["Total", registers, len(kinds), class_total])
    class_text = list_table("Power by register class", ["Class", "Registers", "mW"],
                            [[row[0], cell_text(row[1], 1), cell_text(row[3], 1)] for row in class_rows], [60, 20, 20])
    class_text += (f"\n{count['gated']:,} of {registers:,} registers ({coverage:.1%}) sit behind one of "
                   f"the {gates} clock gates.\n")

    # unit table, by register power
    order = sorted(units, key=lambda unit: (-sum(units[unit]["power"][kind] for kind in REGISTER_CLASSES), unit))
    unit_columns = ["unit", "gated", "gated_mw", "enabled", "enabled_mw", "neither", "neither_mw", "register_mw",
                    "sram_mw", "gates", "gate_mw", "clock_buffer_mw", "logic_mw", "total_mw"]
    unit_rows = []
    for unit in order:
        number, watts = units[unit]["count"], units[unit]["power"]
        unit_rows.append([unit, number["gated"], watts["gated"], number["enabled"], watts["enabled"],
                          number["neither"], watts["neither"], sum(watts[kind] for kind in REGISTER_CLASSES),
                          watts["sram"], number["clock_gate"], watts["clock_gate"], watts["clock_buffer"],
                          watts["logic"], sum(watts.values())])
    unit_rows.append(["Total", count["gated"], power["gated"], count["enabled"], power["enabled"], count["neither"],
                      power["neither"], sum(power[kind] for kind in REGISTER_CLASSES), power["sram"], gates,
                      power["clock_gate"], power["clock_buffer"], power["logic"], unit_total])
    shown = [column for column, name in enumerate(unit_columns) if name != "register_mw"]
    unit_text = list_table("Power by unit, registers by class",
                           ["Unit", "Gated", "mW", "Enabled", "mW", "Neither", "mW", "SRAM mW", "Gates", "mW",
                            "Clock buffers mW", "Logic mW", "Total mW"],
                           [[cell_text(row[column], 2) for column in shown] for row in unit_rows])
    unit_text += ("\nGated registers sit behind a clock gate, and enabled ones have a load enable and a free-running "
                  "clock. Clock buffers behind a gate are counted with the gate's unit.\n")

    # files
    os.makedirs(args.out, exist_ok=True)
    for name, columns, rows in (("classes.csv", class_columns, class_rows), ("units.csv", unit_columns, unit_rows)):
        with open(os.path.join(args.out, name), "w", newline="") as output:
            writer = csv.writer(output)
            writer.writerow(columns)
            writer.writerows([cell_text(value, 4, grouped=False) for value in row] for row in rows)
    for name, text in (("classes.rst", class_text), ("units.rst", unit_text)):
        with open(os.path.join(args.out, name), "w") as output:
            output.write(text)

    # console
    print(f"{'class':56} {'registers':>9} {'mW':>9}")
    for row in class_rows[:-1]:
        print(f"{row[0]:56} {row[1]:>9} {row[3] * 1e3:9.3f}")
    print(f"{'total of the classes':56} {registers:>9} {class_total * 1e3:9.3f}")
    print(f"{'total of the table':56} {'':>9} {table_total * 1e3:9.3f}")
    print(f"gating coverage {count['gated']} of {registers} registers ({coverage:.1%}), {gates} clock gates")
    print()
    print(f"{'unit':28} {'gated':>6} {'mW':>7} {'enabled':>7} {'mW':>7} {'neither':>7} {'mW':>7} {'SRAM':>7} "
          f"{'gates':>5} {'mW':>6} {'clkbuf':>6} {'logic':>7} {'total':>7}")
    for row in unit_rows:
        print(f"{row[0]:28} {row[1]:6} {row[2] * 1e3:7.3f} {row[3]:7} {row[4] * 1e3:7.3f} {row[5]:7} "
              f"{row[6] * 1e3:7.3f} {row[8] * 1e3:7.3f} {row[9]:5} {row[10] * 1e3:6.3f} {row[11] * 1e3:6.3f} "
              f"{row[12] * 1e3:7.3f} {row[13] * 1e3:7.3f}")
    for instance, cell, pin, net in unexpected:
        print(f"unclassified clock load {instance} ({cell}) pin {pin} on net {net}, counted by its own cell")
    print(f"{len(kinds)} instances, {len(gate_above)} clock nets, {len(unexpected)} unclassified clock loads, "
          f"{time.monotonic() - start:.1f} s")
    return 0


if __name__ == "__main__":
    sys.exit(main())

#!/usr/bin/env python3
"""Two releases side by side, for the run records: the sign-off run's figures, our own checks' FIGURE lines and
the cells of the final netlists by kind, as a reStructuredText table.

  compare_releases.py --release NAME REPORT_JSON CHECK_FOLDER NETLIST [--release ...] [--out FILE]

--recorded NAME TABLE LAYOUT_LOG takes a release's column from a table that this script wrote for an earlier run
record, by row label, and its layout figures from the log of scripts/layout_figures.py.

A missing report, figure, check log or netlist fails the table: nothing is left blank.
"""
import argparse
import glob
import json
import os
import re
import sys

# (label, source, key, scale, format): source "signoff" reads report.json, "own" the FIGURE lines of the checks
ROWS = [
    ("Clock period (ns)", "signoff", "period_clk_ns", 1, "{:.2f}"),
    ("Setup, func, slow, sign-off extraction (ns)", "signoff", "setup_slack_func_slow_1p08V_125C_ns", 1, "{:+.3f}"),
    ("Setup, func, typ, sign-off extraction (ns)", "signoff", "setup_slack_func_typ_1p20V_25C_ns", 1, "{:+.3f}"),
    ("Setup, func, fast, sign-off extraction (ns)", "signoff", "setup_slack_func_fast_1p32V_m40C_ns", 1, "{:+.3f}"),
    ("Setup, shift, slow, sign-off extraction (ns)", "signoff", "setup_slack_shift_slow_1p08V_125C_ns", 1, "{:+.3f}"),
    ("Hold, func, slow, sign-off extraction (ns)", "signoff", "hold_slack_func_slow_1p08V_125C_ns", 1, "{:+.3f}"),
    ("Hold, func, fast, sign-off extraction (ns)", "signoff", "hold_slack_func_fast_1p32V_m40C_ns", 1, "{:+.3f}"),
    ("Hold, shift, slow, sign-off extraction (ns)", "signoff", "hold_slack_shift_slow_1p08V_125C_ns", 1, "{:+.3f}"),
    ("Hold, shift, fast, sign-off extraction (ns)", "signoff", "hold_slack_shift_fast_1p32V_m40C_ns", 1, "{:+.3f}"),
    ("Setup, func, slow, with fill (ns)", "own", "slack_check:setup_slack_func_slow_ns", 1, "{:+.3f}"),
    ("Setup, func, typ, with fill (ns)", "own", "slack_check:setup_slack_func_typ_ns", 1, "{:+.3f}"),
    ("Setup, func, fast, with fill (ns)", "own", "slack_check:setup_slack_func_fast_ns", 1, "{:+.3f}"),
    ("Setup, shift, slow, with fill (ns)", "own", "slack_check:setup_slack_shift_slow_ns", 1, "{:+.3f}"),
    ("Hold, func, slow, with fill (ns)", "own", "slack_check:hold_slack_func_slow_ns", 1, "{:+.3f}"),
    ("Hold, func, fast, with fill (ns)", "own", "slack_check:hold_slack_func_fast_ns", 1, "{:+.3f}"),
    ("Hold, shift, slow, with fill (ns)", "own", "slack_check:hold_slack_shift_slow_ns", 1, "{:+.3f}"),
    ("Hold, shift, fast, with fill (ns)", "own", "slack_check:hold_slack_shift_fast_ns", 1, "{:+.3f}"),
    ("Cells after synthesis", "signoff", "synth_cells", 1, "{:,.0f}"),
    ("Placed cells (with fill cells)", "signoff", "placed_cells", 1, "{:,.0f}"),
    ("Logic cells", "signoff", "logic_cells", 1, "{:,.0f}"),
    ("Cell area (um2)", "signoff", "cell_area_um2", 1, "{:,.0f}"),
    ("Utilization (%)", "signoff", "utilisation_pct", 1, "{:.1f}"),
    ("Power, typical corner, workload (mW)", "signoff", "power_mw", 1, "{:.2f}"),
    ("  clock (mW)", "signoff", "clock_power_mw", 1, "{:.2f}"),
    ("  sequential (mW)", "signoff", "sequential_power_mw", 1, "{:.2f}"),
    ("  combinational (mW)", "signoff", "combinational_power_mw", 1, "{:.2f}"),
    ("  SRAMs (mW)", "signoff", "macro_power_mw", 1, "{:.2f}"),
    ("  leakage (mW)", "signoff", "leakage_power_mw", 1, "{:.3f}"),
    ("Workload (ns)", "signoff", "workload_ns", 1, "{:,.0f}"),
    ("Workload energy (uJ)", "signoff", "workload_energy_nj", 0.001, "{:.2f}"),
    ("Bench cycles", "signoff", "bench_cycles", 1, "{:,.0f}"),
    ("Static drop, worst rail (%)", "signoff", "ir_drop_pct", 1, "{:.3f}"),
    ("Clock latency, slow, sign-off (ns)", "signoff", "clock_latency_ns", 1, "{:.3f}"),
    ("Clock skew, sign-off (ns)", "signoff", "clock_skew_ns", 1, "{:.3f}"),
    ("Port skew, sign-off (ns)", "signoff", "port_skew_ns", 1, "{:.3f}"),
    ("Insertion delay, slow, with fill (ns)", "own", "clock_tree_check:clock_insertion_ns", 1, "{:.3f}"),
    ("Skew over all sinks, with fill (ns)", "own", "clock_tree_check:clock_skew_ns", 1, "{:.3f}"),
    ("Port registers from the mean, slow, with fill (ps)", "own", "clock_tree_check:port_register_offset_slow_ps", 1, "{:.0f}"),
    ("Port registers from the mean, typ, with fill (ps)", "own", "clock_tree_check:port_register_offset_typ_ps", 1, "{:.0f}"),
    ("Port registers from the mean, fast, with fill (ps)", "own", "clock_tree_check:port_register_offset_fast_ps", 1, "{:.0f}"),
    ("Wire length (m)", "signoff", "wire_length_um", 1e-6, "{:.3f}"),
    ("Vias", "signoff", "vias", 1, "{:,.0f}"),
]
# with --spare: the spare islands and the frozen check, which releases 1.4 and 1.4.1 have
SPARE_ROWS = [
    ("Spare islands", "own", "spare_reach:spare_islands", 1, "{:.0f}"),
    ("Spare cell area (um2)", "own", "spare_reach:spare_area_um2", 1, "{:,.0f}"),
    ("Spare reach, largest over the kinds (um)", "own", "spare_reach:spare_reach_max_um", 1, "{:.1f}"),
    ("Frozen check: cells added", "signoff", "cells_added", 1, "{:.0f}"),
    ("Frozen check: cells removed", "signoff", "cells_removed", 1, "{:.0f}"),
    ("Frozen check: cells resized", "signoff", "cells_resized", 1, "{:.0f}"),
    ("Frozen check: cells moved", "signoff", "cells_moved", 1, "{:.0f}"),
    ("Frozen check: nets rerouted", "signoff", "nets_rerouted", 1, "{:,.0f}"),
]
# with --layout: the outline, densities and global route of scripts/layout_figures.py
LAYOUT_ROWS = [
    ("Die (um)", "own", "layout_figures:die_height_um", 1, "1,903.20 x {:,.2f}"),
    ("Die area (um2)", "own", "layout_figures:die_area_um2", 1, "{:,.0f}"),
    ("Core rows", "own", "layout_figures:core_rows", 1, "{:.0f}"),
    ("Utilization at the start", "own", "layout_figures:start_utilization", 100, "{:.1f}%"),
    ("Cell density, central band, final", "own", "layout_figures:density_band", 1, "{:.3f}"),
    ("Cell density, all rows, final", "own", "layout_figures:density_core", 1, "{:.3f}"),
    ("Global route, tracks used", "own", "layout_figures:groute_usage_total_pct", 1, "{:.1f}%"),
    ("  Metal2", "own", "layout_figures:groute_usage_metal2_pct", 1, "{:.1f}%"),
    ("  Metal3", "own", "layout_figures:groute_usage_metal3_pct", 1, "{:.1f}%"),
    ("  Metal4", "own", "layout_figures:groute_usage_metal4_pct", 1, "{:.1f}%"),
    ("  Metal5", "own", "layout_figures:groute_usage_metal5_pct", 1, "{:.1f}%"),
    ("Global route overflow (tracks)", "own", "layout_figures:groute_overflow", 1, "{:.0f}"),
]
# with --large: the node store's macros and its read, which binds release 1.6's clock
LARGE_ROWS = [
    ("SRAM macro area (um2)", "own", "layout_figures:macro_area_um2", 1, "{:,.0f}"),
    ("Node store read, func, slow, with fill (ns)", "own", "slack_check:node_store_read_setup_slack_func_slow_ns", 1,
     "{:+.3f}"),
    ("Node store read, func, typ, with fill (ns)", "own", "slack_check:node_store_read_setup_slack_func_typ_ns", 1,
     "{:+.3f}"),
]
KINDS = [("buffers", r"^sg13g2_buf_"), ("inverters", r"^sg13g2_inv_"), ("delay cells", r"^sg13g2_dlygate"),
         ("clock gates", r"^sg13g2_s?lgcp"), ("flip-flops", r"^sg13g2_s?df"), ("antenna diodes", r"^sg13g2_antenna")]


def own_figures(folder):
    figures = {}
    logs = glob.glob(os.path.join(folder, "*.log"))
    if not logs:
        raise SystemExit(f"compare_releases: no check logs in {folder}")
    for log in logs:
        check = os.path.basename(log)[:-4]
        for line in open(log, errors="replace"):
            match = re.match(r"^(?:[a-z_]+: )?FIGURE (\S+) (\S+)$", line.strip())
            if match:
                figures[f"{check}:{match.group(1)}"] = float(match.group(2))
        reach = [value for key, value in figures.items() if re.match(rf"{check}:spare_reach_\w+_um$", key)]
        if reach:
            figures[f"{check}:spare_reach_max_um"] = max(reach)
    return figures


def cell_kinds(netlist):
    counts = {name: 0 for name, _ in KINDS}
    cell = re.compile(r"^\s*(sg13g2_\w+)\s+\S+\s*\(")
    for line in open(netlist):
        match = cell.match(line)
        if match:
            for name, pattern in KINDS:
                if re.match(pattern, match.group(1)):
                    counts[name] += 1
    if not any(counts.values()):
        raise SystemExit(f"compare_releases: no cells read from {netlist}")
    return counts


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--release", nargs=4, action="append", required=True,
                        metavar=("NAME", "REPORT", "CHECKS", "NETLIST"))
    parser.add_argument("--recorded", nargs=3, metavar=("NAME", "TABLE", "LAYOUT_LOG"),
                        help="a release from an earlier run record's table, placed first")
    parser.add_argument("--spare", action="store_true", help="add the spare islands and the frozen check")
    parser.add_argument("--layout", action="store_true", help="add the outline, densities and global route")
    parser.add_argument("--large", action="store_true", help="add the SRAM area and the node store read")
    parser.add_argument("--no-spares", action="append", default=[], metavar="NAME",
                        help="a release laid out without spare cells, whose island rows read 'none'")
    parser.add_argument("--out")
    args = parser.parse_args()
    columns = []
    for name, report, checks, netlist in args.release:
        figures = json.load(open(report))["figures"]
        columns.append((name, figures, own_figures(checks), cell_kinds(netlist)))
    recorded = None
    if args.recorded:
        name, table, layout_log = args.recorded
        lines = open(table).read().splitlines()
        header = next((i for i, line in enumerate(lines) if line.startswith("Figure  ") and name in line.split()), None)
        if header is None:
            raise SystemExit(f"compare_releases: {table} has no table with a column {name}")
        column = lines[header].index(f" {name}") + 1
        label_width = len(lines[header - 1].split()[0])
        recorded = {}
        for line in lines[header + 2:]:
            if line.startswith("="):
                break
            recorded[line[:label_width].rstrip()] = line[column:].split()[0]
        for line in open(layout_log):
            match = re.match(r"^FIGURE (\S+) (\S+)$", line.strip())
            if match:
                recorded[f"layout_figures:{match.group(1)}"] = float(match.group(2))
    rows = []
    wanted = (LAYOUT_ROWS if args.layout else []) + (LARGE_ROWS if args.large else []) + ROWS + \
        (SPARE_ROWS if args.spare else [])
    for label, source, key, scale, form in wanted:
        values = []
        for name, figures, own, _ in columns:
            if name in args.no_spares and key.startswith("spare_reach:"):
                values.append("none")
                continue
            table = figures if source == "signoff" else own
            if key not in table or table[key] is None:
                raise SystemExit(f"compare_releases: {name} has no figure {key}")
            values.append(form.format(float(table[key]) * scale))
        if recorded is not None:
            if key.startswith("layout_figures:"):
                if key not in recorded:
                    raise SystemExit(f"compare_releases: {args.recorded[0]} has no figure {key}")
                values.insert(0, form.format(float(recorded[key]) * scale))
            else:
                if label not in recorded:
                    raise SystemExit(f"compare_releases: {args.recorded[1]} has no row {label}")
                values.insert(0, recorded[label])
        rows.append([label] + values)
    for kind, _ in KINDS:
        rows.append([f"Final netlist: {kind}"] + ([recorded[f"Final netlist: {kind}"]] if recorded is not None else [])
                    + [f"{counts[kind]:,}" for *_, counts in columns])
    header = ["Figure"] + ([args.recorded[0]] if recorded is not None else []) + [name for name, *_ in columns]
    widths = [max(len(row[i]) for row in rows + [header]) for i in range(len(header))]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(cell.ljust(width) for cell, width in zip(header, widths)), rule]
    lines += ["  ".join(cell.ljust(width) for cell, width in zip(row, widths)) for row in rows]
    lines.append(rule)
    text = "\n".join(line.rstrip() for line in lines) + "\n"
    if args.out:
        open(args.out, "w").write(text)
    sys.stdout.write(text)


if __name__ == "__main__":
    main()

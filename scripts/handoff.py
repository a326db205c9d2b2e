#!/usr/bin/env python3
"""Hand-off views of fde for chip integration: the guards on the extraction, the netlists, the constraints of each
mode, and the record of what the views were written from."""

import argparse
import json
import os
import re
import shutil
import sys

import checks_common as common
import clock_tree
import views

# file names of the kit's corners in the sign-off run's extraction
KIT_CORNERS = {"slow": "slow_1p08V_125C", "typ": "typ_1p20V_25C", "fast": "fast_1p32V_m40C"}
# how our own extraction may model the metal fill
FILL_MODELS = ("grounded", "floating")


def def_fill(def_path):
    """{layer: shapes} of the DEF's FILLS section."""
    found, inside, layer = {}, False, None
    with open(def_path) as text:
        for line in text:
            words = line.split()
            if not inside:
                inside = words[:1] == ["FILLS"]
                continue
            if words[:2] == ["END", "FILLS"]:
                break
            if words[:2] == ["-", "LAYER"] and len(words) > 2:
                layer = words[2]
            elif words[:2] == ["-", "VIA"]:
                found["vias"] = found.get("vias", 0) + 1
            if layer:
                found[layer] = found.get(layer, 0) + words.count("RECT") + words.count("POLYGON")
            if ";" in words:
                layer = None
    return found


def gds_fill(gds, layer_properties):
    """{layer: shapes} on the kit's fill layers of the GDS, all through its hierarchy."""
    import klayout.db as db
    names = {}
    properties = open(layer_properties).read()
    for name, number, datatype in re.findall(r"<name>(\w+)\.filler</name>\s*<source>(\d+)/(\d+)", properties):
        names[(int(number), int(datatype))] = name
    if not names:
        raise ValueError(f"{layer_properties} names no fill layers")
    layout = db.Layout()
    layout.read(gds)
    top = layout.cell("fde")
    if top is None:
        raise ValueError(f"{gds} has no cell fde")
    found = {}
    for (number, datatype), name in names.items():
        index = layout.find_layer(number, datatype)
        if index is not None:
            count = db.Region(top.begin_shapes_rec(index)).count()
            if count:
                found[name] = count
    return found


def spef_faults(spef, older_than=None, newer_than=None):
    """What is wrong with one corner's parasitics: missing, out of time, or of another design."""
    if not os.path.exists(spef):
        return [f"{spef} is missing"]
    faults = []
    if older_than and os.path.getmtime(spef) > os.path.getmtime(older_than):
        faults.append(f"{spef} is newer than {older_than}")
    if newer_than and os.path.getmtime(spef) < os.path.getmtime(newer_than):
        faults.append(f"{spef} is older than {newer_than}")
    with open(spef) as text:
        head = text.read(4096)
    if not re.search(r'^\*DESIGN\s+"fde"', head, re.M):
        faults.append(f"{spef} is not of the design fde")
    return faults


def check_extraction(args):
    """The sign-off run's extraction belongs to this DEF: the run recorded the DEF's content, and each corner's
    parasitics were written by that run and name the block."""
    result = common.Checker("handoff")
    report_path = os.path.join(args.signoff, "report.json")
    try:
        report = json.load(open(report_path))
        recorded = report["inputs"]
    except (OSError, ValueError, KeyError, TypeError) as error:
        result.expect("extraction def", False, f"{report_path} is unreadable or records no inputs ({error})")
        return result.finish(args.expect)
    current = common.file_hash(args.def_path)
    defs = {path: digest for path, digest in recorded.items() if path.endswith(".def")}
    same = [path for path, digest in defs.items() if digest == current]
    result.expect("extraction def", bool(same),
                  f"{report_path} records {', '.join(f'{path} {digest[:12]}' for path, digest in defs.items()) or 'no DEF'}"
                  f", and {args.def_path} is {current[:12]}"
                  + ("" if same else ", so the run was made on another layout"))

    # The run empties its folder first and writes its report last.
    faults = []
    for corner in args.corners.split():
        faults += spef_faults(os.path.join(args.signoff, "parasitics", f"{KIT_CORNERS[corner]}.spef"),
                              older_than=report_path)
    result.expect("extraction parasitics", not faults,
                  "; ".join(faults) or f"{len(args.corners.split())} corners written by that run")

    # The sign-off command extracts the same parasitics with and without the metal fill, so a filled layout
    # takes our own extraction instead.
    fill = def_fill(args.def_path)
    result.expect("extraction fill", not fill,
                  f"{args.def_path} has no metal fill" if not fill else
                  f"{args.def_path} holds {sum(fill.values())} fill shapes, which the sign-off extraction leaves out")
    return result.finish(args.expect)


def check_own_extraction(args):
    """Our own extraction with the fill belongs to this DEF: its record names the DEF's content and the fill's
    model, and each corner's parasitics name the block and were written after the DEF."""
    result = common.Checker("handoff")
    source_path = os.path.join(args.parasitics, "source.json")
    current = common.file_hash(args.def_path)
    try:
        source = json.load(open(source_path))
        recorded, named, fill = source["def_sha256"], source["def"], source["fill"]
    except (OSError, ValueError, KeyError, TypeError) as error:
        result.expect("own extraction source", False, f"{source_path} is unreadable or incomplete ({error})")
        recorded = named = fill = None
    if recorded is not None:
        result.expect("own extraction source", recorded == current and fill in FILL_MODELS,
                      f"{source_path} names {named} {str(recorded)[:12]} with the fill {fill}, "
                      f"and {args.def_path} is {current[:12]}"
                      + ("" if recorded == current else ", so the extraction was made on another layout")
                      + ("" if fill in FILL_MODELS else f", and the fill must be one of {', '.join(FILL_MODELS)}"))

    faults = []
    for corner in args.corners.split():
        faults += spef_faults(os.path.join(args.parasitics, f"{corner}.spef"), newer_than=args.def_path)
    result.expect("own extraction parasitics", not faults,
                  "; ".join(faults) or f"{len(args.corners.split())} corners extracted after the DEF was written")
    return result.finish(args.expect)


def physical_only(lefs):
    """{master: physical only} of every macro in the LEF files. A cell whose pins are all supplies (fill, decap)
    has no place in a netlist for timing or simulation."""
    found = {}
    for path in lefs:
        text = open(path).read()
        for match in re.finditer(r"^MACRO\s+(\S+)(.*?)^END\s+\1\b", text, re.S | re.M):
            pins = re.findall(r"^\s*PIN\s+(\S+)(.*?)^\s*END\s+\1\b", match.group(2), re.S | re.M)
            found[match.group(1)] = not any(not re.search(r"\bUSE\s+(POWER|GROUND)\b", body) for _, body in pins)
    return found


# escaped names, comments and strings, then any other word, so that a ';' inside a name never ends a statement
TOKEN = re.compile(r'\\\S+|//[^\n]*|/\*.*?\*/|"(?:\\.|[^"\\])*"|;|[^\s;\\/"(]+|\S', re.S)
KEYWORDS = {"module", "endmodule", "input", "output", "inout", "wire", "reg", "tri", "assign", "supply0",
            "supply1", "parameter", "localparam", "defparam"}


def statements(text):
    """(start, end, [(word, end of word)] of its first three words) of each statement of a netlist."""
    start, words = 0, []
    for match in TOKEN.finditer(text):
        token = match.group()
        if token.startswith(("//", "/*")):
            continue
        if token == ";" or (not words and token == "endmodule"):
            yield start, match.end(), words
            start, words = match.end(), []
        elif len(words) < 3:
            words.append((token, match.end()))
    if words:
        yield start, len(text), words


def write_netlists(args):
    """The physical netlist is the layout's, for LVS. The logical one leaves out the cells that have no signal
    pin, for timing and simulation. Each cell left out must connect nothing, so that no net loses a load."""
    result = common.Checker("handoff")
    masters = physical_only(args.lef)
    text = open(args.netlist).read()
    modules = set(re.findall(r"^\s*module\s+(\S+?)\s*[(;#]", text, re.M))
    kept, removed, unknown, connected, spans = 0, {}, {}, [], []
    for start, end, words in statements(text):
        if len(words) < 2 or words[0][0] in KEYWORDS:
            continue
        master, name = words[0][0], words[1][0]
        if master not in masters and master not in modules:
            unknown[master] = unknown.get(master, 0) + 1
        if not masters.get(master):
            kept += 1
            continue
        if re.sub(r"\s+", "", text[words[1][1]:end]) != "();":
            connected.append(name)
        removed[master] = removed.get(master, 0) + 1

        # whole lines where the cell stands on lines of its own
        line_start = text.rfind("\n", 0, words[0][1] - len(master)) + 1
        line_end = text.find("\n", end)
        line_end = len(text) if line_end < 0 else line_end + 1
        if line_start >= start and not text[end:line_end].strip():
            start, end = line_start, line_end
        spans.append((start, end))
    result.expect("netlist masters", not unknown,
                  f"{kept + sum(removed.values())} cells of {len(masters)} masters in the LEF and {len(modules)} modules"
                  + (f"; not in the LEF: {', '.join(f'{master} ({count})' for master, count in sorted(unknown.items()))}"
                     if unknown else ""))
    result.expect("netlist physical cells", not connected and kept > 0,
                  f"{sum(removed.values())} cells without a signal pin left out ("
                  + (", ".join(f"{master} {count}" for master, count in sorted(removed.items())) or "none")
                  + f"), {kept} kept"
                  + (f"; connected, so their nets would be left dangling: {', '.join(connected[:5])}" if connected else ""))

    pieces, last = [], 0
    for start, end in spans:
        pieces.append(text[last:start])
        last = end
    pieces.append(text[last:])
    with open(args.logical, "w") as out:
        out.write("".join(pieces))
    shutil.copyfile(args.netlist, args.physical)
    if args.record:
        with open(args.record, "w") as out:
            json.dump({"removed": removed, "kept": kept}, out, indent=1)
    return result.finish(args.expect)


def read_clock(work, corners):
    """{corner: sinks} of the clock sessions, which must all be complete."""
    found = {}
    for corner in corners:
        status = common.run_status(os.path.join(work, f"{corner}_clock.log"))
        named, sinks = clock_tree.read_arrivals(os.path.join(work, f"{corner}_clock.txt"))
        if status != 0 or named != corner or not sinks:
            raise ValueError(f"clock session of {corner} exit {status}, {len(sinks)} sinks")
        found[corner] = sinks
    return found


def reference_register(arrivals):
    """The register clock pin nearest the mean register arrival at every corner, and its worst offset."""
    means, candidates = {}, None
    for corner, sinks in arrivals.items():
        middle = {name: (entry[2] + entry[3]) / 2 for name, entry in sinks.items() if entry[0] == "register"}
        means[corner] = sum(middle.values()) / len(middle)
        candidates = set(middle) if candidates is None else candidates & set(middle)
    offsets = {name: max(abs((arrivals[corner][name][2] + arrivals[corner][name][3]) / 2 - mean)
                         for corner, mean in means.items()) for name in candidates}
    chosen = min(sorted(offsets), key=lambda name: offsets[name])
    return chosen, offsets[chosen], means


def write_constraints(args):
    """A mode's constraints as the chip reads them with the block's netlist: self-contained, without the board's
    driving cell, with the port budgets counted from a named register near the mean clock arrival."""
    arrivals = read_clock(args.work, args.corners.split())
    pin, offset, means = reference_register(arrivals)
    escaped = pin.replace("[", "\\[").replace("]", "\\]")
    lines = [f"# {os.path.basename(args.out)}: generated by scripts/handoff.py from {args.mode}",
             f"# for the layout whose DEF has sha256 {common.file_hash(args.def_path)}", ""]
    referenced = 0
    for line in views.inline(args.mode):
        words = line.split()
        if words[:1] == ["set_driving_cell"]:
            lines.append("# Sign-off drove every input with the kit's sg13g2_buf_4 at each corner. The chip's own")
            lines.append("# drivers take its place, so the constraint is left out.")
        elif words[:1] == ["source"] and words[1:2] and os.path.isabs(words[1]):
            continue
        elif "[at_mean_arrival clk]" in line:
            lines.append(f"# {pin} is the register clock pin nearest that mean, within {offset * 1000:.0f} ps "
                         "at every corner.")
            lines.append(line.replace("[at_mean_arrival clk]", f"[list -clock clk -reference_pin [get_pins {{{escaped}}}]]"))
            referenced += 1
        else:
            lines.append(line)
    if referenced != 1:
        sys.exit(f"handoff: {args.mode} counts its budgets from the mean arrival {referenced} times, not once")
    with open(args.out, "w") as text:
        text.write("\n".join(lines).rstrip("\n") + "\n")
    print(f"handoff: {args.out} with budgets from {pin} ({offset * 1000:.0f} ps from the mean at worst); "
          f"mean register arrival {', '.join(f'{corner} {mean:.3f} ns' for corner, mean in means.items())}")
    return 0


def read_slacks(path):
    found, ended = {}, False
    for line in open(path):
        words = line.split()
        if words[:1] == ["slack"] and len(words) == 5:
            found[words[1]] = (float(words[2]), words[3], words[4])
        elif words[:1] == ["end"]:
            ended = True
    if not ended:
        raise ValueError(f"{path} ends early")
    return found


def finish(args):
    """Every view is there and its session ran; the record of the hand-off; the figures for the notes."""
    result = common.Checker("handoff")
    corners, modes = args.corners.split(), args.modes.split()
    names = (["fde.gds", "fde.v", "fde_physical.v", "fde.lef"] + [f"fde_{corner}.lib" for corner in corners]
             + [f"fde_{corner}.spef" for corner in corners] + [f"fde_{mode}.sdc" for mode in modes])
    missing = [name for name in names if not os.path.exists(os.path.join(args.handoff, name))]
    sessions = {f"{corner}_{kind}": common.run_status(os.path.join(args.work, f"{corner}_{kind}.log"))
                for corner in corners for kind in ("views", "clock")}
    failed = [name for name, status in sessions.items() if status != 0]
    result.expect("views", not missing and not failed,
                  f"{len(names) - len(missing)} of {len(names)} files in {args.handoff}"
                  + (f", missing {' '.join(missing)}" if missing else "")
                  + (f", sessions failed: {' '.join(failed)}" if failed else ""))

    # what the views were written from
    digest = common.file_hash(args.def_path)
    lines = ["# Hand-off of fde, written by scripts/handoff.py", f"release {args.release}", f"def {args.def_path}",
             f"def_sha256 {digest}", f"gds {args.gds}", f"gds_sha256 {common.file_hash(args.gds)}"]
    try:
        fill = gds_fill(args.gds, args.layer_properties)
        drawn = def_fill(args.def_path)
    except (OSError, ValueError, AttributeError) as error:
        result.expect("fill", False, f"fill of {args.gds} unreadable ({error})")
        fill, drawn = {}, {}
    lines.append("fill " + (", ".join(f"{layer} {count}" for layer, count in fill.items()) + " shapes in the GDS"
                            if fill else "none"))
    if drawn:
        lines.append("fill_def " + ", ".join(f"{layer} {count}" for layer, count in drawn.items())
                     + " shapes in the DEF's FILLS section")
    if args.parasitics_source == "filled":
        try:
            model = json.load(open(os.path.join(args.parasitics, "source.json")))["fill"]
        except (OSError, ValueError, KeyError, TypeError) as error:
            result.expect("parasitics", False, f"no record of the own extraction ({error})")
            model = "unknown"
        lines.append(f"parasitics own extraction in {args.parasitics} with the fill {model}, because the "
                     "sign-off command's extraction leaves the metal fill out")
    else:
        lines.append(f"parasitics the sign-off run's extraction in {args.signoff}/parasitics")
    try:
        record = json.load(open(os.path.join(args.work, "netlists.json")))
        left_out = ", ".join(f"{master} {count}" for master, count in sorted(record["removed"].items()))
        lines.append(f"netlist fde.v for timing and simulation, {record['kept']} cells, without the "
                     f"{sum(record['removed'].values())} cells that have no signal pin ({left_out or 'none'})")
        lines.append("netlist_physical fde_physical.v for LVS, every cell of the layout")
    except (OSError, ValueError, KeyError) as error:
        result.expect("netlists", False, f"no record of the netlists ({error})")

    # The sign-off run's verdict counts only where that run records this DEF.
    try:
        report = json.load(open(os.path.join(args.signoff, "report.json")))
    except (OSError, ValueError, TypeError):
        report = {}
    if digest in report.get("inputs", {}).values():
        lines += [f"signoff {args.signoff}", f"signoff_verdict {report.get('verdict', 'unknown')}"]
    else:
        lines.append(f"signoff none of this DEF in {args.signoff}")
        report = {}

    # clock arrival at the block's sinks, from its clock pin
    try:
        arrivals = read_clock(args.work, corners)
    except (OSError, ValueError) as error:
        result.expect("clock", False, str(error))
        arrivals = {}
    for corner, sinks in arrivals.items():
        late = {name: entry[3] for name, entry in sinks.items()}
        latest = max(late, key=late.get)
        registers = [(entry[2] + entry[3]) / 2 for entry in sinks.values() if entry[0] == "register"]
        mean = sum(registers) / len(registers)
        skew = max(late.values()) - min(late.values())
        result.expect(f"clock {corner}", True,
                      f"insertion delay {late[latest]:.3f} ns at {latest}, mean register arrival {mean:.3f} ns, "
                      f"skew {skew:.3f} ns over {len(sinks)} sinks")
        result.figure(f"clock_insertion_{corner}_ns", f"{late[latest]:.3f}")
        result.figure(f"clock_mean_arrival_{corner}_ns", f"{mean:.3f}")
        result.figure(f"clock_skew_{corner}_ns", f"{skew:.3f}")
        lines += [f"clock_insertion_{corner}_ns {late[latest]:.3f}", f"clock_mean_arrival_{corner}_ns {mean:.3f}",
                  f"clock_skew_{corner}_ns {skew:.3f}"]

    # each mode's constraints read and timed on the block, beside the sign-off run's figures
    figures = report.get("figures", {})
    for mode in modes:
        log = os.path.join(args.work, f"{mode}_constraints.log")
        try:
            slacks = read_slacks(os.path.join(args.work, f"{mode}_constraints.txt"))
        except (OSError, ValueError) as error:
            print(error)
            slacks = {}
        status = common.run_status(log)
        signed = [figures.get(f"{check}_slack_{mode}_{KIT_CORNERS[args.constraints_corner]}_ns") for check in ("setup", "hold")]
        result.expect(f"constraints {mode}", status == 0 and {"setup", "hold"} <= set(slacks),
                      f"fde_{mode}.sdc timed at the {args.constraints_corner} corner, session exit {status}: "
                      + ", ".join(f"{check} {slacks[check][0]:.3f} ns from {slacks[check][1]} to {slacks[check][2]}"
                                  for check in ("setup", "hold") if check in slacks)
                      + (f" (sign-off {signed[0]:.3f} and {signed[1]:.3f} ns with its driving cell)"
                         if None not in signed else ""))

    # The record is written only for a complete hand-off, because the views check takes it as the mark of one.
    if not result.misses:
        for name in names:
            path = os.path.join(args.handoff, name)
            lines.append(f"file {name} {common.file_hash(path)} {os.path.getsize(path)}")
        with open(os.path.join(args.handoff, "MANIFEST"), "w") as text:
            text.write("\n".join(lines) + "\n")
    return result.finish()


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("step", choices=("extraction", "own_extraction", "netlists", "constraints", "finish"))
    parser.add_argument("--def", dest="def_path", help="the final layout")
    parser.add_argument("--gds", help="the final layout's GDS")
    parser.add_argument("--signoff", help="the sign-off run's folder")
    parser.add_argument("--parasitics", help="the folder of our own extraction")
    parser.add_argument("--parasitics-source", choices=("signoff", "filled"), default="signoff")
    parser.add_argument("--release", default="unnamed")
    parser.add_argument("--layer-properties", help="the kit's layer properties, which name the fill layers")
    parser.add_argument("--netlist", help="the layout's netlist")
    parser.add_argument("--lef", nargs="+", default=[], help="the cells' and macros' abstracts")
    parser.add_argument("--logical", help="the netlist without the cells that have no signal pin")
    parser.add_argument("--physical", help="the netlist with every cell")
    parser.add_argument("--record", help="what the netlists left out")
    parser.add_argument("--corners", default=" ".join(KIT_CORNERS))
    parser.add_argument("--modes", default="func shift")
    parser.add_argument("--mode", help="the mode's constraints")
    parser.add_argument("--out", help="the constraints to write")
    parser.add_argument("--work", help="the folder of the hand-off's timing sessions")
    parser.add_argument("--handoff", help="the hand-off folder")
    parser.add_argument("--constraints-corner", default="slow")
    parser.add_argument("--expect", help="misses that a bad input must give, and nothing else")
    args = parser.parse_args()
    if args.step != "netlists" and not args.def_path:
        parser.error(f"{args.step} needs --def")
    if args.step == "netlists" and not (args.netlist and args.lef and args.logical and args.physical):
        parser.error("netlists needs --netlist, --lef, --logical and --physical")
    if args.step == "finish" and not (args.gds and args.layer_properties):
        parser.error("finish needs --gds and --layer-properties")
    if args.step == "extraction":
        return check_extraction(args)
    if args.step == "own_extraction":
        return check_own_extraction(args)
    if args.step == "netlists":
        return write_netlists(args)
    if args.step == "constraints":
        return write_constraints(args)
    return finish(args)


if __name__ == "__main__":
    sys.exit(main())

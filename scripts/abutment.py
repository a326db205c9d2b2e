#!/usr/bin/env python3
"""Two copies of fde abutted north to south: the top that joins them pin to pin, its constraints, and the check
of their flat timing."""

import argparse
import os
import re
import sys

import checks_common as common
import views

# each south pin of the north copy and the north pin of the south copy that it meets
SEAM = [("dl_out_data", "dl_in_data"), ("dl_out_type", "dl_in_type"), ("dl_out_valid", "dl_in_valid"),
        ("dl_out_credit", "dl_in_credit"), ("ul_in_data", "ul_out_data"), ("ul_in_valid", "ul_out_valid"),
        ("ul_in_credit", "ul_out_credit"), ("rst_n_out", "rst_n"), ("scan_out", "scan_in")]
# West pins that both copies share: one clock source with no skew between the copies, one scan enable, one
# BIST request. The others are the south copy's own ports.
SHARED = ["clk", "scan_en", "bist_en"]
SOUTH = "south_"


def write_top(args):
    ports = common.module_ports(args.netlist, "fde")
    seam_pins = {pin for pair in SEAM for pin in pair}
    north_side = {south: north for south, north in SEAM}
    south_side = {north: south for south, north in SEAM}
    top_ports, north, south, wires = {}, {}, {}, []
    for name, (direction, width) in ports.items():
        if name in north_side:
            # a south pin of the north copy meets the south copy's partner on a seam net
            partner = north_side[name]
            if partner not in ports or ports[partner][1] != width:
                sys.exit(f"abutment: {name} has no partner {partner} of {width} bits")
            net = f"seam_{name}"
            wires.append((net, width))
            north[name] = net
            south[partner] = net
        elif name in south_side:
            # a north pin: the north copy's stays a port, the south copy's is on the seam
            top_ports[name] = (direction, width)
            north[name] = name
        elif name in SHARED:
            top_ports[name] = (direction, width)
            north[name] = south[name] = name
        else:
            top_ports[name] = (direction, width)
            top_ports[SOUTH + name] = (direction, width)
            north[name] = name
            south[name] = SOUTH + name
    for name, (direction, width) in ports.items():
        if name in north_side and name not in south:
            # the south copy's own south pins are ports of the pair
            top_ports[name] = (direction, width)
            south[name] = name
    for name in ports:
        if name in seam_pins and name not in south and name not in north_side:
            sys.exit(f"abutment: {name} has no partner")

    def vector(width):
        return f"[{width - 1}:0] " if width > 1 else ""

    lines = [f"module fde_pair ({', '.join(top_ports)});"]
    lines += [f"  {direction} {vector(width)}{name};" for name, (direction, width) in top_ports.items()]
    lines += [f"  wire {vector(width)}{net};" for net, width in wires]
    lines.append(f"  fde u_north ({', '.join(f'.{pin}({north[pin]})' for pin in ports)});")
    lines.append(f"  fde u_south ({', '.join(f'.{pin}({south[pin]})' for pin in ports)});")
    lines.append("endmodule")
    with open(args.top, "w") as text:
        text.write("\n".join(lines) + "\n")

    # The south copy's own west pins take the budgets of the block's tie and test pins (Alchiba-FDE interface,
    # section Ports) in the functional mode. The shift mode already covers every port.
    inputs = [name for name in top_ports if name.startswith(SOUTH) and top_ports[name][0] == "input"]
    outputs = [name for name in top_ports if name.startswith(SOUTH) and top_ports[name][0] == "output"]

    def pattern(name):
        return name + "[*]" if top_ports[name][1] > 1 else name

    for mode, path in zip(args.modes, args.sdc):
        lines = views.inline(path)
        if args.functional == mode and (inputs or outputs):
            lines.append("")
            lines.append("# the south copy's own west pins")
            if inputs:
                ports_text = " ".join(pattern(name) for name in inputs)
                lines.append(f"set_input_delay {{*}}$outside -max 3.5 [get_ports {{{ports_text}}}]")
                lines.append(f"set_input_delay {{*}}$outside -min 0.0 [get_ports {{{ports_text}}}]")
            if outputs:
                ports_text = " ".join(pattern(name) for name in outputs)
                lines.append(f"set_output_delay {{*}}$outside -max 3.5 [get_ports {{{ports_text}}}]")
                lines.append(f"set_output_delay {{*}}$outside -min -0.1 [get_ports {{{ports_text}}}]")
        with open(os.path.join(args.work, f"pair_{mode}.sdc"), "w") as text:
            text.write("\n".join(lines) + "\n")
    return 0


def read_session(path):
    found, ended = {}, False
    for line in open(path):
        words = line.split()
        if words[:1] == ["corner"]:
            continue
        if words[:1] == ["slack"] and len(words) == 3:
            found[words[1]] = float(words[2])
        elif words[:1] == ["seam"] and len(words) == 6:
            found[f"seam {words[1]} {words[2]}"] = (float(words[3]), words[4], words[5])
        elif words[:1] == ["end"]:
            ended = True
        elif words:
            raise ValueError(f"unparsed line in {path}: {line.strip()}")
    if not ended:
        raise ValueError(f"{path} ends early")
    return found


def judge(args):
    result = common.Checker("abutment")
    for mode in args.modes:
        for corner in args.corners:
            name = f"{mode}_{corner}"
            status = common.run_status(os.path.join(args.work, f"{name}.log"))
            try:
                found = read_session(os.path.join(args.work, f"{name}.txt"))
            except (OSError, ValueError) as error:
                print(error)
                found = {}
            result.expect(f"timing {mode} {corner}", status == 0 and "setup" in found and "hold" in found,
                          f"session exit {status}")
            if "setup" not in found or "hold" not in found:
                continue
            for check in ("setup", "hold"):
                slack = found[check]
                seams = [value for key, value in found.items() if key.startswith(f"seam {check} ")]
                seam = min(seams, key=lambda value: value[0]) if seams else None
                detail = f"worst {slack:.3f} ns"
                if seam:
                    detail += f"; across the seam {seam[0]:.3f} ns from {seam[1]} to {seam[2]}"
                result.expect(f"{check} {mode} {corner}", slack >= 0, detail)
                result.figure(f"abutment_{check}_{mode}_{corner}_ns", f"{slack:.3f}")
                if seam:
                    result.figure(f"abutment_seam_{check}_{mode}_{corner}_ns", f"{seam[0]:.3f}")
    return result.finish(args.expect)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("step", choices=("top", "judge"))
    parser.add_argument("--netlist", help="the block's netlist")
    parser.add_argument("--top", help="the pair's netlist to write")
    parser.add_argument("--modes", nargs="+", default=["func", "shift"])
    parser.add_argument("--sdc", nargs="+", help="the block's constraints of each mode")
    parser.add_argument("--functional", default="func", help="the mode that budgets each port by its use")
    parser.add_argument("--corners", nargs="+", default=["slow", "fast"])
    parser.add_argument("--work", required=True)
    parser.add_argument("--expect", help="misses that a bad input must give, and nothing else")
    args = parser.parse_args()
    if args.step == "top":
        if not (args.netlist and args.top and args.sdc and len(args.sdc) == len(args.modes)):
            parser.error("top needs --netlist, --top and one --sdc for each mode")
        return write_top(args)
    return judge(args)


if __name__ == "__main__":
    sys.exit(main())

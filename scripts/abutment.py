#!/usr/bin/env python3
"""Two copies of fde abutted north to south: the top that joins them pin to pin, its constraints and parasitics,
and the check of their flat timing."""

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
COPIES = ("u_north", "u_south")
# the link of each south pin of the north copy, as the timing session names it
LINKS = {"dl_out_data": "downlink", "dl_out_type": "downlink", "dl_out_valid": "downlink", "dl_out_credit": "downlink",
         "ul_in_data": "uplink", "ul_in_valid": "uplink", "ul_in_credit": "uplink", "rst_n_out": "reset",
         "scan_out": "scan"}


def connections(ports):
    """The pair's ports, each copy's pin-to-net map and the seam wires, from the block's ports."""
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
    return top_ports, north, south, wires


def write_top(args):
    ports = common.module_ports(args.netlist, "fde")
    top_ports, north, south, wires = connections(ports)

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


# Each copy's parasitics under its instance, with every net that a port of the block joins written once, at the
# pair's level: the copies' pieces of a seam net meet where their port nodes were, and a pair port drives its pieces
# as the board side drives the block.
JOIN_NODE = 1000000
JOIN_OHMS = 0.001


def bit_nets(ports, nets):
    """{block port bit: the pair's net or port bit on it} for one copy."""
    found = {}
    for name, (_, width) in ports.items():
        if width == 1:
            found[name] = nets[name]
        else:
            found.update({f"{name}[{bit}]": f"{nets[name]}[{bit}]" for bit in range(width)})
    return found


def read_spef(path):
    """The header, the name map, and each net's lines, from a block's SPEF."""
    header, names, nets = [], [], []
    section = "header"
    for line in open(path):
        line = line.rstrip("\n")
        if section == "header":
            header.append(line)
            if line.startswith("*NAME_MAP"):
                section = "names"
        elif section == "names":
            if line.startswith("*PORTS"):
                section = "ports"
            elif line.startswith("*D_NET"):
                raise ValueError(f"{path}: no *PORTS section")
            elif line.strip():
                index, name = line.split(None, 1)
                names.append((int(index[1:]), name))
        elif line.startswith("*D_NET"):
            section = "nets"
            nets.append([line])
        elif section == "nets" and line.strip():
            nets[-1].append(line)
    if not nets or nets[-1][-1] != "*END":
        raise ValueError(f"{path} ends early")
    return header, names, nets


def write_parasitics(args):
    ports = common.module_ports(args.netlist, "fde")
    top_ports, north, south, _ = connections(ports)
    header, names, nets = read_spef(args.spef)
    offset = max(index for index, _ in names) + 1
    reference = re.compile(r"\*(\d+)")
    copies = [("u_north", 0, bit_nets(ports, north)), ("u_south", offset, bit_nets(ports, south))]
    directions = {}
    for name, (direction, width) in top_ports.items():
        letter = "I" if direction == "input" else "O"
        directions.update({name: letter} if width == 1 else {f"{name}[{bit}]": letter for bit in range(width)})

    def shift(text, by):
        return reference.sub(lambda match: f"*{int(match.group(1)) + by}", text) if by else text

    # A coupling capacitor of another net may name a port's node, which becomes the join node of that copy.
    port_nets = {}
    for net in nets:
        port = next((line.split()[1] for line in net if line.startswith("*P ")), None)
        if port is not None:
            port_nets[port] = int(net[0].split()[1][1:])
    coupled = {id(net) for net in nets if not any(line.startswith("*P ") for line in net) and any(
        word in port_nets for line in net if line[:1].isdigit() for word in line.split()[1:-1])}

    def join_node(port, by):
        return f"*{port_nets[port] + by}:{JOIN_NODE}"

    pieces = {}
    with open(args.out, "w") as out:
        for line in header:
            out.write((line if not line.startswith("*DESIGN") else '*DESIGN "fde_pair"') + "\n")
        for instance, by, _ in copies:
            out.writelines(f"*{index + by} {instance}/{name}\n" for index, name in names)
        out.write("\n*PORTS\n")
        out.writelines(f"{name} {letter}\n" for name, letter in directions.items())
        out.write("\n")
        for instance, by, nets_of in copies:
            for net in nets:
                port = next((line.split()[1] for line in net if line.startswith("*P ")), None)
                if port is None and id(net) in coupled:
                    lines = [" ".join(join_node(word, by) if word in port_nets else shift(word, by)
                                      for word in line.split()) for line in net]
                    out.write("\n".join(lines) + "\n\n")
                    continue
                if port is None:
                    out.write(shift("\n".join(net), by) + "\n\n")
                    continue
                if port not in nets_of:
                    raise ValueError(f"{args.spef}: port {port} is not a port of the block's netlist")
                join = join_node(port, by)
                piece = {"total": float(net[0].split()[2]), "join": join, "pins": [], "caps": [], "resistors": []}
                part = None
                for line in net[1:]:
                    words = line.split()
                    if words[0] in ("*CONN", "*CAP", "*RES", "*END"):
                        part = words[0]
                    elif part == "*CONN" and words[0] == "*I":
                        piece["pins"].append(shift(line, by))
                    elif part in ("*CAP", "*RES"):
                        nodes = [join_node(word, by) if word in port_nets else shift(word, by) for word in words[1:-1]]
                        piece["caps" if part == "*CAP" else "resistors"].append((nodes, words[-1]))
                pieces.setdefault(nets_of[port], []).append(piece)

        for net, parts in pieces.items():
            out.write(f"*D_NET {net} {sum(piece['total'] for piece in parts):.6g}\n*CONN\n")
            if net in directions:
                out.write(f"*P {net} {directions[net]}\n")
            out.writelines(pin + "\n" for piece in parts for pin in piece["pins"])
            out.write("*CAP\n")
            caps = [item for piece in parts for item in piece["caps"]]
            out.writelines(f"{index} {' '.join(nodes)} {value}\n" for index, (nodes, value) in enumerate(caps, 1))
            out.write("*RES\n")
            resistors = [item for piece in parts for item in piece["resistors"]]
            joins = [piece["join"] for piece in parts]
            if net in directions:
                resistors += [([net, join], str(JOIN_OHMS)) for join in joins]
            else:
                resistors += [([one, two], str(JOIN_OHMS)) for one, two in zip(joins, joins[1:])]
            out.writelines(f"{index} {' '.join(nodes)} {value}\n"
                           for index, (nodes, value) in enumerate(resistors, 1))
            out.write("*END\n\n")
    print(f"abutment: {args.out} with {len(nets)} nets of each copy, {len(pieces)} joined at the pair's level")
    return 0


def read_session(path):
    """{(kind, name, check): (slack, from, to) or None} of one timing session, which must be complete."""
    found, ended = {}, False
    for line in open(path):
        words = line.split()
        if words[:1] == ["corner"]:
            continue
        key = None
        if words[:1] == ["pair"] and len(words) in (3, 5):
            key = ("pair", "", words[1])
            rest = words[2:]
        elif words[:1] in (["copy"], ["seam"]) and len(words) in (4, 6):
            key = (words[0], words[1], words[2])
            rest = words[3:]
        elif words[:1] == ["end"]:
            ended = True
            continue
        elif not words:
            continue
        if key is None or key[2] not in ("setup", "hold"):
            raise ValueError(f"unparsed line in {path}: {line.strip()}")
        found[key] = None if rest == ["none"] else (float(rest[0]), rest[1], rest[2])
    if not ended:
        raise ValueError(f"{path} ends early")
    return found


def seam_links(top):
    """The links whose pins meet on the pair's seam, from the pair's netlist."""
    wires = re.findall(r"^\s*wire\s+(?:\[[^\]]+\]\s*)?seam_(\w+)\s*;", open(top).read(), re.M)
    return sorted({LINKS[wire] for wire in wires})


def describe(value):
    return "no path" if value is None else f"{value[0]:.3f} ns from {value[1]} to {value[2]}"


def judge(args):
    result = common.Checker("abutment")
    links = seam_links(os.path.join(args.work, "fde_pair.v"))
    for mode in args.modes:
        for corner in args.corners:
            name = f"{mode}_{corner}"
            status = common.run_status(os.path.join(args.work, f"{name}.log"))
            try:
                found = read_session(os.path.join(args.work, f"{name}.txt"))
            except (OSError, ValueError) as error:
                print(error)
                found = {}
            timed = all(found.get(("pair", "", check)) for check in ("setup", "hold"))
            result.expect(f"timing {mode} {corner}", status == 0 and timed, f"session exit {status}")
            if not timed:
                continue
            for check in ("setup", "hold"):
                worst = found[("pair", "", check)]
                result.expect(f"{check} {mode} {corner}", worst[0] >= 0, f"worst {describe(worst)}")
                result.figure(f"abutment_{check}_{mode}_{corner}_ns", f"{worst[0]:.3f}")

                # Every link that meets on the seam must be timed, in each mode.
                crossing = {link: found.get(("seam", link, check)) for link in links}
                slacks = [value[0] for value in crossing.values() if value]
                result.expect(f"seam {check} {mode} {corner}", slacks and all(crossing.values()) and min(slacks) >= 0,
                              "; ".join(f"{link} {describe(value)}" for link, value in crossing.items()))
                if slacks:
                    result.figure(f"abutment_seam_{check}_{mode}_{corner}_ns", f"{min(slacks):.3f}")

                inside = {copy: found.get(("copy", copy, check)) for copy in COPIES}
                slacks = [value[0] for value in inside.values() if value]
                result.expect(f"copies {check} {mode} {corner}", slacks and all(inside.values()) and min(slacks) >= 0,
                              "; ".join(f"inside {copy} {describe(value)}" for copy, value in inside.items()))
                if slacks:
                    result.figure(f"abutment_copy_{check}_{mode}_{corner}_ns", f"{min(slacks):.3f}")
    return result.finish(args.expect)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("step", choices=("top", "parasitics", "judge"))
    parser.add_argument("--netlist", help="the block's netlist")
    parser.add_argument("--top", help="the pair's netlist to write")
    parser.add_argument("--spef", help="the block's parasitics at one corner")
    parser.add_argument("--out", help="the pair's parasitics to write")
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
    if args.step == "parasitics":
        if not (args.netlist and args.spef and args.out):
            parser.error("parasitics needs --netlist, --spef and --out")
        return write_parasitics(args)
    return judge(args)


if __name__ == "__main__":
    sys.exit(main())

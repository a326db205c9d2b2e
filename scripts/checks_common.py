"""Shared parts of the project's own checks."""

import hashlib
import os
import re
import sys


class Checker:
    """Collects the rules that a check passes or misses, and its figures."""

    def __init__(self, name):
        self.name = name
        self.misses = []

    def expect(self, rule, passed, detail):
        print(f"{'PASS' if passed else 'MISS'} {rule}: {detail}")
        if not passed:
            self.misses.append(rule)

    def figure(self, name, value):
        print(f"FIGURE {name} {value}")

    def finish(self, expected_file=None):
        print(f"{self.name}: {len(self.misses)} misses" + (f" ({', '.join(self.misses)})" if self.misses else ""))
        if expected_file is None:
            return 1 if self.misses else 0

        # self-test: the bad input must miss exactly the planted faults
        expected = {line.strip() for line in open(expected_file) if line.strip()}
        if set(self.misses) == expected:
            print(f"self-test: {self.name} fails on exactly {', '.join(sorted(expected))}")
            return 0
        print(f"self-test FAILED: {self.name} missed {sorted(set(self.misses))}, expected {sorted(expected)}")
        return 1


def run_status(log):
    """The exit status that the make include wrote beside a tool's log, or None."""
    try:
        return int(open(log + ".status").read().strip())
    except (OSError, ValueError):
        return None


def file_hash(path):
    digest = hashlib.sha256()
    with open(path, "rb") as text:
        for block in iter(lambda: text.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def module_ports(netlist, top):
    """{port: (direction, width)} of one module, from its ANSI or plain declarations."""
    text = open(netlist).read()
    start = re.search(r"^\s*module\s+" + re.escape(top) + r"\b", text, re.M)
    if start is None:
        sys.exit(f"no module {top} in {netlist}")
    end = text.find("endmodule", start.end())
    body = re.sub(r"//[^\n]*", "", text[start.end():end])
    ports = {}
    for direction, vector, names in re.findall(
            r"\b(input|output|inout)\s+(?:wire\s+|logic\s+)?(\[[^\]]+\])?\s*([\w\s,]+?)\s*[;,)]", body):
        width = 1
        if vector:
            high, low = (int(number) for number in re.findall(r"-?\d+", vector)[:2])
            width = abs(high - low) + 1
        for name in names.split(","):
            name = name.strip()
            if name and name not in ("input", "output", "inout", "wire", "logic"):
                ports[name] = (direction, width)
    if not ports:
        sys.exit(f"no ports found in module {top} of {netlist}")
    return ports


def stub(model, name):
    """An empty module with the ports of a macro's model, for runs in which the macro does nothing."""
    ports = module_ports(model, name)
    lines = [f"module {name} ("]
    for index, (port, (direction, width)) in enumerate(ports.items()):
        vector = f"[{width - 1}:0] " if width > 1 else ""
        lines.append(f"    {direction} {vector}{port}" + ("," if index < len(ports) - 1 else ""))
    return "\n".join(lines + [");", "endmodule", ""])


def cell_models():
    """The kit's standard-cell models, where the kit keeps them."""
    folder = os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2", "libs.ref", "sg13g2_stdcell", "verilog")
    files = [os.path.join(folder, name) for name in ("sg13g2_udp.v", "sg13g2_stdcell.v")]
    for path in files:
        if not os.path.exists(path):
            sys.exit(f"missing cell models: {path}")
    return files

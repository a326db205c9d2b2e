#!/usr/bin/env python3
"""Copy a flat Verilog netlist without one output port, for an equivalence check in functional mode."""
import re
import sys


def strip(text, port):
    header = re.search(r"module\s+\w+\s*\((.*?)\);", text, re.S)
    if header is None:
        sys.exit("strip_port: no module header")
    names = [name.strip() for name in header.group(1).split(",")]
    if port not in names:
        sys.exit(f"strip_port: port {port} is not in the module header")
    kept = ",\n    ".join(name for name in names if name != port)
    text = text[:header.start(1)] + "\n    " + kept + "\n" + text[header.end(1):]

    # the declaration becomes a plain wire, so its drivers stay legal
    declaration = re.compile(r"^(\s*)output(\s+\[[^\]]+\])?\s+" + re.escape(port) + r"\s*;", re.M)
    text, count = declaration.subn(lambda m: f"{m.group(1)}wire{m.group(2) or ''} {port};", text)
    if count != 1:
        sys.exit(f"strip_port: {count} output declarations of {port}")
    return text


if __name__ == "__main__":
    if len(sys.argv) != 4:
        sys.exit("usage: strip_port.py PORT IN.v OUT.v")
    port, source, target = sys.argv[1:]
    with open(source) as handle:
        text = handle.read()
    with open(target, "w") as handle:
        handle.write(strip(text, port))

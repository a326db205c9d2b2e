#!/usr/bin/env python3
"""Copy of a DEF without its fill cells and without the wiring of its nets, for checks that read the placement
and the connections alone."""

import re
import sys

FILL = re.compile(r"^\s*-\s+\S+\s+sg13g2_(fill|decap)_\w+\b")
WIRING = re.compile(r"\+\s+(ROUTED|FIXED|COVER|NOSHIELD)\b")


def strip(text):
    start = re.search(r"^NETS\s+\d+\s*;", text, re.M)
    end = re.search(r"^END NETS", text, re.M)
    if not start or not end:
        sys.exit("strip_layout: no NETS section")
    head, nets, tail = text[:start.end()], text[start.end():end.start()], text[end.start():]
    head = "\n".join(line for line in head.split("\n") if not FILL.match(line))
    statements = []
    for statement in nets.split(";")[:-1]:
        cut = WIRING.search(statement)
        statements.append((statement[:cut.start()] if cut else statement).rstrip() + " ;")
    return head + "\n".join(statements) + "\n" + tail


if __name__ == "__main__":
    if len(sys.argv) != 3:
        sys.exit("usage: strip_layout.py IN.def OUT.def")
    with open(sys.argv[1]) as source:
        text = source.read()
    with open(sys.argv[2], "w") as target:
        target.write(strip(text))

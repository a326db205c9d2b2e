#!/usr/bin/env python3
"""Clock tree of fde: insertion delay and skew over all sinks at the slow corner, port registers near the mean."""

import argparse
import sys

import checks_common as common

INSERTION_NS = 2.7
SKEW_NS = 0.6
PORT_OFFSET_NS = 0.1
CORNERS = ("slow", "typ", "fast")


def read_arrivals(path):
    """{sink: (kind, port register, early, late)} from the timing session's list, which must be complete."""
    sinks, corner, ended = {}, None, False
    for line in open(path):
        words = line.split()
        if words[:1] == ["corner"]:
            corner = words[1]
        elif words[:1] == ["sink"] and len(words) == 6:
            sinks[words[1]] = (words[2], words[3] == "1", float(words[4]), float(words[5]))
        elif words[:1] == ["end"]:
            ended = int(words[1]) == len(sinks)
        elif words:
            raise ValueError(f"unparsed line in {path}: {line.strip()}")
    if not ended:
        raise ValueError(f"{path} ends early")
    return corner, sinks


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--work", required=True, help="the folder with CORNER.txt and CORNER.log of each corner")
    parser.add_argument("--expect", help="misses that a bad input must give, and nothing else")
    args = parser.parse_args()
    result = common.Checker("clock_tree")

    arrivals = {}
    for corner in CORNERS:
        status = common.run_status(f"{args.work}/{corner}.log")
        try:
            named, sinks = read_arrivals(f"{args.work}/{corner}.txt")
            readable = named == corner and sinks
        except (OSError, ValueError) as error:
            readable, sinks = False, {}
            print(error)
        result.expect(f"timing {corner}", status == 0 and readable, f"session exit {status}, {len(sinks)} sinks")
        if status == 0 and readable:
            arrivals[corner] = sinks
    if "slow" in arrivals:
        sinks = arrivals["slow"]
        latest = max(sinks, key=lambda name: sinks[name][3])
        insertion = sinks[latest][3]
        result.expect("insertion delay", insertion <= INSERTION_NS,
                      f"{insertion:.3f} ns at {latest}, slow corner, limit {INSERTION_NS} ns")
        late = [entry[3] for entry in sinks.values()]
        early = [entry[2] for entry in sinks.values()]
        skew = max(late) - min(late)
        result.expect("skew", skew <= SKEW_NS,
                      f"{skew:.3f} ns over {len(sinks)} sinks ({sum(e[0] == 'macro' for e in sinks.values())} "
                      f"on macros), late arrivals {min(late):.3f} to {max(late):.3f} ns, limit {SKEW_NS} ns; "
                      f"earliest early to latest late {max(late) - min(early):.3f} ns")
        result.figure("clock_insertion_ns", f"{insertion:.3f}")
        result.figure("clock_skew_ns", f"{skew:.3f}")

    # Port budgets count from the mean arrival at the registers, midway between early and late.
    for corner, sinks in arrivals.items():
        middle = {name: (entry[2] + entry[3]) / 2 for name, entry in sinks.items() if entry[0] == "register"}
        ports = [name for name, entry in sinks.items() if entry[1]]
        if not middle or not ports:
            result.expect(f"port registers {corner}", False, f"{len(middle)} registers, {len(ports)} at ports")
            continue
        mean = sum(middle.values()) / len(middle)
        offsets = {name: (sinks[name][2] + sinks[name][3]) / 2 - mean for name in ports}
        worst = max(offsets, key=lambda name: abs(offsets[name]))
        result.expect(f"port registers {corner}", abs(offsets[worst]) <= PORT_OFFSET_NS,
                      f"{len(ports)} port registers, mean arrival {mean:.3f} ns, worst {offsets[worst] * 1000:+.0f} ps "
                      f"at {worst}, limit {PORT_OFFSET_NS * 1000:.0f} ps")
        result.figure(f"port_register_offset_{corner}_ps", f"{abs(offsets[worst]) * 1000:.0f}")
    return result.finish(args.expect)


if __name__ == "__main__":
    sys.exit(main())

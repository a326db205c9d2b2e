#!/usr/bin/env python3
"""Wall time of each layout stage, sign-off check and own check of the last make signoff."""
import argparse
import json
import os
import sys


def layout_times(logs, signoff):
    rows = []
    for name in sorted(os.listdir(logs)):
        if not name.endswith(".start"):
            continue
        stage = name[:-6]
        started = float(open(os.path.join(logs, name)).read().split()[0])
        log = os.path.join(logs, "gds.log" if stage == "gds" else f"{stage}.log")
        if stage == "synth":
            log = os.path.join(os.path.dirname(logs), "synth", "log.txt")
        if stage == "signoff":
            log = os.path.join(signoff, "report.json")
        if not os.path.exists(log):
            raise SystemExit(f"stage_times: no log for stage {stage} ({log})")
        kind = "sign-off run, wall" if stage == "signoff" else f"layout {stage}"
        rows.append((started, kind, os.path.getmtime(log) - started))
    return [(name, seconds) for _, name, seconds in sorted(rows)]


def signoff_times(folder):
    """Each check's own time; the checks run side by side, so these overlap."""
    report = os.path.join(folder, "report.json")
    if not os.path.exists(report):
        raise SystemExit(f"stage_times: no sign-off report at {report}")
    checks = json.load(open(report))["checks"]
    return [(f"  sign-off {name} (overlaps)", check["seconds"]) for name, check in checks.items()
            if check.get("seconds") is not None]


def own_times(folder):
    path = os.path.join(folder, "times.txt")
    if not os.path.exists(path):
        raise SystemExit(f"stage_times: no own-check times at {path}")
    return [(f"own {name}", float(seconds)) for name, seconds in (line.split() for line in open(path) if line.strip())]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("logs")
    parser.add_argument("signoff")
    parser.add_argument("checks")
    args = parser.parse_args()
    rows = layout_times(args.logs, args.signoff) + own_times(args.checks)
    for name, seconds in rows + signoff_times(args.signoff):
        print(f"{name:48s} {seconds:8.0f} s")
    print(f"{'total wall time':48s} {sum(s for _, s in rows):8.0f} s")
    return 0


if __name__ == "__main__":
    sys.exit(main())

#!/usr/bin/env python3
"""Table of a metal fix's planned timing: start and patched layout under one wire estimate.

Reads timing_{start,patched}_{corner}_{grade}.txt from the plan folder and
prints each group's slack in both, with the change. The placement estimate
reads long new wires far worse than extraction does, so new paths are only
reported. Fails when a file is missing or unreadable, or when a guarded group
of released paths (--guard) loses more than --margin.
"""

import argparse
import sys
from pathlib import Path

CORNERS = ("slow", "fast")
GRADES = ("154", "143")


def read(path):
    rows = {}
    with open(path) as stream:
        for line in stream:
            if line.startswith("#") or not line.strip():
                continue
            words = line.split()
            if words[0] == "flop" and len(words) == 4:
                rows[("to", words[1])] = words[2]
                rows[("from", words[1])] = words[3]
            elif len(words) == 3:
                rows[(words[0], words[1])] = words[2]
            else:
                raise ValueError(f"{path}: cannot read '{line.strip()}'")
    if not rows:
        raise ValueError(f"{path}: no slack")
    return rows


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("folder")
    parser.add_argument("--guard", action="append", default=[], help="group label, such as 's10_edges'")
    parser.add_argument("--margin", type=float, default=0.05, help="ns a guarded group may lose")
    arguments = parser.parse_args()
    folder = Path(arguments.folder)
    failed = False
    for corner in CORNERS:
        for grade in GRADES:
            try:
                start = read(folder / f"timing_start_{corner}_{grade}.txt")
                patched = read(folder / f"timing_patched_{corner}_{grade}.txt")
            except (OSError, ValueError) as error:
                print(f"FAIL plan timing: {error}")
                return 1
            side = "setup" if corner == "slow" else "hold"
            print(f"{corner} corner, grade {grade}, {side} slack (ns), placement estimate")
            print(f"  {'group':26s} {'start':>8s} {'patched':>8s} {'change':>8s}")
            for key, value in patched.items():
                label = f"{key[0]} {key[1]}"
                before = start.get(key, "-")
                change = ""
                try:
                    if before not in ("-", "untimed") and value != "untimed":
                        delta = float(value) - float(before)
                        change = f"{delta:+8.3f}"
                        if key[1] in arguments.guard and delta < -arguments.margin:
                            failed = True
                            change += f"  guarded group loses more than {arguments.margin} ns"
                    elif value != "untimed":
                        float(value)
                except ValueError:
                    print(f"FAIL plan timing: cannot read {value} or {before} for {label}")
                    return 1
                print(f"  {label:26s} {before:>8s} {value:>8s} {change}")
    for guard in arguments.guard:
        if not any(key[1] == guard for key in patched):
            print(f"FAIL plan timing: no group {guard}")
            return 1
    print("FAIL plan timing: a guarded group of released paths lost slack" if failed else "PASS plan timing")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())

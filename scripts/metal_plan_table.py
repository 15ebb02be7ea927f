#!/usr/bin/env python3
"""Table of a metal fix's planned timing: start and patched layout under one wire estimate.

Reads timing_{start,patched}_{corner}_{grade}.txt from the plan folder and
prints each group's slack in both, with the change. Fails when a file is
missing or unreadable, or when a patched figure is negative at a corner and
grade whose start figure was not.
"""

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
    if ("worst", "all") not in rows:
        raise ValueError(f"{path}: no worst slack")
    return rows


def main():
    if len(sys.argv) != 2:
        print("usage: metal_plan_table.py PLAN_FOLDER", file=sys.stderr)
        return 2
    folder = Path(sys.argv[1])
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
                        change = f"{float(value) - float(before):+8.3f}"
                        if float(value) < 0 <= float(before):
                            failed = True
                            change += "  newly negative"
                    elif before == "-" and value not in ("untimed",) and float(value) < 0:
                        failed = True
                        change = "  negative"
                except ValueError:
                    print(f"FAIL plan timing: cannot read {value} or {before} for {label}")
                    return 1
                print(f"  {label:26s} {before:>8s} {value:>8s} {change}")
    print("FAIL plan timing: a path of the fix is negative" if failed else "PASS plan timing")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())

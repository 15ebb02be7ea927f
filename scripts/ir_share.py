#!/usr/bin/env python3
"""The block's share of the supply drop: every rail's static drop from a
sign-off report against the share that the specification gives the block."""

import argparse
import json
import re
import sys


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("report", help="report.json of a sign-off run with the ir check")
    parser.add_argument("--limit", type=float, required=True, help="share of the supply, percent")
    parser.add_argument("--nets", default="VDD,VSS", help="rails that must be reported")
    arguments = parser.parse_args()

    try:
        with open(arguments.report) as stream:
            report = json.load(stream)
        check = report["checks"]["ir"]
    except (OSError, ValueError, KeyError) as error:
        print(f"ir share: no ir check in {arguments.report} ({error})")
        return 1

    # The drop must come from feed points, not from whole straps held at the supply
    notes = " ".join(check.get("notes", []))
    if "pin shapes" in notes or "sources" not in notes:
        print(f"ir share: the drop was not computed at feed points ({notes or 'no note'})")
        return 1

    failed = 0
    seen = set()
    for item in check.get("items", []):
        found = re.match(r"drop/(\S+)$", item.get("name", ""))
        if not found:
            continue
        value = re.match(r"\s*([0-9.eE+-]+) %", item.get("text", ""))
        if not value:
            print(f"ir share: cannot read '{item.get('text')}'")
            return 1
        net, percent = found.group(1), float(value.group(1))
        seen.add(net)
        verdict = "PASS" if percent <= arguments.limit else "FAIL"
        failed |= verdict == "FAIL"
        print(f"{verdict} ir share {net}: {percent:.4f} % of the supply (block share at most {arguments.limit:g} %)")
    missing = sorted(set(arguments.nets.split(",")) - seen)
    if missing:
        print(f"ir share: no drop reported for {', '.join(missing)}")
        return 1
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())

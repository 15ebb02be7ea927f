#!/usr/bin/env python3
"""Mean clock arrival at the port registers from a sign-off report, beside release 1.2's."""

import argparse
import json
import sys

CLOCKS = ("clk", "axi_clk")
CORNERS = ("slow_1p08V_125C", "typ_1p20V_25C", "fast_1p32V_m40C")
# The chip times its neighbours against these two
BOUND_CORNERS = ("slow_1p08V_125C", "fast_1p32V_m40C")


def figure_name(clock, corner):
    return f"clock_arrival_{clock}_func_{corner}_ns"


def read_figures(path):
    with open(path) as stream:
        report = json.load(stream)
    figures = report.get("figures")
    if not isinstance(figures, dict):
        raise ValueError("no figures")
    return figures


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("report", help="report.json of a sign-off run with the clocks check")
    parser.add_argument("--reference", required=True, help="release 1.2's arrivals (JSON)")
    parser.add_argument("--limit", type=float, default=0.050, help="largest shift at the slow and fast corners, ns")
    parser.add_argument("--write", metavar="RELEASE", help="write the reference from this report instead")
    arguments = parser.parse_args()

    try:
        figures = read_figures(arguments.report)
    except (OSError, ValueError) as error:
        print(f"port arrival: cannot read {arguments.report} ({error})")
        return 1
    arrivals = {}
    for clock in CLOCKS:
        for corner in CORNERS:
            value = figures.get(figure_name(clock, corner))
            if not isinstance(value, (int, float)):
                print(f"port arrival: {arguments.report} has no figure {figure_name(clock, corner)}")
                return 1
            arrivals[f"{clock} {corner}"] = float(value)

    if arguments.write:
        with open(arguments.reference, "w") as stream:
            json.dump({"generated_by": "scripts/port_arrival.py --write", "release": arguments.write,
                       "arrival_ns": arrivals}, stream, indent=1, sort_keys=True)
            stream.write("\n")
        print(f"port arrival: wrote {arguments.reference}")
        return 0

    try:
        with open(arguments.reference) as stream:
            reference = json.load(stream)
        released = reference["arrival_ns"]
    except (OSError, ValueError, KeyError) as error:
        print(f"port arrival: cannot read {arguments.reference} ({error})")
        return 1

    failed = 0
    print("Port registers' mean clock arrival (func)")
    print()
    print("=======  ===============  ==========  ==========  ==========")
    print("Clock    Corner           This (ns)   1.2 (ns)    Shift (ps)")
    print("=======  ===============  ==========  ==========  ==========")
    for key, value in arrivals.items():
        clock, corner = key.split()
        if key not in released:
            print(f"port arrival: the reference has no {key}")
            return 1
        shift = value - released[key]
        bound = corner in BOUND_CORNERS
        mark = ""
        if bound and abs(shift) > arguments.limit + 1e-9:
            mark = " over"
            failed = 1
        print(f"{clock:<7}  {corner:<15}  {value:>10.3f}  {released[key]:>10.3f}  {shift * 1000:>+10.1f}{mark}")
    print("=======  ===============  ==========  ==========  ==========")
    print()
    verdict = "FAIL" if failed else "PASS"
    print(f"port arrival: {verdict}, slow and fast within {arguments.limit * 1000:.0f} ps of "
          f"{reference.get('release', 'the reference')}")
    return failed


if __name__ == "__main__":
    sys.exit(main())

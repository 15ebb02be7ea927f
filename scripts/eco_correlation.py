#!/usr/bin/env python3
"""ECO stage slack against sign-off, endpoint by endpoint."""

import argparse
import math
import sys

SIDES = {"max": "setup", "min": "hold"}


class ReportError(Exception):
    pass


def parse_slack(text, path, number):
    try:
        value = float(text)
    except ValueError:
        raise ReportError(f"{path}:{number}: slack '{text}' is no number") from None
    if not math.isfinite(value):
        raise ReportError(f"{path}:{number}: slack '{text}' is not finite")
    return value


def keep_worst(slacks, key, value):
    if key not in slacks or value < slacks[key]:
        slacks[key] = value


def read_eco(path):
    """Lines 'corner side endpoint slack', tab separated, as the ECO stage writes them."""
    slacks = {}
    try:
        stream = open(path, encoding="utf-8")
    except OSError as error:
        raise ReportError(f"cannot read {path}: {error.strerror}") from None
    with stream:
        for number, line in enumerate(stream, 1):
            if not line.strip():
                continue
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 4 or fields[1] not in SIDES or not fields[2]:
                raise ReportError(f"{path}:{number}: cannot parse '{line.rstrip()}'")
            corner, side, endpoint, slack = fields
            keep_worst(slacks, (corner, side, endpoint), parse_slack(slack, path, number))
    if not slacks:
        raise ReportError(f"{path}: no endpoint")
    return slacks


def read_signoff(path, corner):
    """The sign-off's sta.tsv: 'slack side role port slack endpoint startpoint' and
    'port name direction ...' lines, closed by 'end'."""
    slacks = {}
    starts = {}
    inputs = set()
    ended = False
    try:
        stream = open(path, encoding="utf-8")
    except OSError as error:
        raise ReportError(f"cannot read {path}: {error.strerror}") from None
    with stream:
        for number, line in enumerate(stream, 1):
            fields = line.rstrip("\n").split("\t")
            if fields[0] == "end":
                ended = True
            if fields[0] == "port":
                if len(fields) < 3 or not fields[1]:
                    raise ReportError(f"{path}:{number}: cannot parse '{line.rstrip()}'")
                if fields[2] == "input":
                    inputs.add(fields[1])
                continue
            if fields[0] != "slack":
                continue
            if len(fields) < 7 or fields[1] not in SIDES or not fields[5] or not fields[6]:
                raise ReportError(f"{path}:{number}: cannot parse '{line.rstrip()}'")
            key = (corner, fields[1], fields[5])
            slack = parse_slack(fields[4], path, number)
            if key not in slacks or slack < slacks[key]:
                slacks[key] = slack
                starts[key] = fields[6]
    if not ended:
        raise ReportError(f"{path}: no 'end' line, the report is incomplete")
    if not slacks:
        raise ReportError(f"{path}: no slack line")
    if not inputs:
        raise ReportError(f"{path}: no input port line")
    return slacks, {key: start in inputs for key, start in starts.items()}


def compare(title, ranked, eco, key, args, problems):
    corner, side = key
    shown = min(args.count, len(ranked))
    print(f"\n{title}: {shown} worst endpoint{'' if shown == 1 else 's'} at sign-off (ns)\n")
    print(f"{'endpoint':<56} {'ECO':>9} {'sign-off':>9} {'difference':>10}")
    differences = []
    for slack, endpoint in ranked[:args.count]:
        found = eco.get((corner, side, endpoint))
        if found is None:
            print(f"{endpoint:<56} {'-':>9} {slack:>+9.4f} {'-':>10}")
            problems.append(f"{title}: {endpoint} is not in the ECO report")
            continue
        difference = found - slack
        differences.append(difference)
        print(f"{endpoint:<56} {found:>+9.4f} {slack:>+9.4f} {difference:>+10.4f}")
        if args.limit is not None and abs(difference) > args.limit + 1e-9:
            problems.append(f"{title}: {endpoint} differs by {difference:+.4f} ns")
    if differences:
        print(f"ECO minus sign-off from {min(differences):+.4f} to {max(differences):+.4f} ns")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--eco", required=True, help="endpoint report of the ECO stage")
    parser.add_argument("--signoff", required=True, action="append", metavar="CORNER=PATH",
                        help="sign-off's sta.tsv of one corner, as slow=... or fast=...")
    parser.add_argument("--count", type=int, default=20, help="worst endpoints per corner and check")
    parser.add_argument("--limit", type=float, help="largest difference allowed, in ns")
    args = parser.parse_args()
    if args.count < 1:
        parser.error("--count must be at least 1")

    try:
        eco = read_eco(args.eco)
        signoff = {}
        from_input = {}
        corners = []
        for item in args.signoff:
            corner, sep, path = item.partition("=")
            if not sep or not corner or not path:
                raise ReportError(f"--signoff '{item}' is not CORNER=PATH")
            corners.append(corner)
            slacks, starts = read_signoff(path, corner)
            signoff.update(slacks)
            from_input.update(starts)
    except ReportError as error:
        print(f"ERROR eco_correlation: {error}")
        return 1

    problems = []
    for corner in corners:
        for side, check in SIDES.items():
            ranked = sorted((slack, endpoint) for (c, s, endpoint), slack in signoff.items()
                            if c == corner and s == side)
            if not ranked:
                problems.append(f"{corner} {check}: sign-off has no endpoint")
                continue
            compare(f"{corner} {check}", ranked, eco, (corner, side), args, problems)

    # Paths from input ports count from the port budget's reference register,
    # and seldom reach the worst endpoints, so they get tables of their own.
    for corner in corners:
        for side, check in SIDES.items():
            ranked = sorted((slack, endpoint) for (c, s, endpoint), slack in signoff.items()
                            if c == corner and s == side and from_input[(c, s, endpoint)])
            if not ranked:
                problems.append(f"{corner} {check}: sign-off has no endpoint reached from an input port")
                continue
            compare(f"{corner} {check} from input ports", ranked, eco, (corner, side), args, problems)

    print()
    for problem in problems:
        print(f"FAIL {problem}")
    if problems:
        return 1
    print("PASS ECO slack against sign-off" + ("" if args.limit is None else f" within {args.limit} ns"))
    return 0


if __name__ == "__main__":
    sys.exit(main())

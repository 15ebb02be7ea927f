#!/usr/bin/env python3
"""Copy of an SDF with the constraints' derates on every delay and the hold uncertainty on every hold limit."""

import argparse
import re
import sys

# A value in parentheses: empty, one number or a minimum:typical:maximum triple
VALUE = re.compile(r"\(([-\d.:]*)\)")
HEADER = ("(DELAYFILE", "(SDFVERSION", "(DESIGN", "(DATE", "(VENDOR", "(PROGRAM", "(VERSION", "(DIVIDER",
          "(VOLTAGE", "(PROCESS", "(TEMPERATURE", "(TIMESCALE")
FRAME = re.compile(r"^\((CELL|CELLTYPE \"[^\"]+\"\)|INSTANCE( \S+)?\)|DELAY|ABSOLUTE|TIMINGCHECK)$|^\)+$")
DELAY_ROW = re.compile(r"^(\(COND [^()]*(?:\([^()]*\)[^()]*)*)?\((IOPATH|INTERCONNECT) ")
CHECK_ROW = re.compile(r"^\((SETUP|HOLD|SETUPHOLD|RECOVERY|REMOVAL|RECREM|WIDTH|PERIOD|SKEW|NOCHANGE) ")
# Checks whose limit is a hold limit, and which of their values it is
HOLD_VALUE = {"HOLD": 0, "REMOVAL": 0, "SETUPHOLD": 1, "RECREM": 1}
CHECK_VALUES = {"SETUPHOLD": 2, "RECREM": 2, "NOCHANGE": 2}


class Failure(Exception):
    pass


def read_timing(path):
    values = {}
    with open(path) as stream:
        for line in stream:
            fields = line.split()
            if len(fields) != 2:
                raise Failure(f"{path}: line unparsed: {line.strip()[:80]}")
            values[fields[0]] = fields[1]
    try:
        return {name: float(values[name]) for name in ("early", "late", "hold_uncertainty")}
    except (KeyError, ValueError) as error:
        raise Failure(f"{path}: no value for {error}")


def numbers(match):
    items = match.group(1).split(":") if match.group(1) else []
    if len(items) not in (0, 3):
        raise Failure(f"'{match.group(0)}' is not an empty value or a triple")
    try:
        return [float(item) if item else None for item in items]
    except ValueError:
        raise Failure(f"'{match.group(0)}' holds no number")


def written(values):
    return "(" + ":".join("" if value is None else f"{value:.4f}" for value in values) + ")"


def scale(match, early, late):
    """Minimum by the early factor, maximum by the late one, typical as it is."""
    values = numbers(match)
    if values:
        low, typical, high = values
        values = [None if low is None else low * early, typical, None if high is None else high * late]
    return written(values)


def widen(match, margin):
    return written([None if value is None else value + margin for value in numbers(match)])


def derate(source, target, early, late, margin):
    counts = {"delays": 0, "hold_limits": 0}
    with open(source) as stream, open(target, "w") as out:
        in_header = True
        for number, line in enumerate(stream, start=1):
            stripped = line.strip()
            if in_header and stripped.startswith(HEADER):
                out.write(line)
                continue
            in_header = False
            delay = DELAY_ROW.match(stripped)
            check = CHECK_ROW.match(stripped)
            if delay:
                row = stripped[delay.end():]
                if not VALUE.search(row):
                    raise Failure(f"{source}:{number}: no delay in '{stripped[:80]}'")
                start = line.index(stripped) + delay.end()
                try:
                    line = line[:start] + VALUE.sub(lambda m: scale(m, early, late), row) + "\n"
                except Failure as error:
                    raise Failure(f"{source}:{number}: {error}")
                counts["delays"] += 1
            elif check:
                kind = check.group(1)
                found = list(VALUE.finditer(stripped))
                if len(found) != CHECK_VALUES.get(kind, 1) or not stripped.endswith(found[-1].group(0) + ")"):
                    raise Failure(f"{source}:{number}: {kind} row unparsed: '{stripped[:80]}'")
                if kind in HOLD_VALUE:
                    limit = found[HOLD_VALUE[kind]]
                    start = line.index(stripped) + limit.start()
                    try:
                        line = line[:start] + widen(limit, margin) + line[start + len(limit.group(0)):]
                    except Failure as error:
                        raise Failure(f"{source}:{number}: {error}")
                    counts["hold_limits"] += 1
            elif stripped.startswith("(COND ") and not VALUE.search(stripped):
                pass
            elif not FRAME.match(stripped):
                raise Failure(f"{source}:{number}: line unparsed: '{stripped[:80]}'")
            out.write(line)
    if counts["delays"] == 0 or counts["hold_limits"] == 0:
        raise Failure(f"{source}: {counts['delays']} delay rows and {counts['hold_limits']} hold limits found")
    return counts


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("source", help="SDF as the timer wrote it")
    parser.add_argument("target")
    parser.add_argument("--timing", required=True, help="timing file of the SDF session (derates, uncertainty)")
    parser.add_argument("--hold-margin", type=float, help="hold limit increase in ns, instead of the hold uncertainty")
    args = parser.parse_args()

    timing = read_timing(args.timing)
    margin = timing["hold_uncertainty"] if args.hold_margin is None else args.hold_margin
    counts = derate(args.source, args.target, timing["early"], timing["late"], margin)
    print(f"scaled SDF {args.target}: {counts['delays']} delay rows, minimum x {timing['early']}, "
          f"maximum x {timing['late']}; {counts['hold_limits']} hold and removal limits +{margin} ns")
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except Failure as error:
        print(f"sdf_derate: {error}", file=sys.stderr)
        sys.exit(1)

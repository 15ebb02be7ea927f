#!/usr/bin/env python3
"""Clock tree figures of the slow, typical and fast corner logs as one RST table."""

import argparse
import re
import sys

CORNERS = ("slow", "typ", "fast")
NODE_FIELDS = {
    "corner": str,
    "node": str,
    "kind": str,
    "clock": str,
    "sinks": int,
    "gates": int,
    "levels_min": int,
    "levels_max": int,
    "skew_ns": float,
    "insertion_mean_ns": float,
    "insertion_min_ns": float,
    "insertion_max_ns": float,
    "slew_max_ns": float,
    "offset_um": float,
}
END_FIELDS = {"corner": str, "nodes": int}
# Figures that depend on the netlist alone must agree between the corners.
SHARED = ("kind", "clock", "sinks", "gates", "levels_min", "levels_max", "offset_um")


class TableError(Exception):
    pass


def parse_fields(text, expected, where):
    fields = {}
    for token in text.split():
        key, sep, value = token.partition("=")
        if not sep or not value or key not in expected or key in fields:
            raise TableError(f"{where}: cannot parse '{token}'")
        try:
            fields[key] = expected[key](value)
        except ValueError:
            raise TableError(f"{where}: {key} is not a number in '{token}'") from None
    missing = [key for key in expected if key not in fields]
    if missing:
        raise TableError(f"{where}: missing {', '.join(missing)}")
    return fields


def read_log(path):
    """Return (corner name, list of node records) of one session log."""
    nodes = []
    end = None
    with open(path) as stream:
        for number, line in enumerate(stream, 1):
            if not line.startswith("FIGURE clock_tree"):
                continue
            where = f"{path}:{number}"
            match = re.match(r"FIGURE clock_tree(_end)? (\S.*)$", line.rstrip("\n"))
            if not match:
                raise TableError(f"{where}: cannot parse '{line.strip()}'")
            if match.group(1):
                if end is not None:
                    raise TableError(f"{where}: second end line")
                end = parse_fields(match.group(2), END_FIELDS, where)
                continue
            if end is not None:
                raise TableError(f"{where}: figure after the end line")
            nodes.append(parse_fields(match.group(2), NODE_FIELDS, where))
    if end is None:
        raise TableError(f"{path}: no end line, so the session did not finish")
    if end["nodes"] != len(nodes):
        raise TableError(f"{path}: end line counts {end['nodes']} nodes, {len(nodes)} found")
    if not nodes:
        raise TableError(f"{path}: no clock tree figures")
    for record in nodes:
        if record["corner"] != end["corner"]:
            raise TableError(f"{path}: corners {record['corner']} and {end['corner']} in one log")
    names = [record["node"] for record in nodes]
    if len(set(names)) != len(names):
        raise TableError(f"{path}: a node is reported twice")
    return end["corner"], nodes


def corner_kind(corner):
    kind = corner.split("_")[0]
    if kind not in CORNERS:
        raise TableError(f"corner {corner} is none of {', '.join(CORNERS)}")
    return kind


def collect(paths):
    logs = {}
    for path in paths:
        corner, nodes = read_log(path)
        kind = corner_kind(corner)
        if kind in logs:
            raise TableError(f"{path}: a second {kind} corner ({corner})")
        logs[kind] = nodes
    missing = [kind for kind in CORNERS if kind not in logs]
    if missing:
        raise TableError(f"no log of the {', '.join(missing)} corner")

    order = [record["node"] for record in logs["slow"]]
    by_corner = {kind: {record["node"]: record for record in logs[kind]} for kind in CORNERS}
    for kind in CORNERS:
        if set(by_corner[kind]) != set(order):
            raise TableError(f"the {kind} corner reports other nodes than the slow one")
        for node in order:
            for key in SHARED:
                if by_corner[kind][node][key] != by_corner["slow"][node][key]:
                    raise TableError(f"{node}: {key} differs between the slow and {kind} corners")
    return order, by_corner


def rst_table(order, by_corner):
    rows = []
    for node in order:
        record = by_corner["slow"][node]
        levels = f"{record['levels_min']}-{record['levels_max']}"
        if record["levels_min"] == record["levels_max"]:
            levels = str(record["levels_min"])
        row = [node, record["clock"], str(record["sinks"]), f"{record['offset_um']:.0f}", levels]
        row += [f"{by_corner[kind][node]['skew_ns']:.3f}" for kind in CORNERS]
        row += [f"{by_corner[kind][node]['insertion_mean_ns']:.3f}" for kind in CORNERS]
        rows.append(row)

    heading = ["Clock or gate", "Clock", "Sinks", "To sinks (um)", "Levels"]
    heading += [f"Skew {kind} (ns)" for kind in CORNERS]
    heading += [f"Mean insertion {kind} (ns)" for kind in CORNERS]
    widths = [max(len(heading[column]), *(len(row[column]) for row in rows)) for column in range(len(heading))]

    def line(cells):
        return "  ".join(cell.ljust(width) for cell, width in zip(cells, widths)).rstrip()

    border = line(["=" * width for width in widths])
    lines = [border, line(heading), border]
    lines += [line(row) for row in rows]
    lines.append(border)
    return "\n".join(lines)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("logs", nargs="+", help="clock report log of each corner")
    args = parser.parse_args()
    try:
        order, by_corner = collect(args.logs)
    except (OSError, TableError) as error:
        print(f"clock_tree_table: {error}", file=sys.stderr)
        return 1
    print(rst_table(order, by_corner))
    return 0


if __name__ == "__main__":
    sys.exit(main())

#!/usr/bin/env python3
"""Compare every arc and check of two revisions' sitges_trp timing models, corner by corner."""

import argparse
import re
import sys
from pathlib import Path

from compare_views import CAPACITANCE_FLOOR_PF, INTERFACES, TIME_FLOOR_NS, interface_of

TABLES = ("cell_rise", "cell_fall", "rise_transition", "fall_transition", "rise_constraint", "fall_constraint")
UNITS = {"ps": 1e-12, "ns": 1e-9, "us": 1e-6, "ff": 1e-15, "pf": 1e-12}

# Columns of the summary, in order, with the figures that go into each
COLUMNS = (("setup", "Setup"), ("hold", "Hold"), ("output", "Clock to output"), ("transition", "Output slew"),
           ("clock", "Clock insertion"), ("pulse", "Pulse width"), ("period", "Period"), ("capacitance", "Pin load"))

# The period check of a clock pin is the block's worst internal path, which
# a metal fix may change on purpose, so it is reported and never fails.
INTERNAL = ("minimum_period",)


class LibertyError(Exception):
    pass


class Group:
    def __init__(self, kind, arguments):
        self.kind = kind
        self.arguments = arguments
        self.simple = {}
        self.complex = {}
        self.groups = []

    def children(self, kind):
        return [group for group in self.groups if group.kind == kind]


TOKEN = re.compile(r'\s+|/\*.*?\*/|\\\n|"(?:[^"\\]|\\.)*"|[(){}:;,]|[^\s(){}:;,"]+', re.DOTALL)


def tokens(text, path):
    """(token, line) pairs, without blanks, comments and line continuations."""
    found = []
    position = 0
    line = 1
    for match in TOKEN.finditer(text):
        if match.start() != position:
            raise LibertyError(f"{path}:{line}: unreadable text '{text[position:position + 20]}'")
        token = match.group(0)
        if not (token.isspace() or token.startswith("/*") or token == "\\\n"):
            found.append((token, line))
        line += token.count("\n")
        position = match.end()
    if position != len(text):
        raise LibertyError(f"{path}:{line}: unreadable text '{text[position:position + 20]}'")
    return found


def unquote(token):
    return token[1:-1] if token.startswith('"') else token


def parse(path):
    try:
        text = Path(path).read_text()
    except OSError as error:
        raise LibertyError(f"{path}: {error.strerror}") from error
    stream = tokens(text, path)
    index = 0

    def expect(token):
        nonlocal index
        if index >= len(stream) or stream[index][0] != token:
            where = stream[index][1] if index < len(stream) else "end"
            got = stream[index][0] if index < len(stream) else "end of file"
            raise LibertyError(f"{path}:{where}: expected '{token}', found '{got}'")
        index += 1

    def statements(group, closing):
        nonlocal index
        while index < len(stream) and stream[index][0] != closing:
            name, line = stream[index]
            index += 1
            if index >= len(stream):
                raise LibertyError(f"{path}:{line}: '{name}' ends the file")
            if stream[index][0] == ":":
                index += 1
                value = []
                while index < len(stream) and stream[index][0] not in (";", "}"):
                    value.append(unquote(stream[index][0]))
                    index += 1
                if index < len(stream) and stream[index][0] == ";":
                    index += 1
                group.simple[name] = " ".join(value)
            elif stream[index][0] == "(":
                index += 1
                arguments = []
                while index < len(stream) and stream[index][0] != ")":
                    if stream[index][0] != ",":
                        arguments.append(unquote(stream[index][0]))
                    index += 1
                expect(")")
                if index < len(stream) and stream[index][0] == "{":
                    index += 1
                    child = Group(name, arguments)
                    statements(child, "}")
                    expect("}")
                    group.groups.append(child)
                else:
                    if index < len(stream) and stream[index][0] == ";":
                        index += 1
                    group.complex.setdefault(name, []).append(arguments)
            else:
                raise LibertyError(f"{path}:{line}: unparsed statement at '{name}'")

    root = Group("file", [])
    statements(root, None)
    libraries = root.children("library")
    if len(libraries) != 1 or len(root.groups) != 1:
        raise LibertyError(f"{path}: {len(libraries)} library groups, expected one")
    return libraries[0]


def unit(text, kind, path):
    """Seconds or farads of one unit, from '1ns' or (1,pf)."""
    match = re.fullmatch(r"\s*([0-9.]+)\s*,?\s*([a-zA-Z]+)\s*", text)
    if not match or match.group(2).lower() not in UNITS:
        raise LibertyError(f"{path}: unknown {kind} unit '{text}'")
    return float(match.group(1)) * UNITS[match.group(2).lower()]


def numbers(rows):
    return [[float(value) for value in row.replace(" ", "").split(",") if value != ""] for row in rows]


class Model:
    """Tables of one timing model, in ps and fF, by port, arc and table."""

    def __init__(self, path):
        self.path = path
        library = parse(path)
        time_scale = unit(library.simple.get("time_unit", ""), "time", path) / 1e-12
        loads = library.complex.get("capacitive_load_unit")
        if not loads:
            raise LibertyError(f"{path}: no capacitive_load_unit")
        load_scale = unit(",".join(loads[0]), "load", path) / 1e-15
        templates = {}
        for template in library.children("lu_table_template"):
            templates[template.arguments[0]] = [self.index(template, axis, None) for axis in (1, 2)]
        cells = library.children("cell")
        if len(cells) != 1:
            raise LibertyError(f"{path}: {len(cells)} cells, expected one")
        self.tables = {}
        self.capacitance = {}
        self.clocks = set()
        pins = cells[0].children("pin") + [pin for bus in cells[0].children("bus") for pin in bus.children("pin")]
        if not pins:
            raise LibertyError(f"{path}: no pins")
        for pin in pins:
            name = pin.arguments[0]
            if pin.simple.get("clock") == "true":
                self.clocks.add(name)
            for attribute in ("capacitance", "rise_capacitance", "fall_capacitance"):
                if attribute in pin.simple:
                    self.capacitance[(name, attribute)] = float(pin.simple[attribute]) * load_scale
            seen = {}
            for timing in pin.children("timing"):
                arc = (timing.simple.get("related_pin", ""), timing.simple.get("timing_type", "combinational"),
                       timing.simple.get("timing_sense", ""),
                       timing.simple.get("sdf_cond", "") or timing.simple.get("when", ""))
                seen[arc] = seen.get(arc, 0) + 1
                arc = arc + (seen[arc],)
                for table in timing.groups:
                    if table.kind not in TABLES:
                        continue
                    values = numbers(sum(table.complex.get("values", []), []))
                    if not values or not values[0]:
                        raise LibertyError(f"{path}: pin {name}: {table.kind} without values")
                    template = templates.get(table.arguments[0] if table.arguments else "", [None, None])
                    axes = [self.index(table, axis, template[axis - 1]) for axis in (1, 2)]
                    self.tables[(name, arc, table.kind)] = (
                        axes, [[value * time_scale for value in row] for row in values])

    @staticmethod
    def index(group, axis, default):
        found = group.complex.get(f"index_{axis}")
        return numbers(found[0])[0] if found else default


def interpolate(axis, values, point):
    """Linear in one axis, extended past its ends."""
    if len(axis) == 1:
        return values[0]
    for lower in range(len(axis) - 1):
        if point <= axis[lower + 1] or lower == len(axis) - 2:
            span = axis[lower + 1] - axis[lower]
            weight = (point - axis[lower]) / span if span else 0.0
            return values[lower] + weight * (values[lower + 1] - values[lower])
    return values[-1]


def on_grid(table, axes):
    """A table's values at another table's index points."""
    (first, second), values = table
    if first is None or axes[0] is None or (second is None) != (axes[1] is None):
        raise LibertyError("tables of different shape")
    if second is None:
        return [[interpolate(first, values[0], point) for point in axes[0]]]
    across = [[interpolate(second, row, point) for point in axes[1]] for row in values]
    return [[interpolate(first, [row[column] for row in across], point) for column in range(len(axes[1]))]
            for point in axes[0]]


def largest_change(reference, candidate):
    """Largest difference over the reference's index points, and whether the candidate was regridded."""
    same = reference[0] == candidate[0] and [len(row) for row in reference[1]] == [len(row) for row in candidate[1]]
    values = candidate[1] if same else on_grid(candidate, reference[0])
    change = 0.0
    for reference_row, candidate_row in zip(reference[1], values):
        if len(reference_row) != len(candidate_row):
            raise LibertyError("tables of different shape on the same index")
        for old, new in zip(reference_row, candidate_row):
            if abs(new - old) > abs(change):
                change = new - old
    return change, not same


def column_of(arc, table):
    timing_type = arc[1]
    if timing_type in INTERNAL:
        return "period"
    if timing_type.startswith(("setup", "recovery")):
        return "setup"
    if timing_type.startswith(("hold", "removal")):
        return "hold"
    if timing_type.endswith("clock_tree_path"):
        return "clock"
    if timing_type == "min_pulse_width":
        return "pulse"
    if table.endswith("transition"):
        return "transition"
    return "output"


def group_of(port, clocks):
    return "clocks" if port in clocks else interface_of(port)


def compare(reference, candidate, limit_ps):
    """Rows of changes and the failures, each arc and table taken once."""
    failures = []
    changes = []
    regridded = 0
    for key in sorted(set(reference.tables) | set(candidate.tables)):
        port, arc, table = key
        label = f"{port} {table} of {arc[1]} from {arc[0] or '-'}{' (' + arc[3] + ')' if arc[3] else ''}"
        if arc[4] > 1:
            label += f" #{arc[4]}"
        if key not in candidate.tables or key not in reference.tables:
            side = "candidate" if key not in candidate.tables else "reference"
            failures.append(f"FAIL arc missing from the {side}: {label}")
            continue
        try:
            change, moved = largest_change(reference.tables[key], candidate.tables[key])
        except LibertyError as error:
            failures.append(f"FAIL {label}: {error}")
            continue
        regridded += moved
        column = column_of(arc, table)
        changes.append((group_of(port, reference.clocks), column, change, label))
        if column != "period" and abs(change) > limit_ps:
            failures.append(f"FAIL arc changed: {label} by {change:+.1f} ps, limit {limit_ps:g} ps")
    for key in sorted(set(reference.capacitance) | set(candidate.capacitance)):
        port, attribute = key
        if key not in candidate.capacitance or key not in reference.capacitance:
            side = "candidate" if key not in candidate.capacitance else "reference"
            failures.append(f"FAIL {attribute} missing from the {side}: {port}")
            continue
        change = candidate.capacitance[key] - reference.capacitance[key]
        changes.append((group_of(port, reference.clocks), "capacitance", change, f"{port} {attribute}"))
        if abs(change) > CAPACITANCE_FLOOR_PF * 1000 + 1e-9:
            failures.append(f"FAIL load changed: {port} {attribute} by {change:+.3f} fF, "
                            f"limit {CAPACITANCE_FLOOR_PF * 1000:.1f} fF")
    return changes, failures, regridded


def largest(changes, group, column):
    found = [change for row_group, row_column, change, _ in changes if row_group == group and row_column == column]
    return max(found, key=abs) if found else None


def summary_rows(corner, changes):
    order = ["clocks"] + [name for name, _ in INTERFACES] + ["other"]
    rows = []
    for group in [name for name in order if any(row[0] == name for row in changes)]:
        row = [corner, group, str(sum(1 for change in changes if change[0] == group and change[1] != "capacitance"))]
        for column, _ in COLUMNS:
            value = largest(changes, group, column)
            precision = 2 if column == "capacitance" else 1
            row.append("-" if value is None else f"{value:+.{precision}f}")
        rows.append(row)
    return rows


def rst_table(header, rows):
    widths = [max(len(str(row[column])) for row in [header] + rows) for column in range(len(header))]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(text.ljust(width) for text, width in zip(header, widths)).rstrip(), rule]
    lines += ["  ".join(text.ljust(width) for text, width in zip(row, widths)).rstrip() for row in rows]
    return lines + [rule]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("reference", help="views folder of the earlier revision")
    parser.add_argument("candidate", help="views folder of the later revision")
    parser.add_argument("--corner", action="append", required=True, help="corner whose sitges_trp_CORNER.lib is read")
    parser.add_argument("--summary", help="largest change per port group and corner, as a table")
    parser.add_argument("--worst", type=int, default=3, help="largest changes listed per corner")
    # A port arc may move by as much as a model is trusted to match its
    # block, the floor of the views' own read-back.
    parser.add_argument("--limit", type=float, default=TIME_FLOOR_NS * 1000,
                        help="largest change of a port arc that passes, in ps")
    arguments = parser.parse_args()

    failures = 0
    rows = []
    for corner in arguments.corner:
        try:
            reference = Model(Path(arguments.reference) / f"sitges_trp_{corner}.lib")
            candidate = Model(Path(arguments.candidate) / f"sitges_trp_{corner}.lib")
            changes, corner_failures, regridded = compare(reference, candidate, arguments.limit)
        except LibertyError as error:
            print(f"ERROR compare_liberty: {error}")
            return 2
        for line in corner_failures:
            print(f"{line} ({corner})")
        arcs = sum(1 for change in changes if change[1] != "capacitance")
        loads = len(changes) - arcs
        for _, column, change, label in sorted(changes, key=lambda row: -abs(row[2]))[:arguments.worst]:
            print(f"largest {corner}: {label}: {change:+.2f} {'fF' if column == 'capacitance' else 'ps'}")
        if regridded:
            print(f"NOTE {corner}: {regridded} tables on other index points, compared at the reference's")
        verdict = "FAIL" if corner_failures else "PASS"
        print(f"{verdict} {corner}: {arcs} tables and {loads} pin loads, {len(corner_failures)} outside "
              f"{arguments.limit:g} ps or {CAPACITANCE_FLOOR_PF * 1000:.1f} fF")
        failures += len(corner_failures)
        rows += summary_rows(corner, changes)

    if arguments.summary:
        header = ["Corner", "Port group", "Tables"] + [title for _, title in COLUMNS]
        lines = rst_table(header, rows)
        Path(arguments.summary).write_text("\n".join(lines) + "\n")
        print(f"PASS summary written: {arguments.summary}")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())

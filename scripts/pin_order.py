#!/usr/bin/env python3
"""Pin order of the sitges_trp layout for chip integration, read from its DEF."""

import argparse
import csv
import os
import re
import sys
from fractions import Fraction

EDGES = ("west", "north", "east", "south")
SUPPLY_USES = ("POWER", "GROUND")
DIRECTIONS = {"INPUT": "in", "OUTPUT": "out", "INOUT": "inout", "FEEDTHRU": "feedthru"}

# DEF orientation of a pin port, applied to a shape point
ORIENT = {
    "N": lambda x, y: (x, y),
    "W": lambda x, y: (-y, x),
    "S": lambda x, y: (-x, -y),
    "E": lambda x, y: (y, -x),
    "FN": lambda x, y: (-x, y),
    "FW": lambda x, y: (y, x),
    "FS": lambda x, y: (x, -y),
    "FE": lambda x, y: (-y, -x),
}

# Interfaces by port name (bus index removed) and the side each one is placed on.
# "south-west" is the south edge within the west quarter of the die.
INTERFACES = (
    ("up_*", ((r"up_\w+", "west"),)),
    ("lo_*", ((r"lo_\w+", "west"),)),
    ("raw_in", ((r"raw_in", "west"),)),
    ("raw_out", ((r"raw_out", "east"),)),
    ("valve_*", ((r"valve_\w+", "east"),)),
    ("s_axi_*", ((r"s_axi_\w+", "north"),)),
    ("clk, axi_clk, rst_n, axi_rst_n", ((r"clk|axi_clk|rst_n|axi_rst_n", "north"),)),
    ("scan_*", ((r"scan_in|scan_out", "south-west"), (r"scan_en|scan_mode", "north"))),
)
SIDE_TEXT = {"south-west": "south, west quarter"}

# Derivative B's sides: descriptors and the bus in from the south, the bus
# out to the north, the valve port east, the rest west
INTERFACES_B = (
    ("up_*", ((r"up_\w+", "south"),)),
    ("lo_*", ((r"lo_\w+", "south"),)),
    ("raw_in", ((r"raw_in", "south"),)),
    ("raw_out", ((r"raw_out", "north"),)),
    ("valve_*", ((r"valve_\w+", "east"),)),
    ("s_axi_*", ((r"s_axi_\w+", "west"),)),
    ("clk, axi_clk, rst_n, axi_rst_n", ((r"clk|axi_clk|rst_n|axi_rst_n", "west"),)),
    ("scan_*", ((r"scan_in|scan_out|scan_en|scan_mode", "west"),)),
)


class InputError(Exception):
    pass


# DEF reading: header statements and the PINS section

def tokens_of(lines):
    for number, line in lines:
        for token in re.findall(r'"[^"]*"|\S+', line):
            yield token, number


def read_def(path):
    design = {"name": None, "units": None, "busbit": "[]", "die": None, "pins": [], "file": os.path.basename(path)}
    header = []
    pin_lines = []
    declared = None
    state = "header"
    try:
        handle = open(path, errors="replace")
    except OSError as error:
        raise InputError(f"cannot read {path}: {error.strerror}")
    with handle:
        for number, line in enumerate(handle, 1):
            text = line.strip()
            if state == "header":
                match = re.match(r"PINS\s+(\d+)\s*;", text)
                if match:
                    declared = int(match.group(1))
                    state = "pins"
                elif re.match(r"(DESIGN|UNITS|DIEAREA|BUSBITCHARS)\b", text):
                    header.append((number, text))
                    state = "statement" if not text.endswith(";") else state
            elif state == "statement":
                header.append((number, text))
                if text.endswith(";"):
                    state = "header"
            elif state == "pins":
                if re.match(r"END\s+PINS\b", text):
                    state = "done"
                    break
                pin_lines.append((number, line))
    if declared is None:
        raise InputError(f"{design['file']}: no PINS section")
    if state != "done":
        raise InputError(f"{design['file']}: PINS section has no END PINS")

    read_header(design, header)
    read_pins(design, pin_lines)
    if len(design["pins"]) != declared:
        raise InputError(f"{design['file']}: PINS declares {declared} pins, {len(design['pins'])} were read")
    return design


def read_header(design, header):
    statements = []
    current = []
    for token, number in tokens_of(header):
        current.append((token, number))
        if token == ";":
            statements.append(current)
            current = []
    for entry in statements:
        words = [token for token, _ in entry]
        try:
            read_statement(design, words)
        except (IndexError, ValueError):
            raise InputError(f"{design['file']} line {entry[0][1]}: cannot read '{' '.join(words)}'")
    for key, label in (("name", "DESIGN"), ("units", "UNITS DISTANCE MICRONS"), ("die", "DIEAREA")):
        if design[key] is None:
            raise InputError(f"{design['file']}: no {label} statement before PINS")


def read_statement(design, statement):
    keyword = statement[0]
    if keyword == "DESIGN":
        design["name"] = statement[1]
    elif keyword == "UNITS" and statement[1:3] == ["DISTANCE", "MICRONS"]:
        design["units"] = int(statement[3])
    elif keyword == "BUSBITCHARS":
        design["busbit"] = statement[1].strip('"')
    elif keyword == "DIEAREA":
        numbers = [int(value) for value in statement[1:-1] if value not in ("(", ")")]
        points = list(zip(numbers[0::2], numbers[1::2]))
        xs = sorted({x for x, _ in points})
        ys = sorted({y for _, y in points})
        if len(points) < 2 or len(xs) != 2 or len(ys) != 2:
            raise InputError(f"{design['file']}: the die area is not a rectangle")
        design["die"] = (xs[0], ys[0], xs[1], ys[1])


def point(tokens, index, where):
    try:
        if tokens[index][0] != "(" or tokens[index + 3][0] != ")":
            raise ValueError
        return (int(tokens[index + 1][0]), int(tokens[index + 2][0])), index + 4
    except (IndexError, ValueError):
        raise InputError(f"{where}: expected a point ( x y )")


def read_pins(design, pin_lines):
    entry = []
    for token, number in tokens_of(pin_lines):
        entry.append((token, number))
        if token == ";":
            try:
                design["pins"].append(read_pin(design["file"], entry))
            except IndexError:
                raise InputError(f"{design['file']} line {entry[0][1]}: pin entry ends early")
            entry = []
    if entry:
        raise InputError(f"{design['file']} line {entry[0][1]}: pin entry without its closing ';'")


def read_pin(file_name, tokens):
    where = f"{file_name} line {tokens[0][1]}"
    if tokens[0][0] != "-" or len(tokens) < 3:
        raise InputError(f"{where}: a pin entry must start with '- name'")
    pin = {"def_name": tokens[1][0], "net": None, "special": False, "direction": None, "use": "SIGNAL",
           "ports": [], "line": tokens[0][1]}
    port = None
    index = 2
    while tokens[index][0] != ";":
        where = f"{file_name} line {tokens[index][1]}"
        if tokens[index][0] != "+":
            raise InputError(f"{where}: unexpected '{tokens[index][0]}' in pin {pin['def_name']}")
        keyword = tokens[index + 1][0]
        index += 2
        if keyword == "NET":
            pin["net"] = tokens[index][0]
            index += 1
        elif keyword == "SPECIAL":
            pin["special"] = True
        elif keyword == "DIRECTION":
            pin["direction"] = tokens[index][0]
            index += 1
        elif keyword == "USE":
            pin["use"] = tokens[index][0]
            index += 1
        elif keyword in ("NETEXPR", "SUPPLYSENSITIVITY", "GROUNDSENSITIVITY"):
            index += 1
        elif keyword.startswith("ANTENNA"):
            while tokens[index][0] not in ("+", ";"):
                index += 1
        elif keyword == "PORT":
            port = {"shapes": [], "place": None}
            pin["ports"].append(port)
        elif keyword in ("LAYER", "POLYGON"):
            if port is None:
                port = {"shapes": [], "place": None}
                pin["ports"].append(port)
            layer = tokens[index][0]
            index += 1
            while tokens[index][0] in ("MASK", "SPACING", "DESIGNRULEWIDTH"):
                index += 2
            points = []
            while tokens[index][0] == "(":
                corner, index = point(tokens, index, where)
                points.append(corner)
            if len(points) < 2 or (keyword == "LAYER" and len(points) != 2):
                raise InputError(f"{where}: shape of pin {pin['def_name']} has {len(points)} points")
            xs = [x for x, _ in points]
            ys = [y for _, y in points]
            port["shapes"].append((layer, min(xs), min(ys), max(xs), max(ys)))
        elif keyword in ("PLACED", "FIXED", "COVER"):
            if port is None:
                port = {"shapes": [], "place": None}
                pin["ports"].append(port)
            origin, index = point(tokens, index, where)
            orient = tokens[index][0]
            index += 1
            if orient not in ORIENT:
                raise InputError(f"{where}: orientation '{orient}' of pin {pin['def_name']}")
            port["place"] = (keyword, origin, orient)
        elif keyword == "VIA":
            raise InputError(f"{where}: pin {pin['def_name']} has a via shape, which this script does not read")
        else:
            raise InputError(f"{where}: unknown pin keyword '{keyword}' in pin {pin['def_name']}")
    return pin


# Pin geometry

def display_name(name, busbit):
    name = re.sub(r"\\(.)", r"\1", name)
    if busbit != "[]" and len(busbit) == 2:
        opening, closing = re.escape(busbit[0]), re.escape(busbit[1])
        name = re.sub(rf"{opening}(\d+){closing}$", r"[\1]", name)
    return name


def placed_shapes(pin):
    shapes = []
    for port in pin["ports"]:
        _, (origin_x, origin_y), orient = port["place"]
        for layer, x0, y0, x1, y1 in port["shapes"]:
            corners = [ORIENT[orient](x, y) for x, y in ((x0, y0), (x1, y1))]
            xs = [origin_x + x for x, _ in corners]
            ys = [origin_y + y for _, y in corners]
            shapes.append((layer, min(xs), min(ys), max(xs), max(ys)))
    return shapes


def natural_key(name):
    return [int(part) if part.isdigit() else part for part in re.split(r"(\d+)", name)]


def signal_pins(design):
    die_x0, die_y0, die_x1, die_y1 = design["die"]
    errors = []
    pins = []
    for pin in design["pins"]:
        if pin["use"] in SUPPLY_USES:
            continue
        name = display_name(pin["def_name"], design["busbit"])
        where = f"pin {name} (line {pin['line']})"
        if not any(port["shapes"] for port in pin["ports"]):
            errors.append(f"{where} has no shape")
            continue
        if any(port["place"] is None for port in pin["ports"]):
            errors.append(f"{where} has no placement")
            continue
        shapes = placed_shapes(pin)
        layers = sorted({shape[0] for shape in shapes})
        if len(layers) > 1:
            errors.append(f"{where} lies on {len(layers)} layers ({', '.join(layers)})")
            continue
        x0 = min(shape[1] for shape in shapes)
        y0 = min(shape[2] for shape in shapes)
        x1 = max(shape[3] for shape in shapes)
        y1 = max(shape[4] for shape in shapes)
        touched = [edge for edge, on_edge in
                   (("west", x0 <= die_x0), ("north", y1 >= die_y1), ("east", x1 >= die_x1), ("south", y0 <= die_y0))
                   if on_edge]
        if not touched:
            errors.append(f"{where} is on no edge of the die")
            continue
        if len(touched) > 1:
            errors.append(f"{where} touches two edges ({' and '.join(touched)})")
            continue
        if pin["direction"] not in DIRECTIONS:
            errors.append(f"{where} has no direction")
            continue
        pins.append({"name": name, "direction": DIRECTIONS[pin["direction"]], "layer": layers[0],
                     "edge": touched[0], "centre2": (x0 + x1, y0 + y1), "size": (x1 - x0, y1 - y0)})
    if not pins and not errors:
        errors.append("the DEF has no signal pins")
    return pins, errors


def edge_order(pins, edge):
    along = 1 if edge in ("west", "east") else 0
    chosen = [pin for pin in pins if pin["edge"] == edge]
    return sorted(chosen, key=lambda pin: (pin["centre2"][along], natural_key(pin["name"])))


# Supply straps

def merge_shapes(shapes):
    # A strap may come as a full-length shape plus short end pieces over it,
    # or as collinear pieces, so pieces with one cross-section are joined.
    merged = sorted(set(shapes))
    changed = True
    while changed:
        changed = False
        for first in range(len(merged)):
            for second in range(first + 1, len(merged)):
                a, b = merged[first], merged[second]
                contained = (a[0] <= b[0] and a[1] <= b[1] and a[2] >= b[2] and a[3] >= b[3]) or \
                            (b[0] <= a[0] and b[1] <= a[1] and b[2] >= a[2] and b[3] >= a[3])
                same_x = a[0] == b[0] and a[2] == b[2] and a[1] <= b[3] and b[1] <= a[3]
                same_y = a[1] == b[1] and a[3] == b[3] and a[0] <= b[2] and b[0] <= a[2]
                if contained or same_x or same_y:
                    union = (min(a[0], b[0]), min(a[1], b[1]), max(a[2], b[2]), max(a[3], b[3]))
                    merged = [shape for index, shape in enumerate(merged) if index not in (first, second)]
                    merged.append(union)
                    merged.sort()
                    changed = True
                    break
            if changed:
                break
    return merged


def supply_rows(design):
    errors = []
    rows = []
    for pin in design["pins"]:
        if pin["use"] not in SUPPLY_USES:
            continue
        name = display_name(pin["def_name"], design["busbit"])
        if not any(port["shapes"] for port in pin["ports"]):
            errors.append(f"supply pin {name} (line {pin['line']}) has no shape")
            continue
        if any(port["place"] is None for port in pin["ports"]):
            errors.append(f"supply pin {name} (line {pin['line']}) has no placement")
            continue
        by_layer = {}
        for layer, *box in placed_shapes(pin):
            by_layer.setdefault(layer, []).append(tuple(box))
        for layer in sorted(by_layer):
            shapes = merge_shapes(by_layer[layer])
            vertical = [box for box in shapes if box[3] - box[1] > box[2] - box[0]]
            horizontal = [box for box in shapes if box[2] - box[0] > box[3] - box[1]]
            longest_vertical = max((box[3] - box[1] for box in vertical), default=0)
            longest_horizontal = max((box[2] - box[0] for box in horizontal), default=0)
            is_vertical = longest_vertical >= longest_horizontal
            length = longest_vertical if is_vertical else longest_horizontal
            candidates = vertical if is_vertical else horizontal
            straps = [box for box in candidates if (box[3] - box[1] if is_vertical else box[2] - box[0]) == length]
            pieces = [box for box in shapes if box not in straps]
            rows.append({"net": name, "use": pin["use"], "special": pin["special"],
                         "direction": DIRECTIONS.get(pin["direction"], "-"), "layer": layer,
                         "vertical": is_vertical, "straps": straps, "pieces": pieces})
    if not rows and not errors:
        errors.append("the DEF has no supply pins (USE POWER or USE GROUND)")
    return rows, errors


def strap_centres2(row):
    axis = 0 if row["vertical"] else 1
    return sorted(box[axis] + box[axis + 2] for box in row["straps"])


def strap_widths(row):
    axis = 0 if row["vertical"] else 1
    return sorted({box[axis + 2] - box[axis] for box in row["straps"]})


# Formatting

class Units:
    def __init__(self, units):
        self.units = units
        self.decimals = next(digits for digits in range(7) if 10 ** digits % units == 0 or digits == 6)

    def um(self, dbu, halves=False):
        value = Fraction(dbu, 2 * self.units if halves else self.units)
        decimals = self.decimals
        while decimals < 8 and (value * 10 ** decimals).denominator != 1:
            decimals += 1
        return f"{float(value):.{decimals}f}"


def table(header, rows, right):
    widths = [max(len(str(row[column])) for row in [header] + rows) for column in range(len(header))]
    lines = []
    for row in [header] + rows:
        cells = [str(cell).rjust(width) if column in right else str(cell).ljust(width)
                 for column, (cell, width) in enumerate(zip(row, widths))]
        lines.append("  " + "  ".join(cells).rstrip())
    return lines


def supply_section(design, rows, units):
    die_x0, die_y0 = design["die"][0], design["die"][1]
    lines = ["Supply pins", ""]
    header = ("Net", "Use", "Special", "Dir", "Layer", "Straps", "Width", "Count", "Pitch", "Offset",
              "Next strap of the other net")
    table_rows = []
    notes = []
    for row in rows:
        centres = strap_centres2(row)
        widths = strap_widths(row)
        origin = die_x0 if row["vertical"] else die_y0
        width = units.um(widths[0]) if len(widths) == 1 else "mixed"
        if len(widths) > 1:
            notes.append(f"{row['net']} straps on {row['layer']} have widths "
                         f"{', '.join(units.um(value) for value in widths)} um.")
        gaps = [second - first for first, second in zip(centres, centres[1:])]
        if not gaps:
            pitch = "-"
        elif len(set(gaps)) == 1:
            pitch = units.um(gaps[0], halves=True)
        else:
            pitch = "uneven"
            axis_name = "x" if row["vertical"] else "y"
            counted = sorted({gap: gaps.count(gap) for gap in gaps}.items())
            notes.append(f"{row['net']} straps on {row['layer']} are not evenly pitched: gaps "
                         + ", ".join(f"{units.um(gap, halves=True)} ({count}x)" for gap, count in counted)
                         + f" um, centres at {axis_name} "
                         + ", ".join(units.um(centre - 2 * origin, halves=True) for centre in centres) + " um.")
        offset = units.um(centres[0] - 2 * origin, halves=True)

        others = [other for other in rows if other["net"] != row["net"] and other["layer"] == row["layer"]
                  and other["vertical"] == row["vertical"]]
        neighbours = []
        for other in others:
            other_centres = strap_centres2(other)
            other_widths = strap_widths(other)
            distances = []
            for centre in centres:
                following = [value - centre for value in other_centres if value > centre]
                if following:
                    distances.append(min(following))
            if not distances:
                continue
            direction = "east" if row["vertical"] else "north"
            low, high = min(distances), max(distances)
            if low != high:
                neighbours.append(f"{other['net']} {units.um(low, halves=True)} to {units.um(high, halves=True)} "
                                  f"{direction}, uneven")
                continue
            text = f"{other['net']} {units.um(low, halves=True)} {direction}"
            if len(widths) == 1 and len(other_widths) == 1:
                text += f", {units.um(low - widths[0] - other_widths[0], halves=True)} edge to edge"
            neighbours.append(text)
        neighbour = "; ".join(neighbours) or "-"
        table_rows.append((row["net"], row["use"], "yes" if row["special"] else "no", row["direction"],
                           row["layer"], "vertical" if row["vertical"] else "horizontal", width,
                           len(row["straps"]), pitch, offset, neighbour))
        if row["pieces"]:
            described = []
            for box in row["pieces"]:
                described.append(f"x {units.um(box[0] - die_x0)} to {units.um(box[2] - die_x0)}, "
                                 f"y {units.um(box[1] - die_y0)} to {units.um(box[3] - die_y0)}")
            count = len(row["pieces"])
            notes.append(f"{row['net']} also has {count} shorter shape{'s' if count > 1 else ''} on {row['layer']}, "
                         f"not counted as straps: " + "; ".join(described) + ".")
    lines += table(header, table_rows, right={6, 7, 8, 9})
    lines.append("")
    lines.append("  Widths, pitch and offset are in um. The offset is the centre of the first strap, measured "
                 "from the die origin,")
    lines.append("  and the next strap of the other net is given centre to centre.")
    for note in notes:
        lines.append("  " + note)
    return lines


# Sides of the interfaces

def expected_side(name):
    base = re.sub(r"\[\d+\]$", "", name)
    for label, rules in INTERFACES:
        for pattern, side in rules:
            if re.fullmatch(pattern, base):
                return label, side
    return None, None


def on_side(pin, side, design):
    if side != "south-west":
        return pin["edge"] == side
    die_x0, _, die_x1, _ = design["die"]
    return pin["edge"] == "south" and pin["centre2"][0] < 2 * die_x0 + (die_x1 - die_x0) / 2


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file", metavar="DEF", help="final DEF of the layout")
    parser.add_argument("text_file", metavar="OUT.txt", help="pin order for the chip team")
    parser.add_argument("csv_file", metavar="OUT.csv", nargs="?", help="signal pins as CSV")
    parser.add_argument("--sides", choices=("released", "derivative-b"), default="released",
                        help="the outline whose pin sides are checked")
    args = parser.parse_args()
    if args.sides == "derivative-b":
        global INTERFACES
        INTERFACES = INTERFACES_B

    try:
        design = read_def(args.def_file)
    except InputError as error:
        print(f"pin_order: {error}", file=sys.stderr)
        return 2
    units = Units(design["units"])
    pins, errors = signal_pins(design)
    supplies, supply_errors = supply_rows(design)
    errors += supply_errors
    if errors:
        for error in errors:
            print(f"pin_order: {design['file']}: {error}", file=sys.stderr)
        print(f"pin_order: {len(errors)} error(s), no pin order written", file=sys.stderr)
        return 2

    die_x0, die_y0, die_x1, die_y1 = design["die"]
    lines = [f"{design['name']} pin order, die ({units.um(die_x0)}, {units.um(die_y0)}) to "
             f"({units.um(die_x1)}, {units.um(die_y1)}) um, read from {design['file']}",
             "Edges in the order west, north, east, south. West and east run from south to north, north and "
             "south from west to east.",
             "Positions are shape centres from the die origin and sizes are shape width by height, in um.",
             ""]

    ordered = {edge: edge_order(pins, edge) for edge in EDGES}
    csv_rows = []
    for edge in EDGES:
        lines.append(f"{edge.capitalize()} edge, {len(ordered[edge])} signal pins")
        lines.append("")
        rows = []
        for order, pin in enumerate(ordered[edge], 1):
            x = units.um(pin["centre2"][0] - 2 * die_x0, halves=True)
            y = units.um(pin["centre2"][1] - 2 * die_y0, halves=True)
            width, height = units.um(pin["size"][0]), units.um(pin["size"][1])
            rows.append((order, pin["name"], pin["direction"], pin["layer"], x, y, width, height))
            csv_rows.append((edge, order, pin["name"], pin["direction"], pin["layer"], x, y, width, height))
        if rows:
            lines += table(("Order", "Name", "Dir", "Layer", "x", "y", "Width", "Height"), rows,
                           right={0, 4, 5, 6, 7})
        else:
            lines.append("  no signal pins")
        lines.append("")

    lines += supply_section(design, supplies, units)
    lines.append("")

    lines += ["Counts per edge", ""]
    lines += table(("Edge", "Pins"), [(edge, len(ordered[edge])) for edge in EDGES] + [("total", len(pins))],
                   right={1})
    lines.append("")

    wrong = []
    unknown = []
    counts = {label: dict.fromkeys(EDGES, 0) for label, _ in INTERFACES}
    for pin in sorted(pins, key=lambda pin: natural_key(pin["name"])):
        label, side = expected_side(pin["name"])
        if label is None:
            unknown.append(pin)
            continue
        counts[label][pin["edge"]] += 1
        if not on_side(pin, side, design):
            wrong.append((pin, side))
    rows = []
    for label, rules in INTERFACES:
        expected = ", ".join(SIDE_TEXT.get(side, side) + (f" ({pattern.replace('|', ', ')})" if len(rules) > 1 else "")
                             for pattern, side in rules)
        off = sum(1 for pin, _ in wrong if expected_side(pin["name"])[0] == label)
        total = sum(counts[label].values())
        result = "no pins" if total == 0 else ("ok" if off == 0 else f"{off} off")
        rows.append((label, total, *(counts[label][edge] for edge in EDGES), expected, result))
    lines += ["Counts per interface", ""]
    lines += table(("Interface", "Pins", "West", "North", "East", "South", "Expected side", "Check"), rows,
                   right={1, 2, 3, 4, 5})
    lines.append("")

    empty = [row[0] for row in rows if row[1] == 0]
    if wrong:
        lines += ["Pins off their side", ""]
        lines += table(("Name", "Edge", "Expected"),
                       [(pin["name"], pin["edge"], SIDE_TEXT.get(side, side)) for pin, side in wrong], right=set())
        lines.append("")
    if unknown:
        lines.append("Pins in no interface: " + ", ".join(pin["name"] for pin in unknown))
        lines.append("")
    if wrong or unknown or empty:
        problems = []
        if wrong:
            problems.append(f"{len(wrong)} pin(s) off their side")
        if unknown:
            problems.append(f"{len(unknown)} pin(s) in no interface")
        if empty:
            problems.append(f"no pins for {', '.join(empty)}")
        verdict = "Side check FAILED: " + ", ".join(problems) + "."
    else:
        verdict = "Side check passed: every interface is on its side."
    lines.append(verdict)

    with open(args.text_file, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    if args.csv_file:
        with open(args.csv_file, "w", newline="") as handle:
            writer = csv.writer(handle, lineterminator="\n")
            writer.writerow(("edge", "order", "name", "direction", "layer", "x_um", "y_um", "width_um", "height_um"))
            writer.writerows(csv_rows)

    summary = ", ".join(f"{edge} {len(ordered[edge])}" for edge in EDGES)
    print(f"pin_order: {design['file']}: {len(pins)} signal pins ({summary}), "
          f"{len(supplies)} supply pin layer(s)")
    print(f"pin_order: {verdict}")
    return 1 if (wrong or unknown or empty) else 0


if __name__ == "__main__":
    sys.exit(main())

#!/usr/bin/env python3
"""Feed points of the block's supply straps under an assumed TopMetal2 grid of the chip."""

import argparse
import hashlib
import math
import os
import re
import sys

# Kit rules on TopMetal2 and TopVia2 (SG13G2 layout rules), in um
TM2_MIN_WIDTH = 2.0        # TM2.a
TM2_MIN_SPACE = 2.0        # TM2.b
TM2_WIDE_SPACE = 5.0       # TM2.bR, for a line wider than 5 um over a parallel run of more than 50 um
TM2_WIDE_LINE = 5.0
TM2_WIDE_RUN = 50.0
TV2_CUT = 0.9              # TV2.a
TV2_SPACE = 1.06           # TV2.b
TV2_ENCLOSURE = 0.5        # TV2.c (TopMetal1) and TV2.d (TopMetal2)

# A crossing must hold at least one TopVia2 with its enclosure on both sides.
VIA_FOOTPRINT = TV2_CUT + 2 * TV2_ENCLOSURE

SUPPLY_USES = ("POWER", "GROUND")
WIRING = ("ROUTED", "FIXED", "COVER", "SHIELD", "NOSHIELD")
WIRE_OPTIONS = ("SHAPE", "STYLE", "MASK")


class InputError(Exception):
    pass


# DEF reading

def statements(text, section):
    """The ';'-ended statements of a DEF section, as token lists with the line of their first token."""
    match = re.search(rf"^\s*{section}\s+(\d+)\s*;(.*?)^\s*END\s+{section}\b", text, re.M | re.S)
    if not match:
        raise InputError(f"no {section} section")
    start = text.count("\n", 0, match.start(2)) + 1
    found, current, first = [], [], None
    for number, line in enumerate(match[2].split("\n"), start):
        line = line.split("#", 1)[0]
        for token in re.findall(r"\(|\)|;|[^\s();]+", line):
            if token == ";":
                if current:
                    found.append((first, current))
                current, first = [], None
                continue
            if first is None:
                first = number
            current.append(token)
    if current:
        raise InputError(f"line {first}: statement in {section} has no ';'")
    return int(match[1]), found


def number(token, where):
    try:
        return float(token)
    except ValueError:
        raise InputError(f"{where}: expected a number, found {token!r}") from None


def points(tokens, at, where):
    """Points of a wire path from tokens[at], with '*' taken from the point before; returns (points, next index)."""
    path = []
    while at < len(tokens) and tokens[at] == "(":
        try:
            close = tokens.index(")", at)
        except ValueError:
            raise InputError(f"{where}: point has no ')'") from None
        values = tokens[at + 1:close]
        if len(values) not in (2, 3):
            raise InputError(f"{where}: point ( {' '.join(values)} ) is not ( x y [extension] )")
        previous = path[-1] if path else None
        coordinates = []
        for index, value in enumerate(values[:2]):
            if value == "*":
                if previous is None:
                    raise InputError(f"{where}: '*' in the first point of a path")
                coordinates.append(previous[index])
            else:
                coordinates.append(number(value, where))
        extension = number(values[2], where) if len(values) == 3 else 0.0
        path.append((coordinates[0], coordinates[1], extension))
        at = close + 1
        # A via name, and its array, can follow a point.
        while at < len(tokens) and tokens[at] not in ("(", "+", "NEW"):
            at += 1
    return path, at


def segment_box(start, end, width):
    """Rectangle of a special-wiring segment, whose ends are flush with its points unless an extension is given."""
    (x0, y0, e0), (x1, y1, e1) = start, end
    half = width / 2
    if x0 == x1:
        low, high = (start, end) if y0 <= y1 else (end, start)
        return (x0 - half, low[1] - low[2], x0 + half, high[1] + high[2])
    if y0 == y1:
        low, high = (start, end) if x0 <= x1 else (end, start)
        return (low[0] - low[2], y0 - half, high[0] + high[2], y0 + half)
    return None


def read_def(path, layer):
    try:
        with open(path) as stream:
            text = stream.read()
    except OSError as error:
        raise InputError(str(error)) from None
    units = re.search(r"^\s*UNITS\s+DISTANCE\s+MICRONS\s+(\d+)\s*;", text, re.M)
    die = re.search(r"^\s*DIEAREA\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*;", text, re.M)
    if not units:
        raise InputError("no UNITS DISTANCE MICRONS statement")
    if not die:
        raise InputError("no rectangular DIEAREA statement")
    scale = int(units[1])
    declared, nets = statements(text, "SPECIALNETS")
    if declared != len(nets):
        raise InputError(f"SPECIALNETS declares {declared} nets, {len(nets)} found")

    straps = {}
    for line, tokens in nets:
        where = f"{os.path.basename(path)}:{line}"
        if tokens[0] != "-" or len(tokens) < 2:
            raise InputError(f"{where}: special net does not start with '- NAME'")
        try:
            name, use, boxes = read_net(tokens, layer, where)
        except IndexError:
            raise InputError(f"{where}: special net ends in the middle of a wire") from None
        if use in SUPPLY_USES and boxes:
            straps[name] = (use, boxes)

    die_box = tuple(int(value) / scale for value in die.groups())
    straps = {name: (use, [tuple(value / scale for value in box) for box in boxes]) for name, (use, boxes) in straps.items()}
    return die_box, straps, text


def read_net(tokens, layer, where):
    """Name, use and the rectangles on the layer of one special net."""
    name, use, boxes = tokens[1], None, []
    at = 2
    while at < len(tokens):
        if tokens[at] != "+" or at + 1 >= len(tokens):
            at += 1
            continue
        keyword = tokens[at + 1]
        at += 2
        if keyword == "USE":
            use = tokens[at] if at < len(tokens) else None
        elif keyword == "RECT" or keyword == "POLYGON":
            on = tokens[at]
            at += 1
            if tokens[at:at + 2] == ["+", "MASK"]:
                at += 3
            corners, at = points(tokens, at, where)
            if on == layer:
                if keyword == "POLYGON":
                    raise InputError(f"{where}: {name} has a polygon on {layer}, which is not read")
                if len(corners) != 2:
                    raise InputError(f"{where}: RECT on {layer} has {len(corners)} points")
                (x0, y0, _), (x1, y1, _) = corners
                boxes.append((min(x0, x1), min(y0, y1), max(x0, x1), max(y0, y1)))
        elif keyword in WIRING:
            if keyword == "SHIELD":
                at += 1
            while True:
                on, width = tokens[at], number(tokens[at + 1], where)
                at += 2
                while tokens[at:at + 1] == ["+"] and at + 1 < len(tokens) and tokens[at + 1] in WIRE_OPTIONS:
                    at += 3
                path_points, at = points(tokens, at, where)
                if not path_points:
                    raise InputError(f"{where}: {name} has a wire on {on} without points")
                if on == layer:
                    for start, end in zip(path_points, path_points[1:]):
                        box = segment_box(start, end, width)
                        if box is None:
                            raise InputError(f"{where}: {name} has a diagonal segment on {layer}")
                        boxes.append(box)
                if at < len(tokens) and tokens[at] == "NEW":
                    at += 1
                    continue
                break
    return name, use, boxes


def merge(boxes):
    """Join pieces of one strap that overlap or abut along it."""
    by_track = {}
    for x0, y0, x1, y1 in boxes:
        by_track.setdefault((x0, x1), []).append((y0, y1))
    merged = []
    for (x0, x1), spans in sorted(by_track.items()):
        spans.sort()
        low, high = spans[0]
        for start, end in spans[1:]:
            if start <= high:
                high = max(high, end)
            else:
                merged.append((x0, low, x1, high))
                low, high = start, end
        merged.append((x0, low, x1, high))
    return merged


def transpose(box):
    x0, y0, x1, y1 = box
    return (y0, x0, y1, x1)


# Assumed chip grid and its crossings

def grid_lines(offset, pitch, low, high, width):
    """Centres of one net's TopMetal2 straps, offset + k * pitch, that reach into [low, high]."""
    centres = []
    k = math.floor((low - offset - width / 2) / pitch)
    while offset + k * pitch - width / 2 < high:
        centre = offset + k * pitch
        if centre + width / 2 > low:
            centres.append(centre)
        k += 1
    return centres


def check_grid(lines, width, pitch, length):
    """Kit rules on the assumed TopMetal2 straps of all nets together."""
    if width < TM2_MIN_WIDTH:
        raise InputError(f"TopMetal2 straps of {width:g} um are narrower than TM2.a ({TM2_MIN_WIDTH:g} um)")
    need = TM2_WIDE_SPACE if width > TM2_WIDE_LINE and length > TM2_WIDE_RUN else TM2_MIN_SPACE
    centres = sorted(centre for net_lines in lines.values() for centre in net_lines)
    for lower, upper in zip(centres, centres[1:]):
        space = upper - lower - width
        if space < need - 1e-9:
            rule = "TM2.bR" if need == TM2_WIDE_SPACE else "TM2.b"
            raise InputError(f"TopMetal2 straps at {lower:g} and {upper:g} um are {space:g} um apart, "
                             f"less than {rule} ({need:g} um)")
    if not centres:
        raise InputError(f"no TopMetal2 strap of pitch {pitch:g} um reaches the die")


def crossings(boxes, centres, width):
    """Centres of the overlaps of a net's straps with its TopMetal2 lines that hold a TopVia2."""
    found = []
    for x0, y0, x1, y1 in boxes:
        if x1 - x0 < VIA_FOOTPRINT:
            continue
        for centre in centres:
            low, high = max(y0, centre - width / 2), min(y1, centre + width / 2)
            if high - low >= VIA_FOOTPRINT:
                found.append(((x0 + x1) / 2, (low + high) / 2))
    return sorted(set((round(x, 4), round(y, 4)) for x, y in found))


def vias_per_crossing(strap_width, width):
    def count(span):
        return max(0, int((span - 2 * TV2_ENCLOSURE - TV2_CUT) // (TV2_CUT + TV2_SPACE)) + 1)
    return count(strap_width), count(width)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file", metavar="DEF", help="final layout")
    parser.add_argument("--pitch", type=float, required=True, help="TopMetal2 pitch per net, um")
    parser.add_argument("--width", type=float, required=True, help="TopMetal2 strap width, um")
    parser.add_argument("--offset", action="append", default=[], metavar="NET=UM",
                        help="centre of the net's first TopMetal2 strap from the die's lower (or left) edge")
    parser.add_argument("--layer", default="TopMetal1", help="layer of the block's supply straps, as the DEF names it")
    parser.add_argument("--output", "-o", required=True, help="TOML include to write")
    parser.add_argument("--check", action="store_true", help="compare with the include instead of writing it")
    args = parser.parse_args()

    try:
        offsets = {}
        for entry in args.offset:
            net, _, value = entry.partition("=")
            if not net or not value:
                raise InputError(f"--offset {entry!r} is not NET=UM")
            offsets[net] = number(value, "--offset")
        if args.pitch <= 0 or args.width <= 0:
            raise InputError("pitch and width must be positive")

        die, straps, text = read_def(args.def_file, args.layer)
        if not straps:
            raise InputError(f"no {args.layer} strap on a POWER or GROUND net")
        if missing := sorted(set(straps) - set(offsets)):
            raise InputError(f"no --offset for {', '.join(missing)}")
        if unknown := sorted(set(offsets) - set(straps)):
            raise InputError(f"--offset names {', '.join(unknown)}, which has no {args.layer} strap")

        # The chip's straps run across ours; work in a frame where ours are vertical.
        shapes = [box for _, boxes in straps.values() for box in boxes]
        vertical = sum(1 for x0, y0, x1, y1 in shapes if y1 - y0 > x1 - x0)
        if vertical not in (0, len(shapes)):
            raise InputError(f"{args.layer} straps run both ways ({vertical} vertical, {len(shapes) - vertical} horizontal)")
        across = "horizontal" if vertical else "vertical"
        frame = (lambda box: box) if vertical else transpose
        die_frame = frame(die)

        lines = {net: grid_lines(offsets[net], args.pitch, die_frame[1], die_frame[3], args.width) for net in straps}
        check_grid(lines, args.width, args.pitch, die_frame[2] - die_frame[0])

        sources, report = {}, []
        for net, (use, boxes) in sorted(straps.items(), key=lambda item: (SUPPLY_USES.index(item[1][0]), item[0])):
            pieces = merge([frame(box) for box in boxes])
            points_found = crossings(pieces, lines[net], args.width)
            if not points_found:
                raise InputError(f"{net}: none of its {len(pieces)} {args.layer} straps crosses a TopMetal2 strap "
                                 f"of pitch {args.pitch:g} um at offset {offsets[net]:g} um")
            sources[net] = [(x, y) if vertical else (y, x) for x, y in points_found]
            widths = sorted({round(x1 - x0, 4) for x0, _, x1, _ in pieces})
            cuts = vias_per_crossing(min(widths), args.width)
            report.append(f"{net}: {len(pieces)} straps, {len(lines[net])} TopMetal2 straps, "
                          f"{len(points_found)} crossings, {cuts[0]} x {cuts[1]} TopVia2 at each")
    except InputError as error:
        print(f"feed_points: {args.def_file}: {error}", file=sys.stderr)
        # Remove an include left from an earlier run, so that the sign-off cannot read stale feed points.
        if os.path.exists(args.output) and not args.check:
            os.remove(args.output)
        return 1

    strap_list = repr(sorted((net, sorted(boxes)) for net, (use, boxes) in straps.items()))
    digest = hashlib.sha256(strap_list.encode()).hexdigest()[:16]
    grid = (f"{across} TopMetal2 straps {args.width:g} um wide at {args.pitch:g} um per net, first centres "
            + ", ".join(f"{net} {offsets[net]:g} um" for net in sources))
    lines_out = [f"# Generated by scripts/feed_points.py from the {args.layer} straps of the final DEF "
                 f"(sha256 {digest}), for {grid}; do not edit",
                 "", "[power]"]
    for net, found in sources.items():
        lines_out.append(f"sources.{net} = [")
        lines_out += [f'  ["{args.layer}", {x:.3f}, {y:.3f}],' for x, y in found]
        lines_out.append("]")
    generated = "\n".join(lines_out) + "\n"
    if args.check:
        with open(args.output) as stream:
            if stream.read() != generated:
                print(f"feed_points: {args.output} differs from the straps of {args.def_file}", file=sys.stderr)
                return 1
        print(f"{args.output} matches the straps of {args.def_file}")
        return 0
    with open(args.output, "w") as stream:
        stream.write(generated)
    for line in report:
        print(line)
    print(f"wrote {args.output}")
    return 0


if __name__ == "__main__":
    sys.exit(main())

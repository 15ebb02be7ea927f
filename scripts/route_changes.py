#!/usr/bin/env python3
"""Routed nets that differ between two DEF files, with their layers, wire length and capacitance."""

import argparse
import csv
import re
import sys
from collections import Counter, defaultdict

ORIENTS = {"N", "S", "E", "W", "FN", "FS", "FE", "FW"}
WIRING = {"ROUTED", "FIXED", "COVER", "NOSHIELD"}
SOURCES = {"DIST", "NETLIST", "TEST", "TIMING", "USER"}
USES = {"ANALOG", "CLOCK", "GROUND", "POWER", "RESET", "SCAN", "SIGNAL", "TIEOFF"}
PATTERNS = {"BALANCED", "STEINER", "TRUNK", "WIREDLOGIC"}
NUMBER = re.compile(r"^-?\d+(\.\d+)?$")
SPEF_UNITS = {"PF": 1e3, "FF": 1.0}


class RouteError(Exception):
    pass


def unescape(name):
    return re.sub(r"\\(.)", r"\1", name)


class Net:
    def __init__(self, name):
        self.name = name
        self.pins = set()
        self.shapes = Counter()
        self.length = defaultdict(int)
        self.vias = Counter()

    def layers(self):
        used = set(self.length)
        used.update(layer for layer, _ in self.vias)
        return used


class Tokens:
    """Words of the NETS section with their line numbers, read one at a time."""

    def __init__(self, items, path):
        self.items = items
        self.position = 0
        self.path = path

    def peek(self):
        if self.position >= len(self.items):
            raise RouteError(f"{self.path}: NETS ends before END NETS")
        return self.items[self.position][0]

    def line(self):
        if self.position < len(self.items):
            return self.items[self.position][1]
        return self.items[-1][1] if self.items else 0

    def take(self):
        word = self.peek()
        self.position += 1
        return word

    def expect(self, word):
        found = self.take()
        if found != word:
            self.fail(f"'{word}' expected, '{found}' found", back=1)

    def fail(self, message, back=0):
        line = self.items[max(self.position - back, 0)][1] if self.items else 0
        raise RouteError(f"{self.path}:{line}: cannot parse: {message}")


def split_line(text):
    # Parentheses stand apart even when written against a word
    return text.replace("(", " ( ").replace(")", " ) ").replace(";", " ; ").split()


def read_def(path, via_layers, strict=False):
    """Distance units and every net of the NETS section of one DEF file."""
    units = None
    declared = None
    items = []
    section = None
    own_vias = {}
    via_name = None
    with open(path) as stream:
        for number, text in enumerate(stream, 1):
            words = text.split()
            if section is None:
                if words[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
                    units = int(words[3])
                elif words[:1] == ["NETS"]:
                    if len(words) != 3 or not words[1].isdigit() or words[2] != ";":
                        raise RouteError(f"{path}:{number}: cannot parse: {text.strip()}")
                    declared = int(words[1])
                    section = "nets"
                elif words[:1] == ["VIAS"]:
                    section = "vias"
                continue
            if section == "vias":
                if words[:2] == ["END", "VIAS"]:
                    section = None
                elif words[:1] == ["-"]:
                    via_name = words[1]
                if via_name and "LAYERS" in words:
                    at = words.index("LAYERS")
                    own_vias[via_name] = (words[at + 1], words[at + 3])
                continue
            if words[:2] == ["END", "NETS"]:
                section = "done"
                break
            items.extend((word, number) for word in split_line(text))
    if units is None:
        raise RouteError(f"{path}: no UNITS DISTANCE MICRONS line")
    if section is None:
        raise RouteError(f"{path}: no NETS section")
    if section != "done":
        raise RouteError(f"{path}: NETS ends before END NETS")
    layers = dict(via_layers)
    layers.update(own_vias)
    nets = parse_nets(Tokens(items, path), layers, strict)
    if len(nets) != declared:
        raise RouteError(f"{path}: NETS declares {declared}, {len(nets)} found")
    return units, nets


def parse_point(tokens, previous):
    tokens.expect("(")
    values = []
    while tokens.peek() != ")":
        word = tokens.take()
        if word == "*":
            if previous is None or len(values) >= 2:
                tokens.fail("'*' without a point before it", back=1)
            values.append(previous[len(values)])
        elif NUMBER.match(word):
            values.append(int(float(word)))
        else:
            tokens.fail(f"'{word}' in a point", back=1)
    tokens.take()
    if len(values) not in (2, 3):
        tokens.fail(f"a point of {len(values)} values", back=1)
    return tuple(values)


def parse_values(tokens, count):
    tokens.expect("(")
    values = []
    while tokens.peek() != ")":
        word = tokens.take()
        if not NUMBER.match(word):
            tokens.fail(f"'{word}' where a number belongs", back=1)
        values.append(int(float(word)))
    tokens.take()
    if len(values) != count:
        tokens.fail(f"{len(values)} values where {count} belong", back=1)
    return values


def parse_wiring(tokens, net, layers, strict):
    """One ROUTED, FIXED, COVER or NOSHIELD group of wires, up to the next '+' or ';'."""
    first = True
    while first or tokens.peek() == "NEW":
        if not first:
            tokens.take()
        first = False
        layer = tokens.take()
        if layer in ("(", "+", ";", "NEW"):
            tokens.fail(f"layer expected, '{layer}' found", back=1)
        style = ""
        while tokens.peek() in ("TAPER", "TAPERRULE", "STYLE"):
            word = tokens.take()
            style += word if word == "TAPER" else f"{word} {tokens.take()}"
        previous = None
        while tokens.peek() not in ("NEW", "+", ";"):
            word = tokens.peek()
            if word == "MASK":
                tokens.take()
                tokens.take()
                continue
            if word == "(":
                point = parse_point(tokens, previous)
                if previous is not None:
                    ends = sorted([point[:2], previous[:2]])
                    net.shapes[("wire", layer, style, *ends[0], *ends[1])] += 1
                    net.length[layer] += abs(point[0] - previous[0]) + abs(point[1] - previous[1])
                previous = point
                continue
            if previous is None:
                tokens.fail(f"'{word}' before the first point of a wire")
            tokens.take()
            if word == "RECT":
                offsets = parse_values(tokens, 4)
                net.shapes[("rect", layer, previous[0] + offsets[0], previous[1] + offsets[1],
                            previous[0] + offsets[2], previous[1] + offsets[3])] += 1
            elif word == "VIRTUAL":
                previous = parse_point(tokens, previous)
            else:
                if strict and word not in layers:
                    tokens.fail(f"'{word}' is no via of the DEF or the LEF files", back=1)
                orient = tokens.take() if tokens.peek() in ORIENTS else "N"
                net.shapes[("via", layer, word, orient, previous[0], previous[1])] += 1
                net.vias[(layer, word)] += 1
                if tokens.peek() == "(":
                    # Points after a via run on its other layer
                    if word not in layers:
                        tokens.fail(f"via {word} is followed by a wire, and its layers are unknown (give --lef)")
                    bottom, top = layers[word]
                    layer = top if layer == bottom else bottom
        if previous is None:
            tokens.fail(f"wire on {layer} without a point")


def parse_nets(tokens, layers, strict):
    nets = {}
    while tokens.position < len(tokens.items):
        line = tokens.line()
        if tokens.take() != "-":
            tokens.fail("a net must start with '-'", back=1)
        name = unescape(tokens.take())
        if name in nets:
            raise RouteError(f"{tokens.path}:{line}: net {name} is listed twice")
        net = Net(name)
        nets[name] = net
        while tokens.peek() == "(":
            tokens.take()
            words = []
            while tokens.peek() != ")":
                words.append(tokens.take())
            tokens.take()
            if len(words) == 4 and words[2:] == ["+", "SYNTHESIZED"]:
                words = words[:2]
            if len(words) != 2:
                tokens.fail(f"connection ( {' '.join(words)} )", back=1)
            net.pins.add((unescape(words[0]), unescape(words[1])))
        while tokens.peek() != ";":
            if tokens.take() != "+":
                tokens.fail(f"'{tokens.items[tokens.position - 1][0]}' where '+' or ';' belongs", back=1)
            keyword = tokens.take()
            if keyword in WIRING:
                parse_wiring(tokens, net, layers, strict)
            elif keyword == "USE" and tokens.peek() in USES:
                tokens.take()
            elif keyword == "SOURCE" and tokens.peek() in SOURCES:
                tokens.take()
            elif keyword == "PATTERN" and tokens.peek() in PATTERNS:
                tokens.take()
            elif keyword in ("WEIGHT", "ESTCAP", "FREQUENCY") and NUMBER.match(tokens.peek()):
                tokens.take()
            elif keyword in ("NONDEFAULTRULE", "ORIGINAL", "XTALK", "SHIELDNET"):
                tokens.take()
            elif keyword == "FIXEDBUMP":
                pass
            elif keyword == "PROPERTY":
                while tokens.peek() not in ("+", ";"):
                    tokens.take()
            else:
                tokens.fail(f"net option '+ {keyword}'", back=1)
        tokens.take()
    return nets


def read_lef_vias(paths):
    """Bottom and top routing layers of each VIA of the LEF files, by the order of its LAYER lines."""
    layers = {}
    for path in paths:
        current = None
        named = []
        with open(path) as stream:
            for line in stream:
                words = line.replace(";", " ").split()
                if len(words) >= 2 and words[0].upper() == "VIA":
                    current = words[1]
                    named = []
                elif current and words[:1] == ["LAYER"] and len(words) >= 2:
                    named.append(words[1])
                elif current and words[:2] == ["END", current]:
                    if len(named) == 3:
                        layers[current] = (named[0], named[2])
                    current = None
    return layers


def read_spef(path):
    """Total capacitance in fF of every net of a SPEF file, by name."""
    scale = None
    names = {}
    totals = {}
    in_map = False
    with open(path) as stream:
        for number, line in enumerate(stream, 1):
            words = line.split()
            if not words:
                continue
            if words[0] == "*C_UNIT":
                if len(words) != 3 or not NUMBER.match(words[1]) or words[2].upper() not in SPEF_UNITS:
                    raise RouteError(f"{path}:{number}: cannot parse: {line.strip()}")
                scale = float(words[1]) * SPEF_UNITS[words[2].upper()]
            elif words[0] == "*NAME_MAP":
                in_map = True
            elif in_map and re.match(r"^\*\d+$", words[0]) and len(words) == 2:
                names[words[0]] = unescape(words[1])
            elif words[0] == "*D_NET":
                in_map = False
                try:
                    if len(words) != 3:
                        raise ValueError
                    total = float(words[2])
                except ValueError:
                    raise RouteError(f"{path}:{number}: cannot parse: {line.strip()}") from None
                if words[1].startswith("*"):
                    if words[1] not in names:
                        raise RouteError(f"{path}:{number}: {words[1]} is not in the name map")
                    name = names[words[1]]
                else:
                    name = unescape(words[1])
                totals[name] = total
            elif in_map and words[0].startswith("*"):
                in_map = False
    if scale is None:
        raise RouteError(f"{path}: no *C_UNIT line")
    if not totals:
        raise RouteError(f"{path}: no *D_NET")
    return {name: total * scale for name, total in totals.items()}


def microns(value, units):
    return value / units


def describe(net, units):
    if net is None:
        return "-", "", 0
    layers = ",".join(sorted(layer for layer, length in net.length.items() if length))
    return f"{microns(sum(net.length.values()), units):.2f}", layers, sum(net.vias.values())


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("before", help="DEF of the reference layout")
    parser.add_argument("after", help="DEF of the changed layout")
    parser.add_argument("--spef-before", help="extraction of the reference layout")
    parser.add_argument("--spef-after", help="extraction of the changed layout")
    parser.add_argument("--lef", action="append", default=[],
                        help="LEF with the vias that the DEF uses; with it, every via name must be known")
    parser.add_argument("--csv", help="table of every changed net and layer")
    parser.add_argument("--only", choices=("all", "pins", "wires"), default="all",
                        help="list every changed net, those whose pins changed, or those with only new wires")
    parser.add_argument("--coupled", type=float, metavar="FF",
                        help="also list nets with the same pins and wires whose capacitance moved by more than FF")
    arguments = parser.parse_args()
    if bool(arguments.spef_before) != bool(arguments.spef_after):
        parser.error("--spef-before and --spef-after go together")
    if arguments.coupled is not None and not arguments.spef_before:
        parser.error("--coupled needs --spef-before and --spef-after")

    try:
        via_layers = read_lef_vias(arguments.lef)
        strict = bool(arguments.lef)
        units, before = read_def(arguments.before, via_layers, strict)
        units_after, after = read_def(arguments.after, via_layers, strict)
        if units_after != units:
            raise RouteError(f"the DEF files have {units} and {units_after} units a micron")
        caps_before = caps_after = None
        if arguments.spef_before:
            caps_before = read_spef(arguments.spef_before)
            caps_after = read_spef(arguments.spef_after)
    except (OSError, RouteError) as error:
        print(f"ERROR route changes: {error}", file=sys.stderr)
        return 1

    # Classes of change
    changed = []
    for name in sorted(set(before) | set(after)):
        old = before.get(name)
        new = after.get(name)
        if old is None:
            kind = "new"
        elif new is None:
            kind = "removed"
        elif old.pins != new.pins:
            kind = "pins"
        elif old.shapes != new.shapes:
            kind = "wires"
        elif (arguments.coupled is not None and name in caps_before and name in caps_after
              and abs(caps_after[name] - caps_before[name]) > arguments.coupled):
            # Same wires, other neighbours
            kind = "coupled"
        else:
            continue
        changed.append((kind, name, old, new))
    counts = Counter(kind for kind, _, _, _ in changed)
    rerouted = len(changed) - counts["coupled"]
    missing = []

    shown = [entry for entry in changed if arguments.only == "all" or entry[0] == "coupled"
             or (arguments.only == "wires") == (entry[0] == "wires")]
    header = ["net", "change", "um_before", "um_after", "vias_before", "vias_after", "layers_before", "layers_after"]
    if caps_before is not None:
        header += ["fF_before", "fF_after"]
    rows = []
    for kind, name, old, new in shown:
        length_before, layers_before, vias_before = describe(old, units)
        length_after, layers_after, vias_after = describe(new, units)
        row = [name, kind, length_before, length_after, str(vias_before), str(vias_after),
               layers_before or "-", layers_after or "-"]
        if caps_before is not None:
            for net, caps in ((old, caps_before), (new, caps_after)):
                if net is None:
                    row.append("-")
                elif name in caps:
                    row.append(f"{caps[name]:.3f}")
                elif not net.shapes:
                    # A net without wires, such as a pin left alone, has no extraction
                    row.append("-")
                else:
                    row.append("?")
                    missing.append(name)
        rows.append(row)

    widths = [max(len(str(cell)) for cell in column) for column in zip(header, *rows)]
    for row in [header] + rows:
        print("  ".join(str(cell).ljust(width) for cell, width in zip(row, widths)).rstrip())

    if arguments.csv:
        with open(arguments.csv, "w", newline="") as stream:
            table = csv.writer(stream, lineterminator="\n")
            table.writerow(["net", "change", "layer", "um_before", "um_after", "vias_before", "vias_after"])
            for kind, name, old, new in shown:
                layers = (old.layers() if old else set()) | (new.layers() if new else set())
                for layer in sorted(layers):
                    figures = []
                    for net in (old, new):
                        figures.append(f"{microns(net.length.get(layer, 0), units):.3f}" if net else "")
                    for net in (old, new):
                        figures.append(str(sum(count for (via_layer, _), count in net.vias.items()
                                               if via_layer == layer)) if net else "")
                    table.writerow([name, kind, layer, figures[0], figures[1], figures[2], figures[3]])

    print(f"nets before {len(before)}, after {len(after)}, changed {rerouted}: "
          f"{counts['pins']} with other pins, {counts['new']} new, {counts['removed']} removed, "
          f"{counts['wires']} with the same pins and other wires")
    if arguments.coupled is not None:
        print(f"nets with the same pins and wires and a capacitance change over {arguments.coupled:g} fF: "
              f"{counts['coupled']}")
    if missing:
        print(f"ERROR route changes: {len(missing)} changed nets have no capacitance in the extraction, "
              f"first {missing[0]}", file=sys.stderr)
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())

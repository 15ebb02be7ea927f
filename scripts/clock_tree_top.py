#!/usr/bin/env python3
"""The top of a built clock tree on a DEF: the root's cell and place, the stages below it, and the sinks' depth."""

import argparse
import re
import sys
from collections import Counter, defaultdict

# Stages of the tree: buffers, inverters, delay cells and clock gates, by master name, with their
# clock input and output pins. Any other pin that the tree reaches is a sink.
STAGES = (
    (re.compile(r"^sg13g2_(buf|dlygate4sd[0-9])_\d+$"), "A", "X"),
    (re.compile(r"^sg13g2_inv_\d+$"), "A", "Y"),
    (re.compile(r"^sg13g2_s?lgcp_\d+$"), "CLK", "GCLK"),
)
GATE = re.compile(r"lgcp")
COMPONENT = re.compile(r"^-\s+(\S+)\s+(\S+)\s.*?\+\s+(?:PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)")
CONNECTION = re.compile(r"\(\s*(\S+)\s+(\S+)\s*\)")


class TreeError(Exception):
    pass


def read_def(path):
    """Placed components {name: (master, x, y)} in um and the pins of every net."""
    units = None
    components = {}
    nets = {}
    section = None
    statement = ""
    with open(path) as stream:
        for number, raw in enumerate(stream, 1):
            line = raw.strip()
            if section is None:
                match = re.match(r"^UNITS\s+DISTANCE\s+MICRONS\s+(\d+)\s*;$", line)
                if match:
                    units = int(match.group(1))
                if re.match(r"^COMPONENTS\s+\d+\s*;$", line):
                    section = "components"
                elif re.match(r"^NETS\s+\d+\s*;$", line):
                    section = "nets"
                continue
            if line in ("END COMPONENTS", "END NETS"):
                if statement:
                    raise TreeError(f"{path}:{number}: unfinished statement before {line}")
                section = None
                continue
            statement = f"{statement} {line}".strip()
            if not statement.endswith(";"):
                continue
            text, statement = statement, ""
            if not text.startswith("- "):
                raise TreeError(f"{path}:{number}: cannot parse: {text[:80]}")
            if section == "components":
                match = COMPONENT.match(text)
                if match:
                    if units is None:
                        raise TreeError(f"{path}: no UNITS before COMPONENTS")
                    components[match.group(1)] = (match.group(2), int(match.group(3)) / units,
                                                  int(match.group(4)) / units)
            else:
                name = text.split()[1]
                head = text[2:].split(None, 1)[1] if len(text.split()) > 2 else ""
                nets[name] = CONNECTION.findall(head.split("+", 1)[0])
    if section is not None:
        raise TreeError(f"{path}: the {section} section does not end")
    if not components or not nets:
        raise TreeError(f"{path}: no placed components or no nets")
    return components, nets


def stage_pins(master):
    for pattern, clock_in, clock_out in STAGES:
        if pattern.match(master):
            return clock_in, clock_out
    return None


def build(components, nets, port):
    """Each stage's parent and the sinks' depth in stages from the port."""
    driven = defaultdict(list)
    output_net = {}
    for name, pins in nets.items():
        for inst, pin in pins:
            if inst == "PIN":
                continue
            master = components.get(inst, ("", 0, 0))[0]
            pins_of = stage_pins(master)
            if pins_of and pin == pins_of[1]:
                output_net[inst] = name
            else:
                driven[name].append((inst, pin))
    roots = [name for name, pins in nets.items() if ("PIN", port) in pins]
    if len(roots) != 1:
        raise TreeError(f"port {port} is on {len(roots)} nets")
    parent = {}
    sinks = []
    pending = [(roots[0], 0, None)]
    while pending:
        net, depth, above = pending.pop()
        for inst, pin in driven[net]:
            if inst not in components:
                raise TreeError(f"{inst} on net {net} is not placed")
            pins_of = stage_pins(components[inst][0])
            if pins_of and pin == pins_of[0]:
                if inst in parent:
                    raise TreeError(f"{inst} is reached twice")
                parent[inst] = above
                if inst in output_net:
                    pending.append((output_net[inst], depth + 1, inst))
            elif not pins_of:
                sinks.append((inst, depth, above))
    if not parent:
        raise TreeError(f"port {port} drives no stage of a tree")
    return parent, sinks


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file", help="placed DEF with the tree built")
    parser.add_argument("--port", default="clk", help="clock port")
    parser.add_argument("--levels", type=int, default=1, help="stages shown below the root")
    arguments = parser.parse_args()
    try:
        components, nets = read_def(arguments.def_file)
        parent, sinks = build(components, nets, arguments.port)
    except (OSError, TreeError) as error:
        print(f"clock tree top: {error}", file=sys.stderr)
        return 1

    below = defaultdict(list)
    for inst, above in parent.items():
        below[above].append(inst)
    count = Counter()
    for _, _, above in sinks:
        while above is not None:
            count[above] += 1
            above = parent[above]

    def show(inst, level):
        master, x, y = components[inst]
        kind = "gate" if GATE.search(master) else "stage"
        stages = len(below[inst])
        print(f"{'  ' * level}{inst} {master} ({kind}) at ({x:.1f}, {y:.1f}) um: "
              f"{stages} stage{'' if stages == 1 else 's'} below, {count[inst]:,} sinks")
        if level < arguments.levels:
            for child in sorted(below[inst], key=lambda name: (-count[name], name)):
                show(child, level + 1)

    for root in sorted(below[None]):
        show(root, 0)
    depths = Counter(depth for _, depth, _ in sinks)
    print(f"Sinks of {arguments.port} by stages from the port: "
          + ", ".join(f"{depth}: {depths[depth]:,}" for depth in sorted(depths)))
    return 0


if __name__ == "__main__":
    sys.exit(main())

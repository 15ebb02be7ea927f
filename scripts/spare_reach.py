#!/usr/bin/env python3
"""Worst distance from a logic cell to the nearest free spare cell of each kind, on a placed DEF."""

import argparse
import os
import re
import sys
from collections import defaultdict

from spare_use import SpareError, SpareUse, TIE_MASTER

SPARE_PREFIX = "spare_"
KINDS = ("sg13g2_nand2_1", "sg13g2_nor2_1", "sg13g2_inv_1", "sg13g2_a21oi_1", "sg13g2_o21ai_1",
         "sg13g2_mux2_1", "sg13g2_xor2_1", "sg13g2_buf_2", "sg13g2_dfrbp_1")
NOT_LOGIC = re.compile(r"^sg13g2_(fill|decap|tie|tap)|tapcell", re.IGNORECASE)
TURNED = ("E", "W", "FE", "FW")
BUCKET_UM = 100.0

COMPONENT = re.compile(r"^-\s+(\S+)\s+([A-Za-z_][\w$]*)((?:\s+\+\s+.*)?)\s*;$")
PLACEMENT = re.compile(r"\+\s+(PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(N|S|E|W|FN|FS|FE|FW)\b")
CONNECTION = re.compile(r"\(\s*(\S+)\s+(\S+)\s*\)")


class ReachError(Exception):
    pass


def read_lef(paths):
    """Size and class of every macro, by name."""
    masters = {}
    for path in paths:
        current = None
        with open(path) as stream:
            for line in stream:
                words = line.replace(";", " ").split()
                if len(words) >= 2 and words[0] == "MACRO":
                    current = words[1]
                    masters[current] = {"size": None, "class": ""}
                elif current and len(words) >= 2 and words[0] == "CLASS" and not masters[current]["class"]:
                    masters[current]["class"] = words[1]
                elif current and len(words) >= 4 and words[0] == "SIZE" and words[2] == "BY":
                    masters[current]["size"] = (float(words[1]), float(words[3]))
                elif current and len(words) >= 2 and words[0] == "END" and words[1] == current:
                    current = None
    sized = {name: master for name, master in masters.items() if master["size"]}
    if not sized:
        raise ReachError("no macro size in " + ", ".join(paths))
    return sized


def unescape(name):
    return re.sub(r"\\(.)", r"\1", name)


def read_def(path):
    """Components as {name: (master, x, y, orientation)} in um, lower left corner, and the pins of every net."""
    units = None
    components = {}
    nets = {}
    declared = None
    section = None
    statement = []
    start = 0
    net = None
    with open(path) as stream:
        for number, raw in enumerate(stream, 1):
            line = raw.strip()
            if section is None:
                match = re.match(r"^UNITS\s+DISTANCE\s+MICRONS\s+(\d+)\s*;$", line)
                if match:
                    units = int(match.group(1))
                match = re.match(r"^COMPONENTS\s+(\d+)\s*;$", line)
                if match:
                    declared = int(match.group(1))
                    section = "components"
                elif re.match(r"^NETS\s+\d+\s*;$", line):
                    section = "nets"
                continue

            # Nets: only the pins ahead of the first option are read
            if section == "nets":
                if line == "END NETS":
                    section = "done"
                    break
                if net is None:
                    if not line.startswith("- "):
                        raise ReachError(f"{path}:{number}: cannot parse: {line}")
                    net = unescape(line.split()[1])
                    nets[net] = []
                    head = line[2:].split(None, 1)[1] if len(line.split()) > 2 else ""
                    reading = True
                else:
                    head = line
                if reading:
                    option = head.find("+")
                    if option >= 0:
                        head = head[:option]
                        reading = False
                    nets[net] += [(unescape(cell), pin) for cell, pin in CONNECTION.findall(head)]
                if line.endswith(";"):
                    net = None
                continue

            if not statement:
                if line == "END COMPONENTS":
                    section = None
                    continue
                if not line.startswith("- "):
                    raise ReachError(f"{path}:{number}: cannot parse: {line}")
                start = number
            statement.append(line)
            if not line.endswith(";"):
                continue
            text = " ".join(statement)
            statement = []
            parsed = COMPONENT.match(text)
            if not parsed:
                raise ReachError(f"{path}:{start}: cannot parse: {text}")
            name, master, options = unescape(parsed.group(1)), parsed.group(2), parsed.group(3)
            placement = PLACEMENT.search(options)
            if not placement:
                raise ReachError(f"{path}:{start}: component {name} is not placed")
            if name in components:
                raise ReachError(f"{path}:{start}: component {name} appears twice")
            components[name] = (master, int(placement.group(2)), int(placement.group(3)), placement.group(4))
    if units is None:
        raise ReachError(f"{path}: no UNITS DISTANCE MICRONS line")
    if declared is None:
        raise ReachError(f"{path}: no COMPONENTS section")
    if section == "components":
        raise ReachError(f"{path}: no END COMPONENTS line")
    if len(components) != declared:
        raise ReachError(f"{path}: COMPONENTS declares {declared}, {len(components)} found")
    if section != "done":
        raise ReachError(f"{path}: no complete NETS section, so the used spares cannot be told apart")
    placed = {name: (master, x / units, y / units, orient) for name, (master, x, y, orient) in components.items()}
    return placed, nets


def spare_use(components, nets, list_path):
    tie_nets = set()
    pins = defaultdict(dict)
    for net, connections in nets.items():
        if any(TIE_MASTER.match(components.get(cell, ("",))[0]) for cell, _ in connections):
            tie_nets.add(net)
        for cell, pin in connections:
            if cell.startswith(SPARE_PREFIX):
                pins[cell][pin] = net
    spares = {name: (component[0], pins.get(name, {})) for name, component in components.items()
              if name.startswith(SPARE_PREFIX)}
    return SpareUse(spares, tie_nets, list_path)


def centre(component, masters):
    master, x, y, orient = component
    if master not in masters:
        raise ReachError(f"cell {master} has no size in the LEF files")
    width, height = masters[master]["size"]
    if orient in TURNED:
        width, height = height, width
    return x + width / 2, y + height / 2


class Grid:
    """Points bucketed by location, for the nearest point in Manhattan distance."""

    def __init__(self, points, size):
        self.size = size
        self.buckets = defaultdict(list)
        for x, y in points:
            self.buckets[(int(x // size), int(y // size))].append((x, y))
        keys = list(self.buckets)
        self.span = max(max(abs(i) for i, _ in keys), max(abs(j) for _, j in keys)) + 1

    def nearest(self, x, y, enough=-1.0):
        """Nearest distance, or any distance at most `enough` once one is found."""
        ci, cj = int(x // self.size), int(y // self.size)
        best = None
        ring = 0
        while True:
            for i in range(ci - ring, ci + ring + 1):
                for j in ((cj - ring, cj + ring) if abs(i - ci) < ring else range(cj - ring, cj + ring + 1)):
                    for px, py in self.buckets.get((i, j), ()):
                        distance = abs(px - x) + abs(py - y)
                        if best is None or distance < best:
                            best = distance
            if best is not None and (best <= ring * self.size or best <= enough):
                return best
            ring += 1
            if ring > self.span + abs(ci) + abs(cj):
                return best


def main():
    flow_home = os.environ.get("FLOW_HOME", "/opt/orfs/flow")
    pdk_root = os.environ.get("PDK_ROOT", "/opt/pdk")
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file", help="placed or routed DEF")
    parser.add_argument("--limit", type=float, required=True, help="largest distance allowed, um")
    parser.add_argument("--lef", action="append", default=None,
                        help="cell LEF (repeat); the platform's cells and the SRAM by default")
    parser.add_argument("--kinds", default=",".join(KINDS), help="spare masters, comma separated")
    parser.add_argument("--beyond", metavar="FILE", help="write every cell beyond the limit, by kind (CSV)")
    parser.add_argument("--examples", type=int, default=3, help="farthest cells shown for each kind")
    parser.add_argument("--used-spares", metavar="FILE",
                        help="used-spare list (instance,function,register); without it every spare must be free")
    args = parser.parse_args()
    lefs = args.lef or [f"{flow_home}/platforms/ihp-sg13g2/lef/sg13g2_stdcell.lef",
                        f"{pdk_root}/ihp-sg13g2/libs.ref/sg13g2_sram/lef/RM_IHPSG13_2P_256x32_c2_bm_bist.lef"]
    kinds = [kind for kind in args.kinds.split(",") if kind]

    try:
        masters = read_lef(lefs)
        components, nets = read_def(args.def_file)
        use = spare_use(components, nets, args.used_spares)
        spares = defaultdict(list)
        used = defaultdict(int)
        logic = []
        for name, component in components.items():
            master = component[0]
            if name in use.free:
                spares[master].append(centre(component, masters))
                continue
            if name in use.used:
                used[master] += 1
                logic.append((name, *centre(component, masters)))
            elif master in masters and masters[master]["class"] == "BLOCK":
                continue
            elif not NOT_LOGIC.search(master):
                logic.append((name, *centre(component, masters)))
    except (OSError, ReachError, SpareError) as error:
        print(f"spare_reach: {error}", file=sys.stderr)
        return 2

    failures = list(use.errors)
    if not logic:
        failures.append("no logic cell in the DEF")
    print(f"Used spares: {use.source()}")
    print(f"{'Kind':<18} {'Free':>7} {'Used':>7} {'Worst um':>9}  Farthest logic cell")
    beyond = []
    for kind in kinds + sorted((set(spares) | set(used)) - set(kinds)):
        points = spares.get(kind, [])
        if kind not in kinds:
            failures.append(f"{kind}: {len(points) + used[kind]} spares of a kind not listed")
            print(f"{kind:<18} {len(points):>7} {used[kind]:>7} {'-':>9}  not a listed kind")
            continue
        if not points:
            failures.append(f"{kind}: no free spare")
            print(f"{kind:<18} {0:>7} {used[kind]:>7} {'-':>9}  no free spare")
            continue
        grid = Grid(points, BUCKET_UM)
        worst = 0.0
        farthest = "-"
        for name, x, y in logic:
            # A distance at most min(worst, limit) may be a bound only, as
            # it neither sets the worst nor lies beyond the limit.
            distance = grid.nearest(x, y, enough=min(worst, args.limit))
            if distance > worst:
                worst = distance
                farthest = name
            if distance > args.limit:
                beyond.append((kind, name, distance))
        if worst > args.limit:
            failures.append(f"{kind}: {farthest} is {worst:.1f} um from the nearest free spare")
        print(f"{kind:<18} {len(points):>7} {used[kind]:>7} {worst:>9.1f}  {farthest}")

    free = sum(len(points) for points in spares.values())
    print(f"spares {free + sum(used.values())}, {free} free and {sum(used.values())} used; "
          f"logic cells {len(logic)} with the used spares, free spares {100.0 * free / max(len(logic), 1):.2f}% "
          f"of them; limit {args.limit:g} um")

    # Cells out of reach, the farthest of each kind here and all of them in the list file
    beyond.sort(key=lambda item: (kinds.index(item[0]), -item[2], item[1]))
    print(f"Cells beyond {args.limit:g} um of a free spare: "
          f"{len({name for _, name, _ in beyond})} cells, {len(beyond)} cell and kind pairs")
    for kind in kinds:
        found = [(name, distance) for other, name, distance in beyond if other == kind]
        if found:
            print(f"  {kind:<18} {len(found):>6}  " + ", ".join(f"{n} {d:.1f}" for n, d in found[:args.examples]))
    if args.beyond:
        with open(args.beyond, "w") as stream:
            stream.write(f"# Cells beyond {args.limit:g} um of a free spare of the kind, from spare_reach.py\n")
            stream.write("kind,distance_um,cell\n")
            for kind, name, distance in beyond:
                stream.write(f"{kind},{distance:.1f},{name}\n")
    for failure in failures:
        print(f"spare_reach: {failure}", file=sys.stderr)
    print("FAIL" if failures else "PASS")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())

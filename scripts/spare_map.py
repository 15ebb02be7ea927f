#!/usr/bin/env python3
"""Propose spare cells for a gate-level fix, by wire length on the released layout.

Writes the used-spare list (instance, function, register) and prints, for the
placeholders leaf:CLOCK and tie:hi, the nearest net with room under the
fanout limit. The proposal is committed once it has been timed and proved;
it is not rerun by the build.
"""

import argparse
import math
import re
import sys
from collections import defaultdict

import spare_logic as sl

MAX_FANOUT = 8


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("logic")
    parser.add_argument("--def", dest="def_path", required=True, help="released final DEF")
    parser.add_argument("--keep", help="used-spare list whose choices stay fixed")
    parser.add_argument("--weight", type=float, default=3.0,
                        help="weight of a released net's added wire against a new net's")
    parser.add_argument("-o", "--output", required=True)
    arguments = parser.parse_args()

    gates, moves, drivers = sl.read_logic(arguments.logic)
    hints = sl.read_logic.hints
    cells, _ = sl.read_def(arguments.def_path, wanted_nets=set())
    existing = {net for _, pins, _ in gates.values() for net in pins.values()
                if not net.startswith(sl.NEW_NET) and ":" not in net}
    _, nets = sl.read_def(arguments.def_path, wanted_nets=existing)
    for net in existing:
        if net not in nets:
            print(f"spare map: net {net} is not in the DEF", file=sys.stderr)
            return 1

    free = defaultdict(list)
    for name, (master, x, y) in cells.items():
        kind = sl.spare_kind(name)
        if kind in sl.KINDS:
            free[kind].append(name)

    def allowed(gate, instance):
        return gate not in hints or instance.split("_")[1] in hints[gate]

    # Fixed pins of each net of the fix
    fixed = defaultdict(list)
    for net in existing:
        for inst, _ in nets[net]:
            if inst in cells:
                fixed[net].append(cells[inst][1:])
    for inst, _, net in moves:
        if inst not in cells:
            print(f"spare map: {inst} is not in the DEF", file=sys.stderr)
            return 1
        fixed[net].append(cells[inst][1:])
    gate_nets = defaultdict(set)
    net_gates = defaultdict(set)
    for name, (kind, pins, _) in gates.items():
        for net in pins.values():
            if ":" in net:
                continue
            gate_nets[name].add(net)
            net_gates[net].add(name)

    # Nets that a placeholder may take, with the places of their pins
    placeholders = any(":" in net for _, pins, _ in gates.values() for net in pins.values())
    every = sl.read_def(arguments.def_path)[1] if placeholders else {}

    def takes(sort, value, name, members):
        if len(members) - 1 >= MAX_FANOUT:
            return False
        if sort == "leaf":
            # A register leaf of the tree: every load is a flop's clock pin,
            # so a new flop there sees the clock as its neighbours do
            if not re.match(rf"^clknet_leaf_\d+_{re.escape(value)}$", name):
                return False
            loads = [m for m in members if m[0] in cells and m[1] not in ("X", "Y", "GCLK")]
            return bool(loads) and all(pin == "CLK" and re.match(r"^sg13g2_s?df", cells[inst][0])
                                       for inst, pin in loads)
        if sort == "tie":
            heads = [m for m in members if m[0] in cells and cells[m[0]][0] == "sg13g2_tiehi"]
            return bool(heads) and "u_metal_rev" not in heads[0][0] and value == "hi"
        return False

    reach = {}
    for _, pins, _ in gates.values():
        for net in pins.values():
            if ":" in net and net not in reach:
                sort, value = net.split(":", 1)
                reach[net] = [cells[m[0]][1:] for name, members in every.items()
                              if takes(sort, value, name, members) for m in members if m[0] in cells]

    place = {}

    def net_length(net, moved=None):
        points = list(fixed[net])
        for gate in net_gates[net]:
            instance = moved[1] if moved and moved[0] == gate else place.get(gate)
            if instance:
                points.append(cells[instance][1:])
        if len(points) < 2:
            return 0.0
        xs = [p[0] for p in points]
        ys = [p[1] for p in points]
        weight = 1.0 if net.startswith(sl.NEW_NET) else arguments.weight
        return weight * (max(xs) - min(xs) + max(ys) - min(ys))

    def cost_of(gate, instance):
        cost = sum(net_length(net, (gate, instance)) for net in gate_nets[gate])
        x, y = cells[instance][1:]
        for net in gates[gate][1].values():
            if net in reach:
                cost += arguments.weight * min(abs(px - x) + abs(py - y) for px, py in reach[net])
        return cost

    kept = {}
    if arguments.keep:
        kept, _ = sl.read_spares(arguments.keep)
    taken = set(kept.values())
    place.update(kept)

    # Greedy in file order, then moves and swaps until nothing improves
    for gate, (kind, _, _) in gates.items():
        if gate in place:
            continue
        options = [s for s in free[kind] if s not in taken and allowed(gate, s)]
        if not options:
            print(f"spare map: no free {kind} for {gate}", file=sys.stderr)
            return 1
        best = min(options, key=lambda s: (cost_of(gate, s), s))
        place[gate] = best
        taken.add(best)
    for _ in range(20):
        improved = False
        for gate, (kind, _, _) in gates.items():
            if gate in kept:
                continue
            current = cost_of(gate, place[gate])
            for option in free[kind]:
                if option in taken or not allowed(gate, option):
                    continue
                if cost_of(gate, option) < current - 1e-6:
                    taken.discard(place[gate])
                    place[gate] = option
                    taken.add(option)
                    current = cost_of(gate, option)
                    improved = True
            for other, (other_kind, _, _) in gates.items():
                if other == gate or other_kind != kind or other in kept:
                    continue
                if not allowed(gate, place[other]) or not allowed(other, place[gate]):
                    continue
                before = cost_of(gate, place[gate]) + cost_of(other, place[other])
                place[gate], place[other] = place[other], place[gate]
                after = cost_of(gate, place[gate]) + cost_of(other, place[other])
                if after < before - 1e-6:
                    improved = True
                else:
                    place[gate], place[other] = place[other], place[gate]
        if not improved:
            break

    total = sum(net_length(net) for net in net_gates)
    print(f"spare map: {len(place)} spares, {total:.0f} um of half-perimeter wire")

    # Placeholders: the nearest net with room
    loads = defaultdict(int)
    if placeholders:
        for gate, (kind, pins, _) in gates.items():
            x, y = cells[place[gate]][1:]
            for pin, net in pins.items():
                if ":" not in net:
                    continue
                sort, value = net.split(":", 1)
                best = None
                for name, members in every.items():
                    if not takes(sort, value, name, members) or len(members) - 1 + loads[("added", name)] >= MAX_FANOUT:
                        continue
                    distance = min(abs(px - x) + abs(py - y) for px, py in
                                   [cells[m[0]][1:] for m in members if m[0] in cells])
                    if best is None or distance < best[0]:
                        best = (distance, name)
                if best is None:
                    print(f"spare map: no net for {gate} {pin}={net}", file=sys.stderr)
                    return 1
                loads[("added", best[1])] += 1
                print(f"{gate} {pin}={best[1]}  ({best[0]:.0f} um)")

    with open(arguments.output, "w") as stream:
        stream.write(f"# Generated by scripts/spare_map.py from {arguments.logic}\n")
        stream.write("instance,function,register\n")
        for gate, (kind, _, register) in gates.items():
            stream.write(f"{place[gate]},{gate} ({kind}),{register}\n")
    for gate in gates:
        x, y = cells[place[gate]][1:]
        print(f"  {gate:16s} {place[gate]:22s} {x:8.1f} {y:8.1f}")
    return 0


if __name__ == "__main__":
    sys.exit(main())

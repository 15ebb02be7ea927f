#!/usr/bin/env python3
"""Via stacks and rail loads behind the worst static drop of a sign-off ir run."""

import argparse
import bisect
import collections
import csv
import os
import sys


class ReportError(Exception):
    pass


def read_rows(path, columns):
    if not os.path.isfile(path):
        raise ReportError(f"missing {path}")
    with open(path, newline="") as stream:
        delimiter = "\t" if path.endswith(".tsv") else ","
        reader = csv.reader(stream, delimiter=delimiter)
        header = next(reader, None)
        if header is None or len(header) < columns:
            raise ReportError(f"no header in {path}")
        for number, row in enumerate(reader, start=2):
            if len(row) < columns:
                raise ReportError(f"{path}:{number}: {len(row)} fields, expected {columns}")
            yield number, row


def number(path, line, text):
    try:
        return float(text)
    except ValueError:
        raise ReportError(f"{path}:{line}: not a number '{text}'") from None


def read_stacks(path):
    # The lowest via of each stack carries the whole stack current.
    stacks = []
    for line, row in read_rows(path, 7):
        if row[0] == "Metal1" and row[3] == "Metal2":
            x, y, current = (number(path, line, row[index]) for index in (1, 2, 6))
            stacks.append((abs(current), x, y))
    if not stacks:
        raise ReportError(f"no Metal1 to Metal2 vias in {path}")
    return stacks


def read_pins(path):
    pins = []
    for line, row in read_rows(path, 6):
        x, y, volts = (number(path, line, row[index]) for index in (3, 4, 5))
        pins.append((volts, row[0], x, y))
    if not pins:
        raise ReportError(f"no pins in {path}")
    return pins


def read_power(path):
    power = {}
    cells = {}
    for line, row in read_rows(path, 6):
        power[row[0]] = number(path, line, row[5])
        cells[row[0]] = row[1]
    return power, cells


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("run", help="--out folder of a sign-off run with the power and ir checks")
    parser.add_argument("--net", default="VDD")
    parser.add_argument("--supply", type=float, default=1.2, help="volts")
    parser.add_argument("--stack-ohms", type=float, default=9.0,
                        help="Metal1 to TopMetal1 stack resistance of the grid")
    parser.add_argument("--top", type=int, default=8, help="stacks and cells listed")
    arguments = parser.parse_args()

    try:
        stacks = read_stacks(os.path.join(arguments.run, "ir", f"{arguments.net}.current.csv"))
        pins = read_pins(os.path.join(arguments.run, "ir", f"{arguments.net}.voltage.csv"))
        power, cells = read_power(os.path.join(arguments.run, "power", "instances.tsv"))
    except (OSError, ReportError) as error:
        print(f"ir stacks: {error}")
        return 1

    # Rails by the height of their stacks. The solver puts some stack nodes
    # up to half a row off their rail, so heights closer than a micron join
    # and the most common one names the rail.
    ground = arguments.net.upper().startswith("VSS")
    heights = collections.Counter(round(y, 2) for _, _, y in stacks)
    names = {}
    group = []
    for y in sorted(heights) + [float("inf")]:
        if group and y - group[0] > 1.0:
            name = max(group, key=lambda height: heights[height])
            names.update((height, name) for height in group)
            group = []
        group.append(y)
    rails = collections.defaultdict(list)
    for current, x, y in stacks:
        rails[names[round(y, 2)]].append((x, current))
    rail_ys = sorted(rails)
    for y in rail_ys:
        rails[y].sort()

    def rail_of(y):
        index = bisect.bisect(rail_ys, y)
        near = [rail_ys[i] for i in (index - 1, index) if 0 <= i < len(rail_ys)]
        return min(near, key=lambda rail: abs(rail - y))

    def span_of(rail, x):
        xs = [stack_x for stack_x, _ in rails[rail]]
        index = bisect.bisect(xs, x)
        west = rails[rail][index - 1] if index > 0 else None
        east = rails[rail][index] if index < len(xs) else None
        return west, east

    # Worst pin
    pins.sort(reverse=ground)
    volts, worst, worst_x, worst_y = pins[0]
    drop = abs(volts - (0.0 if ground else arguments.supply))
    print(f"{arguments.net}: worst pin {worst} ({cells.get(worst, '?')}) at {worst_x:.2f}, {worst_y:.2f} um, "
          f"drop {drop * 1e3:.3f} mV ({drop / arguments.supply * 100:.4f}%)")

    # Its rail and the stacks at each end of its span
    rail = rail_of(worst_y)
    west, east = span_of(rail, worst_x)
    for side, stack in (("west", west), ("east", east)):
        if stack:
            x, current = stack
            print(f"  {side} stack at x {x:.2f} on rail y {rail:.2f}: {current * 1e6:.1f} uA, "
                  f"{current * arguments.stack_ohms * 1e3:.3f} mV through {arguments.stack_ohms:g} ohm")

    # Cells on that span and on the spans beside it
    spans = collections.defaultdict(lambda: [0.0, []])
    for pin_volts, name, x, y in pins:
        pin_rail = rail_of(y)
        if abs(pin_rail - rail) > 0.01:
            continue
        pin_west, _ = span_of(pin_rail, x)
        start = pin_west[0] if pin_west else float("-inf")
        spans[start][0] += power.get(name, 0.0)
        spans[start][1].append((power.get(name, 0.0), name, cells.get(name, "?"), x, pin_volts))
    start = west[0] if west else float("-inf")
    print(f"  rail y {rail:.2f} loads by span (uW, from the stack at x):")
    xs = sorted(spans)
    index = xs.index(start)
    for span in xs[max(0, index - 2):index + 3]:
        print(f"    x {span:9.2f}: {spans[span][0] * 1e6:8.1f} uW, {len(spans[span][1])} pins")
    for watts, name, cell, x, pin_volts in sorted(spans[start][1], reverse=True)[:arguments.top]:
        print(f"      {watts * 1e6:7.2f} uW  {name}  {cell}  x {x:.2f}  {pin_volts:.6f} V")

    # Largest stacks of the net
    print(f"  largest stacks of {len(stacks)}:")
    for current, x, y in sorted(stacks, reverse=True)[:arguments.top]:
        print(f"    {current * 1e6:7.1f} uA  x {x:8.2f}  y {y:8.2f}  {current * arguments.stack_ohms * 1e3:.3f} mV")
    return 0


if __name__ == "__main__":
    sys.exit(main())

#!/usr/bin/env python3
"""Enable duty of every clock gate in a simulation dump, with its flops.

usage: gate_duty.py DUMP.vcd SCOPE NETLIST.v [--window FROM_NS TO_NS]

SCOPE is the design's instance in the dump (sitges_trp_tb.dut). A gate is a
scope below it with the signals clk, en, test_en and gclk. Its duty is the
share of rising edges of SCOPE.clk at which en was high. Flops are counted
from the synthesized netlist, by the gate cell whose output clocks them.
"""

import argparse
import collections
import re
import sys

GATE_SIGNALS = {"clk", "en", "test_en", "gclk"}


def fail(message):
    print(f"gate duty: {message}", file=sys.stderr)
    sys.exit(1)


def read_dump(path, scope, window):
    codes = {}
    signals = collections.defaultdict(dict)
    clock = None
    stack = []
    try:
        stream = open(path)
    except OSError as error:
        fail(str(error))
    with stream:
        timescale_ps = None
        for line in stream:
            words = line.split()
            if not words:
                continue
            if words[0] == "$timescale":
                text = " ".join(words[1:]) if len(words) > 1 else next(stream).strip()
                match = re.match(r"(\d+)\s*(ps|ns|fs)", text)
                if not match:
                    fail(f"unparsed timescale: {text}")
                factor = {"fs": 1e-3, "ps": 1.0, "ns": 1e3}[match.group(2)]
                timescale_ps = int(match.group(1)) * factor
            elif words[0] == "$scope":
                stack.append(words[2])
            elif words[0] == "$upscope":
                stack.pop()
            elif words[0] == "$var":
                path_name = ".".join(stack)
                name = words[4]
                if path_name == scope and name == "clk":
                    clock = words[3]
                if path_name.startswith(scope + ".") and name in GATE_SIGNALS:
                    signals[path_name[len(scope) + 1:]][name] = words[3]
            elif words[0] == "$enddefinitions":
                break
        if clock is None:
            fail(f"no clk in scope {scope}")
        if timescale_ps is None:
            fail("no timescale")
        gates = {name: pins for name, pins in signals.items() if set(pins) == GATE_SIGNALS}
        if not gates:
            fail(f"no clock gate below {scope}")
        for name, pins in gates.items():
            codes.setdefault(pins["en"], []).append(name)

        values = {}
        high = collections.Counter()
        edges = 0
        clock_value = "0"
        now_ps = 0.0
        start_ps = window[0] * 1000.0 if window else None
        end_ps = window[1] * 1000.0 if window else None
        for line in stream:
            head = line[0]
            if head == "#":
                now_ps = int(line[1:]) * timescale_ps
                continue
            if head in "bBrR":
                parts = line[1:].split()
                if len(parts) != 2:
                    fail(f"unparsed dump line: {line.strip()}")
                value, code = parts
            elif head in "01xzXZ":
                value, code = head, line[1:].strip()
            elif head in "$ \n":
                continue
            else:
                fail(f"unparsed dump line: {line.strip()}")
            if code == clock:
                inside = window is None or start_ps <= now_ps < end_ps
                if value == "1" and clock_value == "0" and inside:
                    edges += 1
                    for enable, level in values.items():
                        if level == "1":
                            high[enable] += 1
                clock_value = value
            elif code in codes:
                values[code] = value
    if edges == 0:
        fail("no clock edge in the window")
    duty = {}
    for code, names in codes.items():
        for name in names:
            duty[name] = high[code] / edges
    return duty, edges


def read_flops(path):
    text = open(path).read()
    drivers = {}
    flops = collections.Counter()
    cells = re.findall(r"^\s*(sg13g2_\w+)\s+(\S+)\s*\((.*?)\);", text, re.S | re.M)
    for cell, name, body in cells:
        pins = dict(re.findall(r"\.(\w+)\s*\(\s*([^()]*?)\s*\)", body))
        if cell.startswith("sg13g2_slgcp") or cell.startswith("sg13g2_lgcp"):
            drivers[pins.get("GCLK")] = name.lstrip("\\")
    for cell, name, body in cells:
        if "df" not in cell:
            continue
        pins = dict(re.findall(r"\.(\w+)\s*\(\s*([^()]*?)\s*\)", body))
        gate = drivers.get(pins.get("CLK"))
        flops[gate] += 1
    return flops


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("dump")
    parser.add_argument("scope")
    parser.add_argument("netlist")
    parser.add_argument("--window", nargs=2, type=float, metavar=("FROM_NS", "TO_NS"))
    args = parser.parse_args()

    duty, edges = read_dump(args.dump, args.scope, args.window)
    flops = read_flops(args.netlist)
    print(f"{'gate':44s} {'flops':>6s} {'duty':>6s}")
    gated = 0
    weighted = 0.0
    for name in sorted(duty):
        cell = name + ".u_cell"
        count = flops.get(cell, 0)
        if count == 0:
            fail(f"gate {name} clocks no flop in {args.netlist}")
        gated += count
        weighted += count * duty[name]
        print(f"{name:44s} {count:6d} {duty[name]:6.3f}")
        print(f"FIGURE gate_duty gate={name} flops={count} duty={duty[name]:.4f}")
    free = flops.get(None, 0)
    print(f"FIGURE gate_duty_total gates={len(duty)} gated_flops={gated} free_flops={free} "
          f"clock_edges={edges} clocked_flop_share={(weighted + free) / (gated + free):.4f}")


if __name__ == "__main__":
    main()

#!/usr/bin/env python3
"""Reset spread points of a gate-level netlist, its copy with them brought out, and the run's verdict."""

import argparse
import os
import re
import subprocess
import sys
from collections import defaultdict

TOP = "sitges_trp"

# Reset ports in the order of the testbench's domain bits
RESETS = ("rst_n", "axi_rst_n")

# Point flags in points.hex, as the testbench reads them
FLAG_ASYNC = 4
FLAG_LEVEL = 8

# Register groups of an early subset shown for each violation, those of the
# handshake's two sides first
GROUPS_SHOWN = 16
HANDSHAKE_UNITS = ("u_bridge.", "u_regs.")

SPREAD_PORTS = ("reset_spread_force", "reset_spread_value", "reset_spread_net")

TOKEN = re.compile(r"\\\S+|[A-Za-z_][\w$]*|\d*'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+|\d+|\S")


class Failure(Exception):
    pass


# Liberty

class Cell:
    def __init__(self, name):
        self.name = name
        self.directions = {}
        self.sequential = False
        self.active = {}

    def direction(self, pin):
        return self.directions.get(pin.split("[")[0])


def read_liberty(paths):
    cells = {}
    opener = re.compile(r"^\s*(\w+)\s*\(([^)]*)\)\s*\{")
    attribute = re.compile(r"^\s*(\w+)\s*:\s*(.*?)\s*;")
    for path in paths:
        if not os.path.isfile(path):
            raise Failure(f"Liberty {path} is missing")
        with open(path) as stream:
            text = re.sub(r"/\*.*?\*/", " ", stream.read(), flags=re.S)
        stack = []
        cell = None
        for line in text.splitlines():
            bare = re.sub(r'"[^"]*"', '""', line)
            match = opener.match(line)
            if match:
                group, argument = match.group(1), match.group(2).strip().strip('"')
                stack.append((group, argument))
                if group == "cell":
                    cell = cells.setdefault(argument, Cell(argument))
                elif cell is not None and group in ("ff", "latch", "statetable", "memory"):
                    cell.sequential = True
                opened = bare.count("{") - 1
            else:
                opened = bare.count("{")
                match = attribute.match(line)
                if match and cell is not None and stack:
                    name, value = match.group(1), match.group(2).strip('"').strip()
                    group, argument = stack[-1]
                    if name == "direction" and group in ("pin", "bus", "bundle"):
                        cell.directions[argument.split("[")[0]] = value
                    elif name == "clock_gating_integrated_cell":
                        cell.sequential = True
                    elif name in ("clear", "preset") and group in ("ff", "latch"):
                        for negated, pin in re.findall(r"(!?)\s*([A-Za-z_]\w*)", value):
                            cell.active[pin] = 0 if negated else 1
                        for pin in re.findall(r"([A-Za-z_]\w*)\s*'", value):
                            cell.active[pin] = 0
            for _ in range(opened):
                stack.append(("", ""))
            for _ in range(bare.count("}")):
                if stack:
                    group, _ = stack.pop()
                    if group == "cell":
                        cell = None
    if not cells:
        raise Failure("no cells in the Liberty files")
    return cells


# Netlist

class Element:
    """One part of a connection: a net, a bit or part of a vector, or a constant."""

    def __init__(self, start, end, bits, texts):
        self.start = start
        self.end = end
        self.bits = bits
        self.texts = texts


class Netlist:
    def __init__(self, path):
        if not os.path.isfile(path):
            raise Failure(f"netlist {path} is missing")
        with open(path) as stream:
            self.text = stream.read()
        code = re.sub(r"/\*.*?\*/", lambda match: re.sub(r"[^\n]", " ", match.group(0)), self.text, flags=re.S)
        code = re.sub(r"//[^\n]*", lambda match: " " * len(match.group(0)), code)
        module = re.search(rf"\bmodule\s+{TOP}\b", code)
        if module is None:
            raise Failure(f"{path} has no module {TOP}")
        finish = re.compile(r"\bendmodule\b").search(code, module.end())
        if finish is None:
            raise Failure(f"{path}: module {TOP} has no end")
        self.end_offset = finish.start()
        self.tokens = [(match.group(0), match.start(), match.end())
                       for match in TOKEN.finditer(code, module.end(), finish.start())]
        self.ranges = {}
        self.inputs = []
        self.outputs = []
        self.instances = {}
        self.assigns = []
        self.parse()

    def parse(self):
        tokens = self.tokens
        header_end = next(index for index, token in enumerate(tokens) if token[0] == ";")
        if tokens[header_end - 1][0] != ")":
            raise Failure("the module header has no port list")
        self.port_list_end = tokens[header_end - 1][1]
        self.header_end = tokens[header_end][2]
        statements = []
        start = header_end + 1
        for index in range(start, len(tokens)):
            if tokens[index][0] == ";":
                statements.append(tokens[start:index])
                start = index + 1
        for statement in statements:
            if statement and statement[0][0] in ("input", "output", "inout", "wire", "tri", "supply0", "supply1"):
                self.declare(statement)
        for statement in statements:
            if not statement or statement[0][0] in ("input", "output", "inout", "wire", "tri", "supply0", "supply1"):
                continue
            if statement[0][0] == "assign":
                self.assign(statement)
            else:
                self.instance(statement)

    def declare(self, statement):
        words = [token[0] for token in statement]
        index = 1
        while index < len(words) and words[index] in ("wire", "reg", "logic", "signed"):
            index += 1
        width = None
        if index < len(words) and words[index] == "[":
            width = (int(words[index + 1]), int(words[index + 3]))
            index += 5
        for word in words[index:]:
            if word == ",":
                continue
            if width is not None:
                self.ranges[word] = width
            if words[0] == "input":
                self.inputs.append(word)
            elif words[0] in ("output", "inout"):
                self.outputs.append(word)

    def vector_bits(self, name):
        if name not in self.ranges:
            return [(name, None)]
        msb, lsb = self.ranges[name]
        step = -1 if msb >= lsb else 1
        return [(name, bit) for bit in range(msb, lsb + step, step)]

    @staticmethod
    def bit_text(bit):
        name, index = bit
        if index is None:
            return name + (" " if name.startswith("\\") else "")
        return f"{name}{' ' if name.startswith(chr(92)) else ''}[{index}]"

    def element(self, tokens, position):
        """Parses one connection element from position; returns it and the next position."""
        word, start, end = tokens[position]
        if "'" in word and not word.startswith("\\"):
            texts = [f"1'b{value}" for value in constant_bits(word)]
            return Element(start, end, [None] * len(texts), texts), position + 1
        if word == "{":
            bits, texts = [], []
            position += 1
            while tokens[position][0] != "}":
                if tokens[position][0] == ",":
                    position += 1
                    continue
                part, position = self.element(tokens, position)
                bits += part.bits
                texts += part.texts
            return Element(start, tokens[position][2], bits, texts), position + 1
        position += 1
        if position < len(tokens) and tokens[position][0] == "[":
            msb = int(tokens[position + 1][0])
            if tokens[position + 2][0] == ":":
                lsb = int(tokens[position + 3][0])
                step = -1 if msb >= lsb else 1
                bits = [(word, bit) for bit in range(msb, lsb + step, step)]
                end = tokens[position + 4][2]
                position += 5
            else:
                bits = [(word, msb)]
                end = tokens[position + 2][2]
                position += 3
        else:
            bits = self.vector_bits(word)
        return Element(start, end, bits, [self.bit_text(bit) for bit in bits]), position

    def assign(self, statement):
        equals = next(index for index, token in enumerate(statement) if token[0] == "=")
        left, _ = self.element(statement, 1)
        right, _ = self.element(statement, equals + 1)
        if len(left.bits) != len(right.bits):
            raise Failure(f"assign of unequal widths at offset {statement[0][1]}")
        self.assigns.append((left, right))

    def instance(self, statement):
        words = [token[0] for token in statement]
        cell = words[0]
        index = 1
        if words[index] == "#":
            depth = 0
            index += 1
            while True:
                depth += words[index] == "("
                depth -= words[index] == ")"
                index += 1
                if depth == 0:
                    break
        name = words[index]
        if words[index + 1] != "(":
            raise Failure(f"statement '{' '.join(words[:4])}' is neither a declaration nor an instance")
        pins = {}
        position = index + 2
        while position < len(statement) - 1:
            if words[position] == ",":
                position += 1
                continue
            if words[position] != ".":
                raise Failure(f"instance {name}: connections must be by name")
            pin = words[position + 1]
            open_at = position + 2
            if words[open_at + 1] == ")":
                pins[pin] = None
                position = open_at + 2
                continue
            element, after = self.element(statement, open_at + 1)
            if words[after] != ")":
                raise Failure(f"instance {name}, pin {pin}: unreadable connection")
            pins[pin] = (element, statement[open_at][2], statement[after][1])
            position = after + 1
        self.instances[name] = (cell, pins)


def constant_bits(word):
    """Bits of a sized constant, most significant first."""
    size, value = word.split("'")
    value = value.lstrip("sS")
    base, digits = value[0].lower(), value[1:].replace("_", "").lower()
    if base == "d":
        bits = bin(int(digits))[2:]
    else:
        width = {"b": 1, "o": 3, "h": 4}[base]
        bits = "".join(digit * width if digit in "xz?" else bin(int(digit, 16))[2:].zfill(width)
                       for digit in digits)
    size = int(size) if size else 32
    bits = bits.replace("?", "z")
    return list(bits.rjust(size, "0")[-size:])


# Reset trees and spread points

class Trees:
    def __init__(self, netlist, cells):
        self.netlist = netlist
        self.cells = cells
        self.drivers = {}
        self.loads = defaultdict(list)
        for port in netlist.inputs:
            for bit in netlist.vector_bits(port):
                self.drivers[bit] = ("port", port)
        for number, (left, right) in enumerate(netlist.assigns):
            for position, (target, source) in enumerate(zip(left.bits, right.bits)):
                if target is not None:
                    self.drivers[target] = ("assign", number, position)
                if source is not None:
                    self.loads[source].append(("assign", number, position))
        unknown = set()
        for name, (cell_name, pins) in netlist.instances.items():
            cell = cells.get(cell_name)
            if cell is None:
                unknown.add(cell_name)
                continue
            for pin, connection in pins.items():
                if connection is None:
                    continue
                direction = cell.direction(pin)
                if direction is None:
                    raise Failure(f"cell {cell_name} has no pin {pin} (instance {name})")
                for position, bit in enumerate(connection[0].bits):
                    if bit is None:
                        continue
                    if direction == "output":
                        self.drivers[bit] = ("cell", name, pin)
                    else:
                        self.loads[bit].append(("cell", name, pin, position))
        if unknown:
            raise Failure(f"cells without Liberty: {', '.join(sorted(unknown))}")
        self.reach = {}
        self.tree_cells = set()
        self.tree_flops = set()
        self.assign_cells = set()

    def async_pins(self, name):
        cell_name, pins = self.netlist.instances[name]
        cell = self.cells[cell_name]
        return [(pin, cell.active[pin]) for pin in pins if pin in cell.active and pins[pin] is not None]

    def single_bit(self, name, pin):
        element = self.netlist.instances[name][1][pin][0]
        if len(element.bits) != 1:
            raise Failure(f"instance {name}: reset pin {pin} has {len(element.bits)} bits")
        return element.bits[0]

    def ports_of(self, bit):
        """Reset ports whose assertion reaches this net without a clock edge."""
        if bit is None:
            return frozenset()
        if bit in self.reach:
            return self.reach[bit]
        self.reach[bit] = frozenset()
        driver = self.drivers.get(bit)
        found = frozenset()
        if driver is None:
            pass
        elif driver[0] == "port":
            found = frozenset([driver[1]]) & frozenset(RESETS)
        elif driver[0] == "assign":
            source = self.netlist.assigns[driver[1]][1].bits[driver[2]]
            found = self.ports_of(source)
            if found:
                self.assign_cells.add(driver[1])
        else:
            name = driver[1]
            cell_name, pins = self.netlist.instances[name]
            cell = self.cells[cell_name]
            if cell.sequential:
                sources = [self.single_bit(name, pin) for pin, _ in self.async_pins(name)]
            else:
                sources = [bit for pin, connection in pins.items()
                           if connection is not None and cell.direction(pin) != "output"
                           for bit in connection[0].bits]
            for source in sources:
                found |= self.ports_of(source)
            if found:
                (self.tree_flops if cell.sequential else self.tree_cells).add(name)
        self.reach[bit] = found
        return found

    def points(self):
        points = []
        sys.setrecursionlimit(max(sys.getrecursionlimit(), 20000))
        flops = sorted(name for name, (cell_name, _) in self.netlist.instances.items()
                       if self.cells[cell_name].sequential and self.async_pins(name))
        for name in flops:
            for pin, _ in self.async_pins(name):
                self.ports_of(self.single_bit(name, pin))
        for name in flops:
            if name in self.tree_flops:
                continue
            for pin, level in self.async_pins(name):
                bit = self.single_bit(name, pin)
                ports = self.ports_of(bit)
                if ports:
                    points.append({"instance": name, "pin": pin, "position": 0, "bit": bit,
                                   "ports": ports, "kind": "async", "level": level})
        self.unspread = []
        for bit in sorted((bit for bit, ports in self.reach.items() if ports), key=str):
            for load in self.loads.get(bit, []):
                if load[0] == "assign":
                    if load[1] not in self.assign_cells:
                        self.unspread.append(load)
                    continue
                _, name, pin, position = load
                cell = self.cells[self.netlist.instances[name][0]]
                if name in self.tree_cells or (cell.sequential and pin in cell.active):
                    continue
                points.append({"instance": name, "pin": pin, "position": position, "bit": bit,
                               "ports": self.reach[bit], "kind": "data", "level": None})
        return points


def flags(point):
    value = sum(1 << RESETS.index(port) for port in point["ports"])
    if point["kind"] == "async":
        value |= FLAG_ASYNC | (FLAG_LEVEL if point["level"] else 0)
    return value


def write_copy(netlist, points, source, path):
    count = len(points)
    edits = [(netlist.port_list_end, netlist.port_list_end, "".join(f", {port}" for port in SPREAD_PORTS))]
    edits.append((netlist.header_end, netlist.header_end,
                  f"\n  input [{count - 1}:0] reset_spread_force;\n"
                  f"  input [{count - 1}:0] reset_spread_value;\n"
                  f"  output [{count - 1}:0] reset_spread_net;\n"
                  f"  wire [{count - 1}:0] reset_spread_pin;"))
    by_pin = defaultdict(list)
    for index, point in enumerate(points):
        by_pin[(point["instance"], point["pin"])].append((point["position"], index))
    for (name, pin), members in by_pin.items():
        element, start, end = netlist.instances[name][1][pin]
        texts = list(element.texts)
        for position, index in members:
            texts[position] = f"reset_spread_pin[{index}]"
        text = texts[0] if len(texts) == 1 else "{ " + ", ".join(texts) + " }"
        edits.append((start, end, text))
    lines = [f"  assign reset_spread_net[{index}] = {Netlist.bit_text(point['bit'])};"
             for index, point in enumerate(points)]
    lines.append("  assign reset_spread_pin = (reset_spread_force & reset_spread_value)"
                 " | (~reset_spread_force & reset_spread_net);")
    edits.append((netlist.end_offset, netlist.end_offset, "\n".join(lines) + "\n"))
    edits.sort(key=lambda edit: (edit[0], edit[1]))
    parts = [f"// {source} with {count} reset spread points brought out, written by scripts/reset_spread.py\n"]
    offset = 0
    for start, end, text in edits:
        if start < offset:
            raise Failure("overlapping edits of the netlist copy")
        parts.append(netlist.text[offset:start])
        parts.append(text)
        offset = end
    parts.append(netlist.text[offset:])
    with open(path, "w") as stream:
        stream.write("".join(parts))


def prepare(args):
    cells = read_liberty(args.liberty)
    netlist = Netlist(args.netlist)
    for port in RESETS:
        if port not in netlist.inputs:
            raise Failure(f"the netlist has no input {port}")
    for port in SPREAD_PORTS:
        if port in netlist.inputs or port in netlist.outputs:
            raise Failure(f"the netlist already has a port {port}")
    trees = Trees(netlist, cells)
    points = trees.points()
    os.makedirs(args.out, exist_ok=True)

    # Points per domain
    failed = False
    for port in RESETS:
        mine = [point for point in points if port in point["ports"]]
        flops = sum(point["kind"] == "async" for point in mine)
        loads = len(mine) - flops
        roots = sorted(name for name in trees.tree_flops
                       if any(port in trees.reach.get(trees.single_bit(name, pin), ()) for pin, _ in trees.async_pins(name)))
        print(f"POINTS {port}: {flops} flop reset pins and {loads} other loads of its tree, "
              f"which starts at {', '.join(name.lstrip(chr(92)) for name in roots) or 'the port'}")
        if flops == 0:
            print(f"ERROR no flop with an asynchronous reset from {port}")
            failed = True
    both = sum(len(point["ports"]) > 1 for point in points)
    if both:
        print(f"POINTS {both} points are reached by both resets")
    if trees.unspread:
        print(f"ERROR {len(trees.unspread)} loads of a reset tree through assign statements cannot be spread")
        failed = True
    if failed:
        raise Failure("no points to spread")

    with open(os.path.join(args.out, "points.tsv"), "w") as stream:
        stream.write("index\tresets\tkind\tinstance\tpin\tnet\n")
        for index, point in enumerate(points):
            pin = point["pin"] if point["position"] == 0 else f"{point['pin']}#{point['position']}"
            stream.write(f"{index}\t{','.join(port for port in RESETS if port in point['ports'])}\t{point['kind']}\t"
                         f"{point['instance'].lstrip(chr(92))}\t{pin}\t{Netlist.bit_text(point['bit']).strip()}\n")
    with open(os.path.join(args.out, "points.hex"), "w") as stream:
        stream.write("".join(f"{flags(point):02x}\n" for point in points))
    with open(os.path.join(args.out, "points.count"), "w") as stream:
        stream.write(f"{len(points)}\n")
    write_copy(netlist, points, os.path.basename(args.netlist), os.path.join(args.out, "spread.v"))
    return 0


# Verdict

def register_groups(names):
    """Flop names joined by register: u_bridge.state[0], [2] as u_bridge.state[0,2]."""
    groups = defaultdict(list)
    for name in names:
        base = re.sub(r"\$.*$", "", name)
        match = re.fullmatch(r"(.*)\[(\d+)\]", base)
        if match:
            groups[match.group(1)].append(int(match.group(2)))
        else:
            groups[base].append(None)
    parts = []
    for base in sorted(groups, key=lambda base: (not base.startswith(HANDSHAKE_UNITS), base)):
        bits = sorted(bit for bit in groups[base] if bit is not None)
        parts.append(f"{base}[{','.join(map(str, bits))}]" if bits else base)
    return parts


def verdict(args):
    problems = []
    names = {}
    if os.path.isfile(args.points):
        with open(args.points) as stream:
            next(stream, None)
            for line in stream:
                fields = line.rstrip("\n").split("\t")
                names[int(fields[0])] = (fields[1], fields[2], fields[3], fields[4])
    else:
        problems.append(f"{args.points} is missing")
    lines = []
    if os.path.isfile(args.log):
        with open(args.log, errors="replace") as stream:
            lines = stream.read().splitlines()
    else:
        problems.append(f"{args.log} is missing")
    subsets = {}
    if os.path.isfile(args.subsets):
        with open(args.subsets) as stream:
            for line in stream:
                fields = line.split()
                if len(fields) >= 3 and fields[0] == "SUBSET":
                    subsets[(fields[1], fields[2])] = [int(field) for field in fields[3:]]

    summaries = {}
    violations = 0
    shown = set()
    details = os.path.join(os.path.dirname(args.log) or ".", "violations.txt")
    if not os.path.isdir(os.path.dirname(details)):
        details = os.devnull
    with open(details, "w") as record:
        for line in lines:
            if line.startswith(("POINTS", "CALIBRATION", "ERROR", "SUMMARY")):
                print(line)
            if line.startswith("ERROR"):
                problems.append(line)
            if line.startswith("SUMMARY"):
                match = re.match(r"SUMMARY (\S+):.* (\d+) violations?$", line)
                if match:
                    summaries[match.group(1)] = int(match.group(2))
            match = re.match(r"VIOLATION (\S+) trial (\d+)", line)
            if not match:
                continue
            violations += 1
            record.write(line + "\n")
            if violations <= args.show:
                print(line)
            key = (match.group(1), match.group(2))
            if key not in subsets or key in shown:
                continue
            shown.add(key)
            early = subsets[key]
            flops = [names[index][2] for index in early if index in names and names[index][1] == "async"]
            loads = [f"{names[index][2]}.{names[index][3]}" for index in early
                     if index in names and names[index][1] == "data"]
            groups = register_groups(flops) + loads
            text = f"  early in trial {key[1]}: {len(early)} points, {len(flops)} of them flops: "
            record.write(text + " ".join(groups) + "\n")
            if violations <= args.show:
                more = f" and {len(groups) - GROUPS_SHOWN} more" if len(groups) > GROUPS_SHOWN else ""
                print(text + " ".join(groups[:GROUPS_SHOWN]) + more)
    if violations > args.show:
        print(f"({violations - args.show} further violations in {details})")
    for port in RESETS:
        if port not in summaries:
            problems.append(f"no summary for {port}")
    verdicts = [line for line in lines if line.startswith("RESET SPREAD ")]
    if not verdicts:
        problems.append("the testbench gave no verdict")
    elif verdicts[-1].startswith("RESET SPREAD PASS") and args.status not in (None, 0):
        problems.append(f"the simulation ended with status {args.status} after its verdict")
    total = sum(summaries.values())
    if problems:
        for problem in dict.fromkeys(problems):
            if not problem.startswith("ERROR"):
                print(f"ERROR {problem}")
        print(f"FAIL  reset spread: the check did not run to its end ({violations} violations so far)")
        return 1
    if total or violations:
        print(f"FAIL  reset spread: {max(total, violations)} violations")
        return 1
    print("PASS  reset spread: no access torn, replayed, lost or invented")
    return 0


# Verilator

def verilator_cells(path, work):
    """Run-time copy of the kit's cell models for Verilator. Their flops read
    the delayed_* nets, which only the timing checks of the specify blocks
    drive, and Verilator leaves those blocks out, so every flop would hold
    its first value. Each delayed net follows its pin instead."""
    with open(path) as stream:
        text = stream.read()

    def follow(match):
        names = [name.strip() for name in match.group(1).split(",")]
        return "wire " + ", ".join(f"{name} = {name[len('delayed_'):]}" for name in names) + ";"

    text, count = re.subn(r"\bwire\s+(delayed_\w+(?:\s*,\s*delayed_\w+)*)\s*;", follow, text)
    if count == 0:
        raise Failure(f"no delayed nets in {path}")
    copy = os.path.join(work, "cells_verilator.v")
    with open(copy, "w") as stream:
        stream.write(text)
    return copy


def verilate(args):
    work = os.path.abspath(args.work)
    for name in ("spread.v", "points.hex", "points.count", "points.tsv"):
        if not os.path.isfile(os.path.join(work, name)):
            raise Failure(f"{name} is missing in {work}: run the points step first")
    if not args.macro:
        kit = os.environ.get("PDK_ROOT", "") + "/ihp-sg13g2/libs.ref/sg13g2_sram/verilog"
        args.macro = [f"{kit}/RM_IHPSG13_2P_256x32_c2_bm_bist.v", f"{kit}/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v"]
    for path in [args.cells] + args.macro:
        if not os.path.isfile(path):
            raise Failure(f"model {path} is missing")
    with open(os.path.join(work, "points.count")) as stream:
        count = int(stream.read())
    build = os.path.join(work, "verilator")
    os.makedirs(build, exist_ok=True)
    cells = verilator_cells(args.cells, build)
    command = ["verilator", "--binary", "--timing", "-Wno-fatal", "-Wno-lint", "-Wno-style", "-DFUNCTIONAL",
               f"-DRESET_SPREAD_POINTS={count}", "-j", str(args.jobs), "--top-module", "reset_spread_tb",
               "--Mdir", os.path.join(build, "obj"), "-o", "sim", *args.macro, cells,
               os.path.join(work, "spread.v"), os.path.abspath(args.bench)]
    with open(os.path.join(build, "build.log"), "w") as log:
        if subprocess.run(command, stdout=log, stderr=subprocess.STDOUT).returncode != 0:
            raise Failure(f"the Verilator build failed, see {build}/build.log")
    plusargs = [f"+points={work}/points.hex", "+subsets=subsets.txt", f"+seed={args.seed}",
                f"+trials_axi={args.trials_axi}", f"+trials_core={args.trials_core}"]
    with open(os.path.join(build, "run.log"), "w") as log:
        try:
            status = subprocess.run([os.path.join(build, "obj", "sim"), *plusargs], cwd=build, stdout=log,
                                    stderr=subprocess.STDOUT, timeout=args.timeout).returncode
        except subprocess.TimeoutExpired:
            status = 124
    args.log = os.path.join(build, "run.log")
    args.points = os.path.join(work, "points.tsv")
    args.subsets = os.path.join(build, "subsets.txt")
    args.status = status
    return verdict(args)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    commands = parser.add_subparsers(dest="command", required=True)
    points = commands.add_parser("points", help="spread points and the netlist copy")
    points.add_argument("netlist")
    points.add_argument("--liberty", action="append", required=True)
    points.add_argument("--out", required=True)
    judge = commands.add_parser("verdict", help="verdict of a run")
    judge.add_argument("--log", required=True)
    judge.add_argument("--points", required=True)
    judge.add_argument("--subsets", required=True)
    judge.add_argument("--status", type=int)
    judge.add_argument("--show", type=int, default=12)
    other = commands.add_parser("verilator", help="the same run in Verilator, after the points step")
    other.add_argument("--work", required=True, help="folder of the points step")
    other.add_argument("--bench", default="tests/reset_spread_tb.sv")
    other.add_argument("--cells", default=os.environ.get("FLOW_HOME", "/opt/orfs/flow")
                       + "/platforms/ihp-sg13g2/verilog/sg13g2_stdcell.v")
    other.add_argument("--macro", action="append", help="macro models, by default the kit's SRAM")
    other.add_argument("--jobs", type=int, default=4)
    other.add_argument("--seed", type=int, default=1)
    other.add_argument("--trials-axi", type=int, default=100)
    other.add_argument("--trials-core", type=int, default=60)
    other.add_argument("--timeout", type=int, default=900)
    other.add_argument("--show", type=int, default=12)
    args = parser.parse_args()
    try:
        if args.command == "points":
            return prepare(args)
        return verdict(args) if args.command == "verdict" else verilate(args)
    except Failure as error:
        print(f"ERROR {error}")
        return 1


if __name__ == "__main__":
    sys.exit(main())

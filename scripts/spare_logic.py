"""Gate-level fix on spare cells: its description, the used-spare list and the released DEF."""

import csv
import re

# Spare kinds as flow/spares.tcl places them, with their pins
KINDS = {
    "flop": ("sg13g2_dfrbp_1", ["D", "CLK", "RESET_B"], ["Q", "Q_N"]),
    "nand2": ("sg13g2_nand2_1", ["A", "B"], ["Y"]),
    "nor2": ("sg13g2_nor2_1", ["A", "B"], ["Y"]),
    "inv": ("sg13g2_inv_1", ["A"], ["Y"]),
    "a21oi": ("sg13g2_a21oi_1", ["A1", "A2", "B1"], ["Y"]),
    "o21ai": ("sg13g2_o21ai_1", ["A1", "A2", "B1"], ["Y"]),
    "mux2": ("sg13g2_mux2_1", ["A0", "A1", "S"], ["X"]),
    "xor2": ("sg13g2_xor2_1", ["A", "B"], ["X"]),
    "buf": ("sg13g2_buf_2", ["A"], ["X"]),
}
SPARE_NAME = re.compile(r"^spare_g(\d+)_([a-z0-9]+)_(\d+)$")
NEW_NET = "eco_"


class LogicError(Exception):
    pass


def spare_kind(name):
    found = SPARE_NAME.match(name)
    return found.group(2) if found else None


def read_logic(path):
    """Gates {name: (kind, {pin: net}, register)} in file order, and pin moves.

    A word @gNNN,gMMM after the pins keeps the gate to those spare groups; it
    guides the proposal of spares alone and is returned in hints.
    """
    gates = {}
    moves = []
    hints = {}
    with open(path) as stream:
        for number, line in enumerate(stream, 1):
            text = line.split("#", 1)[0].strip()
            if not text:
                continue
            where = f"{path}:{number}"
            body, _, register = text.partition("|")
            words = body.split()
            if words[0] == "move":
                if len(words) != 4 or not words[3].startswith(NEW_NET):
                    raise LogicError(f"{where}: move takes INST PIN and a new net")
                moves.append((words[1], words[2], words[3]))
                continue
            if len(words) < 3 or words[1] not in KINDS:
                raise LogicError(f"{where}: cannot read '{text}'")
            name, kind = words[0], words[1]
            if name in gates:
                raise LogicError(f"{where}: gate {name} twice")
            if not register.strip():
                raise LogicError(f"{where}: gate {name} names no RTL register")
            pins = {}
            if words[-1].startswith("@"):
                hints[name] = words[-1][1:].split(",")
                words = words[:-1]
            for item in words[2:]:
                pin, _, net = item.partition("=")
                if not net:
                    raise LogicError(f"{where}: '{item}' is not PIN=NET")
                pins[pin] = net
            _, inputs, outputs = KINDS[kind]
            used_outputs = [p for p in outputs if p in pins]
            if sorted(set(pins) - set(outputs)) != sorted(inputs) or not used_outputs:
                raise LogicError(f"{where}: {kind} needs pins {' '.join(inputs)} and an output")
            for pin in used_outputs:
                if not pins[pin].startswith(NEW_NET):
                    raise LogicError(f"{where}: output {pin} must drive a new net ({NEW_NET}*)")
            gates[name] = (kind, pins, register.strip())
    drivers = {}
    for name, (kind, pins, _) in gates.items():
        for pin in KINDS[kind][2]:
            if pin in pins:
                if pins[pin] in drivers:
                    raise LogicError(f"net {pins[pin]} has two drivers")
                drivers[pins[pin]] = (name, pin)
    for name, (kind, pins, _) in gates.items():
        for pin in KINDS[kind][1]:
            net = pins[pin]
            if net.startswith(NEW_NET) and net not in drivers:
                raise LogicError(f"gate {name} pin {pin}: new net {net} has no driver")
    for inst, pin, net in moves:
        if net not in drivers:
            raise LogicError(f"move {inst} {pin}: new net {net} has no driver")
    read_logic.hints = hints
    return gates, moves, drivers


def read_spares(path):
    """Used spares {gate: instance} and their rows, from the committed list."""
    rows = []
    with open(path) as stream:
        lines = [line for line in stream if not line.startswith("#")]
    for row in csv.DictReader(lines):
        if set(row) != {"instance", "function", "register"}:
            raise LogicError(f"{path}: columns must be instance, function, register")
        rows.append(row)
    used = {}
    for row in rows:
        gate = row["function"].split()[0]
        if gate in used or row["instance"] in used.values():
            raise LogicError(f"{path}: {gate} or {row['instance']} listed twice")
        used[gate] = row["instance"]
    return used, rows


def escape(name):
    return name.replace("[", "\\[").replace("]", "\\]")


def unescape(name):
    return name.replace("\\[", "[").replace("\\]", "]")


def read_def(path, wanted_nets=None):
    """Cell origins {name: (master, x, y)} in um, and pins of the wanted nets."""
    cells = {}
    nets = {}
    units = 1000.0
    section = None
    pending = ""
    with open(path) as stream:
        for line in stream:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = float(line.split()[3])
                continue
            if line.startswith("COMPONENTS"):
                section = "cells"
                continue
            if line.startswith("NETS"):
                section = "nets"
                continue
            if line.startswith("END "):
                section = None
                continue
            if section is None:
                continue
            pending += line
            if ";" not in line:
                continue
            statement, pending = pending, ""
            if section == "cells":
                found = re.match(r"\s*-\s+(\S+)\s+(\S+).*?\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)",
                                 statement, re.S)
                if found:
                    cells[unescape(found.group(1))] = (found.group(2), int(found.group(3)) / units,
                                                       int(found.group(4)) / units)
            else:
                found = re.match(r"\s*-\s+(\S+)", statement)
                if not found:
                    continue
                name = unescape(found.group(1))
                if wanted_nets is not None and name not in wanted_nets:
                    continue
                head = statement.split("+", 1)[0]
                nets[name] = [(unescape(inst), pin) for inst, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head)]
    return cells, nets

#!/usr/bin/env python3
"""Metal-only patch from a resynthesized netlist.

The released and the new synthesized netlists are compared cone by cone,
with registers, macros, ports and the metal revision ties as anchors that
keep their names. Every register input or output port whose fan-in differs
is rebuilt on the released layout: gates that still exist are reused, a
differing input is moved to its new driver, and logic that the released
netlist lacks is taken from spare cells of the same kind. The result is an
edits file for the metal-only ECO stage, which changes connections only.

With --rebuild N, N gates of the design are also rebuilt from spares of
their kind without a change of function, to exercise the spares: the spare
and the gate exchange their inputs and outputs, so the gate is left tied
as a spare in its turn.
"""

import argparse
import hashlib
import math
import re
import sys
from collections import defaultdict

SPARE_PREFIX = "spare_"
REVISION_PATTERN = re.compile(r"u_metal_rev\.")


class PatchError(Exception):
    pass


# Liberty: pin directions and sequential cells

def read_liberty(paths):
    outputs = {}
    pins = {}
    sequential = set()
    functions = {}
    for path in paths:
        cell = None
        pin = None
        depth = 0
        cell_depth = None
        with open(path) as stream:
            for line in stream:
                text = line.strip()
                found = re.match(r'cell\s*\(\s*"?([\w]+)"?\s*\)', text)
                if found:
                    cell = found.group(1)
                    cell_depth = depth
                    outputs.setdefault(cell, set())
                    pins.setdefault(cell, [])
                found = re.match(r'pin\s*\(\s*"?([\w\[\]]+)"?\s*\)', text)
                if found and cell:
                    pin = found.group(1)
                found = re.match(r'bus\s*\(\s*"?([\w]+)"?\s*\)', text)
                if found and cell:
                    pin = found.group(1)
                if cell and re.match(r'(ff|latch|ff_bank|latch_bank|memory|statetable)\s*\(|clock_gating_integrated_cell', text):
                    sequential.add(cell)
                found = re.match(r'function\s*:\s*"([^"]*)"', text)
                if found and cell and pin:
                    functions[(cell, pin)] = found.group(1)
                found = re.match(r'direction\s*:\s*"?(\w+)"?', text)
                if found and cell and pin:
                    if found.group(1) == "output":
                        outputs[cell].add(pin)
                    pins[cell].append(pin)
                depth += line.count("{") - line.count("}")
                if cell is not None and depth <= cell_depth:
                    cell = None
                    pin = None
    if not outputs:
        raise PatchError("no cell read from the Liberty files")
    return outputs, sequential, functions


def compile_function(text):
    """A Liberty function as a Python expression over integer bit vectors."""
    names = sorted(set(re.findall(r"[A-Za-z_]\w*", text)))
    expression = text.replace("!", "~").replace("*", "&").replace("+", "|")
    expression = re.sub(r"\b([A-Za-z_]\w*)\b", r"pins['\1']", expression)
    if re.search(r"[^\s~&|^()\w'\[\]01]", expression):
        raise PatchError(f"cannot read the Liberty function '{text}'")
    return names, compile(expression, text, "eval")


# Structural netlist

TOKEN = re.compile(r"\\\S+|[A-Za-z_][\w$]*(?:\[\d+\])?|\d+'[bBhH][0-9a-fA-FxXzZ]+|[{}(),;.\[\]:]|\S")


def clean(name):
    if name.startswith("\\"):
        name = name[1:]
    return name


class Netlist:
    def __init__(self, path, outputs, sequential):
        self.path = path
        self.cells = {}          # instance -> master
        self.pins = {}           # instance -> {pin: net}
        self.driver = {}         # net -> (instance, pin) or ("port", name)
        self.loads = defaultdict(list)
        self.inputs = set()
        self.outputs = []
        self.sequential = sequential
        self.output_pins = outputs
        self.parse(path)

    def parse(self, path):
        with open(path) as stream:
            text = stream.read()
        text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
        text = re.sub(r"//[^\n]*", "", text)
        body = text.split("endmodule")[0]
        widths = {}
        for statement in body.split(";"):
            words = statement.strip()
            if not words:
                continue
            declared = re.match(r"(input|output|inout|wire)\s*(\[(\d+):(\d+)\])?\s*(.*)$", words, re.S)
            if declared:
                kind = declared.group(1)
                names = [clean(n.strip()) for n in declared.group(5).split(",") if n.strip()]
                for name in names:
                    if declared.group(2):
                        high, low = int(declared.group(3)), int(declared.group(4))
                        bits = [f"{name}[{i}]" for i in range(min(high, low), max(high, low) + 1)]
                        widths[name] = (high, low)
                    else:
                        bits = [name]
                    if kind == "input":
                        for bit in bits:
                            self.inputs.add(bit)
                            self.driver[bit] = ("port", bit)
                    elif kind == "output":
                        self.outputs.extend(bits)
                continue
            if words.startswith("module") or words.startswith("assign"):
                if words.startswith("assign"):
                    raise PatchError(f"{path}: assign statements are not handled")
                continue
            instance = re.match(r"([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_][\w$.\[\]]*)\s*\((.*)\)\s*$", words, re.S)
            if not instance:
                raise PatchError(f"{path}: cannot parse '{words[:80]}'")
            master, name, connections = instance.group(1), clean(instance.group(2)), instance.group(3)
            self.cells[name] = master
            self.pins[name] = {}
            for pin, expression in re.findall(r"\.(\w+)\s*\(\s*((?:\{[^}]*\})|[^()]*?)\s*\)", connections):
                expression = expression.strip()
                if expression == "":
                    continue
                if expression.startswith("{"):
                    items = [clean(i.strip()) for i in expression[1:-1].split(",")]
                    count = len(items)
                    for index, item in enumerate(items):
                        self.connect(name, master, f"{pin}[{count - 1 - index}]", item, pin)
                elif pin in widths and False:
                    pass
                else:
                    self.connect(name, master, pin, clean(expression), pin)

    def connect(self, instance, master, pin, net, base):
        if re.match(r"\d+'[bB]", net):
            net = "const:" + net[-1]
        self.pins[instance][pin] = net
        if net.startswith("const:"):
            return
        if base in self.output_pins.get(master, ()):
            if net in self.driver:
                raise PatchError(f"{self.path}: net {net} has two drivers")
            self.driver[net] = (instance, pin)
        else:
            self.loads[net].append((instance, pin))

    def is_anchor(self, instance):
        master = self.cells[instance]
        return (master in self.sequential or master.startswith("RM_")
                or bool(REVISION_PATTERN.search(instance)) or instance.startswith(SPARE_PREFIX))

    def input_pins(self, instance):
        master = self.cells[instance]
        outs = self.output_pins.get(master, set())
        return sorted(p for p in self.pins[instance] if re.sub(r"\[\d+\]$", "", p) not in outs)


# Functional signatures: every net simulated on the same random words, with
# ports, registers and macro outputs as shared inputs by name

WIDTH = 32768
MASK = (1 << WIDTH) - 1


def random_word(name):
    seed = hashlib.sha256(name.encode()).digest()
    word = 0
    while word.bit_length() < WIDTH:
        seed = hashlib.sha256(seed).digest()
        word = (word << 256) | int.from_bytes(seed, "big")
    return word & MASK


class Signatures:
    def __init__(self, netlist, functions):
        self.netlist = netlist
        self.functions = functions
        self.compiled = {}
        self.memo = {}

    def leaf(self, net):
        if net.startswith("const:"):
            return MASK if net[-1] == "1" else 0
        driver = self.netlist.driver.get(net)
        if driver is None:
            raise PatchError(f"{self.netlist.path}: net {net} has no driver")
        instance, pin = driver
        if instance == "port":
            return random_word("port:" + pin)
        master = self.netlist.cells[instance]
        if master == "sg13g2_tiehi":
            return MASK
        if master == "sg13g2_tielo":
            return 0
        if self.netlist.is_anchor(instance):
            return random_word(f"{instance}/{pin}")
        return None

    def evaluate(self, instance, pin, values):
        master = self.netlist.cells[instance]
        key = (master, pin)
        if key not in self.compiled:
            if key not in self.functions:
                raise PatchError(f"no Liberty function for {master}/{pin}")
            self.compiled[key] = compile_function(self.functions[key])
        names, code = self.compiled[key]
        return eval(code, {}, {"pins": values}) & MASK

    def of(self, net):
        if net in self.memo:
            return self.memo[net]
        visiting = set()
        stack = [(net, False)]
        while stack:
            current, expanded = stack.pop()
            if current in self.memo:
                continue
            leaf = self.leaf(current)
            if leaf is not None:
                self.memo[current] = leaf
                continue
            instance, pin = self.netlist.driver[current]
            inputs = {p: self.netlist.pins[instance][p] for p in self.netlist.input_pins(instance)}
            if not expanded:
                if current in visiting:
                    raise PatchError(f"combinational loop through {current}")
                visiting.add(current)
                stack.append((current, True))
                for item in inputs.values():
                    if item not in self.memo:
                        if item in visiting:
                            raise PatchError(f"combinational loop through {item}")
                        stack.append((item, False))
                continue
            visiting.discard(current)
            values = {p: self.memo[n] for p, n in inputs.items()}
            self.memo[current] = self.evaluate(instance, pin, values)
        return self.memo[net]


def endpoints(netlist):
    points = {}
    for instance in netlist.cells:
        if netlist.is_anchor(instance) and not instance.startswith(SPARE_PREFIX):
            for pin in netlist.input_pins(instance):
                points[(instance, pin)] = netlist.pins[instance][pin]
    for port in netlist.outputs:
        points[("port", port)] = port
    return points


# Placement of the released layout

def read_def_places(path):
    places = {}
    masters = {}
    units = 1000.0
    in_components = False
    pending = ""
    with open(path) as stream:
        for line in stream:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = float(line.split()[3])
            if line.startswith("COMPONENTS"):
                in_components = True
                continue
            if line.startswith("END COMPONENTS"):
                break
            if not in_components:
                continue
            pending += line
            if ";" not in line:
                continue
            found = re.match(r"\s*-\s+(\S+)\s+(\S+).*?\(\s*(-?\d+)\s+(-?\d+)\s*\)", pending, re.S)
            pending = ""
            if found:
                name = found.group(1).replace("\\", "")
                masters[name] = found.group(2)
                places[name] = (int(found.group(3)) / units, int(found.group(4)) / units)
    if not places:
        raise PatchError(f"{path}: no placed component")
    return places, masters


class SparePool:
    def __init__(self, places, masters):
        self.free = defaultdict(list)
        for name, master in masters.items():
            if name.startswith(SPARE_PREFIX):
                self.free[master].append(name)
        self.places = places

    def take(self, master, near):
        candidates = self.free.get(master, [])
        if not candidates:
            raise PatchError(f"no spare {master} left")
        best = min(candidates, key=lambda n: abs(self.places[n][0] - near[0]) + abs(self.places[n][1] - near[1]))
        candidates.remove(best)
        return best


# The patch

def revision_ties(netlist):
    """Bit number -> {master: instance} of the metal revision ties."""
    bits = defaultdict(dict)
    for instance, master in netlist.cells.items():
        found = re.search(r"u_metal_rev\.g_bit\[(\d+)\]\.", instance)
        if found:
            bits[int(found.group(1))][master] = instance
    return bits


def tie_output(master):
    return "L_HI" if master == "sg13g2_tiehi" else "L_LO"


class Patch:
    def __init__(self, old, new, functions, places, masters, spares):
        self.old = old
        self.new = new
        self.functions = functions
        self.places = places
        self.masters = masters
        self.spares = spares
        self.edits = []
        self.realized = {}
        self.counts = defaultdict(int)

    def changed_endpoints(self):
        self.old_signatures = Signatures(self.old, self.functions)
        self.new_signatures = Signatures(self.new, self.functions)
        old_points = endpoints(self.old)
        new_points = endpoints(self.new)
        differ = sorted(set(old_points) ^ set(new_points))
        if differ:
            raise PatchError(f"registers, macros or ports differ between the netlists, first {differ[:3]}")
        self.old_points = old_points
        self.new_points = new_points
        return [point for point in sorted(new_points)
                if self.old_signatures.of(old_points[point]) != self.new_signatures.of(new_points[point])]

    def driving_tie(self, netlist, ties):
        driving = [(master, instance) for master, instance in ties.items()
                   if netlist.loads.get(netlist.pins[instance].get(tie_output(master), ""), [])]
        if len(driving) != 1:
            raise PatchError(f"{netlist.path}: a revision bit is driven by {len(driving)} ties")
        return driving[0]

    def tie_swaps(self):
        """Move each revision bit whose tie differs to the other tie of its pair."""
        old_bits = revision_ties(self.old)
        new_bits = revision_ties(self.new)
        if sorted(old_bits) != sorted(new_bits) or not old_bits:
            raise PatchError("the metal revision ties differ between the netlists")
        for bit in sorted(old_bits):
            old_master, old_instance = self.driving_tie(self.old, old_bits[bit])
            new_master, new_instance = self.driving_tie(self.new, new_bits[bit])
            if old_master == new_master:
                continue
            target = old_bits[bit].get(new_master)
            if target is None:
                raise PatchError(f"revision bit {bit} has no {new_master}")
            source_pin = tie_output(old_master)
            target_pin = tie_output(new_master)
            net = self.old.pins[old_instance].pop(source_pin)
            dangling = self.old.pins[target].get(target_pin)
            if dangling is not None:
                self.old.driver.pop(dangling, None)
            self.old.pins[target][target_pin] = net
            self.old.driver[net] = (target, target_pin)
            self.edits.append(f"# metal revision bit {bit}: {old_master} -> {new_master}")
            self.edits.append(f"move_loads {old_instance} {source_pin} {target} {target_pin}")
            self.counts["tie swaps"] += 1

    def old_net_ref(self, net):
        instance, pin = self.old.driver[net]
        if instance == "port":
            return f"port:{pin}"
        if instance not in self.masters:
            raise PatchError(f"{instance} of the released netlist is not in the layout")
        return f"{instance}/{pin}"

    def realize(self, net, near):
        """A reference, in the released layout, to a driver of the new net's function."""
        if net in self.realized:
            return self.realized[net]
        value = self.new_signatures.of(net)
        if value in self.index:
            ref = self.old_net_ref(self.index[value])
            self.realized[net] = ref
            return ref
        instance, pin = self.new.driver[net]
        if instance == "port" or self.new.is_anchor(instance):
            raise PatchError(f"new net {net} has no equal in the released layout")
        master = self.new.cells[instance]
        spare = self.spares.take(master, near)
        self.counts["spares used"] += 1
        self.edits.append(f"# {spare} stands for {instance} ({master}) of the new netlist")
        ref = f"{spare}/{pin}"
        self.realized[net] = ref
        for input_pin in self.new.input_pins(instance):
            source = self.realize(self.new.pins[instance][input_pin], self.places[spare])
            self.edits.append(f"connect {spare} {input_pin} {source}")
        return ref

    def run(self):
        changed = self.changed_endpoints()
        self.counts["changed endpoints"] = len(changed)
        self.tie_swaps()
        if self.counts["tie swaps"]:
            changed = self.changed_endpoints()
        self.counts["changed after tie swaps"] = len(changed)
        if changed:
            self.index = {}
            for net in self.old.driver:
                if not net.startswith("const:"):
                    self.index.setdefault(self.old_signatures.of(net), net)
            for point in changed:
                instance, pin = point
                self.edits.append(f"# endpoint {instance}/{pin}")
                source = self.realize(self.new_points[point], self.places.get(instance, (0.0, 0.0)))
                if instance == "port":
                    raise PatchError(f"output {pin} changed; ports are rebuilt by hand")
                self.edits.append(f"connect {instance} {pin} {source}")
        return changed


def rebuild_gates(old, places, masters, spares, count, edits, counts):
    """Rebuild gates that load only configuration registers from spares of their kind."""
    kinds = set(spares.free)
    candidates = []
    for instance, master in old.cells.items():
        if master not in kinds or instance not in places or old.is_anchor(instance):
            continue
        outs = [p for p in old.pins[instance] if p in old.output_pins.get(master, ())]
        if len(outs) != 1:
            continue
        net = old.pins[instance][outs[0]]
        loads = old.loads.get(net, [])
        if not loads or not all(load[0].startswith("u_regs.cfg_") and load[1] == "D" for load in loads):
            continue
        spare_places = [places[s] for s in spares.free[master]]
        if not spare_places:
            continue
        here = places[instance]
        distance = min(abs(x - here[0]) + abs(y - here[1]) for x, y in spare_places)
        candidates.append((distance, instance, master, outs[0]))
    candidates.sort()
    chosen = []
    used_kinds = set()
    for distance, instance, master, out in candidates:
        if master in used_kinds:
            continue
        used_kinds.add(master)
        chosen.append((distance, instance, master, out))
        if len(chosen) == count:
            break
    if len(chosen) < count:
        raise PatchError(f"only {len(chosen)} gates found to rebuild, {count} asked")
    for distance, instance, master, out in chosen:
        spare = spares.take(master, places[instance])
        edits.append(f"# {instance} ({master}) rebuilt from {spare}, {distance:.1f} um apart")
        # The gate takes the spare's tied inputs, so that no net gains a load
        for pin in old.input_pins(instance):
            edits.append(f"swap_pins {spare} {pin} {instance} {pin}")
        edits.append(f"move_loads {instance} {out} {spare} {out}")
        counts["gates rebuilt"] += 1
        counts["spares used"] += 1


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("released", help="released synthesized netlist")
    parser.add_argument("changed", help="resynthesized netlist of the changed RTL")
    parser.add_argument("--def", dest="def_path", required=True, help="released final DEF")
    parser.add_argument("--lib", action="append", required=True, help="Liberty files (cells, macros)")
    parser.add_argument("--rebuild", type=int, default=0, help="gates to rebuild from spares")
    parser.add_argument("-o", "--output", required=True)
    arguments = parser.parse_args()

    try:
        outputs, sequential, functions = read_liberty(arguments.lib)
        old = Netlist(arguments.released, outputs, sequential)
        new = Netlist(arguments.changed, outputs, sequential)
        places, masters = read_def_places(arguments.def_path)
        spares = SparePool(places, masters)
        patch = Patch(old, new, functions, places, masters, spares)
        changed = patch.run()
        if arguments.rebuild:
            rebuild_gates(old, places, masters, spares, arguments.rebuild, patch.edits, patch.counts)
    except (PatchError, OSError, KeyError) as error:
        print(f"eco patch: {error}", file=sys.stderr)
        return 1

    with open(arguments.output, "w") as stream:
        stream.write(f"# Generated by scripts/eco_patch.py from {arguments.released} and {arguments.changed}\n")
        for line in patch.edits:
            stream.write(line + "\n")
    for name in ("changed endpoints", "tie swaps", "changed after tie swaps", "spares used", "gates rebuilt"):
        print(f"eco patch: {name} {patch.counts[name]}")
    for point in changed[:20]:
        print(f"eco patch: changed {point[0]}/{point[1]}")
    return 0


if __name__ == "__main__":
    sys.exit(main())

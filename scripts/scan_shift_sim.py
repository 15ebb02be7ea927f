#!/usr/bin/env python3
"""Scan shift simulation of the stitched sitges_trp netlist."""

import argparse
import json
import os
import random
import re
import shutil
import subprocess
import sys

from spare_use import SpareError, SpareUse, TIE_MASTER, is_spare

TOP = "sitges_trp"
CHAIN_COUNT = 8
PERIOD_NS = 40.0
MACRO = "RM_IHPSG13_2P_256x32_c2_bm_bist"
ENABLE_PINS = ("A_MEN", "B_MEN")

# Cells a scan path may pass through: input pin, output pin, inverting
PASS_CELLS = (
    (re.compile(r"^sg13g2_buf_\d+$"), "A", "X", False),
    (re.compile(r"^sg13g2_dlygate\w+$"), "A", "X", False),
    (re.compile(r"^sg13g2_inv_\d+$"), "A", "Y", True),
)
FLOP_OUTPUTS = {"Q": False, "Q_N": True}
MUX_CELL = re.compile(r"^sg13g2_mux2_\d+$")
CONSTANT = re.compile(r"^\d*'[bB][01]$")

TOKEN = re.compile(r"\\\S+|[A-Za-z_][\w$]*|\d*'[bBoOdDhH][0-9a-fA-FxXzZ_]+|\d+|\S")


class Failure(Exception):
    pass


def kit_models():
    flow_home = os.environ.get("FLOW_HOME", "/opt/orfs/flow")
    pdk_root = os.environ.get("PDK_ROOT", "")
    if not pdk_root:
        raise Failure("PDK_ROOT is not set")
    sram = os.path.join(pdk_root, "ihp-sg13g2/libs.ref/sg13g2_sram/verilog")
    models = [
        os.path.join(flow_home, "platforms/ihp-sg13g2/verilog/sg13g2_stdcell.v"),
        os.path.join(sram, f"{MACRO}.v"),
        os.path.join(sram, "RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v"),
    ]
    for path in models:
        if not os.path.isfile(path):
            raise Failure(f"cell model {path} is missing")
    return models


def delayed_cells(path, work):
    """Run-time copy of the cell models whose flop and latch outputs change
    10 ps after the clock. With zero delays a flop on a deeper leaf of the
    tree samples its neighbour's new value, so a chain link from a shallow
    leaf to a deep one loses a bit in simulation though its hold is met."""
    with open(path) as stream:
        text = stream.read()
    text, outputs = re.subn(r"\bbuf \((Q|Q_N), (int_fwire_IQN?)\);", r"buf #0.01 (\1, \2);", text)
    if outputs == 0:
        raise Failure(f"no flop output found in {path}")
    copy = os.path.join(work, "cells_delayed.v")
    with open(copy, "w") as stream:
        stream.write(text)
    return copy


# Netlist

def strip_comments(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    return re.sub(r"//[^\n]*", " ", text)


def net_name(tokens, position):
    """One net reference: a name with an optional bit, a constant or a concatenation."""
    token = tokens[position]
    if token == "{":
        bits = []
        position += 1
        while tokens[position] != "}":
            if tokens[position] == ",":
                position += 1
                continue
            part, position = net_name(tokens, position)
            bits.extend(part)
        return bits, position + 1
    if token == ")":
        return [], position
    name = token[1:] if token.startswith("\\") else token
    position += 1
    if position < len(tokens) and tokens[position] == "[":
        name += "[" + tokens[position + 1] + "]"
        position += 3
    return [name], position


def read_netlist(path):
    with open(path) as stream:
        text = strip_comments(stream.read())
    match = re.search(rf"\bmodule\s+{TOP}\b(.*?)\bendmodule\b", text, re.S)
    if not match:
        raise Failure(f"{path} has no module {TOP}")
    tokens = TOKEN.findall(match.group(1))

    ports = {}
    instances = {}
    aliases = []
    position = tokens.index(";") + 1
    while position < len(tokens):
        start = position
        end = tokens.index(";", position)
        statement = tokens[start:end]
        position = end + 1
        if not statement:
            continue
        keyword = statement[0]
        if keyword in ("input", "output", "inout"):
            width = 1
            names = statement[1:]
            if names and names[0] == "[":
                msb, lsb = int(names[1]), int(names[3])
                width = abs(msb - lsb) + 1
                names = names[5:]
            for name in names:
                if name != ",":
                    ports[name.lstrip("\\")] = (keyword, width)
        elif keyword == "assign":
            left, after = net_name(statement, 1)
            right, _ = net_name(statement, after + 1)
            aliases.extend(zip(left, right))
        elif keyword in ("wire", "supply0", "supply1", "tri"):
            continue
        elif len(statement) > 2 and statement[2] == "(":
            cell, name = statement[0], statement[1].lstrip("\\")
            pins = {}
            index = 3
            while index < len(statement):
                if statement[index] == ".":
                    pin = statement[index + 1]
                    bits, index = net_name(statement, index + 3)
                    pins[pin] = bits
                index += 1
            instances[name] = (cell, pins)
    return ports, instances, aliases


class Nets:
    def __init__(self, instances, aliases):
        self.parent = {}
        for left, right in aliases:
            self.parent[self.find(left)] = self.find(right)
        self.drivers = {}
        self.loads = {}
        for name, (cell, pins) in instances.items():
            for pin, bits in pins.items():
                if len(bits) != 1:
                    continue
                net = self.find(bits[0])
                if pin_is_output(cell, pin):
                    self.drivers[net] = (name, pin)
                else:
                    self.loads.setdefault(net, []).append((name, pin))

    def find(self, net):
        while net in self.parent:
            net = self.parent[net]
        return net


def pin_is_output(cell, pin):
    if pin in FLOP_OUTPUTS or pin in ("X", "Y", "GCLK") or pin.endswith("DOUT"):
        return True
    return bool(re.fullmatch(r"[AB]_DOUT\[\d+\]", pin))


def pass_cell(cell):
    for pattern, input_pin, output_pin, inverting in PASS_CELLS:
        if pattern.match(cell):
            return input_pin, output_pin, inverting
    return None


def is_scan_flop(cell, pins):
    return "SCD" in pins and ("Q" in pins or "Q_N" in pins)


def scan_input(nets, instances, name):
    """Net of a flop's scan path: its SCD pin, or the data pin of a multiplexer
    on its D pin that scan_en selects. None for a flop outside the scan."""
    cell, pins = instances[name]
    if is_scan_flop(cell, pins):
        return pins["SCD"][0]
    if "CLK" not in pins or "D" not in pins or not ("Q" in pins or "Q_N" in pins):
        return None
    driver = nets.drivers.get(nets.find(pins["D"][0]))
    if driver is None:
        return None
    mux, _ = driver
    mux_cell, mux_pins = instances[mux]
    if not MUX_CELL.match(mux_cell) or "S" not in mux_pins:
        return None
    select, inverted = scan_source(nets, instances, mux_pins["S"][0], set())
    if select != ("port", "scan_en"):
        return None
    chosen = mux_pins.get("A0" if inverted else "A1")
    return chosen[0] if chosen else None


def scan_source(nets, instances, net, scan_flops):
    """Walk back from a net through buffers to a flop output or a port."""
    inverted = False
    for _ in range(64):
        net = nets.find(net)
        driver = nets.drivers.get(net)
        if driver is None:
            return ("port", net), inverted
        name, pin = driver
        cell, pins = instances[name]
        if pin in FLOP_OUTPUTS and name in scan_flops:
            return ("flop", name), inverted ^ FLOP_OUTPUTS[pin]
        through = pass_cell(cell)
        if through is None or pin != through[1]:
            return ("cell", name), inverted
        inverted ^= through[2]
        net = pins[through[0]][0]
    return ("loop", net), inverted


def trace_chains(ports, instances, aliases):
    """Follow each chain from scan_in[i] through the scan inputs to scan_out[i]."""
    nets = Nets(instances, aliases)
    inputs = {}
    for name in instances:
        net = scan_input(nets, instances, name)
        if net is not None:
            inputs[name] = net
    successors = {}
    for name, net in inputs.items():
        source, inverted = scan_source(nets, instances, net, inputs)
        successors.setdefault(source, []).append((name, inverted))

    chains = {}
    for index in range(CHAIN_COUNT):
        errors = []
        out_source, out_inverted = scan_source(nets, instances, f"scan_out[{index}]", inputs)
        flops = []
        inverted = False
        current = ("port", nets.find(f"scan_in[{index}]"))
        while current != out_source:
            following = successors.get(current, [])
            if len(following) != 1:
                errors.append(f"{len(following)} scan inputs hang on {current[1]} after {len(flops)} flops")
                break
            name, step_inverted = following[0]
            if name in flops:
                errors.append(f"the chain loops at {name}")
                break
            flops.append(name)
            inverted ^= step_inverted
            current = ("flop", name)
        chains[index] = {"flops": flops, "inverted": inverted ^ out_inverted, "errors": errors}
    return chains


def spare_use(instances, aliases, list_path):
    nets = Nets(instances, aliases)
    tie_nets = set()
    for name, (cell, pins) in instances.items():
        if TIE_MASTER.match(cell):
            tie_nets.update(nets.find(bits[0]) for bits in pins.values() if len(bits) == 1)
    spares = {}
    for name, (cell, pins) in instances.items():
        if is_spare(name):
            connected = {pin: nets.find(bits[0]) for pin, bits in pins.items() if len(bits) == 1}
            spares[name] = (cell, connected)
            tie_nets.update(net for net in connected.values() if CONSTANT.match(net))
    return SpareUse(spares, tie_nets, list_path)


# Bench

def write_bench(path, ports, instances, stimulus_file, response_file, cycles):
    inputs = {name: width for name, (kind, width) in ports.items() if kind == "input"}
    outputs = {name: width for name, (kind, width) in ports.items() if kind != "input"}
    for required in ("clk", "axi_clk", "rst_n", "axi_rst_n", "scan_en", "scan_mode", "scan_in"):
        if required not in inputs:
            raise Failure(f"the netlist has no input {required}")
    if outputs.get("scan_out") != CHAIN_COUNT:
        raise Failure(f"the netlist has no {CHAIN_COUNT}-bit output scan_out")

    enables = [f"{name}/{pin}" for name, (cell, pins) in sorted(instances.items())
               if cell == MACRO for pin in ENABLE_PINS]
    if not enables:
        raise Failure(f"the netlist has no {MACRO} instance")

    def declare(kind, name, width):
        return f"    {kind} {'[%d:0] ' % (width - 1) if width > 1 else ''}{name};"

    half = PERIOD_NS / 2
    lines = ["`timescale 1ns/10ps", "module scan_shift_tb;"]
    lines += [declare("reg", name, width) for name, width in sorted(inputs.items())]
    lines += [declare("wire", name, width) for name, width in sorted(outputs.items())]
    lines += [
        "",
        f"    {TOP} dut (",
        ",\n".join(f"        .{name}({name})" for name in sorted(ports)),
        "    );",
        "",
        f"    wire [{len(enables) - 1}:0] enables = {{",
        ",\n".join("        dut.\\{} .{}".format(*enable.rsplit("/", 1)) for enable in enables),
        "    };",
        f"    reg [{CHAIN_COUNT - 1}:0] stimulus [0:{cycles - 1}];",
        "    integer response, cycle, enable_faults;",
        "    reg settled;",
        "",
        "    // Memory enables",
        "    // The netlist starts from X, so the watch opens once time 0 has settled.",
        "    always @(enables)",
        "        if (settled && enables !== 0) begin",
        "            enable_faults = enable_faults + 1;",
        '            $display("ENABLE %0t %b", $realtime, enables);',
        "        end",
        "",
        "    initial begin",
        '        $timeformat(-9, 1, " ns", 0);',
        f'        $readmemb("{stimulus_file}", stimulus);',
        f'        response = $fopen("{response_file}", "w");',
        "        enable_faults = 0;",
        "        settled = 1'b0;",
    ]
    for name in sorted(inputs):
        value = "1'b1" if name in ("rst_n", "axi_rst_n", "scan_en", "scan_mode") else "0"
        lines.append(f"        {name} = {value};")
    lines += [
        "",
        "        #1 settled = 1'b1;",
        f"        for (cycle = 0; cycle < {cycles}; cycle = cycle + 1) begin",
        f"            #{half / 2} scan_in = stimulus[cycle];",
        "            if (enables !== 0) begin",
        "                enable_faults = enable_faults + 1;",
        '                $display("ENABLE %0t %b", $realtime, enables);',
        "            end",
        f"            #{half / 2} clk = 1'b1; axi_clk = 1'b1;",
        f"            #{half / 2} $fdisplay(response, \"%b\", scan_out);",
        f"            #{half / 2} clk = 1'b0; axi_clk = 1'b0;",
        "        end",
        "",
        "        $fclose(response);",
        '        $display("ENABLE_FAULTS %0d", enable_faults);',
        "        $finish;",
        "    end",
        "endmodule",
        "",
    ]
    with open(path, "w") as stream:
        stream.write("\n".join(lines))
    return enables


def run(command, log, cwd):
    with open(log, "w") as stream:
        status = subprocess.run(command, cwd=cwd, stdout=stream, stderr=subprocess.STDOUT).returncode
    if status != 0:
        with open(log) as stream:
            tail = stream.read().splitlines()[-15:]
        raise Failure(f"{command[0]} ended with {status}:\n  " + "\n  ".join(tail))


# Response

def chain_delays(sent, seen, inverted, longest):
    """Every shift count at which the output repeats the input."""
    found = []
    for delay in range(1, min(longest, len(seen)) + 1):
        compared = [(seen[k], sent[k - delay + 1]) for k in range(delay - 1, len(seen))]
        if all(out in "01" and (out == "1") == (bit ^ inverted) for out, bit in compared):
            found.append(delay)
    return found


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist", help="placed Verilog netlist with the scan chains stitched")
    parser.add_argument("chains", help="chain report (JSON) of the stitching step")
    parser.add_argument("--work", default="build/scan_shift", help="build folder of the bench")
    parser.add_argument("--margin", type=int, default=128, help="shifts beyond the longest chain")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--used-spares", metavar="FILE",
                        help="used-spare list (instance,function,register); without it every spare must be free")
    args = parser.parse_args()

    failures = []

    def check(ok, what, detail=""):
        print(f"{'PASS' if ok else 'FAIL'}  {what}{': ' + detail if detail else ''}")
        if not ok:
            failures.append(what)

    for path in (args.netlist, args.chains):
        if not os.path.isfile(path):
            raise Failure(f"{path} is missing")
    if shutil.which("iverilog") is None or shutil.which("vvp") is None:
        raise Failure("Icarus Verilog (iverilog, vvp) is not on PATH")
    models = kit_models()

    with open(args.chains) as stream:
        report = {entry["index"]: entry for entry in json.load(stream)["chains"]}
    ports, instances, aliases = read_netlist(args.netlist)
    traced = trace_chains(ports, instances, aliases)

    # Spares in the chains
    # A used spare flop may stand in a chain and a free spare never may. A
    # used spare flop out of every chain is named, as its register is lost
    # to the scan test.
    try:
        spares = spare_use(instances, aliases, args.used_spares)
    except SpareError as error:
        raise Failure(str(error))
    for error in spares.errors:
        check(False, "used-spare list agrees with the netlist", error)
    if not spares.errors:
        check(True, "used-spare list agrees with the netlist",
              f"{len(spares.used)} used, {len(spares.free)} free ({spares.source()})")
    chained = {name: index for index, chain in traced.items() for name in chain["flops"]}
    free_in_chains = sorted(name for name in chained if name in spares.free)
    check(not free_in_chains, "no free spare in a chain",
          ", ".join(f"{name} in chain {chained[name]}" for name in free_in_chains))
    used_flops = sorted(name for name in spares.used if "CLK" in instances[name][1])
    print(f"      used spare flops: {len(used_flops)}, {sum(name in chained for name in used_flops)} of them in a chain")
    for name in used_flops:
        if name not in chained:
            print(f"WARN  {name} is not in a chain: used spare flop {spares.describe(name)}")

    # Chains in the netlist against the report. Against the released report,
    # the used spare flops that a metal fix put into a chain are taken out
    # before the comparison, so the released flops must keep their chains and
    # order; the shift then counts the netlist's own lengths.
    inserted = set(name for name in spares.used if "CLK" in instances[name][1])
    for index in range(CHAIN_COUNT):
        chain = traced[index]
        check(not chain["errors"], f"chain {index} traced", "; ".join(chain["errors"]))
        entry = report.get(index)
        if entry is None:
            check(False, f"chain {index} in the report")
            continue
        listed = [name.replace("\\", "") for name in entry["flops"]]
        # A report of the fixed chains names the spares itself
        if any(name in inserted for name in listed):
            released = chain["flops"]
        else:
            released = [name for name in chain["flops"] if name not in inserted]
        added = len(chain["flops"]) - len(released)
        check(entry["length"] == len(listed) == len(released),
              f"chain {index} length",
              f"report {entry['length']}, list {len(listed)}, netlist {len(chain['flops'])}"
              + (f" with {added} used spare flops" if added else ""))
        order = next((i for i, (a, b) in enumerate(zip(listed, released)) if a != b), None)
        check(order is None, f"chain {index} order", "" if order is None else
              f"flop {order} is {released[order]} in the netlist, {listed[order]} in the report")
        if not chain["errors"]:
            entry["length"] = len(chain["flops"])
    work = os.path.abspath(args.work)
    os.makedirs(work, exist_ok=True)
    with open(os.path.join(work, "chains.json"), "w") as stream:
        json.dump({"chains": [{"index": index, "length": len(traced[index]["flops"]),
                               "flops": traced[index]["flops"]} for index in range(CHAIN_COUNT)]},
                  stream, indent=1)

    # Stimulus and bench
    longest = max([entry["length"] for entry in report.values()] + [1])
    cycles = longest + args.margin
    generator = random.Random(args.seed)
    sent = [[generator.getrandbits(1) for _ in range(cycles)] for _ in range(CHAIN_COUNT)]
    with open(os.path.join(work, "stimulus.mem"), "w") as stream:
        for cycle in range(cycles):
            stream.write("".join(str(sent[i][cycle]) for i in reversed(range(CHAIN_COUNT))) + "\n")
    enables = write_bench(os.path.join(work, "scan_shift_tb.v"), ports, instances,
                               "stimulus.mem", "response.txt", cycles)
    print(f"      {cycles} shifts at {PERIOD_NS:g} ns, {len(enables)} memory enables watched")

    # Simulation
    models = [delayed_cells(models[0], work)] + models[1:]
    netlist = os.path.abspath(args.netlist)
    run(["iverilog", "-g2012", "-DFUNCTIONAL", "-o", "scan_shift.vvp", "-s", "scan_shift_tb",
         "scan_shift_tb.v", netlist] + models, os.path.join(work, "compile.log"), work)
    run(["vvp", "-n", "scan_shift.vvp"], os.path.join(work, "simulate.log"), work)

    with open(os.path.join(work, "simulate.log")) as stream:
        log = stream.read()
    faults = re.search(r"^ENABLE_FAULTS (\d+)", log, re.M)
    first = re.search(r"^ENABLE (\S+ ns) ([01xz]+)", log, re.M)
    detail = "no result" if faults is None else f"{faults.group(1)} times high or unknown"
    if first:
        named = [f"{enables[i]}={bit}" for i, bit in enumerate(first.group(2)) if bit != "0"]
        detail += f", first at {first.group(1)}: {' '.join(named)}"
    check(faults is not None and faults.group(1) == "0", "memory enables low while shifting", detail)
    with open(os.path.join(work, "response.txt")) as stream:
        rows = [line.strip().lower() for line in stream if line.strip()]
    check(len(rows) == cycles, "response complete", f"{len(rows)} of {cycles} shifts")

    for index in range(CHAIN_COUNT):
        length = report.get(index, {}).get("length", 0)
        seen = "".join(row[CHAIN_COUNT - 1 - index] for row in rows if len(row) == CHAIN_COUNT)
        delays = chain_delays(sent[index], seen, traced[index]["inverted"], cycles - 16)
        check(delays == [length], f"chain {index} shifts through in {length} clocks",
              f"pattern seen after {delays or 'no shift count'}")

    if failures:
        print(f"FAIL  scan shift: {len(failures)} checks failed")
        return 1
    print(f"PASS  scan shift: {CHAIN_COUNT} chains, {sum(len(c['flops']) for c in traced.values())} flops")
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except Failure as error:
        print(f"FAIL  {error}")
        sys.exit(1)

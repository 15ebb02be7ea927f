#!/usr/bin/env python3
"""Cells and cell area of sitges_trp by unit, from the synthesis with the units kept."""

import argparse
import re
import sys
from collections import defaultdict

MACRO_PREFIX = "RM_IHPSG13_"
FLOP = re.compile(r"^sg13g2_s?df")

HEADER = re.compile(r"^=== (.+) ===$")
PORTS = re.compile(r"^\s*(\d+)\s+-\s+port(s| bits)$")
TOTAL = re.compile(r"^\s*(\d+)\s+([0-9.]+)\s+cells$")
CELL = re.compile(r"^\s*(\d+)\s+([0-9.]+)\s+(\S+)$")
SUBMODULES = re.compile(r"^\s*(\d+)\s+-\s+submodules$")
SUBMODULE = re.compile(r"^\s*(\d+)\s+-\s+(\S+)$")
AREA = re.compile(r"^\s*Chip area for (top )?module '\\(.+)': ([0-9.]+)$")
SEQUENTIAL = re.compile(r"^\s*of which used for sequential elements: [0-9.]+ \([0-9.]+%\)$")

MODULE_LINE = re.compile(r"^module\s+(\S+?)\s*\(")
INSTANCE_LINE = re.compile(r"^\s+(trp_\S+)\s+(\\\S+|[A-Za-z_]\w*)\s*\($")


class ReportError(Exception):
    pass


class Module:
    def __init__(self, name):
        self.name = name
        self.cells = None
        self.area = None
        self.macros = 0
        self.flops = 0
        self.macro_area = 0.0
        self.listed_cells = 0
        self.listed_area = 0.0
        self.cell_lines = 0
        self.submodules = defaultdict(int)
        self.chip_area = None

    @property
    def standard_cells(self):
        return self.cells - self.macros

    @property
    def standard_area(self):
        return self.area - self.macro_area


def parse_report(path):
    """Modules of a cell usage report, with the design hierarchy total under None."""
    modules = {}
    current = None
    in_submodules = False
    with open(path) as stream:
        for number, raw in enumerate(stream, 1):
            line = raw.rstrip("\n")
            where = f"{path}:{number}"
            if not line.strip():
                continue

            match = HEADER.match(line)
            if match:
                name = match.group(1)
                key = None if name == "design hierarchy" else name
                if key in modules:
                    raise ReportError(f"{where}: module {name} appears twice")
                current = Module(name)
                modules[key] = current
                in_submodules = False
                continue
            if current is None:
                raise ReportError(f"{where}: line before the first module: {line.strip()}")

            if PORTS.match(line) or SEQUENTIAL.match(line):
                continue
            match = TOTAL.match(line)
            if match:
                if current.cells is not None:
                    raise ReportError(f"{where}: second cell total in {current.name}")
                current.cells = int(match.group(1))
                current.area = float(match.group(2))
                continue
            if SUBMODULES.match(line):
                in_submodules = True
                continue
            match = SUBMODULE.match(line)
            if match and in_submodules:
                current.submodules[match.group(2)] += int(match.group(1))
                continue
            match = CELL.match(line)
            if match and not in_submodules:
                count, area, cell = int(match.group(1)), float(match.group(2)), match.group(3)
                current.listed_cells += count
                current.listed_area += area
                current.cell_lines += 1
                if FLOP.match(cell):
                    current.flops += count
                if cell.startswith(MACRO_PREFIX):
                    current.macros += count
                    current.macro_area += area
                continue
            match = AREA.match(line)
            if match:
                if match.group(2) != current.name.lstrip("\\") and current.name != "design hierarchy":
                    raise ReportError(f"{where}: area line names {match.group(2)} inside {current.name}")
                current.chip_area = float(match.group(3))
                continue
            raise ReportError(f"{where}: cannot parse: {line.strip()}")

    if not modules:
        raise ReportError(f"{path}: no module found")
    for key, module in modules.items():
        if module.cells is None:
            raise ReportError(f"{path}: module {module.name} has no cell total")
        if module.chip_area is None or abs(module.chip_area - module.area) > 0.001:
            raise ReportError(f"{path}: module {module.name} has no area line that fits its total")
        if module.listed_cells != module.cells:
            raise ReportError(f"{path}: module {module.name} lists {module.listed_cells} cells "
                              f"against its total of {module.cells}")
        # Each line is rounded to 1e-3 um2
        if abs(module.listed_area - module.area) > 0.001 * (module.cell_lines + 1):
            raise ReportError(f"{path}: module {module.name} lists {module.listed_area:.3f} um2 "
                              f"against its total of {module.area:.3f}")
    return modules


def parse_instances(path, modules):
    """Instances of kept modules in each module of the netlist: {parent: [(module, instance)]}."""
    instances = defaultdict(list)
    current = None
    with open(path) as stream:
        for line in stream:
            match = MODULE_LINE.match(line)
            if match:
                current = match.group(1)
                continue
            match = INSTANCE_LINE.match(line)
            if match and current is not None:
                module, instance = match.group(1), match.group(2).lstrip("\\")
                if module not in modules:
                    raise ReportError(f"{path}: instance {instance} ({module}) is missing from the report")
                instances[current].append((module, instance))
    if not instances:
        raise ReportError(f"{path}: no kept instance found")
    return instances


def base_name(module):
    return re.split(r"\$|__", module)[0]


def walk(top, modules, instances):
    """Every kept instance below the top: [(path, module)], the top as ''."""
    placed = [("", top)]
    stack = [("", top)]
    while stack:
        path, module = stack.pop()
        found = defaultdict(int)
        for child, instance in instances.get(module, []):
            child_path = f"{path}.{instance}" if path else instance
            placed.append((child_path, child))
            stack.append((child_path, child))
            found[child] += 1
        if dict(found) != dict(modules[module].submodules):
            raise ReportError(f"module {module}: netlist instances {dict(found)} differ from the "
                              f"report's submodules {dict(modules[module].submodules)}")
    return placed


# Units by top-level instance, with the shared wrappers taken out by module
UNITS = [
    ("Ingress, upper", "u_upper_ingress"),
    ("Ingress, lower", "u_lower_ingress"),
    ("Object table, upper", "u_upper_table"),
    ("Object table, lower", "u_lower_table"),
    ("Window, without cost units", "u_window"),
    ("Cost units", "cost"),
    ("Match", "u_match"),
    ("Fit and extrapolation", "u_fit"),
    ("Calendar", "u_calendar"),
    ("Valve drain", "u_drain"),
    ("Track table", "u_track_table"),
    ("Register file", "u_regs"),
    ("AXI4-Lite bridge", "u_bridge"),
    ("Raw-line bus", "u_raw_pipe"),
    ("SRAM wrappers", "trp_sram_2p"),
    ("Clock gates", "trp_clock_gate"),
    ("Synchronizers", "sync"),
    ("Top glue", ""),
]

WRAPPERS = {"trp_sram_2p": "trp_sram_2p", "trp_clock_gate": "trp_clock_gate",
            "trp_reset_sync": "sync", "trp_sync": "sync", "trp_cost": "cost"}


def unit_of(path, module):
    key = WRAPPERS.get(base_name(module))
    if key is not None:
        return key
    return path.split(".")[0]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--report", default="build/synth_units/cells.txt",
                        help="cell usage report of the build with the units kept")
    parser.add_argument("--netlist", default="build/synth_units/sitges_trp_units.v",
                        help="netlist of that build, for the instance names")
    parser.add_argument("--flat", default="build/synth/cells.txt",
                        help="cell usage report of the flat frozen build")
    parser.add_argument("--depth", type=int, default=6, help="WINDOW_DEPTH, the number of cost units")
    parser.add_argument("--top", default="sitges_trp")
    args = parser.parse_args()

    try:
        modules = parse_report(args.report)
        flat = parse_report(args.flat)
        if args.top not in modules or None not in modules:
            raise ReportError(f"{args.report}: no module {args.top} or no design hierarchy total")
        if args.top not in flat:
            raise ReportError(f"{args.flat}: no module {args.top}")
        instances = parse_instances(args.netlist, modules)
        placed = walk(args.top, modules, instances)

        keys = {key for _, key in UNITS}
        totals = {key: [0, 0.0, 0, 0, 0.0, 0] for key in keys}
        for path, module in placed:
            key = unit_of(path, module)
            if key not in keys:
                raise ReportError(f"instance {path} ({module}) belongs to no unit")
            entry = totals[key]
            entry[0] += modules[module].standard_cells
            entry[1] += modules[module].standard_area
            entry[2] += 1
            entry[3] += modules[module].macros
            entry[4] += modules[module].macro_area
            entry[5] += modules[module].flops

        cost_paths = {path for path, module in placed if base_name(module) == "trp_cost"}
        expected = {f"u_window.g_cost[{index}].u_cost" for index in range(args.depth)}
        if cost_paths != expected:
            raise ReportError(f"cost units found {sorted(cost_paths)}, expected {sorted(expected)}")
        missing = [name for name, key in UNITS if totals[key][2] == 0]
        if missing:
            raise ReportError(f"{args.report}: no cells found for " + ", ".join(missing))
    except (OSError, ReportError) as error:
        print(f"size_by_unit: {error}", file=sys.stderr)
        return 1

    hierarchy = modules[None]
    unit_cells = sum(entry[0] for entry in totals.values())
    unit_area = sum(entry[1] for entry in totals.values())
    macros = sum(entry[3] for entry in totals.values())
    macro_area = sum(entry[4] for entry in totals.values())
    if (unit_cells != hierarchy.standard_cells or macros != hierarchy.macros
            or abs(unit_area - hierarchy.standard_area) > 1.0):
        print(f"size_by_unit: units add up to {unit_cells} cells, {unit_area:.1f} um2 and {macros} "
              f"macros, the report's total is {hierarchy.standard_cells} cells, "
              f"{hierarchy.standard_area:.1f} um2 and {hierarchy.macros} macros", file=sys.stderr)
        return 1

    width = max(len(name) for name, _ in UNITS) + 8
    flops = sum(entry[5] for entry in totals.values())
    print(f"{'Unit':<{width}} {'Cells':>7} {'Share':>6} {'Flops':>6} {'Area um2':>11} {'Share':>6}")
    for name, key in UNITS:
        cells, area, count = totals[key][:3]
        label = f"{name} (x{count})" if count > 1 else name
        print(f"{label:<{width}} {cells:>7} {100.0 * cells / unit_cells:>5.1f}% {totals[key][5]:>6} "
              f"{area:>11.1f} {100.0 * area / unit_area:>5.1f}%")
    print(f"{'Total':<{width}} {unit_cells:>7} {100.0:>5.1f}% {flops:>6} {unit_area:>11.1f} {100.0:>5.1f}%")

    cost = sorted(modules[module].standard_cells for path, module in placed if path in expected)
    print(f"cost units: {cost[0]} to {cost[-1]} cells each")
    print(f"SRAM macros: {macros}, {macro_area:.1f} um2, not counted above")

    reference = flat[args.top]
    cells_difference = unit_cells - reference.standard_cells
    area_difference = unit_area - reference.standard_area
    print(f"units kept: {unit_cells} cells, {unit_area:.1f} um2")
    print(f"flat build: {reference.standard_cells} cells, {reference.standard_area:.1f} um2 "
          f"({reference.macros} macros apart)")
    print(f"difference: {cells_difference:+d} cells ({100.0 * cells_difference / reference.standard_cells:+.2f}%), "
          f"{area_difference:+.1f} um2 ({100.0 * area_difference / reference.standard_area:+.2f}%)")
    return 0


if __name__ == "__main__":
    sys.exit(main())

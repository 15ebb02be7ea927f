#!/usr/bin/env python3
"""Power of sitges_trp by kind of cell, from the sign-off power check's instance table."""

import argparse
import re
import sys
from collections import defaultdict

COLUMNS = ("instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w")
POWERS = COLUMNS[2:]

# Groups in the order of the report. Cells are taken by master first, then by
# the instance names that the flow and its repairs give, and the rest is
# other logic.
GROUPS = [
    ("flop_plain", "Flip-flops, plain"),
    ("flop_enable", "Flip-flops with an enable fed back into D"),
    ("clock", "Clock network (gates and tree buffers)"),
    ("sram", "SRAM macros"),
    ("repair", "Repair and port buffers"),
    ("hold", "Hold buffers"),
    ("logic", "Other logic"),
    ("physical", "Fill, decap and antenna cells"),
]
CLOCK_NAMES = ("clkbuf", "clkload", "clock_balance")
REPAIR_NAMES = ("rebuffer", "fanout", "load_slew", "max_cap", "split",
                "input", "output", "port_buffer", "scan_out_buffer")
HOLD_NAMES = ("hold", "sram_hold")

MACRO_MASTER = re.compile(r"^RM_IHPSG13_")
FLOP_MASTER = re.compile(r"^sg13g2_s?df")
CLOCK_GATE_MASTER = re.compile(r"^sg13g2_s?lgcp")
PHYSICAL_MASTER = re.compile(r"^sg13g2_(fill|decap|antenna)")
MUX_MASTER = re.compile(r"^sg13g2_mux2_")
# Synthesis names a flop that it inferred with an enable $_DFFE_..., $_SDFFE_
# and so on; the scan flops have no enable pin, so that enable became logic.
ENABLE_MARK = re.compile(r"\$_[A-Z]*DFF[A-Z]*E_")
UNIT = re.compile(r"^(u_[A-Za-z0-9_]+)\.")

NETLIST_CELL = re.compile(r"^\s*(sg13g2_\w+|RM_IHPSG13_\w+)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*?)\)\s*;",
                          re.S | re.M)
CONNECTION = re.compile(r"\.(\w+)\(\s*(\\\S+\s|[^()\s]+)\s*\)")


class PowerTableError(Exception):
    pass


def has_prefix(name, prefixes):
    return any(re.match(re.escape(prefix) + r"(_|\d|$)", name) for prefix in prefixes)


def read_table(path):
    rows = []
    seen = set()
    with open(path) as stream:
        header = stream.readline().rstrip("\n").split("\t")
        missing = [column for column in COLUMNS if column not in header]
        if missing:
            raise PowerTableError(f"{path}:1: no column {', '.join(missing)}")
        index = {column: header.index(column) for column in COLUMNS}
        for number, line in enumerate(stream, 2):
            line = line.rstrip("\n")
            if not line.strip():
                continue
            fields = line.split("\t")
            if len(fields) != len(header):
                raise PowerTableError(f"{path}:{number}: cannot parse: {line[:80]}")
            try:
                powers = {column: float(fields[index[column]]) for column in POWERS}
            except ValueError:
                raise PowerTableError(f"{path}:{number}: cannot parse: {line[:80]}") from None
            name = fields[index["instance"]]
            if not name or not fields[index["cell"]]:
                raise PowerTableError(f"{path}:{number}: cannot parse: {line[:80]}")
            if name in seen:
                raise PowerTableError(f"{path}:{number}: instance {name} appears twice")
            parts = powers["internal_w"] + powers["switching_w"] + powers["leakage_w"]
            if abs(parts - powers["total_w"]) > 1e-6 * abs(powers["total_w"]) + 1e-15:
                raise PowerTableError(f"{path}:{number}: total of {name} is not the sum of its parts")
            seen.add(name)
            rows.append((name, fields[index["cell"]], powers))
    if not rows:
        raise PowerTableError(f"{path}: no instance")
    return rows


def mux_enable_flops(path):
    """Flops whose D is driven by a mux2 that takes the flop's own Q as an input."""
    with open(path) as stream:
        text = stream.read()
    cells = {}
    drivers = {}
    for match in NETLIST_CELL.finditer(text):
        name = match.group(2).lstrip("\\")
        pins = {pin: net.strip().lstrip("\\") for pin, net in CONNECTION.findall(match.group(3))}
        cells[name] = (match.group(1), pins)
        for pin in ("X", "Y", "Q"):
            if pin in pins:
                drivers[pins[pin]] = name
    if not cells:
        raise PowerTableError(f"{path}: no library cell found")
    flops = set()
    for name, (master, pins) in cells.items():
        if not FLOP_MASTER.match(master) or "D" not in pins or "Q" not in pins:
            continue
        driver = drivers.get(pins["D"])
        if driver is None:
            continue
        driver_master, driver_pins = cells[driver]
        if MUX_MASTER.match(driver_master) and pins["Q"] in (driver_pins.get("A0"), driver_pins.get("A1")):
            flops.add(name)
    return flops, len(cells)


def group_of(name, cell, mux_flops):
    if MACRO_MASTER.match(cell):
        return "sram"
    if FLOP_MASTER.match(cell):
        return "flop_enable" if name in mux_flops or ENABLE_MARK.search(name) else "flop_plain"
    if CLOCK_GATE_MASTER.match(cell) or has_prefix(name, CLOCK_NAMES):
        return "clock"
    if PHYSICAL_MASTER.match(cell):
        return "physical"
    if has_prefix(name, HOLD_NAMES):
        return "hold"
    if has_prefix(name, REPAIR_NAMES):
        return "repair"
    return "logic"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("table", nargs="?", default="build/signoff/sitges_trp/power/instances.tsv")
    parser.add_argument("--netlist", help="final netlist, to find enable muxes by their connections")
    args = parser.parse_args()

    try:
        rows = read_table(args.table)
        mux_flops, netlist_cells = mux_enable_flops(args.netlist) if args.netlist else (set(), 0)
    except (OSError, PowerTableError) as error:
        print(f"power_groups: {error}", file=sys.stderr)
        return 1

    totals = defaultdict(lambda: dict.fromkeys(POWERS, 0.0))
    counts = defaultdict(int)
    unit_power = defaultdict(float)
    unit_flops = defaultdict(int)
    by_mark = 0
    for name, cell, powers in rows:
        group = group_of(name, cell, mux_flops)
        counts[group] += 1
        for column in POWERS:
            totals[group][column] += powers[column]
        if group.startswith("flop"):
            by_mark += bool(ENABLE_MARK.search(name))
            match = UNIT.match(name)
            unit = match.group(1) if match else "(no unit)"
            unit_power[unit] += powers["total_w"]
            unit_flops[unit] += 1
    total = sum(row[2]["total_w"] for row in rows)

    print(f"{'Group':<26} {'Cells':>7} {'Int mW':>9} {'Sw mW':>9} {'Leak mW':>9} {'Total mW':>9} {'Share':>6}  Title")
    for key, title in GROUPS:
        values = totals[key]
        share = 100.0 * values["total_w"] / total if total else 0.0
        print(f"FIGURE group {key:<13} {counts[key]:>7} {values['internal_w'] * 1e3:>9.4f} "
              f"{values['switching_w'] * 1e3:>9.4f} {values['leakage_w'] * 1e3:>9.4f} "
              f"{values['total_w'] * 1e3:>9.4f} {share:>5.1f}%  {title}")
    print(f"FIGURE total_mw {total * 1e3:.4f}")
    print(f"FIGURE instances {len(rows)}")
    print(f"FIGURE flops_enable_by_name {by_mark}")
    if args.netlist:
        print(f"FIGURE flops_enable_by_mux2 {len(mux_flops)} (netlist of {netlist_cells} cells)")
    print()
    flop_total = sum(unit_power.values())
    print(f"{'Flip-flops by unit':<32} {'Flops':>7} {'Total mW':>9} {'Share':>6}")
    for unit in sorted(unit_power, key=lambda unit: -unit_power[unit]):
        share = 100.0 * unit_power[unit] / flop_total if flop_total else 0.0
        print(f"FIGURE flop_unit {unit:<19} {unit_flops[unit]:>7} {unit_power[unit] * 1e3:>9.4f} {share:>5.1f}%")
    print(f"FIGURE flop_total_mw {flop_total * 1e3:.4f}")
    return 0


if __name__ == "__main__":
    sys.exit(main())

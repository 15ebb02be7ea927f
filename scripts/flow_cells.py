#!/usr/bin/env python3
"""Cells that the layout flow added to the synthesized netlist of sitges_trp, by kind."""

import argparse
import os
import re
import sys
from collections import Counter, defaultdict

from spare_use import SpareError, SpareUse

# Kinds of added cells by instance name, as the flow and the repairs name them.
# Ties (by the pins that they drive), antenna diodes and latches are taken out
# first, and what no rule names is Other. Free spare cells are no logic: they
# are counted apart, like fill. Spares that the used-spare list names are logic
# cells, added by the fix.
NAMED_KINDS = [
    ("sram_hold", "Hold delay cells at SRAM inputs", ("sram_hold",)),
    ("hold", "Other hold cells", ("hold",)),
    ("rebuffer", "Setup repair buffers and inverters", ("rebuffer",)),
    ("remap", "Gates remapped by repair", ("remap",)),
    ("design_rules", "Design-rule repair buffers", ("fanout", "load_slew", "max_cap", "split")),
    ("clock_tree", "Clock tree buffers", ("clkbuf", "clkload")),
    ("clock_balance", "Clock tree balance delay cells", ("clock_balance",)),
    ("trees", "Reset and scan enable tree buffers", ("core_reset", "axi_reset", "scan_enable")),
    ("ports", "Port buffers", ("input", "output")),
    ("scan_ports", "Scan and test port buffers", ("port_buffer", "scan_out_buffer")),
]
MASTER_KINDS = [
    ("spare_used", "Spare cells used as logic"),
    ("tie_spare", "Ties at free spare cells"),
    ("tie_sram", "Ties at SRAM pins"),
    ("tie_reset", "Ties at flop reset pins"),
    ("tie_data", "Ties at flop data pins"),
    ("tie_other", "Ties at other pins"),
    ("antenna", "Antenna diodes"),
    ("lockup", "Lockup latches"),
    ("other", "Other"),
]
KIND_TITLES = {key: title for key, title, _ in NAMED_KINDS}
KIND_TITLES.update(MASTER_KINDS)
ORDER = [key for key, _, _ in NAMED_KINDS] + [key for key, _ in MASTER_KINDS]

EXCLUDED = [("fill", re.compile(r"^sg13g2_fill_")),
            ("decap", re.compile(r"^sg13g2_decap_")),
            ("tap", re.compile(r"^sg13g2_tap|tapcell", re.IGNORECASE))]
SPARE_PREFIX = "spare_"
TIE_MASTER = re.compile(r"^sg13g2_tie(hi|lo)$")
ANTENNA_MASTER = re.compile(r"^sg13g2_antenna")
LATCH_MASTER = re.compile(r"^sg13g2_dl[hl]")
MACRO_MASTER = re.compile(r"^RM_IHPSG13_")
FLOP_MASTER = re.compile(r"^sg13g2_s?df")
RESET_PINS = {"RESET_B", "SET_B"}

COMPONENT = re.compile(r"^-\s+(\S+)\s+([A-Za-z_][\w$]*)((?:\s+\+\s+.*)?)\s*;$")
PLACEMENT = re.compile(r"\+\s+(PLACED|FIXED|COVER)\s+\(\s*-?\d+\s+-?\d+\s*\)\s+[NSEFW]{1,2}\b")
NETLIST_CELL = re.compile(r"^\s+(sg13g2_\w+|RM_IHPSG13_\w+)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(")
CONNECTION = re.compile(r"\(\s*(\S+)\s+(\S+)\s*\)")


class FlowCellError(Exception):
    pass


def unescape(name):
    return re.sub(r"\\(.)", r"\1", name)


def read_lef_sizes(paths):
    sizes = {}
    for path in paths:
        current = None
        with open(path) as stream:
            for line in stream:
                words = line.split()
                if len(words) >= 2 and words[0] == "MACRO":
                    current = words[1]
                elif current and len(words) >= 4 and words[0] == "SIZE" and words[2] == "BY":
                    sizes[current] = float(words[1]) * float(words[3].rstrip(";"))
                elif current and len(words) >= 2 and words[0] == "END" and words[1] == current:
                    current = None
    if not sizes:
        raise FlowCellError("no cell size in " + ", ".join(paths))
    return sizes


def read_def(path):
    """Placed components {name: master} and the pins of every net."""
    components = {}
    nets = []
    declared = None
    section = None
    statement = []
    start = None
    with open(path) as stream:
        for number, raw in enumerate(stream, 1):
            line = raw.strip()
            if section is None:
                match = re.match(r"^COMPONENTS\s+(\d+)\s*;$", line)
                if match:
                    declared = int(match.group(1))
                    section = "END COMPONENTS"
                elif re.match(r"^NETS\s+\d+\s*;$", line):
                    section = "END NETS"
                continue

            if not statement:
                if line == section:
                    section = None
                    continue
                if not line.startswith("- "):
                    raise FlowCellError(f"{path}:{number}: cannot parse: {line}")
                start = number
            statement.append(line)
            if not line.endswith(";"):
                continue
            text = " ".join(statement)
            statement = []

            if section == "END COMPONENTS":
                parsed = COMPONENT.match(text)
                if not parsed:
                    raise FlowCellError(f"{path}:{start}: cannot parse: {text}")
                name, master, options = unescape(parsed.group(1)), parsed.group(2), parsed.group(3)
                if not PLACEMENT.search(options):
                    raise FlowCellError(f"{path}:{start}: component {name} is not placed")
                if name in components:
                    raise FlowCellError(f"{path}:{start}: component {name} appears twice")
                components[name] = master
            else:
                head = text.split(" + ", 1)[0].rstrip(" ;")
                words = head.split(None, 2)
                if len(words) < 2:
                    raise FlowCellError(f"{path}:{start}: cannot parse net: {text[:80]}")
                pins = CONNECTION.findall(words[2]) if len(words) > 2 else []
                nets.append([(unescape(cell), pin) for cell, pin in pins])
    if section is not None:
        raise FlowCellError(f"{path}: no {section} line")
    if declared is None:
        raise FlowCellError(f"{path}: no COMPONENTS section")
    if len(components) != declared:
        raise FlowCellError(f"{path}: COMPONENTS declares {declared}, {len(components)} found")
    if not nets:
        raise FlowCellError(f"{path}: no NETS section")
    return components, nets


def read_netlist(path):
    cells = {}
    with open(path) as stream:
        for number, line in enumerate(stream, 1):
            match = NETLIST_CELL.match(line)
            if match:
                name = match.group(2).lstrip("\\")
                if name in cells:
                    raise FlowCellError(f"{path}:{number}: cell {name} appears twice")
                cells[name] = match.group(1)
    if not cells:
        raise FlowCellError(f"{path}: no library cell found")
    return cells


def spare_use(components, nets, list_path):
    tie_nets = set()
    pins = defaultdict(dict)
    for index, net in enumerate(nets):
        if any(TIE_MASTER.match(components.get(cell, "")) for cell, _ in net):
            tie_nets.add(index)
        for cell, pin in net:
            if cell.startswith(SPARE_PREFIX):
                pins[cell][pin] = index
    spares = {name: (master, pins.get(name, {})) for name, master in components.items()
              if name.startswith(SPARE_PREFIX)}
    return SpareUse(spares, tie_nets, list_path)


def tie_kinds(components, nets, free_spares):
    """Kind of each tie cell, by the pins that it drives."""
    loads = defaultdict(list)
    for pins in nets:
        drivers = [cell for cell, _ in pins if TIE_MASTER.match(components.get(cell, ""))]
        for driver in drivers:
            loads[driver].extend((cell, pin) for cell, pin in pins if cell != driver)
    kinds = {}
    for cell, master in components.items():
        if not TIE_MASTER.match(master):
            continue
        driven = loads.get(cell, [])
        if driven and all(load in free_spares for load, _ in driven):
            kinds[cell] = "tie_spare"
        elif driven and all(MACRO_MASTER.match(components.get(load, "")) for load, _ in driven):
            kinds[cell] = "tie_sram"
        elif driven and all(pin in RESET_PINS for _, pin in driven):
            kinds[cell] = "tie_reset"
        elif driven and all(FLOP_MASTER.match(components.get(load, "")) for load, _ in driven):
            kinds[cell] = "tie_data"
        else:
            kinds[cell] = "tie_other"
    return kinds


def has_prefix(name, prefixes):
    return any(re.match(re.escape(prefix) + r"(_|\d|$)", name) for prefix in prefixes)


def kind_of(name, master, ties, used_spares):
    if name in used_spares:
        return "spare_used"
    if name in ties:
        return ties[name]
    if ANTENNA_MASTER.match(master) or has_prefix(name, ("ANTENNA",)):
        return "antenna"
    if LATCH_MASTER.match(master) or has_prefix(name, ("lockup",)):
        return "lockup"
    for key, _, prefixes in NAMED_KINDS:
        if has_prefix(name, prefixes):
            return key
    return "other"


def removed_kind(master):
    if re.match(r"^sg13g2_buf_", master):
        return "buffers"
    if re.match(r"^sg13g2_inv_", master):
        return "inverters"
    if TIE_MASTER.match(master):
        return "ties"
    return "logic gates"


def main():
    flow_home = os.environ.get("FLOW_HOME", "/opt/orfs/flow")
    pdk_root = os.environ.get("PDK_ROOT", "/opt/pdk")
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", default="build/layout/final/sitges_trp.def")
    parser.add_argument("--netlist", default="build/synth/sitges_trp.v")
    parser.add_argument("--lef", action="append", default=None,
                        help="cell LEF for the areas (repeat); the platform's cells and the SRAM by default")
    parser.add_argument("--used-spares", metavar="FILE",
                        help="used-spare list (instance,function,register); without it every spare must be free")
    parser.add_argument("--examples", type=int, default=5)
    args = parser.parse_args()
    lefs = args.lef or [f"{flow_home}/platforms/ihp-sg13g2/lef/sg13g2_stdcell.lef",
                        f"{pdk_root}/ihp-sg13g2/libs.ref/sg13g2_sram/lef/RM_IHPSG13_2P_256x32_c2_bm_bist.lef"]

    try:
        sizes = read_lef_sizes(lefs)
        synthesized = read_netlist(args.netlist)
        components, nets = read_def(args.def_file)
        spares = spare_use(components, nets, args.used_spares)
        for master in set(components.values()) | set(synthesized.values()):
            if master not in sizes:
                raise FlowCellError(f"cell {master} has no size in the LEF files")
    except (OSError, FlowCellError, SpareError) as error:
        print(f"flow_cells: {error}", file=sys.stderr)
        return 1

    # Excluded cells, free spares and macros
    excluded = Counter()
    excluded_area = Counter()
    free_spares = 0
    free_area = 0.0
    placed = {}
    macros = 0
    for name, master in components.items():
        if name in spares.free:
            free_spares += 1
            free_area += sizes[master]
            continue
        for key, pattern in EXCLUDED:
            if pattern.search(master) or (key == "tap" and name.startswith("TAP_")):
                excluded[key] += 1
                excluded_area[key] += sizes[master]
                break
        else:
            if MACRO_MASTER.match(master):
                macros += 1
            else:
                placed[name] = master
    standard = {name: master for name, master in synthesized.items() if not MACRO_MASTER.match(master)}
    synthesized_macros = len(synthesized) - len(standard)

    # Added and removed cells
    ties = tie_kinds(components, nets, spares.free)
    added = Counter()
    added_area = Counter()
    examples = defaultdict(list)
    for name, master in placed.items():
        if name in standard:
            continue
        key = kind_of(name, master, ties, spares.used)
        added[key] += 1
        added_area[key] += sizes[master]
        if len(examples[key]) < args.examples:
            examples[key].append(f"{name} ({master})")
    removed = Counter()
    removed_area = Counter()
    for name, master in standard.items():
        if name not in placed:
            key = removed_kind(master)
            removed[key] += 1
            removed_area[key] += sizes[master]
    resized = [(standard[name], master) for name, master in placed.items()
               if name in standard and standard[name] != master]
    resized_area = sum(sizes[new] - sizes[old] for old, new in resized)
    scan_swaps = sum(1 for old, new in resized if not old.startswith("sg13g2_s") and new.startswith("sg13g2_sdf"))

    # Report
    print(f"{'Kind':<38} {'Cells':>7} {'Area um2':>11}")
    for key in ORDER:
        print(f"{KIND_TITLES[key]:<38} {added[key]:>7} {added_area[key]:>11.1f}")
    added_total = sum(added.values())
    print(f"{'Added':<38} {added_total:>7} {sum(added_area.values()):>11.1f}")
    if added["other"]:
        print("other: " + ", ".join(examples["other"]))
    for key in ("tie_data", "tie_other", "lockup"):
        if added[key]:
            print(f"{key}: " + ", ".join(examples[key]))
    print()
    for key in ("buffers", "inverters", "ties", "logic gates"):
        print(f"{'Removed ' + key:<38} {removed[key]:>7} {removed_area[key]:>11.1f}")
    removed_total = sum(removed.values())
    print(f"{'Removed':<38} {removed_total:>7} {sum(removed_area.values()):>11.1f}")
    print(f"{'Resized in place':<38} {len(resized):>7} {resized_area:>+11.1f}  "
          f"({scan_swaps} of them scan flops)")
    print()
    for key, _ in EXCLUDED:
        print(f"{'Excluded ' + key:<38} {excluded[key]:>7} {excluded_area[key]:>11.1f}")
    print(f"{'Free spare cells (' + SPARE_PREFIX + '*)':<38} {free_spares:>7} {free_area:>11.1f}")
    print(f"{'SRAM macros':<38} {macros:>7}")
    print()

    # Spares by kind, after the used-spare list
    print(f"Spares by kind ({spares.source()})")
    print(f"{'Master':<38} {'Free':>7} {'Used':>7}")
    counts = spares.by_master()
    for master, (free, used) in sorted(counts.items()):
        print(f"{'  ' + master:<38} {free:>7} {used:>7}")
    print(f"{'Spares':<38} {sum(f for f, _ in counts.values()):>7} {sum(u for _, u in counts.values()):>7}")

    # Balance against the DEF's own count
    declared_standard = len(components) - sum(excluded.values()) - free_spares - macros
    expected = len(standard) + added_total - removed_total
    synthesized_area = sum(sizes[master] for master in standard.values())
    placed_area = sum(sizes[master] for master in placed.values())
    expected_area = synthesized_area + sum(added_area.values()) - sum(removed_area.values()) + resized_area
    print()
    print(f"balance: {len(standard)} synthesized + {added_total} added - {removed_total} removed = "
          f"{expected}, placed {declared_standard}")
    print(f"placed logic cells {declared_standard} with {len(spares.used)} used spares, "
          f"{free_spares} free spares apart")
    print(f"area: {synthesized_area:.1f} synthesized + {sum(added_area.values()):.1f} added - "
          f"{sum(removed_area.values()):.1f} removed {resized_area:+.1f} resized = {expected_area:.1f} um2, "
          f"placed {placed_area:.1f} um2")
    failed = False
    for error in spares.errors:
        print(f"flow_cells: {error}", file=sys.stderr)
        failed = True
    if expected != declared_standard or len(placed) != declared_standard:
        print("flow_cells: the cell counts do not balance", file=sys.stderr)
        failed = True
    if abs(expected_area - placed_area) > 0.01:
        print("flow_cells: the cell areas do not balance", file=sys.stderr)
        failed = True
    if macros != synthesized_macros:
        print(f"flow_cells: {synthesized_macros} macros synthesized, {macros} placed", file=sys.stderr)
        failed = True
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())

#!/usr/bin/env python3
"""Compare the port arcs of a sitges_trp timing model with the routed block's own."""

import argparse
import hashlib
import re
import sys
from pathlib import Path

ARC_KINDS = ("setup", "hold", "output_max_rise", "output_max_fall", "output_min_rise", "output_min_fall")
COLUMNS = {"setup": "setup", "hold": "hold",
           "output_max_rise": "output_max", "output_max_fall": "output_max",
           "output_min_rise": "output_min", "output_min_fall": "output_min"}

# A model reproduces the block's arcs from tables over input slew and output
# load, so between the table's points it interpolates. At the constraints'
# loads (10 and 20 fF, between points at about 3.7, 23 and 180 fF) that
# costs a few picoseconds, and Liberty keeps five decimals. An arc near zero
# (a hold constraint of a few picoseconds, say) would otherwise get a limit
# of a fraction of a picosecond from the derate alone. The floor of 10 ps is
# a fifth of the hold uncertainty, which is the smallest margin the
# constraints set aside.
TIME_FLOOR_NS = 0.010
# Pin capacitances come from the same extraction on both sides, so the floor
# only covers rounding.
CAPACITANCE_FLOOR_PF = 0.0001

INTERFACES = (
    ("up_*", lambda port: port.startswith("up_")),
    ("lo_*", lambda port: port.startswith("lo_")),
    ("raw_in", lambda port: port.startswith("raw_in")),
    ("raw_out", lambda port: port.startswith("raw_out")),
    ("valve_*", lambda port: port.startswith("valve_")),
    ("s_axi_*", lambda port: port.startswith("s_axi_")),
    ("scan_*", lambda port: port.startswith("scan_")),
    ("resets", lambda port: port in ("rst_n", "axi_rst_n")),
)


class TableError(Exception):
    pass


class Table:
    def __init__(self, path):
        self.path = path
        self.arcs = {}
        self.capacitance = {}
        self.insertion = {}
        self.crossing = {}
        self.sources = {}
        try:
            lines = Path(path).read_text().splitlines()
        except OSError as error:
            raise TableError(f"{path}: {error.strerror}") from error
        for number, line in enumerate(lines, 1):
            fields = line.split()
            if not fields:
                continue
            try:
                self.add(fields)
            except (ValueError, IndexError) as error:
                raise TableError(f"{path}:{number}: unparsed line '{line.strip()}'") from error
        if not self.arcs:
            raise TableError(f"{path}: no port arcs")

    def add(self, fields):
        kind = fields[0]
        if kind in ARC_KINDS and len(fields) == 4:
            self.arcs[(kind, fields[1], fields[2])] = float(fields[3])
        elif kind == "capacitance" and len(fields) == 3:
            self.capacitance[fields[1]] = float(fields[2])
        elif kind == "insertion" and len(fields) == 8:
            clock, group, side = fields[1:4]
            self.insertion[(clock, group, side)] = (int(fields[4]), *map(float, fields[5:8]))
        elif kind == "crossing" and len(fields) == 7:
            check, launch, capture = fields[1:4]
            self.crossing[(check, launch, capture)] = (float(fields[4]), fields[5], fields[6])
        elif kind == "source" and len(fields) == 3:
            self.sources[fields[1]] = fields[2]
        else:
            raise ValueError(kind)


def constraint_derate(path):
    """Largest on-chip variation that the constraints' set_timing_derate lines give."""
    try:
        text = Path(path).read_text()
    except OSError as error:
        raise TableError(f"{path}: {error.strerror}") from error
    factors = [float(value) for value in
               re.findall(r"^\s*set_timing_derate\b.*?-(?:early|late)\s+([0-9.]+)", text, re.MULTILINE)]
    if not factors:
        raise TableError(f"{path}: no set_timing_derate with -early or -late")
    return max(abs(factor - 1.0) for factor in factors)


def compare(model, block, derate):
    failures = []
    for key in sorted(set(model.arcs) | set(block.arcs)):
        kind, port, clock = key
        if key not in model.arcs:
            failures.append(f"FAIL arc missing from the model: {kind} {port} {clock} (block {block.arcs[key]:.4f} ns)")
            continue
        if key not in block.arcs:
            failures.append(f"FAIL arc missing from the block: {kind} {port} {clock} (model {model.arcs[key]:.4f} ns)")
            continue
        modelled, actual = model.arcs[key], block.arcs[key]
        limit = max(derate * abs(actual), TIME_FLOOR_NS)
        if abs(modelled - actual) > limit:
            failures.append(f"FAIL arc outside tolerance: {kind} {port} {clock}: model {modelled:.4f} ns, "
                            f"block {actual:.4f} ns, difference {modelled - actual:+.4f}, limit {limit:.4f}")
    for port in sorted(set(model.capacitance) | set(block.capacitance)):
        if port not in model.capacitance or port not in block.capacitance:
            side = "model" if port not in model.capacitance else "block"
            failures.append(f"FAIL capacitance missing from the {side}: {port}")
            continue
        modelled, actual = model.capacitance[port], block.capacitance[port]
        limit = max(derate * abs(actual), CAPACITANCE_FLOOR_PF)
        if abs(modelled - actual) > limit:
            failures.append(f"FAIL capacitance outside tolerance: {port}: model {modelled:.6f} pF, "
                            f"block {actual:.6f} pF, limit {limit:.6f}")
    return failures


def checksum(path):
    digest = hashlib.sha256()
    with open(path, "rb") as stream:
        for chunk in iter(lambda: stream.read(1 << 20), b""):
            digest.update(chunk)
    return digest.hexdigest()[:16]


def interface_of(port):
    for name, member in INTERFACES:
        if member(port):
            return name
    return "other"


def worst(values, pick):
    return pick(values) if values else None


def cell(model_value, block_value):
    def text(value):
        return "-" if value is None else f"{value:.3f}"
    return f"{text(model_value)} / {text(block_value)}"


def interface_rows(model, block):
    """Worst setup and hold, longest and shortest clock-to-output of each interface and clock."""
    groups = {}
    for table, side in ((model, 0), (block, 1)):
        for (kind, port, clock), value in table.arcs.items():
            figures = groups.setdefault((interface_of(port), clock), {})
            figures.setdefault((COLUMNS[kind], side), []).append(value)
    order = [name for name, _ in INTERFACES] + ["other"]
    rows = []
    for (interface, clock) in sorted(groups, key=lambda key: (order.index(key[0]), key[1])):
        figures = groups[(interface, clock)]
        row = [interface, clock]
        for kind, pick in (("setup", max), ("hold", max), ("output_max", max), ("output_min", min)):
            row.append(cell(worst(figures.get((kind, 0), []), pick), worst(figures.get((kind, 1), []), pick)))
        rows.append(row)
    return rows


def format_table(header, rows):
    widths = [max(len(str(row[column])) for row in [header] + rows) for column in range(len(header))]
    lines = ["  ".join(str(text).ljust(width) for text, width in zip(header, widths)).rstrip(),
             "  ".join("-" * width for width in widths)]
    lines += ["  ".join(str(text).ljust(width) for text, width in zip(row, widths)).rstrip() for row in rows]
    return lines


def write_summary(path, corner, layout, model, block, derate, crossings):
    clocks = sorted({clock for _, _, clock in block.arcs})
    lines = [f"sitges_trp at {corner}: port and clock figures", "",
             f"Layout: {layout}.", "Read from:"]
    for label, source in (("timing model", model.sources.get("model")),
                          ("layout", block.sources.get("def")),
                          ("parasitics", block.sources.get("parasitics"))):
        if source is None:
            raise TableError(f"the tables name no {label} file")
        lines.append(f"  {label}: {source} (sha256 {checksum(source)}...)")
    lines += ["",
              "Port arcs in ns, model / block, each timed from an ideal clock edge at the",
              "block's pins with no input drivers, the constraints' output loads, their",
              f"derates ({derate:.0%} on-chip variation) and no clock uncertainty. Setup and hold",
              "are the worst over an interface's inputs, clock-to-output the longest (late)",
              "and shortest (early) over its outputs.", ""]
    lines += format_table(["Interface", "Clock", "Setup", "Hold", "Clock to output, max", "min"],
                          interface_rows(model, block))

    lines += ["", "Clock pins. Insertion is the arrival of the rising edge at the clock pins,",
              "from the block session.", ""]
    rows = []
    for clock in clocks:
        model_load, block_load = model.capacitance.get(clock), block.capacitance.get(clock)
        rows.append([clock, "pin capacitance, model / block",
                     f"{model_load * 1000:.1f} / {block_load * 1000:.1f} fF" if model_load is not None
                     and block_load is not None else "-"])
        for group, label in (("registers", "registers"), ("memories", "SRAM clock pins")):
            for side in ("late", "early"):
                figures = block.insertion.get((clock, group, side))
                if figures is None:
                    continue
                count, low, mean, high = figures
                rows.append([clock, f"insertion to {count} {label}, {side}",
                             f"min {low:.3f}, mean {mean:.3f}, max {high:.3f} ns"])
    lines += format_table(["Clock", "Figure", "Value"], rows)

    if crossings:
        lines += ["", "Worst register-to-register paths between the clocks in func mode, with the",
                  "constraints' uncertainty. A setup slack is how much later the launching clock",
                  "(or earlier the capturing one) may arrive at its pin, a hold slack how much",
                  "earlier the launching clock (or later the capturing one).", ""]
        rows = []
        margins = []
        main, other = sorted(clocks, key=lambda clock: -block.insertion.get((clock, "registers", "late"), (0,))[0])[:2]
        for check in crossings:
            found = {}
            for launch, capture in ((main, other), (other, main)):
                found[launch] = block.crossing.get((check, launch, capture))
                if found[launch] is None:
                    raise TableError(f"{block.path}: no {check} path from {launch} to {capture}")
                slack, start, end = found[launch]
                rows.append([check, f"{launch} to {capture}", f"{slack:+.3f} ns", start, end])
            lag, lead = (found[main][0], found[other][0]) if check == "setup" else (found[other][0], found[main][0])
            margins.append(f"By {check}, {main} may arrive up to {lag:.3f} ns later and {lead:.3f} ns earlier "
                           f"than {other} at the pins, beyond the uncertainty.")
        lines += format_table(["Check", "Clocks", "Slack", "Startpoint", "Endpoint"], rows)
        lines += [""] + margins
    Path(path).write_text("\n".join(lines) + "\n")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--model", required=True, help="arcs of the timing model session")
    parser.add_argument("--block", required=True, help="arcs of the block session")
    parser.add_argument("--constraints", required=True, help="SDC whose derates set the tolerance")
    parser.add_argument("--corner", default="", help="corner name for the summary")
    parser.add_argument("--summary", help="write the integration figures here")
    parser.add_argument("--layout", default="the final layout", help="layout the figures come from")
    parser.add_argument("--crossing", action="append", choices=("setup", "hold"), default=[],
                        help="clock crossing check to put into the summary")
    arguments = parser.parse_args()

    try:
        model = Table(arguments.model)
        block = Table(arguments.block)
        derate = constraint_derate(arguments.constraints)
    except TableError as error:
        print(f"ERROR compare_views: {error}")
        return 2

    failures = compare(model, block, derate)
    for line in failures:
        print(line)
    count = len(set(model.arcs) | set(block.arcs))
    tolerance = f"{derate:.0%} of the block's arc, at least {TIME_FLOOR_NS * 1000:.0f} ps"
    if failures:
        print(f"FAIL model against block: {len(failures)} arcs or loads off, {count} arcs ({tolerance})")
    else:
        print(f"PASS model against block: {count} arcs and {len(block.capacitance)} port loads agree ({tolerance})")

    if arguments.summary:
        try:
            write_summary(arguments.summary, arguments.corner, arguments.layout, model, block, derate,
                          arguments.crossing)
        except (TableError, OSError) as error:
            print(f"ERROR compare_views: summary: {error}")
            return 2
        print(f"PASS summary written: {arguments.summary}")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())

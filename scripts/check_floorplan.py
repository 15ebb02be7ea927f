#!/usr/bin/env python3
"""Check a placed sitges_trp DEF against the floorplan rules of the specification."""

import argparse
import json
import math
import os
import re
import sys
import tomllib

from spare_use import SpareError, SpareUse, TIE_MASTER, is_spare

SITE_GRID_UM = 0.005
SIGNAL_LAYERS = ("Metal2", "Metal3", "Metal4", "Metal5")

MATCH_CORE = re.compile(r"^(u_window|g_cost\\?\[\d+\\?\]|u_match)[./]")

# Macro slots: unit, RAM and the edge its pins must face
MACRO_SLOTS = (
    ("u_lower_table", "u_ram_lo", "south", "N"),
    ("u_lower_table", "u_ram_hi", "south", "N"),
    ("u_upper_table", "u_ram_lo", "north", "FS"),
    ("u_upper_table", "u_ram_hi", "north", "FS"),
    ("u_track_table", "u_ram_lo", "north", "FS"),
    ("u_track_table", "u_ram_hi", "north", "FS"),
    ("u_calendar", "u_ram", "west", "E"),
)

# Direction of an outward edge after each DEF orientation
ORIENT = {
    "N": lambda x, y: (x, y),
    "W": lambda x, y: (-y, x),
    "S": lambda x, y: (-x, -y),
    "E": lambda x, y: (y, -x),
    "FN": lambda x, y: (-x, y),
    "FS": lambda x, y: (x, -y),
    "FW": lambda x, y: (y, x),
    "FE": lambda x, y: (-y, -x),
}
EDGE = {"south": (0, -1), "north": (0, 1), "west": (-1, 0), "east": (1, 0)}
EDGE_NAME = {vector: name for name, vector in EDGE.items()}

# Derivative B's slots by arrangement: unit, RAM, edge its pins face and the
# part of the core it stands in
B_ARRANGEMENTS = {
    "stacked": (
        ("u_upper_table", "u_ram_lo", "north", "south-west"),
        ("u_upper_table", "u_ram_hi", "south", "south-west"),
        ("u_lower_table", "u_ram_lo", "north", "south-east"),
        ("u_lower_table", "u_ram_hi", "south", "south-east"),
        ("u_track_table", "u_ram_lo", "north", "north-west"),
        ("u_track_table", "u_ram_hi", "south", "north-west"),
        ("u_calendar", "u_ram", "south", "north-east"),
    ),
    "rows": (
        ("u_lower_table", "u_ram_lo", "south", "north"),
        ("u_lower_table", "u_ram_hi", "south", "north"),
        ("u_upper_table", "u_ram_lo", "north", "south"),
        ("u_upper_table", "u_ram_hi", "north", "south"),
        ("u_track_table", "u_ram_lo", "north", "south"),
        ("u_track_table", "u_ram_hi", "north", "south"),
        ("u_calendar", "u_ram", "west", "south-east"),
    ),
}

# The floorplan takes the first orientation that turns the pins to their
# edge, in this order (R0, MX, MY, R180, R90, R270).
ORIENT_PREFERENCE = ("N", "FS", "FN", "S", "W", "E")

RAW_BUS_PITCH_UM = 0.96
LIMITS = os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "signoff", "sitges_trp.limits.toml")


class Report:
    def __init__(self):
        self.failures = 0
        self.warnings = 0

    def check(self, ok, what, detail=""):
        print(f"{'PASS' if ok else 'FAIL'}  {what}{': ' + detail if detail else ''}")
        if not ok:
            self.failures += 1
        return ok

    def note(self, text):
        print(f"      {text}")

    def warn(self, what, detail=""):
        print(f"WARN  {what}{': ' + detail if detail else ''}")
        self.warnings += 1


# Make variables of the design config

def read_config(path):
    values = {"PDK_ROOT": "/opt/pdk", **os.environ}
    assignment = re.compile(r"^\s*(?:export\s+)?([A-Za-z_][A-Za-z0-9_]*)\s*(\?=|:=|\+=|=)\s*(.*)$")
    lines = open(path).read().replace("\\\n", " ").splitlines()
    settings = {}
    for line in lines:
        line = line.split("#", 1)[0].rstrip()
        match = assignment.match(line)
        if not match:
            continue
        name, operator, value = match.groups()
        value = expand(value.strip(), {**values, **settings})
        # As in make, a conditional setting leaves a value from the
        # environment (B_ARRANGEMENT=rows, say) in place.
        if operator == "?=" and name not in settings and name in os.environ:
            settings[name] = os.environ[name]
        if operator == "?=" and name in settings:
            continue
        if operator == "+=" and name in settings:
            value = settings[name] + " " + value
        settings[name] = value
    return settings


def expand(text, values):
    def substitute(match):
        return values.get(match.group(1), "")
    for _ in range(5):
        text = re.sub(r"\$\(([A-Za-z_][A-Za-z0-9_]*)\)", substitute, text)
    return text


# LEF: sizes, pin directions and pin shapes

def read_lef(path, macros):
    text = open(path).read()
    for match in re.finditer(r"^MACRO (\S+)(.*?)^END \1", text, re.S | re.M):
        name, body = match.groups()
        size = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", body)
        macro = {"size": (float(size.group(1)), float(size.group(2))) if size else (0.0, 0.0),
                 "class": (re.search(r"CLASS\s+(\w+)", body) or [None, ""])[1], "pins": {}}
        for pin in re.finditer(r"PIN (\S+)(.*?)END \1", body, re.S):
            pin_name, pin_body = pin.groups()
            direction = re.search(r"DIRECTION\s+(\w+)", pin_body)
            use = re.search(r"USE\s+(\w+)", pin_body)
            rects = [tuple(map(float, r.split())) for r in re.findall(r"RECT\s+([-\d.\s]+);", pin_body)]
            macro["pins"][pin_name] = {
                "direction": direction.group(1) if direction else "INPUT",
                "use": use.group(1) if use else "SIGNAL",
                "rects": rects,
            }
        macros[name] = macro


# DEF

def read_netlist_cells(path):
    """Masters of the cells in a flat netlist, one entry per instance."""
    with open(path) as stream:
        text = stream.read()
    return re.findall(r"^\s*(sg13g2_\w+|RM_IHPSG13_\w+)\s+\S", text, re.M)


def read_def(path):
    text = open(path).read()
    design = {"components": {}, "pins": {}, "nets": {}, "blockages": [], "regions": {}, "groups": {},
              "special_layers": set(), "wire_layers": set()}
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    design["units"] = units
    die = re.search(r"DIEAREA\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", text)
    design["die"] = tuple(int(v) / units for v in die.groups())

    section = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.S | re.M)
    for entry in section.group(1).split(";"):
        match = re.search(r"-\s+(\S+)\s+(\S+).*?\+\s+(PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)",
                          entry, re.S)
        if match:
            name, master, status, x, y, orient = match.groups()
            design["components"][name] = {"master": master, "status": status,
                                          "x": int(x) / units, "y": int(y) / units, "orient": orient}
        else:
            match = re.search(r"-\s+(\S+)\s+(\S+)", entry)
            if match:
                design["components"][match.group(1)] = {"master": match.group(2), "status": "UNPLACED"}

    section = re.search(r"^PINS \d+ ;(.*?)^END PINS", text, re.S | re.M)
    for entry in section.group(1).split(";\n"):
        match = re.search(r"-\s+(\S+)\s+\+\s+NET\s+(\S+)", entry)
        if not match:
            continue
        pin = {"net": match.group(2), "layers": re.findall(r"\+\s+LAYER\s+(\S+)", entry)}
        direction = re.search(r"\+\s+DIRECTION\s+(\w+)", entry)
        pin["direction"] = direction.group(1) if direction else ""
        pin["use"] = (re.search(r"\+\s+USE\s+(\w+)", entry) or [None, "SIGNAL"])[1]
        place = re.search(r"\+\s+(PLACED|FIXED|FIRM)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", entry)
        if place:
            pin["x"], pin["y"] = int(place.group(2)) / units, int(place.group(3)) / units
        design["pins"][match.group(1)] = pin

    section = re.search(r"^SPECIALNETS \d+ ;(.*?)^END SPECIALNETS", text, re.S | re.M)
    if section:
        design["special_layers"] = set(re.findall(r"(?:ROUTED|NEW|FIXED|COVER|SHIELD)\s+(\S+)\s+\d+",
                                                  section.group(1)))

    section = re.search(r"^NETS \d+ ;(.*?)^END NETS", text, re.S | re.M)
    for entry in section.group(1).split(";\n"):
        match = re.search(r"-\s+(\S+)", entry)
        if not match:
            continue
        routing = entry.find("+ ROUTED")
        head = entry if routing < 0 else entry[:routing]
        if routing >= 0:
            design["wire_layers"].update(re.findall(r"(?:ROUTED|NEW)\s+(\S+)", entry[routing:]))
        connections = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head)
        design["nets"][match.group(1)] = connections

    section = re.search(r"^BLOCKAGES \d+ ;(.*?)^END BLOCKAGES", text, re.S | re.M)
    if section:
        for entry in section.group(1).split(";"):
            if "PLACEMENT" not in entry:
                continue
            rect = re.search(r"RECT\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", entry)
            if rect:
                design["blockages"].append({
                    "rect": tuple(int(v) / units for v in rect.groups()),
                    "soft": "+ SOFT" in entry,
                    "partial": "+ PARTIAL" in entry})

    section = re.search(r"^REGIONS \d+ ;(.*?)^END REGIONS", text, re.S | re.M)
    if section:
        for entry in section.group(1).split(";"):
            match = re.search(r"-\s+(\S+)((?:\s*\(\s*-?\d+\s+-?\d+\s*\)\s*\(\s*-?\d+\s+-?\d+\s*\))+)", entry)
            if match:
                numbers = [int(v) / units for v in re.findall(r"-?\d+", match.group(2))]
                design["regions"][match.group(1)] = [tuple(numbers[i:i + 4]) for i in range(0, len(numbers), 4)]

    section = re.search(r"^GROUPS \d+ ;(.*?)^END GROUPS", text, re.S | re.M)
    if section:
        for entry in section.group(1).split(";"):
            match = re.search(r"-\s+(\S+)(.*?)\+\s+REGION\s+(\S+)", entry, re.S)
            if match:
                design["groups"][match.group(1)] = {"members": match.group(2).split(), "region": match.group(3)}

    core = re.findall(r"^ROW\s+\S+\s+\S+\s+(-?\d+)\s+(-?\d+)\s+\S+\s+DO\s+(\d+)\s+BY\s+(\d+)\s+STEP\s+(\d+)\s+(\d+)",
                      text, re.M)
    design["rows"] = [tuple(int(v) for v in row) for row in core]
    return design


# Geometry helpers

def box_of(component, macros):
    width, height = macros[component["master"]]["size"]
    if component["orient"] in ("E", "W", "FE", "FW"):
        width, height = height, width
    return (component["x"], component["y"], component["x"] + width, component["y"] + height)


def overlap(a, b):
    return a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]


def gap(a, b):
    return max(b[0] - a[2], a[0] - b[2], b[1] - a[3], a[1] - b[3])


def inside(box, outer, slack=1e-6):
    return (box[0] >= outer[0] - slack and box[1] >= outer[1] - slack and
            box[2] <= outer[2] + slack and box[3] <= outer[3] + slack)


def on_grid(value):
    return abs(value / SITE_GRID_UM - round(value / SITE_GRID_UM)) < 1e-6


def pin_edge(macro):
    """Edge of the macro (in R0) that holds every signal pin, or None."""
    width, height = macro["size"]
    edges = set()
    for pin in macro["pins"].values():
        if pin["use"] in ("POWER", "GROUND") or not pin["rects"]:
            continue
        x0 = min(r[0] for r in pin["rects"])
        y0 = min(r[1] for r in pin["rects"])
        x1 = max(r[2] for r in pin["rects"])
        y1 = max(r[3] for r in pin["rects"])
        distances = {"south": y0, "north": height - y1, "west": x0, "east": width - x1}
        edges.add(min(distances, key=distances.get))
    return edges.pop() if len(edges) == 1 else None


# Netlist helpers

class Netlist:
    def __init__(self, design, macros):
        self.design = design
        self.macros = macros
        self.pins_of = {}
        self.net_of_pin = {}
        for net, connections in design["nets"].items():
            for inst, pin in connections:
                self.pins_of.setdefault(net, []).append((inst, pin))
                self.net_of_pin[(inst, pin)] = net

    def direction(self, inst, pin):
        if inst == "PIN":
            return "OUTPUT" if self.design["pins"].get(pin, {}).get("direction") == "INPUT" else "INPUT"
        master = self.macros.get(self.design["components"][inst]["master"], {"pins": {}})
        return master["pins"].get(pin, {}).get("direction", "INPUT")

    def driver(self, net):
        for inst, pin in self.pins_of.get(net, []):
            if self.direction(inst, pin) == "OUTPUT":
                return inst, pin
        return None

    def loads(self, net):
        return [(inst, pin) for inst, pin in self.pins_of.get(net, []) if self.direction(inst, pin) != "OUTPUT"]

    def master(self, inst):
        return self.macros.get(self.design["components"][inst]["master"])

    def signal_pins(self, inst):
        master = self.master(inst)
        return [name for name, pin in master["pins"].items() if pin["use"] not in ("POWER", "GROUND")]

    def is_buffer(self, inst):
        master_name = self.design["components"][inst]["master"]
        return len(self.signal_pins(inst)) == 2 and "tie" not in master_name

    def output_net(self, inst):
        for pin in self.signal_pins(inst):
            if self.master(inst)["pins"][pin]["direction"] == "OUTPUT":
                return self.net_of_pin.get((inst, pin))
        return None

    def input_net(self, inst, pin):
        return self.net_of_pin.get((inst, pin))

    def scan_select(self, inst):
        """Data pin that a multiplexer passes while scan_en is high, or None."""
        net = self.input_net(inst, "S")
        inverted = False
        for _ in range(16):
            driver = self.driver(net) if net else None
            if driver is None:
                return None
            source, pin = driver
            if source == "PIN":
                return ("A0" if inverted else "A1") if pin == "scan_en" else None
            if not self.is_buffer(source):
                return None
            inverted ^= self.design["components"][source]["master"].startswith("sg13g2_inv")
            inputs = [name for name in self.signal_pins(source)
                      if self.master(source)["pins"][name]["direction"] == "INPUT"]
            net = self.input_net(source, inputs[0])
        return None

    def clock_port(self, net):
        for _ in range(64):
            driver = self.driver(net)
            if driver is None:
                return None
            inst, pin = driver
            if inst == "PIN":
                return pin
            master = self.master(inst)
            if "CLK" in master["pins"]:
                net = self.input_net(inst, "CLK")
            elif "A" in master["pins"]:
                net = self.input_net(inst, "A")
            else:
                return None
            if net is None:
                return None
        return None


def check_outline(report, config, design, macros, netlist_cells):
    die = design["die"]
    units = design["units"]
    config_core = tuple(float(v) for v in config["CORE_AREA"].split())
    config_die = tuple(float(v) for v in config["DIE_AREA"].split())
    report.check(all(abs(a - b) < 0.01 for a, b in zip(die, config_die)), "die area as in the config",
                 f"{die[2] - die[0]:.2f} x {die[3] - die[1]:.2f} um")
    rows = design["rows"]
    heights = sorted({row[1] for row in rows})
    row_height = min((b - a for a, b in zip(heights, heights[1:])), default=0) / units
    row_box = (min(r[0] for r in rows) / units, min(r[1] for r in rows) / units,
               max(r[0] + r[2] * r[4] for r in rows) / units, max(r[1] for r in rows) / units + row_height)
    report.check(all(abs(a - b) < 0.01 for a, b in zip(row_box, config_core)), "rows fill the config's core",
                 " ".join(f"{v:.2f}" for v in row_box))
    core = config_core
    width, height = core[2] - core[0], core[3] - core[1]
    aspect = width / height
    target_aspect = float(config.get("CORE_ASPECT", "1.6"))
    report.check(abs(aspect / target_aspect - 1) < 0.01, "core aspect",
                 f"{width:.2f} x {height:.2f} um, {aspect:.3f}:1 (target {target_aspect}:1)")

    core_area = width * height
    macro_area = 0.0
    placed_area = 0.0
    for name, component in design["components"].items():
        master = macros.get(component["master"])
        if master is None:
            continue
        area = master["size"][0] * master["size"][1]
        if master["class"] == "BLOCK":
            macro_area += area
        elif not re.search(r"fill|decap|tap", component["master"]):
            placed_area += area

    # Starting utilization is defined on the synthesized netlist: its cells
    # and macros at their LEF sizes, over the core.
    start_area = 0.0
    start_macro_area = 0.0
    unknown = set()
    for master_name in netlist_cells:
        master = macros.get(master_name)
        if master is None:
            unknown.add(master_name)
            continue
        area = master["size"][0] * master["size"][1]
        if master["class"] == "BLOCK":
            start_macro_area += area
        else:
            start_area += area
    report.check(netlist_cells and not unknown, "synthesized netlist read",
                 f"{len(netlist_cells)} cells" + (f", no LEF for {' '.join(sorted(unknown))}" if unknown else ""))
    target = float(config["TARGET_UTILIZATION"])
    tolerance = float(config["UTILIZATION_TOLERANCE"])
    start = 100 * (start_area + start_macro_area) / core_area
    placed = 100 * (placed_area + macro_area) / core_area
    report.check(abs(start - target) <= tolerance, "starting utilization",
                 f"{start:.2f}% (target {target:.0f} +- {tolerance:.0f}%; synthesized cells "
                 f"{start_area / 1e6:.4f} mm2 and macros {start_macro_area / 1e6:.4f} mm2 over the core)")
    report.note(f"placed utilization {placed:.1f}% with scan flops and the flow's cells; "
                f"cells {placed_area / 1e6:.4f} mm2, macros {macro_area / 1e6:.4f} mm2, core {core_area / 1e6:.4f} mm2")
    return core


def die_area_goal(path):
    try:
        with open(path, "rb") as stream:
            limits = tomllib.load(stream)
    except (OSError, tomllib.TOMLDecodeError) as error:
        return None, str(error)
    for goal in limits.get("goal", []):
        if goal.get("figure") == "die_area_um2" and "max" in goal:
            return float(goal["max"]), ""
    return None, f"no die_area_um2 goal in {path}"


def check_outline_b(report, config, design, core, limits_path):
    """Derivative B's die-area cap, slots and bus lane, from its config."""
    die = design["die"]
    units = design["units"]
    cap, problem = die_area_goal(limits_path)
    if report.check(cap is not None, "die-area goal read", problem or f"at most {cap:,.0f} um2"):
        area = (die[2] - die[0]) * (die[3] - die[1])
        site = design["rows"][0][4] if design["rows"] else 0
        columns = round((core[2] - core[0]) * units / site) if site else 0
        rows = len({row[1] for row in design["rows"]})
        report.check(area <= cap, "die area within the locked goal",
                     f"{area:,.0f} um2, at most {cap:,.0f} um2 ({columns} sites by {rows} rows)")

    arrangement = config.get("B_ARRANGEMENT", "")
    slots = B_ARRANGEMENTS.get(arrangement)
    report.check(slots is not None, "config: arrangement stacked or rows", arrangement)

    # The lane is the core's east strip, its width rounded up to whole sites.
    site_um = design["rows"][0][4] / units if design["rows"] else 0.48
    width = float(config.get("B_LANE_WIDTH", "0"))
    report.check(width > 0, "config: bus lane width", f"{width:g} um")
    lane_x0 = core[2] - math.ceil(width / site_um - 1e-6) * site_um
    return {"slots": slots or (), "lane": (lane_x0, core[1], core[2], core[3])}


def b_macro_slots(plan, edge):
    slots = []
    for unit, ram, facing, _ in plan["slots"]:
        orient = next((name for name in ORIENT_PREFERENCE
                       if edge and EDGE_NAME.get(ORIENT[name](*EDGE[edge])) == facing), None)
        slots.append((unit, ram, facing, orient))
    return tuple(slots)


def check_slots_b(report, config, plan, placed, boxes, core, halo):
    middle = ((core[0] + core[2]) / 2, (core[1] + core[3]) / 2)
    where_of = {(unit, ram): where for unit, ram, _, where in plan["slots"]}
    by_unit = {}
    for name, (_, (unit, ram, facing, _)) in sorted(placed.items()):
        box = boxes[name]
        centre = ((box[0] + box[2]) / 2, (box[1] + box[3]) / 2)
        where = where_of[(unit, ram)]
        ok = True
        if "south" in where:
            ok &= centre[1] < middle[1]
        if "north" in where:
            ok &= centre[1] > middle[1]
        if "west" in where:
            ok &= centre[0] < middle[0]
        if "east" in where:
            ok &= centre[0] > middle[0]
        report.check(ok, f"{name} in the {where} of the core", f"centre ({centre[0]:.1f}, {centre[1]:.1f}) um")
        by_unit.setdefault(unit, []).append((box, facing))

    # A table's two macros either face each other across a channel or stand
    # side by side with their pins to the same edge.
    channel_width = max(halo, float(config.get("B_TABLE_CHANNEL") or 0))
    for unit, members in sorted(by_unit.items()):
        if len(members) != 2:
            continue
        (first, first_facing), (second, second_facing) = sorted(members, key=lambda member: member[0][1])
        if {first_facing, second_facing} == {"north", "south"}:
            channel = second[1] - first[3]
            ok = (first_facing == "north" and channel >= channel_width - 1e-6 and
                  min(first[2], second[2]) > max(first[0], second[0]))
            report.check(ok, f"{unit} macros face each other across a channel",
                         f"{channel:.2f} um (at least {channel_width:g}), lower pins {first_facing}, "
                         f"upper pins {second_facing}")
        else:
            ok = first_facing == second_facing and abs(first[1] - second[1]) < 0.01
            report.check(ok, f"{unit} macros side by side", f"pins {first_facing} and {second_facing}, "
                         f"y {first[1]:.2f} and {second[1]:.2f} um")

    lane = plan["lane"]
    reach = max((box[2] for box in boxes.values()), default=0.0) + halo
    report.check(reach <= lane[0] + 1e-6, "macros and their halos clear of the bus lane",
                 f"east to x {reach:.2f} um, lane from x {lane[0]:.2f} um")
    strip = float(config.get("B_INGRESS_STRIP") or 0)
    if strip > 0:
        lowest = min((box[1] for box in boxes.values()), default=0.0)
        report.check(lowest >= core[1] + strip - 1e-6, f"macros clear of the {strip:g} um ingress strip",
                     f"lowest at y {lowest:.2f} um")


def check_macros(report, config, design, macros, core, netlist, plan=None):
    sram = config["SRAM_NAME"]
    edge = pin_edge(macros[sram])
    report.check(edge is not None, "SRAM signal pins on one edge", f"{edge} in R0")
    halo = float(config["MACRO_PLACE_HALO"].split()[0])
    slots = MACRO_SLOTS if plan is None else b_macro_slots(plan, edge)
    placed = {}
    for name, component in design["components"].items():
        if component["master"] != sram:
            continue
        slot = None
        for unit, ram, facing, orient in slots:
            if re.match(rf"^{unit}[./]{ram}[./]", name):
                slot = (unit, ram, facing, orient)
        if not report.check(slot is not None, f"macro {name} has a floorplan slot"):
            continue
        placed[name] = (component, slot)
    report.check(len(placed) == len(slots) == len(MACRO_SLOTS), "seven macros", f"{len(placed)} found")

    boxes = {}
    for name, (component, (unit, ram, facing, orient)) in sorted(placed.items()):
        box = box_of(component, macros)
        boxes[name] = box
        turned = EDGE_NAME.get(ORIENT[component["orient"]](*EDGE[edge])) if edge else None
        report.check(turned == facing, f"{name} pins face {facing}",
                     f"DEF orientation {component['orient']} turns them {turned}")
        report.check(component["orient"] == orient, f"{name} orientation {orient}", component["orient"])
        report.check(component["status"] == "FIXED", f"{name} fixed", component["status"])
        report.check(on_grid(component["x"]) and on_grid(component["y"]), f"{name} on the manufacturing grid",
                     f"({component['x']:.3f}, {component['y']:.3f})")
        report.check(inside(box, core), f"{name} inside the core")

    read_far = []
    read_count = 0
    for name, (component, slot) in placed.items():
        for pin, info in macros[sram]["pins"].items():
            if info["direction"] != "OUTPUT":
                continue
            net = netlist.net_of_pin.get((name, pin))
            for inst, load in netlist.loads(net) if net else []:
                if inst == "PIN" or load != "D" or "CLK" not in netlist.master(inst)["pins"]:
                    continue
                read_count += 1
                distance = gap(box_of(design["components"][inst], macros), boxes[name])
                if distance > halo + 40:
                    read_far.append(f"{inst} {distance:.0f} um from {name}")
    report.check(read_count > 0 and not read_far, f"SRAM read registers within {halo + 40:g} um of their macro",
                 f"{len(read_far)} of {read_count} farther, such as {read_far[0]}" if read_far else
                 f"{read_count} registers")

    names = sorted(boxes)
    close = [(a, b, gap(boxes[a], boxes[b])) for i, a in enumerate(names) for b in names[i + 1:]
             if gap(boxes[a], boxes[b]) < halo - 1e-6]
    report.check(not close, f"macros at least {halo:g} um apart",
                 f"{close[0][0]} and {close[0][1]} {close[0][2]:.2f} um" if close else "")

    for name, box in sorted(boxes.items()):
        ring = (max(box[0] - halo, core[0]), max(box[1] - halo, core[1]),
                min(box[2] + halo, core[2]), min(box[3] + halo, core[3]))
        covered = any(inside(ring, blockage["rect"], 0.01) and not blockage["soft"]
                      for blockage in design["blockages"])
        report.check(covered, f"{name} has a {halo:g} um halo blockage")

    if plan is not None:
        check_slots_b(report, config, plan, placed, boxes, core, halo)
    return boxes


def check_keepouts(report, config, design, macros, boxes, netlist, plan=None):
    halo = float(config["MACRO_PLACE_HALO"].split()[0])
    intruders = []
    soft_cells = []
    soft_blockages = [b["rect"] for b in design["blockages"] if b["soft"]]
    for name, component in design["components"].items():
        master = macros.get(component["master"])
        if master is None or master["class"] == "BLOCK" or component.get("status") == "UNPLACED":
            continue
        box = box_of(component, macros)
        for macro, macro_box in boxes.items():
            if gap(box, macro_box) < halo - 1e-3:
                intruders.append(f"{name} near {macro}")
        # Fill, decap and antenna cells of the routed layout carry no logic.
        if not re.match(r"sg13g2_(buf|inv|tie|dlygate|fill_|decap_|antennanp)", component["master"]):
            for rect in soft_blockages:
                if overlap(box, rect):
                    soft_cells.append(name)
                    break
    report.check(not intruders, "no cell inside a macro halo",
                 f"{len(intruders)}, such as {intruders[0]}" if intruders else "")
    report.check(not soft_cells, "channels and the bus lane hold only buffers, tie, fill, decap and antenna cells",
                 f"{len(soft_cells)} other cells, such as {soft_cells[0]}" if soft_cells else
                 f"{len(soft_blockages)} soft blockages")

    # Raw-line bus
    reach = float(config.get("RAW_STAGE_REACH", "150"))
    die = design["die"]
    groups = design["groups"]
    if plan is None:
        stages = (("raw_stage1", "raw_in", "west"), ("raw_stage2", "raw_out", "east"))
    else:
        stages = (("raw_stage1", "raw_in", "south"), ("raw_stage2", "raw_out", "north"))
    for stage, port_prefix, pin_side in stages:
        group = groups.get(stage)
        if not report.check(group is not None and group["members"], f"{stage} fence holds the stage"):
            continue
        far = 0.0
        unplaced = 0
        for member in group["members"]:
            component = design["components"].get(member)
            if component is None:
                continue
            if component["status"] == "UNPLACED":
                unplaced += 1
                continue
            box = box_of(component, macros)
            distance = {"west": box[2] - die[0], "east": die[2] - box[0],
                        "south": box[3] - die[1], "north": die[3] - box[1]}[pin_side]
            far = max(far, distance)
        report.check(far <= reach and not unplaced, f"{stage} within {reach:g} um of the {pin_side} pins",
                     f"{len(group['members'])} cells, farthest {far:.1f} um" +
                     (f", {unplaced} unplaced" if unplaced else ""))
        if plan is not None:
            fence = design["regions"].get(group["region"], [])
            report.check(fence and all(inside(box, plan["lane"]) for box in fence), f"{stage} fence in the bus lane",
                         "; ".join(" ".join(f"{v:.2f}" for v in box) for box in fence))

    if plan is not None:
        check_lane_b(report, design, macros, plan)
        return

    fences = [design["regions"][name][0] for name in ("raw_stage1", "raw_stage2") if name in design["regions"]]
    if len(fences) == 2:
        west, east = sorted(fences)
        lane = (west[2], west[1], east[0], west[3])
        match_in_lane = []
        for name, component in design["components"].items():
            if MATCH_CORE.match(name) and component.get("status") != "UNPLACED":
                if overlap(box_of(component, macros), lane):
                    match_in_lane.append(name)
        report.check(not match_in_lane, "match core off the bus lane",
                     f"{len(match_in_lane)} cells in it, such as {match_in_lane[0]}" if match_in_lane else
                     f"lane x {lane[0]:.1f} to {lane[2]:.1f}, y {lane[1]:.1f} to {lane[3]:.1f} um")
        covered = any(inside(lane, blockage["rect"], 0.01) for blockage in design["blockages"])
        report.check(covered, "bus lane under a blockage")
    else:
        report.check(False, "bus lane found", "the raw-line bus fences are missing")


def check_lane_b(report, design, macros, plan):
    fences = [design["regions"][name][0] for name in ("raw_stage1", "raw_stage2") if name in design["regions"]]
    if not report.check(len(fences) == 2, "bus lane found", "" if len(fences) == 2 else
                        "the raw-line bus fences are missing"):
        return
    south, north = sorted(fences, key=lambda box: box[1])
    lane = (plan["lane"][0], south[3], plan["lane"][2], north[1])
    match_in_lane = []
    for name, component in design["components"].items():
        if MATCH_CORE.match(name) and component.get("status") != "UNPLACED":
            if overlap(box_of(component, macros), lane):
                match_in_lane.append(name)
    report.check(not match_in_lane, "match core off the bus lane",
                 f"{len(match_in_lane)} cells in it, such as {match_in_lane[0]}" if match_in_lane else
                 f"lane x {lane[0]:.1f} to {lane[2]:.1f}, y {lane[1]:.1f} to {lane[3]:.1f} um")

    # The lane has no blockage, so that spares may stand in it, and only the
    # logic region kept the logic out of it at global placement. A cell that
    # legalization moved over its edge stays within a cell's width of it.
    edge = 5.0
    inner = (lane[0] + edge, lane[1], lane[2] - edge, lane[3])
    logic_in_lane = []
    edge_cells = 0
    for name, component in design["components"].items():
        master = macros.get(component["master"])
        if master is None or master["class"] == "BLOCK" or component.get("status") == "UNPLACED":
            continue
        if re.match(r"sg13g2_(buf|inv|tie|dlygate|fill_|decap_|antennanp)", component["master"]) \
                or is_spare(name) or re.match(r"^u_raw_pipe[./]", name):
            continue
        box = box_of(component, macros)
        if overlap(box, inner):
            logic_in_lane.append(name)
        elif overlap(box, lane):
            edge_cells += 1
    report.check(not logic_in_lane, "bus lane holds only the bus, buffers, ties, fill, decap, antenna cells and spares",
                 f"{len(logic_in_lane)} other cells more than {edge:g} um inside, such as {logic_in_lane[0]}"
                 if logic_in_lane else f"{edge_cells} cells over its edge by less than {edge:g} um")


def check_pins(report, config, design, boxes):
    die = design["die"]
    width = die[2] - die[0]
    pins = design["pins"]

    def side(pin):
        x, y = pin["x"], pin["y"]
        distances = {"west": x - die[0], "east": die[2] - x, "south": y - die[1], "north": die[3] - y}
        return min(distances, key=distances.get)

    groups = (
        ("up_*", r"^up_", "west"), ("lo_*", r"^lo_", "west"), ("raw_in", r"^raw_in", "west"),
        ("raw_out", r"^raw_out", "east"), ("valve_*", r"^valve_", "east"),
        ("s_axi_*", r"^s_axi_", "north"),
        ("clocks, resets, scan controls", r"^(clk|axi_clk|rst_n|axi_rst_n|scan_en|scan_mode)$", "north"),
        ("scan_in, scan_out", r"^scan_(in|out)", "south"))
    signal_pins = {name: pin for name, pin in pins.items() if pin["use"] not in ("POWER", "GROUND")}
    unplaced = [name for name, pin in signal_pins.items() if "x" not in pin]
    report.check(not unplaced, "every port has a pin", ", ".join(unplaced[:5]))
    grouped = set()
    for label, pattern, expected in groups:
        members = [name for name in signal_pins if re.match(pattern, name) and "x" in signal_pins[name]]
        grouped.update(members)
        wrong = [name for name in members if side(signal_pins[name]) != expected]
        report.check(members and not wrong, f"{label} on the {expected} edge",
                     f"{len(members)} pins" + (f", {len(wrong)} elsewhere such as {wrong[0]}" if wrong else ""))
    stray = [name for name in signal_pins if name not in grouped]
    report.check(not stray, "every port belongs to a group", ", ".join(stray[:5]))

    def span(pattern):
        ys = [pin["y"] for name, pin in signal_pins.items() if re.match(pattern, name) and "x" in pin]
        return (min(ys), max(ys)) if ys else (0.0, 0.0)

    raw = span(r"^raw_in")
    report.check(span(r"^up_")[1] < raw[0], "up_* south of raw_in")
    report.check(span(r"^lo_")[0] > raw[1], "lo_* north of raw_in")
    upper = [box for name, box in boxes.items() if re.match(r"^u_(upper|track)_table", name)]
    lower = [box for name, box in boxes.items() if name.startswith("u_lower_table")]
    if upper and lower:
        halo = float(config["MACRO_PLACE_HALO"].split()[0])
        band = (max(box[3] for box in upper) + halo, min(box[1] for box in lower) - halo)
        northern = band[0] + 2 * (band[1] - band[0]) / 3
        report.check(northern <= raw[0] and raw[1] <= band[1], "raw_in in the northern third of the middle band",
                     f"y {raw[0]:.1f} to {raw[1]:.1f} um, third from {northern:.1f} to {band[1]:.1f} um")
        report.check(span(r"^up_")[1] < band[0], "up_* beside the upper table, below the middle band",
                     f"up to y {span(r'^up_')[1]:.1f} um")
    facing = [name for name, pin in signal_pins.items() if name.startswith("raw_in") and "x" in pin and
              abs(pin["y"] - signal_pins.get(name.replace("raw_in", "raw_out"), {}).get("y", -1e9)) > 0.5]
    report.check(not facing, "raw_out facing raw_in bit for bit", f"{len(facing)} off" if facing else "")
    calendar = [box for name, box in boxes.items() if name.startswith("u_calendar")]
    if calendar:
        report.check(span(r"^valve_")[0] > calendar[0][3], "valve_* north of the calendar")
    north = [pin["x"] for name, pin in signal_pins.items()
             if re.match(r"^(s_axi_|clk$|axi_clk$|rst_n$|axi_rst_n$|scan_en$|scan_mode$)", name) and "x" in pin]
    report.check(north and min(north) > die[0] + width / 2, "north pins in the east part",
                 f"x from {min(north):.1f} um" if north else "")
    south = [pin["x"] for name, pin in signal_pins.items() if name.startswith("scan_") and "x" in pin
             and side(pin) == "south"]
    report.check(south and max(south) < die[0] + width / 4, "scan pins at the west corner",
                 f"x up to {max(south):.1f} um" if south else "")
    layers = {layer for pin in signal_pins.values() for layer in pin["layers"]}
    report.check(layers <= set(SIGNAL_LAYERS), "pins on Metal2 to Metal5", ", ".join(sorted(layers)))


def check_pins_b(report, design, plan):
    die = design["die"]
    pins = design["pins"]
    lane = plan["lane"]

    def side(pin):
        x, y = pin["x"], pin["y"]
        distances = {"west": x - die[0], "east": die[2] - x, "south": y - die[1], "north": die[3] - y}
        return min(distances, key=distances.get)

    groups = (
        ("up_*", r"^up_", "south"), ("lo_*", r"^lo_", "south"), ("raw_in", r"^raw_in", "south"),
        ("raw_out", r"^raw_out", "north"), ("valve_*", r"^valve_", "east"),
        ("s_axi_*", r"^s_axi_", "west"),
        ("clocks, resets, scan controls", r"^(clk|axi_clk|rst_n|axi_rst_n|scan_en|scan_mode)$", "west"),
        ("scan_in, scan_out", r"^scan_(in|out)", "west"))
    signal_pins = {name: pin for name, pin in pins.items() if pin["use"] not in ("POWER", "GROUND")}
    unplaced = [name for name, pin in signal_pins.items() if "x" not in pin]
    report.check(not unplaced, "every port has a pin", ", ".join(unplaced[:5]))
    grouped = set()
    for label, pattern, expected in groups:
        members = [name for name in signal_pins if re.match(pattern, name) and "x" in signal_pins[name]]
        grouped.update(members)
        wrong = [name for name in members if side(signal_pins[name]) != expected]
        report.check(members and not wrong, f"{label} on the {expected} edge",
                     f"{len(members)} pins" + (f", {len(wrong)} elsewhere such as {wrong[0]}" if wrong else ""))
    stray = [name for name in signal_pins if name not in grouped]
    report.check(not stray, "every port belongs to a group", ", ".join(stray[:5]))

    def xs(pattern):
        return [pin["x"] for name, pin in signal_pins.items() if re.match(pattern, name) and "x" in pin]

    up, lo, raw_in, raw_out = xs(r"^up_"), xs(r"^lo_"), xs(r"^raw_in"), xs(r"^raw_out")
    if up and lo and raw_in:
        report.check(max(up) < min(lo), "up_* west of lo_*", f"up_* to x {max(up):.1f}, lo_* from x {min(lo):.1f} um")
        report.check(max(lo) < min(raw_in), "lo_* west of raw_in",
                     f"lo_* to x {max(lo):.1f}, raw_in from x {min(raw_in):.1f} um")
        report.check(max(up + lo) < lane[0], "up_* and lo_* west of the bus lane",
                     f"to x {max(up + lo):.1f} um, lane from x {lane[0]:.1f} um")
    for label, found in (("raw_in", raw_in), ("raw_out", raw_out)):
        if found:
            report.check(lane[0] <= min(found) and max(found) <= lane[2], f"{label} in the bus lane",
                         f"x {min(found):.1f} to {max(found):.1f} um, lane x {lane[0]:.1f} to {lane[2]:.1f} um")

    # Bus bits in index order, one pitch apart
    for prefix in ("raw_in", "raw_out"):
        bits = {}
        for name, pin in signal_pins.items():
            match = re.match(rf"^{prefix}\\?\[(\d+)\\?\]$", name)
            if match and "x" in pin:
                bits[int(match.group(1))] = pin["x"]
        ordered = [bits.get(index) for index in range(96)]
        steps = [b - a for a, b in zip(ordered, ordered[1:]) if a is not None and b is not None]
        packed = (len(bits) == 96 and None not in ordered and
                  all(abs(step - RAW_BUS_PITCH_UM) < 0.005 for step in steps))
        report.check(packed, f"{prefix}[95:0] packed at {RAW_BUS_PITCH_UM:g} um",
                     f"{len(bits)} bits" + (f", span {ordered[-1] - ordered[0]:.2f} um" if packed else
                                            f", steps {min(steps, default=0):.2f} to {max(steps, default=0):.2f} um"))
    facing = [name for name, pin in signal_pins.items() if name.startswith("raw_in") and "x" in pin and
              abs(pin["x"] - signal_pins.get(name.replace("raw_in", "raw_out"), {}).get("x", -1e9)) > 0.5]
    report.check(raw_in and not facing, "raw_out facing raw_in bit for bit", f"{len(facing)} off" if facing else "")
    layers = {layer for pin in signal_pins.values() for layer in pin["layers"]}
    report.check(layers <= set(SIGNAL_LAYERS), "pins on Metal2 to Metal5", ", ".join(sorted(layers)))


def asynchronous_ports(netlist):
    ports = set()
    for name, pin in netlist.design["pins"].items():
        if pin.get("direction") != "INPUT":
            continue
        frontier = [pin["net"]]
        for _ in range(4):
            following = []
            for net in frontier:
                for inst, load in netlist.loads(net):
                    if inst == "PIN":
                        continue
                    if load in ("RESET_B", "SET_B"):
                        ports.add(name)
                    master = netlist.master(inst)
                    if master and master["class"] != "BLOCK" and "CLK" not in master["pins"]:
                        out = netlist.output_net(inst)
                        if out:
                            following.append(out)
            frontier = following
    return ports


def first_stage(netlist, inst, clock, clock_of, async_ports):
    frontier = [netlist.input_net(inst, "D")]
    sources = 0
    for _ in range(3):
        following = []
        for net in frontier:
            if net is None:
                continue
            driver = netlist.driver(net)
            if driver is None:
                continue
            source, pin = driver
            if source == "PIN":
                if pin not in async_ports:
                    return False
                sources += 1
                continue
            master_name = netlist.design["components"][source]["master"]
            master = netlist.master(source)
            if "tie" in master_name:
                sources += 1
            elif source in clock_of:
                if clock_of[source] == clock:
                    return False
                sources += 1
            elif "CLK" in master["pins"] or master["class"] == "BLOCK":
                return False
            else:
                following += [netlist.input_net(source, p) for p in netlist.signal_pins(source)
                              if master["pins"][p]["direction"] == "INPUT"]
        frontier = following
    return not [net for net in frontier if net] and sources > 0


def spare_use(design, list_path):
    tie_nets = {net for net, connections in design["nets"].items()
                if any(inst != "PIN" and TIE_MASTER.match(design["components"].get(inst, {}).get("master", ""))
                       for inst, _ in connections)}
    pins = {}
    for net, connections in design["nets"].items():
        for inst, pin in connections:
            if is_spare(inst):
                pins.setdefault(inst, {})[pin] = net
    spares = {name: (component["master"], pins.get(name, {})) for name, component in design["components"].items()
              if is_spare(name)}
    return SpareUse(spares, tie_nets, list_path)


def check_scan(report, config, design, netlist, spares):
    clocks = config["SCAN_CLOCKS"].split()
    report.check(len(clocks) == 8 and clocks[7] == "axi_clk" and set(clocks[:7]) == {"clk"},
                 "config: 8 chains, 0 to 6 on clk, 7 on axi_clk", " ".join(clocks))
    flops = {name for name, component in design["components"].items()
             if component["master"] in netlist.macros and "SCD" in netlist.macros[component["master"]]["pins"]}
    clock_of = {}
    for flop in flops:
        clock_of[flop] = netlist.clock_port(netlist.input_net(flop, "CLK"))
    async_ports = asynchronous_ports(netlist)

    # A flop without a scan input joins a chain through a multiplexer on its
    # D pin that scan_en switches to the chain.
    path_cells = set()

    def scan_loads(net):
        found = []
        frontier = [net]
        for _ in range(16):
            following = []
            for current in frontier:
                for inst, pin in netlist.loads(current):
                    if inst == "PIN":
                        found.append(("PIN", pin))
                    elif pin == "SCD":
                        found.append((inst, pin))
                    elif netlist.is_buffer(inst):
                        following.append(netlist.output_net(inst))
                    elif pin in ("A0", "A1") and "S" in netlist.master(inst)["pins"] \
                            and netlist.scan_select(inst) == pin:
                        muxed = [(flop, load) for flop, load in netlist.loads(netlist.output_net(inst))
                                 if flop != "PIN" and load == "D" and "CLK" in netlist.master(flop)["pins"]]
                        found += muxed
                        if muxed:
                            path_cells.add(inst)
            frontier = [n for n in following if n]
        return found

    seen = set()
    lengths = []
    for index, clock in enumerate(clocks):
        start = design["pins"].get(f"scan_in[{index}]")
        end = f"scan_out[{index}]"
        if not report.check(start is not None, f"chain {index} has scan_in[{index}]"):
            continue
        chain = []
        net = start["net"]
        ended = False
        problem = ""
        while True:
            loads = [load for load in scan_loads(net) if load[0] != "PIN" or load[1] == end]
            flop_loads = [load for load in loads if load[0] != "PIN"]
            if any(load == ("PIN", end) for load in loads) and not flop_loads:
                ended = True
                break
            if len(flop_loads) != 1:
                problem = f"{len(flop_loads)} scan inputs after {chain[-1] if chain else 'scan_in'}"
                break
            flop = flop_loads[0][0]
            if flop in seen:
                problem = f"{flop} is in two chains"
                break
            seen.add(flop)
            chain.append(flop)
            if flop not in clock_of:
                clock_of[flop] = netlist.clock_port(netlist.input_net(flop, "CLK"))
            net = netlist.input_net(flop, "Q")
        if not report.check(ended, f"chain {index} runs from scan_in[{index}] to {end}", problem):
            continue
        mixed = sorted({clock_of[flop] for flop in chain} - {clock})
        report.check(not mixed, f"chain {index} only on {clock}", f"{len(chain)} flops" +
                     (f", also {', '.join(str(m) for m in mixed)}" if mixed else ""))
        last = chain[-1] if chain else None
        report.check(last is not None and not first_stage(netlist, last, clock, clock_of, async_ports),
                     f"chain {index} ends on no synchronizer first stage", str(last))
        lengths.append(len(chain))
    left = flops - seen
    report.check(not left, "every scan flop is in a chain", f"{len(left)} left, such as {sorted(left)[0]}" if left else
                 f"{len(seen)} flops")
    clk_lengths = lengths[:7]
    if len(clk_lengths) == 7:
        report.check(max(clk_lengths) - min(clk_lengths) <= max(2, 0.02 * max(clk_lengths)),
                     "clk chains balanced", f"{min(clk_lengths)} to {max(clk_lengths)} flops")

    # Spares in the chains
    # A used spare flop may stand in a chain and a free spare never may. A
    # used spare flop out of every chain is no fault of the layout, but its
    # register is lost to the scan test, so each one is named.
    for error in spares.errors:
        report.check(False, "used-spare list agrees with the layout", error)
    if not spares.errors:
        report.check(True, "used-spare list agrees with the layout",
                     f"{len(spares.used)} used, {len(spares.free)} free ({spares.source()})")
    free_in_chains = sorted(name for name in seen | path_cells if name in spares.free)
    report.check(not free_in_chains, "no free spare in a chain",
                 f"{len(free_in_chains)}, such as {free_in_chains[0]}" if free_in_chains else "")
    used_flops = sorted(name for name in spares.used if "CLK" in netlist.master(name)["pins"])
    chained = [name for name in used_flops if name in seen]
    report.note(f"used spare flops: {len(used_flops)}, {len(chained)} of them in a chain")
    for name in used_flops:
        if name not in seen:
            report.warn(f"{name} is not in a chain", f"used spare flop {spares.describe(name)}")


def check_layers(report, config, design):
    report.check(config.get("MIN_ROUTING_LAYER") == "Metal2" and config.get("MAX_ROUTING_LAYER") == "Metal5",
                 "signal routing on Metal2 to Metal5",
                 f"{config.get('MIN_ROUTING_LAYER')} to {config.get('MAX_ROUTING_LAYER')}")
    placer_layers = set(config.get("IO_PLACER_H", "").split() + config.get("IO_PLACER_V", "").split())
    report.check(placer_layers <= set(SIGNAL_LAYERS), "pin placer layers within Metal2 to Metal5",
                 " ".join(sorted(placer_layers)))
    uses = [name for name, value in config.items() if "TopMetal2" in value]
    report.check(not uses, "no setting names TopMetal2", ", ".join(uses))
    top2 = "TopMetal2" in design["special_layers"] or "TopMetal2" in design["wire_layers"]
    report.check(not top2, "nothing drawn on TopMetal2")
    fills = config.get("FILL_CELLS", "").split()
    report.check([cell for cell in fills if "decap" in cell], "fill with decap cells", " ".join(fills))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file", help="placed DEF")
    parser.add_argument("config", help="layout config (flow/config.mk, or flow/config_b.mk for derivative B)")
    parser.add_argument("netlist", help="synthesized netlist")
    parser.add_argument("--lef", action="append", default=[], help="extra LEF (default: platform and SRAM LEFs)")
    parser.add_argument("--used-spares", metavar="FILE",
                        help="used-spare list (instance,function,register); without it every spare must be free")
    parser.add_argument("--only", choices=("scan",), help="run only this group of checks")
    parser.add_argument("--limits", default=LIMITS,
                        help="sign-off limits holding the die-area goal (derivative B's config only)")
    args = parser.parse_args()

    report = Report()
    config = read_config(args.config)
    flow_home = os.environ.get("FLOW_HOME", "/opt/orfs/flow")
    lefs = [os.path.join(flow_home, "platforms/ihp-sg13g2/lef/sg13g2_stdcell.lef")]
    lefs += config.get("ADDITIONAL_LEFS", "").split() + args.lef
    macros = {}
    for lef in lefs:
        if not report.check(os.path.exists(lef), f"LEF {lef} readable"):
            return 1
        read_lef(lef, macros)
    design = read_def(args.def_file)
    netlist = Netlist(design, macros)
    try:
        spares = spare_use(design, args.used_spares)
    except SpareError as error:
        report.check(False, "used-spare list read", str(error))
        return 1

    if args.only != "scan":
        core = check_outline(report, config, design, macros, read_netlist_cells(args.netlist))
        if "B_ARRANGEMENT" in config:
            plan = check_outline_b(report, config, design, core, args.limits)
            boxes = check_macros(report, config, design, macros, core, netlist, plan)
            check_keepouts(report, config, design, macros, boxes, netlist, plan)
            check_pins_b(report, design, plan)
        else:
            boxes = check_macros(report, config, design, macros, core, netlist)
            check_keepouts(report, config, design, macros, boxes, netlist)
            check_pins(report, config, design, boxes)
    check_scan(report, config, design, netlist, spares)
    if args.only != "scan":
        check_layers(report, config, design)

    print(f"{'FAILED' if report.failures else 'PASSED'}: {report.failures} failure(s), {report.warnings} warning(s)")
    return 1 if report.failures else 0


if __name__ == "__main__":
    sys.exit(main())

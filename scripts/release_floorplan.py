#!/usr/bin/env python3
"""Outline, pins, pin order and macro positions of a layout against those of a release."""

import argparse
import json
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from pin_order import InputError, placed_shapes, read_def  # noqa: E402

MACRO = "RM_IHPSG13_2P_256x32_c2_bm_bist"


def read_macros(path):
    # COMPONENTS entries of the macro: name, master, placement, origin, orientation
    macros = {}
    section = False
    entry = []
    with open(path, errors="replace") as handle:
        for line in handle:
            text = line.strip()
            if re.match(r"COMPONENTS\s+\d+\s*;", text):
                section = True
                continue
            if not section:
                continue
            if text.startswith("END COMPONENTS"):
                break
            entry.append(text)
            if not text.endswith(";"):
                continue
            words = " ".join(entry).split()
            entry = []
            if len(words) < 3 or words[0] != "-" or words[2] != MACRO:
                continue
            found = re.search(r"\+\s+(PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", " ".join(words))
            if not found:
                raise InputError(f"{os.path.basename(path)}: macro {words[1]} is not placed")
            macros[words[1]] = {"status": found.group(1), "x": int(found.group(2)), "y": int(found.group(3)),
                                "orient": found.group(4)}
    if not section:
        raise InputError(f"{os.path.basename(path)}: no COMPONENTS section")
    return macros


def edge_of(box, die):
    x0, y0, x1, y1 = box
    die_x0, die_y0, die_x1, die_y1 = die
    if x0 <= die_x0:
        return "west"
    if x1 >= die_x1:
        return "east"
    if y1 >= die_y1:
        return "north"
    if y0 <= die_y0:
        return "south"
    return "inside"


def floorplan(path):
    design = read_def(path)
    pins = {}
    for pin in design["pins"]:
        shapes = [list(shape) for shape in placed_shapes(pin)]
        pins[pin["def_name"]] = {"direction": pin.get("direction"), "use": pin.get("use"),
                                 "shapes": sorted(shapes)}
    # Pin order: signal pins along each edge, west and east from south to
    # north, north and south from west to east
    order = {}
    for name, pin in pins.items():
        if pin["use"] in ("POWER", "GROUND") or not pin["shapes"]:
            continue
        _, x0, y0, x1, y1 = pin["shapes"][0]
        edge = edge_of((x0, y0, x1, y1), design["die"])
        along = (y0 + y1) if edge in ("west", "east", "inside") else (x0 + x1)
        order.setdefault(edge, []).append((along, name))
    return {
        "design": design["name"],
        "units": design["units"],
        "die": list(design["die"]),
        "pins": pins,
        "pin_order": {edge: [name for _, name in sorted(entries)] for edge, entries in sorted(order.items())},
        "macros": read_macros(path),
    }


def differences(reference, current):
    found = []
    for key in ("design", "units", "die"):
        if reference[key] != current[key]:
            found.append(f"{key}: {reference[key]} in the release, {current[key]} here")
    for name in sorted(set(reference["pins"]) | set(current["pins"])):
        old = reference["pins"].get(name)
        new = current["pins"].get(name)
        if old is None:
            found.append(f"pin {name}: not in the release")
        elif new is None:
            found.append(f"pin {name}: missing")
        elif old != new:
            found.append(f"pin {name}: {old} in the release, {new} here")
    for edge in sorted(set(reference["pin_order"]) | set(current["pin_order"])):
        if reference["pin_order"].get(edge) != current["pin_order"].get(edge):
            found.append(f"pin order on the {edge} edge differs")
    for name in sorted(set(reference["macros"]) | set(current["macros"])):
        old = reference["macros"].get(name)
        new = current["macros"].get(name)
        if old != new:
            found.append(f"macro {name}: {old} in the release, {new} here")
    return found


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file", metavar="DEF", help="final DEF of the layout")
    parser.add_argument("--reference", required=True, help="the release's floorplan (JSON)")
    parser.add_argument("--write", metavar="RELEASE",
                        help="write the reference from this DEF, naming the release and run, instead of checking")
    arguments = parser.parse_args()

    try:
        current = floorplan(arguments.def_file)
    except (OSError, InputError) as error:
        print(f"release floorplan: {error}")
        return 1

    if arguments.write:
        current = {"generated_by": "scripts/release_floorplan.py --write", "release": arguments.write, **current}
        with open(arguments.reference, "w") as stream:
            json.dump(current, stream, indent=1, sort_keys=True)
            stream.write("\n")
        print(f"release floorplan: wrote {arguments.reference} ({len(current['pins'])} pins, "
              f"{len(current['macros'])} macros)")
        return 0

    try:
        with open(arguments.reference) as stream:
            reference = json.load(stream)
    except (OSError, ValueError) as error:
        print(f"release floorplan: cannot read {arguments.reference} ({error})")
        return 1
    if not reference.get("pins") or not reference.get("macros"):
        print(f"release floorplan: {arguments.reference} holds no pins or no macros")
        return 1

    found = differences(reference, current)
    for line in found:
        print(f"release floorplan: {line}")
    summary = (f"{len(current['pins'])} pins, {sum(len(names) for names in current['pin_order'].values())} "
               f"in order, {len(current['macros'])} macros, die {current['die']}")
    if found:
        print(f"release floorplan: FAIL, {len(found)} differences from {reference.get('release')}")
        return 1
    print(f"release floorplan: PASS, equal to {reference.get('release')} ({summary})")
    return 0


if __name__ == "__main__":
    sys.exit(main())

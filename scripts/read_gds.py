#!/usr/bin/env python3
"""Read the hand-off GDS of sitges_trp back in KLayout and check its cell, outline and layers."""

import argparse
import re
import sys
import xml.etree.ElementTree as ElementTree

import klayout.db as db

EXPECTED = ("Metal1", "Via1", "Metal2", "Via2", "Metal3", "Via3", "Metal4", "Via4", "Metal5",
            "TopVia1", "TopMetal1")
# The chip routes on TopMetal2 above the block.
CHIP_LAYER = "TopMetal2"


class CheckError(Exception):
    pass


def kit_layers(path):
    """{'Metal1.drawing': (8, 0), ...} from the kit's KLayout layer properties."""
    try:
        root = ElementTree.parse(path).getroot()
    except (OSError, ElementTree.ParseError) as error:
        raise CheckError(f"{path}: {error}") from error
    layers = {}
    for properties in root.iter("properties"):
        name = properties.findtext("name")
        source = properties.findtext("source")
        if not name or not source:
            continue
        match = re.fullmatch(r"\s*(\d+)/(\d+)(@\d+)?\s*", source)
        if match:
            layers[name.strip()] = (int(match.group(1)), int(match.group(2)))
    if not layers:
        raise CheckError(f"{path}: no layers with a layer/datatype source")
    return layers


def def_die(path):
    """Die rectangle of a DEF in microns, from its header."""
    units = None
    try:
        with open(path) as stream:
            for line in stream:
                match = re.match(r"\s*UNITS\s+DISTANCE\s+MICRONS\s+(\d+)", line)
                if match:
                    units = int(match.group(1))
                match = re.match(r"\s*DIEAREA\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*;", line)
                if match:
                    if units is None:
                        break
                    return tuple(int(value) / units for value in match.groups())
    except OSError as error:
        raise CheckError(f"{path}: {error.strerror}") from error
    raise CheckError(f"{path}: no UNITS and rectangular DIEAREA")


def has_shapes(cell, layer_index):
    return not cell.begin_shapes_rec(layer_index).at_end()


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--gds", required=True)
    parser.add_argument("--def", dest="def_file", required=True, help="DEF that gives the die")
    parser.add_argument("--layers", required=True, help="the kit's KLayout layer properties (.lyp)")
    parser.add_argument("--top", default="sitges_trp")
    arguments = parser.parse_args()

    try:
        layers = kit_layers(arguments.layers)
        die = def_die(arguments.def_file)
        for name in EXPECTED + (CHIP_LAYER,):
            if f"{name}.drawing" not in layers:
                raise CheckError(f"{arguments.layers} has no {name}.drawing")
        layout = db.Layout()
        layout.read(arguments.gds)
    except (CheckError, RuntimeError) as error:
        print(f"ERROR read_gds: {error}")
        return 2

    failures = 0

    def verdict(passed, check, detail):
        nonlocal failures
        print(f"{'PASS' if passed else 'FAIL'} gds {check}: {detail}")
        failures += 0 if passed else 1

    tops = [cell.name for cell in layout.top_cells()]
    verdict(tops == [arguments.top], "top cell", f"top cells {', '.join(tops) or 'none'}")
    top = layout.cell(arguments.top)
    if top is None:
        print(f"FAIL gds: no cell {arguments.top}, nothing more is checked")
        return 1

    box = top.dbbox()
    found = (box.left, box.bottom, box.right, box.top)
    verdict(all(abs(a - b) < layout.dbu / 2 for a, b in zip(found, die)), "outline",
            "bounding box {:.3f} {:.3f} {:.3f} {:.3f}, die {:.3f} {:.3f} {:.3f} {:.3f} um".format(*found, *die))

    indexes = {(layout.get_info(index).layer, layout.get_info(index).datatype): index
               for index in layout.layer_indexes()}
    absent = [name for name in EXPECTED
              if layers[f"{name}.drawing"] not in indexes
              or not has_shapes(top, indexes[layers[f"{name}.drawing"]])]
    verdict(not absent, "layers", f"{len(EXPECTED) - len(absent)} of {len(EXPECTED)} expected drawing layers "
            f"hold shapes{', missing ' + ' '.join(absent) if absent else ''}")

    chip_number = layers[f"{CHIP_LAYER}.drawing"][0]
    used = sorted(f"{number}/{datatype}" for (number, datatype), index in indexes.items()
                  if number == chip_number and has_shapes(top, index))
    verdict(not used, CHIP_LAYER, f"shapes on {' '.join(used)}" if used else f"no shape on layer {chip_number}")

    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())

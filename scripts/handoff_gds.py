#!/usr/bin/env python3
"""Hand-off copy of the final GDS, written by KLayout without timestamps."""

import argparse
import sys

import klayout.db as db


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("source", help="final GDS, as the layout flow wrote it")
    parser.add_argument("output", help="hand-off GDS")
    parser.add_argument("--top", default="sitges_trp", help="the one top cell expected")
    args = parser.parse_args()

    layout = db.Layout()
    try:
        layout.read(args.source)
    except RuntimeError as error:
        print(f"ERROR handoff gds: {args.source}: {error}")
        return 1
    tops = [cell.name for cell in layout.top_cells()]
    if tops != [args.top]:
        print(f"ERROR handoff gds: {args.source} has top cells {tops}, expected {args.top}")
        return 1

    # The library header and every structure carry a build time by default,
    # which is the only part of the stream that changes between rebuilds of
    # the same layout. With timestamps off KLayout writes zeros there.
    options = db.SaveLayoutOptions()
    options.format = "GDS2"
    options.gds2_write_timestamps = False
    layout.write(args.output, options)
    print(f"handoff gds: {args.output}, {layout.cells()} cells, dbu {layout.dbu:g} um, no timestamps")
    return 0


if __name__ == "__main__":
    sys.exit(main())

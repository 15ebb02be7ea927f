#!/usr/bin/env python3
"""Layer-by-layer XOR of two GDS files of one layout in KLayout; a difference fails unless its layer may change."""

import argparse
import collections
import csv
import sys

import klayout.db as db

from read_gds import CheckError, kit_layers


class XorError(Exception):
    pass


def read(path, top_name):
    layout = db.Layout()
    try:
        layout.read(path)
    except RuntimeError as error:
        raise XorError(f"{path}: {error}") from error
    tops = layout.top_cells()
    if [cell.name for cell in tops] != [top_name]:
        raise XorError(f"{path}: top cells {[cell.name for cell in tops]}, expected {top_name}")
    return layout, tops[0]


def layer_indexes(layout):
    return {(layout.get_info(index).layer, layout.get_info(index).datatype): index
            for index in layout.layer_indexes()}


def region(top, index, store):
    if index is None:
        return db.Region()
    return db.Region(top.begin_shapes_rec(index), store)


def labels(top, index):
    if index is None:
        return collections.Counter()
    texts = db.Texts(top.begin_shapes_rec(index))
    return collections.Counter((text.string, text.x, text.y) for text in texts.each())


def layer_names(path):
    """{(8, 0): 'Metal1.drawing', ...} from the kit's layer properties."""
    try:
        layers = kit_layers(path)
    except CheckError as error:
        raise XorError(str(error)) from error
    return {source: name for name, source in layers.items()}


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("reference", help="GDS that the sign-off read")
    parser.add_argument("candidate", help="GDS compared with it")
    parser.add_argument("--top", default="sitges_trp", help="top cell of both")
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--layers", help="the kit's KLayout layer properties (.lyp), to name each layer")
    parser.add_argument("--may-change", nargs="+", default=[], metavar="LAYER",
                        help="kit layers (every purpose) whose differences are listed, not failed; needs --layers")
    parser.add_argument("--table", help="CSV of the layers whose XOR is not empty")
    args = parser.parse_args()

    try:
        names = layer_names(args.layers) if args.layers else {}
        if args.may_change:
            if not args.layers:
                raise XorError("--may-change needs --layers")
            unknown = sorted(set(args.may_change) - {name.split(".")[0] for name in names.values()})
            if unknown:
                raise XorError(f"{args.layers} has no layer {' '.join(unknown)}")
        reference, reference_top = read(args.reference, args.top)
        candidate, candidate_top = read(args.candidate, args.top)
    except XorError as error:
        print(f"ERROR gds xor: {error}")
        return 2
    if abs(reference.dbu - candidate.dbu) > 1e-12:
        print(f"FAIL gds xor: database unit {candidate.dbu:g} um, the reference has {reference.dbu:g} um")
        return 1

    # Hierarchical booleans, so that each cell's shapes are taken once
    store = db.DeepShapeStore()
    store.threads = args.threads
    reference_layers = layer_indexes(reference)
    candidate_layers = layer_indexes(candidate)
    failures = 0
    label_count = 0
    changed = []
    for key in sorted(set(reference_layers) | set(candidate_layers)):
        name = f"{key[0]}/{key[1]}"
        kit_name = names.get(key, "")
        if kit_name:
            name += f" {kit_name}"
        allowed = kit_name.split(".")[0] in args.may_change
        verdict = "CHANGED" if allowed else "FAIL"
        if key not in reference_layers or key not in candidate_layers:
            side = "reference" if key in reference_layers else "candidate"
            print(f"NOTE layer {name} is in the {side} only")
        left = region(reference_top, reference_layers.get(key), store)
        right = region(candidate_top, candidate_layers.get(key), store)
        difference = left ^ right
        polygons = 0
        area = 0.0
        if difference.is_empty():
            print(f"layer {name}: XOR empty")
        else:
            box = difference.bbox().to_dtype(reference.dbu)
            polygons = difference.count()
            area = difference.area() * reference.dbu ** 2
            print(f"{verdict} layer {name}: XOR has {polygons} polygons, {area:.3f} um2 within {box}")
            failures += 0 if allowed else 1

        # Labels are not polygons, so they are compared as a list
        left_labels = labels(reference_top, reference_layers.get(key))
        right_labels = labels(candidate_top, candidate_layers.get(key))
        label_count += sum(left_labels.values())
        moved_count = 0
        if left_labels != right_labels:
            moved = (left_labels - right_labels) + (right_labels - left_labels)
            moved_count = sum(moved.values())
            first = sorted(moved)[0]
            print(f"{verdict} layer {name}: {moved_count} labels differ, first '{first[0]}' "
                  f"at ({first[1] * reference.dbu:g}, {first[2] * reference.dbu:g})")
            failures += 0 if allowed else 1
        if polygons or moved_count:
            changed.append((key, kit_name, polygons, area, moved_count, allowed))

    if args.table:
        with open(args.table, "w", newline="") as stream:
            writer = csv.writer(stream, lineterminator="\n")
            writer.writerow(["layer", "datatype", "name", "xor_polygons", "xor_area_um2", "labels_differing",
                             "may_change"])
            for key, kit_name, polygons, area, moved_count, allowed in changed:
                writer.writerow([*key, kit_name, polygons, f"{area:.3f}", moved_count, "yes" if allowed else "no"])

    layer_total = len(set(reference_layers) | set(candidate_layers))
    scope = f" outside {' '.join(args.may_change)}" if args.may_change else ""
    if failures:
        print(f"FAIL gds xor: {failures} differences{scope} in {layer_total} layers of {args.candidate} "
              f"against {args.reference}")
        return 1
    if changed:
        print(f"PASS gds xor: {layer_total} layers, {len(changed)} changed, each on {' '.join(args.may_change)}, "
              f"every other XOR empty ({args.candidate} against {args.reference})")
        return 0
    print(f"PASS gds xor: {layer_total} layers, every XOR empty, {label_count} labels equal "
          f"({args.candidate} against {args.reference})")
    return 0


if __name__ == "__main__":
    sys.exit(main())

#!/usr/bin/env python3
"""Layer-by-layer XOR of two GDS files of one layout in KLayout; any difference fails."""

import argparse
import collections
import sys

import klayout.db as db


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


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("reference", help="GDS that the sign-off read")
    parser.add_argument("candidate", help="GDS compared with it")
    parser.add_argument("--top", default="sitges_trp", help="top cell of both")
    parser.add_argument("--threads", type=int, default=4)
    args = parser.parse_args()

    try:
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
    for key in sorted(set(reference_layers) | set(candidate_layers)):
        name = f"{key[0]}/{key[1]}"
        if key not in reference_layers or key not in candidate_layers:
            side = "reference" if key in reference_layers else "candidate"
            print(f"NOTE layer {name} is in the {side} only")
        left = region(reference_top, reference_layers.get(key), store)
        right = region(candidate_top, candidate_layers.get(key), store)
        difference = left ^ right
        if difference.is_empty():
            print(f"layer {name}: XOR empty")
        else:
            box = difference.bbox().to_dtype(reference.dbu)
            print(f"FAIL layer {name}: XOR has {difference.count()} polygons within {box}")
            failures += 1

        # Labels are not polygons, so they are compared as a list
        left_labels = labels(reference_top, reference_layers.get(key))
        right_labels = labels(candidate_top, candidate_layers.get(key))
        label_count += sum(left_labels.values())
        if left_labels != right_labels:
            moved = (left_labels - right_labels) + (right_labels - left_labels)
            first = sorted(moved)[0]
            print(f"FAIL layer {name}: {sum(moved.values())} labels differ, first '{first[0]}' "
                  f"at ({first[1] * reference.dbu:g}, {first[2] * reference.dbu:g})")
            failures += 1

    layer_total = len(set(reference_layers) | set(candidate_layers))
    if failures:
        print(f"FAIL gds xor: {failures} differences in {layer_total} layers of {args.candidate} "
              f"against {args.reference}")
        return 1
    print(f"PASS gds xor: {layer_total} layers, every XOR empty, {label_count} labels equal "
          f"({args.candidate} against {args.reference})")
    return 0


if __name__ == "__main__":
    sys.exit(main())

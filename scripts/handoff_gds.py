#!/usr/bin/env python3
"""Check that the engine's hand-off GDS holds every slice, each drawn in full as in the slice's own GDS."""

import argparse
import sys

import klayout.db as db


def top_cell(layout, path):
    tops = layout.top_cells()
    if len(tops) != 1:
        raise ValueError("%s has %d top cells" % (path, len(tops)))
    return tops[0]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("engine_gds")
    parser.add_argument("slice_gds")
    parser.add_argument("--cell", default="enc_slice")
    parser.add_argument("--count", type=int, default=8, help="slices placed by the floorplan")
    args = parser.parse_args()

    results = []
    try:
        engine = db.Layout()
        engine.read(args.engine_gds)
        block = db.Layout()
        block.read(args.slice_gds)
        engine_top = top_cell(engine, args.engine_gds)
        slice_top = top_cell(block, args.slice_gds)
    except (RuntimeError, ValueError) as error:
        print("Error: %s" % error)
        print("0 passed, 1 failed")
        return 1

    results.append((engine_top.name == "enc_engine", "engine GDS top cell %s" % engine_top.name))
    results.append((slice_top.name == args.cell, "slice GDS top cell %s" % slice_top.name))

    # slice instances at any depth
    inside = engine.cell_by_name(args.cell) if engine.has_cell(args.cell) else None
    placed = 0
    if inside is not None:
        iterator = engine_top.begin_instances_rec()
        while not iterator.at_end():
            if iterator.inst_cell().cell_index() == inside:
                placed += 1
            iterator.next()
    results.append((placed == args.count, "%d instances of %s in the engine GDS, %d expected" % (placed, args.cell, args.count)))

    # the merged slice must be the full layout, not an abstract or an empty box
    if inside is not None:
        merged = engine.cell(inside)
        same_box = merged.bbox().to_dtype(engine.dbu) == slice_top.bbox().to_dtype(block.dbu)
        merged_count = merged.child_instances()
        own_count = slice_top.child_instances()
        merged_shapes = sum(merged.shapes(layer).size() for layer in engine.layer_indexes())
        own_shapes = sum(slice_top.shapes(layer).size() for layer in block.layer_indexes())
        results.append((same_box and merged_count == own_count and merged_shapes == own_shapes and own_count > 0,
                        "%s in the engine: %s box, %d instances and %d shapes; in its own GDS %d and %d" % (
                            args.cell, "the same" if same_box else "another", merged_count, merged_shapes,
                            own_count, own_shapes)))
    else:
        results.append((False, "no cell %s in the engine GDS" % args.cell))

    for passed, text in results:
        print("%s  %s" % ("pass" if passed else "FAIL", text))
    failed = sum(1 for passed, _ in results if not passed)
    print("gds: %d passed, %d failed" % (len(results) - failed, failed))
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())

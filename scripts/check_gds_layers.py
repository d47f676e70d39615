#!/usr/bin/env python3
# ============================================================================
# check_gds_layers.py
# No shape of the block on TopMetal2
# ============================================================================

import argparse
import sys

import klayout.db as kdb

FORBIDDEN = "TopMetal2"


def read_layer_map(path):
    """Layer and datatype numbers by layer name, from a stream layer map."""
    numbers = {}
    with open(path) as stream:
        for line in stream:
            fields = line.split("#", 1)[0].split()
            if len(fields) < 4:
                continue
            name = fields[1].split("/")[0] if fields[0] == "NAME" else fields[0]
            try:
                layer, datatype = int(fields[-2]), int(fields[-1])
            except ValueError:
                continue
            numbers.setdefault(name, set()).add((layer, datatype))
    return numbers


def count_shapes(layout, top, layer_numbers):
    """Shapes of the whole hierarchy on any datatype of the given layers."""
    total = 0
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        if info.layer not in layer_numbers:
            continue
        shapes = top.begin_shapes_rec(index)
        while not shapes.at_end():
            total += 1
            shapes.next()
    return total


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--layer-map", required=True, help="the kit's stream layer map")
    parser.add_argument("gds", help="the block's GDS")
    args = parser.parse_args()

    try:
        numbers = read_layer_map(args.layer_map)
        layout = kdb.Layout()
        layout.read(args.gds)
    except (OSError, RuntimeError) as error:
        print(f"FAIL: cannot run: {error}")
        return 2

    top_layers = sorted(name for name in numbers if name.startswith("Top"))
    if FORBIDDEN not in top_layers:
        print(f"FAIL: cannot run: {args.layer_map} has no {FORBIDDEN}")
        return 2
    if len(layout.top_cells()) != 1:
        print(f"FAIL: cannot run: {args.gds} has {len(layout.top_cells())} top cells")
        return 2
    top = layout.top_cell()

    counts = {}
    print(f"{'Layer':<12} {'GDS layer':>9} {'Shapes':>10}")
    for name in top_layers:
        layer_numbers = {layer for layer, _ in numbers[name]}
        counts[name] = count_shapes(layout, top, layer_numbers)
        print(f"{name:<12} {','.join(map(str, sorted(layer_numbers))):>9} {counts[name]:>10}")

    if counts[FORBIDDEN] > 0:
        print(f"FAIL: {counts[FORBIDDEN]} shapes on {FORBIDDEN} in {top.name}")
        return 1
    print(f"PASS: nothing on {FORBIDDEN} in {top.name}")
    return 0


if __name__ == "__main__":
    sys.exit(main())

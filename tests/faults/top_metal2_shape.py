#!/usr/bin/env python3
# ============================================================================
# top_metal2_shape.py
# Deliberate test bug: a shape on TopMetal2
# ============================================================================

"""Usage: top_metal2_shape.py GDS

Adds, in place, a 10 um square on TopMetal2 (GDS layer 134, datatype 0 in
the kit's layer map) at the centre of the top cell. The block must leave
that layer to the chip, so the GDS layer check must refuse it.
"""

import sys

import klayout.db as kdb

TOP_METAL2 = (134, 0)
SIDE_UM = 10.0


def main():
    if len(sys.argv) != 2:
        print(__doc__)
        return 2
    path = sys.argv[1]

    layout = kdb.Layout()
    layout.read(path)
    top = layout.top_cell()
    centre = top.dbbox().center()
    square = kdb.DBox(centre.x, centre.y, centre.x + SIDE_UM, centre.y + SIDE_UM)
    top.shapes(layout.layer(*TOP_METAL2)).insert(square)
    layout.write(path)

    print(f"top_metal2_shape: {path}, {SIDE_UM:g} um square on {TOP_METAL2[0]}/{TOP_METAL2[1]} at {square} in {top.name}")
    return 0


if __name__ == "__main__":
    sys.exit(main())

#!/usr/bin/env python3
# ============================================================================
# move_base_cell.py
# Deliberate test bug: one base cell moved by a site
# ============================================================================

"""Usage: move_base_cell.py DEF

Moves, in place, the first placed logic cell of a routed DEF one site to the
east, as a placement that drifted from the release would leave it. The site
width is the step of the first row.
"""

import re
import sys

ROW_STEP = re.compile(r"^ROW \S+ \S+ \S+ \S+ \S+ DO \d+ BY \d+ STEP (\d+) ", re.M)
PLACED = re.compile(r"^(\s*- (\S+) (sg13g2_(?!fill|decap|antenna|tie)\S+) .*?\+ PLACED \( )(-?\d+)( -?\d+ \))", re.M)


def main():
    if len(sys.argv) != 2:
        print(__doc__)
        return 2
    path = sys.argv[1]
    text = open(path).read()
    step, cell = ROW_STEP.search(text), PLACED.search(text)
    if not (step and cell):
        sys.exit(f"move_base_cell: no row or placed logic cell in {path}")
    x = int(cell.group(4))
    moved = x + int(step.group(1))
    text = text[:cell.start(4)] + str(moved) + text[cell.end(4):]
    open(path, "w").write(text)
    print(f"move_base_cell: {cell.group(2)} ({cell.group(3)}) moved from x = {x} to {moved} in {path}")
    return 0


if __name__ == "__main__":
    sys.exit(main())

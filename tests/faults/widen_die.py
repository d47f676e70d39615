#!/usr/bin/env python3
# ============================================================================
# widen_die.py
# Deliberate test bug: the die one site wider
# ============================================================================

"""Usage: widen_die.py DEF

Moves, in place, the east side of a DEF's die outline out by one site. The
site width is the step of the first row.
"""

import re
import sys

DIE = re.compile(r"^(DIEAREA \( -?\d+ -?\d+ \) \( )(-?\d+)( -?\d+ \) ;)", re.M)
ROW_STEP = re.compile(r"^ROW \S+ \S+ \S+ \S+ \S+ DO \d+ BY \d+ STEP (\d+) ", re.M)


def main():
    if len(sys.argv) != 2:
        print(__doc__)
        return 2
    path = sys.argv[1]
    text = open(path).read()
    die, step = DIE.search(text), ROW_STEP.search(text)
    if not (die and step):
        sys.exit(f"widen_die: no rectangular DIEAREA or row in {path}")
    east = int(die.group(2))
    wider = east + int(step.group(1))
    text = text[:die.start(2)] + str(wider) + text[die.end(2):]
    open(path, "w").write(text)
    print(f"widen_die: die's east side moved from x = {east} to {wider} in {path}")
    return 0


if __name__ == "__main__":
    sys.exit(main())

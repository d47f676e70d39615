#!/usr/bin/env python3
# ============================================================================
# move_pin_north.py
# Deliberate test bug: a west pin moved to the north edge
# ============================================================================

"""Usage: move_pin_north.py DEF

Moves, in place, the first signal pin on the west edge of a DEF to the north
edge, a quarter of the die's width from its west side, where no pin of the
sample link lies. The pin keeps its layer and shape.
"""

import re
import sys

DIE = re.compile(r"^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \) ;", re.M)
PIN = re.compile(r"^\s*- (\S+) \+ NET \S+ \+ DIRECTION \S+ \+ USE SIGNAL\s*"
                 r"(?:\+ PORT\s*)?\+ LAYER \S+ \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)\s*"
                 r"\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) N ;", re.M)


def main():
    if len(sys.argv) != 2:
        print(__doc__)
        return 2
    path = sys.argv[1]
    text = open(path).read()
    die = DIE.search(text)
    if not die:
        sys.exit(f"move_pin_north: no rectangular DIEAREA in {path}")
    west, _, east, north = (int(value) for value in die.groups())

    for pin in PIN.finditer(text):
        x0, _, _, y1 = (int(value) for value in pin.group(2, 3, 4, 5))
        if int(pin.group(6)) + x0 != west:
            continue
        x = west + (east - west) // 4
        y = north - y1
        text = text[:pin.start(6)] + str(x) + " " + str(y) + text[pin.end(7):]
        open(path, "w").write(text)
        print(f"move_pin_north: {pin.group(1)} moved from ( {pin.group(6)} {pin.group(7)} ) to ( {x} {y} ) in {path}")
        return 0
    sys.exit(f"move_pin_north: no signal pin on the west edge of {path}")


if __name__ == "__main__":
    sys.exit(main())

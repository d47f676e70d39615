#!/usr/bin/env python3
# ============================================================================
# swap_west_pins.py
# Deliberate test bug: two west pins swapped
# ============================================================================

"""Usage: swap_west_pins.py DEF

Swaps, in place, the locations of the first two signal pins on the west edge
of a DEF, so both stay on their edge in the other's place.
"""

import re
import sys

DIE = re.compile(r"^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \) ;", re.M)
PIN = re.compile(r"^\s*- (\S+) \+ NET \S+ \+ DIRECTION \S+ \+ USE SIGNAL\s*"
                 r"(?:\+ PORT\s*)?\+ LAYER \S+ \( (-?\d+) -?\d+ \) \( -?\d+ -?\d+ \)\s*"
                 r"\+ (?:PLACED|FIXED) (\( (-?\d+) -?\d+ \) N) ;", re.M)


def main():
    if len(sys.argv) != 2:
        print(__doc__)
        return 2
    path = sys.argv[1]
    text = open(path).read()
    die = DIE.search(text)
    if not die:
        sys.exit(f"swap_west_pins: no rectangular DIEAREA in {path}")
    west = int(die.group(1))

    pins = [pin for pin in PIN.finditer(text) if int(pin.group(4)) + int(pin.group(2)) == west][:2]
    if len(pins) < 2:
        sys.exit(f"swap_west_pins: fewer than two signal pins on the west edge of {path}")
    first, second = pins
    text = (text[:first.start(3)] + second.group(3) + text[first.end(3):second.start(3)] +
            first.group(3) + text[second.end(3):])
    open(path, "w").write(text)
    print(f"swap_west_pins: {first.group(1)} and {second.group(1)} swapped in {path}")
    return 0


if __name__ == "__main__":
    sys.exit(main())

#!/usr/bin/env python3
# ============================================================================
# move_lef_pin_rect.py
# Deliberate test bug: a pin's rectangle moved in the abstract
# ============================================================================

"""Usage: move_lef_pin_rect.py LEF

Moves, in place, the first rectangle of the first signal PIN of a block's
LEF abstract up by one Metal3 track (0.42 um), so the abstract no longer
shows the pin where the layout has it.
"""

import re
import sys

TRACK = 0.42
RECT = re.compile(r"^(\s*RECT\s+)(-?[\d.]+) (-?[\d.]+) (-?[\d.]+) (-?[\d.]+)(\s*;)", re.M)


def main():
    if len(sys.argv) != 2:
        print(__doc__)
        return 2
    path = sys.argv[1]
    with open(path) as stream:
        text = stream.read()

    pins = re.finditer(r"^[ \t]*PIN\s+(\S+)\s*\n.*?^[ \t]*END\s+\1[ \t]*\n", text, re.M | re.S)
    for pin in pins:
        if re.search(r"\bUSE\s+(POWER|GROUND)\b", pin.group(0)):
            continue
        rect = RECT.search(text, pin.start(), pin.end())
        if not rect:
            continue
        x0, y0, x1, y1 = (float(value) for value in rect.group(2, 3, 4, 5))
        moved = f"{x0:g} {round(y0 + TRACK, 3):g} {x1:g} {round(y1 + TRACK, 3):g}"
        with open(path, "w") as stream:
            stream.write(text[:rect.start(2)] + moved + text[rect.end(5):])
        print(f"move_lef_pin_rect: pin {pin.group(1)} rectangle {' '.join(rect.group(2, 3, 4, 5))} moved to {moved} in {path}")
        return 0
    sys.exit(f"move_lef_pin_rect: no signal PIN with a RECT in {path}")


if __name__ == "__main__":
    sys.exit(main())

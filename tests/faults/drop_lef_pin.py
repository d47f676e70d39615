#!/usr/bin/env python3
# ============================================================================
# drop_lef_pin.py
# Deliberate test bug: the abstract loses a pin
# ============================================================================

"""Usage: drop_lef_pin.py LEF

Removes, in place, the last signal PIN block of a block's LEF abstract. The
netlist still has that port, so the check of the hand-off views must refuse
the abstract.
"""

import re
import sys


def main():
    if len(sys.argv) != 2:
        print(__doc__)
        return 2
    path = sys.argv[1]
    with open(path) as stream:
        text = stream.read()

    pins = list(re.finditer(r"^[ \t]*PIN\s+(\S+)\s*\n.*?^[ \t]*END\s+\1[ \t]*\n", text, re.M | re.S))
    pins = [pin for pin in pins if not re.search(r"\bUSE\s+(POWER|GROUND)\b", pin.group(0))]
    if not pins:
        sys.exit(f"drop_lef_pin: no signal PIN block in {path}")
    last = pins[-1]

    with open(path, "w") as stream:
        stream.write(text[:last.start()] + text[last.end():])
    print(f"drop_lef_pin: {path}, pin {last.group(1)} removed")
    return 0


if __name__ == "__main__":
    sys.exit(main())

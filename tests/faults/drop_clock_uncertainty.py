#!/usr/bin/env python3
# ============================================================================
# drop_clock_uncertainty.py
# Deliberate test bug: stand-alone SDC loses its clock uncertainty
# ============================================================================

"""Usage: drop_clock_uncertainty.py SDC

Removes, in place, every set_clock_uncertainty line of a stand-alone SDC, so
that every register path gains 0.30 ns of setup and 0.05 ns of hold against
the sign-off, which the constraint check must report.
"""

import re
import sys

LINE = re.compile(r"^[ \t]*set_clock_uncertainty\b.*\n", re.M)


def main():
    if len(sys.argv) != 2:
        print(__doc__)
        return 2
    path = sys.argv[1]
    text = open(path).read()
    text, count = LINE.subn("", text)
    if count == 0:
        sys.exit(f"drop_clock_uncertainty: no set_clock_uncertainty in {path}")
    open(path, "w").write(text)
    print(f"drop_clock_uncertainty: {count} lines removed from {path}")
    return 0


if __name__ == "__main__":
    sys.exit(main())

#!/usr/bin/env python3
# ============================================================================
# move_revision_bit.py
# Deliberate test bug: revision bit 1 moved to its tie-high
# ============================================================================

"""Usage: move_revision_bit.py NETLIST

Swaps, in place, the output nets of the two tie cells of revision bit 1, as
a metal change that sets the bit would, so the netlist reads 0x03 where the
release expects 0x01.
"""

import re
import sys

PIN = r"(^[ \t]*sg13g2_tie{kind}\s+\\\S*u_revision\.gen_bit\[1\]\.u_{side}\s*\(\s*\.L_{pin}\()(\S+?)(\s*\))"


def main():
    if len(sys.argv) != 2:
        print(__doc__)
        return 2
    path = sys.argv[1]
    text = open(path).read()
    high = re.compile(PIN.format(kind="hi", side="high", pin="HI"), re.M)
    low = re.compile(PIN.format(kind="lo", side="low", pin="LO"), re.M)
    found_high, found_low = high.search(text), low.search(text)
    if not (found_high and found_low):
        sys.exit(f"move_revision_bit: no tie pair of bit 1 in {path}")
    net_high, net_low = found_high.group(2), found_low.group(2)
    text = high.sub(lambda match: match.group(1) + net_low + match.group(3), text)
    text = low.sub(lambda match: match.group(1) + net_high + match.group(3), text)
    open(path, "w").write(text)
    print(f"move_revision_bit: bit 1 now on its tie-high in {path}")
    return 0


if __name__ == "__main__":
    sys.exit(main())

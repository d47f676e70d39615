#!/usr/bin/env python3
# ============================================================================
# scan_enable_cut.py
# Deliberate test bug: one scan flop never shifts
# ============================================================================

"""Usage: scan_enable_cut.py NETLIST

Ties low, in place, the scan enable (SCE) of the first scan flip-flop of a
gate netlist. The chain is still whole, so the trace passes, but the flop
loads its functional input while the chain shifts, and the scan shift
simulation must report that chain.
"""

import re
import sys

FLOP = re.compile(r"^[ \t]*(sg13g2_sdf\w+)\s+(\\\S+\s|\S+)\s*\((.*?)\);", re.M | re.S)
ENABLE = re.compile(r"\.SCE\(\s*(\\\S+\s|[^()\s]+)\s*\)")


def main():
    if len(sys.argv) != 2:
        print(__doc__)
        return 2
    path = sys.argv[1]
    with open(path) as stream:
        text = stream.read()

    for flop in FLOP.finditer(text):
        enable = ENABLE.search(flop.group(3))
        if enable and not enable.group(1).startswith("1'b"):
            break
    else:
        sys.exit(f"scan_enable_cut: no scan flip-flop with a driven SCE in {path}")

    start = flop.start(3) + enable.start()
    end = flop.start(3) + enable.end()
    with open(path, "w") as stream:
        stream.write(text[:start] + ".SCE(1'b0)" + text[end:])
    print(f"scan_enable_cut: {path}, SCE of {flop.group(2).strip()} ({flop.group(1)}) tied low, "
          f"was {enable.group(1).strip()}")
    return 0


if __name__ == "__main__":
    sys.exit(main())

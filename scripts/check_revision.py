#!/usr/bin/env python3
# ============================================================================
# check_revision.py
# Revision field of a netlist from its tie pairs
# ============================================================================
"""Reads which cell of each revision tie pair drives a load, and compares the
value so formed with the expected one. Exits 1 on a missing or doubled cell,
a bit with both or neither cell loaded, or another value."""

import argparse
import re
import sys
from collections import Counter

TIE = re.compile(
    r"^\s*(sg13g2_tiehi|sg13g2_tielo)\s+\\?(\S*u_revision\.gen_bit\[(\d)\]\.u_(high|low))\s*"
    r"\(\s*\.(L_HI|L_LO)\(\s*(\\\S+\s|[\w\[\]]+)\s*\)\s*\);",
    re.M,
)
NET = re.compile(r"\\\S+\s|\b[A-Za-z_][\w$]*(?:\[\d+\])?")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("--expect", required=True, help="value, such as 0x01")
    args = parser.parse_args()
    expected = int(args.expect, 0)
    text = open(args.netlist).read()

    pairs = {}
    for cell, name, bit, side, _pin, net in TIE.findall(text):
        if (cell == "sg13g2_tiehi") != (side == "high"):
            sys.exit(f"check_revision: FAIL, {name} is a {cell}")
        key = (int(bit), side)
        if key in pairs:
            sys.exit(f"check_revision: FAIL, {name} appears twice")
        pairs[key] = net.strip()
    missing = [f"bit {bit} {side}" for bit in range(8) for side in ("high", "low") if (bit, side) not in pairs]
    if missing:
        sys.exit(f"check_revision: FAIL, no tie cell for {', '.join(missing)}")

    # A net's uses outside its declaration and its tie pin are its loads
    uses = Counter(token.strip() for token in NET.findall(re.sub(r"^\s*wire\s.*$", "", text, flags=re.M)))
    value = 0
    for bit in range(8):
        loaded = [side for side in ("high", "low") if uses[pairs[(bit, side)]] > 1]
        if len(loaded) != 1:
            sys.exit(f"check_revision: FAIL, bit {bit} has {len(loaded)} loaded tie cells")
        value |= (loaded[0] == "high") << bit
        print(f"REVISION bit {bit}: {loaded[0]} ({pairs[(bit, loaded[0])]})")

    print(f"REVISION 0x{value:02x} in {args.netlist}")
    if value != expected:
        sys.exit(f"check_revision: FAIL, revision 0x{value:02x}, expected 0x{expected:02x}")
    print("check_revision: PASS")


if __name__ == "__main__":
    main()

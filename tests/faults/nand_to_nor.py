#!/usr/bin/env python3
# ============================================================================
# nand_to_nor.py
# Deliberate test bug: a NAND2 made NOR2
# ============================================================================

"""Usage: nand_to_nor.py NETLIST

Changes, in place, the first sg13g2_nand2_1 of a gate netlist into an
sg13g2_nor2_1 on the same pins. The netlist then differs in function from
the release, and the release equivalence must refuse it.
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

    match = re.search(r"^([ \t]*)sg13g2_nand2_1(\s+)(\S+)", text, re.M)
    if not match:
        sys.exit(f"nand_to_nor: no sg13g2_nand2_1 in {path}")
    text = text[:match.start()] + f"{match.group(1)}sg13g2_nor2_1{match.group(2)}{match.group(3)}" + text[match.end():]

    with open(path, "w") as stream:
        stream.write(text)
    print(f"nand_to_nor: {path}, {match.group(3)} is now sg13g2_nor2_1")
    return 0


if __name__ == "__main__":
    sys.exit(main())

#!/usr/bin/env python3
# ============================================================================
# register_names.py
# Register instances renamed to their RTL names
# ============================================================================
"""Synthesis names each flip-flop after its RTL register and appends the kind
of register it inferred ($_DFFE_PP_, $_DFF_P_ and the like). The tag is taken
off, so that constraints, reports and later edits name registers as the RTL
does. Exits 1 if a register name would be taken twice or no register was
found."""

import re
import sys
from collections import Counter

DECLARATION = re.compile(r"^(\s*\w+\s+)\\(\S+?)\$_[A-Z0-9_]+(\s+\()", re.M)
INSTANCE = re.compile(r"^\s*\w+\s+(\\\S+|\w+)\s*\(", re.M)


def main():
    if len(sys.argv) != 3:
        sys.exit("usage: register_names.py NETLIST_IN NETLIST_OUT")
    source, target = sys.argv[1:]
    text = open(source).read()

    taken = {name.lstrip("\\") for name in INSTANCE.findall(text)}
    renamed = []

    def rename(match):
        renamed.append(match.group(2))
        return f"{match.group(1)}\\{match.group(2)} {match.group(3).lstrip()}"

    text = DECLARATION.sub(rename, text)

    if not renamed:
        sys.exit(f"register_names: no tagged register in {source}")
    counts = Counter(renamed)
    clashes = sorted(name for name in counts if name in taken or counts[name] > 1)
    if clashes:
        sys.exit(f"register_names: {len(clashes)} names would be taken twice, first {clashes[0]}")

    with open(target, "w") as out:
        out.write(text)
    print(f"register_names: {len(renamed)} registers renamed in {target}")


if __name__ == "__main__":
    main()

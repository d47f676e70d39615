#!/usr/bin/env python3
# ============================================================================
# register_names.py
# Register instances renamed to their RTL names
# ============================================================================
"""Synthesis names each flip-flop after its RTL register and appends the kind
of register it inferred ($_DFFE_PP_, $_DFF_P_ and the like). The tag is taken
off, so that constraints, reports and later edits name registers as the RTL
does. A net and a cell may not share a name in every reader, so the net that
the register drives, which bore the same name, becomes NAME_q. Exits 1 if a
name would be taken twice or no register was found."""

import re
import sys
from collections import Counter

DECLARATION = re.compile(r"^(\s*\w+\s+)\\(\S+?)\$_[A-Z0-9_]+(\s+\()", re.M)
INSTANCE = re.compile(r"^\s*\w+\s+(\\\S+|\w+)\s*\(", re.M)
WIRE = re.compile(r"^\s*wire\s+\\(\S+)\s*;", re.M)
NET_USE = re.compile(r"\\(\S+) (?!\s*\()")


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

    # Escaped names end at white space, so each use of a net is its name
    # followed by a blank
    wires = set(WIRE.findall(text))
    moved = [name for name in renamed if name in wires]
    clashes = sorted(name for name in moved if f"{name}_q" in wires or f"{name}_q" in taken)
    if clashes:
        sys.exit(f"register_names: {len(clashes)} nets would be taken twice, first {clashes[0]}_q")
    moved = set(moved)
    text = NET_USE.sub(lambda match: f"\\{match.group(1)}_q " if match.group(1) in moved and not match.group(0).endswith("(") else match.group(0), text)

    with open(target, "w") as out:
        out.write(text)
    print(f"register_names: {len(renamed)} registers renamed in {target}")


if __name__ == "__main__":
    main()

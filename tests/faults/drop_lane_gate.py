#!/usr/bin/env python3
# ============================================================================
# drop_lane_gate.py
# Deliberate test bug: last lane loses its clock gate
# ============================================================================

"""Usage: drop_lane_gate.py NETLIST

Removes from a flat netlist, in place, the clock-gate cell of the highest
lane (gen_lane[k].u_clock_gate), as if synthesis had merged or dropped it.
The lane's registers stay, so the lane check must refuse the netlist.
"""

import re
import sys

GATE = re.compile(r"^[ \t]*\w+\s+\\gen_lane\[(\d+)\]\.u_clock_gate\.\S*\s*\(.*?\);[ \t]*\n", re.M | re.S)


def main():
    if len(sys.argv) != 2:
        print(__doc__)
        return 2
    path = sys.argv[1]
    with open(path) as stream:
        text = stream.read()

    gates = list(GATE.finditer(text))
    if not gates:
        sys.exit(f"drop_lane_gate: no lane clock gate in {path}")
    last = max(gates, key=lambda match: int(match.group(1)))

    with open(path, "w") as stream:
        stream.write(text[:last.start()] + text[last.end():])
    print(f"drop_lane_gate: {path}, clock gate of lane {last.group(1)} removed")
    return 0


if __name__ == "__main__":
    sys.exit(main())

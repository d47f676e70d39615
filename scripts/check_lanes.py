#!/usr/bin/env python3
# ============================================================================
# check_lanes.py
# Lane count of a flat synthesized netlist
# ============================================================================

"""Usage: check_lanes.py NETLIST LIBERTY...

Counts the lanes of a flat netlist of the top module dbf and prints them as
LANES NETLIST N. A lane is counted by its clock-gate cell, which the RTL
instantiates once a lane as gen_lane[k].u_clock_gate and which synthesis
must not touch, and it must also hold registers under gen_lane[k].u_lane,
whose names synthesis keeps. Both sets of lanes must be equal and run from 0
without a gap. The libraries tell which cells are registers and which are
clock gates. Exits 1 where the netlist cannot be read or the two counts
disagree.
"""

import re
import sys
from collections import Counter

LIBERTY_CELL  = re.compile(r"^\s*cell\s*\(\s*\"?([\w$]+)\"?\s*\)")
LIBERTY_STATE = re.compile(r"^\s*(ff|latch|ff_bank|latch_bank)\s*\(")
LIBERTY_GATE  = re.compile(r"^\s*clock_gating_integrated_cell\s*:")

MODULE   = re.compile(r"^\s*module\s+(\w+)", re.M)
INSTANCE = re.compile(r"^\s*([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_]\w*)\s*\(", re.M)

LANE_REGISTER = re.compile(r"^gen_lane\[(\d+)\]\.u_lane\.")
LANE_GATE     = re.compile(r"^gen_lane\[(\d+)\]\.u_clock_gate\.")


def read_liberty(paths):
    """Register cells and clock-gate cells of the libraries"""
    registers, gates = set(), set()
    for path in paths:
        cell = None
        with open(path) as handle:
            for line in handle:
                match = LIBERTY_CELL.match(line)
                if match:
                    cell = match.group(1)
                elif cell and LIBERTY_GATE.match(line):
                    gates.add(cell)
                elif cell and LIBERTY_STATE.match(line):
                    registers.add(cell)
    return registers - gates, gates


def fail(message):
    print(f"check_lanes: FAIL, {message}")
    sys.exit(1)


def main():
    if len(sys.argv) < 3:
        print(__doc__)
        return 2
    netlist, libraries = sys.argv[1], sys.argv[2:]

    register_cells, gate_cells = read_liberty(libraries)
    if not register_cells or not gate_cells:
        fail(f"no register or clock-gate cells in {' '.join(libraries)}")

    with open(netlist) as handle:
        text = handle.read()

    # Lane names only survive in a flat netlist
    modules = MODULE.findall(text)
    if modules != ["dbf"]:
        fail(f"{netlist} must hold the flat module dbf alone, it holds {modules or 'no module'}")

    registers = Counter()
    gates = Counter()
    total_registers = 0
    for cell, name in INSTANCE.findall(text):
        name = name.lstrip("\\")
        if cell in register_cells:
            total_registers += 1
            match = LANE_REGISTER.match(name)
            if match:
                registers[int(match.group(1))] += 1
        elif cell in gate_cells:
            match = LANE_GATE.match(name)
            if match:
                gates[int(match.group(1))] += 1

    if not total_registers:
        fail(f"no registers of the libraries in {netlist}")

    for lane in sorted(set(registers) | set(gates)):
        print(f"lane {lane}: {registers[lane]:5d} registers, {gates[lane]} clock gate")

    if not gates:
        fail(f"no lane clock gate in {netlist}")
    if sorted(gates) != list(range(len(gates))):
        fail(f"lane clock gates {sorted(gates)} do not run from 0 without a gap")
    if any(count != 1 for count in gates.values()):
        fail("a lane holds more than one clock gate")
    if set(registers) != set(gates):
        fail(f"registers lie in lanes {sorted(registers)}, clock gates in lanes {sorted(gates)}")

    print(f"LANES NETLIST {len(gates)}")
    return 0


if __name__ == "__main__":
    sys.exit(main())

#!/usr/bin/env python3
# ============================================================================
# handoff_reference.py
# Reference register of each clock for the hand-off SDC
# ============================================================================
"""Times the routed netlist at each corner with the sign-off's parasitics,
and names for each clock the one register whose clock arrival lies nearest,
at every corner, that of the register which the sign-off's constraints take
as the budget reference of that corner. The stand-alone SDC takes these
names for its -reference_pin. Where no register lies within 4 ps at every
corner, the output of a clock-tree buffer that lies nearer is named. Exits 1
if a corner gives no arrivals or the sign-off's constraints name no
reference for a clock."""

import argparse
import re
import os
import statistics
import subprocess
import sys
from collections import defaultdict

SCRIPT = "scripts/handoff_reference.tcl"


# Largest offset from the reference at which a register is still named
MARGIN_NS = 0.004


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--sta", default="sta")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--corner", action="append", required=True, help="NAME=LIBERTY FILES")
    parser.add_argument("--spef", action="append", required=True, help="NAME=SPEF")
    parser.add_argument("--signoff", required=True, help="the sign-off's output folder")
    parser.add_argument("--signoff-corner", action="append", required=True, help="NAME=SIGN-OFF CORNER")
    parser.add_argument("--work", required=True)
    args = parser.parse_args()

    libraries = dict(item.split("=", 1) for item in args.corner)
    spefs = dict(item.split("=", 1) for item in args.spef)
    signoff_corners = dict(item.split("=", 1) for item in args.signoff_corner)
    reference = re.compile(r"-clock \[get_clocks \{(\w+)\}\].*-reference_pin \[get_pins \{([^}]+)\}\]")
    os.makedirs(args.work, exist_ok=True)

    arrivals = defaultdict(dict)
    for corner, libs in libraries.items():
        table = os.path.join(args.work, f"arrivals_{corner}.tsv")
        environment = dict(os.environ, VIEW_LIB_FILES=libs, VIEW_NETLIST=args.netlist,
                           VIEW_SPEF=spefs[corner], ARRIVAL_FILE=table)
        log = os.path.join(args.work, f"arrivals_{corner}.log")
        with open(log, "w") as stream:
            status = subprocess.run([args.sta, "-no_init", "-no_splash", "-exit", SCRIPT],
                                    env=environment, stdout=stream, stderr=subprocess.STDOUT).returncode
        if status != 0 or not os.path.exists(table):
            sys.exit(f"handoff_reference: FAIL, the {corner} run stopped, log in {log}")
        rows = [line.rstrip("\n").split("\t") for line in open(table)]
        if not rows:
            sys.exit(f"handoff_reference: FAIL, no clock arrival at {corner}")
        for clock, pin, arrival in rows:
            arrivals[clock].setdefault(pin, {})[corner] = float(arrival)

    for clock in sorted(arrivals):
        pins = {pin: times for pin, times in arrivals[clock].items() if len(times) == len(libraries)}
        targets = {}
        for corner in libraries:
            sdc = os.path.join(args.signoff, "timing", "func", signoff_corners[corner], "effective.sdc")
            names = {pin for found_clock, pin in reference.findall(open(sdc).read()) if found_clock == clock}
            if len(names) != 1 or next(iter(names)) not in pins:
                sys.exit(f"handoff_reference: FAIL, {sdc} names {sorted(names)} as the {clock} reference")
            targets[corner] = pins[next(iter(names))][corner]
        # A spare flip-flop may serve the sign-off, but a metal change can
        # take it, so the stand-alone SDC names a design register
        def offset(pin):
            return max(abs(pins[pin][c] - targets[c]) for c in libraries)

        # A register is named where one lies within the margin at every
        # corner. Where the clock gates spread the registers round the
        # reference, the output of a clock buffer may lie nearer.
        candidates = [pin for pin in pins if not pin.startswith("spare_") and pin.endswith("/CLK")]
        best = min(candidates, key=offset)
        if offset(best) >= MARGIN_NS:
            buffers = [pin for pin in pins if not pin.endswith("/CLK")]
            if buffers and offset(min(buffers, key=offset)) < offset(best):
                best = min(buffers, key=offset)
                candidates += buffers
        offsets = ", ".join(f"{c} {1000 * (pins[best][c] - targets[c]):+.1f} ps" for c in libraries)
        targets_text = ", ".join(f"{c} {targets[c]:.3f} ns" for c in libraries)
        print(f"{clock}: {len(candidates)} candidate pins, arrival of the sign-off's references {targets_text}")
        print(f"{clock}: reference {best} ({offsets} from it)")

if __name__ == "__main__":
    main()

#!/usr/bin/env python3
# ============================================================================
# check_scan_order.py
# Read captures as one run per bank in the DEF
# ============================================================================

import argparse
import re
import sys
from collections import defaultdict

CHAINS = 8
BANKS = 8

# Bits 63:55 of each SRAM word are never read, so a bank captures 55
CAPTURES = 55

CAPTURE = re.compile(r"^gen_bank\[(\d+)\]\.u_bank\.read_data\[(\d+)\]$")
FLOP = re.compile(r"^sg13g2_sdfrbp")
OUTPUT_PINS = {"Q", "Q_N", "X", "Y", "GCLK", "L_LO", "L_HI"}


def fail(message):
    print(f"scan order: FAIL {message}")
    sys.exit(1)


def section(text, name):
    found = re.search(rf"^{name} \d+ ;\n(.*?)^END {name}$", text, re.M | re.S)
    if not found:
        fail(f"no {name} section in the DEF")
    return found.group(1)


def read_def(path):
    try:
        text = open(path).read()
    except OSError as error:
        fail(f"cannot read the DEF: {error}")

    cells = {}
    component = re.compile(r"^\s*-\s+(\S+)\s+(\S+)(?:.*?\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\))?",
                           re.S)
    for statement in section(text, "COMPONENTS").split(";"):
        found = component.match(statement)
        if found:
            name, master, x, y = found.groups()
            cells[name.replace("\\", "")] = (master, int(x or 0), int(y or 0))

    # Connections end at the first property, ahead of any routing
    pins_of = {}
    loads = defaultdict(list)
    for statement in section(text, "NETS").split(";"):
        statement = statement.strip()
        if not statement.startswith("-"):
            continue
        head = statement.split(" + ", 1)[0]
        net = head.split()[1].replace("\\", "")
        for owner, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head):
            owner = owner.replace("\\", "")
            if owner == "PIN":
                loads[net].append(("PIN", pin))
                continue
            pins_of.setdefault(owner, {})[pin] = net
            if pin not in OUTPUT_PINS:
                loads[net].append((owner, pin))
    if not cells or not loads:
        fail(f"no components or nets found in {path}")
    return cells, pins_of, loads


def next_stage(net, cells, pins_of, loads, chain):
    """SCD loads and the chain's scan_out behind a net, through buffers and inverters"""
    flops = []
    reached = False
    pending = [net]
    seen = set()
    while pending:
        current = pending.pop()
        if current in seen:
            continue
        seen.add(current)
        for owner, pin in loads.get(current, []):
            if owner == "PIN":
                reached |= pin == f"scan_out[{chain}]"
                continue
            master = cells[owner][0]
            if re.match(r"sg13g2_(buf|dlygate)", master) and pin == "A":
                pending.append(pins_of[owner]["X"])
            elif re.match(r"sg13g2_inv", master) and pin == "A":
                pending.append(pins_of[owner]["Y"])
            elif pin == "SCD":
                flops.append(owner)
    return flops, reached


def trace(cells, pins_of, loads):
    chains = []
    for chain in range(CHAINS):
        net = f"scan_in[{chain}]"
        if net not in loads:
            fail(f"no net {net}")
        order = []
        while True:
            flops, reached = next_stage(net, cells, pins_of, loads, chain)
            if reached and not flops:
                break
            if len(flops) != 1 or reached:
                fail(f"chain {chain} branches or stops after {len(order)} flops")
            name = flops[0]
            if name in order:
                fail(f"chain {chain} loops at {name}")
            order.append(name)
            net = pins_of[name].get("Q")
            if net is None:
                fail(f"{name} has no Q net")
        chains.append(order)
    return chains


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("def_file")
    args = parser.parse_args()

    cells, pins_of, loads = read_def(args.def_file)
    chains = trace(cells, pins_of, loads)

    # Captures in the design and where the chains hold them
    expected = defaultdict(set)
    for name, (master, x, y) in cells.items():
        found = CAPTURE.match(name)
        if found and FLOP.match(master):
            expected[int(found.group(1))].add(name)
    places = defaultdict(list)
    entries = 0
    for chain, order in enumerate(chains):
        previous = None
        for position, name in enumerate(order, 1):
            found = CAPTURE.match(name)
            bank = int(found.group(1)) if found else None
            if bank is not None:
                places[bank].append((chain, position, name))
                if bank != previous:
                    entries += 1
            previous = bank

    print(f"scan order: {args.def_file}")
    print(f"scan order: chain lengths {', '.join(str(len(order)) for order in chains)}")
    print("bank  chain   first    last  count  runs  span (um)  back (um)")
    problems = []
    for bank in range(BANKS):
        held = sorted(places.get(bank, []))
        if len(expected[bank]) != CAPTURES:
            problems.append(f"bank {bank} has {len(expected[bank])} captures in the design, "
                            f"not {CAPTURES}")
        if {name for _, _, name in held} != expected[bank]:
            problems.append(f"bank {bank} has {len(expected[bank]) - len(held)} captures in no chain")
        if not held:
            continue
        chains_held = sorted({chain for chain, _, _ in held})
        runs = 1 + sum(1 for (c0, p0, _), (c1, p1, _) in zip(held, held[1:]) if c1 != c0 or p1 != p0 + 1)

        # Steps against the run's direction along the row, 0 when in x order
        xs = [cells[name][1] for _, _, name in held]
        direction = 1 if xs[-1] >= xs[0] else -1
        back = sum(max(0, -direction * (b - a)) for a, b in zip(xs, xs[1:]))

        first = f"{held[0][0]}:{held[0][1]}"
        last = f"{held[-1][0]}:{held[-1][1]}"
        print(f"{bank:4d}  {','.join(map(str, chains_held)):>5}  {first:>6}  {last:>6}  {len(held):5d}  "
              f"{runs:4d}  {abs(xs[-1] - xs[0]) / 1000:9.1f}  {back / 1000:9.1f}")
        if runs != 1:
            on = "chain" if len(chains_held) == 1 else "chains"
            problems.append(f"bank {bank} is split into {runs} runs on {on} "
                            f"{', '.join(map(str, chains_held))}")
    print(f"scan order: {entries} chain entries into capture groups")

    if problems:
        fail("; ".join(problems))
    print(f"scan order: PASS, every bank's {CAPTURES} captures in one run")


if __name__ == "__main__":
    main()

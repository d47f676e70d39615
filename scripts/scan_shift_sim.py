#!/usr/bin/env python3
# ============================================================================
# scan_shift_sim.py
# Chain trace and verdict of the scan shift simulation
# ============================================================================

import argparse
import re
import sys
from collections import defaultdict

CHAINS = 8

INSTANCE = re.compile(r"^\s*((?:sg13g2|RM_IHPSG13)_\w+)\s+(\\\S+|\S+)\s*\((.*?)\);", re.M | re.S)
PIN = re.compile(r"\.(\w+)\(\s*(\\\S+|[^()\s]+)\s*\)")
ASSIGN = re.compile(r"^\s*assign\s+(\\\S+|\S+)\s*=\s*(\\\S+|\S+)\s*;", re.M)
OUTPUT_PINS = {"Q", "Q_N", "X", "Y", "GCLK", "L_LO", "L_HI"}

# Synchronizer stages, with or without the tag of the register's kind
STAGE = re.compile(r"\\?(.+)\.stage([12])(\$\S*)?$")


def fail(message):
    print(f"scan shift: FAIL {message}")
    sys.exit(1)


def read_netlist(path):
    try:
        text = open(path).read()
    except OSError as error:
        fail(f"cannot read the netlist: {error}")
    loads = defaultdict(list)
    cells = {}
    for master, name, body in INSTANCE.findall(text):
        pins = {pin: net.strip() for pin, net in PIN.findall(body)}
        cells[name.strip()] = (master, pins)
        for pin, net in pins.items():
            if pin not in OUTPUT_PINS:
                loads[net].append((name.strip(), pin))
    ports = {}
    for port, net in ASSIGN.findall(text):
        ports[net.strip()] = port.strip()
    if not cells:
        fail(f"no cells found in {path}")
    return cells, loads, ports


def next_flop(net, cells, loads, ports, chain):
    """SCD loads and scan_out ports behind a net, through buffers and inverters"""
    flops = []
    reached = []
    inverted = 0
    pending = [(net, 0)]
    while pending:
        current, polarity = pending.pop()
        if current == f"scan_out[{chain}]" or ports.get(current) == f"scan_out[{chain}]":
            reached.append(current)
            inverted |= polarity
        for name, pin in loads.get(current, []):
            master, pins = cells[name]
            if re.match(r"sg13g2_(buf|dlygate)", master) and pin == "A":
                pending.append((pins["X"], polarity))
            elif re.match(r"sg13g2_inv", master) and pin == "A":
                pending.append((pins["Y"], 1 - polarity))
            elif pin == "SCD":
                flops.append(name)
                inverted |= polarity
    return flops, reached, inverted


def trace(args):
    cells, loads, ports = read_netlist(args.netlist)
    lengths = []
    with open(args.chains, "w") as listing:
        listing.write("chain\tlength\tfirst\tlast\n")
        synchronizers = 0
        for chain in range(CHAINS):
            net = f"scan_in[{chain}]"
            visited = []
            while True:
                flops, reached, inverted = next_flop(net, cells, loads, ports, chain)
                if inverted:
                    fail(f"chain {chain} inverts after {len(visited)} flops")
                # A synchronizer's first stage must be followed by its own
                # second stage, which also keeps it off the chain's end
                first = STAGE.match(visited[-1]) if visited else None
                if first and first.group(2) == "1":
                    second = STAGE.match(flops[0]) if len(flops) == 1 and not reached else None
                    if not (second and second.group(1) == first.group(1) and second.group(2) == "2"):
                        fail(f"chain {chain}: {visited[-1]} is not followed by its second stage")
                    synchronizers += 1
                if reached:
                    break
                if len(flops) != 1:
                    fail(f"chain {chain} has {len(flops)} scan inputs after {len(visited)} flops "
                         f"and reaches no scan_out[{chain}]")
                name = flops[0]
                if name in visited:
                    fail(f"chain {chain} loops at {name}")
                visited.append(name)
                net = cells[name][1].get("Q")
                if net is None:
                    fail(f"{name} has no Q net")
            lengths.append(len(visited))
            listing.write(f"{chain}\t{len(visited)}\t{visited[0] if visited else '-'}\t"
                          f"{visited[-1] if visited else '-'}\n")
    if synchronizers == 0:
        fail("no synchronizer first stage found in any chain")
    with open(args.plusargs, "w") as plusargs:
        plusargs.write(" ".join(f"+chain_length{chain}={length}"
                                for chain, length in enumerate(lengths)) + "\n")
    print(f"scan shift: chains traced in the netlist, lengths {', '.join(map(str, lengths))}, "
          f"{synchronizers} synchronizers each followed by its second stage")


def check(args):
    try:
        lines = open(args.log).read().splitlines()
    except OSError as error:
        fail(f"cannot read the simulation log: {error}")
    expected = {}
    for line in open(args.chains).read().splitlines()[1:]:
        chain, length = line.split("\t")[:2]
        expected[int(chain)] = int(length)

    pattern = re.compile(r"scan chain (\d+): measured (-?\d+), expected (\d+), (\d+) bits, "
                         r"(\d+) mismatches, (\d+) unknown")
    results = {}
    for line in lines:
        found = pattern.search(line)
        if found:
            results[int(found.group(1))] = [int(value) for value in found.groups()[1:]]

    problems = []
    for chain in range(CHAINS):
        if chain not in results:
            problems.append(f"chain {chain} has no result in the log")
            continue
        measured, length, bits, mismatches, unknown = results[chain]
        print(f"chain {chain}: {measured} cycles measured, {expected[chain]} flops traced, "
              f"{bits} bits, {mismatches} mismatches, {unknown} unknown")
        if length != expected[chain]:
            problems.append(f"chain {chain} was simulated with length {length}, "
                            f"the netlist has {expected[chain]}")
        if measured != expected[chain] or mismatches or unknown:
            problems.append(f"chain {chain} fails")
    if args.status != 0:
        problems.append(f"the simulator exited with {args.status}")
    if not any(f"{CHAINS} of {CHAINS} chains pass" in line for line in lines):
        problems.append("the bench did not report every chain passing")
    if problems:
        fail("; ".join(problems))
    print(f"scan shift: PASS, {CHAINS} chains")


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)
    trace_command = commands.add_parser("trace")
    trace_command.add_argument("netlist")
    trace_command.add_argument("--chains", required=True)
    trace_command.add_argument("--plusargs", required=True)
    check_command = commands.add_parser("check")
    check_command.add_argument("log")
    check_command.add_argument("--chains", required=True)
    check_command.add_argument("--status", type=int, required=True)
    args = parser.parse_args()
    trace(args) if args.command == "trace" else check(args)


if __name__ == "__main__":
    main()

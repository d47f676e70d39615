#!/usr/bin/env python3
# ============================================================================
# check_handoff_sdc.py
# Stand-alone hand-off SDC against the sign-off's slacks
# ============================================================================

import argparse
import os
import re
import subprocess
import sys
from collections import defaultdict

SCRIPT = "scripts/check_handoff_sdc.tcl"
RUN_LIMIT_S = 900

# With the sign-off's own parasitics the SDC alone can differ, and only by the
# offset of its named reference registers from the mean clock arrival
SAME_PARASITICS_NS = 0.005
# With the views' parasitics the port groups and clock domains also differ
# by the RC corners and extraction rules that the views do not carry
VIEW_PARASITICS_NS = 0.300

RESETS = {"core_rst_n", "apb_rst_n"}
CHECKS = (
    ("input", "max", ("setup", "recovery"), "input setup"),
    ("input", "min", ("hold", "removal"), "input hold"),
    ("output", "max", ("output setup",), "output setup"),
    ("output", "min", ("output hold",), "output hold"),
)
DOMAIN_CHECKS = (
    ("max", ("setup",), "setup"),
    ("min", ("hold",), "hold"),
    ("max", ("recovery",), "recovery"),
    ("min", ("removal",), "removal"),
)


class CheckError(Exception):
    pass


# ============================================================================
# Inputs
# ============================================================================

def netlist_ports(path, top):
    """Bit names of the top module's ports."""
    with open(path) as stream:
        text = stream.read()
    match = re.search(r"\bmodule\s+" + re.escape(top) + r"\b(.*?)\bendmodule\b", text, re.S)
    if not match:
        raise CheckError(f"no module {top} in {path}")
    ports = set()
    declaration = re.compile(r"^\s*(input|output|inout)\s+(?:wire\s+)?(?:\[\s*(\d+)\s*:\s*(\d+)\s*\])?\s*([^;]+);", re.M)
    for found in declaration.finditer(match.group(1)):
        for name in (part.strip() for part in found.group(4).split(",")):
            if found.group(2) is None:
                ports.add(name)
                continue
            first, last = int(found.group(2)), int(found.group(3))
            ports.update(f"{name}[{bit}]" for bit in range(min(first, last), max(first, last) + 1))
    if not ports:
        raise CheckError(f"module {top} in {path} declares no ports")
    return ports


def read_slacks(path):
    """Worst slack of each endpoint by side and check, with its startpoint,
    from a run of this check or from the sign-off's timing facts."""
    ends, clocks, unannotated = {}, {}, []
    if not os.path.isfile(path):
        raise CheckError(f"{path} is missing")
    with open(path) as stream:
        for number, line in enumerate(stream, 1):
            fields = line.rstrip("\n").split("\t")
            try:
                if fields[0] == "slack":
                    key = (fields[1], fields[2], fields[5])
                    row = {"slack": float(fields[4]), "start": fields[6],
                           "capture": fields[8] if len(fields) > 8 else ""}
                    if key not in ends or row["slack"] < ends[key]["slack"]:
                        ends[key] = row
                elif fields[0] == "clock":
                    clocks[fields[1]] = (float(fields[2]), fields[3] if len(fields) > 3 else "")
                elif fields[0] == "unannotated":
                    unannotated.append((fields[1], fields[2]))
            except (ValueError, IndexError):
                raise CheckError(f"{path} line {number} cannot be read: {line.strip()}")
    if not ends:
        raise CheckError(f"{path} holds no endpoint slack")
    return {"ends": ends, "clocks": clocks, "unannotated": unannotated}


# ============================================================================
# Timing runs
# ============================================================================

def run(args, name, libs, spef, sdc):
    slack_file = os.path.join(args.work, f"{name}.tsv")
    log_file = os.path.join(args.work, f"{name}.log")
    if os.path.exists(slack_file):
        os.remove(slack_file)
    environment = dict(os.environ, VIEW_LIB_FILES=" ".join(libs), VIEW_NETLIST=args.netlist, VIEW_SPEF=spef,
                       VIEW_SDC=sdc, SLACK_FILE=slack_file)
    command = [args.sta, "-no_splash", "-no_init", "-threads", str(args.threads), "-exit", SCRIPT]
    try:
        result = subprocess.run(command, env=environment, stdout=subprocess.PIPE, stderr=subprocess.STDOUT,
                                text=True, timeout=RUN_LIMIT_S)
    except subprocess.TimeoutExpired:
        raise CheckError(f"run {name} took more than {RUN_LIMIT_S} s")
    except OSError as error:
        raise CheckError(f"cannot run {args.sta}: {error}")
    with open(log_file, "w") as stream:
        stream.write(result.stdout)

    # Any warning or error fails, most of all an object or command that the
    # SDC names and the timer does not know
    problems = [line for line in result.stdout.splitlines()
                if re.match(r"(Warning|Error|\[WARNING|\[ERROR)", line) or line.startswith("constraints: cannot read")]
    if "constraints: end" not in result.stdout:
        problems.append("the SDC was not read to its end")
    if "endpoints: written" not in result.stdout:
        problems.append("the run wrote no endpoints")
    if result.returncode:
        problems.append(f"exit {result.returncode}")
    if problems:
        raise CheckError(f"run {name} (log {log_file}): " + "; ".join(problems[:5]))
    slacks = read_slacks(slack_file)
    loaded = [f"{pin} drives {loads} loads without parasitics" for pin, loads in slacks["unannotated"] if loads != "0"]
    if loaded:
        raise CheckError(f"run {name}: " + "; ".join(loaded[:5]))
    return slacks


# ============================================================================
# Comparison
# ============================================================================

def group_of(port):
    return "reset" if port in RESETS else port.split("_", 1)[0] + "_*"


def figures(slacks, ports, capture_of):
    """Worst slack of each port group and check, and of each clock domain's
    register paths, from the worst path of each endpoint."""
    found = {}

    def keep(key, slack):
        if key not in found or slack < found[key]:
            found[key] = slack

    for (side, role, end), row in slacks["ends"].items():
        for kind, check_side, roles, label in CHECKS:
            if side != check_side or role not in roles:
                continue
            port = row["start"] if kind == "input" else end
            if port in ports:
                keep((group_of(port), label), row["slack"])
        if row["start"] not in ports and end not in ports:
            for check_side, roles, label in DOMAIN_CHECKS:
                if side == check_side and role in roles:
                    keep((capture_of.get((side, role, end), "?"), label), row["slack"])
    return found


def compare_case(args, mode, corner, sdc, ports):
    problems = []
    full = args.corner_names[corner]
    reference = read_slacks(os.path.join(args.signoff, "timing", mode, full, "sta.tsv"))
    libs = args.libs[corner].split()
    same = run(args, f"{mode}_{corner}_signoff_rc", libs, os.path.join(args.signoff, "parasitics", f"{full}.spef"), sdc)
    views = run(args, f"{mode}_{corner}_views", libs, args.spefs[corner], sdc)

    # Clocks as the sign-off has them, propagated
    for clock, (period, _) in reference["clocks"].items():
        for name, slacks in (("sign-off parasitics", same), ("views", views)):
            if clock not in slacks["clocks"]:
                problems.append(f"{name}: no clock {clock}")
            elif abs(slacks["clocks"][clock][0] - period) > 1e-6 or slacks["clocks"][clock][1] != "propagated":
                problems.append(f"{name}: clock {clock} is {slacks['clocks'][clock]}, the sign-off's {period} ns propagated")

    # The same endpoints checked in the same ways
    for name, slacks in (("sign-off parasitics", same), ("views", views)):
        missing = sorted(set(reference["ends"]) - set(slacks["ends"]))
        extra = sorted(set(slacks["ends"]) - set(reference["ends"]))
        problems += [f"{name}: {' '.join(key)} is timed by the sign-off only" for key in missing[:10]]
        problems += [f"{name}: {' '.join(key)} is not timed by the sign-off" for key in extra[:10]]

    # Every endpoint on the sign-off's parasitics
    worst = (0.0, None)
    for key, row in reference["ends"].items():
        if key in same["ends"]:
            gap = same["ends"][key]["slack"] - row["slack"]
            if abs(gap) > abs(worst[0]):
                worst = (gap, key)
            if abs(gap) > SAME_PARASITICS_NS:
                problems.append(f"sign-off parasitics: {' '.join(key)} {same['ends'][key]['slack']:.4f} ns, "
                                f"sign-off {row['slack']:.4f} ns")

    # Port groups and clock domains
    capture_of = {key: row["capture"] for key, row in same["ends"].items()}
    expected = figures(reference, ports, capture_of)
    measured = {"same": figures(same, ports, capture_of), "views": figures(views, ports, capture_of)}
    rows = []
    for key in sorted(expected, key=lambda item: (not item[0].endswith("_*") and item[0] != "reset", item)):
        row = [key[0], key[1], f"{expected[key]:.4f}"]
        for name, limit in (("same", SAME_PARASITICS_NS), ("views", VIEW_PARASITICS_NS)):
            if key not in measured[name]:
                problems.append(f"{name}: no {key[1]} slack for {key[0]}")
                row += ["-", "-"]
                continue
            gap = measured[name][key] - expected[key]
            row += [f"{measured[name][key]:.4f}", f"{gap:+.4f}"]
            if abs(gap) > limit:
                problems.append(f"{'views' if name == 'views' else 'sign-off parasitics'}: {key[0]} {key[1]} "
                                f"{measured[name][key]:.4f} ns, sign-off {expected[key]:.4f} ns")
        rows.append(row)
    problems += [f"{key[0]} {key[1]} is in a run of this check only" for key in
                 sorted((set(measured["same"]) | set(measured["views"])) - set(expected))]
    return rows, worst, problems


def print_table(title, rows):
    print(title)
    header = ["Ports or clock", "Check", "Sign-off", "Sign-off RC", "Difference", "Views", "Difference"]
    widths = [max(len(header[column]), *(len(row[column]) for row in rows)) for column in range(len(header))]
    print("  " + "  ".join(text.ljust(width) for text, width in zip(header, widths)).rstrip())
    for row in rows:
        print("  " + "  ".join(cell.ljust(width) for cell, width in zip(row, widths)).rstrip())


# ============================================================================
# Main
# ============================================================================

def pairs(items, what):
    found = {}
    for item in items:
        if "=" not in item:
            raise CheckError(f"{what} {item} is not NAME=VALUE")
        name, value = item.split("=", 1)
        found[name] = value
    return found


def main():
    parser = argparse.ArgumentParser(description="Check stand-alone SDC files against the sign-off's slacks.")
    parser.add_argument("--sta", default="sta")
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--netlist", required=True, help="the routed netlist of the views")
    parser.add_argument("--top", default="dbf")
    parser.add_argument("--corner", action="append", required=True, metavar="CORNER=LIBERTY...",
                        help="the cell and SRAM Liberty files of a corner, separated by spaces")
    parser.add_argument("--spef", action="append", required=True, metavar="CORNER=FILE", help="the views' SPEF")
    parser.add_argument("--signoff", required=True, help="the sign-off's output folder of the routed block")
    parser.add_argument("--signoff-corner", action="append", required=True, metavar="CORNER=NAME",
                        help="the sign-off's name of a corner")
    parser.add_argument("--sdc", action="append", required=True, metavar="MODE=FILE")
    parser.add_argument("--work", required=True, help="folder for the runs' files")
    args = parser.parse_args()
    if not 1 <= args.threads <= 4:
        raise CheckError("--threads must be 1 to 4")
    args.libs = pairs(args.corner, "--corner")
    args.spefs = pairs(args.spef, "--spef")
    args.corner_names = pairs(args.signoff_corner, "--signoff-corner")
    sdcs = pairs(args.sdc, "--sdc")
    missing = [corner for corner in args.libs if corner not in args.spefs or corner not in args.corner_names]
    if missing:
        raise CheckError(f"no SPEF or sign-off name for the corners {' '.join(missing)}")
    os.makedirs(args.work, exist_ok=True)
    ports = netlist_ports(args.netlist, args.top)

    print(f"Tolerance: {SAME_PARASITICS_NS:.3f} ns at every endpoint with the sign-off's parasitics, "
          f"{VIEW_PARASITICS_NS:.3f} ns for each port group and clock domain with the views'")
    failed = total = 0
    for mode, sdc in sdcs.items():
        for corner in args.libs:
            total += 1
            print()
            try:
                rows, worst, problems = compare_case(args, mode, corner, sdc, ports)
                print_table(f"{mode} {corner}: {sdc}", rows)
                if worst[1]:
                    print(f"  largest endpoint difference with the sign-off's parasitics: {worst[0]:+.4f} ns "
                          f"at {worst[1][2]} ({worst[1][1]})")
            except CheckError as error:
                problems = [str(error)]
            print(f"{'FAIL' if problems else 'PASS'} {mode} {corner}" + (f": {len(problems)} found" if problems else ""))
            for problem in problems[:20]:
                print(f"  {problem}")
            failed += bool(problems)
    print()
    print(f"constraints: {total - failed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (CheckError, OSError) as error:
        print(f"FAIL: cannot run: {error}")
        sys.exit(2)

#!/usr/bin/env python3
# ============================================================================
# check_views.py
# Hand-off views against the layout and each other
# ============================================================================

import argparse
import os
import re
import sys

SIGNAL_LAYERS  = {"Metal1", "Metal2", "Metal3", "Metal4", "Metal5"}
SUPPLY_LAYER   = "TopMetal1"
SUPPLY_PINS    = {"VDD", "VSS"}
SIZE_TOLERANCE = 0.001
SCAN_INPUT     = "scan_in"
SCAN_OUTPUT    = "scan_out"


class Report:
    def __init__(self):
        self.passed = 0
        self.failed = 0

    def check(self, name, problems, note=""):
        if not problems:
            print(f"PASS {name}{note}")
            self.passed += 1
            return
        print(f"FAIL {name}: {len(problems)} found{note}")
        for problem in sorted(problems)[:20]:
            print(f"  {problem}")
        self.failed += 1


# ============================================================================
# Netlist
# ============================================================================

def netlist_ports(path, top):
    """Direction of each of the top module's ports, by bit name."""
    with open(path) as stream:
        text = stream.read()
    match = re.search(r"\bmodule\s+" + re.escape(top) + r"\b(.*?)\bendmodule\b", text, re.S)
    if not match:
        raise ValueError(f"no module {top} in {path}")
    ports = {}
    declaration = re.compile(r"^\s*(input|output|inout)\s+(?:wire\s+)?(\[\s*(\d+)\s*:\s*(\d+)\s*\])?\s*([^;]+);", re.M)
    for found in declaration.finditer(match.group(1)):
        for name in (part.strip() for part in found.group(5).split(",")):
            name = name.lstrip("\\").strip()
            if not found.group(2):
                ports[name] = found.group(1)
                continue
            first, last = int(found.group(3)), int(found.group(4))
            for bit in range(min(first, last), max(first, last) + 1):
                ports[f"{name}[{bit}]"] = found.group(1)
    return ports


# ============================================================================
# Layout die
# ============================================================================

def die_size(path):
    """Die width and height in um from a DEF's header."""
    units = None
    with open(path) as stream:
        for line in stream:
            fields = line.replace("(", " ").replace(")", " ").split()
            if fields[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
                units = float(fields[3])
            elif fields[:1] == ["DIEAREA"]:
                numbers = [float(value) for value in fields[1:] if value != ";"]
                xs, ys = numbers[0::2], numbers[1::2]
                return (max(xs) - min(xs)) / units, (max(ys) - min(ys)) / units
            elif fields[:1] == ["COMPONENTS"]:
                break
    raise ValueError(f"no DIEAREA in {path}")


# ============================================================================
# LEF
# ============================================================================

def read_lef(path):
    """Macro name, size, pins with their use and layers, and obstruction layers."""
    macro, size, pins, obstructions = None, None, {}, set()
    pin, in_obstruction = None, False
    with open(path) as stream:
        for line in stream:
            fields = line.split()
            if not fields:
                continue
            if fields[0] == "MACRO":
                macro = fields[1]
            elif fields[0] == "SIZE" and macro:
                size = (float(fields[1]), float(fields[3]))
            elif fields[0] == "PIN":
                pin = fields[1]
                pins[pin] = {"use": None, "layers": set()}
            elif fields[0] == "OBS":
                in_obstruction = True
            elif fields[0] == "USE" and pin:
                pins[pin]["use"] = fields[1]
            elif fields[0] == "LAYER":
                if in_obstruction:
                    obstructions.add(fields[1])
                elif pin:
                    pins[pin]["layers"].add(fields[1])
            elif fields[0] == "END" and len(fields) > 1 and fields[1] == pin:
                pin = None
            elif fields[0] == "END" and len(fields) == 1 and in_obstruction:
                in_obstruction = False
    if macro is None or size is None:
        raise ValueError(f"no MACRO with a SIZE in {path}")
    return macro, size, pins, obstructions


# ============================================================================
# Liberty
# ============================================================================

class Group:
    def __init__(self, kind, name):
        self.kind = kind
        self.name = name
        self.attributes = {}
        self.complex = {}
        self.children = []

    def find(self, kind):
        return [child for child in self.children if child.kind == kind]


TOKEN = re.compile(
    r"(?P<open>\w+)\s*\((?P<open_args>[^)]*)\)\s*\{"
    r"|(?P<close>\})"
    r"|(?P<simple>\w+)\s*:\s*(?P<value>[^;{}]*?)\s*;"
    r"|(?P<complex>\w+)\s*\((?P<complex_args>[^)]*)\)\s*;?",
    re.S)


def read_liberty(path):
    with open(path) as stream:
        text = stream.read()
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = text.replace("\\\n", " ")
    root = Group("root", "")
    stack = [root]
    for token in TOKEN.finditer(text):
        if token.group("open"):
            group = Group(token.group("open"), token.group("open_args").strip().strip('"'))
            stack[-1].children.append(group)
            stack.append(group)
        elif token.group("close"):
            stack.pop()
            if not stack:
                raise ValueError(f"unbalanced braces in {path}")
        elif token.group("simple"):
            stack[-1].attributes[token.group("simple")] = token.group("value").strip().strip('"')
        else:
            stack[-1].complex[token.group("complex")] = token.group("complex_args")
    if len(stack) != 1:
        raise ValueError(f"unclosed group in {path}")
    libraries = root.find("library")
    if len(libraries) != 1 or len(libraries[0].find("cell")) != 1:
        raise ValueError(f"{path} must hold one library with one cell")
    return libraries[0], libraries[0].find("cell")[0]


def liberty_pins(library, cell):
    """Pins of the cell by bit name, buses expanded."""
    types = {group.name: group for group in library.find("type")}
    pins = {group.name: group for group in cell.find("pin")}
    for bus in cell.find("bus"):
        bits = bus.find("pin")
        if bits:
            pins.update({group.name: group for group in bits})
            continue
        width = types[bus.attributes["bus_type"]].attributes
        first, last = int(width["bit_from"]), int(width["bit_to"])
        for bit in range(min(first, last), max(first, last) + 1):
            pins[f"{bus.name}[{bit}]"] = bus
    return pins


def table_values(group):
    numbers = re.findall(r"-?\d+(?:\.\d*)?(?:[eE][-+]?\d+)?", group.complex.get("values", ""))
    return [float(number) for number in numbers]


def clock_to_output(pins):
    """Least delay of each clock-to-output table, by pin, clock, edge, early or late and table."""
    arcs = {}
    for pin_name, pin in pins.items():
        if pin.kind != "pin" or pin.attributes.get("direction") != "output":
            continue
        for timing in pin.find("timing"):
            kind = timing.attributes.get("timing_type", "")
            if kind not in ("rising_edge", "falling_edge"):
                continue
            # The group with an sdf_cond holds the early times
            bound = "early" if "sdf_cond" in timing.attributes else "late"
            for table in timing.children:
                if table.kind not in ("cell_rise", "cell_fall"):
                    continue
                values = table_values(table)
                if not values:
                    raise ValueError(f"empty {table.kind} table on {pin_name}")
                key = (pin_name, timing.attributes.get("related_pin", ""), kind, bound, table.kind)
                arcs[key] = min(values)
    return arcs


def minimum_periods(pins):
    """Minimum period of each clock pin, by pin, clock and table."""
    periods = {}
    for pin_name, pin in pins.items():
        if pin.kind != "pin":
            continue
        for timing in pin.find("timing"):
            if timing.attributes.get("timing_type") != "minimum_period":
                continue
            for table in timing.children:
                values = table_values(table)
                if not values:
                    raise ValueError(f"empty {table.kind} table on {pin_name}")
                key = (pin_name, timing.attributes.get("related_pin", ""), "minimum_period", "late", table.kind)
                periods[key] = max(values)
    return periods


def pin_arcs(pins):
    """Timing types of each pin's own arcs and of the arcs it is related to."""
    arcs = {name: set() for name in pins}
    for pin_name, pin in pins.items():
        if pin.kind != "pin":
            continue
        for timing in pin.find("timing"):
            kind = timing.attributes.get("timing_type", "combinational")
            related = timing.attributes.get("related_pin", "")
            arcs[pin_name].add((kind, related))
            for name in related.split():
                if name in arcs:
                    arcs[name].add((kind, pin_name))
    return arcs


# ============================================================================
# Constraints
# ============================================================================

CASE_ANALYSIS = re.compile(r"^\s*set_case_analysis\s+\S+\s+\[get_ports\s+(\{[^}]*\}|[^\]]+)\]", re.M)


def held_ports(path, ports):
    """Ports that a mode's constraints hold by case analysis."""
    with open(path) as stream:
        text = stream.read()
    held = set()
    for found in CASE_ANALYSIS.finditer(text):
        for pattern in found.group(1).strip("{} ").split():
            expression = re.compile(re.escape(pattern).replace(r"\*", ".*") + "$")
            matched = {name for name in ports if expression.match(name)}
            if not matched:
                raise ValueError(f"case analysis on {pattern} in {path} matches no port")
            held |= matched
    if not held:
        raise ValueError(f"no case analysis on a port in {path}")
    return held


# ============================================================================
# Checks
# ============================================================================

def check_files(report, paths):
    problems = [f"{path} is missing or empty" for path in paths
                if not os.path.isfile(path) or os.path.getsize(path) == 0]
    report.check("views present", problems, f" ({len(paths)} files)")
    return not problems


def check_lef(report, lef_path, def_path, ports):
    macro, size, pins, obstructions = read_lef(lef_path)
    die = die_size(def_path)
    problems = []
    if any(abs(lef - layout) > SIZE_TOLERANCE for lef, layout in zip(size, die)):
        problems.append(f"die is {die[0]:.3f} x {die[1]:.3f} um")
    report.check("LEF size", problems, f" ({size[0]:.3f} x {size[1]:.3f} um)")

    problems = [f"port {name} has no pin" for name in set(ports) - set(pins)]
    report.check("LEF pins", problems, f" ({len(ports)} ports)")

    problems = [f"pin {name} on {' '.join(sorted(pins[name]['layers'] - SIGNAL_LAYERS))}"
                for name in pins
                if name not in SUPPLY_PINS and not pins[name]["layers"] <= SIGNAL_LAYERS]
    problems += [f"supply pin {name} is not on {SUPPLY_LAYER} alone" for name in SUPPLY_PINS
                 if name not in pins or pins[name]["layers"] != {SUPPLY_LAYER}]
    problems += [f"obstruction on {layer}" for layer in obstructions - SIGNAL_LAYERS]
    report.check("LEF layers", problems)
    return macro


def check_liberty(report, name, path, library_name, macro, ports):
    library, cell = read_liberty(path)
    pins = liberty_pins(library, cell)
    problems = [f"port {port} has no pin" for port in set(ports) - set(pins)]
    problems += [f"pin {pin} is no port" for pin in set(pins) - set(ports)]
    problems += [f"pin {port} is {pins[port].attributes.get('direction')}, the port is {ports[port]}"
                 for port in set(ports) & set(pins) if pins[port].attributes.get("direction") != ports[port]]
    if library.name != library_name:
        problems.append(f"library {library.name} is not {library_name}")
    if cell.name != macro:
        problems.append(f"cell {cell.name} is not {macro}")
    arcs = clock_to_output(pins)
    late = [value for key, value in arcs.items() if key[3] == "late"]
    periods = minimum_periods(pins)
    note = f" ({len(ports)} ports"
    if late:
        note += f", clock-to-output {min(late):.3f} to {max(late):.3f} ns"
    clocks = sorted({(key[0], value) for key, value in periods.items()})
    if clocks:
        note += ", minimum period " + ", ".join(f"{clock} {value:.3f}" for clock, value in clocks) + " ns"
    report.check(f"Liberty {name}", problems, note + ")")
    return pins, {**arcs, **periods}


def check_mode(report, name, pins, held, held_elsewhere):
    """Ports that the mode holds have no arc, and those that only the other mode holds have one."""
    arcs = pin_arcs(pins)
    problems = [f"{port} is held but has {' '.join(sorted(kind for kind, _ in arcs[port]))}"
                for port in held if arcs.get(port)]
    free = held_elsewhere - held
    problems += [f"{port} is held only in the other mode but has no arc" for port in free if not arcs.get(port)]
    note = f" (held {' '.join(sorted(held))}"
    if free:
        note += f", timed {' '.join(sorted(free))}"
    report.check(f"{name} mode", problems, note + ")")


def check_chains(report, name, pins):
    """Every scan input has setup and hold against a clock, every scan output a clock-to-output arc."""
    arcs = pin_arcs(pins)
    inputs = sorted(port for port in pins if port.startswith(SCAN_INPUT + "["))
    outputs = sorted(port for port in pins if port.startswith(SCAN_OUTPUT + "["))
    problems = [] if inputs and outputs else [f"no {SCAN_INPUT} or {SCAN_OUTPUT} pins"]
    for port in inputs:
        kinds = {kind for kind, related in arcs[port] if related}
        problems += [f"{port} has no {kind} arc" for kind in ("setup_rising", "hold_rising") if kind not in kinds]
    problems += [f"{port} has no clock-to-output arc" for port in outputs
                 if not any(kind == "rising_edge" for kind, _ in arcs[port])]
    report.check(f"{name} chains", problems, f" ({len(inputs)} scan inputs, {len(outputs)} scan outputs)")


def check_corners(report, name, slow, fast):
    problems = [f"{' '.join(key)} is in one view only" for key in set(slow) ^ set(fast)]
    common = set(slow) & set(fast)
    problems += [f"{' '.join(key)}: {fast[key]:.3f} ns fast, {slow[key]:.3f} ns slow"
                 for key in common if fast[key] >= slow[key]]
    if not common:
        problems.append("no clock-to-output arc to compare")
    note = f" ({len(common)} tables"
    if common:
        closest = max(sorted(common), key=lambda key: fast[key] / slow[key])
        note += f", closest {closest[0]} at {fast[closest]:.3f} against {slow[closest]:.3f} ns"
    report.check(name, problems, note + ")")


def check_pair(report, name, arcs):
    if "slow" in arcs and "fast" in arcs:
        check_corners(report, name, arcs["slow"], arcs["fast"])
    else:
        report.check(name, ["a slow and a fast Liberty view are needed"])


def main():
    parser = argparse.ArgumentParser(description="Check the hand-off views of a block.")
    parser.add_argument("--def", dest="def_file", required=True, help="the routed DEF, for the die")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--lef", required=True)
    parser.add_argument("--liberty", action="append", required=True, metavar="CORNER=FILE",
                        help="a functional timing model")
    parser.add_argument("--shift-liberty", action="append", required=True, metavar="CORNER=FILE",
                        help="a scan shift timing model")
    parser.add_argument("--func-sdc", required=True, help="the functional constraints")
    parser.add_argument("--shift-sdc", required=True, help="the scan shift constraints")
    parser.add_argument("--view", action="append", default=[], metavar="FILE",
                        help="another view that must be present and not empty")
    args = parser.parse_args()
    libraries = dict(item.split("=", 1) for item in args.liberty)
    shift_libraries = dict(item.split("=", 1) for item in args.shift_liberty)

    report = Report()
    paths = [args.netlist, args.lef, args.func_sdc, args.shift_sdc]
    paths += list(libraries.values()) + list(shift_libraries.values()) + args.view
    if not check_files(report, paths):
        print(f"checks: {report.passed} passed, {report.failed} failed, the rest not run")
        return 1

    macro = read_lef(args.lef)[0]
    ports = netlist_ports(args.netlist, macro)
    report.check("netlist ports", [] if ports else [f"module {macro} has no ports"], f" ({len(ports)} bits)")
    check_lef(report, args.lef, args.def_file, ports)

    # Functional models
    func_held = held_ports(args.func_sdc, ports)
    shift_held = held_ports(args.shift_sdc, ports)
    arcs = {}
    for corner, path in libraries.items():
        pins, arcs[corner] = check_liberty(report, corner, path, f"{macro}_{corner}", macro, ports)
        check_mode(report, f"functional {corner}", pins, func_held, shift_held)
    check_pair(report, "fast below slow", arcs)

    # Scan shift models
    arcs = {}
    for corner, path in shift_libraries.items():
        pins, arcs[corner] = check_liberty(report, f"shift {corner}", path, f"{macro}_shift_{corner}", macro, ports)
        check_mode(report, f"shift {corner}", pins, shift_held, func_held)
        check_chains(report, f"shift {corner}", pins)
    check_pair(report, "shift fast below slow", arcs)

    print(f"checks: {report.passed} passed, {report.failed} failed")
    return 1 if report.failed else 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (OSError, ValueError, KeyError, IndexError) as error:
        print(f"FAIL: cannot run: {error}")
        sys.exit(2)

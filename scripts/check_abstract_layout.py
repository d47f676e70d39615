#!/usr/bin/env python3
# ============================================================================
# check_abstract_layout.py
# Abstract LEF against the routed DEF it was written from
# ============================================================================
"""Usage: check_abstract_layout.py LEF DEF

The macro's size is the die's and its origin is 0 0. Every signal pin of
the DEF has a LEF pin of the same name and direction, in the same order,
whose ports hold the same layers and rectangles moved by the die's lower
left corner. The LEF has no pin that the DEF lacks. Exits 1 on any
difference and on an input that cannot be read.
"""

import re
import sys

from def_pins import DefError, read_def

SHOWN = 5


def fail(message):
    print(f"check_abstract_layout: FAIL, {message}")
    sys.exit(1)


def statements(path):
    """LEF statements as token lists, comments dropped."""
    try:
        text = open(path).read()
    except OSError as error:
        fail(f"cannot read {path}: {error.strerror}")
    found = []
    for line in text.splitlines():
        tokens = line.split("#", 1)[0].split()
        if tokens:
            found.append(tokens)
    return found


def read_lef(path, dbu):
    """Size, origin and pins of the one macro, in the DEF's units."""
    def units(value):
        scaled = float(value) * dbu
        if abs(scaled - round(scaled)) > 1e-6:
            fail(f"{path}: {value} um is off the grid of {dbu} units a micron")
        return round(scaled)

    macro, size, origin, pins = None, None, None, []
    pin, port, layer = None, None, None
    for tokens in statements(path):
        keyword = tokens[0]
        if keyword == "MACRO":
            if macro is not None:
                fail(f"{path} holds more than one macro")
            macro = tokens[1]
        elif macro is None:
            continue
        elif pin is None:
            if keyword == "SIZE" and len(tokens) >= 4 and tokens[2] == "BY":
                size = (units(tokens[1]), units(tokens[3].rstrip(";")))
            elif keyword == "ORIGIN" and len(tokens) >= 3:
                origin = (units(tokens[1]), units(tokens[2].rstrip(";")))
            elif keyword == "PIN":
                pin = {"name": tokens[1], "direction": "", "use": "SIGNAL", "ports": []}
            elif keyword == "END" and tokens[1:2] == [macro]:
                break
        elif port is not None:
            if keyword == "LAYER":
                layer = tokens[1].rstrip(";")
            elif keyword in ("RECT", "POLYGON"):
                numbers = [token for token in tokens[1:] if token != ";"]
                if numbers[:1] == ["MASK"]:
                    numbers = numbers[2:]
                numbers[-1] = numbers[-1].rstrip(";")
                if layer is None or len(numbers) < 4 or len(numbers) % 2 or (keyword == "RECT" and len(numbers) != 4):
                    fail(f"{path}: {' '.join(tokens)} in pin {pin['name']} cannot be read")
                xs = [units(value) for value in numbers[0::2]]
                ys = [units(value) for value in numbers[1::2]]
                port.append((layer, min(xs), min(ys), max(xs), max(ys)))
            elif keyword == "END":
                pin["ports"].append(port)
                port, layer = None, None
        elif keyword == "DIRECTION":
            pin["direction"] = tokens[1].rstrip(";")
        elif keyword == "USE":
            pin["use"] = tokens[1].rstrip(";")
        elif keyword == "PORT":
            port = []
        elif keyword == "END" and tokens[1:2] == [pin["name"]]:
            pins.append(pin)
            pin = None

    if macro is None:
        fail(f"no MACRO in {path}")
    if size is None:
        fail(f"no SIZE in the macro {macro} of {path}")
    if pin is not None or port is not None:
        fail(f"{path} ends inside a pin")
    return macro, size, origin or (0, 0), pins


def report(name, problems, note=""):
    if not problems:
        print(f"PASS {name}{note}")
        return 0
    print(f"FAIL {name}: {len(problems)} found")
    for problem in problems[:SHOWN]:
        print(f"  {problem}")
    return 1


def microns(value, dbu):
    return f"{value / dbu:g}"


def shape_text(shape, dbu):
    layer, *corners = shape
    return f"{layer} {' '.join(microns(value, dbu) for value in corners)}"


def main():
    if len(sys.argv) != 3:
        print(__doc__)
        sys.exit(2)
    lef_path, def_path = sys.argv[1:]
    try:
        dbu, die, def_pins = read_def(def_path)
    except DefError as error:
        fail(str(error))
    macro, size, origin, lef_pins = read_lef(lef_path, dbu)
    failed = 0

    width, height = die[2] - die[0], die[3] - die[1]
    outline = []
    if size != (width, height):
        outline.append(f"SIZE {microns(size[0], dbu)} BY {microns(size[1], dbu)}, "
                       f"die {microns(width, dbu)} x {microns(height, dbu)} um")
    if origin != (0, 0):
        outline.append(f"ORIGIN {microns(origin[0], dbu)} {microns(origin[1], dbu)}, not 0 0")
    failed += report("outline", outline, f" (macro {macro}, {microns(width, dbu)} x {microns(height, dbu)} um, origin 0 0)")

    layout = [pin for pin in def_pins if not pin.supply]
    abstract = [pin for pin in lef_pins if pin["use"] not in ("POWER", "GROUND")]
    layout_names = [pin.name for pin in layout]
    abstract_names = [pin["name"] for pin in abstract]
    supplies = sorted(pin.name for pin in def_pins if pin.supply)
    lef_supplies = sorted(pin["name"] for pin in lef_pins if pin["use"] in ("POWER", "GROUND"))

    names = [f"{name} is missing from the LEF" for name in layout_names if name not in abstract_names]
    names += [f"{name} is not a DEF signal pin" for name in abstract_names if name not in layout_names]
    if supplies != lef_supplies:
        names.append(f"supply pins {' '.join(lef_supplies)} in the LEF, {' '.join(supplies)} in the DEF")
    common = set(layout_names) & set(abstract_names)
    layout_order = [name for name in layout_names if name in common]
    abstract_order = [name for name in abstract_names if name in common]
    for place, (one, other) in enumerate(zip(layout_order, abstract_order), 1):
        if one != other:
            names.append(f"signal pin {place} is {other} in the LEF, {one} in the DEF")
            break
    failed += report("pins and their order", names, f" ({len(layout)} signal pins, supplies {' '.join(supplies)})")

    by_name = {pin["name"]: pin for pin in abstract}
    directions, shapes = [], []
    shape_count = 0
    for pin in layout:
        lef_pin = by_name.get(pin.name)
        if lef_pin is None:
            continue
        if lef_pin["direction"] != pin.direction:
            directions.append(f"{pin.name} is {lef_pin['direction'] or 'without direction'} in the LEF, {pin.direction} in the DEF")
        expected = sorted(sorted((layer, x0 - die[0], y0 - die[1], x1 - die[0], y1 - die[1])
                                 for layer, x0, y0, x1, y1 in port) for port in pin.ports)
        found = sorted(sorted(port) for port in lef_pin["ports"])
        shape_count += sum(len(port) for port in expected)
        if found != expected:
            lef_shapes = "; ".join(shape_text(shape, dbu) for port in found for shape in port) or "none"
            def_shapes = "; ".join(shape_text(shape, dbu) for port in expected for shape in port) or "none"
            shapes.append(f"{pin.name}: LEF {lef_shapes}, DEF {def_shapes}")
    failed += report("directions", directions)
    failed += report("port shapes", shapes, f" ({shape_count} rectangles)")

    if failed:
        print(f"check_abstract_layout: FAIL, {lef_path} differs from the layout {def_path}")
        sys.exit(1)
    print(f"check_abstract_layout: PASS, {lef_path} holds the outline and signal pins of {def_path}")


if __name__ == "__main__":
    main()

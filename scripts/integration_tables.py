#!/usr/bin/env python3
# ============================================================================
# integration_tables.py
# Pin and obstruction tables from the abstract LEF
# ============================================================================

import argparse
import re
import sys
import textwrap
from collections import Counter, defaultdict

SCRIPT = "scripts/integration_tables.py"
SUPPLY_USES = {"POWER", "GROUND"}
EDGE_ORDER = ("north", "south", "west", "east")
DIRECTIONS = {"INPUT": "in", "OUTPUT": "out", "INOUT": "inout"}


class LefError(Exception):
    pass


# ============================================================================
# LEF
# ============================================================================

def read_lef(path):
    with open(path) as stream:
        lines = stream.read().splitlines()

    units = 1000
    macro, size = None, None
    pins, obstructions = {}, []
    pin, layer, in_obstruction = None, None, False

    for number, line in enumerate(lines, 1):
        fields = line.replace(";", " ").split()
        if not fields:
            continue
        keyword = fields[0]

        if keyword == "DATABASE" and fields[1:2] == ["MICRONS"]:
            units = int(float(fields[2]))
        elif keyword == "MACRO":
            if macro is not None:
                raise LefError(f"{path} holds more than one MACRO")
            macro = fields[1]
        elif keyword == "SIZE" and macro:
            size = (float(fields[1]), float(fields[3]))
        elif keyword == "PIN":
            pin = fields[1]
            pins[pin] = {"direction": None, "use": "SIGNAL", "shapes": []}
            layer = None
        elif keyword == "OBS":
            in_obstruction, layer = True, None
        elif keyword == "DIRECTION" and pin:
            pins[pin]["direction"] = fields[1]
        elif keyword == "USE" and pin:
            pins[pin]["use"] = fields[1]
        elif keyword == "LAYER" and (pin or in_obstruction):
            layer = fields[1]
        elif keyword == "RECT" and (pin or in_obstruction):
            if layer is None:
                raise LefError(f"{path}:{number}: RECT before any LAYER")
            box = tuple(float(value) for value in fields[-4:])
            if in_obstruction:
                obstructions.append((layer, box))
            else:
                pins[pin]["shapes"].append((layer, box))
        elif keyword == "END" and pin and fields[1:2] == [pin]:
            pin = None
        elif keyword == "END" and len(fields) == 1 and in_obstruction:
            in_obstruction = False

    if macro is None or size is None:
        raise LefError(f"{path} has no MACRO with a SIZE")
    return macro, size, units, pins, obstructions


# ============================================================================
# Edges
# ============================================================================

def pin_edge(name, shapes, size, units):
    width, height = (round(value * units) for value in size)
    edges = set()
    for layer, box in shapes:
        x0, y0, x1, y1 = (round(value * units) for value in box)
        if x0 <= 0:
            edges.add("west")
        if x1 >= width:
            edges.add("east")
        if y0 <= 0:
            edges.add("south")
        if y1 >= height:
            edges.add("north")
    if not edges:
        raise LefError(f"pin {name} lies on no edge of the {size[0]} x {size[1]} um outline")
    if len(edges) > 1:
        raise LefError(f"pin {name} touches more than one edge ({', '.join(sorted(edges))})")
    return edges.pop()


def along_edge(edge, box):
    x0, y0, x1, y1 = box
    if edge in ("north", "south"):
        return (x0 + x1) / 2, x1 - x0, y1 - y0
    return (y0 + y1) / 2, y1 - y0, x1 - x0


# ============================================================================
# Grouping
# ============================================================================

def split_bit(name):
    match = re.fullmatch(r"(.+)\[(\d+)\]", name)
    if match:
        return match.group(1), int(match.group(2))
    return name, None


def index_ranges(indices):
    indices = sorted(indices, reverse=True)
    ranges, start = [], indices[0]
    for previous, current in zip(indices, indices[1:] + [None]):
        if current is None or current != previous - 1:
            ranges.append(f"{start}:{previous}" if start != previous else f"{start}")
            start = current
    return ",".join(ranges)


def collect_signals(macro, size, units, pins):
    signals = {name: pin for name, pin in pins.items() if pin["use"] not in SUPPLY_USES}
    if not signals:
        raise LefError(f"macro {macro} has no signal PIN")

    groups = defaultdict(list)
    shape_sizes = Counter()
    for name, pin in signals.items():
        if not pin["shapes"]:
            raise LefError(f"pin {name} has no PORT shape")
        if pin["direction"] not in DIRECTIONS:
            raise LefError(f"pin {name} has no DIRECTION")
        layers = sorted({layer for layer, box in pin["shapes"]})
        edge = pin_edge(name, pin["shapes"], size, units)
        position, across, depth = along_edge(edge, pin["shapes"][0][1])
        shape_sizes[(round(across, 3), round(depth, 3))] += 1
        bus, index = split_bit(name)
        key = (edge, bus, "/".join(layers), DIRECTIONS[pin["direction"]])
        groups[key].append((index, position))
    return groups, shape_sizes


# ============================================================================
# Tables
# ============================================================================

def number(value):
    text = f"{value:,.3f}"
    return text[:-1] if text.endswith("0") else text


def paragraph(text):
    return textwrap.wrap(text, 78) + [""]


def table(header, rows):
    widths = [max(len(str(cell)) for cell in column) for column in zip(header, *rows)]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(cell.ljust(width) for cell, width in zip(header, widths)).rstrip(), rule]
    lines += ["  ".join(str(cell).ljust(width) for cell, width in zip(row, widths)).rstrip() for row in rows]
    lines.append(rule)
    return lines


def group_row(bus, layer, direction, bits):
    bits.sort(key=lambda bit: -1 if bit[0] is None else bit[0])
    if bits[0][0] is None:
        return [f"``{bus}``", direction, layer, number(bits[0][1]), "--"]

    name = f"``{bus}[{index_ranges([index for index, position in bits])}]``"
    first, last = bits[0][1], bits[-1][1]
    position = number(first) if len(bits) == 1 else f"{number(first)} to {number(last)}"
    steps = {round(abs(b[1] - a[1]), 3) for a, b in zip(bits, bits[1:])}
    pitch = number(steps.pop()) if len(steps) == 1 else ("--" if not steps else "varies")
    return [name, direction, layer, position, pitch]


def edge_tables(groups):
    lines = []
    by_edge = defaultdict(list)
    for (edge, bus, layer, direction), bits in groups.items():
        by_edge[edge].append((bus, layer, direction, bits))

    for edge in EDGE_ORDER:
        if edge not in by_edge:
            continue
        entries = by_edge[edge]
        count = sum(len(bits) for *_, bits in entries)
        if edge in ("north", "south"):
            entries.sort(key=lambda entry: min(position for index, position in entry[3]))
            axis = "x, listed from west to east"
        else:
            entries.sort(key=lambda entry: -max(position for index, position in entry[3]))
            axis = "y, listed from north to south"
        lines += paragraph(f"The {edge} edge carries the {count} pins of the following table. "
                           f"Positions are pin centres in {axis}, and a bus runs from its "
                           f"lowest bit to its highest.")
        rows = [group_row(bus, layer, direction, bits) for bus, layer, direction, bits in entries]
        lines += table(["Pins", "Dir", "Layer", "Position (um)", "Pitch (um)"], rows)
        lines.append("")
    return lines


def summary_table(groups):
    counts = defaultdict(Counter)
    layers = defaultdict(set)
    for (edge, bus, layer, direction), bits in groups.items():
        counts[edge][direction] += len(bits)
        layers[edge].add(layer)
    rows = []
    for edge in EDGE_ORDER:
        if edge in counts:
            rows.append([edge, str(sum(counts[edge].values())), str(counts[edge]["in"]),
                         str(counts[edge]["out"]), ", ".join(sorted(layers[edge]))])
    lines = paragraph("The signal pins are spread over the edges as in the following table.")
    lines += table(["Edge", "Pins", "In", "Out", "Layer"], rows)
    return lines + [""]


def shape_sentence(shape_sizes):
    if len(shape_sizes) == 1:
        (across, depth), = shape_sizes
        return paragraph(f"Every signal pin is a rectangle {number(across)} um wide along its "
                         f"edge and {number(depth)} um deep, drawn from the die edge inwards.")
    sizes = ", ".join(f"{number(across)} x {number(depth)} um ({count})"
                      for (across, depth), count in sorted(shape_sizes.items()))
    return paragraph(f"The signal pin shapes, along the edge by depth, are {sizes}.")


def obstruction_table(size, obstructions):
    if not obstructions:
        return paragraph("The abstract carries no obstruction.")
    rows = []
    for layer, box in obstructions:
        whole = box == (0.0, 0.0, size[0], size[1])
        extent = "the whole outline" if whole else \
            f"({number(box[0])}, {number(box[1])}) to ({number(box[2])}, {number(box[3])})"
        rows.append([layer, extent])
    lines = paragraph("The abstract carries the obstructions of the following table. "
                      "A pin lies inside the obstruction of its own layer.")
    return lines + table(["Layer", "Obstructed area (um)"], rows) + [""]


# ============================================================================
# Main
# ============================================================================

def main():
    parser = argparse.ArgumentParser(description="Write the pin and obstruction tables of a block from its abstract.")
    parser.add_argument("lef", help="the abstract LEF")
    parser.add_argument("output", help="the reStructuredText file to write")
    args = parser.parse_args()

    try:
        macro, size, units, pins, obstructions = read_lef(args.lef)
        groups, shape_sizes = collect_signals(macro, size, units, pins)
    except (OSError, ValueError, IndexError, LefError) as error:
        print(f"integration_tables: FAIL {error}", file=sys.stderr)
        return 1

    # The whole text is built before the file is opened, so a failure never
    # leaves a half-written table behind
    lines = [f".. Generated by {SCRIPT} from the abstract {args.lef}. Do not edit.", ""]
    lines += paragraph(f"The abstract of ``{macro}`` measures {number(size[0])} x "
                       f"{number(size[1])} um and holds {len(pins)} pins, of which "
                       f"{sum(len(bits) for bits in groups.values())} carry signals.")
    lines += summary_table(groups)
    lines += shape_sentence(shape_sizes)
    lines += edge_tables(groups)
    lines += obstruction_table(size, obstructions)

    with open(args.output, "w") as stream:
        stream.write("\n".join(lines).rstrip() + "\n")
    print(f"integration_tables: {sum(len(bits) for bits in groups.values())} signal pins "
          f"in {len(groups)} groups written to {args.output}")
    return 0


if __name__ == "__main__":
    sys.exit(main())

#!/usr/bin/env python3
# ============================================================================
# path_arcs.py
# One path's arcs under several readings
# ============================================================================

import argparse
import json
import os
import sys


class ArcsError(Exception):
    pass


# ============================================================================
# Inputs
# ============================================================================

def read_path(path):
    """The first check of a JSON path report. A timer may print warnings
    into the same file ahead of the JSON, so reading starts at the first
    line that opens an object."""
    if not os.path.isfile(path):
        raise ArcsError(f"path report {path} is missing")
    with open(path) as stream:
        lines = stream.read().splitlines()
    start = next((number for number, line in enumerate(lines) if line.startswith("{")), None)
    if start is None:
        raise ArcsError(f"path report {path} holds no JSON")
    try:
        checks = json.loads("\n".join(lines[start:]))["checks"]
    except (ValueError, KeyError) as error:
        raise ArcsError(f"path report {path} cannot be read: {error}") from None
    if not checks:
        raise ArcsError(f"path report {path} holds no path")
    check = checks[0]
    for key in ("source_clock_path", "source_path", "target_clock_path", "slack", "required_time",
                "data_arrival_time", "margin"):
        if key not in check:
            raise ArcsError(f"path report {path} has no {key}")
    return check


def ps(seconds):
    return seconds * 1e12


def arcs(check):
    """Cell delay, wire delay into the cell, output slew and load of each
    driving pin on the data path, in ps and fF."""
    points = check["source_path"]
    launch = check["source_clock_path"][-1]
    found = {}
    previous_output = None
    previous_input = launch
    for point in points:
        if "capacitance" in point:
            found[point["pin"]] = {
                "cell": point["cell"],
                "delay": ps(point["arrival"] - previous_input["arrival"]),
                "wire": None if previous_output is None else ps(previous_input["arrival"] - previous_output["arrival"]),
                "slew": ps(point["slew"]),
                "load": point["capacitance"] * 1e15,
            }
            previous_output = point
        else:
            previous_input = point
    if previous_output is None:
        raise ArcsError("the path has no driving pin")
    end = points[-1]
    return found, ps(end["arrival"] - previous_output["arrival"])


def summary(check):
    return {
        "Launch clock latency": ps(check["source_clock_path"][-1]["arrival"]),
        "Capture clock latency": ps(check["target_clock_path"][-1]["arrival"]),
        "Data arrival": ps(check["data_arrival_time"]),
        "Reconvergence credit": ps(check.get("crpr", 0.0)),
        "Setup or hold time": ps(check["margin"]),
        "Required": ps(check["required_time"]),
        "Slack": ps(check["slack"]),
    }


# ============================================================================
# Report
# ============================================================================

def table(header, rows, aligns):
    widths = [max(len(str(cell)) for cell in column) for column in zip(header, *rows)]
    rule = "  ".join("=" * width for width in widths)

    def line(cells):
        return "  ".join(str(cell).rjust(width) if align == "r" else str(cell).ljust(width)
                         for cell, width, align in zip(cells, widths, aligns)).rstrip()

    return [rule, line(header), rule] + [line(row) for row in rows] + [rule, ""]


def number(value, digits=0):
    return "--" if value is None else f"{value:.{digits}f}"


def write_report(args, readings):
    labels = [label for label, _check in readings]
    first = readings[0][1]
    lines = []
    title = f"Arcs of the path to {first['endpoint']}"
    lines += [title, "=" * len(title), ""]
    lines += ["The path from ``" + first["startpoint"] + "`` was reported by each reading of the",
              "following list. Times are in ps and loads in fF.", ""]
    for label, path in args.reading:
        lines.append(f"* {label}: ``{path}``")
    lines.append("")

    different = [label for label, check in readings if check["startpoint"] != first["startpoint"]]
    if different:
        lines += ["The readings " + ", ".join(different) + " start the worst path to this endpoint",
                  "elsewhere, and their arcs are given where the pins agree.", ""]

    lines += ["The clock latencies and the check are given in the following table.", ""]
    sums = [summary(check) for _label, check in readings]
    rows = [[name] + [number(values[name]) for values in sums] for name in sums[0]]
    lines += table(["Figure"] + labels, rows, "l" + "r" * len(labels))

    found = [arcs(check) for _label, check in readings]
    order = list(found[0][0])
    for quantity, caption, digits in (("delay", "cell delay of each arc", 0),
                                      ("wire", "wire delay into each cell", 0),
                                      ("slew", "slew at each driving pin", 0),
                                      ("load", "load on each driving pin", 1)):
        lines += [f"The {caption} is given in the following table.", ""]
        rows = []
        totals = [0.0] * len(found)
        for pin in order:
            row = [pin, found[0][0][pin]["cell"]]
            for column, (pins, _last) in enumerate(found):
                value = pins.get(pin, {}).get(quantity)
                if value is not None:
                    totals[column] += value
                row.append(number(value, digits))
            rows.append(row)
        if quantity == "wire":
            rows.append(["(into the endpoint)", ""] + [number(last, digits) for _pins, last in found])
            totals = [total + last for total, (_pins, last) in zip(totals, found)]
        if quantity in ("delay", "wire", "load"):
            rows.append(["Sum", ""] + [number(total, digits) for total in totals])
        lines += table(["Driving pin", "Cell"] + labels, rows, "ll" + "r" * len(labels))

    os.makedirs(os.path.dirname(os.path.abspath(args.output)), exist_ok=True)
    with open(args.output + ".part", "w") as stream:
        stream.write("\n".join(lines).rstrip() + "\n")
    os.replace(args.output + ".part", args.output)


# ============================================================================
# Main
# ============================================================================

def reading(text):
    label, _, path = text.partition("=")
    if not label or not path:
        raise argparse.ArgumentTypeError(f"--reading wants LABEL=FILE, not {text}")
    return label, path


def main():
    parser = argparse.ArgumentParser(description="One path's arcs under several readings")
    parser.add_argument("--reading", action="append", required=True, type=reading,
                        help="a label and the JSON path report of one reading; the first sets the arcs")
    parser.add_argument("--output", required=True)
    parser.add_argument("--write-pins", help="file for the first reading's data pins, one a line, "
                        "to hold the other readings to the same path")
    args = parser.parse_args()

    try:
        readings = [(label, read_path(path)) for label, path in args.reading]
        endpoints = {check["endpoint"] for _label, check in readings}
        if len(endpoints) != 1:
            raise ArcsError("the readings end at different pins: " + ", ".join(sorted(endpoints)))
        write_report(args, readings)
        if args.write_pins:
            with open(args.write_pins, "w") as stream:
                stream.write("".join(point["pin"] + "\n" for point in readings[0][1]["source_path"]))
    except ArcsError as error:
        print(f"path-arcs: FAIL, {error}", file=sys.stderr)
        return 1
    print(f"path-arcs: {args.output}")
    return 0


if __name__ == "__main__":
    sys.exit(main())

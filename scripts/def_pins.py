# ============================================================================
# def_pins.py
# Die box and port pins read from a DEF
# ============================================================================

import re
from dataclasses import dataclass, field


class DefError(Exception):
    pass


@dataclass
class Pin:
    name: str
    direction: str = ""
    use: str = "SIGNAL"
    special: bool = False
    shapes: list = field(default_factory=list)
    ports: list = field(default_factory=list)

    @property
    def supply(self):
        return self.special or self.use in ("POWER", "GROUND")

    def box(self):
        return (min(shape[1] for shape in self.shapes), min(shape[2] for shape in self.shapes),
                max(shape[3] for shape in self.shapes), max(shape[4] for shape in self.shapes))


# Point (x, y) of a shape in a pin placed with the DEF orientation
ORIENTATIONS = {
    "N": lambda x, y: (x, y),
    "S": lambda x, y: (-x, -y),
    "W": lambda x, y: (-y, x),
    "E": lambda x, y: (y, -x),
    "FN": lambda x, y: (-x, y),
    "FS": lambda x, y: (x, -y),
    "FW": lambda x, y: (y, x),
    "FE": lambda x, y: (-y, -x),
}


def points(tokens, start):
    """Points ( x y ) from tokens[start] on, and the index after them."""
    found = []
    index = start
    while index < len(tokens) and tokens[index] == "(":
        if index + 3 >= len(tokens) or tokens[index + 3] != ")":
            raise DefError(f"unclosed point at {' '.join(tokens[index:index + 4])}")
        try:
            found.append((int(tokens[index + 1]), int(tokens[index + 2])))
        except ValueError:
            raise DefError(f"point {' '.join(tokens[index:index + 4])} is not in database units")
        index += 4
    return found, index


def read_pin(statement):
    tokens = statement.replace("(", " ( ").replace(")", " ) ").split()
    if len(tokens) < 2 or tokens[0] != "-":
        raise DefError(f"pin statement {statement.strip()[:60]!r} has no name")
    pin = Pin(tokens[1].replace("\\", ""))
    ports = []
    index = 2
    while index < len(tokens):
        if tokens[index] != "+":
            index += 1
            continue
        key = tokens[index + 1] if index + 1 < len(tokens) else ""
        index += 2
        if key == "SPECIAL":
            pin.special = True
        elif key == "DIRECTION":
            pin.direction = tokens[index]
        elif key == "USE":
            pin.use = tokens[index]
        elif key == "PORT":
            ports.append({"shapes": [], "at": None, "orient": "N"})
        elif key in ("LAYER", "POLYGON"):
            if not ports:
                ports.append({"shapes": [], "at": None, "orient": "N"})
            layer = tokens[index]
            index += 1
            while index < len(tokens) and tokens[index] in ("MASK", "SPACING", "DESIGNRULEWIDTH"):
                index += 2
            corners, index = points(tokens, index)
            if (key == "LAYER" and len(corners) != 2) or len(corners) < 2:
                raise DefError(f"pin {pin.name} has a {key} shape on {layer} without its corners")
            ports[-1]["shapes"].append((layer, corners))
        elif key in ("PLACED", "FIXED", "COVER"):
            if not ports:
                ports.append({"shapes": [], "at": None, "orient": "N"})
            location, index = points(tokens, index)
            if len(location) != 1 or index >= len(tokens) or tokens[index] not in ORIENTATIONS:
                raise DefError(f"pin {pin.name} has an unreadable location")
            ports[-1]["at"] = location[0]
            ports[-1]["orient"] = tokens[index]

    # Polygons are kept as their bounding boxes
    for port in ports:
        if port["shapes"] and port["at"] is None:
            raise DefError(f"pin {pin.name} has shapes but no location")
        transform = ORIENTATIONS[port["orient"]]
        shapes = []
        for layer, corners in port["shapes"]:
            moved = [transform(x, y) for x, y in corners]
            xs = [x + port["at"][0] for x, _ in moved]
            ys = [y + port["at"][1] for _, y in moved]
            shapes.append((layer, min(xs), min(ys), max(xs), max(ys)))
        pin.ports.append(shapes)
        pin.shapes.extend(shapes)
    return pin


def read_def(path):
    """Database units per micron, the die box and the pins in file order."""
    try:
        text = open(path).read()
    except OSError as error:
        raise DefError(f"cannot read {path}: {error.strerror}")

    units = re.search(r"^\s*UNITS\s+DISTANCE\s+MICRONS\s+(\d+)\s*;", text, re.M)
    if not units:
        raise DefError(f"no UNITS DISTANCE MICRONS in {path}")
    die_text = re.search(r"^\s*DIEAREA\s+([^;]*);", text, re.M)
    if not die_text:
        raise DefError(f"no DIEAREA in {path}")
    corners, _ = points(die_text.group(1).replace("(", " ( ").replace(")", " ) ").split(), 0)
    if len(corners) < 2:
        raise DefError(f"DIEAREA of {path} has {len(corners)} points")
    die = (min(x for x, _ in corners), min(y for _, y in corners),
           max(x for x, _ in corners), max(y for _, y in corners))

    section = re.search(r"^\s*PINS\s+(\d+)\s*;(.*?)^\s*END\s+PINS\b", text, re.M | re.S)
    if not section:
        raise DefError(f"no PINS section in {path}")
    pins = [read_pin(statement) for statement in section.group(2).split(";") if statement.strip()]
    if len(pins) != int(section.group(1)):
        raise DefError(f"PINS {section.group(1)} in {path}, but {len(pins)} pins read")
    return int(units.group(1)), die, pins

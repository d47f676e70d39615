#!/usr/bin/env python3
# ============================================================================
# merge_copies.py
# Folds duplicated registers back into their originals
# ============================================================================

"""Usage: merge_copies.py NETLIST OUT

A register copy made after placement is named ORIGINAL_copyN. Each copy must
have the original's cell or another drive strength of it, which the repairs
choose for each register apart, and every input but the scan data input, whose
chain differs, must come from the original's net. Buffers, delay cells and
pairs of inverters that the clock tree and the repairs add on the way are
followed back to the net that they copy, and the nets of tie cells count as
their constant. The copy is then removed and its
output net is joined to the original's, so that the equivalence proof of the
rest of the netlist covers the copies too. Exits 1 if a copy differs from its
original.
"""

import re
import sys

# Flop inputs that must match; SCD joins another chain position
COMPARED_PINS = ("CLK", "D", "RESET_B", "SCE")

# Cells that pass their input on, with their output pin and polarity
BUFFER_CELL   = re.compile(r"^sg13g2_(buf|dlygate\w*)_\d+$")
INVERTER_CELL = re.compile(r"^sg13g2_inv_\d+$")

# Drive strength at the end of a cell name
DRIVE = re.compile(r"_\d+$")

# Tie cells, whose nets all carry one constant, with their output pins
TIE_CELLS = {"sg13g2_tiehi": ("L_HI", "1'b1"), "sg13g2_tielo": ("L_LO", "1'b0")}

INSTANCE = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", re.S | re.M)
CONNECTION = re.compile(r"\.(\w+)\(\s*(.*?)\s*\)(?=\s*,|\s*$)", re.S)


def pins_of(body):
    return {pin: net.strip() for pin, net in CONNECTION.findall(body)}


def describe(source):
    net, inverted = source
    return f"{'inverted ' if inverted else ''}{net}"


def source_of(net, drivers):
    """The net and polarity that a net copies through buffers and inverters"""
    inverted = False
    seen = set()
    while net in drivers and net not in seen:
        seen.add(net)
        net, inverting = drivers[net]
        inverted ^= inverting
    return net, inverted


def main():
    if len(sys.argv) != 3:
        print(__doc__)
        return 2
    source, target = sys.argv[1], sys.argv[2]
    text = open(source).read()

    instances = {}
    for match in INSTANCE.finditer(text):
        cell, name, body = match.groups()
        instances[name.rstrip()] = (cell, pins_of(body), match.span())

    drivers = {}
    for cell, pins, _ in instances.values():
        if BUFFER_CELL.match(cell) and "X" in pins and "A" in pins:
            drivers[pins["X"]] = (pins["A"], False)
        elif INVERTER_CELL.match(cell) and "Y" in pins and "A" in pins:
            drivers[pins["Y"]] = (pins["A"], True)
        elif cell in TIE_CELLS and TIE_CELLS[cell][0] in pins:
            drivers[pins[TIE_CELLS[cell][0]]] = (TIE_CELLS[cell][1], False)

    copies = [name for name in instances if re.search(r"_copy\d+$", name)]
    if not copies:
        print(f"merge_copies: no register copies in {source}")
        return 1

    errors = 0
    renames = {}
    removed = []
    for name in sorted(copies):
        original = re.sub(r"_copy\d+$", "", name)
        if original not in instances:
            print(f"merge_copies: {name} has no original {original}")
            errors += 1
            continue
        copy_cell, copy_pins, span = instances[name]
        original_cell, original_pins, _ = instances[original]
        if DRIVE.sub("", copy_cell) != DRIVE.sub("", original_cell):
            print(f"merge_copies: {name} is {copy_cell}, its original {original_cell}")
            errors += 1
            continue
        differences = 0
        for pin in COMPARED_PINS:
            if pin not in original_pins:
                continue
            copy_source = source_of(copy_pins.get(pin), drivers)
            original_source = source_of(original_pins[pin], drivers)
            if copy_source != original_source:
                print(f"merge_copies: {name} has {pin} from {describe(copy_source)}, "
                      f"its original from {describe(original_source)}")
                differences += 1
        if differences:
            errors += differences
            continue
        renames[copy_pins["Q"]] = original_pins["Q"]
        removed.append(span)
        sized = f" (sized {copy_cell} against {original_cell})" if copy_cell != original_cell else ""
        print(f"merge_copies: {name} equals {original} on {', '.join(COMPARED_PINS)}{sized}")

    if errors:
        print(f"merge_copies: FAIL, {errors} differences")
        return 1

    # Remove the copies from the end, so that earlier spans stay valid
    for start, end in sorted(removed, reverse=True):
        text = text[:start] + text[end:]

    # Join each copy's output net to the original's
    for old, new in renames.items():
        pattern = re.escape(old) + (r"(?=\s)" if old.startswith("\\") else r"\b")
        text = re.sub(r"wire\s+" + pattern + r"\s*;\n", "", text)
        text = re.sub(pattern, lambda _: new, text)

    open(target, "w").write(text)
    print(f"merge_copies: {len(removed)} copies folded into their originals, written to {target}")
    return 0


if __name__ == "__main__":
    sys.exit(main())

#!/usr/bin/env python3
# ============================================================================
# layout_figures.py
# Wire length by layer and placed cells by kind
# ============================================================================
"""Usage: layout_figures.py ROUTED.def [ROUTED.def ...]

Prints, for each routed DEF, the signal wire length on each routing layer
(the centre lines of the routed segments of the NETS section) and the
placed cells by kind, told apart by the names that the flow gives them.
Exits 1 on a file that has no COMPONENTS or NETS section."""

import re
import sys
from collections import Counter

# Cell kinds by instance name, first match wins
KINDS = (
    ("fill and taps", re.compile(r"^(FILLER|TAP|PHY_|WELLTAP|ENDCAP)")),
    ("antenna diodes", re.compile(r"^(ANTENNA|antenna)")),
    ("spares", re.compile(r"^spare_")),
    ("clock tree", re.compile(r"^(clkbuf|clkload|clk_|cts_|.*_sram_driver|.*capture_branch|.*_clock_delay|.*_port\d*$)")),
    ("hold buffers", re.compile(r"^hold")),
    ("port buffers", re.compile(r"^(input|output|port_buffer)\d*")),
    ("repair buffers", re.compile(r"^(rebuffer|load_slew|fanout|split|wire|max_length|remap|sizeup|clone)\d*")),
)


def read(path):
    text = open(path).read()
    if "\nCOMPONENTS" not in text or "\nNETS" not in text:
        print(f"layout_figures: FAIL, {path} has no COMPONENTS or NETS section")
        sys.exit(1)
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    components = text[text.index("\nCOMPONENTS"):text.index("END COMPONENTS")]
    kinds = Counter()
    for name, master in re.findall(r"^\s*- (\S+) (\S+)", components, re.M):
        if master.startswith("RM_IHPSG13"):
            kinds["SRAMs"] += 1
            continue
        name = name.replace("\\", "")
        for kind, pattern in KINDS:
            if pattern.match(name):
                kinds[kind] += 1
                break
        else:
            kinds["logic and registers"] += 1
    nets = text[text.index("\nNETS"):text.index("END NETS")]
    length = Counter()
    for layer, points in re.findall(r"(?:ROUTED|NEW) (\w+)(?: \d+)? ((?:\( [-\d* ]+ \) ?(?:\w+ )?)+)", nets):
        coordinates = re.findall(r"\( ([-\d*]+) ([-\d*]+)(?: [-\d]+)? \)", points)
        x, y = None, None
        for cx, cy in coordinates:
            nx = x if cx == "*" else int(cx)
            ny = y if cy == "*" else int(cy)
            if x is not None:
                length[layer] += abs(nx - x) + abs(ny - y)
            x, y = nx, ny
    return kinds, {layer: value / units for layer, value in length.items()}


def main():
    if len(sys.argv) < 2:
        print(__doc__)
        return 2
    for path in sys.argv[1:]:
        kinds, length = read(path)
        print(f"{path}")
        for layer in sorted(length):
            print(f"  wire {layer:10s} {length[layer]:12.0f} um")
        print(f"  wire {'total':10s} {sum(length.values()):12.0f} um")
        for kind, count in sorted(kinds.items()):
            print(f"  cells {kind:22s} {count:7d}")
        placed = sum(count for kind, count in kinds.items() if kind not in ("fill and taps", "SRAMs"))
        print(f"  cells {'placed, no fill or taps':22s} {placed:7d}")
    return 0


if __name__ == "__main__":
    sys.exit(main())

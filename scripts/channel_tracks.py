#!/usr/bin/env python3
# ============================================================================
# channel_tracks.py
# Channel track use and congestion map from route guides
# ============================================================================
"""Usage: channel_tracks.py --def PLACED.def --guides route.guide --lef SRAM.lef --picture OUT.png

Counts the nets whose guides on a horizontal layer (Metal3, Metal5) cross
each gcell column of the channel between the SRAM rows' pin keep-outs, and
sets them against the channel's horizontal tracks on those layers (0.42 um
pitch, before the global route's capacity reductions). Draws the share of
each gcell's tracks that the guides take, horizontal or vertical, whichever
is higher. Exits 1 on a file that it cannot read or that holds no guide."""

import argparse
import re
import struct
import sys
import zlib

HORIZONTAL = {"Metal3": 0.42, "Metal5": 0.42}
VERTICAL = {"Metal2": 0.48, "Metal4": 0.48}
KEEPOUT_PINS = 40.0
SRAM = "RM_IHPSG13_1P_1024x64_c2_bm_bist"


def fail(message):
    print(f"channel_tracks: FAIL, {message}")
    sys.exit(1)


def read_def(path, lef):
    try:
        text = open(path).read()
    except OSError as error:
        fail(f"cannot read {path}: {error}")
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [int(v) / units for v in re.search(
        r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text).groups()]
    size = re.search(rf"MACRO {SRAM}.*?SIZE ([\d.]+) BY ([\d.]+)", open(lef).read(), re.S)
    if not size:
        fail(f"no size of {SRAM} in {lef}")
    width, height = float(size.group(1)), float(size.group(2))
    srams = []
    for x, y in re.findall(rf"- \S+ {SRAM} \+ (?:FIXED|PLACED|LOCKED) \( (-?\d+) (-?\d+) \)", text):
        srams.append((int(x) / units, int(y) / units, int(x) / units + width, int(y) / units + height))
    if len(srams) != 8:
        fail(f"{len(srams)} SRAMs in {path}, expected 8")
    apb = re.search(r"- apb_west \( (\d+) (\d+) \) \( (\d+) (\d+) \)", text)
    apb = [int(v) / units for v in apb.groups()] if apb else None
    special = text[text.index("\nSPECIALNETS"):text.index("END SPECIALNETS")] if "\nSPECIALNETS" in text else ""
    stacks = [(int(x) / units, int(y) / units, width / units) for x, y, width in
              ((x, y, int(w)) for x, y, w in re.findall(r"\( (\d+) (\d+) \) via2_3_(\d+)_\d+\S*", special))]
    return die, srams, apb, stacks


def read_guides(path):
    guides = []
    net = None
    try:
        handle = open(path)
    except OSError as error:
        fail(f"cannot read {path}: {error}")
    for line in handle:
        fields = line.split()
        if len(fields) == 1 and fields[0] not in "()":
            net = fields[0]
        elif len(fields) == 5:
            x0, y0, x1, y1 = (int(v) for v in fields[:4])
            guides.append((net, fields[4], x0, y0, x1, y1))
    if not guides:
        fail(f"no guide in {path}")
    return guides


def write_png(path, pixels, width, height):
    rows = b"".join(b"\x00" + bytes(pixels[y * width * 3:(y + 1) * width * 3]) for y in range(height))

    def chunk(kind, data):
        return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data))

    with open(path, "wb") as out:
        out.write(b"\x89PNG\r\n\x1a\n")
        out.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        out.write(chunk(b"IDAT", zlib.compress(rows, 9)))
        out.write(chunk(b"IEND", b""))


def colour(share):
    stops = [(0.0, (20, 30, 90)), (0.4, (30, 150, 90)), (0.7, (230, 210, 40)), (0.9, (240, 120, 30)),
             (1.0, (200, 20, 20))]
    share = max(0.0, min(1.0, share))
    for (low, a), (high, b) in zip(stops, stops[1:]):
        if share <= high:
            t = (share - low) / (high - low)
            return tuple(int(a[i] + t * (b[i] - a[i])) for i in range(3))
    return stops[-1][1]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--guides", required=True)
    parser.add_argument("--lef", required=True)
    parser.add_argument("--picture", required=True)
    args = parser.parse_args()

    die, srams, apb, stacks = read_def(args.def_file, args.lef)
    guides = read_guides(args.guides)
    units = 1000.0

    centre_x = (die[0] + die[2]) / 2
    south_top = max(s[3] for s in srams if s[1] < (die[1] + die[3]) / 2)
    north_bottom = min(s[1] for s in srams if s[1] > (die[1] + die[3]) / 2)
    gap_west = max(s[2] for s in srams if s[2] < centre_x)
    gap_east = min(s[0] for s in srams if s[0] > centre_x)
    bottom, top = south_top + KEEPOUT_PINS, north_bottom - KEEPOUT_PINS

    # Gcell size from the smallest guide
    gcell = min(g[4] - g[2] for g in guides) / units
    columns = int((die[2] - die[0]) / gcell) + 1
    rows = int((die[3] - die[1]) / gcell) + 1

    # Nets across each column of the channel on the horizontal layers
    crossing = [set() for _ in range(columns)]
    use = {"H": [[0] * columns for _ in range(rows)], "V": [[0] * columns for _ in range(rows)]}
    for net, layer, x0, y0, x1, y1 in guides:
        x0, y0, x1, y1 = x0 / units, y0 / units, x1 / units, y1 / units
        first, last = int(x0 / gcell), int((x1 - 1e-6) / gcell)
        low, high = int(y0 / gcell), int((y1 - 1e-6) / gcell)
        if layer in HORIZONTAL and last > first:
            if y0 < top and y1 > bottom:
                for column in range(first + 1, last + 1):
                    crossing[column].add((net, layer))
            for row in range(low, high + 1):
                for column in range(first, last + 1):
                    use["H"][row][column] += 1
        elif layer in VERTICAL and high > low:
            for row in range(low, high + 1):
                for column in range(first, last + 1):
                    use["V"][row][column] += 1

    tracks = sum((top - bottom) / pitch for pitch in HORIZONTAL.values())
    counts = [len(c) for c in crossing]
    inside = [i for i in range(columns) if die[0] < i * gcell < die[2]]
    worst = max(inside, key=lambda i: counts[i])

    def at(x):
        return counts[min(columns - 1, int(round(x / gcell)))]

    print(f"channel_tracks: channel {top - bottom:.2f} um between the keep-outs, "
          f"{tracks:.0f} horizontal tracks on {' and '.join(HORIZONTAL)}, gcell {gcell:.2f} um")
    print(f"channel_tracks: most at x = {worst * gcell:.1f} um: {counts[worst]} nets, "
          f"{100.0 * counts[worst] / tracks:.1f}% of the tracks")
    for label, x in (("APB region's east edge", apb[2] if apb else None), ("centre gap's west edge", gap_west),
                     ("centre gap's east edge", gap_east)):
        if x is not None:
            print(f"channel_tracks: at the {label} (x = {x:.1f} um): {at(x)} nets, "
                  f"{100.0 * at(x) / tracks:.1f}% of the tracks")

    # The grid's via stacks from the TopMetal1 straps to the rails, each of
    # which takes two horizontal tracks over its width on every layer
    inside_stacks = [stack for stack in stacks if bottom <= stack[1] <= top]
    blocked = sum(2 * width for _, _, width in inside_stacks)
    channel_length = die[2] - die[0]
    print(f"channel_tracks: {len(inside_stacks)} grid via stacks in the channel take "
          f"{100.0 * blocked / (tracks / len(HORIZONTAL) * channel_length):.2f}% of each horizontal layer's "
          f"track length")

    # Map: one gcell a block of pixels, SRAMs outlined in grey
    scale = max(1, int(1600 / columns))
    width, height = columns * scale, rows * scale
    capacity_h = sum(gcell / p for p in HORIZONTAL.values())
    capacity_v = sum(gcell / p for p in VERTICAL.values())
    pixels = bytearray(width * height * 3)
    for row in range(rows):
        for column in range(columns):
            share = max(use["H"][row][column] / capacity_h, use["V"][row][column] / capacity_v)
            rgb = colour(share)
            x_mid, y_mid = (column + 0.5) * gcell, (row + 0.5) * gcell
            if any(s[0] <= x_mid <= s[2] and s[1] <= y_mid <= s[3] for s in srams):
                rgb = tuple(int(0.5 * c + 60) for c in rgb)
            for dy in range(scale):
                y = height - 1 - (row * scale + dy)
                for dx in range(scale):
                    offset = (y * width + column * scale + dx) * 3
                    pixels[offset:offset + 3] = bytes(rgb)
    write_png(args.picture, pixels, width, height)
    print(f"channel_tracks: map of {columns} x {rows} gcells in {args.picture}")


if __name__ == "__main__":
    main()

#!/usr/bin/env python3
# ============================================================================
# difference_points.py
# Every differing point from the equivalence checker's log
# ============================================================================
"""The checker's report lists differences only up to a size, while its log
names every point that it found to differ. This writes those names, one a
line, so that a judge can compare the whole set with its list. Exits 1 if
the log names none or the indices have gaps."""

import re
import sys

FOUND = re.compile(r"Found difference for PO: (\S+) \(index (\d+)\)")


def main():
    if len(sys.argv) != 3:
        sys.exit("usage: difference_points.py CHECKER_LOG POINTS_OUT")
    source, target = sys.argv[1:]
    points = {}
    for line in open(source):
        match = FOUND.search(line)
        if match:
            points[int(match.group(2))] = match.group(1)
    if not points:
        sys.exit(f"difference_points: {source} names no differing point")
    missing = sorted(set(range(max(points) + 1)) - set(points))
    if missing:
        sys.exit(f"difference_points: {source} lacks {len(missing)} indices, the first {missing[0]}")
    with open(target, "w") as output:
        for index in sorted(points):
            output.write(points[index] + "\n")
    print(f"difference_points: {len(points)} points to {target}")


if __name__ == "__main__":
    main()

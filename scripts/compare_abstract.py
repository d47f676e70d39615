#!/usr/bin/env python3
# ============================================================================
# compare_abstract.py
# Outline and pins of two abstracts compared
# ============================================================================
"""A layout built again from the RTL keeps the frame of the abstract that
integration placed: the macro's size, class and origin, and each pin's name,
order, direction, use and port shapes. Antenna figures and obstructions
follow the new wiring and are only counted. Exits 1 on any difference in
the frame, or if either file holds no pin."""

import re
import sys

PIN = re.compile(r"^\s*PIN (\S+)\s*$")
END_PIN = re.compile(r"^\s*END (\S+)\s*$")
FRAME = re.compile(r"^\s*(SIZE|CLASS|ORIGIN|FOREIGN|SYMMETRY|SITE)\b")
PIN_FRAME = re.compile(r"^\s*(DIRECTION|USE|SHAPE|PORT|END$|LAYER|RECT|POLYGON|VIA)\b")


def read(path):
    frame, pins, pin_lines, other = [], [], {}, 0
    current = None
    for line in open(path):
        text = ' '.join(line.split())
        if current is None:
            match = PIN.match(line)
            if match:
                current = match.group(1)
                pins.append(current)
                pin_lines[current] = []
            elif FRAME.match(line):
                frame.append(text)
            elif text:
                other += 1
            continue
        match = END_PIN.match(line)
        if match and match.group(1) == current:
            current = None
        elif PIN_FRAME.match(line):
            pin_lines[current].append(text)
        else:
            other += 1
    return frame, pins, pin_lines, other


def main():
    if len(sys.argv) != 3:
        sys.exit("usage: compare_abstract.py RELEASED.lef NEW.lef")
    released, new = (read(path) for path in sys.argv[1:])
    problems = []
    if not released[1] or not new[1]:
        problems.append('no pin in one of the files')
    if released[0] != new[0]:
        problems.append(f'frame differs: {released[0]} against {new[0]}')
    if released[1] != new[1]:
        gone = sorted(set(released[1]) - set(new[1]))
        added = sorted(set(new[1]) - set(released[1]))
        problems.append(f'pin list or order differs: {len(gone)} gone, {len(added)} added')
    for name in released[1]:
        if name in new[2] and released[2][name] != new[2][name]:
            problems.append(f'pin {name} differs in direction, use or shapes')
    print(f'compare_abstract: {len(new[1])} pins, frame {" / ".join(new[0])}; '
          f'{released[3]} and {new[3]} other lines (antenna figures, obstructions)')
    for problem in problems[:20]:
        print(f'  FAIL {problem}')
    if problems:
        print('compare_abstract: FAIL')
        sys.exit(1)
    print('compare_abstract: PASS, outline and pins equal')


if __name__ == '__main__':
    main()

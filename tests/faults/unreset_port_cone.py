#!/usr/bin/env python3
# ============================================================================
# unreset_port_cone.py
# Deliberate test bug: port registers lose their reset
# ============================================================================

"""Usage: unreset_port_cone.py NETLIST [PORT]

Follows the logic that drives an output port of a flat gate netlist
(beam_valid unless another is given) back to the first registers, and ties
their reset pins (RESET_B) inactive, in place. The port is then unknown
after reset, which the four-state reset check must report.
"""

import re
import sys
from collections import deque

INSTANCE = re.compile(r"^[ \t]*((?:sg13g2|RM_IHPSG13)_\w+)\s+(\\\S+\s|\S+)\s*\((.*?)\);", re.M | re.S)
PIN = re.compile(r"\.(\w+)\(\s*(\\\S+\s|[^()\s]*)\s*\)")
OUTPUT_PINS = {"Q", "Q_N", "X", "Y", "GCLK"}


def main():
    if len(sys.argv) not in (2, 3):
        print(__doc__)
        return 2
    path = sys.argv[1]
    port = sys.argv[2] if len(sys.argv) == 3 else "beam_valid"
    with open(path) as stream:
        text = stream.read()

    # Driver of each net, and the inputs and place of each cell
    drivers, cells = {}, {}
    for match in INSTANCE.finditer(text):
        name = match.group(2).strip()
        pins = {pin: net.strip() for pin, net in PIN.findall(match.group(3))}
        cells[name] = (match.group(1), pins, match)
        for pin, net in pins.items():
            if pin in OUTPUT_PINS and net:
                drivers[net] = name

    registers, seen = [], set()
    waiting = deque([port])
    while waiting:
        name = drivers.get(waiting.popleft())
        if name is None or name in seen:
            continue
        seen.add(name)
        _, pins, _ = cells[name]
        if "RESET_B" in pins:
            registers.append(name)
            continue
        waiting.extend(net for pin, net in pins.items() if pin not in OUTPUT_PINS)
    registers = [name for name in registers if not cells[name][1]["RESET_B"].startswith("1'b")]
    if not registers:
        sys.exit(f"unreset_port_cone: no register with a reset drives {port} in {path}")

    # Edited from the end, so that earlier offsets stay valid
    for name in sorted(registers, key=lambda name: cells[name][2].start(), reverse=True):
        match = cells[name][2]
        body = re.sub(r"\.RESET_B\(\s*(\\\S+\s|[^()\s]*)\s*\)", ".RESET_B(1'b1)", match.group(3))
        text = text[:match.start(3)] + body + text[match.end(3):]

    with open(path, "w") as stream:
        stream.write(text)
    print(f"unreset_port_cone: {path}, reset of {len(registers)} registers behind {port} tied inactive: "
          f"{' '.join(sorted(registers))}")
    return 0


if __name__ == "__main__":
    sys.exit(main())

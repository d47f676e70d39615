#!/usr/bin/env python3
# ============================================================================
# invert_port_buffer.py
# Deliberate test bug: an output port's buffer made inverting
# ============================================================================

"""Usage: invert_port_buffer.py NETLIST [PORT]

Replaces, in place, the buffer that drives an output port of a gate netlist
(beam_valid unless another is given) by the inverter of the same drive. The
netlist then differs from the RTL at that port, and the equivalence of the
layout's netlist must refuse it.
"""

import re
import sys


def main():
    if len(sys.argv) not in (2, 3):
        print(__doc__)
        return 2
    path = sys.argv[1]
    port = sys.argv[2] if len(sys.argv) == 3 else "beam_valid"
    with open(path) as stream:
        text = stream.read()

    pattern = re.compile(r"^([ \t]*)sg13g2_buf_(\d+)(\s+\S+\s*\([^;]*?)\.X\(\s*" + re.escape(port) + r"\s*\)", re.M | re.S)
    match = pattern.search(text)
    if not match:
        sys.exit(f"invert_port_buffer: no buffer drives {port} in {path}")
    inverter = f"{match.group(1)}sg13g2_inv_{match.group(2)}{match.group(3)}.Y({port})"
    text = text[:match.start()] + inverter + text[match.end():]

    with open(path, "w") as stream:
        stream.write(text)
    print(f"invert_port_buffer: {path}, {port} now driven by sg13g2_inv_{match.group(2)}")
    return 0


if __name__ == "__main__":
    sys.exit(main())

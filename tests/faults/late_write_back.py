#!/usr/bin/env python3
# ============================================================================
# late_write_back.py
# Deliberate test bug: one SRAM's writes two cycles late
# ============================================================================

"""Usage: late_write_back.py NETLIST

Rewrites a flat gate netlist in place, so that every write into its first
SRAM reaches the macro two cycles late, with its own address, data and mask.
Reads are left as they are. The data stay right, and only the distance from
a read to its write-back changes, which the latency check must report.
"""

import re
import sys

SRAM = "RM_IHPSG13_1P_1024x64_c2_bm_bist"
PREFIX = "fault_late"

# A bank reads every 8 cycles and writes back 7 cycles after the read, so a
# write one cycle late would land on the next read. Two cycles stay clear.
DELAY = 2


def connection(block, pin):
    match = re.search(r"\." + pin + r"\s*\(\s*(\{[^}]*\}|[^()\s]+)\s*\)", block)
    if not match:
        sys.exit(f"late_write_back: no {pin} connection on the first {SRAM}")
    nets = [net.strip() for net in match.group(1).strip("{}").split(",")]
    return match, nets


class Cells:
    def __init__(self, clock):
        self.clock = clock
        self.lines = []
        self.count = 0

    def net(self):
        self.count += 1
        name = f"{PREFIX}_{self.count}"
        self.lines.append(f"  wire {name};")
        return name

    def cell(self, kind, pins):
        self.count += 1
        connections = ", ".join(f".{pin}({net})" for pin, net in pins.items())
        self.lines.append(f"  {kind} {PREFIX}_{self.count}_cell ({connections});")

    def delayed(self, net):
        for _ in range(DELAY):
            late = self.net()
            self.cell("sg13g2_dfrbp_1", {"CLK": self.clock, "D": net, "RESET_B": "core_rst_n", "Q": late, "Q_N": ""})
            net = late
        return net

    def gate(self, kind, pins):
        out = self.net()
        self.cell(kind, {**pins, "X" if kind != "sg13g2_inv_1" else "Y": out})
        return out


def main():
    if len(sys.argv) != 2:
        print(__doc__)
        return 2
    path = sys.argv[1]
    with open(path) as stream:
        text = stream.read()

    start = re.search(r"^[ \t]*" + SRAM + r"\s", text, re.M)
    if not start:
        sys.exit(f"late_write_back: no {SRAM} in {path}")
    end = text.index(");", start.start()) + 2
    block = text[start.start():end]

    _, (clock,) = connection(block, "A_CLK")
    _, (enable,) = connection(block, "A_MEN")
    _, (write,) = connection(block, "A_WEN")
    cells = Cells(clock)

    # Write strobe and its late copy
    writing = cells.gate("sg13g2_and2_1", {"A": enable, "B": write})
    late_write = cells.delayed(writing)
    reading = cells.gate("sg13g2_and2_1", {"A": enable, "B": cells.gate("sg13g2_inv_1", {"A": write})})
    new = {
        "A_WEN": [late_write],
        "A_MEN": [cells.gate("sg13g2_or2_1", {"A": reading, "B": late_write})],
    }

    # The address is the late one only on a late write, data and mask always
    _, address = connection(block, "A_ADDR")
    new["A_ADDR"] = [cells.gate("sg13g2_mux2_1", {"A0": net, "A1": cells.delayed(net), "S": late_write})
                     for net in address]
    for pin in ("A_DIN", "A_BM"):
        _, nets = connection(block, pin)
        new[pin] = [cells.delayed(net) for net in nets]

    for pin, nets in new.items():
        match, _ = connection(block, pin)
        value = nets[0] if len(nets) == 1 and "{" not in match.group(1) else "{" + ", ".join(nets) + "}"
        block = block[:match.start()] + f".{pin}({value})" + block[match.end():]

    text = text[:start.start()] + "\n".join(cells.lines) + "\n" + block + text[end:]
    with open(path, "w") as stream:
        stream.write(text)
    print(f"late_write_back: {path}, writes into the first {SRAM} {DELAY} cycles late on {clock}")
    return 0


if __name__ == "__main__":
    sys.exit(main())

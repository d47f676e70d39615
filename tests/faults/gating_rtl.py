#!/usr/bin/env python3
# ============================================================================
# gating_rtl.py
# Deliberate test bugs in copies of the gated RTL
# ============================================================================

"""Usage: gating_rtl.py FAULT FILE

Damages, in place, a copy of the RTL file that the fault names. The faults:

  sram_data_unheld  dbf_sram.sv      A_DIN takes write_data without the AND
  capture_slice     dbf_bank.sv      the read capture takes A_DOUT one bit up
  entry_gate_open   dbf_beam_out.sv  the beam output entries' gates enabled always
  entry_scan_cut    dbf_beam_out.sv  the same gates' test pin tied low

The damaged copy must still compile, and the clock gating checks must
refuse it.
"""

import os
import re
import sys

FAULTS = {
    "sram_data_unheld": ("dbf_sram.sv", r"\.A_DIN(\s*)\(held_data\)", r".A_DIN\1(write_data)"),
    "capture_slice": ("dbf_bank.sv", r"read_data <= sram_read_data\[54:0\];", "read_data <= sram_read_data[55:1];"),
    "entry_gate_open": ("dbf_beam_out.sv", r"\.enable(\s*)\(load\)", r".enable\1(1'b1)"),
    "entry_scan_cut": ("dbf_beam_out.sv", r"\.scan_en(\s*)\(scan_en\)", r".scan_en\1(1'b0)"),
}


def main():
    if len(sys.argv) != 3 or sys.argv[1] not in FAULTS:
        print(__doc__)
        return 2
    fault, path = sys.argv[1:]
    name, pattern, replacement = FAULTS[fault]
    if os.path.basename(path) != name:
        sys.exit(f"gating_rtl: {fault} damages {name}, not {path}")
    with open(path) as stream:
        text = stream.read()

    text, count = re.subn(pattern, replacement, text)
    if count != 1:
        sys.exit(f"gating_rtl: {count} places for {fault} in {path}, expected one")

    with open(path, "w") as stream:
        stream.write(text)
    print(f"gating_rtl: {path}, {fault}")
    return 0


if __name__ == "__main__":
    sys.exit(main())

#!/usr/bin/env python3
# ============================================================================
# split_capture_run.py
# Deliberate test bug: one read capture moved along its chain
# ============================================================================

"""Usage: split_capture_run.py DEF

Moves, in place, the middle read capture of bank 0 to a later place on its
chain, 20 flops past the bank's run, as a stitch that lost the run would
leave it. The chain stays whole, only the scan inputs of three flops move to
other nets.
"""

import os
import re
import sys

sys.path.insert(0, os.path.join(os.path.dirname(__file__), "..", "..", "scripts"))
import check_scan_order as scan  # noqa: E402


def pin_pattern(name):
    escaped = "".join(rf"\\?\{c}" if c in "[]" else re.escape(c) for c in name)
    return re.compile(rf"\(\s*({escaped})\s+SCD\s*\)")


def main():
    if len(sys.argv) != 2:
        print(__doc__)
        return 2
    path = sys.argv[1]
    cells, pins_of, loads = scan.read_def(path)
    chains = scan.trace(cells, pins_of, loads)

    chain, run = next((chain, [i for i, name in enumerate(order) if name.startswith("gen_bank[0].")])
                      for chain, order in enumerate(chains)
                      if any(name.startswith("gen_bank[0].") for name in order))
    order = chains[chain]
    moved = run[len(run) // 2]
    target = max(run) + 20 if max(run) + 21 < len(order) else min(run) - 20
    if target < 0 or scan.CAPTURE.match(order[target]) or scan.CAPTURE.match(order[target + 1]):
        sys.exit(f"split_capture_run: no free place on chain {chain} of {path}")

    # The moved flop's successor takes its old input, the moved flop takes
    # the target's output, and the target's successor the moved flop's output
    moves = [(order[moved + 1], pins_of[order[moved]]["SCD"]),
             (order[moved], pins_of[order[target + 1]]["SCD"]),
             (order[target + 1], pins_of[order[moved + 1]]["SCD"])]

    text = open(path).read()
    start = text.index("\nNETS ")
    start = text.index("\n", start + 1) + 1
    end = text.index("\nEND NETS", start)
    statements = text[start:end].split(";")
    index = {}
    for number, statement in enumerate(statements):
        words = statement.split()
        if len(words) > 1 and words[0] == "-":
            index[words[1].replace("\\", "")] = number

    for flop, net in moves:
        old = index[pins_of[flop]["SCD"]]
        found = pin_pattern(flop).search(statements[old])
        if not found:
            sys.exit(f"split_capture_run: no SCD pin of {flop} in its net")
        statements[old] = statements[old][:found.start()] + statements[old][found.end():]
        new = index[net]
        head, plus, rest = statements[new].partition(" + ")
        statements[new] = f"{head.rstrip()} ( {found.group(1)} SCD ) {plus}{rest}"

    open(path, "w").write(text[:start] + ";".join(statements) + text[end:])
    print(f"split_capture_run: {order[moved]} moved from place {moved + 1} of chain {chain} "
          f"to follow {order[target]} in {path}")
    return 0


if __name__ == "__main__":
    sys.exit(main())

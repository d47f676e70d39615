#!/usr/bin/env python3
# ============================================================================
# port_trace_compare.py
# Compares two port traces of the mutant comparison
# ============================================================================

import re
import sys

FIELD = re.compile(r"(\w+)=(\S+)")


def states(path, masked):
    """Yields (time, state) for each change of the sampled ports."""
    last = None
    with open(path) as trace:
        for line in trace:
            time, rest = line.split(" ", 1)
            fields = dict(FIELD.findall(rest))

            # The beam fields are defined only while beam_valid is high
            if masked and fields["valid"] == "0":
                for name in ("data", "gate", "pair"):
                    fields[name] = "-"

            state = " ".join(f"{name}={value}" for name, value in fields.items())
            if state != last:
                yield int(time), state
                last = state


def first_difference(reference, mutant, masked):
    left = states(reference, masked)
    right = states(mutant, masked)
    while True:
        a = next(left, None)
        b = next(right, None)
        if a != b:
            return a, b
        if a is None:
            return None


def describe(difference):
    parts = []
    for label, entry in zip(("RTL", "mutant"), difference):
        if entry is None:
            parts.append(f"{label} trace ends")
        else:
            parts.append(f"{label} at {entry[0] / 1000:.1f} ns {entry[1]}")
    return ", ".join(parts)


def main():
    reference, mutant = sys.argv[1:3]
    strict = first_difference(reference, mutant, masked=False)
    if strict is None:
        print("same")
        return
    masked = first_difference(reference, mutant, masked=True)
    if masked is None:
        print(f"same while beam_valid is high (beam fields differ {describe(strict)})")
    else:
        print(f"differs: {describe(masked)}")


if __name__ == "__main__":
    main()

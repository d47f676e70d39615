#!/usr/bin/env python3
# ============================================================================
# design_lanes.py
# Lane count from a design description's defines
# ============================================================================

import json
import sys

DEFINE = "DBF_LANES"


def main():
    if len(sys.argv) != 2:
        sys.exit("usage: design_lanes.py DESIGN.json")
    with open(sys.argv[1]) as handle:
        description = json.load(handle)

    values = []
    for define in description.get("defines") or []:
        name, _, value = define.partition("=")
        if name.strip() == DEFINE:
            values.append(value.strip())

    if len(values) != 1 or values[0] not in ("1", "2"):
        sys.exit(f"design_lanes: {sys.argv[1]} must define {DEFINE} once as 1 or 2, found {values}")
    print(values[0])


if __name__ == "__main__":
    main()

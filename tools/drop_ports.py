#!/usr/bin/env python3
# ============================================================================
# drop_ports.py
# Copy of a netlist with top outputs made internal
# ============================================================================

import re
import sys


def drop_ports(text, top, ports):
    header = re.search(r"\bmodule\s+" + re.escape(top) + r"\s*\((.*?)\)\s*;", text, re.S)
    if not header:
        sys.exit(f"drop_ports: module {top} not found")

    names = [name.strip() for name in header.group(1).split(",")]
    missing = [port for port in ports if port not in names]
    if missing:
        sys.exit(f"drop_ports: {top} has no port {' '.join(missing)}")
    kept = ",\n    ".join(name for name in names if name not in ports)
    body_start = header.end()
    body_end = text.find("endmodule", body_start)
    body = text[body_start:body_end]

    # The port keeps its net, now as a wire, so the logic behind it stays
    for port in ports:
        declaration = re.compile(r"^(\s*)output(\s+wire)?(\s*\[[^\]]*\])?\s+" + re.escape(port) + r"\s*;", re.M)
        body, count = declaration.subn(lambda match: f"{match.group(1)}wire{match.group(3) or ''} {port};", body)
        if count != 1:
            sys.exit(f"drop_ports: no single output declaration of {port}")

    return text[:header.start(1)] + kept + text[header.end(1):body_start] + body + text[body_end:]


def main():
    if len(sys.argv) < 5:
        sys.exit("usage: drop_ports.py IN OUT TOP PORT..")
    source, target, top, ports = sys.argv[1], sys.argv[2], sys.argv[3], sys.argv[4:]
    with open(source) as file:
        text = file.read()
    with open(target, "w") as file:
        file.write(drop_ports(text, top, ports))


if __name__ == "__main__":
    main()

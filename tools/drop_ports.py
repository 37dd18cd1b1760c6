#!/usr/bin/env python3
"""Drop output ports from the top module of a netlist."""

import re
import sys


def drop_ports(text, top, ports):
    start = re.search(r"\bmodule\s+\\?" + re.escape(top) + r"\s*\(", text)
    if not start:
        sys.exit(f"drop_ports: no module {top}")
    header_end = text.index(");", start.end())
    body_end = text.index("endmodule", header_end)
    header = text[start.end():header_end]
    body = text[header_end:body_end]

    # take the ports out of the header
    names = [name.strip() for name in header.split(",")]
    kept = [name for name in names if name not in ports]
    missing = set(ports) - set(names)
    if missing:
        sys.exit(f"drop_ports: {top} has no port {' '.join(sorted(missing))}")
    header = ",\n    ".join(kept)

    # turn their declarations into wires
    for port in ports:
        pattern = r"^(\s*)output(\s+(?:wire\s+)?(?:\[[^\]]*\]\s*)?)" + re.escape(port) + r"\s*;"
        body, count = re.subn(pattern, r"\1wire\2" + port + ";", body, flags=re.M)
        if count != 1:
            sys.exit(f"drop_ports: no output declaration of {port}")

    return text[:start.end()] + header + body + text[body_end:]


def main():
    if len(sys.argv) < 5:
        sys.exit("usage: drop_ports.py TOP IN OUT PORT..")
    top, source, target, ports = sys.argv[1], sys.argv[2], sys.argv[3], sys.argv[4:]
    with open(source) as file:
        text = file.read()
    with open(target, "w") as file:
        file.write(drop_ports(text, top, ports))
    print(f"drop_ports: {target} has no {' '.join(ports)}")


if __name__ == "__main__":
    main()

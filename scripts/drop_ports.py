#!/usr/bin/env python3
"""Drop output ports from the top module of a netlist, keeping their nets as wires."""

import re
import sys


def drop_ports(text, top, ports):
    start = re.search(r"^module\s+%s\s*\(" % re.escape(top), text, re.M)
    if not start:
        raise SystemExit(f"drop_ports: no module {top}")
    header_end = text.index(");", start.end())
    names = [name.strip() for name in text[start.end():header_end].split(",")]
    missing = [port for port in ports if port not in names]
    if missing:
        raise SystemExit(f"drop_ports: {top} has no port {' '.join(missing)}")
    kept = ",\n    ".join(name for name in names if name not in ports)
    body = text[header_end:]
    for port in ports:
        body, count = re.subn(r"^(\s*)output(\s+(?:\[[^\]]*\]\s*)?%s\s*;)" % re.escape(port),
                              r"\1wire\2", body, count=1, flags=re.M)
        if count != 1:
            raise SystemExit(f"drop_ports: no output declaration of {port}")
    return text[:start.end()] + kept + body


def main():
    if len(sys.argv) < 5:
        raise SystemExit("usage: drop_ports.py IN OUT TOP PORT...")
    source, target, top, ports = sys.argv[1], sys.argv[2], sys.argv[3], sys.argv[4:]
    with open(source) as file:
        text = file.read()
    with open(target, "w") as file:
        file.write(drop_ports(text, top, ports))
    print(f"drop_ports: {top} without {' '.join(ports)} in {target}")


if __name__ == "__main__":
    main()

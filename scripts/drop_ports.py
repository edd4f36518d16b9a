#!/usr/bin/env python3
"""Turn output ports of a flat netlist into plain wires."""

import re
import sys


def main():
    if len(sys.argv) != 4:
        sys.exit("usage: drop_ports.py NETLIST PORT OUTPUT")
    source, port, target = sys.argv[1:]
    text = open(source).read()

    # Take the port out of the module header
    header = re.search(r"\bmodule\s+\w+\s*\((.*?)\);", text, re.S)
    if not header:
        sys.exit(f"drop_ports: no module header in {source}")
    names = [name.strip() for name in header.group(1).split(",")]
    if port not in names:
        sys.exit(f"drop_ports: {port} is not a port of {source}")
    kept = ", ".join(name for name in names if name != port)
    text = text[:header.start(1)] + kept + text[header.end(1):]

    # Declare it as a wire of the same width
    declaration = re.compile(r"^(\s*)output(\s+\[[^\]]+\])?\s+" + re.escape(port) + r"\s*;", re.M)
    text, count = declaration.subn(lambda m: f"{m.group(1)}wire{m.group(2) or ''} {port};", text)
    if count != 1:
        sys.exit(f"drop_ports: found {count} output declarations of {port} in {source}")

    open(target, "w").write(text)
    print(f"drop_ports: {port} is a wire in {target}")


if __name__ == "__main__":
    main()

#!/usr/bin/env python3
"""Copy a flat netlist with one output port turned into an inner wire."""

import re
import sys


def main():
    if len(sys.argv) != 4:
        sys.exit("usage: drop_output.py PORT NETLIST_IN NETLIST_OUT")
    port, source, target = sys.argv[1:]
    text = open(source).read()

    header = re.search(r"\bmodule\s+\S+\s*\((.*?)\);", text, re.S)
    if header is None:
        sys.exit(f"{source}: no module header")
    ports = [name.strip() for name in header.group(1).split(",")]
    if port not in ports:
        sys.exit(f"{source}: no port {port}")
    ports.remove(port)
    text = text[:header.start(1)] + ",\n    ".join(ports) + text[header.end(1):]

    declaration = re.compile(r"^(\s*)output(\s+(?:\[[^\]]*\]\s*)?)" + re.escape(port) + r"\s*;", re.M)
    text, count = declaration.subn(r"\1wire\2" + port + ";", text, count=1)
    if count != 1:
        sys.exit(f"{source}: no output declaration of {port}")

    with open(target, "w") as out:
        out.write(text)


if __name__ == "__main__":
    main()

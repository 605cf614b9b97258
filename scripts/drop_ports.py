#!/usr/bin/env python3
"""Netlist copy without some output ports"""

import re
import sys


def main():
    if len(sys.argv) < 4:
        print("usage: drop_ports.py IN.v OUT.v PORT...", file=sys.stderr)
        return 2
    source, target, ports = sys.argv[1], sys.argv[2], set(sys.argv[3:])
    text = open(source).read()

    # find the top module's header, the first module of the file
    header = re.search(r"module\s+\S+\s*\((.*?)\);", text, re.S)
    if not header:
        print("drop_ports: no module header", file=sys.stderr)
        return 1
    names = [name.strip() for name in header[1].split(",")]
    kept = [name for name in names if name.lstrip("\\").split("[")[0] not in ports]
    if len(kept) == len(names):
        print("drop_ports: none of the ports found", file=sys.stderr)
        return 1
    text = text[:header.start(1)] + ",\n    ".join(kept) + text[header.end(1):]

    # turn each dropped output into a plain wire
    count = 0
    for port in ports:
        pattern = re.compile(r"^(\s*)output(\s+(?:wire\s+)?(?:\[[^\]]*\]\s*)?\\?" + re.escape(port) + r"\b)", re.M)
        text, found = pattern.subn(r"\1wire\2", text)
        count += found
    if count == 0:
        print("drop_ports: no output declaration changed", file=sys.stderr)
        return 1
    open(target, "w").write(text)
    print(f"drop_ports: {len(names) - len(kept)} port names dropped")
    return 0


if __name__ == "__main__":
    sys.exit(main())

#!/usr/bin/env python3
"""Move one port of a DEF onto the left edge"""

import re
import sys

path, port = sys.argv[1], sys.argv[2]
text = open(path).read()
pins = text[text.index("\nPINS "):text.index("\nEND PINS")]
escaped = re.escape(port).replace(r"\[", r"\\?\[").replace(r"\]", r"\\?\]")
match = re.search(r"\n\s*- " + escaped + r" .*?\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)", pins, re.S)
if not match:
    sys.exit(f"move_port: no placed port {port} in {path}")
start = text.index("\nPINS ") + match.start(1)
end = text.index("\nPINS ") + match.end(1)
text = text[:start] + "0" + text[end:]
open(path, "w").write(text)
print(f"move_port: {port} moved from x {match[1]} to x 0 at y {match[2]} in {path}")

#!/usr/bin/env python3
"""Move the first pin of a LEF by one M4 pitch"""

import re
import sys

path = sys.argv[1]
text = open(path).read()
match = re.search(r"RECT\s+(\S+) (\S+) (\S+) (\S+) ;", text)
if not match:
    sys.exit(f"move_pin: no RECT in {path}")
x1, y1, x2, y2 = (float(value) for value in match.groups())
moved = f"RECT  {x1:g} {y1 + 0.048:g} {x2:g} {y2 + 0.048:g} ;"
open(path, "w").write(text[:match.start()] + moved + text[match.end():])
print(f"move_pin: {match.group(0)} moved to {moved} in {path}")

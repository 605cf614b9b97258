#!/usr/bin/env python3
"""Cell count and SLVT share"""

import argparse
import collections
import os
import re
import sys

PLANNED_CELLS = 47000
MAX_COUNT_RATIO = 1.5
MAX_SLVT_SHARE = 0.28

CELL_SUFFIX = re.compile(r"_ASAP7_75t_(R|L|SL)$")
PHYSICAL_ONLY = ("TAPCELL", "FILLER", "DECAP")
KEYWORDS = {"module", "endmodule", "input", "output", "inout", "wire", "reg", "assign", "supply0", "supply1"}


def def_masters(path):
    masters = []
    inside = False
    for line in open(path):
        stripped = line.strip()
        if stripped.startswith("COMPONENTS "):
            inside = True
            continue
        if stripped.startswith("END COMPONENTS"):
            break
        if inside and stripped.startswith("- "):
            masters.append(stripped.split()[2])
    return masters


def netlist_masters(path):
    masters = []
    instance = re.compile(r"^\s*([A-Za-z_][A-Za-z0-9_]*)\s+(\\\S+|[A-Za-z_][A-Za-z0-9_$]*)\s*\(")
    for line in open(path):
        match = instance.match(line)
        if match and match[1] not in KEYWORDS:
            masters.append(match[1])
    return masters


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("layout", help="placed or routed DEF, or a gate netlist (.v)")
    args = parser.parse_args()

    if not os.path.isfile(args.layout):
        print(f"FAIL {args.layout} is missing")
        return 1
    print(f"reading {args.layout}")
    if args.layout.endswith(".def"):
        masters = def_masters(args.layout)
    else:
        masters = netlist_masters(args.layout)
    if not masters:
        print(f"FAIL no cells found in {args.layout}")
        return 1

    # Sort every instance into logic cells, physical-only cells and macros
    usage = collections.Counter(masters)
    logic = collections.Counter()
    physical = 0
    macros = 0
    for master, count in usage.items():
        if master.startswith(PHYSICAL_ONLY):
            physical += count
        elif CELL_SUFFIX.search(master):
            logic[CELL_SUFFIX.search(master)[1]] += count
        else:
            macros += count
    cells = sum(logic.values())
    print(f"  {len(masters)} instances: {cells} cells, {physical} tap, fill and decap cells, {macros} macros")
    print(f"  by flavour: " + ", ".join(f"{flavour} {logic[flavour]}" for flavour in ("L", "R", "SL")))

    failures = 0

    # Compare the count with the plan
    ratio = cells / PLANNED_CELLS
    print(f"cell count {cells}, {ratio:.2f} of the planned {PLANNED_CELLS}")
    if ratio > MAX_COUNT_RATIO:
        print(f"FAIL cell count is above {MAX_COUNT_RATIO} times the planned size")
        failures += 1

    # Hold the SLVT share to the leakage budget
    share = logic["SL"] / cells if cells else 0.0
    print(f"SLVT share {share:.1%} of the cells, at most {MAX_SLVT_SHARE:.0%}")
    if share > MAX_SLVT_SHARE:
        print(f"FAIL SLVT share {share:.1%} is above {MAX_SLVT_SHARE:.0%}")
        failures += 1

    if failures:
        print(f"check_cells: {failures} failures")
        return 1
    print("check_cells: all checks passed")
    return 0


if __name__ == "__main__":
    sys.exit(main())

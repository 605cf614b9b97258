#!/usr/bin/env python3
"""Cell count and SLVT share"""

import argparse
import collections
import os
import re
import sys

ESTIMATED_CELLS = 47000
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


def read_masters(path):
    if path.endswith(".def"):
        return def_masters(path)
    return netlist_masters(path)


# Sort every instance into logic cells by flavour, physical-only cells and macros
def count_cells(masters):
    logic = collections.Counter()
    physical = 0
    macros = 0
    for master, count in collections.Counter(masters).items():
        if master.startswith(PHYSICAL_ONLY):
            physical += count
        elif CELL_SUFFIX.search(master):
            logic[CELL_SUFFIX.search(master)[1]] += count
        else:
            macros += count
    return logic, physical, macros


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("layout", help="placed or routed DEF, or a gate netlist (.v)")
    parser.add_argument("--synth", help="synthesized netlist, whose count is reported beside the layout's")
    args = parser.parse_args()

    counts = {}
    for label, path in (("synthesized", args.synth), ("placed", args.layout)):
        if path is None:
            continue
        if not os.path.isfile(path):
            print(f"FAIL {path} is missing")
            return 1
        print(f"reading {path}")
        masters = read_masters(path)
        logic, physical, macros = count_cells(masters)
        if not logic:
            print(f"FAIL no cells found in {path}")
            return 1
        print(f"  {len(masters)} instances: {sum(logic.values())} cells, {physical} tap, fill and decap cells, {macros} macros")
        print(f"  by flavour: " + ", ".join(f"{flavour} {logic[flavour]}" for flavour in ("L", "R", "SL")))
        counts[label] = logic

    # Report the counts against the estimate, whose ceiling the sign-off command holds
    for label, logic in counts.items():
        cells = sum(logic.values())
        print(f"{label} cells {cells}, {cells / ESTIMATED_CELLS:.2f} of the estimate of {ESTIMATED_CELLS}")

    # Hold the SLVT share of the layout to the leakage budget
    logic = counts["placed"]
    share = logic["SL"] / sum(logic.values())
    print(f"SLVT share {share:.1%} of the cells, at most {MAX_SLVT_SHARE:.0%}")
    if share > MAX_SLVT_SHARE:
        print(f"FAIL SLVT share {share:.1%} is above {MAX_SLVT_SHARE:.0%}")
        print("check_cells: 1 failure")
        return 1
    print("check_cells: all checks passed")
    return 0


if __name__ == "__main__":
    sys.exit(main())

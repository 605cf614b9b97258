#!/usr/bin/env python3
"""Cell count and SLVT share"""

import argparse
import collections
import os
import re
import sys

ESTIMATED_CELLS = 47000
MAX_SLVT_SHARE = 0.28

# Hold buffer and SLVT bars of each layout: the product's were set for release 1.1 (against 7,503 hold buffers and
# 11.9% SLVT in release 1.0) and kept since, and the 1.125 GHz grade's were set for release 1.3
BARS = {
    "product": (3750, 0.119, "release 1.3 (bar set for release 1.1)"),
    "1125": (4000, 0.28, "the 1.125 GHz grade (bar set for release 1.3)"),
}
HOLD_BUFFER = re.compile(r"^hold[0-9]+$")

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
            fields = stripped.split()
            masters.append((fields[1], fields[2]))
    return masters


def netlist_masters(path):
    masters = []
    instance = re.compile(r"^\s*([A-Za-z_][A-Za-z0-9_]*)\s+(\\\S+|[A-Za-z_][A-Za-z0-9_$]*)\s*\(")
    for line in open(path):
        match = instance.match(line)
        if match and match[1] not in KEYWORDS:
            masters.append((match[2].lstrip("\\"), match[1]))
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
    for master, count in collections.Counter(master for name, master in masters).items():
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
    parser.add_argument("--grade", default="product", choices=sorted(BARS), help="layout whose bars apply")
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
        if label == "placed":
            layout_instances = masters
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

    # Hold the SLVT share of the layout to the leakage budget, and to the layout's own bar
    failures = []
    max_hold_buffers, release_slvt_share, release = BARS[args.grade]
    logic = counts["placed"]
    share = logic["SL"] / sum(logic.values())
    print(f"SLVT share {share:.1%} of the cells, at most {MAX_SLVT_SHARE:.0%}, and at most {release_slvt_share:.1%} for {release}")
    if share > MAX_SLVT_SHARE:
        failures.append(f"SLVT share {share:.1%} is above {MAX_SLVT_SHARE:.0%}")
    elif round(share, 3) > release_slvt_share:
        failures.append(f"SLVT share {share:.1%} is above {release_slvt_share:.1%}")

    # Count the hold buffers by the name that the repair gives them, so spare delay cells are not among them
    holds = sum(1 for name, master in layout_instances if HOLD_BUFFER.match(name))
    spares = sum(1 for name, master in layout_instances if name.startswith("spare_"))
    print(f"hold buffers {holds}, at most {max_hold_buffers} for {release}")
    print(f"spare cells {spares}, counted in the SLVT share and not as hold buffers")
    if holds > max_hold_buffers:
        failures.append(f"{holds} hold buffers, more than {max_hold_buffers}")

    for failure in failures:
        print(f"FAIL {failure}")
    if failures:
        print(f"check_cells: {len(failures)} failure{'s' if len(failures) > 1 else ''}")
        return 1
    print("check_cells: all checks passed")
    return 0


if __name__ == "__main__":
    sys.exit(main())

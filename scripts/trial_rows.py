#!/usr/bin/env python3
"""Cell estimate at four antenna rows"""

import argparse
import collections
import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from check_cells import CELL_SUFFIX, ESTIMATED_CELLS, netlist_masters  # noqa: E402


def count(path):
    masters = collections.Counter(netlist_masters(path))
    cells = sum(n for master, n in masters.items() if CELL_SUFFIX.search(master))
    registers = sum(n for master, n in masters.items() if master.startswith(("DFF", "SDF")))
    return cells, registers


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--design", required=True, help="netlist of the whole design at two rows")
    parser.add_argument("--array2", required=True, help="netlist of the array alone at two rows")
    parser.add_argument("--array4", required=True, help="netlist of the array alone at four rows")
    parser.add_argument("--compressor", required=True, help="netlist of one compressor")
    args = parser.parse_args()

    netlists = {"design": args.design, "array2": args.array2, "array4": args.array4, "compressor": args.compressor}
    counts = {}
    for name, path in netlists.items():
        if not os.path.isfile(path):
            print(f"FAIL {path} is missing")
            return 1
        counts[name] = count(path)
        print(f"{name:11} {counts[name][0]:7} cells, {counts[name][1]:5} registers  {path}")

    # Add the array's growth, then the two further compressors that four rows also need
    design = counts["design"][0]
    array_growth = counts["array4"][0] - counts["array2"][0]
    with_array = design + array_growth
    with_compressors = with_array + 2 * counts["compressor"][0]
    print()
    print(f"{'estimate':44} {'cells':>7} {'of plan':>8} {'off plan':>9}")
    for label, cells in (("whole design, 2 rows", design),
                         ("whole design, 4 rows, array growth", with_array),
                         ("whole design, 4 rows, with 4 compressors", with_compressors)):
        print(f"{label:44} {cells:7} {cells / ESTIMATED_CELLS:8.2f} {abs(cells - ESTIMATED_CELLS):9}")
    nearer = "4 rows" if abs(with_array - ESTIMATED_CELLS) < abs(design - ESTIMATED_CELLS) else "2 rows"
    print(f"trial_rows: {nearer} comes nearer the estimate of {ESTIMATED_CELLS} cells")
    return 0


if __name__ == "__main__":
    sys.exit(main())

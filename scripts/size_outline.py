#!/usr/bin/env python3
"""L outline sizing from a synthesis cell report"""

import argparse
import math
import re
import sys

ROW = 0.27
GRID = 0.54
CORE_MARGIN = 1.08
UTILIZATION = 0.54
ASPECT = 1.4
NOTCH_WIDTH = 0.40
NOTCH_HEIGHT = 0.45

# macro outlines from the kit's LEF, and the number of inputs that need hold buffers
MACROS = {
    "fakeram_256x128": (16.72, 84.0, 138),
    "fakeram7_256x256": (33.25, 84.0, 266),
    "fakeregfile_128x64": (8.36, 33.6, 144),
}
SCAN_GROWTH = 0.0729
HOLD_BUFFER = 0.0729
HOLD_BUFFERS_PER_INPUT = 5


def read_cells(path):
    cells = {}
    for line in open(path):
        match = re.match(r"\s+(\d+)\s+([\d.]+)\s+(\S+)\s*$", line)
        if match and match[3] != "cells":
            cells[match[3]] = (int(match[1]), float(match[2]))
    return cells


def core_area(width, height, notch_x, notch_y):
    m = CORE_MARGIN
    points = [(m, m), (width - m, m), (width - m, notch_y - m), (notch_x - m, notch_y - m),
              (notch_x - m, height - m), (m, height - m)]
    area = 0.0
    for (x0, y0), (x1, y1) in zip(points, points[1:] + points[:1]):
        area += x0 * y1 - x1 * y0
    return abs(area) / 2, points


def snap(value):
    return round(round(value / GRID) * GRID, 3)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("cells", help="flat cell report of the synthesis")
    args = parser.parse_args()

    # split the synthesis area
    cells = read_cells(args.cells)
    logic = sum(area for name, (count, area) in cells.items() if name not in MACROS)
    count = sum(count for name, (count, area) in cells.items() if name not in MACROS)
    flops = sum(count for name, (count, area) in cells.items() if name.startswith("DFFHQN"))
    macro_count = {name: cells.get(name, (0, 0))[0] for name in MACROS}
    macros = sum(MACROS[name][0] * MACROS[name][1] * n for name, n in macro_count.items())
    hold_inputs = sum(MACROS[name][2] * n for name, n in macro_count.items())
    scan = flops * SCAN_GROWTH
    hold = hold_inputs * HOLD_BUFFERS_PER_INPUT * HOLD_BUFFER
    total = logic + scan + hold + macros
    target = total / UTILIZATION

    # solve the box for the target core area
    low, high = 50.0, 1000.0
    while high - low > 1e-4:
        width = (low + high) / 2
        height = width / ASPECT
        area, _ = core_area(width, height, width * (1 - NOTCH_WIDTH), height * (1 - NOTCH_HEIGHT))
        low, high = (width, high) if area < target else (low, width)
    width = math.ceil(high / GRID) * GRID
    height = snap(width / ASPECT)
    notch_x = snap(width - width * NOTCH_WIDTH)
    notch_y = snap(height - height * NOTCH_HEIGHT)
    area, points = core_area(width, height, notch_x, notch_y)

    print(f"cells {count}, flops {flops}, macros {sum(macro_count.values())}")
    print(f"logic {logic:.1f} um2, scan growth {scan:.1f}, hold buffers {hold:.1f} ({hold_inputs} inputs), macros {macros:.1f}")
    print(f"total {total:.1f} um2, core target {target:.1f} um2 at {UTILIZATION:.0%}")
    print(f"die box {width:.2f} x {height:.2f} um (ratio {width / height:.3f}), notch {width - notch_x:.2f} x {height - notch_y:.2f} um")
    print(f"core area {area:.1f} um2, utilization {total / area:.1%}")
    die = [(0, 0), (width, 0), (width, notch_y), (notch_x, notch_y), (notch_x, height), (0, height)]
    print("DIE_AREA  = " + " ".join(f"{x:g} {y:g}" for x, y in die))
    print("CORE_AREA = " + " ".join(f"{round(x, 3):g} {round(y, 3):g}" for x, y in points))
    return 0


if __name__ == "__main__":
    sys.exit(main())

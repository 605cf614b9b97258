#!/usr/bin/env python3
"""Outline sizing from a synthesis cell report"""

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


def rectangle_core(width, height):
    m = CORE_MARGIN
    points = [(m, m), (width - m, m), (width - m, height - m), (m, height - m)]
    return (width - 2 * m) * (height - 2 * m), points


def snap(value):
    return round(round(value / GRID) * GRID, 3)


def size_l(total, target):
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

    print(f"die box {width:.2f} x {height:.2f} um (ratio {width / height:.3f}), notch {width - notch_x:.2f} x {height - notch_y:.2f} um")
    print(f"core area {area:.1f} um2, utilization {total / area:.1%}")
    die = [(0, 0), (width, 0), (width, notch_y), (notch_x, notch_y), (notch_x, height), (0, height)]
    print("DIE_AREA  = " + " ".join(f"{x:g} {y:g}" for x, y in die))
    print("CORE_AREA = " + " ".join(f"{round(x, 3):g} {round(y, 3):g}" for x, y in points))


def size_rectangle(total, target):
    # solve the height for the target core area, the height being the long side
    low, high = 50.0, 1000.0
    while high - low > 1e-4:
        height = (low + high) / 2
        area, _ = rectangle_core(height / ASPECT, height)
        low, high = (height, high) if area < target else (low, height)
    height = round(math.ceil(high / GRID) * GRID, 3)
    width = snap(height / ASPECT)
    area, points = rectangle_core(width, height)

    print(f"die {width:.2f} x {height:.2f} um (ratio {height / width:.3f}), {width * height:.1f} um2")
    print(f"core area {area:.1f} um2, utilization {total / area:.1%}")
    print(f"DIE_AREA  = 0 0 {width:g} {height:g}")
    print("CORE_AREA = " + " ".join(f"{round(v, 3):g}" for v in points[0] + points[2]))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("cells", help="flat cell report of the synthesis")
    parser.add_argument("--shape", choices=["l", "rect"], default="l",
                        help="the product's L, or the derivative's rectangle standing on its short side")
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

    print(f"cells {count}, flops {flops}, macros {sum(macro_count.values())}")
    print(f"logic {logic:.1f} um2, scan growth {scan:.1f}, hold buffers {hold:.1f} ({hold_inputs} inputs), macros {macros:.1f}")
    print(f"total {total:.1f} um2, core target {target:.1f} um2 at {UTILIZATION:.0%}")
    if args.shape == "rect":
        size_rectangle(total, target)
    else:
        size_l(total, target)
    return 0


if __name__ == "__main__":
    sys.exit(main())

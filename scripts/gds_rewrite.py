#!/usr/bin/env python3
"""GDS without time stamps"""

import argparse
import os
import sys

import klayout.db as db


def fail(message):
    print(f"gds-rewrite: FAIL {message}")
    sys.exit(1)


def read_layout(path):
    layout = db.Layout()
    try:
        layout.read(path)
    except RuntimeError as error:
        fail(f"cannot read {path}: {error}")
    if not layout.top_cells():
        fail(f"{path} has no top cell")
    return layout


def count_shapes(layout):
    total = 0
    for cell in layout.each_cell():
        for layer in layout.layer_indexes():
            total += cell.shapes(layer).size()
    return total


def library_name(layout):
    for entry in layout.each_meta_info():
        if entry.name == "libname" and entry.value:
            return str(entry.value)
    return "LIB"


# Compare cells, instances, layers and shapes, but not the file's meta data such as the time stamps
def compare(first_path, second_path):
    first = read_layout(first_path)
    second = read_layout(second_path)
    same = db.LayoutDiff().compare(first, second, 0)
    summary = f"{first.cells()} cells, {count_shapes(first)} and {count_shapes(second)} shapes"
    if not same:
        fail(f"{first_path} and {second_path} differ ({summary})")
    print(f"gds-rewrite: {os.path.basename(first_path)} and {os.path.basename(second_path)} hold the same layout ({summary})")


def rewrite(input_path, output_path):
    layout = read_layout(input_path)
    print(f"gds-rewrite: read {input_path}, {layout.cells()} cells, top {layout.top_cell().name}")

    # Write the library and structure dates as zero, so that the same layout always gives the same bytes
    options = db.SaveLayoutOptions()
    options.format = "GDS2"
    options.gds2_write_timestamps = False
    options.gds2_libname = library_name(layout)
    partial = output_path + ".partial"
    layout.write(partial, options)
    os.replace(partial, output_path)
    print(f"gds-rewrite: wrote {output_path} without time stamps")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--input", help="GDS as the flow wrote it")
    parser.add_argument("--output", help="GDS to write without time stamps")
    parser.add_argument("--compare", nargs=2, metavar="GDS", help="only compare the layouts of two GDS files")
    arguments = parser.parse_args()

    if arguments.compare:
        compare(*arguments.compare)
        return
    if not arguments.input or not arguments.output:
        fail("give --input and --output, or --compare")
    if os.path.abspath(arguments.input) == os.path.abspath(arguments.output):
        fail("the output must not replace the input")
    rewrite(arguments.input, arguments.output)
    compare(arguments.input, arguments.output)


if __name__ == "__main__":
    main()

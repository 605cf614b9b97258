#!/usr/bin/env python3
"""Slack differences between two parasitic sources of one layout."""

import argparse
import csv
import math
import sys

COLUMNS = ["class", "pin", "setup_ps", "hold_ps"]
CLASSES = {"endpoint", "input", "output"}


def fail(message):
    print(f"compare-slacks: FAIL {message}")
    sys.exit(1)


def read_slacks(path):
    try:
        with open(path, newline="") as handle:
            rows = list(csv.reader(handle))
    except OSError as error:
        fail(f"cannot read {path}: {error}")
    if not rows or rows[0] != COLUMNS:
        fail(f"{path} does not start with the header {','.join(COLUMNS)}")
    table = {}
    for number, row in enumerate(rows[1:], start=2):
        if len(row) != 4 or row[0] not in CLASSES:
            fail(f"{path} line {number} cannot be read: {row}")
        values = []
        for text in row[2:]:
            try:
                value = float(text)
            except ValueError:
                fail(f"{path} line {number} has no number: {text}")
            values.append(value)
        table[row[1]] = (row[0], values[0], values[1])
    if not table:
        fail(f"{path} has no rows")
    return table


def difference(reference, other):
    if math.isinf(reference) and math.isinf(other):
        return 0.0
    if math.isinf(reference) or math.isinf(other):
        return math.inf
    return abs(reference - other)


def worst_of(pairs):
    """Largest difference and the pin that has it."""
    worst = (0.0, "-")
    for pin, value in pairs:
        if value > worst[0]:
            worst = (value, pin)
    return worst


def report_step(args):
    """Loss of slack from the reference (an estimate) to the other file (an extraction) on the worst endpoints."""
    for entry in args.corner:
        name, _, files = entry.partition("=")
        paths = files.split(",")
        if not name or len(paths) != 2:
            fail(f"cannot read --corner {entry}")
        reference = read_slacks(paths[0])
        other = read_slacks(paths[1])
        shared = [pin for pin, row in reference.items() if row[0] == "endpoint" and pin in other]
        print(f"compare-slacks: {name}: {len(shared)} endpoints in both files")
        for label, column in (("setup", 1), ("hold", 2)):
            timed = [pin for pin in shared if not math.isinf(reference[pin][column]) and not math.isinf(other[pin][column])]
            timed.sort(key=lambda pin: reference[pin][column])
            if len(timed) < args.count:
                fail(f"{name}: only {len(timed)} timed {label} endpoints, {args.count} wanted")
            chosen = timed[:args.count]
            losses = sorted(reference[pin][column] - other[pin][column] for pin in chosen)
            largest = max(chosen, key=lambda pin: reference[pin][column] - other[pin][column])
            print(f"compare-slacks: {name} {label}: {args.count} worst endpoints of the reference "
                  f"({reference[chosen[0]][column]:.1f} to {reference[chosen[-1]][column]:.1f} ps), loss largest "
                  f"{losses[-1]:.1f} ps at {largest}, 99th percentile {losses[int(0.99 * (len(losses) - 1))]:.1f} ps, "
                  f"mean {sum(losses) / len(losses):.1f} ps")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--corner", action="append", required=True,
                        help="NAME=REFERENCE.csv,OTHER.csv, one for each corner")
    parser.add_argument("--count", type=int, default=1000, help="worst endpoints compared for setup and for hold")
    parser.add_argument("--limit", type=float, default=5.0, help="largest difference allowed, in ps")
    parser.add_argument("--step", action="store_true",
                        help="report how far the other file's slacks lie below the reference's, and judge nothing")
    args = parser.parse_args()
    if args.step:
        report_step(args)
        return

    failed = False
    for entry in args.corner:
        name, _, files = entry.partition("=")
        paths = files.split(",")
        if not name or len(paths) != 2:
            fail(f"cannot read --corner {entry}")
        reference = read_slacks(paths[0])
        other = read_slacks(paths[1])
        if set(reference) != set(other):
            missing = sorted(set(reference) ^ set(other))
            fail(f"{name}: the two files list different pins, first {missing[:3]}")
        print(f"compare-slacks: {name}: {len(reference)} pins in each file")

        # Compare every port, and the worst endpoints of the reference
        ports = [pin for pin, row in reference.items() if row[0] != "endpoint"]
        endpoints = [pin for pin, row in reference.items() if row[0] == "endpoint"]
        groups = []
        for label, column in (("setup", 1), ("hold", 2)):
            groups.append((f"ports {label}", ports, column))
            timed = [pin for pin in endpoints if not math.isinf(reference[pin][column])]
            timed.sort(key=lambda pin: reference[pin][column])
            if len(timed) < args.count:
                fail(f"{name}: only {len(timed)} timed {label} endpoints, {args.count} wanted")
            groups.append((f"{args.count} worst {label}", timed[:args.count], column))
        for label, pins, column in groups:
            value, pin = worst_of((pin, difference(reference[pin][column], other[pin][column])) for pin in pins)
            verdict = "pass" if value <= args.limit else "FAIL"
            if value > args.limit:
                failed = True
            shown = "unequal timing" if math.isinf(value) else f"{value:.2f} ps"
            print(f"compare-slacks: {name} {label:<18} {len(pins):6d} pins, largest difference {shown} at {pin}: {verdict}")

    if failed:
        print(f"compare-slacks: FAIL a difference exceeds {args.limit} ps")
        sys.exit(1)
    print(f"compare-slacks: pass, every difference is within {args.limit} ps")


if __name__ == "__main__":
    main()

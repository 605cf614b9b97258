#!/usr/bin/env python3
"""Slack differences between two timings of one layout: two parasitic sources, or the flat layout and its timing model."""

import argparse
import csv
import math
import sys

COLUMNS = ["class", "pin", "setup_ps", "hold_ps"]
CLASSES = {"endpoint", "input", "output", "clock"}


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


def port_differences(name, reference, other, limit):
    """Largest setup and hold difference over the data ports, each with its port and the count over the limit,
    and a list of faults."""
    faults = []
    if set(reference) != set(other):
        for pin in sorted(set(reference) - set(other))[:3]:
            faults.append(f"{name}: {pin} is missing from the model")
        for pin in sorted(set(other) - set(reference))[:3]:
            faults.append(f"{name}: {pin} is missing from the flat timing")
        return None, faults
    ports = sorted(pin for pin, row in reference.items() if row[0] in ("input", "output"))
    worst = {}
    for label, column in (("setup", 1), ("hold", 2)):
        for side, table in (("flat timing", reference), ("model", other)):
            for kind in ("input", "output"):
                if all(math.isinf(table[pin][column]) for pin in ports if table[pin][0] == kind):
                    faults.append(f"{name}: the {side} times no {label} path of any {kind}")
        for pin in ports:
            timed = [not math.isinf(table[pin][column]) for table in (reference, other)]
            if timed[0] != timed[1]:
                side = "flat timing" if timed[0] else "model"
                faults.append(f"{name}: {label} of {pin} is timed in the {side} alone")
        differences = [(pin, difference(reference[pin][column], other[pin][column])) for pin in ports]
        over = sum(1 for pin, value in differences if value > limit)
        worst[label] = (*worst_of(differences), over)
    return (len(ports), worst), faults


def shown(worst):
    value, pin, _ = worst
    return f"{pin} (one side only)" if math.isinf(value) else f"{value:.2f} ps at {pin}"


def report_ports(args):
    """One table row for a corner: the ports at the load of the constraints, judged, and at the heavier load."""
    files = {}
    for entry in args.ports:
        load, _, paths = entry.partition("=")
        paths = paths.split(",")
        if load not in ("judged", "information") or len(paths) != 2:
            fail(f"cannot read --ports {entry}")
        files[load] = paths
    if "judged" not in files:
        fail("no --ports judged=FLAT.csv,MODEL.csv given")
    if args.header:
        print(f"{'Corner':<9} {'Ports':>5}  {'Largest setup difference':<38} {'Largest hold difference':<38} "
              f"At {args.load_factor:g}x load, setup and hold (information)")
    results = {}
    faults = []
    notes = []
    for load, (reference_path, other_path) in files.items():
        result, found = port_differences(args.name, read_slacks(reference_path), read_slacks(other_path), args.limit)
        results[load] = result
        if load == "judged":
            faults.extend(found)
        else:
            notes.extend(f"{fault} at {args.load_factor:g}x load" for fault in found)
    judged = results["judged"]
    if judged:
        count, worst = judged
        information = results.get("information")
        extra = f"{shown(information[1]['setup'])}, {shown(information[1]['hold'])}" if information else "-"
        print(f"{args.name:<9} {count:>5}  {shown(worst['setup']):<38} {shown(worst['hold']):<38} {extra}")
        for label, (value, pin, over) in worst.items():
            if not math.isinf(value) and value > args.limit:
                faults.append(f"{args.name}: {label} of {pin} differs by {value:.2f} ps, over {args.limit:g} ps, "
                              f"{over} ports over")
    for note in notes:
        print(f"compare-slacks: note {note}")
    for fault in faults:
        print(f"compare-slacks: FAIL {fault}")
    if faults:
        sys.exit(1)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--corner", action="append",
                        help="NAME=REFERENCE.csv,OTHER.csv, one for each corner")
    parser.add_argument("--count", type=int, default=1000, help="worst endpoints compared for setup and for hold")
    parser.add_argument("--limit", type=float, default=5.0, help="largest difference allowed, in ps")
    parser.add_argument("--step", action="store_true",
                        help="report how far the other file's slacks lie below the reference's, and judge nothing")
    parser.add_argument("--ports", action="append",
                        help="judged=FLAT.csv,MODEL.csv and information=FLAT.csv,MODEL.csv, port slacks of one corner "
                             "at the load of the constraints and at a heavier load")
    parser.add_argument("--name", default="", help="corner and mode of --ports")
    parser.add_argument("--load-factor", type=float, default=4.0, help="heavier load of --ports, as a multiple")
    parser.add_argument("--header", action="store_true", help="print the table heading ahead of the --ports row")
    args = parser.parse_args()
    if args.ports:
        report_ports(args)
        return
    if not args.corner:
        fail("no --corner given")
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
        ports = [pin for pin, row in reference.items() if row[0] in ("input", "output")]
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

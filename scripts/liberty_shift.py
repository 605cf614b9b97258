#!/usr/bin/env python3
"""Move the setup and hold arcs of a Liberty model onto the check arcs of flat timing"""

import argparse
import re
import sys

PIN = re.compile(r'^\s*pin\("([^"]+)"\) \{$')
TIMING = re.compile(r"^\s*timing\(\) \{$")
RELATED = re.compile(r'^\s*related_pin : "([^"]+)";$')
TYPE = re.compile(r"^\s*timing_type : (setup|hold)_(rising|falling);$")
TABLE = re.compile(r"^\s*(rise|fall)_constraint\(")
NUMBER = re.compile(r"-?\d+(?:\.\d+)?(?:e-?\d+)?")
QUOTED = re.compile(r'"([^"]*)"')

# Smallest move made, in ps, which leaves arcs alone that differ by the rounding of the model
LEAST_MOVE = 0.05


class ShiftError(Exception):
    pass


def read_arcs(path):
    """{(pin, clock, check, edge): (ps, rows)} from the list that flow/views.tcl writes"""
    arcs = {}
    for line in open(path):
        fields = line.rstrip("\n").split("\t")
        if len(fields) != 6 or fields[2] not in ("setup", "hold") or fields[3] not in ("rise", "fall") \
                or fields[5] not in ("first", "each"):
            raise ShiftError(f"{path}: bad line '{line.strip()}'")
        pin, clock, check, edge, arc, rows = fields
        arcs[(pin, clock, check, edge)] = (float(arc), rows)
    return arcs


def tables(lines):
    """Every constraint table of a setup or hold group: key, first and last line of its values"""
    found = []
    pin = related = check = None
    index = 0
    while index < len(lines):
        line = lines[index]
        match = PIN.match(line)
        if match:
            pin = match.group(1)
        if TIMING.match(line):
            related = check = None
        match = RELATED.match(line)
        if match:
            related = match.group(1)
        match = TYPE.match(line)
        if match:
            check = match.group(1)
        match = TABLE.match(line)
        if match and check:
            start = index + 1
            while not lines[start].lstrip().startswith("values("):
                start += 1
            end = start
            while not lines[end].rstrip().endswith(");"):
                end += 1
                if end == len(lines):
                    raise ShiftError(f"the table of {pin} at line {index + 1} does not end")
            found.append(((pin, related, check, match.group(1)), start, end))
            index = end
        index += 1
    return found


def move_row(line, offset):
    """The line with every number of its quoted row raised by offset"""
    return QUOTED.sub(lambda quoted: '"' + NUMBER.sub(
        lambda number: f"{float(number.group(0)) + offset:.2f}".rstrip("0").rstrip("."), quoted.group(1)) + '"',
        line, count=1)


def shift(lines, arcs):
    out = list(lines)
    moved = []
    seen = set()
    for key, start, end in tables(lines):
        if key in seen:
            raise ShiftError("{} has more than one {} arc to {}".format(key[0], key[2], key[1]))
        seen.add(key)
        if key not in arcs:
            raise ShiftError("{} {} arc to {} ({}) has no flat arc".format(key[0], key[2], key[1], key[3]))
        arc, rows = arcs[key]
        firsts = [float(NUMBER.search(QUOTED.search(out[index]).group(1)).group(0)) for index in range(start, end + 1)]
        offsets = [arc - first for first in firsts] if rows == "each" else [arc - firsts[0]] * len(firsts)
        if max(abs(offset) for offset in offsets) < LEAST_MOVE:
            continue
        for index, offset in zip(range(start, end + 1), offsets):
            out[index] = move_row(out[index], offset)
        moved.append((key, offsets[0], offsets[-1]))
    missing = set(arcs) - seen
    if missing:
        raise ShiftError("no model arc for " + ", ".join(
            f"{pin} {check} to {clock} ({edge})" for pin, clock, check, edge in sorted(missing)))
    return out, moved, len(seen)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--lib", required=True, help="Liberty model, changed in place")
    parser.add_argument("--arcs", required=True, help="pin, clock, check, edge, arc in ps and rows on each line")
    options = parser.parse_args()
    try:
        arcs = read_arcs(options.arcs)
        lines = open(options.lib).read().split("\n")
        out, moved, count = shift(lines, arcs)
        open(options.lib, "w").write("\n".join(out))
    except (OSError, ShiftError) as error:
        print(f"liberty_shift: FAIL {error}", file=sys.stderr)
        return 1
    for (pin, clock, check, edge), first, last in moved:
        rows = f"{first:+.2f} ps" if abs(first - last) < 0.005 else f"{first:+.2f} to {last:+.2f} ps by clock slew"
        print(f"liberty_shift: {check} arc of {pin} to {clock} ({edge}) moved {rows}")
    print(f"liberty_shift: {len(moved)} of {count} check arcs of {options.lib} moved onto flat timing")
    return 0


if __name__ == "__main__":
    sys.exit(main())

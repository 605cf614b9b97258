#!/usr/bin/env python3
"""Add a clock arrival to the setup arcs of some pins of a Liberty model"""

import argparse
import re
import sys

PIN = re.compile(r'^(\s*)pin\("([^"]+)"\) \{$')
RELATED = re.compile(r'^\s*related_pin : "([^"]+)";$')
TYPE = re.compile(r"^\s*timing_type : (\w+);$")
NUMBER = re.compile(r"-?\d+(?:\.\d+)?(?:e-?\d+)?")


class ShiftError(Exception):
    pass


def read_shifts(path):
    """{(pin, clock): ps} from the list that flow/views.tcl writes"""
    shifts = {}
    for line in open(path):
        fields = line.rstrip("\n").split("\t")
        if len(fields) != 3:
            raise ShiftError(f"{path}: bad line '{line.strip()}'")
        pin, clock, arrival = fields
        shifts[(pin, clock)] = float(arrival)
    return shifts


def shift_quoted(line, arrival):
    """The line with every number inside double quotes raised by arrival"""
    return re.sub(r'"([^"]*)"', lambda quoted: '"' + NUMBER.sub(
        lambda number: f"{float(number.group(0)) + arrival:g}", quoted.group(1)) + '"', line)


def shift(lines, shifts):
    out = []
    done = set()
    pin = clock = kind = None
    inside_values = False
    for line in lines:
        match = PIN.match(line)
        if match:
            pin = match.group(2)
        related = RELATED.match(line)
        if related:
            clock = related.group(1)
            kind = None
        timing_type = TYPE.match(line)
        if timing_type:
            kind = timing_type.group(1)
        key = (pin, clock)
        if key in shifts and kind == "setup_rising" and (inside_values or line.lstrip().startswith("values(")):
            line = shift_quoted(line, shifts[key])
            inside_values = not line.rstrip().endswith(");")
            done.add(key)
        out.append(line)
    if inside_values:
        raise ShiftError("a values table does not end")
    missing = set(shifts) - done
    if missing:
        raise ShiftError("no setup arc for " + ", ".join(f"{pin} to {clock}" for pin, clock in sorted(missing)))
    return out, done


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--lib", required=True, help="Liberty model, changed in place")
    parser.add_argument("--shifts", required=True, help="pin, clock and arrival in ps on each line")
    options = parser.parse_args()
    try:
        shifts = read_shifts(options.shifts)
        lines = open(options.lib).read().split("\n")
        out, done = shift(lines, shifts)
        open(options.lib, "w").write("\n".join(out))
        for pin, clock in sorted(done):
            print(f"liberty_shift: setup arcs of {pin} to {clock} raised by {shifts[(pin, clock)]:.2f} ps")
    except (OSError, ShiftError) as error:
        print(f"liberty_shift: FAIL {error}", file=sys.stderr)
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())

#!/usr/bin/env python3
"""Scale the delay arcs of a Liberty model by the early and late derates of the block's constraints"""

import argparse
import re
import sys

PIN = re.compile(r'^\s*pin\("([^"]+)"\) \{$')
TIMING = re.compile(r"^\s*timing\(\) \{$")
RELATED = re.compile(r'^\s*related_pin : "([^"]+)";$')
TYPE = re.compile(r"^\s*timing_type : (\w+);$")
CONDITION = re.compile(r"^\s*sdf_cond : ")
DELAY_TABLE = re.compile(r"^\s*cell_(rise|fall)\(")
VALUES = re.compile(r"^\s*values\(")
NUMBER = re.compile(r"-?\d+(?:\.\d+)?(?:e-?\d+)?")
DERATE = re.compile(r"^set_timing_derate -(early|late) ([0-9.]+) -(cell_delay|net_delay)\s*$")

# Arcs that the timer adds to a path, as opposed to checks and clock tree figures
DELAY_TYPES = {"combinational", "combinational_rise", "combinational_fall", "rising_edge", "falling_edge",
               "three_state_enable", "three_state_disable", "preset", "clear"}
HEADER = "  /* Early times stand in the groups with an sdf_cond. */"


class DerateError(Exception):
    pass


def read_derates(path):
    """Early and late factor of the design-wide cell and net derates of a constraints file"""
    found = {}
    for line in open(path):
        match = DERATE.match(line.strip())
        if match:
            found[(match.group(1), match.group(3))] = float(match.group(2))
    factors = {}
    for kind in ("early", "late"):
        cell = found.get((kind, "cell_delay"))
        net = found.get((kind, "net_delay"))
        if cell is None or net is None:
            raise DerateError(f"{path}: no design-wide {kind} cell and net derate")
        if cell != net:
            raise DerateError(f"{path}: {kind} cell derate {cell:g} and net derate {net:g} differ")
        factors[kind] = cell
    return factors


def scale_quoted(line, factor):
    """The line with every number inside double quotes multiplied by factor"""
    return re.sub(r'"([^"]*)"', lambda quoted: '"' + NUMBER.sub(
        lambda number: f"{float(number.group(0)) * factor:.2f}".rstrip("0").rstrip("."), quoted.group(1)) + '"', line)


def groups(lines):
    """Start and end line of every timing group, with its pin, related pin, type and whether it is early"""
    found = []
    pin = None
    index = 0
    while index < len(lines):
        match = PIN.match(lines[index])
        if match:
            pin = match.group(1)
        if TIMING.match(lines[index]):
            depth = 0
            related = kind = None
            early = False
            start = index
            while True:
                line = lines[index]
                depth += line.count("{") - line.count("}")
                if RELATED.match(line):
                    related = RELATED.match(line).group(1)
                if TYPE.match(line):
                    kind = TYPE.match(line).group(1)
                if CONDITION.match(line):
                    early = True
                if depth == 0:
                    break
                index += 1
                if index == len(lines):
                    raise DerateError(f"the timing group of {pin} at line {start + 1} does not end")
            found.append((start, index, pin, related, kind or "combinational", early))
        index += 1
    return found


def derate(lines, factors):
    if any("Delay arcs hold the block's derates" in line for line in lines):
        raise DerateError("the model holds derates already")
    arcs = {}
    out = list(lines)
    for start, end, pin, related, kind, early in groups(lines):
        if kind not in DELAY_TYPES:
            continue
        arcs.setdefault((pin, related, kind), []).append(early)
        factor = factors["early" if early else "late"]
        inside = False
        for index in range(start, end + 1):
            if DELAY_TABLE.match(out[index]):
                inside = True
            elif inside and (VALUES.match(out[index]) or out[index].lstrip().startswith('"')):
                out[index] = scale_quoted(out[index], factor)
            elif inside and out[index].strip() == "}":
                inside = False
    # A lone arc serves both early and late paths, so it cannot carry both derates.
    for (pin, related, kind), kinds in sorted(arcs.items()):
        if sorted(kinds) != [False, True]:
            raise DerateError(f"{kind} arc of {pin} from {related} is not one early and one late group")
    if not arcs:
        raise DerateError("no delay arcs found")
    if HEADER not in out:
        raise DerateError("the model does not say that early times stand in the groups with an sdf_cond")
    note = (f"  /* Delay arcs hold the block's derates, {factors['early']:g} early and {factors['late']:g} late."
            " Checks hold them already. */")
    out.insert(out.index(HEADER) + 1, note)
    return out, len(arcs)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--lib", required=True, help="Liberty model, changed in place")
    parser.add_argument("--sdc", required=True, help="constraints whose design-wide derates are taken")
    options = parser.parse_args()
    try:
        factors = read_derates(options.sdc)
        lines = open(options.lib).read().split("\n")
        out, count = derate(lines, factors)
        open(options.lib, "w").write("\n".join(out))
    except (OSError, DerateError) as error:
        print(f"liberty_derate: FAIL {error}", file=sys.stderr)
        return 1
    print(f"liberty_derate: {count} delay arcs of {options.lib} scaled by {factors['early']:g} early "
          f"and {factors['late']:g} late")
    return 0


if __name__ == "__main__":
    sys.exit(main())

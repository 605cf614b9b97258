#!/usr/bin/env python3
"""Spare check on faulty layouts"""

import argparse
import os
import re
import subprocess
import sys

CHECK = os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", "scripts", "check_spares.py")


def find_spare(text, kind):
    match = re.search(rf"^\s*- (spare_\S+_{kind}_0) ", text, re.M)
    if not match:
        raise SystemExit(f"FAIL no spare {kind} in the layout")
    return match[1]


def logic_net(text):
    """First net between logic cells, after the NETS header"""
    nets = text.index("\nNETS ")
    match = re.compile(r"^(\s*- (_\d+_))( \()", re.M).search(text, nets)
    if not match:
        raise SystemExit("FAIL no logic net in the layout")
    return match


# Each fault: its name, the edit, and the line of the check that must report it
def untied_input(text):
    nand = find_spare(text, "nand2")
    pin = f"( {nand} A )"
    if text.count(pin) != 1:
        raise SystemExit(f"FAIL {nand}/A is not on exactly one net")
    text = text.replace(pin, "", 1)
    net = logic_net(text)
    text = text[:net.end(1)] + f" {pin}" + text[net.end(1):]
    return text, rf"FAIL {nand}: input A is not tied to its cluster's tie cell \({re.escape(net[2])}\)"


def loaded_output(text):
    inverter = find_spare(text, "inv")
    net = logic_net(text)
    text = text[:net.end(1)] + f" ( {inverter} Y )" + text[net.end(1):]
    return text, rf"FAIL {inverter}: output Y is loaded \({re.escape(net[2])}, "


def gathered_spares(text):
    """Every spare moved to the lower left corner of the core, far from most of the logic"""
    text, count = re.subn(r"^(\s*- spare_\S+ \S+ .*\+ PLACED \( )-?\d+ -?\d+( \))",
                          lambda match: match[1] + "1080 1080" + match[2], text, flags=re.M)
    if not count:
        raise SystemExit("FAIL no placed spare in the layout")
    return text, r"FAIL logic cell \S+ is [0-9.]+ um from the nearest complete cluster"


def truncated(text):
    return text[:text.index("\nNETS ")], r"FAIL no UNITS, COMPONENTS or NETS section"


FAULTS = (
    ("untied_input", untied_input),
    ("loaded_output", loaded_output),
    ("gathered_spares", gathered_spares),
    ("truncated", truncated),
)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True, help="final DEF with spares")
    parser.add_argument("--lef-dir", required=True)
    parser.add_argument("--out", required=True, help="folder for the faulty copies")
    args = parser.parse_args()

    if not os.path.isfile(args.def_file):
        print(f"FAIL {args.def_file} is missing")
        return 1
    os.makedirs(args.out, exist_ok=True)
    print(f"reading {args.def_file}")
    original = open(args.def_file).read()

    failures = 0
    for name, plant in FAULTS:
        text, expected = plant(original)
        path = os.path.join(args.out, f"{name}.def")
        with open(path, "w") as handle:
            handle.write(text)
        result = subprocess.run([sys.executable, CHECK, "--def", path, "--lef-dir", args.lef_dir],
                                capture_output=True, text=True)
        reported = re.search(expected, result.stdout, re.M)
        if result.returncode == 1 and reported:
            print(f"{name}: check failed as it must")
        else:
            print(f"{name}: FAIL the check exited {result.returncode}" + ("" if reported else " without the expected line"))
            print(result.stdout[-2000:])
            failures += 1
        os.remove(path)

    if failures:
        print(f"test_check_spares: {failures} fault{'s' if failures > 1 else ''} passed the check")
        return 1
    print(f"test_check_spares: the check failed on all {len(FAULTS)} faults")
    return 0


if __name__ == "__main__":
    sys.exit(main())

#!/usr/bin/env python3
"""Cell growth by class"""

import argparse
import collections
import os
import re
import sys

from check_cells import CELL_SUFFIX, KEYWORDS, PHYSICAL_ONLY

# Classes of the instances that the layout flow adds, by name, the first match wins
# Spare cells come first, because each cluster holds a tie cell and a delay cell. Tie cells are named after the pin
# that they drive, so they are told by their master. Buffers named rebuffer come from the wire repair of
# timing-driven placement when the placed layout first holds them, and from setup repair after that.
ADDED_CLASSES = (
    ("spare cells", "spare cells", re.compile(r"^spare_"), None),
    ("hold buffers", "hold repair", re.compile(r"^hold\d+$"), None),
    ("wire buffers of timing-driven placement", "design repair", re.compile(r"^rebuffer\d+$"), None, "placed"),
    ("clock tree buffers", "clock tree", re.compile(r"^(clkbuf_|clkload\d|clkinv_|cts_)"), None),
    ("port buffers", "design repair", re.compile(r"^(input|output)\d+$"), None),
    ("slew, capacitance and fanout buffers", "design repair",
     re.compile(r"^(load_slew|max_cap|max_length|fanout|wire)\d+$"), None),
    ("tie cells", "design repair", None, re.compile(r"^TIE(HI|LO)")),
    ("setup buffers", "setup repair", re.compile(r"^(rebuffer|split)\d+$"), None),
    ("rebuilt logic", "setup repair", re.compile(r"^(remap|clone)\d+$"), None),
    ("antenna diodes", "antenna repair", re.compile(r"^ANTENNA"), re.compile(r"DIODE")),
    ("taps and row ends", "physical", re.compile(r"^(TAP_|PHY_EDGE_ROW|TAPCELL)"), None),
    ("fill and decap", "physical", re.compile(r"^(FILLER_|DECAP)"), None),
)


def read_lef_areas(paths):
    areas = {}
    for path in paths:
        macro = None
        for line in open(path):
            words = line.split()
            if len(words) >= 2 and words[0] == "MACRO":
                macro = words[1]
            elif macro and len(words) >= 4 and words[0] == "SIZE" and words[2] == "BY":
                areas[macro] = float(words[1]) * float(words[3].rstrip(";"))
    return areas


def read_def(path):
    instances = {}
    inside = False
    for line in open(path):
        stripped = line.strip()
        if stripped.startswith("COMPONENTS "):
            inside = True
            continue
        if stripped.startswith("END COMPONENTS"):
            break
        if inside and stripped.startswith("- "):
            words = stripped.split()
            instances[words[1].replace("\\", "")] = words[2]
    return instances


def read_netlist(path):
    instances = {}
    pattern = re.compile(r"^\s*([A-Za-z_][A-Za-z0-9_]*)\s+(\\\S+|[A-Za-z_][A-Za-z0-9_$]*)\s*\(")
    for line in open(path):
        match = pattern.match(line)
        if match and match[1] not in KEYWORDS:
            instances[match[2].lstrip("\\")] = match[1]
    return instances


# Count as check_cells does: logic cells carry a flavour suffix and are not physical-only
def is_logic(master):
    return bool(CELL_SUFFIX.search(master)) and not master.startswith(PHYSICAL_ONLY)


def added_class(name, master, stage):
    for label, group, name_pattern, master_pattern, *stages in ADDED_CLASSES:
        if stages and stage not in stages:
            continue
        if name_pattern and name_pattern.search(name):
            return label, group
        if master_pattern and master_pattern.search(master):
            return label, group
    return "unclassified", "unclassified"


def base_cell(master):
    return CELL_SUFFIX.sub("", master)


def resize_kind(old, new):
    if old.startswith("DFF") and new.startswith("SDF"):
        return "scan flop swap"
    if base_cell(old) == base_cell(new):
        return "threshold voltage swap"
    if re.sub(r"x[0-9p]+f?$", "", base_cell(old)) == re.sub(r"x[0-9p]+f?$", "", base_cell(new)):
        return "drive strength change"
    return "other cell"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--synth", required=True, help="synthesized netlist")
    parser.add_argument("--stage", action="append", required=True, metavar="NAME=DEF",
                        help="layout of one stage, in flow order; the last is the one counted")
    parser.add_argument("--lef", action="append", required=True, help="cell or macro LEF")
    parser.add_argument("--report", required=True, help="report file to write")
    args = parser.parse_args()

    for path in [args.synth] + [stage.split("=", 1)[-1] for stage in args.stage] + args.lef:
        if not os.path.isfile(path):
            print(f"closure-cells: FAIL {path} is missing")
            return 1

    areas = read_lef_areas(args.lef)
    print(f"closure-cells: {len(areas)} masters in {len(args.lef)} LEF files")
    synth = read_netlist(args.synth)
    print(f"closure-cells: {args.synth}, {len(synth)} instances")
    stages = []
    for stage in args.stage:
        if "=" not in stage:
            print(f"closure-cells: FAIL stage {stage} is not NAME=DEF")
            return 1
        name, path = stage.split("=", 1)
        stages.append((name, read_def(path)))
        print(f"closure-cells: {path}, {len(stages[-1][1])} instances")
    final_name, final = stages[-1]

    missing = sorted({master for instances in [synth] + [s[1] for s in stages] for master in instances.values()} - set(areas))
    if missing:
        print(f"closure-cells: FAIL no LEF size for {', '.join(missing[:10])}")
        return 1
    if not any(is_logic(master) for master in synth.values()):
        print(f"closure-cells: FAIL no cells found in {args.synth}")
        return 1

    lines = []

    def say(line=""):
        lines.append(line)
        print(line)

    def logic_count(instances):
        return sum(1 for master in instances.values() if is_logic(master))

    def logic_area(instances):
        return sum(areas[master] for master in instances.values() if is_logic(master))

    # Count every stage as check_cells does
    say(f"Cells from synthesis to {final_name}, counted as check_cells counts them")
    say(f"{'Stage':<12} {'Cells':>8} {'Area um2':>10} {'Physical':>9} {'Macros':>7}")
    for name, instances in [("synthesis", synth)] + stages:
        physical = sum(1 for master in instances.values() if master.startswith(PHYSICAL_ONLY))
        macros = sum(1 for master in instances.values() if not is_logic(master) and not master.startswith(PHYSICAL_ONLY))
        say(f"{name:<12} {logic_count(instances):>8} {logic_area(instances):>10.1f} {physical:>9} {macros:>7}")

    # Follow the logic cells from stage to stage
    say()
    say("Logic cells added and removed at each stage")
    say(f"{'Stage':<12} {'Before':>8} {'Added':>8} {'Removed':>8} {'After':>8}")
    previous_name, previous = "synthesis", synth
    for name, instances in stages:
        added = sum(1 for i, m in instances.items() if i not in previous and is_logic(m))
        gone = sum(1 for i, m in previous.items() if i not in instances and is_logic(m))
        say(f"{name:<12} {logic_count(previous):>8} {added:>8} {gone:>8} {logic_count(instances):>8}")
        if logic_count(previous) + added - gone != logic_count(instances):
            print(f"closure-cells: FAIL the counts of {previous_name} and {name} do not reconcile")
            return 1
        previous_name, previous = name, instances

    # Sort the added instances by class and by the stage that first holds them
    stage_names = [name for name, _ in stages]
    tally = collections.OrderedDict()
    for label, group, *_ in ADDED_CLASSES:
        tally[label] = {"group": group, "count": 0, "area": 0.0, "stages": collections.Counter()}
    tally["unclassified"] = {"group": "unclassified", "count": 0, "area": 0.0, "stages": collections.Counter()}
    unclassified = []
    first_stage = {}
    for name, instances in stages:
        for instance in instances:
            if instance not in synth and instance not in first_stage:
                first_stage[instance] = name
    for instance, master in final.items():
        if instance in synth:
            continue
        label, group = added_class(instance, master, first_stage[instance])
        entry = tally[label]
        entry["count"] += 1
        entry["area"] += areas[master]
        entry["stages"][first_stage[instance]] += 1
        if label == "unclassified":
            unclassified.append(f"{instance} {master}")

    say()
    say(f"Instances of the {final_name} layout that synthesis did not make, by class and by the stage that added them")
    header = f"{'Class':<40} {'Group':<15} {'Count':>7} {'Area um2':>9}"
    say(header + "".join(f" {name:>8}" for name in stage_names))
    for label, entry in tally.items():
        if not entry["count"] and label != "unclassified":
            continue
        say(f"{label:<40} {entry['group']:<15} {entry['count']:>7} {entry['area']:>9.1f}"
            + "".join(f" {entry['stages'][name]:>8}" for name in stage_names))

    # Group the logic cells as the record counts them
    say()
    say("Added logic cells by group")
    groups = collections.OrderedDict()
    for label, entry in tally.items():
        if entry["group"] == "physical":
            continue
        group = groups.setdefault(entry["group"], {"count": 0, "area": 0.0})
        group["count"] += entry["count"]
        group["area"] += entry["area"]
    for group, entry in groups.items():
        say(f"{group:<38} {entry['count']:>7} {entry['area']:>9.1f}")

    # Count the synthesized cells that the flow removed
    removed = {instance: master for instance, master in synth.items() if instance not in final}
    removed_logic = {instance: master for instance, master in removed.items() if is_logic(master)}
    say()
    say(f"Synthesized cells that the {final_name} layout no longer holds: {len(removed_logic)}, "
        f"{sum(areas[m] for m in removed_logic.values()):.1f} um2")
    for master, count in collections.Counter(base_cell(m) for m in removed_logic.values()).most_common(6):
        say(f"  {master:<20} {count:>6}")
    if len(removed) != len(removed_logic):
        say(f"  and {len(removed) - len(removed_logic)} instances that are not logic cells:")
        for instance, master in sorted(removed.items()):
            if not is_logic(master):
                say(f"    {instance} {master}")

    # Count the kept cells whose master changed
    kinds = collections.Counter()
    area_change = 0.0
    for instance, master in final.items():
        old = synth.get(instance)
        if old is not None and old != master:
            kinds[resize_kind(old, master)] += 1
            area_change += areas[master] - areas[old]
    say()
    say(f"Kept cells with another master: {sum(kinds.values())}, {area_change:+.1f} um2")
    for kind, count in kinds.most_common():
        say(f"  {kind:<28} {count:>6}")

    # Reconcile the counts
    synth_cells = logic_count(synth)
    final_cells = logic_count(final)
    added_logic = sum(1 for instance, master in final.items() if instance not in synth and is_logic(master))
    say()
    say(f"Reconciliation: {synth_cells} synthesized + {added_logic} added - {len(removed_logic)} removed "
        f"= {synth_cells + added_logic - len(removed_logic)}, {final_name} count {final_cells}")

    # Name every instance that no class takes
    say()
    say(f"Unclassified instances: {len(unclassified)}")
    for line in sorted(unclassified):
        say(f"  {line}")

    os.makedirs(os.path.dirname(os.path.abspath(args.report)), exist_ok=True)
    with open(args.report, "w") as report:
        report.write("\n".join(lines) + "\n")
    print(f"closure-cells: wrote {args.report}")

    if synth_cells + added_logic - len(removed_logic) != final_cells:
        print("closure-cells: FAIL the counts do not reconcile")
        return 1
    if unclassified:
        print(f"closure-cells: FAIL {len(unclassified)} unclassified instances")
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())

#!/usr/bin/env python3
"""Spare cell check of a routed layout"""

import argparse
import collections
import os
import re
import sys

MAX_DISTANCE_UM = 25.0
MAX_AREA_SHARE = 0.014

LEF_FILES = ("asap7sc7p5t_28_R_1x_220121a.lef", "asap7sc7p5t_28_L_1x_220121a.lef", "asap7sc7p5t_28_SL_1x_220121a.lef",
             "fakeram_256x128.lef", "fakeram7_256x256.lef", "fakeregfile_128x64.lef")
SPARE_NAME = re.compile(r"^spare_(\d+_\d+(?:_\d+)?)_([a-z][a-z0-9]*)_(\d+)$")
PHYSICAL_ONLY = ("TAPCELL", "FILLER", "DECAP")
TIE_CELL = re.compile(r"^TIE(LO|HI)x")

# Kinds that make a cluster complete, each satisfied by any of its kinds
REQUIRED_KINDS = (
    ("inverter", {"inv"}),
    ("buffer", {"buf"}),
    ("NAND2", {"nand2"}),
    ("NOR2", {"nor2"}),
    ("AND-OR", {"ao21", "ao22"}),
    ("OR-AND", {"oa21", "oa22"}),
    ("XOR2 or XNOR2", {"xor2", "xnor2"}),
    ("AOI22", {"aoi22"}),
    ("delay cell", {"hb1", "hb2", "hb3", "hb4"}),
    ("tie cell", {"tielo"}),
    ("scan flop", {"sdfh"}),
)


class ParseError(Exception):
    pass


def read_lef(paths):
    masters = {}
    for path in paths:
        macro = None
        pin = None
        for line in open(path):
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO" and len(words) == 2:
                macro = {"size": None, "block": False, "pins": {}}
                masters[words[1]] = macro
            elif macro is None:
                continue
            elif words[0] == "CLASS" and pin is None:
                macro["block"] = words[1] == "BLOCK"
            elif words[0] == "SIZE" and pin is None:
                macro["size"] = (float(words[1]), float(words[3]))
            elif words[0] == "PIN":
                pin = words[1]
                macro["pins"][pin] = {"direction": None, "use": "SIGNAL"}
            elif pin and words[0] == "DIRECTION":
                macro["pins"][pin]["direction"] = words[1]
            elif pin and words[0] == "USE":
                macro["pins"][pin]["use"] = words[1]
            elif pin and words[0] == "END" and len(words) > 1 and words[1] == pin:
                pin = None
    for name, macro in masters.items():
        if macro["size"] is None:
            raise ParseError(f"{name} has no SIZE")
    return masters


def read_def(path):
    dbu = None
    components = {}
    nets = {}
    section = None
    statement = []
    component = re.compile(r"^- (\S+) (\S+) .*\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\S+)")
    connection = re.compile(r"\(\s*(\S+)\s+(\S+)\s*\)")
    for line in open(path):
        stripped = line.strip()
        if stripped.startswith("UNITS DISTANCE MICRONS"):
            dbu = int(stripped.split()[3])
        elif stripped.startswith("COMPONENTS "):
            section = "components"
        elif stripped.startswith("NETS "):
            section = "nets"
        elif stripped.startswith("END COMPONENTS") or stripped.startswith("END NETS"):
            section = None
        elif section == "components" and stripped.startswith("- "):
            match = component.match(stripped)
            if not match:
                raise ParseError(f"unplaced or unread component: {stripped[:120]}")
            name, master, x, y, orient = match.groups()
            components[name] = (master, int(x), int(y), orient)
        elif section == "nets":
            statement.append(stripped)
            if stripped.endswith(";"):
                text = " ".join(statement)
                statement = []
                if not text.startswith("- "):
                    raise ParseError(f"unread net: {text[:120]}")
                name = text.split()[1]
                head = re.split(r"\s\+\s", text, maxsplit=1)[0]
                nets[name] = [match.groups() for match in connection.finditer(head[len(name) + 2:])]
    if dbu is None or not components or not nets:
        raise ParseError("no UNITS, COMPONENTS or NETS section")
    return dbu, components, nets


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True, help="routed DEF")
    parser.add_argument("--lef-dir", required=True, help="folder of the kit's cell and macro LEFs")
    args = parser.parse_args()

    lef_paths = [os.path.join(args.lef_dir, name) for name in LEF_FILES]
    for path in [args.def_file] + lef_paths:
        if not os.path.isfile(path):
            print(f"FAIL {path} is missing")
            return 1
    try:
        print(f"reading {len(lef_paths)} LEF files in {args.lef_dir}")
        masters = read_lef(lef_paths)
        print(f"reading {args.def_file}")
        dbu, components, nets = read_def(args.def_file)
    except (ParseError, ValueError, IndexError) as error:
        print(f"FAIL {error}")
        return 1
    print(f"  {len(components)} components, {len(nets)} nets, {len(masters)} masters")

    failures = []
    unknown = sorted({master for master, *_ in components.values() if master not in masters})
    if unknown:
        print(f"FAIL masters missing from the LEF files: {' '.join(unknown[:10])}")
        return 1

    def area(master):
        width, height = masters[master]["size"]
        return width * height

    def centre(name):
        master, x, y, orient = components[name]
        width, height = masters[master]["size"]
        if orient in ("E", "W", "FE", "FW"):
            width, height = height, width
        return (x / dbu + width / 2, y / dbu + height / 2)

    # Sort the components into spares, logic, physical cells and macros
    spares = {}
    logic = []
    cell_area = 0.0
    for name, (master, *_) in components.items():
        if masters[master]["block"]:
            continue
        if not master.startswith(PHYSICAL_ONLY):
            cell_area += area(master)
        if name.startswith("spare_"):
            match = SPARE_NAME.match(name)
            if not match:
                failures.append(f"spare name {name} does not follow spare_<column>_<row>_<kind>_<n>")
                continue
            spares[name] = (match[1], match[2])
        elif not master.startswith(PHYSICAL_ONLY) and not TIE_CELL.match(master):
            logic.append(name)
    if not spares:
        print("FAIL no spare cells in the layout")
        return 1

    # Count and area by kind
    by_kind = collections.defaultdict(lambda: [0, 0.0, set()])
    for name, (cluster, kind) in spares.items():
        master = components[name][0]
        by_kind[kind][0] += 1
        by_kind[kind][1] += area(master)
        by_kind[kind][2].add(master)
    spare_area = sum(entry[1] for entry in by_kind.values())
    print(f"{'kind':8} {'cells':>6} {'area um2':>9}  masters")
    for kind in sorted(by_kind):
        count, kind_area, kind_masters = by_kind[kind]
        print(f"{kind:8} {count:6} {kind_area:9.2f}  {' '.join(sorted(kind_masters))}")
    print(f"{'all':8} {len(spares):6} {spare_area:9.2f}")
    share = spare_area / cell_area
    print(f"spare area {spare_area:.1f} um2 of {cell_area:.1f} um2 of standard cells, {share:.2%}, at most {MAX_AREA_SHARE:.1%}")
    if share > MAX_AREA_SHARE:
        failures.append(f"spare area is {share:.2%} of the cell area, above {MAX_AREA_SHARE:.1%}")

    # Find every pin's net, and the spares with an input that is not tied or an output that is loaded
    net_of = {}
    for net, connections in nets.items():
        for inst, pin in connections:
            net_of[(inst, pin)] = net
    spare_ties = {name for name in spares if TIE_CELL.match(components[name][0])}
    unused = set()
    for name, (cluster, kind) in sorted(spares.items()):
        master = components[name][0]
        faults = []
        for pin, info in masters[master]["pins"].items():
            if info["use"] in ("POWER", "GROUND"):
                continue
            net = net_of.get((name, pin))
            others = [(inst, other) for inst, other in nets.get(net, []) if (inst, other) != (name, pin)]
            foreign = [inst for inst, _ in others if inst not in spares or spares[inst][0] != cluster]
            if info["direction"] == "INPUT":
                ties = [inst for inst, _ in others if inst in spare_ties]
                if net is None or len(ties) != 1 or foreign:
                    faults.append(f"input {pin} is not tied to its cluster's tie cell ({net or 'unconnected'})")
            elif info["direction"] == "OUTPUT":
                if name in spare_ties:
                    if foreign:
                        faults.append(f"tie output {pin} reaches {len(foreign)} pins outside its cluster ({net})")
                elif others:
                    faults.append(f"output {pin} is loaded ({net}, {len(others)} pins)")
            else:
                faults.append(f"pin {pin} has no direction in the LEF")
        for fault in faults:
            failures.append(f"{name}: {fault}")
        if not faults:
            unused.add(name)

    # A cluster is complete when its unused spares hold every required kind
    clusters = collections.defaultdict(list)
    for name, (cluster, kind) in spares.items():
        clusters[cluster].append(name)
    complete = []
    for cluster, members in sorted(clusters.items()):
        kinds = {spares[name][1] for name in members if name in unused}
        missing = [label for label, accepted in REQUIRED_KINDS if not kinds & accepted]
        if missing:
            print(f"cluster {cluster} is incomplete, it lacks: {', '.join(missing)}")
        else:
            complete.append(cluster)
    print(f"{len(clusters)} clusters, {len(complete)} complete")
    if not complete:
        print("FAIL no complete cluster")
        return 1

    # Distance from each logic cell to the farthest member of its nearest complete cluster
    # The largest Manhattan distance to a set of points is the largest of four sums, so each cluster keeps four bounds.
    bounds = []
    for cluster in complete:
        points = [centre(name) for name in clusters[cluster] if name in unused]
        sums = [x + y for x, y in points]
        differences = [x - y for x, y in points]
        bounds.append((cluster, min(sums), max(sums), min(differences), max(differences)))
    farthest = 0.0
    farthest_cell = None
    for name in logic:
        x, y = centre(name)
        total, difference = x + y, x - y
        nearest = min(max(total - low_sum, high_sum - total, difference - low_difference, high_difference - difference)
                      for _, low_sum, high_sum, low_difference, high_difference in bounds)
        if nearest > farthest:
            farthest = nearest
            farthest_cell = (name, x, y)
    name, x, y = farthest_cell
    print(f"{len(logic)} logic cells, the farthest {farthest:.1f} um from a complete cluster, at most {MAX_DISTANCE_UM:.0f} um"
          f" ({name} at {x:.1f}, {y:.1f})")
    if farthest > MAX_DISTANCE_UM:
        failures.append(f"logic cell {name} is {farthest:.1f} um from the nearest complete cluster")

    for failure in failures:
        print(f"FAIL {failure}")
    if failures:
        print(f"check_spares: {len(failures)} failure{'s' if len(failures) > 1 else ''}")
        return 1
    print("check_spares: all checks passed")
    return 0


if __name__ == "__main__":
    sys.exit(main())

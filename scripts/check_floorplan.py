#!/usr/bin/env python3
"""Floorplan and scan check of a placed layout"""

import argparse
import os
import re
import sys

EDGE_MARGIN = 5.0
PIN_CHANNEL = 10.0
ASPECT = 1.4
NOTCH_WIDTH = 0.40
NOTCH_HEIGHT = 0.45
UTILIZATION = 0.54
MAX_PLACED_UTILIZATION = 0.70
CORE_CHAINS = 7
TRACK_M4 = 0.048

# ports by the edge that they leave on, for the L and for the rectangle of the derivative
PORT_EDGES = {
    "l": [
        (r"(grid|desc|ahb)_", "left"),
        (r"(core_clk|fabric_clk|core_rst_n|fabric_rst_n|scan_)", "left"),
        (r"wgt_", "bottom"),
        (r"sec_", "notch"),
    ],
    "rect": [
        (r"(grid|desc|ahb)_", "left"),
        (r"(core_clk|fabric_clk|core_rst_n|fabric_rst_n|scan_)", "left"),
        (r"wgt_", "bottom"),
        (r"sec_", "right"),
    ],
}
SIGNAL_LAYERS = ["M1", "M2", "M3", "M4", "M5", "M6", "M7"]
SUPPLY_LAYERS = ["M8", "M9"]


class Checker:
    def __init__(self):
        self.failures = 0

    def check(self, condition, message):
        if not condition:
            self.failures += 1
            print(f"FAIL {message}")
        return condition

    def note(self, message):
        print(f"  {message}")


def read_config(path):
    settings = {}
    for line in open(path):
        match = re.match(r"\s*(?:override\s+)?export\s+(\w+)\s*[?:]?=\s*(.*?)\s*$", line)
        if match:
            settings[match[1]] = match[2]
    return settings


def read_lef(paths):
    masters = {}
    sites = {}
    for path in paths:
        name = None
        site = None
        pin = None
        for line in open(path):
            words = line.split()
            if not words:
                continue
            if words[0] == "SITE" and not name and words[-1] != ";":
                site = words[1]
            elif site and words[0] == "SIZE":
                sites[site] = (float(words[1]), float(words[3]))
            elif site and words[0] == "END" and words[1:] == [site]:
                site = None
            elif words[0] == "MACRO":
                name = words[1]
                masters[name] = {"size": (0.0, 0.0), "class": "", "use": "", "pins": {}}
            elif name and words[0] == "SIZE":
                masters[name]["size"] = (float(words[1]), float(words[3]))
            elif name and words[0] == "CLASS" and not masters[name]["class"]:
                masters[name]["class"] = words[1]
                masters[name]["use"] = words[2] if len(words) > 3 else ""
            elif name and words[0] == "PIN":
                pin = words[1]
            elif name and pin and words[0] == "RECT":
                masters[name]["pins"].setdefault(pin, []).append(tuple(float(w) for w in words[1:5]))
            elif name and words[0] == "END" and len(words) > 1 and words[1] == pin:
                pin = None
    return masters, sites


def read_def(path):
    design = {"components": {}, "pins": {}, "nets": {}, "special_layers": set(), "die": [], "rows": [],
              "blockages": [], "blockage_count": None, "errors": []}
    section = None
    statement = ""
    for number, line in enumerate(open(path), 1):
        stripped = line.strip()
        if section is None:
            if stripped.startswith("UNITS DISTANCE MICRONS"):
                design["dbu"] = int(stripped.split()[3])
            elif stripped.startswith("DIEAREA"):
                numbers = [int(n) for n in re.findall(r"-?\d+", stripped)]
                design["die"] = list(zip(numbers[0::2], numbers[1::2]))
            elif stripped.startswith("ROW "):
                row = re.fullmatch(r"ROW (\S+) (\S+) (-?\d+) (-?\d+) (\S+)"
                                   r"(?: DO (\d+) BY (\d+)(?: STEP (\d+) (\d+))?)?(?: \+ PROPERTY .*)? ;", stripped)
                if row:
                    design["rows"].append({"name": row[1], "site": row[2], "x": int(row[3]), "y": int(row[4]),
                                           "across": int(row[6] or 1), "up": int(row[7] or 1),
                                           "step": int(row[8] or 0)})
                else:
                    design["errors"].append(f"line {number}: cannot read row: {stripped}")
            elif stripped.startswith("BLOCKAGES"):
                count = re.fullmatch(r"BLOCKAGES (\d+) ;", stripped)
                if count:
                    design["blockage_count"] = int(count[1])
                else:
                    design["errors"].append(f"line {number}: cannot read blockage header: {stripped}")
            for name in ("COMPONENTS", "PINS", "NETS", "SPECIALNETS", "BLOCKAGES"):
                if stripped.startswith(name + " "):
                    section = name
            continue
        if stripped.startswith("END " + section):
            section = None
            continue
        statement += " " + stripped
        if not stripped.endswith(";"):
            continue
        text, statement = statement.strip(), ""
        if section == "BLOCKAGES":
            blockage = read_blockage(text)
            if blockage is None:
                design["errors"].append(f"line {number}: cannot read blockage: {text}")
            else:
                design["blockages"].append(blockage)
            continue
        if not text.startswith("-"):
            continue
        if section == "COMPONENTS":
            words = text.split()
            place = re.search(r"\+ (PLACED|FIXED|FIRM|COVER) \( (-?\d+) (-?\d+) \) (\S+)", text)
            design["components"][words[1]] = {
                "master": words[2],
                "place": (int(place[2]), int(place[3]), place[4]) if place else None,
            }
        elif section == "PINS":
            words = text.split()
            layer = re.search(r"\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text)
            place = re.search(r"\+ (PLACED|FIXED|FIRM|COVER) \( (-?\d+) (-?\d+) \)", text)
            net = re.search(r"\+ NET (\S+)", text)
            design["pins"][words[1]] = {
                "net": net[1] if net else None,
                "layer": layer[1] if layer else None,
                "place": (int(place[2]), int(place[3])) if place else None,
            }
        elif section == "NETS":
            name = text.split()[1]
            head = text.split("+")[0]
            design["nets"][name] = re.findall(r"\( (\S+) (\S+) \)", head)
        elif section == "SPECIALNETS":
            design["special_layers"].update(re.findall(r"(?:ROUTED|NEW) (M\d+)", text))
    if section is not None:
        design["errors"].append(f"section {section} has no end")
    return design


def read_blockage(text):
    """One statement of the BLOCKAGES section, or None where it holds anything unknown"""
    words = re.sub(r"([()])", r" \1 ", text).split()
    if len(words) < 3 or words[0] != "-" or words[-1] != ";" or words[1] not in ("PLACEMENT", "LAYER"):
        return None
    blockage = {"kind": words[1], "hard": True, "rects": []}
    index = 3 if words[1] == "LAYER" else 2
    while index < len(words) - 1:
        word = words[index]
        if word == "+" and words[index + 1] in ("SOFT", "PUSHDOWN", "FILLS", "SLOTS", "EXCEPTPGNET"):
            blockage["hard"] &= words[index + 1] != "SOFT"
            index += 2
        elif word == "+" and words[index + 1] in ("PARTIAL", "COMPONENT", "SPACING", "DESIGNRULEWIDTH", "MASK"):
            blockage["hard"] &= words[index + 1] != "PARTIAL"
            index += 3
        elif word == "RECT" and index + 9 < len(words) and [words[index + offset] for offset in (1, 4, 5, 8)] == ["(", ")", "(", ")"]:
            try:
                x1, y1, x2, y2 = (int(words[index + offset]) for offset in (2, 3, 6, 7))
            except ValueError:
                return None
            blockage["rects"].append((min(x1, x2), min(y1, y2), max(x1, x2), max(y1, y2)))
            index += 9
        else:
            return None
    return blockage if blockage["rects"] else None


def polygon_area(points):
    area = 0.0
    for (x0, y0), (x1, y1) in zip(points, points[1:] + points[:1]):
        area += x0 * y1 - x1 * y0
    return abs(area) / 2


def outline(points):
    xs = sorted({x for x, _ in points})
    ys = sorted({y for _, y in points})
    width, height = xs[-1] - xs[0], ys[-1] - ys[0]
    inner = [(x, y) for x, y in points if xs[0] < x < xs[-1] and ys[0] < y < ys[-1]]
    notch = inner[0] if inner else (xs[-1], ys[-1])
    return width, height, notch


def macro_box(component, masters, dbu):
    x, y, orient = component["place"]
    width, height = masters[component["master"]]["size"]
    if orient in ("E", "W", "FE", "FW"):
        width, height = height, width
    return (x / dbu, y / dbu, x / dbu + width, y / dbu + height)


def pin_side(component, masters):
    """Edge of the macro that holds its signal pins, after orientation"""
    master = masters[component["master"]]
    width = master["size"][0]
    xs = [rect[0] for name, rects in master["pins"].items() if name not in ("VDD", "VSS") for rect in rects]
    west = sum(1 for x in xs if x < width / 2) >= len(xs) / 2
    if component["place"][2] in ("FN", "S"):
        west = not west
    return "west" if west else "east"


def gap(first, second):
    """Horizontal and vertical distance between two boxes"""
    dx = max(first[0] - second[2], second[0] - first[2], 0.0)
    dy = max(first[1] - second[3], second[1] - first[3], 0.0)
    return dx, dy


def check_outline(check, design, settings, dbu, shape):
    print("outline")
    die = [(x / dbu, y / dbu) for x, y in design["die"]]
    config_die = [float(v) for v in settings["DIE_AREA"].split()]
    if shape == "rect":
        check.check(len(die) in (2, 4), f"die is a polygon of {len(die)} corners, not a rectangle")
        check.check(len(config_die) == 4, "DIE_AREA of the settings is not a rectangle")
        corners = lambda points: {(x, y) for x in {p[0] for p in points} for y in {p[1] for p in points}}
        check.check(corners(die) == corners(list(zip(config_die[0::2], config_die[1::2]))),
                    "die differs from DIE_AREA of the settings")
        width, height, _ = outline(die)
        check.note(f"rectangle {width:.2f} x {height:.2f} um, height to width {height / width:.3f}")
        check.check(abs(height / width - ASPECT) < 0.01, "rectangle is not 1:1.4, standing on its short side")
        return width, height, width, height
    check.check(len(die) == 6, f"die is a polygon of {len(die)} corners, not an L")
    config_points = list(zip(config_die[0::2], config_die[1::2]))
    check.check(sorted(die) == sorted(config_points), "die differs from DIE_AREA of the settings")
    width, height, (notch_x, notch_y) = outline(die)
    check.note(f"box {width:.2f} x {height:.2f} um, ratio {width / height:.3f}")
    check.note(f"notch {width - notch_x:.2f} x {height - notch_y:.2f} um at the top right")
    check.check(abs(width / height - ASPECT) < 0.01, "bounding box is not 1.4:1")
    check.check(abs((width - notch_x) / width - NOTCH_WIDTH) < 0.01, "notch is not 40% of the width")
    check.check(abs((height - notch_y) / height - NOTCH_HEIGHT) < 0.01, "notch is not 45% of the height")
    return width, height, notch_x, notch_y


def inside_l(box, width, height, notch_x, notch_y, margin):
    x0, y0, x1, y1 = box
    if x0 < margin or y0 < margin or x1 > width - margin or y1 > height - margin:
        return False
    return not (x1 > notch_x - margin and y1 > notch_y - margin)


def check_utilization(check, design, masters, settings, dbu):
    print("utilization")
    core = [float(v) for v in settings["CORE_AREA"].split()]
    if len(core) == 4:
        core = [core[0], core[1], core[2], core[1], core[2], core[3], core[0], core[3]]
    core_area = polygon_area(list(zip(core[0::2], core[1::2])))
    cells = macros = 0.0
    for component in design["components"].values():
        width, height = masters[component["master"]]["size"]
        if masters[component["master"]]["class"] == "BLOCK":
            macros += width * height
        else:
            cells += width * height
    placed = (cells + macros) / core_area
    check.note(f"core {core_area:.1f} um2, macros {macros:.1f} um2, cells and taps {cells:.1f} um2")
    check.note(f"placed utilization {placed:.1%}")
    check.check(placed <= MAX_PLACED_UTILIZATION, f"placed utilization above {MAX_PLACED_UTILIZATION:.0%}")
    return core_area


def check_macros(check, design, masters, dbu, width, height, notch_x, notch_y):
    print("macros")
    boxes = {}
    for name, component in design["components"].items():
        if masters[component["master"]]["class"] != "BLOCK":
            continue
        if not check.check(component["place"] is not None, f"{name} is not placed"):
            continue
        box = macro_box(component, masters, dbu)
        orient = component["place"][2]
        side = pin_side(component, masters)
        boxes[name] = (box, side)
        check.note(f"{name} {component['master']} {orient} at {box[0]:.3f} {box[1]:.3f}, pins {side}")
        check.check(orient in ("N", "FN"), f"{name} is not upright (R0 or MY) but {orient}")
        check.check(component["place"][1] % round(TRACK_M4 * dbu) == 0, f"{name} pins are off the M4 tracks")
        check.check(inside_l(box, width, height, notch_x, notch_y, EDGE_MARGIN),
                    f"{name} is closer than {EDGE_MARGIN} um to an edge of the L")
    check.check(len(boxes) == 10, f"{len(boxes)} macros, not 10")
    for name, (box, side) in boxes.items():
        # the pin side needs a free channel to the next macro and to the die edge
        channel = (box[0] - PIN_CHANNEL, box[1], box[0], box[3]) if side == "west" else \
                  (box[2], box[1], box[2] + PIN_CHANNEL, box[3])
        check.check(inside_l(channel, width, height, notch_x, notch_y, 0.0), f"{name} pin channel leaves the L")
        for other, (other_box, _) in boxes.items():
            if other == name:
                continue
            dx, dy = gap(box, other_box)
            check.check(dx > 0 or dy > 0, f"{name} overlaps {other}")
            overlap = gap(channel, other_box)
            check.check(overlap[0] > 0 or overlap[1] > 0,
                        f"{name} has {other} within {PIN_CHANNEL} um of its pins")


def check_notch(check, design, masters, dbu, width, height, notch_x, notch_y):
    print("notch")
    inside = 0
    for name, component in design["components"].items():
        if component["place"] is None:
            continue
        x, y, _ = component["place"]
        cell_width, cell_height = masters[component["master"]]["size"]
        if (x / dbu + cell_width > notch_x + 1e-6) and (y / dbu + cell_height > notch_y + 1e-6):
            inside += 1
    check.check(inside == 0, f"{inside} instances in the notch")


def hard_blockages(design):
    return [rect for blockage in design["blockages"] if blockage["kind"] == "PLACEMENT" and blockage["hard"]
            for rect in blockage["rects"]]


def check_row_pieces(check, design, sites, settings, dbu):
    print("row pieces")
    for error in design["errors"][:5]:
        check.check(False, error[:160])
    check.check(len(design["errors"]) <= 5, f"{len(design['errors']) - 5} more statements that cannot be read")
    count = design["blockage_count"]
    check.check(count is None or count == len(design["blockages"]),
                f"BLOCKAGES announces {count} blockages and holds {len(design['blockages'])}")
    blocked = hard_blockages(design)
    try:
        shortest = round(float(settings["MIN_ROW_PIECE"]) * dbu)
    except (KeyError, ValueError):
        check.check(False, "MIN_ROW_PIECE is missing from the settings or not a number")
        return
    if not check.check(design["rows"], "no rows in the DEF"):
        return
    short = []
    lengths = []
    pieces = covered = 0
    for row in design["rows"]:
        if not check.check(row["site"] in sites, f"row {row['name']} stands on unknown site {row['site']}") or \
           not check.check(row["up"] == 1, f"row {row['name']} is {row['up']} sites tall"):
            continue
        site_width, site_height = (round(size * dbu) for size in sites[row["site"]])
        x1, y1 = row["x"], row["y"]
        x2, y2 = x1 + (row["across"] - 1) * row["step"] + site_width, y1 + site_height
        pieces += 1

        # cut the row at every hard placement blockage that reaches into it
        parts = [(x1, x2)]
        for bx1, by1, bx2, by2 in blocked:
            if by1 < y2 and by2 > y1:
                parts = [part for left, right in parts
                         for part in ((left, min(right, bx1)), (max(left, bx2), right)) if part[1] > part[0]]
        if not parts:
            covered += 1
        lengths += [right - left for left, right in parts]
        short += [(right - left, left, y1, row["name"]) for left, right in parts if right - left < shortest]
    check.note(f"{pieces} row pieces, {covered} covered by {len(blocked)} hard placement blockages")
    if lengths:
        check.note(f"shortest placeable row piece {min(lengths) / dbu:.3f} um, the limit {shortest / dbu:.3f} um")
    if not check.check(not short, f"{len(short)} placeable row pieces shorter than {shortest / dbu:.2f} um"):
        for length, x, y, name in sorted(short, key=lambda piece: (piece[1], piece[2]))[:5]:
            check.note(f"{name} at x {x / dbu:.3f} um, y {y / dbu:.3f} um is {length / dbu:.3f} um long")
        columns = {}
        for length, x, y, name in short:
            columns.setdefault(x, []).append(y)
        for x, ys in sorted(columns.items()):
            check.note(f"{len(ys)} at x {x / dbu:.3f} um, y {min(ys) / dbu:.2f} to {max(ys) / dbu:.2f} um")


def check_blocked_cells(check, design, masters, dbu):
    print("blocked channels")
    blocked = hard_blockages(design)
    inside = []
    for name, component in design["components"].items():
        master = masters.get(component["master"])
        if not check.check(master is not None, f"{name} has unknown master {component['master']}"):
            continue
        if component["place"] is None or master["class"] == "BLOCK" or master["use"] in ("WELLTAP", "SPACER"):
            continue
        x, y, orient = component["place"]
        width, height = (round(size * dbu) for size in master["size"])
        if orient in ("E", "W", "FE", "FW"):
            width, height = height, width
        for bx1, by1, bx2, by2 in blocked:
            if x < bx2 and x + width > bx1 and y < by2 and y + height > by1:
                inside.append((name, x, y))
                break
    if not check.check(not inside, f"{len(inside)} logic cells in hard placement blockages"):
        for name, x, y in inside[:5]:
            check.note(f"{name} at {x / dbu:.3f} {y / dbu:.3f} um")
    else:
        check.note(f"no logic cell in {len(blocked)} hard placement blockages")


def check_pins(check, design, dbu, width, height, notch_x, notch_y, shape):
    print("pins")
    counts = {}
    for name, pin in design["pins"].items():
        if pin["net"] in ("VDD", "VSS") or name in ("VDD", "VSS"):
            continue
        base = name.lstrip("\\").split("[")[0]
        edge = next((side for pattern, side in PORT_EDGES[shape] if re.match(pattern, base)), None)
        if not check.check(edge is not None, f"port {name} has no interface edge"):
            continue
        if not check.check(pin["place"] is not None, f"port {name} is not placed"):
            continue
        x, y = pin["place"][0] / dbu, pin["place"][1] / dbu
        near = 0.5
        on_edge = {
            "left": x < near,
            "bottom": y < near,
            "notch": (abs(x - notch_x) < near and y >= notch_y) or (abs(y - notch_y) < near and x >= notch_x),
            "right": abs(x - width) < near,
        }[edge]
        check.check(on_edge, f"port {name} at {x:.2f} {y:.2f} is not on the {edge} edge")
        check.check(pin["layer"] in SIGNAL_LAYERS, f"port {name} is on {pin['layer']}, above the signal layers")
        counts[edge] = counts.get(edge, 0) + 1
    for edge, count in sorted(counts.items()):
        check.note(f"{count} ports on the {edge} edge")


def check_layers(check, design, settings):
    print("routing layers")
    check.check(settings.get("MIN_ROUTING_LAYER") == "M2", "signals do not start at M2")
    check.check(settings.get("MAX_ROUTING_LAYER") == "M7", "signals do not end at M7")
    for layer in SUPPLY_LAYERS:
        check.check(layer in design["special_layers"], f"no supply straps on {layer}")
    check.note("supply layers " + " ".join(sorted(design["special_layers"])))


def check_chains(check, design):
    print("scan chains")
    components = design["components"]
    loads = {}
    drivers = {}
    for net, connections in design["nets"].items():
        for inst, pin in connections:
            if inst == "PIN":
                continue
            master = components[inst]["master"]
            output = pin in ("QN", "Q", "Y", "GCLK", "L", "H")
            (drivers if output else loads).setdefault(net, []).append((inst, pin, master))
    port_net = {name: pin["net"] for name, pin in design["pins"].items()}
    net_of = {}
    for net, connections in design["nets"].items():
        for inst, pin in connections:
            net_of[(inst, pin)] = net

    def scan_loads(net, depth=0):
        """Scan inputs that a net reaches, through buffers and inverters"""
        found = []
        for inst, pin, master in loads.get(net, []):
            if master.startswith("SDFH") and pin == "SI":
                found.append(inst)
            elif master.startswith(("BUF", "HB", "INV")) and pin == "A" and depth < 24:
                found += scan_loads(net_of.get((inst, "Y")), depth + 1)
        return found

    def reaches_port(net, port, depth=0):
        if port_net.get(port) == net:
            return True
        for inst, pin, master in loads.get(net, []):
            if master.startswith(("BUF", "HB", "INV")) and pin == "A" and depth < 24:
                if reaches_port(net_of.get((inst, "Y")), port, depth + 1):
                    return True
        return False

    def clock_of(inst, depth=0):
        net = net_of.get((inst, "CLK"))
        for _ in range(20):
            for name, port in port_net.items():
                if port == net and name in ("core_clk", "fabric_clk"):
                    return name
            source = drivers.get(net, [])
            if not source:
                return None
            driver, _, master = source[0]
            net = net_of.get((driver, "CLK")) or net_of.get((driver, "A"))
        return None

    # Spare flops have their clock and scan pins tied until an ECO uses them, so they belong to no chain
    scan_flops = {name for name, c in components.items() if c["master"].startswith("SDFH") and not name.startswith("spare_")}
    spare_flops = {name for name, c in components.items() if c["master"].startswith("SDFH") and name.startswith("spare_")}
    plain_flops = {name for name, c in components.items() if c["master"].startswith("DFFHQN")}
    for name in plain_flops:
        check.check(re.match(r"u_(core|fabric)_reset_sync\.", name.replace("\\", "")) is not None,
                    f"{name} is a plain flop outside the reset synchronizers")
    check.note(f"{len(scan_flops)} scan flops, {len(plain_flops)} plain flops, {len(spare_flops)} spare flops")

    seen = set()
    lengths = []
    for index in range(CORE_CHAINS + 1):
        net = port_net.get(f"scan_in[{index}]")
        chain = []
        while True:
            following = scan_loads(net)
            if not check.check(len(following) <= 1, f"chain {index} forks after {len(chain)} flops"):
                break
            if not following:
                break
            flop = following[0]
            if not check.check(flop not in seen, f"chain {index} passes {flop} twice"):
                break
            seen.add(flop)
            chain.append(flop)
            net = net_of.get((flop, "QN"))
        ends = check.check(bool(chain) and reaches_port(net, f"scan_out[{index}]"),
                           f"chain {index} does not end at scan_out[{index}]")
        if not chain:
            lengths.append(0)
            continue
        clocks = {clock_of(flop) for flop in chain}
        expected = "fabric_clk" if index == CORE_CHAINS else "core_clk"
        check.check(clocks == {expected}, f"chain {index} is clocked by {sorted(map(str, clocks))}, not {expected}")
        last = chain[-1].replace("\\", "")
        check.check(not re.search(r"_sync\.meta", last), f"chain {index} ends on synchronizer stage {last}")
        check.note(f"chain {index}: {len(chain)} flops on {expected}, ends at {last}" + ("" if ends else " (open)"))
        lengths.append(len(chain))
    check.check(seen == scan_flops, f"{len(scan_flops - seen)} scan flops are in no chain")
    core = lengths[:CORE_CHAINS]
    check.check(max(core) - min(core) <= 1, f"core chains are not balanced: {core}")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--config", required=True, action="append",
                        help="flow settings; a later file replaces the settings of an earlier one")
    parser.add_argument("--outline", choices=["l", "rect"], default="l",
                        help="the product's L, or the rectangle of the derivative with its own edge map")
    args = parser.parse_args()

    for path in [args.def_file] + args.config:
        if not os.path.isfile(path):
            print(f"FAIL {path} is missing")
            return 1
    platform = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7", "lef")
    lefs = [os.path.join(platform, name) for name in (
        "asap7sc7p5t_28_R_1x_220121a.lef", "asap7sc7p5t_28_L_1x_220121a.lef", "asap7sc7p5t_28_SL_1x_220121a.lef",
        "fakeram_256x128.lef", "fakeram7_256x256.lef", "fakeregfile_128x64.lef")]
    masters, sites = read_lef(lefs)
    settings = {}
    for path in args.config:
        settings.update(read_config(path))
    print(f"reading {args.def_file}")
    design = read_def(args.def_file)
    dbu = design["dbu"]

    check = Checker()
    width, height, notch_x, notch_y = check_outline(check, design, settings, dbu, args.outline)
    check_utilization(check, design, masters, settings, dbu)
    check_macros(check, design, masters, dbu, width, height, notch_x, notch_y)
    check_notch(check, design, masters, dbu, width, height, notch_x, notch_y)
    check_row_pieces(check, design, sites, settings, dbu)
    check_blocked_cells(check, design, masters, dbu)
    check_pins(check, design, dbu, width, height, notch_x, notch_y, args.outline)
    check_layers(check, design, settings)
    check_chains(check, design)

    if check.failures:
        print(f"check_floorplan: {check.failures} failures")
        return 1
    print("check_floorplan: all checks passed")
    return 0


if __name__ == "__main__":
    sys.exit(main())

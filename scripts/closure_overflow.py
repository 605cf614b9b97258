#!/usr/bin/env python3
"""Global routing overflow against the floorplan"""

import argparse
import os
import re
import sys

ORIENTATIONS = {"N", "S", "FN", "FS", "E", "W", "FE", "FW"}


def read_lef_macros(paths):
    macros = {}
    for path in paths:
        name = None
        pin_x = []
        for line in open(path):
            words = line.split()
            if len(words) >= 2 and words[0] == "MACRO":
                name, pin_x = words[1], []
            elif name and len(words) >= 4 and words[0] == "SIZE":
                macros[name] = {"size": (float(words[1]), float(words[3].rstrip(";"))), "pin_x": pin_x}
            elif name and words[:1] == ["RECT"] and len(words) >= 5:
                pin_x.append(float(words[1]))
            elif words[:1] == ["OBS"]:
                name = None
    return macros


def read_def(path, macros):
    placed = []
    straps = []
    units = 1000.0
    section = None
    component = re.compile(r"^\s*-\s+(\S+)\s+(\S+)\s.*\+\s+(?:FIXED|PLACED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)")
    stripe = re.compile(r"(?:ROUTED|NEW)\s+(M\d+)\s+(\d+)\s+\+\s+SHAPE\s+STRIPE\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+|\*)\s+(-?\d+|\*)\s*\)")
    for line in open(path):
        if line.startswith("UNITS DISTANCE MICRONS"):
            units = float(line.split()[3])
        elif line.startswith("COMPONENTS "):
            section = "components"
        elif line.startswith("SPECIALNETS "):
            section = "specialnets"
        elif line.startswith("END "):
            section = None
        elif section == "components":
            match = component.match(line)
            if match and match[2] in macros:
                name, master, x, y, orientation = match.groups()
                if orientation not in ORIENTATIONS:
                    continue
                width, height = macros[master]["size"]
                if orientation in ("E", "W", "FE", "FW"):
                    width, height = height, width
                x0, y0 = int(x) / units, int(y) / units
                placed.append({"name": name.replace("\\", ""), "master": master, "orientation": orientation,
                               "box": (x0, y0, x0 + width, y0 + height),
                               "pins": pin_side(macros[master], orientation)})
        elif section == "specialnets":
            match = stripe.search(line)
            if match and int(match[1][1:]) <= 7:
                layer, width, x0, y0, x1, y1 = match.groups()
                x1 = x0 if x1 == "*" else x1
                y1 = y0 if y1 == "*" else y1
                half = int(width) / units / 2
                x0, y0, x1, y1 = (int(v) / units for v in (x0, y0, x1, y1))
                straps.append((layer, min(x0, x1) - (half if x0 == x1 else 0), min(y0, y1) - (half if y0 == y1 else 0),
                               max(x0, x1) + (half if x0 == x1 else 0), max(y0, y1) + (half if y0 == y1 else 0)))
    return placed, straps


# Tell which vertical edge holds the macro pins, from the LEF pin shapes and the orientation
def pin_side(macro, orientation):
    width = macro["size"][0]
    if not macro["pin_x"]:
        return "none"
    west = sum(1 for x in macro["pin_x"] if x < width / 2) >= len(macro["pin_x"]) / 2
    if orientation in ("FN", "S"):
        west = not west
    return "west" if west else "east"


def read_log(path, messages):
    events = []
    layers = []
    inside_table = False
    for line in open(path):
        line = line.rstrip()
        if any(message in line for message in messages[:3]) or line.startswith("global_route"):
            events.append(line)
        if messages[3] in line:
            inside_table = True
            layers = []
            continue
        if inside_table:
            if line.startswith(("Layer", "---")) or not line:
                continue
            layers.append(line)
            if line.startswith("Total"):
                inside_table = False
    return events, layers


def read_congestion(path):
    entries = []
    unparsed = []
    entry = None
    for line in open(path):
        text = line.strip()
        if not text:
            continue
        if text.startswith("violation type:"):
            entry = {"type": text.split(":", 1)[1].strip(), "nets": []}
            entries.append(entry)
        elif text.startswith("srcs:") and entry is not None:
            entry["nets"] = [word[4:] for word in text.split()[1:] if word.startswith("net:")]
        elif text.startswith("comment:") and entry is not None:
            entry.update({key: int(value) for key, value in re.findall(r"(capacity|usage|congestion):(-?\d+)", text)})
        elif text.startswith("bbox") and entry is not None:
            numbers = [float(value) for value in re.findall(r"-?\d+\.\d+|-?\d+", text.split("on Layer")[0])]
            entry["box"] = tuple(numbers[:4])
            entry["layer"] = text.split("on Layer")[-1].strip()
        else:
            unparsed.append(text)
    return entries, unparsed


# Count the nets whose guide on a horizontal layer crosses the west or east edge of each gcell
def guide_crossings(path, boxes):
    crossings = {}
    net = None
    for line in open(path):
        words = line.split()
        if len(words) == 1 and words[0] not in "()":
            net = words[0]
            continue
        if len(words) != 5 or words[4] not in ("M2", "M4", "M6"):
            continue
        gx0, gy0, gx1, gy1 = (int(value) / 1000.0 for value in words[:4])
        for box in boxes:
            x0, y0, x1, y1 = box
            if gy0 > y0 + 1e-6 or gy1 < y1 - 1e-6:
                continue
            for side, edge in (("west", x0), ("east", x1)):
                if gx0 < edge - 1e-6 and gx1 > edge + 1e-6:
                    crossings.setdefault((box, side, words[4]), set()).add(net)
    return crossings


def describe(box, placed, straps):
    x0, y0, x1, y1 = box
    notes = []
    for macro in placed:
        mx0, my0, mx1, my1 = macro["box"]
        dx = max(mx0 - x1, x0 - mx1, 0.0)
        dy = max(my0 - y1, y0 - my1, 0.0)
        if max(dx, dy) > 3.0:
            continue
        edges = []
        if x0 <= mx0 <= x1 or abs(x1 - mx0) <= 3.0:
            edges.append("west")
        if x0 <= mx1 <= x1 or abs(x0 - mx1) <= 3.0:
            edges.append("east")
        if y0 <= my0 <= y1 or abs(y1 - my0) <= 3.0:
            edges.append("bottom")
        if y0 <= my1 <= y1 or abs(y0 - my1) <= 3.0:
            edges.append("top")
        named = [f"{edge} edge{' (pins)' if edge == macro['pins'] else ''}" for edge in edges]
        notes.append(f"{macro['name']} {macro['orientation']}, {', '.join(named) or 'over it'}")
    for layer, sx0, sy0, sx1, sy1 in straps:
        if sx0 < x1 and sx1 > x0 and sy0 < y1 and sy1 > y0:
            vertical = (sx1 - sx0) < (sy1 - sy0)
            where = f"x {sx0:.3f} to {sx1:.3f}" if vertical else f"y {sy0:.3f} to {sy1:.3f}"
            notes.append(f"{layer} strap at {where}")
    return sorted(set(notes))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--log", required=True, help="log of the global routing stage")
    parser.add_argument("--congestion", action="append", default=[],
                        help="congestion report of global routing, written only where a route ends over capacity")
    parser.add_argument("--def", dest="layout", required=True, help="layout with the macros and the supply straps")
    parser.add_argument("--lef", action="append", required=True, help="macro LEF")
    parser.add_argument("--guide", help="route guides that belong to the last congestion report")
    parser.add_argument("--report", required=True, help="report file to write")
    parser.add_argument("--route-message", required=True, help="message of the router that gives the overflow of each pass")
    parser.add_argument("--overflow-message", required=True, help="message of the router for a route that ends over capacity")
    parser.add_argument("--area-message", required=True, help="message of the router that names the tightest area")
    parser.add_argument("--table-message", required=True, help="message of the router that starts the congestion table")
    args = parser.parse_args()

    for path in [args.log, args.layout] + args.congestion + args.lef + ([args.guide] if args.guide else []):
        if not os.path.isfile(path):
            print(f"closure-overflow: FAIL {path} is missing")
            return 1

    macros = read_lef_macros(args.lef)
    placed, straps = read_def(args.layout, macros)
    print(f"closure-overflow: {len(placed)} macros and {len(straps)} strap shapes in {args.layout}")
    if not placed:
        print(f"closure-overflow: FAIL no macro found in {args.layout}")
        return 1
    messages = [args.route_message, args.overflow_message, args.area_message, args.table_message]
    events, layers = read_log(args.log, messages)
    if not any(args.route_message in line for line in events):
        print(f"closure-overflow: FAIL no {args.route_message} line in {args.log}")
        return 1
    overflows = [line for line in events if args.overflow_message in line]
    if overflows and not args.congestion:
        print(f"closure-overflow: FAIL {args.log} reports overflow but no congestion report was given")
        return 1

    lines = []

    def say(line=""):
        lines.append(line)
        print(line)

    say(f"Global routing of {args.log}")
    for line in events:
        say(f"  {line}")
    say()
    say("Congestion by layer at the end of the first route")
    for line in layers:
        say(f"  {line}")

    unparsed_all = []
    for path in args.congestion:
        entries, unparsed = read_congestion(path)
        crossings = {}
        if args.guide and path == args.congestion[-1]:
            crossings = guide_crossings(args.guide, [entry["box"] for entry in entries if "box" in entry])
        unparsed_all += [f"{os.path.basename(path)}: {text}" for text in unparsed]
        say()
        say(f"{os.path.basename(path)}: {len(entries)} gcells over the adjusted capacity")
        for entry in entries:
            if "box" not in entry or "capacity" not in entry:
                unparsed_all.append(f"{os.path.basename(path)}: incomplete entry {entry}")
                continue
            x0, y0, x1, y1 = entry["box"]
            say(f"  ({x0:.2f}, {y0:.2f}) to ({x1:.2f}, {y1:.2f}), {entry['type']}, layer {entry['layer']}, "
                f"usage {entry['usage']} of {entry['capacity']}, {len(entry['nets'])} nets")
            for note in describe(entry["box"], placed, straps):
                say(f"      {note}")
            for side in ("west", "east"):
                if crossings:
                    counts = ", ".join(f"{layer} {len(crossings.get((entry['box'], side, layer), ()))}"
                                       for layer in ("M2", "M4", "M6"))
                    say(f"      nets across the {side} edge in {os.path.basename(args.guide)}: {counts}")

    if not overflows:
        say()
        say("No route ended over the adjusted capacity")

    say()
    say(f"Unparsed report lines: {len(unparsed_all)}")
    for text in unparsed_all:
        say(f"  {text}")

    os.makedirs(os.path.dirname(os.path.abspath(args.report)), exist_ok=True)
    with open(args.report, "w") as report:
        report.write("\n".join(lines) + "\n")
    print(f"closure-overflow: wrote {args.report}")
    if unparsed_all:
        print(f"closure-overflow: FAIL {len(unparsed_all)} report lines not understood")
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())

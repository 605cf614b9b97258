#!/usr/bin/env python3
"""Spare gates for a metal-only ECO."""

import argparse
import re
import sys

OUTPUT_PINS = {"Y", "QN"}


def read_cone(path):
    register = None
    kinds = {}
    connections = []
    for number, line in enumerate(open(path), 1):
        words = line.split("#", 1)[0].split()
        if not words:
            continue
        if words[0] == "register" and len(words) == 2:
            register = words[1]
        elif words[0] == "spare" and len(words) == 3:
            kinds[words[1]] = words[2]
        elif words[0] == "connect" and len(words) == 3:
            connections.append((words[1], words[2]))
        else:
            sys.exit(f"eco-spares: {path}:{number}: cannot read '{line.strip()}'")
    if register is None or not kinds or not connections:
        sys.exit(f"eco-spares: {path} needs a register, spare kinds and connections")
    return register, kinds, connections


def read_def(path):
    """Places and masters of all cells, and the nets of the spare cells' pins."""
    component = re.compile(r"^\s*- (\S+) (\S+) .*\( (-?\d+) (-?\d+) \)")
    pin = re.compile(r"\( (\S+) (\S+) \)")
    cells = {}
    spare_pins = {}
    members = {}
    section = None
    net = None
    routing = False
    for line in open(path):
        if line.startswith(("COMPONENTS", "NETS")):
            section = line.split()[0]
            continue
        if line.startswith("END "):
            section = None
            continue
        if section == "COMPONENTS":
            match = component.match(line)
            if match:
                name = match[1].replace("\\", "")
                cells[name] = (match[2], int(match[3]), int(match[4]))
        elif section == "NETS":
            stripped = line.strip()
            if stripped.startswith("- "):
                net = stripped.split()[1].replace("\\", "")
                members[net] = []
                routing = False
                stripped = stripped[2 + len(stripped.split()[1]):]
            if stripped.startswith(("+", "NEW")) or routing:
                routing = True
                continue
            for inst, name in pin.findall(stripped):
                inst = inst.replace("\\", "")
                members[net].append((inst, name))
                if inst.startswith("spare_"):
                    spare_pins[(inst, name)] = net
    return cells, spare_pins, members


def free_spares(cells, spare_pins, members):
    """Spare cells whose inputs are all tied and whose output drives nothing."""
    pins = {}
    for (inst, name), net in spare_pins.items():
        pins.setdefault(inst, {})[name] = net
    free = []
    for inst, (master, x, y) in cells.items():
        if not inst.startswith("spare_"):
            continue
        usable = True
        for name, net in pins.get(inst, {}).items():
            if name in OUTPUT_PINS:
                usable &= len(members[net]) <= 1
            else:
                usable &= any(cells.get(member, ("",))[0].startswith("TIE") for member, _ in members[net])
        if usable:
            free.append(inst)
    return free


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--cone", required=True)
    parser.add_argument("--def", dest="layout", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    register, kinds, connections = read_cone(args.cone)
    print(f"eco-spares: reading {args.layout}")
    cells, spare_pins, members = read_def(args.layout)
    if register not in cells:
        sys.exit(f"eco-spares: no register {register} in {args.layout}")
    _, register_x, register_y = cells[register]
    free = free_spares(cells, spare_pins, members)
    print(f"eco-spares: {sum(name.startswith('spare_') for name in cells)} spare cells, {len(free)} free")

    # Take the nearest free spare of each kind
    chosen = {}
    lines = []
    for label, kind in kinds.items():
        pattern = re.compile(rf"^{kind}(x|xp)\d")
        candidates = sorted(
            (abs(cells[inst][1] - register_x) + abs(cells[inst][2] - register_y), inst)
            for inst in free if pattern.match(cells[inst][0]) and inst not in chosen.values())
        if not candidates:
            sys.exit(f"eco-spares: no free spare of kind {kind}")
        inst = candidates[0][1]
        chosen[label] = inst
        lines.append(f"spare {inst}  # {cells[inst][0]} for {label}")
        print(f"eco-spares: {inst} ({cells[inst][0]}) for {label}, the nearest free {kind}")

    # Name the spares in the connections
    def resolve(pin):
        inst, _, name = pin.rpartition("/")
        if inst in chosen:
            return f"{chosen[inst]}/{name}"
        if inst not in cells:
            sys.exit(f"eco-spares: no instance {inst} in {args.layout}")
        return pin

    with open(args.out, "w") as out:
        out.write(f"# Metal-only ECO from {args.cone}, spares chosen by scripts/eco_spares.py\n")
        out.write(f"register {register}\n\n")
        out.write("\n".join(lines) + "\n\n")
        for target, source in connections:
            out.write(f"connect {resolve(target)} {resolve(source)}\n")
    print(f"eco-spares: wrote {args.out}")


if __name__ == "__main__":
    main()

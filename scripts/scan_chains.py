#!/usr/bin/env python3
"""Scan chain table for the shift simulation"""

import argparse
import os
import re
import sys

CHAINS = 8
STITCH_LINE = re.compile(r"^scan: chain (\d+), (\d+) flops, ends at (\S+)")
FLAVOUR = re.compile(r"^(\s*[A-Za-z0-9_]+_ASAP7_75t_)(L|SL)(\s)")
SCAN_FLOP = re.compile(r"^\s*SDFH\w+_ASAP7_75t_\w+\s+\\?(\S+)")


def read_stitching(path):
    chains = {}
    for line in open(path):
        match = STITCH_LINE.match(line.strip())
        if match:
            chains[int(match[1])] = (int(match[2]), match[3])
    return chains


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True, help="placed or routed netlist")
    parser.add_argument("--stitch-log", required=True, nargs="+",
                        help="logs of the steps that stitched or ordered the chains, the last one giving the final order")
    parser.add_argument("--out", required=True, help="folder for the simulation netlist and the chain table")
    args = parser.parse_args()

    for path in [args.netlist] + args.stitch_log:
        if not os.path.isfile(path):
            print(f"FAIL {path} is missing")
            return 1
    os.makedirs(args.out, exist_ok=True)

    # Take the chain lengths from the last step that stitched or ordered the chains
    for path in args.stitch_log:
        print(f"reading {path}")
        chains = read_stitching(path)
        if sorted(chains) != list(range(CHAINS)):
            print(f"FAIL {path} lists chains {sorted(chains)}, not 0 to {CHAINS - 1}")
            return 1

    # Map every cell onto its RVT twin, because the kit has simulation models for RVT alone
    print(f"reading {args.netlist}")
    netlist = os.path.join(args.out, "netlist.v")
    scan_flops = 0
    spare_flops = 0
    remapped = 0
    with open(args.netlist) as source, open(netlist, "w") as target:
        for line in source:
            match = SCAN_FLOP.match(line)
            if match and match[1].startswith("spare_"):
                spare_flops += 1
            elif match:
                scan_flops += 1
            line, count = FLAVOUR.subn(r"\1R\3", line)
            remapped += count
            target.write(line)
    print(f"  {scan_flops} scan flops, {remapped} LVT and SLVT cells mapped to RVT in {netlist}")
    print(f"  {spare_flops} spare flops left out, because their clock and scan pins are tied until an ECO uses them")

    # Every scan flop but the spares must sit in exactly one chain
    total = sum(length for length, _ in chains.values())
    if total != scan_flops:
        print(f"FAIL the chains hold {total} flops, the netlist {scan_flops} scan flops")
        return 1

    # Expect one inversion per flop, because SDFH passes QN to the next scan input
    arguments = []
    print("chain  flops  polarity at scan_out  last flop")
    for index in range(CHAINS):
        length, last = chains[index]
        inverted = length % 2
        print(f"{index:5}  {length:5}  {'inverted' if inverted else 'true':20}  {last}")
        arguments += [f"+length{index}={length}", f"+inverted{index}={inverted}"]
    table = os.path.join(args.out, "chains.args")
    with open(table, "w") as handle:
        handle.write("\n".join(arguments) + "\n")
    print(f"scan_chains: table in {table}")
    return 0


if __name__ == "__main__":
    sys.exit(main())

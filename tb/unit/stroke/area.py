#!/usr/bin/env python3
"""LUT positions and flops of a synthesized stroker lane, by submodule and by driven signal"""

import argparse
import json
import re
import sys
from collections import Counter, defaultdict

KINDS = ["LUT4", "CCU2C", "TRELLIS_DPR16X4", "TRELLIS_FF", "PFUMX", "L6MUX21", "DP16KD", "MULT18X18D"]
SUFFIX = re.compile(r"_(LUT4|CCU2C|TRELLIS_FF|PFUMX|L6MUX21|TRELLIS_DPR16X4|MULT18X18D|DP16KD)(_|$)")


def positions(kinds):
    return kinds["LUT4"] + 2 * kinds["CCU2C"] + 4 * kinds["TRELLIS_DPR16X4"]


def group_of(name, depth):
    # Take the instance path, or for flattened logic the signal the cell drives
    name = name.lstrip("\\")
    parts = name.split(".")
    if len(parts) > 1:
        return ".".join(parts[:min(depth, len(parts) - 1)])
    match = SUFFIX.search(name)
    signal = name[:match.start()] if match else name
    signal = re.sub(r"_n$|_d$|_q$", "", signal)
    return "(" + re.sub(r"\[\d+\]|_\d+$", "", signal) + ")"


COMBINATIONAL = {"LUT4", "PFUMX", "L6MUX21", "CCU2C"}


def sink_of(name, cell, modules):
    # Name a register by its signal, a kept module by its instance
    kind = cell["type"]
    path = cell.get("attributes", {}).get("hdlname")
    if kind in modules and modules[kind].get("cells"):
        return path.split(" ")[0] if path else name
    name = name.lstrip("\\")
    if "." in name:
        return name.split(".")[0]
    match = SUFFIX.search(name)
    return re.sub(r"_\d+$", "", name[:match.start()] if match else name)


def cones(top, modules, args):
    # Map every net to the cells that read it
    readers = defaultdict(list)
    for name, cell in top["cells"].items():
        for port, bits in cell["connections"].items():
            if cell.get("port_directions", {}).get(port, "input") == "input":
                for bit in bits:
                    readers[bit].append(name)
    for port, body in top["ports"].items():
        if body["direction"] == "output":
            for bit in body["bits"]:
                readers[bit].append("port " + port)

    cells = top["cells"]
    memo = {}

    def sinks(name):
        # Registers, memories, multipliers and ports reached through logic
        if name in memo:
            return memo[name]
        memo[name] = frozenset()
        cell = cells[name]
        found = set()
        for port, bits in cell["connections"].items():
            if cell.get("port_directions", {}).get(port) != "output":
                continue
            for bit in bits:
                for reader in readers[bit]:
                    if reader.startswith("port "):
                        found.add(reader)
                    elif cells[reader]["type"] in COMBINATIONAL:
                        found |= sinks(reader)
                    else:
                        found.add(sink_of(reader, cells[reader], modules))
        memo[name] = frozenset(found)
        return memo[name]

    sys.setrecursionlimit(100000)
    charge = defaultdict(float)
    shared = defaultdict(float)
    for name, cell in cells.items():
        if cell["type"] not in ("LUT4", "CCU2C"):
            continue
        weight = 2.0 if cell["type"] == "CCU2C" else 1.0
        reached = sinks(name) or {"(nothing)"}
        for sink in reached:
            charge[sink] += weight / len(reached)
            shared[sink] += weight
    print(f"{'register or port':40s} {'charged':>8s} {'reaching':>8s}")
    for sink, value in sorted(charge.items(), key=lambda item: -item[1]):
        if value >= args.min:
            print(f"{sink[:40]:40s} {value:8.0f} {shared[sink]:8.0f}")
    print(f"{'total':40s} {sum(charge.values()):8.0f}")
    return 0


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist", help="Yosys JSON netlist after synth_ecp5")
    parser.add_argument("--top", default="stroke_lane")
    parser.add_argument("--depth", type=int, default=1, help="instance path levels to keep")
    parser.add_argument("--signals", action="store_true", help="split flattened logic by driven signal")
    parser.add_argument("--min", type=int, default=10, help="hide groups below this many positions and flops")
    parser.add_argument("--cones", action="store_true",
                        help="charge each LUT to the registers, memories and ports that its output reaches")
    args = parser.parse_args()

    print(f"area: reading {args.netlist}", flush=True)
    with open(args.netlist) as handle:
        modules = json.load(handle)["modules"]
    if args.top not in modules:
        sys.exit(f"area: error: {args.top} is not in {args.netlist}")

    def count_module(kind, into):
        for inner in modules[kind]["cells"].values():
            if inner["type"] in modules and modules[inner["type"]].get("cells"):
                count_module(inner["type"], into)
            else:
                into[inner["type"]] += 1

    if args.cones:
        return cones(modules[args.top], modules, args)

    groups = defaultdict(Counter)
    for name, cell in modules[args.top]["cells"].items():
        kind = cell["type"]
        if kind == "$scopeinfo":
            continue
        path = cell.get("attributes", {}).get("hdlname")
        if kind in modules and modules[kind].get("cells"):
            label = ".".join(path.split(" ")[:args.depth]) if path else name
            count_module(kind, groups[label])
            continue
        label = group_of(name, args.depth)
        if not args.signals and label.startswith("("):
            label = "(lane logic)"
        groups[label][kind] += 1

    total = Counter()
    for kinds in groups.values():
        total.update(kinds)

    header = (f"{'group':40s} {'pos':>6s} {'LUT4':>6s} {'CCU2C':>5s} {'DPR':>4s} {'FF':>6s} {'MUX':>5s} "
              f"{'EBR':>3s} {'MULT':>4s}")
    print(header)
    hidden = Counter()
    for label, kinds in sorted(groups.items(), key=lambda item: (-positions(item[1]), -item[1]["TRELLIS_FF"])):
        if positions(kinds) < args.min and kinds["TRELLIS_FF"] < args.min:
            hidden.update(kinds)
            continue
        print(f"{label[:40]:40s} {positions(kinds):6d} {kinds['LUT4']:6d} {kinds['CCU2C']:5d} "
              f"{kinds['TRELLIS_DPR16X4']:4d} {kinds['TRELLIS_FF']:6d} {kinds['PFUMX'] + kinds['L6MUX21']:5d} "
              f"{kinds['DP16KD']:3d} {kinds['MULT18X18D']:4d}")
    if hidden:
        print(f"{'(smaller groups)':40s} {positions(hidden):6d} {hidden['LUT4']:6d} {hidden['CCU2C']:5d} "
              f"{hidden['TRELLIS_DPR16X4']:4d} {hidden['TRELLIS_FF']:6d} {hidden['PFUMX'] + hidden['L6MUX21']:5d} "
              f"{hidden['DP16KD']:3d} {hidden['MULT18X18D']:4d}")
    print(f"{'total':40s} {positions(total):6d} {total['LUT4']:6d} {total['CCU2C']:5d} {total['TRELLIS_DPR16X4']:4d} "
          f"{total['TRELLIS_FF']:6d} {total['PFUMX'] + total['L6MUX21']:5d} {total['DP16KD']:3d} "
          f"{total['MULT18X18D']:4d}")
    return 0


if __name__ == "__main__":
    sys.exit(main())

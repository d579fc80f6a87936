#!/usr/bin/env python3
"""Triplication, synchronizer and protected-control check"""

import argparse
import re
import sys
from collections import defaultdict

from netlist import COMBINATIONAL, COPY_MODULE, SEQUENTIAL, SYNC_MODULE, copy_instances, load

# Control pins that must come from voters, with the cause each pin stands for
CONTROL_PINS = {
    "DP16KD": [(r"AD[AB]\d+", "address"), (r"WE[AB]", "write enable"), (r"CS[AB]\d", "chip select"),
               (r"CE[AB]", "clock enable"), (r"OCE[AB]", "output enable"), (r"RST[AB]", "reset")],
    "TRELLIS_DPR16X4": [(r"WAD\d", "write address"), (r"WRE", "write enable"), (r"RAD\d", "read address")],
    "TRELLIS_FF": [(r"LSR", "reset")],
}

# Hard blocks whose outputs may reach a reset, such as a PLL lock
HARD_SOURCES = {"EHXPLLL", "DCCA", "DCSC", "CLKDIVF", "ECLKSYNCB", "TRELLIS_ECLKBUF", "ECLKBRIDGECS", "GSR"}

SYNC_NAME = re.compile(r"async_reg")
SYNC_NET = re.compile(r"(^|\.)\w*async_reg$")
PER_COPY_CHAIN = re.compile(r"^(.*?\w*sync)([012])\.\w*async_reg")


def output_port(body):
    """Name the one output of a copy module (q of tmr_copy, sync_async_reg of sync_copy)"""
    outputs = [name for name, info in body["ports"].items() if info["direction"] == "output"]
    if len(outputs) != 1:
        raise SystemExit(f"check_tmr: a copy module has outputs {outputs} instead of one")
    return outputs[0]


def group_name(cell_name):
    """Name the register, RAM or copy a cell belongs to, without bit and cell numbering"""
    name = re.sub(r"(_TRELLIS_FF_Q.*|(\.\d+)+)$", "", cell_name)
    name = re.sub(r"\.copy[012]$", "", name)
    return re.sub(r"\[\d+\]", "[*]", name)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist", help="Yosys JSON netlist after synth_ecp5")
    parser.add_argument("--known", help="list of findings already known to be open")
    parser.add_argument("--memory-pins", default=r"sram_(a|ce_n|we_n|oe_n|adv_ld_n)",
                        help="top-level outputs that address or command an external memory (regular expression)")
    args = parser.parse_args()

    errors = []
    print(f"check_tmr: reading {args.netlist}")
    modules, top = load(args.netlist)
    sys.setrecursionlimit(200000)

    # Count the copies of every triplicated register and synchronizer
    groups = defaultdict(dict)
    kinds_of = defaultdict(set)
    flops_per_copy = {}
    for instance, parent, copy, module in copy_instances(modules, top):
        if parent is None:
            errors.append(f"copy instance {instance} is not named copy0, copy1 or copy2")
            continue
        synchronizer = SYNC_MODULE.match(module) is not None
        body = modules[module]
        kinds = defaultdict(int)
        for cell in body.get("cells", {}).values():
            kinds[cell["type"]] += 1
        flops = kinds.pop("TRELLIS_FF", 0)
        kinds.pop("$scopeinfo", None)
        if kinds:
            errors.append(f"{instance}: holds {dict(kinds)} besides flops")
        width = len(body["ports"][output_port(body)]["bits"])
        stages = 2 if synchronizer else 1
        if flops != stages * width:
            what = "synchronizer copy, so its chains were merged" if synchronizer else "register"
            errors.append(f"{instance}: {flops} flops for a {width}-bit {what}")
        flops_per_copy[instance] = flops
        groups[parent][copy] = instance
        kinds_of[parent].add("synchronizer" if synchronizer else "register")

    dead = 0
    for parent, copies in sorted(groups.items()):
        if len(kinds_of[parent]) > 1:
            errors.append(f"{parent or 'top'}: mixes register and synchronizer copies")
            continue
        if sorted(copies) != [0, 1, 2]:
            errors.append(f"{parent or 'top'}: has copies {sorted(copies)} instead of 0, 1 and 2")
            continue
        counts = {flops_per_copy[copies[index]] for index in range(3)}
        if len(counts) != 1:
            errors.append(f"{parent}: copies hold different numbers of flops {sorted(counts)}")
            continue

        # Check that each bit reaches its voter from all three copies or, when the bit is unused, from none
        cells = [top.cells[copies[index]] for index in range(3)]
        outputs = [cell["connections"][output_port(modules[cell["type"]])] for cell in cells]
        for position, bits in enumerate(zip(*outputs)):
            used = [not isinstance(bit, str) and bool(top.loads.get(bit)) for bit in bits]
            if all(used):
                continue
            if not any(used):
                dead += 1
                continue
            lost = [index for index in range(3) if not used[index]]
            errors.append(f"{parent}: bit {position} of copy {lost} drives nothing, so its voter lost a copy")

    registers = [parent for parent in groups if kinds_of[parent] == {"register"}]
    synchronizers = [parent for parent in groups if kinds_of[parent] == {"synchronizer"}]
    protected = sum(flops for instance, flops in flops_per_copy.items()
                    if SYNC_MODULE.match(top.cells[instance]["type"]) is None)
    chained = sum(flops_per_copy.values()) - protected
    plain = sum(1 for cell in top.cells.values() if cell["type"] == "TRELLIS_FF")
    print(f"check_tmr: {len(registers)} triplicated registers, {protected} flops in copies "
          f"({protected // 3} protected bits, {dead} of them unused), {plain} plain flops")
    print(f"check_tmr: {len(synchronizers)} triplicated synchronizers, {3 * len(synchronizers)} chains "
          f"of {chained} flops")

    # Find synchronizer flops outside the copies. Three chains named sync0 to sync2 under one parent, one for
    # each copy of a triplicated source, count as one synchronizer, although the regions do not place them.
    findings = []
    sync_nets = {}
    for net, info in top.body["netnames"].items():
        if SYNC_NET.search(net):
            for bit in info["bits"]:
                sync_nets.setdefault(bit, net)
    single = defaultdict(int)
    per_copy = defaultdict(lambda: defaultdict(int))
    sync_flops = set()
    per_copy_flops = set()
    for cell_name, cell in top.cells.items():
        if cell["type"] != "TRELLIS_FF":
            continue
        net = sync_nets.get(cell["connections"]["Q"][0], cell_name if SYNC_NAME.search(cell_name) else None)
        if net is None:
            continue
        sync_flops.add(cell_name)
        match = PER_COPY_CHAIN.match(net)
        if match:
            per_copy[match.group(1)][int(match.group(2))] += 1
            per_copy_flops.add(cell_name)
        else:
            single[group_name(re.sub(r"\.\w*async_reg\w*$", "", net))] += 1
    for chains, counts in sorted(per_copy.items()):
        if sorted(counts) != [0, 1, 2] or len(set(counts.values())) != 1:
            errors.append(f"{chains}sync<n>: chains 0 to 2 hold {dict(sorted(counts.items()))} flops")
    for register, flops in sorted(single.items()):
        findings.append((f"{register} single synchronizer chain",
                         f"{register}: {flops} synchronizer flops outside a sync_copy, so one upset passes"))
    owners = defaultdict(set)
    for net, info in top.body["netnames"].items():
        if SYNC_NET.search(net):
            bits = [bit for bit in info["bits"] if not isinstance(bit, str)]
            if len(set(bits)) < len(bits):
                owners[net].add(net)
            for bit in set(bits):
                owners[bit].add(net)
    merged = set()
    for key, nets in owners.items():
        if isinstance(key, str) or len(nets) > 1:
            merged |= {group_name(re.sub(r"\.\w+$", "", net)) for net in nets}
    for register in sorted(merged):
        findings.append((f"{register} merged synchronizer chains",
                         f"{register}: synchronizer chains that sample the same input were merged into one"))
    print(f"check_tmr: {len(per_copy)} synchronizers of three chains outside sync_copy "
          f"({len(per_copy_flops)} flops), {sum(single.values())} flops of single chains in {len(single)} "
          f"registers, {len(merged)} synchronizers with merged chains")

    # Trace every memory control pin and every reset back to its sources
    copy_outputs = set()
    for instance, parent, copy, module in copy_instances(modules, top):
        for bit in top.cells[instance]["connections"][output_port(modules[module])]:
            copy_outputs.add(bit)
    verdict = {}

    def trace(bit):
        """Return {source cell: (kind, path)} for every plain sequential source of a net bit"""
        if isinstance(bit, str) or bit in copy_outputs:
            return {}
        if bit in verdict:
            return verdict[bit]
        verdict[bit] = {}
        cell_name, port, index = top.driver.get(bit, (None, None, None))
        found = {}
        if cell_name is None:
            if port is None:
                found[top.net_name(bit)] = ("no driver", [])
        else:
            cell = top.cells[cell_name]
            kind = cell["type"]
            if kind in COMBINATIONAL:
                for name in COMBINATIONAL[kind]:
                    for source in cell["connections"].get(name, []):
                        for source_name, (source_kind, path) in trace(source).items():
                            found.setdefault(source_name, (source_kind, [f"{cell_name} ({kind})"] + path))
            elif kind in HARD_SOURCES or cell_name in per_copy_flops:
                pass
            elif kind in SEQUENTIAL or COPY_MODULE.match(kind) is None and kind in modules:
                found[cell_name] = (kind, [])
            else:
                found[cell_name] = (f"unknown cell type {kind}", [])
        verdict[bit] = found
        return found

    traced = defaultdict(int)

    def check_pin(bit, cause, target, key_target):
        traced[cause] += 1
        for source, (kind, path) in sorted(trace(bit).items()):
            source_kind = "synchronizer flop" if source in sync_flops else kind
            detail = " <- ".join([target] + path + [f"{source} ({source_kind})"])
            key = f"{key_target} <- {group_name(source)}"
            findings.append((key, f"{cause} from a plain {source_kind}: {detail}"))

    # Trace the control pins of every memory and flop, and the reset of every copy
    targets = [(cell_name, cell, CONTROL_PINS.get(cell["type"], [])) for cell_name, cell in sorted(top.cells.items())]
    for instance, parent, copy, module in copy_instances(modules, top):
        targets.append((instance, top.cells[instance], [(r"rst", "reset")]))
    clears = 0
    for cell_name, cell, pins in targets:
        # Leave out the synchronous clears that synthesis folds into the LSR pin of a datapath flop
        if cell["type"] == "TRELLIS_FF" and cell["parameters"].get("SRMODE", "LSR_OVER_CE") != "ASYNC":
            clears += any(not isinstance(bit, str) for bit in cell["connections"].get("LSR", []))
            continue
        for port, bits in sorted(cell["connections"].items()):
            cause = next((label for pattern, label in pins if re.fullmatch(pattern, port)), None)
            if cause is None:
                continue
            pin = re.sub(r"\d+$", "", port)
            for bit in bits:
                if not isinstance(bit, str):
                    check_pin(bit, cause, f"{cell_name}.{port}", f"{group_name(cell_name)} {pin}")

    # Trace the address and command pins of the external memory
    for port, info in sorted(top.ports.items()):
        if info["direction"] == "output" and re.fullmatch(args.memory_pins, port):
            for bit in info["bits"]:
                if not isinstance(bit, str):
                    check_pin(bit, "memory pin", f"pin {port}", f"pin {port}")
    summary = ", ".join(f"{count} {cause}" for cause, count in sorted(traced.items()))
    print(f"check_tmr: traced {sum(traced.values())} control and reset pins ({summary}), "
          f"left out {clears} synchronous clears of plain flops")

    # Report each finding once under its key, with one example path
    examples = {}
    pins = defaultdict(int)
    for key, detail in findings:
        examples.setdefault(key, detail)
        pins[key] += 1
    for key in sorted(examples):
        count = f" ({pins[key]} pins)" if " <- " in key else ""
        print(f"check_tmr: finding: {key}{count}, {examples[key]}")
    for error in dict.fromkeys(errors):
        print(f"check_tmr: error: {error}")
    if not errors and not examples:
        print("check_tmr: PASS")
        return 0
    if not args.known or errors:
        print(f"check_tmr: FAIL, {len(errors)} errors and {len(examples)} findings")
        return 1

    # Compare the findings with the known list, which must match exactly
    known = read_known(args.known)
    unlisted = sorted(set(examples) - set(known))
    stale = sorted(set(known) - set(examples))
    for key in unlisted:
        print(f"check_tmr: not in the known list: {key}")
    for key in stale:
        print(f"check_tmr: known finding no longer seen, remove it from {args.known}: {key}")
    if unlisted or stale:
        print(f"check_tmr: FAIL, {len(examples)} findings, {len(unlisted)} of them unlisted, "
              f"{len(stale)} known ones no longer seen")
        return 1
    print(f"check_tmr: PASS with known findings, every one of the {len(examples)} findings is listed in "
          f"{args.known}; they stay open in the README's known issues")
    return 0


def read_known(path):
    known = {}
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            line = line.strip()
            if line and not line.startswith("#"):
                known[line] = number
    return known


if __name__ == "__main__":
    sys.exit(main())

#!/usr/bin/env python3
"""Pin and I/O standard check"""

import argparse
import csv
import json
import re
import sys
from collections import defaultdict
from pathlib import Path

from netlist import load

LINE = re.compile(
    r'^(?:LOCATE COMP "(?P<locate>[^"]+)" SITE "(?P<site>[^"]+)"'
    r'|IOBUF PORT "(?P<iobuf>[^"]+)" (?P<options>[^;]*)'
    r'|FREQUENCY (?:PORT|NET) "[^"]+" [\d.]+ MHz);$'
)


def port_bits(top):
    bits = {}
    for name, info in top.ports.items():
        width = len(info["bits"])
        offset = info.get("offset", 0)
        for index, bit in enumerate(info["bits"]):
            label = name if width == 1 else f"{name}[{index + offset}]"
            bits[label] = (bit, info["direction"])
    return bits


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--pins", required=True, help="pin table")
    parser.add_argument("--lpf", required=True)
    parser.add_argument("--netlist", required=True, help="synthesized netlist, for the top-level ports")
    parser.add_argument("--packed", required=True, help="netlist written by nextpnr after packing")
    parser.add_argument("--iodb", required=True)
    parser.add_argument("--package", required=True)
    parser.add_argument("--registered", help="ports whose every bit must be registered in its I/O cell "
                        "(regular expression on the port name)")
    args = parser.parse_args()
    errors = []

    # Parse the LPF
    locates = defaultdict(list)
    iobufs = defaultdict(list)
    for number, line in enumerate(Path(args.lpf).read_text().splitlines(), 1):
        line = line.strip()
        if not line or line.startswith("#"):
            continue
        match = LINE.match(line)
        if match is None:
            errors.append(f"{args.lpf}:{number}: cannot parse {line!r}")
            continue
        if match.group("locate"):
            locates[match.group("locate")].append(match.group("site"))
        elif match.group("iobuf"):
            options = dict(item.split("=", 1) for item in match.group("options").split())
            iobufs[match.group("iobuf")].append(options)
    print(f"check_pins: {args.lpf} locates {len(locates)} ports and sets {len(iobufs)} I/O buffers")

    # Compare with the ports of the synthesized top
    modules, top = load(args.netlist)
    ports = port_bits(top)
    for port in sorted(ports):
        if len(locates.get(port, [])) != 1:
            errors.append(f"{port}: {len(locates.get(port, []))} LOCATE lines instead of one")
        if len(iobufs.get(port, [])) != 1:
            errors.append(f"{port}: {len(iobufs.get(port, []))} IOBUF lines instead of one")
        elif "IO_TYPE" not in iobufs[port][0]:
            errors.append(f"{port}: IOBUF without IO_TYPE")
    for port in sorted(set(locates) | set(iobufs)):
        if port not in ports:
            errors.append(f"{port}: constrained in the LPF but not a port of {top.name}")
    print(f"check_pins: {top.name} has {len(ports)} port bits")

    # Compare the LPF with the pin table it was generated from
    with open(args.pins, newline="") as handle:
        table = {row["port"]: row for row in csv.DictReader(handle)}
    for port, row in sorted(table.items()):
        if locates.get(port) != [row["pin"]]:
            errors.append(f"{port}: LPF site {locates.get(port)} against pin {row['pin']} in {args.pins}")
        if iobufs.get(port) and iobufs[port][0].get("IO_TYPE") != row["io_type"]:
            errors.append(f"{port}: LPF IO_TYPE {iobufs[port][0].get('IO_TYPE')} against {row['io_type']} in {args.pins}")

    # Compare with the I/O cells of the packed design
    database = json.loads(Path(args.iodb).read_text())
    package = database["packages"][args.package]
    packed = json.loads(Path(args.packed).read_text())["modules"]
    packed = next(iter(packed.values()))
    pad_port = {}
    for name, info in packed["ports"].items():
        for index, bit in enumerate(info["bits"]):
            pad_port[bit] = name if len(info["bits"]) == 1 else f"{name}[{index}]"
    seen = set()
    for cell_name, cell in packed["cells"].items():
        if cell["type"] != "TRELLIS_IO":
            continue
        pads = cell["connections"].get("B", [])
        port = pad_port.get(pads[0]) if pads else None
        if port is None:
            errors.append(f"{cell_name}: I/O cell without a top-level port")
            continue
        seen.add(port)
        attributes = cell["attributes"]
        site = locates.get(port, [None])[0]
        if site in package:
            location = package[site]
            bel = f"X{location['col']}/Y{location['row']}/PIO{location['pio']}"
            if attributes.get("BEL") != bel:
                errors.append(f"{port}: packed at {attributes.get('BEL')}, pin {site} is {bel}")
        else:
            errors.append(f"{port}: pin {site} is not in {args.package}")
        wanted = iobufs.get(port, [{}])[0]
        for key, value in wanted.items():
            if str(attributes.get(key, "")).strip() != value:
                errors.append(f"{port}: packed with {key}={attributes.get(key)}, the LPF asks for {value}")
    for port in sorted(set(ports) - seen):
        errors.append(f"{port}: no I/O cell in the packed design")
    print(f"check_pins: {len(seen)} I/O cells in {args.packed}")
    if args.registered:
        errors += check_registers(packed, pad_port, ports, args.registered)

    for error in errors:
        print(f"check_pins: error: {error}")
    if errors:
        print(f"check_pins: FAIL, {len(errors)} errors")
        return 1
    print("check_pins: PASS")
    return 0


# Register of each path through an I/O cell: the PIO port, the IOLOGIC port and the mode setting that makes it a flop
REGISTER_PATHS = {
    "output": ("IOLDO", "IOLDO", "OUTREG.OUTREGMODE"),
    "tristate": ("IOLTO", "IOLTO", "TSREG.OUTREGMODE"),
    "input": ("O", "PADDI", "FF.INREGMODE"),
}

# PIO ports that the fabric drives when a path bypasses the IOLOGIC
FABRIC_PORTS = {"output": "I", "tristate": "T"}


def check_registers(packed, pad_port, ports, pattern):
    """Return an error for every path of a matching port that has no flop in its IOLOGIC"""
    errors = []
    logic_by_bit = defaultdict(list)
    loads = defaultdict(list)
    for cell_name, cell in packed["cells"].items():
        for port, bits in cell["connections"].items():
            if cell["port_directions"].get(port) == "input":
                for bit in bits:
                    loads[bit].append(cell_name)
            if cell["type"] in ("IOLOGIC", "SIOLOGIC"):
                for bit in bits:
                    logic_by_bit[bit].append((cell_name, port))

    wanted = {"output": ["output"], "inout": ["output", "tristate", "input"], "input": ["input"]}
    counts = defaultdict(int)
    matched = 0
    for cell_name, cell in sorted(packed["cells"].items()):
        if cell["type"] != "TRELLIS_IO" or not cell["connections"].get("B"):
            continue
        port = pad_port.get(cell["connections"]["B"][0])
        if port is None or not re.fullmatch(pattern, re.sub(r"\[\d+\]$", "", port)):
            continue
        matched += 1
        for path in wanted[ports[port][1]]:
            pio_port, logic_port, mode = REGISTER_PATHS[path]
            bits = cell["connections"].get(pio_port, [])
            logic = [(name, found) for bit in bits for name, found in logic_by_bit.get(bit, []) if found == logic_port]
            if len(bits) != 1 or len(logic) != 1:
                errors.append(f"{port}: the {path} path has no IOLOGIC register at the pin")
                continue
            logic_name = logic[0][0]
            if packed["cells"][logic_name]["parameters"].get(mode, "").strip() != "FF":
                errors.append(f"{port}: {logic_name} leaves {mode} at "
                              f"{packed['cells'][logic_name]['parameters'].get(mode)!r}, not FF")
                continue
            if path == "input" and set(loads[bits[0]]) != {logic_name}:
                errors.append(f"{port}: the pad also feeds {sorted(set(loads[bits[0]]) - {logic_name})}")
                continue
            if cell["connections"].get(FABRIC_PORTS.get(path, "")):
                errors.append(f"{port}: the {path} path is driven from the fabric as well")
                continue
            counts[path] += 1
    if matched == 0:
        errors.append(f"no I/O cell of a port matching {pattern!r}")
    summary = ", ".join(f"{counts[path]} {path}" for path in REGISTER_PATHS)
    print(f"check_pins: {matched} pins match {pattern!r}; I/O cell registers: {summary}")
    return errors


if __name__ == "__main__":
    sys.exit(main())

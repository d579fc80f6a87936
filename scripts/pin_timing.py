#!/usr/bin/env python3
"""Routed delays of registered pins"""

import argparse
import json
import re
import sys
from collections import defaultdict
from pathlib import Path

LAUNCH_PORTS = {"output": ("IOLDO", "I"), "tristate": ("IOLTO", "T")}
IOLOGIC_INPUTS = {"output": "TXDATA0", "tristate": "TSDATA0"}
IOLOGIC_TYPES = ("IOLOGIC", "SIOLOGIC")
REGISTER_MODES = {"output": "OUTREG.OUTREGMODE", "tristate": "TSREG.OUTREGMODE", "input": "FF.INREGMODE"}


def port_group(port):
    """Name the table row of a pin: its port without the bit index"""
    return re.sub(r"\[\d+\]$", "", port)


def io_logic(routed, pad):
    """Return the IOLOGIC cell beside a pad, found through the nets between them"""
    connections = routed["cells"][pad]["connections"]
    for name, cell in routed["cells"].items():
        if cell["type"] not in IOLOGIC_TYPES:
            continue
        for pad_port, logic_port in (("IOLDO", "IOLDO"), ("IOLTO", "IOLTO"), ("O", "PADDI")):
            if set(connections.get(pad_port, [])) & set(cell["connections"].get(logic_port, [])):
                return name
    return None


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--routed", required=True, help="netlist written by nextpnr after routing")
    parser.add_argument("--report", required=True, help="nextpnr JSON report with --detailed-timing-report")
    parser.add_argument("--ports", required=True, help="ports to report (regular expression on the port name)")
    parser.add_argument("--clock", required=True, help="clock net of the pin registers (regular expression)")
    parser.add_argument("--iologic-setup", type=float, required=True,
                        help="setup time of an IOLOGIC data input in ns, used when no critical path shows it")
    parser.add_argument("--output", help="file for the table")
    args = parser.parse_args()
    errors = []

    # Find the pad cell of every port bit
    routed = next(iter(json.loads(Path(args.routed).read_text())["modules"].values()))
    port_of_bit = {}
    direction = {}
    for name, info in routed["ports"].items():
        for index, bit in enumerate(info["bits"]):
            label = name if len(info["bits"]) == 1 else f"{name}[{index}]"
            port_of_bit[bit] = label
            direction[label] = info["direction"]
    pads = {}
    for cell_name, cell in routed["cells"].items():
        if cell["type"] == "TRELLIS_IO" and cell["connections"].get("B"):
            port = port_of_bit.get(cell["connections"]["B"][0])
            if port and re.fullmatch(args.ports, port_group(port)):
                pads[cell_name] = port
    if not pads:
        errors.append(f"no pad of a port matching {args.ports!r} in {args.routed}")
    print(f"pin_timing: {len(pads)} pads of ports matching {args.ports!r}")

    # Take the clock period and the I/O register setup time from the report
    report = json.loads(Path(args.report).read_text())
    if "detailed_net_timings" not in report:
        errors.append(f"{args.report} has no detailed net timings")
    clocks = [name for name in report.get("fmax", {}) if re.search(args.clock, name.replace("$glbnet$", ""))]
    if len(clocks) != 1:
        errors.append(f"{len(clocks)} clocks in the report match {args.clock!r}")
        period = None
    else:
        period = 1000.0 / report["fmax"][clocks[0]]["constraint"]
    setups = set()
    for path in report.get("critical_paths", []):
        last = path["path"][-1] if path["path"] else None
        if last and last["type"] == "setup" and routed["cells"].get(last["to"]["cell"], {}).get("type") in IOLOGIC_TYPES:
            setups.add(round(last["delay"], 3))
    if len(setups) > 1 or setups and setups != {round(args.iologic_setup, 3)}:
        errors.append(f"the report gives IOLOGIC setup times {sorted(setups)}, not {args.iologic_setup} ns")
    setup = args.iologic_setup

    # Collect the arrival at each pad and I/O register
    launch = {}
    feed = {}
    capture = {}
    for net in report.get("detailed_net_timings", []):
        event = net["event"].replace("$glbnet$", "").split()[-1]
        if net["driver"] in pads and net["port"] == "O" and event == "<async>":
            capture[net["driver"]] = max(endpoint["delay"][1] for endpoint in net["endpoints"])
            continue
        if not re.search(args.clock, event):
            continue
        for endpoint in net["endpoints"]:
            cell, port, arrival = endpoint["cell"], endpoint["port"], endpoint["delay"][1]
            for path, names in LAUNCH_PORTS.items():
                if cell in pads and port in names:
                    launch[(cell, path)] = max(arrival, launch.get((cell, path), 0.0))
            if routed["cells"].get(cell, {}).get("type") in IOLOGIC_TYPES:
                for path, name in IOLOGIC_INPUTS.items():
                    if port == name:
                        feed[(cell, path)] = max(arrival, feed.get((cell, path), 0.0))

    # Group the pins and keep the worst of each group
    rows = defaultdict(lambda: {"pins": 0, "register": set(), "launch": None, "capture": None, "slack": None})
    for pad, port in sorted(pads.items()):
        paths = {"output": ["output"], "inout": ["output", "tristate", "input"], "input": ["input"]}[direction[port]]
        logic = io_logic(routed, pad)
        for path in paths:
            row = rows[(port_group(port), path)]
            row["pins"] += 1
            # A register in the IOLOGIC reaches its pad through a dedicated connection that nextpnr does not time
            mode = routed["cells"][logic]["parameters"].get(REGISTER_MODES[path], "") if logic else ""
            if mode.strip() == "FF":
                row["register"].add("IOLOGIC")
                if path != "input":
                    if (logic, path) not in feed or period is None:
                        errors.append(f"{port}: no arrival at the IOLOGIC input of the {path} path")
                        continue
                    slack = period - feed[(logic, path)] - setup
                    row["slack"] = slack if row["slack"] is None else min(slack, row["slack"])
                continue

            # A register in the fabric is timed to and from the pad as an unconstrained path
            row["register"].add("fabric")
            if path == "input":
                if pad not in capture:
                    errors.append(f"{port}: no pad-to-capture delay in the report")
                    continue
                row["capture"] = max(capture[pad], row["capture"] or 0.0)
            elif (pad, path) not in launch:
                errors.append(f"{port}: no clock-to-pad delay of the {path} path in the report")
            else:
                row["launch"] = max(launch[(pad, path)], row["launch"] or 0.0)

    # Write the table
    def show(value):
        return "-" if value is None else f"{value:.2f}"

    lines = [f"pin_timing: {args.routed}, clock {clocks[0] if clocks else '?'}, period {show(period)} ns, "
             f"I/O register setup {show(setup)} ns",
             f"{'port':16s} {'path':9s} {'pins':>4s} {'register':9s} {'setup slack':>11s} {'clock to pad':>12s} "
             f"{'pad to capture':>14s}"]
    for (group, path), row in sorted(rows.items()):
        lines.append(f"{group:16s} {path:9s} {row['pins']:4d} {'/'.join(sorted(row['register'])):9s} "
                     f"{show(row['slack']):>11s} {show(row['launch']):>12s} {show(row['capture']):>14s}")
    text = "\n".join(lines) + "\n"
    print(text, end="")
    if args.output:
        Path(args.output).write_text(text)

    for error in errors:
        print(f"pin_timing: error: {error}")
    if errors:
        print(f"pin_timing: FAIL, {len(errors)} errors")
        return 1
    print("pin_timing: PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())

#!/usr/bin/env python3
"""Clock-domain crossing check"""

import argparse
import csv
import json
import re
import sys
from collections import defaultdict
from pathlib import Path

CLOCK_BUFFERS = {"DCCA": "CLKI", "DCSC": "CLK0", "TRELLIS_ECLKBUF": "A", "ECLKSYNCB": "ECLKI", "ECLKBRIDGECS": "CLK0"}
IGNORED = {"TRELLIS_IO", "EHXPLLL", "CLKDIVF", "ECLKSYNCB", "TRELLIS_ECLKBUF", "DCCA", "DCSC", "ECLKBRIDGECS",
           "DDRDLL", "DLLDELD", "DQSBUFM", "GSR", "OSCG", "JTAGG", "USRMCLK", "SEDGA", "DTR", "EXTREFB", "DCUA",
           "PCSCLKDIV"}
SYNCHRONIZER = re.compile(r"async_reg")
FIFO_STORAGE = re.compile(r"(^|\.)storage(\[|_TRELLIS|$)")
FIFO_LUT_RAM = re.compile(r"(^|\.)storage(\.\d+)*\$DPRAM_COMB\d+$")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--routed", required=True, help="netlist written by nextpnr after routing")
    parser.add_argument("--report", required=True, help="nextpnr report with --detailed-timing-report")
    parser.add_argument("--clocks", required=True, help="clock table with the expected frequency of every clock")
    parser.add_argument("--output", required=True, help="crossing list to write")
    args = parser.parse_args()
    errors = []

    with open(args.clocks, newline="") as handle:
        periods = [(re.compile(row["name"]), 1000.0 / float(row["mhz"]))
                   for row in csv.DictReader(handle) if row["kind"] == "expected"]

    def period(clock):
        found = [value for pattern, value in periods if pattern.search(clock.replace("$glbnet$", ""))]
        if len(found) != 1:
            errors.append(f"clock {clock} matches {len(found)} expected clocks instead of one")
            return None
        return found[0]

    print(f"check_crossings: reading {args.routed}")
    module = next(iter(json.loads(Path(args.routed).read_text())["modules"].values()))
    cells = module["cells"]
    driver = {}
    loads = defaultdict(list)
    for name, cell in cells.items():
        for port, bits in cell["connections"].items():
            for bit in bits:
                if cell["port_directions"].get(port) == "output":
                    driver[bit] = (name, port)
                else:
                    loads[bit].append((name, port))
    net_names = {}
    for name, info in module["netnames"].items():
        for bit in info["bits"]:
            if bit not in net_names or not info.get("hide_name"):
                net_names[bit] = name

    def net(cell, port):
        bits = cells[cell]["connections"].get(port, [])
        return bits[0] if bits and not isinstance(bits[0], str) else None

    def clock_root(bit):
        while bit in driver and cells[driver[bit][0]]["type"] in CLOCK_BUFFERS:
            cell = driver[bit][0]
            bit = net(cell, CLOCK_BUFFERS[cells[cell]["type"]])
        return net_names.get(bit, f"net {bit}")

    # Give every sequential port its clock: inputs are captured by it, outputs are launched by it
    captured = {}
    launched = {}
    for name, cell in cells.items():
        kind = cell["type"]
        if kind in IGNORED:
            continue
        directions = cell["port_directions"]
        clocking = {}
        if kind == "TRELLIS_FF":
            clocking = {"": "CLK"}
        elif kind == "DP16KD":
            clocking = {"A": "CLKA", "B": "CLKB"}
        elif kind == "IOLOGIC" or kind == "SIOLOGIC":
            clocking = {"": "CLK"}
        elif kind == "TRELLIS_COMB" and cell["parameters"].get("MODE") == "DPRAM":
            clocking = {"W": "WCK"}
        elif kind in ("MULT18X18D", "ALU54B"):
            registered = [key for key, value in cell["parameters"].items() if key.startswith("REG_") and "CLK" in key
                          and value.strip() not in ("NONE", "")]
            if registered:
                clocking = {"": "CLK0"}
        if not clocking:
            continue
        clock_nets = {suffix: net(name, port) for suffix, port in clocking.items()}
        for port, direction in directions.items():
            if port.startswith("CLK") or port in ("ECLK", "WCK"):
                continue
            suffix = next((key for key in clocking if key and (port.endswith(key) or port.startswith(key))), "")
            if suffix not in clock_nets:
                suffix = next(iter(clock_nets))
            clock_bit = clock_nets[suffix]
            if clock_bit is None:
                continue
            edge = "negedge" if cell["parameters"].get("CLKMUX", "").strip() == "INV" else "posedge"
            event = (edge, net_names.get(clock_bit, f"net {clock_bit}"), clock_root(clock_bit))
            if kind == "TRELLIS_COMB":
                if direction == "output" and port.startswith("F"):
                    launched[(name, port)] = event
                elif port.startswith("W"):
                    captured[(name, port)] = event
                continue
            if direction == "output":
                launched[(name, port)] = event
            else:
                captured[(name, port)] = event
    print(f"check_crossings: {len(captured)} clocked inputs, {len(launched)} clocked outputs")

    # Find the launching domains of every net, through combinational cells
    domains = {}

    def sources(bit, stack=()):
        if bit is None or isinstance(bit, str) or bit not in driver:
            return {}
        if bit in domains:
            return domains[bit]
        domains[bit] = {}
        cell, port = driver[bit]
        kind = cells[cell]["type"]
        found = defaultdict(set)
        if (cell, port) in launched:
            found[launched[(cell, port)]].add(cell)
        if kind not in IGNORED and (cell, port) not in launched or kind == "TRELLIS_COMB":
            for name, direction in cells[cell]["port_directions"].items():
                if direction != "input" or (cell, name) in captured or name.startswith("CLK") or name == "WCK":
                    continue
                for source in cells[cell]["connections"][name]:
                    for event, members in sources(source).items():
                        found[event] |= members
        domains[bit] = dict(found)
        return domains[bit]

    sys.setrecursionlimit(100000)

    # Index the routed arrival times by capturing port. The detailed report of nextpnr 0.11 lists an
    # arrival from a second clock under the launching clock of the first, so take the latest arrival
    # from any clock, which can only overstate the delay of a crossing.
    report = json.loads(Path(args.report).read_text())
    if "detailed_net_timings" not in report:
        errors.append(f"{args.report} has no detailed_net_timings; run nextpnr with --detailed-timing-report")
    arrival = {}
    for entry in report.get("detailed_net_timings", []):
        for endpoint in entry["endpoints"]:
            key = (endpoint["cell"], endpoint["port"])
            low, high = endpoint["delay"]
            old = arrival.get(key, (low, high))
            arrival[key] = (min(low, old[0]), max(high, old[1]))

    # Walk every clocked input and list the crossings into it
    crossings = []
    for (cell, port), event in sorted(captured.items()):
        for bit in cells[cell]["connections"][port]:
            for source_event, members in sources(bit).items():
                if source_event[2] == event[2]:
                    continue
                crossings.append((cell, port, event, source_event, sorted(members)))

    # Accept FIFO storage in flops or in LUT RAM, whose asynchronous read is launched by the write clock
    def is_fifo_storage(member):
        cell = cells[member]
        if cell["type"] == "TRELLIS_FF":
            return FIFO_STORAGE.search(member) is not None
        if cell["type"] == "TRELLIS_COMB" and cell["parameters"].get("MODE") == "DPRAM":
            return FIFO_LUT_RAM.search(member) is not None
        return False

    # Classify each crossing and bound its delay
    rows = []
    buses = defaultdict(list)
    for cell, port, event, source_event, members in crossings:
        is_sync = SYNCHRONIZER.search(cell) is not None and cells[cell]["type"] == "TRELLIS_FF"
        if is_sync and port in ("DI", "M"):
            kind = "synchronizer"
            second = [load for load in loads[net(cell, "Q")] if SYNCHRONIZER.search(load[0])]
            if not second:
                errors.append(f"{cell}: synchronizer without a second stage")
        elif is_sync and port == "LSR":
            kind = "reset synchronizer"
        elif all(is_fifo_storage(member) for member in members):
            kind = "fifo read"
        else:
            kind = "UNSYNCHRONIZED"
        timing = arrival.get((cell, port))
        bound = period(event[1])
        status = "ok"
        if kind == "UNSYNCHRONIZED":
            status = "FAIL"
            errors.append(f"{cell}.{port} ({event[2]}) is fed from {source_event[2]} by {members[0]}"
                          f"{f' and {len(members) - 1} more' if len(members) > 1 else ''} without a synchronizer")
        if timing is None:
            status = "FAIL"
            errors.append(f"{cell}.{port}: no routed arrival in {args.report}")
        elif bound is not None and timing[1] >= bound:
            status = "FAIL"
            errors.append(f"{cell}.{port}: routed delay {timing[1]:.2f} ns from {source_event[2]} is not below "
                          f"the {bound:.2f} ns period of {event[2]}")
        rows.append((source_event[2], event[2], kind, f"{cell}.{port}", members[0], len(members), timing, bound, status))
        if kind == "synchronizer" and timing is not None:
            group = re.sub(r"_TRELLIS_FF_Q(_\d+)?$", "", cell)
            buses[(group, source_event[2], event[2])].append(timing)

    # Bound the skew across every synchronized bus, as a Gray pointer needs
    skews = []
    for (group, source, destination), timings in sorted(buses.items()):
        if len(timings) < 2:
            continue
        skew = max(high for _, high in timings) - min(low for low, _ in timings)
        bound = min(value for value in (period(source), period(destination)) if value is not None)
        status = "ok" if skew < bound else "FAIL"
        if status == "FAIL":
            errors.append(f"{group}: skew {skew:.2f} ns across {len(timings)} bits is not below {bound:.2f} ns")
        skews.append((group, source, destination, len(timings), skew, bound, status))

    # Check that no block RAM mixes clocks
    for name, cell in sorted(cells.items()):
        if cell["type"] == "DP16KD":
            clocks = {clock_root(net(name, port)) for port in ("CLKA", "CLKB") if net(name, port) is not None}
            if len(clocks) > 1:
                errors.append(f"{name}: ports clocked by {sorted(clocks)}")

    # Write the crossing list
    lines = ["Clock-domain crossings of the routed design", "",
             f"{'from':18s} {'to':18s} {'kind':18s} {'delay ns':>9s} {'bound ns':>9s} status  destination <- source"]
    for source, destination, kind, target, member, count, timing, bound, status in sorted(rows):
        delay = f"{timing[1]:9.2f}" if timing else f"{'-':>9s}"
        limit = f"{bound:9.2f}" if bound else f"{'-':>9s}"
        more = f" (+{count - 1})" if count > 1 else ""
        lines.append(f"{source:18s} {destination:18s} {kind:18s} {delay} {limit} {status:6s}  {target} <- {member}{more}")
    lines += ["", "Skew across synchronized buses", "",
              f"{'bus':60s} {'bits':>4s} {'skew ns':>8s} {'bound ns':>9s} status"]
    for group, source, destination, bits, skew, bound, status in skews:
        lines.append(f"{group:60s} {bits:4d} {skew:8.2f} {bound:9.2f} {status}")
    Path(args.output).write_text("\n".join(lines) + "\n")

    pairs = defaultdict(lambda: defaultdict(int))
    for source, destination, kind, *_ in rows:
        pairs[(source, destination)][kind] += 1
    for (source, destination), kinds in sorted(pairs.items()):
        summary = ", ".join(f"{count} {kind}" for kind, count in sorted(kinds.items()))
        print(f"check_crossings: {source} -> {destination}: {summary}")
    worst = max((timing[1] / bound for *_, timing, bound, _ in rows if timing and bound), default=0)
    print(f"check_crossings: {len(rows)} crossing inputs, {len(skews)} synchronized buses, "
          f"worst delay {worst * 100:.0f}% of its bound, list in {args.output}")

    for error in errors[:60]:
        print(f"check_crossings: error: {error}")
    if errors:
        print(f"check_crossings: FAIL, {len(errors)} errors")
        return 1
    print("check_crossings: PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())

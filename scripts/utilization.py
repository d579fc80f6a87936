#!/usr/bin/env python3
"""Utilization summary and placement picture"""

import argparse
import json
import struct
import sys
import zlib
from pathlib import Path

SUMMARY = [("LUT4 sites (TRELLIS_COMB)", "TRELLIS_COMB"), ("flip-flops", "TRELLIS_FF"), ("EBR (DP16KD)", "DP16KD"),
           ("multipliers (MULT18X18D)", "MULT18X18D"), ("pins (TRELLIS_IO)", "TRELLIS_IO"),
           ("PLLs", "EHXPLLL"), ("global clocks (DCCA)", "DCCA")]
COLOURS = {"TRELLIS_COMB": (170, 185, 205), "TRELLIS_FF": (215, 200, 175), "DP16KD": (200, 40, 40),
           "MULT18X18D": (40, 160, 60), "TRELLIS_IO": (90, 90, 90)}
COPY_COLOURS = [(220, 0, 120), (0, 150, 170), (110, 40, 200)]
SET_SHADES = [(255, 214, 234), (200, 240, 244), (226, 212, 252)]


def write_png(path, width, height, pixels):
    rows = b"".join(b"\x00" + bytes(value for pixel in row for value in pixel) for row in pixels)

    def chunk(kind, data):
        return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data) & 0xFFFFFFFF)

    header = struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)
    Path(path).write_bytes(b"\x89PNG\r\n\x1a\n" + chunk(b"IHDR", header) + chunk(b"IDAT", zlib.compress(rows, 9))
                           + chunk(b"IEND", b""))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--report", required=True)
    parser.add_argument("--routed", help="routed netlist, for the placement picture")
    parser.add_argument("--seconds", nargs="+", help="files with the run times of the placement runs")
    parser.add_argument("--output", required=True)
    parser.add_argument("--png", help="placement picture to write")
    parser.add_argument("--scale", type=int, default=4, help="pixels per tile")
    parser.add_argument("--stripe", type=int, help="region stripe width in columns, to shade the region sets")
    parser.add_argument("--first-column", type=int, default=0, help="column where stripe 0 begins")
    args = parser.parse_args()

    report = json.loads(Path(args.report).read_text())
    usage = report.get("utilization")
    if not usage:
        print(f"utilization: error: {args.report} has no utilization section")
        return 1
    lines = [f"{'resource':28s} {'used':>7s} {'available':>9s} {'share':>6s}"]
    for label, kind in SUMMARY:
        if kind not in usage:
            print(f"utilization: error: {kind} missing from {args.report}")
            return 1
        used, available = usage[kind]["used"], usage[kind]["available"]
        lines.append(f"{label:28s} {used:7d} {available:9d} {100.0 * used / available:5.1f}%")
    full = [f"{kind} {value['used']} of {value['available']}" for kind, value in sorted(usage.items())
            if value["used"] > value["available"]]
    if args.seconds:
        missing = [path for path in args.seconds if not Path(path).is_file()]
        if missing:
            print(f"utilization: error: no run time in {', '.join(missing)}")
            return 1
        runs = [float(Path(path).read_text()) for path in args.seconds]
        lines.append(f"place and route time {sum(runs):.0f} s ({', '.join(f'{run:.0f}' for run in runs)} s by run)")
    Path(args.output).write_text("\n".join(lines) + "\n")
    for line in lines:
        print(f"utilization: {line}")
    for line in full:
        print(f"utilization: error: the design needs more than the device has: {line}")
    if full:
        return 1
    if not args.routed:
        return 0

    # Draw each placed cell as one pixel of its tile, copies of protected registers in their own colours
    cells = next(iter(json.loads(Path(args.routed).read_text())["modules"].values()))["cells"]
    placed = []
    for name, cell in cells.items():
        bel = cell["attributes"].get("NEXTPNR_BEL", "")
        if not bel.startswith("X"):
            continue
        x, y = (int(part[1:]) for part in bel.split("/")[:2])
        colour = COLOURS.get(cell["type"])
        layer = 0
        for index in range(3):
            if f".copy{index}." in f".{name}" and cell["type"] == "TRELLIS_FF":
                colour = COPY_COLOURS[index]
                layer = 1
        if colour:
            placed.append((layer, x, y, colour))
    if not args.png:
        print("utilization: error: --routed needs --png")
        return 1
    if not placed:
        print(f"utilization: error: no placed cells in {args.routed}")
        return 1
    width = (max(x for _, x, _, _ in placed) + 1) * args.scale
    height = (max(y for _, _, y, _ in placed) + 1) * args.scale
    pixels = [[(255, 255, 255)] * width for _ in range(height)]

    # Shade the columns of each region set
    if args.stripe:
        for column in range(args.first_column, width // args.scale):
            shade = SET_SHADES[(column - args.first_column) // args.stripe % 3]
            for row in pixels:
                row[column * args.scale:(column + 1) * args.scale] = [shade] * args.scale
    # Draw the copies last, so a full tile still shows them
    fill = {}
    for _, x, y, colour in sorted(placed, key=lambda item: item[0]):
        slot = fill.get((x, y), 0)
        fill[(x, y)] = slot + 1
        slot %= args.scale * args.scale
        pixels[y * args.scale + slot // args.scale][x * args.scale + slot % args.scale] = colour
    write_png(args.png, width, height, pixels)
    print(f"utilization: wrote {args.png} ({width} x {height})")
    return 0


if __name__ == "__main__":
    sys.exit(main())

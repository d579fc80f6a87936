#!/usr/bin/env python3
"""Table of the rate runs from their logs"""

import argparse
import os
import re
import sys

RESULT = re.compile(r"^RESULT (\S+) (.*)$")
VERDICT = re.compile(r"\b(PASS|FAIL) (\S+)(?:: (.*))?$")
WALL_PREFIX = re.compile(r"^\s*\d+ s ")


def read_run(path):
    run = {"figures": None, "verdict": None, "why": "", "exit": None, "wall": None}
    with open(path) as handle:
        for line in handle:
            line = WALL_PREFIX.sub("", line.rstrip("\n"))
            match = RESULT.match(line)
            if match:
                fields = match.group(2).split()
                run["figures"] = {key: float(value) for key, value in zip(fields[::2], fields[1::2])}
            match = VERDICT.search(line)
            if match and not line.startswith("RESULT"):
                run["verdict"], run["why"] = match.group(1), match.group(3) or ""
            if line.startswith("exit "):
                run["exit"] = int(line.split()[1])
            if line.startswith("wall "):
                run["wall"] = int(line.split()[1])
    return run


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--build", required=True)
    parser.add_argument("cases", nargs="+")
    args = parser.parse_args()

    rows, failed = [], 0
    for name in args.cases:
        path = os.path.join(args.build, name + ".log")
        if not os.path.isfile(path):
            rows.append((name, "-", "-", "-", "-", "-", "FAIL: no log"))
            failed += 1
            continue
        run = read_run(path)
        figures = run["figures"]
        good = run["verdict"] == "PASS" and run["exit"] == 0 and figures is not None
        if not good:
            failed += 1
        verdict = "pass" if good else "FAIL: " + (run["why"] or f"exit {run['exit']}, no verdict")
        wall = f"{run['wall']} s" if run["wall"] is not None else "-"
        if figures is None:
            rows.append((name, "-", "-", "-", "-", wall, verdict))
            continue
        frame_ms = (figures["last_edge_us"] - figures["frame_start_us"]) / 1000.0
        rows.append((name, f"{int(figures['edges']):,}", f"{frame_ms:.3f} ms", f"{figures['rate_meps']:.2f}",
                     f"{figures['latency_ms']:.3f} ms", wall, verdict))

    header = ("Load", "Edges", "Frame time", "M edges/s", "Latency", "Wall", "Result")
    widths = [max(len(row[i]) for row in rows + [header]) for i in range(len(header))]
    for row in [header] + rows:
        print("  ".join(cell.ljust(width) for cell, width in zip(row, widths)).rstrip())
    print(f"{len(rows) - failed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())

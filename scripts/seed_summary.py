#!/usr/bin/env python3
"""Seed summary"""

import argparse
import json
import re
import sys
from pathlib import Path


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--build", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--committed", required=True, help="the seed committed in the Makefile")
    parser.add_argument("--seeds", nargs="+", required=True)
    parser.add_argument("--output", required=True)
    args = parser.parse_args()

    clocks = set()
    results = {}
    for seed in args.seeds:
        folder = Path(args.build) / f"seed{seed}"
        result = {"fmax": {}, "hold": "-", "seconds": "-", "checks": "not run", "luts": "-"}
        status = folder / "status"
        if status.exists():
            result["checks"] = "pass" if status.read_text().strip() == "0" else "FAIL"

        # Take each check's verdict from the run's output, since one failing check fails the whole run
        output = folder / "run.out"
        text = output.read_text() if output.exists() else ""
        for check in ("timing", "regions", "crossings"):
            verdicts = re.findall(rf"^check_{check}: (PASS|FAIL)", text, re.M)
            result[check] = verdicts[-1].lower() if verdicts else "-"
        usage = folder / f"{args.top}.utilization.txt"
        if usage.exists():
            share = re.search(r"^LUT4 sites.*?([\d.]+)%$", usage.read_text(), re.M)
            result["luts"] = f"{share.group(1)}%" if share else "-"
        report = folder / f"{args.top}.report.json"
        if report.exists():
            for clock, value in json.loads(report.read_text()).get("fmax", {}).items():
                name = clock.replace("$glbnet$", "")
                clocks.add(name)
                result["fmax"][name] = (value["achieved"], value["constraint"])
        log = folder / f"{args.top}.pnr.log"
        if log.exists():
            holds = re.findall(r"(\d+) Hold/min time violations", log.read_text())
            result["hold"] = holds[-1] if holds else "0"
        runs = [folder / f"{args.top}.{stage}.seconds" for stage in ("free", "pnr")]
        if all(path.exists() for path in runs):
            result["seconds"] = f"{sum(float(path.read_text()) for path in runs):.0f}"
        met = bool(result["fmax"]) and all(achieved >= constraint for achieved, constraint in result["fmax"].values())
        result["met"] = met and result["hold"] == "0" and result["checks"] == "pass"
        results[seed] = result

    columns = sorted(clocks)
    lines = ["Place and route over seeds (achieved MHz against the constraint)", ""]
    header = (f"{'seed':>6s}  " + "  ".join(f"{clock[-18:]:>18s}" for clock in columns) +
              "  hold  regions  crossings   LUTs  checks  time s  all met")
    lines.append(header)
    for seed in args.seeds:
        result = results[seed]
        cells = []
        for clock in columns:
            if clock in result["fmax"]:
                achieved, constraint = result["fmax"][clock]
                cells.append(f"{achieved:8.1f} / {constraint:6.1f}  ")
            else:
                cells.append(f"{'-':>18s}")
        marker = "*" if seed == args.committed else " "
        lines.append(f"{seed:>5s}{marker}  " + "  ".join(cells) +
                     f"  {result['hold']:>4s}  {result['regions']:>7s}  {result['crossings']:>9s}  {result['luts']:>5s}"
                     f"  {result['checks']:>6s}  {result['seconds']:>6s}  "
                     f"{'yes' if result['met'] else 'no'}")
    others = [seed for seed in args.seeds if seed != args.committed and results[seed]["met"]]
    verdict = results[args.committed]["met"] and bool(others)
    lines += ["", "* committed seed",
              f"Release rule (committed seed and at least one other meet every clock, hold too): "
              f"{'met' if verdict else 'NOT met'}"]
    Path(args.output).write_text("\n".join(lines) + "\n")
    print("\n".join(lines))
    return 0 if verdict else 1


if __name__ == "__main__":
    sys.exit(main())

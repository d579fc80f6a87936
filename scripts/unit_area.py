#!/usr/bin/env python3
"""LUT positions and flops of each unit in a synthesized netlist"""

import argparse
import json
import sys
from collections import Counter, defaultdict
from pathlib import Path

# Unit budgets in LUT positions, specification section "Area plan"
BUDGET = {
    "flattening lane": 2800,
    "stroker lane": 2600,
    "merge": 4000,
    "fetch, dispatch, dash chain": 3000,
    "SRAM controller": 2500,
    "input link": 2300,
    "output link": 2000,
    "register port, frame control, counters, resets": 4000,
}
PER_LANE = {"flattening lane", "stroker lane"}


def unit_of(parts):
    if parts[0] == "engine" and len(parts) > 2 and parts[1].startswith("lane["):
        return {"flatten": "flattening lane", "stroke": "stroker lane"}.get(parts[2], "merge")
    if parts[0] == "engine" and len(parts) > 1:
        if parts[1] == "merge":
            return "merge"
        if parts[1] in ("fetch", "dispatch", "dash_chain", "fetch_skid", "skid"):
            return "fetch, dispatch, dash chain"
    return {"input_link": "input link", "output_link": "output link",
            "sram": "SRAM controller"}.get(parts[0], "register port, frame control, counters, resets")


def positions(kinds):
    return kinds["LUT4"] + 2 * kinds["CCU2C"] + 4 * kinds["TRELLIS_DPR16X4"]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist", help="Yosys JSON netlist after synth_ecp5")
    parser.add_argument("--top", default="sarria_top")
    parser.add_argument("--lanes", type=int, required=True, help="lane pairs in the netlist")
    parser.add_argument("--csv", help="table to write")
    args = parser.parse_args()

    print(f"unit_area: reading {args.netlist}")
    design = json.loads(Path(args.netlist).read_text())
    modules = design["modules"]
    if args.top not in modules:
        print(f"unit_area: error: {args.top} is not in {args.netlist}")
        return 1

    # Count cells by unit, looking into kept submodules such as tmr_copy
    def is_kept(kind):
        body = modules.get(kind)
        return body is not None and body.get("cells") and not body.get("attributes", {}).get("blackbox")

    units = defaultdict(Counter)
    for name, cell in modules[args.top]["cells"].items():
        path = cell.get("attributes", {}).get("hdlname")
        parts = path.split(" ") if path else name.lstrip("\\").split(".")
        kind = cell["type"]
        if is_kept(kind):
            units[unit_of(parts)].update(inner["type"] for inner in modules[kind]["cells"].values())
        else:
            units[unit_of(parts)][kind] += 1

    missing = [unit for unit in BUDGET if unit not in units]
    if missing:
        print(f"unit_area: error: no cells found for {', '.join(missing)}")
        return 1

    # Print per instance, against the budget
    rows = []
    total = Counter()
    print(f"{'unit':48s} {'count':>5s} {'positions':>9s} {'budget':>6s} {'flops':>6s} {'EBR':>4s} {'MULT':>4s}")
    for unit, budget in BUDGET.items():
        kinds = units[unit]
        total.update(kinds)
        count = args.lanes if unit in PER_LANE else 1
        each = positions(kinds) // count
        flops = kinds["TRELLIS_FF"] // count
        rows.append((unit, count, each, budget, flops, kinds["DP16KD"], kinds["MULT18X18D"]))
        mark = "" if each <= budget else "  over"
        print(f"{unit:48s} {count:5d} {each:9d} {budget:6d} {flops:6d} {kinds['DP16KD']:4d} "
              f"{kinds['MULT18X18D']:4d}{mark}")
    print(f"unit_area: total {positions(total)} positions before packing, {total['TRELLIS_FF']} flops, "
          f"{total['DP16KD']} DP16KD, {total['MULT18X18D']} MULT18X18D")

    if args.csv:
        lines = ["unit,count,positions_each,budget,flops_each,dp16kd,mult18x18d"]
        lines += [",".join(f'"{value}"' if index == 0 else str(value) for index, value in enumerate(row))
                  for row in rows]
        Path(args.csv).write_text("\n".join(lines) + "\n")
    return 0


if __name__ == "__main__":
    sys.exit(main())

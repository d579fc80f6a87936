#!/usr/bin/env python3
"""Region check of triplicated flops"""

import argparse
import json
import sys
from collections import defaultdict
from pathlib import Path

from netlist import copy_instances, load


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", required=True, help="synthesized netlist, for the tmr_copy instances")
    parser.add_argument("--routed", required=True, help="netlist written by nextpnr after routing")
    parser.add_argument("--stripe", type=int, required=True, help="stripe width in columns")
    parser.add_argument("--first-column", type=int, required=True, help="column where stripe 0 begins")
    args = parser.parse_args()
    errors = []

    modules, top = load(args.netlist)
    expected = {}
    for instance, parent, copy, module in copy_instances(modules, top):
        if copy is None:
            errors.append(f"{instance}: not named copy0, copy1 or copy2, so no region set holds it")
            continue
        flops = sum(1 for cell in modules[module]["cells"].values() if cell["type"] == "TRELLIS_FF")
        expected[instance] = (parent, copy, flops)
    print(f"check_regions: {len(expected)} tmr_copy instances in {args.netlist}")

    # Find the placed flops of each copy
    routed = json.loads(Path(args.routed).read_text())["modules"]
    cells = next(iter(routed.values()))["cells"]
    placed = defaultdict(list)
    for name, cell in cells.items():
        if cell["type"] != "TRELLIS_FF":
            continue
        parts = name.split(".")
        prefixes = [".".join(parts[:length]) for length in range(len(parts) - 1, 0, -1)]
        instance = next((prefix for prefix in prefixes if prefix in expected), None)
        if instance is not None:
            bel = cell["attributes"].get("NEXTPNR_BEL", "")
            if not bel.startswith("X"):
                errors.append(f"{name}: not placed")
                continue
            placed[instance].append((name, int(bel.split("/")[0][1:])))

    # Check each flop against the set of its copy
    per_set = [0, 0, 0]
    for instance, (parent, copy, flops) in sorted(expected.items()):
        if len(placed[instance]) != flops:
            errors.append(f"{instance}: {len(placed[instance])} placed flops, {flops} after synthesis")
        for name, x in placed[instance]:
            region = (x - args.first_column) // args.stripe % 3
            per_set[region] += 1
            if region != copy:
                errors.append(f"{name}: column {x} is in set {region}, copy {copy} belongs in set {copy}")
    print(f"check_regions: flops of copies in sets 0, 1, 2: {per_set}")

    for error in errors[:50]:
        print(f"check_regions: error: {error}")
    if errors:
        print(f"check_regions: FAIL, {len(errors)} errors")
        return 1
    print(f"check_regions: PASS, every protected bit has its copies in three sets of {args.stripe}-column stripes "
          f"from column {args.first_column}")
    return 0


if __name__ == "__main__":
    sys.exit(main())

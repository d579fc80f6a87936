#!/usr/bin/env python3
"""One netlist from the top and its separately synthesized parts"""

import argparse
import json
import sys
from pathlib import Path


def is_blackbox(body):
    return str(body.get("attributes", {}).get("blackbox", "0")).strip("0") != ""


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("shell", help="JSON netlist of the top with blackbox stubs for the parts")
    parser.add_argument("parts", nargs="+", help="JSON netlists of the parts")
    parser.add_argument("--output", required=True)
    args = parser.parse_args()

    design = json.loads(Path(args.shell).read_text())
    modules = design["modules"]
    for part in args.parts:
        body = json.loads(Path(part).read_text())["modules"]
        tops = [name for name, module in body.items()
                if str(module.get("attributes", {}).get("top", "0")).strip("0") != ""]
        if len(tops) != 1 or tops[0] not in modules or not is_blackbox(modules[tops[0]]):
            print(f"join_parts: error: {part} does not replace one blackbox stub of {args.shell}")
            return 1

        # Take the part's own modules, and library cells only where the top lacks them
        added = 0
        for name, module in body.items():
            if name == tops[0]:
                module.setdefault("attributes", {}).pop("top", None)
                modules[name] = module
            elif name in modules:
                if not is_blackbox(module):
                    print(f"join_parts: error: {name} of {part} is also defined in {args.shell}")
                    return 1
                continue
            else:
                modules[name] = module
            added += 1
        print(f"join_parts: {tops[0]} with {added} modules from {part}")

    # Leave the device cells to the library that the stitch reads, which declares their parameters
    library = [name for name, module in modules.items() if is_blackbox(module)]
    for name in library:
        del modules[name]
    print(f"join_parts: {len(library)} library cells left to the cell library")
    Path(args.output).write_text(json.dumps(design))
    return 0


if __name__ == "__main__":
    sys.exit(main())

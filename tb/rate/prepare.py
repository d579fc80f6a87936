#!/usr/bin/env python3
"""Expected edge streams and run arguments of the rate cases"""

import argparse
import json
import os
import subprocess
import sys
from concurrent.futures import ThreadPoolExecutor


def run_model(root, case_dir, out):
    command = [sys.executable, "-m", "sarria_model", "run", case_dir, "--out", out]
    environment = dict(os.environ, PYTHONPATH=os.path.join(root, "model"))
    result = subprocess.run(command, cwd=root, env=environment, capture_output=True, text=True)
    if result.returncode != 0:
        raise SystemExit(f"model failed on {case_dir}:\n{result.stdout}{result.stderr}")
    return result.stdout.strip()


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--root", required=True)
    parser.add_argument("--build", required=True)
    parser.add_argument("--jobs", type=int, default=4)
    parser.add_argument("cases", nargs="+")
    args = parser.parse_args()

    expected_dir = os.path.join(args.build, "expected")
    os.makedirs(expected_dir, exist_ok=True)

    # Check every case before running the model on any
    metas = {}
    for name in args.cases:
        case_dir = os.path.join(args.root, "tests", "cases", name)
        meta_path = os.path.join(case_dir, "case.json")
        if not os.path.isfile(meta_path):
            raise SystemExit(f"case {name} not found in tests/cases")
        with open(meta_path) as handle:
            metas[name] = json.load(handle)

    # Run the model on every case side by side
    def prepare(name):
        case_dir = os.path.join(args.root, "tests", "cases", name)
        expected = os.path.join(expected_dir, name + ".edges")
        report = run_model(args.root, case_dir, expected)
        meta = metas[name]
        glyphs = os.path.join(case_dir, meta["glyphs"]) if meta.get("glyphs") else "-"
        plusargs = [f"+name={name}", f"+frame={meta['frame']}", f"+list={os.path.join(case_dir, meta['list'])}",
                    f"+styles={os.path.join(case_dir, meta['styles'])}", f"+glyphs={glyphs}",
                    f"+expected={expected}"]
        with open(os.path.join(args.build, name + ".args"), "w") as handle:
            handle.write(" ".join(plusargs) + "\n")
        return report

    with ThreadPoolExecutor(max_workers=args.jobs) as pool:
        for report in pool.map(prepare, args.cases):
            print("  " + report, flush=True)


if __name__ == "__main__":
    main()

#!/usr/bin/env python3
"""Run every engine unit testbench and add up the results"""

import argparse
import os
import re
import subprocess
import sys

HERE = os.path.dirname(os.path.abspath(__file__))
RUNNERS = ["run_fetch_dispatch.py", "run_lane_merge.py", "run_engine.py"]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--lanes", type=int, default=8, help="number of lanes (1 to 8)")
    parser.add_argument("--depth", type=int, default=1024, help="lane buffer depth (512 or 1024)")
    parser.add_argument("--build", help="folder for the products, build/engine unless given")
    args = parser.parse_args()

    passed = failed = 0
    for runner in RUNNERS:
        print(f"== {runner}, {args.lanes} lanes of {args.depth} entries", flush=True)
        command = [sys.executable, os.path.join(HERE, runner), f"--lanes={args.lanes}", f"--depth={args.depth}"]
        if args.build:
            command.append(f"--build={args.build}")
        process = subprocess.Popen(command, stdout=subprocess.PIPE,
                                   stderr=subprocess.STDOUT, text=True)
        last = None
        for line in process.stdout:
            print(line, end="", flush=True)
            match = re.fullmatch(r"(\d+) passed, (\d+) failed\s*", line)
            if match:
                last = match
        process.wait()
        if last is None:
            print(f"{runner} gave no result line")
            failed += 1
            continue
        passed += int(last.group(1))
        failed += int(last.group(2))
        if process.returncode != 0 and int(last.group(2)) == 0:
            failed += 1
    print(f"{passed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())

#!/usr/bin/env python3
"""Build and run the lane merge testbench"""

import argparse
import os
import subprocess
import sys

HERE = os.path.dirname(os.path.abspath(__file__))
ROOT = os.path.abspath(os.path.join(HERE, "..", "..", ".."))
SOURCES = [
    "rtl/common/tmr_copy.sv", "rtl/common/tmr_vote.sv", "rtl/common/tmr_reg.sv",
    "rtl/common/secded_enc.sv", "rtl/common/secded_dec.sv", "rtl/common/ram72.sv",
    "rtl/engine/lane_merge.sv",
    "tb/unit/engine/lane_merge_tb.sv",
]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--lanes", type=int, default=8, help="number of lanes (1 to 8)")
    parser.add_argument("--depth", type=int, default=1024, help="lane buffer depth (512 or 1024)")
    parser.add_argument("--build", default=os.path.join(ROOT, "build", "engine"), help="folder for the products")
    args = parser.parse_args()
    args.build = os.path.abspath(args.build)

    build = os.path.join(args.build, f"lane_merge_l{args.lanes}_d{args.depth}")
    print(f"building lane_merge_tb with Verilator, {args.lanes} lanes of {args.depth} entries", flush=True)
    os.makedirs(os.path.join(build, "obj"), exist_ok=True)
    command = ["verilator", "--binary", "--timing", "-j", "2", "--assert", "-Wno-fatal", "-Wno-lint",
               "-Wno-style", "--top-module", "lane_merge_tb", f"-GLANES={args.lanes}",
               f"-GLANE_BUFFER_DEPTH={args.depth}", "--Mdir", os.path.join(build, "obj"),
               "-o", "lane_merge_tb"] + [os.path.join(ROOT, source) for source in SOURCES]
    result = subprocess.run(command, capture_output=True, text=True)
    if result.returncode != 0:
        print(result.stdout[-4000:], result.stderr[-4000:])
        print("0 passed, 1 failed")
        return 1
    result = subprocess.run([os.path.join(build, "obj", "lane_merge_tb")], text=True)
    return result.returncode


if __name__ == "__main__":
    sys.exit(main())

#!/usr/bin/env python3
"""Run the engine-domain testbench on every short case against the model's edge stream"""

import argparse
import json
import os
import subprocess
import sys

HERE = os.path.dirname(os.path.abspath(__file__))
ROOT = os.path.abspath(os.path.join(HERE, "..", "..", ".."))
sys.path.insert(0, os.path.join(ROOT, "model"))
sys.path.insert(0, HERE)

from sarria_model.case import load_case  # noqa: E402

from run_fetch_dispatch import sram_image  # noqa: E402

BUILD = os.path.join(ROOT, "build", "engine", "engine")
LANES = 8
DEPTH = 1024


def sources():
    packages = sorted(os.path.join(ROOT, "rtl", d, f) for d in ("engine", "lane")
                      for f in os.listdir(os.path.join(ROOT, "rtl", d)) if f.endswith("_pkg.sv"))
    files = []
    for directory in ("common", "ctrl", "lane", "engine"):
        path = os.path.join(ROOT, "rtl", directory)
        files += sorted(os.path.join(path, f) for f in os.listdir(path)
                        if f.endswith(".sv") and not f.endswith("_pkg.sv"))
    return packages + files + [os.path.join(HERE, "engine_tb.sv")]


def build():
    print(f"building engine_tb with Verilator, {LANES} lanes of {DEPTH} entries", flush=True)
    os.makedirs(os.path.join(BUILD, "obj"), exist_ok=True)
    command = ["verilator", "--binary", "--timing", "-j", "2", "--assert", "-Wno-fatal", "-Wno-lint",
               "-Wno-style", "--timescale", "1ns/1ps", "-O2", "--top-module", "engine_tb", f"-GLANES={LANES}",
               f"-GLANE_BUFFER_DEPTH={DEPTH}", "-I" + os.path.join(ROOT, "rtl", "lane"),
               "--Mdir", os.path.join(BUILD, "obj"), "-o", "engine_tb"] + sources()
    result = subprocess.run(command, capture_output=True, text=True)
    if result.returncode != 0:
        print(result.stdout[-4000:], result.stderr[-4000:])
        raise SystemExit("build failed")
    return os.path.join(BUILD, "obj", "engine_tb")


def cases(tags):
    root = os.path.join(ROOT, "tests", "cases")
    found = []
    for name in sorted(os.listdir(root)):
        meta_path = os.path.join(root, name, "case.json")
        if os.path.isfile(meta_path):
            with open(meta_path) as handle:
                meta = json.load(handle)
            if set(tags) & set(meta.get("tags", [])):
                found.append(os.path.join(root, name))
    return found


def run_case(binary, directory, seed, stall):
    name = os.path.basename(directory)
    work = os.path.join(BUILD, "cases", name)
    os.makedirs(work, exist_ok=True)
    stream = os.path.join(work, "expected.txt")
    result = subprocess.run([sys.executable, "-m", "sarria_model", "run", directory, "--out", stream],
                            capture_output=True, text=True, cwd=os.path.join(ROOT, "model"))
    if result.returncode != 0:
        return False, "model failed: " + result.stderr[-300:]
    with open(stream) as handle:
        lines = [line.strip() for line in handle if line.strip()]
    end = lines[-1].split()
    if end[0] != "END":
        return False, "model output has no END line"
    count, valid = int(end[1]), int(end[2])
    edges = os.path.join(work, "edges.hex")
    with open(edges, "w") as handle:
        handle.writelines(line + "\n" for line in lines[:-1])
    case = load_case(directory)
    image = os.path.join(work, "sram.hex")
    sram_image(case, 0, image)
    styles = os.path.join(work, "styles.hex")
    with open(styles, "w") as handle:
        handle.writelines(f"{word:016X}\n" for word in case.style_words)
    arguments = [binary, f"+sram={image}", f"+edges={edges}", f"+styles={styles}", f"+count={count}",
                 f"+valid={valid}", f"+frame={case.frame & 0xFFFF}", "+buffer=0",
                 f"+glyphs={int(case.glyph_words is not None)}", f"+seed={seed}", f"+stall={stall}"]
    log_path = os.path.join(work, "sim.log")
    with open(log_path, "w") as log:
        result = subprocess.run(arguments, stdout=log, stderr=subprocess.STDOUT, timeout=1800)
    with open(log_path) as log:
        text = log.read().splitlines()
    summary = [line for line in text if line.endswith("failed") and "passed" in line]
    took = [line for line in text if "frame took" in line]
    if result.returncode != 0 or not summary or not summary[-1].endswith(" 0 failed"):
        reasons = [line for line in text if line.startswith("FAIL") or line.startswith("first difference")]
        return False, "; ".join(reasons[:3]) or f"exit {result.returncode}, see {log_path}"
    return True, f"{count} edges, {took[-1].split(': ')[-1] if took else ''}"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--tags", default="short", help="comma-separated case tags to run")
    parser.add_argument("--only", help="run only cases whose name contains this text")
    parser.add_argument("--stall", type=int, default=20,
                        help="percentage of cycles in which each testbench handshake holds off")
    parser.add_argument("--lanes", type=int, default=8, help="number of lanes (1 to 8)")
    parser.add_argument("--depth", type=int, default=1024, help="lane buffer depth (512 or 1024)")
    parser.add_argument("--build", default=os.path.join(ROOT, "build", "engine"), help="folder for the products")
    args = parser.parse_args()
    args.build = os.path.abspath(args.build)

    global BUILD, LANES, DEPTH
    LANES, DEPTH = args.lanes, args.depth
    BUILD = os.path.join(args.build, f"engine_l{LANES}_d{DEPTH}")

    binary = build()
    selected = cases(args.tags.split(","))
    if args.only:
        selected = [case for case in selected if args.only in os.path.basename(case)]
    if not selected:
        raise SystemExit("no cases found")
    passed = failed = 0
    for number, directory in enumerate(selected):
        ok, detail = run_case(binary, directory, number + 1, args.stall)
        print(f"{'PASS' if ok else 'FAIL'} {os.path.basename(directory)}: {detail}", flush=True)
        passed += ok
        failed += not ok
    print(f"{passed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())

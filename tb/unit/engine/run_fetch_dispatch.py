#!/usr/bin/env python3
"""Run the fetch and dispatch testbench on every short case and the directed cases"""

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

import fetch_cases  # noqa: E402

BUILD = os.path.join(ROOT, "build", "engine", "fetch_dispatch")
LANES = 8
SOURCES = [
    "rtl/common/tmr_copy.sv", "rtl/common/tmr_vote.sv", "rtl/common/tmr_reg.sv",
    "rtl/common/secded_enc.sv", "rtl/common/secded_dec.sv", "rtl/common/ram72.sv",
    "rtl/engine/fetch_pkg.sv", "rtl/engine/dispatch_fifo.sv", "rtl/engine/list_fetch.sv",
    "rtl/engine/dispatch.sv", "tb/unit/engine/fetch_dispatch_tb.sv",
]


def build():
    print(f"building fetch_dispatch_tb with Verilator, {LANES} lanes", flush=True)
    os.makedirs(os.path.join(BUILD, "obj"), exist_ok=True)
    command = ["verilator", "--binary", "--timing", "-j", "2", "--assert", "-Wno-fatal",
               "-Wno-lint", "-Wno-style", "--top-module", "fetch_dispatch_tb", f"-GLANES={LANES}",
               "--Mdir", os.path.join(BUILD, "obj"), "-o", "fetch_dispatch_tb"]
    command += [os.path.join(ROOT, source) for source in SOURCES]
    result = subprocess.run(command, capture_output=True, text=True)
    if result.returncode != 0:
        print(result.stdout[-4000:], result.stderr[-4000:])
        raise SystemExit("build failed")
    return os.path.join(BUILD, "obj", "fetch_dispatch_tb")


def short_cases():
    root = os.path.join(ROOT, "tests", "cases")
    names = []
    for name in sorted(os.listdir(root)):
        meta_path = os.path.join(root, name, "case.json")
        if not os.path.isfile(meta_path):
            continue
        with open(meta_path) as handle:
            meta = json.load(handle)
        if "short" in meta.get("tags", []):
            names.append(os.path.join(root, name))
    return names


def sram_image(case, buffer, path):
    """Memory image for $readmemh: list header, list body and glyph library"""
    base = buffer << 18
    header = (0x4C << 56) | (len(case.words) << 16) | (case.frame & 0xFFFF)
    with open(path, "w") as handle:
        handle.write(f"@{base:05X}\n{header:016X}\n")
        handle.writelines(f"{word:016X}\n" for word in case.words)
        for address, word in sorted((case.glyph_words or {}).items()):
            handle.write(f"@{0xC0000 + address:05X}\n{word:016X}\n")


def run_case(binary, directory, name, buffer, seed, extra=()):
    vectors = os.path.join(BUILD, "vectors", name)
    os.makedirs(vectors, exist_ok=True)
    result = subprocess.run([sys.executable, "-m", "sarria_model", "vectors", directory, "--out", vectors],
                            capture_output=True, text=True, cwd=os.path.join(ROOT, "model"))
    if result.returncode != 0:
        print(result.stdout, result.stderr)
        return False, "model failed"
    case = load_case(directory)
    error = not case.display_list().valid
    with open(os.path.join(vectors, "pieces.hex")) as handle:
        records = sum(1 for line in handle if line.strip())
    image = os.path.join(vectors, "sram.hex")
    sram_image(case, buffer, image)
    arguments = [binary, f"+sram={image}", f"+pieces={os.path.join(vectors, 'pieces.hex')}",
                 f"+styles={os.path.join(vectors, 'styles.hex')}", f"+frame={case.frame & 0xFFFF}",
                 f"+buffer={buffer}", f"+glyphs={int(case.glyph_words is not None)}",
                 f"+expect_error={int(error)}", f"+seed={seed}", f"+records={records}"] + list(extra)
    log_path = os.path.join(vectors, "sim.log")
    with open(log_path, "w") as log:
        result = subprocess.run(arguments, stdout=log, stderr=subprocess.STDOUT, timeout=600)
    with open(log_path) as log:
        lines = log.read().splitlines()
    summary = [line for line in lines if line.endswith("failed") and "passed" in line]
    if result.returncode != 0 or not summary or not summary[-1].endswith(" 0 failed"):
        failures = [line for line in lines if line.startswith("FAIL") or "got" in line or "runs out" in line]
        return False, "; ".join(failures[:3]) or f"exit {result.returncode}, see {log_path}"
    return True, summary[-1]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--only", help="run only cases whose name contains this text")
    parser.add_argument("--lanes", type=int, default=8, help="number of lanes (1 to 8)")
    parser.add_argument("--depth", type=int, default=1024, help="lane buffer depth, unused here")
    parser.add_argument("--build", default=os.path.join(ROOT, "build", "engine"), help="folder for the products")
    args = parser.parse_args()
    args.build = os.path.abspath(args.build)

    global BUILD, LANES
    LANES = args.lanes
    BUILD = os.path.join(args.build, f"fetch_dispatch_l{LANES}")

    binary = build()
    directed_root = os.path.join(BUILD, "cases")
    directed = [os.path.join(directed_root, name) for name in fetch_cases.write_all(directed_root)]
    cases = short_cases() + directed
    if args.only:
        cases = [case for case in cases if args.only in os.path.basename(case)]
    if not cases:
        raise SystemExit("no cases found")

    passed = failed = 0
    runs = []
    for number, directory in enumerate(cases):
        name = os.path.basename(directory)
        runs.append((name, directory, name, number % 3, number + 1, ()))
    # Single and double bit errors in a list word
    cut = os.path.join(directed_root, "fd_cut")
    if os.path.isdir(cut):
        runs.append(("fd_cut single-bit error", cut, "fd_cut_single", 1, 77,
                     ("+flip_word=40005", "+flip_low=100", "+flip_expect=1")))
        runs.append(("fd_cut double-bit error", cut, "fd_cut_double", 1, 78,
                     ("+flip_word=40005", "+flip_low=100", "+flip_high=80", "+flip_expect=2")))
        runs.append(("fd_cut check-bit error", cut, "fd_cut_check", 1, 79,
                     ("+flip_word=40003", "+flip_check=4", "+flip_expect=1")))

    for label, directory, name, buffer, seed, extra in runs:
        ok, detail = run_case(binary, directory, name, buffer, seed, extra)
        print(f"{'PASS' if ok else 'FAIL'} {label}: {detail}", flush=True)
        if ok:
            passed += 1
        else:
            failed += 1
    print(f"{passed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())

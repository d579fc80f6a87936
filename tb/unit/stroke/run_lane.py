#!/usr/bin/env python3
"""Stroker lane against the model's lane vectors, case by case"""

import argparse
import json
import os
import re
import subprocess
import sys

HERE = os.path.dirname(os.path.abspath(__file__))
ROOT = os.path.abspath(os.path.join(HERE, "..", "..", ".."))

COMMON = ["tmr_vote", "tmr_copy", "tmr_reg", "secded_enc", "secded_dec", "ram72"]
LANE = ["stroke_arc_rom", "stroke_lane"]
CHORD_DIGITS = 42
RESULT = re.compile(r"^(\d+) passed, (\d+) failed$", re.M)
CLASH_ERROR = "style copy meets a chord buffer write"
RATE = re.compile(r"^tb_stroke_lane: (\d+) edges in (\d+) cycles, ([0-9.]+) cycles per edge$", re.M)


def build(out):
    sources = [os.path.join(ROOT, "rtl", "common", f"{name}.sv") for name in COMMON]
    sources += [os.path.join(ROOT, "rtl", "lane", f"{name}.sv") for name in LANE]
    sources.append(os.path.join(HERE, "tb_stroke_lane.sv"))
    command = ["verilator", "--binary", "--timing", "--assert", "-j", "2", "-Wno-fatal", "-Wno-lint", "-Wno-style",
               f"-I{os.path.join(ROOT, 'rtl', 'lane')}", "--Mdir", out, "-o", "tb_stroke_lane",
               "--top-module", "tb_stroke_lane"] + sources
    print("run_lane: building the testbench", flush=True)
    result = subprocess.run(command, capture_output=True, text=True)
    if result.returncode != 0:
        print(result.stdout[-4000:] + result.stderr[-4000:])
        sys.exit("run_lane: build failed")
    return os.path.join(out, "tb_stroke_lane")


def vectors(case, out):
    environment = dict(os.environ, PYTHONPATH=os.path.join(ROOT, "model"))
    result = subprocess.run([sys.executable, "-m", "sarria_model", "vectors", case, "--out", out],
                            capture_output=True, text=True, env=environment)
    if result.returncode != 0:
        print(result.stdout + result.stderr)
        return False

    # Check that the chord records carry the normal and length
    with open(os.path.join(out, "chords.hex")) as handle:
        for number, line in enumerate(handle, 1):
            if len(line.strip()) != CHORD_DIGITS:
                print(f"run_lane: chords.hex line {number} has {len(line.strip())} hex digits, not {CHORD_DIGITS}")
                return False
    return True


def simulate(binary, directory, seed, extra, timeout, expect_error=None):
    command = [binary, f"+dir={directory}", f"+verilator+seed+{seed}"] + extra
    try:
        result = subprocess.run(command, capture_output=True, text=True, timeout=timeout)
    except subprocess.TimeoutExpired:
        return False, "time-out"
    text = result.stdout + result.stderr

    # A run built to break a rule passes only when the simulation stops on that rule
    if expect_error is not None:
        caught = expect_error in text and result.returncode != 0
        return caught, f"{'stopped' if caught else 'did not stop'} on \"{expect_error}\""

    counts = RESULT.findall(text)
    if not counts:
        return False, "no result line"
    passed, failed = (int(v) for v in counts[-1])
    detail = f"{passed} passed, {failed} failed"
    rates = RATE.findall(text)
    if rates:
        detail += f", {rates[-1][2]} cycles per edge"
    failures = [line for line in text.splitlines() if line.startswith("FAIL")]
    if failures:
        detail += "; " + failures[0]
    return result.returncode == 0 and failed == 0 and passed > 0, detail


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--cases", default=os.path.join(ROOT, "tests", "cases"))
    parser.add_argument("--no-generated", action="store_true",
                        help="leave out the cases that gen_rate_cases.py writes")
    parser.add_argument("--tags", default="short,medium,long",
                        help="run cases carrying any of these tags")
    parser.add_argument("--only", nargs="*", help="case names to run")
    parser.add_argument("--out", default=os.path.join(ROOT, "build", "stroke", "lane"))
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--timeout", type=int, default=600)
    parser.add_argument("--stall", type=int, default=30,
                        help="percentage of cycles without a record offered or a lane buffer write taken")
    args = parser.parse_args()

    os.makedirs(args.out, exist_ok=True)
    binary = build(os.path.join(args.out, "obj"))
    tags = set(args.tags.split(","))

    # Add the generated cases, which the selection by tag then filters
    folders = [args.cases]
    if not args.no_generated:
        generated_cases = os.path.join(args.out, "generated")
        print("run_lane: writing the generated cases", flush=True)
        subprocess.run([sys.executable, os.path.join(HERE, "gen_rate_cases.py"), "--out", generated_cases],
                       check=True)
        folders.append(generated_cases)

    names, paths = [], {}
    for folder in folders:
        for name in sorted(os.listdir(folder)):
            meta_path = os.path.join(folder, name, "case.json")
            if not os.path.isfile(meta_path) or name in paths:
                continue
            with open(meta_path) as handle:
                meta = json.load(handle)
            if args.only is not None and name not in args.only:
                continue
            if args.only is None and not tags & set(meta.get("tags", [])):
                continue
            names.append(name)
            paths[name] = os.path.join(folder, name)
    if not names:
        sys.exit("run_lane: no case selected")

    runs = []
    for name in names:
        runs.append((name, name, []))
    # A style write in the cycle of a chord write, which must stop the simulation
    for name in [n for n in ("joins",) if n in names]:
        runs.append((f"{name}+style_clash", name, ["+style_clash=10"]))
    # Upsets in the style table copy on two cases
    for name in [n for n in ("joins", "caps") if n in names]:
        runs.append((f"{name}+single_errors", name, ["+flips=1"]))
        runs.append((f"{name}+double_errors", name, ["+flips=2"]))
    # Upsets in the chord buffer while records pass
    for name in [n for n in ("cockpit", "dashes") if n in names]:
        runs.append((f"{name}+chord_errors", name, ["+chord_flips=1"]))
    # A flush and a reset in mid-traffic, then the whole case again
    for name in [n for n in ("joins", "dashes", "long_subpath") if n in names]:
        runs.append((f"{name}+flush", name, ["+flush_at=100"]))
        runs.append((f"{name}+reset", name, ["+reset_at=100"]))
    # The same among the ranges of split segments, well into the case
    for name in [n for n in ("range_edges",) if n in names]:
        runs.append((f"{name}+flush", name, ["+flush_at=15000"]))
        runs.append((f"{name}+reset", name, ["+reset_at=25000"]))

    passed = failed = 0
    generated = {}
    for label, name, extra in runs:
        directory = os.path.join(args.out, "vectors", name)
        if name not in generated:
            generated[name] = vectors(paths[name], directory)
        if not generated[name]:
            ok, detail = False, "model vectors failed"
        else:
            stalls = [f"+stall_in={args.stall}", f"+stall_out={args.stall}"]
            expect_error = CLASH_ERROR if any(a.startswith("+style_clash") for a in extra) else None
            ok, detail = simulate(binary, directory, args.seed, extra + stalls, args.timeout, expect_error)
        print(f"run_lane: {'PASS' if ok else 'FAIL'} {label}: {detail}", flush=True)
        passed += ok
        failed += not ok

    print(f"{passed} passed, {failed} failed")
    return 0 if failed == 0 else 1


if __name__ == "__main__":
    sys.exit(main())

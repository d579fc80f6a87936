#!/usr/bin/env python3
"""Flattening lane testbench runner"""

import argparse
import glob
import json
import os
import re
import shutil
import subprocess
import sys

ROOT = os.path.abspath(os.path.join(os.path.dirname(__file__), "..", "..", ".."))
SOURCES = [
    "rtl/lane/flatten_pkg.sv",
    "rtl/common/tmr_vote.sv",
    "rtl/common/tmr_copy.sv",
    "rtl/common/tmr_reg.sv",
    "rtl/common/secded_enc.sv",
    "rtl/common/secded_dec.sv",
    "rtl/common/ram72.sv",
    "rtl/lane/stroke_seed_rom.sv",
    "rtl/lane/chord_norm.sv",
    "rtl/lane/flatten_lane.sv",
    "tb/unit/flatten/flatten_tb.sv",
]

# Hex digits per line of the vector files
PIECE_DIGITS = 35
CHORD_DIGITS = 42

# Random piece streams: seed, curves only, testbench settings
RANDOM_RUNS = [
    (1, False, "+in_stall=30 +out_stall=30"),
    (2, True, "+in_stall=0 +out_stall=0"),
    (3, False, "+in_stall=50 +out_stall=70 +flush_rate=20"),
    (7, True, "+in_stall=20 +out_stall=20 +reset_rate=15 +flush_rate=10"),
    (4, True, "+inject=single"),
    (5, True, "+inject=double"),
    (6, False, "+inject=double +flush_rate=10"),
]


NORM_SOURCES = SOURCES[1:4] + ["rtl/lane/stroke_seed_rom.sv", "rtl/lane/chord_norm.sv", "tb/unit/flatten/norm_tb.sv"]


def build(build_dir, sources, label, top="flatten_tb"):
    """Verilate the testbench into build_dir and return the binary"""
    print(f"run: verilating {label}", flush=True)
    command = ["verilator", "--binary", "--timing", "--timescale", "1ns/1ps", "-j", "2", "-Wno-fatal",
               "-I" + os.path.join(ROOT, "rtl/lane"), "--top-module", top,
               "-Mdir", os.path.join(build_dir, "obj"), "-o", top] + sources
    result = subprocess.run(command, cwd=ROOT, capture_output=True, text=True)
    with open(os.path.join(build_dir, "verilate.log"), "w") as log:
        log.write(result.stdout + result.stderr)
    if result.returncode != 0:
        print(result.stderr[-3000:])
        return None
    return os.path.join(build_dir, "obj", top)


def check_width(vectors):
    """Message when a vector file has a line of the wrong length, else None"""
    for name, digits in (("pieces.hex", PIECE_DIGITS), ("chords.hex", CHORD_DIGITS)):
        with open(os.path.join(vectors, name)) as handle:
            for number, line in enumerate(handle, 1):
                if len(line.strip()) != digits:
                    return f"{name} line {number} has {len(line.strip())} digits, expected {digits}"
    return None


def simulate(binary, vectors, settings, log_path, simulator=()):
    """Run one simulation and return (passed, summary line)"""
    wrong = check_width(vectors)
    if wrong:
        return False, wrong
    command = list(simulator) + [binary, f"+pieces={vectors}/pieces.hex", f"+chords={vectors}/chords.hex"]
    command += settings.split()
    try:
        result = subprocess.run(command, capture_output=True, text=True, timeout=600)
        output = result.stdout + result.stderr
        returncode = result.returncode
    except subprocess.TimeoutExpired as expired:
        output = (expired.stdout or b"").decode() + "\ntime-out\n"
        returncode = -1
    with open(log_path, "w") as log:
        log.write(output)
    closing = re.findall(r"^(\d+) passed, (\d+) failed$", output, re.M)
    passed = returncode == 0 and closing == [("1", "0")]
    summary = [line for line in output.splitlines() if line.startswith("flatten_tb: ") and " in piece " not in line]
    return passed, (summary[-2] if len(summary) >= 2 else output.strip()[-200:])


def run_norm(binary, vectors, settings, log_path):
    """Run the chord_norm testbench and return (passed, summary line)"""
    try:
        result = subprocess.run([binary, f"+vectors={vectors}"] + settings.split(), capture_output=True,
                                text=True, timeout=600)
        output, returncode = result.stdout + result.stderr, result.returncode
    except subprocess.TimeoutExpired:
        output, returncode = "time-out", -1
    with open(log_path, "w") as log:
        log.write(output)
    closing = re.findall(r"^(\d+) passed, (\d+) failed$", output, re.M)
    summary = [line for line in output.splitlines() if line.startswith("norm_tb: ")]
    return returncode == 0 and closing == [("1", "0")], (summary[-1] if summary else output.strip()[-200:])


def case_list(pattern):
    """Cases whose tags include short or medium, or every case with --all"""
    cases = []
    for meta_path in sorted(glob.glob(os.path.join(ROOT, "tests/cases/*/case.json"))):
        with open(meta_path) as handle:
            tags = json.load(handle).get("tags", [])
        name = os.path.basename(os.path.dirname(meta_path))
        if pattern == "all" or set(tags) & {"short", "medium"}:
            cases.append(name)
    return cases


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--build", default=os.path.join(ROOT, "build/flatten"))
    parser.add_argument("--all", action="store_true", help="also run the long cases")
    parser.add_argument("--seed", type=int, default=1)
    args = parser.parse_args()

    os.makedirs(args.build, exist_ok=True)
    results = []

    def record(name, passed, detail):
        results.append(passed)
        print(f"run: {'PASS' if passed else 'FAIL'} {name}: {detail}", flush=True)

    # Normal and length of single chords against the model
    norm_dir = os.path.join(args.build, "norm")
    os.makedirs(norm_dir, exist_ok=True)
    norm_binary = build(norm_dir, NORM_SOURCES, "chord_norm", top="norm_tb")
    vectors = os.path.join(norm_dir, "vectors.txt")
    made = subprocess.run([sys.executable, os.path.join(ROOT, "tb/unit/flatten/norm_vectors.py"), "--out", vectors,
                           "--seed", str(args.seed)], capture_output=True, text=True)
    if norm_binary is None or made.returncode != 0:
        record("chord_norm", False, "see norm/verilate.log" if norm_binary is None else made.stderr.strip()[-300:])
    else:
        for gap in (0, 40):
            passed, detail = run_norm(norm_binary, vectors, f"+seed={args.seed} +gap={gap}",
                                      os.path.join(norm_dir, f"norm_tb_gap{gap}.log"))
            record(f"chord_norm, {gap}% gaps", passed, detail)

        # The chord_norm testbench must reject a wrong expected length
        with open(vectors) as handle:
            lines = handle.read().splitlines()
        middle = len(lines) // 2
        lines[middle] = lines[middle][:-1] + ("0" if lines[middle][-1] != "0" else "1")
        broken = os.path.join(norm_dir, "broken.txt")
        with open(broken, "w") as handle:
            handle.write("\n".join(lines) + "\n")
        passed, detail = run_norm(norm_binary, broken, "+seed=2", os.path.join(norm_dir, "norm_tb_broken.log"))
        record("wrong expected length is caught", not passed, detail)

    binary = build(args.build, SOURCES, "flatten_lane")
    if binary is None:
        record("verilate", False, "see verilate.log")
        print(f"{results.count(True)} passed, {results.count(False)} failed")
        return 1

    # Model vectors of the cases
    environment = dict(os.environ, PYTHONPATH=os.path.join(ROOT, "model"))
    cases = case_list("all" if args.all else "quick")
    if not cases:
        record("cases", False, "no case found in tests/cases")
    for number, name in enumerate(cases):
        vectors = os.path.join(args.build, "vectors", name)
        made = subprocess.run([sys.executable, "-m", "sarria_model", "vectors",
                               os.path.join(ROOT, "tests/cases", name), "--out", vectors],
                              cwd=ROOT, env=environment, capture_output=True, text=True)
        if made.returncode != 0:
            record(name, False, "model vectors failed: " + made.stderr.strip()[-300:])
            continue
        settings = f"+seed={args.seed + number} +in_stall=30 +out_stall=30"
        passed, detail = simulate(binary, vectors, settings, os.path.join(vectors, "flatten_tb.log"))
        record(name, passed, detail)

    # Random piece streams with stalls, flushes and upsets
    for seed, curves, settings in RANDOM_RUNS:
        vectors = os.path.join(args.build, "random", f"seed{seed}")
        command = [sys.executable, os.path.join(ROOT, "tb/unit/flatten/random_pieces.py"),
                   "--out", vectors, "--seed", str(seed)] + (["--curves"] if curves else [])
        made = subprocess.run(command, capture_output=True, text=True)
        if made.returncode != 0:
            record(f"random seed {seed}", False, made.stderr.strip()[-300:])
            continue
        passed, detail = simulate(binary, vectors, f"+seed={seed} {settings}",
                                  os.path.join(vectors, "flatten_tb.log"))
        record(f"random seed {seed} {settings}", passed, detail)

    # Run one case with resets and flushes in Icarus, where an unknown control output is seen
    icarus_dir = os.path.join(args.build, "icarus")
    os.makedirs(icarus_dir, exist_ok=True)
    print("run: compiling flatten_lane in Icarus", flush=True)
    compiled = os.path.join(icarus_dir, "flatten_tb.vvp")
    try:
        made = subprocess.run(["iverilog", "-g2012", "-I" + os.path.join(ROOT, "rtl/lane"), "-s", "flatten_tb",
                               "-o", compiled] + SOURCES, cwd=ROOT, capture_output=True, text=True)
        failure = made.stderr.strip()[-300:] if made.returncode != 0 else None
    except FileNotFoundError:
        failure = "iverilog not found"
    vectors = os.path.join(args.build, "vectors", "curves")
    if failure is None and not os.path.isfile(os.path.join(vectors, "chords.hex")):
        failure = "no vectors of case curves"
    if failure is not None:
        record("four-state run", False, failure)
    else:
        passed, detail = simulate(compiled, vectors, "+seed=11 +reset_rate=50 +flush_rate=20",
                                  os.path.join(icarus_dir, "flatten_tb.log"), simulator=("vvp", "-n"))
        record("four-state run of curves with resets and flushes", passed, detail)

    # The testbench must reject a wrong expected record
    source = os.path.join(args.build, "random", "seed2")
    broken = os.path.join(args.build, "broken_vectors")
    os.makedirs(broken, exist_ok=True)
    shutil.copy(os.path.join(source, "pieces.hex"), broken)
    with open(os.path.join(source, "chords.hex")) as handle:
        lines = handle.read().splitlines()
    middle = len(lines) // 2
    lines[middle] = lines[middle][:-1] + ("0" if lines[middle][-1] != "0" else "1")
    with open(os.path.join(broken, "chords.hex"), "w") as handle:
        handle.write("\n".join(lines) + "\n")
    passed, detail = simulate(binary, broken, "+seed=7", os.path.join(broken, "flatten_tb.log"))
    record("wrong expected record is caught", not passed, detail)

    # The port check must reject a plain flop between the pointer voter and the stack address
    mutant_dir = os.path.join(args.build, "mutant")
    os.makedirs(mutant_dir, exist_ok=True)
    with open(os.path.join(ROOT, "rtl/lane/flatten_lane.sv")) as handle:
        text = handle.read()
    original = "assign stack_addr = STACK_AW'({stack_pointer, stack_word});"
    mutant = "always_ff @(posedge clk) stack_addr <= STACK_AW'({stack_pointer, stack_word});"
    if original not in text:
        record("address flop is caught", False, "stack address assignment not found")
    else:
        with open(os.path.join(mutant_dir, "flatten_lane.sv"), "w") as handle:
            handle.write(text.replace(original, mutant))
        sources = [os.path.join(mutant_dir, "flatten_lane.sv") if s.endswith("flatten_lane.sv")
                   else s for s in SOURCES]
        mutant_binary = build(mutant_dir, sources, "flatten_lane with a flop on the stack address")
        if mutant_binary is None:
            record("address flop is caught", False, "mutant did not build")
        else:
            passed, detail = simulate(mutant_binary, source, "+seed=8",
                                      os.path.join(mutant_dir, "flatten_tb.log"))
            with open(os.path.join(mutant_dir, "flatten_tb.log")) as handle:
                port_errors = handle.read().count("address")
            record("address flop is caught", not passed and port_errors > 0,
                   f"{port_errors} address errors reported")

    # The enable check must reject a write of word 2 by a quadratic, which leaves the output unchanged
    mutant_dir = os.path.join(args.build, "mutant_enable")
    os.makedirs(mutant_dir, exist_ok=True)
    original = "(state == EVAL3 && cubic)"
    if original not in text:
        record("quadratic write in EVAL3 is caught", False, "write enable decode not found")
    else:
        with open(os.path.join(mutant_dir, "flatten_lane.sv"), "w") as handle:
            handle.write(text.replace(original, "state == EVAL3"))
        sources = [os.path.join(mutant_dir, "flatten_lane.sv") if s.endswith("flatten_lane.sv")
                   else s for s in SOURCES]
        mutant_binary = build(mutant_dir, sources, "flatten_lane writing word 2 of a quadratic")
        if mutant_binary is None:
            record("quadratic write in EVAL3 is caught", False, "mutant did not build")
        else:
            passed, detail = simulate(mutant_binary, source, "+seed=9",
                                      os.path.join(mutant_dir, "flatten_tb.log"))
            with open(os.path.join(mutant_dir, "flatten_tb.log")) as handle:
                enable_errors = handle.read().count("stack enables")
            record("quadratic write in EVAL3 is caught", not passed and enable_errors > 0,
                   f"{enable_errors} enable errors reported")

    print(f"{results.count(True)} passed, {results.count(False)} failed")
    return 0 if all(results) else 1


if __name__ == "__main__":
    sys.exit(main())

#!/usr/bin/env python3
"""Synthesize tmr_reg and ram72 with synth_ecp5 and check the mapping."""

import json
import subprocess
import sys
from pathlib import Path

RTL = Path("rtl/common")
failures = 0


def report(ok, text):
    global failures
    print(("pass: " if ok else "FAIL: ") + text, flush=True)
    if not ok:
        failures += 1


def synthesize(name, top, sources, parameters, build):
    build.mkdir(parents=True, exist_ok=True)
    stat_file = build / f"{name}.json"
    log_file = build / f"{name}.log"
    stat_file.unlink(missing_ok=True)
    files = " ".join(str(RTL / f"{s}.sv") for s in sources)
    settings = " ".join(f"-G {k}={v}" for k, v in parameters.items())
    script = (f"read_slang -DSYNTHESIS --best-effort-hierarchy --top {top} {settings} {files}; "
              f"synth_ecp5 -top {top}; tee -q -o {stat_file} stat -json")
    print(f"synthesizing {name}", flush=True)
    result = subprocess.run(["yosys", "-q", "-l", str(log_file), "-p", script],
                            stdout=subprocess.DEVNULL, stderr=subprocess.STDOUT)
    report(result.returncode == 0, f"{name}: yosys exits cleanly (log {log_file})")
    if result.returncode != 0 or not stat_file.exists():
        return {}
    return json.loads(stat_file.read_text())["modules"]


def copies(modules, register):
    # Map copy index to flop count for the copy instances of one register
    found = {}
    for name, data in modules.items():
        for index in range(3):
            if name == f"\\tmr_copy${register}.copy{index}":
                found[index] = data.get("num_cells_by_type", {}).get("TRELLIS_FF", 0)
    return found


def copy_bits(modules, prefix):
    # Count the flops of copy 0 over every register of one instance
    return sum(data.get("num_cells_by_type", {}).get("TRELLIS_FF", 0) for name, data in modules.items()
               if name.startswith(f"\\tmr_copy${prefix}.") and name.endswith(".copy0"))


def main():
    build = Path(sys.argv[1]) if len(sys.argv) > 1 else Path("build/common/synth")
    tmr_sources = ["tmr_copy", "tmr_vote", "tmr_reg"]

    # Check that the three copies survive and hold every bit
    modules = synthesize("tmr_reg", "tmr_reg", tmr_sources, {"WIDTH": 8, "RESET": 165}, build)
    found = copies(modules, "tmr_reg")
    report(found == {0: 8, 1: 8, 2: 8}, f"tmr_reg WIDTH 8 keeps copies 0 to 2 with 8 flops each: {found}")

    # Check the block RAM mapping and the corrector and walker registers
    modules = synthesize("ram72", "ram72", tmr_sources + ["secded_enc", "secded_dec", "ram72"],
                         {"DEPTH": 512, "AW": 9}, build)
    top = modules.get("\\ram72", {}).get("num_cells_by_type", {})
    report(top.get("DP16KD", 0) == 2, f"ram72 DEPTH 512 maps to two DP16KD: {top.get('DP16KD', 0)}")
    for register, width in (("state_reg", 2), ("valid_reg", 3), ("walker_reg", 12)):
        found = copies(modules, f"ram72.{register}")
        report(found == {0: width, 1: width, 2: width},
               f"ram72 {register} keeps three copies of {width} flops: {found}")
    bits = copy_bits(modules, "ram72")
    report(bits == 17, f"ram72 DEPTH 512 triplicates 17 bits: {bits}")
    print(f"ram72 cells: {top}")

    # Check that eight banks of 1024 entries use the second port and four DP16KD per bank and word
    modules = synthesize("ram72_banks", "ram72", tmr_sources + ["secded_enc", "secded_dec", "ram72"],
                         {"DEPTH": 1024, "AW": 10, "WORDS": 2, "BANKS": 8}, build)
    top = modules.get("\\ram72", {}).get("num_cells_by_type", {})
    report(top.get("DP16KD", 0) == 64, f"ram72 DEPTH 1024 WORDS 2 BANKS 8 maps to 64 DP16KD: {top.get('DP16KD', 0)}")
    # A write-back port merged with the write port would add a multiplexer of about 75 LUT4 per array
    report(top.get("LUT4", 0) < 3000, f"ram72 DEPTH 1024 WORDS 2 BANKS 8 keeps two write ports, under 3,000 LUT4: "
           f"{top.get('LUT4', 0)}")
    for register, width in (("state_reg", 2), ("valid_reg", 4), ("walker_reg", 14), ("multiword.word_reg", 1),
                            ("banked.bank_reg", 3)):
        found = copies(modules, f"ram72.{register}")
        report(found == {0: width, 1: width, 2: width},
               f"ram72 banks {register} keeps three copies of {width} flops: {found}")
    bits = copy_bits(modules, "ram72")
    report(bits == 24, f"ram72 DEPTH 1024 WORDS 2 BANKS 8 triplicates 24 bits: {bits}")
    print(f"ram72 banks cells: {top}")

    print(f"{failures} failed checks")
    sys.exit(1 if failures else 0)


if __name__ == "__main__":
    main()

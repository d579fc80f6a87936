# sarria-vg stroke engine

A radiation-tolerant path flattening and stroking engine for the symbol
generator of a cockpit display, on an LFE5U-85F (grade 7, CABGA554). The
display computer sends a display list over an eight-lane LVDS link. The engine
stores it in a 72-bit synchronous SRAM, flattens curves to within a quarter
pixel, strokes them with joins, caps and dashes in parallel lanes, and sends
outline edges to the rasterizer over a second LVDS link, in display-list
order. Control state is triplicated, and every block RAM and the SRAM carry
64+8 SECDED codewords with scrubbing.

## Documents

| Document | Content |
|---|---|
| doc/specification.rst | formats, arithmetic, sequencing, protection, clocks, rates, lane count |
| doc/interface.rst | pins, register port, register map, links, SRAM, I/O timing |
| doc/design_review.rst | review findings, fixes and the tests that cover them |
| doc/protocol_models.rst | Murphi models of the frame handoff and the piece order |
| doc/model.rst | bit-exact model, geometry judge, case format |
| doc/testbench.rst | top-level testbench and its scenarios |
| doc/flow.rst, doc/pins.rst | build flow, checks, pin and bank plan |
| doc/units/ | one page per RTL unit, with its unit testbench |
| runs/ | records of runs that decided something |

## Test command

CI runs `.ci/run`, which checks the FPGA tools of the machine image, installs
what else it needs (pytest, and Debian packages if missing) and runs:

    make ci

`make ci` runs four chains side by side: lint then the pytest suite (model,
judge, cases); the top-level testbench on short frames at the pins; synthesis
of the whole design with the protection check, packing with the pin and clock
checks, then a sample of the fault-injection campaign; and the planted-bug
harness. On a clean clone of commit 2df783e with an empty HOME it took
13 minutes 12 seconds on this machine, the time of its longest chain: lint
9 s and pytest 68 s; top-level testbench 286 s; synthesis 322 s, pack 42 s
and the injection sample 131 s; planted bugs 791 s (five caught).

Other targets, run outside CI: `make rate` (full-length rate runs at the
pins), `make inject` (the whole fault-injection campaign), `make area` (each
unit against the area plan), `make pnr` and `make pnr-seeds` (place and route,
committed seed 1 and seeds 2 to 4), `make bitstream`, `make model` (Murphi
models; `make -C model/murphi deps` installs rumur), `make ooc OOC_TOP=<unit>`
(one unit out of context), and the unit testbenches (`make -f
tb/unit/<unit>/Makefile`, `python3 tb/unit/flatten/run.py`, `python3
tb/unit/stroke/run_lane.py`, `python3 tb/unit/engine/run_all.py`).

## Status

The design has eight lane pairs. Synthesis, rate and fault-injection figures
come from the RTL of commit b55ed96, which later commits change only in
documents, scripts and test targets. Each line names its run record.

| Item | State |
|---|---|
| Specification, interface document, review table | written; review rows V1 to V4 and W1 to W5 of the area revision name their covering tests |
| Murphi models | pass (runs/murphi.rst): piece order with the chord buffer, flattening-lane lengths and range pieces in 5 configurations (largest 876,156 states), frame handoff in 2 |
| Bit-exact model and geometry judge | pass on every case, with the range split and the chord-buffer piece bound; cut-independent, ranges included, except the three specified constructions |
| RTL of every unit | built; each unit passes its own testbench against the model's vectors |
| Top-level testbench at the pins | 85 passed, 0 failed in CI: every short case and the error, reset, handoff, glyph, watchdog, frame time limit, sequence mismatch, PLL loss, fill and counter scenarios (doc/testbench.rst) |
| Rate of 24 M edges/s and 14 ms | met on all seven full-length loads at the pins: 29.1 to 29.8 M edges/s, latency 0.57 to 11.27 ms (runs/rate.rst) |
| Area | 81,916 LUT positions (97.9%), 49,963 flops (59.7%), 178 of 208 DP16KD, 72 MULT18X18D; the plan's 75% is not met (runs/area_plan.rst) |
| Protection check on the netlist | passes; the three remaining findings are the single output registers of the SRAM address and control pins (tests/known/check_tmr.txt) |
| Fault injection | every one of the 16,539 triplicated flops and every bit 0 to 71 in all 22 ram72 instances and the SRAM masked; double-bit errors detected except in the output link buffer (runs/inject.rst) |
| Place and route at full size | not routed at eight lanes (runs/area_plan.rst, runs/pnr_eight_lanes.rst); the four-lane design of commit ddca802 routed with the three region sets and passed the region check (runs/pnr_regions.rst) |
| Line coverage, netlist smoke test, four-state run of the whole design | not run |

## Known issues

Each is open, with its reason.

1. **Area above the plan.** The eight-lane design packs into 97.9% of the LUT
   positions against the 75% of the plan; every unit but the SRAM controller
   is over its budget, the stroker lane most (4,034 against 2,600, each of
   eight). The flops, at 59.7%, meet theirs. The 2,100 positions for the
   later change to the stroker lanes are not available. Causes and the
   savings made are in runs/area_plan.rst.
2. **No routed eight-lane design.** At 97.2% a place and route without
   regions placed but did not route (router2 still had 126,354 overused wires
   after four iterations). With the three region sets of 4-column stripes the
   static placer did not legalize in 35 minutes, while the heap placer placed
   and legalized them in 777 s; its routing had not started when the session
   ended, and the flow's present setting (2-column stripes, static placer for
   both placements) has not been run at eight lanes
   (runs/pnr_eight_lanes.rst). Seeds 2 to 4, the routed crossing and
   region checks of the eight-lane design, hold, and the bitstream have not
   been run.
3. **Out-of-context timing below the third of margin**: `lane_merge` 96.0 MHz
   against 100 (its paths run inside `ram72`'s banked write-back), `dispatch`
   100.3 MHz at seed 1 and 93.4 MHz at seed 2, the output link core 116.9 MHz
   against 133 (a path through `ram72`'s write multiplexer and encoder). Each
   meets its own clock out of context.
4. **Output link buffer double-bit errors are not counted.** The sender ends
   the frame invalid, but `UNCORRECTABLE_ERRORS`, the `STATUS` flag and status
   pin 2 stay unchanged, against doc/interface.rst (runs/inject.rst).
5. **A lane buffer double-bit error lets one wrong edge out** before the frame
   is aborted, which the interface document allows for an invalid frame.
6. **Single flops at the pins.** The output register of each SRAM address and
   control pin stays single, so its upset during a list write misplaces one
   word unseen (review row V4, residual), and an upset in the SRAM clock's
   output register can shift the SRAM pipeline unseen (specification,
   section "Single flops"). Folding the address into the check bits would
   detect both and is not built. The voter in front of each SRAM pin is not
   in the SRAM timing budget of doc/interface.rst.
7. **Memory protection by read port saves area only where banks share an
   instance.** A single 512-word memory costs 504 positions against 455 in
   the first `ram72` (review row W1). A word corrected on a functional read
   stays in error until the walker passes.
8. **Cut dependence and slivers.** Three sub-1/32-pixel constructions make
   the output depend on where a path is cut, and wide degenerate joins can
   round into slivers of small positive area (specification, sections
   "Pieces and lanes" and "Outline edges").
9. **Protocol model gaps.** The RTL decides `WITHDRAW` against the copy
   request in the engine domain, which the frame-handoff model checks for
   safety only; the piece-order model leaves out first pieces and ranges in
   its two largest configurations and holds one start and one length per
   lane where the RTL has two (doc/protocol_models.rst).
10. **Line coverage, the netlist smoke test and a four-state Icarus run of the
    whole design** have not been run. The flattening lane's unit testbench
    has its own four-state Icarus run.
11. **I/O budgets use assumed figures** (doc/interface.rst, section "I/O
    timing"), and the phase conventions of the SRAM clock and the forwarded
    TX clock are unverified on a device.
12. **Limits of the campaigns and runs.** Fault injection upsets each flop
    once at one moment, leaves out LUT RAM, FIFO storage and datapath flops,
    and runs no glyph frames, resets or link loss. The rate runs use one set
    of board clock offsets and render no back-to-back frames. The resets of
    link_tx, sram and engine are reached from the pins some cycles after they
    end, not in their first cycle, and `withdraw_race` never reaches the case
    in which `WITHDRAW` wins (doc/testbench.rst).
13. **Register read margin.** A counter read takes up to 14 engine clocks
    against about 20 reg clocks that the first word of a QSPI read burst
    allows at 10 MHz; the top-level testbench measured 15.

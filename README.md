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
harness. On a clean clone of commit 5194262 with an empty HOME it took
9 minutes 44 seconds, the time of its longest chain: lint 18 s and pytest
62 s; top-level testbench 429 s; synthesis 250 s, pack 29 s and the
injection sample 122 s; planted bugs 580 s (five caught), which synthesize
the design twice.

Other targets, run outside CI: `make rate` (full-length rate runs at the
pins), `make inject` (the whole fault-injection campaign), `make area` (each
unit against the area plan), `make pnr` and `make pnr-seeds` (place and route,
committed seed 1 and seeds 2 to 4), `make bitstream`, `make model` (Murphi
models; `make -C model/murphi deps` installs rumur), `make ooc OOC_TOP=<unit>`
(one unit out of context), and the unit testbenches (`make -f
tb/unit/<unit>/Makefile`, `python3 tb/unit/flatten/run.py`, `python3
tb/unit/stroke/run_lane.py`, `python3 tb/unit/engine/run_all.py`).

## Status

The design has eight lane pairs. Synthesis, rate, fault-injection and
top-level testbench figures come from the RTL of commit 21990f7, which later
commits change only in unit and top-level tests, documents, run records and
the README. The flow
synthesizes without wide-LUT multiplexers. Each line names its run record.

| Item | State |
|---|---|
| Specification, interface document, review table | written; review rows V1 to V4 and W1 to W5 of the area revision and X1 to X5 of the domain-reset counts review name their covering tests |
| Murphi models | pass (runs/murphi.rst): piece order with the chord buffer, flattening-lane lengths and range pieces in 5 configurations (largest 876,156 states), frame handoff in 2 |
| Bit-exact model and geometry judge | pass on every case, with the range split and the chord-buffer piece bound; cut-independent, ranges included, except the three specified constructions |
| RTL of every unit | built; each unit passes its own testbench against the model's vectors |
| Top-level testbench at the pins | 96 passed, 0 failed: every short case and the error, reset, handoff, glyph, watchdog, frame time limit, sequence mismatch, PLL loss, fill and counter scenarios, event counts across domain resets, poisoned-list counts, lists lost at an sram or link_rx reset after an engine reset, lists and glyph loads sent just after an engine reset, status spacing across a link_tx reset, SRAM pin registers and the undriven reset pin (doc/testbench.rst, runs/header_counts.rst, runs/engine_reset_link_view.rst) |
| Rate of 24 M edges/s and 14 ms | met on all seven full-length loads at the pins: 29.1 to 29.8 M edges/s, latency 0.57 to 11.27 ms, the same on commits 9f47ce4, 8f30964, 8f17508, f9b9613, ce14e2d, bc0a973, 5802f74 and 21990f7 (runs/rate.rst) |
| Area | 73,682 LUT positions (88.1%), 49,161 flops (58.8%), 180 of 208 DP16KD, 72 MULT18X18D, packed by `make pack-check`; the plan's 75% is not met after three rounds of savings, the flops' 75% is (runs/area_plan.rst, runs/header_counts.rst) |
| Out-of-context timing of the units | the lanes, merge and dispatch meet their targets without wide-LUT multiplexers, and `frame_ctrl` (106.99, 99.36 and 103.87 MHz against 100) and the input link core on two of three seeds; the output link core (117 to 129 MHz against 133) misses its target since synthesis left out wide-LUT multiplexers (runs/ooc_units.rst, runs/engine_reset_link_view.rst) |
| Protection check on the netlist | passes; the three remaining findings are the single I/O-cell registers of the SRAM address and control pins (tests/known/check_tmr.txt) |
| SRAM pin registers | every address, control, data output, output enable and data input register is in its pin's IOLOGIC, which the pack check requires; a reduced top routed at the committed pins has 2.24 ns or more of setup slack into them (runs/sram_io_registers.rst) |
| Fault injection | every one of the 16,413 triplicated flops and every bit 0 to 71 in all 22 ram72 instances and the SRAM masked; every double upset detected and counted (runs/inject.rst) |
| Place and route at full size | the eight-lane design places with the three region sets (2-column stripes, static placer, synthesis without wide-LUT multiplexers), but router2 did not converge on any of its runs, the last on commit 8f30964, so no routed eight-lane result exists (runs/pnr_eight_lanes.rst); the four-lane design of commit ddca802 routed with the regions and passed the region check (runs/pnr_regions.rst) |
| Line coverage, netlist smoke test, four-state run of the whole design | not run |

## Known issues

Each is open, with its reason.

1. **Area above the plan, missed by three attempts.** The eight-lane design
   packs into 73,682 LUT positions (88.1%, commit 21990f7) against the 75%
   of the plan (10,952 positions over). Three rounds of savings took it from
   110% to 97.9% (commit b55ed96), 87.8% (commit 9f47ce4) and, with the
   stroker lane's shared cross pair (commit ef1767d, 60 positions a lane),
   to 73,631 (88.0%) on commit 8f17508; the header counts of commits f9b9613
   to 5802f74 added 61. Before packing, the stroker lane (3,661 against
   2,600, each of eight), fetch and dispatch (4,755 against 3,000), the
   register port and frame control (4,884 against 4,000), both links (2,697
   against 2,300, 2,559 against 2,000) and the merge (4,124 against 4,000)
   remain over their budgets; the flattening lane and the SRAM controller
   are within theirs. The flops, at 58.8%, meet theirs. The 2,100 positions for
   the later change to the stroker lanes are not available. Causes are in
   runs/area_plan.rst and runs/ooc_stroke_third_round.rst.
2. **No routed eight-lane design.** At 88% of the LUT positions the design
   places with the three region sets, but router2 does not converge: on
   commit 9f47ce4 its overuse fell to about 53,000 wires after six
   iterations and then rose on seeds 1 and 2, and on commit 8f30964 it
   turned at about 74,000 after five (seed 1); heap placements stay above
   100,000. Routed frequencies, hold, the routed region and crossing checks
   and the bitstream therefore do not exist for eight lanes, so the changes
   of commits 46e3aad, 8f30964, 8f17508, f9b9613 to 5802f74 and 978c8af to 21990f7 are in the RTL,
   the netlist and the packed design but in no routed layout. The placement estimates put
   the engine clock at 38.4 MHz against 75 (runs/pnr_eight_lanes.rst). The
   cause is the density, so the design must come down toward the plan's 75%.
3. **Out-of-context timing.** Synthesized without wide-LUT multiplexers, as
   the flow now does, the output link core reaches 117 to 129 MHz against
   133 (runs/ooc_units.rst); it met its target with wide-LUT multiplexers.
   `frame_ctrl` reaches 106.99, 99.36 and 103.87 MHz against 100 on seeds
   1 to 3 (commit 21990f7, runs/engine_reset_link_view.rst), so it misses
   on seed 2 by 0.6%, through the request take into the header counts. The input link core reaches 139.6, 128.5 and 137.7 MHz
   against 133 on seeds 1 to 3 (commit ce14e2d; 137.7, 136.4 and 128.6 on
   commit e4fd6c2). The lanes, the merge (102.4 MHz) and dispatch
   (101.5 MHz) meet theirs without them, the merge and dispatch with little
   margin (seed 1 only). The register port's reg
   clock fell from 108 to 95.7 and 86.5 MHz on seeds 1 and 2, still above its
   67 MHz target.
4. **Repeated error reports and unrepairable words.** The scrub walker
   reports an uncorrectable word at every pass until a write replaces it, so
   a double upset in a word that is never written again (free space of a
   buffer, or the zero word 256 of the shadow style table) keeps raising
   `UNCORRECTABLE_ERRORS` and sets the `STATUS` flag again after each clear.
   A double upset in the shadow table's zero word also makes every copy of
   a style group that the host has not written since reset uncorrectable,
   so those frames abort with cause 2 until the device is reconfigured.
5. **A lane buffer double-bit error lets one wrong edge out** before the frame
   is aborted, which the interface document allows for an invalid frame.
6. **Single flops at the pins.** The output register of each SRAM address and
   control pin, now in its I/O cell, stays single, so its upset during a list write misplaces one
   word unseen (review row V4, residual), and an upset in the SRAM clock's
   output register can shift the SRAM pipeline unseen (specification,
   section "Single flops"). Folding the address into the check bits would
   detect both and is not built.
7. **Memory protection by read port saves area only where banks share an
   instance.** A single 512-word memory costs 513 positions before packing
   against 455 in the first `ram72` (review row W1). A word corrected on a
   functional read stays in error until the walker passes. A write-back
   through the second port of a 1,024-deep memory waits while the writer
   writes an address of the same parity; that the wait ends rests on the
   writers' address patterns, which no proof or assertion covers.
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
13. **Register read margin.** A counter read takes up to 14 engine clocks,
    and the slowest register read up to 17 reg clocks in `tb_reg_port` (15
    before the third synchronizer stage of `fifo_async`), against the 20 reg
    clocks that the first word of a QSPI read burst allows at 10 MHz and the
    register port's 19-clock answer timeout.
14. **Stale normalizer testbench.** `tb/unit/stroke/run_norm.py` and
    `tb_chord_norm.sv` do not build against the present ports of
    `chord_norm`, which moved to the flattening lane; the flattening lane's
    `norm_tb` tests `chord_norm` (103,736 chords). Neither is in CI.
15. **Assumptions checked only in simulation.** The stroker lane takes its
    vertex base from two point registers, which relies on every chord of a
    piece starting where the previous one ended; a simulation assertion
    checks it in the unit and top-level runs. An SRAM reset in the middle of
    a glyph now ends the glyph early in fetch; no test covers that case,
    whose output the flush discards.
16. **Crossing rules that no simulation shows.** A simulator gives each
    signal one value at a clock edge, so no test shows two flops resolving
    one asynchronous edge differently, which the single header decision of
    link_rx and the synchronized reset views of `fifo_async` exist to
    prevent. The tests check instead that the handshakes change only at
    their own clock edges. The third stage of the write pointer in
    `fifo_async` rests on the argument in doc/units/common.rst alone, and no
    mutant removes it, since no testbench could catch one.
17. **A link loss inside an engine reset is not counted.** An input link
    loss whose fall comes while the engine is in reset is not added to
    `LINK_LOSSES`, while lists lost then are held and counted once the reset
    ends (doc/units/ctrl.rst, section "Link monitor and timers"). A link
    still down when the reset ends is read as down, so lists completed
    then are poisoned and the output stays invalid. Only the count is
    missing.

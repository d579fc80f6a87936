Third area round on the stroker lane
====================================

The stroker lane was synthesized out of context with the present flow
(``make ooc OOC_TOP=stroke_lane SEED=<n>``, without wide-LUT multiplexers,
static placer, 100 MHz) before and after the change. Positions before packing
come from ``tb/unit/stroke/area.py`` (LUT4, two per CCU2C, four per
TRELLIS_DPR16X4), and the packed count is nextpnr's TRELLIS_COMB. Tools:
Yosys 0.69, nextpnr 0.11.1.

Cause
-----

The split by instance and by cone of the unchanged lane gave these main
shares of its 3,721 positions:

.. list-table::
   :header-rows: 1
   :widths: 50 15 35

   * - Part
     - Positions
     - Note
   * - ``ram72`` (1,024 x 2 words, one bank)
     - 743
     - four check-bit networks, corrector, two-word rotation
   * - sequencer state (68 one-hot bits) and its next-state logic
     - 244
     - charged to ``state_reg`` alone
   * - arc table ``stroke_arc_rom``
     - 238
     - 34 six-input bits at seven LUT4 each
   * - divider (``div_low``, ``div_rem``, ``div_divisor``)
     - 239
     - position adder, miter numerator, 31-bit source multiplexer
   * - dash walk (rests, period, position, ownership tests)
     - about 340
     - nine adders and their load multiplexers
   * - vertex stage (selects, operands, two adders per coordinate)
     - about 320
     - saturating sums of three operands

The mean normal of the miter had two 19-bit adders of its own, while the cross
pair sits idle between the dot product and the next search, and the divider
chose between the two scale products with a 31-bit multiplexer although the
first product is no longer needed once the x division is loaded. These were
the only adders and multiplexers found that a schedule could share without a
cycle. The walk position was 21 bits wide, where a split segment needs 19.

Fix
---

The cross pair now adds the normals in CHORD3 and CHORD4, with the unused
operand of each product set to one by a synchronous set, and the halved sums
are shifted into two plain registers three cycles later. The join decision is
kept at CHORD5 for the dashed path, because the sums replace the dot product
at the cross pair's output. The scale pair forms the y product on its first
multiplier during the x division, so the divider has a single source. The
walk position, the chord end and the block tests are 19 bits wide. Simulation
assertions compare both mean normals with the sums of the join's normals where
they are used.

Result
------

.. list-table::
   :header-rows: 1
   :widths: 34 14 14 12 26

   * - Lane
     - Positions
     - TRELLIS_COMB
     - Flops
     - Fmax, seeds 1 and 2
   * - before
     - 3,721
     - 3,907
     - 2,621
     - 111.82, 112.20 MHz
   * - normal sums on the cross pair, one miter multiplier
     - 3,664
     - 3,842
     - 2,662
     - 102.21, 109.52 MHz
   * - and the 19-bit walk position
     - 3,661
     - 3,839
     - 2,658
     - 107.91, 111.72 MHz

Lines from the final seed 1 run::

    Info:           TRELLIS_COMB:    3839/  83640     4%
    check_tmr: 27 triplicated registers, 720 flops in copies (240 protected bits, 0 of them unused), 1938 plain flops
    check_timing: clk    engine out of context      107.91 MHz against  100.00 MHz, met

The 240 protected bits, the eight DP16KD and the eight MULT18X18D are
unchanged. The lane's cycles are unchanged (``dashed_lines`` 8.15,
``dashed_arcs`` 10.39, ``long_paths`` 1.95, ``rate_dotted_circles`` 11.18
cycles per edge). The seed 1 critical path after the first change ran from
the vertex stage's flags through the end-of-piece wait, as in earlier builds,
and is about 75% routing. The saving of 68 packed positions is 544 over eight
lanes, and the lane stays 1,061 positions above its budget.

Options measured and left out
-----------------------------

* A ``ram72`` of 2,048 single words (the same eight DP16KD) takes 412
  positions alone against 606 for 1,024 double words, because two check-bit
  networks and the word rotation go. A record would then take two writes and
  two reads, which costs a 64-bit write multiplexer in the lane (about 64
  LUT4) and a cycle for the first record of every piece.
* The arc table with wide-LUT multiplexers takes about 136 positions against
  238, but the flow leaves them out for the placer (doc/flow.rst).
* Swapping the dot product's operands from the b side to the a side of the
  cross pair moves a multiplexer input from one port to the other and saves
  nothing.

Checks run on the final RTL: ``python3 tb/unit/stroke/run_lane.py`` (61
runs passed, 0 failed), ``make lint`` (passed), ``make test`` (160 passed,
22 skipped, 1 expected failure), ``make sim`` (85 passed, 0 failed) and the
rate cases with ``--tags rate --stall 0`` (14 passed, every rate as listed
in the stroker lane document). The eight-lane design was not
synthesized, packed or routed again, and fault injection was not run.

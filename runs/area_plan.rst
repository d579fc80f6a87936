Area of the eight-lane design against the plan
==============================================

The specification's area plan (section "Area plan") gives each unit a budget
in LUT positions after packing. ``make area`` counts each unit's positions in
the synthesized netlist (LUT4 cells, two per CCU2C, four per 16x4 LUT RAM,
with the flops of its ``tmr_copy`` instances) by hierarchical name, using
``scripts/unit_area.py``. Lanes are given per instance. The first build is
the four-lane netlist of commit ddca802, synthesized whole. The eight-lane
figures are from the netlist of commit b55ed96, synthesized with each lane
once (doc/flow.rst), and packed with ``nextpnr-ecp5 --pack-only``.

Per unit
--------

.. list-table::
   :header-rows: 1

   * - Unit
     - Budget
     - First build
     - Eight lanes
     - Flops, first build
     - Flops, eight lanes
   * - flattening lane (each of 8)
     - 2,800
     - 3,221
     - 2,820
     - 3,413
     - 1,323
   * - stroker lane (each of 8)
     - 2,600
     - 3,579
     - 4,034
     - 2,935
     - 2,701
   * - merge
     - 4,000
     - 5,714 (four lanes)
     - 4,498
     - 3,630
     - 3,096
   * - fetch, dispatch, dash chain
     - 3,000
     - 4,865 (four lanes)
     - 5,642
     - 2,328
     - 4,991
   * - SRAM controller
     - 2,500
     - 1,793
     - 1,879
     - 2,225
     - 2,197
   * - input link
     - 2,300
     - 5,153
     - 2,683
     - 2,879
     - 1,537
   * - output link
     - 2,000
     - 3,944
     - 2,842
     - 2,331
     - 1,559
   * - register port, frame control, counters, resets
     - 4,000
     - 6,368
     - 5,402
     - 5,115
     - 4,391

The sums before packing are 55,039 positions (four lanes, first build) and
77,778 positions (eight lanes). Packed, the eight-lane design takes::

    TRELLIS_COMB   81916 of 83640   97.9%
    TRELLIS_FF     49963 of 83640   59.7%
    DP16KD           178 of   208   85.6%
    MULT18X18D        72 of   156   46.2%
    TRELLIS_IO       129 of   365   35.3%

Causes of the remaining overruns
--------------------------------

The design fits the device but not the plan: 97.9% of the LUT positions
against 75%, while the flops, at 59.7%, meet their 75%. The eight-lane first
build needed 92,497 positions (110%), so 10,581 were saved while the chord
buffers, the range split and the registered interfaces were added. Every unit
but the SRAM controller is over its budget.

* The stroker lane (4,034 against 2,600) is the largest overrun, 11,472
  positions over eight lanes. Its own datapath around eight multipliers
  takes about 3,000, spread over many registers (the largest: the sequencer
  state 271, the dash divider 226, the dash period 110), and its ram72 with
  the chord buffer and the style table about 800. The range split added 377
  per lane. A binary sequencer cost 374 more positions than the one-hot one
  and was not kept.
* The flattening lane (2,820 against 2,800) is close. Its normalizer went
  from 1,015 positions and 2,054 flops to 761 and 190, and its seed table
  (293) is the largest piece left.
* Fetch, dispatch and dash chain (5,642 against 3,000): dispatch keeps its
  eight lane queues and the style table in one ram72 of three words, and the
  chord-count bound and the range estimate add about 1,000.
* The register port, frame control and counters (5,402 against 4,000): the
  shadow style table with its read-modify-write, the counter RAM and the 64
  triplicated cleared-style flags.
* The links (2,683 and 2,842 against 2,300 and 2,000) halved, but keep
  per-lane deskew, 8b/10b and serializer state for eight lanes each.
* Protection by read port pays off only where an instance has several banks
  (the merge's lane buffers: 2,322 positions against about 7,400). A single
  memory of 512 words costs 504 positions in the new ram72 against 455 in
  the first one, because its syndrome check, corrector and write-back
  multiplexer are not shared (review row W1).

A place and route without regions of the netlist of an earlier state of the
tree (81,331 positions, 97.2%, before the range split) placed with the heap
placer in 12.3 minutes, but router2 still had 126,354 overused wires after
four iterations (123,699 after the third), and the run was stopped after
about 25 minutes of routing. The 2,100 positions kept for the later
change to the stroker lanes are not available.

Area of the eight-lane design against the plan
==============================================

The specification's area plan (section "Area plan") gives each unit a budget
in LUT positions after packing. ``make area`` counts each unit's positions in
the synthesized netlist (LUT4 cells, two per CCU2C, four per 16x4 LUT RAM,
with the flops of its ``tmr_copy`` instances) by hierarchical name, using
``scripts/unit_area.py``. Lanes are given per instance. The first build is
the four-lane netlist of commit ddca802, synthesized whole. The eight-lane
figures are from the netlists of commits b55ed96 and 9f47ce4, synthesized
with each lane once (doc/flow.rst), and packed with ``nextpnr-ecp5
--pack-only``.

Per unit
--------

.. list-table::
   :header-rows: 1

   * - Unit
     - Budget
     - First build
     - b55ed96
     - 9f47ce4
     - Flops, b55ed96
     - Flops, 9f47ce4
   * - flattening lane (each of 8)
     - 2,800
     - 3,221
     - 2,820
     - 2,508
     - 1,323
     - 1,313
   * - stroker lane (each of 8)
     - 2,600
     - 3,579
     - 4,034
     - 3,641
     - 2,701
     - 2,621
   * - merge
     - 4,000
     - 5,714 (four lanes)
     - 4,498
     - 3,954
     - 3,096
     - 2,848
   * - fetch, dispatch, dash chain
     - 3,000
     - 4,865 (four lanes)
     - 5,642
     - 4,749
     - 4,991
     - 4,726
   * - SRAM controller
     - 2,500
     - 1,793
     - 1,879
     - 1,910
     - 2,197
     - 2,197
   * - input link
     - 2,300
     - 5,153
     - 2,683
     - 2,500
     - 1,537
     - 1,529
   * - output link
     - 2,000
     - 3,944
     - 2,842
     - 2,474
     - 1,559
     - 1,537
   * - register port, frame control, counters, resets
     - 4,000
     - 6,368
     - 5,402
     - 4,961
     - 4,391
     - 4,252

The sums before packing are 55,039 positions (four lanes, first build),
77,778 (b55ed96) and 69,740 (9f47ce4). Packed, the design of commit 9f47ce4
takes::

    TRELLIS_COMB   73452 of 83640   87.8%
    TRELLIS_FF     48561 of 83640   58.1%
    DP16KD           180 of   208   86.5%
    MULT18X18D        72 of   156   46.2%
    TRELLIS_IO       129 of   365   35.3%

against 81,916 (97.9%) and 49,963 flops for b55ed96.

Second round
------------

The second round took 8,464 packed positions out without removing a
function, a protected bit class or a cycle from the per-edge path of a lane.
Each unit was measured out of context before and after its change, against
the same ``ram72``:

.. list-table::
   :header-rows: 1
   :widths: 26 14 14 46

   * - Unit, out of context
     - Before
     - After
     - Main savings
   * - ``flatten_lane``
     - 2,970
     - 2,676
     - nodes split in place (three 48-bit midpoint adders and the SPLIT
       state gone), stack enables decoded from the voted state
   * - ``stroke_lane``
     - 4,034
     - 3,708
     - walk accumulated in the period register, one divider pass, two base
       point registers, rounding on the vertex adders' carries, synchronous
       clears
   * - ``lane_merge``
     - 5,018
     - 4,319
     - only the used fields of a lane buffer entry staged
   * - ``ram72`` (512 x 1)
     - 578
     - 523
     - check bits from shared XOR groups, one LUT for two rows (every shape
       55 to 394 smaller)
   * - ``dispatch``
     - 3,759
     - 3,254
     - chord count from the range estimate's leg steps, one event register
   * - ``reg_port``
     - 3,290
     - 2,497
     - registered shadow write word, cleared flags per group of four styles
   * - link cores (rx, tx)
     - 2,968, 3,101
     - 2,744, 2,906
     - CRC trees on state XOR data, output buffer 1,024 deep

The figures of the table above ``Second round`` count positions before
packing, which is about 5% below the packed count.

Without wide-LUT multiplexers
-----------------------------

The static placer's legaliser did not finish on the netlist of commit
9f47ce4 (runs/pnr_eight_lanes.rst), and the flow now synthesizes with
``-nowidelut``. The same RTL then takes 74,055 packed positions (88.5%,
603 more) and the same 48,561 flops. Per unit, before packing:

.. list-table::
   :header-rows: 1

   * - Unit
     - Budget
     - With PFU multiplexers
     - Without
   * - flattening lane (each of 8)
     - 2,800
     - 2,508
     - 2,489
   * - stroker lane (each of 8)
     - 2,600
     - 3,641
     - 3,721
   * - merge
     - 4,000
     - 3,954
     - 4,107
   * - fetch, dispatch, dash chain
     - 3,000
     - 4,749
     - 4,774
   * - SRAM controller
     - 2,500
     - 1,910
     - 1,831
   * - input link
     - 2,300
     - 2,500
     - 2,677
   * - output link
     - 2,000
     - 2,474
     - 2,549
   * - register port, frame control, counters, resets
     - 4,000
     - 4,961
     - 4,709
   * - sum
     - 61,000
     - 69,740
     - 70,327

The merge is 107 positions over its budget in this form.

Third round and the domain-reset changes
----------------------------------------

Commit 8f17508 adds the stroker lane's shared cross pair (third round), the
SRAM pin registers in the I/O cells (167 flops leave the fabric) and the
link and poisoned-list counting (+116 positions and +135 flops before
packing). ``make synth area pack-check`` on it gives 73,631 packed LUT
positions (88.0%) and 48,828 flops (58.4%). Per unit, before packing:

.. list-table::
   :header-rows: 1

   * - Unit
     - Budget
     - Commit 9f47ce4
     - Commit 8f17508
   * - flattening lane (each of 8)
     - 2,800
     - 2,489
     - 2,489
   * - stroker lane (each of 8)
     - 2,600
     - 3,721
     - 3,661
   * - merge
     - 4,000
     - 4,107
     - 4,110
   * - fetch, dispatch, dash chain
     - 3,000
     - 4,774
     - 4,775
   * - SRAM controller
     - 2,500
     - 1,831
     - 1,842
   * - input link
     - 2,300
     - 2,677
     - 2,693
   * - output link
     - 2,000
     - 2,549
     - 2,533
   * - register port, frame control, counters, resets
     - 4,000
     - 4,709
     - 4,854
   * - sum
     - 61,000
     - 70,327
     - 70,007

The plan's 75% (62,730 positions) is missed by 10,901 after three rounds of
savings, and stays in the README's known issues with this figure.

Causes of the remaining overruns
--------------------------------

The design fits the device but not the plan: 87.8% of the LUT positions
against 75% (10,752 positions over), while the flops, at 58.1%, meet their
75%. The eight-lane first build needed 92,497 positions (110%). Attempts so
far: the protection by read port and the registered interfaces of commit
b55ed96 (to 97.9%), and the second round above (to 87.8%). The flattening
lane, the merge and the SRAM controller are now within their budgets.

* The stroker lane (3,641 against 2,600) is the largest overrun, 8,328
  positions over eight lanes. Its memory instance (1,024 x 2 words, chord
  buffer and style table) takes 790 to 840, and its datapath around eight
  multipliers the rest. Each of its 221 triplicated bits costs a voter and,
  where it is held, a hold multiplexer, because the copies feed back through
  the voter so that an upset copy is rewritten at the next edge; a clock
  enable on the copies would save the multiplexers but let an upset stay in
  a held copy. A third attempt (runs/ooc_stroke_third_round.rst) moved the
  mean normal's sums onto the cross pair and both miter products onto one
  multiplier, and took the lane out of context from 3,721 to 3,661 positions
  before packing (3,907 to 3,839 packed), still 1,061 over.
* Fetch, dispatch and dash chain (4,749 against 3,000): the three-word
  ``ram72`` of the lane queues and style table (about 800), the voted
  pointers and sequencer, and the record multiplexer (about 390). A record
  needs 140 bits, so a two-word entry is not possible.
* The register port, frame control and counters (4,961 against 4,000): the
  style table and counter RAMs (about 580 and 560, mostly corrector,
  encoders and walker), the counter accumulators and update sequence (about
  450), the copy's decoder and encoder (about 300), four crossing FIFOs
  (320), the QSPI target (250), the frame timers and heartbeat (230) and the
  buffer protocol (about 300).
* The links (2,500 and 2,474 against 2,300 and 2,000) keep per-lane
  deskew, 8b/10b and serializer state for eight lanes each.
* Each ``ram72`` carries its own syndrome checks, corrector, encoders and
  walker. A single memory of 512 words costs 513 positions before packing
  (review row W1).

The 2,100 positions kept for the later change to the stroker lanes (review
row V1) are not available.

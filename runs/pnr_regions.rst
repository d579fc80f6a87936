Region sets on the four-lane design
===================================

The first routed run of the four-lane design had no region constraints,
because no placement with the stripes could be routed (runs/pnr_first.rst).
These runs find a stripe width and placer setting with which the design
places with its three region sets and router2 finishes. They use the netlist
of that record (commit ddca802, 57,895 LUT positions or 69%, 43,900 flops of
which 12,450 sit in 1,374 ``tmr_copy`` instances). Tools: nextpnr 0.11.1, one
thread per run, up to four runs side by side on a machine that carried other
work (load average 4 to 38 on 15 cores).

Result
------

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * -
     - Before
     - Interim
     - After
   * - first run (no regions)
     - heap
     - heap
     - static
   * - second run
     - heap, router1
     - static, copies bound, router2
     - static, copies bound, router2
   * - stripes
     - 4 columns from column 0
     - 4 columns from column 2
     - 2 columns from column 2
   * - wirelength after placement
     - 586,791
     - 456,232
     - 391,249
   * - copies moved back by ``pre_route.py``
     - 99
     - 64
     - 106
   * - routing
     - not finished
     - not finished (overuse 6 at iteration 112, then rising)
     - finished at iteration 161
   * - region check on the routed netlist
     - not run
     - not run
     - PASS, 4,150 flops in each set

Without regions the static placer reaches a wirelength of 353,097 on the same
seed, so the regions now cost 11%. The interim row is the flow of commit
c7bde68.

Causes and fixes
----------------

Each step below was decided from the logs of the run before it.

The static placer's legaliser stopped with ``Unable to find legal placement
for all cells``. Its analytic stage moves every cell over the whole device
and looks at regions only when it legalizes, so the legaliser has to carry
each constrained flop across up to 6 columns into its stripe, ripping up
other cells, and ran out of its budget of moves (8 per cell). The fix binds every copy, before placement, to a free site of its
stripe near its first-run position. The placer treats bound cells as placed,
legalized the design, and still moved the copies within their regions.

The heap placer legalized the stripes in every run, but router2 did not
finish on its placements. Overused wires fell to a minimum and rose again::

    4-column stripes from column 0   92,101 -> 12,813 (iteration 12) -> 16,605 (17)
    4-column stripes from column 2   89,508 ->  9,330 (iteration 13) -> 14,199 (21)
    no regions, routed alone         88,569 ->  2,591 (iteration 20) ->  4,968 (29)

The third line routes the heap placer's own placement without regions and
shows that the heap placement is the larger part of the problem. Router2's
congestion maps put the overuse on general wires (V02, H02, H06) in about
4,000 tiles, thickest around the stroker lanes, in full slices. Setting
``--placer-heap-beta 0.75`` gave the same placement to the last digit, so the
option has no effect here.

Stripes counted from column 0 lose columns to the I/O ring at both edges
(stripe 0 had 2 logic columns and stripe 31 one), and the flops assigned to
them did not fit. Of the 99 flops that ``pre_route.py`` moved back, most sat
at the edges. Counting from column 2, the first logic column, cut this to 60.

With the copies bound, the static placer's placement with 4-column stripes
routed down to 6 overused wires at iteration 112, then rose to 7,347 by
iteration 343. Without timing-driven routing (``--no-tmdriv``) it turned
earlier (1,407 at iteration 21), so the router's timing weights are not the
cause. In the tail the overuse sat near the right edge (columns 108 to 120,
rows 15 to 35), in tiles with 8 copies and 8 LUTs. The copies there are
dense because every flop goes to the stripe nearest its first-run column:
stripe 28 (columns 114 to 117) held 934 copies and stripe 13 held 117.
Allowing at most 4 copies per tile only moved the turn (4 at iteration 318,
then rising), and a limit of 2 found no site for stripe 28.

Two-column stripes bring every copy within 3 columns of its first-run site
instead of 6, and router2 finished, at iteration 171 on a heap first run and
at iteration 161 on a static first run. The static first run also places the
copies where the static second run wants them, which lowered the wirelength
from 439,707 to 391,249.

``make pnr`` now uses the static placer for both runs, 2-column stripes from
column 2, and router2.

Runs of the chosen flow
-----------------------

``make pnr-run`` with the committed settings ran on seeds 1 to 4 side by
side. Every seed routed, and the region check passed on every routed
netlist::

    check_regions: flops of copies in sets 0, 1, 2: [4150, 4150, 4150]
    check_regions: PASS, every protected bit has its copies in three sets of 2-column stripes from column 2

The table of ``scripts/seed_summary.py`` (achieved MHz against the
constraint, run time of both placement runs), shortened::

      seed  clk_engine    clk_reg      clk_sram      input_link.clk  output_link.clk  hold  regions  crossings  time s
        1*  40.4 / 75.0   67.5 / 50.0  50.9 / 100.0  65.2 / 100.0    59.2 / 100.0        0  pass     fail       2497
        2   45.6 / 75.0   70.7 / 50.0  50.6 / 100.0  61.4 / 100.0    57.7 / 100.0        0  pass     fail       2571
        3   42.4 / 75.0   69.4 / 50.0  48.9 / 100.0  62.1 / 100.0    58.8 / 100.0        0  pass     fail       2463
        4   46.1 / 75.0   66.7 / 50.0  51.5 / 100.0  67.7 / 100.0    51.5 / 100.0        0  pass     fail       2456

.. list-table::
   :header-rows: 1
   :widths: 28 18 18 18 18

   * - Seed
     - 1
     - 2
     - 3
     - 4
   * - wirelength after placement
     - 391,249
     - 372,039
     - 378,828
     - 372,959
   * - copies moved back
     - 106
     - 145
     - 127
     - 93
   * - router2 iterations
     - 161
     - 97
     - 84
     - 150
   * - first and second run, s
     - 877, 1,620
     - 1,100, 1,470
     - 1,052, 1,411
     - 973, 1,482

Utilization is the same on every seed: 57,895 of 83,640 LUT positions
(69.2%), 43,900 flops (52.5%), 56 DP16KD, 36 MULT18X18D, 129 I/O, 3 PLLs and
7 global clocks. No hold violation was reported. The placement of seed 1 is
in pnr_regions_placement.png, where the three sets are shaded in turn every
2 columns and the copies of each set are drawn in their own colour.

Timing fails on every seed, by about the margin of the run without regions
(engine 40.2, sram 49.4, link_rx 68.6, link_tx 62.8 and reg 67.8 MHz in
runs/pnr_first.rst). The worst paths have the causes of that record, a
unit's FIFO or control state decoded by another unit in the same cycle,
which the registered interfaces of the eight-lane RTL remove:

.. list-table::
   :header-rows: 1
   :widths: 14 24 62

   * - Clock
     - Worst path
     - Cause
   * - engine
     - 21.7 to 24.8 ns, 16 to 19 levels, about 80% routing
     - The read pointer of the register port's crossing FIFO
       (``registers.copy_fifo``) goes through the frame control's word decode
       into ``engine.control.increment_reg`` in one cycle, across 30 to
       35 columns. On seed 2 the engine reset synchronizer's output crosses
       the device (6.1 ns in one route) into the merge's scrub address.
   * - sram
     - 19.4 to 20.5 ns, 12 to 15 levels
     - The input link's crossing FIFO read side selects a word and feeds the
       SRAM write path (``wp_frame_reg``, ``wp_offset_reg``) in the same
       cycle.
   * - link_tx
     - 16.9 to 19.4 ns, 12 to 14 levels
     - The output link's crossing FIFO word goes through both SECDED decoders
       into ``stage_uncorrectable`` in one cycle.
   * - link_rx
     - 14.8 to 16.3 ns, 6 to 11 levels
     - The crossing FIFO's write pointer sits 60 rows away from its own
       increment logic (4.1 to 4.3 ns per route), the lane alignment feeds
       the parser (seed 2), or the domain reset reaches the deskew queues in
       one 9.0 ns route (seed 4).
   * - reg
     - 14.2 to 15.0 ns
     - Met on every seed.

Compared with the run without regions, link_tx lost up to 11 MHz (seed 4)
and link_rx up to 7 MHz (seed 2), while the engine clock was no worse.

``check_crossings.py`` failed on every seed with 1,025 to 1,174 errors, all
FIFO reads whose routed delay exceeds the destination period (worst 194% to
205% of the bound), against 1,021 without regions. The cause is the same, a
FIFO word decoded in the cycle it is read. No unsynchronized crossing was
found.

Before these runs the crossing check failed on the flow probe with 16
errors, because the storage of ``fifo_async`` is now LUT RAM (cells
``storage.0.1$DPRAM_COMB1`` and so on), which the check did not take for FIFO
storage. It now accepts LUT RAM of a memory named ``storage``. It still
failed on two bad copies of the probe's routed netlist, one with the LUT RAM
renamed and one with a read address taken from the write clock.

nextpnr exits with status 1 when a clock misses its constraint, after it has
written the routed netlist and the report, and the route stage of
``make pnr`` used to stop there, so the region, crossing and utilization
checks never ran on a design that fails timing. The stage now goes on when
the log ends normally and its only errors are timing results, and
``check_timing.py`` fails the target on those errors.

Not checked
-----------

The eight-lane design was not placed in these runs. At 75% of the LUT
positions it will be denser than the four-lane design, so router2 may again
fail to finish. The hold line of ``check_timing.py`` has still not been seen
to fail on a device run. No bitstream was packed.

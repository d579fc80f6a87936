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

The committed seed and seeds 2 to 4 of the chosen flow on the four-lane
netlist had not finished when this record was written, so the routed
frequencies, hold and crossing results of the chosen flow are not recorded
here.

Not checked
-----------

The eight-lane design was not placed in these runs. At 75% of the LUT
positions it will be denser than the four-lane design, so router2 may again
fail to finish. The hold line of ``check_timing.py`` has still not been seen
to fail on a device run. No bitstream was packed.

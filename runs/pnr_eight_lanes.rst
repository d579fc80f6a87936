Place and route of the eight-lane design
========================================

``make pnr`` ran on the RTL of commit b55ed96 with the flow of commit
c7bde68: the first placement without regions (heap placer, ``--no-route``),
then the placement with the three region sets of 4-column stripes from
column 2 and router2, on the committed seed 1. The flow's default for the
second placement was then the static placer; a second run from the same first
placement used the heap placer. Tools:
nextpnr 0.11.1, Yosys 0.69. The machine carried other work at the time (load
average about 15 on 15 cores).

Utilization
-----------

The design needs 97.9% of the LUT positions, far above the 75% of the area
plan (runs/area_plan.rst)::

    TRELLIS_FF     49963 of 83640   59%
    TRELLIS_COMB   81916 of 83640   97%
    DP16KD           178 of   208   85%
    MULT18X18D        72 of   156   46%

First placement
---------------

The heap placer placed the design without regions in 475 s (the whole run
1,337 s). Its estimates before routing were far below every fast clock::

    Max frequency for clock '$glbnet$output_link.clk': 114.21 MHz (PASS at 100.00 MHz)
    Max frequency for clock         '$glbnet$clk_reg': 60.08 MHz (PASS at 50.00 MHz)
    Max frequency for clock        '$glbnet$clk_sram': 41.51 MHz (FAIL at 100.00 MHz)
    Max frequency for clock  '$glbnet$input_link.clk': 58.83 MHz (FAIL at 100.00 MHz)
    Max frequency for clock      '$glbnet$clk_engine': 31.70 MHz (FAIL at 75.00 MHz)

Placement with regions
----------------------

``flow/pre_place.py`` bound the 16,539 copy flops, 5,513 per set, to 31
stripes::

    pre_place: 31 stripes of 4 columns from column 2 to 124, tmr_copy cells per set [5513, 5513, 5513], each bound near its first-pass site

The static placer did not legalize. Its overlap fell to about 12% of the
LUT sites within minutes and then stayed there, and it was still in its
second strict legalisation, with the same potential and overlap, 35 minutes
after the regions were bound::

    Info:    system potential: 5909.834473 hpwl: 816279.812500
    Info: overlap: COMB=12.4%, FF=1.7%, RAM=0.0%, MUL=0.0%
    Info: Strict legalising 71152 cells...

The heap placer, given the same first placement and the same stripes, placed
and legalized the design in 777 s (legal wire length 1,949,462 after 12
iterations, against about 1.1 million for the first placement without
regions), and its annealing refinement had brought the wire length to
1,154,193 by iteration 15. Routing had not started when the session's time
ran out, so neither routed frequency, hold, the region check on a routed
result nor the crossing check exist for the eight-lane design, and no
placement picture was drawn.

The flow has since moved to 2-column stripes and the static placer for both
placements, chosen on the four-lane design at 69% (doc/flow.rst, section on
regions). That setting has not been run on the eight-lane design; at 97.9%
only the heap placer legalized the 4-column stripes.

2-column stripes with the static placer
---------------------------------------

The flow's present setting then ran on the same netlist with seeds 1 and 2
side by side (``make pnr-seeds SEEDS="1 2"``). The static placer placed the
design without regions in 1,635 s and 1,619 s, to a wire length of 636,518
on seed 1, with estimates no better than the heap placer's (engine 37.2 and
38.9 MHz, input link 52.4 and 54.5, SRAM 72.6 and 68.6). ``pre_place.py``
bound the copies to their stripes::

    pre_place: 62 stripes of 2 columns from column 2 to 124, tmr_copy cells per set [5513, 5513, 5513], each bound near its first-pass site

The second placement then stayed in strict legalisation with the same
potential and overlap on both seeds for 40 minutes, and both runs were
stopped::

    Info:    system potential: 4106.489746 hpwl: 653116.500000
    Info: overlap: COMB=13.1%, FF=2.1%, RAM=0.0%, MUL=0.0%
    Info: Strict legalising 71152 cells...

At 97.9% the legaliser has no free LUT sites into which the 13% of
overlapping cells can move, with or without the narrower stripes.

Routing without regions
-----------------------

An earlier state of the tree (81,331 positions, 97.2%, before the range
split) was placed without regions by the heap placer in 12.3 minutes and
routed with router2. The router did not converge: the overused wires went
from 158,565 to 132,001 and 123,699 in the first three iterations and back
up to 126,354 in the fourth, and the run was stopped after about 25 minutes
of routing.

Cause and what follows
----------------------

At 97.9% of the LUT positions nearly every slice is full, so the triplicated
copies cannot sit next to their voters, the router has no free sites to
spread congestion into, and the estimates after the first placement are
already at 42% of the engine clock. The design must come down to about the
plan's 75% before its timing can be judged; runs/area_plan.rst gives the
overrun of each unit. Hold, the routed crossing check, the routed region
check, seeds 2 to 4 and the bitstream were not run on the eight-lane design.

After the second area round
---------------------------

The RTL of commit 9f47ce4 (runs/area_plan.rst) ran with the committed
flow, 2-column stripes from column 2 and router2, in the forms below. The
runs without PFU multiplexers used the flow of commit 3550c1e, whose netlist
was checked to be identical to theirs. The machine carried other work (load
average 4 to 16 on 15 cores), and its disk filled for a few minutes, so the
two runs whose logs were cut then were started again.

.. list-table::
   :header-rows: 1
   :widths: 28 24 24 24

   * -
     - PFU multiplexers, static
     - PFU multiplexers, heap
     - without PFU multiplexers, static
   * - LUT positions
     - 73,452 (87.8%)
     - 73,452 (87.8%)
     - 74,055 (88.5%)
   * - first run, s
     - 1,170, 1,254, 741 (seeds 1 to 3)
     - 1,165 (seed 1)
     - 767, 918 (seeds 1 and 2)
   * - second placement
     - strict legalisation unfinished after 35, 27 and 12 minutes; stopped
     - legalized (383 s of strict legalisation), wire length 997,287
     - legalized, wire length 811,293 after legalisation and 676,982
       after refinement (seed 1)
   * - copies moved back before routing
     - not reached
     - 173
     - 131 (seed 1)
   * - router2, overused wires by iteration
     - not reached
     - 147,861, 114,819, 102,869, 101,705 (4), 105,864, 113,938 (6);
       stopped
     - seed 1: 123,889, 87,719, 68,195, 58,133, 54,147, 53,320 (6), then
       rising to 78,555 (14); seed 2: 125,275 to 57,289 (5), then 64,814 (8)

Two faults of the flow scripts showed on this design and were fixed on the
way. On seed 1 the first run crowded copies against the right edge, and
``pre_place.py`` stopped with ``no free flop site in stripe 59``; a copy now
takes the next stripe of its set when the nearest is full (49 did on seed
1). The heap run's second placement left one copy outside a full stripe,
and ``pre_route.py`` stopped; it now moves such a copy to another stripe of
its set. The region check accepts both, because it checks the set of each
stripe.

With the PFU multiplexers in the netlist the static placer's legaliser held
its overlap near 10% of the LUT sites and never finished, as it had at
97.9%. Without them (``synth_ecp5 -nowidelut``, 603 more positions) it
legalized in minutes, so the flow now synthesizes that way (doc/flow.rst).
The heap placer legalized the netlist with PFU multiplexers, but its
placement was about half again as long in wire, and router2's overuse on it
stayed above 100,000.

Router2 did not converge on any placement. On the static placements the
overuse fell for six iterations to about 53,000 wires and then rose again
by 3,000 to 4,000 wires an iteration, at about 3 minutes an iteration. The
runs were stopped after 14 iterations (seed 1) and 8 (seed 2).

To see how much of this the regions cause, the same netlist was placed by
the static placer without regions and routed in one run (seed 1, wire length
589,184 after placement). Router2 turned there too, at a lower level::

    116,325, 78,185, 56,652, 44,620, 39,323, 37,512, 36,832 (7), 37,005, 38,538 (9)

So the density alone keeps router2 from converging, and the regions add
about 16,000 overused wires at the turn.

Estimates of the second placement without PFU multiplexers (seed 1, before
routing)::

    Max frequency for clock         '$glbnet$clk_reg': 70.58 MHz (PASS at 50.00 MHz)
    Max frequency for clock        '$glbnet$clk_sram': 73.69 MHz (FAIL at 100.00 MHz)
    Max frequency for clock  '$glbnet$input_link.clk': 58.49 MHz (FAIL at 100.00 MHz)
    Max frequency for clock      '$glbnet$clk_engine': 33.86 MHz (FAIL at 75.00 MHz)
    Max frequency for clock '$glbnet$output_link.clk': 69.43 MHz (FAIL at 100.00 MHz)

The placement-only runs print no path detail (nextpnr writes critical
paths only after routing), so the worst paths of the eight-lane placement
and their causes are not known. Out of context every unit but the output
link core meets its target (runs/ooc_units.rst), which points at routes
between units rather than the units' own logic, but this was not checked.

The placement of that run is in pnr_eight_lanes_placement.png, drawn by
``scripts/utilization.py`` from the placed netlist before ``pre_route.py``:
the three sets are shaded in turn every 2 columns and the copies of each set
are drawn in their own colour.

Not run or not reached: a routed eight-lane netlist, and with it the routed
frequencies, hold, the routed region and crossing checks, seeds 3 and 4 of
the committed form, and the bitstream.

After the domain-reset changes
------------------------------

``make pnr SEED=1`` ran on the netlist of commit 8f30964 (SRAM pin
registers in the I/O cells, the link event and poisoned-list changes, the
third stroker lane round; 73,632 packed LUT positions, 48,825 flops) with the
committed flow: static placer, three region sets of 2-column stripes,
router2. The run was stopped by a time limit of 100 minutes in router2's
seventh iteration. The machine carried the rate, injection and
out-of-context runs at the same time for part of it.

The first placement without regions took 1,963 s (wire length 613,247), the
placement with regions ended at a wire length of 770,930. Every SRAM pin
register was packed into its pin's I/O cell (IOLOGIC 40 and SIOLOGIC 72 of
the device, the SRAM's 94 registers and clock output among them). Estimates
of the second placement, before routing, against the run of commit 9f47ce4:

.. list-table::
   :header-rows: 1

   * - Clock
     - Target (MHz)
     - 9f47ce4
     - 8f30964
   * - engine
     - 75
     - 33.86
     - 38.37
   * - sram
     - 100
     - 73.69
     - 71.84
   * - link_rx
     - 100
     - 58.49
     - 60.24
   * - link_tx
     - 100
     - 69.43
     - 91.55
   * - reg
     - 50
     - 70.58
     - 69.26

Router2's overused wires by iteration::

    130,758, 98,247, 82,202, 74,840, 73,764 (5), 75,132 (6)

It turned after five iterations at about 74,000 overused wires, above the
53,000 of the run on commit 9f47ce4, at 5 to 6 minutes an iteration. The
cause is the same density (88.0% of the LUT positions); the 0.5% fewer
positions made no difference that this run shows, and the placement's wire
length was higher than before.

No routed netlist, routed frequencies, hold, routed region and crossing
checks or bitstream came out of this run, and nextpnr wrote no report and no
placed netlist before it was stopped. The same two placements were then made
on the netlist of commit 8f17508 without routing (``nextpnr-ecp5 ... --seed 1
--placer static --no-route``, the second with ``flow/pre_place.py`` and the
first pass's sites), ending at a wire length of 701,379 with the estimates
engine 34.70, sram 71.11, link_rx 53.80, link_tx 74.98 and reg 60.28 MHz.
Its placement is in pnr_eight_lanes_8f17508_placement.png, drawn by
``scripts/utilization.py`` as before.
The routed figures of the SRAM pin paths come from the reduced top of
runs/sram_io_registers.rst only.

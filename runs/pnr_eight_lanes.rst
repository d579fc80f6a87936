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

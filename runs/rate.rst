Full-length rate runs at the pins
=================================

``make rate`` ran the seven loads of the rate testbench (document Top-level
testbench, section `Full-length rate runs`) side by side on six cores, on the
RTL of commit b55ed96 (``LANES = 8``, ``LANE_BUFFER_DEPTH = 1024``), in 5
minutes 46 seconds of wall time. Tools: Verilator 5.046. Every run made a
device reset and the full 10.5 ms SRAM fill before its frame, so nothing in
the RTL was shortened. Every load now meets 24 M edges/s and 14 ms.

.. list-table::
   :header-rows: 1

   * - Load
     - Edges
     - Rate before the range split (M edges/s)
     - Rate, b55ed96 (M edges/s)
     - Latency, b55ed96
     - Result
   * - ``rate_cockpit``
     - 334,664
     - 25.64
     - 29.74
     - 11.272 ms
     - pass
   * - ``long_paths``
     - 319,960
     - 29.75
     - 29.75
     - 10.776 ms
     - pass
   * - ``rate_dashed_subpaths``
     - 107,011
     - 29.66
     - 29.65
     - 3.630 ms
     - pass
   * - ``rate_dashed_arcs``
     - 107,521
     - 17.93
     - 29.53
     - 3.663 ms
     - pass
   * - ``dashed_arcs``
     - 31,504
     - 18.47
     - 29.25
     - 1.098 ms
     - pass
   * - ``rate_dotted_circles``
     - 35,200
     - 29.12
     - 29.12
     - 1.230 ms
     - pass
   * - ``dashed_lines``
     - 16,000
     - 18.97
     - 29.34
     - 0.567 ms
     - pass

Every frame matched the model edge for edge, ended valid with its edge count
and counted no error. During each frame the next list was written into the
SRAM at 106.7 to 109.1 MB/s, and the SRAM scrubber made 54 to 1,089 reads.
Every load now runs at 29.1 to 29.8 M edges/s, just under the output link
ceiling of 30.2 M edges/s, which holds the records back.

``make rate`` ran again on commit 9f47ce4, after the second area round
added two cycles to each curve in dispatch and shortened the stroker's walk
for odd dash counts, in 8 minutes 16 seconds of wall time. All seven loads
passed, edge for edge against the model, with the same latencies to the
microsecond as above and rates equal to within 0.01 M edges/s
(``dashed_arcs`` 29.26, ``rate_dotted_circles`` 29.11). The output link
ceiling, not the lanes, sets every rate.

``make rate`` ran once more on commit 8f30964, after the SRAM pin registers
moved into the I/O cells, the link and poisoned-list counting changes and the
third stroker lane round, in about 9 minutes 24 seconds of wall time beside
the fault-injection campaign. All seven loads passed with the same edge
counts, latencies (0.567 to 11.272 ms) and rates (29.11 to 29.75 M edges/s)
as on commit 9f47ce4, so the pin sequence and the lanes' cycles are
unchanged. It ran again on commit 8f17508, which registers link_rx's view of
the sram reset, in 7 minutes 35 seconds, with the same figures, and on
commits f9b9613, ce14e2d, bc0a973 and 5802f74, whose ``fifo_async`` takes one more
read clock per crossing (runs/header_counts.rst), in about 9 to 10 minutes
beside other runs, again with the same figures. On commit 21990f7, whose
``frame_ctrl`` keeps its view of the input link through an engine reset and
follows the waiting list in a register of its own, it gave the same figures
once more, the longest load taking 311 s of wall time.

The first column comes from the first run of this testbench, on commit 607afab
with the uncommitted eight-lane changes of that time (hash of the RTL sources
a98af07e1ddc4d5e), before dispatch split long dashed segments into ranges and
before it broke lane ties round-robin. Runs on five states of the tree over
the hour before it gave the same pass or fail for every load they ran, with
``rate_cockpit`` at 24.42 to 25.50 M edges/s (latency 13.73 to 13.14 ms). The
sections below describe the causes of that run's three misses, which the
range split and the lane choice removed.

Long dashed pieces
------------------

The dispatch in the tree does not yet split long dashed segments into ranges
(specification, section `Pieces and lanes`), so a dashed arc or line is one
piece with all of its dashes. Cut as the RTL cuts them (the model with the
range split turned off), ``dashed_arcs`` is 16 pieces of 1,970 lane buffer
entries and ``rate_dashed_arcs`` is 60 pieces, 36 of them over 1,023 entries
and the largest 6,453. A lane buffer holds 1,023 entries, so while the head
lane strokes such a piece at about 8 cycles per entry, the other lanes fill
their buffers and stop, and the merge has nothing to forward:

.. code-block:: text

   rate_dashed_arcs: activity in 451180 engine cycles of the frame: records 23.8% sent, 21.3% held by the output link;
     merge empty 54.8%, of which with a lane buffer full 52.7%; fetch empty 83.9%, dispatch blocked 16.0%, ...
     per lane: ... tail held 50.6%, lane buffer full 64.5%, edges 3.0%
     per lane: ... lane buffer writes 9118 16438 16515 24919 10876 8331 8602 12782
   dashed_arcs: merge empty 50.4%, of which with a lane buffer full 39.4%; ... lane buffer full 52.6%

The range split of 64 pixels bounds a piece by the dash pattern (the model
cuts ``dashed_arcs`` into 320 pieces of at most 169 entries), and the
specification already counts on it for the lane buffer depth (section `Lane
count`).

Lane choice
-----------

``dashed_lines`` has eight pieces of 2,001 entries, one per line, and dispatch
gave all of them to lanes 0 and 1:

.. code-block:: text

   every lane busy 0.0%; per lane: piece waiting 0.0%, chord waiting 0.0%, tail held 6.7%, lane buffer full 1.4%, edges 3.1%
   per lane: waiting for the dash start 0.0%; pieces 16 16 0 0 0 0 0 0; lane buffer writes 8004 8004 0 0 0 0 0 0

Each of the two strokers wrote 8,004 entries in the 64,662 cycles of the
frame, 8.1 cycles per entry, so two strokers give 2 x 75 MHz / 8.1 = 18.6 M
edges/s, which is the measured rate. Dispatch picks the lane with the fewest
entries in its own lane queue, the lowest index on a tie. A flattening lane
takes a one-segment piece out of that queue at once, because its chord buffer
has room, so every queue looks empty and the tie sends the piece to lane 0 or
1 whatever the lane's stroker still has to do. ``long_paths`` shows the same
lean at the other end: lanes 6 and 7 took 7,244 and 6,203 piece records
against about 8,240 on every other lane. A choice that counts the work a lane
has already taken (pieces given to it whose end has not yet reached its lane
buffer) would spread such frames over all lanes.

Loads that passed in the first run
----------------------------------

``long_paths``, ``rate_dashed_subpaths`` and ``rate_dotted_circles`` run at
29.1 to 29.8 M edges/s with the output link holding records back in 57 to 60%
of the cycles, so they are bound by the output link ceiling of 30.2 M edges/s
(specification, section `Rates and margins`).

In the first run ``rate_cockpit`` passed with 6.8% of margin on the rate and
0.92 ms on the latency, and its slowest whole 1 ms window ran at 23.8 M
edges/s; on the earlier states of the tree the margins were as small as 1.7%
and 0.27 ms. Its lanes waited on the dash chain: the strokers wait for their dash start in 49.8%
of the lane cycles, dashed tails are held in 86.2%, and each copy's dashed
range ring is one piece of 1,365 entries (93 such pieces), longer than a lane
buffer.

.. code-block:: text

   merge empty 20.3%, of which with a lane buffer full 14.9%; fetch empty 11.5%, dispatch blocked 86.8%, ...
   every lane busy 91.4%; per lane: piece waiting 92.6%, chord waiting 0.1%, tail held 86.2%, lane buffer full 15.9%, ...
   per lane: waiting for the dash start 49.8%; ...

Checks seen to fail
-------------------

A copy of the testbench with the latency limit lowered to 0.5 ms, run on
``dashed_lines`` against an expected stream with one edge changed, failed with
``edge 5000 is 0000f9d80020f9d81820, expected 0000f9d80020f9d81821``, ``1
edges differ from the model`` and ``last edge 0.864 ms after the list``. A
second copy that asked for more than 100,000 scrub reads and for list writes
at 110% of 108 MB/s failed with ``no SRAM scrub read while the frame was
active`` and ``list words written at 108.4 MB/s during the frame``. The rate
check failed on the three loads of the first run, and the summary counts a
load without a log as failed.

Not checked
-----------

* Back-to-back frames: the next list is never rendered, so no frame starts
  while another one drains.
* The runs raise the device's frame time limit to 80 ms. A copy of the
  testbench that keeps the reset value (14 ms from the frame start) ran
  ``rate_cockpit`` on an earlier state of the tree (24.42 M edges/s) without an
  abort, but no load was run into the limit.
* One set of board clock offsets, the top-level testbench's, and one run per
  load.
* Only the rate over the whole frame is judged; the 1 ms windows are printed.

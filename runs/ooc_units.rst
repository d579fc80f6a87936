Out-of-context units after the second area round
================================================

Each unit changed in the second area round was synthesized alone and placed
and routed out of context before and after its change (``make ooc
OOC_TOP=<unit> SEED=<n>``, the static placer, ``OOC_MHZ`` at the unit's
target). Before and after were built against the same ``rtl/common`` files,
so that a change of ``ram72`` made at the same time does not move the
figures. Seeds beyond 2 reran nextpnr on the same netlist with ``--seed``.
Out of context the clock is routed in the fabric and no region constraints
apply. The unit files of every "after" column are those of commit 9f47ce4.
The lanes, the links and the register port were measured with the
``ram72`` of commit b55ed96, and the merge, ``ram72`` itself and dispatch
with the present one. Tools: Yosys 0.69, nextpnr 0.11.1.

.. list-table::
   :header-rows: 1
   :widths: 18 10 16 16 20 20

   * - Unit
     - Target
     - Positions before
     - Positions after
     - MHz before (seeds)
     - MHz after (seeds)
   * - ``flatten_lane``
     - 100
     - 2,970
     - 2,676
     - 103.1, 111.3
     - 113.1, 111.8
   * - ``stroke_lane``
     - 100
     - 4,034
     - 3,708
     - 103.9, 107.8
     - 114.6, 111.1
   * - ``lane_merge``
     - 100
     - 5,018
     - 4,319
     - 101.0, 94.0
     - 112.0, 108.7, 108.2
   * - ``dispatch``
     - 100
     - 3,759
     - 3,254
     - 95.2, 94.6
     - 107.6, 113.9
   * - ``list_fetch``
     - 100
     - 1,564
     - 1,508
     - 101.7, 104.5
     - 101.4, 103.0
   * - ``dispatch_dash_chain``
     - 100
     - 643
     - 643
     - 110.6, 108.6
     - unchanged
   * - ``ram72``, default shape
     - 133
     - 578
     - 523
     - 156.9
     - 140.2
   * - ``reg_port`` (reg and engine clocks)
     - 67
     - 3,290
     - 2,497
     - 108.5, 108.3 (reg)
     - 95.7, 86.5 (reg)
   * - ``frame_ctrl``
     - 100
     - 2,549
     - 2,549
     - 107.4, 103.4
     - unchanged
   * - ``link_rx_core``
     - 133
     - 2,968
     - 2,744
     - 132.1, 128.7, 134.4
     - 141.3, 143.2, 144.3
   * - ``link_tx_core``
     - 133
     - 3,101
     - 2,906
     - 132.7, 129.4, 129.8
     - 139.6, 139.3, 132.2, 136.3, 132.5

The ``dispatch`` "before" figures use the present ``ram72``; with the
``ram72`` of commit b55ed96 it had reached 100.3 and 93.4 MHz. ``frame_ctrl``
was measured with the 22 error-event inputs of the engine before the output
link's two events were added.

Every unit meets its target on every seed run except ``link_tx_core``, which
misses 133 MHz on seeds 3 (132.2 MHz, the packer queue's full flag into its
push) and 5 (132.5 MHz, inside ``ram72`` from the scrub address to the
write-back enable). Both paths are about 75% routing. The 1,024-word output
buffer removed the earlier worst path, through the buffer's write
multiplexer and encoder (125.9 MHz with a 256-word buffer).

The merge's timing was limited by the read-valid to pointer-increment path,
which now takes the new head's pointer from voted state, and by the
second-port write-back of ``ram72``, which now compares only bit 0 of the
write address. Dispatch was limited by the lane adder into the occupancy
subtraction (seed 1) and the read-side lane choice into the read pointer
(seed 2); both now start from registers.

These runs synthesized with wide-LUT multiplexers, as the flow did then.
Since commit 3550c1e synthesis leaves them out; ``stroke_lane`` built that
way reached 111.8 MHz on seed 1 (``make ooc OOC_TOP=stroke_lane SEED=1``),
against 114.6 MHz with them. The other units were not rerun without them.

Not run: ``flatten_lane``, ``stroke_lane``, ``lane_merge`` and ``dispatch``
beyond the seeds listed, ``sram_ctrl`` (unchanged in this round), and the
input link's parser and deskew on their own.

Units changed for the domain-reset counts
-----------------------------------------

The link cores, ``frame_ctrl`` and ``sram_ctrl`` changed for the event
toggles, the ``/Q/`` reset value and the poisoned-list counts, and
``sram_ctrl`` for the I/O-cell pin registers. Each was rerun with ``make ooc
OOC_TOP=<unit> OOC_MHZ=<target> SEED=<n> PLACER=static``, synthesized without
wide-LUT multiplexers as the flow now does. The "before" column is commit
5ebaff7 built the same way, so it is the first out-of-context run of these
units without wide-LUT multiplexers.

.. list-table::
   :header-rows: 1

   * - Unit
     - Target
     - MHz at 5ebaff7 (seeds 1, 2)
     - MHz now (seeds)
   * - ``link_rx_core``
     - 133
     - not run
     - 137.7 (seed 1, commit 8f17508); 122.2 on commit 8f30964
   * - ``link_tx_core``
     - 133
     - 117.9, 119.2
     - 129.3, 117.3
   * - ``frame_ctrl``
     - 100
     - 95.2, 94.9
     - 96.1, 95.2

On commit 8f30964 the link_rx core's worst path ran from the record FIFO's
full flag through the parser's drop decision, which then also took the sram
reset view, into ``push_reg``. Commit 8f17508 registers that view and takes
the header flag before the drop, and the worst path is now the FIFO full flag
into the refusal event (7.26 ns).

The output link core and ``frame_ctrl`` miss their targets without wide-LUT
multiplexers before and after the change, by about the same margin, so the
miss comes from the synthesis setting of commit 3550c1e, not from this
change. ``frame_ctrl``'s worst path runs from ``buffer_frame_reg`` through
the buffer table's next state into ``waiting_reg`` (10.4 ns, 74% routing),
and the output link core's from the record FIFO's write pointer through
``record_ready`` into the write pointer (5.9 to 8.5 ns).

The lanes' other kind and the two engine units that the second area round
changed were rerun the same way on seed 1 only, on commit 8f17508:
``flatten_lane`` 107.2 MHz, ``lane_merge`` 102.4 MHz and ``dispatch``
101.5 MHz against 100, so they meet the target without wide-LUT
multiplexers, with less margin than the third the plan asks for.

Not run: ``sram_ctrl`` alone, whose out-of-context synthesis now stops at
the protection check, because its three known findings (the single SRAM
enable and address pin registers) are listed for ``sarria_top`` only; the
reduced top of runs/sram_io_registers.rst reached 107.8 MHz on ``clk_sram``
against 100. ``link_rx_core`` on seed 2 and beyond.

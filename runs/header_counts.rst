Header counts across engine, sram and link_rx resets
====================================================

``LISTS_POISONED`` missed lists in two cases of the rule that every list or
load lost at a link_rx or sram reset is counted once (review rows X1 and X5).
Tools: Verilator 5.046, Yosys 0.69, nextpnr 0.11.1.

Cause and fix
-------------

An engine reset cleared ``frame_ctrl``'s ``in_fifo`` and ``in_sram`` counts
while the link and SRAM toggles ran on, so a header that the link FIFO or the
SRAM controller's word buffer held at the engine reset left a count at -1, and
the next sram or link_rx reset added nothing for the list it lost. The counts
and their receivers are now cleared only by the device reset. A third count,
``granted``, follows a taken request until its header leaves the word buffer
(``header_left_toggle``), and returns to ``in_sram`` when an engine reset
ends, since the SRAM controller then asks again.

An sram reset made the link FIFO's ``push_ready`` fall between link_rx edges,
and a link_rx reset did the same to ``rd_valid`` on the sram side, so several
flops could judge one header differently. ``fifo_async`` now takes the other
side's reset through a ``tmr_sync``, with a third stage on the write pointer
so that the read side sees a write-side reset no later than the cleared
pointer. link_rx judges each header in one voted register, from a push
register that only the device reset clears.

Tests before and after
----------------------

The top-level scenarios sweep list C's header around the reset after list B
crossed an engine reset, 32 trials each. Failures are trials in which both
``LISTS_DROPPED`` and ``LISTS_POISONED`` stayed unchanged.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Test
     - Commit e4fd6c2 (before)
     - Commit ce14e2d or later (after)
   * - ``lost_list_sram_after_engine_reset``, seeds 11, 12, 13 and in run_b
     - 14, 12, 13 and 14 of 32 failed
     - 0 of 32 on seeds 11, 12, 13 and in run_b
   * - ``lost_list_link_rx_after_engine_reset``, seeds 11, 12, 13 and in
       run_c
     - 3, 4, 4 and 6 of 32 failed
     - 0 of 32 on seeds 11, 12, 13 and in run_c
   * - ``tb_fifo_async``
     - 87,751 passed, 120 failed (handshake changing between edges)
     - 96,071 passed
   * - ``tb_frame_ctrl``
     - 481 passed, 9 failed (engine-reset cases)
     - 490 passed
   * - ``tb_link_rx +reset_sweep``
     - 191 passed, 10 failed
     - 201 passed (193 passed, 8 failed on commit f9b9613, before the
       push register kept its header through a link_rx reset)

A simulator gives each signal one value at a clock edge, so no test shows
two flops resolving one asynchronous edge differently. The unit tests check
instead that the handshakes change only at their own clock edges. The third
write-pointer stage is not shown by any test either: in simulation both
synchronizers move at the same edge, and the stale read it prevents needs the
reset view to resolve one edge later than the pointer.

Costs
-----

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Before (commit)
     - After (commit)
   * - Packed LUT positions, flops
     - 73,631, 48,828 (8f17508)
     - 73,692, 49,155 (5802f74)
   * - Slowest register read, ``tb_reg_port``
     - 15 reg clocks
     - 17 reg clocks of the 20 that the first word has at 10 MHz
   * - Link FIFO and other crossings
     - word at the read side within four read edges
     - within five
   * - Input link core out of context, seeds 1 to 3 (target 133 MHz)
     - 137.7, 136.4, 128.6 MHz (e4fd6c2)
     - 139.6, 128.5, 137.7 MHz (ce14e2d)
   * - ``frame_ctrl`` out of context, seeds 1 and 2 (target 100 MHz)
     - 96.1, 95.2 MHz (8f17508)
     - 102.26, 102.32 MHz (5802f74)

The seven rate loads gave the same rates and latencies to the last digit on
commits f9b9613, ce14e2d, bc0a973 and 5802f74 as on 8f17508 (29.11 to
29.75 M edges/s). The whole fault-injection campaign passed on ce14e2d with 16,371
flops and on bc0a973 and 5802f74 with 16,407 (runs/inject.rst), and ``make
sim`` gave 95 passed, 0 failed on each. ``frame_ctrl`` went through these states out of context (seeds 1 and 2):

.. list-table::
   :header-rows: 1
   :widths: 15 55 30

   * - Commit
     - Change
     - MHz, critical path
   * - f9b9613
     - device-reset counts and ``granted``
     - 92.95, 93.9; buffer state
   * - 2e492fe
     - losses found during an engine reset held, summed in one clock
     - 88.0, 92.75; the sum
   * - bc0a973
     - the loss registered before it is held
     - 91.35, 97.46; buffer state
   * - 1fad952
     - ``granted`` added at an sram rebase inside an engine reset
     - 89.09, 86.77; three chained saturating adders into ``in_sram``
   * - (not committed)
     - both steps formed and picked by the request take
     - 74.59, 76.06; the same adders, longer
   * - 5802f74
     - one signed step added to each rebased count, no saturation
     - 102.26, 102.32; buffer state into ``waiting_reg``, and the request
       take into ``in_flight_reg``

A unit test of the held losses found one more case: a request taken before
an engine reset and an sram reset that ends inside it. ``granted`` was
cleared at the sram rebase without being counted, while the buffer table
that would have counted the list was itself in reset (counter 0 instead of 1
when the engine reset ended 20 clocks after the sram reset). Since commit
1fad952 an sram rebase during an engine reset adds ``granted`` with
``in_sram``.

Found and left
--------------

The first version of the scenarios sent list B in one packet. In 10 of 32
sram trials B then completed within about 0.7 us of the end of the engine
reset and was poisoned, because ``frame_ctrl`` reads the input link down
until the first alive toggle after its reset and poisons a ``LIST_DONE`` that
arrives while it does. The specification's causes of a poisoned list name a
loss of the input link, not an engine reset. The scenarios then sent B's
last word 40 columns later. Since commit 21990f7 the engine keeps its view
of the input link through an engine reset, and B goes in one packet again
(runs/engine_reset_link_view.rst).

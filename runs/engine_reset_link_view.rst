Input link view across an engine reset
======================================

A list or glyph load sent just after an engine reset alone was poisoned in a
few phases of the link's alive toggle, although the input link never went
down. Tools: Verilator 5.046, Yosys 0.69, nextpnr 0.11.1.

Cause and fix
-------------

``frame_link_monitor`` and ``input_seen`` took the engine reset, so after
every engine reset ``frame_ctrl`` read the input link down until link_rx's
next alive toggle, up to 640 ns later. A ``LIST_DONE`` or ``GLYPH_DONE``
taken in that window was poisoned and counted in ``LISTS_POISONED``. Commit
978c8af put both on the device reset alone. ``make sim`` then failed
``sys_pll_loss`` (94 passed, 1 failed)::

    run_c 6825.640 us FAIL sys_pll_loss: output_invalid 1, status 0001 110 ns after sys_refclk stopped

With the engine clock stopped by the system PLL loss, ``input_up`` and
status pin 0 kept their last value. Commit f8ee8d3 gives the monitor a reset
of its own, ``rst_engine_lock`` (the device reset or the system PLL unlock),
so only an engine reset from ``RESET_CONTROL`` leaves the view alone.

Out of context at 100 MHz the change cost ``frame_ctrl`` 2 to 5 MHz, every
critical path ending in ``waiting_reg`` through the whole buffer step.
Commit 21990f7 sets the waiting register from a clean ``LIST_DONE`` judged
on the registered states and clears it at the take or a link loss. A
simulation check compares it with the buffer states every clock.

Tests before and after
----------------------

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Test
     - Commit 3d94301 (before)
     - Commit 21990f7 (after)
   * - ``list_after_engine_reset``, seeds 11, 12, 13
     - 31 of 64 rounds failed on each (``STATUS`` 0x0020, no list waiting
       or the library invalid, ``LISTS_POISONED`` 1)
     - passed on each, 23 of 64 rounds completing before the first alive
       toggle, 5 of them loads
   * - ``lost_list_sram_after_engine_reset`` with B in one packet, seeds 11,
       12, 13
     - 2, 1 and 1 of 32 trials failed
     - passed
   * - ``lost_list_link_rx_after_engine_reset`` with B in one packet, seeds
       11, 12, 13
     - 13, 16 and 17 of 32 trials failed
     - passed
   * - ``tb_frame_ctrl``
     - 608 passed, 148 failed
     - 755 passed, 0 failed
   * - ``tb/unit/ctrl/mutants.sh``
     - 16 of 16 caught
     - 18 of 18 caught, with the monitor on the engine reset and the
       waiting list kept at its take added

.. list-table:: ``frame_ctrl`` out of context, target 100 MHz
   :header-rows: 1
   :widths: 20 45 35

   * - Commit
     - Change
     - Seeds 1, 2, 3 (MHz)
   * - 3d94301
     - before
     - 102.26 on seed 1, rerun here (102.32 on seed 2 in
       runs/header_counts.rst)
   * - 978c8af
     - monitor on the device reset
     - 96.31, 98.62, not run
   * - f8ee8d3
     - monitor on ``rst_engine_lock``
     - 99.45, 97.19, 100.12
   * - 21990f7
     - waiting register followed by its events
     - 106.99, 99.36, 103.87

On 21990f7 the seed 2 path runs from ``fsm_reg`` through the start rule and
the request take into the ``in_sram`` adder of ``in_flight_reg``, so it
misses by 0.6% (README known issue 3). Seed 1 ends in ``buffer_frame_reg``
and seed 3 in the counter RAM's read slot.

The scenario's own bound (at least 16 early rounds, two of them loads) was
seen to fail in a first version, which sent the header after the reset had
ended and so brought only 4 of 40 completions ahead of the toggle.

Other runs on 21990f7
---------------------

``make synth area pack-check`` packed 73,682 LUT positions (88.1%) and
49,161 flops. ``make inject`` passed with 16,413 flops (runs/inject.rst).
``make rate`` gave the same seven figures as before (runs/rate.rst).
``python3 tb/unit/engine/run_all.py`` gave 111 passed, 0 failed.

Not checked
-----------

No layout of the eight-lane design exists, so the new reset net and the
changed buffer logic are in no routed result (README known issue 2). A link
loss whose fall comes during an engine reset is still not counted in
``LINK_LOSSES`` (README known issue 17).

SRAM pin registers in the I/O cells
===================================

The SRAM address, control and data registers of ``sram_ctrl`` were plain
``always_ff`` flops. ``synth_ecp5`` does not move a fabric flop into an I/O
cell, and nextpnr packs only the I/O primitives that the netlist instantiates,
so every SRAM pin was driven or sampled by a fabric flop through general
routing. Those routes were not bounded by anything, because nextpnr reports
pad paths only as ``<async>`` maximum delays and the flow checks none of them.
Tools: Yosys 0.69, nextpnr 0.11.1, seed 1, static placer, router2.

Cause and fix
-------------

On the committed RTL the packed full-size design has no IOLOGIC at any SRAM
pin. The new pack check (``check_pins.py --registered``) run on that packed
netlist gives::

    check_pins: 94 pins match 'sram_(a|ce_n|we_n|dq)'; I/O cell registers: 0 output, 0 tristate, 0 input
    check_pins: error: sram_a[0]: the output path has no IOLOGIC register at the pin
    check_pins: FAIL, 238 errors

The same netlist also shows that synthesis had merged the 72 output enable
flops into one, although the port carried ``keep``. That flop drove every data
pad's T input through a LUT inverter, which made it the slowest pin path of the
old design (9.58 ns to ``sram_dq[47]``).

``sram_ctrl`` now instantiates the I/O registers itself: OFS1P3DX for each
address and data output bit, OFS1P3BX (preset) for ``sram_ce_n``,
``sram_we_n`` and the 72 release registers that drive the BB T inputs, and
IFS1P3DX for the 72 capture registers. ``top_sram_pads`` places one BB per data
bit. ``flow/synth.tcl`` reads the black boxes of ``flow/io_cells.v`` for slang,
and ``make pack-check`` runs the register check on ``sram_(a|ce_n|we_n|dq)``.
The three registers of a data pin share the IOLOGIC's set/reset line, so the
data and capture registers take ``rst_device`` as well (nextpnr stops with
"conflicting LSR signals" otherwise). After the change::

    check_pins: 94 pins match 'sram_(a|ce_n|we_n|dq)'; I/O cell registers: 94 output, 72 tristate, 72 input
    check_pins: PASS

At full size the packed design needs 73,985 LUT positions and 48,394 flops,
against 74,055 and 48,561 before. The 167 flops that left the fabric are the
20 address, 2 control, 72 data and 72 capture flops and the merged enable.

No pin changes on another cycle. A logger bound into the testbenches for this
comparison, and not kept, wrote ``sram_a``, ``sram_ce_n``, ``sram_we_n``,
``sram_oe_n``, ``sram_adv_ld_n`` and ``sram_dq`` at every SRAM clock edge of
the three top-level runs (``run_a``, ``run_b``, ``run_c``), and the pins and
resolved bus of the ``sram_ctrl`` unit testbench at every clock. The logs of
the committed and the new RTL are identical (1,049,733, 72,330 and 75,843
lines for the top-level runs, 2,107,112 for the unit testbench), and every
run passes on both.

Routed figures
--------------

The full-size design does not route at present, so ``make sram-io`` routes a
reduced top (``tests/cases/sram_io``) that holds ``sram_ctrl``,
``top_sram_pads``, ``top_clocks`` and ``top_resets`` at the committed pins and
bank settings. Its link words and engine requests come from a shift register
and a counter, so that no pin path is optimized away. The run before the
change used the committed ``sram_ctrl.sv`` and ``top_sram_pads.sv``, with the
two enable port names of the reduced top changed back. It stops at the pack
check above on purpose and routes all the same.

``scripts/pin_timing.py`` takes the worst figure of each pin group from the
detailed net timing of nextpnr's report. Setup slack is the period less the
latest arrival at the IOLOGIC data input and the 0.1 ns setup of nextpnr's
IOLOGIC model. A connection from an IOLOGIC register to its pad is fixed and
does not appear in the report, so the clock-to-pad and pad-to-capture figures
after the change are those of the I/O cell, which the SRAM budget of the
interface document assumes.

.. list-table:: Worst path of each pin group, ns
   :header-rows: 1
   :widths: 30 24 24 22

   * - Path
     - Before, fabric flop to pad or pad to flop
     - After, setup slack into the IOLOGIC
     - After, clock to pad or pad to capture
   * - ``sram_a`` (20)
     - 4.19
     - 4.96
     - in the I/O cell
   * - ``sram_ce_n``
     - 3.11
     - 5.12
     - in the I/O cell
   * - ``sram_we_n``
     - 3.06
     - 3.96
     - in the I/O cell
   * - ``sram_dq`` output (72)
     - 3.64
     - 6.77
     - in the I/O cell
   * - ``sram_dq`` enable or release (72)
     - 9.58
     - 2.24
     - in the I/O cell
   * - ``sram_dq`` input (72)
     - 3.36
     - not applicable
     - in the I/O cell
   * - ``clk_sram`` maximum frequency
     - 106.71 MHz
     - 107.82 MHz
     -

The tightest new path is the release flag: one LUT, the inverted voter of
``oe_pending``, feeds 72 IOLOGICs along the top edge, and its latest arrival
is 7.66 ns. It meets the clock, but it is the first path to watch when the
full-size design routes.

Not checked
-----------

* Only seed 1 of the reduced design was routed. The full-size design was
  packed, not routed.
* nextpnr has no delay for the pad buffers, the IOLOGIC-to-pad connection
  or the clock insertion. The budget's clock-to-output and input setup
  figures stay assumed until the display-unit maker's board confirms them.
* ``sram_oe_n`` is the voted device reset driven straight to its pad, and
  ``sram_adv_ld_n`` is a constant. Neither has a register, and neither is in
  the table.

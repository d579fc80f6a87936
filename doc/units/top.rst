Device top
==========

``sarria_top`` is the top-level module. It holds the system PLL, the domain
resets, the pads of the SRAM data bus and of the register port, and one
instance of each unit: ``link_rx``, ``sram_ctrl``, ``reg_port``,
``engine_top`` and ``link_tx``. Its ports are exactly the pins of the
interface document (section `Pins`), with every LVDS pair listed once by its
true pin. The links own their PLLs, edge clocks and serializers, so their
pins pass straight through to them.

Two module parameters size the engine and pass unchanged to ``engine_top``.
Their defaults are the device build, and a different value is only for a
simulation or a resource study.

.. list-table:: Parameters
   :header-rows: 1
   :widths: 26 12 62

   * - Parameter
     - Default
     - Function
   * - ``LANES``
     - 4
     - flattening and stroker lane pairs, 1 to 8
   * - ``LANE_BUFFER_DEPTH``
     - 1,024
     - entries per lane buffer in ``lane_merge``, 512 or 1,024

.. list-table:: Submodules
   :header-rows: 1
   :widths: 22 78

   * - Module
     - Function
   * - ``top_clocks``
     - system PLL (``EHXPLLL``) from ``sys_refclk``
   * - ``top_resets``
     - reset synchronizers of the sram, engine and reg domains, the
       device-only resets, and the reset inputs of both links
   * - ``top_sram_pads``
     - 72 bidirectional SRAM data pads and the ``sram_clk`` output
   * - ``top_qspi_pads``
     - four bidirectional QSPI data pads

Pins
----

.. list-table::
   :header-rows: 1
   :widths: 24 10 66

   * - Pins
     - Dir
     - Connected to
   * - ``rx_clk``, ``rx_data[7:0]``
     - in
     - ``link_rx``
   * - ``tx_clk``, ``tx_data[7:0]``
     - out
     - ``link_tx``
   * - ``tx_refclk``
     - in
     - ``link_tx``, reference of the TX PLL
   * - ``sys_refclk``
     - in
     - ``top_clocks``, reference of the system PLL
   * - ``sram_dq[71:0]``
     - inout
     - ``top_sram_pads``, driven from ``sram_ctrl``'s registered data and
       enables, read into its capture flops
   * - ``sram_a[19:0]``, ``sram_ce_n``, ``sram_we_n``, ``sram_oe_n``,
       ``sram_adv_ld_n``
     - out
     - ``sram_ctrl``'s registered pin outputs, unchanged
   * - ``sram_clk``
     - out
     - ``top_sram_pads``, an ``ODDRX1F`` clocked by the PLL's CLKOS3
   * - ``qspi_sck``, ``qspi_cs_n``
     - in
     - ``reg_port``, sampled in the reg domain
   * - ``qspi_io[3:0]``
     - inout
     - ``top_qspi_pads`` and ``reg_port``
   * - ``reset_n``
     - in
     - ``top_resets``, device reset
   * - ``output_invalid``
     - out
     - inverse of ``out_valid`` from ``frame_ctrl``
   * - ``status[3:0]``
     - out
     - 0 ``input_up``, 1 ``frame_active``, 2 ``uncorrectable_seen``,
       3 ``heartbeat``, all from ``frame_ctrl`` in the engine domain

``output_invalid`` and ``status`` are engine-domain levels from voted
registers and have no timing relation to any pin clock.

Clocks
------

The system PLL multiplies the 25 MHz ``sys_refclk`` to a 600 MHz VCO. CLKOP
feeds back, so the VCO runs at 25 MHz x ``CLKFB_DIV`` x ``CLKOP_DIV``.
A ``CPHASE`` of ``DIV - 1`` gives an output in phase with CLKOP, each further
step delays it by one VCO period, and each ``FPHASE`` step by an eighth of one.

.. list-table:: System PLL
   :header-rows: 1
   :widths: 14 14 10 12 10 40

   * - Output
     - Clock
     - DIV
     - CPHASE
     - FPHASE
     - Use
   * - CLKOP
     - 100 MHz
     - 6
     - 5
     - 0
     - sram domain and PLL feedback (``CLKFB_DIV`` 4, ``CLKI_DIV`` 1)
   * - CLKOS
     - 75 MHz
     - 8
     - 7
     - 0
     - engine domain
   * - CLKOS2
     - 50 MHz
     - 12
     - 11
     - 0
     - reg domain
   * - CLKOS3
     - 100 MHz
     - 6
     - 8
     - 0
     - ``sram_clk``, 180 degrees (5 ns) after CLKOP

The CLKOS3 phase is the parameter pair ``SRAM_CLOCK_CPHASE`` and
``SRAM_CLOCK_FPHASE`` of ``top_clocks`` (steps of 60 and 7.5 degrees). The
SRAM clock leaves through an ``ODDRX1F`` with ``D0`` high and ``D1`` low, so
it has the same output delay as the registered command pins. The arithmetic
below uses the assumed figures of the SRAM budget in the interface document
(section `I/O timing`): 4.5 ns clock to output, 1.0 ns flight, 1.5 ns SRAM
setup, 3.2 ns SRAM clock to output and 0.5 ns capture setup.

Take the launch edge E0 of a command at 0 ns and let ``p`` be the lag of
CLKOS3 behind CLKOP. The command is at the SRAM from 5.5 to 15.5 ns, and the
SRAM clock edges reach the SRAM at ``p`` + 5.5 ns plus multiples of 10 ns. The
edge at ``p`` + 5.5 ns samples the command, which needs ``p`` from 1.5 ns
(setup) to 10 ns (hold, the next command arrives at 15.5 ns). Read data from
the following SRAM edge reaches the capture flop at ``p`` + 19.7 ns and must
arrive by 29.5 ns, so ``p`` is at most 9.8 ns. The default ``p`` of 5 ns
(180 degrees) samples every command 5 ns after it arrives and 5 ns before
the next one, and leaves 4.8 ns of read capture margin. Change it only
together with the SRAM budget, which holds the assumed figures.

Resets
------

Every domain reset is asserted asynchronously and released by a
``reset_sync`` in that domain. ``rst_req`` from ``reg_port`` holds a domain in
reset for 16 reg cycles for each ``RESET_CONTROL`` bit.

.. list-table::
   :header-rows: 1
   :widths: 18 46 36

   * - Reset
     - Asserted by
     - Synchronized in
   * - link_rx
     - ``reset_n`` low, ``rst_req[0]``, RX PLL unlocked
     - ``link_rx`` (its own ``reset_sync``)
   * - link_tx
     - ``reset_n`` low, ``rst_req[1]``, TX PLL unlocked
     - ``link_tx`` (its own ``reset_sync``)
   * - sram
     - ``reset_n`` low, ``rst_req[2]``, system PLL unlocked
     - ``top_resets``
   * - engine
     - ``reset_n`` low, ``rst_req[3]``, system PLL unlocked
     - ``top_resets``
   * - reg
     - ``reset_n`` low, ``rst_req[4]``, system PLL unlocked
     - ``top_resets``
   * - sram device
     - ``reset_n`` low only
     - ``top_resets``; clears the SRAM fill flag and the header toggles in
       ``sram_ctrl``
   * - engine device
     - ``reset_n`` low only
     - ``top_resets``; clears the header counts of ``frame_ctrl``
   * - engine lock
     - ``reset_n`` low, system PLL unlocked
     - ``top_resets``; clears the input link monitor of ``frame_ctrl``
   * - reg device
     - ``reset_n`` low only
     - ``top_resets``; clears the reset pulse counter in ``reg_port``
   * - link device
     - ``reset_n`` low only
     - ``link_rx`` and ``link_tx`` (a ``reset_sync`` each); clears their
       event toggles and link_rx's header decision

A loss of the system PLL lock therefore resets the sram, engine and reg
domains but not the fill flag, because the SRAM keeps its contents.

Pads
----

``top_sram_pads`` places one BB per data bit and connects its I, T and O
straight to the data, release and capture registers that ``sram_ctrl``
instantiates, so that nextpnr packs all three into the pin's IOLOGIC. No logic
may be added between them and the BB. ``top_qspi_pads`` drives each bit of
``qspi_io`` through its own tristate (``qspi_io[i] = io_oe[i] ? io_out[i] :
'z``), which Yosys maps to one ``TRELLIS_IO`` per bit, and the QSPI flops stay
in the fabric.

Crossings at the top
--------------------

``tx_down`` from ``link_tx`` is the output of a reset synchronizer in the
link_tx domain. The top brings it into the engine domain through three
two-flop ``sync_bit`` chains and a ``tmr_vote``, and ``frame_ctrl`` takes the
voted level as ``tx_abort`` (abort cause 6). Every other crossing is inside a
unit.

Checks
------

``verilator --lint-only -Wall`` accepts ``sarria_top`` and every unit below
it without a warning, with the primitive models of ``tb/ecp5`` (including
``ODDRX1F``), at the default parameters. ``engine_top`` lints clean in the
same way at every ``LANES`` from 1 to 8 with both buffer depths. Yosys
(``read_slang`` with the cell library of ``synth_ecp5``, then ``synth_ecp5``)
accepts it with every unit in place.

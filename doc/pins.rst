Pin and bank plan
=================

The engine uses 129 of the 259 user pins of the LFE5U-85F in CABGA554. Each
LVDS port counts once here, by its true pin. With the complement pins of the
18 differential pairs it occupies 147 balls. The plan keeps each interface in
one bank or one pair of neighbouring banks, so that every bank has a single
I/O voltage.

Banks
-----

.. list-table::
   :header-rows: 1
   :widths: 10 16 10 46 18

   * - Bank
     - Side
     - VCCIO
     - Contents
     - Pins used / user pins
   * - 0
     - top, left half
     - 3.3 V
     - ``sram_dq[31:0]``
     - 32 / 32
   * - 1
     - top, right half
     - 3.3 V
     - ``sram_dq[71:32]``
     - 40 / 40
   * - 2
     - right, upper
     - 3.3 V
     - ``sram_a[19:0]``, ``sram_clk``, ``sram_ce_n``, ``sram_we_n``,
       ``sram_oe_n``, ``sram_adv_ld_n``, ``sys_refclk`` on URC_GPLL0T_IN
     - 26 / 32
   * - 3
     - right, lower
     - 2.5 V
     - ``tx_clk`` and ``tx_data[7:0]`` on A/B pairs, ``tx_refclk`` on
       LRC_GPLL0T_IN
     - 10 ports, 19 balls / 48
   * - 4
     - bottom
     - 3.3 V
     - ``qspi_sck``, ``qspi_cs_n``, ``qspi_io[3:0]``, ``reset_n``,
       ``output_invalid``, ``status[3:0]``
     - 12 / 14
   * - 6
     - left, lower
     - not used
     - spare
     - 0 / 48
   * - 7
     - left, upper
     - 2.5 V
     - ``rx_clk`` on ULC_GPLL0T_IN and ``rx_data[7:0]``
     - 9 ports, 18 balls / 32
   * - 8
     - bottom
     - configuration
     - configuration flash only
     - 0 / 13

Why the SRAM address sits in bank 2
-----------------------------------

The requirements put the SRAM and the register port at 3.3 V on the top and
bottom of the device. Those banks are too small for them. Banks 0, 1 and 4
hold 32 + 40 + 14 = 86 user pins, and bank 8 adds 13 pins that are shared with
the configuration flash and stay reserved for it. The SRAM needs 72 data pins,
20 address pins and at least 3 control pins (chip enable, write enable, output
enable), and the register port needs 6 (SCK, CS# and four data pins), so the
two need at least 72 + 20 + 3 + 6 = 101 pins, 15 more than the top and bottom
offer.

The data bus stays whole on the top (banks 0 and 1, exactly 72 pins), and the
register port, reset and status pins take 12 of the 14 pins of bank 4. The
address and control pins move to bank 2, which is run at 3.3 V. Bank 3 cannot
take them instead, because it holds the output link at 2.5 V, and bank 2
cannot hold the output link, because it has only 8 A/B pairs while the link
needs 9 true LVDS outputs.

Assignment within the banks
---------------------------

The input link forwarded clock sits on C2 (ULC_GPLL0T_IN), so it reaches the
receive PLL on the dedicated input path. The eight data pairs follow it in
rows 11 to 35 of bank 7 on both A/B and C/D pairs, because LVDS inputs may
use either kind of pair. All of them are read by IDDRX2F cells on the edge
clock of bank 7, which is why the whole link must stay in that bank.

True LVDS outputs exist only on the A/B pairs of the left and right banks, so
the output link uses nine A/B pairs of bank 3 (rows 56 to 92). The forwarded
clock ``tx_clk`` sits on the middle pair (W23, row 80) with four data pairs on
each side, which keeps the clock-to-data skew of the board traces even. The
transmit reference clock is a 2.5 V single-ended input on W25
(LRC_GPLL0T_IN), the dedicated input of the transmit PLL. Its complement ball
W24 is left unused.

``sys_refclk`` sits on C25 (URC_GPLL0T_IN) for the system PLL. The SRAM clock
and control pins take rows 11 and 14, nearest the top corner and the SRAM,
and the 20 address pins follow down to row 41.
The SRAM data bits are assigned in column order, ``sram_dq[0]`` at the left
end of bank 0 and ``sram_dq[71]`` at the right end of bank 1, so each byte
lane is a group of eight neighbouring balls. The SRAM interface is clocked from
the primary clock network at 100 MHz without gearing, so the edge clocks of a
bank do not constrain where its pins go. The top banks have no edge clocks in
any case.

The LVDS inputs use the on-chip 100 ohm differential termination
(``DIFFRESISTOR=100``). The SRAM outputs and bidirectional pins use fast slew.
``reset_n`` has a pull-down, which holds the device in reset while the host
does not drive it (host powered down, booting or unplugged). ``qspi_cs_n`` has
a pull-up, which keeps the register port deselected in the same case.

Files and checks
----------------

The pin table is ``constraints/pins.csv`` (port, direction, ball, I/O
standard, required pin function, extra buffer options, interface). The bank
voltages are in ``constraints/banks.csv`` and the clock frequencies in
``constraints/clocks.csv``. ``scripts/pinplan.py`` checks the table and writes
``constraints/sarria_top.lpf``, which is generated and committed. Run
``make constraints`` after you edit any of the three tables.

The generator fails when any of these rules is broken:

* every ball exists in CABGA554 according to the Trellis database
  (``iodb.json``), and no ball is used twice;
* a pin with a required function (a PLL input) is on a ball with exactly that
  function;
* a differential port is on the true ball of its pair, its complement ball is
  free, and a differential output is on an A/B pair of bank 2, 3, 6 or 7;
* each I/O standard matches the VCCIO of its bank (LVCMOS33 at 3.3 V,
  LVCMOS25 and LVDS at 2.5 V), and no pin is in a bank without a VCCIO;
* every port bit in the pin table of the interface document has exactly one
  row, with the same direction, bank and I/O standard, and the table has no
  other ports.

The flow runs the generator in check mode, which fails when the committed LPF
differs from the tables. After synthesis, ``scripts/check_pins.py`` compares
the LPF with the ports of ``sarria_top`` (one LOCATE and one IOBUF with an
IO_TYPE for every port bit) and with the I/O cells of the design packed by
nextpnr (site and every buffer option). It also checks that every SRAM
address, control and data pin has its output register, and each data pin its
tristate and input registers, in the pin's own IOLOGIC.

Stroke engine interface
=======================

This document describes what you see at the pins and registers of the stroke
engine. The formats that the links carry are defined in the specification
(doc/specification.rst), sections `Link physical layer`, `Display list` and
`Outline edges`.

Pins
----

The top-level module is ``sarria_top``. LVDS ports are listed by their true
pin; the complement pin is the other half of the same pair.

.. list-table::
   :header-rows: 1
   :widths: 22 8 12 14 44

   * - Port
     - Dir
     - Bank
     - I/O standard
     - Function
   * - ``rx_clk``
     - in
     - 7
     - LVDS
     - input link forwarded clock, 200 MHz, on ULC_GPLL0T_IN
   * - ``rx_data[7:0]``
     - in
     - 7
     - LVDS
     - input link lanes, 400 Mb/s
   * - ``tx_clk``
     - out
     - 3
     - LVDS
     - output link forwarded clock, 200 MHz, centred in the data eye
   * - ``tx_data[7:0]``
     - out
     - 3
     - LVDS
     - output link lanes, 400 Mb/s
   * - ``tx_refclk``
     - in
     - 3
     - LVCMOS25
     - 25 MHz reference for the output link PLL, on LRC_GPLL0T_IN
   * - ``sys_refclk``
     - in
     - 2
     - LVCMOS33
     - 25 MHz reference for the system PLL, on URC_GPLL0T_IN
   * - ``sram_dq[71:0]``
     - inout
     - 0, 1
     - LVCMOS33
     - SRAM data
   * - ``sram_a[19:0]``
     - out
     - 2
     - LVCMOS33
     - SRAM word address
   * - ``sram_clk``
     - out
     - 2
     - LVCMOS33
     - SRAM clock, 100 MHz
   * - ``sram_ce_n``
     - out
     - 2
     - LVCMOS33
     - SRAM chip enable
   * - ``sram_we_n``
     - out
     - 2
     - LVCMOS33
     - SRAM write enable
   * - ``sram_oe_n``
     - out
     - 2
     - LVCMOS33
     - SRAM output enable
   * - ``sram_adv_ld_n``
     - out
     - 2
     - LVCMOS33
     - SRAM advance or load, held low (every access loads an address)
   * - ``qspi_sck``
     - in
     - 4
     - LVCMOS33
     - register port clock, at most 10 MHz
   * - ``qspi_cs_n``
     - in
     - 4
     - LVCMOS33
     - register port select, with an internal pull-up
   * - ``qspi_io[3:0]``
     - inout
     - 4
     - LVCMOS33
     - register port data
   * - ``reset_n``
     - in
     - 4
     - LVCMOS33
     - device reset, active low, with an internal pull-down
   * - ``output_invalid``
     - out
     - 4
     - LVCMOS33
     - high while the output link's valid flag is clear
   * - ``status[3:0]``
     - out
     - 4
     - LVCMOS33
     - 0 input link up, 1 frame active, 2 uncorrectable error seen since the
       last status clear, 3 heartbeat (toggles every 2^24 engine cycles)

Register port
-------------

Protocol
~~~~~~~~

The register port is a quad SPI target in mode 0: ``qspi_sck`` idles low and
both sides sample on its rising edge. Every phase uses all four data lines,
most significant nibble first. ``qspi_sck`` must not exceed 10 MHz, and each of
its high and low times must be at least 45 ns. ``qspi_cs_n`` must stay high for
at least 45 ns between transactions, because the port samples it through the
same two reg-domain flops as ``qspi_sck``. After a read it must stay high for
at least 100 ns, and the host must not drive ``qspi_io`` before then, because
the port releases ``qspi_io`` only after it has seen ``qspi_cs_n`` high. That
takes up to two reg cycles to see the edge and one to clear the output enable
register, so the release comes up to 60 ns plus the output delay after
``qspi_cs_n`` rises (75 ns with the assumed 15 ns output delay).

.. list-table:: Transactions
   :header-rows: 1

   * - Phase
     - Clocks
     - Content
   * - command
     - 2
     - 0x02 write, 0x0B read; any other command is ignored until
       ``qspi_cs_n`` rises
   * - address
     - 4
     - 16-bit register address
   * - dummy (read only)
     - 4
     - the host releases ``qspi_io``
   * - data
     - 8 per register
     - 32-bit data; further registers follow at the next address while
       ``qspi_cs_n`` stays low

A write takes effect when its eighth data clock has been sampled. A write
that is cut short by ``qspi_cs_n`` rising is discarded.

Read timing
~~~~~~~~~~~

The port samples ``qspi_sck`` in the 50 MHz reg domain, so it sees each edge
20 to 40 ns late. It drives the first read nibble after it has seen the last
dummy clock's rising edge, and each further nibble after it has seen the
rising edge on which the host sampled the previous one. A new nibble appears at
the pin at most 60 ns plus the output delay after that rising edge, and never
earlier than two reg clock cycles (40 ns at the nominal 50 MHz) after it. At 10 MHz the host samples 100 ns after the
previous rising edge, which leaves at least 25 ns of setup with a 15 ns output
and board delay (the budget in section `I/O timing`_). The port drives
``qspi_io`` only during the data phase of a read.

Register map
~~~~~~~~~~~~

Addresses are register addresses of 32-bit registers. Reserved bits read as
zero and ignore writes. Reads of unmapped addresses return zero.

.. list-table::
   :header-rows: 1
   :widths: 10 20 10 14 46

   * - Address
     - Name
     - Access
     - Reset
     - Content
   * - 0x0000
     - ``ID``
     - RO
     - 0x53564731
     - identifies the engine
   * - 0x0001
     - ``CONTROL``
     - see bits
     - 0
     - bit 0 ``RUN`` (write 1 to arm, reads 1 while armed), bit 1
       ``WITHDRAW`` (write 1), bit 2 ``CLEAR`` (write 1); writing 0 to a bit
       does nothing
   * - 0x0002
     - ``FRAME_NUMBER``
     - RW
     - 0
     - bits 15:0, the frame number that the shadow styles belong to
   * - 0x0003
     - ``STATUS``
     - RO, W1C
     - 0
     - bit 0 ``DONE`` (W1C), bit 1 last frame valid, bit 2 ``REFUSED`` (W1C),
       bit 3 frame active, bit 4 output valid, bit 5 input link up, bit 6 list
       waiting, bit 7 glyph library valid, bit 8 style copy in progress, bit 9
       uncorrectable error seen (W1C), bits 15:12 abort cause of the last
       frame (0 when it ended valid)
   * - 0x0004
     - ``WATCHDOG_PERIOD``
     - RW
     - 2000
     - bits 15:0, in units of 10 us; 0 disables the watchdog
   * - 0x0005
     - ``FRAME_TIME_LIMIT``
     - RW
     - 1400
     - bits 15:0, in units of 10 us; a frame that runs longer is aborted
       (cause 5); 0 disables the limit
   * - 0x0006
     - ``RESET_CONTROL``
     - WO
     - 0
     - write 1 to bit 0 link_rx, 1 link_tx, 2 sram, 3 engine, 4 reg to hold
       that domain in reset for 16 reg clock cycles
   * - 0x0010
     - ``FRAMES_VALID``
     - RO, W clears
     - 0
     - frames that ended valid
   * - 0x0011
     - ``FRAMES_ABORTED``
     - RO, W clears
     - 0
     - frames that were aborted
   * - 0x0012
     - ``LISTS_DROPPED``
     - RO, W clears
     - 0
     - waiting lists replaced by newer ones
   * - 0x0013
     - ``LISTS_POISONED``
     - RO, W clears
     - 0
     - lists and glyph loads poisoned, each once, including those that the
       input link refuses at their header; a load that the engine refuses is
       counted in ``GLYPH_LOADS_REFUSED`` only
   * - 0x0014
     - ``GLYPH_LOADS_REFUSED``
     - RO, W clears
     - 0
     - glyph loads refused during a frame
   * - 0x0015
     - ``CORRECTED_ERRORS``
     - RO, W clears
     - 0
     - single-bit errors corrected in any RAM or the SRAM
   * - 0x0016
     - ``UNCORRECTABLE_ERRORS``
     - RO, W clears
     - 0
     - uncorrectable words found in any RAM or the SRAM
   * - 0x0017
     - ``LINK_LOSSES``
     - RO, W clears
     - 0
     - input link losses
   * - 0x0018
     - ``CRC_ERRORS``
     - RO, W clears
     - 0
     - input packets with a bad CRC
   * - 0x0019
     - ``SEQUENCE_GAPS``
     - RO, W clears
     - 0
     - input packet sequence gaps
   * - 0x001A
     - ``WATCHDOG_EXPIRIES``
     - RO, W clears
     - 0
     - watchdog expiries
   * - 0x001B
     - ``LAST_FRAME_EDGES``
     - RO
     - 0
     - edges sent in the last frame
   * - 0x1000 to 0x11FF
     - shadow style table
     - RW
     - 0
     - style ``s``, word ``w``: bits 31:0 at ``0x1000 + 8 s + 2 w``, bits
       63:32 at the next address

Counters are 32 bits and wrap. A write of any value to a counter clears it.

The counters from ``FRAMES_VALID`` to ``WATCHDOG_EXPIRIES`` and ``STATUS``
bits 3 to 9 are engine state. ``LAST_FRAME_EDGES``, the other ``STATUS``
fields, the registers from ``CONTROL`` to ``FRAME_TIME_LIMIT`` and the shadow
style table are reg state. A reset of one domain returns only its own state
to the reset values, as the table below gives it. A loss of the system PLL
lock resets the sram, engine and reg domains together, and the input link
then reads down until its first sign of life.

.. list-table:: Registers after a reset of one domain
   :header-rows: 1
   :widths: 18 42 40

   * - Domain
     - Returns to its reset value
     - Keeps its value
   * - engine
     - the eleven event counters; ``STATUS`` bits 3 to 9 except bit 5, so
       the library reads invalid
     - ``STATUS`` bit 5 (input link up), ``LAST_FRAME_EDGES``, ``DONE``,
       ``REFUSED``, last frame valid, abort cause and every reg register
   * - reg
     - ``CONTROL``, ``FRAME_NUMBER``, ``WATCHDOG_PERIOD``,
       ``FRAME_TIME_LIMIT``, the shadow style table, ``DONE``, ``REFUSED``,
       last frame valid, abort cause and ``LAST_FRAME_EDGES``
     - the event counters
   * - link_rx, link_tx, sram
     - nothing
     - every register and counter; the events that the reset causes are
       counted (a link_rx reset counts one link loss, and a reset of link_rx
       or sram one poisoned list for each list or load it cuts or empties
       from the link FIFO)

Style table
~~~~~~~~~~~

The shadow style table holds 64 styles in the format of the specification's
section `Styles`. Its reset value and the value that ``CLEAR`` restores are
all zeros, which is a solid stroke of width zero.

Requests that meet
~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Requests
     - Outcome
   * - host writes a shadow style, ``FRAME_NUMBER`` or ``CLEAR`` while
       ``RUN`` is set (including during the style copy)
     - the write is refused and ``REFUSED`` is set; the armed set is unchanged
   * - host writes ``WITHDRAW`` in the same reg cycle as the engine's copy
       request arrives
     - the copy request wins: ``WITHDRAW`` is refused and the frame starts
   * - host sets ``RUN`` while a frame renders
     - ``RUN`` is armed for the next frame; ``DONE`` clears
   * - a list completes while the engine takes another list for a frame
     - the taken list renders; the new list becomes the waiting one
   * - two lists complete before a frame starts
     - the newer one waits, the older is dropped and counted
   * - a glyph load header arrives during a frame or a style copy
     - the load is refused, discarded and counted; the library keeps its state
   * - a frame is ready to start while a glyph load is in progress
     - the frame waits until the load completes or is poisoned
   * - a functional write and the scrubber's write-back meet on one RAM word
     - the write-back is cancelled; the functional write stands
   * - a functional read and the scrubber's write-back meet on one RAM word
     - the write-back waits a cycle; the read returns the stored word
   * - a display-list write and the SRAM scrubber meet on one SRAM word
     - the order is free: the scrubber's read, correction and write-back are
       one locked sequence in the command queue, and the list write comes
       before or after it
   * - a counter increments in the cycle that the host clears it
     - the clear wins; that increment is lost

Output link
-----------

The output link uses the packets and ordered sets of the specification's
section `Link physical layer`.

.. list-table:: Output packet types
   :header-rows: 1

   * - Type
     - Name
     - Payload
   * - 0x10
     - ``FRAME_START``
     - one word: frame number in bits 15:0
   * - 0x11
     - ``EDGES``
     - 1 to 64 edges, count in header bits 39:32; edge ``n`` in payload bytes
       ``10 n`` to ``10 n + 9``, byte 0 holding edge bits 7:0; padding is zero
   * - 0x12
     - ``FRAME_END``
     - one word: frame number 15:0, valid 16, abort cause 23:20 (0 when the
       frame ended valid), edge count 63:32 (the edges of the frame sent before
       this packet, also when the frame was aborted)

A status column ``/Q/`` is sent at least every 256 columns between packets,
followed by an ``/A/`` column, so the rasterizer sees the valid flag at least
every 8.5 us. A link_tx reset from ``RESET_CONTROL`` can lengthen one
spacing to at most 260 columns, because the lanes send ``/I/`` through the
reset (12.8 columns) and the link sends ``/Q/`` and ``/A/`` first after it.
A device reset or a TX PLL loss stops status columns while it lasts. ``/Q/``
lane 1 carries the output valid flag in bit 0, frame
active in bit 1 and input link up in bit 2. Lanes 2 and 3 carry the frame
number of the last ``FRAME_START`` or ``FRAME_END`` packet queued for sending,
low byte first, and zero after a link_tx reset until the next such packet.
That packet can still be waiting behind the status column. Lanes 4 to 7 are
zero.

The rasterizer must treat a frame as good only when its ``FRAME_END`` packet
has the valid bit set and the first status column after that packet shows the
valid flag. The engine sets the flag when it sends a valid ``FRAME_END``, so
the first frame after a reset or a link loss passes the rule, while a loss,
watchdog expiry or link_tx reset that clears the flag before that column makes
the rasterizer discard the frame. Edges of a frame that ends invalid must be
discarded.

SRAM interface
--------------

The SRAM is a 1M x 72 pipelined synchronous SRAM with no bus turnaround
cycles. An address and command presented at one rising edge of ``sram_clk``
have their data on ``sram_dq`` two rising edges later, for reads and for
writes. ``sram_adv_ld_n`` is held low and the byte writes are tied active on
the board.

.. list-table:: SRAM map
   :header-rows: 1

   * - Words
     - Content
   * - 0x00000 to 0x3FFFF
     - list buffer 0
   * - 0x40000 to 0x7FFFF
     - list buffer 1
   * - 0x80000 to 0xBFFFF
     - list buffer 2
   * - 0xC0000 to 0xFFFFF
     - glyph library, directory in its first 4,096 words

I/O timing
----------

Each external interface has a budget below. Figures marked *assumed* are not
taken from a timing report of this design: they are typical values for the
part and the board that the display-unit maker must confirm, and nextpnr does
not report I/O register timing to the pins.

Every SRAM address, control and data pin has its registers in its own I/O
cell (IOLOGIC), and the pack check fails when one of them is missing. The
fabric paths into these registers, voters included, are clk_sram paths that
nextpnr times. The connection from an I/O register to its pad is fixed, so the
clock-to-output and input setup figures below are those of the I/O cell.

The SRAM clock leaves 180 degrees (5 ns) after the controller's clock, through
an output register like the command pins, so the SRAM samples each command 5 ns
after it reaches the pins. Read data comes from the first SRAM edge after
that, and the controller captures it at the third controller edge after the
command was launched. With the assumed figures below, read data is at the
input register from 24.7 ns to 32.5 ns after launch, and the capture edge is at
30 ns. The top-level testbench's SRAM model returns read data shifted by the
same 6.5 ns of output delay and flight.

.. list-table:: SRAM at 100 MHz (10 ns)
   :header-rows: 1

   * - Path
     - Budget
   * - address and control: clock to output of the I/O register (assumed
       4.5 ns) and board flight (assumed 1.0 ns) against the SRAM clock,
       which has the same output delay and arrives 5 ns later; SRAM setup
       (assumed 1.5 ns) and hold (assumed 0.5 ns)
     - 3.5 ns setup slack, 4.5 ns hold slack
   * - read data setup: command launch to SRAM clock 5 ns, one SRAM cycle
       10 ns, SRAM clock to output (assumed 3.2 ns), output delay of the
       clock (assumed 4.5 ns), flight to the SRAM and back (assumed 1.0 ns
       each), input register setup (assumed 0.5 ns), against the capture edge
       at 30 ns
     - 24.7 ns plus 0.5 ns of 30 ns, 4.8 ns slack
   * - read data hold: the next SRAM edge at 25 ns plus the output delay,
       SRAM output hold (assumed 1.0 ns) and both flights, against the capture
       edge at 30 ns plus input hold (assumed 0.5 ns)
     - 32.5 ns against 30.5 ns, 2.0 ns slack; this margin depends on the
       output delay of the clock pin and must be confirmed on the board
   * - write data: driven two cycles after its command from the data and
       release registers in the same I/O cells, with the same output delay as
       the command
     - as address and control

.. list-table:: LVDS links at 400 Mb/s (2.5 ns unit interval)
   :header-rows: 1

   * - Item
     - Budget
   * - transmitter channel-to-channel skew (assumed 0.2 ns), board skew between
       pairs (assumed 0.1 ns), receiver sampling window (assumed 0.9 ns), clock
       jitter (assumed 0.2 ns)
     - 1.4 ns of 2.5 ns; the forwarded clock is centred in the eye

.. list-table:: QSPI at 10 MHz (100 ns)
   :header-rows: 1

   * - Item
     - Budget
   * - host output to pin and board (assumed 15 ns) against a 45 ns minimum
       half period: the port samples SCK, CS# and IO through two reg-domain
       flops, so a level must last two reg cycles (40 ns)
     - 40 ns of 45 ns
   * - read data: detection of the sampling edge (up to 40 ns), one reg cycle
       to update the output register (20 ns), output and board delay
       (assumed 15 ns), host setup (assumed 10 ns)
     - 85 ns of 100 ns, so 10 MHz holds and 11.7 MHz would not

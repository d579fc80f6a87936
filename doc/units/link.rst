Input and output links
======================

The input link (``link_rx``) receives the display list from the display
computer, and the output link (``link_tx``) sends outline edges to the
rasterizer. Both use the physical layer of the specification, section `Link
physical layer`: eight LVDS lanes and a forwarded clock of 200 MHz, 400 Mb/s
per lane with 4:1 gearing, 8b/10b symbols sent bit ``a`` first and byte ``i``
of each column on lane ``i``. The fabric side of each link runs at 100 MHz on
the divided edge clock of its own PLL.

Each link is split in two. The top (``link_rx``, ``link_tx``) holds the PLL,
the clock buffers, the gearing and the domain reset, and the core
(``link_rx_core``, ``link_tx_core``) holds the fabric logic. The core takes
and gives four bits per lane and cycle (``lane_bits``, lane ``i`` in bits
``4i+3`` to ``4i``, the earliest bit in ``4i``), and it is the unit that is
timed out of context.

Clocking
--------

.. list-table::
   :header-rows: 1
   :widths: 22 39 39

   * - Item
     - Input link
     - Output link
   * - PLL reference
     - ``rx_clk``, 200 MHz, on ULC_GPLL0T_IN
     - ``tx_refclk``, 25 MHz, on LRC_GPLL0T_IN
   * - EHXPLLL dividers
     - CLKI_DIV 1, CLKFB_DIV 1, CLKOP_DIV 3
     - CLKI_DIV 1, CLKFB_DIV 8, CLKOP_DIV 3, CLKOS_DIV 3
   * - VCO
     - 600 MHz
     - 600 MHz
   * - Edge clock
     - CLKOP through ECLKSYNCB, 200 MHz
     - CLKOP through ECLKSYNCB, 200 MHz
   * - Fabric clock
     - CLKDIVF ``DIV "2.0"``, 100 MHz (link_rx)
     - CLKDIVF ``DIV "2.0"``, 100 MHz (link_tx)
   * - Gearing
     - IDDRX2F per lane, ``Q0`` oldest
     - ODDRX2F per lane, ``D0`` sent first

Every IDDRX2F and ODDRX2F takes ``SCLK`` from the CLKDIVF output of its own
edge clock, and the synthesis check confirms this on the netlist.

The transmitter centres the forwarded clock in the data eye with a second
PLL output. CLKOS runs at 200 MHz and lags CLKOP by ``CLKOS_FPHASE`` 6, which
is six eighths of a VCO period, or 1.25 ns. CLKOS drives its own ECLKSYNCB,
CLKDIVF and ODDRX2F, and that ODDRX2F sends the constant pattern 1, 0, 1, 0,
so ``tx_clk`` is a copy of the late edge clock. Its edges therefore fall
1.25 ns after each data transition, in the middle of the 2.5 ns bit. A PLL
phase step was chosen over a delay element because it is a fixed fraction of
the VCO period, while a delay tap varies with process, voltage and
temperature. Note that the phase is set by the difference of the CPHASE and
FPHASE values of CLKOS and CLKOP. The simulation model uses exactly that
difference, and the absolute convention of the cell has not been checked on a
device.

The receiver's PLL has no phase shift, so its edge clock follows ``rx_clk``
and the IDDRX2F samples each bit in its middle. Word alignment is left to the
fabric, so ``ALIGNWD`` is tied low everywhere.

Input link
----------

.. list-table:: ``link_rx`` ports
   :header-rows: 1
   :widths: 22 6 8 14 50

   * - Port
     - Dir
     - Width
     - Domain
     - Function
   * - ``rst_in``
     - in
     - 1
     - asynchronous
     - domain reset, active high
   * - ``rst_device_in``
     - in
     - 1
     - asynchronous
     - device reset, active high; clears the event toggles
   * - ``rx_clk``
     - in
     - 1
     - pin
     - forwarded clock
   * - ``rx_data``
     - in
     - 8
     - pin
     - lanes
   * - ``sram_clk``
     - in
     - 1
     - sram
     - read clock of the record FIFO
   * - ``sram_rst``
     - in
     - 1
     - sram
     - sram domain reset
   * - ``word_valid``
     - out
     - 1
     - sram
     - a record is at the head of the FIFO
   * - ``word_ready``
     - in
     - 1
     - sram
     - takes the record at the edge where both are high
   * - ``word_tag``
     - out
     - 3
     - sram
     - record tag, voted from three copies
   * - ``word_code``
     - out
     - 72
     - sram
     - SECDED codeword of the record
   * - ``pll_locked``
     - out
     - 1
     - asynchronous
     - lock output of the receive PLL
   * - ``lanes_aligned``
     - out
     - 1
     - link_rx
     - every lane aligned and the lanes deskewed
   * - ``link_up``
     - out
     - 1
     - link_rx
     - ``pll_locked`` and ``lanes_aligned``
   * - ``alive_toggle``
     - out
     - 1
     - link_rx
     - flips every 64 link_rx cycles
   * - ``crc_error_toggle``
     - out
     - 1
     - link_rx
     - flips once for each packet that fails its CRC or its framing
   * - ``sequence_gap_toggle``
     - out
     - 1
     - link_rx
     - flips once for each sequence gap
   * - ``refused_toggle``
     - out
     - 1
     - link_rx
     - flips once for each list or load refused before its header enters the
       record FIFO
   * - ``header_toggle``
     - out
     - 1
     - link_rx
     - flips once for each ``LIST_HDR`` or ``GLYPH_HDR`` record the FIFO
       accepts
   * - ``rst_out``
     - out
     - 1
     - link_rx
     - the link_rx domain reset as a level; asserted without a clock

The parameter ``FIFO_DEPTH`` (default 16) sets the depth of the record FIFO,
whose output register holds one more record. Synchronize the levels with ``sync_bit`` and turn the toggles into pulses
with ``toggle_sync`` in the receiving domain. The flips of ``crc_error_toggle``,
``sequence_gap_toggle`` and ``refused_toggle`` are at least ten link_rx cycles
apart, and events that come closer are merged into one flip. The headers of
two lists are at least five columns apart, so ``header_toggle`` needs no such
hold-off. The four event toggles are cleared only by ``rst_device_in`` and keep
their level through a link_rx reset or a loss of lock, so the receiver needs
no re-basing. ``alive_toggle`` is reset with the domain and stops when the
forwarded clock stops, because the link_rx clock then stops too.

Records
~~~~~~~

.. list-table:: Record tags
   :header-rows: 1
   :widths: 10 18 72

   * - Tag
     - Name
     - Codeword
   * - 0
     - ``LIST_HDR``
     - the list header word
   * - 1
     - ``LIST_WORD``
     - one list word
   * - 2
     - ``LIST_DONE``
     - zero; the list is complete
   * - 3
     - ``GLYPH_HDR``
     - the glyph-load header word
   * - 4
     - ``GLYPH_WORD``
     - one library word
   * - 5
     - ``GLYPH_DONE``
     - zero; the load is complete
   * - 6
     - ``POISON``
     - zero; the open list or load is abandoned

A header opens a list or load, words follow in order, and exactly one
``LIST_DONE``, ``GLYPH_DONE`` or ``POISON`` closes it. Words are pushed as
they arrive. A done record is pushed only after the packet holding the last
word has passed its CRC and sequence checks. On the sram side you must drop a
word that arrives with nothing open, and treat a ``POISON`` with nothing open
as no operation. After every reset of link_rx the first record is a
``POISON``.

The link pushes at most one record per column, which is one every 2.5 link_rx
cycles, and it cannot wait. A record that the FIFO refuses poisons the open
list or load. With 16 entries the sram side may therefore stop taking records
for up to 40 link_rx cycles in the middle of a packet.

Receive path
~~~~~~~~~~~~

Each lane keeps the last 14 received bits and cuts a 10-bit symbol at its
current start. While the lane hunts it moves the start one bit per symbol
until the symbol begins with a comma (K28.1, K28.5 or K28.7). The held symbol
is checked for the comma in the cycle after the cut, in which no symbol is
cut, and the lane acts on it in that cycle. The lane is aligned after three
more commas with no invalid symbol in between. An aligned lane drops back to
hunting after four invalid symbols, where each run of four valid symbols
forgives one. Each lane keeps
its own running disparity. A symbol is cut only at starts 6 to 10 of the
20-bit window, so the selector reads only the low three bits of the start,
and a simulation assertion in ``link_rx_lane`` checks the range.

The two lanes of a pair (0 and 1, 2 and 3, 4 and 5, 6 and 7) share one 8b/10b
decoder. A voted turn bit gives it to the even lane in one cycle and to the
odd lane in the next. In its turn a lane hands its held symbol to the
decoder's input register. The decoder looks the character up and judges the
code group under both disparities in the next cycle, and the lane judges the
symbol against its own running disparity and steps its alignment state in the
cycle after. Symbols arrive two or three cycles apart, so a symbol waits at
most one cycle for its turn and each stage holds at most one. Symbols passed
over while hunting are not decoded.

The decoder checks a code group without encoding it again. It sorts the 6b and
4b sub-blocks by weight and by the form of y 7 they allow, and so finds
whether the group is valid at each incoming disparity. A group valid at
neither is a code error, and a group valid only at the other disparity is a
disparity error. Both count as invalid.

Aligned lanes write their symbols into queues of four in distributed RAM,
each with a flag that marks an ``/A/`` symbol. The flag is voted in the lane,
because the queues are written on it. Before the deskew a lane writes nothing
until its first ``/A/``, so every queue then starts with one. The deskew takes
a column when every queue holds a symbol, at most every other cycle, and
registers it with its class (start, terminate or payload). An ``/A/`` on some
lanes but not all, a queue overflow or a lane that loses alignment empties the
queues and drops the deskew. The first is judged on the registered column and
the other two a cycle late, which keeps them out of the queue pointers. This
tolerates one symbol of skew between lanes.

The parser follows the packet format of the specification, section
`Packets`, and the list and glyph-load headers of section `Display list`. It
checks the header fields and the sequence number of a column in the cycle the
column arrives and steps its state in the next, while the deskew still holds
the column. The CRC takes the low half of a column in its first cycle and the
high half in the second, which is why the deskew offers a column at most every
other cycle. The CRC is checked when the CRC word arrives, and the sequence
number when the ``/T/`` column arrives.

.. list-table:: Failures and their effect on the open list or load
   :header-rows: 1
   :widths: 46 54

   * - Failure
     - Effect
   * - CRC word wrong, or a control, idle, align or invalid column inside a
       packet
     - poisoned, sequence forgotten, ``crc_error_toggle`` flips
   * - sequence number not one more than the previous packet
     - poisoned, the new number is taken as the reference,
       ``sequence_gap_toggle`` flips
   * - a data packet of the other kind
     - poisoned
   * - a new start packet
     - poisoned; the new start opens the next list or load
   * - more words than the header announced
     - poisoned
   * - link down (PLL unlocked, a lane unaligned or the deskew lost)
     - poisoned, sequence forgotten
   * - sram domain in reset, or a record refused by the FIFO
     - poisoned
   * - a list header with a wrong marker or a field out of range, a glyph
       load that runs past the end of the library
     - the list or load is never opened and its words are dropped,
       ``refused_toggle`` flips
   * - a data packet with nothing open
     - its words are dropped

A packet that fails its CRC also makes the link forget the sequence, because
its own sequence field cannot be trusted. The next start packet is then
accepted with any number, as after a link loss. ``POISON`` is pushed as soon
as the FIFO accepts it. A record that would overtake a waiting ``POISON`` is
dropped, and its list or load is poisoned too.

``refused_toggle`` counts only the lists and loads whose header never enters
the FIFO, which are invisible to the engine otherwise. It flips once for each
of these:

* a start packet whose first payload word fails the list or glyph-load header
  check,
* a good header that arrives while the sram domain is seen in reset, or in the
  16 link_rx cycles after that,
* a header that the FIFO refuses, or that is dropped because a ``POISON``
  waits.

A list or load that is poisoned after its header entered the FIFO flips
nothing here. The engine counts it from ``header_toggle``, the SRAM
controller's header count and the buffer protocol (see the control plane
page, section `Poisoned lists`).

From the pins to the record FIFO a word takes one symbol time (25 ns) to
arrive, then nine to eleven link_rx cycles through the gearing, the lane's
cut, turn, decode and judgement, the deskew queue and column register, the
parser's step and the push register, and then up to four sram cycles through
the FIFO.

Reset
~~~~~

The link_rx domain is reset by ``rst_in`` and held in reset while the PLL is
unlocked. A reset of either link_rx or sram empties the record FIFO. The FIFO
sees an sram reset two to three link_rx clocks after it asserts, through a
synchronizer, so ``push_ready`` falls at a clock edge, and a record accepted
in those clocks is lost with the rest. After a link_rx reset
the sequence is unknown and the first record is a ``POISON``. A reset of the
sram domain alone poisons the open list or load. The parser sees the sram
reset through a ``reset_sync`` and holds that view for 16 link_rx cycles after
it falls, refusing every header meanwhile. No header therefore enters the FIFO
until the engine has counted what the reset lost.

Each header is judged once. The parser's push register holds every header
that passed or failed its check and whether the parser dropped it, and the
offer to the FIFO and the parser's own refusal are derived from those bits,
so a reset never gives both. Only the device reset clears that register, so
during a link_rx reset it can still offer a record, which the FIFO, being in
reset, refuses. In the clock after the offer a
second voted register takes the offer, the refusal and ``push_ready``, and
``header_toggle`` flips if the FIFO took the header, ``refused_toggle`` if the
parser or the FIFO refused it. That register and the refusal flag's state are
also cleared only by the device reset, so a header that passed its check
before a link_rx reset is still reported, and one sample of ``push_ready``
decides even when a link_rx reset makes it fall between clock edges.

The device reset reaches each link on ``rst_device_in`` and is synchronized
there by a ``reset_sync`` of its own, which asserts without a clock. It alone
clears the event toggles of both links.

Output link
-----------

.. list-table:: ``link_tx`` ports
   :header-rows: 1
   :widths: 22 6 8 14 50

   * - Port
     - Dir
     - Width
     - Domain
     - Function
   * - ``rst_in``
     - in
     - 1
     - asynchronous
     - domain reset, active high
   * - ``rst_device_in``
     - in
     - 1
     - asynchronous
     - device reset, active high; clears the buffer toggles
   * - ``tx_refclk``
     - in
     - 1
     - pin
     - 25 MHz reference
   * - ``tx_clk``
     - out
     - 1
     - pin
     - forwarded clock
   * - ``tx_data``
     - out
     - 8
     - pin
     - lanes
   * - ``engine_clk``
     - in
     - 1
     - engine
     - write clock of the record FIFO
   * - ``engine_rst``
     - in
     - 1
     - engine
     - engine domain reset
   * - ``record_valid``
     - in
     - 1
     - engine
     - a record is offered
   * - ``record_ready``
     - out
     - 1
     - engine
     - takes the record at the edge where both are high
   * - ``record_tag``
     - in
     - 2
     - engine
     - 0 ``EDGE``, 1 ``FRAME_START``, 2 ``FRAME_END``
   * - ``record_code0``
     - in
     - 72
     - engine
     - first codeword
   * - ``record_code1``
     - in
     - 72
     - engine
     - second codeword
   * - ``out_valid``
     - in
     - 1
     - engine
     - output valid level
   * - ``frame_active``
     - in
     - 1
     - engine
     - frame active level
   * - ``input_up``
     - in
     - 1
     - engine
     - input link up level
   * - ``tx_down``
     - out
     - 1
     - link_tx
     - high while link_tx is in reset or its PLL is unlocked
   * - ``buffer_corrected_toggle``
     - out
     - 1
     - link_tx
     - flips once for each corrected word of the packet buffer
   * - ``buffer_uncorrectable_toggle``
     - out
     - 1
     - link_tx
     - flips once for each uncorrectable word of the packet buffer

The parameter ``FIFO_DEPTH`` (default 8) sets the depth of the record FIFO.
``tx_down`` is the output of a reset synchronizer, so it rises as soon as the
reset or the loss of lock does. Synchronize it with ``sync_bit`` and abort
the frame on it. Turn the two buffer toggles into pulses with ``toggle_sync``
in the engine domain and count them in ``CORRECTED_ERRORS`` and
``UNCORRECTABLE_ERRORS``. They are described under `Buffer errors`_.

.. list-table:: Record contents
   :header-rows: 1
   :widths: 18 82

   * - Record
     - Data bits
   * - ``EDGE``
     - edge bits 79:16 in ``code0`` data, edge bits 15:0 in ``code1`` data
       15:0
   * - ``FRAME_START``
     - frame number in ``code0`` data 15:0
   * - ``FRAME_END``
     - in ``code0`` data: frame number 15:0, valid 16, abort cause 23:20,
       edge count of the frame 63:32

Only data bits 15:0 of ``code1`` cross into link_tx. Before the record FIFO,
the check-bit contribution of its data bits 63:16 is XORed into its check
bits, and those data bits are dropped. The syndrome formed on the link_tx side
is then the syndrome of the whole codeword, so every error is classed as
before, and an error in a dropped bit decodes as a corrected bit that is not
used. The FIFO holds 102 bits per entry instead of 150.

Both codewords are corrected on the link_tx side in two registered stages
after the output register of the record FIFO. The first forms both syndromes,
and the second flips the bit each syndrome points to and holds the record for
the packer. The first stage moves on only into an empty second stage, so the
packer's ready never reaches the FIFO, and a record every other cycle is well
above the link's edge rate. If a codeword of an edge or of the frame end is
uncorrectable, the valid bit of that frame's end record is cleared on the way
out.

Packets
~~~~~~~

.. list-table:: Output link packets
   :header-rows: 1
   :widths: 10 16 74

   * - Type
     - Name
     - Payload
   * - 0x10
     - ``FRAME_START``
     - one word, frame number in 15:0
   * - 0x11
     - ``EDGES``
     - 1 to 64 edges, edge ``n`` in payload bytes ``10n`` to ``10n+9`` with
       byte 0 holding edge bits 7:0, zero padding; the edge count is in header
       bits 39:32
   * - 0x12
     - ``FRAME_END``
     - one word, the data of the ``FRAME_END`` record

The header and CRC follow the specification, section `Packets`. The
sequence number starts at zero after each link_tx reset and counts every
packet.

Edges are packed into a block RAM buffer in two halves of 128 words, so one
packet is sent from one half while the next is filled. An edge is five units
of 16 bits. It first completes the word of the units carried from the edge
before, which is written at once, and its remaining units are carried. Four
carried units are written as a word of their own, and the carried units of a
closing packet as its last word, padded with zeros. The write towards the
block RAM is registered. A packet is closed when it holds 64 edges, when the
next record is not an edge, or when no edge has arrived for 160 link_tx cycles
(64 columns), so it fills at most words 0 to 79 of its half. A closed packet
and each ``FRAME_START`` and ``FRAME_END`` wait in a queue of four for the
sender, in record order. The sender holds the control fields of the head
packet in voted registers, because they address the block RAM reads.

The buffer is a ``ram72`` of 1024 words, of which only the first 256 are
addressed. At that depth ``ram72`` writes its scrub corrections back through a
second port, so the voted write enable drives the block RAM directly and no
multiplexer sits in front of the encoder of the write port. The 256-word form
takes two DP16KD instead of four, but its path from the write enable through
that multiplexer and the encoder missed 133 MHz.

Buffer errors
~~~~~~~~~~~~~

The buffer reports each word that passes its corrector, whether the sender
read it or the scrubber reached it. ``buffer_corrected_toggle`` flips once for
each corrected word and ``buffer_uncorrectable_toggle`` once for each
uncorrectable word. Both toggles are triplicated registers in the link_tx
domain, cleared only by the device reset, so a link_tx reset or a loss of
lock never flips them. A word is reported only after a cycle in the corrector, so the flips
of one toggle are at least two link_tx cycles (20 ns) apart, which is longer
than one engine cycle (13.3 ns).

A corrected payload word is sent corrected. A payload word that the buffer
reports as uncorrectable clears the valid bit of the next ``FRAME_END``
packet. A read does not write its correction back. A word read with a single
error is therefore reported again when the scrubber reaches it, unless a later
packet has overwritten it.

Note that ``ram72`` never writes back an uncorrectable word. Such a word is
reported on every scrub pass, which takes at least 4,096 link_tx cycles
(41 µs), until a packet overwrites it. Words 80 to 127 of each half and words
256 to 1023 are never written, so a double upset there is reported once per
pass until the device is configured again.

Column schedule
~~~~~~~~~~~~~~~

The lanes take a new column twice in five link_tx cycles. Between packets the
sender chooses in this order:

1. A status column ``/Q/`` once 160 columns have passed since the last one,
   followed by an ``/A/`` column.
2. The next queued packet, an ``EDGES`` packet only once its first payload
   word has been read from the block RAM.
3. An idle column.

A packet is at most 84 columns long, so ``/Q/`` and ``/A/`` come at least
every 245 columns. A link_tx reset leaves the status due, so the first
columns the sender loads after it are ``/Q/`` and ``/A/``. A reset from
``RESET_CONTROL`` lasts 16 reg clocks (about 13 columns, during which the
lanes send idle columns), so the spacing across it stays at about 260
columns at most.

Four encoders serve the eight lanes in turns. The sender loads a column one
cycle before a column is sent. Lanes 4 to 7 of it are encoded in the next
cycle and lanes 0 to 3 in the cycle before it is sent, each half into a
register, and the serializers take the symbols from there. Lanes 0 to 3 go
last because the sender writes the CRC into them in the cycle after it loads
the CRC column. After a loss of lock the symbol registers start at D21.5, a
balanced data symbol that the far end ignores outside a packet.

.. list-table:: Status column ``/Q/``
   :header-rows: 1
   :widths: 14 86

   * - Lane
     - Content
   * - 0
     - K28.1
   * - 1
     - bit 0 output valid, bit 1 frame active, bit 2 input link up, bits 7:3
       zero
   * - 2, 3
     - frame number (``last_frame`` of the packer, as the interface
       document states in "Output link"), low byte on lane 2
   * - 4 to 7
     - zero

Output valid is the synchronized ``out_valid`` while a ``FRAME_START``
record has been seen since the last link_tx reset. The three levels cross
through three synchronizer chains each and are voted.

With the record queue full the link sends about 30 M edges per second (64
edges in 84 columns at 40 M columns per second, less the status columns),
which the testbench measures as 29.8 M edges per second.

Reset
~~~~~

The link_tx domain is reset by ``rst_in`` and held in reset while the PLL is
unlocked. The lane encoders and serializers are reset only by the loss of
lock, so during a reset of the rest of the domain the lanes keep sending idle
columns and the far end stays aligned. A packet in flight is cut: the lanes
change to ``/I/`` within one column, so one column can carry K28.5 on some
lanes and packet data on the others, and the far end discards the
unterminated packet. While
link_tx or the engine is in reset the record FIFO is empty and refuses
records. After a link_tx reset the sequence restarts at zero, output valid is
clear, and every record other than ``FRAME_START`` is dropped until the next
``FRAME_START``. A reset of the engine domain alone only empties the FIFO.
The open packet is then closed by the idle rule.

Clock crossings
---------------

.. list-table::
   :header-rows: 1
   :widths: 34 30 36

   * - Crossing
     - Method
     - Bound
   * - link_rx to sram, records
     - ``fifo_async``, 16 entries of 81 bits in distributed RAM and an output
       register
     - as in the building blocks document
   * - sram reset into link_rx
     - ``reset_sync``
     - none needed
   * - device reset into link_rx and link_tx
     - ``reset_sync``
     - none needed
   * - link_rx levels and toggles to the engine
     - ``sync_bit`` and ``toggle_sync`` at the receiver
     - event toggles at least ten link_rx cycles apart, ``header_toggle``
       at least twelve
   * - link_rx domain reset to the engine
     - ``reset_sync`` at the receiver
     - level
   * - engine to link_tx, records
     - ``fifo_async``, 8 entries of 102 bits in distributed RAM and an output
       register
     - as in the building blocks document
   * - ``out_valid``, ``frame_active``, ``input_up`` into link_tx
     - ``tmr_sync``
     - levels, no bound
   * - ``tx_down`` to the engine
     - ``sync_bit`` at the receiver
     - level from a reset synchronizer
   * - buffer toggles to the engine
     - ``toggle_sync`` at the receiver
     - flips at least two link_tx cycles apart

Resources
---------

The figures are LUT positions after packing (``TRELLIS_COMB`` cells, in which
a ``CCU2C`` counts two and a ``TRELLIS_DPR16X4`` six) and flops, from the
out-of-context runs below. The tops ``link_rx`` and ``link_tx`` add only the
PLL, clock and gearing cells, so the cores are the whole of each unit. The
budgets are the area plan's.

.. list-table::
   :header-rows: 1

   * - Core
     - Positions
     - Flops
     - Distributed RAM
     - DP16KD
     - Budget
   * - ``link_rx_core``
     - 2,744
     - 1,523
     - 45
     - 0
     - 2,300
   * - ``link_tx_core``
     - 2,906
     - 1,529
     - 63
     - 4
     - 2,000

In the whole design, ``make area`` counts 2,504 positions before packing for
the input link and 2,611 for the output link, against 2,683 and 2,842 before
these changes, and the packed design takes 81,331 ``TRELLIS_COMB`` instead of
81,916. Both links still miss their budgets. The savings against the previous
state of the cores (2,968 and 3,101 positions) came from these changes:

.. list-table::
   :header-rows: 1
   :widths: 40 12 48

   * - Change
     - Positions
     - Reason
   * - CRC fed with the XOR of CRC and data, at a zero CRC input (both links)
     - about 330
     - every CRC bit feeds exactly the outputs of the data bit it meets, so
       each XOR tree halves
   * - comma found on the held symbol (input lanes)
     - about 150
     - the check on the cut repeated the cut's multiplexers
   * - 1024-word packet buffer
     - about 50
     - the write multiplexer in front of the encoder goes away
   * - ``code1`` folded to 16 data bits before the record FIFO
     - about 50
     - twelve fewer ``TRELLIS_DPR16X4``, while the fold costs what the
       smaller syndrome saves

The figures are the drops of the groups concerned before packing. They add
up to more than the net drop of 395 positions before packing (224 in
``link_rx_core``, 171 in ``link_tx_core``), because other groups moved by a
few tens of positions each, as they do from one synthesis to the next with
unrelated changes. In ``link_rx_core`` the eight lanes with their four
shared decoders take about 1,330 positions before packing, the parser about
740 (CRC about 170, SECDED encoder about 80), the deskew 282 and the record
FIFO 152. In ``link_tx_core`` the packer takes
about 730 (packet queue about 280), the sender about 650 (CRC about 200,
prefetch queue about 100), the block RAM about 440, the decode stages about
260, the four encoders with the eight serializers about 400 and the record
FIFO 144.

Timing
------

Each core was placed and routed on its own with ``nextpnr-ecp5
--out-of-context`` at 133 MHz, a third above its clock, with both of its clocks
constrained. Seed 1 is the one that ``make ooc`` runs, and seeds 2 and 3 were
run by hand on the same netlist with ``--seed``:

.. code-block:: sh

   OOC_CLOCKS="clk sram_clk" make ooc OOC_TOP=link_rx_core OOC_MHZ=133 BUILD=build/link/ooc
   OOC_CLOCKS="clk engine_clk" make ooc OOC_TOP=link_tx_core OOC_MHZ=133 BUILD=build/link/ooc

.. list-table::
   :header-rows: 1

   * - Core
     - Clock
     - Seed 1
     - Seed 2
     - Seed 3
     - Longest path of the worst seed
   * - ``link_rx_core``
     - ``clk``
     - 141.3
     - 143.2
     - 144.3
     - deskew read pointer through the queue heads to the column class
   * - ``link_rx_core``
     - ``sram_clk``
     - 152.5
     - 145.4
     - 152.7
     - FIFO read pointer, Gray to binary and increment
   * - ``link_tx_core``
     - ``clk``
     - 139.6
     - 139.3
     - 132.2
     - packet queue full flag to the packer's push and the queue's write
       pointer
   * - ``link_tx_core``
     - ``engine_clk``
     - 187.7
     - 169.7
     - 162.4
     - FIFO full flag to the write pointer

The figures are in MHz. Before these changes the ``clk`` of ``link_rx_core``
reached 132.1, 128.7 and 134.4 MHz on the three seeds, on the same deskew path
on every seed. The deskew was not changed, so that path gained only from the
placement of the smaller parser and lanes. The ``clk`` of ``link_tx_core``
reached 132.7, 129.4 and 129.8 MHz before. An intermediate state with the
256-word buffer reached 125.9 MHz on seed 2, on the path from the voted write
enable through the write multiplexer and the encoder to the block RAM, which
the 1024-word buffer removes. The paths left near 7.5 ns run through the
packer's decisions, ``ram72``'s write-back enable and the turn of the
encoders, with routing making up three quarters of each, so they move from
seed to seed. Note that seed 3 of ``link_tx_core`` still misses 133 MHz by
0.6%. Seeds 4 and 5 gave 136.3 and 132.5 MHz, the second on ``ram72``'s path
from the scrub address through the write-back enable to the block RAM
address.

The timing check of ``make ooc`` reports a failure for every run, because the
clock table of the out-of-context runs names only ``clk`` at 100 MHz.

Tests
-----

Run ``make -f tb/unit/link/Makefile`` from the repository root. Results go to
``build/link``. The testbenches use the primitive models in ``tb/ecp5``.

.. list-table::
   :header-rows: 1
   :widths: 16 84

   * - Testbench
     - Coverage
   * - ``tb_ecp5``
     - PLL lock time, output period and CLKOS phase, loss and return of lock,
       gearing bit order and round trip
   * - ``tb_link_rx``
     - a behavioural transmitter against the sram clock, run twice (+150 ppm
       and -300 ppm, two sets of lane skews up to 10 bits); clean lists and glyph loads, bad CRC, sequence gap,
       lost packet, list cut by a new start, extra word, long packet, wrong
       marker, glyph load past the end, FIFO overflow, forwarded clock stopped
       and restarted, link_rx reset, sram reset in mid-list and between two
       packets of a list, headers during an sram reset and in the 16 cycles
       after it, every domain reset 320 ns long; one ``refused_toggle`` flip
       for each refused list or load and none for a list poisoned after its
       header entered the FIFO, one ``header_toggle`` flip for each header
       taken on the sram side, one flip of either toggle for each header the
       parser pushed or refused, and no flip of the CRC or sequence toggle
       while the domain is in reset (the CRC toggle is brought to one before
       the link_rx reset); a third run (``+reset_sweep``) asserts an sram or
       link_rx reset in quarter-cycle steps from three link_rx cycles before
       a header's push to four after it, and a link_rx reset the same way
       around a header that the parser refuses, and expects one toggle flip
       for each header pushed or refused
   * - ``tb_link_tx``
     - the output pins looped into ``link_rx`` and watched by a behavioural
       receiver that checks framing, CRC, sequence, the status and align
       spacing and the packet contents against the records sent; frames of 0
       to 200 edges, packets closed by the idle rule, single-bit errors
       corrected, a double-bit error marking the frame invalid, a double-bit
       upset of a block RAM word (by the ``ram72`` injection hook) marking the
       frame invalid and flipping ``buffer_uncorrectable_toggle``, a
       single-bit upset of a payload word corrected and flipping
       ``buffer_corrected_toggle``, single and double upsets of unused words
       found by the scrubber and flipping their toggle exactly once, one flip
       for each report of the buffer over the whole run and none inside a
       link_tx reset, the rate with a full queue (29.8 M edges per second),
       the loop clock stopped and restarted, link_tx, engine and link_rx
       resets in mid-traffic, and ``/Q/`` and ``/A/`` loaded within two
       columns of the end of a link_tx reset

The ``xcheck`` target runs both links looped together in Icarus, four-state,
and checks that no output of either link is unknown once they are up. It
first failed because the bit history of the lanes had no reset, so the hunt
saw unknown bits, and the history is now cleared in reset.

The ``mutants`` target breaks one rule at a time in a copy of the RTL and
expects a testbench or the synthesis check to fail. The edits ignore the CRC,
ignore the sequence, drop the sram reset from the poison rules, skip the
deskew, clear an input event toggle with the link_rx reset, drop the 16-cycle
hold of the sram reset, keep the output link synchronized after a reset, send
the status column late, put a wrong edge count in the header, ignore an
uncorrectable block RAM read, clear the buffer toggles with the link_tx
reset, leave the status not due after a link_tx reset and take an IDDRX2F
``SCLK`` from the PLL. All thirteen are caught.

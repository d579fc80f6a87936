Control plane
=============

The control plane is three units in ``rtl/ctrl``. ``sram_ctrl`` owns the
external SRAM and runs in the sram domain. ``reg_port`` is the QSPI register
port and runs in the reg domain. ``frame_ctrl`` owns the list buffers, the
glyph library state and the frame sequence, and runs in the engine domain.
Each unit that talks to another clock domain contains the crossing, so every
engine-side port listed here is synchronous to the engine clock.

All control state, configuration, RAM addresses, write enables and FIFO
pointers are ``tmr_reg``. The health counters are words of a SECDED RAM with
small voted accumulators in front of it. Data words, FIFO storage and the I/O
registers are plain flops. Where a crossing carries an address or a buffer
number, the value is sent three times through the FIFO storage and voted on the
far side. A word that leaves a crossing FIFO is decoded only after a register:
the FIFO's own output register, or a voted register of the receiving unit
where the pop must not wait for a decision.

SRAM controller
---------------

Operation
~~~~~~~~~

After a device reset the controller writes a zero codeword to each of the
1,048,576 words at one word per clock, which takes 10.49 ms. ``fill_done``
rises when the last fill write has been issued, and until then no list or
glyph word and no read is issued. The flag behind ``fill_done`` is reset only
by ``rst_device``, so an sram reset alone does not repeat the fill. An sram
reset during the fill restarts it from word 0.

Link words are taken from the link_rx FIFO during the fill as well, and each
word taken before ``fill_done`` rises is marked early in the word buffer. An
early header is granted and then poisoned at once, as an uncorrectable header
is, and the rest of its load is discarded, because no load is open. A list or
glyph load sent before the fill ends is therefore poisoned and counted once,
whatever its length, and a load whose header comes after the fill is written
normally.

The link_rx FIFO is emptied into a two-entry word buffer, and the FIFO's
ready depends on the buffer's voted flags alone. Each entry keeps its tag as
one flag per record kind. The write path works on the head of the buffer. A
write is decided one clock ahead into a voted flag while the head word waits,
so at most one list or glyph word is written every two clocks (50 M words/s,
against the input link's 39 M words/s).

One command is issued per clock from a single queue, with this priority:

1. zero fill;
2. the scrubber's write-back;
3. the scrubber's read, when its timer has expired and neither of the two
   commands before it was a write;
4. a list or glyph write from the word buffer;
5. a read for the fetch.

The scrubber reads one word every 1,024 clocks plus its own pipeline, about
one word per 10.4 us (0.1% of the SRAM cycles, 0.77 MB/s), so a walk of the
whole SRAM takes about 10.9 s. The word it reads is checked over three
clocks: the word is held, its syndrome is registered, and the corrected
codeword is formed by flipping the bit that the syndrome names, with no new
encoding. From the cycle its timer expires up to and including its write-back,
no list or glyph write is issued, so the read, check and write-back form one
locked sequence (10 clocks from the read without a write-back, 11 with one).
It writes back only a corrected word, and each corrected or uncorrectable word
gives one pulse on ``scrub_corrected_evt`` or ``scrub_uncorrectable_evt`` in
the engine domain.

Fetch reads are held for two clocks after a write-back. They are not compared
with list writes, because a buffer that is being rendered is never written.
Reads are issued only against credits for an 8-entry response queue, so a
response is never dropped. A voted counter holds the credits, and a credit
comes back one clock after its word leaves the queue. Words leave the queue
through a two-entry buffer into the response FIFO, so neither the queue nor
the credits wait on the FIFO's ready. Up to 7 reads are in flight, which
sustains about one read per clock on the SRAM side; the engine side takes at
most one per engine clock. Responses return in request order and carry the
raw codeword. The time from the request of a single read to its answer is
given with the results of ``tb_sram_ctrl`` below.

The write path handles the tags of link_rx as follows.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Record at the buffer head
     - Action
   * - ``LIST_HDR``
     - Register the header's syndrome, correct the header into registers a
       clock later, send ``LIST_REQ`` with the frame number, and wait for the
       grant with the header held in the word buffer. Write the header at the
       buffer base, the body from base + 1.
   * - ``GLYPH_HDR``
     - Send ``GLYPH_REQ`` and wait. On a grant, write the load at
       0xC0000 + first word (18-bit wrap inside the library). On a refusal,
       discard records up to the next header.
   * - ``LIST_DONE``, ``GLYPH_DONE``
     - Send the completion after the last word's write has been issued.
   * - ``POISON``
     - Send ``LIST_POISON`` or ``GLYPH_POISON`` for the open load.
   * - a new header inside an open load
     - Send the poison for the open load first, then take the header as new.
   * - any record with no load open
     - Discard it.

A header that decodes as uncorrectable is still granted and then poisoned at
once. A header held in the word buffer across a link_rx reset is written when
its grant arrives, and the first header of the next list then poisons the
granted load. A list word beyond the 262,144 words of a buffer poisons the
list.

Buffer messages and grants cross in ``fifo_async`` instances of two entries.
On each side the word leaves the FIFO into a voted register that is popped
only while it is empty, so a message or a grant is taken at most every two
clocks, which is far above their rate.

Resets
~~~~~~

The controller's pin registers are reset only by ``rst_device``. The sram
reset reaches the pins as data, through a stage of triplicated command
registers that have no reset, so an asynchronous reset can never change an
address or a write enable in the middle of a clock. A write already launched
when the sram reset arrives completes with its own data, since the write data
pipeline is not reset either. In an sram reset the write path forgets the open
load and the word buffer, the read pipeline is cleared and both crossing FIFOs
empty, so pending reads are dropped. While ``sram_rst_evt`` is high the
engine-side message register takes nothing and drops a message it holds,
since the reset has emptied the FIFO behind it. ``sram_rst_evt`` rises at most
three engine clocks after the sram reset is asserted and falls at least four
engine clocks after the FIFOs on the engine side are usable again.

When the engine domain is reset, the sram side sees it through its own
``reset_sync``, drops the open load, any message waiting to be sent and a
grant it holds, and clears the responses in flight (response queue, outgoing
buffer and credits). It takes no new record from the link_rx FIFO until the
engine reset has been gone for two sram clocks, apart from one word in the
first clock it sees the reset, and words already in the word buffer stay
there. The engine then starts with every buffer free, so no message about the
abandoned load is ever sent.

SRAM pins and timing
~~~~~~~~~~~~~~~~~~~~

Every SRAM address, control and data pin is registered in its own I/O cell.
The controller instantiates the registers itself, and ``top_sram_pads``
connects them to one BB per data bit with nothing in between, because
nextpnr places a register in the IOLOGIC only when it connects straight to
the pad.

.. list-table::
   :header-rows: 1
   :widths: 26 16 58

   * - Register
     - Cell
     - Input and output
   * - ``address_pin[i].address_register``
     - OFS1P3DX
     - ``last_addr``, the voter of ``last_cmd_reg``, drives ``sram_a``
   * - ``chip_enable_register``, ``write_enable_register``
     - OFS1P3BX
     - the voted valid and write bits of ``last_cmd_reg``, gated with
       ``rst``, drive ``sram_ce_n`` and ``sram_we_n``
   * - ``data_pin[i].data_register``
     - OFS1P3DX
     - ``wdata_hold`` drives ``sram_dq_out`` (the pad's I)
   * - ``data_pin[i].release_register``
     - OFS1P3BX
     - the inverted voted flag ``oe_pending`` drives ``sram_dq_release``
       (the pad's T), high while the pad is released
   * - ``data_pin[i].capture_register``
     - IFS1P3DX
     - the pad's O (``sram_dq_in``) gives ``dq_capture``

``rst_device`` sets the enable and release registers and clears the others,
so the SRAM is deselected and the bus released as soon as the device reset
is asserted. The three registers of a data pin share the IOLOGIC's one
set/reset line, which is why the data and capture registers take the device
reset too. The registers keep GSR enabled, so configuration leaves them in the
same states. Counting from the clock edge E0 on which the output registers
launch a command, the controller assumes:

* the SRAM samples the command on edge E0 + 1 of its own clock;
* write data is on the pins from E0 + 2 and is sampled by the SRAM on E0 + 3;
* read data, driven by the SRAM after its edge E0 + 2, is captured on
  E0 + 3.

The top is expected to forward ``sram_clk`` from the system PLL's CLKOS3
through an ODDRX1F (D0 high, D1 low), with the phase set by the SRAM timing
budget so that both the command setup and the read capture are met.
``sram_oe_n`` follows ``rst_device``, so it is low after the device reset,
and ``sram_adv_ld_n`` is tied low. Neither has a flop. The bus has no
turnaround cycle, since a read and a following write drive it in different
clocks.

Single flops at the SRAM and QSPI pins
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

An I/O cell holds one register for each direction of its pin, so the
registers in this table are single. Each is loaded every clock from a voted
value or from SECDED data, so an upset lasts one clock. The unit testbench flips one bit of one
copy of the command register in six list writes (address bits, the write bit
and the valid bit) and checks that every word lands at its own address and
nothing else is written.

.. list-table::
   :header-rows: 1
   :widths: 24 10 66

   * - Flops
     - Width
     - Effect of an upset
   * - ``sram_a``
     - 20
     - The SRAM takes one command at a wrong address. A write puts a valid
       codeword there and leaves the intended word with its old contents,
       which the fetch later reads without an error. A read returns another
       word's codeword, which the fetch takes as valid.
   * - ``sram_we_n``
     - 1
     - A write becomes a read: the word keeps its old contents, and the SRAM
       and the controller drive the bus in the same clock. A read becomes a
       write of the undriven bus, which leaves a word that decodes as an
       error.
   * - ``sram_ce_n``
     - 1
     - A command is dropped, with the effects of a lost write or of a read of
       the undriven bus, or an idle clock becomes a read whose data nobody
       takes but which can meet the data of a write on the bus.
   * - ``sram_dq_release``
     - 72
     - One bit is left undriven in a write, or driven in a read's data clock.
       The written or captured word has one wrong bit, which SECDED corrects.
   * - ``sram_dq_out``, ``dq_capture``
     - 72 each
     - One bit of a codeword is wrong, and SECDED corrects it.
   * - ``qspi_io_out``
     - 4
     - The host reads one wrong nibble.
   * - ``qspi_io_oe``
     - 4
     - The pad drives for one reg clock while the host drives, which can
       corrupt one command, address or data bit, or stops driving for one
       clock of a read.

The QSPI inputs are not in the table. They are sampled by fabric flops, so
each is sampled by three chains and voted (see `QSPI target`_), because one
wrong sample of SCK or CS# would add or lose a clock edge and shift a
register write.

An upset in ``sram_a`` or ``sram_we_n`` during a list write is therefore not
masked and not detected. Folding the address and a list generation number
into the check bits would make it detected, which this design does not do.

Ports
~~~~~

.. list-table:: ``sram_ctrl``
   :header-rows: 1
   :widths: 26 8 8 58

   * - Port
     - Dir
     - Width
     - Function
   * - ``clk``, ``rst``
     - in
     - 1
     - sram clock (100 MHz) and sram domain reset
   * - ``rst_device``
     - in
     - 1
     - device reset synchronized to ``clk``; clears the fill flag, sets or
       clears the pin registers, and drives ``sram_oe_n``
   * - ``sram_a``, ``sram_ce_n``, ``sram_we_n``
     - out
     - 20, 1, 1
     - SRAM command pins from I/O registers
   * - ``sram_oe_n``, ``sram_adv_ld_n``
     - out
     - 1
     - ``rst_device`` and a constant low, without a flop
   * - ``sram_dq_out``, ``sram_dq_release``, ``sram_dq_in``
     - out, out, in
     - 72
     - write data and per-pad release (high while released) from I/O
       registers, for I and T of each BB, and the BB's O, which the input
       registers capture
   * - ``fill_done``
     - out
     - 1
     - zero fill finished since the last device reset
   * - ``rx_word_valid``, ``rx_word_ready``, ``rx_word_tag``,
       ``rx_word_code``
     - in, out, in, in
     - 1, 1, 3, 72
     - read side of the link_rx FIFO
   * - ``clk_engine``, ``rst_engine``
     - in
     - 1
     - engine clock and reset
   * - ``rd_req_valid``, ``rd_req_ready``, ``rd_req_addr``
     - in, out, in
     - 1, 1, 20
     - read requests, word address
   * - ``rd_resp_valid``, ``rd_resp_ready``, ``rd_resp_code``
     - out, in, out
     - 1, 1, 72
     - read responses in request order, raw codeword
   * - ``sram_rst_evt``
     - out
     - 1
     - sram domain in reset, or released less than four clocks ago
   * - ``bufmsg_valid``, ``bufmsg_ready``, ``bufmsg_kind``,
       ``bufmsg_buffer``, ``bufmsg_frame``
     - out, in, out, out, out
     - 1, 1, 3, 2, 16
     - buffer protocol messages; ``bufmsg_frame`` is meaningful for list
       messages only
   * - ``grant_valid``, ``grant_ready``, ``grant_ok``, ``grant_buffer``
     - in, out, in, in
     - 1, 1, 1, 2
     - grants and refusals
   * - ``scrub_corrected_evt``, ``scrub_uncorrectable_evt``
     - out
     - 1
     - one pulse per word found by the SRAM scrubber
   * - ``header_taken_toggle``
     - out
     - 1
     - sram domain; flips once for each ``LIST_HDR`` or ``GLYPH_HDR`` word
       taken from the link_rx FIFO, cleared only by ``rst_device``
   * - ``header_left_toggle``
     - out
     - 1
     - sram domain; flips once for each header word that leaves the word
       buffer, cleared only by ``rst_device``

The tag encoding follows link_rx: 0 ``LIST_HDR``, 1 ``LIST_WORD``,
2 ``LIST_DONE``, 3 ``GLYPH_HDR``, 4 ``GLYPH_WORD``, 5 ``GLYPH_DONE``,
6 ``POISON``. The message kinds are 0 ``LIST_REQ``, 1 ``LIST_DONE``,
2 ``LIST_POISON``, 3 ``GLYPH_REQ``, 4 ``GLYPH_DONE``, 5 ``GLYPH_POISON``.
The parameters are ``SCRUB_INTERVAL`` (1,024) and ``FILL_WORDS``
(1,048,576), and the tag values.

Register port
-------------

QSPI target
~~~~~~~~~~~

``qspi_sck``, ``qspi_cs_n`` and ``qspi_io`` are sampled by a ``tmr_sync``
(three two-flop chains and a voter), and a rising edge of SCK is found by
comparing the voted SCK with a ``tmr_reg`` one clock behind it. The data
nibble is taken from the voted ``qspi_io`` in the cycle the edge is found.
After a reset the target waits for ``qspi_cs_n`` high before it accepts a
command.

A read nibble is loaded into the output flop on the clock after the edge is
found, so it reaches the pin between 40 and 60 ns after the SCK rising edge
that the host sampled the previous nibble on, and ``qspi_io_oe`` rises with
the first nibble. The request for register n + 1 is made when register n is
loaded, 800 ns before it is needed. A register that is not ready in time is
sent as zero. At 10 MHz the slowest register, an engine counter, is ready
before its first nibble, in 17 of the 20 reg clocks that the first word of a
read has (see `Tests`_).

Register file
~~~~~~~~~~~~~

The registers and their reset values are those of the interface document.
The rules that the interface document leaves to the design are these.

* ``CONTROL`` bits are taken in the order ``WITHDRAW``, ``CLEAR``, ``RUN``.
  ``WITHDRAW`` with ``RUN`` clear does nothing. ``CLEAR`` restores the style
  table and ``FRAME_NUMBER`` to zero. ``RUN`` written while ``RUN`` is set does
  nothing.
* Setting ``RUN`` clears ``DONE``. The end of the style copy clears ``RUN`` and
  ``DONE``. A frame-done record sets ``DONE``, the last-frame-valid bit, the
  abort cause and ``LAST_FRAME_EDGES``, which live in the reg domain.
* Writing 1 to ``STATUS`` bit 9 clears the engine's sticky error flag.
* A counter read that gets no answer in 19 reg clocks returns zero, which
  happens while the engine domain is in reset. The engine answers within 14
  engine clocks, and at 10 MHz the first word of a read is needed 20 reg
  clocks after its request.

The shadow style table takes the lower 256 words of a 512-word ``ram72``,
which needs the same two block RAMs as one of 256 words. A 32-bit write reads
the word, merges the new half into a 64-bit register and writes the register
back in the next clock. The RAM's write data comes only from that register,
because a merge in front of the RAM's write encoder is folded into its parity
trees and costs about 250 LUTs more.

``CLEAR`` and a reset mark all 16 groups of four styles as cleared in a
triplicated 16-bit flag register instead of writing the RAM. A style in a
cleared group reads as zero and is copied as zero. The first write to a
cleared group writes zero to its 16 words, then the addressed word with the
new half, and clears the group's flag. This takes 18 reg clocks. The next
host access comes at least 26 reg clocks after a write, since the QSPI
protocol needs at least 90 ns between two SCK rising edges and six of them
before a new request, so a host read and a host write never meet.

Word 256 is never written, so it holds zero, and the copy reads it in place
of a word of a cleared group. The scrubber walks all 512 words. Note that a
double error in word 256, which no write can repair, makes the copy of every
word of a cleared group uncorrectable, so frames abort with cause 2 until the
host has written to every group.

One table read is in flight at a time, a host access goes ahead of the copy,
and a read is issued only in a clock with ``rd_ready``, so a word that the
RAM's corrector holds up delays the next access and nothing else. The flag of
a new host access and the flag of the copy's next word are looked up through
one multiplexer, so the copy issues no read in the clock a host access
arrives.

Arming and WITHDRAW
~~~~~~~~~~~~~~~~~~~

``RUN``, a generation bit that flips at every arm, the pending WITHDRAW and
the three configuration values cross to the engine side through a filtered
level crossing (``reg_level_sync``): a ``tmr_sync``, one more flop, and a
triplicated register that takes the value only when the two samples agree.
The filter drops a sample taken while a multi-bit value changes, and the
voter masks an upset in a synchronizer flop. ``armed_frame``,
``watchdog_period`` and ``frame_time_limit`` come from that register.

The engine side decides whether the frame starts or WITHDRAW succeeds, so the
two meet in one clock domain.

* ``armed`` is high while ``RUN`` is set, the current generation has not been
  consumed, the reg domain is not in reset, and at least 15 engine clocks have
  passed since an engine reset.
* ``copy_req`` consumes the generation in the same clock.
* A pending WITHDRAW is answered when the engine side sees it: it succeeds
  (and consumes the generation) unless the generation is already consumed or
  ``copy_req`` is high in that same engine clock, in which case the copy wins
  and WITHDRAW is refused.
* The reg side keeps ``RUN`` set, and style writes refused, until the answer
  arrives (about 10 reg clocks); then it clears ``RUN`` or sets ``REFUSED``.

An engine reset leaves ``RUN`` as it is, so the engine is armed again after
its reset and the copy starts afresh. A reg reset clears ``RUN`` and drops
``armed``.

``copy_req`` must reach ``reg_port`` combinationally in the clock that
``frame_ctrl`` decides to start, and ``armed`` falls in the next clock.

Style copy
~~~~~~~~~~

On the copy request the reg side reads the 256 words in order, one at a time
in clocks that no host access needs, each while the crossing FIFO has room,
and sends each as address and codeword through a ``fifo_async``. A word takes
4 reg clocks, so the copy takes about 21 us. A word that was uncorrectable
in the shadow RAM is sent with two check bits inverted, so it stays
uncorrectable. The engine side decodes each word and gives ``cw_data`` and
``cw_uncorrectable`` with ``cw_valid``. ``copy_taken`` clears ``RUN`` on the
reg side. An engine reset during the copy stops it, and a copy read still in
flight when the next copy starts is dropped.

Counters and resets
~~~~~~~~~~~~~~~~~~~

A counter read or clear crosses as a request with a 2-bit tag through a
``fifo_async``, with the index sent three times. The engine side pulses
``ctr_req`` or ``ctr_clear`` and returns ``ctr_resp_data`` with the tag, and
the reg side ignores an answer with a stale tag.

A write to ``RESET_CONTROL`` sets ``rst_req[i]`` for 16 reg clocks. One voted
counter times all five requests, which is exact because two writes are at
least 40 reg clocks apart at 10 MHz. The counter is reset only by
``rst_device``, so a reg domain reset asked for by bit 4 still ends after
exactly 16 clocks.

Ports
~~~~~

.. list-table:: ``reg_port``
   :header-rows: 1
   :widths: 30 8 8 54

   * - Port
     - Dir
     - Width
     - Function
   * - ``clk``, ``rst``
     - in
     - 1
     - reg clock (50 MHz) and reg domain reset
   * - ``rst_device``
     - in
     - 1
     - device reset synchronized to ``clk``; clears the reset pulse counter
   * - ``qspi_sck``, ``qspi_cs_n``, ``qspi_io_in``
     - in
     - 1, 1, 4
     - raw pin inputs
   * - ``qspi_io_out``, ``qspi_io_oe``
     - out
     - 4
     - registered read data and per-pad enables
   * - ``rst_req``
     - out
     - 5
     - reset requests for link_rx, link_tx, sram, engine and reg, 16 reg
       clocks each
   * - ``clk_engine``, ``rst_engine``
     - in
     - 1
     - engine clock and reset
   * - ``armed``, ``armed_frame``
     - out
     - 1, 16
     - armed level and its frame number, stable while armed
   * - ``copy_req``, ``copy_taken``
     - in
     - 1
     - copy request (same clock as the start decision) and end of the copy
   * - ``cw_valid``, ``cw_ready``, ``cw_addr``, ``cw_data``,
       ``cw_uncorrectable``
     - out, in, out, out, out
     - 1, 1, 8, 64, 1
     - style copy stream, decoded
   * - ``frame_done_evt``, ``frame_done_valid``, ``frame_done_cause``,
       ``frame_done_edges``
     - in
     - 1, 1, 4, 32
     - end of a frame
   * - ``frame_active``, ``out_valid``, ``input_up``, ``list_waiting``,
       ``glyphs_valid``, ``copying``, ``uncorrectable_seen``
     - in
     - 1
     - status levels shown in ``STATUS``
   * - ``ctr_req``, ``ctr_index``, ``ctr_resp_valid``, ``ctr_resp_data``
     - out, out, in, in
     - 1, 5, 1, 32
     - counter read, one at a time, answered within 14 engine clocks
   * - ``ctr_clear``, ``ctr_clear_index``
     - out
     - 1, 5
     - counter clear; index 31 clears the sticky error flag
   * - ``watchdog_period``, ``frame_time_limit``
     - out
     - 16
     - configuration in 10 us units
   * - ``shadow_corrected_evt``, ``shadow_uncorrectable_evt``
     - out
     - 1
     - one pulse per word found by the shadow RAM scrubber or a host read

Frame control
-------------

List buffers and glyph library
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``frame_ctrl`` holds the state of each list buffer (free, writing, waiting,
rendering) and its frame number, the library valid flag and the state of a
glyph load. It takes one buffer message per engine clock.

.. list-table::
   :header-rows: 1
   :widths: 28 72

   * - Message or event
     - Outcome
   * - ``LIST_REQ``
     - A buffer still being written is freed and counted as poisoned, and so
       is a glyph load in progress. The lowest free buffer is granted.
   * - ``LIST_DONE``
     - The buffer waits, and a buffer that was waiting is freed and counted
       as dropped. The list is freed and counted as poisoned instead if the
       link was lost while it was written, the link is down, or its frame
       number differs from the one in the request.
   * - ``LIST_POISON``
     - The buffer being written is freed and counted as poisoned.
   * - ``GLYPH_REQ``
     - A list being written is cut as above. The load is granted when the
       engine is idle and is not starting a frame in this clock, and the
       library becomes invalid; otherwise it is refused and counted, and the
       library keeps its state.
   * - ``GLYPH_DONE``
     - The library becomes valid, unless the link was lost during the load.
   * - ``GLYPH_POISON``
     - The library stays invalid; the load is counted as poisoned.
   * - ``sram_rst_evt``
     - The list and the glyph load being written are freed and counted as
       poisoned; no message is taken while it is high.
   * - input link lost
     - The waiting list is dropped (not counted), and the list and the load
       being written are marked, so they end as poisoned.

A message for a buffer that is not being written is ignored. The grant picks
the lowest free buffer after freeing a list still being written.

At most one list waits. Its buffer is held in a voted register that a clean
``LIST_DONE`` sets and that the take or a link loss clears, which keeps the
start rule off the buffer state logic. A simulation check reports any clock
in which that register and the buffer states disagree.

Frames
~~~~~~

A frame starts when the engine is idle, ``armed`` is high and was high in the
clock before, a list waits whose frame number equals ``armed_frame``, the
input link is up and no glyph load is in progress. Each buffer's frame number
is compared with ``armed_frame`` a clock ahead into a voted flag. A buffer's
number is fixed from its grant on, and ``armed_frame`` is fixed while armed,
which is why ``armed`` must hold for two clocks. In that clock ``copy_req`` is high and no buffer message is
taken. In the next clock the waiting buffer becomes the rendered one, so a
list that completes at the same time becomes the waiting list instead of
dropping the taken one.

The sequence is then:

1. Copy: each word on ``cw_valid`` is written to ``style_we``,
   ``style_addr`` and ``style_wdata`` one clock later, with the address from a
   triplicated counter. A word whose ``cw_addr`` differs from the counter, or
   that is uncorrectable, marks the frame for abort with cause 2. After the
   256th word (or 512 clocks without a word) ``copy_taken`` pulses.
2. The ``FRAME_START`` record goes to link_tx, then ``frame_start`` pulses,
   unless an abort is already pending.
3. Render until ``frame_drained`` (after ``fetch_done``), then send
   ``FRAME_END`` with the valid bit and ``frame_edge_count``.
4. On an abort, hold ``flush`` for 8 clocks, then send ``FRAME_END`` with the
   valid bit clear, the cause and the count of edges sent so far (zero when
   the frame aborts before it starts).
5. Pulse ``frame_done_evt``, free the buffer, count the frame and set or clear
   ``out_valid``.

An abort that arrives during the copy lets the copy finish, so the style
stream stays aligned; the frame then sends its start record and ends at once.
While ``tx_abort`` is high no record is offered and a record in waiting is
dropped; a frame that had drained ends with cause 6. Abort triggers are
registered, so an abort acts one clock after its cause. When several causes
arrive together the lowest number is kept. A copy that stops for 512 clocks
(a reg domain reset during the copy) ends the frame with cause 5.

``out_valid`` is set by a frame that ends valid and cleared by a frame that
ends invalid, by the input link being down, by ``tx_abort`` and by the
watchdog. ``flush`` is also high during the engine reset.

Link monitor and timers
~~~~~~~~~~~~~~~~~~~~~~~

``rx_pll_locked`` and ``rx_aligned`` are synchronized in three chains and
voted. The input link is up when both are high and ``rx_alive_toggle`` has
changed within the last 256 engine clocks. The monitor is reset by
``rst_lock`` alone, so an engine reset from ``RESET_CONTROL`` leaves its view
of the link as it was. After a device reset or a loss of the system PLL lock,
which stops the engine clock, the link is down until the first change. A
loss is counted once per fall, except for a fall while the engine is in
reset, when the counters are held at zero.

The frame time limit and the watchdog count 10 us units of 750 engine clocks
from the start of the copy. The limit aborts the frame (cause 5) when its
count reaches ``frame_time_limit``. The watchdog counts an expiry and clears
``out_valid`` every ``watchdog_period`` units without a frame start. A value
of zero disables either.

Counters
~~~~~~~~

The 11 counters of the register map (index 0 ``FRAMES_VALID`` to 10
``WATCHDOG_EXPIRIES``) are 32-bit words of a 16-word ``ram72``
(``frame_counters``). In front of the RAM every counter has a voted
accumulator for its events: 8 bits, saturating, for ``LISTS_DROPPED``,
``LISTS_POISONED``, ``CORRECTED_ERRORS``, ``UNCORRECTABLE_ERRORS``,
``CRC_ERRORS`` and ``SEQUENCE_GAPS``, and 4 bits for the others, which see at
most one event a clock and never 16 between two updates.

One read-modify-write sequence visits the counters in turn, whether or not
they have events. It reads a word, takes the counter's accumulator a clock
later, adds it to the word that comes back and writes the sum, five clocks in
all, so every counter is updated at least every 60 engine clocks. A counter
loses events only if more than 255 (or 15) arrive in that time. A counter read
goes ahead of the next update and is answered with the sum as it is written,
within 14 engine clocks. A clear zeroes the accumulator at once and writes
zero to the word after the update in flight. After a reset the sequence first
writes zero to all 11 words, so reads wait up to 11 more clocks. The sum waits
one clock in plain flops between the read and the write, as the RAM's own read
data does.

An event is added one clock after it occurs, through a voted increment
register, and a clear in the clock the increment lands wins.
``CORRECTED_ERRORS`` adds every bit of ``corrected_evt`` and the counter RAM's
own corrected words. ``UNCORRECTABLE_ERRORS`` adds every bit of
``uncorrectable_evt`` plus ``fetch_uncorrectable``, ``lane_uncorrectable``, an
uncorrectable copy word and the counter RAM's own uncorrectable words, and any
of these sets ``uncorrectable_seen``.
``LISTS_POISONED`` adds the poisoned loads of the buffer protocol and the
lists and loads lost before the engine took their request (see `Poisoned
lists`_). ``heartbeat`` toggles every 2^24 engine clocks.

Poisoned lists
~~~~~~~~~~~~~~

A list or glyph load that the engine has granted is counted by the buffer
table above, once, whichever way it ends. ``frame_ctrl`` also counts the
ones that never reach the engine as a request, from four toggles that are
cleared only by the device reset:

.. list-table::
   :header-rows: 1
   :widths: 30 20 50

   * - Toggle
     - Domain
     - Flips for
   * - ``rx_evt_refused_toggle``
     - link_rx
     - a list or load refused before its header entered the FIFO
   * - ``rx_evt_header_toggle``
     - link_rx
     - a header record accepted by the FIFO
   * - ``sram_header_taken_toggle``
     - sram
     - a header word taken from the FIFO by the SRAM controller
   * - ``sram_header_left_toggle``
     - sram
     - a header word that leaves the SRAM controller's word buffer, which
       only a granted request lets it do

Each refused pulse adds one to ``LISTS_POISONED``. Three signed 5-bit voted
counts follow the headers in between. ``in_fifo`` rises with each header
pulse and falls with each header-taken pulse. ``in_sram`` rises with each
header-taken pulse and falls with each ``LIST_REQ`` or ``GLYPH_REQ`` that
``frame_ctrl`` takes. ``granted`` rises with that take and falls with each
header-left pulse. The counts and the four ``toggle_sync`` receivers are
reset by ``rst_device`` alone, the device reset synchronized in the engine
clock, so they run on through an engine reset.

An engine reset empties the grant FIFO and makes the SRAM controller drop a
grant it holds, and the controller then asks again for a header that is still
in its word buffer. In the clock after the engine reset ends, ``granted`` is
therefore added to ``in_sram`` and cleared. A header that left the word buffer
before the SRAM controller saw the engine reset has already taken its pulse
off ``granted``: the controller sees the reset within three sram clocks, the
pulse arrives at most four engine clocks after the flip, and the reset lasts
at least 16 reg clocks (24 engine clocks).

The FIFO is emptied by a reset of either side, so ``frame_ctrl`` watches
``rst_link_rx`` or ``rst_sram`` through a ``reset_sync`` and a ``tmr_sync``
in the engine clock. In the clock after that view falls, ``in_fifo`` is added
to ``LISTS_POISONED`` if it is above zero, and cleared. An sram reset also
clears the word buffer, so ``frame_ctrl`` watches ``rst_sram`` alone in the
same way, and in the clock after that view falls it adds ``in_sram`` and
clears both ``in_sram`` and ``granted``. A header whose grant is outstanding
at an sram reset belongs to a buffer in the ``WRITING`` state, which the
table counts at ``sram_rst_evt``, so ``granted`` is not added, unless the
engine is in reset when the view falls. The table has been reset then, so
``granted`` is added with ``in_sram``. A granted load
is in none of the counts, so it is never counted twice. The views and the
registers that find their falling edges are reset by ``rst_device`` as well.
The counters stay at zero while the engine is in reset, so a loss found then,
a refusal among them, is added to a voted count that only ``rst_device``
clears, and that count goes to ``LISTS_POISONED`` in the first clock after the
engine reset ends.

The rebase is exact when every pulse from before the reset has arrived and
none from after it has. The first holds because no header is accepted or
taken while the FIFO is in reset, and every reset lasts at least 16 reg
clocks (24 engine clocks), against at most five engine clocks from a flip to
its pulse. A loss of lock lasts longer still. The second holds for these
reasons:

* After an sram reset, link_rx refuses headers until 16 link_rx cycles after
  its own view of the reset falls. The first header pulse after the reset
  therefore arrives at least 180 ns after ``rst_sram`` falls, and the first
  header-taken pulse later still. Both rebases come at most five engine
  clocks (67 ns) after ``rst_sram`` falls.
* After a link_rx reset the lanes must find their commas and an ``/A/`` and
  deskew, and a header needs an ``/S/``, a packet header and its first
  payload column after that, which takes well over 300 ns against the 67 ns
  of the FIFO rebase.

A header in the record FIFO's output register, on the sram side, is emptied
with the FIFO and is still in ``in_fifo``, because a header is taken only
when the SRAM controller loads it. A header in the receive pipeline ahead of
the parser when link_rx is reset is lost with the link's data and is not
counted. Flips of the two link_rx toggles come at least ten link_rx cycles
apart for the header toggle (a start packet has at least five columns), and
at most two refusals fall within ten cycles, which ``link_event`` keeps as one
flip and one pending, so no refusal is merged. Two header-taken flips are at
least three sram clocks apart, because a header waits at the head of the
word buffer for its grant and at least one other record separates two
headers, and the same holds for two header-left flips.

Each header is judged once, also when a reset asserts in the clock that moves
it. The FIFO's ``wr_ready`` and ``rd_valid`` change only at their own clock
edges unless their own side is reset (doc/units/common.rst, section
`Dual-clock FIFO`). link_rx takes whether a header was offered and whether
the FIFO was ready into one voted register, which only the device reset
clears, and flips either the header toggle or the refusal toggle from it
(doc/units/link.rst). The SRAM controller registers a header's pop before
the flop of its toggle samples it, and a header it takes is also in the
FIFO count that the same sram reset adds.

Ports
~~~~~

``frame_ctrl`` has the engine-domain ports that ``engine_top`` connects
(doc/units/engine.rst), plus the ones marked as additions below. ``EVENTS`` sets the width of ``corrected_evt`` and
``uncorrectable_evt``.

.. list-table:: ``frame_ctrl`` ports beyond the common set, and rules they follow
   :header-rows: 1
   :widths: 30 70

   * - Port
     - Function
   * - ``cw_uncorrectable`` (in)
     - qualifies ``cw_valid``: the style word is uncorrectable
   * - ``rx_evt_refused_toggle``, ``rx_evt_header_toggle`` (in)
     - link_rx toggles, turned into pulses by ``toggle_sync``
   * - ``sram_header_taken_toggle``, ``sram_header_left_toggle`` (in)
     - sram toggles, turned into pulses by ``toggle_sync``
   * - ``rst_device`` (in)
     - the device reset in the engine clock; clears the header counts, their
       receivers and the reset views of section `Poisoned lists`_
   * - ``rst_lock`` (in)
     - the device reset or a loss of the system PLL lock, in the engine
       clock; clears the input link monitor
   * - ``rst_link_rx``, ``rst_sram`` (in)
     - the link_rx and sram domain resets as levels, asynchronous
   * - ``uncorrectable_seen`` (out)
     - sticky error flag for ``STATUS`` bit 9 and status pin 2
   * - ``heartbeat`` (out)
     - status pin 3
   * - ``copy_req`` (out)
     - combinational; connect it to ``reg_port`` without a register
   * - ``flush`` (out)
     - 8 clocks per abort, and during the engine reset
   * - ``frame_rec_code1`` (out)
     - always the zero codeword

The fetch must take the response to every read it has issued, also after a
flush; responses are dropped only by a reset of the sram or engine domain.

Crossings
---------

.. list-table::
   :header-rows: 1
   :widths: 18 18 34 30

   * - From
     - To
     - Signals
     - Structure
   * - sram
     - engine
     - buffer messages, read responses
     - ``fifo_async`` (messages sent three times, then a voted register)
   * - engine
     - sram
     - grants, read requests
     - ``fifo_async`` (grant and address sent three times, then a voted
       register and a two-entry queue)
   * - sram
     - engine
     - sram reset
     - ``reset_sync``, ``sync_bit``, stretched
   * - engine
     - sram
     - engine reset
     - ``reset_sync``, ``sync_bit``
   * - sram
     - engine
     - scrub findings
     - toggles, ``toggle_sync``
   * - reg
     - engine
     - ``RUN``, generation, WITHDRAW, ``FRAME_NUMBER``, watchdog period,
       frame time limit
     - ``reg_level_sync``
   * - engine
     - reg
     - WITHDRAW answer, status levels
     - ``reg_level_sync``
   * - engine
     - reg
     - copy start, copy taken
     - toggles, ``toggle_sync`` re-based by the other side's reset
   * - reg
     - engine
     - style words, counter requests
     - ``fifo_async``
   * - engine
     - reg
     - counter answers, frame-done records
     - ``fifo_async``
   * - reg
     - engine
     - shadow RAM findings
     - toggles, ``toggle_sync``
   * - reg, engine
     - each other
     - the other domain's reset
     - ``reset_sync``, ``sync_bit``
   * - link_rx
     - engine
     - PLL lock, alignment, alive, CRC and sequence events, refused loads,
       accepted headers
     - three ``sync_bit`` chains voted; ``toggle_sync``
   * - sram
     - engine
     - headers taken
     - toggle, ``toggle_sync``
   * - link_rx, sram
     - engine
     - link_rx or sram reset, as the FIFO-reset view
     - ``reset_sync``, ``sync_bit``

Protocol model
--------------

The frame handoff model (``model/murphi/frame_handoff.m``) checks the buffer
protocol, the start rule, link loss, resets and the output valid flag. The
design follows its rules, with two differences in how a rule is carried out.

* The model lets the reg domain refuse a copy request that finds ``RUN``
  withdrawn or a different frame number, and the engine then gives the list
  back. In this design WITHDRAW is decided by the engine side of ``reg_port``,
  in the same clock domain as the copy request, and ``armed_frame`` comes from
  the same filtered register as ``armed``. A copy request therefore never
  meets a withdrawn ``RUN`` or another frame number, and no refusal is sent.
* The model puts an sram reset mark into the message channel. Here the engine
  reads ``sram_rst_evt``, which rises before any message sent after the reset
  can be taken, and takes no message while it is high.

The sram side also poisons an open load itself before it asks for a new one,
so the engine sees a completion or a poison for every granted load that the
sram side has not forgotten through a reset.

Resources and timing
--------------------

Each unit was synthesized alone with ``make netlist`` (``synth_ecp5`` after
``read_slang --best-effort-hierarchy``) and placed and routed with
``nextpnr-ecp5 --out-of-context --placer heap`` at the out-of-context targets
of the clock plan, with the command of ``make ooc`` (``OOC_MHZ`` 133 for
``sram_ctrl``, 100 for ``frame_ctrl``, 67 for ``reg_port``). Positions are the
``TRELLIS_COMB`` cells after packing. The first figure of each pair is the
first build of these units, the second the present one. Both were built
against the shared blocks of their own time; the shared blocks that changed in
between (``fifo_async`` with distributed storage and registered outputs, the
new ``ram72``, triplicated reset synchronizers) account for part of the
difference, and the first build's units built against the present shared
blocks take 2,481 (``sram_ctrl``), 2,759 (``frame_ctrl``) and 2,932
(``reg_port``) positions.

.. list-table::
   :header-rows: 1

   * - Unit
     - Positions
     - Flops
     - Distributed RAM cells
     - EBR
     - Fmax, seeds 1 and 2
     - Target
   * - ``sram_ctrl`` (sram clock)
     - 2,848, 2,068
     - 2,248, 2,213
     - 33, 85
     - 0, 0
     - 116.6 and 117.3, now 143.8 and 137.2 MHz
     - 133 MHz
   * - ``sram_ctrl`` (engine clock)
     -
     -
     -
     -
     - 144.2 and 151.3, now 137.5 and 140.2 MHz
     - 100 MHz
   * - ``frame_ctrl``
     - 2,707, 2,315
     - 2,251, 1,562
     - 0, 18
     - 0, 0
     - 109.3 and 102.3, now 104.8 and 104.4 MHz
     - 100 MHz
   * - ``reg_port`` (reg clock)
     - 4,185, 2,497
     - 2,835, 2,232
     - 20, 47
     - 2, 2
     - 84.2 and 81.7, now 95.7 and 86.5 MHz
     - 67 MHz
   * - ``reg_port`` (engine clock)
     -
     -
     -
     -
     - 156.8 and 146.1, now 118.3 and 123.1 MHz
     - 100 MHz

``sram_ctrl`` meets 133 MHz on seeds 1 to 3 (seed 3 gives 137.3 MHz). Its
worst paths now run from the write path's state to the word buffer's flags and
from the header syndrome to the header registers, five to six logic levels
with about two thirds of the delay in routing. ``frame_ctrl`` meets 100 MHz
with 4% to spare; its worst paths are inside the counter RAM's corrector and
from the start rule to the buffer state.

The present ``reg_port`` figures come from ``synth_ecp5`` with the script of
``make netlist`` and ``nextpnr-ecp5 --out-of-context --placer static`` with
both clocks constrained to 67 MHz. The engine clock's Fmax is compared with
its own target. Its worst reg clock path runs from the copy-done event through
``RUN``, the style write decision and the cleared-flag lookup to the enable of
the QSPI word register, 11.6 ns with two thirds in routing. The same flow gives
these figures for ``reg_port`` before and after its area changes, both built
against the same shared blocks.

.. list-table:: ``reg_port`` area changes
   :header-rows: 1

   * - Build
     - Positions
     - Flops
     - Fmax reg clock, seeds 1 and 2
     - Fmax engine clock, seeds 1 and 2
   * - before
     - 3,290
     - 2,351
     - 108.5 and 108.3 MHz
     - 131.7 and 134.9 MHz
   * - after
     - 2,497
     - 2,232
     - 95.7 and 86.5 MHz
     - 118.3 and 123.1 MHz

The changes are these, with ``reg_shadow`` alone going from 1,478 to 1,004
positions.

* The style table is written only from a 64-bit register that holds the
  merged word (1,478 to 1,207 positions for ``reg_shadow``, with the shared
  flag lookup below).
* The cleared flags cover groups of four styles, 16 flags instead of 64 (to
  1,113).
* The copy reads the zero word 256 for a cleared group instead of masking the
  codeword (to 1,004).
* The QSPI target takes the request address from its address register, which
  now steps after a burst write request has gone out, instead of keeping a
  triplicated copy of it (about 60 positions in ``reg_port``).

Synthesis moves these figures by up to 100 positions for small changes, so
only the sum is firm. The register port, frame control and counters take
4,812 positions (``reg_port`` and ``frame_ctrl`` with one event input) or
5,046 with the 22 event inputs of the eight-lane engine, against 4,000 in the
area plan. The parts that remain large, in positions before packing, are the
two SECDED RAMs (the style table about 580 with the merge of the new half,
and the 16-word counter RAM about 560, most of it the corrector, encoders and
scrubber that every ``ram72`` has), the counter accumulators and their update
sequence (about 450), the decoder of the style copy (200) and its encoder
(about 100), the four crossing FIFOs (320), the QSPI target (250), the read
multiplexer with ``LAST_FRAME_EDGES`` (175), the filtered configuration
crossing (145), the frame timers and the heartbeat (230) and the buffer
protocol of ``frame_ctrl`` (about 300).

Tests
-----

``make -f tb/unit/ctrl/Makefile`` builds the three testbenches with Verilator
into ``build/ctrl`` and runs them. Each prints its steps and ends with
``N passed, M failed``.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Testbench
     - What it covers
   * - ``tb_sram_ctrl``
     - Zero fill of all 1M words with nothing but zeros written; a short
       list, a glyph load and a list still arriving when the fill ends, each
       granted and poisoned with none of its words written; list and glyph
       writes with the buffer protocol;
       600 reads interleaved with list writes under random stalls; scrubber
       correction and counting; a list written while the scrubber, placed a
       few words away, corrects every word (with a correctable error planted
       in each); refused glyph load; poison mark and a new header inside a
       list; a link_rx reset while a grant is on its way; an sram reset in
       mid-list with a header offered in the first clock after it, and
       sixteen more released at different phases of the engine clock; an engine
       reset in mid-list with reads in flight and a read in the first clock
       after it; one header-taken flip for each header word taken over the
       whole run; one header-left flip for each header that leaves the word
       buffer (a list of 200 words, a granted and a refused glyph load, a
       list header with an uncorrectable error poisoned at its grant), none
       ahead of the engine's answer and one per answer over the whole run;
       both header toggles kept through a 320 ns sram reset and cleared by
       the device reset; a device reset repeating the fill; six upsets, each in one
       copy of the command register at the clock it takes a list write (two
       address bits in the list, two that point outside it, the write bit
       and the valid bit), with the list checked word by word and every
       write on the pins checked to fall inside the list. A behavioural
       pipelined SRAM (``sram_model.sv``) counts bus contention, undriven
       writes and reads that meet a write in its pipeline.
   * - ``tb_reg_port``
     - Every register's reset value and access type; unmapped addresses;
       writes cut short and unknown commands; burst reads and writes; refused
       writes while armed; the style copy against a model of the table;
       WITHDRAW before a copy, a sweep of 40 WITHDRAW timings against the
       copy request, and a copy request in exactly the clock the WITHDRAW is
       decided; ``CLEAR`` and the first writes after it, which must leave the
       other styles of their group of four reading zero, one of them a burst
       read back at once; ``RESET_CONTROL`` pulse widths, including the reg
       domain resetting itself; an engine reset during the copy, with the
       restarted copy checked word by word; the read timing of every read
       nibble at 10 MHz with a 15 ns output delay;
       single and burst counter reads with the engine answering 14 engine
       clocks after the request.
   * - ``tb_frame_ctrl``
     - Accesses in the first clock after reset; the start rule; a normal
       frame with the style broadcast checked word by word; two lists before
       a frame; a sweep of nine timings of a list completion around the frame
       start; every abort cause (link loss, fetch and lane uncorrectable,
       sequence mismatch, sram reset, frame time limit, link_tx reset, list
       error); bad words and a stall in the style copy; link loss during a
       frame and during the copy; glyph loads granted, blocking a start,
       refused and poisoned; an sram reset cutting a list; the watchdog;
       counter sums and clears, three clears in consecutive clocks; 3,000
       clocks of random error events and CRC errors with counter reads in
       between, checked to the exact count; the four header toggles flipped
       at their own clock edges with their senders' spacing, and link_rx and
       sram resets of 320 ns; refused loads, headers lost in the link FIFO
       at a link_rx reset and in the SRAM controller at an sram reset, three
       lost to one sram reset, and a granted poisoned list and a completed
       list that later resets do not count again; a header in the FIFO or
       the word buffer, or pushed and taken during an engine reset, counted
       once by the next link_rx or sram reset that loses it; a request taken
       before an engine reset and asked again after it, with the list
       completing or lost to an sram reset first; a header that leaves the
       word buffer before the engine reset or one to three sram clocks after
       it asserts, not counted; refusals before, during and after an engine
       reset; headers in the FIFO and the word buffer lost to a link_rx or
       sram reset that lies inside an engine reset, and three refusals during
       one, each counted once after the engine reset, whose end is swept from
       one to eight clocks after the end of the other reset so that the rebase
       falls inside it, in the clock after it and later; a granted header
       lost to an sram reset that ends 1 and 20 clocks before the engine
       reset, counted once; an engine reset in mid-frame. Every engine reset
       must leave ``input_up`` high two clocks after it while the link is
       alive. ``input_up`` is also checked in every clock through an engine
       reset and for 280 clocks after it, with the end of the reset swept
       over all 96 engine clocks of the alive toggle's period. A list and a
       glyph load requested and completed in the first four clocks after an
       engine reset, before the next alive toggle, must wait and make the
       library valid, with ``LISTS_POISONED`` and ``LINK_LOSSES`` at zero.
       Alignment dropped during an engine reset keeps ``input_up`` low after
       it, so a list and a glyph load completed then are poisoned and no link
       loss is counted. Alignment dropped zero to three clocks after an engine
       reset counts one link loss and poisons the list requested in the first
       clock. After a device reset ``input_up`` stays low until the first
       alive toggle and rises within eight clocks of it.

.. list-table:: Results
   :header-rows: 1

   * - Testbench
     - Checks
     - Notable figures
   * - ``tb_sram_ctrl``
     - 153 passed, 0 failed
     - fill 10.49 ms; single read answered 187 ns after the request is
       taken; 8 list writes issued right after a scrub read of the same word;
       no request offered to the engine while ``sram_rst_evt`` was high
   * - ``tb_reg_port``
     - 192 passed, 0 failed
     - 1,424 read nibbles launched at most 59.0 ns after their edge, setup at
       least 26.0 ns; slowest register answered in 17 reg clocks, with the
       engine's counter answers delayed to 14 engine clocks
   * - ``tb_frame_ctrl``
     - 755 passed, 0 failed
     - race sweep: 5 frames took the first list, 4 found it replaced, 1
       completion arrived in the start clock; of 16 rebases in the engine
       reset sweep, 8 fell inside the engine reset, 2 in the clock after it
       and 6 later; the alive toggle sweep ended the engine reset at 96 of
       96 phases; after a device reset ending 3 and 43 clocks after an alive
       toggle, the link was down for 48 and 8 clocks; slowest counter read
       answered 14 engine clocks after the request

``tb/unit/ctrl/mutants.sh`` plants eighteen bugs in copies of the sources (no
scrub lock, the fill flag on the sram reset, a message taken in the start
clock, WITHDRAW winning over a copy request in the same clock, read data
launched one clock early, the reset pulse counter on the reg reset, the SRAM
address pins fed from one copy of the command register, an event lost in the
clock its counter's accumulator is taken, headers lost in the link FIFO left
uncounted, a grant lost to an engine reset not returned to ``in_sram``, the
header counts cleared by the engine reset, a header-taken toggle that never
flips, a header-left toggle that flips for every word, a header-left toggle
cleared by the sram reset, a loss found during an engine reset that is not
held for the counters, a granted header left out of the loss of an sram
reset that ends inside an engine reset, the input link monitor on the engine
reset, and a waiting list kept at its take) and checks that the testbenches
catch each one. A message taken while the sram reset is reported is no longer planted,
because with resets of the documented length the message FIFO holds nothing
then, so the edit changes no behaviour. All eighteen are caught on the RTL
of commit 21990f7. The message taken in the start clock and the waiting list
kept at its take are caught by the simulation check of the waiting register,
which stops the run.

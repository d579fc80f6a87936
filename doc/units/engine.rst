Engine data plane
=================

The engine domain (75 MHz) turns a display list in the SRAM into the ordered
edge stream of a frame. ``list_fetch`` reads the list and the glyph library
through the SRAM controller's read port and decodes it into path events.
``dispatch`` cuts every subpath into pieces and hands each piece to one of
``LANES`` lanes, each a ``flatten_lane`` followed by a ``stroke_lane``. Every
stroker lane writes its edges into its own lane buffer in ``lane_merge``,
which forwards them to the output link in the order of the order queue.
``engine_top`` joins these units with ``frame_ctrl`` and multiplexes the frame
records and the edges onto the record port of the output link.

The device is built with eight lanes and lane buffers of 1,024 entries. Two
parameters set the size, and every unit below follows them.

.. list-table:: Size parameters
   :header-rows: 1
   :widths: 26 14 14 46

   * - Parameter
     - Range
     - Device
     - Effect
   * - ``LANES``
     - 1 to 8
     - 8
     - lane pairs, lane queues and output registers of dispatch, banks of
       the lane buffer RAM, dash chain registers, width of lane numbers
       (``LANE_BITS``, one bit for a single lane)
   * - ``LANE_BUFFER_DEPTH``
     - 512, 1,024
     - 1,024
     - entries per lane buffer, four DP16KD per bank at 512 and eight at
       1,024

.. list-table:: Units
   :header-rows: 1
   :widths: 24 76

   * - Module
     - Function
   * - ``list_fetch``
     - list header check, list and glyph reads, SECDED decode, command decode,
       path events
   * - ``dispatch``
     - event register, piece cutting with the chord bound, dashed flag
       from the style table, lane choice, lane queues in block RAM, lane
       output registers, order queue and dash chain entries
   * - ``dispatch_dash_chain``
     - start position of every dashed piece in sequence order
   * - ``dispatch_fifo``
     - single-clock FIFO with a flush input and an occupancy output, used for
       the response buffer of ``list_fetch``
   * - ``lane_merge``
     - the lane buffers (one ``ram72`` with a bank per lane), the order
       queue, the in-order read and the sequence check
   * - ``engine_top``
     - the engine domain: ``frame_ctrl``, the units above, the lanes, the
       error event register and the output record register

Every control state register, counter, pointer and RAM address in these units
is a ``tmr_reg``, and every block RAM is a ``ram72`` with its scrubber
running. Points, segment words, edge words and FIFO storage are datapath
registers. ``flush`` from ``frame_ctrl`` (at least four cycles, eight as
built) empties every unit and returns it to idle. It is also asserted while
the engine domain is in reset.

Registered interfaces
~~~~~~~~~~~~~~~~~~~~~

No combinational path joins two of these units. Each interface leaves its
sender from a register and is registered again where the receiver would
otherwise decode it, with valid, ready, lane and sequence fields in
``tmr_reg``.

.. list-table:: Interfaces
   :header-rows: 1
   :widths: 30 70

   * - Interface
     - Registers
   * - ``list_fetch`` to ``dispatch``
     - event register in the fetch and event register in dispatch, whose
       ready flag is a register that is high when the dispatch register will
       be empty
   * - ``dispatch`` to each flattening lane
     - one 140-bit output register per lane, its valid flag triplicated
   * - ``dispatch`` to ``lane_merge`` and the dash chain
     - order queue and dash chain entries held in triplicated registers
       until taken
   * - flattening lane to stroker lane
     - the record stays in the flattening lane's output register, while
       ``engine_top`` holds its valid flag and kind in ``tmr_reg`` and drives
       the lane's ready from a register
   * - flattening lane to dash chain
     - the length of a dashed tail is taken into a register of its lane
   * - dash chain to each stroker lane
     - start position register and triplicated valid flag per lane
   * - stroker lanes to ``lane_merge``
     - each lane buffer write is staged for a cycle, ``buf_ready`` is a
       register
   * - units to ``frame_ctrl``
     - pulses and counts come from triplicated registers, and
       ``engine_top`` registers the gathered error events once more
   * - ``lane_merge`` and ``frame_ctrl`` to the output link
     - one output record register in ``engine_top``

List fetch
----------

Operation
~~~~~~~~~

On ``frame_start`` the fetch reads the list header at word 0 of the list
buffer (base ``frame_buffer`` x 0x40000). The header must carry the marker
0x4C, zero in bits 55 to 36, the frame number of ``frame_number`` and a
length from 1 to 262,143. Any other header is a list error. The fetch then
reads the list body from word 1 on and decodes one command per word as the
specification's section `Commands` describes. The fetch keeps no copy of
``frame_buffer`` and ``frame_number``. It uses them when it requests and
checks the header, so they must hold until the frame ends, as the voted frame
register of ``frame_ctrl`` does. In simulation the fetch reports a change
before the header check as an error.

Requests go out on the read port while fewer than 16 words are requested and
not yet taken from the 16-entry response buffer, so the buffer always has
room and ``rd_resp_ready`` stays high. A word then passes a code register, the
SECDED decoder and a word register before the command decoder takes it. With
a round trip of up to 16 engine cycles the fetch takes one word per cycle,
and with a longer round trip ``L`` it takes ``16 / L`` words per cycle. The
testbench measures 4,021 cycles for a list of 4,002 words at a latency of 4
cycles, and 5,932 cycles at a latency spread uniformly over 4 to 24 cycles.
The decoder itself never waits except for ``ev_ready``.

A ``GLYPH`` command reads directory entry ``n`` at 0xC0000 + ``n``, then the
glyph's words, then resumes the list at the word after the call. The list
words that were already requested behind the call are read and dropped, so a
glyph call costs about one round trip twice. The directory entry waits one
extra cycle for its registered range check. Glyph points are translated by
the call's offset with 16-bit wrap-around. A glyph word is the glyph's last
when no further word is left to request, in flight, in the response buffer or
in the code register, so the fetch counts only the requests of a glyph.

Every consumed word is decoded by ``secded_dec``. A corrected word is used and
pulses ``fetch_corrected``. An uncorrectable word pulses
``fetch_uncorrectable`` and stops the fetch until ``flush``. Words that are
dropped (behind a glyph call, after ``END``, during a flush) are not checked,
because the frame does not use them.

Path events
~~~~~~~~~~~

The fetch turns commands into events, one per word at most, and keeps the
current point and the subpath start. Each point of a segment is written into
its own slot of ``ev_data`` as its word arrives, so the event register needs
no wide multiplexer. Bits that an event does not name are left as they were.

.. list-table:: Path events (``ev_kind``)
   :header-rows: 1
   :widths: 10 14 76

   * - Code
     - Event
     - Meaning and ``ev_data``
   * - 0
     - ``PATH``
     - ends the path and its subpath, begins a path; attribute in 75:64,
       style in 81:76
   * - 1
     - ``MOVE``
     - ends the subpath and begins one at the point in 31:0
   * - 2
     - ``SEGMENT``
     - a segment of kind ``ev_segment`` (1 line, 2 quadratic, 3 cubic) with
       ``P0`` (the current point) in 31:0 and ``P1`` to ``P3`` above it,
       unused points zero; begins a subpath at ``P0`` when none is open
   * - 3
     - ``CLOSE``
     - closes and ends the subpath
   * - 4
     - ``BREAK``
     - ends the subpath, sent at the start and the end of a glyph
   * - 5
     - ``END``
     - ends the list after the last event

The decoder follows the bit-exact model wherever the specification leaves a
choice. A ``MOVE`` before the first ``PATH`` only sets the current point. A
``CLOSE`` with no open subpath does nothing and leaves the current point. A
glyph that starts with a drawing command continues from the current point of
the list. A ``GLYPH`` call ends the open subpath before its number, the
library state and its directory entry are checked.

The following are list errors. Each pulses ``list_error`` once and stops the
fetch until ``flush``.

* a header that fails the check above
* an unknown opcode, or ``PATH``, ``GLYPH`` or ``END`` inside a glyph
* a ``POINT`` outside a curve, or any other word where a curve expects its
  ``POINT``
* a curve whose operands run past the end of the list or of the glyph
* a drawing command before the first ``PATH``, or a ``GLYPH`` before it
* a ``GLYPH`` while ``glyphs_valid`` is low, with a number of 4,096 or more,
  with a directory entry without 0x5 in bits 63 to 60, or with a glyph that
  runs past the end of the library

The list ends at ``END`` or after its length, whichever comes first. The
fetch then sends ``END``, drops the words still in flight and returns to
idle. A ``frame_start`` that arrives before the fetch is idle waits.

.. list-table:: ``list_fetch`` ports
   :header-rows: 1
   :widths: 26 8 8 58

   * - Port
     - Dir
     - Width
     - Function
   * - ``clk``, ``rst``, ``flush``
     - in
     - 1
     - engine clock, reset and abort
   * - ``frame_start``
     - in
     - 1
     - pulse that starts a frame
   * - ``frame_buffer``, ``frame_number``
     - in
     - 2, 16
     - list buffer and frame number of the frame, which must hold from
       ``frame_start`` until the frame ends or is flushed
   * - ``glyphs_valid``
     - in
     - 1
     - glyph library valid
   * - ``list_error``, ``fetch_uncorrectable``, ``fetch_corrected``
     - out
     - 1
     - one-cycle pulses
   * - ``rd_req_valid``, ``rd_req_ready``, ``rd_req_addr``
     - out, in, out
     - 1, 1, 20
     - read requests to ``sram_ctrl``
   * - ``rd_resp_valid``, ``rd_resp_ready``, ``rd_resp_code``
     - in, out, in
     - 1, 1, 72
     - raw codewords in request order
   * - ``sram_rst_evt``
     - in
     - 1
     - sram domain reset; the words in flight are forgotten and no request
       is issued
   * - ``ev_valid``, ``ev_ready``
     - out, in
     - 1
     - path event handshake; ``ev_ready`` is the registered room flag of the
       dispatch event register
   * - ``ev_kind``, ``ev_segment``, ``ev_data``
     - out
     - 3, 2, 128
     - path event

Dispatch
--------

Pieces
~~~~~~

Dispatch cuts every subpath into pieces. A piece ends when the next event
shows where: ``CLOSE`` makes it the closed last piece, ``MOVE``, ``PATH``,
``BREAK`` or ``END`` make it the open last piece, and a segment makes it a
piece that is not the last when the piece already holds eight segments or
when the segment's chords would take the piece's chord count above 512.
The chord count and its rule are those of the specification's section
`Chord buffer and dash chain`. A segment that alone goes over the bound is a
piece of its own. A ``MOVE`` followed by ``CLOSE`` gives a piece with no
segment, and a ``MOVE`` followed by anything else that ends the subpath gives
no piece.

Dispatch holds one event at a time in its event register and decodes it as it
enters, so a line can be taken in the cycle after it arrives. The ready flag
is registered and is high only when the register will be empty, so lines are
taken every second cycle, as a two-entry skid buffer would take them. An event
that follows a waiting one (a curve or a dashed segment) enters only after
that one is taken, which costs a cycle per waiting event.

A curve's chord count comes from the same legs as the range estimate below.
While the wait count is ``k`` (0 to 2), dispatch registers the signed step
``P(k+1) - P(k)`` of leg ``k`` beside its magnitudes. The difference of two
consecutive steps is a second difference (``P2 - 2 P1 + P0`` is the step of
leg 1 less that of leg 0), so dispatch registers the magnitudes of the x and y
differences of legs 0 and 1 while the wait count is 2, those of legs 1 and 2
while it is 3, and each pair's sum a cycle later. From a count of 5 it tries
one depth per cycle against a table of the bounds
``ceil((T - 12 d) 4^d / 256)``. A depth is taken when both sums lie below its
bound, which is the same as the larger sum (the ``m`` of the flatness test
divided by 256) lying below it, so the larger sum is never formed. The bounds
of the current and the next depth are held in flops, so the table lookup is a
cycle ahead of the compare. A curve of depth ``d`` therefore waits ``d + 6``
cycles before it is taken, and a depth-8 curve, which has 256 chords, waits 14
cycles. A segment of a dashed path also waits for its range count (below), so
it is taken no earlier than seven cycles after it enters.

A segment is degenerate when all its points equal its start point. For a line,
dispatch compares ``P1`` with ``P0`` as it decodes the event. For a curve, it
notes whether every used leg has a zero step, which is known by a wait count
of 4. Dispatch keeps the last non-degenerate segment of the subpath, which
becomes the lead-in of the next piece, and the first non-degenerate segment,
which goes into the last piece. Each piece leaves as a head, the lead-in if
there is one, its segments, the first segment if the piece is the last and the
subpath has one, and a tail, in the 140-bit format of the specification's
section `Internal records`. The head carries the subpath start point in every
piece. The sequence number restarts at zero on ``frame_start`` and on
``flush``.

Ranges
~~~~~~

A segment of a dashed path whose control-polygon estimate ``E`` is above 1,024
is split into ``n = ceil(E / 1024)`` range pieces (specification, section
`Ranges of long dashed segments`). Dispatch forms ``E`` one leg a cycle from
the event register, with one pair of distance units. It registers ``|dx|`` and
``|dy|`` of leg ``k`` while the wait count is ``k``, the leg's length a cycle
later and the running sum a cycle after that. The sum is complete at a count
of 5. Dispatch then registers ``(E - 1) >> 10``, which is ``n - 1`` and is
nonzero exactly when the segment is split, and last whether the range index
equals it.

A split segment first ends the open piece if that holds a segment. Each range
piece holds the segment alone. Dispatch writes the segment into the piece
without taking it from the event register, ends the piece at the next event,
and takes the segment with its last range, so the one event is written once
for every range. A triplicated range index counts the ranges and moves on
as each range piece commits. Only range 0 carries the lead-in and can be the
subpath's first piece, and only range ``n - 1`` can be its last piece, with
the first segment and the closed flag. Every head carries the range index in
bits 43:35 and the final-range bit in bit 44, and a piece that is not a range
has index 0 and the bit set.

Lane queues
~~~~~~~~~~~

The records wait for their lanes in one ``ram72`` of 1,024 entries of three
words (12 DP16KD). Lane ``l`` owns entries ``64 l`` to ``64 l + 63``, enough
for five pieces of twelve records, and the style table takes entries 512 to
767. Spare bits of every entry mark it as a record and carry its lane.

Dispatch writes a piece while its events arrive. When the piece opens, it
reserves the head's entry and writes the lead-in. Every segment is then
written as it is taken, and the piece closes with the first segment, the
tail and, last, the head with its last and closed flags. Only then does the
lane's committed pointer move past the piece, so the lane never reads a
piece that is not complete. While a piece is open, the event in the event
register is written at the write index in every cycle, and only a
taken segment advances the index, which keeps the RAM write enable a function
of voted state. Writes are staged for a cycle on their way to the RAM.

A read side fills one 140-bit output register per lane. A lane whose register
is empty, with no read in flight and a committed record waiting, asks for a
read, the lowest such lane is chosen a cycle ahead, and the read goes out
when the RAM's ``rd_ready`` is high. Reads of the style table go first. The
record returns three cycles later into its lane's register, which drives
``lane_valid`` and ``lane_rec`` until the lane takes it. A lane therefore
gets a record about every five cycles, while a flattening lane needs at
least five cycles for a line.

Style table and dashed flag
~~~~~~~~~~~~~~~~~~~~~~~~~~~

The style broadcast (``style_we``, ``style_addr``, ``style_wdata``) writes the
active style table into the style entries of the lane queue RAM, each word in
bits 95:32 of its entry, where a head record holds only zeros, to keep the
write multiplexer small. The broadcast runs while the engine is idle, so it
never meets a record write, and the simulation model reports it if it does. At
each ``PATH`` event dispatch reads words 0, 2 and 3 of the style. The path is
dashed when one of the first ``K`` dash lengths is nonzero, with ``K`` from
word 0 limited to 8. An uncorrectable read of a style word pulses
``style_uncorrectable``, and one of any entry pulses ``queue_uncorrectable``.

Lane choice
~~~~~~~~~~~

When a piece opens, dispatch sweeps the lanes one per cycle, starting with
the lane after the one it chose last, and takes the first lane whose queue
holds the fewest entries. Lanes with equal counts therefore take pieces in
turn. Equal counts are the usual case, because a flattening lane empties its
queue into its chord buffer at once. When the lowest index won every tie, the
eight 2,000-pixel lines of ``dashed_lines`` all went to lanes 0 and 1. The
sweep takes ``LANES + 2`` cycles. The counts can only fall during the
sweep, because dispatch writes nothing while it sweeps, so the chosen lane
holds no more entries than any lane held when the sweep began. A piece
opens only when the chosen lane has room for twelve records. Otherwise the
sweep starts again.

The piece's order queue entry (lane and sequence number) and, for a dashed
piece, its dash chain entry (lane and first-piece flag) are held in
registers from the piece's commit until they are taken. A new piece can
commit only when both are gone, and the sequence number moves on when the
order queue entry is taken. ``fetch_done`` follows ``END`` once the last
entries are gone.

Without stalls, the directed case of 300 subpaths of eleven lines (3,602
words, 600 pieces) takes 16,840 cycles, or 5.1 cycles per segment, where the
headline rate needs a segment about every 12 cycles. Lines are taken every
second cycle at most, because the ready flag of the event register is a
register.

.. list-table:: ``dispatch`` ports
   :header-rows: 1
   :widths: 26 8 10 56

   * - Port
     - Dir
     - Width
     - Function
   * - ``clk``, ``rst``, ``flush``, ``frame_start``
     - in
     - 1
     - engine clock, reset, abort and frame start
   * - ``ev_valid``, ``ev_ready``, ``ev_kind``, ``ev_segment``, ``ev_data``
     - in, out, in, in, in
     - 1, 1, 3, 2, 128
     - path events from ``list_fetch``, ``ev_ready`` from a register
   * - ``style_we``, ``style_addr``, ``style_wdata``
     - in
     - 1, 8, 64
     - style broadcast
   * - ``lane_valid``, ``lane_ready``, ``lane_rec``
     - out, in, out
     - L, L, L x 140
     - lane output registers
   * - ``oq_valid``, ``oq_ready``, ``oq_lane``, ``oq_seq``
     - out, in, out, out
     - 1, 1, B, 16
     - order queue entries
   * - ``dash_valid``, ``dash_ready``, ``dash_lane``, ``dash_first``
     - out, in, out, out
     - 1, 1, B, 1
     - dashed pieces for the dash chain
   * - ``fetch_done``
     - out
     - 1
     - pulse after ``END`` once every piece is committed and its entries
       are taken
   * - ``style_uncorrectable``, ``queue_uncorrectable``
     - out
     - 1
     - pulses for an uncorrectable style word or lane queue entry
   * - ``scrub_corrected``, ``scrub_uncorrectable``
     - out
     - 1
     - scrubber pulses of the lane queue RAM

In this table and the ``lane_merge`` ports below, ``L`` is ``LANES`` and ``B``
is ``LANE_BITS``, which is ``ceil(log2(LANES))`` and at least 1.

Dash chain
~~~~~~~~~~

``dispatch_dash_chain`` gives every dashed piece its start position, the sum
of the lengths of the earlier pieces of its subpath. It keeps the dashed
pieces (lane and first-piece flag) in sequence order in a 32-entry queue, and
for every lane a start register and a length register.

A cursor takes the pieces in sequence order. For each piece it first writes
the start into the start register of the piece's lane, zero for a first
piece and the running sum otherwise. It then waits for the piece's length,
adds it to the running sum and moves on. Because the start goes out before
the cursor waits, the stroker of a piece never waits for the piece's own
length, and every other wait is on an earlier piece, so the chain cannot
deadlock. The cursor also waits while the lane's start register still holds
the start of the lane's previous dashed piece.

The tail of a range before the last reports a length of zero, so the cursor
hands every range of a split segment the segment's start and adds the
segment's length once, with its last range.

A length comes from the tail record of a dashed piece as the stroker lane
takes it from the flattening lane (the chain notes the dashed bit of each head
record). With the chord buffer in the stroker lane, the tail leaves as soon as
the piece is flattened. A dashed tail waits in the flattening lane's output
register (``tail_hold``) while its lane's length register is full. The chain
decides on the voted kind that ``engine_top`` keeps for the record, never on
the record's own kind bits, so ``tail_hold`` and the chord buffer write enable
depend on voted flags only. A stroker lane
raises ``dash_req_valid`` for every dashed piece exactly once and holds it
until it sees ``dash_start_valid``, which is the lane's registered start
flag, and it takes ``dash_start`` in that cycle.

Lane merge
----------

The lane buffers are one ``ram72`` with a bank per lane, each bank
``LANE_BUFFER_DEPTH`` entries of two words, behind one read port with one
SECDED check and corrector. A bank of 1,024 entries takes eight DP16KD, so
the eight banks use 64. A stroker lane writes an entry when ``buf_valid`` and
``buf_ready`` are high. ``buf_ready`` comes from a register that leaves room
for the write of the current cycle. The entry is staged for one cycle and
then written, so the RAM write enable and address come straight from voters.
Only the fields of the entry are staged (word 0, and bits 16:0 and 47:32 of
word 1), and the other bits of word 1 are written as zero, as a stroker lane
writes them (specification, `Lane buffer entries`). This keeps 31 inputs off
each bank's second check bit network and 248 flops out of the staging
register.

The order queue is a ``ram72`` of 512 entries (two DP16KD). Its ready flag
also leaves room for one entry. The merge keeps the next order queue entry in
a prefetch register and reads the following entry as soon as the register is
free, so a new head piece starts as soon as the old one ends.

The merge reads the head lane's bank from an issue pointer and keeps at most
eight reads in flight or waiting in its eight-entry output FIFO, so the FIFO
always has room. A read goes out only while the RAM's ``rd_ready`` is high,
and its enable comes from voted state only, because it steers the address of
every bank: an entry becomes readable a cycle after it is written, a new head
piece waits one cycle, and a pop from the output FIFO returns its credit a
cycle late. Results return in issue order after four cycles or more. The
end-of-piece record ends the head piece: its sequence number is compared with
the order queue entry (a difference pulses ``seq_mismatch``) and the next head
starts at its own lane's read pointer. That pointer is taken from voted
state, one more than the stored pointer when the new head is on the lane of
the old one, so the result path does not reach it. Every read still in
flight at that moment is counted as stale, and stale results are dropped, so
their entries are read again for their own piece. A flush leaves the reads in
flight stale in the same way, and it empties each lane buffer by moving the
read pointer up to the write pointer. A lane buffer entry is freed as soon as
its read returns.

Every result of the head piece is written into the output FIFO at its write
pointer, and only an edge advances the pointer, so the FIFO's write enable
depends on voted state alone. The FIFO holds the 80 bits of the edge, 20
LUT RAMs, and they are encoded again with ``secded_enc`` as they leave, with
bits 63:16 of the second codeword zero. An end-of-piece record never leaves,
so its flag and sequence number need no place in the FIFO.

The merge forwards one edge per cycle inside a piece and needs about six
cycles to change pieces. The testbench measures 2,520 edges in 400 pieces in
4,928 cycles without stalls, or 0.51 edges per cycle, where the headline rate
needs 0.32.

After ``fetch_done`` the merge pulses ``frame_drained`` once the order queue,
the prefetch and head registers, the reads in flight, the output FIFO and
every lane buffer are empty. ``frame_edge_count`` holds the number of edges
that left the output FIFO since ``frame_start`` and is valid with the pulse.
An uncorrectable word in an order queue entry or a used lane buffer entry
pulses ``merge_uncorrectable``.

.. list-table:: ``lane_merge`` ports
   :header-rows: 1
   :widths: 26 8 10 56

   * - Port
     - Dir
     - Width
     - Function
   * - ``clk``, ``rst``, ``flush``, ``frame_start``
     - in
     - 1
     - engine clock, reset, abort and frame start
   * - ``oq_valid``, ``oq_ready``, ``oq_lane``, ``oq_seq``
     - in, out, in, in
     - 1, 1, B, 16
     - order queue entries from dispatch
   * - ``buf_valid``, ``buf_ready``, ``buf_word0``, ``buf_word1``
     - in, out, in, in
     - L, L, L x 64, L x 64
     - lane buffer writes (specification, `Lane buffer entries`)
   * - ``edge_valid``, ``edge_ready``, ``edge_code0``, ``edge_code1``
     - out, in, out, out
     - 1, 1, 72, 72
     - edges as two codewords, bits 79:16 and 15:0 of the edge
   * - ``fetch_done``
     - in
     - 1
     - pulse from dispatch
   * - ``frame_drained``, ``frame_edge_count``
     - out
     - 1, 32
     - end of the frame's edges and their number
   * - ``seq_mismatch``, ``merge_uncorrectable``
     - out
     - 1
     - one-cycle pulses
   * - ``scrub_corrected``, ``scrub_uncorrectable``
     - out
     - 2
     - scrubber pulses, lane buffers in bit 0 and the order queue in bit 1

Engine top
----------

``engine_top`` has the engine-domain ports of ``frame_ctrl`` towards the
register port, the SRAM controller and the links, the read port of
``list_fetch`` and the record port of the output link. ``LANES`` (8) and
``LANE_BUFFER_DEPTH`` (1,024) set the size as described at the top of this
page. ``UNIT_CYCLES`` (750) passes to ``frame_ctrl``. ``CHORD_BITS`` (165),
``FLATTEN_SCRUB`` and ``STROKE_SCRUB`` (1 each) follow the ports of the lanes.

Each record of a flattening lane is offered to its stroker lane from the
flattening lane's output register. ``engine_top`` takes the record's valid
flag and kind into a ``tmr_reg`` in the cycle the record appears, offers it in
the next cycle unless ``tail_hold`` withholds it, and raises the flattening
lane's ``out_ready`` from a register in the cycle after the stroker lane takes
it. A record therefore passes in three cycles at best, and a chord leaves the
flattening lane two cycles later than with a combinational ready, against the
17 cycles that ``chord_norm`` needs for it.

The record port is driven from one output register. It loads a frame record
of ``frame_ctrl`` in preference to an edge whenever it is empty or being
taken. ``frame_ctrl`` sends ``FRAME_START`` before it pulses ``frame_start``
and ``FRAME_END`` only after ``frame_drained`` or after a flush, so
``FRAME_START`` always leads the frame's edges and ``FRAME_END`` follows the
last of them.

``lane_uncorrectable`` to ``frame_ctrl`` is the OR of ``style_uncorrectable``
and ``queue_uncorrectable`` from dispatch, ``stack_uncorrectable`` and
``style_uncorrectable`` from every lane and ``merge_uncorrectable``. The
scrubber pulses form ``corrected_evt`` and ``uncorrectable_evt`` of
``2L + 6`` bits each (22 in the device), most significant first.
``engine_top`` registers all of these in a ``tmr_reg`` before they reach
``frame_ctrl``, which takes the width as its ``EVENTS`` parameter.

.. list-table:: Event vector bits
   :header-rows: 1
   :widths: 22 16 62

   * - Bits
     - Device
     - Source
   * - ``2L + 5``
     - 21
     - ``fetch_corrected`` (zero in ``uncorrectable_evt``)
   * - ``2L + 4``
     - 20
     - SRAM scrubber
   * - ``2L + 3``
     - 19
     - shadow style table of the register port
   * - ``2L + 2``
     - 18
     - lane queue RAM of dispatch
   * - ``2L + 1`` to ``L + 2``
     - 17 to 10
     - stack scrubbers, lane ``L - 1`` down to lane 0
   * - ``L + 1`` to 2
     - 9 to 2
     - style table copies of the stroker lanes, lane ``L - 1`` down to lane 0
   * - 1 to 0
     - 1 to 0
     - order queue and lane buffers of ``lane_merge``

Resources and timing
--------------------

Each unit was synthesized alone with the project flow and placed and routed
alone with ``make ooc OOC_TOP=<unit>`` (``nextpnr-ecp5 --out-of-context`` at
100 MHz, seed 1, heap placer), at the device size. LUT positions are the
``TRELLIS_COMB`` cells that nextpnr reports after packing, which count a
``CCU2C`` as two and a ``DPR16X4`` as six. The ``ram72`` used was the
version in the tree at the time of the run, and its figures will move with
it.

.. list-table:: Eight lanes, 1,024-entry lane buffers
   :header-rows: 1
   :widths: 24 14 10 8 16 28

   * - Unit
     - LUT positions
     - Flops
     - EBR
     - Fmax (MHz)
     - ``ram72`` share
   * - ``list_fetch``
     - 1,508
     - 722
     - 0
     - 101.4
     -
   * - ``dispatch``
     - 3,254
     - 3,273
     - 12
     - 107.6
     - 811
   * - ``dispatch_dash_chain``
     - 643
     - 731
     - 0
     - 110.6
     -
   * - ``lane_merge``
     - 4,319
     - 2,848
     - 66
     - 112.0
     - 2,340

The ``ram72`` share counts LUT4 and CCU2C cells before packing. Fetch,
dispatch and the dash chain take 5,405 positions together, against a budget
of 3,000. The merge takes 4,319 here, and 3,954 before packing in the
netlist of the whole design (``make area``), against 4,000.

Fetch, dispatch and the dash chain were measured before and after their area
work on one copy of the tree, so both sides use the same ``ram72``. The
positions of the three units fell from 5,966 to 5,405 and their flops from
4,991 to 4,726, and dispatch now meets 100 MHz with both seeds.

.. list-table:: Fetch, dispatch and dash chain, before and after
   :header-rows: 1
   :widths: 24 19 19 19 19

   * - Unit
     - Positions
     - Flops
     - Fmax, seed 1 (MHz)
     - Fmax, seed 2 (MHz)
   * - ``list_fetch``
     - 1,564 to 1,508
     - 833 to 722
     - 101.7 to 101.4
     - 104.5 to 103.0
   * - ``dispatch``
     - 3,759 to 3,254
     - 3,427 to 3,273
     - 95.2 to 107.6
     - 94.6 to 113.9
   * - ``dispatch_dash_chain``
     - 643
     - 731
     - 110.6
     - 108.6

The savings are listed below with their approximate sizes before packing,
taken from the groups of ``tb/unit/stroke/area.py`` in successive runs.
Dispatch fell from 3,609 to 3,132 positions before packing, less than the sum
of the list, because the timing registers below and the ``ram72`` share (764
to 811) took some back.

* The chord count uses the signed steps of the legs that the range estimate
  already forms. Two spread units take the place of four second-difference
  adders and two magnitude sums, and the larger sum is never formed (about
  390 positions).
* Dispatch keeps one event register instead of a two-entry skid buffer
  (about 105 positions and 150 flops). The cost is a cycle for every event
  that follows a curve or a dashed segment.
* The degenerate test comes from the zero steps of a curve's legs and from
  one compare for a line, instead of three compares on every entering event
  (about 50 positions).
* Style words sit in bits 95:32 of their entries, the head's slot is taken
  from the lane's committed pointer, and the dash count replaces its
  mask (about 30 positions).
* The fetch reads ``frame_buffer`` and ``frame_number`` from its ports and
  finds the last word of a glyph from its request state, which removes 37
  triplicated bits (56 positions and 111 flops).

The two dispatch changes that cost cycles were measured without stalls at a
read latency of 4. In ``fetch_dispatch``, ``fd_long`` (lines only) still
takes 16,829 cycles, ``fd_curves`` takes 349 instead of 296,
``cockpit_short`` 584 instead of 549 and ``dashed_arcs_short`` 582 instead of
551. In the ``engine`` testbench, ``cockpit`` takes 5,172 cycles instead of
5,053 and ``glyphs_large`` 3,485 instead of 3,403, and the other medium cases
change by less than 0.3%, because the lanes, not dispatch, set the pace. The
full-length rate runs of ``rate_cockpit`` and ``rate_dashed_arcs`` still give
29.74 and 29.53 M edges/s, with latencies of 11.272 and 3.663 ms.

Three paths limited dispatch before this work. The sweep formed the swept
lane with an adder in front of the occupancy multiplexer and its subtraction,
so the swept lane now has a register of its own. The read side chose a lane
and then selected its read pointer in the same cycle, so the pointer is now
selected from the registered lane as the read goes out. With the shared
chord count, the depth table and its compare formed one path, so the bounds
of the current and the next depth are held in flops. The dash count also
replaced a shift and a subtraction on the dashed flag's path.

An attempt on the dash chain gated the running sum's operands instead of
holding the sum, which saved 60 positions but put the length multiplexer in
front of the adder (101.0 and 98.2 MHz), and it was not kept.

The merge reaches 112.0, 108.7 and 108.2 MHz with seeds 1, 2 and 3. Before the
changes below it took 5,018 positions and 3,096 flops and reached 101.0 and
94.0 MHz. Its critical path ran from the lane buffer's ``rd_valid`` through
the read pointer increment into the new head's issue pointer, and, once that
was gone, from the staged write address through the same-address compare of
a second-port write-back to the clock enables of the block RAMs (8.8 ns of
routing in 10.8 ns, 92.8 MHz at seed 2).

.. list-table:: Lane merge, each row adding to the one above
   :header-rows: 1
   :widths: 40 15 15 10 20

   * - Change
     - Positions before packing
     - Positions after packing
     - Flops
     - Fmax, seeds 1 and 2 (MHz)
   * - none
     - 4,784
     - 5,018
     - 3,096
     - 101.0, 94.0
   * - only the fields of a lane buffer entry staged, 80-bit output FIFO,
       issue pointer from voted state
     - 4,243
     - 4,453
     - 2,848
     - 99.8, not run
   * - check bit networks in ``ram72``
     - 4,111
     - 4,325
     - 2,848
     - 103.7, 100.7
   * - bank selects decoded ahead of ``rd_en``, bit 0 compare of a
       second-port write-back, flush moves the read pointers up
     - 4,105
     - 4,319
     - 2,848
     - 112.0, 108.7

With the bank selects decoded ahead but the full address compare still in
place, seed 2 gave 92.8 MHz. The flush change alone saves 12 positions. ABC
maps equivalent texts of ``ram72`` differently by up to 40 positions, so take
the last two rows as equal within that margin.

The critical paths of seeds 1 and 2 now lie in the merge's own next-state
logic, through the carry chains of the credit counters and of a lane
buffer's fill compare.

Most of the flops of dispatch are datapath registers: 1,088 in the lane
output registers, 130 in the event register, 260 for the lead-in and first
segments and 145 in the staged RAM write. The 776 flops of the merge's top
level are the staged lane buffer writes.

Tests
-----

The testbenches are in ``tb/unit/engine``. Run all three with
``make -f tb/unit/engine/Makefile``, or one of them with the targets
``fetch_dispatch``, ``lane_merge`` and ``engine``. Products go to
``build/engine`` unless you give the scripts another folder with
``--build``. Each run prints one line per case and ends with
``N passed, M failed``. The runs use the device size (eight lanes, 1,024-entry
buffers) unless you set ``LANES`` and ``DEPTH`` on the ``make`` line, for
example ``make -f tb/unit/engine/Makefile LANES=4 DEPTH=512``. The scripts
take the same size as ``--lanes`` and ``--depth`` and build each size in its
own folder.

* ``fetch_dispatch`` drives ``list_fetch`` and ``dispatch`` with a read port
  model of random latency and random stalls on every handshake, and compares
  the records of every lane, in order queue order, with ``pieces.hex`` from
  ``python3 -m sarria_model vectors``. It checks the dash chain entries
  against the dashed heads, ``list_error`` against the model's verdict, and
  ``fetch_done``. It runs every case tagged ``short`` in ``tests/cases`` and
  the directed cases that ``fetch_cases.py`` writes (cuts at 8 and 9
  segments, degenerate segments at every cut position, every subpath rule,
  glyph calls, every list error, ``fd_chord_bound``, whose curves put the
  chord count of a piece at exactly 512, just above it, on both sides of the
  depth bounds, and past it with a single curve, ``piece_bound``, whose
  cubic of 512 chords stands alone in a subpath, between lines, three times
  in a row and after a cut at eight segments, and ``fd_ranges``, whose dashed
  lines, quadratics and cubics have estimates of 1,024, 1,025 and up to the
  largest, 288 ranges, as a subpath's first, middle and last segment, after
  eight short segments, in a row and before a ``CLOSE``, with solid and
  zero-sum styles that are never split, and ``fd_degenerate_curves``, whose
  quadratics and cubics have all, some or none of their legs at zero at every
  cut position, in a solid and a dashed subpath), and three runs with a
  single-bit data error, a double-bit error and a check-bit error in one list
  word. Every lane choice is checked: the chosen lane must hold no more
  entries than any lane held when the sweep began, and must have room for a
  piece. When every queue was empty as the sweep began, the chosen lane must
  be the one after the lane chosen last.
* ``lane_merge`` runs frames of random pieces on random lanes with random
  stalls at every port: pieces with no edges, pieces larger than a lane
  buffer, a forced sequence mismatch, a single-bit and a double-bit error in
  a stored lane buffer word, 67 single-bit errors in both words of stored
  entries, which stall the reads while they are corrected, and a flush in
  mid-frame followed by a clean frame. The errors are set through the RAM's
  upset hook.
* ``engine`` runs ``engine_top`` with the real ``frame_ctrl`` and lanes, a
  read port model and a model of the register and buffer message ports, and
  compares the FRAME_START, every edge and the FRAME_END (valid bit, edge
  count) with ``python3 -m sarria_model run`` for every short case.
* ``run_engine.py --tags medium`` runs the larger cases (``cockpit``,
  ``curves_large`` and the others tagged ``medium``) the same way.

.. list-table:: Results at eight lanes and 1,024 entries
   :header-rows: 1
   :widths: 40 60

   * - Testbench
     - Result
   * - ``fetch_dispatch``
     - 60 passed, 0 failed
   * - ``lane_merge``
     - 22 passed, 0 failed
   * - ``engine``, short cases
     - 29 passed, 0 failed
   * - ``engine``, medium cases
     - 6 passed, 0 failed

The runs used the ``ram72`` and the lanes in the tree at the time, with the
range split in dispatch and in both lanes. ``cockpit`` (3,622 edges) takes
5,484 cycles from the style copy to ``FRAME_END``. Before the range split and
the round-robin lane choice it took 14,705 cycles, and with the earlier
flattening-to-stroker interface, which had a combinational ready, and the
earlier dispatch 13,557 cycles.

``fd_ranges`` fails against dispatch without the range split, and the check of
the lane choice among empty queues fails against the lowest-index choice (on
``fd_long``, at its first piece). ``piece_bound`` fails, as it must, when the
guard that lets a piece take its first segment whatever its count is removed
from dispatch. Dispatch then sends empty pieces in front of the cubic without
end, and the run fails at record 12 and on its time-out.
``fd_degenerate_curves`` and the short case ``degenerate`` fail when the
zero test of a curve keeps only its first leg, and ``fd_chord_bound`` fails
at record 2 when the bound of the next depth is looked up for the current
depth.

The long cases and the rate runs were not repeated at this size, and the
planted bugs of the earlier four-lane runs were not planted again. No
testbench here injects upsets into triplicated flops.

Stroker lane
============

The stroker lane turns the chord records of one flattening lane into outline
edges and end-of-piece records in its lane buffer. Its arithmetic follows the
specification, section `Stroking`, bit for bit, and it is checked against the
model's lane vectors for every case in ``tests/cases``.

Every chord record carries its normal and length, which the flattening lane
computes with ``chord_norm``, so the stroker lane has no normalizer. Records
enter a chord buffer of 512 entries (specification, section `Chord buffer and
dash chain`), which shares one bank of a ``ram72`` with the lane's copy of the
style table. The buffer reads ahead into a record register, from which the
sequencer takes one record at a time. It keeps the previous chord (or the
lead-in chord) for the next join and the first chord of the subpath for the
closing join or the start cap, and it issues the vertices of each polygon into
a three-stage vertex pipeline (selects, operands, sum with saturation). The
edge former at the end turns vertices into edges, adds the closing edge with
the last-edge flag, and writes a 16-entry edge queue that drives the lane
buffer port. The lane never stalls as a whole. The sequencer waits only before
it starts a polygon or issues an arc point, until the queue has room, and for
the words it reads from the memory.

Ports
-----

.. list-table:: Ports of ``stroke_lane``
   :header-rows: 1
   :widths: 22 8 8 62

   * - Port
     - Dir
     - Width
     - Function
   * - ``clk``, ``rst``
     - in
     - 1
     - engine clock and reset
   * - ``flush``
     - in
     - 1
     - abort: empties the chord buffer and drops every record, vertex and edge
       in flight, and returns to the idle state in the next cycle; no record
       is accepted in that cycle
   * - ``in_valid``, ``in_ready``
     - in, out
     - 1
     - chord record handshake; ``in_ready`` is high while the chord buffer
       has room, and low in reset and during a flush
   * - ``in_rec``
     - in
     - 165
     - chord record with ``L``, ``nx`` and ``ny`` (specification, section
       `Internal records`)
   * - ``style_we``, ``style_addr``, ``style_wdata``
     - in
     - 1, 8, 64
     - write port of the lane's style table copy, word ``4 s + w`` for word
       ``w`` of style ``s``; must stay low in every cycle in which a record is
       accepted
   * - ``dash_req_valid``
     - out
     - 1
     - high while a dashed piece waits for its start position
   * - ``dash_start_valid``, ``dash_start``
     - in
     - 1, 32
     - start position of the dashed piece, taken in any cycle in which both
       ``dash_req_valid`` and ``dash_start_valid`` are high
   * - ``buf_valid``, ``buf_ready``
     - out, in
     - 1
     - lane buffer write handshake
   * - ``buf_word0``, ``buf_word1``
     - out
     - 64, 64
     - lane buffer entry (specification, section `Internal records`)
   * - ``style_uncorrectable``
     - out
     - 1
     - one-cycle pulse when a word that the lane reads (a chord buffer entry
       or a style word) is uncorrectable; the engine aborts the frame
   * - ``scrub_corrected``, ``scrub_uncorrectable``
     - out
     - 1
     - one-cycle pulses from the memory's scrub walker, for the counters

Bits 70:64 of a record are ignored. Each lane asks for a dash start once for
every head whose dashed flag is set, in its own record order. Pieces whose
style turns out to be solid (a dash count of zero or lengths that sum to zero)
still take their start position, so the dash chain never waits for a lane.

Chord buffer and style table
----------------------------

The memory is a ``ram72`` of 1,024 entries of two words in a single bank.
Entries 0 to 511 are the chord buffer, and style word ``4 s + w`` is held in
word 0 of entry ``512 + 4 s + w``. Word 1 of a style entry is never used and
takes whatever record bits are at the input when the word is written. Entries
768 to 1,023 are unused but scrubbed like the others. The chord buffer and the
table share the encoders, the read port, the corrector and the scrub walker.
Because the array is 1,024 deep, the memory writes a corrected word back
through the second port of its block RAMs. A write-back waits only while the
lane writes a chord entry whose address has the same bit 0, and the chord
buffer steps its write address by one.

Both writers share the write port, and ``style_we`` selects the address and
word 0 of the data. The engine writes the table only during the style copy at
frame start, when every lane is idle and no record is written, so a style word
never meets a chord record. A simulation assertion checks this in every
cycle. A record that came with a style word would be lost. A record is packed
into an entry as follows.

.. list-table:: Chord buffer entry
   :header-rows: 1
   :widths: 20 80

   * - Bits
     - Record bits
   * - 127:120
     - 108:101 (head flags and style bits 5:2)
   * - 119:67
     - 164:112 OR 100:71 (``L``, ``nx`` and ``ny`` of a chord, or style bits
       1:0, attribute and sequence number of a head in bits 96:67)
   * - 66:64
     - 111:109 (kind)
   * - 63:0
     - 63:0 (end points, or the start point, final-range bit and range index)

The buffer's write and read pointers, and its full and stored flags, are
triplicated. An entry is freed when its read is issued, which is safe because
the array reads the entry in that cycle and the writer can reach it only
afterwards. The record register is read ahead whenever it is empty or being
taken and no chord read is in flight. A style read (word 0 of the style, or
words 2 and 3 for dash lengths) goes first when both want the port. Results
leave the memory in issue order, so a triplicated bit that records which of
two reads in flight is older tells the lane which one a result answers. A
read is issued only in a cycle with ``rd_ready``, so the sequencer also waits
in its read states while the memory corrects a word.

A flush empties the buffer, by moving the read pointer to the write pointer,
and clears the record register. Reads that are in flight at a flush still
return, and the lane drops their results.

Operation
---------

A head reads word 0 of its style, unless the previous piece used the same
style and no write has reached the table since. A dashed head then takes its
start position ``P`` straight into the divider, sums the ``K`` dash lengths
into ``S``, divides ``P`` by ``S`` in 32 steps, and walks the entries from the
start of the pattern. For an odd ``K`` the pattern is ``S`` repeated twice
with the on and off entries swapped in the second pass, so the lane starts
the walk in the second pass when the quotient is odd. The walk starts from
the rest ``P mod S``. When the rest is zero and ``P`` is not, it starts from
``S`` in the pass before. It stops at the entry that the rest of the walk no
longer exceeds, or at the origin at the first entry longer than the rest. This
finds the entry that holds position ``P - 1`` without a 32-bit decrement. Dash
lengths are read from the table copy each time an entry begins and are used in
the cycle they return.

The walk needs one adder. The period register, which holds ``S`` while it is
summed, is loaded with the complement of the rest and then adds each entry,
with the missing one as the carry of the first entry. Its sign shows whether
the walk goes on, and the sum of the last step is the rest of the entry. The
register is cleared when the walk stops, so that the same adder passes the
length of every later entry to the entry rest.

A chord record issues the offset products and the cross product with the
previous chord in the cycle it is taken, and the dot product one cycle later.
Five cycles after the record was taken the sequencer knows the side of the
join and whether one is needed, and it emits the join and the body. A lead-in
chord only becomes the previous chord, and a first-chord record only becomes
the subpath's first chord when the piece is not the subpath's first piece. The
tail emits the closing join, or the end cap and then the start cap, or a dot,
and always ends with the end-of-piece record. The start cap of a subpath sits
at the head's start point, which is where its first chord begins.

The vertex stage takes every base point from one of two point registers.
Because every chord of a piece starts where the chord before it ended, a join
and an end cap drawn as the next chord starts sit at the start of that chord
(point 1), and an end cap drawn at the tail sits at the end of the last chord
(point 2), since a first-chord record leaves both registers alone. The tail
loads point 1 with the head's start point for the closing join, the start cap
and the dot. A simulation assertion compares every vertex of a join or an end
cap with the end of the previous chord. The tail also loads the current
chord's normal and offset with those of the subpath's first chord, which is
the second chord (``c1``) of the closing join and the chord of the start cap,
so ``c1`` is always the current chord.

A dashed chord is walked entry by entry. Its own multiplier pair forms
``ny t`` and ``nx t`` for the distances ``t`` of the start and end of each
on-piece, and the points are ``a`` plus ``(ny t + 2^15) >>> 16`` and
``(-nx t + 2^15) >>> 16``. The second is taken as a subtraction whose borrow
is ``1`` when bits 15:0 of ``nx t`` exceed ``2^15``, so only bits 33:15 of
``nx t`` and whether bits 14:0 are zero are kept. A distance of zero gives
exactly ``a``, and an on-piece that reaches the chord end takes ``b``. An end
cap that falls on the end of a chord in the last piece of a closed subpath is
held back as in the specification. It is emitted as the end cap of the
previous chord when the next chord starts, or dropped when the closing join
replaces it.

Ranges
------

A piece that is a range of a split segment (specification, section `Ranges
of long dashed segments`) emits only the items whose anchor its range owns.
The head's range index ``i`` and final-range bit are kept in a triplicated
register. The lane follows the walk's position from the piece's dash start in
a 19-bit register, which the walk steps by the length of each step. Only a
split segment tests the position, and its length is at most ``E`` (294,909)
plus the rounding of its chords, well below ``2^19``. The position of a
longer piece wraps, which is harmless because such a piece owns every
position. A
position ``p`` is owned when ``p >> 10`` equals ``i``, or for the last range
when it is ``i`` or more. A piece that is not split has ``i = 0`` and is a
last range, so it owns every position. The tests for the walk position and
for the end of the current on-interval are registered a cycle ahead of their
use. Items on the closing chord belong to the last range whatever their
position.

An end cap that falls on the end of a chord other than the closing chord is
held in two triplicated flags (held, owned) when a range before the last owns
it, or when it lies before the last range's own positions. The next record
settles it. A range before the last emits its own cap when a chord follows
and drops it otherwise. The last range emits a cap that it does not own when
no chord follows, because the segment ends there. An emitted held cap takes
the path of the cap that is held for the closing join, so it is drawn from the
previous chord as the next chord starts, replaced by the closing join, or
drawn at the tail. A tail of a piece that is not the subpath's last draws such
a cap too.

A range ``i`` of 1 or more does not walk the positions before its own. Its
head takes ``P + 1024 i - 1`` into the divider in place of ``P``, so the walk
is parked at the entry that holds position ``1024 i - 2`` from the piece's
start, one unit before the range's first position. A chord that ends at or
before the jump point ``1024 i - 1`` only adds its length and becomes the
previous chord. The chord that holds the jump point starts its walk there.
Every item anchored in the first step lies before the range and is dropped,
so the range emits exactly the items it owns, including an end cap at
``1024 i``. A range before the last stops its walk once the position passes
its own block. A range therefore walks about 1,024 units of pattern whatever
its index.

The last range can lie wholly past the end of the segment, because the
estimate is an upper bound. When its closing chord, first chord or tail
arrives while the walk is still parked, the lane takes the start position
plus the walk position (the length of the segment) into the divider, walks
the pattern to that position (``RESUME`` follows the walk), and draws the end
cap of an on-interval that ends exactly there, before it goes on with the
record. The head keeps the start position for this in a 32-bit register.

Round joins and round caps find the angle index of both arc ends with seven
cross products each (the exactness test and six halvings). The lane searches
the previous chord's normal and the chord ``c1``'s normal at the same time,
one cycle apart on the cross pair, so both ends take 46 cycles. It never
searches a negated normal, because ``idx(-v)`` is ``idx(v) + 128`` and is
exact exactly when ``idx(v)`` is. A cap runs the same two searches and takes
both of its ends from one of them. Arc points then leave one a cycle through
the scale pair.

The miter test ``ML^2 den >= 2^25`` has a multiplier pair of its own, which
forms ``ML^2`` from the style and ``ML^2 den`` a cycle after ``den``, so the
test costs the join no cycles. Only ``0 < den < 2^17`` needs the product,
because ``den`` of at least ``2^17`` always passes (``ML`` is at least 16).
The miter vector is divided with a restoring divider, 20 steps for each
component. The cross pair forms the sums ``n0 + n1`` of the miter in the two
cycles after the dot product (CHORD3 and CHORD4), with the unused operand of
each product set to one, and the halved sums are shifted into two registers
three cycles later. The join decision is kept in a register at CHORD5, since
the sums then replace the dot product at the cross pair's output. The scale
pair forms ``((n0 + n1) >>> 1) W`` for x on its first multiplier for the
first division. The mean registers shift once more as that division is
loaded, and the same multiplier forms the y product during the first
division. The divider therefore has one source and no adder for the sums. The
y quotient stays in the divider until the miter point is issued. Because
``den`` is at least 517 whenever the miter is used,
``|mv|`` is below ``2^18``, and the vertex adders are 20 bits wide.

Arithmetic
----------

.. list-table:: Multipliers
   :header-rows: 1
   :widths: 18 10 72

   * - Unit
     - Count
     - Products
   * - scale pair
     - 2
     - ``n W`` for offsets, ``|T[k]| W`` for arc points,
       ``((n0 + n1) >>> 1) W`` for the miter (first multiplier only)
   * - cross pair
     - 2
     - cross and dot products of normals, the sums ``n0 + n1`` for the
       miter, the angle search
   * - dash pair
     - 2
     - ``ny t`` and ``nx t`` for dash points
   * - miter pair
     - 2
     - ``ML^2`` and ``ML^2 den``

Every product except the miter pair's is registered at the multiplier output,
and every multiplier operand comes from a register. The dash and miter pairs
have fixed operands, which costs four ``MULT18X18D`` but keeps their operands
out of the cross pair's multiplexers.

The scale pair rounds without an adder. Its output register keeps bits 30:17
of the product and a round bit, which is bit 16 unless a negative table
component has zero in bits 15:0, and every term that uses the value adds the
round bit through its carry, inverted when the term is negated. Offsets keep
their round bits in the chord registers. The offset of a dot,
``(W + 1) >> 1``, is ``W >> 1`` with ``W[0]`` as its round bit.

The table ``T`` is looked up in its first quadrant only (``stroke_arc_rom``,
``cos`` and ``sin`` over indices 0 to 63, 130 LUTs). The lane swaps the two
magnitudes for an odd quadrant and takes the signs from the quadrant, so
``|T[64 q + j]|`` is ``(cos j, sin j)`` for even ``q`` and ``(sin j, cos j)``
for odd ``q``. Elaboration stops with an error if the generated table does not
have that symmetry. The search then forms ``a0 b0 - a1 b1`` for even ``q`` and
``a0 b0 + a1 b1`` for odd ``q``, with ``a`` the magnitudes and
``b = (vy, vx)``, and tests ``>= 0`` in quadrants 0 and 3 and ``<= 0`` in
quadrants 1 and 2. An arc point goes through the scale pair as
``|T| W``. For a negative component the rounding constant is ``2^16 - 1``
instead of ``2^16``, and the vertex stage negates the result, which equals
``(T W + 2^16) >>> 17`` exactly.

No operand has a negation of its own. The vertex stage, the cross pair sum,
the miter numerator ``2 |N| + den`` and the dash subtraction all take a
negated operand as its complement plus a carry into the same adder.

The arc table sits in its own kept hierarchy (``stroke_arc_rom``), because
synthesis would otherwise merge the registers around it into a block RAM
without SECDED, and because the hierarchy keeps each bit a function of six
inputs, where synthesis would otherwise merge the quadrant swap into the table
and double its size.

Protection
----------

The chord buffer and the style table copy are protected by the memory's
SECDED and scrub walker, and every read address comes from voted state
through combinational logic only. Every control register is a ``tmr_reg``:
the one-hot sequencer state (68 states), the record kind, head flags, style
index, context and return registers, the search step, the arc counter, the
arc pipeline flags and the dot's first-point flag, the divider count, the
dash entry and flags, the range index and final-range bit, the held-cap,
parked and repositioning flags, the style word 0 fields, the chord buffer pointers and
flags, the read bookkeeping and the record register's valid flag, the valid
flags of the three vertex stages, the edge former's two pending flags, and the
edge queue's pointers and reservation count. The lane holds 221 protected
bits of its own.

Values computed from plain datapath registers are plain too, because a voter
cannot mask an upset in their sources: the join decision, the mean normals
and the delay that takes them, the angle search
results, the arc start and span, the rests of the dash entry and chord, the
dash period and walk sum, the walk position, the start position kept for the
last range, and the ownership and jump tests. An upset in one of them has the
effect of an upset in the product, length or dash word it came from, which is
a wrong edge or a longer walk within the piece. Datapath registers (the
record, points, normals, offsets, products, table outputs, registered
differences, vertices and the edge queue storage) are plain flops or LUT RAM.

The attribute and sequence number are taken as the sequencer issues, not
carried through the vertex stages. The next piece issues its first polygon at
least five cycles after the end-of-piece record, so its attribute cannot reach
an edge of the previous piece, and an end-of-piece record waits while another
is in the vertex stages. Simulation assertions check both.

Timing
------

The vertex pipeline registers the selects before the operands, and the
operands before the sum, so the sequencer's decode never reaches an adder.
The table index and output are registered, so a search step takes six cycles
for both searches and an arc point leaves the scale pair four cycles after its
index. The memory's read enable leaves out ``rd_ready``, which the memory
applies itself, so its stall does not loop back through the lane. The miter
limit is registered before it is squared, because a style load is at least
seven cycles ahead of the first miter test.

Six registered values are used one or more cycles after they are formed: the
two differences of the dash rests, the two ownership tests, the end of the
chord from the piece start, and its comparison with the jump point. Simulation
assertions check in every cycle that the differences match the rests and the
ownership tests match the position wherever they are used, that the queue
never takes two writes in one cycle or more entries than were reserved, that
no reservation passes 15, that every miter fits 18 bits, that the miter test
is taken from the current ``den``, that both mean normals equal the halved
sums of the join's normals where the scale pair takes them, that every vertex
after the first has its
polygon's kind, that every edge carries its piece's attribute, that every
style word returns in its wait state, that every join and end cap lies at the
end of the previous chord, and that no style word is written in the cycle of a
chord record.

Testbench
---------

``tb/unit/stroke/run_lane.py`` builds the testbench with Verilator, writes
the generated cases of ``gen_rate_cases.py``, and compares the lane buffer
entries of every selected case with the model's vectors, with 30% stalls at
both ports (``--stall`` changes it). It also runs single and double upsets in
every style word, single upsets in chord buffer entries while records pass,
and a flush and a reset in mid-traffic, in ``range_edges`` after 15,000 and
25,000 entries, among the ranges. One run writes a style word in the
cycle of a chord record and passes only if the lane's assertion stops the
simulation. With ``+trace=<file>`` the testbench writes the lane's outputs in
every cycle, so that two versions of the lane can be compared edge for edge.
Run the rate cases with

.. code-block:: sh

   python3 tb/unit/stroke/run_lane.py --tags rate --stall 0

``dots`` draws dots of every cap style at odd and even widths, some of them
saturated at the corners of the coordinate range. ``dash_starts`` cuts dashed
subpaths into pieces that start at multiples of the period and at many other
offsets, because the cases in ``tests/cases`` start almost every dashed piece
at the origin. ``range_edges`` splits long lines and curves into ranges with
patterns whose entries end exactly at range ends (periods of 128, 1,024 and
3,072, and on-intervals of one unit), lines whose length is a multiple of
1,024, diagonals and curves whose last range starts past their end, and closed
subpaths whose closing chord follows a split segment.

Measured rates
--------------

Each rate is one lane with no stall at either port, from the first record
taken to the last entry written, as printed by the testbench. The earlier
figures are those of the lane with a one-record input register.

.. list-table:: Cycles per edge
   :header-rows: 1
   :widths: 52 24 24

   * - Load
     - Before
     - Now
   * - collinear lines, bodies only (``rate_bodies``)
     - 2.54
     - 2.66
   * - right-angle zigzag, round joins, W = 160 (``rate_round_joins``)
     - 4.80
     - 4.84
   * - short lines, square caps (``rate_square_caps``)
     - 2.42
     - 2.67
   * - short lines, round caps, W = 160 (``rate_round_caps``)
     - 4.13
     - 4.21
   * - 200 dotted circles, 20 pixel radius, 1 pixel wide, dash 1 on 11 off
       (``rate_dotted_circles``)
     - 11.18
     - 11.18
   * - ``long_paths`` (eight 40,000-edge paths)
     - 1.88
     - 1.95
   * - ``dashed_lines``, split into ranges
     - 7.03
     - 8.15
   * - ``dashed_arcs``, split into ranges
     - 8.05
     - 10.39
   * - ``curves`` (small turns with round joins)
     - 7.89
     - 7.91

The budget is 25 cycles per edge and lane. A record arrives three cycles
after the read that fetches it, so a piece whose style is cached waits about
three cycles after its head, which the short pieces of the body and cap loads
show. The dotted circles are bound by the dash walk and are unchanged. The
two dashed loads were one piece per line or arc before the range split. Each
range now pays for its head, the read of the period and the 32-step division
of its start position, and in this testbench one lane strokes every range of
a segment, so the split buys the spread over lanes and not the rate of one
lane. Without the jump to the range's own positions (every range walking
the whole segment) the same loads took 178.45 and 28.76 cycles per edge.

Resources and timing
--------------------

``make ooc OOC_TOP=stroke_lane BUILD=build/<name>`` synthesizes the lane with
``flow/synth.tcl``, checks that every ``tmr_reg`` kept its three copies, and
places and routes the lane alone with ``nextpnr-ecp5 --out-of-context`` at
100 MHz. ``tb/unit/stroke/area.py`` splits the netlist by instance, or with
``--cones`` charges every LUT to the registers and memories its output
reaches. LUT positions are LUT4 plus two per CCU2C plus four per
TRELLIS_DPR16X4.

.. list-table:: Out-of-context result at 100 MHz
   :header-rows: 1
   :widths: 30 12 12 10 12 24

   * - Lane
     - TRELLIS_COMB
     - LUT positions
     - Flops
     - DP16KD, MULT
     - Fmax
   * - one-record input register, one-hot 73 states, 256-word style RAM
     - 3,903
     - 3,707
     - 2,935
     - 2, 6
     - 119.0 MHz (seed 1)
   * - chord buffer and style table in two banks of a ``ram72``
     - 4,373
     - 4,195
     - 2,563
     - 8, 8
     - 108.4, 109.0 MHz (seeds 1, 2)
   * - chord buffer and style table in one bank of 1,024 entries
     - 3,835
     - 3,657
     - 2,579
     - 8, 8
     - 107.5, 109.8 MHz (seeds 1, 2)
   * - ranges of split segments, with the jump and the end repositioning
     - 4,240
     - 4,034
     - 2,701
     - 8, 8
     - 110.0 MHz (seed 1)
   * - one adder for the walk, two base points, ``c1`` as the current chord
     - 3,894
     - 3,708
     - 2,621
     - 8, 8
     - 114.6, 111.1 MHz (seeds 1, 2)
   * - the same, synthesized without wide-LUT multiplexers
     - 3,907
     - 3,721
     - 2,621
     - 8, 8
     - 111.8, 112.2 MHz (seeds 1, 2)
   * - normal sums on the cross pair, both miter products on one multiplier,
       19-bit walk position (without wide-LUT multiplexers)
     - 3,839
     - 3,661
     - 2,658
     - 8, 8
     - 107.9, 111.7 MHz (seeds 1, 2)

With one bank the ``ram72`` instance takes 807 positions and 363 flops,
against 1,276 and 347 with two banks, because the second bank's encoders, the
write-back multiplexers of both banks and the bank read multiplexer are gone.
The lane's own logic, which now includes the multiplexer of the shared write
port, takes 2,850 positions against 2,919. The lane is still above its budget
of 2,600 positions. At seed 1 the critical path runs from the memory's state
voter through ``rd_valid`` and the read bookkeeping into the style register,
and at seed 2 through the dash product.

The range rules add 377 positions and 122 flops. The walk position, the end
of the chord, the 32-bit start position kept for the last range and the
registered tests take 77 plain flops, and the range index, final-range bit
and held-cap, parked and repositioning flags 45 flops in triplicated
registers. Most of the logic is the adder that forms the start position plus
the jump point or the walk position for the divider, the step adder shared
by the walk position and the end-cap test, and the comparisons with the jump
point and with the range's block.

The last two rows were measured with the same ``ram72``. Placed and routed
again with the present tools, the lane of the row before the last reaches
103.9 and 107.8 MHz at seeds 1 and 2. The positions in the table below come
from synthesis alone, one change after the other, and vary by about ten from
run to run because the memory is flattened into the lane. A change keeps the
cycles at the ports unless the table says otherwise.

.. list-table:: Savings of the area pass
   :header-rows: 1
   :widths: 70 15 15

   * - Change
     - Positions
     - Cycles
   * - walk sum in the period register, one adder for the sum and the walk
     - 45
     - same
   * - sequence field cleared as a synchronous reset, far dash distance
       left unmasked
     - 29
     - same
   * - rests, period and remainder cleared as synchronous resets, explicit
       holds in the sequencer, 11-bit test for the jump point
     - 32
     - same
   * - division by ``S`` with the pass taken from the quotient
     - 14
     - fewer for odd ``K``
   * - base points from two registers instead of four
     - 64
     - same
   * - ``c1`` as the current chord, one-bit return and five-bit divider count
     - 31
     - same
   * - dot flags from the arc counter, dot offset without an adder
     - 29
     - same
   * - chord buffer emptied by moving the read pointer on a flush
     - 18
     - same
   * - entry lengths taken through the period adder
     - 23
     - same
   * - searches and the dot's arc started as synchronous resets
     - 18
     - same
   * - scale pair rounded through the carries of the vertex stage
     - 19
     - same

The register on the miter limit adds eight flops and no LUTs.

Moving the sums of the normals onto the cross pair removes the two 19-bit
adders of the mean normal. Forming the y product of the miter on the first
scale multiplier during the x division removes the 31-bit multiplexer in
front of the divider and the mean normal's input to the second multiplier.
Together they save 57 positions and add 41 plain flops (the two mean
registers, the delay and the kept join decision). The narrower walk position
shortens two adders and the block comparisons by 10 carry positions, and the
total moves by 3 because the LUT count varies by about ten from run to run.

The lane is still 1,061 positions above its budget of 2,600. The ``ram72``
instance alone takes about 710 positions in this build, the arc table 238
(seven LUT4 for each of its 34 six-input bits without wide-LUT multiplexers),
and each of the 221 protected bits needs a voter, and a hold multiplexer where
it is held, because the copies have no clock enable. At seed 1 the critical
path runs from the memory's state voter into the dash flags, and at seed 2
from the read bookkeeping into the chord buffer pointers.


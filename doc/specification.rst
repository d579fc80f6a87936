Stroke engine specification
===========================

The stroke engine receives a display list from the display computer over an
LVDS link, stores it in an external synchronous SRAM, flattens and strokes its
paths in parallel lanes, and sends outline edges to the rasterizer over
a second LVDS link, in display-list order. It runs on an LFE5U-85F, speed
grade 7, in the CABGA554 package. All control state is triplicated, and every
block RAM and the SRAM hold 64+8 SECDED codewords with background scrubbing.

This document fixes the formats, arithmetic and rules that the RTL, the
bit-exact model and the testbenches share. What is seen at the device pins and
registers is in the interface document (doc/interface.rst). Derivations of
sizes and margins are in section `Rates and margins`_.

.. contents::
   :local:
   :depth: 1

Data flow
---------

1. The input link deserializes eight lanes, aligns and deskews them, decodes
   8b/10b, checks each packet's CRC and sequence number and encodes the
   payload into SECDED codewords.
2. The SRAM controller writes list words into one of three list buffers, or
   glyph words into the glyph library. A list becomes complete only when its
   last word has been written and its word count, CRCs and packet sequence are
   intact.
3. The display-list fetch reads a complete list, decodes it and expands glyph
   calls. Dispatch cuts every subpath into pieces, sends each piece to a lane
   and records the lane in the order queue.
4. Each flattening lane subdivides curves until every chord is within a
   quarter pixel of its curve, using a subdivision stack in block RAM.
5. Each stroker lane offsets the chords by half the stroke width and adds
   joins, caps and dashes. It writes outline edges into its lane buffer and
   ends every piece with an end-of-piece record carrying the piece's sequence
   number.
6. The in-order merge follows the order queue and drains each lane buffer up
   to the matching end-of-piece record.
7. The output link packs edges into packets, encodes 8b/10b and stripes the
   symbols over eight lanes with alignment, status and frame markers.

Building blocks
---------------

Every unit is built from the blocks below, which live in ``rtl/common``.

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - Module
     - Function
   * - ``tmr_reg``
     - Triplicated register of ``WIDTH`` bits with reset value ``RESET``.
       Ports ``clk``, ``rst``, ``d`` (next state), ``q`` (voted value). The
       three copies are ``tmr_copy`` instances named ``copy0``, ``copy1`` and
       ``copy2``, each with the ``keep_hierarchy`` attribute so that synthesis
       cannot merge them. The bitwise majority of the three copies drives
       ``q``, and ``d`` is written into all three copies every cycle, so an
       upset in one copy lasts one cycle.
   * - ``secded_enc``
     - Combinational Hsiao (72,64) encoder, ``data[63:0]`` to
       ``code[71:0]``.
   * - ``secded_dec``
     - Combinational decoder, ``code[71:0]`` to ``data[63:0]``,
       ``corrected`` and ``uncorrectable``.
   * - ``ram72``
     - Block RAM of ``DEPTH`` entries of ``WORDS`` 72-bit codewords, in
       ``BANKS`` arrays that each have their own write port and share one
       read port. Encodes at each write port, checks the syndrome after the
       shared read multiplexer, corrects in one shared corrector and runs one
       scrub walker over every bank. Read latency is three cycles while no
       error is found (section `Protection by read port`_).
   * - ``fifo_async``
     - Flop-based dual-clock FIFO with Gray pointers. Each pointer is
       triplicated, each copy is synchronized on its own and the three are
       voted after synchronization. Emptied when either side is reset. Each
       side sees the other side's reset through a synchronizer, so its
       handshake changes only at its own clock edges unless its own reset
       asserts.
   * - ``fifo_sync``
     - Single-clock FIFO with triplicated pointers.
   * - ``sync_bit``
     - Two-flop synchronizer for a level.
   * - ``reset_sync``
     - Reset synchronizer, asserted asynchronously and released after two
       clock edges.

SECDED code
~~~~~~~~~~~

A codeword holds the data in bits 63 to 0 and the check bits in bits 71 to
64. The parity-check matrix has one 8-bit column for each codeword bit. Check
bit ``i`` (codeword bit ``64+i``) has the column with only bit ``i`` set. Data
bit ``j`` for ``j`` below 56 has the ``j``-th 8-bit value of weight three in
increasing numeric order (the first is 0x07, then 0x0B, 0x0D, 0x0E, 0x13). Data
bits 56 to 63 have the first eight 8-bit values of weight five in increasing
numeric order (0x1F, 0x2F, 0x37, 0x3B, 0x3D, 0x3E, 0x4F, 0x57). Check bit
``i`` is the XOR of the data bits whose column has bit ``i`` set, so an
all-zero word has all-zero check bits.

The decoder forms the syndrome as the XOR of the received check bits and the
check bits recomputed from the received data.

.. list-table::
   :header-rows: 1

   * - Syndrome
     - Result
   * - zero
     - data as received
   * - equal to the column of one codeword bit
     - that bit is flipped, ``corrected`` is asserted
   * - any other value
     - ``uncorrectable`` is asserted, data as received

Every column has odd weight, so every double error gives a nonzero even
syndrome and is flagged uncorrectable.

Protection by read port
~~~~~~~~~~~~~~~~~~~~~~~

A memory's protection is organized around its read port, because the
corrector is the costly part and reads that never coincide can share one. A
``ram72`` instance holds one or more arrays (banks) behind one read port. The
merge's eight lane buffers are one instance with eight banks, since the merge
only ever reads the buffer of the lane at the head of the order queue.

* Every bank has its own encoder at its write port, so a writer is never
  stalled and its address and write enable go straight to its array.
* The read path multiplexes the addressed bank's codewords into one register
  and computes the syndrome of each word only. A word with a zero syndrome
  leaves as received, with no correction logic on the path.
* A word with a nonzero syndrome stalls the reader. ``rd_ready`` falls, the
  reads already in flight behind it are held, and the shared corrector
  decodes the entry one word at a time. A corrected word is handed on with
  ``rd_corrected``, and an uncorrectable one as received with
  ``rd_uncorrectable``. The stall lasts ``WORDS`` cycles more than a clean
  read, results leave in the order the reads were issued, and none is lost
  or repeated. The word in the array is not rewritten, and stays for the
  walker or the next write.
* One scrub walker per instance steps through every bank and address in
  cycles with no functional read, and sends every entry with a nonzero
  syndrome through the same corrector.

The read latency is three cycles, or four in an instance of more than four
banks, where a register gathers the banks four at a time.

The walker follows four rules.

* A scrub read is void if its bank and address are written in the read
  cycle or in any cycle up to and including its syndrome check. A void read
  is neither corrected, written back nor reported. A block RAM read that
  meets a write to its own address returns an undefined word, and about 72
  of the 255 nonzero syndromes would then decode as a corrected word with
  wrong data.
* A scrub entry whose words are all correctable is written back while the
  reader is held. An array of more than 512 entries takes the write-back on
  its second port, and waits only while the bank's writer writes an address
  of the same parity, because the two ports then share a block RAM. A
  smaller array has one port, and the write-back waits while the bank's
  write port is busy. The writers of these memories never write one parity
  or one port in every cycle for long (a FIFO steps its address by one, and
  a stack writes at most three words in a row) and pause while their reader
  is held, so the wait ends.
* A write to the scrub address in any cycle from the scrub read up to and
  including the write-back cancels the write-back, because the entry the
  walker holds is then stale.
* An entry that the walker finds corrected or uncorrectable is counted in
  the unit's scrub counters. It never marks a frame invalid, because it may
  lie in free space. The functional read of a word in use still reports its
  own error.

The simulation model of the array flips data bits 0 to 2 on every read that
meets a write to the same address. Their columns sum to the column of check
bit 0, so the word decodes as corrected with wrong data, which is the harmful
case, and a test sees any collision that the rules miss. Simulation-only variables in each instance (``inject_request``,
``inject_bank``, ``inject_address``, ``inject_word``, ``inject_mask``) flip
chosen bits of a stored codeword for the fault-injection campaign, and none
of them is synthesized.

Link physical layer
-------------------

Both links use the same physical layer. A link has eight data lanes and one
forwarded clock, all LVDS. The forwarded clock runs at 200 MHz, and data is
transferred on both edges, which gives 400 Mb/s on each lane. The transmitter
places the clock edges in the middle of the data eye.

Each lane carries a stream of 10-bit symbols in the 8b/10b code of IEEE 802.3
clause 36, each with its own running disparity, transmitted bit ``a`` first.
One symbol on each of the eight lanes at the same time forms a column, which
carries a 64-bit word with byte ``i`` (bits ``8i+7`` to ``8i``) on lane ``i``.
The column rate is 40 MHz on each link.

.. list-table:: Ordered sets (one column each)
   :header-rows: 1

   * - Name
     - Lanes 0 to 7
     - Use
   * - idle ``/I/``
     - K28.5 on every lane
     - fill between packets
   * - align ``/A/``
     - K28.3 on every lane
     - lane deskew marker
   * - start ``/S/``
     - K27.7 on every lane
     - first column of a packet
   * - terminate ``/T/``
     - K29.7 on every lane
     - last column of a packet
   * - status ``/Q/``
     - K28.1 on lane 0, data on lanes 1 to 7
     - output link status (see the interface document)

A transmitter sends at least one ``/A/`` every 340 columns, and only between
packets. This holds across a reset of the transmitter's logic from
``RESET_CONTROL``, after which it sends ``/Q/`` and ``/A/`` first. While the
logic is held in reset by the device reset, or the PLL is unlocked, no ``/A/``
is sent. A receiver aligns each lane on the K28.5 comma, then deskews the
lanes by lining up their ``/A/`` symbols. It tolerates a skew of up to one
symbol between lanes.

Packets
~~~~~~~

A packet is a ``/S/`` column, a header word, one to 256 payload words, a CRC
word and a ``/T/`` column, with no other column between them.

.. list-table:: Packet header word
   :header-rows: 1

   * - Bits
     - Field
   * - 7:0
     - packet type
   * - 15:8
     - payload word count minus one
   * - 31:16
     - packet sequence number
   * - 63:32
     - type-specific, zero where unused

The CRC word carries in bits 31 to 0 the CRC-32 of IEEE 802.3 (reflected
polynomial 0xEDB88320, initial value 0xFFFFFFFF, final XOR 0xFFFFFFFF, the
same as zlib's ``crc32``) over the bytes of the header word and the payload
words, each word taken from byte 0 to byte 7. Bits 63 to 32 are zero.

The sequence number counts packets on a link, of every type, and wraps from
65535 to 0. A receiver that has lost the link or been reset accepts any
sequence number on the next start packet (``LIST_START`` or ``GLYPH_START``)
and expects one more than the previous number on every packet after it. A
packet that fails its CRC also makes the receiver forget the sequence number,
because the number itself may be wrong, so it waits for the next start packet.
The output link restarts its numbering at 0 after a link_tx reset, and a
receiver accepts a packet numbered 0 on the output link whatever it expected.

Display list
------------

Input link packets
~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Type
     - Name
     - Payload
   * - 0x01
     - ``LIST_START``
     - list header word, then the first list words
   * - 0x02
     - ``LIST_DATA``
     - further list words
   * - 0x03
     - ``GLYPH_START``
     - glyph-load header word, then the first library words
   * - 0x04
     - ``GLYPH_DATA``
     - further library words

.. list-table:: List header word
   :header-rows: 1

   * - Bits
     - Field
   * - 15:0
     - frame number
   * - 35:16
     - list length in words, 1 to 262,143 (the header is not counted)
   * - 55:36
     - zero; a header with any of these bits set is poisoned like one with an
       out-of-range field
   * - 63:56
     - 0x4C

.. list-table:: Glyph-load header word
   :header-rows: 1

   * - Bits
     - Field
   * - 17:0
     - first library word written, 0 to 262,143
   * - 36:18
     - number of words, 1 to 262,144
   * - 55:37
     - zero; a header with any of these bits set is poisoned like one with an
       out-of-range field
   * - 63:56
     - 0x47

The words of a list or glyph load follow the header in order, packet after
packet. A list or load is poisoned, and never completes, when any of the
following happens before its completion has reached the engine: a packet with a bad
CRC, a sequence gap, a packet longer than its header says, a ``LIST_DATA`` or
``GLYPH_DATA`` packet without a start, a header with a wrong marker byte or an
out-of-range field, more words than the header announced, a new start packet,
a loss of the input link, a reset of the link_rx or sram domain, or an
overflow of the crossing FIFO. A glyph load that would run past the end of the
library is poisoned at its header. Every poisoned list or load is counted once
in ``LISTS_POISONED``, also when it is refused at its header or lost before
the engine has seen it. A list or load counts from the moment its header
passes the input link's header check, and one that a reset loses is counted
when that reset ends (for an RX PLL loss, at relock), or when the engine
domain leaves reset if it is in reset then. A load that the engine refuses is
counted in ``GLYPH_LOADS_REFUSED`` only.

Commands
~~~~~~~~

Each list word is one command. Bits 63 to 60 hold the opcode. A command that
carries a point holds its x coordinate in bits 31 to 16 and its y coordinate
in bits 15 to 0. Coordinates are signed 16-bit values in units of 1/16 pixel
(Q12.4), from -2048 to +2047.9375 pixels.

.. list-table::
   :header-rows: 1

   * - Opcode
     - Name
     - Fields
     - Meaning
   * - 0x0
     - ``NOP``
     -
     - ignored
   * - 0x1
     - ``PATH``
     - style 53:48, attribute 43:32
     - ends the previous path and begins a path with this style and 12-bit
       attribute; the current point becomes (0, 0)
   * - 0x2
     - ``MOVE``
     - point
     - ends the current subpath and starts one at the point
   * - 0x3
     - ``LINE``
     - point
     - straight segment to the point
   * - 0x4
     - ``QUAD``
     - control point
     - quadratic Bezier; the next word is a ``POINT`` with the end point
   * - 0x5
     - ``CUBIC``
     - first control point
     - cubic Bezier; the next two words are ``POINT`` words with the second
       control point and the end point
   * - 0x6
     - ``POINT``
     - point
     - operand of ``QUAD`` or ``CUBIC``; anywhere else it is an error
   * - 0x7
     - ``CLOSE``
     -
     - closes the current subpath; the current point returns to the
       subpath's start point
   * - 0x8
     - ``GLYPH``
     - glyph number 47:32, offset point
     - ends the current subpath and draws glyph ``n`` translated by the
       offset, as part of the current path
   * - 0xF
     - ``END``
     -
     - ends the list; words after it are ignored

Every other opcode is an error. Bits not named in a command are ignored.

A drawing command (``LINE``, ``QUAD``, ``CUBIC``) that follows ``PATH``,
``CLOSE`` or ``GLYPH`` without a ``MOVE`` starts a new subpath at the current
point. A list that reaches its length without ``END`` ends as if ``END``
followed. A drawing command or ``GLYPH`` before the first ``PATH`` is an
error, and a ``MOVE`` or ``CLOSE`` before it is ignored. A ``QUAD`` or
``CUBIC`` whose ``POINT`` operands are missing is an error. Sequence numbers of
pieces start from 0 in every frame.

Glyph library
~~~~~~~~~~~~~

The glyph library is the last 262,144 words of the SRAM. Its first 4,096
words are the glyph directory. Directory entry ``n`` holds the first library
word of glyph ``n`` in bits 17 to 0, its length in words in bits 35 to 18, and
0x5 in bits 63 to 60 when the entry is valid. A glyph is a sequence of
``MOVE``, ``LINE``, ``QUAD``, ``CUBIC``, ``POINT``, ``CLOSE`` and ``NOP``
words. Every point of the glyph, control points included, is translated by
the call's offset with 16-bit wrap-around. After the glyph, the current point
is the glyph's last current point, translated.

A ``GLYPH`` command is an error when no glyph load has completed since the
library was last poisoned, when the glyph number is 4,096 or more, when the
directory entry is not valid, when the glyph runs past the end of the library,
or when the glyph holds any other opcode.

An error in a list aborts the frame (section `Abort`_).

Outline edges
-------------

The engine's output is a stream of closed polygons made of outline edges. All
polygons have the same orientation, with a negative shoelace area in the
(x, y) coordinates of the display list, so the union of all polygons of a path
is the stroked path under the nonzero fill rule. One exception is known: a
wide bevel or miter join at an exact reversal, or between nearly parallel
chords, can round into a sliver with a small positive area (at most 301 square
units of 1/256 square pixel at width 4095). The sliver lies inside the two
bodies it joins, so the filled area does not change.

.. list-table:: Outline edge (80 bits)
   :header-rows: 1

   * - Bits
     - Field
   * - 79:64
     - x0, signed Q12.4
   * - 63:48
     - y0
   * - 47:32
     - x1
   * - 31:16
     - y1
   * - 15:4
     - path attribute, from the ``PATH`` command
   * - 3:2
     - kind: 0 segment body, 1 join, 2 cap, 3 reserved
   * - 1
     - reserved, zero
   * - 0
     - last edge of its polygon

An edge is sent even when its two ends coincide, so every polygon has the
number of edges that section `Stroking`_ gives it. Coordinates that fall
outside the Q12.4 range are saturated to -32768 or 32767.

Styles
------

The style table holds 64 styles of four 64-bit words each. The display list
selects a style with the ``PATH`` command. The register port writes the
shadow copy of the table (interface document, section `Style table`).

.. list-table:: Style words
   :header-rows: 1

   * - Word
     - Bits
     - Field
   * - 0
     - 11:0
     - stroke width ``W`` in 1/16 pixel, 0 to 4095
   * - 0
     - 13:12
     - join: 0 miter, 1 round, 2 and 3 bevel
   * - 0
     - 15:14
     - cap: 0 and 3 butt, 1 round, 2 square
   * - 0
     - 23:16
     - miter limit ``ML`` in 1/16, values below 16 act as 16
   * - 0
     - 27:24
     - dash count ``K``, 0 to 8, larger values act as 8
   * - 1
     - 63:0
     - reserved, zero
   * - 2
     - 63:0
     - dash lengths ``D0`` (bits 15:0) to ``D3`` (bits 63:48), in 1/16 pixel
   * - 3
     - 63:0
     - dash lengths ``D4`` to ``D7``

Reserved bits are stored and read back but have no effect.

Flattening
----------

Arithmetic
~~~~~~~~~~

A flattening lane works on points in Q12.12, signed 24-bit values with 12
fraction bits, so a display-list coordinate ``x`` enters as ``x << 8``. The
midpoint of two values is ``mid(a, b) = (a + b) >>> 1``, an arithmetic shift
that rounds toward minus infinity. A point leaves as ``rnd(X) = (X + 128) >>>
8``, which is Q12.4 again. Every point that subdivision makes lies in the
convex hull of the segment's points, so no value overflows.

Subdivision
~~~~~~~~~~~

A line is one chord. A quadratic or cubic segment is the root node of a
binary tree. A node holds three (quadratic) or four (cubic) points and a depth,
and the root has depth 0.

A quadratic node ``(P0, P1, P2)`` is flat when

``m = |x0 - 2 x1 + x2| + |y0 - 2 y1 + y2| <= 3072``

and a cubic node ``(P0, P1, P2, P3)`` is flat when

``m = max(|x0 - 2 x1 + x2| + |y0 - 2 y1 + y2|, |x1 - 2 x2 + x3| + |y1 - 2 y2 + y3|) <= 1024``

with all values in Q12.12 units. A node of depth 10 counts as flat.

A node that is not flat splits at its middle. A quadratic node gives
``A = mid(P0, P1)``, ``B = mid(P1, P2)``, ``C = mid(A, B)``, a left child
``(P0, A, C)`` and a right child ``(C, B, P2)``. A cubic node gives
``A = mid(P0, P1)``, ``B = mid(P1, P2)``, ``C = mid(P2, P3)``,
``D = mid(A, B)``, ``E = mid(B, C)``, ``F = mid(D, E)``, a left child
``(P0, A, D, F)`` and a right child ``(F, E, C, P3)``. Both children have the
parent's depth plus one.

The lane visits the tree depth first, left child first. It keeps the right
child on the subdivision stack and goes on with the left child, and when a
node is flat it emits a chord and pops the next node from the stack. Each flat
node gives the chord end point ``rnd`` of its last point. A chord runs from
the previous chord end (the segment's start point for the first chord) to this
end point. A chord whose two ends are equal is dropped, and the previous end
point stays.

Flatness bound
~~~~~~~~~~~~~~

For a Bezier curve of degree ``n`` with points ``P0 .. Pn``, the distance
between ``B(t)`` and ``L(t) = (1 - t) P0 + t Pn`` is at most
``n (n - 1) / 8`` times the largest Euclidean norm of the second differences
``P(i) - 2 P(i+1) + P(i+2)``. The Euclidean norm is at most the sum of the
absolute components used above. A flat cubic node is therefore within
``3/4 x 1024`` units, and a flat quadratic node within ``1/4 x 3072`` units, of
its chord, which is 768 units or 0.1875 pixel in both cases.

Two roundings add to this. Each split step rounds a point down by at most half
a unit, and a child point is at most three midpoints away from its parent's
points, so at depth ``k`` every node point is within ``1.5 k`` units of the
exact sub-curve's point, which is 15 units (0.004 pixel) at depth 10. The
conversion to Q12.4 moves each chord end by at most 1/32 pixel in each
coordinate, or 0.044 pixel. Every chord is therefore within
``0.1875 + 0.004 + 0.044 = 0.236`` pixel of the curve, which meets the
quarter-pixel requirement.

Depth 10 is never reached from a segment inside the coordinate range. The
second differences of a root node are at most ``2^26`` units, each split
divides them by four and adds at most ``8 x 1.5 k`` units of rounding, so
every node is flat by depth 9 (``2^26 / 4^9 + 108 = 364 <= 1024``). The
subdivision stack therefore holds at most nine nodes, and its depth of 16
entries leaves room.

Stroking
--------

A stroker lane turns chords into closed polygons of outline edges. A polygon
is listed as a sequence of vertices ``V0 .. Vk``. Its edges run from each
vertex to the next and from ``Vk`` back to ``V0``, and the last of these edges
carries the last-edge flag. Every point that leaves the lane is saturated to
the Q12.4 range.

Normal and length
~~~~~~~~~~~~~~~~~

For a chord from ``a`` to ``b`` with ``d = b - a`` (17-bit signed), the lane
computes the left unit normal ``n`` in Q1.16 and the length ``L`` in 1/16
pixel.

1. Let ``e`` be the index of the highest set bit of ``max(|dx|, |dy|)`` and
   ``k = 14 - e``, from -1 to 14. For ``k >= 0``, ``u = d << k``. For
   ``k = -1``, each component of ``u`` is ``sign(d) (|d| >> 1)``.
2. ``q = ux^2 + uy^2``, between ``2^28`` and ``2^31``.
3. ``i = q >> 23`` (32 to 255), ``qh = q >> 14`` and the seed
   ``y0 = RSQRT[i]``, where ``RSQRT[i] = floor(2^18.5 / sqrt(i + 0.5) + 0.5)``.
4. One Newton step: ``t = (y0 y0) >> 16``, ``v = (qh t) >> 14``,
   ``w = (196608 - v) >> 1``, ``y1 = (y0 w) >> 16``.
5. ``nx = (-uy y1) >>> 14`` and ``ny = (ux y1) >>> 14``.
6. ``L = (qh y1 + 2^(15+k)) >> (16 + k)``.

``y1`` approximates ``2^30 / sqrt(q)`` to a relative error of about
``10^-4``, so ``|n|`` is 65536 to within about 7 units. Every product has
operands of at most 18 bits and fits one 18x18 multiplier. The table
generator is ``scripts/gen_rsqrt.py``.

The offset of a chord is ``o = ((nx W + 2^16) >>> 17, (ny W + 2^16) >>> 17)``,
half the stroke width along the normal, rounded to the nearest 1/16 pixel. The
forward vector is ``f = (oy, -ox)``.

Body
~~~~

Every chord gives the polygon ``a + o, b + o, b - o, a - o`` (kind 0).

Joins
~~~~~

Where chord ``c0`` (normal ``n0``, offset ``o0``) meets chord ``c1`` (``n1``,
``o1``) at point ``p``, the lane forms the cross product
``c = n0x n1y - n0y n1x`` exactly and ``dot = (n0x n1x + n0y n1y) >>> 16``.

* If ``c = 0`` and ``dot >= 0``, there is no join.
* If ``c < 0``, or ``c = 0`` and ``dot < 0``, the outer side is the left one:
  ``s = +1``, ``Ps = p + o0``, ``Pe = p + o1``, arc from ``n0`` to ``n1``.
* If ``c > 0``, the outer side is the right one: ``s = -1``, ``Ps = p - o1``,
  ``Pe = p - o0``, arc from ``-n1`` to ``-n0``.

The join polygon (kind 1) depends on the style.

* Bevel: ``p, Ps, Pe``.
* Miter: with ``den = 65536 + dot``, the miter is used when
  ``ML^2 den >= 2^25``, which is the condition ``1 / cos(theta / 2) <= ML /
  16`` for a turn of ``theta``. The miter vector has components
  ``mv = sign(N) ((2 |N| + den) div (2 den))`` with
  ``N = ((n0 + n1) >>> 1) W`` for each component, and the polygon is
  ``p, Ps, p + s mv, Pe``. When the limit is exceeded the join is a bevel.
* Round: ``p, Ps``, the arc points from the first arc vector to the second,
  then ``Pe``.

Arcs
~~~~

Arc points come from a table of 256 unit vectors,
``T[k] = (floor(65536 cos(2 pi k / 256) + 0.5), floor(65536 sin(2 pi k / 256) + 0.5))``.
An arc from vector ``us`` to vector ``ue`` runs clockwise (toward smaller
angles) and uses every ``g``-th table entry, where ``g`` depends on the stroke
width.

.. list-table::
   :header-rows: 1

   * - Width W
     - g
     - Points on a full circle
   * - 0 to 20
     - 32
     - 8
   * - 21 to 78
     - 16
     - 16
   * - 79 to 312
     - 8
     - 32
   * - 313 to 1246
     - 4
     - 64
   * - 1247 to 4095
     - 2
     - 128

Each limit is the largest ``W`` with ``(W / 32) (1 - cos(pi g / 128)) <=
0.1875`` pixel, so the sagitta of every arc step stays within 0.1875 pixel.
With 0.044 pixel for rounding the points and 0.013 pixel for the normal's
error at the widest stroke, every arc is within a quarter pixel of the true
circle.

The angle index of a nonzero vector ``v`` is found without trigonometry. Its
quadrant ``Q`` is 0 for ``vx > 0, vy >= 0``, 1 for ``vx <= 0, vy > 0``, 2 for
``vx < 0, vy <= 0`` and 3 for ``vx >= 0, vy < 0``. Then
``idx(v) = 64 Q + j``, where ``j`` is the largest value from 0 to 63 with
``cross(T[64 Q + j], v) >= 0`` and ``cross(a, b) = ax by - ay bx``. The index
is exact when that cross product is zero. A binary search finds ``j`` in six
steps.

For the arc, ``ks = idx(us)``, less one when ``idx(us)`` is exact, and
``ke = idx(ue)``, both modulo 256, and ``span = (ks - ke) mod 256``. The lane
starts with ``walked = ks mod g`` and, while ``walked < span``, emits the point
``p + ((Tx[k] W + 2^16) >>> 17, (Ty[k] W + 2^16) >>> 17)`` for
``k = (ks - walked) mod 256`` and adds ``g`` to ``walked``. The arc's own end
points (``Ps`` and ``Pe``, or the cap corners) are not arc points.

Caps
~~~~

An end cap at the end ``b`` of a chord with normal ``n``, offset ``o`` and
forward vector ``f`` is a polygon of kind 2.

* Butt: none.
* Square: ``b + o, b + o + f, b - o + f, b - o``.
* Round: ``b + o``, the arc points from ``n`` to ``-n``, ``b - o``.

A start cap at the start ``a`` of a chord is the end cap of the reversed chord,
built with ``-n``, ``-o`` and ``-f`` at ``a``.

A subpath whose chords all have zero length, but which has at least one
segment or a ``CLOSE``, is a dot at its start point ``p``, built with
``n = (0, 65536)`` and the offset and forward vector that follow from it. A dot
is a polygon of kind 2.

* Butt: none.
* Square: ``p + o - f, p + o + f, p - o + f, p - o - f``.
* Round: all table points of step ``g`` from ``T[0]`` clockwise, that is
  ``T[0], T[256 - g], ..., T[g]``, scaled and placed as arc points.

A path with stroke width 0 produces no edges.

Order of edges
~~~~~~~~~~~~~~

The chords of a subpath are taken in order. For a closed subpath whose last
point differs from its start point, the closing line is one more chord. For
each chord, the lane first emits the join with the previous chord of the
subpath (if any) and then the chord's body. At the end of the subpath, a
closed subpath emits the join of its last chord with its first chord. An open
subpath emits the end cap of its last chord, then the start cap of its first
chord. The start cap comes last because only the end of a subpath shows
whether it is open.

Paths leave in display-list order, and so do their subpaths.

Dashes
~~~~~~

A style with ``K`` of zero, or whose dash lengths sum to zero, is stroked
solid. Otherwise the dash pattern is ``D0 .. D(K-1)``, repeated once more when
``K`` is odd, so that it has an even number ``2M`` of entries and period
``P``. Entry ``2j`` is on and entry ``2j + 1`` is off.

Each subpath starts at position 0 of the pattern. The position of a point on
the subpath is the sum of the lengths ``L`` of the chords before it plus its
distance along its own chord. The on-intervals ``[u, v)`` of the pattern,
repeated with period ``P`` and cut to the subpath's total length ``S``, are
stroked as open polylines. An on-interval of zero length draws nothing.

* Inside a chord from ``a`` to ``b`` with forward unit vector
  ``(ny, -nx)``, the point at distance ``t`` from ``a`` is
  ``a + ((ny t + 2^15) >>> 16, (-nx t + 2^15) >>> 16)``, except that
  ``t = 0`` gives ``a`` and ``t = L`` gives ``b``.
* Each piece of a chord inside an on-interval gives a body polygon between
  its two end points, with the chord's own offset.
* A chord end strictly inside an on-interval gives the join of the two
  chords.
* Each on-interval end gives a cap, using the normal of the chord it lies on.

The edges come in position order: for each chord, the join at its start (if
any), then for each of its on-pieces the start cap (when an on-interval starts
there), the body and the end cap (when an on-interval ends there). Two caps are
held back. The start cap of an interval that starts at position 0 is emitted
at the very end of the subpath, as in an undashed subpath. For a closed
subpath that is on both at position 0 and just before ``S``, the interval
around the closing point is joined with the closing join, and neither cap is
emitted.

Pieces and lanes
----------------

Dispatch cuts every subpath into pieces and sends each piece to one lane. A
piece holds at most eight segments of one subpath. It ends after its eighth
segment, at a ``CLOSE``, when the next command ends the subpath, or before a
segment that would not fit its chord buffer (section `Chord buffer and dash
chain`_). A long dashed segment is split into pieces of its own (section
`Ranges of long dashed segments`_). Dispatch looks one command ahead, so every
piece but one kind holds at least one segment: a subpath made of a ``MOVE``
and a ``CLOSE`` is a piece with no segment, which strokes as a dot. A ``MOVE``
with nothing after it makes no piece.

A segment is degenerate when all its points equal its start point. Each piece
carries what its lane needs to stroke it exactly as in the uncut subpath.

* The lead-in: the last non-degenerate segment of the subpath before the
  piece, if there is one. The lane flattens it and keeps only its last chord,
  for the join at the piece's first chord.
* For the last piece of a subpath, the subpath's first non-degenerate segment
  (the lane keeps only its first chord), the subpath's start point, and
  whether the subpath is closed.
* The piece's sequence number, style and attribute.

Degenerate segments produce no chord, so the lead-in and the first chord are
normally real directions. A non-degenerate segment produces no chord only when
its end point equals its start point and the whole curve lies within 1/32
pixel of it. Such a segment makes the output depend on the cut in three ways,
and nowhere else.

* Used as a lead-in, it gives no direction, so the join at the piece's first
  chord is missing, where the uncut subpath joins to the last chord before it.
* Used as the first segment of a subpath of several pieces, it gives no first
  chord, so the start cap or closing join is missing.
* In a dashed closed subpath whose last piece holds only degenerate segments,
  a dash that ends exactly at ``S`` gives an end cap as well as the closing
  join.

The ``cut_dependent`` case holds one of each, and the model's test shows that
every difference between cut and uncut output comes from one of them.

The flattening lane also makes the closing line of a closed subpath. It sends
it as a closing chord after the piece's last segment, before the first chord,
and counts its length in the piece's length sum. The stroker lane strokes a
closing chord like any other chord, and only the range rules below tell the
two apart.

A dashed piece also needs its start position along the subpath. The flattening
lane sums the lengths ``L`` of the piece's chords and reports the sum to the
dash chain, which hands each dashed piece, in sequence order, the sum of the
lengths of the subpath's earlier pieces. The last piece's own total then gives
the subpath length ``S``.

The order queue records the lane of every piece in sequence order. Dispatch
sends a piece to the lane whose input FIFO has the most free entries. On a
tie it takes the first such lane in round-robin order, starting after the lane
chosen last. Dispatch stalls when every input FIFO is full or the order queue
is full.

Ranges of long dashed segments
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A long segment in a dashed style is split into ranges of position, and each
range is a piece of its own. The edges of one piece are then bounded by the
dash pattern and the range length instead of by the length of the segment.
Dispatch estimates the length of the segment's control polygon from above, in
1/16 pixel, as

``E = sum over the legs P(i) P(i+1) of max(|dx|, |dy|) + ((min(|dx|, |dy|) + 1) >> 1)``

with one leg for a line, two for a quadratic and three for a cubic. When the
style is dashed and ``E > R``, with the range length ``R = 1024`` (64 pixels),
the segment is split into ``n = ceil(E / R)`` ranges. A segment inside the
coordinate range has ``E`` of at most 294,909, so ``n`` is at most 288.
Dispatch ends the open piece before the segment, sends ``n`` pieces that each
hold only this segment, with range index ``i`` from 0 to ``n - 1``, and starts
a new piece with the next segment. A piece that is not a range has range index
0 and is a final range, so the rules below give it every position.

* Every range flattens the whole segment.
* Range 0 carries the lead-in, and the later ranges carry none. Only range 0
  can be the first piece of its subpath, and only range ``n - 1`` can be the
  last, which carries the first segment and makes the closing line.
* The tail of a range before the last reports a length sum of zero, and the
  tail of range ``n - 1`` reports the sum of all its chords. Every range of a
  segment therefore receives the segment's start position ``s`` from the dash
  chain, and the segment's length is counted once.

Range ``i`` owns the positions from ``s + i R`` up to, but not including,
``s + (i + 1) R``. The last range owns every position from ``s + (n - 1) R``
on. The stroker lane walks the dash pattern over every chord of the segment,
as in any piece, and emits an item only when its range owns the item's
anchor.

.. list-table:: Anchors of the items of a dashed stroke
   :header-rows: 1

   * - Item
     - Anchor
   * - join at a chord start
     - the position of the chord start
   * - start cap and body of an on-piece
     - the position where the on-piece starts on its chord
   * - end cap
     - the position where its on-interval ends

In the order of section `Dashes`_ no item has an anchor below that of the item
before it, so the ranges, taken in sequence order, emit exactly the edges of
the uncut segment. The end of the segment is the exception. Its end cap, and
in a last piece the join with the closing chord and every item on the closing
chord, belong to the last range whatever their anchor. Because ``E`` is an
upper bound, the last range can lie wholly beyond the end of the segment, and
the items there must still come from the piece that holds the closing chord
and ends the subpath.

A stroker lane learns that a chord was the last of the segment only from the
record that follows it. It therefore holds an end cap that falls exactly on a
chord end, other than the end of a closing chord, until the next record
arrives.

* A range before the last holds the caps that it owns. It emits a held cap
  when a chord follows and drops it when the tail follows.
* The last range holds the caps whose anchor lies before its own positions. It
  drops a held cap when a chord follows. When a closing chord, the first chord
  or the tail follows, the cap lies at the end of the segment and is the last
  range's own cap at a chord end. It is then emitted, or held for the closing
  join as in any closed subpath's last piece (section `Dashes`_).

A split segment always gives at least one chord. Its end point differs from
its start point, or its control points lie far enough out that the curve
leaves a 1/32 pixel neighbourhood of its start point, so the later ranges do
not need the lead-in.

Note that the range split bounds a piece's work only if the stroker lane does
not walk the dash pattern over positions that its range does not own. A chord
that ends before ``s + i R`` only adds its length. The walk can start at the
dash entry that holds ``s + i R``, found by the same division as a dashed
piece's start position, and stop at ``s + (i + 1) R``. The last range needs
the entry at the segment's end only to settle a held cap.

Internal records
~~~~~~~~~~~~~~~~

Dispatch sends a lane a sequence of 140-bit records: a head, an optional
lead-in, the segments, an optional first segment, and a tail.

.. list-table:: Piece records, dispatch to flattening lane
   :header-rows: 1

   * - Bits
     - Field
   * - 139:137
     - kind: 0 head, 1 lead-in, 2 segment, 3 first segment, 4 tail
   * - 136
     - head: first piece of its subpath
   * - 135
     - head: last piece of its subpath
   * - 134
     - head: subpath closed (last piece only)
   * - 133:132
     - segment kinds: 1 line, 2 quadratic, 3 cubic
   * - 127:0
     - segment kinds: points ``P0`` in 31:0, ``P1`` in 63:32, ``P2`` in 95:64,
       ``P3`` in 127:96, each x in the upper and y in the lower half; unused
       points are zero. ``P0`` is the segment's start point.
   * - 127:0
     - head: sequence number 15:0, style 21:16, attribute 33:22, dashed 34,
       range index 43:35, final range 44, subpath start point 127:96

The flattening lane sends its stroker lane 165-bit chord records. It computes
the normal and length of every chord once (section `Normal and length`) and
passes them on, so the stroker lane needs no normalizer of its own.

.. list-table:: Chord records, flattening lane to stroker lane
   :header-rows: 1

   * - Bits
     - Field
   * - 164:148
     - chords: length ``L``
   * - 147:130
     - chords: ``nx``, signed
   * - 129:112
     - chords: ``ny``, signed
   * - 111:109
     - kind: 0 head, 1 lead-in chord, 2 chord, 3 first chord, 4 tail,
       5 closing chord
   * - 108:105
     - head: first 108, last 107, closed 106, dashed 105
   * - 104:99
     - head: style
   * - 98:87
     - head: attribute
   * - 86:71
     - head: sequence number
   * - 63:0
     - chords: start point 63:32, end point 31:0; head: subpath start point
       63:32 (last pieces), final range 9, range index 8:0; tail: length sum
       of the piece's chords in 31:0 (dashed pieces that are final ranges)

Fields that a kind does not use are zero. "Chords" are the kinds 1, 2, 3 and
5. A piece that is not split has range index 0 and the final range bit set in
both heads.

A head is followed by at most one lead-in chord, the piece's chords, at most
one closing chord, at most one first chord, and a tail. The stroker lane
writes each edge and, at the tail, an end-of-piece record into its lane
buffer.

.. list-table:: Lane buffer entries (two codewords)
   :header-rows: 1

   * - Word
     - Bits
     - Field
   * - 0
     - 63:0
     - edge bits 79:16
   * - 1
     - 15:0
     - edge bits 15:0
   * - 1
     - 16
     - end-of-piece record; its sequence number is in bits 47:32

Chord buffer and dash chain
~~~~~~~~~~~~~~~~~~~~~~~~~~~

Each stroker lane takes its chord records through a chord buffer, a FIFO of
512 entries in a ``ram72`` with two words per entry. A chord record never
uses the head fields and the normal and length fields at once, so an entry
packs the 165-bit record into 128 bits. The flattening lane therefore runs
ahead of its stroker by up to a whole piece and emits the piece's tail as soon
as it has flattened the last segment.

The dash chain takes a dashed piece's length sum from the tail at the
flattening lane's output, not from the stroker. The chain then waits on
flattening only, which runs in parallel in every lane, and the stroker lanes
of consecutive pieces of one subpath stroke at the same time. A dashed tail
is held at the flattening lane's output only while the chain has no room for
its length.

Dispatch bounds each piece so that its chords fit the chord buffer. A line
counts one chord. A quadratic or cubic counts ``2^d`` chords, where ``d`` is
the smallest depth from 0 to 10 with ``floor(m / 4^d) + 1 + 12 d <= T``
(``m`` and ``T`` as in the flatness test, ``T = 3072`` for a quadratic and
``1024`` for a cubic), or 10 if there is none. The bound holds because the
second differences of a node at depth ``d`` are at most ``m / 4^d + 12 d``
(section `Flatness bound`_). A piece also counts five records for its head,
lead-in chord, first chord, closing line and tail. A piece ends before the
segment that would take its count above 512, and a segment whose own count
plus five is above 512 starts a piece of its own, which can stall its
flattening lane until its stroker has drained part of the buffer. The
eight-segment limit stays. For example, the cubic with ``P0 = P2 = (-2048,
-2048)`` and ``P1 = P3 = (2047, 2047)`` pixels has ``m = 67,092,480`` and
counts ``2^9 = 512`` chords, so it is always a piece of its own.

An uncorrectable chord buffer word in a piece that the frame uses aborts the
frame with cause 2, as a stack or lane buffer word does.

Frame sequencing
----------------

Normal frame
~~~~~~~~~~~~

The display computer prepares each frame on both of its ports. On the register
port it writes the frame's styles into the shadow style table, writes the
frame number into ``FRAME_NUMBER`` and sets ``RUN``. On the input link it
sends the display list, whose header carries the same frame number. The two
can arrive in either order.

The engine starts a frame when all of the following hold: it is idle, ``RUN``
is set, a complete list is waiting whose frame number equals
``FRAME_NUMBER``, the input link is up, no glyph load is in progress, and
no reset of the sram or link_tx domain is being reported. It
then copies the shadow style table into the active table and into every
stroker lane's copy, clears ``RUN`` and ``DONE``, sends a frame-start packet on
the output link and renders the list. When the last edge of the frame has
been handed to the output link, it sends the frame-end packet with the valid
bit set, sets ``DONE`` and sets the output link's valid flag.

This is the run, clear and done scheme of the reference paper on the
configurable YOLO accelerator core (IEEE Access, DOI 10.1109/ACCESS.2021.3081818),
section III-A. Run starts the work held in the shadow registers, clear returns
the shadow registers to their reset values, and done reports that the work has
ended. The frame number ties each style set to its list, so a frame is never
drawn with the styles of another frame or with a mixture of two sets.

* While ``RUN`` is set, a write to the shadow style table, to
  ``FRAME_NUMBER`` or to ``CLEAR`` is refused and sets ``REFUSED``. The
  shadow set is therefore stable from the moment it is armed.
* ``WITHDRAW`` clears ``RUN`` if the style copy has not started, and is
  refused otherwise.
* A complete list whose frame number does not match waits. A newer complete
  list replaces a waiting one, which is dropped and counted.

List buffers
~~~~~~~~~~~~

The SRAM holds three list buffers of 262,144 words. Their state belongs to the
engine domain alone. Each buffer is free, being written, waiting (complete) or
being rendered.

.. list-table::
   :header-rows: 1

   * - Event
     - Outcome
   * - list header reaches the SRAM write path
     - the write path asks the engine for a buffer; a buffer still being
       written is poisoned and freed first; the engine grants a free buffer
       (one always exists)
   * - last word written, list intact
     - the buffer becomes waiting; a buffer that was waiting is freed and
       counted as dropped
   * - list poisoned
     - the buffer is freed and the list counted as poisoned
   * - frame starts
     - the waiting buffer becomes the rendered one
   * - frame ends or aborts
     - the rendered buffer is freed

A buffer that is being rendered is never granted, dropped or written, so the
input link never overwrites the list on screen. The completion report travels
behind the last word's write in the same queue, so a list is never reported
complete before its last word is in the SRAM.

Glyph library loads
~~~~~~~~~~~~~~~~~~~

A glyph load header asks the engine for the library in the same way. The
engine grants it only when no frame is being rendered and no style copy is in
progress, and refuses it otherwise; a refused load is discarded and counted.
No frame starts while a granted load is in progress. A completed load makes
the library valid. A granted load that is poisoned leaves the library invalid
until the next completed load. A refused load writes nothing and leaves the
library as it was, valid or not, and so does a load poisoned at its header,
which is never granted. The library's words survive a reset of any domain
other than a device reset, and are never filled again after power-up. Its
valid flag is engine state, so an engine reset makes the library invalid until
the next completed load, while a reset of another domain leaves the flag as it
was unless it cuts a load in progress.

Abort
~~~~~

An abort ends the current frame without a reset. The engine stops dispatch,
flushes the lanes, their stacks and buffers, the dash chain, the order queue
and the merge, sends a frame-end packet with the valid bit clear and the
cause, frees the rendered buffer, sets ``DONE`` and returns to idle.

.. list-table:: Abort causes (frame-end packet bits 23:20)
   :header-rows: 1

   * - Cause
     - Trigger
   * - 1
     - input link lost
   * - 2
     - uncorrectable error in data the frame uses (SRAM list or glyph word,
       subdivision stack, chord buffer, style copy, lane buffer, order
       queue)
   * - 3
     - end-of-piece sequence number does not match the order queue
   * - 4
     - reset of the sram domain
   * - 5
     - frame timer expired (``FRAME_TIME_LIMIT``)
   * - 6
     - reset of the link_tx domain or loss of the TX PLL lock
   * - 7
     - error in the list (unknown opcode, misplaced ``POINT``, drawing before
       ``PATH``, glyph error)

After an abort caused by a link_tx reset, the frame-end packet may be lost
with the rest of the frame. A packet in flight is cut: the lanes change to
``/I/`` within one column, so one column can carry K28.5 on some lanes and
packet data on the others, and the receiver discards the unterminated packet.
The output link then keeps its valid flag clear and sends no edge until the
next frame-start packet.

Input link loss
~~~~~~~~~~~~~~~

The input link is lost when the RX PLL loses lock, when the engine-domain
monitor sees no toggle from the link_rx domain for 256 engine cycles, or when
lane alignment fails. The engine then aborts the current frame, the list being
written is poisoned and the waiting list is dropped. The output link clears
its valid flag in the next status column, which comes within 8.5 us. No frame
starts until the link is back and a new complete list has arrived. No reset
is needed.

Frame watchdog
~~~~~~~~~~~~~~

The watchdog in the engine domain counts from each frame start. When no frame
has started within ``WATCHDOG_PERIOD``, it clears the output link's valid flag
and counts an expiry, so stale symbology is never shown as valid.

Protocol rules
~~~~~~~~~~~~~~

The frame handoff and the piece order were model-checked in Murphi (the
protocol models document, doc/protocol_models.rst). The models fixed the rules
below, which the RTL follows unless the note says otherwise.

* The list buffer is taken (made the rendered one) when the copy request is
  sent, not when the copy ends. A started copy always runs to its end and
  clears ``RUN``, and an abort cause seen during the copy makes the frame send
  its start packet and end invalid at once.
* The copy request carries the frame number. The model lets the reg domain
  refuse a request whose frame number is no longer armed. The RTL decides
  ``WITHDRAW`` against the copy request in the engine domain instead, so no
  refusal is ever sent; that variant was checked for safety only.
* On input link loss, the buffer being written is poisoned but stays held
  until its end message or the next request. Grants made while the link is
  down are poisoned too, so no list waits during an outage.
* A new request frees the buffer being written and cuts a glyph load, and the
  write path sends no end message for an item cut by a new header.
* After an sram reset the write path drops words until the next header, and
  buffer state does not change on a late, synchronized reset level. The fetch
  waits for every read response, so a frame whose response was lost in an
  sram reset ends only by abort.
* After its own reset, link_tx drops records until the next frame start, and
  a glyph grant makes the library invalid at once.
* The merge either stalls its select stage while its check stage holds an
  end-of-piece record, or it reads on speculatively, in which case a dropped
  read frees nothing and an entry leaves a lane buffer only when it is taken
  for its own piece. The RTL reads on speculatively.
* A dashed piece's length enters the dash chain as its tail leaves the
  flattening lane, which holds the tail only while its lane's length queue is
  full. The chain adds the lengths in sequence order and hands each stroker
  lane its piece's start, a first piece's at once and a later piece's once
  every earlier length has been added. A range before the last of its segment
  reports zero. An abort clears every unit, the dash chain and the sequence
  counters in the same clock.

Protection
----------

Upset model
~~~~~~~~~~~

The engine masks single-event upsets in the flip-flops of the protected state,
one at a time, and single-bit upsets in every word of every block RAM and of
the SRAM. It does not mask upsets in datapath registers, logic transients or
configuration memory. An uncorrectable RAM word in data that the current frame
uses aborts the frame. An uncorrectable word that the scrubber finds elsewhere
is only counted.

Protected state
~~~~~~~~~~~~~~~

Every register that holds control state, configuration or a counter is a
``tmr_reg``. This covers every state machine, every counter and timer, every
RAM address and write enable, every FIFO pointer, every configuration register
of the register port and every status flag. RAM addresses and write enables
come from a voter through combinational logic only, so an upset flop can never
write a valid codeword to a wrong address. Datapath registers (points,
products, edge words, FIFO storage) are plain flops.

Synchronizers and resets are triplicated too. A ``reset_sync`` holds three
synchronizer chains and drives its domain's reset from their voter, and a
level that crosses into control logic passes three chains and a voter
(``tmr_sync``). An upset in one chain therefore neither resets a domain, nor
ends its reset early, nor changes a synchronized level. The chains are
separate ``sync_copy`` instances, so synthesis cannot merge them, and they are
placed in the three region sets like the copies of a ``tmr_reg``.

The protection check reads the synthesized netlist and fails on any of the
following.

.. list-table:: Protection check
   :header-rows: 1
   :widths: 22 78

   * - Rule
     - Fails when
   * - copies
     - a ``tmr_reg`` or synchronizer lacks one of ``copy0`` to ``copy2``, its
       copies differ in size, a register copy holds anything but one flop per
       bit or a synchronizer copy anything but two, or a bit reaches its voter
       from only one or two copies
   * - memory control
     - a flop outside the copies, or the output of a block RAM or LUT RAM,
       reaches through combinational logic a block RAM address, byte enable,
       write enable, chip select, clock enable, output enable or reset, or a
       LUT RAM write address, write enable or read address
   * - resets
     - such a source reaches the reset of a ``tmr_copy`` or ``sync_copy``, or
       the asynchronous reset of any flop
   * - SRAM pins
     - such a source reaches ``sram_a``, ``sram_ce_n``, ``sram_we_n``,
       ``sram_oe_n`` or ``sram_adv_ld_n``
   * - synchronizers
     - a synchronizer flop lies outside a ``sync_copy``, or two chains were
       merged into one flop

Copy outputs, device pins, constants and PLL lock outputs are accepted
sources. A synchronous clear that synthesis folds into the reset pin of a
datapath flop is datapath logic and is not traced. The three chains of a
``fifo_async`` pointer, each carrying one copy of the pointer, count as one
synchronizer. The flow lists the findings that are still open, and a finding
that is not listed, or a listed one that is gone, fails the check. After
routing, a second check confirms that the three copies of every protected bit
and every synchronizer sit in three different region sets.

Single flops
~~~~~~~~~~~~

A few flops between the pins and the protected logic stay single. They are
either registers in the hard I/O cells, of which a pin has exactly one for each
direction, or flops that carry one bit of a SECDED codeword, where an upset
gives a single-bit error that is corrected anyway. Each is listed below with
the effect of an upset in it.

.. list-table:: Single flops at the pins
   :header-rows: 1
   :widths: 22 42 36

   * - Flops
     - Effect of an upset
     - Why single
   * - SRAM address and control registers (``sram_a``, ``sram_ce_n``,
       ``sram_we_n``, one I/O register per pin)
     - one command goes to a wrong address, is dropped, or changes between
       read and write; during a list write a valid codeword can land at a
       wrong address while the intended word keeps an older one, and neither
       is detected
     - a hard I/O cell per pin, loaded every clock from the voted command
       register, so the upset lasts one clock
   * - SRAM write data output (``sram_dq_out``, 72 I/O registers) and the
       three write data stages before it
     - one bit of one written codeword is wrong; every read and the scrubber
       correct it and count it
     - a SECDED codeword bit
   * - SRAM data release registers (``sram_dq_release``, one I/O register
       per pin)
     - one data pin is left undriven during a write, or drives against the
       SRAM for one cycle during a read; either way one bit of one word is
       wrong, and SECDED corrects it
     - a hard I/O cell per pin, so an upset reaches one codeword bit
   * - SRAM read capture (``dq_capture`` in the I/O cells and ``dq_word``,
       72 each)
     - one bit of one read word is wrong; the decoder corrects it and counts
       it, and a word that already held a single error becomes
       uncorrectable, which a frame that uses it treats as such
     - a SECDED codeword bit
   * - input link gearing (``IDDRX2F``, one per lane)
     - one bit of one received symbol is wrong, which gives a code error or
       a wrong byte; a packet that holds the symbol fails its CRC, is counted
       in ``CRC_ERRORS`` and poisons the list or load being received
     - a hard I/O cell per pin
   * - output link gearing (``ODDRX2F``, one per lane and one for the
       forwarded clock)
     - one bit of one sent symbol is wrong, or one forwarded clock cycle is
       distorted; the receiver on the next board drops the packet on its CRC
     - a hard I/O cell per pin
   * - SRAM clock output (``ODDRX1F``)
     - one SRAM clock pulse is lost or distorted, which shifts the SRAM
       pipeline against the controller; a write in progress can store
       another write's valid codeword at its address, and a read in progress
       can return another address's valid codeword, and neither is detected
     - a hard I/O cell per pin; its inputs are constants, so the upset lasts
       one cycle

An upset in the SRAM clock output, or in an address or ``sram_we_n``
register during a list write, can pass undetected. A check code that covers
the word's address would be needed to detect it.

The command behind the address and control registers (``last_cmd_reg``) is
triplicated, so the I/O register is the only single flop between the protected
logic and the pin. The voter sits in the clk_sram path into each I/O register,
which nextpnr times, and not between the register and the pin. ``sram_oe_n``
and ``sram_adv_ld_n`` have no flop. The flag that releases all 72 data pins
two cycles after a write command (``oe_pending``) is triplicated as well,
since an upset in it would let a whole word float during a write or drive the
bus against the SRAM during a read. The QSPI pins are sampled by fabric
flops, not I/O registers, so each pin is sampled by three chains and voted
like any other asynchronous level (``tmr_sync``), and the edge detector
behind them is a ``tmr_reg``.
An upset in a single sample would otherwise add or hide an edge of
``qspi_sck`` and shift a register write to a wrong address or value.

Registered interfaces
~~~~~~~~~~~~~~~~~~~~~

Every interface between units, and every crossing FIFO output, is registered
before the receiving unit decodes it, so no combinational path joins two
units and the routed delays of a crossing end in one register. Where a ready
signal would otherwise pass through a register stage combinationally, a
two-entry skid buffer is used. The control fields of these registers (valid,
ready, address, write enable and sequence number) are ``tmr_reg`` and are
voted at the receiver, because a one-cycle upset of a plain write valid would
store a held edge twice as a valid codeword, and one of a plain ready would
drop an edge or an end-of-piece record. Data fields stay in plain flops.
They are datapath values, which the upset model leaves unprotected, and each
memory's encoder sits at its write port in the receiving unit, so an upset
in a held edge before that port stores a wrong edge as a valid codeword.
Only the control fields decide whether and where a word is stored.

Regions
~~~~~~~

The fabric is divided into column stripes, and stripe ``i`` belongs to region
set ``i mod 3``. Copy 0, 1 and 2 of every ``tmr_reg`` and synchronizer are
placed in sets 0, 1 and 2, so every area of the device holds all three sets
and the routes from the copies to their voter stay short.

SRAM
~~~~

The SRAM holds 1,048,576 codewords. After a device reset the SRAM controller
fills it with zero codewords, which takes about 10.5 ms at one word per cycle,
and writes nothing else until the fill is done. The controller still takes
the words that the input link delivers during the fill and discards them. A
list or glyph load whose header arrives before the fill ends is poisoned and
counted once in ``LISTS_POISONED``, whatever its length, and none of its
words is written. The scrubber walks
the whole SRAM in the background. Its read, correction and write-back form one
locked sequence in the controller's single command queue, so no write can fall
between its read and its write-back. A reset of the sram domain alone does not
repeat the fill.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - Domain
     - Frequency
     - Source
   * - link_rx
     - 100 MHz
     - RX PLL (ULC) from the 200 MHz forwarded clock, 200 MHz edge clock
       divided by CLKDIVF
   * - link_tx
     - 100 MHz
     - TX PLL (LRC) from the 25 MHz ``tx_refclk``, same gearing
   * - sram
     - 100 MHz
     - system PLL (URC) from the 25 MHz ``sys_refclk``, VCO 600 MHz divided
       by 6
   * - engine
     - 75 MHz
     - system PLL, divided by 8
   * - reg
     - 50 MHz
     - system PLL, divided by 12

The system PLL's fourth output gives the SRAM clock, phase-shifted to centre
the read data in the capture window. Every pair of domains is asynchronous,
including those that share a PLL. The QSPI port is oversampled in the reg
domain, so ``qspi_sck`` is a data input.

Each domain has its own reset, asserted asynchronously and released
synchronously by a ``reset_sync``. A domain is in reset during a device reset,
while its PLL is unlocked, and during a reset pulse from ``RESET_CONTROL``.
No port accepts a transfer while the logic behind it is in reset, and a
crossing FIFO is emptied when either side is reset.

.. list-table:: Reset of one domain alone
   :header-rows: 1

   * - Domain
     - What happens
   * - link_rx
     - the list or glyph load being received is poisoned; the link is lost
       (abort cause 1) until lanes align again
   * - link_tx
     - the frame being sent is aborted (cause 6); valid stays clear until
       the next frame start; ``/Q/`` and ``/A/`` are the first columns sent
       after the reset
   * - sram
     - the list or load being written is poisoned, the current frame is
       aborted (cause 4), pending reads are dropped; SRAM contents and the
       glyph library survive
   * - engine
     - the frame, lanes, order queue, merge and list buffer states are reset
       (all buffers free, library invalid); the output link's valid flag
       clears; counters in the engine domain return to zero; the engine's
       view of the input link is kept, except after a loss of the system
       PLL lock
   * - reg
     - the shadow style table, ``FRAME_NUMBER``, ``RUN`` and the register
       port return to reset values; a frame in progress finishes, except
       that a frame still in its style copy loses its style words and is
       aborted by the copy time-out of 512 cycles (cause 5)

Clock domain crossings
~~~~~~~~~~~~~~~~~~~~~~

Every crossing uses one of three structures: a ``fifo_async`` (data with
triplicated Gray pointers), a ``sync_bit`` on a level or toggle, or a
quasi-static value that is stable while a synchronized level says it is valid.
The crossing check of the flow (doc/flow.rst) lists every crossing path of the
routed design and bounds its delay.

.. list-table::
   :header-rows: 1

   * - From
     - To
     - Signals
     - Structure
   * - link_rx
     - sram
     - list and glyph words with tags
     - ``fifo_async``
   * - sram
     - engine
     - buffer requests and completions, read responses
     - ``fifo_async``
   * - engine
     - sram
     - buffer grants, read requests
     - ``fifo_async``
   * - engine
     - link_tx
     - output records
     - ``fifo_async``
   * - engine
     - link_tx
     - valid flag, frame active, input link up
     - ``sync_bit``
   * - link_tx
     - engine
     - link_tx reset or TX PLL unlocked
     - ``sync_bit``
   * - link_tx
     - engine
     - corrected and uncorrectable toggles of the output buffer
     - ``toggle_sync``
   * - link_rx
     - engine
     - PLL lock, alignment
     - ``sync_bit``
   * - link_rx
     - engine
     - alive, CRC error, sequence gap, refusal and header toggles
     - ``toggle_sync``
   * - link_rx, sram
     - engine
     - link_rx or sram domain in reset (record FIFO emptied)
     - ``reset_sync`` and ``tmr_sync``
   * - sram
     - engine
     - header-taken toggle
     - ``toggle_sync``
   * - sram
     - engine
     - sram domain in reset
     - ``sync_bit``
   * - reg
     - engine
     - armed level; frame number, watchdog period and frame time limit
     - ``sync_bit``; quasi-static values
   * - reg
     - engine
     - style words of the copy
     - ``fifo_async``
   * - engine
     - reg
     - copy request and taken, frame done, status levels, counter values
     - ``sync_bit`` on toggles and levels; ``fifo_async`` for counter values
   * - pins
     - reg
     - ``qspi_sck``, ``qspi_cs_n``, ``qspi_io``
     - ``sync_bit`` (oversampled)

Rates and margins
-----------------

.. list-table::
   :header-rows: 1
   :widths: 30 50 20

   * - Figure
     - Derivation
     - Result
   * - Cycles per edge per lane
     - 75 MHz x 8 lanes / 24 M edges/s
     - 25
   * - Output link ceiling
     - 40 M columns/s; a full edge packet is 84 columns for 64 edges, and a
       status and an align column follow every 256 columns:
       40 M x 64 / 84 x 256 / 258
     - 30.2 M edges/s, so 24 M is 79%
   * - Input link ceiling
     - 40 M columns/s, 260 columns for 256 words: 40 M x 8 B x 256 / 260
     - 315 MB/s against 108 MB/s
   * - SRAM usable bandwidth
     - 100 MHz x 8 B x 0.7
     - 560 MB/s
   * - SRAM load
     - 108 MB/s list writes + 300 MB/s reads + under 1 MB/s scrubbing
     - 409 MB/s, 73%
   * - SRAM zero fill
     - 1,048,576 words at 100 MHz
     - 10.5 ms after a device reset
   * - Frame start latency
     - 256 style words through a crossing at about 4 engine cycles each,
       plus the list header fetch and the lane pipelines
     - under 50 us
   * - Drain after the last edge
     - order queue and lane buffer read, output FIFO, one partial packet of
       up to 84 columns
     - under 5 us
   * - Largest frame meeting 14 ms
     - (14 ms - 50 us - 5 us) x 24 M edges/s
     - 334,680 edges
   * - Register port
     - 512 style registers at 8 clocks each in one burst at 10 MHz, plus 14
       clocks of command and address
     - 0.41 ms per full style table

A frame's rate is its edge count divided by the time from the end of its
``FRAME_START`` packet to the end of its last ``EDGES`` packet, both at the
output pins. Its latency is the time from the end of the list's last packet
at the input pins to the end of the frame's last ``EDGES`` packet at the
output pins. The 14 ms bound applies to the latency, which starts when the
list is complete. It assumes that the previous frame has finished, that ``RUN`` was armed in time and that the
frame keeps every lane busy. A frame whose paths are mostly a single
subpath of one or two pieces cannot spread over the lanes and runs slower.

Lane count
~~~~~~~~~~

The engine has eight lane pairs (``LANES = 8`` in ``sarria_top``), which
gives each lane 25 engine cycles per edge at 24 M edges/s, and lane buffers of
1,024 entries (``LANE_BUFFER_DEPTH``). A first build with the lanes as first
written needed 92,497 of the device's 83,640 LUT positions at eight lanes, so
it was built and measured with four. A simulation of the engine domain (no
stalls, output always ready) then gave these rates.

.. list-table::
   :header-rows: 1

   * - Load
     - 4 lanes
     - 8 lanes
   * - cockpit scene repeated to 333,224 edges, 512-entry buffers
     - 15.78 ms, 21.1 M edges/s
     - 11.48 ms, 29.0 M edges/s
   * - the same with 1,024-entry buffers
     - 12.55 ms, 26.6 M edges/s
     -
   * - 200 dotted circles, 20 pixel radius, dash 1 on 11 off
     - 18.4 M edges/s
     - 36.2 M edges/s
   * - dashed subpaths of several pieces
     - 14.2 M edges/s
     - 14.3 M edges/s
   * - eight 40,000-edge paths
     - 67.7 M edges/s
     - 67.7 M edges/s

Four lanes cannot hide the stroker's dash walk on dotted circles (about 16
cycles per edge of a lane pair), and the dashed subpaths of several pieces
were bound by the dash chain at every lane count, because a piece's length
reached the chain only when its stroker took the tail. The chord buffer
(section `Chord buffer and dash chain`_) removes that bound, and the area plan
below finds the room for eight lanes. Built that way, with the range split,
the seven full-length loads of the rate testbench run at 29.1 to 29.8 M
edges/s at the pins, against the output link's ceiling of 30.2 M edges/s
(runs/rate.rst).

While one lane is at the head of the merge, each other lane can park at most
one lane buffer of edges, ``(LANES - 1) x (LANE_BUFFER_DEPTH - 1)``. A single
dashed piece of more than 1,024 edges therefore lets the other lanes run dry,
which the range split of long dashed segments prevents.

Area plan
~~~~~~~~~

The eight-lane design must fit in 75% of the LUT positions (62,700) and 75% of
the flops of the device, because three separated copies of the protected
state and 75 MHz routes need free sites. About 2,100 positions are kept for
the later change to the stroker lanes (a dash phase offset and stroke
alignment, at most a tenth of each stroker lane), so the units share 60,600.

The plan is built bottom-up from the first build's netlist (four lanes,
synthesized whole by the flow of doc/flow.rst). A unit's positions are its
LUT4 cells plus two per CCU2C and four per 16x4 LUT RAM, counted by
hierarchical name, with the flops of its ``tmr_copy`` instances included.
Packing added 6.3% to the sum in the first build and 5.3% in the
eight-lane build, so every budget, which counts after packing, is compared
with the sum before packing times 1.063. Figures are per
instance, and the eight-lane column multiplies the lanes and grows the merge,
dispatch and dash chain.

.. list-table:: First build
   :header-rows: 1

   * - Unit
     - Budget
     - Positions
     - Flops
     - Causes found in the netlist
   * - flattening lane
     - 2,800
     - 3,221
     - 3,413
     - fully pipelined normalizer (1,015 positions, 2,054 flops) for a chord
       rate far below one per cycle; the stack's own encoder, decoder and
       scrubber (434); a triplicated stack write register (162)
   * - stroker lane
     - 2,600
     - 3,579
     - 2,935
     - one-hot 73-state sequencer, triplicated (204 positions, 219 flops);
       the style RAM's own decoder and scrubber (425); triplicated datapath
       values (dash period 138, style 116); datapath around six multipliers
       (2,475)
   * - merge, eight lanes
     - 4,000
     - about 9,400
     - 8,000 projected
     - two complete ``ram72`` per lane buffer (about 930 per lane); order
       queue's own decoder (353); control (380)
   * - fetch, dispatch, dash chain, eight lanes
     - 3,000
     - about 5,900
     - 3,300 projected
     - triplicated wide fetch registers (744), a response buffer in flops
       (445), one LUT-RAM FIFO and dash slot per lane (about 150 each)
   * - SRAM controller
     - 2,500
     - 1,793
     - 2,225
     - within budget
   * - input link
     - 2,300
     - 5,153
     - 2,879
     - crossing FIFO storage in flops (1,217 positions, 1,264 flops); eight
       8b/10b receivers with their own decoders (about 312 each); parser
       (1,011)
   * - output link
     - 2,000
     - 3,944
     - 2,331
     - triplicated wide sender and packer state; the buffer's own decoder
       and scrubber (416); disparity state (171)
   * - register port, frame control, counters, resets
     - 4,000
     - 6,368
     - 5,115
     - eleven triplicated 32-bit health counters with their own incrementers
       (100 to 180 each); shadow table's own decoder and scrubber; wide
       triplicated copies of quasi-static values

At eight lanes the first build sums to about 87,000 positions before packing
and 92,497 after, and to 71,065 flops. The savings below are named and sized
before the RTL changes. Their sizes are estimates, and runs/area_plan.rst sets
the measured figure of every unit beside its budget.

.. list-table:: Savings
   :header-rows: 1

   * - Unit
     - Saving
     - Positions
     - Flops
   * - every unit
     - protection by read port: one corrector per ``ram72`` instance instead
       of a decoder per memory, syndrome-only fast path, one walker
     - 150 to 250 per single memory
     - 100 per memory
   * - merge
     - one eight-bank ``ram72`` for the lane buffers
     - 5,200
     - 2,000
   * - flattening lane
     - normalizer iterated over fewer multiplier stages and fewer pipeline
       registers
     - 500
     - 1,500
   * - stroker lane
     - binary-encoded sequencer state; datapath values held in plain flops
       where they are not control
     - 350
     - 300
   * - input link
     - crossing FIFO storage in LUT RAM; 8b/10b decoders shared between
       lanes at 0.4 symbols per cycle each
     - 1,400
     - 1,200
   * - output link
     - binary state, shared encoder tables, buffer on the read-port scheme
     - 1,000
     - 600
   * - register port, frame control, counters
     - health counters as words of a ``ram72`` with one incrementer
     - 1,100
     - 1,000
   * - fetch and dispatch
     - response buffer in LUT RAM, plain datapath registers
     - 700
     - 600
   * - every unit
     - registered interfaces (section `Registered interfaces`_)
     - plus 300
     - plus 1,700
   * - stroker lanes
     - chord buffer, two encoders and two syndrome checks per lane
     - plus 2,800
     - plus 800

.. list-table:: Plan, eight lanes
   :header-rows: 1

   * - Unit
     - Budget
     - Plan
     - Flop budget
   * - flattening lane, eight
     - 22,400
     - 21,000
     - 14,000
   * - stroker lane, eight, with chord buffers
     - 20,800
     - 26,000
     - 21,000
   * - merge
     - 4,000
     - 3,600
     - 1,800
   * - fetch, dispatch, dash chain
     - 3,000
     - 3,400
     - 2,500
   * - SRAM controller
     - 2,500
     - 1,800
     - 2,300
   * - input link
     - 2,300
     - 3,000
     - 1,700
   * - output link
     - 2,000
     - 2,400
     - 1,700
   * - register port, frame control, counters, resets
     - 4,000
     - 4,800
     - 4,000
   * - sum before packing
     - 61,000
     - 66,000
     - 49,000
   * - after packing, share of the device
     - 75%
     - about 69,300, 83%
     - 59%

The plan does not reach 75% of the LUT positions. It is limited by the
stroker lane, whose datapath around its multipliers is larger than its whole
budget once the chord buffer is added, and by the links, whose eight-lane
receivers and transmitters keep per-lane state. The plan also counted a
saving of 150 to 250 positions on every memory of one bank, which the
rebuilt ``ram72`` does not give (review row W1).

As built (commit 9f47ce4), the eight-lane design packs into 73,452 LUT
positions (87.8%) and 48,561 flops (58.1%), with 180 of 208 block RAMs and
72 of 156 multipliers, after a second round of savings. The plan expected
about 83%. Synthesized without wide-LUT multiplexers, as the flow does so
that the static placer can legalize the design, it takes 74,055 positions
(88.5%).
The flattening lane, the merge and the SRAM controller meet their budgets.
The flops meet theirs and the LUT positions do not, and the 2,100 positions
for the later change are not available. runs/area_plan.rst sets every
unit's figure beside its budget, with the causes.


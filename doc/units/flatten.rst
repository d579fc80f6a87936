Flattening lane
===============

The flattening lane (``flatten_lane``) turns the piece records of one lane
into chord records for its stroker lane. It subdivides quadratic and cubic
segments exactly as the specification, section `Flattening`, describes, and
keeps the right children of the subdivision tree in one SECDED block RAM.
Every chord it sends passes through ``chord_norm``, so each chord record
carries the chord's normal and length (specification, section `Normal and
length`) and the stroker lane needs no normalizer of its own. The lane also
sums the lengths of the chords of dashed pieces for the dash chain. It runs in
the engine domain.

Records
-------

The lane takes one piece record at a time and answers it as follows.

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Piece record
     - Chord records sent
   * - head
     - one head with the flags, style, attribute, sequence number, range
       index and final-range bit; the subpath start point only when the
       piece is the subpath's last
   * - lead-in
     - the last non-zero chord of the whole segment as a lead-in chord, or
       nothing when the segment makes no non-zero chord
   * - segment
     - every non-zero chord, in order
   * - first segment
     - the first non-zero chord as a first chord, or nothing; subdivision
       stops at that chord
   * - tail
     - one tail, carrying the length sum of the piece's chords for a dashed
       piece that is a final range, and zero otherwise

Every lead-in chord, chord and first chord carries ``L``, ``nx`` and ``ny``
in bits 164 to 112. Heads and tails have these bits at zero. Every segment
starts its chords at its own ``P0``. A chord whose two ends are equal is
dropped and the previous end point is kept.

The last piece of a closed subpath also carries the closing line. When its
first segment or tail arrives, and the last segment record of the piece
ended away from the subpath start point, the lane first sends the chord from
that end to the start point, as a closing chord (kind 5) with its own normal
and length. The closing chord comes before the first chord and counts in the
length sum. This follows the bit-exact model, which places the closing chord
in the flattening lane.

A range of a split segment (specification, section `Ranges of long dashed
segments`) is flattened like any piece. The lane copies the range index and
the final-range bit from bits 43:35 and 44 of the piece head into bits 8:0
and 9 of the chord head, and a range before the last sends a tail with a
length sum of zero, so the dash chain counts the segment's length once.

Ports
-----

.. list-table::
   :header-rows: 1
   :widths: 24 8 10 58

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
     - abort: drop the piece, the chords in ``chord_norm`` and the stack,
       return to idle
   * - ``in_valid``, ``in_ready``
     - in, out
     - 1
     - piece record handshake
   * - ``in_rec``
     - in
     - 140
     - piece record (specification, section `Internal records`)
   * - ``out_valid``, ``out_ready``
     - out, in
     - 1
     - chord record handshake
   * - ``out_rec``
     - out
     - 165
     - chord record
   * - ``stack_uncorrectable``
     - out
     - 1
     - one-cycle pulse when a popped stack word is uncorrectable
   * - ``scrub_corrected``
     - out
     - 1
     - one-cycle pulse when the stack scrubber corrects a word
   * - ``scrub_uncorrectable``
     - out
     - 1
     - one-cycle pulse when the stack scrubber finds an uncorrectable word

``in_ready`` is high only while the lane is idle and no record waits at the
output, and never during reset or a flush. ``out_valid`` is low in a flush
cycle and after it, until the next piece produces a record. Both handshakes
transfer a record in every cycle in which valid and ready are high. The lane
also uses ``out_ready`` to refill the output register in the cycle its record
leaves, so ``out_ready`` reaches ``chord_norm``'s step register and should
come from a register or shallow logic.

Subdivision
-----------

A node is held in four point registers (Q12.12) with its depth, and it is
split in place while it is evaluated. In a de Casteljau step each register
``node[k]``, for k from 1 to 3, takes ``mid(node[k-1], node[k])``, so one
midpoint adder per register does all the splitting.

.. list-table::
   :header-rows: 1
   :widths: 14 43 43

   * - State
     - Evaluation (registered results)
     - Step of the node registers
   * - ``EVAL1``
     - sums ``P0 + P2`` and ``P1 + P3``, copies of ``P1`` and ``P2``, rounded
       end point, last point
     - ``node[1..3]`` take ``A``, ``B``, ``C``
   * - ``EVAL2``
     - flatness flags
     - ``node[2..3]`` take ``D``, ``E``
   * - ``EVAL3``
     - the flatness test selects the next state
     - ``node[3]`` takes ``F``

After ``EVAL3`` the registers hold ``(P0, A, D, F)``, the left child of a
cubic node. A quadratic node holds ``(P0, A, C)`` after ``EVAL2``, since its
``C`` is the ``D`` of the same adders, and ``node[3]`` is ignored. A node that
is not flat therefore goes from ``EVAL3`` straight to ``EVAL1`` of its left
child, with the depth incremented. A flat node goes to ``LEAF``, which queues
its chord for ``chord_norm`` and then pops the next node through ``POP`` and
``POP_WAIT``. A line skips ``EVAL3`` and goes to ``LEAF`` at once. The steps
run whether or not the node is flat, because a leaf needs only its end point
and last point, which are taken in ``EVAL1``. The flatness stage uses the
copies of ``P1`` and ``P2``, not the node registers.

Both flatness limits are below 4096, so a second difference of 4096 or more
fails at once and only the low 14 bits of each are kept. The lane then uses
``|u| + |v| = max(|u + v|, |u - v|)`` and tests ``|u + v|`` and ``|u - v|``
against the limit, which needs two 14-bit adders for each pair and no
magnitudes. The test is exact. A node of depth 10 or more is flat whatever
its points. The sums ``P0 + P2`` and ``P1 + P3`` are registered before
``2 P1`` and ``2 P2`` are subtracted, because synthesis otherwise builds each
three-operand sum as a tree of full adders in logic, about 90 positions more
for the lane.

Stack
-----

The stack is one ``ram72`` of 1,024 words (four EBRs), so that its scrubber
writes back through the second port and needs no multiplexer in front of the
encoder. An entry takes up to three consecutive words at addresses ``4 p``,
``4 p + 1`` and ``4 p + 2`` for entry ``p``, and the lane uses the first 64
addresses. Only the right child is stored. Its first point equals the last
point of the flat leaf that is processed just before it is popped, and the
lane takes it from there.

.. list-table:: Stack entry
   :header-rows: 1
   :widths: 14 16 70

   * - Word
     - Bits
     - Content
   * - 0
     - 47:0
     - last point: the parent's ``P3`` (cubic) or ``P2`` (quadratic)
   * - 1
     - 47:0
     - ``C`` (cubic) or ``B`` (quadratic)
   * - 2
     - 47:0
     - ``E`` (cubic only)
   * - 0 to 2
     - 51:48
     - parent depth, read from word 0 only; the popped node's depth is one
       more

A point holds x in bits 47:24 and y in bits 23:0. Bits 63:52 are written as
zero. A quadratic entry has two words, so its pop takes one cycle less than a
cubic one.

The read and write address of the RAM is the voted stack pointer
concatenated with the voted word index (``stack_word_reg``), with no other
logic and no flop of the lane in between. The enables are decoded from the
voted state and node flags. The read enable is high in ``POP``. The write
enable is high in ``EVAL1`` and ``EVAL2`` of a quadratic or cubic node and in
``EVAL3`` of a cubic node, where the word index is 0, 1 and 2.

The write data is the depth and the node's last point (``node[3]`` for a
cubic, ``node[2]`` otherwise). In ``EVAL1``, ``EVAL2`` and ``EVAL3`` this is
the parent's last point, ``C`` (or ``B``) and ``E`` in turn, so these writes
fill the free entry above the stack pointer for every node that is
evaluated. A node that splits keeps the entry by incrementing the pointer in
``EVAL3``. A leaf leaves the pointer alone, and its words are overwritten by
the next node. The push therefore costs no cycle and needs no data register.

A pop decrements the pointer in ``LEAF`` and reads the words back to back in
``POP``. A read is taken only in a cycle with ``rd_ready`` high, and ``POP``
repeats a read that was not taken. ``POP_WAIT`` counts the words in as
``rd_valid`` returns them, in issue order, three cycles after their reads
when no word needs correction and later when one does. A triplicated counter
(``reads_out_reg``) holds the number of reads in flight, and ``LEAF`` waits
until it is zero. A read issued before a flush can then never be counted as
a word of the next pop, however long the RAM stalls it. The popped entry is
written again only in the next ``EVAL1``, after all its words have arrived.

A stack never holds more than 10 entries, because every pushed node has a
depth from 1 to 10 and no two entries share a depth.

Normals and lengths
-------------------

A chord to be sent goes into a request register that holds its kind, its two
end points and their difference, which is subtracted as the chord is queued.
The register also holds the newest non-zero chord of a lead-in segment and is
marked valid only at the end of the segment. ``chord_norm`` takes the chord
when it is idle and the output register is free or its record leaves in the
same cycle. The kind and end points then move into the output register, and
the normal and length follow there as ``chord_norm`` forms them. The next
leaf can fill the request register at once, so subdivision and the normal
unit overlap.

``chord_norm`` forms one chord at a time on one ``MULT18X18D``, in 17 steps
(section `Normal and length` of the specification). Its operands come from
two registers, which take their next values from the multiplier output, the
seed table or the datapath registers, as decoded one step ahead in a
triplicated register (``load_reg``). The multiplier path thus holds no logic.

.. list-table:: Steps of ``chord_norm``
   :header-rows: 1
   :widths: 20 80

   * - Step
     - Work
   * - ``IDLE``
     - take ``|dx|``, ``|dy|``, the signs and the leading one ``e``
   * - ``PREPARE``
     - load ``+-2^(15-e)`` and ``|dx|``
   * - ``SCALE_X``, ``SCALE_Y``
     - form ``ux`` and ``-uy``
   * - ``SQUARE_X``, ``SQUARE_Y``, ``SUM``
     - form ``q`` and ``qh``
   * - ``SEED``
     - read ``RSQRT[q >> 23]``
   * - ``SQUARE_Y0`` to ``NEWTON``
     - one Newton step, giving ``y1``
   * - ``NORMAL_X``, ``NORMAL_Y``
     - form ``nx`` and ``ny``, each written into the output register
   * - ``LENGTH``, ``DENORM``, ``ROUND``
     - form ``L`` and write it into the output register

The length step multiplies ``(qh y1) >> 16`` by ``2^(e+1)`` rather than
shifting ``qh y1`` by ``30 - e``. The two product bits that this drops count
only for ``e`` of 14 and 15, and are added back before rounding. A magnitude
of ``2^15`` or more has its low bit cleared, so that halving the scaled value
truncates toward zero as the specification requires.

A tail waits until the request register is empty, ``chord_norm`` is idle and
the output register is free, so it always follows the piece's last chord. For
the same reason ``chord_norm`` is idle when the next head arrives. The
lengths of the chords of kinds 2 and 5 (chords and the closing chord) are
added into the piece's length sum as they leave ``chord_norm``. The final-range
bit is kept in a triplicated flag with the other piece flags.

Flush, reset and errors
-----------------------

A flush takes effect at the next clock edge. The lane is then idle with an
empty stack, an empty request register and no output pending, and
``chord_norm`` returns to ``IDLE``. A stack read that was issued before the
flush returns while the lane is idle and is ignored, and ``reads_out_reg``
still counts it. The lane can take a new head in the cycle after the flush.

When a popped word is uncorrectable, ``stack_uncorrectable`` pulses and the
lane waits in ``HALT``, taking no record and starting no chord, until a
flush. A corrected word needs no action, because the RAM hands on the
corrected word and writes it back. The stack contents survive a reset and
never need clearing, because every word is written before it is read.

Protected state
---------------

Every register below is a ``tmr_reg``. The node points, their copies, the
sums, chord ends, request register, length sum, output record and every
register of the ``chord_norm`` datapath are datapath registers.

.. list-table::
   :header-rows: 1
   :widths: 28 10 62

   * - Register
     - Bits
     - Content
   * - ``state_reg``
     - 4
     - state
   * - ``stack_pointer_reg``
     - 4
     - number of stack entries, and the entry address
   * - ``stack_word_reg``
     - 2
     - word of the entry being written or read, and words received in
       ``POP_WAIT``
   * - ``depth_reg``
     - 4
     - depth of the current node
   * - ``reads_out_reg``
     - 2
     - stack reads taken and not yet returned
   * - ``role_reg``
     - 2
     - kind of the current segment record
   * - ``node_flag_reg``
     - 6
     - cubic, line, non-zero chord, lead-in chord held, output valid,
       request valid
   * - ``piece_flag_reg``
     - 6
     - dashed, last, closed, segment seen, closing done, final range
   * - ``normal_unit.step_reg``
     - 5
     - step of ``chord_norm``
   * - ``normal_unit.load_reg``
     - 6
     - operand loads of the next step

Together with the bits of the stack's own control the lane holds 59
protected bits in the build below (``check_tmr``).

Throughput
----------

After a segment record is taken, an inner node of the tree costs 3 cycles
and a leaf 10 cycles for a cubic and 8 for a quadratic (3 to evaluate, one to
hand over the chord, then the reads and the words). ``chord_norm`` takes 17
cycles for a chord and starts the next one when the output register frees, so
on curves its period, not the subdivision, sets the rate. The stroker lane
needs at least 100 cycles for the four or more edges of each chord.

.. list-table:: Measured without stalls
   :header-rows: 1
   :widths: 34 22 22 22

   * - Stream
     - Chords
     - Cycles, split in ``SPLIT``
     - Cycles, split in place
   * - case ``curves``
     - 59
     - 1,103 (18.7 per chord)
     - 1,090 (18.5 per chord)
   * - case ``screen_sized``
     - 278
     - 4,832 (17.4 per chord)
     - 4,810 (17.3 per chord)
   * - random curves only, seed 2
     - 1,328,446
     - 23,056,061 (17.36 per chord)
     - 22,958,091 (17.28 per chord)

The cycles cover the whole testbench run, so they include heads, tails and
the lead-in and first segments, whose chords are mostly not sent. The limit
is 20 cycles per chord on curves. With a normal unit of one chord per cycle,
as in the first version of the lane, the first two streams took 15.5 and 14.3
cycles per chord.

Resources and timing
--------------------

The lane is synthesized and placed out of context at 100 MHz, a third above
the engine clock, with the project flow. ``tb/unit/flatten/ooc.sh`` does the
same with other seeds.

.. code-block:: sh

   make ooc OOC_TOP=flatten_lane SEED=1
   make ooc OOC_TOP=flatten_lane SEED=2
   tb/unit/flatten/ooc.sh 1 2 3 4

.. list-table:: Out-of-context result at 100 MHz, seeds 1 and 2
   :header-rows: 1
   :widths: 34 16 12 10 10 18

   * - Lane
     - Positions
     - Flops
     - DP16KD
     - MULT18X18D
     - Fmax (MHz)
   * - split in ``SPLIT``, enables in flags
     - 2,970, 2,970
     - 1,323
     - 4
     - 1
     - 103.1, 111.3
   * - split in place, enables in flags
     - 2,722, 2,680
     - 1,319
     - 4
     - 1
     - 117.7, 106.7
   * - split in place, enables decoded
     - 2,676, 2,676
     - 1,313
     - 4
     - 1
     - 113.1, 111.8

Positions are the ``TRELLIS_COMB`` cells after packing, in which a carry
cell counts as two. Both rows were built with the same ``ram72``. Counted by
hierarchical cell name in the synthesized netlist (LUT4 plus two per CCU2C,
``tb/unit/stroke/area.py``), the lane splits as follows.

.. list-table:: Use by block, synthesized
   :header-rows: 1
   :widths: 40 15 15 15 15

   * - Part
     - Positions before
     - Positions now
     - Flops before
     - Flops now
   * - lane logic and its protected registers
     - 1,847
     - 1,407
     - 925
     - 915
   * - ``chord_norm``, seed table included
     - 569
     - 736
     - 190
     - 190
   * - ``ram72`` (stack)
     - 404
     - 407
     - 208
     - 208
   * - whole lane
     - 2,820
     - 2,550
     - 1,323
     - 1,313

The split of logic between ``chord_norm`` and the lane moves from one build
to the next, because synthesis flattens both, while the total does not.
``chord_norm`` synthesized alone takes 761 positions, of which the seed
table (``stroke_seed_rom``) takes 293.

Splitting in place drops three of the six midpoint adders (``D``, ``E`` and
``F``), and the stack's write data register with its multiplexer, because
the write data is taken from ``last_point``, which the lane forms anyway. An
inner node also costs one cycle less. Decoding the stack enables from the
voted state drops two triplicated flags and their next-state logic.

The seed table stays in logic. A block RAM would have to carry 64+8 SECDED
with scrubbing like every memory, and with four seeds in a word it needs a
syndrome over 72 bits, a corrector and a write-back path, about as large as
the table. No cheaper exact form was found either. Changing any entry by one
changes ``y1`` for some ``q`` of its range, so every entry must be exact.
Near index 32, where the entries step by about 1,000, a linear form over
segments of eight entries still leaves residuals of up to 279 and the best
bipartite form up to 834, so a residual table would cost most of the saving.

The slowest path runs from the outer sums through the flatness adders into
``cubic_flat``, with about 3 ns of logic and 6 ns of routing.

Verification
------------

``tb/unit/flatten/run.py`` builds the Verilator testbench
(``flatten_tb.sv``) and runs it on the model's lane vectors of every case in
``tests/cases`` tagged ``short`` or ``medium`` (``--all`` adds the long ones),
then on random piece streams from ``random_pieces.py``, whose expected chord
records also come from the model. It ends with ``N passed, M failed``.

.. code-block:: sh

   python3 tb/unit/flatten/run.py

Before the lane, the runner tests ``chord_norm`` alone (``norm_tb.sv``) on
about 104,000 chords from ``norm_vectors.py``, whose normals and lengths come
from the model: every vector with both components within 24, vectors around
every power of two up to 65535 with all sign combinations, and random
vectors of every size. It runs them with no gaps and with 40% gaps between
chords.

The runner then checks that every line of ``pieces.hex`` has 35 hex digits
and every line of ``chords.hex`` 42, so vectors in an older record format
fail instead of being read with zero normals. The testbench feeds
``pieces.hex`` with random input stalls and random output back-pressure and
compares every chord record, in order, with ``chords.hex``. In every cycle it
votes the copies of the stack pointer, word index, state and node flags
itself and checks that the RAM's read and write address equal the voted
pointer and word, that the RAM is written exactly in ``EVAL1`` and ``EVAL2``
of a curve and ``EVAL3`` of a cubic, with word 0, 1 and 2, and that it is read
exactly in ``POP``.
It also checks that no head is taken while a chord is inside ``chord_norm``,
and it stops a run after 200 errors. Its controls are plusargs.

.. list-table::
   :header-rows: 1
   :widths: 24 76

   * - Plusarg
     - Effect
   * - ``in_stall``, ``out_stall``
     - percentage of cycles with no record offered or no record taken
   * - ``flush_rate``, ``reset_rate``
     - percentage of pieces cut short by a flush or a reset; after a reset
       the next head is offered in the first cycle
   * - ``inject=single``
     - every seventh cycle, one bit of the top stack entry is flipped,
       stepping through its three words and all 72 bits, and a word is upset
       again only after the lane has rewritten it; the output must not
       change
   * - ``inject=double``
     - two bits of one live word of the top stack entry are flipped once;
       ``stack_uncorrectable`` must pulse once, and the piece is flushed
   * - ``seed``
     - random seed

The runner then compiles the same testbench in Icarus and runs case
``curves`` with resets and flushes. Icarus keeps unknown values, and the
testbench fails on any cycle after reset in which ``in_ready``,
``out_valid`` or an error output is unknown.

The testbench upsets stored words through the upset hook of ``ram72``
(``inject_request`` and its fields), not through the array itself.

The runner also checks its own checks. A copy of one vector file with one
changed digit must fail, a copy of the ``chord_norm`` vectors with one
changed length must fail, a build of the lane with a plain flop between the
voters and the stack address must fail on the address check, and a build
that also writes word 2 of a quadratic entry in ``EVAL3`` must fail on the
enable check. The last one sends the same records, because the word is
never read.

.. list-table:: Last run
   :header-rows: 1
   :widths: 50 50

   * - Run
     - Result
   * - ``chord_norm`` alone, 103,736 chords, with and without gaps
     - all match
   * - 35 short and medium cases
     - all records match
   * - 7 long cases (``--all``): ``dashed_arcs``, ``dashed_lines``,
       ``long_paths`` and the four ``rate_`` cases
     - all records match, 62,872 in ``long_paths``
   * - 7 random streams, with stalls, flushes, resets and upsets
     - all records match; 589,486 single upsets and 584,268 corrected
       reads, all masked; each double upset gives one
       ``stack_uncorrectable``
   * - case ``curves`` in Icarus, with resets and flushes
     - all records match, no unknown control output
   * - changed vector digit, changed ``chord_norm`` length, flop on the
       stack address, write of word 2 of a quadratic
     - all four caught
   * - by hand, on an earlier version of the lane: a tail that does not
       wait for ``chord_norm``, a pop that ignores ``rd_ready``, a dropped
       rounding term for ``e = 14`` in ``chord_norm``
     - caught by the head check, the progress time-out and the
       ``chord_norm`` comparison

No test shows that ``reads_out_reg`` is needed. A lane without it passes,
because no run flushes a pop whose reads the RAM is still holding back for
correction.

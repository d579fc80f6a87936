Murphi model runs
=================

The protocol models were run with ``make -C model/murphi`` on rumur
v2025.02.02-1 (Debian package ``rumur``) and ``cc`` 12.4.0 (Debian 12.4.0-5),
with ``-std=c11 -O2 -mcx16``, ``THREADS=2`` and ``--pack-state off``. The
machine was shared, with a load average of 16 to 22 on its 15 cores. Both
models passed. The piece order model was rebuilt for the chord buffer, the
dash chain that takes a length from the flattening lane, and ranges of long
dashed segments, and the frame handoff model is unchanged.

.. list-table::
   :header-rows: 1

   * - Model
     - Configuration
     - States
     - Rules fired
     - Time
   * - frame handoff
     - ``frames``
     - 3,088,476
     - 34,693,056
     - 96 s
   * - frame handoff
     - ``loads``
     - 4,113,390
     - 44,976,507
     - 135 s
   * - piece order
     - ``b1q2``
     - 66,572
     - 541,646
     - 4 s
   * - piece order
     - ``b2q2s``
     - 456,416
     - 4,193,392
     - 39 s
   * - piece order
     - ``b1q3``
     - 876,156
     - 9,397,976
     - 81 s
   * - piece order
     - ``b2q3``
     - 355,800
     - 3,991,304
     - 38 s
   * - piece order
     - ``b2q3s``
     - 698,220
     - 7,915,052
     - 71 s

The frame handoff times come from ``make -j2``, which ran the two models side
by side. The piece order lines below come from a run of the piece order model
alone.

::

   checking piece_order b1q2
     pass: 66572 states, 541646 rules fired in 4s. (4 s)
   checking piece_order b2q2s
     pass: 456416 states, 4193392 rules fired in 39s. (39 s)
   checking piece_order b1q3
     pass: 876156 states, 9397976 rules fired in 81s. (81 s)
   checking piece_order b2q3
     pass: 355800 states, 3991304 rules fired in 38s. (38 s)
   checking piece_order b2q3s
     pass: 698220 states, 7915052 rules fired in 71s. (71 s)
   piece_order: 233 s for 5 configurations

The whole target took 6 min 38 s with ``-j2``, of which about 3 min went to
rumur and the C compiler. A piece order verifier takes about 35 s to compile,
because rumur writes its state printer for the nested chord buffer records as
very long expressions. ``make -C model/murphi planted`` caught all eight
planted bugs in 2 min 33 s:

::

   planting grant_waiting
     caught: Assertion failed: list written over a list that was never released
   planting glyph_during_frame
     caught: invariant "a glyph load excludes a frame" failed
   planting stroke_without_start
     caught: Assertion failed: pipeline does not drain once dispatch stops
   planting merge_no_stall
     caught: Assertion failed: end record out of step with the order queue
   planting dropped_read_frees
     caught: Assertion failed: lane buffer entry freed twice
   planting range_counted_twice
     caught: Assertion failed: dashed piece stroked without the start position of the uncut subpath
   planting start_before_lengths
     caught: Assertion failed: dashed piece stroked without the start position of the uncut subpath
   planting tail_without_room
     caught: Assertion failed: length taken out of sequence order

The time limit is now applied to each configuration, not to a model's
configurations together, and the target prints each configuration's time.

Cutting the frame handoff model
-------------------------------

The first frame handoff model had every feature in one run, lists of two
words, a two-entry link FIFO, a synchronizer delay on the armed level and on
the input link state at link_tx, free host writes and three liveness
properties. It had explored 40.9 million states after 600 s and was stopped.
The model was then cut in these steps.

.. list-table::
   :header-rows: 1

   * - Step
     - States
   * - lists of one word, one-entry link FIFO, every feature
     - over 21.9 million after 300 s (stopped)
   * - no synchronizer delay on the armed level or at link_tx, host loads the
       set and sets ``RUN`` at once
     - over 9.3 million after 120 s (stopped)
   * - no glyph load, sram reset or link_tx reset, style set follows the
       frame number
     - 1,438,830
   * - a link_rx reset modelled as a loss
     - 498,150
   * - link_tx reset and the observers of a hit frame added
     - 2,030,670
   * - lists of two words (``frames``)
     - 3,088,476

Glyph loads alone multiplied the states by about six. Undefining the observer
of a load between loads and keeping glyph headers out of lists brought that
run to 5,594,640 states. Glyph loads and sram resets together, without
link_tx resets, became ``loads``. One liveness property replaced three,
because rumur proves liveness after the search and took longer than the
search itself.

The first complete model did not catch a planted grant of a waiting buffer
(3,652,020 states, no error). The granted buffer turned into one being
written, so the write check saw nothing wrong, and the waiting list was lost
without a trace. The check that the first word of a list goes only into a
buffer the engine has released was added, and the planted bug was then caught
after 3,746 states.

Cutting the piece order model
-----------------------------

The earlier piece order model handed a finished piece from the flattener to
the stroker whole and exchanged length and start in one step. Its five
configurations had 6,458 to 314,916 states. The rebuilt model sends the
records of a piece one by one through a chord buffer, keeps the dash chain as
queues, and adds first pieces and ranges that report no length. Its first
form did not finish ``b1q2`` in 300 s on two threads, at about 2,000 states
a second. The model was then cut in these steps, each measured on one thread
with ``-O1`` unless the row says otherwise.

.. list-table::
   :header-rows: 1

   * - Step
     - ``b1q2``
     - Other configuration
   * - first form: pieces of up to two chords, a flag for chords without
       edges, the head sent in a clock of its own
     - not finished in 300 s
     -
   * - every chord gives one edge, the head leaves with the piece, one chord a
       piece with a one-entry lane buffer
     - 66,572 states, 12,882,528 rules, 108 s
     -
   * - no choice offered that leads to the state of another choice (a lane
       that holds nothing does not choose to send, the output link stalls
       only an edge, dispatch offers only what a lane takes)
     - 66,572 states, 541,646 rules, 10 s
     -
   * - ``b1q3`` with every feature
     -
     - 2,241,868 states, 469 s
   * - ``b1q3``, the flattening lane waits only before the tail
     -
     - 876,156 states, 186 s
   * - ``b2q3s`` with first pieces and ranges, waits only before the tail
       (two threads, ``-O2``)
     -
     - 7,661,600 states, 811 s
   * - ``b2q3s`` without first pieces and ranges
     -
     - 698,220 states, 177 s

First pieces and ranges multiply the states of ``b1q2`` by about three each,
and positions modulo 2 double them. A chord buffer of one record instead of
two gives 44,172 states, but cannot hold the tail of one piece with the head
of the next, so it was not kept. ``b2q3s`` with every feature runs far past
the limit, so the speculative merge is run with every feature in ``b2q2s``
instead, and ``b2q3s`` keeps the three-entry order queue
that the merge's read past an end record needs. Copying the piece's fields
into the head record, instead of nesting the piece record in it, cut the
generated C from 3.6 MB to 2.4 MB and its compile from 53 s to 34 s.

The drain bound was found by runs with lower bounds. Every configuration
fails with 12 clocks and passes with 16, except ``b2q3s``, which fails with
16 and passes with 18. The bound stays at 24.

Counterexamples and variants
----------------------------

Ten rules of the frame handoff model and seven of the piece order model were
each changed back once, and each change gave the counterexample listed in the
document Protocol models, sections `Frame handoff` and `Piece order`. The
merge rows were found with the earlier piece order model. The planted bugs
``merge_no_stall`` and ``dropped_read_frees`` still fail the rebuilt model,
with the same pieces in their traces (21,373 and 1,658 states). The
rebuilt model was run once more with an abort that keeps the dash chain's
queues and position. It fails after 171 states: a first dashed piece is
dispatched, the abort removes it from the lanes but not from the chain, and
the pipeline does not drain.

One variant takes a dashed piece's length when the stroker lane takes the
tail, as the first build did (review row L3). It was run once against
``b1q3`` and is not part of the make target.

.. list-table::
   :header-rows: 1

   * - Variant
     - States
     - Result
   * - length taken at the stroker lane
     - 1,075,632
     - no safety error, and the cover of consecutive pieces of one dashed
       subpath stroked at the same time is not reached, so the pieces of a
       subpath are stroked one after another

Two choices of the control plane document were run once against the
``loads`` configuration and are not part of the make target.

.. list-table::
   :header-rows: 1

   * - Variant
     - States
     - Result
   * - the write path poisons an open item before it asks for the next one
     - 3,644,376
     - no safety error; the cover of a list cut by a new request is not
       reached, as expected, and rumur skipped the liveness check after it
   * - the sram reset reaches the engine as a level before any later message,
       and no message is taken while it is high
     - 7,247,352
     - no safety error; the two covers that name the reset mark are not
       reached, as expected, and rumur skipped the liveness check after them

Not checked
-----------

Glyph loads and sram resets are not combined with link_tx resets. The reg and
engine domain resets, ``CLEAR``, ``REFUSED``, ``DONE`` and the counters are
not modelled. WITHDRAW decided on the engine side, as the control plane
document describes it, is not modelled. The piece order model has two lanes
and one fault in each run, queues of one entry where the RTL has two, and no
first pieces or ranges in its configurations with a two-entry lane buffer and
a three-entry order queue. Its positions are counts modulo 2, and its
progress is checked by a bounded drain, not by rumur's liveness check. The
RTL's chord buffer and dash chain have not yet been changed to the rules of
the rebuilt model, so no RTL test covers its counterexamples yet.

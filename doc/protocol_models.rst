Protocol models
===============

Two Murphi models in ``model/murphi`` check the protocols whose ordering is
the main job of their blocks. ``frame_handoff.m`` holds the messages between
the input link, the SRAM write path, the engine, the register port and the
output link that hand a display list and a style set to a frame.
``piece_order.m`` holds the piece pipeline from dispatch through the
flattening lanes, chord buffers and stroker lanes, the dash chain and the
merge, cycle by cycle. Both are checked with rumur, and each
rule they fix is listed below as a rule for the RTL.

Running the models
------------------

``make model`` at the top level calls ``make -C model/murphi``, which builds
one verifier for each configuration in ``build/murphi`` and runs them.
``make -C model/murphi deps`` installs the Debian package ``rumur`` when it is
missing. Rumur translates each model to C, which is compiled with
``cc -std=c11 -O2 -mcx16`` and run on four threads (``THREADS``). A
configuration passes only when the verifier exits with zero and prints
``No error found``. Every invariant, assertion and cover must hold, rumur's
stuttering deadlock check is on, and a configuration that runs longer than
300 s (``MODEL_TIME_LIMIT``) fails. The target prints one line of states,
rules and time for each configuration and the total for each model.

``make -C model/murphi planted`` builds eight copies of the models, each with
one bug, and fails unless every copy fails its check.

.. list-table:: Planted bugs
   :header-rows: 1

   * - Name
     - Bug
     - Caught by
   * - ``grant_waiting``
     - the engine may grant a waiting buffer
     - a list written over a list that was never released
   * - ``glyph_during_frame``
     - the engine grants a glyph load during a frame
     - a glyph load excludes a frame
   * - ``stroke_without_start``
     - a stroker lane strokes a dashed piece without taking its start
     - the drain check, because the start is left in the lane's start queue
   * - ``merge_no_stall``
     - the merge's select stage does not stall behind an end record
     - an end record out of step with the order queue
   * - ``dropped_read_frees``
     - the speculative merge frees the entry of a dropped read
     - a lane buffer entry freed twice
   * - ``range_counted_twice``
     - a range before the last of its segment reports its length
     - the start position check of the next dashed piece
   * - ``start_before_lengths``
     - the dash chain hands out a later piece's start without waiting for the
       earlier lengths
     - the start position check
   * - ``tail_without_room``
     - a dashed tail leaves the flattening lane while its length queue is full
     - a length taken out of sequence order

.. list-table:: Results (rumur 2025.02.02, two threads per configuration)
   :header-rows: 1

   * - Model
     - Configuration
     - States
     - Time
   * - frame handoff
     - ``frames``
     - 3,088,476
     - 96 s
   * - frame handoff
     - ``loads``
     - 4,113,390
     - 135 s
   * - piece order
     - ``b1q2``
     - 66,572
     - 4 s
   * - piece order
     - ``b2q2s``
     - 456,416
     - 39 s
   * - piece order
     - ``b1q3``
     - 876,156
     - 81 s
   * - piece order
     - ``b2q3``
     - 355,800
     - 38 s
   * - piece order
     - ``b2q3s``
     - 698,220
     - 71 s

A counterexample is printed in the configuration's log,
``build/murphi/<model>_<configuration>.log``, as the rules fired from the
start state, each followed by the state variables that it changed.

Frame handoff
-------------

The model has one agent for each clock domain. The display computer sends
list headers, words, poison marks and glyph load headers into the link FIFO,
and the input link can be lost and relock at any time. The write path in the
sram domain asks the engine for a buffer or for the library, writes the words
and reports the end. The engine owns the buffer states, the glyph load state
and the frame sequence. The reg domain holds ``RUN``, ``FRAME_NUMBER`` and the
shadow set, and streams the set to the engine on a copy request. The output
link keeps the valid flag. Messages between domains pass through one-entry
FIFOs, in order in each direction, and a message that a state does not expect
stops the check with an error.

.. list-table:: Size
   :header-rows: 1

   * - Item
     - Size
   * - List buffers
     - 3
   * - Frame numbers
     - modulo 3
   * - Style set
     - 2 words; the set follows the frame number, so there are two sets
   * - List
     - 2 words in ``frames``, 1 word in ``loads``
   * - Glyph load
     - 1 word
   * - Link FIFO and each crossing
     - 1 entry

The model checks these properties.

* A list word is written only into a buffer that the engine holds as being
  written, and never over a list that the engine has not released. At most one
  list is being written and at most one waits.
* A frame that ends valid used the style set armed with its frame number, a
  complete list with that frame number, and the copy that the reg domain
  started for it. A host write that reached the shadow set during the copy
  would show up here as a mixed set.
* A frame hit by an input link loss or an sram reset never sends a valid
  trailer, and link_tx never sets the valid flag from a frame hit by its own
  reset. The valid flag is clear while the input link is down.
* No list waits while the input link is down, no glyph load runs during a
  frame, and the library is valid only after a complete load.
* From every state, a state in which the output is valid and the library is
  valid can be reached (a rumur liveness property). The engine is idle at the
  end of every frame on such a path, so the engine can always return to idle.

The state space is too large for one run with every feature, so the model has
two configurations. ``frames`` leaves out glyph loads and sram resets and
``loads`` leaves out link_tx resets. Covers show that each configuration
reaches the races it is meant for: a list completing while the engine takes
another, a copy request meeting a withdrawn ``RUN`` or another armed frame,
the host able to write between two copied words, an input link loss during the
copy, list N cut while frame N+1 is armed, a valid trailer in flight at a
loss or behind a link_tx reset, and an sram reset cutting a list and hitting a
frame.

What the model leaves out
~~~~~~~~~~~~~~~~~~~~~~~~~

* In ``loads`` a list or glyph load of one word cannot be half written.
* Glyph loads and sram resets are never combined with a link_tx reset.
* The display computer sends a glyph load only between lists, so a glyph
  header never cuts a list.
* The engine reads the armed level, and link_tx the input link state, with
  no synchronizer delay. The delay of the copy request and of the trailer in
  its FIFO gives the same races.
* The host loads the shadow set and sets ``RUN`` in one step, because the set
  is idle while ``RUN`` is clear. Writes while ``RUN`` is set are modelled and
  change nothing. ``CLEAR``, ``REFUSED``, ``DONE`` and the counters are not
  modelled.
* The frame's edges, reads and timer are left out. Any frame may abort at any
  time (an uncorrectable error, a sequence mismatch or the frame timer), and
  an sram reset during a frame loses a read response.
* A reset of the reg or engine domain, and a TX PLL unlock apart from a
  link_tx reset, are not modelled. A link_rx reset is modelled as a loss,
  because the items it removes from the FIFO are then never sent.

Rules for the RTL
~~~~~~~~~~~~~~~~~

The model adds these rules to the frame sequencing of the specification.

1. The engine takes the list buffer (it becomes rendering) when it sends the
   copy request, not when the copy ends. A list that completes during the
   copy then becomes the waiting list and cannot drop the one taken.
2. The copy request carries the frame number. The reg domain starts the copy
   only if ``RUN`` is set with that ``FRAME_NUMBER``, and answers with a
   refusal otherwise. On a refusal the engine returns the buffer to waiting,
   or drops it if a newer list waits or the input link is down.
3. Once the copy has started it always runs to its end and clears ``RUN``. An
   abort cause seen during the copy marks the frame, which then sends its
   start record and ends invalid at once.
4. An input link loss turns the buffer being written into a poisoned one. It
   stays held until the write path reports the list's end or the next request
   arrives, because words already in the link FIFO can still be written. A
   grant made while the link is down is poisoned too, and the end of a
   poisoned list frees its buffer. No list waits while the link is down.
5. A new list or glyph request ends the item being written. The engine frees
   a buffer being written or poisoned, and cuts a glyph load (the library is
   invalid), before it answers. The write path sends no end message for an
   item cut by a new header.
6. The engine answers a request in the clock in which it takes it, and an
   sram reset empties both FIFOs between the sram and engine domains at once.
   A reply must never wait outside the FIFO across an sram reset.
7. After an sram reset, the first message from the write path is a reset
   mark. At the mark, the engine frees the buffer being written and cuts the
   glyph load. The engine must not change buffer state on a synchronized
   reset level alone, unless that level is seen before any message sent after
   the reset and no message is taken while it is high.
8. After an sram reset the write path drops words and poison marks until the
   next header.
9. An sram reset during a frame loses a read response, so the fetch must wait
   for every response and let the abort end the frame.
10. link_tx sets the valid flag from a valid trailer only while it sees the
    input link up, and treats the trailer as invalid otherwise.
11. After its own reset, link_tx drops every record up to the next frame
    start, because the cut frame's trailer can still arrive from the engine.
12. A glyph grant makes the library invalid at once. A glyph load that
    completes after a loss leaves the library invalid.

Counterexamples found
~~~~~~~~~~~~~~~~~~~~~

Each row was found by a run of the model with the rule of the first column
changed back, and the last column names the test that the top-level
testbench needs for it.

.. list-table::
   :header-rows: 1
   :widths: 30 40 30

   * - Rule changed back
     - Counterexample
     - Test
   * - buffer taken at the end of the copy (rule 1)
     - list 0 waits in B1, the host arms frame 0 and the copy starts; list 1
       completes in B0 and drops B1, so the frame has no list when the copy
       ends. The same happens when the input link is lost during the copy.
     - complete list N+1 during the style copy of frame N
   * - copy request without frame number (rule 2)
     - the host withdraws between the copy request and its arrival, and the
       reg domain gets a request it cannot answer; if the host also arms
       frame 1, list 0 is rendered valid with frame 1's styles
     - WITHDRAW, and WITHDRAW with a new arm, in the copy request window
   * - loss during the copy ignored (rule 3)
     - the input link is lost during the copy, and the frame ends valid
     - input link loss during the style copy
   * - buffer freed at a loss (rule 4)
     - the write path writes the word already in the link FIFO into the
       buffer that the engine freed at the loss
     - loss while the last word of a list is in the link FIFO
   * - list completes during an outage (rule 4)
     - a list whose words were sent before the loss completes after it and
       waits while the link is down
     - long loss after a list's last word, then relock with no new list
   * - no cut at a new request (rule 5)
     - a list cut by a new header stays being written, so two lists are
       being written
     - ten lists cut by new headers, then a complete one
   * - reply held in a register (rule 6)
     - the engine takes a list request, an sram reset empties the FIFOs, and
       the engine then sends the grant to the restarted write path
     - sram reset in the clocks after a list header
   * - reset seen as a late level (rule 7)
     - after an sram reset the write path asks for and gets B2, and then the
       engine sees the reset and frees B2 while the word is written
     - sram reset, then a list header at once
   * - valid trailer after a loss (rule 10)
     - a frame ends valid, the input link is lost before link_tx takes the
       trailer, and the valid flag is set while the link is down
     - input link loss in the last microseconds of a frame
   * - link_tx reset without resync (rule 11)
     - link_tx is reset during a frame, and the frame's trailer arrives
       outside a frame
     - link_tx reset in mid-frame and at the trailer

Piece order
-----------

The model is one rule for one engine clock, in which every unit reads the
registered state and writes the next state, with no bypass from one unit's
write to another unit's read. The choices made in each clock are whether
dispatch offers a piece (its chord count, whether it is dashed, whether it is
the first piece of its subpath, whether it is a range before the last of its
segment, and its lane), ends the frame or does nothing, whether each
flattening lane sends its next record, and whether the output link takes an
edge. Between clocks an abort can arrive from outside, or an upset can change
the sequence number of one end-of-piece record, once in each run.

Each lane has an input FIFO of one piece, a flattening lane, a chord buffer, a
stroker lane and a lane buffer. The flattening lane takes a piece from its
input FIFO and sends its head into the chord buffer in the same clock, then
its chords and its tail, one record a clock, in the clocks it chooses and
while the chord buffer had room at the start of the clock. The stroker lane
takes one record a clock. After a dashed head it waits for its start
position, which it takes from its lane's start queue in a later clock. Each
chord then writes one edge and the tail writes the end-of-piece record. The
stroker stalls while the lane buffer is full, and takes a new head in the
clock after it wrote the previous piece's end record.

The dash chain is the queue form of the engine data plane document, section
`Dash chain`. Dispatch enters every dashed piece (its lane and whether it is a
first piece) into the chain's order queue in the clock in which it sends the
head, and stalls while that queue is full. Each lane has a start queue and a
length queue of one entry. A dashed tail puts its length into its lane's
length queue as it leaves the flattening lane, and waits at the flattening
lane while that queue is full. The start cursor hands out starts in sequence
order into the lanes' start queues, a first piece's start of zero at once and
a later piece's only when the length cursor has taken every earlier length.
The length cursor takes the lengths in sequence order, only for pieces whose
start has been handed out, and adds them to the running position, which
restarts at every first piece.

A position is a count of lengths modulo 2. Every dashed piece reports a
length of 1, except a range before the last of its segment, which reports 0,
so that the ranges of a segment share its start and its length is counted
once. Dispatch also computes, as an observer, the start of each dashed piece
in the uncut subpath, and the stroker lane checks the start that it receives
against it. Modulo 2 catches every error of one length, which is what a lost,
doubled or early length gives.

The merge has a select stage that reads the order queue head and the next
entry of that lane's buffer, and a check stage that forwards an edge or
compares an end record with the queue head and pops the queue. A mismatch
aborts the frame. An abort empties every unit in one clock, and the next frame
starts from sequence number 0. The merge comes in two forms. In the stalling
merge an entry leaves the lane buffer when the select stage reads it, and the
select stage waits while the check stage holds an end record. The speculative
merge (``SPECULATIVE_MERGE``) is the form of the merge in the engine data
plane document, which the RTL uses. Its select stage reads on past an end
record from an issue pointer, an entry leaves the buffer only when the check
stage takes it, and a read made past an end record carries the old generation
and is dropped.

.. list-table:: Size
   :header-rows: 1

   * - Item
     - Size
   * - Lanes
     - 2
   * - Lane input FIFO
     - 1 piece
   * - Chord buffer
     - 2 records
   * - Lane buffer
     - 1 or 2 entries
   * - Order queue and the dash chain's order queue
     - 2 or 3 entries each
   * - Start queue and length queue of each lane
     - 1 entry each
   * - Piece
     - 0 or 1 chord (up to 2 with a two-entry lane buffer), dashed or not,
       first or not, range before the last or not
   * - Sequence numbers
     - modulo 8
   * - Positions
     - modulo 2

.. list-table:: Configurations
   :header-rows: 1

   * - Name
     - Lane buffer
     - Order queue
     - Chords
     - Merge
     - First pieces and ranges
     - Flattening lane waits
   * - ``b1q2``
     - 1
     - 2
     - 0 or 1
     - stalling
     - yes
     - before every record
   * - ``b2q2s``
     - 2
     - 2
     - 0 to 2
     - speculative
     - yes
     - before every record
   * - ``b1q3``
     - 1
     - 3
     - 0 or 1
     - stalling
     - yes
     - before the tail
   * - ``b2q3``
     - 2
     - 3
     - 0 to 2
     - stalling
     - no
     - before the tail
   * - ``b2q3s``
     - 2
     - 3
     - 0 to 2
     - speculative
     - no
     - before the tail

Where the flattening lane waits only before the tail, it sends its head and
chords as soon as the chord buffer has room. Each configuration holds pieces
that are larger than the chord buffer and pieces larger than the lane buffer.
Sequence numbers are renumbered after every pop of the order queue, so the
piece at the output is always number 0. Every comparison in the design is
between two numbers or with a number plus one, so this merges copies of the
same state and changes nothing else.

The model checks these properties.

* Edges leave in dispatch order, each piece's edges in order, with none lost
  or duplicated, and every end-of-piece record matches the order queue unless
  it was changed by an upset.
* The stroker lane receives each piece's head, chords and tail in order, and
  the pieces of its lane in sequence order.
* A dashed piece is stroked only after it has taken the start that the chain
  handed out for it, and that start equals its start in the uncut subpath.
  Lengths are taken in sequence order, each from the piece it belongs to.
* A lane holds only pieces that have an order queue entry, the queue entries
  are consecutive from the output, and the start cursor never runs behind the
  length cursor.
* After an abort every unit is empty, and the following frames pass every
  check. Each run has one fault, so the states after it show the next frames.
* Deadlock: from every state, with no new piece, every flattening lane sending
  a record in every clock and the output link always ready, the pipeline
  drains. The drain is simulated inside the model and bounded by 24 clocks.
  Every configuration fails with a bound of 12 clocks and passes with 16,
  except ``b2q3s``, which fails with 16 and passes with 18. Rumur's own
  liveness check does not finish the larger configurations in time, so the
  bounded drain replaces it.

Covers show that the runs reach the races that the chord buffer and the dash
chain were built for: a stroker lane stroking a dashed piece that its
flattening lane has not finished, consecutive pieces of one dashed subpath
stroked at the same time in both lanes, a stroker waiting for an earlier
piece's length, a dashed tail waiting for room in its length queue, the start
cursor waiting for room in a start queue, two starts handed out ahead of the
lengths, a range without a length, the chord buffer holding the tail of one
piece and the head of the next, and a piece larger than the chord buffer
waiting on it. The merge covers of the earlier model are kept. A cover that
needs three pieces in flight, or first pieces and ranges, holds trivially in
the configurations without them.

What the model leaves out
~~~~~~~~~~~~~~~~~~~~~~~~~

* Geometry, lead-ins and the positions themselves. A piece is a chord count
  and its flags, and every chord gives exactly one edge, so a chord that
  gives no edge (in a dash gap, or a range's chord outside its positions) is
  not modelled. A range is a piece that reports no length, and the ranges of
  one segment need not follow one another or have the same chord count,
  which allows more orders than dispatch makes.
* More than two lanes, queues of more than one entry where the RTL has two
  (start and length queues), a chord buffer of more than two records, the
  chain's order queue deeper than the order queue, and the clock that the
  RTL's length cursor waits after a length shows up. The piece bound of the
  chord buffer is modelled only as pieces larger than the buffer, which stall
  their flattening lane.
* The chord buffer's read latency and the stalls of its SECDED corrector.
* First pieces and ranges in the configurations with a two-entry lane buffer
  and a three-entry order queue, and a flattening lane that waits before its
  head or its chords in the configurations with a three-entry order queue.
  Both were cut for time (document Murphi model runs, section `Cutting the
  piece order model`).
* Faults other than one external abort or one changed end-of-piece record
  in each run.

Rules for the RTL
~~~~~~~~~~~~~~~~~

1. The queue pop caused by an end-of-piece record is seen by the select stage
   only in the next clock. In the stalling merge the select stage therefore
   takes nothing while the check stage holds an end record, which costs one
   clock per piece. In the speculative merge a dropped read frees nothing,
   the lane's issue pointer returns to its read pointer when the end record is
   taken, and an entry leaves the buffer only when the check stage takes it
   for its own piece.
2. A dashed piece's length enters the dash chain from its tail as the tail
   leaves the flattening lane, and the tail waits there only while the lane's
   length queue is full. The stroker lane never holds a length back.
3. The start cursor hands a first piece its start at once and a later piece
   its start only after the length cursor has taken every earlier length. The
   length cursor takes a length only for a piece whose start has been handed
   out. A stroker lane takes one start for each dashed head, in its own order,
   and strokes no chord of a dashed piece before it has it.
4. A range before the last of its segment reports a length of zero.
5. An abort clears the input FIFOs, flattening lanes, chord buffers, strokers,
   lane buffers, order queue, both merge stages, the dash chain's order queue,
   start and length queues and position, and the sequence counter in the same
   clock.
6. A stroker takes a new piece in the clock after it wrote the previous
   piece's end record, and checks the space in its lane buffer against the
   count at the start of the clock. A flattening lane checks the room in its
   chord buffer against the count at the start of the clock.
7. The check stage takes an end-of-piece record without the output link, and
   holds an edge until the output link takes it.

Counterexamples found
~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 30 40 30

   * - Rule changed back
     - Counterexample
     - Test
   * - select stage without the stall (rule 1), only with a two-entry buffer
       and a three-entry queue
     - piece 0 (one edge) and piece 2 (no edge) go to lane 1, piece 1 (no
       edge) to lane 0. The output link stalls, so lane 1's buffer holds the
       end records of pieces 0 and 2. In the clock that pops piece 0 the
       select stage still sees piece 0 at the head and takes piece 2's end
       record, which then meets piece 1 and aborts the frame
     - stall the output link while one lane's buffer holds the end records
       of two pieces and the other lane holds the piece between them
   * - speculative merge frees the entry of a dropped read (rule 1)
     - pieces 1 and 2 go to the same lane. The read past piece 1's end
       record is dropped but frees piece 2's end record, which is freed again
       when piece 2 ends
     - stall the output link so that the merge reads past an end record,
       and check that the next piece of that lane arrives whole
   * - dashed tail sent while the length queue is full (rule 2)
     - piece 0 (dashed) is still flattening in lane 1. Pieces 1 (a first
       piece) and 2 go to lane 0, and piece 2's tail overwrites piece 1's
       length in lane 0's full length queue. The chain then takes piece 2's
       length for piece 1
     - three dashed pieces, the first of them slow to flatten in one lane and
       the next two in the other, with the second a first piece
   * - later start handed out before the earlier lengths (rule 3)
     - pieces 0 and 1 are dashed pieces of one subpath in lanes 1 and 0.
       Piece 1 gets its start before piece 0's length is added and is
       stroked one length early
     - two dashed pieces of one subpath in different lanes, the first slow to
       flatten
   * - stroker strokes a dashed piece without its start (rule 3)
     - the start of piece 0 stays in its lane's start queue, the start cursor
       can hand out no further start to that lane, and the pipeline does not
       drain
     - a dashed subpath of several pieces in one lane
   * - every range reports its length (rule 4)
     - pieces 0 and 1 are ranges of one dashed segment in lanes 1 and 0.
       Piece 0 reports its length, so piece 1 starts one length late
     - a dashed segment split into ranges over several lanes, with every
       range's start compared with the segment's start (``dash.hex``)
   * - abort keeps the dash chain position (rule 5)
     - an upset aborts a frame after one dashed piece, and the first dashed
       piece of the next frame waits for the chain forever
     - force a sequence mismatch in a dashed frame, then send a dashed frame

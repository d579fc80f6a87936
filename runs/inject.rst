Fault-injection campaign
========================

``make inject BUILD=build/inject`` ran the campaign of the document
Top-level testbench, section `Fault-injection campaign`, on the eight-lane
design. RTL of commit b55ed96, unmodified (SHA-256 of the RTL sources in name
order d1f54a190067a6b1). Tools: Yosys 0.69, Verilator 5.046. The target
synthesized the netlist (about 5 minutes) and ran 78 simulations eight at a
time in 237 s, on a machine that carried other work (load average about 15 on
15 cores); verilation takes 70 to 95 s more when the testbench is out of date.
A run on the working tree half an hour earlier (RTL hash c5308e1d9795558c)
gave the same figures in every table below. The sample and planted-fault
runs were made on that earlier tree.

Flops
-----

``check_tmr.py`` counts on this netlist::

    check_tmr: 582 triplicated registers, 15435 flops in copies (5145 protected bits, 0 of them unused), 33422 plain flops
    check_tmr: 73 triplicated synchronizers, 219 chains of 1104 flops

The campaign upset the same 15,435 register-copy flops and 1,104
synchronizer-copy flops, 16,539 in all, once each, in 26 runs that each start
at a different frame case. Every run matched its run without upsets at the
pins, signature for signature, and every frame matched the model. The repeat
of a run without upsets against its own signature passed.

.. list-table:: Flop upsets by unit
   :header-rows: 1

   * - Unit
     - Injected
     - Masked
     - Failed
   * - ``engine.control``
     - 1,260
     - 1,260
     - 0
   * - ``engine.dash_chain``
     - 219
     - 219
     - 0
   * - ``engine.dispatch``
     - 945
     - 945
     - 0
   * - ``engine.fetch``
     - 468
     - 468
     - 0
   * - ``engine.lane[*].flatten`` (8 lanes)
     - 1,464
     - 1,464
     - 0
   * - ``engine.lane[*].stroke`` (8 lanes)
     - 6,000
     - 6,000
     - 0
   * - ``engine.merge``
     - 1,332
     - 1,332
     - 0
   * - ``engine`` interface registers (``event_reg``, ``offer_reg``,
       ``record_reg``)
     - 264
     - 264
     - 0
   * - ``input_link``
     - 939
     - 939
     - 0
   * - ``output_link``
     - 681
     - 681
     - 0
   * - ``registers``
     - 1,803
     - 1,803
     - 0
   * - ``resets``
     - 30
     - 30
     - 0
   * - ``sram``
     - 1,128
     - 1,128
     - 0
   * - ``tx_down_sync``
     - 6
     - 6
     - 0
   * - Total
     - 16,539
     - 16,539
     - 0

Block RAMs and SRAM
-------------------

Every one of the 22 ``ram72`` instances took bit positions 0 to 71 in words
in use, and one upset each during a corrector stall, a scrub read and a
write-back, 1,650 single-bit upsets in all, in 16 frames of the medium cases.
A read corrected 1,359 of them and the walker 258, writes replaced 11 and
write-backs 22. None was reported uncorrectable or read without a flag, and
every frame matched the model. Twelve primer upsets were needed to bring about
a stall or a write-back.

.. list-table:: Single-bit upsets by RAM
   :header-rows: 1

   * - RAM
     - Upsets
     - Read corrected
     - Scrub corrected
     - Replaced
   * - ``engine.lane[*].flatten.stack`` (8)
     - 600
     - 576
     - 8
     - 16
   * - ``engine.lane[*].stroke.memory`` (8)
     - 600
     - 522
     - 69
     - 9
   * - ``engine.dispatch.lane_queue``
     - 75
     - 73
     - 1
     - 1
   * - ``engine.merge.buffer``
     - 75
     - 73
     - 0
     - 2
   * - ``engine.merge.order_queue``
     - 75
     - 2
     - 72
     - 1
   * - ``engine.control.counters.words``
     - 75
     - 24
     - 50
     - 1
   * - ``registers.shadow.table_ram``
     - 75
     - 22
     - 52
     - 1
   * - ``output_link.core.buffer``
     - 75
     - 67
     - 6
     - 2

"Replaced" counts functional writes and write-backs. The order queue and the
shadow table are read rarely, so the walker corrects most of their words
first.

The SRAM run flipped bit positions 0 to 71 in 72 words of the stored
``many_paths`` list: the frame rendered with every edge, and a second list
with two bits flipped in one word ended invalid with cause 2.

Double upsets
-------------

Each RAM took one double upset in a word in use, and a read met it in every
case. 21 of the 22 runs behaved as the documents require: the 20 RAMs of
frame data ended the frame invalid with cause 2, the counter RAM let the
frame end valid with every edge, and each counted the error and set the
flag. The output link buffer failed::

    output_link.core.buffer    1     1 invalid     0   1567/1567     1  fail
        184.012 us   check failed: UNCORRECTABLE_ERRORS did not count
        185.962 us   check failed: STATUS uncorrectable error not set
        185.962 us   check failed: status pin 2 (uncorrectable error) low

The link_tx core clears the valid bit of the ``FRAME_END`` packet, as its
unit document says, and sends the edge it read, but the error reaches
neither the counters nor ``uncorrectable_seen``. The interface document
counts "uncorrectable words found in any RAM or the SRAM" in
``UNCORRECTABLE_ERRORS``, so the design or the document must change. The
engine also reports that frame as valid in ``STATUS`` and counts it in
``FRAMES_VALID``, which the campaign does not judge. This stays open.

Two results pass but deserve a note. A double upset in the merge lane buffer
let one wrong edge out (415 of 1,567 edges before the abort). The interface
document lets the rasterizer discard the edges of a frame that ends invalid,
so the campaign does not judge them, while the top-level testbench's rule
that an aborted frame sends a prefix of its edges would fail it. A double
upset in the counter RAM lost the frame from ``FRAMES_VALID``, as the word
held that counter.

Run on commit 9f47ce4
---------------------

After the output link's buffer errors were wired to the counters and the
second area round, ``make inject INJECT_JOBS=4`` ran the whole campaign again
on the netlist of commit 9f47ce4 (78 simulations in 416 s, four at a time).
It passed::

    check_tmr: 14826 flops in register copies, 1116 in synchronizer copies
    total                                  15942     15942         0         0
    output_link.core.buffer                 1     1 invalid     0   1567/1567     1  pass
    inject: summary in .../build/inject_final/full/summary.txt; PASS

Every one of the 15,942 triplicated flops was masked, including the 24
copies of the two new toggle synchronizers, every bit 0 to 71 of the 22
``ram72`` instances was corrected, all 22 double upsets behaved as the
documents require, and the SRAM run passed. The output link buffer's double
upset now counts in ``UNCORRECTABLE_ERRORS`` and sets the ``STATUS`` flag
and status pin 2. The engine still counts that frame in ``FRAMES_VALID``,
which the campaign does not judge.

Run on commit 8f30964
---------------------

The SRAM pin registers moved into the I/O cells, the link event toggles now
survive their own domain's reset, ``frame_ctrl`` follows headers between the
link FIFO and the engine in two voted counts, and the stroker lane shares its
cross pair for the mean normal. ``make inject`` (eight at a time) ran the whole
campaign on the netlist of commit 8f30964, 78 simulations in 611 s, and
passed::

    check_tmr: 14919 flops in register copies, 1158 in synchronizer copies
    total                                  16077     16077         0         0
    output_link.core.buffer                 1     1 invalid     0   1567/1567     1  pass
    inject: summary in .../build/inject/full/summary.txt; PASS

Every one of the 16,077 triplicated flops was masked, the new counts and
toggle synchronizers among them, every bit 0 to 71 of the 22 ``ram72``
instances was corrected, all 22 double upsets behaved as the documents
require, and the SRAM run passed. The SRAM pin registers, now in the I/O
cells, are single as before and not upset by the campaign.

On commit 8f17508, which registers link_rx's view of the sram reset, the
whole campaign ran again in 326 s and passed: 16,080 triplicated flops
(14,922 in register copies, 1,158 in synchronizer copies) masked, every
``ram72`` bit corrected, all 22 double upsets and the SRAM run as before.

On commit ce14e2d, with the header counts, the reset views of ``fifo_async``
and link_rx's header decision, the whole campaign ran in 558 s and passed:
16,371 triplicated flops (15,069 in register copies, 1,302 in synchronizer
copies) masked, every ``ram72`` bit corrected, all 22 double upsets and the
SRAM run as before. On commits bc0a973 and 5802f74, which hold losses across
an engine reset, it ran in 483 s and 491 s and passed with 16,407 flops
(15,105 and 1,302). On commit 21990f7, whose input link monitor takes a
reset of its own (``rst_engine_lock``), it ran in 249 s and passed with
16,413 flops (15,105 and 1,308), every ``ram72`` bit corrected, all 22
double upsets and the SRAM run as before.

Planted faults
--------------

With the voter of ``engine.control.buffer_state_reg`` following copy0 alone
(a copy of ``tmr_vote.sv`` in ``build/inject/planted`` that compares ``%m``
with the register's path, given by ``INJECT_PLANT``), ``make inject-sample
BUILD=build/inject INJECT_PLANT=engine.control.buffer_state_reg`` failed and
named four of the six copy0 flops::

    upset not masked: engine.control.buffer_state_reg.copy0.upset_mask[1] (failed, slot 630)
    upset not masked: engine.control.buffer_state_reg.copy0.upset_mask[4] (failed, slot 714)
    upset not masked: engine.control.buffer_state_reg.copy0.upset_mask[5] (failed, slot 966)
    upset not masked: engine.control.buffer_state_reg.copy0.upset_mask[0] (failed, slot 1394)
    planted fault: 4 of its 6 copy0 flops caught, 0 other upsets not masked

Upsets of bits 2 and 3 at their moments left the state unchanged. The split
took 63 runs and 265 s. With a copy of ``ram72.sv`` whose corrector flips
nothing (``INJECT_FLAGS=--plant-corrector``), the block RAM run of the sample
failed in two of its four frames, for example
``frame 1000: 1547 wrong edges, first: edge 0 is ed310017eda000695010,
expected ed310013eda000695010``.

Sample for CI
-------------

``make inject-sample`` upsets 300 flops drawn with seed 1 in eight runs, one
bit of every ``ram72`` instance and the SRAM run. From an empty build folder
with the netlist present it took 2 minutes 25 seconds (verilation 73 s, 20
simulations four at a time) and passed. It needs the netlist of the synthesis
stage, so it belongs after ``synth`` in its CI chain.

.. list-table:: Before and after
   :header-rows: 1

   * - Check
     - Before
     - After
   * - Triplicated flops upset at the pins
     - none
     - 16,539 of 16,539, all masked
   * - ``ram72`` bit positions upset
     - none (unit testbenches only)
     - 72 in each of 22 instances, all corrected
   * - Double upsets in ``ram72`` instances
     - none at the top level
     - 22, one failing (output link buffer not counted) at b55ed96, all
       passing at 9f47ce4
   * - SRAM bit positions
     - bit 13 (single), 13 and 40 (double)
     - 0 to 71, and one double

Cause and fix during bring-up
-----------------------------

The first runs spent more than three minutes each in the SRAM fill, so the
testbench now skips it as the top-level testbench does. The first block RAM
run aimed at the last word written, and the chord buffers and lane queues
read those words in the next cycle, before an upset could land, so the walker
corrected all of them. A run without upsets now records which writes are read
two or more cycles later, and the upsets aim at those. Short frames left
lanes 4 to 7 without stack writes, so the block RAM runs take the medium
cases. The stall and write-back upsets were not reached in the stacks until
primer upsets provoked them. Runs on intermediate states of the tree failed
with cause 3 in the runs without upsets as well, and were repeated on the
settled tree. One frame failed on a QSPI read whose data changed 0.6 ps
before the lower bound of the launch window. The register host compares times
of 1 ps resolution without margin, so the inject testbench now allows 1 ps.
The top-level testbench keeps the same bound and may fail the same way.

What was not checked
--------------------

* Datapath flops, LUT RAM (for example the dash chain's length storage) and
  flop FIFO storage are not upset, as the specification does not protect
  them.
* Each flop is upset once, at one moment of one frame case; masked means
  masked at that moment.
* Upsets during the SRAM fill, resets, link loss and glyph loads, and in
  frames with glyphs, are not part of the campaign.
* The stall, scrub-read and write-back upsets are one of each per RAM.

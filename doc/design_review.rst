Design review
=============

The plan was reviewed before design work by reviewers who had no part in it
and who worked concrete cases through it. A second review later read the plan
and the requirements only. Each row gives the failing case, its severity, the
fix now in the specification, and the test or run that covers it.

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 5 35 10 30 20

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - Long paths. A lane buffer holds 512 edges. With eight 40,000-edge paths,
       one per lane, the seven lanes behind the head lane fill their buffers
       and stall, so the frame runs at about 3 M edges/s and takes about
       106 ms. Sixteen dashed arcs of 2,000 edges give about 4 M edges/s.
     - serious
     - Dispatch cuts subpaths into pieces of at most eight segments, each with
       its lead-in, and a dash chain gives every dashed piece its start
       position. The last piece of a subpath emits its caps or closing join.
     - ``long_paths_short`` at the pins; full-length rate runs open
   * - R2
     - A path that makes no edges (a bare move, a zero-length line with butt
       caps, a tick inside a dash gap) leaves no mark, so the merge reads the
       next path of that lane in its place and later waits forever.
     - serious
     - Every piece ends with an end-of-piece record carrying its sequence
       number. The merge checks it against the order queue.
     - ``empty_pieces``, ``zero_length`` (top-level testbench); merge unit
       testbench
   * - R3
     - The SRAM holds random words at power-up, about 71% of which are
       uncorrectable, so the scrubber flagged nearly every frame.
     - serious
     - The SRAM is filled with zero codewords before the first list. Only an
       uncorrectable word in data the frame uses aborts it.
     - ``startup`` and every case of the top-level testbench (random SRAM
       contents at time zero)
   * - R4
     - The scrubber reads word 37 while a functional write stores word 37, and
       its later write-back restores stale data with a valid code.
     - serious
     - A functional write to the scrub address from the scrub read up to and
       including the write-back cancels the write-back, and only a corrected
       word is written back.
     - ``tb_ram72`` (forced collisions; the test fails with either rule
       removed)
   * - R5
     - QSPI reads at 12.5 MHz. The oversampled port sees SCK 20 to 40 ns late
       and the next bit reaches the pin after the host has sampled.
     - moderate
     - Read data is launched right after the detected sampling edge and SCK is
       limited to 10 MHz.
     - QSPI read window check in every top-level test; ``tb_reg_port``
   * - R6
     - A 50 us loss of the forwarded clock in a 225K-word list loses about 700
       words, yet the list completes and is drawn as valid.
     - serious
     - Lists carry a header with frame number and word count, packets are
       numbered, and a loss, bad CRC, sequence gap or link_rx reset poisons the
       list.
     - ``bad_crc``, ``sequence_gap``, ``clock_stop``, ``loss_last_word``
   * - R7
     - The engine takes waiting list B1 while B0 completes, the write side
       drops B1 and writes the next list into it during rendering.
     - serious
     - The engine domain alone owns the list buffer states, and a rendered
       buffer is never dropped or written.
     - frame-handoff protocol model; ``copy_list_complete``, ``newest_list``
   * - R8
     - A double-bit error on an end-of-piece record, an sram-only reset or a
       zero-sum dash array hangs the engine until a reset.
     - serious
     - An abort flushes the data path, sends an invalid trailer and returns to
       idle without a reset. A zero-sum dash array strokes solid.
     - ``reset_sram``, ``sram_double_upset``, ``dashed_abort``, ``dash_solid``
   * - R9
     - An upset in a plain flop between the stack pointer's voter and the EBR
       address writes a valid codeword over a live entry.
     - serious
     - RAM addresses and write enables come straight from voters, and a
       post-synthesis check traces every EBR address and write enable.
     - ``check_tmr`` in CI; the misses it still finds are listed as open
   * - R10
     - The stroker's style copy needs two EBRs but was counted as one.
     - moderate
     - The estimate is 126 EBRs.
     - synthesis count of the four-lane design (README)
   * - R11
     - The voter, scrubbing and register line cannot fit 3,500 LUTs.
     - moderate
     - About 7,000 LUTs are expected for that line. The real figures are
       recorded.
     - synthesis and unit figures in the README; the real logic is larger
       still

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 5 35 10 30 20

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - S1
     - A 2,000-pixel line dashed 2 on, 2 off is one piece of about 2,000
       edges, more than a lane buffer holds, so the frame falls to about
       5 M edges/s.
     - serious
     - A long dashed segment is split into position ranges of 64 pixels, each
       a piece that strokes only its own on-intervals.
     - ``dashed_lines`` at the pins, 29.34 M edges/s (runs/rate.rst); model
       cut-independence tests with ranges; ``fd_ranges`` and ``range_edges``
       unit cases
   * - S2
     - Styles for frame N+1 are armed, list N+1 never completes, and the host
       writes half of the styles for N+2 when list N+2 completes. The frame
       is drawn with a mixture of two style sets and marked valid.
     - serious
     - Shadow writes are refused while ``RUN`` is set, ``WITHDRAW`` disarms,
       and a frame starts only for a list whose frame number matches
       ``FRAME_NUMBER``.
     - ``frame_match``, ``refused_writes``, ``withdraw``, ``withdraw_race``
   * - S3
     - A link_tx reset in mid-frame loses edges, yet the frame ends valid.
     - serious
     - A link_tx reset or TX PLL unlock aborts the frame (cause 6), and the
       output link keeps valid clear until the next frame start.
     - ``reset_link_tx``, ``link_tx_reset_at_trailer``
   * - S4
     - A scrub write-back meets a functional read of the same word, which then
       returns an undefined word.
     - serious
     - The write-back is postponed while a functional read addresses the same
       word, and the RAM simulation model inverts a word on every collision.
     - ``tb_ram72`` (postpone rule removed makes it fail)
   * - S5
     - Nothing loads the glyph library, which the start-up fill leaves all
       zeros, and glyph calls draw nothing without an error.
     - serious
     - Glyph-load packets on the input link, granted only when no frame
       renders; glyph calls are errors until a load completes; an sram-only
       reset keeps the library.
     - ``glyph_before_load``, ``glyph_load_during_frame``,
       ``reset_sram_list_after``, ``glyphs``
   * - S6
     - A zero-length segment just before a cut gives the next piece a lead-in
       without direction, so its first join depends on the cut.
     - serious
     - The lead-in is the last non-degenerate segment, and the closing
       reference is the first non-degenerate segment.
     - ``zero_length`` case (a repeated point at every cut position), model
       cut-independence test, ``cut_equals_uncut``

Lane count change
-----------------

Eight lane pairs do not fit the device, and the change to four lane pairs was
reviewed in the same way. The reviewer simulated the whole engine domain at 4,
5, 6 and 8 lanes.

.. list-table::
   :header-rows: 1
   :widths: 5 35 10 30 20

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - L1
     - The cockpit scene repeated to 333,224 edges. Its dashed range ring is
       one piece of 1,364 edges, the other three lanes can park only 1,533
       edges behind it, and the frame takes 15.78 ms at 21.1 M edges/s.
     - serious
     - Lane buffers of 1,024 entries, measured at 12.55 ms and
       26.6 M edges/s, and eight lanes with the range split (S1).
     - ``rate_cockpit`` at the pins, 29.74 M edges/s and 11.27 ms
       (runs/rate.rst)
   * - L2
     - 200 dotted circles of 20 pixel radius, 1 pixel wide, dash 1 on 11 off.
       The stroker's dash walk costs about 16 cycles per edge of a lane pair,
       so four lanes give 18.4 M edges/s.
     - serious
     - Eight lane pairs, which give each lane 25 cycles per edge.
     - ``rate_dotted_circles`` at the pins, 29.12 M edges/s (runs/rate.rst)
   * - L3
     - Dashed subpaths of several pieces run at about 14 M edges/s at every
       lane count, because a piece's length reaches the dash chain only when
       its stroker has taken the tail, so the pieces of one subpath are
       stroked one after another.
     - serious
     - A chord buffer in front of each stroker lane, and the dash chain takes
       each length from the flattening lane's output (specification, section
       "Chord buffer and dash chain").
     - ``rate_dashed_subpaths`` at the pins, 29.65 M edges/s (runs/rate.rst);
       piece-order Murphi model
   * - L4
     - Dispatch stopped elaboration for any lane count but eight, and several
       documents stated eight lanes.
     - minor
     - ``LANES`` works from 1 to 8, and the documents state the parameter.
     - engine unit testbench at 8 lanes; a run at 4 lanes was not repeated
       after the eight-lane rebuild

Area revision
-------------

The return to eight lane pairs, protection by read port, the chord buffer and
the registered interfaces were reviewed against the requirements and the
first build's figures.

.. list-table::
   :header-rows: 1
   :widths: 5 35 10 30 20

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - V1
     - The cap of 61,000 positions needs about 31,500 removed. Removing every
       memory's protection entirely would still leave about 74,500 (89%),
       because each memory keeps its encoder and write-back multiplexer, the
       links stay near 4,200 and 3,600 against 2,300 and 2,000, the
       registered interfaces add about 1,700 flops while the flops must fall
       by about 8,300, and the later stroker change may add 2,080. The first
       build's figures are LUT4 before packing, so the gaps are larger.
     - serious
     - A bottom-up area plan per unit from the first build's netlist, with
       every saving named and sized, a flop budget per unit and 2,100
       positions kept for the later change (specification, section "Area
       plan"). It does not reach 75% and says what limits it.
     - runs/area_plan.rst (measured figure beside budget per unit);
       ``make area``
   * - V2
     - Registering the interfaces puts plain flops on control paths. An upset
       that sets the write valid of a lane buffer or chord buffer for one
       cycle stores the held edge twice as a valid codeword, and the
       rasterizer fills a streak. One that clears it drops an edge or an
       end-of-piece record. A netlist check that looks only at block RAM
       ports passes.
     - serious
     - The control fields of every interface register are ``tmr_reg``,
       voted at the receiver (specification, section "Registered
       interfaces"). The netlist check covers every flop that feeds protected
       state.
     - ``check_tmr.py`` on the synthesized netlist (CI); fault-injection
       campaign
   * - V3
     - A scrub read that meets a functional write to the same address returns
       an undefined word, and about 183 of the 255 nonzero syndromes decode
       as uncorrectable. At 3 M lane-buffer writes per second and a 100 ms
       sweep, about three false errors a second would mark frames invalid.
     - serious
     - The walker voids a scrub read that meets a write to the same address
       before its syndrome is known, and a scrub error is counted but never
       invalidates a frame (specification, section "Protection by read
       port").
     - ``tb_ram72`` collision test with the array model returning a
       corrupted word, which fails with the void rule removed
   * - V4
     - An upset in the SRAM address or ``WE#`` output register during a list
       write puts a valid codeword at the wrong address, while the intended
       word keeps an older list's valid codeword, so the fetch reads stale
       geometry without an error.
     - moderate
     - The SRAM address and control pins are driven from a voter of three
       fabric flops, so an upset of one copy is outvoted before the pin
       register samples it. The pin registers stay single (specification,
       section "Single flops").
     - SRAM controller unit test that flips one address copy during a list
       write

A second review of the revised specification, before the RTL changes, found
the rows below.

.. list-table::
   :header-rows: 1
   :widths: 5 35 10 30 20

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - W1
     - Protection by read port saves nothing on a memory of one bank, because
       a syndrome check and a shared corrector replace its decoder. The
       rebuilt ``ram72`` of 512 words measured 467 positions and 163 flops
       against 416 and 222 before, and a two-word chord buffer 775 positions.
       With the saving claimed on about 20 single-bank memories and the
       chord buffers costed at 350 positions each, the plan of 83% becomes
       about 94% of the device.
     - serious
     - The plan is rebased on measured ``ram72`` figures. The single-bank
       cost is cut where it can be (no write-back on a functional read,
       fewer voted bits), and memories whose reads never coincide share an
       instance (stroker style table and chord buffer as two banks).
     - runs/area_plan.rst; ``tb_ram72`` per shape
   * - W2
     - The cubic ``P0 = P2 = (-2048, -2048)``, ``P1 = P3 = (2047, 2047)``
       counts 512 chords, so with the five records of a piece it never fits,
       and the rule as first written let no piece take it, so dispatch would
       stall until the frame timer aborted the frame.
     - moderate
     - A segment whose count plus five is above 512 starts a piece of its
       own (section "Chord buffer and dash chain").
     - the model's piece-bound tests (tests/test_model_units.py) and the
       ``piece_bound`` case of the fetch and dispatch unit testbench
   * - W3
     - The array model inverted the whole word on a read that meets a write,
       which for this code always gives syndrome 0x27 (uncorrectable). A
       missed collision on a scrub read was then only counted, whereas in a
       device about 72 of 255 such words decode as corrected and the walker
       writes a wrong valid codeword back into a word in use.
     - moderate
     - The array model returns a word that decodes as corrected to wrong
       data (three flipped bits whose syndrome is a fourth bit's column), so
       a missed collision writes back a wrong word and a test sees it.
     - ``tb_ram72`` collision test with the void rule removed
   * - W4
     - The unit budgets sum to 61,000, which with the 2,100 kept for the
       later change is 63,100, above the 62,700 of 75%, and the first build
       grew by 6.3% in packing, not 5%.
     - moderate
     - The specification takes every figure after packing, with a ratio of
       1.063, and leaves 60,600 to the units.
     - ``make area``; runs/area_plan.rst
   * - W5
     - An uncorrectable chord buffer word had no reporting path, so the
       stroker would stroke a wrong chord in a frame that ends valid.
     - minor
     - The chord buffer's uncorrectable flag joins the lane's, and abort
       cause 2 names the chord buffer.
     - double-bit errors in every ram72 instance, the stroker lane's chord
       buffer among them, in the fault-injection campaign (runs/inject.rst)

Domain-reset counts
-------------------

Event toggles kept through their own domain's reset, ``/Q/`` first after a
link_tx reset, and the count of lists and loads that never reach the engine
(doc/units/ctrl.rst, section "Poisoned lists") were reviewed from the
documents after the RTL was written.

.. list-table::
   :header-rows: 1
   :widths: 5 35 10 30 20

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - X1
     - List B waits in the word buffer for its grant at an engine reset, is
       asked again and completes, so ``in_sram`` reads -1. At a later sram
       reset with list C's header in the word buffer the rebase adds
       -1 + 1 = 0 and C is not counted. The same holds for ``in_fifo``.
     - minor
     - The counts and their receivers are cleared only by the device reset.
       A third count, ``granted``, follows a taken request until its header
       leaves the word buffer and returns to ``in_sram`` when an engine reset
       ends, because the SRAM controller then asks again.
     - ``lost_list_sram_after_engine_reset``,
       ``lost_list_link_rx_after_engine_reset``
   * - X2
     - A glyph load that the engine refuses is counted in
       ``GLYPH_LOADS_REFUSED`` only, while the counter table said
       ``LISTS_POISONED`` counts loads "poisoned or refused".
     - minor
     - The counter table and the specification say which counter takes a
       load refused by the engine and which one a load refused by the link.
     - ``poison_bad_headers`` (link refusals)
   * - X3
     - An sram reset with ``LIST_DONE`` in the message FIFO, or a link_rx
       reset before the ``/T/`` check of the last packet, poisons a list whose
       last word was written, against "before its last word has been
       written".
     - minor
     - The specification poisons a list whose completion has not reached
       the engine, which is what the design does.
     - ``reset_sram``, ``reset_link_rx``
   * - X4
     - An 84-column packet that starts as ``/Q/`` falls due, followed by a
       ``RESET_CONTROL`` link_tx reset at its last column, puts ``/Q/`` about
       258 columns after the one before, against "at least every 256 columns".
     - minor
     - The interface document bounds one spacing across a link_tx reset at 260
       columns, inside the 340 of the specification, and says that a device
       reset or a TX PLL loss stops status columns.
     - ``status_spacing_tx_reset``
   * - X5
     - An sram reset asserting in the link_rx clock in which a header is
       pushed reaches the refusal and header toggles through different flops
       from the same asynchronous nets, so both or neither can flip, and the
       list is counted twice or not at all.
     - minor
     - ``fifo_async`` takes the other side's reset through a synchronizer,
       so ``push_ready`` and ``rd_valid`` change only at their own clock
       edges unless their own side is reset, and link_rx judges each offered
       header in one voted register that flips either the header or the
       refusal toggle.
     - ``tb_fifo_async`` (handshake changes only at own clock edges, resets
       at sub-cycle offsets), ``tb_link_rx`` (one toggle per offered header
       with resets swept around the push); a simulator with one value per
       signal and edge cannot show the metastable case itself

Top-level testbench
===================

The top-level testbench drives the real pins of ``sarria_top`` with models of
the board: the display computer's input link transmitter and QSPI host, the
SRAM, the three oscillators and the rasterizer's output link receiver. It
compares every edge that leaves the output link with the expected stream of
the bit-exact model, and it checks the link, SRAM and register port protocols
as the interface document states them. The testbench is written from the
specification and the interface document, not from the RTL, so a check that
fails names a disagreement between the two.

Running the testbench
---------------------

Run it from the repository root. ``make sim`` at the top level does the same.

.. code-block:: sh

   make -f tb/top/Makefile

The make file first runs ``tb/top/prepare.py``, which calls
``python3 -m sarria_model run`` for every case tagged ``short``, for the
medium case ``cockpit`` that the long-frame scenarios use and, with
``--method reference``, for ``long_subpath``. The expected streams and the
case manifest ``cases.txt`` go to ``build/tb``. It then verilates
``tb_top`` with its eight lane pairs, runs the self-test of the link models
and starts three simulation runs in parallel. Each run makes a device reset,
goes through the SRAM fill and then runs its share of the tests. The make
file uses three cores on its own.

Every test prints ``PASS name`` or ``FAIL name: reason`` as it ends, and the
failed checks of a test are printed above its result. ``tb/top/summary.py``
adds up the runs and prints ``N passed, M failed`` on the last line. A run
that crashes, times out or prints no summary counts as a failed test, and
make exits non-zero on any failure. The logs are ``build/tb/run_a.log``,
``run_b.log``, ``run_c.log`` and ``selftest.log``.

The SRAM fill takes 10.5 ms of simulated time, which is between two and three
minutes of wall time, while the tests of all three runs together take about
14 ms.
Only ``run_a`` therefore waits out the whole fill, and checks the start-up
behaviour against it. ``run_b`` and ``run_c`` shorten the fill
(``+fast_fill``, section `Board model`_) and carry most of the tests, so the
three runs end at about the same time.

.. list-table:: Runs
   :header-rows: 1
   :widths: 15 85

   * - Run
     - Content
   * - ``selftest``
     - The link transmitter against the receiver and checker: the 8b/10b
       code, the CRC, alignment with skewed lanes, a good frame and five bad
       ones that must be caught.
   * - ``run_a``
     - The whole SRAM fill: ``startup``, ``fill_list``, then
       ``glyph_before_load`` and ``health_counters``.
   * - ``run_b``
     - Shortened fill: ``startup``, ``fill_list_short``, half of the short
       cases, ``stalls``, ``bad_crc``, ``sequence_gap``, ``frame_match``,
       ``refused_writes``, ``withdraw``, ``newest_list``,
       ``crc_count_rx_reset``, ``gap_count_pll_loss``,
       ``buffer_count_tx_reset``, ``poison_at_sram_reset``,
       ``poison_bad_headers``, ``lost_list_sram_after_engine_reset``,
       ``list_after_engine_reset``, ``sram_double_upset``, ``sram_single_upset``, ``dashed_abort``,
       ``sram_reset_at_header``, ``cut_equals_uncut``, ``cut_lists``,
       ``copy_list_complete``, ``withdraw_race``, ``watchdog``,
       ``frame_time_limit``, ``sequence_mismatch``.
   * - ``run_c``
     - Shortened fill: ``startup``, ``fill_list``, the other half of the
       short cases, ``glyph_load_during_frame``, ``clock_stop``,
       ``copy_link_loss``, ``loss_last_word``, ``long_loss_no_list``,
       ``loss_at_frame_end``, the reset scenarios,
       ``link_tx_reset_at_trailer``, ``reset_reg_in_copy``,
       ``tx_pll_loss``, ``sys_pll_loss``, ``status_spacing_tx_reset``,
       ``sram_io_registers``, ``lost_list_link_rx_after_engine_reset`` and,
       last, ``reset_n_undriven``.

The whole target, the build included, took 4 minutes 40 seconds and 5 minutes
31 seconds of wall time in two runs on a shared machine (load average 11 to
18), of which about two minutes are the build of the eight-lane design.
``run_a`` took 160 s and 187 s, ``run_c`` 131 s and 147 s, and ``run_b``
ended at about the same time as ``run_c``. Before the fill was
shortened, the three runs alone took 4 minutes 44 seconds for 74 tests
against 85 now, and the build 1 minute 34 seconds, on the eight-lane RTL of
an hour earlier.
A time-out bounds every frame, and each run has a limit of
simulated time.

You can run the binary yourself with the options below.

.. code-block:: sh

   build/tb/obj/tb_top +manifest=build/tb/cases.txt +scenarios=bad_crc,clock_stop

.. list-table:: Options
   :header-rows: 1
   :widths: 28 72

   * - Option
     - Effect
   * - ``+cases``
     - run the short cases of the manifest
   * - ``+part=N +parts=M``
     - run only the cases whose index is ``N`` modulo ``M``
   * - ``+scenarios=a,b``
     - run the named scenarios in this order
   * - ``+limit_ms=T``
     - fail the running test and stop at ``T`` ms of simulated time
   * - ``+verilator+seed+N``
     - seed of the random packet sizes and stalls
   * - ``+trace_sram``
     - print every SRAM access below the glyph library after a test starts
       its SRAM log
   * - ``+sram_output_hold=T``
     - change the SRAM model's output hold time, for diagnosis only
   * - ``+qspi_half_period=T``
     - change the QSPI clock's half period from 50 ns, for diagnosis only
   * - ``+fast_fill``
     - shorten the SRAM fill to its last 30,000 words
   * - ``+fill_list=short``
     - send a list of four words during the fill in place of ``tiny``

Board model
-----------

Every oscillator has its own offset and a slow sinusoidal wander of 40 ppm
with a period of 3 ms, in a different phase for each. Edge times are computed
as real numbers from the start of the run and rounded to the 1 ps time step,
so the mean frequency is exact and the jitter is under 1 ps.

.. list-table:: Clocks
   :header-rows: 1

   * - Clock
     - Nominal
     - Offset
   * - ``sys_refclk``
     - 25 MHz
     - +120 ppm
   * - ``tx_refclk``
     - 25 MHz
     - -230 ppm
   * - ``rx_clk`` (display computer)
     - 200 MHz forwarded, 400 Mb/s data
     - +310 ppm

A test can stop ``sys_refclk`` or ``tx_refclk``, which then stays low and
starts again with a whole pulse, and the input link's forwarded clock with
its data.

``reset_n`` is held low for 2 us. The input link's clock is stopped from
power-up until 200 us before the SRAM fill ends, because simulating the idle
link through the fill doubles its wall time, and the output link receiver
sleeps from 50 us after reset to the same point and aligns again when it
wakes. The start-up tests use this period to check that the input link is
down without its clock and that a list sent before the fill ends is not
taken.

With ``+fast_fill`` the testbench shortens the fill after the first start-up
checks. It writes the zero codeword into every word of the SRAM model, as the
fill would, and moves the controller's fill address to the last 30,000 words
through the simulation-only upset hook of its triplicated register
(``upset_mask`` of the three copies in ``sram.fill_addr_reg``). The last words
and the end of the fill still take the controller's own path, and the input
link is held off until then, but the fill no longer takes 10.5 ms, so the
start-up timing of a real fill is checked in ``run_a`` only.

Models
------

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - File
     - Model
   * - ``link_code.sv``
     - Package: the 8b/10b encoder of IEEE 802.3 clause 36, the decoder
       built from the encoder's tables with running-disparity checking, the
       CRC-32 of zlib, packet types and ordered sets.
   * - ``link_sender.sv``
     - Input link transmitter. Eight lanes with their own running disparity
       and a skew of 0, 2, 5, 1, 7, 3, 9 and 4 bits, the forwarded clock
       centred in each bit. Packets are queued whole, so an ``/A/`` column
       is placed only between packets and never more than 340 columns after
       the previous one. List and glyph-load headers, random payload sizes,
       pacing of three columns per payload word (106.7 MB/s, under the
       108 MB/s of the requirements), random stalls, a bad CRC in a chosen
       packet, a sequence gap before a chosen packet and a stopped clock.
       For the self-test it can also send a status column as the output
       link does.
   * - ``link_receiver.sv``
     - Output link receiver. Samples ``tx_data`` on both edges of ``tx_clk``,
       aligns each lane on K28.5, deskews the lanes on ``/A/``, decodes with
       running-disparity checking and parses packets. It hands frame starts,
       edges, frame ends and link changes to the checker, and it keeps the
       status columns, the times at which the valid flag rose and fell, and
       for every ``FRAME_END`` the valid flag of the first status column
       after it. It also keeps the widest spacing between ``/Q/`` columns and
       between ``/A/`` columns, in columns, through tolerated errors, and the
       column at which a packet is cut, counted from the last ``/Q/``.
   * - ``sram_device.sv``
     - Pipelined synchronous SRAM of 1M words of 72 bits with random
       contents at time zero, a write log, a count of the commands it takes
       and a task that flips a bit.
   * - ``register_host.sv``
     - QSPI host at 10 MHz, mode 0, all phases on four lines, four dummy
       clocks on reads, read data sampled on the rising edge.
   * - ``edge_checker.sv``
     - Reads the model's edge stream and judges one frame at a time.
   * - ``tb_top.sv``
     - Board, device, test bookkeeping and scenarios.
   * - ``list_header_probe.sv``
     - Bound by module type into ``link_rx_core`` and ``sram_ctrl``. It notes
       when a list header enters the link FIFO and is taken by the SRAM
       controller, when the engine takes a ``LIST_REQ``, when a grant arrives
       and when the link_rx, sram and engine resets assert, so that the
       ``lost_list_*`` scenarios can log where each header was. It reads
       internal signal names and judges nothing.
   * - ``tb_link_selftest.sv``
     - Self-test of the link models.
   * - ``tb_smoke.sv``
     - Smoke test for four-state and netlist simulation.

Checks of the models
~~~~~~~~~~~~~~~~~~~~

The models check the protocols in every test, and any violation fails the
test in which it happens.

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Model
     - Checks
   * - Output link
     - Data on every lane stable at least 0.7 ns on both sides of each
       ``tx_clk`` edge; valid codes and running disparity once aligned; every
       column an ordered set on all lanes, a status column or data; no
       ordered set other than ``/T/`` inside a packet and no data between
       packets; packet length, CRC and sequence; ``/A/`` at most 340 columns
       apart; a ``/Q/`` column at least every 8.5 us; ``/Q/`` followed by
       ``/A/``; ``/Q/`` lanes 4 to 7 zero; edge count and zero padding of
       edge packets; one payload word in frame start and end packets.
   * - SRAM
     - Address, ``CE#``, ``WE#`` setup of 1.5 ns and hold of 0.5 ns at the
       ``sram_clk`` edges that take a command; the same for write data at
       the edge two clocks after the write; ``ADV/LD#`` low on every access.
   * - QSPI host
     - Read data stable for the host's 10 ns setup at each sampling edge,
       seen through 15 ns of output and board delay; each read nibble
       appearing at the pins 40 to 60 ns after the rising edge before it;
       the lines released (pulled up) in the dummy clocks and outside
       transactions.
   * - Frames
     - Every edge in order against the model; ``FRAME_START`` and
       ``FRAME_END`` frame numbers; the ``FRAME_END`` edge count against the
       edges received; valid bit and abort cause; reserved bits zero. For a
       list with an error only the invalid end and cause 7 are checked, as
       the model document says. The edges of an aborted frame must be a
       prefix of the expected stream. A frame that must end valid must also
       pass the rasterizer rule of the interface document: the first status
       column after its ``FRAME_END`` shows the valid flag.

SRAM timing
~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Parameter
     - Value
     - Source
   * - Read data after the command
     - two rising edges of ``sram_clk``
     - interface document
   * - Clock to output
     - 3.2 ns
     - interface document, assumed
   * - Output hold after the next edge
     - 1.0 ns
     - assumed here, a usual figure of pipelined parts
   * - Setup of command and write data
     - 1.5 ns
     - interface document, assumed
   * - Hold of command and write data
     - 0.5 ns
     - assumed here

A read issued at edge ``k`` drives ``sram_dq`` from 3.2 ns after edge ``k+1``
to 1.0 ns after edge ``k+2``, and the bus floats outside that window. A write
issued at edge ``k`` stores the data on ``sram_dq`` at edge ``k+2``, so a read
right behind a write returns the new word.

Figures used by the checks
~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 30 20 50

   * - Figure
     - Value
     - Derivation
   * - SRAM fill
     - 10.5 ms
     - 1,048,576 words at 100 MHz; the tests start 0.1% plus 20 us after
       reset release, since no pin or register shows the end of the fill
   * - End of a ``RESET_CONTROL`` pulse
     - 440 ns
     - after the last rising edge of the write: up to 40 ns to see the edge,
       20 ns to register the write, 16 reg cycles (320 ns), two cycles of
       release in the slowest target domain (40 ns) and 20 ns of margin
   * - Input link loss to valid clear
     - 12.9 us
     - 256 engine cycles for the monitor (3.41 us), 1 us for the crossings,
       then the next status column within 8.5 us
   * - Status column interval
     - 8.5 us
     - interface document, scaled by the slowest ``tx_refclk`` offset
       (230 + 40 ppm)
   * - Frame time-out
     - 0.6 ms, 3 ms
     - short frames, and the 3,622-edge ``cockpit`` frame
   * - PLL lock loss to ``output_invalid``
     - 0.5 us
     - the PLL model drops its lock three reference periods (120 ns) after
       the last edge, and the domain reset is asserted at once. The engine
       sees a link_tx reset through two flops and a voter and registers the
       flag once (40 ns). The rest is margin, since no document gives a
       figure.
   * - PLL restart to a working register port
     - 3 us
     - the PLL model runs after 8 and locks after 32 reference cycles
       (1.28 us), then the resets are released in two cycles
   * - Watchdog expiry
     - from ``WATCHDOG_PERIOD`` x 10 us x (1 - 160 ppm) to that period plus
       9.5 us after ``RUN``
     - the watchdog counts 750 engine cycles per unit from the frame start,
       and the fastest ``sys_refclk`` is 160 ppm high. The start follows
       ``RUN`` by well under 1 us, and the next status column comes within
       8.5 us.
   * - Frame time limit
     - ``FRAME_END`` from ``FRAME_TIME_LIMIT`` x 10 us x (1 - 160 ppm) to
       that limit plus 5 us after ``RUN``
     - the timer counts from the frame start as the watchdog does, and the
       abort, the flush of eight cycles and the ``FRAME_END`` packet take a
       few microseconds
   * - Quiet SRAM in an sram reset
     - 120 to 340 ns after the last rising edge of the write
     - the reset is asserted by 80 ns (40 ns to see the edge, 20 ns to
       register the write, 20 ns to start the pulse), and the pulse lasts
       16 reg cycles from then, so the window is one in which the domain is
       surely in reset

Scenarios
---------

Each short case is one test: the testbench loads the case's glyph library
when it has one (and poisons the library when a case without one calls a
glyph), writes ``CLEAR`` and every nonzero style word through QSPI, writes
``FRAME_NUMBER``, sets ``RUN`` and sends the list. It then judges the frame
and checks ``DONE``, the last-frame-valid bit and the abort cause in
``STATUS``, clears ``DONE``, reads the next status column and
``output_invalid`` for the valid flag, and reads the counters:
``FRAMES_VALID`` or ``FRAMES_ABORTED`` counts the frame,
``LAST_FRAME_EDGES`` matches the edges received and no input link error is
counted. Cases marked ``stall_input`` are sent in packets of at most 32 words
with stalls of up to 400 columns. Every other test starts by withdrawing a
leftover ``RUN``, waiting for the engine to be idle and clearing ``DONE``,
``REFUSED`` and the uncorrectable flag, and it restores ``WATCHDOG_PERIOD``
and ``FRAME_TIME_LIMIT`` when the test before changed them. A test that
watches the valid flag fall first renders a short frame when the flag is
clear.

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Test
     - What it checks
   * - ``startup``
     - ``ID``, reset values of the registers and style table, unmapped
       reads, ``output_invalid`` set and every status pin low, the output
       link aligned with status columns showing valid clear, every counter
       zero and the input link down without its clock, 200 us before the
       fill ends.
   * - ``fill_list``, ``fill_list_short``
     - The input link starts 200 us before the fill ends and ``tiny`` (29
       words, more than the crossing FIFO holds) or a list of its first four
       words (which fits it) is sent 100 us later. After the fill the link is
       up, no uncorrectable error is flagged, the list is not waiting and
       ``LISTS_POISONED`` reads exactly 1, as the specification's section
       `SRAM` requires.
   * - ``stalls_*``
     - Three cases in packets of 1 to 4, 1 to 2 and 200 to 256 words with
       stalls of up to 600, 50 and 1,500 columns.
   * - ``bad_crc``, ``sequence_gap``
     - A list with a bad CRC in its fourth packet, or a gap before it, while
       ``RUN`` is armed for it: no frame, no list waiting, ``LISTS_POISONED``
       and ``CRC_ERRORS`` or ``SEQUENCE_GAPS`` up by one; the list sent again
       renders.
   * - ``clock_stop``
     - Loss of the RX PLL lock. With the valid flag set, a long frame renders
       while the next list is being sent; ``rx_clk`` stops for 20 us after
       two packets of that list. The valid flag clears within 12.9 us,
       ``output_invalid`` rises, the frame ends invalid with cause 1, the
       link comes back without a reset, the cut list never starts a frame
       even when armed, ``LINK_LOSSES`` and ``FRAMES_ABORTED`` count once and
       the list sent again renders with the valid flag set.
   * - ``reset_link_rx``
     - ``RESET_CONTROL`` link_rx during a long frame and a list: the frame
       ends invalid with cause 1, the list is poisoned and the loss counted,
       the valid flag clears within 12.9 us of the end of the reset pulse,
       and no counter is cleared. The input link carries columns through the
       whole reset; 16 ``/I/`` columns and one ``/A/`` after the end of the
       reset, a list follows at once and renders.
   * - ``reset_link_tx``, ``reset_sram``
     - A long frame renders while the next list waits with ``RUN`` armed.
       The reset ends the frame invalid with cause 6 or 4 (for link_tx its
       ``FRAME_END`` may be lost and output link errors are tolerated until
       the link is back); the waiting frame starts right after the reset and
       renders; for link_tx the valid flag never rises between the reset and
       that frame start. No counter is cleared. For sram, the SRAM takes no
       command while the domain is surely in reset.
   * - ``reset_sram_list_after``
     - A list sent as a further sram reset ends renders, with the glyph
       library loaded before both resets.
   * - ``reset_engine``
     - An engine reset during a long frame. A list is sent and the counters
       are read as the reset ends: the eleven event counters read zero and
       ``LAST_FRAME_EDGES`` keeps the last frame's count. The valid flag
       clears in the next status column, ``output_invalid`` rises, the
       library becomes invalid, the cut frame does not end valid, and the
       list renders as the first frame counted since the reset.
   * - ``reset_reg``
     - A reg reset during a long frame, with ``RUN`` armed for another frame,
       ``REFUSED`` set and both timer registers changed: the frame finishes
       valid; ``ID`` reads right after the reset; ``CONTROL``,
       ``FRAME_NUMBER``, the style table, ``WATCHDOG_PERIOD``,
       ``FRAME_TIME_LIMIT``, ``STATUS`` and ``LAST_FRAME_EDGES`` read their
       reset values, and no event counter is cleared.
   * - ``reset_reg_in_copy``
     - A reg reset written right after ``RUN``, while the style copy runs:
       the frame is aborted by the copy time-out (cause 5), and with the
       styles written again the list sent again renders.
   * - ``reset_reg_first_access``
     - A register read starting every 20 ns from 200 to 560 ns after a reg
       reset write either works whole or is ignored whole (the lines stay
       pulled up), and works from 440 ns on.
   * - ``frame_match``
     - Styles armed for frame N; the list of frame N+1 waits and starts
       nothing; the list of frame N replaces it (``LISTS_DROPPED`` up by one)
       and renders.
   * - ``refused_writes``
     - With ``RUN`` set, a style write, a ``FRAME_NUMBER`` write and
       ``CLEAR`` each set ``REFUSED`` and change nothing; a write cut short
       by ``CS#`` is discarded; the armed set then renders unchanged.
   * - ``withdraw``
     - ``WITHDRAW`` clears ``RUN`` without ``REFUSED``; the list then waits
       and starts nothing; styles can be written again and a new ``RUN``
       renders.
   * - ``newest_list``
     - Two complete lists of one frame number before ``RUN``: the newer one
       renders and the older is counted as dropped.
   * - ``cut_equals_uncut``
     - ``long_subpath``, whose subpaths are cut into several pieces, against
       the model's whole-subpath reference output.
   * - ``glyph_before_load``
     - Before any glyph load since power-up, a whole library sent while a
       frame renders is refused and counted, and the library stays invalid;
       ``error_glyph`` then ends invalid with cause 7.
   * - ``glyph_load_during_frame``
     - A glyph load whose directory is all invalid, sent during a long frame
       with the library valid, is refused and counted, the frame ends valid
       and the library stays valid; ``cockpit_short`` then renders its glyph
       calls from the library in place, so the refused load wrote nothing.
   * - ``sram_single_upset``
     - One bit flipped in a stored list word before ``RUN``: the frame
       renders unchanged and ``CORRECTED_ERRORS`` counts.
   * - ``sram_double_upset``
     - Two bits flipped in one stored list word: the frame ends invalid with
       cause 2, ``UNCORRECTABLE_ERRORS`` counts, the ``STATUS`` flag and
       status pin 2 are set, and writing 1 to the flag clears both.
   * - ``health_counters``
     - Status pin 1 and ``STATUS`` bit 3 high while a frame runs and low
       after it; output valid and input link up on ``STATUS``, the pins and
       ``output_invalid``; status pin 3 low before the heartbeat's first
       toggle. A burst write to all twelve counter addresses clears the
       eleven event counters and leaves ``LAST_FRAME_EDGES``.
   * - ``watchdog``
     - ``WATCHDOG_PERIOD`` set to 10 (100 us). Two frames started less than
       a period apart keep the valid flag; the flag then clears one period
       after the last start (figure above), ``output_invalid`` rises,
       ``STATUS`` shows output valid clear and ``WATCHDOG_EXPIRIES`` counts
       one. With the period at zero the next frame sets the flag again and
       it stays set for a period and 20 us.
   * - ``frame_time_limit``
     - ``FRAME_TIME_LIMIT`` set to 5 (50 us) for the ``cockpit`` frame: it
       ends invalid with cause 5 after a prefix of its edges, in the window
       above, ``FRAMES_ABORTED`` counts it and ``LAST_FRAME_EDGES`` holds
       the edges sent. With the limit at zero a frame renders.
   * - ``sequence_mismatch``
     - During a long frame, with at least three entries in the merge's order
       queue, the sequence number of the third is changed through the
       simulation-only injection hook of the queue's ``ram72``: the stored
       codeword is XORed with the codeword of data bit 0, which gives the
       valid codeword of the next sequence number, so no ECC error is seen.
       The frame ends invalid with cause 3, no ECC error is counted, and the
       next frame renders.
   * - ``tx_pll_loss``
     - ``tx_refclk`` stops for 20 us while a long frame renders and the next
       list waits armed: ``output_invalid`` rises within 0.5 us, the frame
       ends invalid with cause 6 or loses its ``FRAME_END`` (output link
       errors are tolerated until the link is back), the waiting frame
       renders after the relock, the valid flag never rises before that
       frame starts, and no input link loss is counted.
   * - ``sys_pll_loss``
     - ``sys_refclk`` stops for 20 us during a long frame, so the sram,
       engine and reg domains are in reset together: ``output_invalid``
       rises and status pins 0 and 1 fall within 0.5 us, the status columns
       show the valid flag clear, and 3 us after the restart every register
       and counter reads its reset value and the input link comes up. A list
       sent then renders at once, so the fill is not repeated, and the cut
       frame does not end valid.
   * - ``crc_count_rx_reset``
     - Twice, so one round finds the link_rx event toggle at 1: a
       ``LIST_START`` packet with a bad CRC adds one to ``CRC_ERRORS`` and
       ``LISTS_POISONED``, then ``RESET_CONTROL`` bit 0 resets link_rx.
       After the link is up again ``CRC_ERRORS`` has not changed and
       ``LINK_LOSSES`` rose by one.
   * - ``gap_count_pll_loss``
     - Twice: a list whose second packet skips a sequence number adds one to
       ``SEQUENCE_GAPS``, then ``rx_clk`` stops for 20 us. After the relock
       ``SEQUENCE_GAPS`` has not changed and ``LINK_LOSSES`` rose by one.
   * - ``buffer_count_tx_reset``
     - Twice: a single upset in one unused word of the output link's buffer
       RAM and a double upset in another, made through the RAM's simulation
       upset hook while the engine is idle, add one to ``CORRECTED_ERRORS``
       and one to ``UNCORRECTABLE_ERRORS`` (the double upset is undone once
       counted); a link_tx reset then changes neither.
   * - ``poison_at_sram_reset``
     - With ``RUN`` clear, a control list of 20 words completes. Then eight
       lists of 10 to 30 words in one ``LIST_START`` packet each, whose last
       column arrives from 0.4 us before to 0.1 us after the end of an sram
       reset pulse: each list that does not complete raises
       ``LISTS_POISONED`` by exactly one, and one that completes does not.
   * - ``poison_bad_headers``
     - ``LIST_START`` headers with the marker 0x4D, a length of 0, a length
       of 262,144 and bit 48 set, and ``GLYPH_START`` headers for 10 words at
       library word 262,140 and for 0 words, each with five payload words:
       nothing opens and ``LISTS_POISONED`` rises by exactly one for each.
   * - ``lost_list_sram_after_engine_reset``
     - With ``RUN`` clear, 32 trials. Each writes an engine reset while the
       header of a list B enters the link FIFO (16 trials, header 100 ns
       after the write's last rising edge) or waits in the SRAM controller
       for its grant (16 trials, 170 ns before that edge). B's header and
       its 11 words go in one ``LIST_START`` packet. B must then wait. An sram
       reset is written next with a list C of 10 to 30 words in one
       ``LIST_START`` packet, whose header column leaves the pins 200 to
       50 ns before the write's last rising edge, in steps of 10 ns. C either
       completes, with ``LISTS_DROPPED`` up by one and ``LISTS_POISONED``
       unchanged, or does not, with ``LISTS_POISONED`` up by exactly one and
       ``LISTS_DROPPED`` unchanged, and a list waits. Both counters are read
       after the engine reset and again after the sram reset. The scenario
       starts after a random wait of up to 100 us, so the seed changes the
       phase of the system clock against ``rx_clk``, and it ends with an
       engine reset with the link idle.
   * - ``list_after_engine_reset``
     - With ``RUN`` clear and styles loaded, 64 rounds. Each writes an
       engine reset alone and sends one ``LIST_START`` packet with a header
       and one or two words, or in every fourth round a ``GLYPH_START`` load
       of one or two words, whose header column leaves the pins 290 to
       315 ns after the write's last rising edge, so that it enters the link
       FIFO just after the reset ends.
       The write moves by 10 ns a round against the link's alive toggle, so
       the rounds cover its whole period of 640 ns. 10 us later ``STATUS``
       must show the list waiting (the library valid after a load) and the
       input link up, status pin 0 must be high, and ``LISTS_POISONED`` and
       ``LINK_LOSSES`` must be zero. Probes in ``frame_ctrl`` time each
       completion against the first alive toggle after the reset, and at
       least 16 rounds, two of them loads, must complete first. The last
       list is then rendered as an empty frame.
   * - ``lost_list_link_rx_after_engine_reset``
     - The same with a link_rx reset in place of the sram reset. C's header
       leaves the pins 135 to 97.5 ns before the last rising edge, in steps
       of 2.5 ns, so it has passed the link's header check when the reset
       asserts. The link comes back after 16 ``/I/`` and one ``/A/``. The
       counters follow the same rule, and no list waits afterwards, because
       the link loss drops the waiting list without counting it.
   * - ``status_spacing_tx_reset``
     - A frame of 400 vertical lines of width 40 streams ``EDGES`` packets
       while ``RESET_CONTROL`` bit 1 resets link_tx 90 to 168 columns after
       a ``/Q/``, measured at the pins where the packet is cut, eight times.
       No two ``/Q/`` columns and no two ``/A/`` columns are more than 340
       columns apart across the reset.
   * - ``sram_io_registers``
     - An ``io_cell_probe`` bound into every ``OFS1P3DX``, ``OFS1P3BX``,
       ``IFS1P3DX`` and ``BB`` enters the cell into a table, with no instance
       names. During a glyph load and two frames, every ``sram_a``,
       ``sram_ce_n`` and ``sram_we_n`` pin equals the Q of an output
       register, every ``sram_dq`` pad has a BB whose T and I follow the Q of
       output registers, and every ``sram_dq`` bit is the D of an
       ``IFS1P3DX``, 1 ns after every rising edge of ``sram_clk``. Every pin
       must also change at least once.
   * - ``reset_n_undriven``
     - The pull of ``reset_n`` is read from ``constraints/pins.csv`` and the
       LPF, which must agree, and modelled on the pin; the host releases its
       driver. The device is then in reset: ``output_invalid`` is high, the
       status pins read 0000, the register port does not answer, no SRAM
       command is issued and no frame or valid flag appears. With
       ``reset_n`` driven again the device fills the SRAM (shortened) and
       works. It runs last in ``run_c``.

Resets of one domain
~~~~~~~~~~~~~~~~~~~~

Every domain has its own reset test in mid-traffic. The first access after
the reset is made as early as the pins allow it, and the table says how
close to the first cycle that is.

.. list-table::
   :header-rows: 1
   :widths: 16 34 50

   * - Domain
     - Traffic when the reset hits
     - First access after it
   * - link_rx
     - a long frame renders and a list is halfway through the input link
     - the link carries columns in every cycle of the reset; the list
       follows 16 ``/I/`` and one ``/A/`` after the end of the pulse, which
       is as soon as the lanes can align (``reset_link_rx``)
   * - link_tx
     - a long frame is on the output link and the next frame waits armed
     - the lanes keep sending idles through the reset; the first record is
       the waiting frame's ``FRAME_START``, about 21 us after the reset,
       because the engine starts no frame while the reset is reported and
       then copies the styles first (``reset_link_tx``,
       ``link_tx_reset_at_trailer``)
   * - sram
     - a long frame reads its list and the next list waits
     - a list header reaches the sram side in the clocks around the end of
       the pulse, in four trials 400 ns apart (``sram_reset_at_header``), and
       a list sent as the pulse ends (``reset_sram_list_after``)
   * - engine
     - a long frame renders
     - a list sent and a counter read started as the pulse ends; the read
       reaches the engine about 2 us later, after the QSPI address phase
       (``reset_engine``)
   * - reg
     - a long frame renders, ``RUN`` is armed, or the style copy runs
     - a register read started in each reg cycle from 200 to 560 ns after
       the write, across the end of the pulse (``reset_reg_first_access``)

The protocol models list counterexamples that need a top-level test, and
each has one below.

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Test
     - Counterexample and check
   * - ``copy_list_complete``
     - List N+1 completes during the style copy of frame N, sent 0, 3 and
       6 us after ``RUN``: frame N renders, list N+1 then waits and renders
       when armed, nothing is dropped.
   * - ``copy_link_loss``
     - The input link is lost 0, 1 and 2 us after ``RUN``: either no frame
       starts or it ends invalid with cause 1, and no list waits afterwards.
   * - ``withdraw_race``
     - ``WITHDRAW`` right behind ``RUN``, and in two of the four trials
       followed by other styles armed for frame N+1: a frame that starts is
       frame N with exactly frame N's edges.
   * - ``loss_last_word``
     - The clock stops 0, 100 and 200 ns after the last column of a list:
       no list waits while the link is down, and after relock ``RUN`` starts
       nothing until the list is sent again.
   * - ``long_loss_no_list``
     - A 100 us loss after a list has completed: the same checks.
   * - ``cut_lists``
     - Ten lists cut by new headers, then a complete list: it renders and
       ``LISTS_POISONED`` counts ten.
   * - ``sram_reset_at_header``
     - An sram reset that ends from 1.2 us before to 0 us before the list
       header leaves the testbench: the list, sent again if it was lost,
       renders.
   * - ``reset_sram_list_after``
     - A list header right after an sram reset, as above.
   * - ``loss_at_frame_end``
     - The clock stops at four points up to the end of a frame: the valid
       flag never rises while the link is down, and the frame ends valid
       before the loss or invalid with cause 1.
   * - ``link_tx_reset_at_trailer``
     - A link_tx reset as the last edges of a frame leave, at three points:
       no frame end or edge arrives outside a frame, and the next frame
       renders.
   * - ``dashed_abort``
     - A dashed frame aborted by an uncorrectable list word, then another
       dashed frame, which must render. This reaches the piece-order
       counterexample (the dash chain position kept across an abort) with an
       abort of cause 2 in place of the sequence mismatch, which the pins
       cannot force (``sequence_mismatch`` forces one through a hook, in an
       undashed frame).

Results on the current RTL
--------------------------

``make sim`` on the RTL of commit 21990f7 gave 96 passed and 0 failed
(self-test 11, run_a 4, run_b 43 and run_c 38, cases and scenarios). The
figures below come from its logs. In ``list_after_engine_reset`` 24 of the
64 completions, 7 of them loads, reached the engine before the first alive
toggle after the reset.

.. list-table:: Figures measured in the run
   :header-rows: 1
   :widths: 40 25 35

   * - Figure
     - Measured
     - Bound
   * - watchdog, valid flag clear after ``RUN``
     - 101.13 us
     - 99.98 to 109.5 us
   * - time limit, ``FRAME_END`` after ``RUN``
     - 53.39 us, after 780 edges
     - 49.99 to 55 us
   * - TX PLL, ``output_invalid`` after ``tx_refclk`` stops
     - 140 ns
     - 0.5 us
   * - system PLL, ``output_invalid`` after ``sys_refclk`` stops
     - 110 ns
     - 0.5 us
   * - waiting frame start after a link_tx or sram reset
     - 20.9 us, 21.0 us
     - not bounded
   * - waiting frame start after the TX PLL relocks
     - 22.3 us
     - not bounded

Each check that these tests added was seen to fail on a copy of the RTL with
one bug planted for it: the watchdog not clearing the valid flag, the frame
timer not aborting, the merge's sequence compare removed, a refused glyph load
written anyway, ``LAST_FRAME_EDGES`` kept through a reg reset, the engine
reset not following the system PLL lock, the link_tx reset not following the
TX PLL lock, status pins 0 and 1 swapped, counter clears dropped, and the
counter RAM not zeroed by a reset. The rasterizer rule fails the self-test's
frame whose next status column shows the valid flag clear
(``invalid_status_caught``).

Earlier runs failed for causes that are now fixed. The SRAM model first
returned read data without the output delay and flight that the I/O budget
assumes, so the controller, which captures read data at the fourth edge after
the command, saw the next word; the model now adds the budget's 6.5 ns
(``board_delay``). Frames aborted before they rendered reported the previous
frame's edge count, frames started while an sram reset was still reported,
and a list granted just after an engine reset was taken for one cut by a link
loss; the RTL was fixed for each. The testbench itself was fixed where it
sent too few idles to realign after a link_rx reset, where it corrupted a
glyph library that a case needed, and where its QSPI read window did not
follow the clock offset of the board model.

Simulator notes
---------------

Verilator needs a few constructs that are not the usual testbench style.

* ``wait (condition)`` is avoided. Verilator evaluates such conditions in
  every evaluation of the model, which slowed the whole simulation, so the
  register host, the checker and the test steps hand requests over with
  events.
* Each scenario runs in its own ``initial`` process. Verilator inlines every
  task into its caller, and one process holding all scenarios gave a C++
  function that the compiler could not build in half an hour.
* The SRAM model's delayed processes only toggle strobes, and an event
  process drives the data bus. Logic that reads a variable written after a
  delay is evaluated again at every timed event of the simulation, and the
  72-bit bus resolution then took 40% of the run time.
* Two ``always`` blocks that write the same variable at different times did
  not work, so the SRAM bus driver is one block.
* The register host sees the pins through a continuous assignment with a
  delay. A forked process per change of an inout port did not converge.

Four-state and netlist smoke test
---------------------------------

``tb_smoke.sv`` resets the device, watches the control outputs
(``output_invalid``, ``status``, the SRAM address and control pins and clock,
the output link and the QSPI lines) for unknown values from 20 us after
reset for 30 us, reads two registers through QSPI and checks the output
link's status columns. ``+case=NAME`` also runs one case without glyphs
after the SRAM fill. The link and SRAM models, the register host and the
checker compile and run under Icarus 13 as well as Verilator, and the link
self-test passes under both.

.. code-block:: sh

   make -f tb/top/Makefile smoke-icarus NETLIST="build/flow/sarria_top.netlist.v CELLS"
   make -f tb/top/Makefile smoke-verilator

``smoke-verilator`` passes on the RTL (six checks). ``smoke-icarus`` fails on
the RTL because Icarus does not accept the named assignment patterns
(``'{lane: ..., count: ...}``) in ``rtl/engine/dispatch.sv`` and
``rtl/engine/lane_merge.sv``. For the release run you need:

* the Verilog netlist of the flow with the ECP5 cell models of Yosys
  (``cells_sim.v``), and the models of ``tb/ecp5`` for the PLL and I/O cells
  that the netlist keeps, passed as ``NETLIST``;
* for a frame on the netlist (``SMOKE_ARGS=+case=joins``), a netlist
  synthesized with a short SRAM fill (the ``FILL_WORDS`` parameter of
  ``sram_ctrl``), because 10.5 ms of a gate-level netlist takes hours in
  Icarus; the testbench then needs the fill time as an option as well.

What is not covered
-------------------

* ``stall_output`` in ``case.json`` cannot be applied: the output link has
  no flow control pin, so the rasterizer cannot hold it. The piece-order
  counterexample that needs a stalled output link is reachable only in a
  unit testbench.
* The sequence mismatch is forced through a simulation hook in the order
  queue, not from the pins, and only in an undashed frame. Upsets in block
  RAMs and triplicated flops are left to the fault-injection campaign
  (section `Fault-injection campaign`_); this testbench flips SRAM bits only.
* The heartbeat (status pin 3) toggles every 2^24 engine cycles, 224 ms,
  which no run reaches, so only its low level before the first toggle is
  checked.
* Only the watchdog's first expiry is checked. Whether it counts again in
  every further period without a frame start is neither specified nor
  checked.
* ``run_b`` and ``run_c`` shorten the SRAM fill through a hook, so the
  start-up timing against a whole fill is checked in ``run_a`` only.
* The first access after a link_tx, sram or engine reset comes some cycles
  after the reset, as the table of section `Resets of one domain`_ gives it,
  because the pins reach these domains only through a link or a crossing.
* Coverage is not collected.

Full-length rate runs
---------------------

The rate testbench ``tb/rate/tb_rate.sv`` measures the edge rate and the
latency at the pins on frames of full length. It has its own top module around
``sarria_top`` and takes the board models of the top-level testbench by file:
the same oscillators with their offsets and wander, the input link sender, the
output link receiver, the SRAM model and the QSPI host. Every clock runs at its
frequency with the board model's offset, the SRAM scrubber runs as it does in
operation, and the next list arrives over the input link while the measured
frame renders. The runs are too long for CI.

Run them from the repository root. ``make rate`` runs every load, one
simulation per load on ``RATE_JOBS`` cores (6 by default), and prints a table
at the end. You can also run single loads.

.. code-block:: sh

   make rate
   make -f tb/rate/Makefile -j 2 dashed_lines rate_cockpit

``tb/rate/prepare.py`` first writes the model's edge stream of each load
(``python3 -m sarria_model run``) and its simulation arguments to
``build/rate``. The logs are ``build/rate/<load>.log``, each line led by the
wall time of the run in seconds, and ``tb/rate/summary.py`` makes the table
from them. A load without a log, a result line or a pass counts as failed,
and make then exits non-zero.

A run simulates 60 to 100 us per second of wall time (4,600 to 7,400 engine
cycles per second), much the same in the fill as in the frame, because the
link and SRAM models work at the bit and clock level. A load therefore takes
2 to 6.5 minutes and ``make rate`` 6.5 to 7.5 minutes on six cores, of which
the build is under a minute.

Sequence of a run
~~~~~~~~~~~~~~~~~

#. Device reset and the whole SRAM zero fill. Nothing before the measured
   frame is shortened in the RTL: the frame starts after the fill, which is
   simulated in full. As in the top-level testbench, the input link's clock
   is stopped until 200 us before the fill ends.
#. The glyph library, when the load has one.
#. ``CLEAR`` and the load's styles, ``FRAME_TIME_LIMIT`` set to 8000 (80 ms)
   so that a slow frame runs to its end and is measured rather than aborted,
   ``FRAME_NUMBER`` and ``RUN``.
#. The list, in packets of 256 words. Each packet is followed by idles so
   that the words arrive at 108 MB/s on average at the fastest ``rx_clk`` of
   the board model (+350 ppm), which is 2.964 columns per word.
#. Straight behind it, the next list with the next frame number: the load's
   own list body repeated to about 189,000 words, which is 14 ms of list
   traffic at the same pace. Its words are written into the SRAM for the
   whole frame. It is never rendered.
#. The frame on the output link, compared edge by edge with the model.

Figures
~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Figure
     - Definition
   * - list complete
     - end of the last column (``/T/``) of the list's last packet at
       ``rx_data``
   * - frame start
     - end of the ``FRAME_START`` packet at ``tx_data``, as the receiver model
       decodes it
   * - last edge
     - end of the ``EDGES`` packet that carries the frame's last edge at
       ``tx_data``; the rasterizer can use an edge only once its packet's CRC
       has arrived
   * - rate
     - edges of the frame / (last edge - frame start)
   * - latency
     - last edge - list complete

The rate window starts at the frame start because the specification's
largest frame, (14 ms - 50 us - 5 us) x 24 M edges/s, gives the style copy
and the list header fetch their own 50 us before it. The latency includes
everything from the list's arrival at the pins, its path through the input
link and the SRAM, and the style copy.

A load passes when every edge equals the model's, ``FRAME_END`` is valid and
counts the edges received, ``DONE`` and last frame valid are set,
``LAST_FRAME_EDGES`` matches, no poisoned list, CRC error, sequence gap, link
loss, corrected or uncorrectable error is counted, no model reports a
protocol error, at least one SRAM scrub read is made and list words are
written into the SRAM at 90% of 108 MB/s or more while the frame is active,
the rate is at least 24 M edges/s and the latency at most 14 ms.

The testbench also counts, in every engine cycle of the frame, the handshakes
between the engine's units and the states of the SRAM controller, and prints
them as shares of the frame's cycles. These lines show which unit holds a slow
frame back.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Line item
     - Counted in ``engine_top`` (``sram_ctrl`` for the SRAM)
   * - records sent, held by the output link
     - ``tx_rec_valid`` with ``tx_rec_ready``, and without it
   * - merge empty, with a lane buffer full
     - ``edge_valid`` low, and low while some lane writes into a full lane
       buffer (the merge waits on the head lane)
   * - fetch empty, dispatch blocked
     - ``ev_valid`` low, and ``ev_valid`` without ``ev_ready``
   * - SRAM read request waiting
     - ``rd_req_valid`` without ``rd_req_ready``
   * - every lane busy
     - every lane either holds a piece record that its flattening lane has
       not taken or has no room for one
   * - per lane: piece waiting, chord waiting, tail held, lane buffer full,
       edges
     - per lane and cycle: piece record not taken, chord record not taken by
       the stroker, dashed tail held by the dash chain, write into a full lane
       buffer, write into the lane buffer
   * - waiting for the dash start
     - ``dash_req_valid`` without ``dash_start_valid``
   * - pieces, lane buffer writes
     - piece records and lane buffer writes of each lane over the frame
   * - input link, SRAM
     - list packets sent during the frame, and list writes, reads and scrub
       reads of the controller while the frame is active

The line items read signals inside ``engine_top`` and ``sram_ctrl`` by
hierarchical name, so the testbench must be updated when those are renamed.

Loads
~~~~~

.. list-table::
   :header-rows: 1
   :widths: 24 60 16

   * - Case
     - Content
     - Edges
   * - ``rate_cockpit``
     - the ``cockpit`` scene, 92 copies and the largest paths of another
       that fit, up to the specification's largest frame of 334,680 edges
     - 334,664
   * - ``rate_dotted_circles``
     - 200 closed circles of 20 pixel radius, 1 pixel wide, round caps, dash
       1 on 11 off
     - 35,200
   * - ``dashed_lines``
     - eight lines of 2,000 pixels dashed 2 on 2 off
     - 16,000
   * - ``rate_dashed_arcs``
     - 60 dashed range rings and arcs of 40 to 400 pixel radius in three
       patterns
     - 107,521
   * - ``rate_dashed_subpaths``
     - 160 dashed wavy subpaths of 40 segments (five pieces each) with lines
       and quadratics in three patterns
     - 107,011
   * - ``long_paths``
     - eight paths of about 40,000 edges
     - 319,960
   * - ``dashed_arcs``
     - sixteen dashed arcs of about 2,000 edges
     - 31,504

``scripts/gen_rate_cases.py`` writes the ``rate_`` cases, and
``scripts/gen_cases.py`` the others. The results and their causes are kept in
the run record of the rate runs.

Fault-injection campaign
------------------------

The campaign upsets every triplicated flop of the synthesized netlist once,
and every bit position of a word in use in every ``ram72`` instance and in the
SRAM, while the engine renders frames, and it requires that the output does
not change. Its testbench ``tb/inject/tb_inject.sv`` drives ``sarria_top``
with the board models of ``tb/top`` and judges every frame with the same
checker against the bit-exact model. ``scripts/inject.py`` reads the
netlist, builds the testbench in Verilator, runs the simulations and adds up
the results.

.. code-block:: sh

   make inject BUILD=build/inject       # the whole campaign, eight runs at a time
   make inject-sample                   # 300 flops and one bit of every RAM
   make inject-sample INJECT_PLANT=engine.control.buffer_state_reg
   make inject-sample INJECT_FLAGS=--plant-corrector

Both targets depend on ``netlist``, so they synthesize first when the netlist
is out of date. ``INJECT_JOBS`` (8) and ``INJECT_SAMPLE_JOBS`` (4) set the
simulations run at a time, and ``INJECT_SAMPLE`` and ``INJECT_SEED`` the
sample. The results go to ``build/inject/full/summary.txt`` (or
``sample/``), one log per simulation run next to it, and
``build/inject/copies.csv`` maps every netlist copy to its RTL path. The
script exits non-zero when an upset is not masked, a frame fails or a part of
the campaign cannot run.

The last two commands plant a fault to show that the campaign catches it.
``INJECT_PLANT`` builds the testbench with a copy of ``tmr_vote.sv`` in
``build/inject/planted`` in which the named register's voter follows copy0
alone, and adds that copy's flops to the sample. ``--plant-corrector`` takes
a copy of ``ram72.sv`` whose corrector flips nothing. Both runs must fail.

Every run starts with a device reset and then skips most of the SRAM fill:
the SRAM model is cleared to zero codewords, as the fill leaves it, and the
fill address of all three copies of ``fill_addr_reg`` is moved to 64 words
before the end through their upset hooks. A flop run then takes 5 to 20 s
instead of more than three minutes.

Flops
~~~~~

The script lists the flops with the enumeration of ``check_tmr.py``: every
``tmr_copy`` and ``sync_copy`` instance of the netlist and every
``TRELLIS_FF`` in it. Each flop is mapped to the bit of the copy's
``upset_mask`` that its ``Q`` net holds in the copy's ``state`` (in
``meta_async_reg`` and ``second`` for a synchronizer copy, whose mask covers
both stages). The script also runs ``check_tmr.py`` and stops when its counts
of flops in register and synchronizer copies differ from its own. The netlist
names are the RTL hierarchy, so ``engine.merge.buffer.multiword.word_reg.copy1``
is upset through ``tb_inject.dut.engine.merge.buffer.multiword.word_reg.copy1.upset_mask``.
The include ``build/inject/gen/upset_table.svh`` holds one such reference for
every copy, and the build fails when a copy of the netlist has no RTL
counterpart.

The flops are shuffled with a fixed seed and dealt into one run per frame
case. Each run starts its frame sequence at a case of its own, so the upsets
meet every case, and upsets one flop in every slot of four engine cycles
(53 ns). A slot is longer than a cycle of the slowest clock (reg, 20 ns), and
``tmr_reg`` writes ``d`` into every copy in every cycle, so each upset lasts
one cycle and never overlaps another. A run spreads its flops over at least
1,600 slots, about one short frame, and renders one more frame after the last
upset.

Each run is compared with a run of the same frames without upsets, edge for
edge and cycle for cycle. The testbench folds every change of the output pins
into a 64-bit signature: the output link lanes at both edges of ``tx_clk``,
the SRAM address, control and data lines at each edge of ``sram_clk``, and
``status``, ``output_invalid`` and the QSPI lines with their time. It
compares the signature every 32 slots with the one the run without upsets
recorded, and stops at the first difference. Every frame is also judged
against the model and the registers as in the top-level testbench, and every
upset must have been taken by its copy, which clears the mask, by the next
slot.

A run that fails names the slot of its first difference. Its upsets after
that slot go to a new run, and those up to it are split into up to eight runs,
until single upsets remain. Upsets that fail together but pass in every
smaller run are reported as such. A repeat of one run without upsets against
its own signature shows that the comparison is exact.

Block RAMs
~~~~~~~~~~

``tb/inject/ram_injector.sv`` is bound into every ``ram72`` instance. It
follows the instance's ports and walker (``state``, ``phase``,
``scrub_void``, ``scrub_bank``, ``scrub_addr``) and drives its injection hook.
The script checks that the bound instances are the 22 ``ram72`` instances of
the netlist.

An upset only counts as in use when a read takes the word before a write
replaces it. A first run without upsets therefore records, for every write to
every instance, whether a read takes the word two or more edges later. A read
at the next edge sees the array before an upset placed after the write lands,
so such words cannot be reached. The upset runs aim at the words of the
recorded writes, which keeps their meaning across the stalls that
corrections cause, because a writer is never stalled.

The single-bit run places bit positions 0 to 71, each once, into such words
of every instance, at least four cycles apart, and three more upsets: one
while the shared corrector stalls the reader (``rd_ready`` low), one into the
walker's word while its scrub read is in flight, and one into the walker's
word while it waits to be written back. When no stall or write-back comes
within 2,000 cycles, a primer upset brings one about, in a word in use for a
stall and three words ahead of the walker for a write-back. Each upset is
followed until a read or the walker reports it corrected, a write replaces the
word or the write-back rewrites it. A single upset that is reported
uncorrectable, or read without a flag, fails, and so does any frame that
differs from the model.

The double upset runs take one RAM each. Two bits of a word in use are
flipped in the first frame that writes one, and the frame and the next are
judged as the documents require.

.. list-table:: Expected result of a double upset that a read meets
   :header-rows: 1
   :widths: 30 70

   * - RAM
     - Result
   * - subdivision stacks, stroker lane memories, dispatch lane queues, lane
       buffers, order queue, shadow style table
     - the frame ends invalid with cause 2; its edges are not judged, since
       the rasterizer discards them
   * - counter RAM (``engine.control.counters.words``)
     - the frame ends valid with every edge; the counter in the word may be
       lost
   * - output link buffer (``output_link.core.buffer``)
     - the frame's ``FRAME_END`` has the valid bit clear; the frame counters
       are not judged, because they count the frame as the engine ended it,
       before the output link reads the word

In every case ``UNCORRECTABLE_ERRORS`` must count, and the ``STATUS`` flag
and status pin 2 must be set. A double upset that no read meets leaves the
frame valid with every edge.

SRAM
~~~~

Bit positions 0 to 71 are flipped in 72 different words of the stored
``many_paths`` list before ``RUN``. The frame must render with every edge,
and ``CORRECTED_ERRORS`` must rise by at least 72. A second list then has two
bits of one word flipped and must end invalid with cause 2.

Frames
~~~~~~

The flop runs take the short cases without list errors or glyphs, and the
four medium cases ``curves_large``, ``degenerate_large``, ``screen_sized``
and ``long_subpath_large``. The block RAM runs take the medium cases alone,
because the short ones leave lanes 4 to 7 idle and their stacks unwritten.

.. list-table:: Figures of the campaign
   :header-rows: 1
   :widths: 45 20 35

   * - Figure
     - Value
     - Reason
   * - Slot
     - 4 engine cycles
     - longer than one cycle of every clock
   * - Signature comparison
     - every 32 slots
     - locates the first difference within 1.7 us
   * - Least span of a flop run
     - 1,600 slots
     - about one short frame
   * - Runs at a time
     - 8 (``make inject``), 4 (sample)
     - at most eight cores
   * - Wait for a stall, scrub read or write-back
     - 60,000 cycles
     - after that the upset is reported as not reached
   * - Frames of a block RAM run
     - at most 45
     - about 7 ms of simulated time

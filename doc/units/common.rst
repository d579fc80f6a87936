Building blocks
===============

The blocks in ``rtl/common`` carry the protection scheme of the whole design.
Control state sits in triplicated registers, block RAMs hold SECDED codewords
and scrub themselves, and every clock crossing goes through one of the
synchronizers or the dual-clock FIFO described here. Use these blocks rather
than writing your own, so that the post-synthesis checks find every protected
bit under the names they expect.

Every module is written in SystemVerilog 2017, one module per file, and passes
``verilator --lint-only -Wall``. The files also compile in Icarus Verilog
(``-g2012``), which is why constant tables are flat vectors rather than packed
arrays.

Read the files with ``read_slang`` and the ``--best-effort-hierarchy`` option.
Without that option ``read_slang`` flattens the design as it reads it, the
``keep_hierarchy`` attribute of ``tmr_copy`` is lost, and synthesis merges the
three copies into one flop. The unit synthesis check fails in that case (a
``tmr_reg`` of 8 bits comes out as 8 flops with no copy modules).

Triplicated registers
---------------------

``tmr_reg`` holds ``WIDTH`` bits in three ``tmr_copy`` instances named
``copy0``, ``copy1`` and ``copy2``, and drives ``q`` with their bitwise
majority. Every cycle all three copies load ``d``, so an upset in one copy is
outvoted at once and overwritten at the next edge. Feed ``d`` from logic that
uses ``q``, never from a copy.

.. list-table:: ``tmr_reg`` and ``tmr_copy``
   :header-rows: 1
   :widths: 14 8 12 66

   * - Port
     - Dir
     - Width
     - Function
   * - ``clk``
     - in
     - 1
     - clock
   * - ``rst``
     - in
     - 1
     - reset, asynchronous assert and synchronous release (from ``reset_sync``)
   * - ``d``
     - in
     - ``WIDTH``
     - next state
   * - ``q``
     - out
     - ``WIDTH``
     - voted value (``tmr_reg``) or the copy's own value (``tmr_copy``)

The parameters are ``WIDTH`` (default 1) and ``RESET`` (reset value, default
zero). ``tmr_copy`` resets asynchronously, which maps to the asynchronous
set/reset mode of ``TRELLIS_FF``. The module carries ``keep_hierarchy`` and its
flop ``state`` carries ``keep``. ``tmr_vote`` is the voter on its own, with
inputs ``a``, ``b``, ``c`` and output ``q``. Use it where the three copies must
be handled one by one, as in ``fifo_async``.

Upsets in simulation
~~~~~~~~~~~~~~~~~~~~

Every ``tmr_copy`` and ``sync_copy`` has a simulation-only variable
``upset_mask``, declared under ```ifndef SYNTHESIS``, so synthesis sees none
of it. When a testbench writes a nonzero value to
``<register>.copy<n>.upset_mask``, the copy loads its next value with the
masked bits inverted at the next rising edge of ``clk``, as if the upset had
struck just after that edge, and the mask returns to zero at the same edge.
The next edge after that reloads the copy from ``d``, so a register whose
``d`` is computed from its voted ``q`` is repaired one cycle later. A reset
that is asserted at that edge wins, and the upset is lost.

.. list-table:: ``upset_mask``
   :header-rows: 1
   :widths: 20 20 60

   * - Module
     - Width
     - Bit ``i`` flips
   * - ``tmr_copy``
     - ``WIDTH``
     - bit ``i`` of ``state``
   * - ``sync_copy``
     - ``2 * WIDTH``
     - bit ``i`` of ``meta_async_reg`` for ``i`` below ``WIDTH``, otherwise
       bit ``i - WIDTH`` of ``sync_async_reg``

Write the mask between clock edges (the testbenches use the falling edge),
because a write in the same time step as the rising edge races with it. To
upset every triplicated flop once, set one bit of one mask at a time.

SECDED code
-----------

``secded_enc`` and ``secded_dec`` implement the Hsiao (72,64) code of the
specification, section `SECDED code`. Both build the column table at
elaboration with a constant function, so no generated table is needed. Both
are combinational.

.. list-table:: ``secded_enc`` and ``secded_dec``
   :header-rows: 1
   :widths: 24 8 10 58

   * - Port
     - Dir
     - Width
     - Function
   * - ``secded_enc.data``
     - in
     - 64
     - data word
   * - ``secded_enc.code``
     - out
     - 72
     - codeword, data in 63:0, check bits in 71:64
   * - ``secded_dec.code``
     - in
     - 72
     - received codeword
   * - ``secded_dec.data``
     - out
     - 64
     - data, with a single-bit error corrected
   * - ``secded_dec.corrected``
     - out
     - 1
     - the syndrome matched one column and that bit was flipped
   * - ``secded_dec.uncorrectable``
     - out
     - 1
     - nonzero syndrome that matches no column, data as received
   * - ``secded_dec.syndrome``
     - out
     - 8
     - syndrome

The decoder classifies the syndrome by weight. Every value of weight one or
three is a column, and only eight values of weight five are, so the decoder
needs no 72-way comparison.

Protected block RAM
-------------------

``ram72`` holds ``BANKS`` arrays of ``DEPTH`` entries, and an entry is
``WORDS`` codewords of 72 bits. Every bank has its own write port, and all
banks share one read port, so the memories behind one reader share one
syndrome check and one corrector. Each bank and word has its own check bit
network at the write port, and each word has one more for the syndrome (see
`Check bit networks`_). The read path has three stages.

1. The block RAM of the addressed bank reads the entry on the edge after the
   read is taken. The banks not read clear their outputs, so the read
   multiplexer is an OR of the banks.
2. A fabric register holds the multiplexer output, and the syndrome of every
   word is computed from it. No correction takes place on this path.
3. The entry is registered and leaves on ``rd_data``.

With more than four banks a gather register sits between the first two
stages and holds the OR of each group of four banks. The block RAM output
arrives about 5 ns after the clock edge, and the rest of a 10 ns cycle is too
short to gather eight banks spread over the device. Such an instance has a
read latency of four cycles instead of three.

A read is taken in a cycle in which ``rd_en`` and ``rd_ready`` are both high.
Reads can be taken in every cycle, and without errors ``rd_valid`` and
``rd_data`` follow exactly three cycles (four with more than four banks)
after the cycle in which the read was taken. The latency grows whenever an
entry is corrected, so count results with ``rd_valid`` rather than cycles. A
write is visible to a read taken in the next cycle, and the writer is never
held. A read and a write to the same address of one bank in the same cycle
return an undefined word, so you must never make both. The simulation model
returns the inverse of the stored word in that case, so a test sees the
mistake.

.. list-table:: ``ram72`` parameters
   :header-rows: 1
   :widths: 16 12 72

   * - Parameter
     - Default
     - Function
   * - ``DEPTH``
     - 512
     - entries per bank
   * - ``AW``
     - 9
     - address width
   * - ``WORDS``
     - 1
     - codewords per entry, 64 data bits each
   * - ``BANKS``
     - 1
     - arrays with their own write port behind the shared read port
   * - ``BW``
     - derived
     - bank number width, ``$clog2(BANKS)`` or 1 for one bank

.. list-table:: ``ram72`` ports
   :header-rows: 1
   :widths: 22 8 16 54

   * - Port
     - Dir
     - Width
     - Function
   * - ``clk``, ``rst``
     - in
     - 1
     - clock and reset of the owning domain
   * - ``scrub_enable``
     - in
     - 1
     - lets the walker start a new read
   * - ``wr_en``
     - in
     - ``BANKS``
     - write of each bank, from a voter
   * - ``wr_addr``
     - in
     - ``BANKS`` x ``AW``
     - write address of each bank, from a voter
   * - ``wr_data``
     - in
     - ``BANKS`` x ``64 WORDS``
     - write data of each bank, word ``w`` in bits ``64 w + 63`` to ``64 w``
   * - ``rd_en``
     - in
     - 1
     - read request, from a voter, taken only with ``rd_ready``
   * - ``rd_bank``
     - in
     - ``BW``
     - bank of the read
   * - ``rd_addr``
     - in
     - ``AW``
     - read address, from a voter
   * - ``rd_ready``
     - out
     - 1
     - low while an entry is corrected or written back, and in reset
   * - ``rd_valid``
     - out
     - 1
     - one cycle for each taken read, in the order of the reads
   * - ``rd_data``
     - out
     - ``64 WORDS``
     - read data, corrected where it could be
   * - ``rd_corrected``
     - out
     - 1
     - a word of the entry had a single-bit error, which was corrected
   * - ``rd_uncorrectable``
     - out
     - 1
     - a word of the entry is uncorrectable and is given as received
   * - ``scrub_corrected``
     - out
     - 1
     - one-cycle pulse for each entry the walker found with single-bit errors
   * - ``scrub_uncorrectable``
     - out
     - 1
     - one-cycle pulse for each uncorrectable entry the walker found

The write enables and addresses and the read address reach the arrays through
multiplexers only, with the walker address as the other input, so every one
of them comes straight from a voter. ``rst`` does not gate ``wr_en``. Keep it
low while your domain is in reset, which a ``tmr_reg`` in reset does. To
carry SECDED through a later crossing, encode ``rd_data`` again with
``secded_enc``.

Correction
~~~~~~~~~~

When a word of the entry in the second stage has a nonzero syndrome,
``rd_ready`` goes low in the next cycle and the reader is held.

1. The entry moves to the third stage. Its words then pass through the shared
   corrector one per cycle, ``WORDS`` cycles in all, and return to their
   places. The corrector is a ``secded_dec`` that is given the syndrome
   stored with the word, so it computes none itself.
2. ``rd_ready`` rises again and the entry leaves with ``rd_valid`` and its
   flags.

A functional read writes nothing back. The stored word keeps its error until
the walker repairs it on its next pass or the writer stores the address
again, and a read of it in the meantime is corrected again.

Reads that were taken before ``rd_ready`` fell stay in the stages before the
third, and they follow the corrected entry in order. If one of them also has
an error, it is corrected in the same way when it reaches the second stage.
For a read with an error the reader is held ``WORDS`` cycles, and its entry
leaves ``WORDS + 3`` cycles after the read was taken (``WORDS + 4`` with the
gather register).

.. list-table:: Read results
   :header-rows: 1
   :widths: 34 30 36

   * - Words of the entry
     - ``rd_data``
     - Flags
   * - all clean
     - as stored
     - none
   * - single-bit errors, none uncorrectable
     - corrected
     - ``rd_corrected``
   * - at least one uncorrectable
     - uncorrectable words as received, others corrected
     - ``rd_uncorrectable``, and ``rd_corrected`` if a word was corrected

Scrubbing
~~~~~~~~~

The walker steps through every address of bank 0, then of bank 1 and so on,
and it has one read in flight at a time. It reads in a cycle with
``scrub_enable``, no ``rd_en`` and ``rd_ready`` high. The read goes through
the same stages as a functional read, and an error holds the reader and is
corrected in the same way. A clean entry takes four cycles (five with the
gather register), so 512 entries are swept in about 2,050 cycles (27 us at
75 MHz) and eight banks of 1,024 entries in about 41,000 cycles when the port
is idle. A caller that reads in every cycle stops the walker.

A write to the walker's bank and address in the cycle of its read, or in any
later cycle up to and including its check in the second stage, voids the
read (review row V3), because a read that meets a write to its own address
returns an undefined word. A voided read gives no pulse and no write-back,
and the walker moves on, since the word was just written.

An entry whose words are all correctable is written back in the cycle after
its last word leaves the corrector, and the reader is held until the
write-back is done or dropped. Every word of the entry is written back. An
entry with an uncorrectable word is left as it is.

* With ``DEPTH`` above 512 each array is a true dual port block RAM of 1024
  by 18 bits, and the write-back uses its second port, so it needs no fabric
  multiplexer. It waits for a cycle in which the writer does not write its
  bank at an address with the same bit 0 as the walker's address, and the
  reader waits with it. A write to the same address is one of these, so the
  two ports never write one address in the same cycle. A writer of
  consecutive addresses ends the wait within two cycles, and any writer ends
  it when it pauses, as for the shallower form below. The write-back is
  dropped if the walker's address was written after the scrub read, up to and
  including the last cycle of waiting.
* A shallower array keeps the simple dual port form of 512 by 36 bits, which
  takes half the block RAMs, and the write-back goes through the write port
  with a multiplexer in front of the encoder. It waits for a cycle without a
  write to its bank, and the reader waits with it. It is dropped if the
  walker's address was written after the scrub read, up to and including the
  last cycle of waiting. Every caller's writer stops when its reader is held,
  for example because a FIFO fills.

No read can meet a write-back, because the reader and the walker are held
while it takes place. Each entry that went through the corrector gives one
pulse on ``scrub_corrected`` or ``scrub_uncorrectable``, in the cycle after
its write-back was done or dropped, or after it left the corrector if it is
not written back. The pulses are counted, and they never mark a read.

Protected state
~~~~~~~~~~~~~~~

Only the state that steers the arrays and the reader is triplicated. The
write-back address is the walker's own address, so no stage carries an
address or a bank.

.. list-table:: ``ram72`` registers
   :header-rows: 1
   :widths: 20 26 54

   * - Register
     - Width
     - Contents
   * - ``state_reg``
     - 2
     - run, correcting, writing back, or handing on a corrected entry
   * - ``multiword.word_reg``
     - ``$clog2(WORDS)``, only with ``WORDS`` above 1
     - word in the corrector
   * - ``valid_reg``
     - 3, or 4 with the gather register
     - a functional read in each stage
   * - ``walker_reg``
     - ``AW + 3``, or ``AW + 4`` with the gather register
     - stage of the walker's read, void flag and walker address
   * - ``banked.bank_reg``
     - ``BW``, only with ``BANKS`` above 1
     - walker bank

That is 17 triplicated bits for one bank of 512 single-word entries and 24
for eight banks of 1,024 two-word entries. The data registers of every stage,
the stored syndromes and the result flags of the corrector are plain flops.
An upset in them can change one result, or the word that a write-back
stores, but never the order of the results or the address that a write-back
goes to. A reset drops the reads in flight and starts the walker again at
bank 0, address 0.

Check bit networks
~~~~~~~~~~~~~~~~~~

``ram72`` forms check bits with its own XOR networks rather than with
``secded_enc``, because ABC maps the flat XOR trees of ``secded_enc`` to about
80 LUT4 and shares nothing between the rows of the code. At elaboration the
data bits are put into groups of four whose columns share two rows, taking
the row pairs in order and the data bits in order within a pair. This gives
15 groups, and each group is one LUT that serves both of its rows. Every row
then takes its groups and the data bits that none of its groups holds, 10 to
18 terms, and XORs them in sets of four. The groups and the first level of
sets are kept nets, so that ABC keeps the sharing. An instance has
``(BANKS + 1) WORDS`` networks, and the savings are given under `Resources`_.
The code is exactly the Hsiao code of ``secded_enc``, which ``tb_ram72``
checks against its own encoder on every stored word.

Fault injection
~~~~~~~~~~~~~~~

In simulation each ``ram72`` has the variables below, which a testbench sets
by hierarchical reference between two clock edges. On the next rising edge
the stored codeword is XORed with ``inject_mask`` and ``inject_request``
clears. A functional write to the same word on that edge wins. Synthesis sees
none of it.

.. list-table::
   :header-rows: 1
   :widths: 22 14 64

   * - Variable
     - Type
     - Function
   * - ``inject_request``
     - ``bit``
     - set to upset one codeword on the next edge
   * - ``inject_bank``
     - ``int``
     - bank
   * - ``inject_address``
     - ``int``
     - address
   * - ``inject_word``
     - ``int``
     - word of the entry, 0 to ``WORDS - 1``
   * - ``inject_mask``
     - 72 bits
     - bits to flip, data in bits 63 to 0 and check bits above

Clock crossings
---------------

Every synchronizer into control logic has three chains, one per copy, and
votes their outputs. The chains are ``sync_copy`` instances named ``copy0``,
``copy1`` and ``copy2``, which carry ``keep_hierarchy`` like ``tmr_copy``.
Without it, synthesis would merge three chains that sample the same input into
one, since their flops have the same input. The region flow places the
``sync_copy`` instances in region sets 0, 1 and 2 by their names, as it does
with ``tmr_copy``. The output of ``sync_copy`` is called ``sync_async_reg``
rather than ``q`` because Yosys names a flop after the shortest name on its
output net, and the crossing check recognizes synchronizer flops by the
``async_reg`` in their names.

.. list-table:: Synchronizers
   :header-rows: 1
   :widths: 18 30 52

   * - Module
     - Ports
     - Behaviour
   * - ``sync_copy``
     - ``clk``, ``rst``, ``d[WIDTH-1:0]``, ``sync_async_reg[WIDTH-1:0]``
     - one chain of two flops per bit (``meta_async_reg`` and the output)
       with the ``async_reg`` attribute; ``rst`` sets both to ``RESET`` at
       once, and both start at ``RESET``
   * - ``tmr_sync``
     - ``clk``, ``d[WIDTH-1:0]``, ``q[WIDTH-1:0]``
     - level synchronizer of three ``sync_copy`` chains and a voter, so ``q``
       follows ``d`` after two or three edges of ``clk``
   * - ``reset_sync``
     - ``clk``, ``rst_in``, ``rst_out``
     - three ``sync_copy`` chains with ``RESET`` at one and ``d`` at zero,
       and a voter; asserts ``rst_out`` as soon as ``rst_in`` rises and
       releases it on the second rising edge of ``clk`` after ``rst_in``
       falls; the domain starts in reset
   * - ``toggle_sync``
     - ``clk``, ``rst``, ``toggle``, ``pulse``
     - turns each change of ``toggle`` into a one-cycle ``pulse`` in ``clk``,
       through three ``sync_copy`` chains and a voter
   * - ``sync_bit``
     - ``clk``, ``d[WIDTH-1:0]``, ``q[WIDTH-1:0]``
     - one plain chain of two flops per bit, no reset

Use ``tmr_sync`` for a level that reaches control logic and ``reset_sync``
for every reset. ``sync_bit`` is a single chain, so one upset in it passes to
its output, and the netlist check reports every ``sync_bit`` that is not one of
three chains named ``<name>sync0`` to ``<name>sync2``, each carrying one copy
of a triplicated source. Never give one ``sync_bit`` three copies of the same
input to vote afterwards, because synthesis merges them into a single chain.

Because each copy of ``reset_sync`` resolves metastability on its own, the
copies can release one edge apart, and the voter releases with the second of
them. An upset in one chain during reset releases that chain early, and one
after release asserts it for a cycle. The voter masks both, so a single upset
neither resets a domain nor ends its reset early.

``toggle_sync`` ignores the first cycle after its reset, so a toggle that
differs from zero at that time gives no pulse. Changes of ``toggle`` must be
at least three ``clk`` periods apart.

Dual-clock FIFO
~~~~~~~~~~~~~~~

``fifo_async`` is a first-word-fall-through FIFO of ``DEPTH`` words (a power
of two, default 8) of ``WIDTH`` bits, with valid and ready handshakes on both
sides. The storage is distributed RAM (``TRELLIS_DPR16X4``, 16 words each),
written on the write clock and read without a clock, and it is datapath. The
oldest word is moved from the storage straight into the output register
``rd_data`` on the read clock, so ``rd_data`` and ``rd_valid`` are register
outputs and the reader never decodes a word that the write clock launched. The
write and read pointers are Gray coded with one wrap bit, and each is held as
three ``tmr_copy`` instances (``wr_pointer.copy0`` to ``copy2`` and
``rd_pointer.copy0`` to ``copy2``). The read pointer counts the words moved
into the output register. Each copy crosses in its own synchronizer chain
(``wr_sync<n>`` and ``rd_sync<n>``, with a third stage ``wr_late<n>`` for the
write pointer), and the three results are voted in the receiving domain. The storage address and write enable come from the voted
pointers through logic only.

.. list-table:: ``fifo_async`` ports
   :header-rows: 1
   :widths: 16 8 10 66

   * - Port
     - Dir
     - Width
     - Function
   * - ``wr_clk``
     - in
     - 1
     - write clock
   * - ``wr_rst``
     - in
     - 1
     - write-side reset
   * - ``wr_valid``
     - in
     - 1
     - write request
   * - ``wr_ready``
     - out
     - 1
     - the FIFO accepts ``wr_data`` at the edge where both are high
   * - ``wr_data``
     - in
     - ``WIDTH``
     - write data
   * - ``rd_clk``
     - in
     - 1
     - read clock
   * - ``rd_rst``
     - in
     - 1
     - read-side reset
   * - ``rd_valid``
     - out
     - 1
     - ``rd_data`` holds the oldest word
   * - ``rd_ready``
     - in
     - 1
     - the word is taken at the edge where both are high
   * - ``rd_data``
     - out
     - ``WIDTH``
     - oldest word

A reset of either side empties the FIFO. Each side takes its own reset
through a ``reset_sync``, so its pointer is cleared and its handshake output
falls as soon as that reset rises. It takes the other side's reset through a
``tmr_sync`` as a level, so it follows that reset two to three of its own
clock edges later, and ``wr_ready`` and ``rd_valid`` change only at their own
clock edges unless their own side's reset asserts. Logic that samples one of
them therefore sees one level in a clock, however the other domain is reset.
A side is released on its second clock edge after its own reset falls and the
second or third after the other side's reset falls. A word written in the
clocks before the write side sees a read-side reset is lost with the rest,
and a word offered by the read side in the clocks before it sees a write-side
reset is a word written before that reset.

The write pointer crosses in three stages instead of two, so that the read
side sees a write-side reset no later than the cleared pointer and never
reads past it into stale storage. Each reset must stay high for at least
three clock periods of the other side plus four of its own, which every
domain reset of the design does (the shortest is 16 reg clocks). After
``wr_rst`` falls, ``wr_ready`` can rise after the second write-clock edge, so
a write offered in the first cycle after the reset is held off for two
cycles.

A written word appears at the read side after the write edge plus at most
five read-clock edges, one for the output register and one for the third
pointer stage. An entry is freed when its word moves into the output
register, and the write side sees it after at most three write-clock edges,
so the FIFO holds up to ``DEPTH`` plus one words. With the reader always
ready, one word passes per read cycle. ``rd_ready`` reaches the read pointer
and the enable of the output register in the same cycle, but no further.

.. list-table:: Crossings inside ``fifo_async``
   :header-rows: 1
   :widths: 30 20 50

   * - Path
     - Synchronizer
     - Bound
   * - ``wr_copy<n>`` to ``wr_sync<n>`` and ``wr_late<n>`` of the read side
     - two flops, then a third
     - skew between bits of one pointer at most one read period
   * - ``rd_copy<n>`` to ``rd_sync<n>`` of the write side
     - two flops
     - skew between bits at most one write period
   * - ``storage`` to the output register ``rd_data``
     - none, protected by the pointer
     - at most one read period, since a word is read no earlier than two read
       edges after it was written
   * - ``wr_rst`` to ``wr_reset_view`` and ``rd_rst`` to ``rd_reset_view``
     - ``tmr_sync``, two flops in each of three chains
     - none needed; the reset must last as given above

Single-clock FIFO
~~~~~~~~~~~~~~~~~

``fifo_sync`` has the ports of ``fifo_async`` with a single ``clk`` and
``rst``. Its two binary pointers are ``tmr_reg`` instances with one wrap bit.
``wr_ready`` and ``rd_valid`` are low during ``rst``. Synthesis places the
storage in distributed RAM (``TRELLIS_DPR16X4``), which is datapath. Its
output is read without a register, so a word can be taken in the cycle after
it is written.

Link blocks
-----------

.. list-table::
   :header-rows: 1
   :widths: 16 36 48

   * - Module
     - Ports
     - Behaviour
   * - ``enc8b10b``
     - ``data[7:0]``, ``k``, ``rd_in``, ``code[9:0]``, ``rd_out``
     - IEEE 802.3 clause 36 encoder, combinational
   * - ``dec8b10b``
     - ``code[9:0]``, ``rd_in``, ``data[7:0]``, ``k``, ``code_error``,
       ``disparity_error``, ``rd_out``
     - decoder, combinational, made of the two modules below
   * - ``dec8b10b_lookup``
     - ``code[9:0]``, ``data[7:0]``, ``k``
     - character of a code group, combinational
   * - ``dec8b10b_check``
     - ``code[9:0]``, ``valid_minus``, ``valid_plus``, ``rd_fixed``,
       ``rd_value``
     - whether the code group is valid at each incoming disparity, and the
       disparity it leaves (``rd_value`` when ``rd_fixed``, else the incoming
       one), combinational
   * - ``crc32_d64``
     - ``crc_in[31:0]``, ``data[63:0]``, ``crc_out[31:0]``,
       ``crc_final[31:0]``
     - one 64-bit step of the packet CRC, combinational
   * - ``crc32_d32``
     - ``crc_in[31:0]``, ``data[31:0]``, ``crc_out[31:0]``
     - one 32-bit step of the packet CRC, combinational; two steps, low half
       first, give the 64-bit step

Bit ``a`` of a code group, the first bit on the line, is ``code[0]``, and bit
``j`` is ``code[9]``. A running disparity of 0 means negative. Keep ``rd_out``
in a register per lane and feed it back as ``rd_in``. ``k`` must name one of
the twelve control characters (K28.0 to K28.7, K23.7, K27.7, K29.7, K30.7).

The decoder reverses each sub-block, and the check sorts the 6b and 4b
sub-blocks by weight and by the form of y 7 they allow, which gives whether
the group is valid at each incoming disparity without encoding it again. A
code group valid only at the other disparity raises ``disparity_error``, and
one valid at neither raises ``code_error``. ``rd_out`` follows the disparity
of the received sub-blocks even when the code group is in error, as the
standard prescribes. Use the lookup and the check on their own when several
lanes share them, as the input link does. The encoder looks both 4b
sub-blocks up before the disparity is known, so the running disparity enters
only its last selects.

For the CRC, start with ``crc_in`` at 0xFFFFFFFF, pass ``crc_out`` back as the
next ``crc_in`` for every word, and take ``crc_final`` of the last word as the
packet CRC. The matrix of the update is computed at elaboration, so synthesis
sees plain XOR trees.

Resources
---------

The figures below come from ``synth_ecp5`` in the unit synthesis check.

.. list-table::
   :header-rows: 1

   * - Block
     - LUT4
     - PFUMX and L6MUX21
     - Flops
     - Other
   * - ``ram72``, ``DEPTH`` 512
     - 499
     - 97
     - 146 plus 51 in copies
     - 2 DP16KD, 7 CCU2C
   * - ``ram72``, ``DEPTH`` 1024, ``WORDS`` 2, ``BANKS`` 8
     - 2,049
     - 173
     - 594 plus 72 in copies
     - 64 DP16KD, 7 CCU2C
   * - ``secded_dec``
     - 274
     - 90
     - 0
     -
   * - ``secded_enc``
     - 82
     - 14
     - 0
     -
   * - ``crc32_d64``
     - 465
     - 34
     - 0
     -
   * - ``crc32_d32``
     - 323
     - 63
     - 0
     -
   * - ``enc8b10b``
     - 76
     - 46
     - 0
     -
   * - ``dec8b10b``
     - 88
     - 55
     - 0
     - 2 CCU2C
   * - ``fifo_async``, 146 bits, ``DEPTH`` 8
     - 67
     - 22
     - 233 (146 in ``rd_data``)
     - 37 TRELLIS_DPR16X4
   * - ``fifo_async``, 81 bits, ``DEPTH`` 16
     - 65
     - 15
     - 186 (81 in ``rd_data``)
     - 21 TRELLIS_DPR16X4, 6 CCU2C
   * - ``fifo_sync``, 64 bits, ``DEPTH`` 16
     - 20
     - 2
     - 30 in copies
     - 16 TRELLIS_DPR16X4, 6 CCU2C

Yosys maps an array of ``ram72`` of up to 512 entries to two DP16KD of 512 by
36 bits, and an array of 1,024 entries to four DP16KD of 1024 by 18 bits in
true dual port mode. It uses no block RAM output register, so the second read
stage is a fabric register, and the clearing of the banks not read maps to the
synchronous reset of the block RAM output. The array carries the
``no_rw_check`` attribute. Without it Yosys adds a bypass of about 150 flops
and 150 LUTs per memory to give a defined result for a read that meets a
write to the same address, which the callers never make.

The check bit networks save LUT positions (LUT4 and two per CCU2C) in every
shape, as the table below shows for the shapes of ``tb_ram72``. The figures
come from ``synth_ecp5`` on ``ram72`` alone, so the constant data bits of a
caller are not removed.

.. list-table:: ``ram72`` positions before packing
   :header-rows: 1

   * - Shape
     - With ``secded_enc``
     - With the networks
   * - ``DEPTH`` 512
     - 568
     - 513
   * - ``DEPTH`` 512, ``WORDS`` 2
     - 899
     - 799
   * - ``DEPTH`` 1024, ``WORDS`` 2
     - 755
     - 646
   * - ``DEPTH`` 1024, ``WORDS`` 2, ``BANKS`` 8
     - 2,453
     - 2,059

Out of context with ``make ooc OOC_TOP=ram72`` at seed 1, the default shape
takes 523 ``TRELLIS_COMB`` cells after packing (578 with ``secded_enc``) and
reaches 140.2 MHz (156.9 MHz with ``secded_enc``), above the 133 MHz target. Its critical path runs from the
stored syndrome through the corrector's weight count to the next state. The
shape of eight banks of 1,024 by two words is measured inside ``lane_merge``
(Engine data plane, section `Resources and timing`), where it meets 100 MHz
at seeds 1 to 3. The other shapes were not run out of context again.

Tests
-----

Run ``make -f tb/unit/common/Makefile`` from the repository root. Results go
to ``build/common``. The targets are ``lint``, ``cases`` (regenerates the CRC
cases from ``zlib`` and compares them with the committed file), ``test``,
``synth`` (checks the DP16KD mapping of ``ram72``, counts the flops in each
copy of a ``tmr_reg`` and the triplicated bits of ``ram72``) and ``mutants``.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Testbench
     - Coverage
   * - ``tb_secded``
     - column order, every single-bit error of 300 random words corrected,
       about 12,000 random double errors flagged
   * - ``tb_crc32``
     - 360 words in 11 messages against ``zlib.crc32``
       (``tests/cases/crc32_d64.txt``)
   * - ``tb_8b10b``
     - ten code groups typed from the standard, round trip of 256 data and 12
       control characters from both disparities, all 1,024 code groups
       classified, comma only in K28.1, K28.5 and K28.7, run length and
       running sum of a random stream, single-bit errors
   * - ``tb_ram72``
     - built for five shapes (``DEPTH`` 512 with one and two words, 1024 with
       two words, and eight banks of 256 by one word and of 1024 by two
       words); every single-bit error in every bit of every word corrected and
       every double-bit error flagged, on reads (three at a time back to back,
       so each later error is found while the reader is held) and by the
       walker; the words corrected on reads left in the array and repaired
       by the walker; errors found by the walker while the reader is held and
       the reverse; a write to the walker's address in the cycle of its read
       and in each cycle up to its check; a write in each of the eight cycles
       after a scrub read that finds an error and in each of the seven after
       a read that finds one; reads after a scrub read; writes to the bank
       during a scrub write-back, at consecutive addresses and at addresses
       of the walker's parity; 60,000 cycles of random traffic with upsets
       checked in issue order, with the latency (three cycles, four with
       eight banks) and ``rd_ready``; the injection hook; scrub disable;
       reset in mid-traffic and a read in the first cycle after it
   * - ``tb_fifo_async``
     - two unrelated clocks in both speed orders, random stalls, 120 resets
       of one side at a time in mid-traffic, each three periods of the other
       clock plus four to fourteen of its own, rising and falling between
       clock edges while the other side's handshake is high; ``wr_ready`` and
       ``rd_valid`` changing only at their own clock edges or as their own
       reset asserts; each handshake low from the fourth edge of the other
       side's reset to the second after it falls and through its own reset;
       accesses held through each reset, taken at the third edge after the
       own reset ends and by the fourth after the other side's; every word
       offered once and in order, none written before a reset offered once
       the read side has seen it; latency within five read edges,
       ``DEPTH`` plus one words held, a freed entry seen within three write
       edges, one word per read cycle; emptying; an offered word held until
       it is taken
   * - ``tb_fifo_sync``
     - random traffic against a queue with resets
   * - ``tb_tmr``
     - 300 upsets through ``upset_mask``, 100 in each copy of a ``tmr_reg``,
       each seen in its copy and masked at the voter; 200 toggles with an
       upset in either stage of one chain every seventh toggle; 240 level
       changes through ``tmr_sync`` with an upset in every flop of every
       chain, each seen in its chain and masked at the voter; reset release
       after exactly two edges, assertion without a clock edge, 60 upsets in
       both stages of each ``reset_sync`` chain after release with no reset
       pulse, and an upset in each chain during release with the release on
       time

The ``mutants`` target copies one block, breaks one rule with a fixed edit,
and expects its testbench to fail. In ``ram72`` the edits remove the void
rule of the walker, the cancel of a scrub write-back, the wait for a free
write port and the stall of the reader, and let a read write its corrected
entry back. Three more remove the cancel, the bit 0 check and the wait of a
write-back through the second port (built with ``DEPTH`` 1024 and ``WORDS``
2), and one lets the gather register run on while the reader is held (built
with eight banks of 256 entries). In ``fifo_async`` two edits take the other
side's reset without its synchronizer, two leave it out of one side, and one
drops the reset gating of ``wr_ready``. The others move one SECDED column,
change one 8b/10b table entry and change the CRC polynomial. The target
fails unless every edit is caught. No edit removes the third stage of the
write pointer: without metastability both synchronizers of a simulation move
at the same edge, so the stale read that the stage prevents cannot occur in
the testbench, and the stage rests on the argument of section
`Dual-clock FIFO`_ alone.

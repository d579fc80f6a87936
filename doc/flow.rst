Build flow
==========

The design is built with Yosys (``synth_ecp5``), nextpnr-ecp5 and ecppack for
the LFE5U-85F, speed grade 7, in CABGA554. Verilator lints the RTL and Icarus
runs the four-state checks. These tools come with the machine image in
``/usr/local/bin``. ``make tools`` and ``.ci/run`` fail with a clear message
when one of yosys, nextpnr-ecp5, ecppack, verilator or iverilog is not on
``PATH``. The flow was written against Yosys 0.69, nextpnr 0.11.1 and
Verilator 5.046.

Every product goes to ``build/flow/``. A tool run is skipped when a stamp in
``build/flow/stamps/`` shows that the content of its inputs, its command line
and the tool versions are unchanged and its outputs still have the recorded
content, so a ``build/`` restored from another session is reused only when it
matches (``scripts/cached.py``). File dates play no part. The checks that
follow each tool run are cheap and always run.

Targets
-------

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Target
     - What it does
   * - ``make lint``
     - Verilator ``--lint-only -Wall`` over every ``.sv`` file in ``rtl/``
       with the top ``sarria_top`` and the primitive models of ``tb/ecp5``.
   * - ``make test``
     - The pytest suite in ``tests/`` and ``model/``. A run that collects no
       test fails.
   * - ``make sim``
     - The top-level testbench, through ``tb/top/Makefile`` or
       ``tb/top/run.sh``. It fails when neither exists.
   * - ``make netlist``
     - Synthesis alone. Writes ``sarria_top.json``, the Verilog netlist
       ``sarria_top.netlist.v`` for the netlist smoke test,
       ``sarria_top.stat.txt`` and the netlist for nextpnr.
   * - ``make synth``
     - ``make netlist``, then the triplication and RAM-control check.
   * - ``make pack-check``
     - nextpnr ``--pack-only`` for the device with the LPF, then the pin,
       standard and clock-constraint checks. It needs ``make netlist`` only,
       so it runs even when the synthesis check fails.
   * - ``make pnr``
     - Placement with the region constraints and routing on the committed
       seed, then the timing, region, crossing and utilization checks.
   * - ``make pnr-seeds``
     - The committed seed and three others side by side, one core each, in
       ``seedN/`` under ``PNR_DIR``, and the table ``seeds.txt`` there.
   * - ``make pnr-run``
     - ``make pnr`` without synthesis, on the netlist already in ``BUILD``.
   * - ``make bitstream``
     - ``make pnr``, then ecppack.
   * - ``make ooc-flatten``, ``make ooc-stroke``
     - Out-of-context placement and routing of one ``flatten_lane`` or one
       ``stroke_lane`` at 100 MHz.
   * - ``make model``
     - The Murphi models, through ``make -C model/murphi``.
   * - ``make mutate``
     - The planted-bug harness.
   * - ``make ci``
     - lint, test, sim, synth, pack-check and mutate, in the chains of
       ``CI_CHAINS`` run side by side (lint then test, sim, synth then
       pack-check, mutate). A chain stops at its first failing stage, and a
       stage that did not run counts as failed. Each stage's log and result
       go to ``build/flow/ci/``.
   * - ``make area``
     - Positions and flops of every unit against the specification's area
       plan, from the synthesized netlist (``scripts/unit_area.py``).
   * - ``make constraints``
     - Regenerates ``constraints/sarria_top.lpf`` from the pin tables (see
       the pin and bank plan, doc/pins.rst).
   * - ``make probe``
     - The whole flow on the probe design in ``tests/cases/flow_probe``.
   * - ``make sram-io``
     - Outside CI. The SRAM controller with its pads, clocks and resets at
       the committed pins (``tests/cases/sram_io``) through pack-check and
       pnr, then the routed delays of its pins from
       ``scripts/pin_timing.py`` in ``sram_io.pin_timing.txt``.

The usual settings can be overridden on the command line: ``SEED`` (the
committed seed is 1), ``SEEDS`` (1 2 3 4), ``PLACER`` (static), ``ROUTER``
(router2), ``REGION_STRIPE`` (2 columns), ``REGION_FIRST_COLUMN`` (2) and
``PNR_DIR``, the folder for the placement and routing products (``BUILD``).

Synthesis
---------

``flow/synth.tcl`` reads every ``.sv`` file under ``rtl/`` in sorted order
with ``read_slang``, the cell library ``cells_bb_ecp5.v`` and
``flow/io_cells.v`` as library files and the folders of the ``.svh`` files as
include paths, then runs ``synth_ecp5 -top sarria_top``. ``cells_bb_ecp5.v``
does not declare the I/O registers (OFS1P3DX, OFS1P3BX, IFS1P3DX) or the
bidirectional buffer BB, so ``flow/io_cells.v`` declares them as black boxes
for slang. ``synth_ecp5`` then maps each I/O register to a ``TRELLIS_FF``
with the ``syn_useioff`` attribute and each BB to a ``TRELLIS_IO``, and
nextpnr packs such a flop into the IOLOGIC of the pin it connects to.

``read_slang`` is used with ``--best-effort-hierarchy``. By default slang
elaborates the design flat, and the ``keep_hierarchy`` attribute of
``tmr_copy`` is lost with the hierarchy. On a two-register test the three
copies were then merged and 12 flops were left out of 36. With the option,
each instance becomes a module of its own, ``synth_ecp5`` flattens every
module except those marked ``keep_hierarchy``, and all 36 flops survive. The
cell library is read by slang itself, because slang checks the parameters of
every instance and the black boxes that Yosys loads carry none.

``synth_ecp5`` is run in two parts with ``-run``, and its last step is
replaced by the same commands without ``stat``. On the full design, with about
2,000 kept ``tmr_copy`` modules, the statistics of ``synth_ecp5`` ran for more
than 14 minutes after the mapping had finished and were stopped. The flow
writes ``sarria_top.stat.txt`` with ``stat`` on the top module alone, and
``check_tmr.py`` counts the flops inside the copies.

Synthesis leaves out wide LUTs (``-nowidelut``). The ECP5 slice builds 5-
and 6-input functions from two LUT4s and its PFUMX and L6MUX21 multiplexers
at about 0.23 ns per level, which is faster than a routed LUT4 level, and
the first stroker lane reached 104.5 MHz out of context with them against
96.9 MHz without. On the eight-lane design at 88% of the LUT sites, however,
the static placer's legaliser never finished with the multiplexer chains in
the netlist (stopped after 12 to 35 minutes on three seeds), and without them it
legalized in minutes (runs/pnr_eight_lanes.rst). Leaving them out costs 603
packed positions (0.7%).

The lanes are synthesized once each rather than once per instance. For
``sarria_top``, ``make netlist`` first synthesizes ``flatten_lane`` and
``stroke_lane`` alone, side by side. ``scripts/lane_stub.py`` writes a
blackbox module with the ports of each, and the top is synthesized with those
stubs in place of the lane sources. ``scripts/join_parts.py`` puts the lanes'
netlists in place of the stubs, and ``flow/stitch.tcl`` flattens them into the
top, keeping every ``tmr_copy`` as synthesis did. The eight instances of a
lane then share one set of ``tmr_copy`` modules, and every tool downstream
sees the same flat names as before. No optimization crosses a lane's ports,
which cost about 1,000 positions (1.8%) on the four-lane design (56,016
against 55,039 before packing). Out of context, and for any other top, the
whole design is synthesized in one run.

Before nextpnr, ``scripts/pnr_netlist.py`` moves the data input of every flop
inside a ``tmr_copy`` from DI to M. Both are inputs of the same flop, but the
nextpnr packer ties a flop fed on DI to the LUT or carry chain that drives
it. The three copies of a counter are fed by one carry chain, so such a chain
then held flops of two copies, which no pair of stripes can place, and
placement failed. The Verilog netlist for simulation is written before this
step.

Clocks
------

The LPF constrains only the three clock inputs: ``rx_clk`` at 200 MHz,
``tx_refclk`` at 25 MHz and ``sys_refclk`` at 25 MHz. nextpnr 0.11 derives
the outputs of every EHXPLLL from the frequency of its input, and passes the
frequency through ECLKSYNCB and divides it in CLKDIVF, as its log shows on
the probe::

    Info:     Input frequency of PLL 'u_sys_pll' is constrained to 25.0 MHz
    Info:     Derived frequency constraint of 100.0 MHz for net clk_sram
    Info:     Derived frequency constraint of 75.0 MHz for net clk_engine
    Info:     Derived frequency constraint of 50.0 MHz for net clk_reg
    Info:     Derived frequency constraint of 200.0 MHz for net rx_eclk
    Info:     Derived frequency constraint of 100.0 MHz for net rx_sclk

So no net needs a constraint of its own. ``constraints/clocks.csv`` lists,
besides the three ports, the frequency that every clock net must end up with
(link_rx, link_tx and sram at 100 MHz, engine at 75 MHz, reg at 50 MHz, the
edge clocks at 200 MHz). ``scripts/check_timing.py`` fails when a constraint
that nextpnr applied or derived differs from that table, when a timed clock
matches no row of it, when a clock misses its frequency, when nextpnr reports
a hold violation or an error, and when the nextpnr command carries
``--timing-allow-fail``, ``--lpf-allow-unconstrained``, ``--freq``,
``--ignore-loops`` or ``--ignore-rel-clk``. nextpnr prints a hold line only
when it finds violations, so the absence of the line counts as none.

Placement and routing
---------------------

The three copies of every protected bit are placed in three disjoint sets of
columns. The logic columns of the LFE5U-85F (2 to 124, the I/O ring takes the
others) are cut into stripes of ``REGION_STRIPE`` (2) columns from
``REGION_FIRST_COLUMN`` (2), and stripe ``s`` belongs to set ``s mod 3``, so
every 6 columns contain all three sets. Copy 0 goes to set 0, copy 1 to set 1
and copy 2 to set 2.

``make pnr`` places twice, both times with the static placer. A first run
without regions (``--no-route``) shows where each flop wants to be.
``flow/pre_place.py`` then makes one rectangular region per stripe, constrains
each flop of copy ``k`` to the stripe of set ``k`` nearest to its first-run
column, and binds it to a free flop site of that stripe near its first-run
position. When that stripe has no free site, as at the right edge of the
eight-lane design, where 49 copies of seed 1 found their stripe full, the
flop takes the next stripe of its set, and the script fails only when the
three nearest are full. The second run places the rest of the design around these flops,
moves them where it gains, and routes with router2.

The binding is needed because the static placer spreads cells without regard
to regions and only then legalizes. On the whole design its legaliser ran out
of moves with 12,450 constrained flops (``Unable to find legal placement for
all cells``). With the copies bound, it treats them as placed, and it still
moves them during its refinement, only within their regions. The region is
therefore what holds each copy in its set. Without the constraint, 273 of the
probe's 405 copies left their stripes.

The placers honour the regions well but not fully. Their annealing checks the
region of the cell it moves but not of the cell it displaces, so a copy can be
pushed out of its stripe when another cell takes its site. On the whole design
about 1% of the 12,450 copies (93 to 145 on four seeds) end outside their
stripes.
``flow/pre_route.py`` moves each such flop to the nearest free legal site of
its stripe before routing, or of another stripe of its set when its own is
full. It fails when no site is free, and when more than
2% of the flops (at least 8) need moving, because that means the placer
ignored the regions. ``scripts/check_regions.py`` then reads the routed
netlist and fails unless every flop of every ``copyK`` instance lies in set
``K`` and each copy has the flop count of synthesis.

The stripe width and the placers were chosen on the four-lane design at 69%
of the LUT positions (runs/pnr_regions.rst). The heap placer legalizes the
regions but leaves a placement that router2 does not finish, with regions or
without. With 4-column stripes router2 did not finish on the static placement
either. Two-column stripes keep every copy within 3 columns of the site the
first run chose, and router2 then finished. A static first run instead of a
heap one brought the wirelength cost of the regions down from 25% to 11%.
Counting the stripes from the first logic column keeps the stripes at the
edges as wide as the others.

The probe is placed with the heap placer in both runs (``PLACER=heap`` in its
settings). With a heap first run and a static second run its clk_sram came
to 83.6 MHz against 100. On a design this small the static placer stops
spreading as soon as the cells no longer overlap, before the wires have
pulled the free logic to copies that the first run bound 30 columns away.
With one placer for both runs either placer meets the probe's clocks.

nextpnr exits with an error when a clock misses its constraint, after it has
written the routed netlist, the report and the configuration.
``make pnr`` accepts such a run as routed when the log ends normally and its
only errors are timing results, so that the region, crossing and utilization
checks still run. ``check_timing.py`` then fails the target on the same
errors.

Checks
------

.. list-table::
   :header-rows: 1
   :widths: 26 16 58

   * - Script
     - Stage
     - Fails when
   * - ``check_tmr.py``
     - synth
     - a register lacks one of ``copy0``, ``copy1`` and ``copy2``, a copy is
       named otherwise, the copies hold different flop counts or a count
       differs from the register width, one or two copies of a bit drive
       nothing (its voter lost a copy), or a DP16KD address, chip select or
       write enable, or a LUT RAM write address or enable, is reached through
       LUTs from any flop or RAM outside a ``tmr_copy``.
   * - ``check_pins.py``
     - pack-check
     - a port bit has not exactly one LOCATE and one IOBUF with an IO_TYPE,
       the LPF constrains a port that does not exist or differs from the pin
       table, or a packed I/O cell sits elsewhere or has other buffer options.
       With ``--registered`` (``REGISTERED_PINS``, which is
       ``sram_(a|ce_n|we_n|dq)`` for ``sarria_top``) it also fails when any
       output, tristate or input path of a matching pin has no flop in the
       pin's IOLOGIC, when the fabric drives the pad's I or T input, or when
       the pad's output feeds anything besides its IOLOGIC.
   * - ``check_timing.py``
     - pack-check, pnr
     - see Clocks.
   * - ``check_regions.py``
     - pnr
     - see Region constraints.
   * - ``check_crossings.py``
     - pnr
     - see Clock crossings.
   * - ``utilization.py``
     - pack-check, pnr
     - the report lacks its utilization section, or the design needs more of
       a resource than the device has. After routing it also writes a PNG of
       the placement (``sarria_top.placement.png``) with a pure-Python
       writer, the region sets shaded and the copies of protected flops in
       their own colours.

Every check fails when it cannot run (a missing file, section or tool, an
unparsed line).

Clock crossings
---------------

``scripts/check_crossings.py`` reads the routed netlist, gives every clocked
pin its clock (traced back through the global buffers) and follows every
clocked input back through combinational cells to the clocked outputs that
reach it. Each input reached from another clock is a crossing, listed in
``sarria_top.crossings.txt`` with its source, destination, kind, routed delay
and bound. A crossing must be one of these:

.. list-table::
   :header-rows: 1
   :widths: 22 40 38

   * - Kind
     - Destination
     - Bound
   * - synchronizer
     - data input of a flop named ``*async_reg*`` whose output feeds a second
       such flop
     - delay below the destination period, and for a bus (the bits of one
       synchronizer) skew below the shorter of the two periods
   * - reset synchronizer
     - reset input of a flop named ``*async_reg*``
     - delay below the destination period
   * - fifo read
     - any flop whose sources in the other domain are all FIFO storage, flops
       or LUT RAM of a memory named ``storage`` (as in ``fifo_async``)
     - delay below the destination period

Anything else fails as unsynchronized. The Gray pointers of ``fifo_async``
are synchronizer buses, so their skew bound is the Gray-code condition. A
block RAM with its two ports in different clocks also fails.

nextpnr reports the longest path between each pair of unrelated clocks but
holds it to no limit, and it takes no false-path constraint that would set
one, so this script is the only bound on these paths. The delays come from
the report written with ``--detailed-timing-report``. In that report of
nextpnr 0.11, arrivals at a pin from a second clock appear under the launching
clock of the first (seen on the probe, where no FIFO read was listed under
clk_sram), so the script takes the latest arrival at the destination pin from
any clock, which can only overstate a crossing delay.

Planted bugs
------------

``tests/mutations/table.csv`` lists the planted faults: id, file, the text of
the faulty line (its anchor), operator, the check that must catch it, state
and a note. ``scripts/mutate.py draw --scope flow|rtl --count N`` adds rows.
It picks a file, then a line, then an operator that applies to the line,
seeded by a fixed seed and the current length of the table, so a later draw
only adds rows. The operators are: invert a condition, swap two operands, add
one to a constant, drop a voter copy input, change an IO_TYPE, double a clock
FREQUENCY and drop a region constraint.

``make mutate`` first runs every named check on an unchanged copy of the tree
and fails if one of them already fails there. It then builds each active
fault in its own copy under ``build/flow/mutants/`` and fails unless the
named check fails. The line is found by its anchor, so a fault follows its
line when the line moves. When the line is rewritten, the harness fails until
the anchor is moved to the new text. A row leaves the table only when its
fault does not build or its line is deleted. A fault shown to be equivalent
stays, with state ``equivalent`` and the reason in the note, and another row
is drawn.

Run times
---------

With each lane synthesized once, the eight-lane design takes about 5 minutes
to synthesize (264 s in the CI run of commit 3c3bd50), of which the two lanes
take under 30 s each, side by side, and the top without them the rest. Whole,
the first eight-lane design took 20 to 22 minutes (1,185 s, 1,294 s and
1,300 s in three runs): about 680 s to map to gates and flops, of
which ``memory_libmap`` takes 190 s, the FSM passes 135 s and ``memory_dff``
50 s, then about 560 s for the LUT mapping with ABC9 and 50 s to write the
netlists. Packing takes 25 to 30 s. The probe runs through the whole flow in
about 65 s, and the four probe seeds side by side in 43 s.

Continuous integration
----------------------

``.ci/run`` checks the FPGA tools, installs make, g++, python3 and pip with
apt-get when they are missing and pytest with pip when it is missing, and runs
``make ci``. It works with an empty ``HOME`` and uses nothing outside the
checkout except the installed tools.

Bit-exact model and geometry judge
==================================

The model in ``model/sarria_model`` computes, for a display list, a style
table and a glyph library, exactly the outline edges that the engine sends.
It follows the specification's sections `Display list`, `Styles`,
`Flattening`, `Stroking`, `Pieces and lanes` and `Outline edges` in integer
arithmetic, so its output can be compared bit for bit with the RTL. A
separate floating-point judge in ``model/sarria_judge`` checks the model's
output against the true curves and the exact stroke geometry.

Model
-----

The model produces a frame's edges in two independent ways.

* The reference strokes every subpath whole. It flattens all segments, adds
  the closing chord and walks the chords with their joins, caps and dash
  intervals in position order (``reference.py``).
* The pipeline follows the hardware. Dispatch cuts subpaths into pieces of at
  most eight segments whose chords fit the chord buffer, splits long dashed
  segments into ranges and writes 140-bit piece records, a flattening lane
  turns them into 165-bit chord records, the dash chain hands every dashed
  piece its start position, a stroker lane writes lane buffer entries and the
  merge reads them in sequence order (``pipeline.py``). The stroker lane
  walks the dash pattern entry by entry as the chords arrive, which is a
  different algorithm from the reference's interval list.

The two share only the arithmetic of single steps (``flatten.py``,
``normal.py``, ``geometry.py``). The tests run both on every case and on
random subpaths with piece sizes from 1 to 40 segments and range lengths from
1 to 64 pixels, so the cut rules are checked against the whole-subpath
meaning. The expected output of a frame is the pipeline's, with the hardware's
cut: eight segments a piece, the chord buffer bound of 512 records and ranges
of 64 pixels. The cut does not change the edges, so only the lane vectors
below depend on it.

The package also holds the SECDED code (``secded.py``) and the link packets
with their CRC (``packets.py``) for testbenches that build input streams.

Running the model
-----------------

The package needs Python 3.11 and nothing outside the standard library. Run
it from the repository root with ``model`` on the module path.

.. code-block:: sh

   PYTHONPATH=model python3 -m sarria_model run tests/cases/joins --out build/model/joins.edges
   PYTHONPATH=model python3 -m sarria_model vectors tests/cases/joins --out build/model/vectors/joins

``run`` writes the expected edge stream of the frame. ``--chords FILE`` also
writes the flattened chords that the judge reads, and ``--method reference``
writes the whole-subpath reference instead of the pipeline's stream (the two
differ only on the case ``cut_dependent``). ``vectors`` writes the unit-test
vectors of the lanes.

To regenerate the cases and the lane tables, run these from the repository
root.

.. code-block:: sh

   python3 scripts/gen_cases.py
   python3 scripts/gen_rsqrt.py

``gen_cases.py`` rewrites only the cases it owns and prints each case's word
and edge counts. ``gen_rsqrt.py`` writes ``rtl/lane/rsqrt_seed.svh`` (function
``rsqrt_seed``, the 224 entries of ``RSQRT`` for index 32 to 255) and
``rtl/lane/arc_table.svh`` (functions ``arc_cos`` and ``arc_sin``, the 256
entries of ``T`` as 18-bit signed values). ``--check`` compares the files with
the model's tables without writing them. ``RSQRT`` is computed in integers
only, and an entry of ``T`` that a double could round the wrong way stops the
generator.

Case format
-----------

A case is a folder ``tests/cases/NAME`` that holds the files below. Folders
without ``case.json`` are not cases.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - File
     - Content
   * - ``case.json``
     - ``frame`` (frame number), ``list``, ``styles`` and ``glyphs`` (file
       names, ``glyphs`` may be null), ``description``, ``tags``, and the
       optional testbench controls below
   * - ``list.hex``
     - the list body, one 64-bit word per line as 16 hex digits; the sender
       builds the list header from ``frame`` and the number of lines
   * - ``styles.hex``
     - 256 lines of 16 hex digits, the shadow style table, style ``s`` in
       lines ``4s`` to ``4s+3``
   * - ``glyphs.hex``
     - lines ``AAAAA WWWWWWWWWWWWWWWW``, a library word address (0 to
       0x3FFFF) and its word; addresses that are not listed hold zero, and the
       sender loads every word from address 0 to the highest listed address in
       one glyph load, so the library is valid only when the file is present

.. list-table:: Optional fields of ``case.json``
   :header-rows: 1
   :widths: 20 80

   * - Field
     - Meaning for the top-level testbench
   * - ``stall_input``
     - stall the input link sender at random between packets
   * - ``stall_output``
     - hold the rasterizer side of the output link at random

.. list-table:: Tags
   :header-rows: 1
   :widths: 20 80

   * - Tag
     - Use
   * - ``short``
     - at most 700 edges; the top-level testbench runs these in CI
   * - ``medium``
     - up to a few thousand edges; pytest and the lane testbenches run them,
       the top-level testbench in CI does not
   * - ``long``
     - the rate frames of the design review; pytest skips them unless you
       select the marker (``python3 -m pytest -m long tests``)
   * - ``error``
     - the list has an error, the frame ends invalid with cause 7
   * - ``cut-dependent``
     - the pipeline and the reference differ on purpose (section
       `Cut-dependent outlines`_)
   * - ``sliver``
     - shows the join slivers of section `Known issues`_

Every case has exactly one of ``short``, ``medium`` and ``long``. The cases
and their purpose are in the ``description`` fields; the groups are below.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Cases
     - Content
   * - ``joins``, ``miter_limit``, ``turns_180``, ``closed_open``
     - every join on left and right turns, miter limits on both sides of the
       limit and exactly on it, reversals, closed and open subpaths
   * - ``caps``, ``empty_pieces``, ``zero_width``
     - every cap at several widths, dots, move-only subpaths, zero-length
       lines with butt caps, width zero
   * - ``curves``, ``degenerate``, ``tiny`` and the ``_large`` versions,
       ``screen_sized``
     - loops, cusps, inflections, collinear and coincident control points,
       curves of a pixel and of the screen
   * - ``dashes``, ``dashes_closed``, ``dash_solid``
     - dashes across joins and curves, odd counts, zero-length entries, closed
       subpaths on and off at both ends, empty and zero-sum arrays
   * - ``zero_length``, ``long_subpath``, ``many_paths``, ``cut_dependent``
     - zero-length segments at every position of an 8-segment piece,
       subpaths of several pieces, many pieces per lane
   * - ``range_ends``, ``glyphs``, ``glyphs_large``
     - saturation at the ends of the range, glyph calls with wrap-around
   * - ``cockpit``, ``cockpit_short``
     - attitude ladder, heading tape with glyph digits, dashed range ring
   * - ``error_*``
     - unknown opcode, misplaced ``POINT``, drawing before ``PATH``, glyph
       call without a library, missing curve operand
   * - ``long_paths``, ``dashed_arcs``, ``dashed_lines`` and ``_short``
     - eight paths of 40,000 edges, sixteen dashed arcs of about 2,000
       edges, eight 2,000-pixel lines dashed 2 on 2 off

Output formats
--------------

The edge stream of ``run`` has one 80-bit edge per line as 20 hex digits, in
output order, and a last line ``END <edge count> <valid>``. A frame with a
list error is aborted (abort cause 7). The point at which the engine stops is
timing-dependent, so for such a frame the model predicts no edges and writes
``END 0 0``; the testbench must check only that the frame ends invalid with
cause 7.

The chord file of ``run --chords`` has, for every subpath in list order, a
line ``SUBPATH <path> <subpath> <count>`` followed by ``count`` lines
``<segment> <ax> <ay> <bx> <by>`` in Q12.4 integers, where ``segment`` is the
segment's index in the subpath and -1 marks the closing chord.

``vectors`` writes the files below, each covering all pieces in sequence
order. Lanes are not modelled, because dispatch chooses them by FIFO
occupancy.

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - File
     - Content
   * - ``pieces.hex``
     - 140-bit piece records, 35 hex digits a line (the input of a
       flattening lane)
   * - ``chords.hex``
     - 165-bit chord records, 42 hex digits a line (the output of a
       flattening lane and the input of a stroker lane)
   * - ``lanebuf.hex``
     - lane buffer entries, ``WORD0 WORD1`` as two groups of 16 hex digits
       (the output of a stroker lane, end-of-piece records included)
   * - ``dash.hex``
     - one line per piece, ``SSSS PPPPPPPP``: sequence number and the start
       position that the dash chain hands the piece (zero for solid pieces)
   * - ``styles.hex``
     - the case's style table, 256 words, for the stroker lane's style port

Every record file is written with the most significant digit first and
zero-padded on the left. A chord record has 165 bits, so the first of its 42
digits holds only bit 164 and is 0 or 1. A lead-in chord, chord, first chord
or closing chord line carries the chord's ``L`` in bits 164:148, ``nx`` in
147:130 and ``ny``
in 129:112 (both two's complement), and a head or tail line has these bits
zero. For example, the chord record below (kind 2, from the case
``long_subpath``) goes from (-4800, -4000) to (-4589, -3936) with
``nx = -19023``, ``ny = 62714`` and ``L = 220``.

.. code-block:: text

   000DCED6C4F4FA400000000000ED40F060EE13F0A0

A flattening lane testbench feeds ``pieces.hex`` and compares its output with
``chords.hex`` record by record. A stroker lane testbench loads
``styles.hex``, feeds ``chords.hex``, answers each dashed piece's request
with the position from ``dash.hex`` and compares its lane buffer writes with
``lanebuf.hex``.

Geometry judge
--------------

The judge reads a case, the model's edge stream and its chord file, and
shares nothing with the model but the display-list decoder and the case
reader. It decodes the styles itself and works in floating point against the
exact curves, normals, circles and dash positions.

.. code-block:: sh

   PYTHONPATH=model python3 -m sarria_model run tests/cases/dashes --out build/model/dashes.edges --chords build/model/dashes.chords
   PYTHONPATH=model python3 -m sarria_judge tests/cases/dashes build/model/dashes.edges build/model/dashes.chords

It prints every finding with its path, subpath and check, then the counts of
what it checked and the largest deviation of each kind, and exits 1 when it
found anything. It parses every subpath's polygons in the order that the
specification's section `Order of edges` gives, so a polygon that is missing,
extra or out of place is a finding.

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - Check
     - Rule
   * - ``flatness``
     - the chords of every curve are within 0.25 pixel of it in Hausdorff
       distance, sampled both ways; a curve without chords stays within 0.25
       pixel of its start
   * - ``chain``
     - the chords of a segment run from its start point to its end point
       without a break, a line has exactly one chord, and the closing chord
       is present exactly when it belongs
   * - ``body-offset``
     - every body is centred on its chord (a solid body exactly on its chord
       ends) with both ends offset alike, and every corner is within 0.25
       pixel of the chord point plus W/2 times the exact left normal
   * - ``join-missing``
     - a join is present wherever the stroke turns inside a dash
   * - ``join-geometry``
     - the join starts at the joint, its corners lie within 0.25 pixel of the
       exact offset points on the outer side, and it has the vertex count of
       its style
   * - ``miter-limit``
     - the miter is used exactly when ``1/cos(theta/2) <= ML/16``, outside the
       band at the limit given below
   * - ``miter-point``
     - the miter point is within the tolerance below of the exact miter point
   * - ``round-join``, ``cap``, ``dot``
     - arc points lie within 0.25 pixel of the circle, in clockwise order
       inside the arc, and every step between neighbours leaves a sagitta of
       at most 0.25 pixel; square caps and dots match their exact corners
       within 0.25 pixel, and a cap is based on the dash end it closes
   * - ``dash-position``
     - every dash has the pattern's length and every gap the pattern's
       length, within the stretch tolerance below; a dash cut by the end of
       the subpath is never longer than the pattern's
   * - ``orientation``
     - every polygon has a shoelace area of zero or less
   * - ``range``, ``attribute``, ``valid``
     - reserved bit zero, kind not 3, every polygon closed, the path's
       attribute, and the frame valid exactly when its list is

Tolerances
~~~~~~~~~~

The positional checks use the quarter pixel of the requirements. The model's
arithmetic stays far inside it, because a point leaves within 0.044 pixel of
its exact position after rounding and the normal adds at most (W/2) x
12/65536, or 0.023 pixel at the widest stroke. The checks below need bounds
of their own, and each bound is derived from the specification's arithmetic.

* Normal. ``y1`` is within 1.0044e-4 of ``2^30/sqrt(q)`` over every ``q`` of
  step 2 (the test runs every ``qh``, which is all that ``y1`` depends on).
  The floors of step 5 add at most 1 unit in each component, and for ``k =
  -1`` the halving of ``d`` turns the direction by at most 0.71/2^14 radian,
  or 2.8 units. The normal is therefore within 10.9 units of 65536 times the
  exact unit normal, and the judge uses 12 units.
* Length. ``L`` is within ``0.5 + 2.1e-4 |d|`` of ``|d|``: the rounding, the
  error of ``y1``, the truncation of ``qh`` (6.1e-5) and, for ``k = -1``, 1.42
  units of halving.
* Dash positions. The model measures along the chords with ``L``, the judge
  with the exact chord lengths, so the two drift apart by up to ``0.5 +
  2.1e-4 |d|`` per chord. Every dash is therefore judged against its own
  start: a stretch of positions is allowed 1.5 units for its two rounded end
  points, the length bound of every chord that it overlaps, and 12/65536 of
  its length for the direction of the dash points.
* Miter limit. The model's ``den`` differs from ``65536 (1 + cos theta)`` by
  at most twice the normal error plus one for the floor, so the decision is
  checked only where the exact ``65536 (1 + cos theta)`` is more than 26
  units from ``2^25/ML^2``. Inside that band either decision is accepted and
  counted. The case ``miter_limit`` has turns exactly at ML = 20, 34 and 65.
* Miter point. With ``c = cos(theta/2)``, miter length ``M = (W/2)/c`` and
  ``e = 12/65536``, the normals move the miter point by at most ``M (e/c +
  (2e + 2^-16)/(2 c^2))``, and rounding by 0.75 unit. The judge allows the
  larger of that and 0.25 pixel.
* Arc order. A point rounded on a circle of radius ``h`` units turns by up to
  ``1.5/h`` radian, so arc points may lie that far, plus twice the normal
  error, outside the arc.
* Negligible turns. Two normals can be equal, or cross the wrong way, when
  the chords turn by less than twice the normal error, 3.7e-4 radian. Below
  4e-4 radian a join may be missing or lie on either side.
* Flatness sampling. The judge flattens the true curve to within 0.1 unit and
  samples both the curve and the chords every 0.5 unit, so its Hausdorff
  estimate is at most 0.35 unit (0.022 pixel) below the true distance.

Tests
-----

``tests/test_*.py`` hold the model's unit tests (SECDED columns and words, the
CRC against ``zlib``, the seed table and the accuracy of ``y1`` over its
whole range, normal and length bounds, the angle index, flatness and depth on
random and extreme curves, the decoder and the styles), the integrity of the
committed cases and of the command line, and the comparison of pipeline and
reference on every case, on random subpaths and at dash boundaries that fall
on chord ends. The chord record tests check the field positions, the range
fields of both heads, the zero fields of heads and tails, and that the stroker
lane rejects a record whose ``nx``, ``ny`` or ``L`` is off by one. A further
test cuts random subpaths full of vanishing curves and degenerate segments and
requires every difference from the reference to come from one of the three
constructions of section `Cut-dependent outlines`_.

The piece bound is tested on 3,000 extreme curves, none of which gives more
chords than its bound, and on random subpaths whose pieces each end exactly
where the next segment would not fit. The range tests split random dashed
subpaths of long lines and curves at range lengths of 100 and 1,024 units,
whole-pixel subpaths at range lengths of 1 to 4 pixels so that range
boundaries meet chord ends and dash ends, and a short curve with far control
points whose last ranges lie beyond its end. Every output equals the
reference and the pipeline without ranges edge for edge. The main range test
counts the situations it reaches (a range without edges, a last range beyond
the segment end, and a held cap settled by each kind of following record) and
fails when one is missing. Three planted faults in the range rules (a range
that owns every position, a cap at the segment end emitted by every range,
and a length reported by every range) each make a comparison fail.
The judge runs on every case and on random frames, and every one of its checks
rejects a deliberately broken output. Planted faults in the model (a lost
lead-in, a loose flatness limit, a stale table file, a damaged case file) are
caught by the tests that guard against them.

.. code-block:: sh

   python3 -m pip install pytest
   python3 -m pytest -q tests
   python3 -m pytest -q -m long tests

The first run takes about a minute on one core and skips the long cases,
which the second run covers in about three minutes. A skipped long case is
not a pass.

Readings of the specification
-----------------------------

Where the specification leaves a choice, the model settles it as below, in
the way that the RTL can share most easily.

Display list
~~~~~~~~~~~~

* ``MOVE`` and ``CLOSE`` before the first ``PATH`` are ignored. ``GLYPH``
  before the first ``PATH`` is an error, like a drawing command.
* ``CLOSE`` with no open subpath (right after ``PATH``, ``GLYPH`` or another
  ``CLOSE``) is ignored. ``MOVE`` followed by ``CLOSE`` is a subpath with no
  segment, which strokes as a dot.
* A ``QUAD`` or ``CUBIC`` whose operand word is missing (the list or glyph
  ends) or is not a ``POINT`` is an error.
* A glyph starts with the caller's current point, untranslated. A drawing
  command in a glyph before its first ``MOVE`` starts a subpath there. A glyph
  that sets no point leaves the current point unchanged. The glyph's last
  subpath ends with the glyph.

Pieces and records
~~~~~~~~~~~~~~~~~~

* Sequence numbers count pieces from 0 at every frame start, modulo 2^16.
* The piece head carries the subpath start point in every piece. The chord
  head carries it only in a last piece, and the closed bit is set only in a
  last piece, as the record tables say.
* Every last piece whose subpath has a non-degenerate segment gets a first
  segment record, also when it is the first piece too. The stroker lane uses
  the first chord record only in a piece that is not the first of its
  subpath; a piece that is also first uses its own first chord.
* The closing line of a closed subpath is made by the flattening lane of the
  last piece as a closing chord record (kind 5) after the chords of the last
  segment and before the first chord record. Its length counts in the tail's
  length sum, so the last piece's total gives ``S``.
* The flattening lane computes ``nx``, ``ny`` and ``L`` for every lead-in
  chord, chord and first chord, also for a first chord that the stroker lane
  of a first piece does not use. The stroker lane takes them from the record,
  and the model recomputes them from the chord's end points and stops with an
  error when a record disagrees.
* The tail's length sum is zero for a piece that is not dashed and for a
  range before the last of its segment.
* The chord buffer bound counts the root node of each curve only. A segment
  that opens a piece always goes in, so a segment whose bound alone exceeds
  the buffer is a piece of its own.
* A split segment's ranges are consecutive pieces. A range whose positions
  all lie beyond the segment's end is still sent, and it ends with an
  end-of-piece record and no edges.

Stroking
~~~~~~~~

* A dot is drawn whatever the dash pattern.
* A dash boundary that falls exactly on a chord end belongs to the chord
  that the interval lies on: an interval that starts there starts on the
  later chord, and one that ends there ends on the earlier chord. A join is
  emitted only where the chord end lies strictly inside an on-interval.
* An on-entry of zero length draws nothing, caps included. Two on-intervals
  separated by an off-entry of zero length are separate intervals, each with
  its own caps.
* The stroker lane of a closed subpath's last piece holds an end cap that
  falls exactly on a chord end until the next chord arrives, because the
  closing join replaces that cap when the chord turns out to be the last.

Cut-dependent outlines
~~~~~~~~~~~~~~~~~~~~~~

Three constructions give a different outline when a subpath is cut, and the
case ``cut_dependent`` holds one of each in its own path. The reference
strokes them as if uncut, the pipeline as the hardware does, and the judge
reports exactly these three differences on the pipeline's output.

* A curve that returns to its start point within 1/32 pixel and is the
  lead-in of a piece has no chord, so the join across it is missing. This is
  the case that the specification names.
* The same curve as the first non-degenerate segment of a subpath of several
  pieces gives the last piece no first chord, so the start cap or the closing
  join is missing.
* In a dashed closed subpath whose last piece has only degenerate segments, an
  on-interval that ends exactly at ``S`` gets its end cap from the earlier
  piece (which cannot know that the subpath is closed) as well as the closing
  join.

Known issues
~~~~~~~~~~~~

* The join arithmetic can turn a join over. At an exact reversal, or between
  chords within rounding of parallel, the two rounded corner offsets of a
  wide bevel or miter join can cross the wrong way, which gives a sliver of
  positive area (301 square units in the case ``sliver_joins``, at a width of
  4095). The specification's section `Outline edges` promises no positive
  area. Under the nonzero rule the bodies cover the sliver twice, so the
  filled shape is unchanged. The judge reports it, and the test of that case
  is marked as an expected failure until the specification settles it, for
  example by deciding the side of a bevel or miter join on the cross product
  of the rounded offsets. The random-frame test accepts only this kind of
  finding.

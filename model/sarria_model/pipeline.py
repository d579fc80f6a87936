"""Record-level model of dispatch, lanes, dash chain and merge"""

from .displaylist import SEGMENT_LINE, Segment
from .edges import polygon_edges
from .flatten import (CUBIC_LIMIT, DEPTH_LIMIT, QUAD_LIMIT, second_difference,
                      segment_chords, widen)
from .geometry import (Chord, body_polygon, dot_polygon, end_cap, join_polygon,
                       start_cap)
from .normal import chord_norm
from .records import (CHORD_CHORD, CHORD_CLOSING, CHORD_FIRST, CHORD_HEAD, CHORD_LEAD_IN,
                      CHORD_TAIL, PIECE_FIRST, PIECE_HEAD, PIECE_LEAD_IN, PIECE_SEGMENT,
                      PIECE_TAIL, STROKED_KINDS,
                      buffer_edge, buffer_end_of_piece, chord_head, chord_record,
                      chord_tail, decode_chord, decode_piece, piece_head, piece_segment,
                      piece_tail)

HARDWARE_PIECE_SEGMENTS = 8
CHORD_BUFFER_ENTRIES = 512
PIECE_OVERHEAD = 5
RANGE_LENGTH = 1024


# Dispatch
def chord_bound(segment):
    """Chords that a segment can give at most, from its root node alone"""
    if segment.kind == SEGMENT_LINE:
        return 1
    points = [widen(point) for point in segment.points]
    if len(points) == 3:
        m, limit = second_difference(*points), QUAD_LIMIT
    else:
        m = max(second_difference(*points[0:3]), second_difference(*points[1:4]))
        limit = CUBIC_LIMIT
    for depth in range(DEPTH_LIMIT + 1):
        if (m >> (2 * depth)) + 1 + 12 * depth <= limit:
            return 1 << depth
    return 1 << DEPTH_LIMIT


def polygon_length(segment):
    """Control-polygon length from above, in 1/16 pixel"""
    total = 0
    for (x0, y0), (x1, y1) in zip(segment.points, segment.points[1:]):
        dx, dy = abs(x1 - x0), abs(y1 - y0)
        total += max(dx, dy) + (min(dx, dy) + 1) // 2
    return total


def range_count(segment, dashed, range_length):
    """Number of ranges a dashed segment is split into, 1 when it is not split"""
    if not dashed or range_length is None:
        return 1
    estimate = polygon_length(segment)
    if estimate <= range_length:
        return 1
    return -(-estimate // range_length)


def cut_subpath(segments, dashed, piece_segments, chord_limit, range_length):
    """Pieces of a subpath as (segments, range index, final range)"""
    chunks = []
    current, count = [], PIECE_OVERHEAD
    for segment in segments:
        ranges = range_count(segment, dashed, range_length)
        if ranges > 1:
            if current:
                chunks.append((current, 0, True))
                current, count = [], PIECE_OVERHEAD
            chunks.extend(([segment], index, index == ranges - 1) for index in range(ranges))
            continue
        bound = chord_bound(segment)
        full = len(current) == piece_segments or (
            chord_limit is not None and count + bound > chord_limit)
        if current and full:
            chunks.append((current, 0, True))
            current, count = [], PIECE_OVERHEAD
        current.append(segment)
        count += bound
    if current or not chunks:
        chunks.append((current, 0, True))
    return chunks


def dispatch(display_list, styles, piece_segments=HARDWARE_PIECE_SEGMENTS,
             chord_limit=CHORD_BUFFER_ENTRIES, range_length=RANGE_LENGTH):
    """Pieces in sequence order, each a list of 140-bit records"""
    pieces = []
    for path in display_list.paths:
        dashed = styles[path.style].dashed
        for subpath in path.subpaths:
            segments = subpath.segments
            chunks = cut_subpath(segments, dashed, piece_segments, chord_limit, range_length)
            first_real = next((s for s in segments if not s.degenerate), None)
            lead_in = None
            for number, (chunk, range_index, final) in enumerate(chunks):
                first = number == 0
                last = number == len(chunks) - 1
                sequence = len(pieces) & 0xFFFF
                records = [piece_head(first, last, last and subpath.closed, sequence,
                                      path.style, path.attribute, dashed, subpath.start,
                                      range_index, final)]

                # Only the first range of a split segment needs the lead-in
                if lead_in is not None and range_index == 0:
                    records.append(piece_segment(PIECE_LEAD_IN, lead_in))
                records.extend(piece_segment(PIECE_SEGMENT, s) for s in chunk)
                if last and first_real is not None:
                    records.append(piece_segment(PIECE_FIRST, first_real))
                records.append(piece_tail())
                pieces.append(records)

                # Keep the last real segment as the next piece's lead-in
                lead_in = next((s for s in reversed(chunk) if not s.degenerate), lead_in)
    return pieces


def record_segment(fields):
    return Segment(fields["segment_kind"], fields["points"])


# Flattening lane
def flatten_lane(records):
    """Chord records of one piece"""
    output = []
    head = None
    total = 0
    end_point = None
    closing_done = False

    def send_chord(kind, a, b):
        """Append a chord record and return its length"""
        norm = chord_norm(b[0] - a[0], b[1] - a[1])
        output.append(chord_record(kind, a, b, norm))
        return norm[2]

    def close_subpath():
        nonlocal total, closing_done
        if closing_done:
            return
        closing_done = True
        if head["last"] and head["closed"] and end_point is not None and end_point != head["start"]:
            total += send_chord(CHORD_CLOSING, end_point, head["start"])

    for record in records:
        fields = decode_piece(record)
        kind = fields["kind"]
        if kind == PIECE_HEAD:
            head = fields
            output.append(chord_head(fields))
        elif kind == PIECE_LEAD_IN:
            chords = segment_chords(record_segment(fields))
            if chords:
                send_chord(CHORD_LEAD_IN, *chords[-1])
        elif kind == PIECE_SEGMENT:
            segment = record_segment(fields)
            for a, b in segment_chords(segment):
                total += send_chord(CHORD_CHORD, a, b)
            end_point = segment.end
        elif kind == PIECE_FIRST:
            close_subpath()
            chords = segment_chords(record_segment(fields))
            if chords:
                send_chord(CHORD_FIRST, *chords[0])
        elif kind == PIECE_TAIL:
            close_subpath()
            # A range before the last one of its segment reports no length
            output.append(chord_tail(total if head["dashed"] and head["final"] else 0))
    return output


# Stroker lane
class DashPattern:
    def __init__(self, pattern):
        self.entries = pattern
        self.period = sum(pattern)

    def entry_at(self, position):
        """On flag, start and end of the non-empty entry holding a position"""
        base = position - position % self.period
        start = base
        for index, length in enumerate(self.entries):
            end = start + length
            if start <= position < end:
                return index % 2 == 0, start, end
            start = end
        raise AssertionError("position outside the period")


def record_chord(fields, width):
    """Chord with the normal and length that its record carries"""
    a, b = fields["a"], fields["b"]
    norm = fields["nx"], fields["ny"], fields["length"]

    # Recompute the normal and length to catch a record that disagrees
    expected = chord_norm(b[0] - a[0], b[1] - a[1])
    if norm != expected:
        raise AssertionError(f"chord {a} to {b} carries normal and length {norm}, "
                             f"chord_norm gives {expected}")
    return Chord(a, b, width, norm)


class StrokerLane:
    def __init__(self, styles, range_length=RANGE_LENGTH):
        self.styles = styles
        self.range_length = range_length

    def stroke_piece(self, records, dash_start=0):
        """Lane buffer entries (word0, word1) of one piece and its tail length"""
        self.entries = []
        head = decode_chord(records[0])
        assert head["kind"] == CHORD_HEAD
        style = self.styles[head["style"]]
        self.style, self.head = style, head
        pattern = style.pattern if head["dashed"] else None
        self.dashes = DashPattern(pattern) if pattern else None
        self.position = dash_start
        self.previous = None
        self.first = None
        self.own_chords = 0
        self.pending_cap = None
        self.held_cap = None

        # Positions that this range owns, the whole piece unless it is split
        self.final = bool(head["final"])
        self.low = dash_start + head["range"] * (self.range_length or 0)
        self.high = None if self.final else self.low + self.range_length
        tail_length = 0

        for record in records[1:]:
            fields = decode_chord(record)
            kind = fields["kind"]
            if kind != CHORD_LEAD_IN:
                self.settle_held_cap(kind)
            if kind == CHORD_LEAD_IN:
                self.previous = record_chord(fields, style.width)
            elif kind in STROKED_KINDS:
                chord = record_chord(fields, style.width)
                if head["first"] and self.first is None:
                    self.first = chord
                self.own_chords += 1
                if style.width:
                    self.stroke_chord(chord, kind == CHORD_CLOSING)
                self.position += chord.length
                self.previous = chord
            elif kind == CHORD_FIRST:
                first = record_chord(fields, style.width)
                if not head["first"]:
                    self.first = first
            elif kind == CHORD_TAIL:
                tail_length = fields["length"]
                if head["last"] and style.width:
                    self.finish_subpath()
                self.flush_pending()
                self.entries.append(buffer_end_of_piece(head["sequence"]))
            else:
                raise ValueError(f"unexpected chord record kind {kind}")
        return self.entries, tail_length

    def emit(self, polygon):
        if polygon is not None:
            for edge in polygon_edges(polygon, self.head["attribute"]):
                self.entries.append(buffer_edge(edge))

    def flush_pending(self):
        if self.pending_cap is not None:
            self.emit(self.pending_cap)
            self.pending_cap = None

    def owns(self, position, closing):
        """Whether an item anchored at a position belongs to this range"""
        if closing and self.final:
            return True
        return position >= self.low and (self.high is None or position < self.high)

    def settle_held_cap(self, kind):
        """Emit or drop a cap held at a chord end, now that the next record shows
        whether that chord end was the end of the split segment"""
        if self.held_cap is None:
            return
        cap, owned_inside = self.held_cap
        self.held_cap = None
        at_segment_end = kind != CHORD_CHORD
        if owned_inside and not at_segment_end:
            self.emit(cap)
        elif not owned_inside and at_segment_end:
            if kind != CHORD_CLOSING and self.head["last"] and self.head["closed"]:
                self.pending_cap = cap
            else:
                self.emit(cap)

    def stroke_chord(self, chord, closing=False):
        style = self.style
        if self.dashes is None:
            if self.previous is not None:
                self.emit(join_polygon(self.previous, chord, style))
            self.emit(body_polygon(chord, chord.a, chord.b))
            return

        # Walk the dash entries over the chord
        self.flush_pending()
        start, end = self.position, self.position + chord.length
        on, entry_start, entry_end = self.dashes.entry_at(start)
        if self.previous is not None and on and entry_start < start and \
                self.owns(start, closing):
            self.emit(join_polygon(self.previous, chord, style))
        here = start
        while here < end:
            on, entry_start, entry_end = self.dashes.entry_at(here)
            step = min(entry_end, end)
            if on:
                if self.owns(here, closing):
                    if entry_start == here and here != 0:
                        self.emit(start_cap(chord, chord.point_at(here - start), style))
                    self.emit(body_polygon(chord, chord.point_at(here - start),
                                           chord.point_at(step - start)))
                if entry_end <= end:
                    self.end_dash(chord, step, step == end, closing)
            here = step

    def end_dash(self, chord, position, at_chord_end, closing):
        """End cap of an on-interval at a position on the chord"""
        cap = end_cap(chord, chord.point_at(position - self.position), self.style)
        owned = self.owns(position, closing)
        if at_chord_end and not closing and not (owned and self.final):
            # A cap at the end of a split segment belongs to the segment's last
            # range, and only the next record shows whether this chord ends it
            if owned or self.final:
                self.held_cap = (cap, owned)
        elif not owned:
            return
        elif at_chord_end and self.head["last"] and self.head["closed"]:
            # Hold a cap at the chord end of a closed subpath's last piece,
            # because a closing join replaces it when this chord is the last.
            self.pending_cap = cap
        else:
            self.emit(cap)

    def finish_subpath(self):
        style = self.style
        head = self.head
        last = self.previous
        first = self.first
        if last is None and first is None:
            self.emit(dot_polygon(head["start"], style))
            return
        if self.dashes is None:
            if head["closed"]:
                if last is not None and first is not None:
                    self.emit(join_polygon(last, first, style))
            else:
                if last is not None:
                    self.emit(end_cap(last, last.b, style))
                if first is not None:
                    self.emit(start_cap(first, first.a, style))
            return

        total = self.position
        on_at_start = self.dashes.entry_at(0)[0]
        on_before_end, _, entry_end = self.dashes.entry_at(total - 1) if total else (False, 0, 0)
        closing_join = bool(head["closed"]) and on_at_start and on_before_end
        if closing_join:
            self.pending_cap = None
            if last is not None and first is not None:
                self.emit(join_polygon(last, first, style))
        else:
            self.flush_pending()
            if on_before_end and entry_end > total and last is not None:
                self.emit(end_cap(last, last.b, style))
            if on_at_start and first is not None:
                self.emit(start_cap(first, first.a, style))


# Whole frame through dispatch, lanes, dash chain and merge
def run_pipeline(display_list, styles, piece_segments=HARDWARE_PIECE_SEGMENTS, trace=None,
                 chord_limit=CHORD_BUFFER_ENTRIES, range_length=RANGE_LENGTH):
    pieces = dispatch(display_list, styles, piece_segments, chord_limit, range_length)
    lane = StrokerLane(styles, range_length)
    edges = []
    subpath_position = 0
    for sequence, records in enumerate(pieces):
        chords = flatten_lane(records)
        head = decode_chord(chords[0])
        if head["first"]:
            subpath_position = 0
        dash_start = subpath_position if head["dashed"] else 0
        entries, tail_length = lane.stroke_piece(chords, dash_start)
        subpath_position += tail_length
        if trace is not None:
            trace.append({"pieces": records, "chords": chords, "entries": entries,
                          "dash_start": dash_start})

        # Merge this piece's entries up to its end-of-piece record
        *body, marker = entries
        if marker[0] != 0 or marker[1] >> 16 & 1 != 1 or marker[1] >> 32 != sequence & 0xFFFF:
            raise AssertionError(f"piece {sequence} ends without its end-of-piece record")
        for word0, word1 in body:
            edges.append((word0 << 16) | (word1 & 0xFFFF))
    return edges

"""Piece, chord and lane buffer records"""

from .fixed import pack_point, signed, unpack_point

PIECE_HEAD, PIECE_LEAD_IN, PIECE_SEGMENT, PIECE_FIRST, PIECE_TAIL = range(5)
CHORD_HEAD, CHORD_LEAD_IN, CHORD_CHORD, CHORD_FIRST, CHORD_TAIL, CHORD_CLOSING = range(6)
STROKED_KINDS = (CHORD_CHORD, CHORD_CLOSING)

PIECE_BITS = 140
CHORD_BITS = 165


# Piece records, dispatch to flattening lane
def piece_head(first, last, closed, sequence, style, attribute, dashed, start,
               range_index=0, final=True):
    if not 0 <= range_index < 1 << 9:
        raise ValueError(f"range index {range_index} outside its field")
    payload = ((sequence & 0xFFFF) | (style << 16) | (attribute << 22) | (int(dashed) << 34)
               | (range_index << 35) | (int(final) << 44) | (pack_point(start) << 96))
    return (PIECE_HEAD << 137) | (int(first) << 136) | (int(last) << 135) | (int(closed) << 134) | payload


def piece_segment(kind, segment):
    points = 0
    for n, point in enumerate(segment.points):
        points |= pack_point(point) << (32 * n)
    return (kind << 137) | (segment.kind << 132) | points


def piece_tail():
    return PIECE_TAIL << 137


def decode_piece(record):
    kind = record >> 137
    if kind == PIECE_HEAD:
        return {
            "kind": kind, "first": (record >> 136) & 1, "last": (record >> 135) & 1,
            "closed": (record >> 134) & 1, "sequence": record & 0xFFFF,
            "style": (record >> 16) & 0x3F, "attribute": (record >> 22) & 0xFFF,
            "dashed": (record >> 34) & 1, "range": (record >> 35) & 0x1FF,
            "final": (record >> 44) & 1, "start": unpack_point(record >> 96),
        }
    if kind in (PIECE_LEAD_IN, PIECE_SEGMENT, PIECE_FIRST):
        segment_kind = (record >> 132) & 3
        points = tuple(unpack_point(record >> (32 * n)) for n in range(segment_kind + 1))
        return {"kind": kind, "segment_kind": segment_kind, "points": points}
    if kind == PIECE_TAIL:
        return {"kind": kind}
    raise ValueError(f"piece record kind {kind}")


# Chord records, flattening lane to stroker lane
def chord_head(head):
    start = pack_point(head["start"]) if head["last"] else 0
    return ((CHORD_HEAD << 109) | (head["first"] << 108) | (head["last"] << 107)
            | (head["closed"] << 106) | (head["dashed"] << 105) | (head["style"] << 99)
            | (head["attribute"] << 87) | (head["sequence"] << 71) | (start << 32)
            | (head["final"] << 9) | head["range"])


def chord_record(kind, start, end, norm):
    nx, ny, length = norm
    if not (-(1 << 17) <= nx < 1 << 17 and -(1 << 17) <= ny < 1 << 17 and 0 <= length < 1 << 17):
        raise ValueError(f"normal {nx}, {ny} or length {length} outside its field")
    return ((length << 148) | ((nx & 0x3FFFF) << 130) | ((ny & 0x3FFFF) << 112) | (kind << 109)
            | (pack_point(start) << 32) | pack_point(end))


def chord_tail(length):
    return (CHORD_TAIL << 109) | (length & 0xFFFFFFFF)


def decode_chord(record):
    if record >> CHORD_BITS:
        raise ValueError(f"chord record wider than {CHORD_BITS} bits")
    kind = (record >> 109) & 7
    if kind in (CHORD_LEAD_IN, CHORD_CHORD, CHORD_FIRST, CHORD_CLOSING):
        return {"kind": kind, "a": unpack_point(record >> 32), "b": unpack_point(record),
                "nx": signed(record >> 130, 18), "ny": signed(record >> 112, 18),
                "length": record >> 148}

    # Check that heads and tails leave the chord fields zero
    if record >> 112:
        raise ValueError(f"chord record kind {kind} with a normal or length")
    if kind == CHORD_HEAD:
        return {
            "kind": kind, "first": (record >> 108) & 1, "last": (record >> 107) & 1,
            "closed": (record >> 106) & 1, "dashed": (record >> 105) & 1,
            "style": (record >> 99) & 0x3F, "attribute": (record >> 87) & 0xFFF,
            "sequence": (record >> 71) & 0xFFFF, "start": unpack_point(record >> 32),
            "range": record & 0x1FF, "final": (record >> 9) & 1,
        }
    if kind == CHORD_TAIL:
        return {"kind": kind, "length": record & 0xFFFFFFFF}
    raise ValueError(f"chord record kind {kind}")


# Lane buffer entries
def buffer_edge(edge):
    return edge >> 16, edge & 0xFFFF


def buffer_end_of_piece(sequence):
    return 0, (1 << 16) | ((sequence & 0xFFFF) << 32)

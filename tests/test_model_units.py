"""Unit tests of the model's arithmetic"""

import math
import os
import random
import subprocess
import sys
import zlib

from conftest import CASES, ROOT

from sarria_model import build, records, secded
from sarria_model.case import load_case
from sarria_model.displaylist import DisplayList, GlyphLibrary, Path, Segment, Subpath, decode
from sarria_model.flatten import leaf_ends, segment_chords
from sarria_model.geometry import ARC_X, ARC_Y, angle_index, arc_step
from sarria_model.normal import chord_norm
from sarria_model.packets import crc32, list_packets, packet
from sarria_model.pipeline import (CHORD_BUFFER_ENTRIES, PIECE_OVERHEAD, StrokerLane,
                                   chord_bound, dispatch, flatten_lane, polygon_length,
                                   range_count, run_pipeline)
from sarria_model.styles import decode_style, decode_table
from sarria_model.tables import RSQRT
from sarria_judge.curves import hausdorff


# SECDED
def test_secded_columns():
    columns = secded.COLUMNS
    assert columns[:5] == [0x07, 0x0B, 0x0D, 0x0E, 0x13]
    assert columns[56:64] == [0x1F, 0x2F, 0x37, 0x3B, 0x3D, 0x3E, 0x4F, 0x57]
    assert columns[64:] == [1 << i for i in range(8)]
    assert len(set(columns)) == 72
    assert all(bin(c).count("1") % 2 for c in columns)


def test_secded_words():
    rng = random.Random(1)
    assert secded.encode(0) == 0
    words = [0, (1 << 64) - 1, 0x0123456789ABCDEF] + [rng.getrandbits(64) for _ in range(20)]
    for word in words:
        code = secded.encode(word)
        assert secded.decode(code) == (word, False, False)
        for bit in range(72):
            assert secded.decode(code ^ (1 << bit)) == (word, True, False)
        for _ in range(30):
            a, b = rng.sample(range(72), 2)
            assert secded.decode(code ^ (1 << a) ^ (1 << b))[2]


# Packets
def test_crc_matches_zlib():
    rng = random.Random(2)
    for length in (0, 1, 7, 8, 64, 333):
        data = bytes(rng.getrandbits(8) for _ in range(length))
        assert crc32(data) == zlib.crc32(data)


def test_packets():
    words = list(range(1, 300))
    packets = list_packets(0x1234, words, sequence=65535)
    assert [p[0] & 0xFF for p in packets] == [0x01, 0x02]
    assert (packets[0][0] >> 16) & 0xFFFF == 65535 and (packets[1][0] >> 16) & 0xFFFF == 0
    header = packets[0][1]
    assert header >> 56 == 0x4C and (header >> 16) & 0xFFFFF == 299 and header & 0xFFFF == 0x1234
    single = packet(0x11, 3, [5])
    body = b"".join(w.to_bytes(8, "little") for w in single[:-1])
    assert single[-1] == zlib.crc32(body)


# Normal and length
def newton_seed(qh):
    y0 = RSQRT[qh >> 9]
    w = (196608 - ((qh * ((y0 * y0) >> 16)) >> 14)) >> 1
    return (y0 * w) >> 16


def test_rsqrt_table_formula():
    for index in range(32, 256):
        assert RSQRT[index] == math.floor(2 ** 18.5 / math.sqrt(index + 0.5) + 0.5)
    assert max(RSQRT) < 1 << 16


def test_rsqrt_accuracy_over_whole_range():
    # y1 depends on q only through qh, so both ends of every qh cover all q
    worst = 0.0
    for qh in range(1 << 14, 1 << 17):
        y1 = newton_seed(qh)
        for q in (qh << 14, ((qh + 1) << 14) - 1):
            worst = max(worst, abs(y1 * math.sqrt(q) / 2 ** 30 - 1))
    print(f"largest relative error of y1: {worst:.3e}")
    assert worst < 1.01e-4


def test_normal_and_length_bounds():
    rng = random.Random(3)
    worst_normal = worst_length = worst_norm = 0.0
    vectors = [(1, 0), (0, -1), (65535, 65535), (-65535, 1), (32768, -32767), (3, 4)]
    for _ in range(60000):
        exponent = rng.randint(0, 16)
        major = min(65535, rng.randint(1 << max(0, exponent - 1), 1 << exponent))
        minor = rng.randint(0, major)
        dx, dy = (major, minor) if rng.random() < 0.5 else (minor, major)
        vectors.append((dx * rng.choice((1, -1)), dy * rng.choice((1, -1))))
    for dx, dy in vectors:
        nx, ny, length = chord_norm(dx, dy)
        size = math.hypot(dx, dy)
        worst_normal = max(worst_normal, math.hypot(nx + dy / size * 65536, ny - dx / size * 65536))
        worst_norm = max(worst_norm, abs(math.hypot(nx, ny) - 65536))
        worst_length = max(worst_length, (abs(length - size) - 0.5) / size)
        assert length >= 1
        assert all(abs(v) < 1 << 17 for v in (nx, ny))
    print(f"normal error {worst_normal:.2f}, |n| error {worst_norm:.2f}, length {worst_length:.2e}")
    assert worst_norm <= 7.5
    assert worst_normal <= 12
    assert worst_length <= 2.1e-4


def test_arc_table_and_index():
    assert (ARC_X[0], ARC_Y[0], ARC_X[64], ARC_Y[64]) == (65536, 0, 0, 65536)
    assert [arc_step(w) for w in (0, 20, 21, 78, 79, 312, 313, 1246, 1247, 4095)] == \
        [32, 32, 16, 16, 8, 8, 4, 4, 2, 2]
    rng = random.Random(4)
    for _ in range(3000):
        vector = (rng.randint(-70000, 70000), rng.randint(-70000, 70000))
        if vector == (0, 0):
            continue
        index, exact = angle_index(vector)
        angle = math.atan2(vector[1], vector[0]) % (2 * math.pi)
        candidates = [k for k in range(256)
                      if ARC_X[k] * vector[1] - ARC_Y[k] * vector[0] >= 0
                      and (k * 2 * math.pi / 256) <= angle + 1e-3]
        assert index == max(candidates) or abs(angle - index * 2 * math.pi / 256) < 1e-3
        assert exact == (ARC_X[index] * vector[1] - ARC_Y[index] * vector[0] == 0)
    for k in range(256):
        assert angle_index((ARC_X[k], ARC_Y[k])) == (k, True)


def test_generated_tables_are_current():
    result = subprocess.run([sys.executable, "scripts/gen_rsqrt.py", "--check"], cwd=ROOT,
                            capture_output=True, text=True)
    print(result.stdout)
    assert result.returncode == 0, result.stdout + result.stderr


# Flattening
def random_curve(rng, scale):
    kind = rng.choice((2, 3))
    points = [(rng.randint(-scale, scale), rng.randint(-scale, scale)) for _ in range(kind + 1)]
    return Segment(kind, tuple(points))


def test_flatness_bound_on_random_curves():
    rng = random.Random(5)
    worst = 0.0
    statistics = {}
    for n in range(160):
        scale = rng.choice((16, 160, 1600)) if n >= 4 else 32767
        segment = random_curve(rng, scale)
        if rng.random() < 0.2:
            # Cusp: control points crossed
            p0, p3 = segment.points[0], segment.points[-1]
            segment = Segment(3, (p0, p3, p0, p3))
        chords = segment_chords(segment, statistics)
        if not chords:
            continue
        distance = hausdorff(segment.points, chords, spacing=0.5 if n >= 4 else 2.0) / 16
        worst = max(worst, distance)
    print(f"largest chord distance {worst:.4f} pixel, deepest node {statistics['depth']}, "
          f"stack {statistics['stack']}")
    assert worst <= 0.25
    assert statistics["depth"] < 10
    assert statistics["stack"] <= 9


def test_depth_limit_never_reached():
    low, high = -32768, 32767
    extremes = [
        Segment(3, ((low, low), (high, high), (low, low), (high, high))),
        Segment(3, ((low, high), (high, low), (low, high), (high, low))),
        Segment(3, ((low, low), (high, low), (high, high), (low, high))),
        Segment(2, ((low, low), (high, high), (low, low))),
        Segment(2, ((low, 0), (high, high), (low, low))),
    ]
    statistics = {}
    for segment in extremes:
        segment_chords(segment, statistics)
    print(f"deepest node {statistics['depth']}, stack {statistics['stack']}")
    assert statistics["depth"] <= 9
    assert statistics["stack"] <= 9


def test_flatten_keeps_end_points():
    rng = random.Random(6)
    for _ in range(200):
        segment = random_curve(rng, 4000)
        ends = list(leaf_ends(segment))
        assert ends[-1] == segment.end
        chords = segment_chords(segment)
        if chords:
            assert chords[0][0] == segment.start and chords[-1][1] == segment.end


# Display list and styles
def words_of(*groups):
    words = []
    for group in groups:
        words.extend(group if isinstance(group, list) else [group])
    return words


def test_decode_subpaths_and_glyph():
    glyph = build.move((16, 0)) + build.line((32, 0))
    library = GlyphLibrary({0: build.directory_entry(4096, len(glyph)),
                            4096: glyph[0], 4097: glyph[1]})
    words = words_of(build.path(1, 7), build.move((0, 0)), build.line((16, 16)), build.close(),
                     build.line((32, 0)), build.glyph(0, (32760, -5)), build.line((1, 1)),
                     build.end(), 0x9 << 60)
    display_list = decode(words, library)
    assert display_list.valid
    subpaths = display_list.paths[0].subpaths
    assert len(subpaths) == 4
    assert subpaths[0].closed and subpaths[1].start == (0, 0)
    assert subpaths[2].start == (-32760, -5) and subpaths[2].segments[0].end == (-32744, -5)
    assert subpaths[3].start == (-32744, -5)


def test_decode_errors():
    good = [build.path(0, 0)] + build.move((0, 0))
    cases = {
        "unknown": good + [0xA << 60],
        "point": good + build.quad((1, 1), (2, 2))[1:],
        "before path": build.line((1, 1)),
        "glyph without library": good + build.glyph(0, (0, 0)),
        "operand": good + build.cubic((1, 1), (2, 2), (3, 3))[:2],
        "glyph before path": build.glyph(0, (0, 0)),
    }
    for name, words in cases.items():
        assert not decode(words).valid, name
    library = GlyphLibrary({0: build.directory_entry(4096, 1), 4096: build.path(0, 0)})
    assert not decode(good + build.glyph(0, (0, 0)), library).valid
    assert not decode(good + build.glyph(5, (0, 0)), library).valid
    assert not decode(good + build.glyph(4096, (0, 0)), library).valid
    past_end = GlyphLibrary({0: build.directory_entry(262143, 2)})
    assert not decode(good + build.glyph(0, (0, 0)), past_end).valid
    assert decode(good + build.end() + [0xA << 60]).valid


def test_style_decode():
    style = decode_style([0xC << 24 | 3 << 16 | 3 << 14 | 3 << 12 | 4095, 0, 0x10001, 0])
    assert (style.width, style.join, style.cap, style.miter_limit, style.dash_count) == \
        (4095, 2, 0, 16, 8)
    assert style.pattern == (1, 1, 0, 0, 0, 0, 0, 0)
    assert decode_style([3 << 24, 0, 0, 0]).pattern is None
    assert decode_style([3 << 24, 0, 5 | 6 << 16 | 7 << 32, 0]).pattern == (5, 6, 7, 5, 6, 7)


# Chord records
def test_chord_record_fields():
    record = records.chord_record(records.CHORD_CHORD, (1, -2), (-3, 4), (-5, 65536, 100000))
    assert record >> 165 == 0
    assert record >> 148 == 100000
    assert (record >> 130) & 0x3FFFF == 0x3FFFB
    assert (record >> 112) & 0x3FFFF == 65536
    assert (record >> 109) & 7 == records.CHORD_CHORD
    assert record & ((1 << 64) - 1) == 0x0001FFFEFFFD0004
    fields = records.decode_chord(record)
    assert (fields["a"], fields["b"]) == ((1, -2), (-3, 4))
    assert (fields["nx"], fields["ny"], fields["length"]) == (-5, 65536, 100000)


def test_range_fields_of_heads():
    piece = records.piece_head(1, 0, 0, 0x1234, 5, 0xABC, 1, (-7, 9), 287, 0)
    assert (piece >> 35) & 0x1FF == 287 and (piece >> 44) & 1 == 0
    fields = records.decode_piece(piece)
    assert (fields["range"], fields["final"], fields["sequence"], fields["start"]) == \
        (287, 0, 0x1234, (-7, 9))
    assert records.decode_piece(records.piece_head(0, 1, 1, 3, 0, 0, 0, (0, 0)))["final"] == 1
    chord = records.chord_head(fields)
    assert chord & 0x3FF == 287 and chord >> 112 == 0
    assert records.decode_chord(chord)["range"] == 287
    assert records.decode_chord(chord | 1 << 9)["final"] == 1
    try:
        records.piece_head(0, 0, 0, 0, 0, 0, 1, (0, 0), 512, 0)
    except ValueError as error:
        print(f"range index 512: {error}")
    else:
        raise AssertionError("a range index of 512 was accepted")


def test_closing_chord_has_its_own_kind():
    case = load_case(os.path.join(CASES, "dashes_closed"))
    closing = 0
    for piece in dispatch(case.display_list(), case.styles):
        kinds = [(record >> 109) & 7 for record in flatten_lane(piece)]
        if records.CHORD_CLOSING in kinds:
            closing += 1
            after = kinds[kinds.index(records.CHORD_CLOSING) + 1:]
            assert after in ([records.CHORD_FIRST, records.CHORD_TAIL], [records.CHORD_TAIL])
    print(f"dashes_closed: {closing} closing chords")
    assert closing


# Piece bound of the chord buffer
ZIGZAG = Segment(3, ((-32768, -32768), (32767, 32767), (-32768, -32768), (32767, 32767)))


def extreme_curves(rng, count):
    """Curves from tiny to screen-sized, cusps and loops included"""
    for _ in range(count):
        kind = rng.choice((2, 3))
        scale = rng.choice((2, 40, 400, 4000, 32767))
        points = []
        for _ in range(kind + 1):
            points.append((max(-32768, min(32767, rng.randint(-scale, scale))),
                           max(-32768, min(32767, rng.randint(-scale, scale)))))
        if rng.random() < 0.2:
            points[-1] = points[0]
        yield ZIGZAG if rng.random() < 0.02 else Segment(kind, tuple(points))


def test_chord_bound_holds():
    rng = random.Random(31)
    tight = 0
    for segment in extreme_curves(rng, 3000):
        chords = len(list(leaf_ends(segment)))
        bound = chord_bound(segment)
        assert chords <= bound, (segment, chords, bound)
        tight += chords == bound
    assert chord_bound(Segment(1, ((0, 0), (30000, -30000)))) == 1
    assert chord_bound(ZIGZAG) == 512 and len(segment_chords(ZIGZAG)) <= 512
    print(f"3000 curves within their bound, {tight} exactly at it")


def test_pieces_fit_the_chord_buffer():
    rng = random.Random(32)
    words = build.style_words(40, 0, 0, 64, ()) + build.style_words(40, 0, 0, 64, (48, 16))
    styles = decode_table(words + [0] * (256 - len(words)))
    limited = alone = 0
    for trial in range(30):
        dashed = styles[trial & 1].dashed
        segments, x, y = [], 0, 0
        for segment in extreme_curves(rng, rng.randint(1, 24)):
            segment = Segment(segment.kind, ((x, y),) + segment.points[1:])
            segments.append(segment)
            x, y = segment.end
        subpath = Subpath(start=(0, 0), segments=segments, closed=rng.random() < 0.5)
        display_list = DisplayList(paths=[Path(trial & 1, 1, [subpath])])
        position = 0
        for piece in dispatch(display_list, styles):
            head = records.decode_piece(piece[0])
            held = [records.decode_piece(r) for r in piece if r >> 137 == records.PIECE_SEGMENT]
            held = [Segment(f["segment_kind"], f["points"]) for f in held]
            count = PIECE_OVERHEAD + sum(chord_bound(s) for s in held)
            assert len(flatten_lane(piece)) <= count
            if not head["final"] or head["range"]:
                # A range of a split segment holds that segment alone
                assert held == [segments[position]]
                position += head["final"]
                continue
            assert held == segments[position:position + len(held)]
            position += len(held)
            if count > CHORD_BUFFER_ENTRIES:
                assert len(held) == 1
                alone += 1

            # A piece ends early only when the next segment would not fit
            if len(held) < 8 and position < len(segments) and \
                    range_count(segments[position], dashed, 1024) == 1:
                assert count + chord_bound(segments[position]) > CHORD_BUFFER_ENTRIES
                limited += 1
        assert position == len(segments)
    print(f"{limited} pieces ended by the chord buffer bound, {alone} segments alone")
    assert limited and alone


def test_range_count_from_the_control_polygon():
    line = Segment(1, ((0, 0), (1024, 0)))
    assert polygon_length(line) == 1024 and range_count(line, True, 1024) == 1
    longer = Segment(1, ((0, 0), (1024, 1)))
    assert polygon_length(longer) == 1025 and range_count(longer, True, 1024) == 2
    assert range_count(longer, False, 1024) == 1
    assert polygon_length(ZIGZAG) == 3 * 98303 and range_count(ZIGZAG, True, 1024) == 288
    rng = random.Random(33)
    for segment in extreme_curves(rng, 500):
        chords = segment_chords(segment)
        exact = sum(math.hypot(b[0] - a[0], b[1] - a[1]) for a, b in chords)
        assert exact <= polygon_length(segment) + 1, segment


def test_split_segments_give_a_chord():
    # A closed curve whose control polygon is just longer than a range still
    # leaves the neighbourhood of its start point
    rng = random.Random(34)
    checked = 0
    while checked < 2000:
        kind = rng.choice((2, 3))
        scale = rng.choice((200, 400, 800))
        points = [(0, 0)] + [(rng.randint(-scale, scale), rng.randint(-scale, scale))
                             for _ in range(kind - 1)] + [(0, 0)]
        segment = Segment(kind, tuple(points))
        if range_count(segment, True, 1024) < 2:
            continue
        assert segment_chords(segment), segment
        checked += 1


def test_chord_heads_and_tails_leave_normal_zero():
    tail = records.chord_tail(12345)
    assert records.decode_chord(tail) == {"kind": records.CHORD_TAIL, "length": 12345}
    for bit in (112, 130, 148, 164):
        try:
            records.decode_chord(tail | (1 << bit))
        except ValueError as error:
            print(f"bit {bit}: {error}")
        else:
            raise AssertionError(f"tail with bit {bit} set was accepted")


def case_trace(name):
    case = load_case(os.path.join(CASES, name))
    trace = []
    run_pipeline(case.display_list(), case.styles, trace=trace)
    return case, trace


def test_chord_records_carry_chord_norm():
    kinds = {}
    for name in ("long_subpath", "dashes_closed", "joins"):
        _, trace = case_trace(name)
        for piece in trace:
            for record in piece["chords"]:
                fields = records.decode_chord(record)
                if fields["kind"] in (records.CHORD_HEAD, records.CHORD_TAIL):
                    continue
                a, b = fields["a"], fields["b"]
                norm = (fields["nx"], fields["ny"], fields["length"])
                assert norm == chord_norm(b[0] - a[0], b[1] - a[1]), (name, a, b)
                kinds[fields["kind"]] = kinds.get(fields["kind"], 0) + 1
    print(f"checked chord records by kind {sorted(kinds.items())}")
    assert set(kinds) == {records.CHORD_LEAD_IN, records.CHORD_CHORD, records.CHORD_FIRST,
                          records.CHORD_CLOSING}


def test_stroker_lane_rejects_wrong_normal():
    case, trace = case_trace("long_subpath")
    lane = StrokerLane(case.styles)
    rejected = 0
    for kind in (records.CHORD_LEAD_IN, records.CHORD_CHORD, records.CHORD_FIRST):
        for field, shift in (("nx", 130), ("ny", 112), ("length", 148)):
            piece = next(p for p in trace if any((r >> 109) & 7 == kind for r in p["chords"]))
            chords = list(piece["chords"])
            index = next(n for n, r in enumerate(chords) if (r >> 109) & 7 == kind)
            chords[index] ^= 1 << shift
            try:
                lane.stroke_piece(chords, piece["dash_start"])
            except AssertionError as error:
                rejected += 1
                print(f"kind {kind}, {field} off by one: {error}")
            else:
                raise AssertionError(f"kind {kind} record with a wrong {field} was accepted")
    assert rejected == 9

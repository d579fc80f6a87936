"""The pipeline's output does not depend on how subpaths are cut"""

import random

import pytest

from conftest import case_params
from judging import model_output

from sarria_model.displaylist import DisplayList, Path, Segment, Subpath
from sarria_model.flatten import segment_chords
from sarria_model.frame import reference_edges
from sarria_model.pipeline import dispatch, run_pipeline
from sarria_model.records import (CHORD_CHORD, CHORD_CLOSING, CHORD_FIRST, CHORD_TAIL,
                                  PIECE_HEAD, PIECE_LEAD_IN, PIECE_SEGMENT, decode_piece)
from sarria_model.reference import stroke_subpath
from sarria_model.styles import decode_table
from sarria_model import build, pipeline

PIECE_SIZES = (8, 1, 2, 3, 5, 13)
RANGE_LENGTHS = (100, 1024)


def uncut(display_list, styles):
    return run_pipeline(display_list, styles, 1 << 20, chord_limit=None, range_length=None)


@pytest.mark.parametrize("name", case_params(without=("error",)))
def test_pipeline_matches_reference(name):
    case, _, valid, _ = model_output(name)
    assert valid
    display_list, styles = case.display_list(), case.styles
    reference = reference_edges(display_list, styles)
    dependent = "cut-dependent" in case.meta["tags"]
    sizes = PIECE_SIZES if "long" not in case.meta["tags"] else (8,)
    for size in sizes:
        output = run_pipeline(display_list, styles, size)
        print(f"{name}: {size} segments a piece, {len(output)} edges")
        if not dependent:
            assert output == reference, f"{size} segments a piece"
            unsplit = run_pipeline(display_list, styles, size, range_length=None)
            assert unsplit == output, f"{size} segments a piece, without ranges"
    # Uncut, every case matches the reference, the cut-dependent one included
    assert uncut(display_list, styles) == reference


def single_subpath(path, subpath):
    return DisplayList(paths=[Path(path.style, path.attribute, [subpath])])


def test_cut_dependent_case_differs_only_as_listed():
    case, _, _, _ = model_output("cut_dependent")
    display_list, styles = case.display_list(), case.styles
    differences = []
    for path_index, path in enumerate(display_list.paths):
        for subpath_index, subpath in enumerate(path.subpaths):
            alone = single_subpath(path, subpath)
            reference = reference_edges(alone, styles)
            pipeline = run_pipeline(alone, styles)
            if reference != pipeline:
                differences.append((path_index, subpath_index, len(pipeline) - len(reference)))
    print(differences)
    # Lost join (4 edges, miter), lost start cap, extra end cap (square caps)
    assert differences == [(0, 0, -4), (1, 0, -4), (2, 0, 4)]


def vanishes(segment):
    return not segment.degenerate and not segment_chords(segment)


def random_subpath(rng):
    x, y = rng.randint(-3000, 3000), rng.randint(-3000, 3000)
    start = (x, y)
    segments = []
    for _ in range(rng.randint(1, 30)):
        kind = rng.choice((1, 1, 2, 3))
        points = [(x, y)]
        for _ in range(kind):
            if rng.random() < 0.15:
                points.append((x, y))
            else:
                points.append((x + rng.randint(-400, 400), y + rng.randint(-400, 400)))
        segment = Segment(kind, tuple(points))
        if vanishes(segment):
            continue
        segments.append(segment)
        x, y = segment.end
    return Subpath(start=start, segments=segments, closed=rng.random() < 0.4)


def test_random_subpaths_cut_independent():
    rng = random.Random(11)
    words = []
    for index in range(16):
        width = rng.choice((0, 1, 16, 40, 100, 700, 4095))
        dashes = rng.choice(((), (160, 80), (48, 0, 16, 32), (30, 20, 10), (0, 50), (5000, 7)))
        words += build.style_words(width, rng.randint(0, 3), rng.randint(0, 3),
                                   rng.randint(0, 255), dashes)
    words += [0] * (256 - len(words))
    styles = decode_table(words)
    compared = 0
    for trial in range(250):
        subpath = random_subpath(rng)
        path = Path(rng.randint(0, 15), trial & 0xFFF, [subpath])
        alone = DisplayList(paths=[path])
        reference = reference_edges(alone, styles)
        assert reference == [e for p in stroke_subpath(subpath, styles[path.style])
                             for e in _edges(p, path.attribute)]
        for size in (8, rng.randint(1, 7), rng.randint(9, 40)):
            assert run_pipeline(alone, styles, size) == reference, (trial, size)
            compared += 1
    print(f"{compared} random subpath cuts compared")


def _edges(polygon, attribute):
    from sarria_model.edges import polygon_edges
    return polygon_edges(polygon, attribute)


def test_dash_boundaries_on_chord_ends():
    # Axis-aligned chords of whole pixels and whole-pixel dashes put many dash
    # boundaries exactly on chord ends and on the subpath end
    rng = random.Random(12)
    words = []
    for index in range(8):
        entries = tuple(16 * rng.randint(0, 4) for _ in range(rng.choice((1, 2, 3, 4))))
        if not sum(entries):
            entries = (16, 16)
        words += build.style_words(48, rng.randint(0, 2), rng.choice((0, 1, 2)), 64, entries)
    words += [0] * (256 - len(words))
    styles = decode_table(words)
    compared = 0
    for trial in range(300):
        x = y = 0
        segments = []
        for _ in range(rng.randint(1, 20)):
            dx, dy = rng.choice(((1, 0), (0, 1), (-1, 0), (0, -1)))
            step = 16 * rng.randint(0, 3)
            end = (x + dx * step, y + dy * step)
            segments.append(Segment(1, ((x, y), end)))
            x, y = end
        closed = rng.random() < 0.5
        # A closed dashed subpath that ends in degenerate segments is the third
        # cut-dependent construction, so keep its last segment real
        if closed and segments[-1].degenerate:
            segments[-1] = Segment(1, (segments[-1].start, (x + 32, y)))
        subpath = Subpath(start=(0, 0), segments=segments, closed=closed)
        path = Path(rng.randint(0, 7), 1, [subpath])
        alone = DisplayList(paths=[path])
        reference = reference_edges(alone, styles)
        for size in range(1, 9):
            assert run_pipeline(alone, styles, size) == reference, (trial, size)
            compared += 1
    print(f"{compared} cuts compared")


def explained(display_list, styles, size, range_length=None):
    """Whether a difference between cut and uncut is one of the three listed"""
    pieces = dispatch(display_list, styles, size, range_length=range_length)
    if len(pieces) < 2:
        return False
    subpath = display_list.paths[0].subpaths[0]
    style = styles[display_list.paths[0].style]
    fields = [[decode_piece(record) for record in piece] for piece in pieces]
    lead_ins = [Segment(f["segment_kind"], f["points"]) for piece in fields for f in piece
                if f["kind"] == PIECE_LEAD_IN]
    last_segments = [Segment(f["segment_kind"], f["points"]) for f in fields[-1]
                     if f["kind"] == PIECE_SEGMENT]
    real = [s for s in subpath.segments if not s.degenerate]
    lost_join = any(vanishes(s) for s in lead_ins)
    lost_first = bool(real) and vanishes(real[0])
    late_end = (subpath.closed and style.dashed
                and all(s.degenerate or vanishes(s) for s in last_segments))
    return lost_join or lost_first or late_end


def test_only_listed_constructions_depend_on_the_cut():
    rng = random.Random(13)
    words = []
    for index in range(8):
        dashes = rng.choice(((), (64, 32), (48, 0, 16, 32), (5000, 7)))
        words += build.style_words(rng.choice((16, 100, 700)), rng.randint(0, 2),
                                   rng.randint(0, 2), 64, dashes)
    words += [0] * (256 - len(words))
    styles = decode_table(words)
    differing = 0
    for trial in range(300):
        x, y = rng.randint(-2000, 2000), rng.randint(-2000, 2000)
        segments = []
        for _ in range(rng.randint(1, 20)):
            choice = rng.random()
            if choice < 0.2:
                # A curve that returns to its start within a unit
                segment = Segment(2, ((x, y), (x + rng.choice((-1, 1)), y), (x, y)))
            elif choice < 0.3:
                segment = Segment(1, ((x, y), (x, y)))
            else:
                end = (x + rng.randint(-300, 300), y + rng.randint(-300, 300))
                segment = Segment(1, ((x, y), end))
            segments.append(segment)
            x, y = segment.end
        subpath = Subpath(start=segments[0].start, segments=segments,
                          closed=rng.random() < 0.5)
        path = Path(rng.randint(0, 7), 1, [subpath])
        alone = DisplayList(paths=[path])
        reference = reference_edges(alone, styles)
        for size in (1, 2, 3, 8):
            for range_length in (None, 64):
                if run_pipeline(alone, styles, size, range_length=range_length) != reference:
                    differing += 1
                    assert explained(alone, styles, size, range_length), (trial, size)
    print(f"{differing} cut subpaths differ from the reference, all by a listed construction")
    assert differing


# Ranges of long dashed segments
def dashed_styles(rng, count):
    words = []
    for index in range(count):
        dashes = rng.choice(((160, 80), (48, 0, 16, 32), (30, 20, 10), (0, 50), (5000, 7),
                             (16, 16), (64, 32, 0, 16), (1, 3)))
        words += build.style_words(rng.choice((1, 16, 40, 100)), rng.randint(0, 2),
                                   rng.randint(0, 2), 64, dashes)
    return decode_table(words + [0] * (256 - len(words)))


FOLLOWED_BY = {CHORD_CHORD: " before a chord", CHORD_CLOSING: " before the closing chord",
               CHORD_FIRST: " before the first chord", CHORD_TAIL: " before the tail"}


class RangeCensus:
    """Counts of the range situations that a run reaches"""

    def __init__(self, monkeypatch):
        self.counts = {}
        settle = pipeline.StrokerLane.settle_held_cap
        stroke = pipeline.StrokerLane.stroke_piece
        census = self

        def counted_settle(lane, kind):
            if lane.held_cap is not None:
                owned_inside = lane.held_cap[1]
                census.add(("cap owned inside" if owned_inside else "cap from an earlier range")
                           + FOLLOWED_BY[kind])
            return settle(lane, kind)

        def counted_stroke(lane, records, dash_start=0):
            entries, length = stroke(lane, records, dash_start)
            if not lane.final or lane.low > dash_start:
                census.add("range piece")
                if len(entries) == 1:
                    census.add("range piece without edges")
                if lane.final and lane.position <= lane.low:
                    census.add("last range beyond the segment end")
            return entries, length

        monkeypatch.setattr(pipeline.StrokerLane, "settle_held_cap", counted_settle)
        monkeypatch.setattr(pipeline.StrokerLane, "stroke_piece", counted_stroke)

    def add(self, name):
        self.counts[name] = self.counts.get(name, 0) + 1


def long_subpath(rng, reach):
    x, y = rng.randint(-1000, 1000), rng.randint(-1000, 1000)
    start = (x, y)
    segments = []
    for _ in range(rng.randint(1, 6)):
        kind = rng.choice((1, 1, 2, 3))
        points = [(x, y)]
        for _ in range(kind):
            points.append((x + rng.randint(-reach, reach), y + rng.randint(-reach, reach)))
        segment = Segment(kind, tuple(points))
        segments.append(segment)
        x, y = segment.end
    closed = rng.random() < 0.5
    if closed and rng.random() < 0.5:
        # End on the start point, so that the subpath has no closing line
        last = segments[-1]
        segments[-1] = Segment(last.kind, last.points[:-1] + (start,))
    return Subpath(start=start, segments=segments, closed=closed)


def test_range_pieces_cut_independent(monkeypatch):
    census = RangeCensus(monkeypatch)
    rng = random.Random(14)
    styles = dashed_styles(rng, 8)
    compared = 0
    for trial in range(120):
        subpath = long_subpath(rng, 1000)
        alone = DisplayList(paths=[Path(rng.randint(0, 7), trial & 0xFFF, [subpath])])
        reference = reference_edges(alone, styles)
        assert run_pipeline(alone, styles, range_length=None) == reference, trial
        for range_length in RANGE_LENGTHS:
            for size in (8, rng.randint(1, 3)):
                output = run_pipeline(alone, styles, size, range_length=range_length)
                assert output == reference, (trial, range_length, size)
                compared += 1
    print(f"{compared} range splits compared")
    for name, count in sorted(census.counts.items()):
        print(f"  {name}: {count}")
    assert len(census.counts) == 9 and min(census.counts.values()) >= 3


def test_short_curve_with_a_long_control_polygon(monkeypatch):
    # The control points reach far out, so the last ranges lie beyond the
    # segment's end, and the cap there and the closing line follow from an
    # earlier range
    census = RangeCensus(monkeypatch)
    words = build.style_words(40, 0, 2, 64, (32, 32)) + build.style_words(40, 1, 1, 64, (40, 24))
    styles = decode_table(words + [0] * (256 - len(words)))
    for style in (0, 1):
        for closed in (False, True):
            for end in ((100, 0), (0, 0)):
                segment = Segment(3, ((0, 0), (0, 3000), (100, 3000), end))
                subpath = Subpath(start=(0, 0), segments=[segment], closed=closed)
                alone = DisplayList(paths=[Path(style, 1, [subpath])])
                heads = [decode_piece(piece[0]) for piece in dispatch(alone, styles)]
                assert [h["final"] for h in heads] == [0] * (len(heads) - 1) + [1]
                assert run_pipeline(alone, styles) == reference_edges(alone, styles), \
                    (style, closed, end)
    print(sorted(census.counts.items()))
    assert census.counts["last range beyond the segment end"] == 8


def test_range_boundaries_on_chord_ends():
    # Whole-pixel axis-aligned lines, whole-pixel dashes and ranges of whole
    # pixels put range boundaries on chord ends, dash ends and the subpath end
    rng = random.Random(16)
    words = []
    for index in range(8):
        entries = tuple(16 * rng.randint(0, 4) for _ in range(rng.choice((1, 2, 3, 4))))
        if not sum(entries):
            entries = (16, 16)
        words += build.style_words(48, rng.randint(0, 2), rng.choice((0, 1, 2)), 64, entries)
    styles = decode_table(words + [0] * (256 - len(words)))
    compared = 0
    for trial in range(200):
        x = y = 0
        segments = []
        for _ in range(rng.randint(1, 8)):
            dx, dy = rng.choice(((1, 0), (0, 1), (-1, 0), (0, -1)))
            step = 16 * rng.randint(1, 12)
            end = (x + dx * step, y + dy * step)
            segments.append(Segment(1, ((x, y), end)))
            x, y = end
        closed = rng.random() < 0.5
        if closed and rng.random() < 0.5 and (x, y) != (0, 0):
            segments.append(Segment(1, ((x, y), (0, 0))))
        subpath = Subpath(start=(0, 0), segments=segments, closed=closed)
        alone = DisplayList(paths=[Path(rng.randint(0, 7), 1, [subpath])])
        reference = reference_edges(alone, styles)
        for range_length in (16, 32, 48, 64):
            for size in (1, 8):
                assert run_pipeline(alone, styles, size, range_length=range_length) == \
                    reference, (trial, range_length, size)
                compared += 1
    print(f"{compared} range splits compared")


# Planted faults in the range rules, each caught by the comparison
def range_outputs_differ(rng_seed=17, trials=60):
    rng = random.Random(rng_seed)
    styles = dashed_styles(rng, 8)
    for trial in range(trials):
        subpath = long_subpath(rng, 1500)
        alone = DisplayList(paths=[Path(rng.randint(0, 7), 1, [subpath])])
        if run_pipeline(alone, styles, range_length=64) != reference_edges(alone, styles):
            return trial
    return None


def test_cut_check_catches_range_without_bounds(monkeypatch):
    monkeypatch.setattr(pipeline.StrokerLane, "owns", lambda lane, position, closing: True)
    assert range_outputs_differ() is not None


def test_cut_check_catches_cap_at_segment_end_in_every_range(monkeypatch):
    def settle(lane, kind):
        if lane.held_cap is not None:
            lane.emit(lane.held_cap[0])
            lane.held_cap = None
    monkeypatch.setattr(pipeline.StrokerLane, "settle_held_cap", settle)
    assert range_outputs_differ() is not None


def test_cut_check_catches_length_of_every_range(monkeypatch):
    original = pipeline.chord_tail
    lengths = []

    def tail(length):
        lengths.append(length)
        return original(length)
    monkeypatch.setattr(pipeline, "chord_tail", tail)
    original_flatten = pipeline.flatten_lane

    def flatten_all_final(records):
        head = decode_piece(records[0])
        if head["kind"] == PIECE_HEAD and not head["final"]:
            records = [records[0] | 1 << 44] + records[1:]
            output = original_flatten(records)
            return [output[0] & ~(1 << 9)] + output[1:]
        return original_flatten(records)
    monkeypatch.setattr(pipeline, "flatten_lane", flatten_all_final)
    assert range_outputs_differ() is not None

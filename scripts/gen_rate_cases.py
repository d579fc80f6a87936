#!/usr/bin/env python3
"""Write the full-length rate cases under tests/cases"""

import argparse
import math
import os
import random
import sys
import tempfile

import gen_cases
from gen_cases import BEVEL, BUTT, MITER, ROUND, ROUND_CAP, CaseWriter, circle

from sarria_model import build
from sarria_model.case import load_case
from sarria_model.displaylist import OP_CUBIC, OP_GLYPH, OP_LINE, OP_MOVE, OP_POINT, OP_QUAD
from sarria_model.fixed import pack_point, unpack_point
from sarria_model.frame import run_frame

# The specification's largest frame that meets 14 ms
LARGEST_FRAME = 334680

POINT_OPCODES = (OP_MOVE, OP_LINE, OP_QUAD, OP_CUBIC, OP_POINT, OP_GLYPH)


def translate(words, dx, dy):
    moved = []
    for word in words:
        if word >> 60 in POINT_OPCODES:
            x, y = unpack_point(word & 0xFFFFFFFF)
            x, y = x + dx, y + dy
            if not (-32768 <= x <= 32767 and -32768 <= y <= 32767):
                raise ValueError(f"translated point ({x}, {y}) out of range")
            word = (word & ~0xFFFFFFFF) | pack_point((x, y))
        moved.append(word)
    return moved


def split_paths(words):
    paths = []
    for word in words:
        if word >> 60 == 1:
            paths.append([])
        paths[-1].append(word)
    return paths


def frame_edges(writer):
    with tempfile.TemporaryDirectory() as folder:
        return len(run_frame(load_case(writer.write(folder))).edges)


def case_cockpit_grown():
    """Cockpit scene repeated over the screen up to the largest frame that meets 14 ms"""
    scene = gen_cases.case_cockpit()
    w = CaseWriter("rate_cockpit", 150, f"Cockpit scene repeated to at most {LARGEST_FRAME} edges",
                   ["long", "rate", "cockpit"])
    w.style_words = list(scene.style_words)
    w.glyph_words = dict(scene.glyph_words)

    # Place whole copies on a grid, each with its own sub-pixel offset
    offsets = []
    for row in range(10):
        for column in range(10):
            offsets.append((16 * (300 * column - 1350) + (3 * row + column) % 16,
                            16 * (320 * row - 1440) + (5 * column + row) % 16))
    single = frame_edges(scene)
    copies = LARGEST_FRAME // single
    for dx, dy in offsets[:copies]:
        w.add(translate(scene.words, dx, dy))
    total = frame_edges(w)

    # Fill the rest with whole paths of one more copy, largest first
    spare = translate(scene.words, *offsets[copies])
    sizes = []
    for path_words in split_paths(spare):
        probe = CaseWriter("rate_probe", 0, "", [])
        probe.style_words, probe.glyph_words, probe.words = w.style_words, w.glyph_words, path_words
        sizes.append((frame_edges(probe), path_words))
    for size, path_words in sorted(sizes, key=lambda entry: -entry[0]):
        if total + size <= LARGEST_FRAME:
            w.add(path_words)
            total = frame_edges(w)
    return w


def case_dotted_circles():
    w = CaseWriter("rate_dotted_circles", 151,
                   "200 dotted circles of 20 pixel radius, 1 pixel wide, dash 1 on 11 off",
                   ["long", "rate", "dashes"])
    w.style(0, 1, ROUND, ROUND_CAP, dashes_px=(1, 11))
    w.path(0, 0x1A0)
    for n in range(200):
        circle(w, -950 + 100 * (n % 20), -450 + 100 * (n // 20), 20)
    return w


def case_dashed_subpaths():
    w = CaseWriter("rate_dashed_subpaths", 152,
                   "Dashed wavy subpaths of 40 segments, five pieces each, with lines and quadratics",
                   ["long", "rate", "dashes", "pieces"])
    w.style(0, 2, MITER, BUTT, miter_limit=40, dashes_px=(5, 3))
    w.style(1, 2, ROUND, ROUND_CAP, dashes_px=(8, 4, 2, 4))
    w.style(2, 1.5, BEVEL, BUTT, dashes_px=(3, 3))
    rng = random.Random(152)
    for n in range(160):
        if n % 8 == 0:
            w.path((n // 8) % 3, 0x1B0 + n // 8)
        x, y = -1000 + 250 * (n % 8), -950 + 32 * (n // 8)
        w.move(x, y)
        for k in range(40):
            x += 5 + rng.uniform(0, 1)
            step = rng.uniform(-4, 4)
            if k % 5 == 2:
                w.quad(x - 2, y + 3 * step, x + 2, y + step)
                x += 2
            else:
                w.line(x, y + step)
            y += step
    return w


def case_dashed_arcs():
    w = CaseWriter("rate_dashed_arcs", 153,
                   "Dashed range rings and arcs of 40 to 400 pixel radius in three patterns",
                   ["long", "rate", "dashes"])
    w.style(0, 2, ROUND, BUTT, dashes_px=(10, 6))
    w.style(1, 1.5, ROUND, ROUND_CAP, dashes_px=(4, 4))
    w.style(2, 2, MITER, BUTT, miter_limit=40, dashes_px=(12, 3, 2, 3))
    for n, (cx, cy) in enumerate([(-1000, -700), (0, -700), (1000, -700), (-1000, 700), (0, 700),
                                  (1000, 700)]):
        for ring in range(10):
            radius = 40 + 40 * ring
            w.path(ring % 3, 0x1C0 + 10 * n + ring)
            if ring % 2:
                circle(w, cx, cy, radius, pieces=8)
            else:
                circle(w, cx, cy, radius, pieces=6, start_deg=-30 - 7 * ring, end_deg=210 + 5 * n,
                       closed=False)
    return w


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--out", default=os.path.join(gen_cases.ROOT, "tests", "cases"))
    parser.add_argument("--only", nargs="*", help="write only these cases")
    args = parser.parse_args()

    makers = {"rate_cockpit": case_cockpit_grown,
              "rate_dotted_circles": case_dotted_circles,
              "rate_dashed_subpaths": case_dashed_subpaths,
              "rate_dashed_arcs": case_dashed_arcs}
    status = 0
    for name, maker in makers.items():
        if args.only and name not in args.only:
            continue
        writer = maker()
        directory = writer.write(args.out)
        result = run_frame(load_case(directory))
        state = "valid" if result.valid else "invalid"
        print(f"{writer.name:22s} {len(writer.words):7d} words {len(result.edges):8d} edges {state}", flush=True)
        if not result.valid or len(result.edges) > LARGEST_FRAME:
            print(f"{writer.name}: must be valid and at most {LARGEST_FRAME} edges")
            status = 1
    return status


if __name__ == "__main__":
    sys.exit(main())

#!/usr/bin/env python3
"""Display lists that load one stroker lane with bodies, round joins or caps, and rounding ties"""

import argparse
import json
import math
import os
import random
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", "..", "model"))

from sarria_model import build  # noqa: E402

JOIN_ROUND, CAP_BUTT, CAP_ROUND, CAP_SQUARE = 1, 0, 1, 2


def bodies():
    # Collinear lines, so every chord is a body without a join
    words = [build.path(0, 1)] + build.move((-30000, 0))
    for n in range(1, 601):
        words += build.line((-30000 + 100 * n, 0))
    return words, build.style_words(64, join=2, cap=CAP_BUTT)


def round_joins():
    # A zigzag of right angles with round joins
    words = [build.path(0, 2)] + build.move((-30000, 0))
    for n in range(1, 301):
        words += build.line((-30000 + 400 * n, 400 * (n % 2)))
    return words, build.style_words(160, join=JOIN_ROUND, cap=CAP_BUTT)


def square_caps():
    # Short open lines, each with two square caps
    words = [build.path(0, 3)]
    for n in range(200):
        words += build.move((-30000 + 250 * n, 1000)) + build.line((-30000 + 250 * n, 1200))
    return words, build.style_words(64, join=2, cap=CAP_SQUARE)


def round_caps():
    # Short open lines, each with two round caps
    words = [build.path(0, 4)]
    for n in range(200):
        words += build.move((-30000 + 250 * n, 1000)) + build.line((-30000 + 250 * n, 1200))
    return words, build.style_words(160, join=2, cap=CAP_ROUND)


def round_ties():
    # Round joins, caps and dots at odd widths on axis-aligned chords, whose
    # arc points include table entries of magnitude 65536 with either sign
    widths = [1, 3, 5, 7, 21, 79, 161, 313, 1247, 4095]
    words, styles = [], []
    for s, width in enumerate(widths):
        styles += build.style_words(width, join=JOIN_ROUND, cap=CAP_ROUND)
        x = -30000 + 5000 * s
        words.append(build.path(s, s))
        for dx, dy in ((800, 0), (0, 800), (-800, 0), (0, -800)):
            words += build.move((x + 2000, -20000)) + build.line((x + 2000 + dx, -20000 + dy))
        words += build.move((x, -15000))
        for dx, dy in ((800, 0), (800, 800), (0, 800), (0, 1600), (800, 1600)):
            words += build.line((x + dx, -15000 + dy))
        words += build.move((x, -8000)) + build.line((x + 800, -8000)) + build.line((x, -8000))
        words += build.move((x + 1000, -4000)) + build.line((x + 1000, -4000))
        words += build.move((x, 0)) + build.line((x + 800, 0)) + build.line((x + 800, 800))
        words += build.line((x, 800)) + build.close()
    return words, styles


def dots():
    """Dots of every cap style at odd and even widths, from zero-length lines and from a move and a close"""
    widths = [1, 2, 3, 15, 64, 161, 1247, 4095]
    styles, words = [], []
    for c, cap in enumerate((CAP_BUTT, CAP_ROUND, CAP_SQUARE)):
        for k, width in enumerate(widths):
            style = len(widths) * c + k
            styles += build.style_words(width, join=0, cap=cap)
            x, y = -30000 + 3000 * k, -24000 + 16000 * c
            words.append(build.path(style, style))
            words += build.move((x, y)) + build.line((x, y))
            words += build.move((x, y + 3000)) + build.close()
            words += build.move((x + 700, y + 6000)) + build.line((x + 700, y + 6000)) + build.line((x + 700, y + 6000))

    # Square and round dots that saturate at the corners of the coordinate range
    last = len(widths) - 1
    for c, (corner, style) in enumerate((((32767, 32767), 2 * len(widths) + last),
                                         ((-32768, -32768), len(widths) + last),
                                         ((32767, -32768), 2 * len(widths) + last))):
        words.append(build.path(style, 100 + c))
        words += build.move(corner) + build.close()
    return words, styles


def dotted_circles():
    # Closed circles of 20 pixels radius as four cubics, 1 pixel wide, dash 1 on 11 off
    radius, words = 320, [build.path(0, 5)]
    k = 4 / 3 * math.tan(math.pi / 8)
    for n in range(200):
        cx, cy = -15200 + 1600 * (n % 20), -8000 + 1600 * (n // 20)

        def at(angle, scale=1.0, turn=0.0):
            return (round(cx + radius * (math.cos(angle) - turn * scale * math.sin(angle))),
                    round(cy + radius * (math.sin(angle) + turn * scale * math.cos(angle))))

        words += build.move(at(0.0))
        for quarter in range(4):
            a0, a1 = quarter * math.pi / 2, (quarter + 1) * math.pi / 2
            words += build.cubic(at(a0, k, 1.0), at(a1, k, -1.0), at(a1))
        words += build.close()
    return words, build.style_words(16, join=JOIN_ROUND, cap=CAP_ROUND, dashes=(16, 176))


def dash_starts():
    # Dashed subpaths of many short lines, so that pieces start at positions
    # that are multiples of the period, and at many other offsets
    styles = build.style_words(32, join=0, cap=CAP_BUTT, dashes=(48, 32))
    styles += build.style_words(24, join=JOIN_ROUND, cap=CAP_SQUARE, dashes=(30, 20, 10))
    styles += build.style_words(40, join=JOIN_ROUND, cap=CAP_ROUND, dashes=(16, 0, 24, 40))
    words = []
    for style in range(3):
        for row, step in enumerate((10, 7, 13, 40)):
            y = -12000 + 3000 * style + 600 * row
            words.append(build.path(style, 16 * style + row))
            words += build.move((-20000, y))
            for n in range(1, 65):
                words += build.line((-20000 + step * n, y + (step if row >= 2 and n % 16 == 8 else 0)))
            if row == 3:
                words += build.close()
    return words, styles


def range_edges():
    """Long dashed segments split into ranges, with patterns whose ends meet the range ends"""
    patterns = [((64, 64), 0, CAP_BUTT), ((512, 512), JOIN_ROUND, CAP_ROUND), ((1024, 1024), 0, CAP_SQUARE),
                ((100, 924), JOIN_ROUND, CAP_ROUND), ((1023, 1), 0, CAP_SQUARE), ((1, 1023), JOIN_ROUND, CAP_SQUARE),
                ((96, 40, 16), JOIN_ROUND, CAP_ROUND), ((2048, 1024), 2, CAP_BUTT)]
    rng = random.Random(5)
    styles, words = [], []
    for style, (dashes, join, cap) in enumerate(patterns):
        styles += build.style_words(24 + 4 * style, join=join, cap=cap, dashes=dashes)
        words.append(build.path(style, style))
        base = -30000 + 7500 * (style % 8)

        # Horizontal lines whose length is a multiple of the range length or one more
        for row, length in enumerate((1025, 2048, 2049, 3072, 4096)):
            y = -30000 + 400 * row
            words += build.move((base, y)) + build.line((base + length, y))

        # Diagonals, whose estimate exceeds their length, so the last range can start past the end
        for row, size in enumerate((683, 700, 1366, 2000)):
            y = -27000 + 2200 * row
            words += build.move((base, y)) + build.line((base + size, y + size))
            words += build.line((base + size + 40, y + size)) + build.line((base + 40, y))

        # Closed triangle with a long closing line, and one that closes on a split cubic
        words += build.move((base, -17000)) + build.line((base + 3000, -17000)) + build.line((base + 3000, -14500))
        words += build.close()
        words += build.move((base, -14000)) + build.line((base + 200, -14000))
        words += build.cubic((base + 3000, -10000), (base - 2000, -12000), (base, -14000)) + build.close()

        # Quadratics with far control points, and short segments around a split one
        words += build.move((base, -9000)) + build.quad((base + 3000, -6000), (base + 100, -9000))
        words += build.line((base + 140, -9000)) + build.quad((base + 2000, -7000), (base + 2300, -9000))
        words += build.move((base, -5000))
        x, y = base, -5000
        for n in range(12):
            if n % 4 == 3:
                x, y = x + rng.randrange(900, 2600), y + rng.randrange(-600, 600)
            else:
                x, y = x + rng.randrange(5, 200), y + rng.randrange(-200, 200)
            words += build.line((x, y))
        if style % 2:
            words += build.close()

        # Random curves and lines of every size
        for row in range(3):
            start = (base + rng.randrange(0, 1000), 2000 + 9000 * row)
            words += build.move(start)
            point = start
            for n in range(rng.randrange(1, 6)):
                kind = rng.randrange(3)
                spread = rng.choice((300, 1500, 3000))

                def near():
                    return (max(-32768, min(32767, point[0] + rng.randrange(-spread, spread))),
                            max(-32768, min(32767, point[1] + rng.randrange(-spread, spread))))
                if kind == 0:
                    point = near()
                    words += build.line(point)
                elif kind == 1:
                    control, point = near(), near()
                    words += build.quad(control, point)
                else:
                    first, second, point = near(), near(), near()
                    words += build.cubic(first, second, point)
            if rng.random() < 0.5:
                words += build.close()
    return words, styles


CASES = {"rate_bodies": (bodies, ["rate"]), "rate_round_joins": (round_joins, ["rate"]),
         "rate_square_caps": (square_caps, ["rate"]), "rate_round_caps": (round_caps, ["rate"]),
         "round_ties": (round_ties, ["short", "ties"]), "dots": (dots, ["short", "ties"]),
         "rate_dotted_circles": (dotted_circles, ["rate"]), "dash_starts": (dash_starts, ["short", "dashes"]),
         "range_edges": (range_edges, ["short", "dashes"])}


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()
    for name, (maker, tags) in CASES.items():
        words, style = maker()
        words += build.end()
        directory = os.path.join(args.out, name)
        os.makedirs(directory, exist_ok=True)
        with open(os.path.join(directory, "list.hex"), "w") as handle:
            handle.writelines(f"{word:016X}\n" for word in words)
        with open(os.path.join(directory, "styles.hex"), "w") as handle:
            handle.writelines(f"{word:016X}\n" for word in style + [0] * (256 - len(style)))
        with open(os.path.join(directory, "case.json"), "w") as handle:
            json.dump({"frame": 1, "list": "list.hex", "styles": "styles.hex", "glyphs": None,
                       "description": maker.__doc__ or name, "tags": tags}, handle, indent=2)
        print(f"gen_rate_cases: {name}, {len(words)} list words")


if __name__ == "__main__":
    main()

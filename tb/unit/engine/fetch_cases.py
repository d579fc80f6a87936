"""Directed display lists for the fetch and dispatch testbench"""

import json
import os
import random

from sarria_model.build import (close, cubic, directory_entry, end, glyph, line, move, nop, quad,
                                style_words)
from sarria_model.build import path as path_word

POINT_WORD = 0x6 << 60


def path(style, attribute):
    return [path_word(style, attribute)]


def styles():
    table = []
    table += style_words(32, join=0, cap=0)                      # 0 solid
    table += style_words(48, join=1, cap=1, dashes=(64, 32))     # 1 dashed
    table += style_words(16, dashes=(0, 0, 0))                   # 2 zero-sum dashes
    table += style_words(24, dashes=(0, 0, 40))                  # 3 odd count, third length set
    word0 = 20 | (12 << 24)                                      # 4 count above eight
    table += [word0, 0, 0, 7 << 48]
    table += style_words(24, dashes=(0, 0, 0, 0, 0, 0, 0, 0))    # 5 eight zero lengths
    while len(table) < 256:
        table += style_words(8 + len(table) // 4)
    return table


def zigzag(count, start=(0, 0), step=32):
    words = []
    x, y = start
    for n in range(count):
        x += step
        y = start[1] + (step if n % 2 else -step)
        words += line((x, y))
    return words


def library():
    """Directory and bodies of a few glyphs"""
    words = {}
    bodies = {
        0: move((0, 0)) + line((64, 0)) + line((64, 64)) + close(),
        1: line((16, 16)) + quad((32, 0), (48, 16)),                       # no leading move
        2: [],                                                             # empty glyph
        3: move((-8, -8)) + cubic((0, 40), (40, 40), (40, 0)) + nop() + close(),
        4: move((0, 0)) + [0x9 << 60],                                     # bad opcode
        5: move((0, 0)) + path(0, 1) + line((5, 5)),                       # PATH inside glyph
        6: move((0, 0)) + [0x4 << 60 | 0x00100010],                        # missing operand
    }
    base = 4096
    for number, body in bodies.items():
        words[number] = directory_entry(base, len(body))
        for n, word in enumerate(body):
            words[base + n] = word
        base += len(body) + 3
    words[10] = (0x4 << 60) | 5                                            # invalid entry
    words[11] = directory_entry((1 << 18) - 2, 3)                          # runs past the end
    return words


def depth_bounds(limit):
    """Smallest bend of each depth: a curve has depth d when bounds[d - 1] <= bend < bounds[d]"""
    return [-(-((limit - 12 * d) << (2 * d)) // 256) for d in range(11)]


def chord_bound():
    """Curves of chosen depth around the 512-chord piece bound, each ending where it starts"""
    quad_bounds, cubic_bounds = depth_bounds(3072), depth_bounds(1024)
    origin = (-32000, -32000)

    def control(bend):
        # Bend 2 (a + b) for a control point offset by a in x and b in y, each within the coordinate range
        half = (bend + 1) // 2
        return origin[0] + min(half, 60000), origin[1] + max(half - 60000, 0)

    def bent_quad(depth, last=False):
        bend = quad_bounds[depth] - 2 if last else quad_bounds[depth - 1] if depth else 0
        return quad(control(bend), origin)

    def bent_cubic(depth):
        return cubic(control(cubic_bounds[depth - 1] if depth else 0), origin, origin)

    words = path(0, 3) + move(origin)
    # 5 + 256 + 128 + 64 + 32 + 16 + 8 + 2 + 1 = 512 fits, eight segments
    words += sum((bent_quad(d) for d in (8, 7, 6, 5, 4, 3, 1)), []) + line(origin)
    words += line((origin[0] + 16, origin[1])) + line(origin)
    # 511 + 2 = 513 cuts before the last quadratic
    words += sum((bent_quad(d) for d in (8, 7, 6, 5, 4, 3, 1, 1)), [])
    # Largest bend of each depth against the smallest of the next
    words += sum((bent_quad(d) for d in (8, 7, 6, 5, 4)), []) + bent_quad(2, last=True) + bent_quad(3)
    words += sum((bent_quad(d) for d in (8, 7, 6, 5, 4)), []) + bent_quad(3) + bent_quad(3)
    # Cubics, one of depth 9 that is a piece of its own
    words += sum((bent_cubic(d) for d in (8, 7, 6, 5, 4, 3, 2, 1, 0)), [])
    words += bent_cubic(9) + line((origin[0], origin[1] + 16)) + bent_cubic(9) + bent_cubic(9) + close()
    # A huge curve as the whole subpath, dashed
    words += path(1, 4) + move(origin) + quad((32000, 32000), origin)
    words += move(origin) + cubic((32000, 32000), (-32000, -32000), origin) + close()
    return words


def piece_bound():
    """The cubic of 512 chords that only fits a piece of its own, alone and between other segments"""
    low, high = (-32768, -32768), (32752, 32752)

    def big_cubic():
        return cubic(high, low, high)

    words = path(0, 12) + move(low) + big_cubic() + close()
    words += move((0, 0)) + zigzag(3) + line(low) + big_cubic() + zigzag(3, high) + close()
    words += move(low) + big_cubic() + line(low) + big_cubic() + big_cubic()
    words += move((100, 100)) + zigzag(9, (100, 100)) + line(low) + big_cubic()
    return words


def ranges():
    """Dashed segments around the range length, split segments at every place in a subpath"""
    low, high = (-32768, -32768), (32767, 32767)
    words = path(1, 21) + move((0, 0))
    # Estimates of 1024 (whole), 1025 (two ranges) and 700 + 350 (two ranges)
    words += line((1024, 0)) + line((2049, 0)) + line((2049, 700)) + line((2749, 1400)) + close()
    # Split first segment, with the subpath ended by the next move
    words += move((100, 100)) + line((4196, 100))
    # The largest estimate, 288 ranges, closed
    words += move(low) + cubic(high, (-32768, 32767), (32767, -32768)) + close()
    # Eight short segments, a split quadratic, three more, a split line with a degenerate one before it
    words += move((0, 0)) + zigzag(8) + quad((3000, 3000), (0, 6000)) + zigzag(3, (0, 6000))
    words += line((96, 6000)) + line((96, 6000)) + line((96, -6000)) + close()
    # Two split segments in a row, ending the path
    words += move((0, 0)) + line((0, 3000)) + cubic((500, 3000), (1000, 3500), (1000, 5000))
    # Long segments of a solid style and of dashes that sum to zero are not split
    words += path(0, 22) + move(low) + line(high) + close()
    words += path(2, 23) + move(low) + line(high) + line((0, 0))
    return words


def degenerate_curves(style):
    """Curves with all, some or none of their legs at zero, at every cut position"""
    words = path(style, 7) + move((40, 40))
    x, y = 40, 40
    for n in range(20):
        kind = n % 6
        if kind == 0:
            words += quad((x, y), (x, y))                            # degenerate
        elif kind == 1:
            words += cubic((x, y), (x, y), (x, y))                   # degenerate
        elif kind == 2:
            words += cubic((x, y), (x, y), (x + 16, y))              # first two legs at zero
            x += 16
        elif kind == 3:
            words += cubic((x + 30, y + 30), (x - 30, y + 30), (x, y))   # back at its start
        elif kind == 4:
            words += quad((x, y), (x, y + 24))                       # first leg at zero
            y += 24
        else:
            words += quad((x + 20, y - 20), (x, y))                  # back at its start
    return words + close()


def cases():
    rng = random.Random(11)
    cut = []
    for count in (1, 7, 8, 9, 16, 17, 25):
        cut += path(0, count) + move((100, 100)) + zigzag(count, (100, 100))
    degenerate = path(1, 5) + move((10, 10))
    for n in range(20):
        point = (10 + 16 * (n // 3), 10)
        degenerate += line(point)                    # repeated points at every cut position
    degenerate += close() + path(0, 6) + move((0, 0)) + line((0, 0)) + line((50, 0)) + close()
    curves = path(0, 2) + move((0, 0))
    for n in range(30):
        kind = rng.randrange(3)
        p = lambda: (rng.randrange(-2000, 2000), rng.randrange(-2000, 2000))
        curves += line(p()) if kind == 0 else quad(p(), p()) if kind == 1 else cubic(p(), p(), p())
    subpaths = (path(1, 3) + move((5, 5)) + close()           # dot piece
                + move((7, 7))                               # bare move
                + move((9, 9)) + line((40, 9)) + close()
                + line((9, 60))                              # implicit start after close
                + close() + close()                          # second close does nothing
                + nop() + path(0, 4) + line((30, 30))        # implicit start at (0, 0)
                + move((1, 1)) + path(2, 5) + move((2, 2)) + line((3, 3)))
    before_path = move((50, 50)) + close() + path(0, 7) + line((60, 60))
    glyphs = (path(0, 8) + move((200, 200)) + line((210, 210)) + glyph(0, (100, 100))
              + line((300, 300)) + glyph(1, (-50, 20)) + glyph(2, (0, 0))
              + glyph(3, (1000, -1000)) + close() + line((5, 5)) + glyph(0, (32760, 32760)))
    styles_used = []
    for style in range(6):
        styles_used += path(style, style) + move((0, 0)) + line((100, 0)) + line((100, 100))
    long_list = path(0, 9)
    for n in range(300):
        long_list += move((n, n)) + zigzag(11, (n, -n), 8)

    good = {
        "fd_cut": (cut + end(), False),
        "fd_degenerate": (degenerate + end(), False),
        "fd_curves": (curves + end(), False),
        "fd_subpaths": (subpaths + end(), False),
        "fd_before_path": (before_path + end(), False),
        "fd_glyphs": (glyphs + end(), True),
        "fd_glyph_last": (path(0, 1) + move((0, 0)) + line((8, 8)) + glyph(3, (1, 1)), True),
        "fd_styles": (styles_used + end(), False),
        "fd_no_end": (path(0, 1) + move((3, 3)) + zigzag(12), False),
        "fd_after_end": (path(0, 1) + zigzag(3) + end() + [0xB << 60] + line((1, 1)), False),
        "fd_long": (long_list + end(), False),
        "fd_chord_bound": (chord_bound() + end(), False),
        "piece_bound": (piece_bound() + end(), False),
        "fd_ranges": (ranges() + end(), False),
        "fd_degenerate_curves": (degenerate_curves(0) + degenerate_curves(1) + end(), False),
    }
    bad = {
        "fd_err_opcode": (path(0, 1) + zigzag(10) + [0xA << 60] + zigzag(3), False),
        "fd_err_point": (path(0, 1) + zigzag(3) + [POINT_WORD], False),
        "fd_err_draw_first": (line((1, 1)), False),
        "fd_err_glyph_first": (glyph(0, (0, 0)) + path(0, 1), True),
        "fd_err_no_library": (path(0, 1) + zigzag(3) + glyph(0, (0, 0)), False),
        "fd_err_glyph_number": (path(0, 1) + glyph(4096, (0, 0)), True),
        "fd_err_directory": (path(0, 1) + glyph(10, (0, 0)), True),
        "fd_err_past_end": (path(0, 1) + glyph(11, (0, 0)), True),
        "fd_err_glyph_opcode": (path(0, 1) + glyph(4, (0, 0)), True),
        "fd_err_glyph_path": (path(0, 1) + glyph(5, (0, 0)), True),
        "fd_err_glyph_operand": (path(0, 1) + glyph(6, (0, 0)) + line((1, 1)), True),
        "fd_err_operand": (path(0, 1) + zigzag(9) + [0x5 << 60, POINT_WORD, 0x3 << 60], False),
        "fd_err_operand_end": (path(0, 1) + zigzag(9) + [0x4 << 60], False),
    }
    return good, bad


def write_case(directory, words, with_glyphs, error):
    os.makedirs(directory, exist_ok=True)
    with open(os.path.join(directory, "list.hex"), "w") as handle:
        handle.writelines(f"{word:016X}\n" for word in words)
    with open(os.path.join(directory, "styles.hex"), "w") as handle:
        handle.writelines(f"{word:016X}\n" for word in styles())
    meta = {"frame": 0x1234, "list": "list.hex", "styles": "styles.hex",
            "glyphs": "glyphs.hex" if with_glyphs else None,
            "description": "fetch and dispatch directed case", "tags": ["unit"],
            "expect_list_error": error}
    if with_glyphs:
        with open(os.path.join(directory, "glyphs.hex"), "w") as handle:
            handle.writelines(f"{address:05X} {word:016X}\n" for address, word in sorted(library().items()))
    with open(os.path.join(directory, "case.json"), "w") as handle:
        json.dump(meta, handle, indent=1)


def write_all(root):
    good, bad = cases()
    names = []
    for table, error in ((good, False), (bad, True)):
        for name, (words, with_glyphs) in table.items():
            write_case(os.path.join(root, name), words, with_glyphs, error)
            names.append(name)
    return names

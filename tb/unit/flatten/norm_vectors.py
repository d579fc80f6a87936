#!/usr/bin/env python3
"""Chord normal vectors from the model: dx, dy, nx, ny and length per line"""

import argparse
import os
import random
import sys

sys.path.insert(0, os.path.join(os.path.dirname(__file__), "..", "..", "..", "model"))
from sarria_model.normal import chord_norm  # noqa: E402


def vectors(seed, count):
    """Small vectors in full, edges of every octave, then random ones"""
    chosen = []
    for dx in range(-24, 25):
        for dy in range(-24, 25):
            chosen.append((dx, dy))
    edges = set()
    for bit in range(17):
        for offset in (-1, 0, 1):
            value = (1 << bit) + offset
            if 0 <= value <= 65535:
                edges.add(value)
    edges.add(65535)
    for a in sorted(edges):
        for b in (0, 1, 3, a, a - 1, 65535):
            for sign_a in (1, -1):
                for sign_b in (1, -1):
                    if 0 <= b <= 65535:
                        chosen.append((sign_a * a, sign_b * b))
                        chosen.append((sign_b * b, sign_a * a))
    generator = random.Random(seed)
    for _ in range(count):
        size = generator.randrange(1, 17)
        chosen.append((generator.randrange(-(1 << size) + 1, 1 << size),
                       generator.randrange(-(1 << size) + 1, 1 << size)))
    return [(dx, dy) for dx, dy in chosen if (dx, dy) != (0, 0) and abs(dx) <= 65535 and abs(dy) <= 65535]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--out", required=True)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--count", type=int, default=100000)
    args = parser.parse_args()
    chosen = vectors(args.seed, args.count)
    with open(args.out, "w") as handle:
        for dx, dy in chosen:
            nx, ny, length = chord_norm(dx, dy)
            handle.write(f"{dx & 0x1ffff:05x} {dy & 0x1ffff:05x} {nx & 0x3ffff:05x} {ny & 0x3ffff:05x} "
                         f"{length:05x}\n")
    print(f"norm_vectors: {len(chosen)} vectors in {args.out}")


if __name__ == "__main__":
    main()

#!/usr/bin/env python3
"""Triples and the reference model's planes for pse_hyp_plane_tb."""
import random
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parents[2] / "model"))
import pse_model as M  # noqa: E402


def pack(point):
    return point[0] | point[1] << 12 | point[2] << 24


def main():
    rng = random.Random(int(sys.argv[1]) if len(sys.argv) > 1 else 1)
    count = int(sys.argv[2]) if len(sys.argv) > 2 else 20000

    def any_point():
        return tuple(rng.randrange(4096) for _ in range(3))

    triples = [
        ((0, 0, 1000), (400, 0, 1000), (0, 400, 1001)),       # n_z rounds to 1.0
        ((0, 0, 1000), (400, 0, 1000), (0, 400, 1000)),       # plane of constant z
        ((100, 7, 9), (100, 900, 4000), (100, 30, 2)),        # constant x
        ((5, 2000, 9), (4000, 2000, 70), (8, 2000, 3000)),    # constant y
        ((5, 5, 5), (5, 5, 5), (5, 5, 5)),                    # identical points
        ((0, 0, 0), (10, 20, 30), (20, 40, 60)),              # collinear
        ((0, 0, 0), (4095, 4095, 4095), (4095, 4095, 4095)),  # two equal points
        ((0, 0, 0), (4095, 0, 0), (0, 4095, 0)),              # largest cross product
        ((4095, 0, 0), (0, 4095, 0), (0, 0, 4095)),
        ((4095, 4095, 4095), (0, 0, 0), (4095, 0, 4095)),
        ((2000, 2000, 2000), (2001, 2000, 2000), (2000, 2001, 2000)),  # c = (0, 0, 1)
        ((2000, 2000, 2000), (2001, 2000, 2000), (2000, 2000, 2001)),  # c = (0, -1, 0)
        ((0, 0, 4095), (4095, 4095, 0), (4095, 0, 4095)),
        ((1, 2, 3), (4094, 4093, 4092), (17, 4000, 30)),
    ]
    for _ in range(200):
        # nearly constant z over a wide base
        z = rng.randrange(10, 4080)
        triples.append(((rng.randrange(100), rng.randrange(100), z),
                        (rng.randrange(3900, 4096), rng.randrange(100), z + rng.randrange(-2, 3)),
                        (rng.randrange(100), rng.randrange(3900, 4096), z + rng.randrange(-2, 3))))
    for _ in range(200):
        # small triangles give short cross products
        base = any_point()
        triples.append(tuple([base] + [tuple(min(4095, max(0, b + rng.randrange(-3, 4))) for b in base)
                                       for _ in range(2)]))
    while len(triples) < count:
        triples.append((any_point(), any_point(), any_point()))

    lines = []
    for p0, p1, p2 in triples:
        _, n, d, degenerate = M.hypothesis_plane(p0, p1, p2)
        word = (pack(p0) | pack(p1) << 36 | pack(p2) << 72
                | M.twos(n[0], 17) << 108 | M.twos(n[1], 17) << 125 | M.twos(n[2], 17) << 142
                | M.twos(d, 30) << 159 | int(degenerate) << 189)
        lines.append(f"{word:048x}\n")
    Path("plane_count.hex").write_text(f"{len(triples):08x}\n")
    Path("plane_cases.hex").write_text("".join(lines))
    print(f"{len(triples)} triples, "
          f"{sum(1 for t in triples if M.cross_product(*t) == (0, 0, 0))} degenerate, "
          f"{sum(1 for t in triples if 32768 in map(abs, M.hypothesis_plane(*t)[1]))} with a unit component")


if __name__ == "__main__":
    main()

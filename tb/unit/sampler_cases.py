#!/usr/bin/env python3
"""Tiles, plane states and the reference model's hypotheses for pse_sampler_tb."""
import random
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parents[2] / "model"))
import pse_model as M  # noqa: E402


def pack(point):
    return point[0] | point[1] << 12 | point[2] << 24


def coordinates(rng, kind):
    if kind == "flat":
        z = rng.randrange(4096)
        return [(rng.randrange(4096), rng.randrange(4096), z) for _ in range(2048)]
    if kind == "near":
        z = rng.randrange(8, 4088)
        return [(rng.randrange(4096), rng.randrange(4096), z + rng.randrange(-1, 2)) for _ in range(2048)]
    if kind == "same":
        point = tuple(rng.randrange(4096) for _ in range(3))
        return [point] * 2048
    if kind == "line":
        return [(t, 2 * t % 4096, 4095 - t) for t in (rng.randrange(2048) for _ in range(2048))]
    return [tuple(rng.randrange(4096) for _ in range(3)) for _ in range(2048)]


def classes(rng, kind):
    if kind == "steep":
        # the walk for hypothesis 2 passes up to fourteen empty classes
        floor = rng.randrange(15)
        values = [floor] * 2048
        for p in rng.sample(range(2048), 16):
            values[p] = 15
        return values
    weights = [rng.random() ** 3 for _ in range(16)]
    return rng.choices(range(16), weights=weights, k=2048)


def main():
    rng = random.Random(int(sys.argv[1]) if len(sys.argv) > 1 else 7)
    tile_count = int(sys.argv[2]) if len(sys.argv) > 2 else 20
    kinds = ["random", "flat", "near", "same", "line", "sparse", "steep"]
    kinds += ["random", "steep"] * tile_count

    tiles, planes, hyps, label_sets, points_out, index_out = [], [], [], [], [], []
    for t, kind in enumerate(kinds[:tile_count]):
        points = coordinates(rng, kind)
        tile_classes = classes(rng, kind)
        order = M.quality_order(tile_classes)
        index_out += [tile_classes[p] << 12 | p << 1 for p in order]
        points_out += [tile_classes[p] << 36 | pack(points[p]) for p in range(2048)]
        seed = 0 if t == 0 else rng.getrandbits(32)
        lfsr = M.Lfsr(seed)

        labels = [0] * 2048
        fraction = 0.995 if kind == "sparse" else rng.choice([0.0, 0.1, 0.4])
        if kind == "steep":
            fraction = 0.0
        for p in range(2048):
            if rng.random() < fraction:
                labels[p] = rng.randrange(1, 6)

        first_plane = len(planes)
        for plane in range(5):
            unlabelled = [0] * 16
            for p in range(2048):
                if labels[p] == 0:
                    unlabelled[tile_classes[p]] += 1
            if sum(unlabelled) < 3:
                break
            label_sets.append(list(labels))
            last = rng.choice([16, 16, rng.randrange(1, 17), rng.randrange(1, 5)])
            planes.append((len(hyps), last, rng.randrange(3), rng.randrange(60)))

            # the draws of the specification: ranks of h + 1 at the pass of h
            subsets = [None] + [M.subset(unlabelled, h) for h in range(1, 17)]
            ranks = {1: M.draw_ranks(lfsr, subsets[1][1])[0]}
            for h in range(1, min(last + 1, 16) + 1):
                cmin, m = subsets[h]
                if h == 1:
                    named = [order[r] for r in ranks[1]]
                    if all(labels[p] == 0 for p in named):
                        chosen, source = named, 0
                    else:
                        chosen, source = M.select_by_rank(labels, tile_classes, cmin, ranks[1]), 1
                else:
                    chosen, source = M.select_by_rank(labels, tile_classes, cmin, ranks[h]), 2
                if h <= last and h < 16:
                    ranks[h + 1] = M.draw_ranks(lfsr, subsets[h + 1][1])[0]
                triple = [points[p] for p in chosen]
                _, n, d, degenerate = M.hypothesis_plane(*triple)
                hyps.append((h, cmin, m, ranks[h], source, triple, n, d, degenerate))

            # the label pass of the accepted plane
            rate = rng.choice([0.002, 0.01, 0.3])
            for p in range(2048):
                if labels[p] == 0 and rng.random() < rate:
                    labels[p] = plane + 1
        tiles.append((first_plane, len(planes) - first_plane, seed))

    def write(name, words, digits):
        Path(name).write_text("".join(f"{w:0{digits}x}\n" for w in words))

    write("sampler_counts.hex", [len(tiles), len(planes), len(hyps)], 8)
    write("sampler_tiles.hex", [f << 40 | c << 32 | s for f, c, s in tiles], 14)
    write("sampler_planes.hex", [f << 20 | last << 12 | mode << 8 | delay for f, last, mode, delay in planes], 8)
    write("sampler_points.hex", points_out, 10)
    write("sampler_index.hex", index_out, 4)
    write("sampler_labels.hex", [label for labels in label_sets for label in labels], 1)
    words = []
    for h, cmin, m, r, source, triple, n, d, degenerate in hyps:
        words.append(h | cmin << 5 | m << 9 | r[0] << 21 | r[1] << 32 | r[2] << 43 | source << 54
                     | pack(triple[0]) << 56 | pack(triple[1]) << 92 | pack(triple[2]) << 128
                     | M.twos(n[0], 17) << 164 | M.twos(n[1], 17) << 181 | M.twos(n[2], 17) << 198
                     | M.twos(d, 30) << 215 | int(degenerate) << 245)
    write("sampler_hyps.hex", words, 64)

    sources = [x[4] for x in hyps]
    print(f"{len(tiles)} tiles, {len(planes)} planes, {len(hyps)} hypotheses: "
          f"{sources.count(0)} through the index, {sources.count(1)} captured for hypothesis 1, "
          f"{sources.count(2)} from scoring passes, {sum(x[8] for x in hyps)} degenerate, "
          f"{sum(1 for x in hyps if 32768 in map(abs, x[6]))} with a unit component")


if __name__ == "__main__":
    main()

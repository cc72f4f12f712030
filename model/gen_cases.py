#!/usr/bin/env python3

import argparse
import math
import sys
import time
from dataclasses import dataclass, field
from fractions import Fraction
from pathlib import Path

import pse_model as model

GENERATOR = "model/gen_cases.py"
MASK64 = (1 << 64) - 1
COORD_MAX = 4095


# splitmix64 rather than the random module, so the cases do not change with the Python version
class Rng:
    def __init__(self, seed):
        self.state = seed & MASK64

    def next64(self):
        self.state = (self.state + 0x9E3779B97F4A7C15) & MASK64
        z = self.state
        z = ((z ^ (z >> 30)) * 0xBF58476D1CE4E5B9) & MASK64
        z = ((z ^ (z >> 27)) * 0x94D049BB133111EB) & MASK64
        return z ^ (z >> 31)

    def below(self, n):
        return self.next64() % n

    def between(self, lo, hi):
        return lo + self.below(hi - lo + 1)

    def uniform(self, lo, hi):
        return lo + (hi - lo) * (self.next64() >> 11) / (1 << 53)

    def noise(self, sigma):
        # sum of four uniforms, scaled to unit variance
        total = sum(self.uniform(-0.5, 0.5) for _ in range(4))
        return total * math.sqrt(3.0) * sigma

    def shuffle(self, items):
        for i in range(len(items) - 1, 0, -1):
            j = self.below(i + 1)
            items[i], items[j] = items[j], items[i]


# scene geometry

def unit(vector):
    length = math.sqrt(sum(c * c for c in vector))
    return tuple(c / length for c in vector)


def cross(a, b):
    return (a[1] * b[2] - a[2] * b[1], a[2] * b[0] - a[0] * b[2], a[0] * b[1] - a[1] * b[0])


@dataclass
class Patch:
    normal: tuple
    center: tuple
    half: tuple
    count: int
    scores: tuple
    sigma: float = 0.8

    def basis(self):
        n = unit(self.normal)
        helper = [0.0, 0.0, 0.0]
        helper[min(range(3), key=lambda i: abs(n[i]))] = 1.0
        u = unit(cross(n, helper))
        return n, u, cross(n, u)

    def points(self, rng):
        n, u, v = self.basis()
        result = []
        while len(result) < self.count:
            s = rng.uniform(-self.half[0], self.half[0])
            t = rng.uniform(-self.half[1], self.half[1])
            w = rng.noise(self.sigma) if self.sigma else 0.0
            q = tuple(round(self.center[i] + s * u[i] + t * v[i] + w * n[i]) for i in range(3))
            if all(0 <= c <= COORD_MAX for c in q):
                result.append(q + (rng.between(*self.scores),))
        return result


def outliers(rng, count, low=300, high=3800, scores=(0, 140)):
    return [(rng.between(low, high), rng.between(low, high), rng.between(low, high),
             rng.between(*scores)) for _ in range(count)]


@dataclass
class Tile:
    points: list
    patches: list = field(default_factory=list)
    expect_merge: bool = False
    expect_labels: tuple = None
    expect_planes: int = None
    expect_hypotheses: int = None
    expect_unit: bool = False
    extra_check: object = None
    reserved: list = None


def scene(seed, patches, **checks):
    rng = Rng(seed)
    points = []
    for patch in patches:
        points += patch.points(rng)
    points += outliers(rng, model.TILE_POINTS - len(points))
    rng.shuffle(points)
    return Tile(points=points, patches=patches, **checks)


def random_points(rng, count):
    return [(rng.below(4096), rng.below(4096), rng.below(4096), rng.below(256))
            for _ in range(count)]


# tiles of each kind

SCORE_BANDS = ((232, 255), (212, 243), (192, 231), (172, 219), (152, 207))

NORMALS = ((0, 0, 1), (1, 0, 0), (2, 1, 12), (1, -3, 2), (-4, 1, 3), (0, 1, 0),
           (3, 3, -1), (5, -2, 9), (1, 6, 1), (-2, -2, 7))

CENTERS = ((900, 900, 1000), (3000, 1000, 1500), (1200, 3000, 2200),
           (2900, 2900, 2800), (2000, 2000, 3300), (2100, 1900, 700))


def multi_plane(seed, planes, counts, **checks):
    rng = Rng(seed * 7919)
    patches = []
    used = set()
    for i in range(planes):
        normal = NORMALS[(seed + 3 * i) % len(NORMALS)]
        while normal in used:
            normal = NORMALS[rng.below(len(NORMALS))]
        used.add(normal)
        center = CENTERS[(seed + i) % len(CENTERS)]
        half = (rng.between(260, 340), rng.between(260, 340))
        patches.append(Patch(normal, center, half, counts[i], SCORE_BANDS[i], sigma=0.8))
    return scene(seed, patches, **checks)


def floor_pair(seed, extra_planes=0, **checks):
    # patch a is small and alone in class 15, so plane 1 rarely reaches across to patch b
    rng = Rng(seed * 104729)
    patches = [Patch((0, 1, 24), (1000, 2000, 1500), (150, 150), 420, (240, 255)),
               Patch((0, 1, 24), (3000, 2000, 1500), (260, 260), 380, (208, 239))]
    for i in range(extra_planes):
        normal = NORMALS[(seed + 2 * i + 1) % len(NORMALS)]
        center = ((1800, 3200, 2600), (2200, 800, 3000))[i]
        patches.append(Patch(normal, center, (rng.between(250, 300),) * 2, 330,
                             ((176, 223), (150, 200))[i]))
    return scene(seed, patches, **checks)


def wall_patch(intercept, slope, x, scores):
    # y = intercept + slope * x at z = 2000, so the offset at the origin is close to the intercept
    return Patch((-slope, 1.0, 0.0), (x, intercept + slope * x, 2000), (300, 150), 400, scores)


def second_merge_scene(seed):
    patches = [wall_patch(1993, -0.004, 450, (240, 255)),
               wall_patch(2000, 0.0, 1750, (208, 239)),
               wall_patch(2000, 0.002, 3250, (176, 207))]
    return scene(seed, patches, expect_merge=True, extra_check=merged_passes_below)


def merged_passes_below(result):
    # the re-solved plane must pass the test against a surviving plane below it, which it is not given
    solved = {record["solved"].label: record["solved"]
              for record in result.trace["planes"] if "solved" in record}
    merged_away = {merge["plane"] for merge in result.trace["merges"]}
    for merge in result.trace["merges"]:
        for label, descriptor in solved.items():
            if (label < merge["into"] and label not in merged_away
                    and model.merge_passes(merge["result"], descriptor, model.RESET_CONFIG)):
                return []
    return ["no re-solved plane passes the merge test against a plane below it"]


def exact_plane_points(rng, count, score_range=(150, 255)):
    # x - y + z = 3000 holds exactly, so no point lies off the plane
    points = []
    for _ in range(count):
        x = rng.between(1000, 3000)
        y = rng.between(500, 2000)
        points.append((x, y, 3000 - x + y, rng.between(*score_range)))
    return points


def best_class_emptied(result):
    plane = result.trace["planes"]
    if len(plane) < 2 or plane[1]["unlabelled"][15] != 0:
        return ["plane 1 leaves points of class 15"]
    if plane[1]["hypotheses"][0]["source"] != "capture":
        return ["plane 2 starts without a capture pass"]
    return []


def two_in_best_class(result):
    first = result.trace["planes"][0]
    if first["unlabelled"][15] != 2 or first["hypotheses"][0]["c_min"] != 14:
        return ["the first subset does not reach into class 14"]
    return []


def stop_edge_points(seed):
    # plane 1 takes the exact plane, which leaves 11 coplanar points and 6 outliers in class 15
    # and 120 outliers in class 14, so m is 17 for hypothesis 1 of plane 2 and 137 after it
    rng = Rng(seed)
    points = [(x, y, z, rng.between(240, 255)) for x, y, z, _ in exact_plane_points(rng, 1800)]
    points += [(rng.between(200, 700), rng.between(3200, 3800), 3900, rng.between(240, 255))
               for _ in range(11)]
    points += outliers(rng, 6, scores=(240, 255))
    points += outliers(rng, 120, scores=(224, 239))
    points += outliers(rng, model.TILE_POINTS - len(points), scores=(0, 200))
    rng.shuffle(points)
    return points


def small_plane_at_bucket_edge(result):
    planes = result.trace["planes"]
    if len(planes) < 2 or planes[1]["accepted"] != 1:
        return ["plane 2 is not accepted at hypothesis 1"]
    first, second = planes[1]["hypotheses"][:2]
    if not (first["m"] < 128 <= second["m"]):
        return ["m of plane 2 does not cross 128 after hypothesis 1"]
    if not model.IMIN[0] <= first["in_subset"] < model.IMIN[1]:
        return [f"plane 2 has {first['in_subset']} inliers in its subset"]
    return []


def degenerate_tiles():
    tiles = []

    rng = Rng(501)
    points = exact_plane_points(rng, model.TILE_POINTS)
    tiles.append(Tile(points=points, expect_planes=1))

    tiles.append(Tile(points=[(2048, 2048, 2048, 200)] * model.TILE_POINTS,
                      expect_planes=0, expect_hypotheses=16))

    rng = Rng(503)
    points = []
    for _ in range(model.TILE_POINTS):
        t = rng.below(1000)
        points.append((1000 + 3 * t, 1500 + 2 * t, 800 + t, rng.below(256)))
    tiles.append(Tile(points=points, expect_planes=0, expect_hypotheses=16))

    rng = Rng(504)
    best = [(x, y, z, rng.between(240, 255)) for x, y, z, _ in exact_plane_points(rng, 200)]
    best += exact_plane_points(rng, 700, score_range=(120, 239))
    rest = Patch((0, 0, 1), (1500, 1500, 600), (400, 400), 450, (130, 239)).points(rng)
    rest += Patch((3, 3, -1), (2500, 2500, 2500), (300, 300), 400, (120, 235)).points(rng)
    rest += outliers(rng, model.TILE_POINTS - len(best) - len(rest), scores=(0, 200))
    points = best + rest
    rng.shuffle(points)
    tiles.append(Tile(points=points, extra_check=best_class_emptied))

    rng = Rng(505)
    patch = Patch((2, 1, 12), (2000, 2000, 2000), (500, 500), 1400, (100, 239))
    points = patch.points(rng)
    points += [(1000, 1000, 3000, 255), (3000, 3000, 1000, 250)]
    points += outliers(rng, model.TILE_POINTS - len(points), scores=(0, 239))
    rng.shuffle(points)
    tiles.append(Tile(points=points, patches=[patch], extra_check=two_in_best_class))

    rng = Rng(506)
    points = exact_plane_points(rng, model.TILE_POINTS - 10)
    points += [(500 + 300 * i, 3500 - 250 * i, 200 + 350 * i, 255) for i in range(10)]
    rng.shuffle(points)
    tiles.append(Tile(points=points, expect_planes=1))

    tiles.append(Tile(points=stop_edge_points(800), expect_planes=2,
                      extra_check=small_plane_at_bucket_edge))

    # 20 points in class 15 and the rest in class 0, so the subset of hypothesis 2 walks down
    # fifteen empty classes while hypothesis 1 is formed
    rng = Rng(508)
    points = exact_plane_points(rng, 20, score_range=(240, 255))
    points += exact_plane_points(rng, 1500, score_range=(0, 15))
    points += outliers(rng, model.TILE_POINTS - len(points), scores=(0, 15))
    rng.shuffle(points)
    tiles.append(Tile(points=points, expect_planes=1, extra_check=long_subset_walk))
    return tiles


def long_subset_walk(result):
    unlabelled = result.trace["planes"][0]["unlabelled"]
    if model.subset(unlabelled, 1)[0] != 15 or model.subset(unlabelled, 2)[0] != 0:
        return ["the subsets of hypotheses 1 and 2 are not classes 15 and 0"]
    return []


# seeds whose first three ranks of a 2,048-point subset fall in bank 0, 1, 2 and 3
BANK_SEEDS = (310, 39, 25, 1)


def first_points_in_bank(bank):
    def check(result):
        points = result.trace["planes"][0]["hypotheses"][0]["points"]
        if any((p >> 1) & 3 != bank for p in points):
            return [f"the points of hypothesis 1 are not all in bank {bank}"]
        return []
    return check


def axis_tiles():
    tiles = []
    tiles.append(scene(601, [
        Patch((0, 0, 1), (1200, 1200, 1000), (500, 500), 800, (190, 255), sigma=0),
        Patch((1, 0, 0), (3000, 2000, 2000), (400, 400), 600, (150, 240), sigma=0)],
        expect_unit=True))
    tiles.append(scene(602, [
        Patch((0, 1, 0), (2000, 800, 2000), (450, 450), 700, (190, 255), sigma=0.8),
        Patch((0, 0, 1), (2000, 2500, 3400), (450, 450), 700, (150, 240), sigma=0.8)],
        expect_unit=True))
    tiles.append(scene(603, [
        Patch((1, 0, 400), (2000, 2000, 1000), (500, 500), 900, (190, 255), sigma=0.5),
        Patch((400, 1, 0), (3200, 2000, 2500), (400, 400), 600, (150, 240), sigma=0.5)],
        expect_unit=True))
    tiles.append(scene(604, [
        Patch((0, 0, -1), (1500, 2500, 3600), (500, 500), 700, (190, 255), sigma=0),
        Patch((0, -1, 0), (2500, 3500, 1800), (400, 400), 500, (150, 240), sigma=0),
        Patch((-1, 0, 0), (600, 1500, 1800), (300, 300), 400, (140, 230), sigma=0)],
        expect_unit=True))
    return tiles


def crossing_planes(seed, axis, center, along, half):
    # Two planes through one line, each the mirror image of the other across it. Their merged
    # covariance is diagonal with two equal entries, so only the rounding of the solve orders them.
    rng = Rng(seed)
    first, second = [a for a in range(3) if a != axis]
    plane_a = []
    plane_b = []
    for _ in range(model.TILE_POINTS // 4):
        s = rng.between(*along)
        t = rng.between(1, half)
        for offset in (t, -t):
            q = [center] * 3
            q[axis] = s
            q[second] = center + offset
            plane_a.append(tuple(q))
            q[second] = center
            q[first] = center + offset
            plane_b.append(tuple(q))
    points = [q + (rng.between(240, 255),) for q in plane_a]
    points += [q + (rng.between(208, 239),) for q in plane_b]
    rng.shuffle(points)
    return Tile(points=points, expect_merge=True, expect_planes=1, extra_check=merged_column_one)


def merged_column_one(result):
    last = result.trace["merges"][-1]["result"] if result.trace["merges"] else None
    if last is None or last.column != 1:
        return ["the re-solve after the merge does not take column 1"]
    if result.surviving != [last]:
        return ["the merged plane is not the surviving descriptor"]
    return []


def layered_plane(seed, normal, offset, low, high, count):
    # points exactly on n.q = offset, with the last coordinate solved and redrawn when it is
    # fractional or out of range
    rng = Rng(seed)
    points = []
    while len(points) < count:
        x = rng.between(low, high)
        y = rng.between(low, high)
        rest = offset - normal[0] * x - normal[1] * y
        if rest % normal[2] == 0 and 0 <= rest // normal[2] <= COORD_MAX:
            points.append((x, y, rest // normal[2], rng.between(150, 249)))
    return points


def two_layers(seed):
    rng = Rng(seed)
    middle = rng.between(800, 3200)
    points = [(rng.between(1000, 2999), rng.between(1000, 2999), middle + 1 - 2 * (i % 2),
               rng.between(150, 249)) for i in range(model.TILE_POINTS)]
    rng.shuffle(points)
    return points


def whole_unit_miss(desc, points):
    # distance from the centroid to the plane whose offset comes from the centroid cut to
    # whole units toward the origin of the moments
    count = len(points)
    whole = [model.ORIGIN + int(Fraction(sum(q[a] - model.ORIGIN for q in points), count))
             for a in range(3)]
    offset = -sum(desc.normal[a] * whole[a] for a in range(3))
    return plane_distance(desc.normal, offset, centroid(points))


def refit_check(points, least_miss=None, variances=None, counts=None):
    def check(result):
        problems = []
        for desc, members in labelled_sets(result, points):
            if least_miss is not None and whole_unit_miss(desc, members) < least_miss:
                problems.append(f"plane {desc.label}: a whole-unit centroid misses it by only "
                                f"{whole_unit_miss(desc, members):.3f} unit")
            variance = plane_variance(members)
            if variances is not None and not variances[0] <= variance <= variances[1]:
                problems.append(f"plane {desc.label}: variance {variance:.3f} outside "
                                f"{variances[0]} to {variances[1]}")
        if counts is not None and [desc.count for desc in result.surviving] != counts:
            problems.append(f"plane counts {[desc.count for desc in result.surviving]}, "
                            f"expected {counts}")
        return problems
    return check


def refit_tiles():
    tiles = []

    points = layered_plane(1101, (1, 2, 2), 11933, 600, 2999, model.TILE_POINTS)
    tiles.append(Tile(points=points, expect_planes=1,
                      extra_check=refit_check(points, least_miss=0.1)))

    patches = [Patch((2, 1, 12), (1300, 1400, 1700), (300, 260), 700, (232, 255), sigma=0.45),
               Patch((1, -3, 2), (2700, 2500, 2300), (280, 300), 520, (200, 231), sigma=0.65),
               Patch((-4, 1, 3), (1500, 3000, 2900), (240, 240), 380, (168, 199), sigma=0.6)]
    tile = scene(1102, patches, expect_planes=3)
    tile.extra_check = refit_check(tile.points, least_miss=0.1, variances=(0.25, 3.0))
    tiles.append(tile)

    points = two_layers(1103)
    tiles.append(Tile(points=points, extra_check=refit_check(points, counts=[model.TILE_POINTS])))

    patches = [Patch((3, 3, -1), (2900, 1200, 2500), (300, 300), 650, (232, 255), sigma=1.6),
               Patch((5, -2, 9), (1200, 2800, 2000), (280, 280), 480, (200, 231), sigma=1.1)]
    tile = scene(1104, patches, expect_planes=2)
    tile.extra_check = refit_check(tile.points, least_miss=0.1, variances=(0.25, 3.0))
    tiles.append(tile)
    return tiles


# cases

@dataclass
class Case:
    name: str
    configs: list
    tiles: list


def good(tile, config_index=0):
    return (model.KIND_GOOD, config_index, tile)


def case_workload():
    tiles = []
    for i in range(4):
        counts = [400 - 20 * ((i + j) % 5) for j in range(5)]
        tiles.append(multi_plane(100 + i, 5, counts, expect_hypotheses=80))
    config = model.Config(early_stop_disable=1)
    return Case("workload", [config], [good(t) for t in tiles])


def case_scenes():
    tiles = []
    for seed, planes in ((200, 1), (201, 2), (202, 3), (203, 4), (205, 5), (207, 3)):
        counts = [(1700, 900, 650, 480, 380)[planes - 1] - 25 * j for j in range(planes)]
        tiles.append(multi_plane(seed, planes, counts))
    # the best hypothesis of plane 5 takes its third rank by skipping over the higher of the first two
    tiles.append(multi_plane(282, 3, [900, 500, 400]))
    # reserved bits 63:44 carry noise, which the ingest must ignore
    rng = Rng(299)
    for tile in tiles:
        tile.reserved = [rng.below(1 << 20) for _ in tile.points]
    return Case("scenes", [model.RESET_CONFIG], [good(t) for t in tiles])


def merges_under_reset(points):
    def check(result):
        if not model.process_tile(points).trace["merges"]:
            return ["the patches do not merge under the reset set"]
        return []
    return check


def case_merge():
    tiles = [floor_pair(301, expect_merge=True),
             floor_pair(307, extra_planes=2, expect_merge=True),
             floor_pair(309, extra_planes=1, expect_labels=(1, 3)),
             second_merge_scene(342)]
    # set 1 has a cosine limit above 1.0, which keeps apart patches that merge under set 0,
    # and it applies to one tile in each buffer
    no_merge = model.Config(merge_cos=0xFEB8)
    for seed in (303, 305):
        tile = floor_pair(seed, expect_planes=2)
        tile.extra_check = merges_under_reset(tile.points)
        tiles.append(tile)
    sets = [0, 0, 0, 0, 1, 1]
    return Case("merge", [model.RESET_CONFIG, no_merge],
                [good(t, sets[i]) for i, t in enumerate(tiles)])


def case_degenerate():
    tiles = [good(t) for t in degenerate_tiles()]
    # dist_thr = 4 sets bit 13 of the limit and puts every inlier of the exact plane within 0.5 of -T
    rng = Rng(507)
    tiles.append(good(Tile(points=exact_plane_points(rng, model.TILE_POINTS), expect_planes=1), 1))
    return Case("degenerate", [model.RESET_CONFIG, model.Config(dist_thr=4)], tiles)


def case_banks():
    # one exact plane in class 15, found at hypothesis 1 through the index, four times under each seed
    tiles = []
    for bank in range(4):
        for _ in range(4):
            rng = Rng(509)
            points = exact_plane_points(rng, model.TILE_POINTS, score_range=(240, 255))
            tiles.append(good(Tile(points=points, expect_planes=1, expect_hypotheses=1,
                                   extra_check=first_points_in_bank(bank)), bank))
    return Case("banks", [model.Config(seed=seed) for seed in BANK_SEEDS], tiles)


def case_axis():
    return Case("axis", [model.RESET_CONFIG], [good(t) for t in axis_tiles()])


def case_crossing():
    # set 0 passes every angle, so the perpendicular planes merge on their common offset
    tiles = [crossing_planes(935, 2, 2000, (800, 3300), 300),
             crossing_planes(901, 0, 1500, (600, 3500), 200)]
    return Case("crossing", [model.Config(merge_cos=0)], [good(t) for t in tiles])


def case_configs():
    thresholds = tuple(12 * i + 40 for i in range(1, 16))
    swapped = list(8 * i + 120 for i in range(1, 16))
    swapped[12], swapped[13] = swapped[13], swapped[12]
    configs = [model.RESET_CONFIG,
               model.Config(thresholds=thresholds, dist_thr=48, seed=0x1234ABCD,
                            merge_cos=32604, merge_dist=96, early_stop_disable=1),
               model.Config(thresholds=tuple(swapped), dist_thr=24, seed=0,
                            merge_cos=31130, merge_dist=160)]
    plan = ((0, 400, 3, 650), (1, 402, 2, 900), (1, 403, 4, 480), (2, 400, 3, 650),
            (0, 401, 2, 900))
    tiles = []
    for index, seed, planes, count in plan:
        counts = [count - 30 * j for j in range(planes)]
        tiles.append(good(multi_plane(seed, planes, counts), index))
    return Case("configs", configs, tiles)


def case_length():
    rng = Rng(700)
    short = random_points(rng, 2 * 501)
    overlong = random_points(rng, 2 * 1044)
    tiles = [good(multi_plane(701, 2, [900, 700])),
             (model.KIND_SHORT, 0, Tile(points=short)),
             good(multi_plane(702, 3, [650, 600, 550])),
             (model.KIND_LONG, 0, Tile(points=overlong)),
             good(multi_plane(703, 1, [1500]))]
    return Case("length", [model.RESET_CONFIG], tiles)


def case_backpressure():
    tiles = [floor_pair(302, extra_planes=1, expect_merge=True),
             floor_pair(304, extra_planes=1, expect_merge=True),
             floor_pair(300, extra_planes=2, expect_merge=True)]
    return Case("backpressure", [model.RESET_CONFIG], [good(t) for t in tiles])


def case_refit():
    # set 1 widens the inlier band to 4.0, so both layers and the noisier planes are taken whole
    sets = [0, 0, 1, 1]
    return Case("refit", [model.RESET_CONFIG, model.Config(dist_thr=0x40)],
                [good(t, sets[i]) for i, t in enumerate(refit_tiles())])


CASES = (case_workload, case_scenes, case_merge, case_degenerate, case_banks, case_axis,
         case_crossing, case_configs, case_length, case_backpressure, case_refit)


# point stream of a case

def stream_beats(case):
    beats = []
    for kind, _, tile in case.tiles:
        datas = model.points_to_beats(tile.points, tile.reserved)
        last = {model.KIND_GOOD: model.TILE_BEATS - 1, model.KIND_SHORT: len(datas) - 1,
                model.KIND_LONG: len(datas) - 1}[kind]
        beats += [(int(i == last), data) for i, data in enumerate(datas)]
    return beats


# scene checks

def plane_found(patch, descriptors, max_angle_deg=2.0, max_distance=3.0):
    n_true = unit(patch.normal)
    for desc in descriptors:
        n = tuple(c / 32768 for c in desc.normal)
        cosine = abs(sum(n[i] * n_true[i] for i in range(3))) / math.sqrt(sum(c * c for c in n))
        distance = abs(sum(n[i] * patch.center[i] for i in range(3)) + desc.offset / 32768)
        if cosine >= math.cos(math.radians(max_angle_deg)) and distance <= max_distance:
            return True
    return False


def centroid(points):
    return [Fraction(sum(q[a] for q in points), len(points)) for a in range(3)]


def plane_distance(normal, offset, point):
    return abs(float(sum(normal[a] * point[a] for a in range(3)) + offset)) / math.sqrt(
        sum(c * c for c in normal))


def smallest_eigenvalue(matrix):
    a = [[float(value) for value in row] for row in matrix]
    for _ in range(30):
        for p, q in ((0, 1), (0, 2), (1, 2)):
            if a[p][q] == 0.0:
                continue
            theta = (a[q][q] - a[p][p]) / (2.0 * a[p][q])
            t = math.copysign(1.0, theta) / (abs(theta) + math.sqrt(theta * theta + 1.0))
            c = 1.0 / math.sqrt(t * t + 1.0)
            s = t * c
            for k in range(3):
                a[k][p], a[k][q] = c * a[k][p] - s * a[k][q], s * a[k][p] + c * a[k][q]
            for k in range(3):
                a[p][k], a[q][k] = c * a[p][k] - s * a[q][k], s * a[p][k] + c * a[q][k]
    return min(a[i][i] for i in range(3))


def scatter(points):
    # exact integer covariance N^2 cov
    count = len(points)
    sums = [sum(q[a] for q in points) for a in range(3)]
    return [[count * sum(q[a] * q[b] for q in points) - sums[a] * sums[b]
             for b in range(3)] for a in range(3)]


def plane_variance(points):
    # variance about the least-squares plane
    return max(0.0, smallest_eigenvalue(scatter(points))) / len(points) ** 2


def exact_flatness(normal, exponent, points):
    # n^T C n with |n| taken as 1.0, in units of flat_mant
    c = scatter(points)
    form = sum(normal[a] * c[a][b] * normal[b] for a in range(3) for b in range(3))
    return Fraction(form, 2 ** (30 + exponent))


def labelled_sets(result, points):
    labels = result.output_labels()
    return [(desc, [q[:3] for q, label in zip(points, labels) if label == desc.label])
            for desc in result.surviving]


FLAT_BELOW = Fraction(11, 10)
FLAT_ABOVE = Fraction(1, 10)


def plane_accuracy(result, points, max_miss=0.001, variance_above=0.01):
    problems = []
    for desc, members in labelled_sets(result, points):
        if len(members) != desc.count:
            problems.append(f"plane {desc.label}: count {desc.count}, {len(members)} labelled")
            continue
        miss = plane_distance(desc.normal, desc.offset, centroid(members))
        if miss > max_miss:
            problems.append(f"plane {desc.label}: misses its centroid by {miss:.4f} unit")

        exact = exact_flatness(desc.normal, desc.flat_exp, members)
        if desc.flat_mant == 65535:
            if exact < 65535 - FLAT_ABOVE:
                problems.append(f"plane {desc.label}: flatness saturates at {float(exact):.3f}")
            continue
        if not exact - FLAT_BELOW <= desc.flat_mant <= exact + FLAT_ABOVE:
            problems.append(f"plane {desc.label}: flatness {desc.flat_mant} against "
                            f"{float(exact):.3f} from the exact form")

        # the variance in units of flat_mant, with a margin for its double-precision rounding
        variance = plane_variance(members) * desc.count ** 2 / 2 ** desc.flat_exp
        if desc.flat_mant > variance * (1 + variance_above) + float(FLAT_ABOVE) + 1e-6:
            problems.append(f"plane {desc.label}: flatness {desc.flat_mant} against "
                            f"{variance:.3f} from the variance")
    return problems


def check_tile(name, number, tile, result):
    problems = plane_accuracy(result, tile.points)
    surviving = result.surviving
    for k, patch in enumerate(tile.patches):
        if not plane_found(patch, surviving):
            problems.append(f"plane {k} (normal {patch.normal}) not found")
    trace = result.trace
    if tile.expect_planes is not None and len(surviving) != tile.expect_planes:
        problems.append(f"{len(surviving)} planes, expected {tile.expect_planes}")
    if tile.expect_hypotheses is not None and trace["hypotheses"] != tile.expect_hypotheses:
        problems.append(f"{trace['hypotheses']} hypotheses, expected {tile.expect_hypotheses}")
    if tile.expect_merge and not trace["merges"]:
        problems.append("no merge")
    if tile.expect_labels is not None:
        labels = tuple(d.label for d in surviving)
        if labels != tile.expect_labels:
            problems.append(f"labels {labels}, expected {tile.expect_labels}")
    if tile.expect_unit:
        hypothesis_unit = any(32768 in map(abs, h["normal"])
                              for plane in trace["planes"] for h in plane["hypotheses"])
        refit_unit = any(32768 in map(abs, d.normal) for d in surviving)
        if not (hypothesis_unit and refit_unit):
            problems.append("no normal component of exactly 1.0")
    if tile.extra_check:
        problems += tile.extra_check(result)
    return [f"{name} tile {number}: {problem}" for problem in problems]


# case files

def hex_file(path, title, values, digits):
    lines = [f"// {GENERATOR}, case {path.parent.name}: {title}"]
    lines += [f"{value:0{digits}x}" for value in values]
    path.write_text("\n".join(lines) + "\n")


def write_case(case, root):
    folder = root / case.name
    folder.mkdir(parents=True, exist_ok=True)

    beats = stream_beats(case)
    configs = [case.configs[index] for _, index, _ in case.tiles]
    expected, results = model.run_stream(beats, configs)

    kinds = [kind for kind, _, _ in results]
    if kinds != [kind for kind, _, _ in case.tiles]:
        raise AssertionError(f"{case.name}: stream tiles {kinds} differ from the plan")

    problems = []
    summary = []
    for number, ((_, _, tile), (kind, sequence, result)) in enumerate(zip(case.tiles, results)):
        if result is None:
            summary.append(f"  tile {number} seq {sequence}: {model.KIND_NAMES[kind]}, discarded")
            continue
        problems += check_tile(case.name, number, tile, result)
        trace = result.trace
        labels = [d.label for d in result.surviving]
        summary.append(f"  tile {number} seq {sequence}: {trace['accepted']} accepted, "
                       f"{trace['hypotheses']} hypotheses, {len(trace['merges'])} merges, "
                       f"labels {labels}, end {trace['end']}")

    tile_words = []
    for kind, index, tile in case.tiles:
        count = (model.TILE_BEATS if kind == model.KIND_GOOD else len(tile.points) // 2)
        tile_words.append(index << 24 | kind << 16 | count)
    registers = [value for config in case.configs for value in config.registers()]

    hex_file(folder / "configs.hex", "CTRL THRESH0-3 DIST SEED MERGE per set", registers, 8)
    hex_file(folder / "tiles.hex", "set [31:24] kind [23:16] beats [15:0]", tile_words, 8)
    hex_file(folder / "points.hex", "tlast [128] tdata [127:0]",
             [tlast << 128 | data for tlast, data in beats], 33)
    hex_file(folder / "expect.hex", "tuser [65] tlast [64] tdata [63:0]",
             [tuser << 65 | tlast << 64 | data for tuser, tlast, data in expected], 17)
    hex_file(folder / "counts.hex", "tiles [31:16] expect lines [15:0], point lines, sets",
             [len(case.tiles) << 16 | len(expected), len(beats), len(case.configs)], 8)
    return summary, problems


def main(argv=None):
    parser = argparse.ArgumentParser(description="Write the testbench cases.")
    parser.add_argument("--out", default=str(Path(__file__).resolve().parent.parent / "tests" / "cases"))
    parser.add_argument("--quiet", action="store_true")
    args = parser.parse_args(argv)

    root = Path(args.out)
    problems = []
    start = time.time()
    for make in CASES:
        case = make()
        summary, case_problems = write_case(case, root)
        problems += case_problems
        if not args.quiet:
            print(case.name)
            print("\n".join(summary))
    if not args.quiet:
        print(f"{time.time() - start:.1f} s")
    for problem in problems:
        print(f"SCENE CHECK FAILED: {problem}", file=sys.stderr)
    return 1 if problems else 0


if __name__ == "__main__":
    sys.exit(main())

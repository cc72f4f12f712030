#!/usr/bin/env python3

import argparse
import math
import sys
from dataclasses import dataclass, field
from fractions import Fraction
from pathlib import Path

TILE_POINTS = 2048
TILE_BEATS = 1024
LABEL_BEATS = 128
MAX_PLANES = 5
HYPOTHESES = 16
CLASSES = 16
ORIGIN = 2048

SCHED = (None, 16, 24, 32, 48, 64, 96, 128, 192, 256, 384, 512, 768, 1024,
         1536, 2048, 2048)
IMIN = (9, 12, 16, 19, 22, 25, 28, 31, 34, 37, 40, 43, 46, 49, 52, 55)
E_TABLE = (None, 1007, 942, 879, 828, 786, 751, 721, 695, 673, 653, 635, 620,
           605, 592, 580, 569)

LFSR_TAPS = 0x80200003
ATAN = (3294199, 1944679, 1027515, 521583, 261803, 131029, 65531, 32767,
        16384, 8192, 4096, 2048, 1024, 512, 256, 128, 64, 32, 16, 8)
INVK = 39797
HALF_PI = 6588397
JACOBI_ONE = 1 << 24
JACOBI_SWEEPS = 4
JACOBI_PAIRS = ((0, 1, 2), (0, 2, 1), (1, 2, 0))

KIND_GOOD = 0
KIND_SHORT = 1
KIND_LONG = 2
KIND_NAMES = {KIND_GOOD: "good", KIND_SHORT: "short", KIND_LONG: "long"}


def fits_signed(value, bits, name):
    limit = 1 << (bits - 1)
    if not -limit <= value < limit:
        raise OverflowError(f"{name} = {value} exceeds {bits}-bit signed")
    return value


def sign(value):
    return -1 if value < 0 else 1


def twos(value, bits):
    return value & ((1 << bits) - 1)


# configuration set

@dataclass(frozen=True)
class Config:
    thresholds: tuple = tuple(16 * i for i in range(1, 16))
    dist_thr: int = 32
    seed: int = 1
    merge_cos: int = 32440
    merge_dist: int = 64
    early_stop_disable: int = 0

    @classmethod
    def from_registers(cls, registers):
        ctrl, thresh0, thresh1, thresh2, thresh3, dist, seed, merge = registers
        packed = thresh0 | thresh1 << 32 | thresh2 << 64 | (thresh3 & 0xFFFFFF) << 96
        thresholds = tuple((packed >> (8 * i)) & 0xFF for i in range(15))
        return cls(thresholds=thresholds,
                   dist_thr=dist & 0xFFFF,
                   seed=seed & 0xFFFFFFFF,
                   merge_cos=merge & 0xFFFF,
                   merge_dist=(merge >> 16) & 0xFFFF,
                   early_stop_disable=ctrl & 1)

    def registers(self):
        packed = sum(th << (8 * i) for i, th in enumerate(self.thresholds))
        return [self.early_stop_disable & 1,
                packed & 0xFFFFFFFF,
                (packed >> 32) & 0xFFFFFFFF,
                (packed >> 64) & 0xFFFFFFFF,
                (packed >> 96) & 0xFFFFFF,
                self.dist_thr & 0xFFFF,
                self.seed & 0xFFFFFFFF,
                (self.merge_dist & 0xFFFF) << 16 | (self.merge_cos & 0xFFFF)]

    @property
    def inlier_limit(self):
        return self.dist_thr << 11


RESET_CONFIG = Config()


# point stream

def unpack_point(half):
    return (half & 0xFFF, (half >> 12) & 0xFFF, (half >> 24) & 0xFFF,
            (half >> 36) & 0xFF)


def pack_point(x, y, z, score, reserved=0):
    return x | y << 12 | z << 24 | score << 36 | reserved << 44


def beats_to_points(datas):
    points = []
    for data in datas:
        points.append(unpack_point(data & ((1 << 64) - 1)))
        points.append(unpack_point(data >> 64))
    return points


def points_to_beats(points, reserved=None):
    beats = []
    for k in range(len(points) // 2):
        halves = []
        for slot in range(2):
            extra = reserved[2 * k + slot] if reserved else 0
            halves.append(pack_point(*points[2 * k + slot], reserved=extra))
        beats.append(halves[0] | halves[1] << 64)
    return beats


# classes and quality order

def point_class(score, thresholds):
    return sum(1 for th in thresholds if score >= th)


def class_histogram(classes):
    counts = [0] * CLASSES
    for c in classes:
        counts[c] += 1
    return counts


def quality_order(classes):
    return sorted(range(len(classes)), key=lambda p: (-classes[p], p))


def index_entries(classes):
    return [classes[p] << 12 | p << 1 for p in quality_order(classes)]


# subset schedule

def subset(unlabelled, h):
    need = max(3, SCHED[h])
    total = 0
    for c in range(CLASSES - 1, -1, -1):
        total += unlabelled[c]
        if total >= need:
            return c, total
    return 0, total


# sampler

class Lfsr:
    def __init__(self, seed):
        self.state = seed & 0xFFFFFFFF or 1

    def step(self):
        lsb = self.state & 1
        self.state >>= 1
        if lsb:
            self.state ^= LFSR_TAPS

    def draw(self):
        for _ in range(16):
            self.step()
        return self.state >> 16


def ranks_from_draws(u0, u1, u2, m):
    r0 = (u0 * m) >> 16
    t = (u1 * (m - 1)) >> 16
    r1 = t + 1 if t >= r0 else t
    t = (u2 * (m - 2)) >> 16
    lo = min(r0, r1)
    hi = max(r0, r1)
    if t >= lo:
        t += 1
    if t >= hi:
        t += 1
    return r0, r1, t


def draw_ranks(lfsr, m):
    u0 = lfsr.draw()
    u1 = lfsr.draw()
    u2 = lfsr.draw()
    return ranks_from_draws(u0, u1, u2, m), (u0, u1, u2)


def select_by_rank(labels, classes, c_min, ranks):
    wanted = {rank: slot for slot, rank in enumerate(ranks)}
    chosen = [None, None, None]
    count = 0
    for p in range(len(labels)):
        if labels[p] == 0 and classes[p] >= c_min:
            if count in wanted:
                chosen[wanted[count]] = p
            count += 1
    return chosen


# plane from three points

def cross_product(p0, p1, p2):
    u = [p1[i] - p0[i] for i in range(3)]
    v = [p2[i] - p0[i] for i in range(3)]
    return (u[1] * v[2] - u[2] * v[1],
            u[2] * v[0] - u[0] * v[2],
            u[0] * v[1] - u[1] * v[0])


def unit_normal(c):
    largest = max(abs(ci) for ci in c)
    k = largest.bit_length()
    if k > 16:
        a = [sign(ci) * (abs(ci) >> (k - 16)) for ci in c]
    else:
        a = [ci << (16 - k) for ci in c]
    r = math.isqrt(sum(ai * ai for ai in a))
    return tuple(sign(ai) * ((abs(ai) << 15) // r) for ai in a)


def plane_offset(n, q):
    return -(n[0] * q[0] + n[1] * q[1] + n[2] * q[2])


def hypothesis_plane(p0, p1, p2):
    c = cross_product(p0, p1, p2)
    if c == (0, 0, 0):
        return c, (0, 0, 0), 0, True
    n = unit_normal(c)
    d = fits_signed(plane_offset(n, p0), 30, "hypothesis offset")
    return c, n, d, False


# scoring

def signed_distance(n, d, q):
    return n[0] * q[0] + n[1] * q[1] + n[2] * q[2] + d


def score_pass(tile, n, d, degenerate, c_min, limit):
    inliers = 0
    in_subset = 0
    if degenerate:
        return 0, 0
    nx, ny, nz = n
    for x, y, z, label, c in zip(tile.xs, tile.ys, tile.zs, tile.labels, tile.classes):
        if label == 0:
            dist = nx * x + ny * y + nz * z + d
            if -limit <= dist <= limit:
                inliers += 1
                if c >= c_min:
                    in_subset += 1
    return inliers, in_subset


# stop rule

def imin_for(m):
    # m = 2048 (m >> 7 = 16) is taken into the last bucket, whose top end it is
    return IMIN[min(m >> 7, 15)]


def non_random(in_subset, m):
    return in_subset >= imin_for(m)


def maximal(inliers, h, unlabelled_total):
    return 1024 * inliers >= E_TABLE[h] * unlabelled_total


# moments and refit

@dataclass
class Moments:
    n: int = 0
    s: list = field(default_factory=lambda: [0, 0, 0])
    ss: list = field(default_factory=lambda: [[0] * 3 for _ in range(3)])

    def add(self, q):
        r = [qi - ORIGIN for qi in q]
        self.n += 1
        for a in range(3):
            self.s[a] += r[a]
            for b in range(3):
                self.ss[a][b] += r[a] * r[b]

    def merged(self, other):
        total = Moments()
        total.n = self.n + other.n
        total.s = [self.s[a] + other.s[a] for a in range(3)]
        total.ss = [[self.ss[a][b] + other.ss[a][b] for b in range(3)] for a in range(3)]
        return total

    def check(self):
        fits_signed(self.n, 13, "N")
        for a in range(3):
            fits_signed(self.s[a], 24, "S")
            for b in range(3):
                fits_signed(self.ss[a][b], 35, "S2")


def covariance(moments):
    return [[fits_signed(moments.n * moments.ss[a][b] - moments.s[a] * moments.s[b], 46, "C")
             for b in range(3)] for a in range(3)]


def normalize(cov):
    largest = max(abs(value) for row in cov for value in row)
    shift = max(0, largest.bit_length() - 26)
    return [[sign(value) * (abs(value) >> shift) for value in row] for row in cov], shift


def vectoring(x, y):
    z = 0
    if x < 0:
        if y >= 0:
            x, y, z = y, -x, HALF_PI
        else:
            x, y, z = -y, x, -HALF_PI
    for i in range(20):
        if y >= 0:
            x, y, z = x + (y >> i), y - (x >> i), z + ATAN[i]
        else:
            x, y, z = x - (y >> i), y + (x >> i), z - ATAN[i]
    return z, x


def rotate(x, y, z):
    for i in range(20):
        if z >= 0:
            x, y, z = x - (y >> i), y + (x >> i), z - ATAN[i]
        else:
            x, y, z = x + (y >> i), y - (x >> i), z + ATAN[i]
    return (x * INVK) >> 16, (y * INVK) >> 16


def jacobi(matrix):
    a = [row[:] for row in matrix]
    v = [[JACOBI_ONE if i == j else 0 for j in range(3)] for i in range(3)]
    for _ in range(JACOBI_SWEEPS):
        for p, q, r in JACOBI_PAIRS:
            phi, x = vectoring(a[q][q] - a[p][p], 2 * a[p][q])
            big_r = (x * INVK) >> 16
            total = a[p][p] + a[q][q]
            a[p][p] = (total - big_r) >> 1
            a[q][q] = (total + big_r) >> 1
            a[p][q] = a[q][p] = 0
            theta = phi >> 1
            a[p][r], a[q][r] = rotate(a[p][r], a[q][r], theta)
            a[r][p] = a[p][r]
            a[r][q] = a[q][r]
            for i in range(3):
                v[i][p], v[i][q] = rotate(v[i][p], v[i][q], theta)
            for row in a + v:
                for value in row:
                    fits_signed(value, 34, "Jacobi state")
    return a, v


@dataclass
class Descriptor:
    label: int
    count: int
    normal: tuple
    offset: int
    flat_mant: int
    flat_exp: int
    centroid: tuple
    covariance: list
    diagonal: tuple
    column: int


def refit_offset(n, moments):
    totals = [moments.s[a] + ORIGIN * moments.n for a in range(3)]
    p = fits_signed(sum(n[a] * totals[a] for a in range(3)), 40, "offset product")
    rounded = (2 * abs(p) + moments.n) // (2 * moments.n)
    return fits_signed(-sign(p) * rounded, 29, "descriptor offset")


def flatness(n, cov, shift):
    b = [[fits_signed((cov[a][c] << 6) >> shift, 33, "flatness B") for c in range(3)]
         for a in range(3)]
    w = [fits_signed(sum(b[a][c] * n[c] for c in range(3)) >> 15, 35, "flatness w")
         for a in range(3)]
    f = fits_signed(sum(n[a] * w[a] for a in range(3)), 50, "flatness F")
    return min(65535, max(0, f >> 21))


def solve(label, moments):
    moments.check()
    cov = covariance(moments)
    matrix, shift = normalize(cov)
    a, v = jacobi(matrix)

    diagonal = (a[0][0], a[1][1], a[2][2])
    k = diagonal.index(min(diagonal))
    n = [(v[i][k] + 256) >> 9 for i in range(3)]
    lead = max(range(3), key=lambda i: (abs(n[i]), -i))
    if n[lead] < 0:
        n = [-ni for ni in n]

    centroid = tuple(Fraction(ORIGIN * moments.n + moments.s[a], moments.n) for a in range(3))
    return Descriptor(label=label, count=moments.n, normal=tuple(n),
                      offset=refit_offset(n, moments), flat_mant=flatness(n, cov, shift),
                      flat_exp=shift, centroid=centroid, covariance=cov, diagonal=diagonal,
                      column=k)


def merge_passes(new, old, config):
    dot = sum(new.normal[i] * old.normal[i] for i in range(3))
    s = 1 if dot >= 0 else -1
    return ((abs(dot) >> 15) >= config.merge_cos
            and abs(new.offset - s * old.offset) <= config.merge_dist << 11)


# tile processing

class TileState:
    def __init__(self, points, config):
        self.points = [tuple(p[:3]) for p in points]
        self.xs = [p[0] for p in points]
        self.ys = [p[1] for p in points]
        self.zs = [p[2] for p in points]
        self.classes = [point_class(p[3], config.thresholds) for p in points]
        self.labels = [0] * len(points)
        self.unlabelled = class_histogram(self.classes)
        self.order = quality_order(self.classes)


@dataclass
class TileResult:
    config: Config
    classes: list
    histogram: list
    labels: list
    remap: dict
    descriptors: dict
    trace: dict

    @property
    def surviving(self):
        return [self.descriptors[label] for label in sorted(self.descriptors)]

    def output_labels(self):
        return [self.remap.get(label, label) for label in self.labels]


def pick_points(tile, h, c_min, ranks):
    if h == 1:
        named = [tile.order[r] for r in ranks]
        if all(tile.labels[p] == 0 for p in named):
            return named, "index"
        return select_by_rank(tile.labels, tile.classes, c_min, ranks), "capture"
    return select_by_rank(tile.labels, tile.classes, c_min, ranks), "stream"


def search_plane(tile, config, lfsr, plane_number):
    unlabelled_total = sum(tile.unlabelled)
    limit = config.inlier_limit
    subsets = [None] + [subset(tile.unlabelled, h) for h in range(1, HYPOTHESES + 1)]
    record = {"plane": plane_number, "unlabelled": list(tile.unlabelled),
              "unlabelled_total": unlabelled_total, "hypotheses": [],
              "accepted": None, "draws": 0}

    ranks = {}
    draws = {}
    ranks[1], draws[1] = draw_ranks(lfsr, subsets[1][1])
    record["draws"] += 3
    best = None
    results = {}

    for h in range(1, HYPOTHESES + 1):
        c_min, m = subsets[h]
        chosen, source = pick_points(tile, h, c_min, ranks[h])
        if h < HYPOTHESES:
            ranks[h + 1], draws[h + 1] = draw_ranks(lfsr, subsets[h + 1][1])
            record["draws"] += 3

        p0, p1, p2 = (tile.points[p] for p in chosen)
        c, n, d, degenerate = hypothesis_plane(p0, p1, p2)
        inliers, in_subset = score_pass(tile, n, d, degenerate, c_min, limit)
        results[h] = (n, d, degenerate, inliers, in_subset, m)
        if inliers > 0 and (best is None or inliers > results[best][3]):
            best = h

        passed_random = best is not None and non_random(results[best][4], results[best][5])
        passed_max = best is not None and maximal(results[best][3], h, unlabelled_total)
        if not config.early_stop_disable and passed_random and passed_max:
            decision = "accept"
        elif h == HYPOTHESES:
            decision = "accept" if passed_random else "end"
        else:
            decision = "next"

        record["hypotheses"].append({
            "h": h, "c_min": c_min, "m": m, "draws": draws[h], "ranks": ranks[h],
            "source": source, "points": tuple(chosen), "cross": c, "normal": n,
            "offset": d, "degenerate": degenerate, "inliers": inliers,
            "in_subset": in_subset, "best": best, "non_random": passed_random,
            "maximal": passed_max, "decision": decision})

        if decision == "accept":
            record["accepted"] = best
            record["best_inliers"] = results[best][3]
            record["spare_draws"] = draws.get(h + 1)
            return results[best][:2], record
        if decision == "end":
            return None, record
    raise AssertionError("unreachable")


def label_plane(tile, config, n, d, plane_number):
    limit = config.inlier_limit
    moments = Moments()
    for p, q in enumerate(tile.points):
        if tile.labels[p] == 0 and -limit <= signed_distance(n, d, q) <= limit:
            tile.labels[p] = plane_number
            tile.unlabelled[tile.classes[p]] -= 1
            moments.add(q)
    return moments


def process_tile(points, config=RESET_CONFIG):
    if len(points) != TILE_POINTS:
        raise ValueError(f"a tile holds {TILE_POINTS} points, got {len(points)}")
    tile = TileState(points, config)
    histogram = list(tile.unlabelled)
    lfsr = Lfsr(config.seed)
    moments = {}
    descriptors = {}
    remap = {}
    trace = {"planes": [], "merges": [], "end": None}

    # plane search
    planes = 0
    while planes < MAX_PLANES:
        if sum(tile.unlabelled) < 3:
            trace["end"] = "unlabelled below 3"
            break
        plane_number = planes + 1
        plane, record = search_plane(tile, config, lfsr, plane_number)
        trace["planes"].append(record)
        if plane is None:
            trace["end"] = f"plane {plane_number} not accepted"
            break

        n, d = plane
        moments[plane_number] = label_plane(tile, config, n, d, plane_number)
        record["labelled"] = moments[plane_number].n
        if record["labelled"] != record["best_inliers"]:
            raise AssertionError("label pass and scoring pass disagree")
        planes = plane_number

        # refit and merge
        new = solve(plane_number, moments[plane_number])
        record["solved"] = new
        descriptors[plane_number] = new
        for j in sorted(descriptors):
            if j >= plane_number:
                break
            if merge_passes(new, descriptors[j], config):
                # the re-solved plane j is not tested again against the planes below it
                moments[j] = moments[j].merged(moments[plane_number])
                descriptors[j] = solve(j, moments[j])
                del descriptors[plane_number]
                remap[plane_number] = j
                trace["merges"].append({"plane": plane_number, "into": j,
                                        "result": descriptors[j]})
                break
    else:
        trace["end"] = "five planes"

    trace["hypotheses"] = sum(len(r["hypotheses"]) for r in trace["planes"])
    trace["accepted"] = planes
    return TileResult(config=config, classes=tile.classes, histogram=histogram,
                      labels=tile.labels, remap=remap, descriptors=descriptors,
                      trace=trace)


# descriptor stream

def header_beat(sequence, planes, length_error):
    return (sequence & 0xFFFF) | (planes & 7) << 16 | (length_error & 1) << 24


def descriptor_beats(desc):
    nx, ny, nz = desc.normal
    beat0 = (desc.count & 0xFFF) | twos(nx, 17) << 12 | twos(ny, 17) << 29 | twos(nz, 17) << 46
    beat1 = ((desc.label & 7) | (desc.flat_exp & 0x1F) << 3 | twos(desc.offset, 29) << 8
             | (desc.flat_mant & 0xFFFF) << 37)
    return beat0, beat1


def label_beats(labels):
    beats = []
    for i in range(LABEL_BEATS):
        word = 0
        for j in range(16):
            word |= (labels[16 * i + j] & 0xF) << (4 * j)
        beats.append(word)
    return beats


def tile_beats(result, sequence=0, length_error=0):
    surviving = result.surviving
    beats = [(1, 0, header_beat(sequence, len(surviving), length_error))]
    for desc in surviving:
        for data in descriptor_beats(desc):
            beats.append((1, 0, data))
    labels = label_beats(result.output_labels())
    for i, data in enumerate(labels):
        beats.append((0, int(i == LABEL_BEATS - 1), data))
    return beats


def run_tile(points, config=RESET_CONFIG, sequence=0, length_error=0):
    result = process_tile(points, config)
    return tile_beats(result, sequence, length_error), result


def split_stream(beats):
    tiles = []
    current = []
    dropping = False
    for tlast, data in beats:
        current.append((tlast, data))
        if dropping:
            if tlast:
                tiles.append((KIND_LONG, current))
                current = []
                dropping = False
            continue
        position = len(current) - 1
        if position < TILE_BEATS - 1 and tlast:
            tiles.append((KIND_SHORT, current))
            current = []
        elif position == TILE_BEATS - 1:
            if tlast:
                tiles.append((KIND_GOOD, current))
                current = []
            else:
                dropping = True
    if current:
        raise ValueError("point stream ends inside a tile")
    return tiles


def run_stream(beats, configs):
    tiles = split_stream(beats)
    if len(tiles) != len(configs):
        raise ValueError(f"stream carries {len(tiles)} tiles, {len(configs)} configurations given")
    expected = []
    results = []
    length_error = 0
    for sequence, ((kind, tile), config) in enumerate(zip(tiles, configs)):
        if kind != KIND_GOOD:
            length_error = 1
            results.append((kind, sequence, None))
            continue
        points = beats_to_points(data for _, data in tile)
        result = process_tile(points, config)
        expected += tile_beats(result, sequence, length_error)
        results.append((kind, sequence, result))
        length_error = 0
    return expected, results


# case files

def read_hex(path):
    values = []
    for line in Path(path).read_text().splitlines():
        line = line.split("//")[0].strip()
        if line:
            values.append(int(line, 16))
    return values


def load_case(folder):
    folder = Path(folder)
    registers = read_hex(folder / "configs.hex")
    sets = [Config.from_registers(registers[i:i + 8]) for i in range(0, len(registers), 8)]
    tiles = read_hex(folder / "tiles.hex")
    words = read_hex(folder / "points.hex")
    beats = [(word >> 128, word & ((1 << 128) - 1)) for word in words]
    configs = [sets[(tile >> 24) & 0xFF] for tile in tiles]
    kinds = [(tile >> 16) & 0xFF for tile in tiles]
    return beats, configs, kinds


# trace printout

def describe_descriptor(desc):
    centroid = ", ".join(f"{float(c):.4f}" for c in desc.centroid)
    return (f"label {desc.label} count {desc.count} n {desc.normal} d {desc.offset} "
            f"({desc.offset / 32768:.4f}) flat {desc.flat_mant}:{desc.flat_exp} "
            f"({desc.flat_mant * 2 ** desc.flat_exp / desc.count ** 2:.4f}) "
            f"centroid ({centroid}) diag {desc.diagonal} column {desc.column}")


def print_trace(result, out=sys.stdout):
    config = result.config
    print(f"config {config}", file=out)
    print(f"histogram {result.histogram}", file=out)
    for record in result.trace["planes"]:
        print(f"plane {record['plane']} unlabelled {record['unlabelled_total']} "
              f"by class {record['unlabelled']}", file=out)
        for hyp in record["hypotheses"]:
            print(f"  h {hyp['h']:2d} c {hyp['c_min']:2d} m {hyp['m']:4d} "
                  f"u {tuple(hex(u) for u in hyp['draws'])} ranks {hyp['ranks']} "
                  f"{hyp['source']:7s} points {hyp['points']}", file=out)
            print(f"       cross {hyp['cross']} n {hyp['normal']} d {hyp['offset']}"
                  f"{' degenerate' if hyp['degenerate'] else ''}", file=out)
            print(f"       I {hyp['inliers']} Is {hyp['in_subset']} best {hyp['best']} "
                  f"nonrandom {int(hyp['non_random'])} maximal {int(hyp['maximal'])} "
                  f"-> {hyp['decision']}", file=out)
        if record["accepted"] is not None:
            print(f"  accepted h {record['accepted']} labelled {record['labelled']}", file=out)
            print(f"  refit {describe_descriptor(record['solved'])}", file=out)
    for merge in result.trace["merges"]:
        print(f"merge plane {merge['plane']} into {merge['into']}: "
              f"{describe_descriptor(merge['result'])}", file=out)
    print(f"end: {result.trace['end']}, {result.trace['hypotheses']} hypotheses", file=out)
    for desc in result.surviving:
        print(f"descriptor {describe_descriptor(desc)}", file=out)


def main(argv=None):
    parser = argparse.ArgumentParser(description="Trace one tile of a test case.")
    parser.add_argument("case", help="case folder, for example tests/cases/scenes")
    parser.add_argument("--tile", type=int, default=0, help="tile number in the stream")
    parser.add_argument("--beats", action="store_true", help="also print the expected beats")
    args = parser.parse_args(argv)

    beats, configs, _ = load_case(args.case)
    tiles = split_stream(beats)
    if not 0 <= args.tile < len(tiles):
        parser.error(f"the case has tiles 0 to {len(tiles) - 1}")
    kind, tile = tiles[args.tile]
    if kind != KIND_GOOD:
        print(f"tile {args.tile} is {KIND_NAMES[kind]} and is discarded")
        return 0

    result = process_tile(beats_to_points(data for _, data in tile), configs[args.tile])
    print_trace(result)
    if args.beats:
        length_error = int(args.tile > 0 and tiles[args.tile - 1][0] != KIND_GOOD)
        for tuser, tlast, data in tile_beats(result, args.tile, length_error):
            print(f"{tuser}{tlast} {data:016x}")
    return 0


if __name__ == "__main__":
    sys.exit(main())

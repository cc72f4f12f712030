import filecmp
import math
import sys
from fractions import Fraction
from pathlib import Path

import pytest

ROOT = Path(__file__).resolve().parent.parent
sys.path.insert(0, str(ROOT / "model"))

import gen_cases  # noqa: E402
import pse_model as model  # noqa: E402


def q15(vector):
    length = math.sqrt(sum(c * c for c in vector))
    return [c / length * 32768 for c in vector]


# tables against the formulas they come from

def test_imin_table():
    beta = 0.02
    for i, value in enumerate(model.IMIN):
        n = 128 * (i + 1)
        assert value == 3 + math.ceil(beta * n + 1.645 * math.sqrt(beta * (1 - beta) * n))


def test_e_table():
    for h in range(1, 17):
        assert model.E_TABLE[h] == math.ceil(1024 * (1 - 0.05 ** (1 / h)) ** (1 / 3))


def test_cordic_constants():
    assert list(model.ATAN) == [round(math.atan(2.0 ** -i) * 2 ** 22) for i in range(20)]
    gain = math.prod(math.sqrt(1 + 2.0 ** (-2 * i)) for i in range(20))
    assert model.INVK == round(65536 / gain)
    assert model.HALF_PI == round(math.pi / 2 * 2 ** 22)


def test_reset_registers():
    assert model.RESET_CONFIG.registers() == [0, 0x40302010, 0x80706050, 0xC0B0A090,
                                              0x00F0E0D0, 0x20, 1, 0x00407EB8]
    assert model.Config.from_registers(model.RESET_CONFIG.registers()) == model.RESET_CONFIG
    assert model.RESET_CONFIG.inlier_limit == 2 << 15


# classes, order and subsets

def test_classing_and_index():
    thresholds = model.RESET_CONFIG.thresholds
    assert [model.point_class(s, thresholds) for s in (0, 15, 16, 239, 240, 255)] == [0, 0, 1, 14, 15, 15]
    classes = [3, 15, 0, 15, 3]
    assert model.quality_order(classes) == [1, 3, 0, 4, 2]
    assert model.index_entries(classes)[:2] == [0xF002, 0xF006]


def test_subset_schedule():
    unlabelled = [0] * 16
    unlabelled[15] = 10
    unlabelled[14] = 10
    unlabelled[13] = 100
    assert model.subset(unlabelled, 1) == (14, 20)
    assert model.subset(unlabelled, 3) == (13, 120)
    assert model.subset(unlabelled, 8) == (0, 120)
    unlabelled[15] = 16
    assert model.subset(unlabelled, 1) == (15, 16)


# sampler

def gf2_power(columns, exponent):
    def multiply(a, b):
        return [apply(a, column) for column in b]

    def apply(matrix, vector):
        result = 0
        bit = 0
        while vector:
            if vector & 1:
                result ^= matrix[bit]
            vector >>= 1
            bit += 1
        return result

    result = [1 << i for i in range(32)]
    base = columns
    while exponent:
        if exponent & 1:
            result = multiply(result, base)
        base = multiply(base, base)
        exponent >>= 1
    return result


def test_lfsr_first_states():
    lfsr = model.Lfsr(1)
    states = []
    for _ in range(3):
        lfsr.step()
        states.append(lfsr.state)
    assert states == [0x80200003, 0xC0300002, 0x60180001]
    assert model.Lfsr(0).state == 1


def test_lfsr_period():
    # the step is linear over GF(2), so its matrix powers give the period without stepping it
    columns = []
    for bit in range(32):
        lfsr = model.Lfsr(1 << bit)
        lfsr.step()
        columns.append(lfsr.state)
    identity = [1 << i for i in range(32)]
    period = (1 << 32) - 1
    assert gf2_power(columns, period) == identity
    for prime in (3, 5, 17, 257, 65537):
        assert gf2_power(columns, period // prime) != identity


def test_draw_is_sixteen_steps():
    a = model.Lfsr(0x1234ABCD)
    b = model.Lfsr(0x1234ABCD)
    for _ in range(16):
        b.step()
    assert a.draw() == b.state >> 16


def test_draw_timing():
    _, points, _ = single_plane_tile()
    for config in (model.RESET_CONFIG, model.Config(seed=99, early_stop_disable=1)):
        result = model.process_tile(points, config)
        used = []
        for plane in result.trace["planes"]:
            for hypothesis in plane["hypotheses"]:
                used += hypothesis["draws"]
            if plane["accepted"] is not None and len(plane["hypotheses"]) < 16:
                assert plane["spare_draws"] is not None
                used += plane["spare_draws"]
        lfsr = model.Lfsr(config.seed)
        assert used == [lfsr.draw() for _ in used]
    assert len(result.trace["planes"][0]["hypotheses"]) == 16


def test_ranks_distinct_and_below_m():
    lfsr = model.Lfsr(7)
    for m in list(range(3, 40)) + [127, 128, 1000, 2047, 2048]:
        for _ in range(200):
            ranks, _ = model.draw_ranks(lfsr, m)
            assert len(set(ranks)) == 3
            assert all(0 <= r < m for r in ranks)
    for u0 in (0, 0xFFFF):
        for u1 in (0, 0xFFFF):
            for u2 in (0, 0xFFFF):
                ranks = model.ranks_from_draws(u0, u1, u2, 3)
                assert sorted(ranks) == [0, 1, 2]


# plane from three points

def test_known_triple():
    p0 = (1000, 1000, 1000)
    p1 = (1400, 700, 1000)
    p2 = (1000, 1600, 800)
    c, n, d, degenerate = model.hypothesis_plane(p0, p1, p2)
    assert not degenerate
    assert c == (60000, 80000, 240000)
    assert n == (7561, 10082, 30247)
    assert d == -(7561 + 10082 + 30247) * 1000
    assert all(abs(a - b) <= 1 for a, b in zip(n, q15((3, 4, 12))))


def test_near_axis_triple_holds_one():
    c, n, d, _ = model.hypothesis_plane((0, 0, 1000), (400, 0, 1000), (0, 400, 1001))
    assert n == (0, -81, 32768)
    assert d == -32768 * 1000


def test_axis_triples():
    _, n, _, _ = model.hypothesis_plane((10, 20, 1234), (900, 40, 1234), (300, 2000, 1234))
    assert n == (0, 0, 32768)
    _, n, _, _ = model.hypothesis_plane((3000, 20, 1234), (3000, 40, 100), (3000, 2000, 1234))
    assert n == (32768, 0, 0)


def test_degenerate_triples():
    assert model.hypothesis_plane((5, 5, 5), (5, 5, 5), (9, 9, 9))[3]
    assert model.hypothesis_plane((1000, 1500, 800), (1030, 1520, 810), (1300, 1700, 900))[3]


def test_scoring_threshold_is_inclusive():
    config = model.RESET_CONFIG
    points = [(100, 100, 1000, 0), (100, 100, 1002, 0), (100, 100, 1003, 0)] + \
             [(0, 0, 0, 0)] * (model.TILE_POINTS - 3)
    tile = model.TileState(points, config)
    inliers, _ = model.score_pass(tile, (0, 0, 32768), -32768 * 1000, False, 0,
                                  config.inlier_limit)
    assert inliers == 2


# refit

def rotation(axis, angle):
    x, y, z = (c / math.sqrt(sum(a * a for a in axis)) for c in axis)
    c, s = math.cos(angle), math.sin(angle)
    return [[c + x * x * (1 - c), x * y * (1 - c) - z * s, x * z * (1 - c) + y * s],
            [y * x * (1 - c) + z * s, c + y * y * (1 - c), y * z * (1 - c) - x * s],
            [z * x * (1 - c) - y * s, z * y * (1 - c) + x * s, c + z * z * (1 - c)]]


def smallest_normal(matrix):
    a, v = model.jacobi(matrix)
    diagonal = [a[i][i] for i in range(3)]
    k = diagonal.index(min(diagonal))
    n = [(v[i][k] + 256) >> 9 for i in range(3)]
    lead = max(range(3), key=lambda i: (abs(n[i]), -i))
    return [-c for c in n] if n[lead] < 0 else n


def test_jacobi_diagonal():
    assert smallest_normal([[40000000, 0, 0], [0, 300000, 0], [0, 0, 9000000]]) == [0, 32768, 0]
    assert smallest_normal([[40000000, 0, 0], [0, 30000000, 0], [0, 0, 9000]]) == [0, 0, 32768]


@pytest.mark.parametrize("axis, angle", [((1, 2, 3), 0.7), ((-2, 1, 1), 2.1), ((0, 1, 0), 0.3)])
def test_jacobi_rotated(axis, angle):
    eigenvalues = (50000000, 8000000, 20000)
    r = rotation(axis, angle)
    matrix = [[round(sum(r[i][k] * eigenvalues[k] * r[j][k] for k in range(3)))
               for j in range(3)] for i in range(3)]
    expected = [r[i][2] * 32768 for i in range(3)]
    lead = max(range(3), key=lambda i: abs(expected[i]))
    if expected[lead] < 0:
        expected = [-c for c in expected]
    assert all(abs(a - b) <= 3 for a, b in zip(smallest_normal(matrix), expected))


def test_exact_axis_plane_refit():
    moments = model.Moments()
    for x in range(1000, 1400, 7):
        for y in range(2500, 2900, 11):
            moments.add((x, y, 3100))
    desc = model.solve(1, moments)
    assert desc.normal == (0, 0, 32768)
    assert desc.offset == -32768 * 3100


def test_tilted_plane_refit():
    moments = model.Moments()
    points = []
    for x in range(1000, 1600, 13):
        for y in range(2000, 2500, 17):
            points.append((x, y, 3000 - x + y))
            moments.add(points[-1])
    desc = model.solve(2, moments)
    assert all(abs(a - b) <= 2 for a, b in zip(desc.normal, q15((1, -1, 1))))
    assert desc.count == len(points)
    assert desc.label == 2


def test_offset_through_centroid():
    # every point gives x + 2y + 2z = 11933, and 10923 is half of 21846
    moments = model.Moments()
    for x in range(1001, 3000, 38):
        for y in range(1400, 2900, 53):
            moments.add((x, y, (11933 - x - 2 * y) // 2))
    assert model.refit_offset((10923, 21846, 21846), moments) == -10923 * 11933


def test_offset_rounds_half_away_from_zero():
    moments = model.Moments()
    moments.add((0, 0, 0))
    moments.add((1, 0, 0))
    assert model.refit_offset((1, 0, 0), moments) == -1
    assert model.refit_offset((-1, 0, 0), moments) == 1
    moments.add((1, 0, 0))
    assert model.refit_offset((1, 0, 0), moments) == -1
    assert model.refit_offset((-1, 0, 0), moments) == 1


def test_two_layer_flatness():
    moments = model.Moments()
    for x in range(1000, 3048, 64):
        for y in range(1000, 3048, 64):
            moments.add((x, y, 1499))
            moments.add((x, y, 1501))
    desc = model.solve(1, moments)
    assert desc.count == 2048
    assert desc.normal == (0, 0, 32768)
    assert desc.offset == -32768 * 1500
    assert (desc.flat_mant, desc.flat_exp) == (128, 15)
    assert desc.flat_mant * 2 ** desc.flat_exp == desc.count ** 2


def exact_flatness(desc):
    # n^T C n with |n| taken as 1.0, scaled by 2^-e
    n = desc.normal
    form = sum(n[a] * desc.covariance[a][b] * n[b] for a in range(3) for b in range(3))
    return Fraction(form, 2 ** (30 + desc.flat_exp))


def flatness_in_bounds(desc):
    exact = exact_flatness(desc)
    return exact - Fraction(11, 10) <= desc.flat_mant <= exact + Fraction(1, 10)


def test_small_tilted_plane_flatness():
    # two layers 1.5 units either side of 2x + 3y + 2z = 9000, on a grid of 20 points
    moments = model.Moments()
    for i in range(4):
        for j in range(5):
            x = 2000 + 13 * i
            y = 1900 + 13 * j
            side = 1 if (i + j) % 2 else -1
            moments.add((x, y, (9000 - 2 * x - 3 * y + 3 * side) // 2))
    desc = model.solve(1, moments)
    assert desc.flat_exp == 0
    assert desc.normal == (15801, 23897, 15906)
    assert desc.flat_mant == 216
    assert 216 < exact_flatness(desc) < 217


@pytest.mark.parametrize("seed", [77, 78])
def test_flatness_truncation_bounds(seed):
    rng = gen_cases.Rng(seed)
    exponents = set()
    for i in range(150):
        count = (16, 20, 60, 400, 1500)[i % 5]
        normal = (rng.between(-5, 5), rng.between(-5, 5), rng.between(1, 5))
        half = (rng.between(10, 400),) * 2
        patch = gen_cases.Patch(normal, (2000, 1800, 2100), half, count, (0, 255),
                                sigma=rng.uniform(0.3, 2.0))
        moments = model.Moments()
        for q in patch.points(rng):
            moments.add(q[:3])
        desc = model.solve(1, moments)
        exponents.add(desc.flat_exp)
        assert desc.flat_mant == 65535 or flatness_in_bounds(desc), (count, desc.flat_exp)
    assert 0 in exponents and max(exponents) >= 7


def test_flatness_guard_copy_widths():
    # the largest entries that e = 0 and e = 19 allow give B of 2^32 - 64, 2^32 - 1 and -2^32
    top = (1 << 26) - 1
    assert model.flatness((32768, 0, 0), [[top, 0, 0], [0, 0, 0], [0, 0, 0]], 0) == 65535
    top = (1 << 45) - 1
    cov = [[top, -top, 0], [-top, top, 0], [0, 0, 1 << 20]]
    assert model.flatness((0, 0, 32768), cov, 19) == 2
    with pytest.raises(OverflowError):
        model.flatness((32768, 0, 0), [[1 << 26, 0, 0], [0, 0, 0], [0, 0, 0]], 0)


def test_flatness_saturates():
    moments = model.Moments()
    for x in range(1000, 3000, 50):
        for y in range(1000, 3000, 50):
            moments.add((x, y, 1000 + (x * 7 + y * 13) % 400))
    desc = model.solve(1, moments)
    assert desc.flat_mant == 65535


# tiles

def single_plane_tile(seed=11):
    rng = gen_cases.Rng(seed)
    patch = gen_cases.Patch((2, -1, 10), (2000, 1800, 2200), (500, 500), 1500, (150, 255))
    plane = patch.points(rng)
    noise = gen_cases.outliers(rng, model.TILE_POINTS - len(plane))
    return patch, plane + noise, len(plane)


def test_single_plane_scene():
    patch, points, count = single_plane_tile()
    result = model.process_tile(points)
    main = max(result.surviving, key=lambda d: d.count)
    assert all(abs(a - b) <= 300 for a, b in zip(main.normal, q15(patch.normal)))
    labels = result.output_labels()
    assert sum(1 for label in labels[:count] if label == main.label) >= 0.9 * count
    assert sum(1 for label in labels[:count] if label) >= 0.98 * count
    assert sum(1 for label in labels[count:] if label) <= 5


def test_far_patches_merge_about_fixed_origin():
    tile = gen_cases.floor_pair(301)
    result = model.process_tile(tile.points)
    assert result.trace["merges"]
    merge = result.trace["merges"][0]
    target = result.descriptors[merge["into"]]
    labels = result.output_labels()
    union = [q[:3] for q, label in zip(tile.points, labels) if label == target.label]
    assert target.count == len(union)
    centroid = tuple(Fraction(sum(q[i] for q in union), len(union)) for i in range(3))
    assert target.centroid == centroid
    exact = -sum(target.normal[i] * centroid[i] for i in range(3))
    assert abs(target.offset - exact) <= Fraction(1, 2)
    xs = [q[0] for q in union]
    assert min(xs) < 1300 and max(xs) > 2700

    moments = model.Moments()
    for q in union:
        moments.add(q)
    assert model.solve(target.label, moments) == target


def test_merge_leaves_label_gap():
    result = model.process_tile(gen_cases.floor_pair(309, extra_planes=1).points)
    assert result.remap == {2: 1}
    assert [d.label for d in result.surviving] == [1, 3]
    assert 2 not in result.output_labels()


def test_crossing_merge_takes_column_one():
    tile = gen_cases.crossing_planes(935, 2, 2000, (800, 3300), 300)
    result = model.process_tile(tile.points, model.Config(merge_cos=0))
    merged = result.trace["merges"][-1]["result"]
    cov = merged.covariance
    assert cov[0][1] == cov[0][2] == cov[1][2] == 0 and cov[0][0] == cov[1][1]
    assert merged.column == 1 and merged.diagonal[1] < merged.diagonal[0]

    # a re-solve that never looks past column 0 sends another normal
    _, vectors = model.jacobi(model.normalize(cov)[0])
    column_0 = [(vectors[i][0] + 256) >> 9 for i in range(3)]
    assert {tuple(column_0), tuple(-n for n in column_0)}.isdisjoint({merged.normal})


def test_identical_points_finish():
    result = model.process_tile([(2048, 2048, 2048, 200)] * model.TILE_POINTS)
    assert result.trace["hypotheses"] == 16
    assert not result.descriptors
    assert set(result.output_labels()) == {0}


def test_early_stop_disable_runs_sixteen():
    _, points, _ = single_plane_tile()
    result = model.process_tile(points, model.Config(early_stop_disable=1))
    for plane in result.trace["planes"]:
        assert len(plane["hypotheses"]) == 16
    result = model.process_tile(points)
    assert len(result.trace["planes"][0]["hypotheses"]) < 16


# descriptor stream

def test_descriptor_packing():
    desc = model.Descriptor(label=3, count=0x7FF, normal=(-1, 32768, 5), offset=-2,
                            flat_mant=0xABCD, flat_exp=17, centroid=None, covariance=None,
                            diagonal=None, column=0)
    beat0, beat1 = model.descriptor_beats(desc)
    assert beat0 & 0xFFF == 0x7FF
    assert (beat0 >> 12) & 0x1FFFF == 0x1FFFF
    assert (beat0 >> 29) & 0x1FFFF == 0x08000
    assert (beat0 >> 46) & 0x1FFFF == 5
    assert beat0 >> 63 == 0
    assert beat1 == 3 | 17 << 3 | 0x1FFFFFFE << 8 | 0xABCD << 37


def test_stream_framing_and_length_errors():
    _, points, _ = single_plane_tile()
    good = model.points_to_beats(points)
    stream = [(int(i == 1023), data) for i, data in enumerate(good)]
    short = [(int(i == 500), good[i]) for i in range(501)]
    long = [(int(i == 1043), good[i % 1024]) for i in range(1044)]
    beats = stream + short + stream + long + stream
    expected, results = model.run_stream(beats, [model.RESET_CONFIG] * 5)

    assert [kind for kind, _, _ in results] == [0, 1, 0, 2, 0]
    tile_length = len(expected) // 3
    for index, (sequence, error) in enumerate(((0, 0), (2, 1), (4, 1))):
        beats_of_tile = expected[index * tile_length:(index + 1) * tile_length]
        tuser, tlast, header = beats_of_tile[0]
        planes = (header >> 16) & 7
        assert tuser == 1 and tlast == 0
        assert header & 0xFFFF == sequence
        assert (header >> 24) & 1 == error
        assert [b[0] for b in beats_of_tile] == [1] * (1 + 2 * planes) + [0] * 128
        assert [b[1] for b in beats_of_tile] == [0] * (len(beats_of_tile) - 1) + [1]


def test_label_beats():
    labels = [(p % 6) for p in range(model.TILE_POINTS)]
    beats = model.label_beats(labels)
    assert len(beats) == 128
    assert [(beats[0] >> (4 * j)) & 0xF for j in range(16)] == [j % 6 for j in range(16)]
    assert beats[127] >> 60 == 2047 % 6


# generated cases

def test_cases_are_current(tmp_path):
    assert gen_cases.main(["--out", str(tmp_path), "--quiet"]) == 0
    committed = ROOT / "tests" / "cases"
    names = sorted(p.name for p in tmp_path.iterdir())
    assert names == sorted(p.name for p in committed.iterdir() if p.is_dir())
    for name in names:
        files = sorted(p.name for p in (tmp_path / name).iterdir())
        assert files == sorted(p.name for p in (committed / name).iterdir())
        match, mismatch, errors = filecmp.cmpfiles(tmp_path / name, committed / name, files,
                                                   shallow=False)
        assert not mismatch and not errors, f"{name}: {mismatch + errors} differ"

import json
import os
import random
import sys
from fractions import Fraction

import pytest

sys.path.insert(0, os.path.join(os.path.dirname(__file__), ".."))

from model import bse_model as m

CASES = os.path.join(os.path.dirname(__file__), "cases", "model")


def value(mantissa, exponent):
    if (mantissa, exponent) == (0, 0):
        return Fraction(0)
    return Fraction(mantissa, 1 << 15) * Fraction(2) ** (exponent - 32)


def floors(level):
    return m.Config(noise_floor=[level] * m.NUM_BEAMS)


def config(corr_shift=16, max_picks=8, sinr_min=0, noise_floor=1 << 16):
    return m.Config(corr_shift, max_picks, sinr_min, [noise_floor] * m.NUM_BEAMS)


def run(h, count, configuration, corr_mem=None, pow_mem=None):
    correlation, power = m.accumulate(h, count)
    corr_mem, pow_mem = m.store(correlation, power, count, configuration.corr_shift, corr_mem, pow_mem)
    return m.select(corr_mem, pow_mem, count, configuration)


def orthogonal_users(count, amplitude=1000):
    users = []
    for u in range(count):
        beams = 32 // count if count <= 32 else 1
        mask = ((1 << beams) - 1) << (beams * u)
        users.append([amplitude, 0, mask])
    return m.constant(users, count)


# reciprocal

def test_table_ends():
    assert m.T0[0] == (1 << 17) - 1
    assert m.T0[128] == (1 << 16) - 1
    assert all(step >= 0 for step in m.T1)


def test_reciprocal_every_input():
    previous = None
    low = Fraction(0)
    high = Fraction(0)
    for d in range(1 << 16, 1 << 17):
        q = m.reciprocal(d)
        assert (1 << 16) <= q < (1 << 17)
        if previous is not None:
            assert q <= previous
        previous = q
        error = Fraction(q * d, 1 << 33) - 1
        low = min(low, error)
        high = max(high, error)
    assert -Fraction(1, 1 << 16) < low < 0
    assert 0 < high < Fraction(1, 1 << 15)


def test_reciprocal_rejects_unnormalized():
    with pytest.raises(AssertionError):
        m.reciprocal((1 << 16) - 1)
    with pytest.raises(AssertionError):
        m.reciprocal(1 << 17)


# metric

def test_metric_special_cases():
    assert m.metric(0, 0) == (0, 0)
    assert m.metric(0, 12345) == (0, 0)
    assert m.metric(1, 0) == (0xFFFF, 63)
    assert m.metric((1 << 47) - 1, 1) == (0xFFFF, 63)
    assert m.metric(1, m.MASK64) == (0, 0)


def test_metric_exponent_limits():
    assert m.metric(1 << 40, 1 << 16) == (0xFFFF, 63)
    assert m.metric(1 << 41, 1 << 16) == (0xFFFF, 63)
    assert m.metric(3 << 40, 1 << 16) == (0xFFFF, 63)
    assert m.metric(1 << 40, 1 << 17) == (0xFFFF, 62)
    assert m.metric(1 << 16, 1 << 55) == (0xFFFF, 0)
    assert m.metric(1 << 16, 1 << 56) == (0, 0)
    assert m.metric(3 << 15, 1 << 56) == (0xBFFF, 0)


def test_metric_accuracy():
    generator = random.Random(7)
    for _ in range(20000):
        sq = generator.randrange(1, 1 << 47)
        d = generator.randrange(1, 1 << 64)
        mantissa, exponent = m.metric(sq, d)
        if (mantissa, exponent) in ((0, 0), (0xFFFF, 63)):
            continue
        assert mantissa >> 15 == 1
        exact = Fraction(sq << m.NOISE_POINT, d)
        assert abs(value(mantissa, exponent) / exact - 1) < Fraction(1, 1 << 14)


def test_metric_monotone_in_denominator():
    sq = 123456789
    previous = None
    for d in range(1 << 20, (1 << 20) + 5000):
        key = m.metric_key(*m.metric(sq, d))
        if previous is not None:
            assert key <= previous
        previous = key


# rounding and saturation

@pytest.mark.parametrize("x, s, expected", [
    (5, 1, 2), (7, 1, 4), (3, 1, 2), (1, 1, 0), (-1, 1, 0), (-3, 1, -2),
    (-5, 1, -2), (-7, 1, -4), (6, 2, 2), (10, 2, 2), (14, 2, 4), (-10, 2, -2),
    (12345, 0, 12345), (-12345, 0, -12345), ((1 << 40) - 1, 17, 1 << 23),
    (-(1 << 40), 17, -(1 << 23)), ((1 << 16) * 3 + (1 << 15), 16, 4),
])
def test_rne_shift_corners(x, s, expected):
    assert m.rne_shift(x, s) == expected


def test_rne_shift_against_fractions():
    for s in range(0, 6):
        for x in range(-200, 201):
            assert m.rne_shift(x, s) == round(Fraction(x, 1 << s))


def test_saturation_and_conjugate():
    assert m.sat24(1 << 23) == m.SAT_MAX
    assert m.sat24(-(1 << 23) - 1) == m.SAT_MIN
    correlation = {(0, 0): (1 << 39, 0), (0, 1): (-(1 << 40), -(1 << 40)), (1, 1): (5, 0)}
    power = [[0] * 32, [0] * 32]
    corr_mem, _ = m.store(correlation, power, 2, 0)
    assert m.correlation_fields(corr_mem[0]) == (m.SAT_MAX, 0)
    assert m.correlation_fields(corr_mem[1]) == (m.SAT_MIN, m.SAT_MIN)
    assert m.correlation_fields(corr_mem[16]) == (m.SAT_MIN, m.SAT_MAX)
    assert corr_mem[1] >> 48 == 0


def test_full_scale_fits():
    h = m.constant([[-32768, -32768]] * 16, 16)
    correlation, power = m.accumulate(h, 16)
    assert correlation[(0, 15)] == (1 << 39, 0)
    assert power[3][7] == 1 << 34
    _, pow_mem = m.store(correlation, power, 16, 0)
    assert pow_mem[0] == (1 << 31) | (1 << 63)


def test_noise_scaling_saturates():
    h = m.constant([[-32768, -32768]], 1)
    configuration = config(corr_shift=0, noise_floor=(1 << 24) - 1)
    correlation, power = m.accumulate(h, 1)
    corr_mem, pow_mem = m.store(correlation, power, 1, 0)
    assert m.noise(pow_mem, 0, configuration) == m.MASK64
    assert m.select(corr_mem, pow_mem, 1, configuration)[0].exponent < 63


def test_leakage_saturates():
    h = m.constant([[-32768, -32768], [-32768, -32768]], 2)
    picks = run(h, 2, config(corr_shift=0, noise_floor=(1 << 24) - 1))
    assert len(picks) == 2


# design review R1

@pytest.mark.parametrize("corr_shift", [14, 15, 16])
def test_scale_strong_user(corr_shift):
    h = m.constant([[4096, 0]], 1)
    picks = run(h, 1, config(corr_shift=corr_shift, noise_floor=1 << 16))
    assert len(picks) == 1
    assert abs(value(picks[0].mantissa, picks[0].exponent) / (1 << 16) - 1) <= Fraction(1, 1 << 15)
    assert (picks[0].mantissa, picks[0].exponent) == (0xFFFF, 47)


@pytest.mark.parametrize("corr_shift", [14, 15, 16])
def test_scale_weak_user(corr_shift):
    h = m.constant([[40, 40]], 1)
    picks = run(h, 1, config(corr_shift=corr_shift, noise_floor=1 << 16))
    result = (picks[0].mantissa, picks[0].exponent)
    assert result not in ((0, 0), (0xFFFF, 63))
    assert abs(value(*result) / Fraction(25, 2) - 1) < Fraction(1, 10)


# design review R5

@pytest.mark.parametrize("count", [1, 2, 3, 5, 13])
def test_small_candidate_counts(count):
    configuration = config(noise_floor=1 << 10)
    h = m.generate(m.subband_seed(5, count), count, 3)
    fresh = run(h, count, configuration)

    h16 = m.generate(m.subband_seed(5, 99), 16, 3)
    correlation, power = m.accumulate(h16, 16)
    corr_mem, pow_mem = m.store(correlation, power, 16, 16)
    stale = run(h, count, configuration, corr_mem, pow_mem)

    for picks in (fresh, stale):
        assert len(picks) == min(count, 8)
        users = [pick.user for pick in picks]
        assert len(set(users)) == len(users)
        assert all(user < count for user in users)
    assert fresh == stale

    beats = m.result_beats(fresh, 9, count)
    assert [last for _, last in beats] == [0] * (len(beats) - 1) + [1]


def test_max_picks_and_sinr_min():
    h = m.generate(12, 16, 2)
    for max_picks in range(1, 9):
        assert len(run(h, 16, config(max_picks=max_picks, noise_floor=1 << 10))) == max_picks

    picks = run(h, 16, config(noise_floor=1 << 10))
    threshold = m.metric_key(picks[2].mantissa, picks[2].exponent)
    limited = run(h, 16, config(sinr_min=m.metric_key(0xFFFF, 63), noise_floor=1 << 10))
    assert limited == []
    assert m.result_beats(limited, 4, 16) == [(m.result_word(4, 16, empty=1), 1)]
    assert len(run(h, 16, config(sinr_min=threshold + 1, noise_floor=1 << 10))) <= 8


# ties, zero signal, zero denominator

def test_tie_lowest_index():
    h = orthogonal_users(4)
    picks = run(h, 4, config())
    assert [pick.user for pick in picks] == [0, 1, 2, 3]
    assert len({(pick.mantissa, pick.exponent) for pick in picks}) == 1


def test_tie_after_deflation():
    users = [[100, 0, 0x0000FFFF], [1000, 0, 0xFFFF0000], [1000, 0, 0xFFFF0000], [100, 0, 0x0000FFFF]]
    picks = run(m.constant(users, 4), 4, config())
    assert [pick.user for pick in picks][:2] == [1, 0]


def test_zero_signal():
    h = m.constant([[0, 0], [500, 0]], 2)
    picks = run(h, 2, config())
    assert [(pick.user, pick.mantissa, pick.exponent) for pick in picks][1] == (0, 0, 0)
    assert [pick.user for pick in run(h, 2, config(sinr_min=1))] == [1]


def test_zero_denominator():
    h = orthogonal_users(3)
    picks = run(h, 3, config(noise_floor=0))
    assert [pick.user for pick in picks] == [0, 1, 2]
    assert all((pick.mantissa, pick.exponent) == (0xFFFF, 63) for pick in picks)

    h = m.constant([[300, 0], [300, 0]], 2)
    picks = run(h, 2, config(noise_floor=0))
    assert picks[0].user == 0
    assert all((pick.mantissa, pick.exponent) != (0xFFFF, 63) for pick in picks)


def test_leakage_counts_every_other_pick():
    h = m.generate(77, 6, 1)
    configuration = config(noise_floor=1 << 12)
    correlation, power = m.accumulate(h, 6)
    corr_mem, pow_mem = m.store(correlation, power, 6, 16)
    picks = m.select(corr_mem, pow_mem, 6, configuration)
    order = [pick.user for pick in picks]
    for pick in picks:
        d = m.noise(pow_mem, pick.user, configuration)
        for other in order:
            if other != pick.user:
                d = min(d + m.leakage(corr_mem, other, pick.user), m.MASK64)
        assert (pick.mantissa, pick.exponent) == m.metric(m.signal_square(corr_mem, pick.user), d)


# estimate stream and framing

def test_beat_order_round_trip():
    for count in (1, 4, 5, 16):
        h = m.generate(3, count, 0)
        stream = m.estimate_beats(h, count, 200)
        assert len(stream) == 256 * m.groups(count)
        assert [last for _, last, _ in stream].count(1) == 1 and stream[-1][1] == 1
        assert all(tuser == count | (200 << 5) for _, _, tuser in stream)
        back = m.samples_from_beats(stream, count)
        assert back[:count] == h[:count]
    h = m.generate(3, 5, 0)
    stream = m.estimate_beats(h, 5, 0)
    assert stream[1][0] & 0xFFFFFFFF == (h[4][0][0][0] & 0xFFFF) | ((h[4][0][0][1] & 0xFFFF) << 16)
    assert stream[2][0] >> 96 == (h[3][0][1][0] & 0xFFFF) | ((h[3][0][1][1] & 0xFFFF) << 16)


def test_frame_causes():
    good = [(0, 0, 5)] * 511 + [(0, 1, 5)]
    assert m.frame_causes(good) == 0
    assert m.frame_causes(good[:100] + [(0, 1, 5)]) == m.BEAT_COUNT
    assert m.frame_causes(good[:-1] + [(0, 0, 5)] * 3 + [(0, 1, 5)]) == m.BEAT_COUNT
    changed = list(good)
    changed[7] = (0, 0, 5 | (1 << 13))
    assert m.frame_causes(changed) == m.TUSER_CHANGE
    assert m.frame_causes([(0, 0, 20)] * 10 + [(0, 1, 20)]) == m.CAND_RANGE
    assert m.frame_causes([(0, 1, 0)]) == m.CAND_RANGE
    assert m.frame_causes([(0, 0, 0)] + [(0, 1, 1)]) == m.CAND_RANGE | m.TUSER_CHANGE
    assert m.error_beat(7, 20, m.CAND_RANGE) == ((1 << 52) | (1 << 49) | (20 << 40) | (7 << 32), 1)


def test_generator_first_values():
    state = 1
    values = []
    for _ in range(3):
        state = m.xorshift32(state)
        values.append(state)
    assert values == [270369, 67634689, 2647435461]
    assert m.subband_seed(0, 0) == 0x9E3779B9
    h = m.generate(1, 1, 0)
    assert h[0][0][0] == (m.to_signed(270369, 16), m.to_signed(270369 >> 16, 16))
    assert h[1][0][0] == (m.to_signed(67634689, 16), m.to_signed(67634689 >> 16, 16))


# case files

def test_case_files(tmp_path):
    for name in sorted(os.listdir(CASES)):
        if not name.endswith(".json"):
            continue
        with open(os.path.join(CASES, name)) as source:
            case = json.load(source)
        prefix = str(tmp_path / name[:-5])
        results = m.write_case(case, prefix)
        with open(prefix + ".res.hex") as lines:
            assert len(lines.read().split()) == len(results)
        committed = os.path.join(CASES, name[:-5] + ".res.hex")
        if os.path.exists(committed):
            with open(committed) as expected, open(prefix + ".res.hex") as produced:
                assert expected.read() == produced.read()


def test_case_errors_in_arrival_order(tmp_path):
    case = {
        "configs": [{"noise_floor": 1024}, {"noise_floor": 4096, "corr_shift": 15, "max_picks": 2}],
        "subbands": [
            {"id": 1, "U": 3},
            {"id": 2, "U": 8, "beats": 100},
            {"id": 3, "U": 20, "beats": 7, "config": 1},
            {"id": 4, "U": 4, "tuser_xor": [[5, 1 << 14]], "config": 1},
            {"id": 5, "U": 2, "config": 1},
        ],
    }
    results = m.write_case(case, str(tmp_path / "mixed"))
    ids = [(word >> 32) & 0xFF for word, last in results if last]
    assert ids == [1, 2, 3, 4, 5]
    errors = [(word >> 50) & 7 for word, last in results if (word >> 49) & 1]
    assert errors == [m.BEAT_COUNT, m.CAND_RANGE, m.TUSER_CHANGE]
    assert len([1 for word, _ in results if (word >> 32) & 0xFF == 5]) == 2
    grid = open(str(tmp_path / "mixed.grid.hex")).read().split()
    assert len(grid) == 2 * 5 * 8


def test_case_core_reset(tmp_path):
    case = {
        "configs": [{"noise_floor": 1024}],
        "subbands": [
            {"id": 1, "U": 5},
            {"id": 2, "U": 16, "reset_at": 400},
            {"id": 3, "U": 4, "reset_at": 0},
            {"id": 4, "U": 2},
        ],
    }
    results = m.write_case(case, str(tmp_path / "reset"))
    ids = [(word >> 32) & 0xFF for word, last in results if last]
    assert ids == [1, 2, 3, 4]
    assert results[5] == m.error_beat(2, 16, m.BEAT_COUNT)
    lines = open(str(tmp_path / "reset.est.hex")).read().split()
    flags = [int(line[4], 16) for line in lines]
    assert [n for n, flag in enumerate(flags) if flag & 2] == [512 + 400, 512 + 1024]
    info = [int(line, 16) for line in open(str(tmp_path / "reset.info.hex")).read().split()]
    assert info[:4] == [4, 1, 512 + 1024 + 256 + 256, len(results)]
    assert info[5] == (1 << 24) | 624

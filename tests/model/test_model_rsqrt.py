# ============================================================================
# test_model_rsqrt.py
# Seed table and reciprocal square root error
# ============================================================================

import random
from decimal import ROUND_HALF_UP, Decimal, localcontext

from model.rast_model import (rsqrt, rsqrt_mantissa, rsqrt_normalize,
                              rsqrt_seed_index, seed_interval, seed_table)

# |y1 * sqrt(Mn) / 2^37 - 1| < 2^-15, squared on both sides to stay exact
LOW_BOUND  = (((1 << 15) - 1) << 22) ** 2
HIGH_BOUND = (((1 << 15) + 1) << 22) ** 2


def within_bound(y1: int, mn: int) -> bool:
    return LOW_BOUND < y1 * y1 * mn < HIGH_BOUND


def relative_error(y1: int, mn: int) -> float:
    return abs(y1 * (mn ** 0.5) / 2 ** 37 - 1)


def test_seed_table_shape():
    table = seed_table()
    assert len(table) == 128
    for a, b in table:
        assert 0 < a < 1 << 25
        assert 0 < b < 1 << 26


def test_seed_table_against_decimal_arithmetic():
    with localcontext() as context:
        context.prec = 60
        check_seed_entries()


def check_seed_entries():
    for i, (a, b) in enumerate(seed_table()):
        if i < 64:
            low = 1 + Decimal(i) / 64
            high = low + Decimal(1) / 64
        else:
            low = 2 + Decimal(i - 64) / 32
            high = low + Decimal(1) / 32
        y0 = 1 / ((low + high) / 2).sqrt()
        expected_a = (Decimal("1.5") * y0 * 2 ** 24).quantize(1, rounding=ROUND_HALF_UP)
        expected_b = (Decimal("0.5") * y0 ** 3 * 2 ** 26).quantize(1, rounding=ROUND_HALF_UP)
        assert (a, b) == (int(expected_a), int(expected_b)), i


def test_seed_table_first_entry():
    assert seed_table()[0] == (25068092, 33165021)
    assert seed_table()[64] == (17725818, 11725606)


def test_seed_index_matches_interval():
    for i in range(128):
        low, high = seed_interval(i)
        assert rsqrt_seed_index(low) == i
        assert rsqrt_seed_index(high - 1) == i


def test_error_at_every_interval_end():
    for i in range(128):
        low, high = seed_interval(i)
        for mn in (low, low + 1, (low + high) // 2, high - 2, high - 1):
            assert within_bound(rsqrt_mantissa(mn), mn), (i, mn)


def test_error_on_random_and_swept_mantissas():
    rng = random.Random(11)
    for _ in range(20000):
        mn = rng.randrange(1 << 26, 1 << 28)
        assert within_bound(rsqrt_mantissa(mn), mn), mn
    for mn in range(1 << 26, 1 << 28, 4093):
        assert within_bound(rsqrt_mantissa(mn), mn), mn


def test_normalization_over_input_range():
    rng = random.Random(12)
    values = [1, 2, 3, 4, (1 << 50) - 1, 1 << 49]
    values += [rng.randrange(1 << bits, 1 << (bits + 1)) for bits in range(50) for _ in range(40)]
    for v in values:
        mn, t = rsqrt_normalize(v)
        assert 1 << 26 <= mn < 1 << 28
        assert t == (v.bit_length() - 1) // 2
        y1, t1 = rsqrt(v)
        assert t1 == t
        assert 0 < y1 < 1 << 25
        # Against V itself the truncation of Mn adds at most 2^-26
        assert relative_error(y1, v * 2 ** (26 - 2 * t)) < 2 ** -15


def test_worst_error_figure():
    worst = 0.0
    for i in range(128):
        low, high = seed_interval(i)
        for mn in range(low, high, 997):
            worst = max(worst, relative_error(rsqrt_mantissa(mn), mn))
        worst = max(worst, relative_error(rsqrt_mantissa(high - 1), high - 1))
    assert 2 ** -17 < worst < 2 ** -15

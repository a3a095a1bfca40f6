# ============================================================================
# test_model_accuracy.py
# Distance accuracy against exact arithmetic
# ============================================================================

import random

from conftest import cad_line, crossing_line, half_inside_line, random_line
from model.exact import TOLERANCE, AccuracyReport, check_stamps
from model.rast_model import Prim, setup, walk_columns

EDGE_COLUMNS = 4
RANDOM_COLUMNS = 12


def chosen_stamps(line, rng, all_columns=False):
    """Stamps of the first and last columns and of a random choice between."""
    columns = list(walk_columns(line))
    if not all_columns and len(columns) > 2 * EDGE_COLUMNS + RANDOM_COLUMNS:
        middle = columns[EDGE_COLUMNS:-EDGE_COLUMNS]
        columns = (columns[:EDGE_COLUMNS] + rng.sample(middle, RANDOM_COLUMNS)
                   + columns[-EDGE_COLUMNS:])
    return [stamp for column in columns for stamp in column.stamps]


def check_lines(prims, profiles, rng, all_columns=False, **options):
    report = AccuracyReport()
    for prim in prims:
        line = setup(prim, profiles, **options)
        report.merge(check_stamps(prim, line, chosen_stamps(line, rng, all_columns)))
    return report


def assert_accurate(report, minimum_samples):
    assert report.perp_compared >= minimum_samples
    assert report.ok, report.failures[:5]
    assert report.worst_perp <= TOLERANCE
    assert report.worst_endcap <= TOLERANCE


# ============================================================================
# Lines of the format's full extent
# ============================================================================


def test_crossing_lines_at_format_extremes(profiles):
    rng = random.Random(1)
    prims = [crossing_line(rng, n) for n in range(40)]
    assert max(abs(p.x1 - p.x0) + abs(p.y1 - p.y0) for p in prims) > (60000 << 8)
    report = check_lines(prims, profiles, rng)
    assert_accurate(report, 20000)


def test_corner_to_corner_lines(profiles):
    low, high = -(1 << 23), (1 << 23) - 1
    prims = [
        Prim(low, low, high, high, 4095),
        Prim(high, high, low, low, 0),
        Prim(low, high, high, low, 2048),
        Prim(high, low, low, high, 256),
        Prim(low, low + 3 * (1 << 14), high, high - 5 * (1 << 13), 100),
    ]
    report = check_lines(prims, profiles, random.Random(2))
    assert_accurate(report, 5000)


def test_endcaps_of_lines_from_far_off_screen(profiles):
    rng = random.Random(3)
    prims = [half_inside_line(rng, n) for n in range(40)]
    report = check_lines(prims, profiles, rng)
    assert_accurate(report, 20000)
    assert report.endcap_compared > 2000


# ============================================================================
# Workload and random lines
# ============================================================================


def test_cad_lines(profiles):
    rng = random.Random(4)
    prims = [cad_line(rng, n) for n in range(40)]
    report = check_lines(prims, profiles, rng, all_columns=True)
    assert_accurate(report, 20000)
    assert report.endcap_compared > 20000


def test_random_lines(profiles):
    rng = random.Random(5)
    prims = [random_line(rng, n) for n in range(150)]
    report = check_lines(prims, profiles, rng)
    assert_accurate(report, 2000)


def test_short_and_degenerate_lines(profiles):
    base = 4000 << 8
    prims = [
        Prim(base, base, base, base, 512),
        Prim(base, base, base + 1, base, 512),
        Prim(base, base, base, base + 1, 0),
        Prim(base, base, base + 1, base + 1, 4095),
        Prim(base, base, base - 1, base + 1, 4095),
        Prim(base + 7, base - 3, base - 2, base + 9, 300),
        Prim(0, 0, 0, 0, 4095),
        Prim(-1, -1, -1, -1, 0),
        Prim((8192 << 8) - 1, (8192 << 8) - 1, (8192 << 8) - 1, (8192 << 8) - 1, 4095),
    ]
    report = check_lines(prims, profiles, random.Random(6), all_columns=True)
    assert_accurate(report, 2000)


# ============================================================================
# Sensitivity of the check itself
# ============================================================================


def test_check_fails_with_narrow_unit_vector(profiles):
    """The same check on a 16-fraction-bit unit vector must report errors."""
    rng = random.Random(7)
    prims = [crossing_line(rng, n) for n in range(12)]

    narrow = check_lines(prims, profiles, random.Random(8), unit_frac=16)
    assert not narrow.ok
    assert narrow.worst_perp > TOLERANCE

    nominal = check_lines(prims, profiles, random.Random(8))
    assert nominal.ok

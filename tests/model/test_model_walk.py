# ============================================================================
# test_model_walk.py
# Start row, column walk, band and packing rules
# ============================================================================

import math
import random

import pytest

from conftest import (cad_line, check_packing, crossing_line, half_inside_line,
                      random_line)
from model.exact import ExactLine
from model.rast_model import (MAX_COLUMN, SAMPLE_OFFSETS, TILES, Prim,
                              fits_signed, fits_unsigned,
                              seed_interval, setup, walk, walk_columns)

WALKED_LINES = 16


def line_mix(seed: int, count: int) -> list[Prim]:
    rng = random.Random(seed)
    makers = (cad_line, crossing_line, half_inside_line, random_line)
    return [makers[n % 4](rng, n) for n in range(count)]


def worst_slope_lines() -> list[Prim]:
    """Lines whose slope estimate carries the largest rsqrt error.

    The major difference is chosen so that DM^2 normalizes to the ends of
    seed intervals, with the start endpoint at the far negative edge.
    """
    prims = []
    for i in (0, 1, 31, 63, 64, 65, 100, 127):
        low, high = seed_interval(i)
        for mantissa in (low, high - 1):
            for t in (22, 23):
                target = mantissa << (2 * t - 26)
                dmajor = math.isqrt(target)
                if not 0 < dmajor < 1 << 24:
                    continue
                for dminor in (dmajor, dmajor - 1, -dmajor, dmajor // 3):
                    x0 = -(1 << 23)
                    x1 = x0 + dmajor
                    y0 = -(1 << 23) + (1 << 22)
                    y1 = y0 + dminor
                    if (1 << 23) > x1 and -(1 << 23) <= y1 < (1 << 23):
                        prims.append(Prim(x0, y0, x1, y1, 4095))
                        prims.append(Prim(y0, x0, y1, x1, 0))
    return prims


# ============================================================================
# Start row
# ============================================================================


def test_start_row_invariant(profiles):
    prims = line_mix(21, 3000) + worst_slope_lines()
    steps_seen = set()
    for prim in prims:
        line = setup(prim, profiles)
        assert -2 * line.unit_major < line.perp <= 0, prim
        assert line.start_steps <= 1, prim
        steps_seen.add(line.start_steps)
    assert steps_seen == {0, 1}


def test_row_estimate_needs_correction_for_some_lines(profiles):
    prims = line_mix(22, 3000)
    corrected = sum(setup(prim, profiles).start_steps for prim in prims)
    assert corrected > 0


# ============================================================================
# Column walk
# ============================================================================


def test_column_walk_invariant(profiles):
    for prim in line_mix(23, WALKED_LINES) + worst_slope_lines()[:8]:
        line = setup(prim, profiles)
        for column in walk_columns(line):
            assert -2 * line.unit_major < column.perp <= 0
            assert column.step in (-1, 0, 1)
            offset = column.column - line.col_first
            rows = column.row_centre - line.row_centre
            assert column.perp == line.perp - 2 * offset * line.unit_minor \
                + 2 * rows * line.unit_major
            assert column.axial == line.axial + 2 * offset * line.unit_major \
                + 2 * rows * line.unit_minor


def test_record_fields_fit_their_widths(profiles):
    for prim in line_mix(24, 3000) + worst_slope_lines():
        line = setup(prim, profiles)
        assert fits_unsigned(line.band, 5) and line.band <= 17
        assert fits_signed(line.unit_major, 28) and fits_signed(line.unit_minor, 28)
        assert abs(line.unit_minor) <= line.unit_major
        assert fits_signed(line.operands.ux, 16) and fits_signed(line.operands.uy, 16)
        assert fits_unsigned(line.operands.length, 27)
        if line.empty:
            continue
        assert 0 <= line.col_first <= line.col_last <= MAX_COLUMN
        assert fits_signed(line.row_centre, 18)
        assert fits_signed(line.perp, 34)
        assert fits_signed(line.axial, 45)


def test_stamp_values_fit_their_widths(profiles):
    for prim in line_mix(25, WALKED_LINES):
        line = setup(prim, profiles)
        for column in walk_columns(line):
            assert fits_signed(column.row_centre, 18)
            for stamp in column.stamps:
                assert 0 <= stamp.x <= MAX_COLUMN and 0 <= stamp.y <= MAX_COLUMN
                assert fits_signed(stamp.perp, 34)
                assert fits_signed(stamp.axial, 45)
                assert fits_signed(stamp.st_perp, 19)
                assert fits_signed(stamp.st_axial, 29)


def test_band_of_maximum_half_width(profiles):
    line = setup(Prim(0, 0, 1000 << 8, 1000 << 8, 4095), profiles)
    assert line.band == 17


# ============================================================================
# Region of influence
# ============================================================================


def test_walk_covers_region_of_influence(profiles):
    """Every stamp with a sample within R of the axis and the caps is issued."""
    rng = random.Random(26)
    prims = [cad_line(rng, n, inside=0.7) for n in range(25)]
    prims += [Prim(100 << 8, 1 << 8, 400 << 8, 1 << 8, 128),
              Prim(5 << 8, 7 << 8, 5 << 8, 90 << 8, 4095),
              Prim(8180 << 8, 8190 << 8, 8191 << 8, 8100 << 8, 0),
              Prim(3000 << 8, 3000 << 8, 3000 << 8, 3000 << 8, 2000)]
    for prim in prims:
        line = setup(prim, profiles)
        issued = {(s.x, s.y) for b in walk(line) for s in b.slots if s is not None}
        exact = ExactLine(prim, line.reversed)
        reach = prim.half_width + 1024
        low_x = max(min(prim.x0, prim.x1) - reach - 512, 0) >> 9
        high_x = min(max(prim.x0, prim.x1) + reach + 512, 8191 << 8) >> 9
        low_y = max(min(prim.y0, prim.y1) - reach - 512, 0) >> 9
        high_y = min(max(prim.y0, prim.y1) + reach + 512, 8191 << 8) >> 9
        scale = exact.length2 if not exact.zero else 1
        for sx in range(low_x, high_x + 1):
            for sy in range(low_y, high_y + 1):
                if (sx, sy) in issued:
                    continue
                for ox, oy in SAMPLE_OFFSETS:
                    n_perp, n_endcap = exact.numerators(512 * sx + 16 * ox, 512 * sy + 16 * oy)
                    inside = n_perp * n_perp < reach * reach * scale and (
                        n_endcap < 0 or n_endcap * n_endcap < reach * reach * scale)
                    assert not inside, (prim, sx, sy)


# ============================================================================
# Packing
# ============================================================================


def test_packing_rules(profiles):
    short_beats = 0
    for prim in line_mix(27, WALKED_LINES):
        beats = check_packing(setup(prim, profiles))
        short_beats += sum(beat.count < TILES for beat in beats[:-1])
    assert short_beats > 0


def test_words_never_mix_lines(profiles):
    rng = random.Random(28)
    prims = [cad_line(rng, n) for n in range(30)]
    beats = [beat for prim in prims for beat in walk(setup(prim, profiles))]
    line_ids = [beat.line_id for beat in beats]
    lasts = [beat.last for beat in beats]
    assert sum(lasts) == len(prims)
    current = 0
    for line_id, last in zip(line_ids, lasts):
        assert line_id == current
        if last:
            current += 1


@pytest.mark.parametrize("y_pixels, per_column, mask", [
    (1, 6, 0xFF),
    (-3, 4, 0xFF),
    (-10, 1, 0x07),
])
def test_beats_short_only_at_column_limit(profiles, y_pixels, per_column, mask):
    prim = Prim(100 << 8, y_pixels << 8, 400 << 8, y_pixels << 8, 128)
    line = setup(prim, profiles)
    assert (line.col_first, line.col_last) == (46, 203)
    assert all(column.count == per_column for column in walk_columns(line))
    beats = check_packing(line)
    stamps = 158 * per_column
    assert len(beats) == -(-stamps // min(TILES, 3 * per_column))
    assert all(beat.mask == mask for beat in beats[:-1])

# ============================================================================
# test_model_lines.py
# Degenerate, clipped and off-screen lines
# ============================================================================

import math
import random

import pytest

from conftest import cad_line, check_packing
from model.exact import ExactLine, check_stamps
from model.rast_model import (MAX_COLUMN, SAMPLE_OFFSETS, Prim, line_words,
                              setup, walk, walk_columns, weight_products)

END = (8192 << 8) - 1


def issued_stamps(line):
    return [stamp for beat in walk(line) for stamp in beat.slots if stamp is not None]


def check_line(prim, profiles):
    """Packing, screen bounds, and accuracy in up to about 24 columns."""
    line = setup(prim, profiles)
    check_packing(line)
    stamps = issued_stamps(line)
    columns = list(walk_columns(line))
    if len(columns) > 64:
        stride = len(columns) // 16
        columns = columns[:4] + columns[4:-4:stride] + columns[-4:]
    checked = [stamp for column in columns for stamp in column.stamps]
    report = check_stamps(prim, line, checked)
    assert report.ok, report.failures[:5]
    for stamp in stamps:
        assert 0 <= stamp.x <= MAX_COLUMN and 0 <= stamp.y <= MAX_COLUMN
    return line, stamps


def check_full_and_clear(prim, profiles):
    """With profile 0, stamps far inside are 254 and stamps far outside 0.

    Profile 0 has W[0] = 255 and W[i] = 0 from i = 15 on, so a sample
    inside the half-width weighs (255 * 255 + 128) >> 8 = 254.
    """
    assert prim.profile == 0
    margin = 8                                   # 2^-5 pixel in units of 2^-8
    clear = prim.half_width + 15 * 32 + margin
    inner = prim.half_width - margin
    line = setup(prim, profiles)
    exact = ExactLine(prim, line.reversed)
    scale = 1 if exact.zero else exact.length2
    full_seen = 0
    for word in line_words(prim, profiles):
        for origin, pixels in zip(word.origins, word.coverage):
            if origin is None:
                continue
            sx, sy = origin
            inside = []
            outside = []
            for ox, oy in SAMPLE_OFFSETS:
                n_perp, n_endcap = exact.numerators(512 * sx + 16 * ox, 512 * sy + 16 * oy)
                inside.append(inner > 0 and n_perp * n_perp < inner * inner * scale
                              and (n_endcap < 0 or n_endcap * n_endcap < inner * inner * scale))
                outside.append(n_perp * n_perp > clear * clear * scale
                               or (n_endcap > 0 and n_endcap * n_endcap > clear * clear * scale))
            if all(inside):
                assert pixels == (254,) * 4
                full_seen += 1
            if all(outside):
                assert pixels == (0,) * 4
    return full_seen


# ============================================================================
# Horizontal line clipped at the top edge
# ============================================================================


def test_horizontal_line_near_top_edge(profiles):
    prim = Prim.from_pixels(100, 1, 400, 1, 0.5)
    line, stamps = check_line(prim, profiles)
    assert (line.col_first, line.col_last, line.band, line.row_centre) == (46, 203, 5, 0)
    words = line_words(prim, profiles)
    assert len(words) == 119
    assert [w.mask for w in words] == [0xFF] * 118 + [0x0F]
    assert words[0].origins == tuple((46, r) for r in range(6)) + ((47, 0), (47, 1))
    assert words[-1].last and not any(w.last for w in words[:-1])


# ============================================================================
# Off-screen lines
# ============================================================================


@pytest.mark.parametrize("pixels", [
    (-1000, -1000, -500, -800),
    (9000, 100, 9500, 200),
    (100, 9000, 100, 9600),
    (-32768, -32768, -32768, 32767.99609375),
    (100, -100, 400, -100),
    (-100, 100, -100, 400),
    (100, 8300, 8000, 8300),
    (100, -11, 400, -11),
])
def test_line_off_screen_gives_one_empty_word(profiles, pixels):
    prim = Prim.from_pixels(*pixels, 0.5, 0, 77)
    words = line_words(prim, profiles)
    assert len(words) == 1
    word = words[0]
    assert (word.mask, word.last, word.line_id) == (0, True, 77)
    assert word.cov_pixel == 0 and word.cov_origin == 0


def test_off_screen_column_range_is_empty(profiles):
    assert setup(Prim.from_pixels(-1000, -1000, -500, -800, 0.5), profiles).empty
    assert setup(Prim.from_pixels(9000, 100, 9500, 200, 0.5), profiles).empty
    line = setup(Prim.from_pixels(100, -100, 400, -100, 0.5), profiles)
    assert not line.empty
    assert all(column.count == 0 for column in walk_columns(line))


# ============================================================================
# Viewport edges
# ============================================================================


@pytest.mark.parametrize("coordinates", [
    (0, 0, END, 0),
    (0, END, END, END),
    (0, 0, 0, END),
    (END, 0, END, END),
    (0, 0, END, END),
    (END, 0, 0, END),
])
def test_lines_along_viewport_edges(profiles, coordinates):
    line, stamps = check_line(Prim(*coordinates, 256), profiles)
    assert (line.col_first, line.col_last) == (0, MAX_COLUMN)
    assert stamps


@pytest.mark.parametrize("pixels", [
    (-50, 4000, 60, 4010),
    (8150, 4000, 8300, 4040),
    (4000, -50, 4010, 60),
    (4000, 8150, 4040, 8300),
    (-30, -20, 40, 50),
    (8220, 8210, 8150, 8170),
    (-5000, 3000, 3000, 3100),
    (3000, -5000, 3100, 20000),
])
def test_lines_across_viewport_edges(profiles, pixels):
    prim = Prim.from_pixels(*pixels, 2.5)
    line, stamps = check_line(prim, profiles)
    assert stamps
    assert line.col_first == 0 or line.col_last == MAX_COLUMN


def test_endpoints_far_off_screen(profiles):
    prim = Prim(-(1 << 23), 1200 << 8, (1 << 23) - 1, 1300 << 8, 0)
    line = setup(prim, profiles)
    assert (line.col_first, line.col_last) == (0, MAX_COLUMN)
    check_packing(line)
    columns = list(walk_columns(line))
    chosen = [stamp for column in columns[:3] + columns[2000:2003] + columns[-3:]
              for stamp in column.stamps]
    assert check_stamps(prim, line, chosen).ok


# ============================================================================
# Degenerate lines
# ============================================================================


def test_zero_length_line(profiles):
    prim = Prim.from_pixels(1000.5, 1000.5, 1000.5, 1000.5, 2)
    line, stamps = check_line(prim, profiles)
    assert (line.unit_major, line.unit_minor, line.operands.length) == (1 << 26, 0, 0)
    assert (line.swap, line.reversed, line.slope) == (False, False, 0)
    assert (line.operands.ux, line.operands.uy) == (1 << 14, 0)
    assert check_full_and_clear(prim, profiles) > 0


def test_single_unit_lines(profiles):
    for dx, dy in ((1, 0), (0, 1), (-1, 0), (0, -1), (1, 1), (-1, 1)):
        prim = Prim(1000 << 8, 1000 << 8, (1000 << 8) + dx, (1000 << 8) + dy, 300)
        check_line(prim, profiles)


DIRECTIONS = [(math.cos(k * math.pi / 4), math.sin(k * math.pi / 4)) for k in range(8)]


@pytest.mark.parametrize("half_width", [0, 1, 2.75, 4095 / 256])
@pytest.mark.parametrize("direction", range(8))
def test_axis_and_diagonal_lines(profiles, direction, half_width):
    cx, cy = DIRECTIONS[direction]
    length = 40
    prim = Prim.from_pixels(2000.3, 3000.7, 2000.3 + length * cx, 3000.7 + length * cy,
                            half_width)
    line, stamps = check_line(prim, profiles)
    assert line.swap == (direction in (2, 6))
    assert line.reversed == (direction in (3, 4, 5, 6))
    full = check_full_and_clear(prim, profiles)
    assert (full > 0) == (half_width >= 2.75)


def test_half_width_limits(profiles):
    thin = setup(Prim.from_pixels(10, 20, 200, 31.5, 0), profiles)
    wide = setup(Prim.from_pixels(10, 20, 200, 31.5, 4095 / 256), profiles)
    assert thin.band == 5
    assert wide.band == 13
    assert setup(Prim.from_pixels(10, 20, 200, 210, 4095 / 256), profiles).band == 17


# ============================================================================
# Reversed endpoints
# ============================================================================


def test_reversed_endpoints_give_identical_words(profiles):
    """Setup orders the endpoints along the major axis, so the words of a
    reversed line are bit-identical, stamp set and coverage included."""
    rng = random.Random(31)
    prims = [cad_line(rng, n) for n in range(20)]
    prims.append(Prim(-(1 << 23), -(1 << 23), (1 << 23) - 1, (1 << 23) - 1, 999))
    for prim in prims:
        flipped = Prim(prim.x1, prim.y1, prim.x0, prim.y0, prim.half_width,
                       prim.profile, prim.line_id)
        a = setup(prim, profiles)
        b = setup(flipped, profiles)
        assert a.pack() == b.pack()
        assert a.reversed != b.reversed or prim.x0 == prim.x1 and prim.y0 == prim.y1
        if len(list(walk_columns(a))) < 600:
            assert line_words(prim, profiles) == line_words(flipped, profiles)


def test_weight_product_rounding():
    products = weight_products(int.from_bytes(bytes(range(224, 256)), "little"))
    assert products[31][31] == (255 * 255 + 128) >> 8 == 254
    assert products[0][0] == (224 * 224 + 128) >> 8 == 196
    assert products[0][31] == (224 * 255 + 128) >> 8 == 223

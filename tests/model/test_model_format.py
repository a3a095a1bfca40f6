# ============================================================================
# test_model_format.py
# Record layouts, tile arithmetic and the command line
# ============================================================================

import random
import subprocess
import sys

from conftest import ROOT, cad_line
from model.rast_model import (COV_WORD_W, LINE_W, Operands, Prim, Word,
                              profile_row, rasterize, read_prims,
                              read_profiles, seed_table, setup, tile,
                              tile_reference, walk)

CASES = ROOT / "tests" / "cases" / "model"


# ============================================================================
# Primitive record
# ============================================================================


def test_prim_field_positions():
    prim = Prim(-1, 0x123456, -(1 << 23), (1 << 23) - 1, 0xABC, 0x2A, 0x1234)
    value = prim.pack()
    assert value >> 104 == 0xFFFFFF
    assert (value >> 80) & 0xFFFFFF == 0x123456
    assert (value >> 56) & 0xFFFFFF == 0x800000
    assert (value >> 32) & 0xFFFFFF == 0x7FFFFF
    assert (value >> 20) & 0xFFF == 0xABC
    assert (value >> 14) & 0x3F == 0x2A
    assert value & 0x3FFF == 0x1234
    assert value < 1 << 128


def test_prim_round_trip():
    rng = random.Random(41)
    for _ in range(500):
        value = rng.getrandbits(128)
        assert Prim.unpack(value).pack() == value


# ============================================================================
# Line record
# ============================================================================


def test_line_record_layout(profiles):
    prim = Prim.from_pixels(100.25, 200.5, 300.75, 250, 1.5, 0, 0x2ABC)
    line = setup(prim, profiles)
    value = line.pack()
    assert LINE_W == 525 and value < 1 << LINE_W
    assert value >> (LINE_W - 14) == 0x2ABC
    assert (value >> (LINE_W - 15)) & 1 == int(line.empty)
    assert (value >> (LINE_W - 16)) & 1 == int(line.swap)
    assert (value >> (LINE_W - 28)) & 0xFFF == line.col_first
    assert value & ((1 << 256) - 1) == profile_row(profiles[0])
    operands = value & ((1 << 327) - 1)
    assert operands == line.operands.pack()
    assert (operands >> 256) & ((1 << 27) - 1) == line.operands.length
    assert (value >> 327) & 0x1F == line.band
    ux = (operands >> 311) & 0xFFFF
    assert ux == line.operands.ux & 0xFFFF


# ============================================================================
# Coverage word
# ============================================================================


def test_word_layout():
    coverage = tuple(tuple(16 * s + p + 1 for p in range(4)) for s in range(8))
    origins = ((1, 2), (4095, 0), (0, 4095), (7, 9), None, None, None, None)
    coverage = coverage[:4] + ((0,) * 4,) * 4
    word = Word(coverage, origins, 0x3FFF, True)
    assert word.cov_mask == 0x0F
    assert word.cov_pixel & 0xFF == 1
    assert (word.cov_pixel >> (8 * (4 * 3 + 2))) & 0xFF == 16 * 3 + 3
    assert word.cov_origin & 0xFFFFFF == (2 << 12) | 1
    assert (word.cov_origin >> 24) & 0xFFFFFF == 4095
    assert (word.cov_origin >> 48) & 0xFFFFFF == 4095 << 12
    value = word.pack()
    assert COV_WORD_W == 471 and value < 1 << 471
    assert value & 1 == 1
    assert (value >> 1) & 0x3FFF == 0x3FFF
    assert (value >> 15) & 0xFF == 0x0F
    assert (value >> 23) & ((1 << 192) - 1) == word.cov_origin
    assert value >> 215 == word.cov_pixel
    assert len(word.hex()) == 118
    assert Word.unpack(value) == word


# ============================================================================
# Tile arithmetic
# ============================================================================


def test_tile_matches_plain_sum():
    rng = random.Random(42)
    for _ in range(3000):
        operands = Operands(rng.randrange(-(1 << 14), 1 << 14),
                            rng.randrange(-(1 << 14), 1 << 14),
                            rng.randrange(4096), rng.randrange(1 << 27),
                            rng.getrandbits(256))
        st_perp = rng.randrange(-30000, 30000)
        st_axial = rng.choice((rng.randrange(-9000, 9000),
                               operands.length + rng.randrange(-9000, 9000),
                               rng.randrange(-(1 << 28), 1 << 28)))
        assert tile(st_perp, st_axial, operands) == tile_reference(st_perp, st_axial, operands)


def test_tile_hand_computed_pixel():
    # Horizontal unit vector, half-width 1 pixel, samples of pixel 0 at
    # d = -1500 + 64 oy, so |d| - h = 348, 92, -164, -420 and ip = 2, 0, 0, 0
    weights = [255] + [max(0, 255 - 17 * i) for i in range(1, 32)]
    operands = Operands(1 << 14, 0, 256, 100 << 10, profile_row(weights))
    coverage = tile(-1500, 50 << 10, operands)
    w2 = (221 * 255 + 128) >> 8
    assert w2 == 220
    assert coverage[0] == (w2 + 3 * 254 + 2) >> 2 == 246


def test_coverage_never_reaches_saturation(profiles):
    rng = random.Random(43)
    for prim in (cad_line(rng, n) for n in range(10)):
        for beat in walk(setup(prim, profiles)):
            for stamp in beat.slots:
                if stamp is not None:
                    assert max(tile(stamp.st_perp, stamp.st_axial, beat.operands)) <= 254


# ============================================================================
# Command line
# ============================================================================


def run_model(*arguments):
    return subprocess.run([sys.executable, "-m", "model.rast_model", *arguments],
                          cwd=ROOT, check=True, capture_output=True, text=True)


def test_command_line_words(tmp_path):
    prims = read_prims(str(CASES / "lines.prims.hex"))
    rows = read_profiles(str(CASES / "profiles.hex"))
    output = tmp_path / "words.hex"
    run_model("words", str(CASES / "lines.prims.hex"), str(CASES / "profiles.hex"),
              "-o", str(output))
    lines = output.read_text().split()
    words = rasterize(prims, rows)
    assert lines == [word.hex() for word in words]
    assert sum(word.last for word in words) == len(prims)


def test_command_line_records_and_seeds(tmp_path):
    records = run_model("records", str(CASES / "lines.prims.hex"),
                        str(CASES / "profiles.hex")).stdout.split()
    prims = read_prims(str(CASES / "lines.prims.hex"))
    rows = read_profiles(str(CASES / "profiles.hex"))
    assert [int(text, 16) for text in records] == [setup(p, rows).pack() for p in prims]
    seeds = run_model("seeds").stdout.split()
    assert [int(text, 16) for text in seeds] == [(a << 26) | b for a, b in seed_table()]


def test_empty_line_record_mask(profiles):
    line = setup(Prim.from_pixels(9000, 100, 9500, 200, 0.5), profiles)
    assert line.empty and line.col_first > 4095
    mask = line.defined_mask()
    assert mask >> (LINE_W - 16) == 0xFFFF
    assert (mask >> (LINE_W - 16 - 121)) & ((1 << 121) - 1) == 0
    assert mask & ((1 << (LINE_W - 137)) - 1) == (1 << (LINE_W - 137)) - 1
    visible = setup(Prim.from_pixels(100, 100, 500, 200, 0.5), profiles)
    assert visible.defined_mask() == (1 << LINE_W) - 1


def test_dropped_beats_of_line_beside_viewport(profiles):
    line = setup(Prim.from_pixels(-32768, -100, 32767, -100, 0.5), profiles)
    assert (line.col_first, line.col_last) == (0, 4095)
    beats = walk(line, keep_dropped=True)
    assert len(beats) == 1366
    assert [beat.last for beat in beats] == [False] * 1365 + [True]
    assert len(walk(line)) == 1

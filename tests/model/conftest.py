# ============================================================================
# conftest.py
# Fixtures and line generators for the model tests
# ============================================================================

import math
import random
import sys
from pathlib import Path

import pytest

ROOT = Path(__file__).resolve().parents[2]
if str(ROOT) not in sys.path:
    sys.path.insert(0, str(ROOT))

from model.rast_model import COORD_W, TILES, Prim, walk, walk_columns  # noqa: E402

COORD_MIN = -(1 << (COORD_W - 1))
COORD_MAX = (1 << (COORD_W - 1)) - 1
VIEWPORT = 8192 << 8


# ============================================================================
# Profiles
# ============================================================================


def falloff_profile() -> list[int]:
    return [255] + [max(0, 255 - 17 * i) for i in range(1, 32)]


def random_profile(rng: random.Random) -> list[int]:
    return [rng.randrange(256) for _ in range(32)]


@pytest.fixture(scope="session")
def profiles() -> list[list[int]]:
    rng = random.Random(64)
    return [falloff_profile()] + [random_profile(rng) for _ in range(63)]


# ============================================================================
# Line generators
# ============================================================================


def clamp(value: int) -> int:
    return max(COORD_MIN, min(COORD_MAX, value))


def ray_to_box(x: float, y: float, angle: float) -> tuple[int, int]:
    """Point where the ray from (x, y) leaves the s15.8 coordinate box."""
    cx = math.cos(angle)
    cy = math.sin(angle)
    reach = []
    if cx > 0:
        reach.append((COORD_MAX - x) / cx)
    elif cx < 0:
        reach.append((COORD_MIN - x) / cx)
    if cy > 0:
        reach.append((COORD_MAX - y) / cy)
    elif cy < 0:
        reach.append((COORD_MIN - y) / cy)
    distance = min(reach)
    return clamp(round(x + distance * cx)), clamp(round(y + distance * cy))


def crossing_line(rng: random.Random, line_id: int = 0) -> Prim:
    """A line through the viewport with both endpoints on the format's edge."""
    x = rng.uniform(0, VIEWPORT)
    y = rng.uniform(0, VIEWPORT)
    angle = rng.uniform(0, 2 * math.pi)
    x0, y0 = ray_to_box(x, y, angle)
    x1, y1 = ray_to_box(x, y, angle + math.pi)
    return Prim(x0, y0, x1, y1, rng.randrange(4096), rng.randrange(64), line_id)


def half_inside_line(rng: random.Random, line_id: int = 0) -> Prim:
    """One endpoint in the viewport, the other on the format's edge."""
    x = rng.randrange(VIEWPORT)
    y = rng.randrange(VIEWPORT)
    far_x, far_y = ray_to_box(x, y, rng.uniform(0, 2 * math.pi))
    if rng.random() < 0.5:
        return Prim(x, y, far_x, far_y, rng.randrange(4096), rng.randrange(64), line_id)
    return Prim(far_x, far_y, x, y, rng.randrange(4096), rng.randrange(64), line_id)


def cad_line(rng: random.Random, line_id: int = 0, inside: float = 0.9) -> Prim:
    """Log-uniform length 4 to 512 pixels, half-width 0.5 to 8 pixels."""
    length = math.exp(rng.uniform(math.log(4), math.log(512)))
    angle = rng.uniform(0, 2 * math.pi)
    if rng.random() < inside:
        x0 = rng.uniform(0, 8192)
        y0 = rng.uniform(0, 8192)
    else:
        x0 = rng.uniform(-600, 8792)
        y0 = rng.uniform(-600, 8792)
    return Prim.from_pixels(x0, y0, x0 + length * math.cos(angle),
                            y0 + length * math.sin(angle),
                            rng.uniform(0.5, 8), rng.randrange(64), line_id)


def random_line(rng: random.Random, line_id: int = 0) -> Prim:
    """Endpoints anywhere in the format, biased towards its edges."""
    def coordinate():
        choice = rng.random()
        if choice < 0.2:
            return rng.choice((COORD_MIN, COORD_MAX))
        if choice < 0.6:
            return rng.randrange(-(1 << 8), VIEWPORT + (1 << 8))
        return rng.randint(COORD_MIN, COORD_MAX)

    return Prim(coordinate(), coordinate(), coordinate(), coordinate(),
                rng.randrange(4096), rng.randrange(64), line_id)


# ============================================================================
# Packing check
# ============================================================================


def check_packing(line):
    """Check every packing rule of one line and return its beats."""
    columns = list(walk_columns(line))
    beats = walk(line)
    assert beats and beats[-1].last
    assert not any(beat.last for beat in beats[:-1])

    expected = [stamp for column in columns for stamp in column.stamps]
    issued = [stamp for beat in beats for stamp in beat.slots if stamp is not None]
    assert issued == expected

    if not expected:
        assert len(beats) == 1 and beats[0].mask == 0
        return beats

    # Column position of every stamp, empty columns included
    where = {}
    for index, column in enumerate(columns):
        for position, stamp in enumerate(column.stamps):
            where[(stamp.column, stamp.row)] = (index, position)

    cursor = (0, 0)
    for beat in beats:
        count = beat.count
        assert beat.mask == (1 << count) - 1
        assert beat.line_id == line.line_id
        if count == 0:
            assert beat.last
            continue
        first = where[(beat.slots[0].column, beat.slots[0].row)]
        last_stamp = beat.slots[count - 1]
        end = where[(last_stamp.column, last_stamp.row)]
        finished = end[1] == columns[end[0]].count - 1

        # A dropped beat takes three empty columns and issues no word
        while (cursor[1] == 0 and cursor[0] + 3 < len(columns)
               and all(columns[k].count == 0 for k in range(cursor[0], cursor[0] + 3))):
            cursor = (cursor[0] + 3, 0)

        # Columns reached from the cursor, empty columns included
        start = cursor[0]
        skipped = first[0] - start
        if cursor[1] and skipped == 0:
            assert first == cursor
        else:
            assert first[1] == 0
            assert all(columns[k].count == 0 for k in range(start, first[0]))
        reached = end[0] - start + 1
        assert reached <= 3
        assert end[0] - first[0] + 1 <= 3

        # A short beat goes on through empty columns up to the limit
        if finished:
            following = end[0] + 1
            if count < TILES:
                while reached < 3 and following < len(columns):
                    assert columns[following].count == 0
                    reached += 1
                    following += 1
                if not beat.last:
                    assert reached == 3
            cursor = (following, 0)
        else:
            assert count == TILES
            cursor = (end[0], end[1] + 1)
        assert beat.last == (cursor[0] >= len(columns))
    return beats

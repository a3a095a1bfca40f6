# ============================================================================
# rast_model.py
# Bit-exact reference model of the rasterizer
# ============================================================================
"""Bit-exact reference model of Helenor-RAST.

Values are Python integers in the units of the specification.

Command line (run from the repository root)::

    python3 -m model.rast_model words   PRIMS PROFILES [-o WORDS]
    python3 -m model.rast_model records PRIMS PROFILES [-o RECORDS]
    python3 -m model.rast_model seeds   [-o TABLE]

File formats. Every file is plain text with one hexadecimal value per line,
most significant digit first, without a ``0x`` prefix. Blank lines and text
after ``#`` are ignored.

========  ======  ============================================================
File      Digits  Content
========  ======  ============================================================
PRIMS     32      One 128-bit primitive per line in ``prim_t`` field order
                  {x0, y0, x1, y1, half_width, profile, line_id}
PROFILES  64      Exactly 64 lines. Line k is profile k, weight i at
                  bits [8i+7:8i]
WORDS     118     One 471-bit coverage word per line, as
                  {cov_pixel, cov_origin, cov_mask, cov_line_id, cov_last},
                  in output order
RECORDS   132     One packed ``line_t`` record (525 bits) per primitive
TABLE     13      Seed entry i on line i as {A[24:0], B[25:0]} (51 bits)
========  ======  ============================================================
"""

from __future__ import annotations

import argparse
import math
import sys
from dataclasses import dataclass
from fractions import Fraction
from functools import lru_cache
from typing import Iterable, Iterator, NamedTuple, Optional, Sequence

# ============================================================================
# Formats
# ============================================================================

COORD_FRAC       = 8
UNIT_FRAC        = 26
TILE_UNIT_FRAC   = 14
DIST_FRAC        = 10

COORD_W          = 24
HALF_WIDTH_W     = 12
PROFILE_INDEX_W  = 6
LINE_ID_W        = 14
PRIM_W           = 4 * COORD_W + HALF_WIDTH_W + PROFILE_INDEX_W + LINE_ID_W

STAMP_COORD_W    = 12
ROW_W            = 18
UNIT_W           = 28
WALK_PERP_W      = 34
WALK_AXIAL_W     = 45
BAND_W           = 5

TILE_UNIT_W      = 16
ST_PERP_W        = 19
ST_AXIAL_W       = 29
LENGTH_W         = 27

TILES            = 8
PIXELS_PER_STAMP = 4
SAMPLES          = 16
PROFILES         = 64
PROFILE_WEIGHTS  = 32
PROFILE_BITS     = 8 * PROFILE_WEIGHTS

MAX_COLUMN       = 4095
MAX_COLUMNS_PER_BEAT = 3

OPERANDS_W       = 2 * TILE_UNIT_W + HALF_WIDTH_W + LENGTH_W + PROFILE_BITS
LINE_W           = (LINE_ID_W + 2 + 2 * STAMP_COORD_W + ROW_W + WALK_PERP_W
                    + WALK_AXIAL_W + 2 * UNIT_W + BAND_W + OPERANDS_W)
COV_WORD_W       = (TILES * 8 * PIXELS_PER_STAMP + TILES * 2 * STAMP_COORD_W
                    + TILES + LINE_ID_W + 1)

# Sample offsets in sixteenths of a pixel, indexed by s = 4p + q
SAMPLE_GRID = ((6, 2), (14, 6), (2, 10), (10, 14))
SAMPLE_OFFSETS = tuple(
    (16 * (p % 2) + qx, 16 * (p // 2) + qy)
    for p in range(PIXELS_PER_STAMP)
    for (qx, qy) in SAMPLE_GRID
)

# ============================================================================
# Bit fields
# ============================================================================


def to_unsigned(value: int, width: int) -> int:
    return value & ((1 << width) - 1)


def to_signed(value: int, width: int) -> int:
    value &= (1 << width) - 1
    if value >> (width - 1):
        value -= 1 << width
    return value


def fits_signed(value: int, width: int) -> bool:
    return -(1 << (width - 1)) <= value < (1 << (width - 1))


def fits_unsigned(value: int, width: int) -> bool:
    return 0 <= value < (1 << width)


def pack_fields(fields: Iterable[tuple[int, int]]) -> int:
    """Concatenate (value, width) pairs, first pair at the MSB end."""
    result = 0
    for value, width in fields:
        result = (result << width) | to_unsigned(value, width)
    return result


def unpack_fields(value: int, widths: Sequence[int]) -> list[int]:
    """Split a packed value into unsigned fields, first width at the MSB end."""
    result = []
    for width in reversed(widths):
        result.append(value & ((1 << width) - 1))
        value >>= width
    return result[::-1]


def sign(value: int) -> int:
    return (value > 0) - (value < 0)


# ============================================================================
# Reciprocal square root
# ============================================================================


def _round_half_away(value: float) -> int:
    return int(math.floor(abs(value) + 0.5)) * (1 if value >= 0 else -1)


@lru_cache(maxsize=None)
def seed_table() -> tuple[tuple[int, int], ...]:
    """The 128 (A, B) seed entries, generated in double precision."""
    entries = []
    for i in range(128):
        if i < 64:
            low = 1.0 + i / 64.0
            high = low + 1.0 / 64.0
        else:
            low = 2.0 + (i - 64) / 32.0
            high = low + 1.0 / 32.0
        y0 = 1.0 / math.sqrt((low + high) / 2.0)
        a = _round_half_away(1.5 * y0 * 2.0 ** 24)
        b = _round_half_away(0.5 * y0 ** 3 * 2.0 ** 26)
        entries.append((a, b))
    return tuple(entries)


def seed_interval(i: int) -> tuple[int, int]:
    """Seed entry i covers Mn in [low, high), both in units of 2^-26."""
    if i < 64:
        low = (1 << 26) + (i << 20)
        return low, low + (1 << 20)
    low = (1 << 27) + ((i - 64) << 21)
    return low, low + (1 << 21)


def rsqrt_normalize(v: int) -> tuple[int, int]:
    """Return (Mn, t) with Mn = floor(V * 2^26 / 4^t) in [2^26, 2^28)."""
    if v <= 0 or v >> 50:
        raise ValueError(f"rsqrt input out of range: {v}")
    t = (v.bit_length() - 1) // 2
    shift = 26 - 2 * t
    mn = v << shift if shift >= 0 else v >> -shift
    return mn, t


def rsqrt_seed_index(mn: int) -> int:
    if mn < (1 << 27):
        return (mn >> 20) & 63
    return 64 + ((mn >> 21) & 63)


def rsqrt_mantissa(mn: int) -> int:
    """One Newton step from the seed: y1 (u1.24) close to 2^24 / sqrt(Mn / 2^26)."""
    a, b = seed_table()[rsqrt_seed_index(mn)]
    return a - ((mn * b) >> 28)


def rsqrt(v: int) -> tuple[int, int]:
    """Return (y1, t) with 1 / sqrt(V) close to y1 * 2^-24 * 2^-t."""
    mn, t = rsqrt_normalize(v)
    return rsqrt_mantissa(mn), t


# ============================================================================
# Band reciprocal table
# ============================================================================

# T[j] = ceil(16 / (0.5 + j/32)) = ceil(512 / (16 + j)), u1.4
BAND_TABLE = tuple(-(-512 // (16 + j)) for j in range(16))


def band_reciprocal(unit_major: int) -> int:
    if unit_major >= 1 << 26:
        return 16
    return BAND_TABLE[(unit_major >> 21) & 15]


# ============================================================================
# Records
# ============================================================================


@dataclass(frozen=True)
class Prim:
    """Line primitive as received on prim_ (coordinates in units of 2^-8)."""

    x0: int
    y0: int
    x1: int
    y1: int
    half_width: int
    profile: int = 0
    line_id: int = 0

    def __post_init__(self) -> None:
        for name in ("x0", "y0", "x1", "y1"):
            if not fits_signed(getattr(self, name), COORD_W):
                raise ValueError(f"{name} out of s15.8 range")
        if not fits_unsigned(self.half_width, HALF_WIDTH_W):
            raise ValueError("half_width out of u4.8 range")
        if not fits_unsigned(self.profile, PROFILE_INDEX_W):
            raise ValueError("profile index out of range")
        if not fits_unsigned(self.line_id, LINE_ID_W):
            raise ValueError("line_id out of range")

    @classmethod
    def from_pixels(cls, x0, y0, x1, y1, half_width, profile=0, line_id=0) -> "Prim":
        """Round pixel values (int, float or Fraction) to the nearest 2^-8."""
        def units(value):
            return round(Fraction(value) * (1 << COORD_FRAC))

        return cls(units(x0), units(y0), units(x1), units(y1),
                   units(half_width), profile, line_id)

    def pack(self) -> int:
        return pack_fields((
            (self.x0, COORD_W),
            (self.y0, COORD_W),
            (self.x1, COORD_W),
            (self.y1, COORD_W),
            (self.half_width, HALF_WIDTH_W),
            (self.profile, PROFILE_INDEX_W),
            (self.line_id, LINE_ID_W),
        ))

    @classmethod
    def unpack(cls, value: int) -> "Prim":
        x0, y0, x1, y1, half_width, profile, line_id = unpack_fields(
            value, (COORD_W, COORD_W, COORD_W, COORD_W,
                    HALF_WIDTH_W, PROFILE_INDEX_W, LINE_ID_W))
        return cls(to_signed(x0, COORD_W), to_signed(y0, COORD_W),
                   to_signed(x1, COORD_W), to_signed(y1, COORD_W),
                   half_width, profile, line_id)


@dataclass(frozen=True)
class Operands:
    """Operands broadcast to the tiles (operands_t)."""

    ux: int            # s1.14
    uy: int            # s1.14
    half_width: int    # u4.8
    length: int        # u17.10
    profile: int       # 256-bit row

    @property
    def weights(self) -> tuple[int, ...]:
        return profile_weights(self.profile)

    def pack(self) -> int:
        return pack_fields((
            (self.ux, TILE_UNIT_W),
            (self.uy, TILE_UNIT_W),
            (self.half_width, HALF_WIDTH_W),
            (self.length, LENGTH_W),
            (self.profile, PROFILE_BITS),
        ))


@dataclass(frozen=True)
class LineRecord:
    """Line record from setup to the walker (line_t), with debug values."""

    line_id: int
    empty: bool
    swap: bool
    col_first: int
    col_last: int
    row_centre: int
    perp: int
    axial: int
    unit_major: int
    unit_minor: int
    band: int
    operands: Operands

    # Debug values, not part of line_t
    reversed: bool = False          # endpoints exchanged by 3.1
    major0: int = 0                 # M0, m0, M1, m1 after the exchange
    minor0: int = 0
    major1: int = 0
    minor1: int = 0
    col_lo: int = 0
    col_hi: int = 0
    slope: int = 0
    row_est: int = 0
    perp_est: int = 0
    axial_est: int = 0
    start_steps: int = 0            # correction steps that changed the row
    y1: int = 0
    t: int = 0

    def pack(self) -> int:
        """Pack into the line_t layout. Fields are truncated to their widths.

        For an empty line the walk fields can lie outside their ranges
        (col_first above 4095, col_last below 0) and are not used.
        """
        return pack_fields((
            (self.line_id, LINE_ID_W),
            (int(self.empty), 1),
            (int(self.swap), 1),
            (self.col_first, STAMP_COORD_W),
            (self.col_last, STAMP_COORD_W),
            (self.row_centre, ROW_W),
            (self.perp, WALK_PERP_W),
            (self.axial, WALK_AXIAL_W),
            (self.unit_major, UNIT_W),
            (self.unit_minor, UNIT_W),
            (self.band, BAND_W),
            (self.operands.pack(), OPERANDS_W),
        ))

    def defined_mask(self) -> int:
        """Bits of pack() that hold a defined value.

        An empty line is never walked, so its walk fields (col_first to
        axial) are left out of the mask. Their computed values can lie
        outside the field ranges.
        """
        full = (1 << LINE_W) - 1
        if not self.empty:
            return full
        walk_bits = 2 * STAMP_COORD_W + ROW_W + WALK_PERP_W + WALK_AXIAL_W
        low = 2 * UNIT_W + BAND_W + OPERANDS_W
        return full & ~(((1 << walk_bits) - 1) << low)

    @property
    def columns(self) -> int:
        return 0 if self.empty else self.col_last - self.col_first + 1


# ============================================================================
# Profiles
# ============================================================================


@lru_cache(maxsize=4096)
def profile_weights(row: int) -> tuple[int, ...]:
    return tuple((row >> (8 * i)) & 0xFF for i in range(PROFILE_WEIGHTS))


def profile_row(weights: Sequence[int]) -> int:
    if len(weights) != PROFILE_WEIGHTS:
        raise ValueError("a profile holds 32 weights")
    row = 0
    for i, weight in enumerate(weights):
        if not 0 <= weight <= 255:
            raise ValueError("weights are u0.8")
        row |= weight << (8 * i)
    return row


def normalize_profiles(profiles) -> list[int]:
    """Accept 64 rows as 256-bit integers or as sequences of 32 weights."""
    if isinstance(profiles, list) and all(isinstance(row, int) for row in profiles):
        rows = profiles
    else:
        rows = [row if isinstance(row, int) else profile_row(row) for row in profiles]
    if len(rows) != PROFILES:
        raise ValueError("the profile store holds 64 profiles")
    return rows


# ============================================================================
# Line setup
# ============================================================================


def correction_step(row: int, perp: int, axial: int,
                    unit_major: int, unit_minor: int) -> tuple[int, int, int, bool]:
    if perp > 0:
        return row - 1, perp - 2 * unit_major, axial - 2 * unit_minor, True
    if perp <= -2 * unit_major:
        return row + 1, perp + 2 * unit_major, axial + 2 * unit_minor, True
    return row, perp, axial, False


def setup(prim: Prim, profiles, *, unit_frac: int = UNIT_FRAC) -> LineRecord:
    """Line setup of section 3.

    unit_frac truncates the unit vector to fewer fraction bits while keeping
    its 2^-26 units. It exists only to show that the accuracy check detects a
    narrow datapath, and the default is the specification's width.
    """
    rows = normalize_profiles(profiles)

    # Major axis and direction
    dx = prim.x1 - prim.x0
    dy = prim.y1 - prim.y0
    swap = abs(dy) > abs(dx)
    if swap:
        major0, minor0, major1, minor1 = prim.y0, prim.x0, prim.y1, prim.x1
    else:
        major0, minor0, major1, minor1 = prim.x0, prim.y0, prim.x1, prim.y1
    reversed_ = major1 < major0
    if reversed_:
        major0, minor0, major1, minor1 = major1, minor1, major0, minor0
    dmajor = major1 - major0
    dminor = minor1 - minor0

    # Unit vector and length
    if dmajor == 0:
        y1, t = 0, 0
        unit_major = 1 << 26
        unit_minor = 0
        length = 0
    else:
        length2 = dmajor * dmajor + dminor * dminor
        mn, t = rsqrt_normalize(length2)
        y1 = rsqrt_mantissa(mn)
        unit_major = (dmajor * y1 * 4) >> t
        unit_minor = sign(dminor) * ((abs(dminor) * y1 * 4) >> t)
        length = (mn * y1) >> (48 - t)

    if unit_frac < UNIT_FRAC:
        drop = UNIT_FRAC - unit_frac
        unit_major = (unit_major >> drop) << drop
        unit_minor = sign(unit_minor) * ((abs(unit_minor) >> drop) << drop)

    # Walk range
    reach = prim.half_width + 1024
    reach_major = reach + (reach >> 1)
    col_lo = (major0 - reach_major) >> 9
    col_hi = (major1 + reach_major) >> 9
    col_first = max(col_lo, 0)
    col_last = min(col_hi, MAX_COLUMN)
    empty = col_first > col_last

    # Band half-extent
    band_t = band_reciprocal(unit_major)
    band = -(-(reach * band_t) >> 13) + 2

    # Slope and centre-row estimate
    if dmajor == 0:
        slope = 0
    else:
        y1s, ts = rsqrt(dmajor * dmajor)
        slope = sign(dminor) * ((abs(dminor) * y1s * 4) >> ts)
    origin_major = 512 * col_first
    centre = minor0 * (1 << 26) + (origin_major - major0) * slope
    row_est = centre >> 35

    # Start values and corrections
    along = origin_major - major0
    across = 512 * row_est - minor0
    perp_est = (across * unit_major - along * unit_minor) >> 8
    axial_est = (along * unit_major + across * unit_minor) >> 8
    row, perp, axial = row_est, perp_est, axial_est
    steps = 0
    for _ in range(3):
        row, perp, axial, changed = correction_step(row, perp, axial, unit_major, unit_minor)
        steps += changed

    # Operands
    if swap:
        ux, uy = unit_minor, unit_major
    else:
        ux, uy = unit_major, unit_minor
    operands = Operands(
        ux=ux >> (UNIT_FRAC - TILE_UNIT_FRAC),
        uy=uy >> (UNIT_FRAC - TILE_UNIT_FRAC),
        half_width=prim.half_width,
        length=length,
        profile=rows[prim.profile],
    )

    return LineRecord(
        line_id=prim.line_id, empty=empty, swap=swap,
        col_first=col_first, col_last=col_last,
        row_centre=row, perp=perp, axial=axial,
        unit_major=unit_major, unit_minor=unit_minor, band=band,
        operands=operands,
        reversed=reversed_,
        major0=major0, minor0=minor0, major1=major1, minor1=minor1,
        col_lo=col_lo, col_hi=col_hi, slope=slope, row_est=row_est,
        perp_est=perp_est, axial_est=axial_est, start_steps=steps,
        y1=y1, t=t,
    )


# ============================================================================
# Stamp walker
# ============================================================================


class Stamp(NamedTuple):
    column: int        # major-axis stamp index
    row: int           # minor-axis stamp index
    x: int             # screen origin in stamp units
    y: int
    perp: int          # walker distances at the origin, units of 2^-26
    axial: int
    st_perp: int       # s8.10, screen perpendicular distance
    st_axial: int      # s18.10

    @property
    def origin(self) -> int:
        return pack_fields(((self.y, STAMP_COORD_W), (self.x, STAMP_COORD_W)))


class Column:
    """One walked column. Its stamps are built when first asked for."""

    __slots__ = ("line", "column", "row_centre", "perp", "axial", "step",
                 "first_row", "last_row", "_stamps")

    def __init__(self, line: "LineRecord", column: int, row_centre: int,
                 perp: int, axial: int, step: int):
        self.line = line
        self.column = column
        self.row_centre = row_centre
        self.perp = perp
        self.axial = axial
        self.step = step
        self.first_row = max(row_centre - line.band, 0)
        self.last_row = min(row_centre + line.band, MAX_COLUMN)
        self._stamps: Optional[tuple[Stamp, ...]] = None

    @property
    def count(self) -> int:
        return max(self.last_row - self.first_row + 1, 0)

    @property
    def stamps(self) -> tuple[Stamp, ...]:
        if self._stamps is None:
            self._stamps = column_stamps(self)
        return self._stamps


def column_stamps(column: Column) -> tuple[Stamp, ...]:
    """Stamps of one column in increasing row order (4.2, 4.4)."""
    line = column.line
    two_major = 2 * line.unit_major
    two_minor = 2 * line.unit_minor
    c = column.column
    stamps = []
    perp = column.perp + (column.first_row - column.row_centre) * two_major
    axial = column.axial + (column.first_row - column.row_centre) * two_minor
    for r in range(column.first_row, column.last_row + 1):
        if line.swap:
            stamps.append(Stamp(c, r, r, c, perp, axial, (-perp) >> 16, axial >> 16))
        else:
            stamps.append(Stamp(c, r, c, r, perp, axial, perp >> 16, axial >> 16))
        perp += two_major
        axial += two_minor
    return tuple(stamps)


@dataclass(frozen=True)
class Beat:
    slots: tuple[Optional[Stamp], ...]
    line_id: int
    last: bool
    first: bool        # holds the line's first stamp (operand load)
    operands: Operands
    columns: int       # columns reached by the packer for this beat

    @property
    def mask(self) -> int:
        return sum(1 << k for k, slot in enumerate(self.slots) if slot is not None)

    @property
    def count(self) -> int:
        return sum(slot is not None for slot in self.slots)


def walk_columns(line: LineRecord) -> Iterator[Column]:
    """Columns col_first..col_last with their clipped bands (4.1, 4.2)."""
    if line.empty:
        return
    row, perp, axial = line.row_centre, line.perp, line.axial
    for column in range(line.col_first, line.col_last + 1):
        step = 0
        if column > line.col_first:
            perp -= 2 * line.unit_minor
            axial += 2 * line.unit_major
            new_row, perp, axial, _ = correction_step(
                row, perp, axial, line.unit_major, line.unit_minor)
            step = new_row - row
            row = new_row
        yield Column(line, column, row, perp, axial, step)


def walk(line: LineRecord, keep_dropped: bool = False) -> list[Beat]:
    """Beats of one line in the order they leave the walker (4.3).

    A beat with no stamp and last clear costs a clock but gives no word. It
    is left out unless keep_dropped is set.
    """
    columns = list(walk_columns(line))
    beats: list[Beat] = []
    index = 0
    position = 0
    first_pending = True
    while True:
        slots: list[Stamp] = []
        used = 0
        while len(slots) < TILES and index < len(columns) and used < MAX_COLUMNS_PER_BEAT:
            stamps = columns[index].stamps
            take = min(TILES - len(slots), len(stamps) - position)
            slots.extend(stamps[position:position + take])
            position += take
            used += 1
            if position == len(stamps):
                index += 1
                position = 0
            else:
                break
        last = index >= len(columns)
        if slots or last or keep_dropped:
            first = first_pending and bool(slots)
            if first:
                first_pending = False
            padded = tuple(slots) + (None,) * (TILES - len(slots))
            beats.append(Beat(padded, line.line_id, last, first, line.operands, used))
        if last:
            return beats


# ============================================================================
# Sample tile
# ============================================================================


@lru_cache(maxsize=4096)
def sample_offsets(op_ux: int, op_uy: int) -> tuple[tuple[int, int], ...]:
    """(dp, da) of every sample in units of 2^-10 (5.1)."""
    return tuple(
        ((oy * op_ux - ox * op_uy) >> 8, (ox * op_ux + oy * op_uy) >> 8)
        for ox, oy in SAMPLE_OFFSETS
    )


def sample_distances(st_perp: int, st_axial: int,
                     operands: Operands) -> list[tuple[int, int, int]]:
    """(d, a, e) of the 16 samples in units of 2^-10."""
    result = []
    for dp, da in sample_offsets(operands.ux, operands.uy):
        d = st_perp + dp
        a = st_axial + da
        result.append((d, a, max(-a, a - operands.length)))
    return result


def profile_index(value: int, half_width: int) -> int:
    beyond = value - 4 * half_width
    if beyond < 0:
        return 0
    return min(beyond >> 7, 31)


def sample_weights(st_perp: int, st_axial: int, operands: Operands) -> list[int]:
    weights = profile_weights(operands.profile)
    result = []
    for d, _, e in sample_distances(st_perp, st_axial, operands):
        wp = weights[profile_index(abs(d), operands.half_width)]
        we = weights[profile_index(e, operands.half_width)]
        result.append((wp * we + 128) >> 8)
    return result


@lru_cache(maxsize=4096)
def weight_products(row: int) -> tuple[tuple[int, ...], ...]:
    """Rounded products W[i] * W[j] of one profile, indexed [i][j]."""
    weights = profile_weights(row)
    return tuple(tuple((wi * wj + 128) >> 8 for wj in weights) for wi in weights)


class TileEvaluator:
    """Coverage of one line's stamps, with shortcuts for uniform stamps.

    A stamp whose samples all fall into one perpendicular index and one
    endcap index has four equal sample weights, so its pixels take that
    weight directly. The shortcut gives the same result as the plain sum.
    """

    def __init__(self, operands: Operands):
        offsets = sample_offsets(operands.ux, operands.uy)
        self.dp = tuple(dp for dp, _ in offsets)
        self.da = tuple(da for _, da in offsets)
        self.dp_min, self.dp_max = min(self.dp), max(self.dp)
        self.da_min, self.da_max = min(self.da), max(self.da)
        self.h = 4 * operands.half_width
        self.far = self.h + 31 * 128
        self.length = operands.length
        self.products = weight_products(operands.profile)

    def perp_indices(self, st_perp: int) -> Optional[int]:
        low = st_perp + self.dp_min
        high = st_perp + self.dp_max
        if low >= self.far or high <= -self.far:
            return 31
        if -self.h < low and high < self.h:
            return 0
        return None

    def axial_indices(self, st_axial: int) -> Optional[int]:
        low = st_axial + self.da_min
        high = st_axial + self.da_max
        if -low < self.h and high - self.length < self.h:
            return 0
        return None

    def __call__(self, st_perp: int, st_axial: int) -> list[int]:
        ip_all = self.perp_indices(st_perp)
        ie_all = self.axial_indices(st_axial)
        if ip_all is not None and ie_all is not None:
            weight = self.products[ip_all][ie_all]
            return [weight] * PIXELS_PER_STAMP

        h = self.h
        length = self.length
        products = self.products
        if ip_all is None:
            ips = []
            for dp in self.dp:
                d = abs(st_perp + dp) - h
                ips.append(0 if d < 0 else min(d >> 7, 31))
        else:
            ips = [ip_all] * SAMPLES
        if ie_all is None:
            ies = []
            for da in self.da:
                a = st_axial + da
                e = max(-a, a - length) - h
                ies.append(0 if e < 0 else min(e >> 7, 31))
        else:
            ies = [ie_all] * SAMPLES

        coverage = []
        for p in range(0, SAMPLES, 4):
            total = (products[ips[p]][ies[p]] + products[ips[p + 1]][ies[p + 1]]
                     + products[ips[p + 2]][ies[p + 2]] + products[ips[p + 3]][ies[p + 3]])
            coverage.append(min((total + 2) >> 2, 255))
        return coverage


@lru_cache(maxsize=256)
def tile_evaluator(operands: Operands) -> TileEvaluator:
    return TileEvaluator(operands)


def tile(st_perp: int, st_axial: int, operands: Operands) -> list[int]:
    """Coverage of the four pixels of one stamp (5.3)."""
    return tile_evaluator(operands)(st_perp, st_axial)


def tile_reference(st_perp: int, st_axial: int, operands: Operands) -> list[int]:
    """Plain form of tile(), sample by sample, for cross-checking."""
    weights = sample_weights(st_perp, st_axial, operands)
    return [min((sum(weights[4 * p:4 * p + 4]) + 2) >> 2, 255)
            for p in range(PIXELS_PER_STAMP)]


# ============================================================================
# Coverage words
# ============================================================================


@dataclass(frozen=True)
class Word:
    coverage: tuple[tuple[int, ...], ...]        # 8 stamps x 4 pixels, 0 when empty
    origins: tuple[Optional[tuple[int, int]], ...]  # (x, y) in stamp units or None
    line_id: int
    last: bool

    @property
    def mask(self) -> int:
        return sum(1 << k for k, origin in enumerate(self.origins) if origin is not None)

    @property
    def cov_pixel(self) -> int:
        value = 0
        for s, pixels in enumerate(self.coverage):
            for p, cov in enumerate(pixels):
                value |= cov << (8 * (PIXELS_PER_STAMP * s + p))
        return value

    @property
    def cov_origin(self) -> int:
        value = 0
        for s, origin in enumerate(self.origins):
            if origin is not None:
                x, y = origin
                value |= pack_fields(((y, STAMP_COORD_W), (x, STAMP_COORD_W))) << (24 * s)
        return value

    @property
    def cov_mask(self) -> int:
        return self.mask

    @property
    def cov_line_id(self) -> int:
        return self.line_id

    @property
    def cov_last(self) -> int:
        return int(self.last)

    def pack(self) -> int:
        return pack_fields((
            (self.cov_pixel, TILES * 8 * PIXELS_PER_STAMP),
            (self.cov_origin, TILES * 2 * STAMP_COORD_W),
            (self.cov_mask, TILES),
            (self.cov_line_id, LINE_ID_W),
            (self.cov_last, 1),
        ))

    def hex(self) -> str:
        return format(self.pack(), f"0{(COV_WORD_W + 3) // 4}x")

    @classmethod
    def unpack(cls, value: int) -> "Word":
        pixel, origin, mask, line_id, last = unpack_fields(
            value, (TILES * 8 * PIXELS_PER_STAMP, TILES * 2 * STAMP_COORD_W,
                    TILES, LINE_ID_W, 1))
        coverage = tuple(
            tuple((pixel >> (8 * (PIXELS_PER_STAMP * s + p))) & 0xFF
                  for p in range(PIXELS_PER_STAMP))
            for s in range(TILES))
        origins = []
        for s in range(TILES):
            if mask >> s & 1:
                packed = (origin >> (24 * s)) & 0xFFFFFF
                origins.append((packed & 0xFFF, packed >> 12))
            else:
                origins.append(None)
        return cls(coverage, tuple(origins), line_id, bool(last))


def beat_word(beat: Beat) -> Word:
    evaluate = tile_evaluator(beat.operands)
    coverage = []
    origins = []
    for stamp in beat.slots:
        if stamp is None:
            coverage.append((0,) * PIXELS_PER_STAMP)
            origins.append(None)
        else:
            coverage.append(tuple(evaluate(stamp.st_perp, stamp.st_axial)))
            origins.append((stamp.x, stamp.y))
    return Word(tuple(coverage), tuple(origins), beat.line_id, beat.last)


def line_words(prim: Prim, profiles) -> list[Word]:
    return [beat_word(beat) for beat in walk(setup(prim, profiles))]


def rasterize(prims: Iterable[Prim], profiles) -> list[Word]:
    """Coverage words of a primitive stream in output order (section 6)."""
    rows = normalize_profiles(profiles)
    words: list[Word] = []
    for prim in prims:
        words.extend(line_words(prim, rows))
    return words


# ============================================================================
# Text files
# ============================================================================


def read_hex_lines(path: str) -> list[int]:
    values = []
    with open(path, encoding="ascii") as handle:
        for number, text in enumerate(handle, 1):
            text = text.split("#", 1)[0].strip()
            if not text:
                continue
            try:
                values.append(int(text, 16))
            except ValueError:
                raise ValueError(f"{path}:{number}: not a hexadecimal value") from None
    return values


def read_prims(path: str) -> list[Prim]:
    prims = []
    for value in read_hex_lines(path):
        if value >> PRIM_W:
            raise ValueError(f"{path}: primitive wider than {PRIM_W} bits")
        prims.append(Prim.unpack(value))
    return prims


def read_profiles(path: str) -> list[int]:
    rows = read_hex_lines(path)
    if len(rows) != PROFILES:
        raise ValueError(f"{path}: {len(rows)} profile rows, expected {PROFILES}")
    if any(row >> PROFILE_BITS for row in rows):
        raise ValueError(f"{path}: profile row wider than {PROFILE_BITS} bits")
    return rows


def write_lines(path: Optional[str], lines: Iterable[str]) -> None:
    if path is None or path == "-":
        for text in lines:
            sys.stdout.write(text + "\n")
        return
    with open(path, "w", encoding="ascii") as handle:
        for text in lines:
            handle.write(text + "\n")


# ============================================================================
# Command line
# ============================================================================


def main(argv: Optional[Sequence[str]] = None) -> int:
    parser = argparse.ArgumentParser(prog="python3 -m model.rast_model",
                                     description="Helenor-RAST reference model")
    commands = parser.add_subparsers(dest="command", required=True)
    for name, text in (("words", "expected coverage words"),
                       ("records", "packed line records")):
        command = commands.add_parser(name, help=text)
        command.add_argument("prims")
        command.add_argument("profiles")
        command.add_argument("-o", "--output", default="-")
    seeds = commands.add_parser("seeds", help="reciprocal square root seed table")
    seeds.add_argument("-o", "--output", default="-")
    args = parser.parse_args(argv)

    if args.command == "seeds":
        write_lines(args.output, (format((a << 26) | b, "013x") for a, b in seed_table()))
        return 0

    prims = read_prims(args.prims)
    rows = read_profiles(args.profiles)
    if args.command == "words":
        write_lines(args.output, (word.hex() for word in rasterize(prims, rows)))
    else:
        digits = (LINE_W + 3) // 4
        write_lines(args.output,
                    (format(setup(prim, rows).pack(), f"0{digits}x") for prim in prims))
    return 0


if __name__ == "__main__":
    sys.exit(main())

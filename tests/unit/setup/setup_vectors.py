#!/usr/bin/env python3
# ============================================================================
# setup_vectors.py
# Random primitives and profiles for the setup testbench
# ============================================================================
"""Write PRIMS and PROFILES files in the reference model's text format.

The expected line records come from the model's own command line
(python3 -m model.rast_model records PRIMS PROFILES). With --extreme the
primitives are lines at the limits of the row estimate instead: the largest
reciprocal errors at the longest reach, and the model tests' extreme lines.
"""

import argparse
import random
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[3]
sys.path.insert(0, str(ROOT))
sys.path.insert(0, str(ROOT / "tests" / "model"))

import conftest  # noqa: E402
from model.rast_model import (  # noqa: E402
    COORD_W, HALF_WIDTH_W, LINE_ID_W, PROFILE_BITS, PROFILES, Prim)

COORD_MIN = -(1 << (COORD_W - 1))
COORD_MAX = (1 << (COORD_W - 1)) - 1
HALF_MAX  = (1 << HALF_WIDTH_W) - 1
VIEWPORT  = 8192 << 8

# ============================================================================
# Directed primitives
# ============================================================================


def directed():
    corners = [COORD_MIN, COORD_MAX]
    lines = []
    for x0 in corners:
        for y0 in corners:
            for x1 in corners:
                for y1 in corners:
                    lines.append((x0, y0, x1, y1))
    centre = 4096 << 8
    for dx, dy in [(0, 0), (1, 0), (0, 1), (-1, 0), (0, -1), (1, 1), (-1, 1),
                   (1, -1), (-1, -1), (2, 1), (1, 2), (-2, -1), (-1, -2)]:
        for scale in (1, 255, 256, 1 << 12, 1 << 20, (1 << 22) + 1):
            lines.append((centre, centre, clamp(centre + dx * scale), clamp(centre + dy * scale)))
    lines.append((COORD_MIN, 0, COORD_MAX, 0))
    lines.append((0, COORD_MIN, 0, COORD_MAX))
    lines.append((COORD_MIN, COORD_MIN, COORD_MAX, COORD_MAX))
    lines.append((COORD_MAX, COORD_MIN, COORD_MIN, COORD_MAX))
    lines.append((-(1 << 16), 100, -(1 << 15), 200))
    lines.append((VIEWPORT + (1 << 16), 100, VIEWPORT + (1 << 17), 200))
    lines.append((0, 0, 0, 0))
    lines.append((COORD_MAX, COORD_MAX, COORD_MAX, COORD_MAX))
    lines.append((COORD_MIN, COORD_MIN, COORD_MIN, COORD_MIN))
    return lines


# ============================================================================
# Random primitives
# ============================================================================


def random_coord(rng):
    choice = rng.random()
    if choice < 0.10:
        return rng.choice([COORD_MIN, COORD_MAX, COORD_MIN + 1, COORD_MAX - 1, 0, -1, 1])
    if choice < 0.45:
        return rng.randrange(COORD_MIN, COORD_MAX + 1)
    if choice < 0.55:
        return rng.choice([0, VIEWPORT, VIEWPORT - 1, 512, -512]) + rng.randrange(-4096, 4097)
    return rng.randrange(-(1 << 14), VIEWPORT + (1 << 14))


def clamp(value):
    return max(COORD_MIN, min(COORD_MAX, value))


def random_endpoints(rng):
    x0 = random_coord(rng)
    y0 = random_coord(rng)
    if rng.random() < 0.3:
        return x0, y0, random_coord(rng), random_coord(rng)

    span = 1 << rng.randrange(0, COORD_W + 1)
    dx = rng.randrange(-span, span + 1)
    dy = rng.randrange(-span, span + 1)
    kind = rng.random()
    if kind < 0.08:
        dy = 0
    elif kind < 0.16:
        dx = 0
    elif kind < 0.26:
        dy = dx * rng.choice([1, -1])
    elif kind < 0.32:
        dy = dx * rng.choice([1, -1]) + rng.choice([1, -1])
    elif kind < 0.36:
        dx = 0
        dy = 0
    return x0, y0, clamp(x0 + dx), clamp(y0 + dy)


def random_half_width(rng):
    choice = rng.random()
    if choice < 0.10:
        return 0
    if choice < 0.20:
        return HALF_MAX
    if choice < 0.60:
        return rng.randrange(64, 2048)
    return rng.randrange(HALF_MAX + 1)


def primitives(rng, count):
    result = []
    for number, ends in enumerate(directed()):
        half_width = (0, HALF_MAX, 128)[number % 3]
        result.append(Prim(*ends, half_width, rng.randrange(PROFILES), rng.getrandbits(LINE_ID_W)))
    while len(result) < count:
        result.append(Prim(*random_endpoints(rng), random_half_width(rng),
                           rng.randrange(PROFILES), rng.getrandbits(LINE_ID_W)))
    return result[:count]


# ============================================================================
# Extreme primitives
# ============================================================================


def estimate_lines():
    """Lines from the far negative edge of the major axis, so |X - M0| is 2^23.

    The major differences normalize to the ends and the centre of every
    reciprocal seed interval, where the tangent step is least accurate, with
    slopes of 1/2 and near 1 of both signs.
    """
    lines = []
    for index in range(128):
        low = (1 << 24) + (index << 17)
        for divisor in (low, low + (1 << 16), low + (1 << 17) - 2):
            dmajor = divisor >> 1
            for dminor in (dmajor, dmajor - 1, -dmajor, 1 - dmajor, dmajor // 2):
                for offset in (0, 1, 255, 256, 511):
                    major0 = COORD_MIN
                    minor0 = COORD_MIN + offset if dminor >= 0 else COORD_MAX - offset
                    major1 = major0 + dmajor
                    minor1 = minor0 + dminor
                    if not COORD_MIN <= minor1 <= COORD_MAX:
                        continue
                    for swap in (False, True):
                        if swap:
                            ends = (minor0, major0, minor1, major1)
                        else:
                            ends = (major0, minor0, major1, minor1)
                        lines.append(ends)
                        lines.append(ends[2:] + ends[:2])
    return lines


def extreme_primitives(rng, count):
    result = []
    for number, ends in enumerate(estimate_lines()):
        half_width = (0, HALF_MAX)[number % 2]
        result.append(Prim(*ends, half_width, rng.randrange(PROFILES), number % (1 << LINE_ID_W)))
    makers = (conftest.crossing_line, conftest.half_inside_line, conftest.random_line,
              conftest.cad_line)
    number = 0
    while len(result) < count:
        result.append(makers[number % len(makers)](rng, number % (1 << LINE_ID_W)))
        number += 1
    return result[:count]


# ============================================================================
# Files
# ============================================================================


def main():
    parser = argparse.ArgumentParser(description="Write setup testbench stimulus")
    parser.add_argument("prims")
    parser.add_argument("profiles")
    parser.add_argument("--lines", type=int, default=20000)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--extreme", action="store_true",
                        help="lines at the limits of the row estimate")
    args = parser.parse_args()

    rng = random.Random(args.seed)
    make = extreme_primitives if args.extreme else primitives
    with open(args.prims, "w", encoding="ascii") as handle:
        for prim in make(rng, args.lines):
            handle.write(format(prim.pack(), "032x") + "\n")
    with open(args.profiles, "w", encoding="ascii") as handle:
        for _ in range(PROFILES):
            handle.write(format(rng.getrandbits(PROFILE_BITS), "064x") + "\n")
    return 0


if __name__ == "__main__":
    sys.exit(main())

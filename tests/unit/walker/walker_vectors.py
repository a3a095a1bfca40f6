#!/usr/bin/env python3
# ============================================================================
# walker_vectors.py
# Line records and expected beats for the walker
# ============================================================================
"""Write the stimulus and expected results of rast_walker_tb.sv into a folder.

lines.hex holds one packed line_t per line (132 digits) from the model's
setup(). beats.hex holds one issued beat per line (154 digits), in output
order, as

    {line[15:0], first, last, mask[7:0], line_id[13:0], origin[191:0],
     st_perp[151:0], st_axial[231:0]}

where line is the index of the record in lines.hex and first marks the beat
that carries the line's first stamp. counts.txt holds the number of lines,
beats, stamps and beat decisions (issued and dropped beats) of the walk.
"""

import argparse
import math
import random
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[3]
sys.path.insert(0, str(ROOT))

from model.rast_model import (  # noqa: E402
    COORD_W, HALF_WIDTH_W, LINE_ID_W, PROFILES, ST_AXIAL_W, ST_PERP_W, TILES,
    Prim, setup, to_unsigned, walk)

COORD_MIN = -(1 << (COORD_W - 1))
COORD_MAX = (1 << (COORD_W - 1)) - 1
HALF_MAX  = (1 << HALF_WIDTH_W) - 1
VIEWPORT  = 8192 << 8
PIXEL     = 1 << 8
MAX_LINES = 8192

# ============================================================================
# Primitives
# ============================================================================


def clamp(value):
    return max(COORD_MIN, min(COORD_MAX, value))


def polar(rng, x0, y0, length):
    angle = rng.uniform(0, 2 * math.pi)
    if rng.random() < 0.2:
        angle = rng.choice([0, 0.5, 1, 1.5, 2, 0.25, 0.75]) * math.pi
    return x0, y0, clamp(round(x0 + length * math.cos(angle))), clamp(round(y0 + length * math.sin(angle)))


def cad_line(rng):
    """Log-uniform length from 4 to 512 pixels, fully on screen."""
    margin = 520 * PIXEL
    x0 = rng.randrange(margin, VIEWPORT - margin)
    y0 = rng.randrange(margin, VIEWPORT - margin)
    length = round(2 ** rng.uniform(2, 9) * PIXEL)
    return polar(rng, x0, y0, length), rng.randrange(128, 2049)


def short_line(rng):
    """Zero to four pixels long, on screen."""
    x0 = rng.randrange(16 * PIXEL, VIEWPORT - 16 * PIXEL)
    y0 = rng.randrange(16 * PIXEL, VIEWPORT - 16 * PIXEL)
    length = 0 if rng.random() < 0.3 else rng.randrange(4 * PIXEL)
    return polar(rng, x0, y0, length), rng.randrange(HALF_MAX + 1)


def edge_line(rng):
    """Near or across a viewport edge, so that bands and columns are clipped."""
    edge = rng.choice([0, VIEWPORT])
    across = edge + rng.randrange(-24 * PIXEL, 24 * PIXEL)
    along = rng.randrange(-64 * PIXEL, VIEWPORT + 64 * PIXEL)
    x0, y0 = (across, along) if rng.random() < 0.5 else (along, across)
    length = rng.randrange(0, 300 * PIXEL)
    return polar(rng, x0, y0, length), rng.randrange(HALF_MAX + 1)


def off_screen_line(rng):
    """Outside the viewport, along an edge or entirely beyond it."""
    side = rng.randrange(4)
    distance = rng.randrange(1, 40 * PIXEL)
    along = rng.randrange(0, VIEWPORT)
    span = rng.randrange(0, 200 * PIXEL)
    if side == 0:
        ends = (along, -distance, along + span, -distance - rng.randrange(4 * PIXEL))
    elif side == 1:
        ends = (along, VIEWPORT + distance, along - span, VIEWPORT + distance)
    elif side == 2:
        ends = (-distance, along, -distance, along + span)
    else:
        ends = (VIEWPORT + distance, along, VIEWPORT + distance + rng.randrange(8 * PIXEL), along - span)
    return tuple(clamp(value) for value in ends), rng.randrange(HALF_MAX + 1)


def far_line(rng):
    """Endpoints anywhere in the format, most lines crossing the viewport."""
    if rng.random() < 0.5:
        ends = tuple(rng.randrange(COORD_MIN, COORD_MAX + 1) for _ in range(4))
    else:
        x = rng.randrange(0, VIEWPORT)
        y = rng.randrange(0, VIEWPORT)
        angle = rng.uniform(0, 2 * math.pi)
        reach = rng.randrange(VIEWPORT, 1 << 23)
        ends = (clamp(round(x - reach * math.cos(angle))), clamp(round(y - reach * math.sin(angle))),
                clamp(round(x + reach * math.cos(angle))), clamp(round(y + reach * math.sin(angle))))
    return ends, rng.choice([0, HALF_MAX, rng.randrange(HALF_MAX + 1)])


MIXES = {
    "mixed":      [(cad_line, 8), (short_line, 16), (edge_line, 8), (off_screen_line, 6), (far_line, 1)],
    "short":      [(short_line, 1)],
    "cad":        [(cad_line, 1)],
    "edges":      [(edge_line, 3), (off_screen_line, 1)],
}


def primitives(rng, mix, count):
    makers = [maker for maker, weight in MIXES[mix] for _ in range(weight)]
    result = []
    for _ in range(count):
        ends, half_width = rng.choice(makers)(rng)
        result.append(Prim(*ends, half_width, rng.randrange(PROFILES), rng.getrandbits(LINE_ID_W)))
    return result


# ============================================================================
# Expected beats
# ============================================================================


def beat_record(index, beat):
    origin = 0
    perp = 0
    axial = 0
    for slot, stamp in enumerate(beat.slots):
        if stamp is None:
            continue
        origin |= stamp.origin << (24 * slot)
        perp |= to_unsigned(stamp.st_perp, ST_PERP_W) << (ST_PERP_W * slot)
        axial |= to_unsigned(stamp.st_axial, ST_AXIAL_W) << (ST_AXIAL_W * slot)

    fields = ((index, 16), (int(beat.first), 1), (int(beat.last), 1), (beat.mask, TILES),
              (beat.line_id, LINE_ID_W), (origin, 24 * TILES),
              (perp, ST_PERP_W * TILES), (axial, ST_AXIAL_W * TILES))
    value = 0
    for field, width in fields:
        value = (value << width) | field
    return value


def main():
    parser = argparse.ArgumentParser(description="Write walker testbench vectors")
    parser.add_argument("folder")
    parser.add_argument("--mix", choices=sorted(MIXES), default="mixed")
    parser.add_argument("--lines", type=int, default=1000)
    parser.add_argument("--seed", type=int, default=1)
    args = parser.parse_args()

    if args.lines > MAX_LINES:
        parser.error(f"at most {MAX_LINES} lines")

    rng = random.Random(args.seed)
    profiles = [rng.getrandbits(256) for _ in range(PROFILES)]

    folder = Path(args.folder)
    folder.mkdir(parents=True, exist_ok=True)
    beats = 0
    stamps = 0
    decisions = 0

    with open(folder / "lines.hex", "w", encoding="ascii") as lines_file, \
         open(folder / "beats.hex", "w", encoding="ascii") as beats_file:
        for index, prim in enumerate(primitives(rng, args.mix, args.lines)):
            line = setup(prim, profiles)
            lines_file.write(format(line.pack(), "0132x") + "\n")
            for beat in walk(line, keep_dropped=True):
                decisions += 1
                if beat.count == 0 and not beat.last:
                    continue
                beats_file.write(format(beat_record(index, beat), "0154x") + "\n")
                beats += 1
                stamps += beat.count

    with open(folder / "counts.txt", "w", encoding="ascii") as counts_file:
        counts_file.write(f"{args.lines} {beats} {stamps} {decisions}\n")

    print(f"{args.mix}: {args.lines} lines, {beats} beats, {stamps} stamps, {decisions} beat decisions")


if __name__ == "__main__":
    main()

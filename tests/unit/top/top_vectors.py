#!/usr/bin/env python3
# ============================================================================
# top_vectors.py
# Profiles, lines and expected words for bring-up
# ============================================================================
"""Write the stimulus and expected results of tb_rast_top.sv into a folder.

profiles.hex holds the 64 profile rows that the testbench commits over
AXI4-Lite, prims.hex one 128-bit primitive per line and words.hex the
expected coverage words from the model's rasterize(), in the model's file
formats. counts.txt holds the number of lines and words.
"""

import argparse
import math
import random
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[3]
sys.path.insert(0, str(ROOT))

from model.rast_model import (  # noqa: E402
    PROFILES, PROFILE_WEIGHTS, PRIM_W, Prim, profile_row, rasterize)

PIXEL    = 1 << 8
VIEWPORT = 8192 * PIXEL

# ============================================================================
# Profiles
# ============================================================================


def falloff(rng):
    """Full weight up to the half-width, then a random monotonic fall."""
    weights = []
    weight = 255
    for _ in range(PROFILE_WEIGHTS):
        weights.append(weight)
        weight = max(0, weight - rng.randrange(0, 40))
    return weights


# ============================================================================
# Lines
# ============================================================================


def line(rng, line_id):
    kind = rng.choice(["cad", "cad", "short", "edge", "axis"])
    if kind == "edge":
        x0 = rng.randrange(-16 * PIXEL, 16 * PIXEL)
        y0 = rng.randrange(0, VIEWPORT)
    else:
        x0 = rng.randrange(600 * PIXEL, VIEWPORT - 600 * PIXEL)
        y0 = rng.randrange(600 * PIXEL, VIEWPORT - 600 * PIXEL)
    if kind == "short":
        length = 0 if rng.random() < 0.3 else rng.randrange(4 * PIXEL)
    else:
        length = round(2 ** rng.uniform(2, 8) * PIXEL)
    angle = rng.uniform(0, 2 * math.pi)
    if kind == "axis":
        angle = rng.choice([0, 0.25, 0.5, 1, 1.5]) * math.pi
    x1 = x0 + round(length * math.cos(angle))
    y1 = y0 + round(length * math.sin(angle))
    half_width = rng.randrange(64, 1024)
    return Prim(x0, y0, x1, y1, half_width, rng.randrange(PROFILES), line_id)


# ============================================================================
# Files
# ============================================================================


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("folder")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--lines", type=int, default=24)
    args = parser.parse_args()

    rng = random.Random(args.seed)
    rows = [profile_row(falloff(rng)) for _ in range(PROFILES)]
    prims = [line(rng, rng.randrange(1 << 14)) for _ in range(args.lines)]
    words = rasterize(prims, rows)

    folder = Path(args.folder)
    folder.mkdir(parents=True, exist_ok=True)
    (folder / "profiles.hex").write_text("".join(f"{row:064x}\n" for row in rows))
    (folder / "prims.hex").write_text("".join(f"{prim.pack():0{PRIM_W // 4}x}\n" for prim in prims))
    (folder / "words.hex").write_text("".join(word.hex() + "\n" for word in words))
    (folder / "counts.txt").write_text(f"{len(prims)} {len(words)}\n")
    print(f"{len(prims)} lines, {len(words)} words")


if __name__ == "__main__":
    main()

#!/usr/bin/env python3
# ============================================================================
# tile_vectors.py
# Random stimulus and expected coverage for the tile
# ============================================================================
"""Write one line per clock for tile_tb.sv.

Each line holds, in hexadecimal, the pin values of one clock and the coverage
that the reference model gives for the stamp on the pins:

    probe rst_n stall st_valid st_perp st_axial op_ux op_uy op_half_width
    op_length op_profile expected

probe marks an isolated stamp whose latency the testbench measures.
"""

import argparse
import math
import random
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[3]
sys.path.insert(0, str(ROOT))

from model.rast_model import (  # noqa: E402
    HALF_WIDTH_W, LENGTH_W, PROFILE_WEIGHTS, SAMPLE_OFFSETS, ST_AXIAL_W,
    ST_PERP_W, TILE_UNIT_W, Operands, profile_index, profile_row, tile,
    to_signed, to_unsigned)

# ============================================================================
# Operands
# ============================================================================


def random_unit(rng):
    choice = rng.random()
    if choice < 0.05:
        return (to_signed(rng.getrandbits(TILE_UNIT_W), TILE_UNIT_W),
                to_signed(rng.getrandbits(TILE_UNIT_W), TILE_UNIT_W))
    if choice < 0.15:
        return rng.choice([(16384, 0), (-16384, 0), (0, 16384), (0, -16384),
                           (-32768, -32768), (32767, -32768)])
    angle = rng.uniform(0.0, 2.0 * math.pi)
    return (math.floor(math.cos(angle) * 16384), math.floor(math.sin(angle) * 16384))


def random_half_width(rng):
    choice = rng.random()
    if choice < 0.05:
        return 0
    if choice < 0.15:
        return (1 << HALF_WIDTH_W) - 1
    if choice < 0.60:
        return rng.randrange(64, 2048)
    return rng.randrange(1 << HALF_WIDTH_W)


def random_length(rng):
    choice = rng.random()
    if choice < 0.10:
        return 0
    if choice < 0.15:
        return (1 << LENGTH_W) - 1
    if choice < 0.70:
        return rng.randrange(1 << 18)
    return rng.randrange(1 << LENGTH_W)


def random_profile(rng):
    choice = rng.random()
    if choice < 0.4:
        weights = sorted((rng.randrange(256) for _ in range(PROFILE_WEIGHTS)), reverse=True)
        weights[0] = 255
        weights[-1] = 0
    elif choice < 0.5:
        weights = [rng.choice([0, 255]) for _ in range(PROFILE_WEIGHTS)]
    else:
        weights = [rng.randrange(256) for _ in range(PROFILE_WEIGHTS)]
    return profile_row(weights)


def random_operands(rng):
    ux, uy = random_unit(rng)
    return Operands(ux, uy, random_half_width(rng), random_length(rng), random_profile(rng))


# ============================================================================
# Stamps
# ============================================================================


def clamp_signed(value, width):
    low = -(1 << (width - 1))
    high = (1 << (width - 1)) - 1
    return max(low, min(high, value))


def random_stamp(rng, operands):
    h = 4 * operands.half_width
    far = h + 32 * 128
    if rng.random() < 0.08:
        perp = to_signed(rng.getrandbits(ST_PERP_W), ST_PERP_W)
    else:
        perp = rng.choice([-1, 1]) * (h + rng.randrange(-1024, far - h + 1024)) + rng.randrange(-40, 40)
        perp = clamp_signed(perp, ST_PERP_W)

    choice = rng.random()
    if choice < 0.08:
        axial = to_signed(rng.getrandbits(ST_AXIAL_W), ST_AXIAL_W)
    elif choice < 0.40:
        axial = -rng.randrange(-1024, far + 1024)
    elif choice < 0.72:
        axial = operands.length + rng.randrange(-1024, far + 1024)
    else:
        axial = rng.randrange(0, operands.length + 1)
    axial = clamp_signed(axial, ST_AXIAL_W)
    return perp, axial


def pack_coverage(pixels):
    value = 0
    for pixel, coverage in enumerate(pixels):
        value |= coverage << (8 * pixel)
    return value


# ============================================================================
# Clock-by-clock schedule
# ============================================================================


class Schedule:

    def __init__(self, rng, stall_rate):
        self.rng = rng
        self.stall_rate = stall_rate
        self.rows = []
        self.operands = random_operands(rng)
        self.stamps_left = 0
        self.stall_left = 0
        self.index_counts = [[0] * PROFILE_WEIGHTS, [0] * PROFILE_WEIGHTS]

    def next_operands(self):
        if self.stamps_left == 0:
            self.operands = random_operands(self.rng)
            self.stamps_left = 1 if self.rng.random() < 0.3 else self.rng.randrange(2, 24)
        self.stamps_left -= 1
        return self.operands

    def count_indices(self, perp, axial, operands):
        for ox, oy in SAMPLE_OFFSETS:
            d = perp + ((oy * operands.ux - ox * operands.uy) >> 8)
            a = axial + ((ox * operands.ux + oy * operands.uy) >> 8)
            e = max(-a, a - operands.length)
            self.index_counts[0][profile_index(abs(d), operands.half_width)] += 1
            self.index_counts[1][profile_index(e, operands.half_width)] += 1

    def clock(self, rst_n=1, stall=None, valid=None, probe=0):
        if stall is None:
            if self.stall_left == 0 and self.rng.random() < self.stall_rate:
                self.stall_left = self.rng.randrange(1, 12)
            stall = 1 if self.stall_left > 0 else 0
            self.stall_left = max(0, self.stall_left - 1)
        if valid is None:
            valid = 1 if self.rng.random() < 0.9 else 0
        operands = self.next_operands()
        perp, axial = random_stamp(self.rng, operands)
        expected = pack_coverage(tile(perp, axial, operands))
        self.count_indices(perp, axial, operands)
        self.rows.append((probe, rst_n, stall, valid,
                          to_unsigned(perp, ST_PERP_W), to_unsigned(axial, ST_AXIAL_W),
                          to_unsigned(operands.ux, TILE_UNIT_W),
                          to_unsigned(operands.uy, TILE_UNIT_W),
                          operands.half_width, operands.length, operands.profile,
                          expected))

    def traffic(self, clocks):
        for _ in range(clocks):
            self.clock()

    def idle(self, clocks):
        for _ in range(clocks):
            self.clock(stall=0, valid=0)

    def reset(self, clocks, stall=None):
        for _ in range(clocks):
            self.clock(rst_n=0, stall=stall)


def build(rng, clocks):
    schedule = Schedule(rng, stall_rate=0.08)

    # Power-up reset
    schedule.reset(10, stall=0)

    # Latency probe
    schedule.idle(10)
    schedule.clock(stall=0, valid=1, probe=1)
    schedule.idle(10)

    # Full pipeline held by a long stall, reset inside it
    schedule.stall_rate = 0.0
    schedule.traffic(12)
    for _ in range(6):
        schedule.clock(stall=1)
    schedule.reset(8, stall=1)
    for _ in range(4):
        schedule.clock(stall=1)
    schedule.traffic(20)

    # Reset in mid-traffic, first stamps right after it
    schedule.traffic(30)
    schedule.reset(8, stall=0)
    schedule.clock(stall=0, valid=1)
    schedule.clock(stall=0, valid=1)
    schedule.traffic(20)

    # Random traffic with stalls and occasional resets
    schedule.stall_rate = 0.08
    while len(schedule.rows) < clocks:
        schedule.traffic(rng.randrange(200, 2000))
        if rng.random() < 0.5:
            schedule.reset(rng.randrange(8, 12), stall=rng.choice([0, 1]))
        if rng.random() < 0.3:
            schedule.stall_rate = 0.02
            schedule.traffic(rng.randrange(200, 800))
            schedule.stall_rate = 0.3
            schedule.traffic(rng.randrange(200, 800))
            schedule.stall_rate = 0.08

    schedule.idle(12)
    return schedule


# ============================================================================
# Output
# ============================================================================

WIDTHS = (1, 1, 1, 1, ST_PERP_W, ST_AXIAL_W, TILE_UNIT_W, TILE_UNIT_W,
          HALF_WIDTH_W, LENGTH_W, 8 * PROFILE_WEIGHTS, 32)


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("output", type=Path)
    parser.add_argument("--clocks", type=int, default=40000)
    parser.add_argument("--seed", type=int, default=1)
    args = parser.parse_args()

    rng = random.Random(args.seed)
    schedule = build(rng, args.clocks)

    digits = [(width + 3) // 4 for width in WIDTHS]
    with args.output.open("w") as stream:
        for row in schedule.rows:
            stream.write(" ".join(f"{value:0{count}x}" for value, count in zip(row, digits)))
            stream.write("\n")

    samples = sum(schedule.index_counts[0])
    for name, counts in zip(("perp", "end"), schedule.index_counts):
        inside = counts[0] / samples
        clamped = counts[-1] / samples
        unused = sum(1 for count in counts if count == 0)
        print(f"{name} index: {inside:.1%} at 0, {clamped:.1%} at 31, "
              f"{unused} of 32 values never reached")
    print(f"{len(schedule.rows)} clocks written to {args.output}")


if __name__ == "__main__":
    main()

#!/usr/bin/env python3
# ============================================================================
# rsqrt_vectors.py
# Mantissas and expected y1 for the rsqrt testbench
# ============================================================================

import argparse
import random
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[3]
sys.path.insert(0, str(ROOT))

from model.rast_model import rsqrt, rsqrt_normalize, seed_interval  # noqa: E402


def main():
    parser = argparse.ArgumentParser(description="Write rsqrt testbench vectors")
    parser.add_argument("output")
    parser.add_argument("--random", type=int, default=20000)
    parser.add_argument("--seed", type=int, default=1)
    args = parser.parse_args()

    rng = random.Random(args.seed)
    values = []

    # Both ends of every seed interval and their neighbours
    for index in range(128):
        low, high = seed_interval(index)
        values += [low, low + 1, high - 2, high - 1]

    # Random inputs of the whole V range, normalized as in setup
    for _ in range(args.random):
        width = rng.randrange(1, 51)
        value = rng.randrange(1 << (width - 1), 1 << width)
        values.append(rsqrt_normalize(value)[0])

    with open(args.output, "w", encoding="ascii") as handle:
        for mantissa in values:
            y1 = rsqrt(mantissa)[0]
            handle.write(f"{mantissa:07x} {y1:07x}\n")
    return 0


if __name__ == "__main__":
    sys.exit(main())

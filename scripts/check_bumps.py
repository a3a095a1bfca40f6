#!/usr/bin/env python3
# ============================================================================
# check_bumps.py
# The committed bump feed points against those of the top's power grid
# ============================================================================

# Sign-off reads the supply feed points from the committed file. They are
# generated from the top's grid by flow/bumps.tcl, and go stale when the
# outline or the mesh changes. This script compares the committed file with
# one generated again from the current grid, point by point.

import argparse
import sys
import tomllib


def feed_points(path):
    with open(path, "rb") as handle:
        data = tomllib.load(handle)
    try:
        sources = data["power"]["sources"]
    except KeyError:
        raise ValueError(f"{path} has no [power] sources")
    points = {}
    for net in ("VDD", "VSS"):
        if net not in sources:
            raise ValueError(f"{path} has no sources.{net}")
        points[net] = {(layer, round(x, 3), round(y, 3)) for layer, x, y in sources[net]}
    return points


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("committed", help="the feed points that sign-off reads")
    parser.add_argument("generated", help="feed points generated from the current grid")
    arguments = parser.parse_args()
    try:
        committed = feed_points(arguments.committed)
        generated = feed_points(arguments.generated)
    except (OSError, ValueError, tomllib.TOMLDecodeError) as error:
        print(f"FAIL bumps {error}")
        return 1
    failed = False
    for net in ("VDD", "VSS"):
        missing = sorted(generated[net] - committed[net])
        extra = sorted(committed[net] - generated[net])
        print(f"{net}: {len(committed[net])} committed, {len(generated[net])} from the grid, "
              f"{len(missing)} missing, {len(extra)} not on the grid")
        for layer, x, y in missing[:5]:
            print(f"  missing {layer} {x:.3f} {y:.3f}")
        for layer, x, y in extra[:5]:
            print(f"  not on the grid {layer} {x:.3f} {y:.3f}")
        failed = failed or bool(missing) or bool(extra)
    if failed:
        print(f"FAIL bumps {arguments.committed} differs from the grid's feed points")
        return 1
    total = sum(len(points) for points in committed.values())
    print(f"PASS bumps {total} feed points match the grid")
    return 0


if __name__ == "__main__":
    sys.exit(main())

#!/usr/bin/env python3
# ============================================================================
# check_row_estimate.py
# Worst-case error of the row estimate
# ============================================================================
"""Bound the distance between the row estimate and the record's row.

The reciprocal's relative error is taken over every normalized major
difference, from the ROM as committed. The other terms are the truncations
of the estimate datapath. The estimate must stay within two rows, the reach
of the correction steps.
"""

import math
import re
import sys
from fractions import Fraction
from pathlib import Path

ROOT = Path(__file__).resolve().parents[3]
ROM = ROOT / "rtl" / "rast_setup_reciprocal_seed.sv"
ENTRY = re.compile(r"7'd(\d+):\s+seed = \{18'd(\d+)\s*, 9'd(\d+)\s*\};")

# ============================================================================
# Estimate datapath
# ============================================================================

RECIPROCAL_FRAC = 18     # r is u0.18 of 2^24 / DMn
OFFSET_DROP     = 7      # low divisor bits dropped from the tangent offset
TANGENT_SHIFT   = 8      # r = A - floor(v B / 2^8)
MINOR_DROP      = 9      # Dmn bits dropped before the slope product
SLOPE_FRAC      = 18     # slope is u1.18
ALONG_DROP      = 8      # along bits dropped before the row product

ALONG_MAX       = 1 << 23          # |X - M0| over every line, in 2^-8 pixel
ALONG_WIDE      = 41000 << 8       # a wider reach, for the margin
ROW             = 512              # one stamp row in 2^-8 pixel
STEPS           = 2                # correction steps each way


def reciprocal_error(entries):
    """Largest relative error of r over every DMn in [2^24, 2^25)."""
    worst = Fraction(0)
    scale = 1 << (24 + RECIPROCAL_FRAC)
    group = 1 << OFFSET_DROP
    for index, (a, b) in enumerate(entries):
        centre = (1 << 24) + (index << 17) + (1 << 16)
        for offset in range(-(1 << (16 - OFFSET_DROP)), 1 << (16 - OFFSET_DROP)):
            r = a - ((offset * b) >> TANGENT_SHIFT)
            first = centre + offset * group

            # r is constant over the group and r x is monotonic in x
            for divisor in (first, first + group - 1):
                error = Fraction(abs(r * divisor - scale), scale)
                worst = max(worst, error)
    return worst


def offset_error(reciprocal, along):
    """Bound of |offset - (X - M0) u_minor / u_major| in 2^-8 pixel.

    The ratio of the unit vector differs from Dm / DM by less than 2^-25
    because unit_major >= 2^25, and its 256 / unit_major term is below
    2^-17.
    """
    slope = reciprocal + Fraction(1 << MINOR_DROP, 1 << 24) * (1 + reciprocal) \
        + Fraction(1, 1 << SLOPE_FRAC)
    return along * slope + (1 << ALONG_DROP) * (1 + reciprocal) + 1 \
        + Fraction(along, 1 << 25) + Fraction(1, 1 << 17)


def main():
    errors = []
    text = ROM.read_text(encoding="ascii")
    entries = {int(i): (int(a), int(b)) for i, a, b in ENTRY.findall(text)}
    if sorted(entries) != list(range(128)):
        print(f"FAIL: ROM holds {len(entries)} distinct entries, expected 128")
        return 1

    for index in range(128):
        centre = 1 + Fraction(2 * index + 1, 256)
        a = math.floor(Fraction(1 << RECIPROCAL_FRAC) / centre + Fraction(1, 2))
        b = math.floor(Fraction(1 << 9) / (centre * centre) + Fraction(1, 2))
        if entries[index] != (a, b):
            errors.append(f"entry {index}: ROM {entries[index]}, rule {(a, b)}")

    reciprocal = reciprocal_error([entries[index] for index in range(128)])
    bound = offset_error(reciprocal, ALONG_MAX)
    wide = offset_error(reciprocal, ALONG_WIDE)

    # The estimate lies within floor(bound / 512) + 1 rows of the record's row
    reach = math.floor(bound / ROW) + 1
    if reach > STEPS:
        errors.append(f"estimate may lie {reach} rows off, steps reach {STEPS}")

    for error in errors[:10]:
        print("ERROR:", error)
    print(f"reciprocal relative error below 2^{math.log2(reciprocal):.2f}")
    print(f"offset error below {float(bound):.1f} for |X - M0| <= 2^23, "
          f"{float(wide):.1f} for 41,000 pixels, limit {STEPS * ROW}")
    print("PASS" if not errors else f"FAIL: {len(errors)} errors")
    return 0 if not errors else 1


if __name__ == "__main__":
    sys.exit(main())

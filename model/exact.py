# ============================================================================
# exact.py
# Exact-arithmetic distance reference for accuracy checks
# ============================================================================

from __future__ import annotations

import math
from dataclasses import dataclass, field
from fractions import Fraction
from typing import Iterable, Optional

from .rast_model import SAMPLE_OFFSETS, LineRecord, Prim, Stamp, sample_distances

# Root bracket: sqrt(L2) lies in [root, root + 1] / 2^ROOT_FRAC
ROOT_FRAC = 40

TOLERANCE = Fraction(1, 64)
RANGE_PX  = 64


@dataclass
class AccuracyReport:
    """Worst errors in pixels over the compared samples, and the failures."""

    samples: int = 0
    perp_compared: int = 0
    endcap_compared: int = 0
    worst_perp: Fraction = Fraction(0)
    worst_endcap: Fraction = Fraction(0)
    failures: list = field(default_factory=list)

    @property
    def ok(self) -> bool:
        return not self.failures

    def merge(self, other: "AccuracyReport") -> None:
        self.samples += other.samples
        self.perp_compared += other.perp_compared
        self.endcap_compared += other.endcap_compared
        self.worst_perp = max(self.worst_perp, other.worst_perp)
        self.worst_endcap = max(self.worst_endcap, other.worst_endcap)
        self.failures.extend(other.failures)


class ExactLine:
    """Exact distances of sample points from one primitive.

    The direction is the one the model walks in, so d keeps its sign. A
    zero-length line takes the unit vector (1, 0).
    """

    def __init__(self, prim: Prim, reversed_: bool):
        if reversed_:
            self.x0, self.y0, x1, y1 = prim.x1, prim.y1, prim.x0, prim.y0
        else:
            self.x0, self.y0, x1, y1 = prim.x0, prim.y0, prim.x1, prim.y1
        self.dx = x1 - self.x0
        self.dy = y1 - self.y0
        self.length2 = self.dx * self.dx + self.dy * self.dy
        self.zero = self.length2 == 0
        if self.zero:
            self.roots = (1 << ROOT_FRAC,)
        else:
            root = math.isqrt(self.length2 << (2 * ROOT_FRAC))
            self.roots = (root,) if root * root == self.length2 << (2 * ROOT_FRAC) \
                else (root, root + 1)

    def numerators(self, qx: int, qy: int) -> tuple[int, int]:
        """(N, E) with d = N / sqrt(L2) and e = E / sqrt(L2) in units of 2^-8.

        Sample coordinates qx, qy are in units of 2^-8. For a zero-length
        line sqrt(L2) is taken as 1.
        """
        rx = qx - self.x0
        ry = qy - self.y0
        if self.zero:
            return ry, abs(rx)
        along = rx * self.dx + ry * self.dy
        return ry * self.dx - rx * self.dy, max(-along, along - self.length2)

    def in_range(self, numerator: int) -> bool:
        """The exact value lies within RANGE_PX pixels of zero."""
        scale = RANGE_PX << 8
        if self.zero:
            return abs(numerator) <= scale
        return numerator * numerator <= scale * scale * self.length2

    def error(self, model: int, numerator: int) -> tuple[int, int]:
        """Largest |model / 2^10 - exact| in pixels over the root bracket.

        The result is a fraction (numerator, denominator) with a positive
        denominator. The exact value lies between the two bracket values,
        so the larger of them bounds the error.
        """
        worst = (0, 1)
        for root in self.roots:
            value = abs(model * root - (numerator << (ROOT_FRAC + 2)))
            if value * worst[1] > worst[0] * (root << 10):
                worst = (value, root << 10)
        return worst


def check_stamps(prim: Prim, line: LineRecord, stamps: Iterable[Stamp],
                 tolerance: Fraction = TOLERANCE,
                 max_failures: Optional[int] = 20) -> AccuracyReport:
    """Compare d(s) and e(s) of every sample of the stamps with exact values."""
    exact = ExactLine(prim, line.reversed)
    report = AccuracyReport()
    worst = {"perp": (0, 1), "endcap": (0, 1)}
    compared = {"perp": 0, "endcap": 0}
    for stamp in stamps:
        base_x = 512 * stamp.x
        base_y = 512 * stamp.y
        model = sample_distances(stamp.st_perp, stamp.st_axial, line.operands)
        for s, ((ox, oy), (d, _, e)) in enumerate(zip(SAMPLE_OFFSETS, model)):
            report.samples += 1
            n_perp, n_endcap = exact.numerators(base_x + 16 * ox, base_y + 16 * oy)
            for kind, value, numerator in (("perp", d, n_perp), ("endcap", e, n_endcap)):
                if not exact.in_range(numerator):
                    continue
                compared[kind] += 1
                error, scale = exact.error(value, numerator)
                if error * worst[kind][1] > worst[kind][0] * scale:
                    worst[kind] = (error, scale)
                if error * tolerance.denominator > tolerance.numerator * scale and (
                        max_failures is None or len(report.failures) < max_failures):
                    report.failures.append((stamp.x, stamp.y, s, kind, error / scale))
    report.perp_compared = compared["perp"]
    report.endcap_compared = compared["endcap"]
    report.worst_perp = Fraction(*worst["perp"])
    report.worst_endcap = Fraction(*worst["endcap"])
    return report

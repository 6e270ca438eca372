"""Rounding, saturation and complex products of the estimator's datapath."""

from collections import Counter

import numpy as np

# Ties and saturations seen at each named rounding point. The case generator
# reads this to show that a case reaches the corners it is meant to reach.
tally = Counter()


def rnd(value, shift, site=None):
    if shift == 0:
        return value
    quotient = value >> shift
    remainder = value - (quotient << shift)
    half = 1 << (shift - 1)
    tie = remainder == half
    if site is not None:
        tally[site, "tie"] += int(np.count_nonzero(tie))
    return quotient + ((remainder > half) | (tie & ((quotient & 1) == 1)))


def sat(value, width, site=None):
    high = (1 << (width - 1)) - 1
    low = -(1 << (width - 1))
    if site is not None:
        tally[site, "saturated"] += int(np.count_nonzero((value > high) | (value < low)))
    if isinstance(value, np.ndarray):
        return np.clip(value, low, high)
    return min(max(value, low), high)


def rs(value, shift, width, site=None):
    return sat(rnd(value, shift, site), width, site)


def cmul(a, b):
    return (a[0] * b[0] - a[1] * b[1], a[0] * b[1] + a[1] * b[0])


def conj(a):
    return (a[0], -a[1])


def crs(a, shift, width, site=None):
    return (rs(a[0], shift, width, site), rs(a[1], shift, width, site))


def wrap(value, width=16):
    half = 1 << (width - 1)
    return (value + half) % (1 << width) - half


def signed(field, width):
    field &= (1 << width) - 1
    return field - (1 << width) if field >> (width - 1) else field


def check_range(value, width, what):
    limit = 1 << (width - 1)
    low, high = (int(value.min()), int(value.max())) if isinstance(value, np.ndarray) else (value, value)
    if low < -limit or high >= limit:
        raise OverflowError(f"{what} reaches {low if low < -limit else high}, outside {width} bits")

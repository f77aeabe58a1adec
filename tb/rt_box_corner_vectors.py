#!/usr/bin/env python3
# Box-test corner vectors

import os
import random
import sys
from fractions import Fraction

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
sys.path.insert(0, os.path.join(ROOT, "model"))

import box_vectors as bv  # noqa: E402
import formats  # noqa: E402
from box_test import box_detail, box_mask, node_terms  # noqa: E402

# Vectors on rounding boundaries that the classes of tests/cases/box_test reach only by chance, in
# the same format. The array box bench sends each one through all eight tiles.
SEED = 20260611
OUTPUT = os.path.join(ROOT, "tb", "rt_box_corner_vectors.hex")

# Vectors of each class, spread evenly over the three axes where the class has one
COUNTS = {"interval": 24, "carry": 60, "sticky": 60, "pair": 30, "boundary": 30}


def few_bits(code):
    """A positive code of at most seven significant bits."""
    if code <= 0:
        return False
    while code % 2 == 0:
        code //= 2
    return code < 128


def significand12(value):
    """Truncated 12-bit significand, exponent and inexact flag of a dyadic value."""
    m, x = value
    m = abs(m)
    n = m.bit_length()
    if n >= 12:
        return m >> (n - 12), n + x, m & ((1 << (n - 12)) - 1) != 0
    return m << (12 - n), n + x, False


def rounded_terms(significand, k, inexact):
    """The truncated term and, when inexact, the one rounded up."""
    terms = [(significand, k)]
    if inexact:
        up = significand + 1
        terms.append((up >> 1, k + 1) if up == 4096 else (up, k))
    return terms


def axis_products(fields, a, larger=False):
    """Products of the 12-bit terms of an axis, each with the shift that takes it to a code."""
    origin, inv, tmin, tcur, node = fields
    axes, grid, _, _ = node_terms(origin, inv, tmin, tcur, node)
    axis = axes[a]
    if axis.parallel or axis.steep or axis.difference[0] == 0 or (inv[a] >> 23) & 0xFF == 0:
        return []
    differences = rounded_terms(*significand12(axis.difference))
    inverses = rounded_terms((1 << 11) | ((inv[a] >> 12) & 0x7FF), ((inv[a] >> 23) & 0xFF) - 126,
                             inv[a] & 0xFFF != 0)
    if larger:
        differences = differences[-1:]
        inverses = inverses[-1:]
    products = []
    for d, kd in differences:
        for i, ki in inverses:
            products.append((d * i, 11 + grid - kd - ki))
    return products


def sticky_corner(fields, a):
    """The larger product's lowest one lies one or two bits below the code unit."""
    for product, shift in axis_products(fields, a, larger=True):
        lowest = (product & -product).bit_length()
        if lowest < shift <= lowest + 2:
            return True
    return False


def boundary_corner(fields, a):
    """A product lies within 64 of the next code boundary."""
    for product, shift in axis_products(fields, a):
        if 7 <= shift <= 24:
            unit = 1 << (shift - 1)
            if product % unit >= unit - 64:
                return True
    return False


def exact_inverse(rng, bits, lowest):
    """An inverse of the same sign and exponent, exact in 12 bits, with its lowest one at a chosen place."""
    place = rng.choice(lowest)
    top = rng.getrandbits(11 - place) if place < 11 else 0
    fraction = ((top << 1 | 1) << place) & 0x7FF
    return bits & 0xFF800000 | fraction << 12


def tie_case(rng, a, lowest, offset, side=None, negative=False):
    """Move the origin on axis a until one child's near and far codes meet, or miss by the offset.

    side picks the plane of axis a that decides ('near' or 'far'), and negative asks for the
    side on which the axis' product is negative, where its code is rounded away from zero.
    """
    origin, inv, tmin, tcur, node = bv.some_aimed_case(rng)
    origin = list(origin)
    inv = list(inv)
    if (inv[a] >> 23) & 0xFF in (0, 255):
        return None
    inv[a] = exact_inverse(rng, inv[a], lowest)
    c = rng.choice(bv.valid_children(node))
    q_lo, q_hi = bv.child_planes(node, c)
    d = bv.f32_value(inv[a])
    move_far = rng.random() < 0.5 if side is None else side == "far"
    for _ in range(6):
        axes, grid, x_min, x_cur = node_terms(origin, inv, tmin, tcur, node)
        if axes[a].parallel or axes[a].steep:
            return None
        near = [x_min]
        far = [x_cur]
        for b, axis in enumerate(axes):
            if b == a or axis.parallel or axis.steep:
                continue
            low, high = (q_lo[b], q_hi[b]) if axis.sign == 0 else (q_hi[b], q_lo[b])
            near.append(axis.t_dn(low))
            far.append(axis.t_up(high))
        axis = axes[a]
        low, high = (q_lo[a], q_hi[a]) if axis.sign == 0 else (q_hi[a], q_lo[a])
        if move_far:
            miss = max(near) - offset - axis.t_up(high)
        else:
            miss = min(far) + offset - axis.t_dn(low)
        if miss == 0:
            product_negative = (axis.difference[0] < 0) != (inv[a] >> 31 == 1)
            if negative and product_negative == move_far:
                return None
            return origin, inv, tmin, tcur, node
        unit = Fraction(2) ** (grid - 14)
        moved = bv.near_f32(bv.f32_value(origin[a]) - miss * unit / d)
        if moved is None:
            return None
        if moved == origin[a]:
            moved = bv.f32_step(moved, 1 if (miss > 0) == (d < 0) else -1)
        origin[a] = moved
    return None


# Corner classes

def interval_case(rng, a):
    """tcur exactly on a code of few bits, with one child's near code on it or one past it."""
    origin, inv, _, _, node = bv.some_aimed_case(rng)
    tmin = rng.choice([formats.f32_bits(-(2.0 ** rng.randint(40, 127))), 0])
    _, grid, _, _ = node_terms(origin, inv, tmin, bv.POS_INF, node)
    unit = Fraction(2) ** (grid - 14)
    nears = [child["near"] for child in box_detail(origin, inv, tmin, bv.POS_INF, node)
             if child["valid"] and child["axis_pass"]]
    rng.shuffle(nears)
    for near in nears:
        for code in (near - 1, near):
            if not few_bits(code) or code >= bv.CODE_LIMIT:
                continue
            tcur = bv.exact_f32(code * unit)
            if tcur is None or node_terms(origin, inv, tmin, tcur, node)[1] != grid:
                continue
            return [(origin, inv, tmin, tcur, node)]
    return None


def carry_case(rng, a):
    """A difference just below a power of two, so its rounding carries, on a ray of short distances."""
    origin, inv, tmin, tcur, node = bv.aimed_case(rng, 10.0 ** rng.uniform(-2, 3), 2.0 ** rng.randint(1, 40))
    origin = list(origin)
    p = bv.f32_value(bv.node_p(node, a))
    difference = p - bv.f32_value(origin[a])
    if difference == 0:
        return None
    k = bv.k_of_fraction(abs(difference))
    target = Fraction(2) ** k - Fraction(2) ** (k - 12) * Fraction(rng.randint(1, 255), 256)
    guess = bv.near_f32(p - (target if difference > 0 else -target))
    if guess is None:
        return None
    for step in (0, 1, -1, 2, -2, 3, -3):
        moved = bv.f32_step(guess, step)
        magnitude = abs(p - bv.f32_value(moved))
        if magnitude == 0:
            continue
        unit = Fraction(2) ** (bv.k_of_fraction(magnitude) - 12)
        if magnitude // unit == 4095 and magnitude % unit != 0:
            origin[a] = moved
            return [(origin, inv, tmin, tcur, node)]
    return None


def sticky_case(rng, a):
    """A plane tie on the rounded-away side, where the larger product's last one sits just below the unit."""
    fields = tie_case(rng, a, (5, 6, 7, 8, 9), 0, negative=True)
    if fields is None or not sticky_corner(fields, a):
        return None
    return [fields]


def pair_case(rng, a):
    """An inexact inverse, then the same ray with the exact inverse, whose rounding decides the near plane.

    The near code sits one past the far code, so the rounded-up product of the first vector hits
    where the second one misses.
    """
    exact = tie_case(rng, a, (0, 2, 4, 6, 8), 1, side="near", negative=True)
    if exact is None:
        return None
    inexact = (exact[0], list(exact[1]), exact[2], exact[3], exact[4])
    inexact[1][a] |= rng.choice([0x001, 0x800, 0xFFF])
    if box_mask(*inexact) == box_mask(*exact):
        return None
    return [inexact, exact]


def boundary_case(rng, a):
    """A plane tie with an odd exact inverse, where a product lies just below a code boundary."""
    fields = tie_case(rng, a, (0,), 0)
    if fields is None or not boundary_corner(fields, a):
        return None
    return [fields]


CLASSES = [("interval", interval_case), ("carry", carry_case), ("sticky", sticky_case),
           ("pair", pair_case), ("boundary", boundary_case)]


def main():
    rng = random.Random(SEED)
    lines = []
    for name, make in CLASSES:
        made = 0
        tries = 0
        while made < COUNTS[name]:
            tries += 1
            if tries > 20000 * COUNTS[name]:
                sys.exit("%s: only %d of %d vectors after %d tries" % (name, made, COUNTS[name], tries))
            vectors = make(rng, made % 3)
            if vectors is None:
                continue
            for origin, inv, tmin, tcur, node in vectors:
                mask = box_mask(origin, inv, tmin, tcur, node)
                lines.append(formats.hex_line(bv.vector_word(mask, tcur, tmin, inv, origin, node), 772))
            made += 1
        print("%-8s %3d cases from %d tries" % (name, made, tries))
    with open(OUTPUT, "w") as out:
        out.write("// Written by tb/rt_box_corner_vectors.py (seed %d), %d vectors; do not edit\n" % (SEED, len(lines)))
        for line in lines:
            out.write(line + "\n")
    print("%d vectors in %s" % (len(lines), os.path.relpath(OUTPUT, ROOT)))


if __name__ == "__main__":
    main()

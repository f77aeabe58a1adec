# Protea-RTT box test model checks
import os
import random
from fractions import Fraction

import formats
from box_test import (Axis, box_mask, exact_meets, fits_significand, rd,
                      read_f32, ru, to_fraction)
from box_vectors import (NEG_INF, POS_INF, f32, f32_with_exponent, face_case,
                         inverse_of, quantized_node, random_direction,
                         raw_node, vector_unpack)

CASES = os.path.join(os.path.dirname(__file__), "..", "..", "tests", "cases")


def test_rounding_brackets():
    rng = random.Random(1)
    for _ in range(5000):
        v = (rng.randint(-(1 << 60), 1 << 60), rng.randint(-200, 200))
        value = to_fraction(v)
        low = to_fraction(rd(v))
        high = to_fraction(ru(v))
        assert low <= value <= high
        assert fits_significand(rd(v)) and fits_significand(ru(v))
        if low != value:
            # Check that the neighbours are at most one unit apart
            magnitude = abs(value)
            k = magnitude.numerator.bit_length() - \
                magnitude.denominator.bit_length()
            if Fraction(2) ** k > magnitude:
                k -= 1
            assert high - low <= Fraction(2) ** (k - 16)


def test_read_f32():
    assert read_f32(0x3F800000) == (1 << 23, -23)
    assert to_fraction(read_f32(0x00000001)) == 0
    assert to_fraction(read_f32(0x807FFFFF)) == 0
    assert to_fraction(read_f32(0x7F800000)) == Fraction(2) ** 128
    assert to_fraction(read_f32(0xFFFFFFFF)) == \
        -(2 - Fraction(1, 1 << 23)) * Fraction(2) ** 128


def test_face_case_hits():
    origin, inv, tmin, tcur, node = face_case()
    assert box_mask(origin, inv, tmin, tcur, node) & 1


def test_all_parallel_contains_origin():
    origin, inv, tmin, tcur, node = face_case()
    inv = [POS_INF, NEG_INF, 0x7FC00001]
    origin = [formats.f32_bits(2.0), 0, formats.f32_bits(4.0)]
    assert box_mask(origin, inv, tmin, tcur, node) & 1
    origin[2] = formats.f32_bits(4.01)
    assert not box_mask(origin, inv, tmin, tcur, node) & 1


def test_plane_bounds_bracket_exact():
    rng = random.Random(2)
    for _ in range(2000):
        o, d, p = (rng.getrandbits(32) for _ in range(3))
        if (d >> 23) & 0xFF == 255:
            continue
        e = rng.getrandbits(8)
        axis = Axis(o, d, p, e)
        q = rng.getrandbits(8)
        plane = to_fraction(read_f32(p)) + q * Fraction(2) ** (e - 127)
        exact = (plane - to_fraction(read_f32(o))) * to_fraction(read_f32(d))
        assert to_fraction(axis.t_dn(q)) <= exact <= to_fraction(axis.t_up(q))


def random_case(rng):
    kind = rng.randrange(4)
    if kind == 3:
        # Aim at a point of a child box
        scale = 10.0 ** rng.uniform(-3, 3)
        center = [rng.uniform(-scale, scale) for _ in range(3)]
        node, boxes = quantized_node(rng, center, scale / 4, p_valid=1.0)
        box = rng.choice([b for b in boxes if b is not None])
        target = [float(box[0][a] + (box[1][a] - box[0][a]) *
                        Fraction(rng.random())) for a in range(3)]
        origin = [f32(center[a] + rng.uniform(-scale, scale))
                  for a in range(3)]
        d = [target[a] - formats.bits_f32(origin[a]) for a in range(3)]
        inv = [inverse_of(x) for x in d]
        tmin = f32(rng.choice([0.0, 1e-3]))
        tcur = rng.choice([POS_INF, f32(1.0), f32(rng.uniform(0, 2))])
    elif kind == 0:
        # Shoot in a random direction near a quantized node
        scale = 10.0 ** rng.uniform(-3, 3)
        center = [rng.uniform(-scale, scale) for _ in range(3)]
        node, _ = quantized_node(rng, center, scale / 4)
        origin = [f32(center[a] + rng.uniform(-scale, scale))
                  for a in range(3)]
        inv = [inverse_of(x) for x in random_direction(rng)]
        tmin = f32(rng.choice([0.0, 1e-3]))
        tcur = rng.choice([POS_INF, f32(rng.uniform(0, 3 * scale))])
    elif kind == 1:
        # Draw fields with moderate exponents
        node = raw_node(rng, list(range(100, 150)))
        origin = [f32_with_exponent(rng, list(range(110, 140)))
                  for _ in range(3)]
        inv = [f32_with_exponent(rng, list(range(110, 140)) + [0, 255])
               for _ in range(3)]
        tmin = f32(rng.choice([0.0, 1e-3]))
        tcur = f32_with_exponent(rng, list(range(120, 140)) + [255])
    else:
        # Draw every field at random
        node = raw_node(rng)
        origin = [rng.getrandbits(32) for _ in range(3)]
        inv = [rng.getrandbits(32) for _ in range(3)]
        tmin = rng.getrandbits(32)
        tcur = rng.getrandbits(32)
    return origin, inv, tmin, tcur, node


def test_conservative_random():
    rng = random.Random(3)
    meets = 0
    for n in range(4000):
        origin, inv, tmin, tcur, node = random_case(rng)
        mask = box_mask(origin, inv, tmin, tcur, node)
        for c in range(4):
            if exact_meets(origin, inv, tmin, tcur, node, c):
                meets += 1
                assert mask >> c & 1, (origin, inv, tmin, tcur, hex(node), c)
        if n % 1000 == 999:
            print("%d cases, %d children met" % (n + 1, meets))
    assert meets > 500


def test_vectors_file_consistent():
    path = os.path.join(CASES, "box_test", "vectors.hex")
    with open(path) as f:
        lines = f.read().split()
    assert len(lines) >= 4000
    hits = [0] * 4
    exact_total = 0
    for n, line in enumerate(lines):
        assert len(line) == 193
        vector = vector_unpack(int(line, 16))
        fields = (vector["origin"], vector["inv_dir"], vector["tmin"],
                  vector["tcur"], vector["node"])
        assert box_mask(*fields) == vector["mask"]
        for c in range(4):
            hits[c] += vector["mask"] >> c & 1
            if exact_meets(*fields, c):
                exact_total += 1
                assert vector["mask"] >> c & 1
        if n % 1000 == 999:
            print("%d vectors checked" % (n + 1))
    assert min(hits) > 300
    assert exact_total > 1000

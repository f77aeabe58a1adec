# Protea-RTT box test vectors
import math
import os
import random
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

from fractions import Fraction  # noqa: E402

import formats  # noqa: E402
from box_test import box_mask  # noqa: E402

POS_INF = 0x7F800000
NEG_INF = 0xFF800000
SEED = 20240613

f32 = formats.f32_bits


def vector_word(mask, tcur, tmin, inv_dir, origin, node):
    return (mask << 768 | tcur << 736 | tmin << 704
            | formats.vec_pack(inv_dir) << 608
            | formats.vec_pack(origin) << 512 | node)


def vector_unpack(word):
    return dict(mask=word >> 768, tcur=(word >> 736) & formats.M32,
                tmin=(word >> 704) & formats.M32,
                inv_dir=formats.vec_unpack(word >> 608),
                origin=formats.vec_unpack(word >> 512),
                node=word & ((1 << 512) - 1))


def inverse_of(d):
    """Binary32 inverse of a direction component, signed infinity for 0."""
    if d == 0.0:
        return NEG_INF if math.copysign(1.0, d) < 0 else POS_INF
    inverse = 1.0 / d
    if abs(inverse) > 3.4e38:
        # Saturate at the largest finite binary32, so the axis stays in play
        return 0xFF7FFFFF if inverse < 0 else 0x7F7FFFFF
    return f32(inverse)


def random_pointers(rng, p_valid=0.9):
    pointers = []
    for _ in range(4):
        valid = 1 if rng.random() < p_valid else 0
        if rng.random() < 0.5:
            pointers.append(formats.ptr_inner(rng.getrandbits(40), valid))
        else:
            pointers.append(formats.ptr_leaf(rng.getrandbits(32),
                                             rng.randint(1, 15), valid))
    return pointers


def random_box(rng, center, size):
    lo = []
    hi = []
    for a in range(3):
        middle = center[a] + rng.uniform(-size, size)
        half = abs(rng.gauss(0, size / 2)) * (0 if rng.random() < 0.05 else 1)
        lo.append(Fraction(formats.bits_f32(f32(middle - half))))
        hi.append(Fraction(formats.bits_f32(f32(middle + half))))
        if lo[-1] > hi[-1]:
            lo[-1], hi[-1] = hi[-1], lo[-1]
    return lo, hi


def quantized_node(rng, center, size, n_children=None, p_valid=0.9):
    """A node quantized from random child boxes, with the boxes."""
    if n_children is None:
        n_children = rng.randint(1, 4)
    boxes = [random_box(rng, center, size) if c < n_children else None
             for c in range(4)]
    rng.shuffle(boxes)
    p, e, q_lo, q_hi = formats.quantize_boxes(boxes)
    pointers = random_pointers(rng, p_valid)
    pointers = [pointer if box is not None else pointer & ~(1 << 44)
                for pointer, box in zip(pointers, boxes)]
    return formats.node_pack(p, e, q_lo, q_hi, pointers), boxes


def raw_node(rng, exponents=None, p_valid=0.8):
    """A node of random fields, q_lo above q_hi and odd exponents included."""
    p = []
    for _ in range(3):
        if exponents:
            x = rng.choice(exponents)
            p.append(rng.getrandbits(1) << 31 | x << 23 | rng.getrandbits(23))
        else:
            p.append(rng.getrandbits(32))
    e = []
    for _ in range(3):
        draw = rng.random()
        if draw < 0.3:
            e.append(rng.choice([0, 1, 254, 255]))
        elif draw < 0.8:
            e.append(rng.randint(100, 140))
        else:
            e.append(rng.getrandbits(8))
    q_lo = []
    q_hi = []
    for _ in range(4):
        lo = [rng.getrandbits(8) for _ in range(3)]
        hi = [rng.getrandbits(8) for _ in range(3)]
        if rng.random() < 0.7:
            for a in range(3):
                if lo[a] > hi[a]:
                    lo[a], hi[a] = hi[a], lo[a]
        q_lo.append(lo)
        q_hi.append(hi)
    return formats.node_pack(p, e, q_lo, q_hi, random_pointers(rng, p_valid))


def random_direction(rng):
    while True:
        v = [rng.gauss(0, 1) for _ in range(3)]
        norm = math.sqrt(sum(x * x for x in v))
        if norm > 1e-6:
            return [x / norm for x in v]


def f32_with_exponent(rng, exponents):
    x = rng.choice(exponents)
    return rng.getrandbits(1) << 31 | x << 23 | rng.getrandbits(23)


def generate_vectors(seed=SEED):
    rng = random.Random(seed)
    vectors = []

    def emit(origin, inv_dir, tmin, tcur, node):
        mask = box_mask(origin, inv_dir, tmin, tcur, node)
        vectors.append(vector_word(mask, tcur, tmin, inv_dir, origin, node))

    # Shoot random rays at quantized nodes
    for _ in range(1000):
        scale = 10.0 ** rng.uniform(-3, 4)
        center = [rng.uniform(-scale, scale) for _ in range(3)]
        node, _ = quantized_node(rng, center, scale / 2)
        origin = [f32(center[a] + rng.uniform(-scale, scale) / 2)
                  for a in range(3)]
        d = random_direction(rng)
        tmin = f32(rng.choice([0.0, 1e-3, rng.uniform(0, scale)]))
        tcur = rng.choice([POS_INF, f32(rng.uniform(0, 4 * scale)),
                           f32(scale * 2)])
        emit(origin, [inverse_of(x) for x in d], tmin, tcur, node)

    # Aim at a point of a child box
    for _ in range(700):
        emit(*aimed_case(rng, 10.0 ** rng.uniform(-2, 3)))

    # Put an interval end a few rounding units off the exact entry or exit
    for _ in range(600):
        origin, inv, tmin, tcur, node = aimed_case(
            rng, 10.0 ** rng.uniform(-2, 3))
        c = rng.randrange(4)
        lo, hi = formats.node_child_box(node, c)
        near = None
        far = None
        for a in range(3):
            o = formats.f32_fraction(origin[a])
            d = formats.f32_fraction(inv[a])
            t1, t2 = sorted(((lo[a] - o) * d, (hi[a] - o) * d))
            near = t1 if near is None else max(near, t1)
            far = t2 if far is None else min(far, t2)
        relative = 2.0 ** -rng.randint(12, 26)
        if rng.random() < 0.5 or far <= 0:
            tcur = f32(float(near) * (1 - rng.choice([-1, 1]) * relative))
            tmin = f32(0.0)
        else:
            tmin = f32(float(far) * (1 + rng.choice([-1, 1]) * relative))
            tcur = POS_INF
        emit(origin, inv, tmin, tcur, node)

    # Graze faces, edges and corners, with interval ends on planes
    for _ in range(700):
        # Use power-of-two steps, so every plane is an exact binary32
        step_exp = rng.randint(-6, 3)
        step = 2.0 ** step_exp
        p = [float(rng.randint(-64, 64)) * step for _ in range(3)]
        e = [step_exp + 127] * 3
        q_lo = [[rng.randint(0, 100) for _ in range(3)] for _ in range(4)]
        q_hi = [[q_lo[c][a] + rng.randint(0, 150) for a in range(3)]
                for c in range(4)]
        pointers = random_pointers(rng, 0.95)
        node = formats.node_pack([f32(x) for x in p], e, q_lo, q_hi, pointers)
        c = rng.randrange(4)
        lo = [p[a] + q_lo[c][a] * step for a in range(3)]
        hi = [p[a] + q_hi[c][a] * step for a in range(3)]
        kind = rng.randrange(4)
        o = [rng.choice([lo[a], hi[a], (lo[a] + hi[a]) / 2,
                         lo[a] - step * rng.randint(1, 40),
                         hi[a] + step * rng.randint(1, 40)]) for a in range(3)]
        d = [rng.choice([-1.0, 1.0, -0.5, 2.0, 0.25, -4.0]) for _ in range(3)]
        if kind == 0:
            # Run along a face
            a = rng.randrange(3)
            o[a] = rng.choice([lo[a], hi[a]])
            d[a] = rng.choice([0.0, -0.0])
        elif kind == 1:
            # Aim exactly at a corner or an edge point
            corner = [rng.choice([lo[a], hi[a]]) for a in range(3)]
            k = rng.choice([1.0, 2.0, 4.0, 0.5])
            o = [corner[a] - d[a] * k for a in range(3)]
        inv = [inverse_of(x) for x in d]
        plane_ts = []
        for a in range(3):
            if d[a] != 0.0:
                for plane in (lo[a], hi[a]):
                    plane_ts.append((plane - o[a]) / d[a])
        tmin = f32(0.0)
        tcur = POS_INF
        if plane_ts and kind in (2, 3):
            t = rng.choice(plane_ts)
            if kind == 2:
                tcur = f32(t)
                tmin = f32(rng.choice([0.0, 1e-3, -1.0]))
            else:
                tmin = f32(t)
                tcur = rng.choice([POS_INF, f32(t), f32(t * 2 + 1)])
        elif rng.random() < 0.5:
            tmin = f32(1e-3)
        emit([f32(x) for x in o], inv, tmin, tcur, node)

    # Mark one to three axes parallel with exponent 255
    emit(*face_case())
    for _ in range(500):
        step_exp = rng.randint(-4, 2)
        step = 2.0 ** step_exp
        p = [float(rng.randint(-16, 16)) * step for _ in range(3)]
        e = [step_exp + 127] * 3
        q_lo = [[rng.randint(0, 60) for _ in range(3)] for _ in range(4)]
        q_hi = [[q_lo[c][a] + rng.randint(0, 60) for a in range(3)]
                for c in range(4)]
        if rng.random() < 0.1:
            a = rng.randrange(3)
            c = rng.randrange(4)
            q_lo[c][a], q_hi[c][a] = q_hi[c][a] + 1, q_lo[c][a]
        node = formats.node_pack([f32(x) for x in p], e, q_lo, q_hi,
                                 random_pointers(rng, 0.95))
        c = rng.randrange(4)
        lo = [p[a] + q_lo[c][a] * step for a in range(3)]
        hi = [p[a] + q_hi[c][a] * step for a in range(3)]
        parallel_count = rng.choice([1, 1, 2, 3])
        parallel_axes = rng.sample(range(3), parallel_count)
        origin = []
        inv = []
        for a in range(3):
            if a in parallel_axes:
                o = rng.choice([lo[a], hi[a], (lo[a] + hi[a]) / 2,
                                lo[a] - step / 4, hi[a] + step / 4,
                                lo[a] - step, hi[a] + step])
                inv.append(rng.choice([POS_INF, NEG_INF, 0x7FC00000,
                                       0xFFFFFFFF,
                                       f32_with_exponent(rng, [255])]))
            else:
                o = rng.uniform(lo[a] - 8 * step, hi[a] + 8 * step)
                inv.append(inverse_of(rng.choice([-1.0, 1.0]) *
                                      rng.uniform(0.1, 3)))
            origin.append(f32(o))
        tmin = f32(rng.choice([0.0, 1e-3, 0.5]))
        tcur = rng.choice([POS_INF, f32(rng.uniform(0, 30)), tmin,
                           f32(formats.bits_f32(tmin) * 0.999)])
        emit(origin, inv, tmin, tcur, node)

    # Aim at scales near both ends of the range
    for _ in range(400):
        k = rng.choice([rng.randint(-100, -90), rng.randint(90, 110)])
        j = rng.randint(-100 - min(k, 0), 100 - max(k, 0))
        emit(*aimed_case(rng, 2.0 ** k, 2.0 ** j))

    # Use exponents near 1 and 254, and 0 and 255, in every field
    exponent_sets = [[1, 2, 3], [252, 253, 254], [0, 255], [0, 1, 254, 255],
                     list(range(1, 255))]
    for _ in range(300):
        exponents = rng.choice(exponent_sets)
        node = raw_node(rng, rng.choice(exponent_sets))
        origin = [f32_with_exponent(rng, rng.choice(exponent_sets))
                  for _ in range(3)]
        inv = [f32_with_exponent(rng, rng.choice(exponent_sets))
               for _ in range(3)]
        tmin = rng.choice([f32(0.0), f32_with_exponent(rng, exponents),
                           f32(1e-3)])
        tcur = rng.choice([POS_INF, f32_with_exponent(rng, exponents),
                           0x7FFFFFFF, f32_with_exponent(rng, [255])])
        emit(origin, inv, tmin, tcur, node)

    # Use zero and denormal fields, invalid children, q_lo above q_hi
    for _ in range(400):
        node = raw_node(rng, [0, 0, 127, 130, 120], p_valid=0.6)
        origin = [rng.choice([0, 0x80000000, rng.getrandbits(23),
                              1 << 31 | rng.getrandbits(23),
                              f32(rng.uniform(-10, 10))]) for _ in range(3)]
        inv = [rng.choice([0, 0x80000000, rng.getrandbits(23),
                           1 << 31 | rng.getrandbits(23),
                           f32(rng.uniform(-10, 10)), POS_INF, NEG_INF])
               for _ in range(3)]
        tmin = rng.choice([0, 0x80000000, rng.getrandbits(23), f32(1e-3)])
        tcur = rng.choice([POS_INF, 0, rng.getrandbits(23),
                           f32(rng.uniform(0, 100))])
        emit(origin, inv, tmin, tcur, node)

    # Order the limits oddly: tmin above tcur, negative, equal
    for _ in range(200):
        scale = 10.0 ** rng.uniform(-1, 2)
        center = [rng.uniform(-scale, scale) for _ in range(3)]
        node, _ = quantized_node(rng, center, scale / 2)
        origin = [f32(center[a] + rng.uniform(-scale, scale))
                  for a in range(3)]
        inv = [inverse_of(x) for x in random_direction(rng)]
        a = rng.uniform(-2 * scale, 2 * scale)
        b = rng.uniform(-2 * scale, 2 * scale)
        tmin, tcur = rng.choice([(f32(a), f32(b)), (f32(a), f32(a)),
                                 (f32(max(a, b)), f32(min(a, b))),
                                 (f32(-abs(a)), f32(-abs(b) / 2))])
        emit(origin, inv, tmin, tcur, node)
    return vectors


def aimed_case(rng, scale, dir_scale=1.0):
    """A ray aimed at a point of one child box of a quantized node.

    dir_scale multiplies the direction, and so divides every distance.
    """
    center = [rng.uniform(-scale, scale) for _ in range(3)]
    node, boxes = quantized_node(rng, center, scale / 4, p_valid=0.95)
    box = rng.choice([b for b in boxes if b is not None])
    target = [float(box[0][a] + (box[1][a] - box[0][a]) *
                    Fraction(rng.random())) for a in range(3)]
    origin = [f32(center[a] + rng.uniform(-2 * scale, 2 * scale))
              for a in range(3)]
    d = [(target[a] - formats.bits_f32(origin[a])) * dir_scale
         for a in range(3)]
    tmin = f32(rng.choice([0.0, 1e-3, 0.5]) / dir_scale)
    tcur = rng.choice([POS_INF, f32(rng.uniform(0.5, 1.5) / dir_scale),
                       f32(1.0 / dir_scale)])
    return origin, [inverse_of(x) for x in d], tmin, tcur, node


def face_case():
    """A ray in the plane y = 0 on the low face of child 0, a hit.

    Child 0 spans y from 0 to 4 with p_y = 0, and the ray has inverse
    direction -inf on y and tmin 0.001.
    """
    e = [127 - 5] * 3
    q_lo = [[0, 0, 0]] + [[10, 10, 10]] * 3
    q_hi = [[128, 128, 128]] + [[20, 20, 20]] * 3
    pointers = [formats.ptr_leaf(5, 2)] + [formats.ptr_inner(0x8000001000)] * 3
    node = formats.node_pack([0, 0, 0], e, q_lo, q_hi, pointers)
    origin = [f32(-1.0), f32(0.0), f32(1.0)]
    inv = [f32(1.0), NEG_INF, f32(2.0)]
    return origin, inv, f32(0.001), POS_INF, node


def write(folder, seed=SEED):
    vectors = generate_vectors(seed)
    os.makedirs(folder, exist_ok=True)
    with open(os.path.join(folder, "vectors.hex"), "w") as f:
        for vector in vectors:
            f.write(formats.hex_line(vector, 772) + "\n")
    with open(os.path.join(folder, "ABOUT.txt"), "w") as f:
        f.write("Generated by `python3 model/write_cases.py` "
                "(model/box_vectors.py, seed %d); do not edit.\n" % seed)
        f.write("%d vectors, one per line, 193 hex digits: [771:768] expected"
                " mask, [767:736] tcur, [735:704] tmin, [703:608] inverse"
                " direction (x low), [607:512] origin (x low), [511:0] node"
                " line.\n" % len(vectors))
    return vectors

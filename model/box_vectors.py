# Protea-RTT box test vectors
import math
import os
import random
import struct
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

from fractions import Fraction  # noqa: E402

import formats  # noqa: E402
from box_test import box_mask, cmp, k_of, node_terms, read_f32  # noqa: E402

POS_INF = 0x7F800000
NEG_INF = 0xFF800000
SEED = 20240613
CODE_LIMIT = 1 << 15
BASE_LIMIT = 1 << 24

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


# Binary32 helpers

def exact_f32(value, top=False):
    """Bits of value if it is zero or a normal binary32, else None.

    With top set, values from 2^128 up take exponent field 255, which the box
    test reads as an ordinary number everywhere except on an inverse
    direction.
    """
    value = Fraction(value)
    if value == 0:
        return 0
    negative = value < 0
    magnitude = -value if negative else value
    k = k_of_fraction(magnitude) - 1
    if k < -126 or k > (128 if top else 127):
        return None
    units = magnitude / Fraction(2) ** (k - 23)
    if units.denominator != 1:
        return None
    bits = (k + 127) << 23 | (units.numerator - (1 << 23))
    return bits | (1 << 31) if negative else bits


def k_of_fraction(magnitude):
    """k with 2^(k - 1) <= magnitude < 2^k, for a positive Fraction."""
    k = magnitude.numerator.bit_length() - magnitude.denominator.bit_length()
    while Fraction(2) ** k <= magnitude:
        k += 1
    while Fraction(2) ** (k - 1) > magnitude:
        k -= 1
    return k


def near_f32(value):
    """Nearest binary32 of a Fraction, or None beyond the finite range."""
    try:
        return f32(float(value))
    except (OverflowError, struct.error):
        return None


def f32_step(bits, n):
    """The binary32 n steps up (n > 0) or down in value order."""
    key = -(bits & 0x7FFFFFFF) if bits >> 31 else bits
    key += n
    if key < 0:
        return 0x80000000 | -key
    return min(key, 0x7FFFFFFF)


def f32_value(bits):
    return formats.f32_fraction(bits)


def ulp_of(bits):
    x = (bits >> 23) & 0xFF
    return Fraction(2) ** (max(x, 1) - 150)


# Node builders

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


def child_planes(node, c):
    planes = node >> (120 + 48 * c)
    return ([(planes >> (8 * a)) & 0xFF for a in range(3)],
            [(planes >> (24 + 8 * a)) & 0xFF for a in range(3)])


def set_planes(node, c, a, q_low, q_high):
    shift = 120 + 48 * c
    node &= ~(0xFF << (shift + 8 * a)) & ~(0xFF << (shift + 24 + 8 * a))
    return node | q_low << (shift + 8 * a) | q_high << (shift + 24 + 8 * a)


def set_field(node, a, bits):
    return node & ~(formats.M32 << (32 * a)) | bits << (32 * a)


def node_p(node, a):
    return (node >> (32 * a)) & formats.M32


def node_e(node, a):
    return (node >> (96 + 8 * a)) & 0xFF


def valid_children(node):
    children = [c for c in range(4) if (node >> (312 + 48 * c + 44)) & 1]
    return children or list(range(4))


def random_direction(rng):
    while True:
        v = [rng.gauss(0, 1) for _ in range(3)]
        norm = math.sqrt(sum(x * x for x in v))
        if norm > 1e-6:
            return [x / norm for x in v]


def f32_with_exponent(rng, exponents):
    x = rng.choice(exponents)
    return rng.getrandbits(1) << 31 | x << 23 | rng.getrandbits(23)


def grid_of(origin, inv, tmin, tcur, node):
    return node_terms(origin, inv, tmin, tcur, node)[1]


# Ordinary classes

def random_case(rng):
    scale = 10.0 ** rng.uniform(-3, 4)
    center = [rng.uniform(-scale, scale) for _ in range(3)]
    node, _ = quantized_node(rng, center, scale / 2)
    origin = [f32(center[a] + rng.uniform(-scale, scale) / 2)
              for a in range(3)]
    d = random_direction(rng)
    tmin = f32(rng.choice([0.0, 1e-3, rng.uniform(0, scale)]))
    tcur = rng.choice([POS_INF, f32(rng.uniform(0, 4 * scale)),
                       f32(scale * 2)])
    return origin, [inverse_of(x) for x in d], tmin, tcur, node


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


def some_aimed_case(rng):
    return aimed_case(rng, 10.0 ** rng.uniform(-2, 3))


def entry_exit_case(rng):
    origin, inv, tmin, tcur, node = some_aimed_case(rng)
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
    relative = 2.0 ** -rng.randint(8, 24)
    if rng.random() < 0.5 or far <= 0:
        tcur = f32(float(near) * (1 - rng.choice([-1, 1]) * relative))
        tmin = f32(0.0)
    else:
        tmin = f32(float(far) * (1 + rng.choice([-1, 1]) * relative))
        tcur = POS_INF
    return origin, inv, tmin, tcur, node


def grazing_case(rng):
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
    return [f32(x) for x in o], inv, tmin, tcur, node


def parallel_case(rng):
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
    parallel_axes = rng.sample(range(3), rng.choice([1, 1, 2, 3]))
    origin = []
    inv = []
    for a in range(3):
        if a in parallel_axes:
            o = rng.choice([lo[a], hi[a], (lo[a] + hi[a]) / 2,
                            lo[a] - step / 4, hi[a] + step / 4,
                            lo[a] - step, hi[a] + step])
            inv.append(rng.choice([POS_INF, NEG_INF, 0x7FC00000, 0xFFFFFFFF,
                                   f32_with_exponent(rng, [255])]))
        else:
            o = rng.uniform(lo[a] - 8 * step, hi[a] + 8 * step)
            inv.append(inverse_of(rng.choice([-1.0, 1.0]) *
                                  rng.uniform(0.1, 3)))
        origin.append(f32(o))
    tmin = f32(rng.choice([0.0, 1e-3, 0.5]))
    tcur = rng.choice([POS_INF, f32(rng.uniform(0, 30)), tmin,
                       f32(formats.bits_f32(tmin) * 0.999)])
    return origin, inv, tmin, tcur, node


def scale_case(rng):
    k = rng.choice([rng.randint(-100, -90), rng.randint(90, 110)])
    j = rng.randint(-100 - min(k, 0), 100 - max(k, 0))
    return aimed_case(rng, 2.0 ** k, 2.0 ** j)


EXPONENT_SETS = [[1, 2, 3], [252, 253, 254], [0, 255], [0, 1, 254, 255],
                 list(range(1, 255))]


def exponent_case(rng):
    exponents = rng.choice(EXPONENT_SETS)
    node = raw_node(rng, rng.choice(EXPONENT_SETS))
    origin = [f32_with_exponent(rng, rng.choice(EXPONENT_SETS))
              for _ in range(3)]
    inv = [f32_with_exponent(rng, rng.choice(EXPONENT_SETS))
           for _ in range(3)]
    tmin = rng.choice([f32(0.0), f32_with_exponent(rng, exponents),
                       f32(1e-3)])
    tcur = rng.choice([POS_INF, f32_with_exponent(rng, exponents),
                       0x7FFFFFFF, f32_with_exponent(rng, [255])])
    return origin, inv, tmin, tcur, node


def zero_case(rng):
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
    return origin, inv, tmin, tcur, node


def order_case(rng):
    scale = 10.0 ** rng.uniform(-1, 2)
    center = [rng.uniform(-scale, scale) for _ in range(3)]
    node, _ = quantized_node(rng, center, scale / 2)
    origin = [f32(center[a] + rng.uniform(-scale, scale)) for a in range(3)]
    inv = [inverse_of(x) for x in random_direction(rng)]
    a = rng.uniform(-2 * scale, 2 * scale)
    b = rng.uniform(-2 * scale, 2 * scale)
    tmin, tcur = rng.choice([(f32(a), f32(b)), (f32(a), f32(a)),
                             (f32(max(a, b)), f32(min(a, b))),
                             (f32(-abs(a)), f32(-abs(b) / 2))])
    return origin, inv, tmin, tcur, node


def face_case():
    """A ray in the plane y = 0 on the low face of child 0, a hit.

    Child 0 spans 0 to 4 on every axis with p = 0 and e = 127, and the ray
    has inverse direction -inf on y and tmin 0.001.
    """
    e = [127] * 3
    q_lo = [[0, 0, 0]] + [[10, 10, 10]] * 3
    q_hi = [[4, 4, 4]] + [[20, 20, 20]] * 3
    pointers = [formats.ptr_leaf(5, 2)] + [formats.ptr_inner(0x8000001000)] * 3
    node = formats.node_pack([0, 0, 0], e, q_lo, q_hi, pointers)
    origin = [f32(-1.0), f32(0.0), f32(1.0)]
    inv = [f32(1.0), NEG_INF, f32(2.0)]
    return origin, inv, f32(0.001), POS_INF, node


def face_cases():
    """The face case and its neighbours on the low and high faces."""
    cases = []
    origin, inv, tmin, tcur, node = face_case()
    for y in (0.0, -0.0, 4.0, 2.0 ** -20, -(2.0 ** -20), 4.0 + 2.0 ** -21,
              4.0 + 2.0 ** -8, 4.0 - 2.0 ** -21, -(2.0 ** -8), 1e-30):
        for inverse in (NEG_INF, POS_INF, 0x7FC00000):
            cases.append(([origin[0], f32(y), origin[2]],
                          [inv[0], inverse, inv[2]], tmin, tcur, node))

    # Repeat with a finer scale and children far from p
    fine = set_planes(node, 0, 1, 0, 128)
    for a in range(3):
        fine = fine & ~(0xFF << (96 + 8 * a)) | (127 - 5) << (96 + 8 * a)
    for y in (0.0, 4.0, 4.0 + 2.0 ** -20, -(2.0 ** -20)):
        cases.append(([origin[0], f32(y), origin[2]], inv, tmin, tcur, fine))
    return cases


# Boundary classes

def interval_code_case(rng):
    """tmin or tcur on the code of a child's deciding plane, or an ulp off."""
    origin, inv, _, _, node = some_aimed_case(rng)
    axes, grid, _, _ = node_terms(origin, inv, 0, POS_INF, node)
    unit = Fraction(2) ** (grid - 14)
    c = rng.choice(valid_children(node))
    q_lo, q_hi = child_planes(node, c)
    near = []
    far = []
    for a, axis in enumerate(axes):
        if axis.parallel or axis.steep:
            continue
        low, high = (q_lo[a], q_hi[a]) if axis.sign == 0 else \
            (q_hi[a], q_lo[a])
        near.append(axis.t_dn(low))
        far.append(axis.t_up(high))
    if not near:
        return None

    # Put tcur on the last entry or tmin on the first exit
    set_tcur = rng.random() < 0.5
    if rng.random() < 0.75:
        n = max(near) if set_tcur else min(far)
    else:
        n = rng.choice(near + far)
    n += rng.choice([0, 0, 0, -1, 1])
    if abs(n) >= CODE_LIMIT:
        return None
    bits = exact_f32(n * unit)
    if bits is None:
        return None
    bits = f32_step(bits, rng.choice([0, -1, 1, -1 if set_tcur else 1]))

    # Keep the grid decided by the node, mostly
    if set_tcur:
        tmin = rng.choice([f32(-(2.0 ** rng.randint(40, 127))),
                           f32(-(2.0 ** rng.randint(40, 127))),
                           0, f32(1e-3)])
        return origin, inv, tmin, bits, node
    tcur = POS_INF
    if rng.random() < 0.25 and abs(min(far)) < CODE_LIMIT:
        other = exact_f32(min(far) * unit)
        if other is not None and f32_value(other) >= f32_value(bits):
            tcur = other
    return origin, inv, bits, tcur, node


STEEP_STEPS = [Fraction(v) for v in (32752, 32760, 32768, 32784, 32800,
                                     32764, 32776)] + [
    32760 + Fraction(1, 512), 32768 - Fraction(1, 512),
    32768 + Fraction(1, 256), 32784 - Fraction(1, 256),
    32760 + Fraction(1, 2), 32768 + Fraction(5)]


def steep_case(rng):
    """An axis whose step code sits at the steep threshold, either sign."""
    origin, inv, _, _, node = some_aimed_case(rng)
    a = rng.randrange(3)
    trial = list(inv)
    trial[a] = POS_INF
    grid = grid_of(origin, trial, 0, POS_INF, node)

    # Let the ray term or the other axes decide the grid
    if rng.random() < 0.5:
        grid -= rng.randint(0, 6)
        if not -125 <= grid <= 128:
            return None
        tcur = (grid + 126) << 23 | rng.getrandbits(23)
        tmin = rng.choice([0, tcur & 0x7FFFFF | max(grid + 120, 1) << 23])
    else:
        tcur = POS_INF
        tmin = rng.choice([0, f32(1e-3)])

    # Set the inverse direction for the chosen step code
    e = node_e(node, a)
    step_code = rng.choice(STEEP_STEPS)
    bits = exact_f32(step_code * Fraction(2) ** (grid - 14 + 127 - e))
    if bits is None:
        return None
    inv = list(inv)
    inv[a] = bits | rng.getrandbits(1) << 31

    # Put the origin near a plane of a child on that axis
    c = rng.choice(valid_children(node))
    q_lo, q_hi = child_planes(node, c)
    if rng.random() < 0.4:
        q_lo[a] = rng.choice([0, 0, 1, q_lo[a]])
        q_hi[a] = rng.choice([255, 255, 254, q_hi[a]])
        q_lo[a] = min(q_lo[a], q_hi[a])
        node = set_planes(node, c, a, q_lo[a], q_hi[a])
    half = rng.choice([2 * q_lo[a] - 1, 2 * q_lo[a] - 2, 2 * q_lo[a],
                       2 * q_hi[a], 2 * q_hi[a] + 1, 2 * q_hi[a] + 2,
                       q_lo[a] + q_hi[a], rng.randint(-6, 516),
                       rng.randint(-4, 0), rng.randint(510, 514)])
    step = Fraction(2) ** (e - 127)
    o = near_f32(f32_value(node_p(node, a)) + Fraction(half, 2) * step)
    if o is None:
        return None
    origin = list(origin)
    origin[a] = f32_step(o, rng.choice([0, 0, 0, -1, 1]))
    return origin, inv, tmin, tcur, node


def origin_code_case(rng):
    """A parallel axis with the origin on a half step of the node grid."""
    origin, inv, tmin, tcur, node = some_aimed_case(rng)
    axes = rng.sample(range(3), rng.choice([1, 1, 1, 2, 3]))
    origin = list(origin)
    inv = list(inv)
    for a in axes:
        inv[a] = rng.choice([POS_INF, NEG_INF, 0x7FC00000, 0xFF800001,
                             f32_with_exponent(rng, [255])])
        c = rng.choice(valid_children(node))
        q_lo, q_hi = child_planes(node, c)

        # Stretch the child to the grid ends now and then
        if rng.random() < 0.3:
            q_lo[a] = rng.choice([0, 0, 1, q_lo[a]])
            q_hi[a] = rng.choice([255, 255, 254, q_hi[a]])
            q_lo[a] = min(q_lo[a], q_hi[a])
            node = set_planes(node, c, a, q_lo[a], q_hi[a])
        half = rng.choice([2 * q_lo[a], 2 * q_lo[a] - 1, 2 * q_hi[a],
                           2 * q_hi[a] + 1, -1, -2, -3, -4, 0, 509, 510,
                           511, 512, 513, 514])
        step = Fraction(2) ** (node_e(node, a) - 127)
        o = near_f32(f32_value(node_p(node, a)) + Fraction(half, 2) * step)
        if o is None:
            return None
        origin[a] = f32_step(o, rng.choice([0, 0, -1, 1, -2, 2]))
    return origin, inv, tmin, tcur, node


def grid_decision_case(rng):
    """The grid decided by the node, by the ray, by both, or clamped."""
    origin, inv, tmin, tcur, node = some_aimed_case(rng)
    grid = grid_of(origin, inv, 0, POS_INF, node)
    kind = rng.randrange(5)
    if kind < 3:
        # Put the ray term below, on or just above the node term
        ray_grid = grid + [-rng.randint(1, 20), 0, 1][kind]
        if not -125 <= ray_grid <= 128:
            return None
        tcur = (ray_grid + 126) << 23 | rng.getrandbits(23)
        if rng.random() < 0.3:
            tmin, tcur = tcur, rng.choice([0, f32(1e-3), tcur >> 1])
        else:
            tmin = rng.choice([0, f32(1e-3) if ray_grid > -100 else 0])
        return origin, inv, tmin, tcur, node
    if kind == 3:
        # Let a large negative tmin decide the ray term
        ray_grid = grid + rng.randint(-3, 3)
        if not -125 <= ray_grid <= 128:
            return None
        tmin = 1 << 31 | (ray_grid + 126) << 23 | rng.getrandbits(23)
        tcur = rng.choice([0, f32(1.0), tmin & 0x7FFFFFFF, f32(1e-3)])
        return origin, inv, tmin, tcur, node

    # Read one inverse direction as zero, so the grid clamps low
    inv = list(inv)
    a = rng.randrange(3)
    inv[a] = rng.choice([0, 0x80000000, rng.getrandbits(23),
                         1 << 31 | rng.getrandbits(23)])
    if rng.random() < 0.5:
        origin = list(origin)
        origin[a] = rng.choice([node_p(node, a), origin[a],
                                f32_step(node_p(node, a), 1)])
    tmin = rng.choice([0, 0x80000000, 1, 0x80000001, f32(1e-3),
                       f32(-1e-3), 0x00800000])
    tcur = rng.choice([POS_INF, 0, 1, 0x00800000, f32(1.0), 0x80800000])
    return origin, inv, tmin, tcur, node


def tiny_case(rng):
    origin, inv, _, _, node = some_aimed_case(rng)
    return tiny_clamped_case(rng, list(origin), list(inv), node,
                             rng.randrange(3))


def tiny_clamped_case(rng, origin, inv, node, a):
    """A zero inverse direction beside tiny distances on the other axes.

    Codes within 2^-250 of zero and a difference far from zero on the zero
    axis make both the clamp value and k(0) show in the mask.
    """
    origin = list(origin)
    inv[a] = rng.choice([0, 0x80000000, rng.getrandbits(23)])
    if rng.random() < 0.5:
        far = (rng.randint(200, 254) << 23 | rng.getrandbits(23)
               | rng.getrandbits(1) << 31)
        origin[a] = far
    c = rng.choice(valid_children(node))
    q_lo, q_hi = child_planes(node, c)
    for b in range(3):
        if b == a:
            continue
        node = node & ~(0xFF << (96 + 8 * b)) | rng.randint(0, 3) << (96 + 8 * b)
        p_bits = rng.randint(1, 24) << 23 | rng.getrandbits(23)
        p_bits |= rng.getrandbits(1) << 31
        node = set_field(node, b, p_bits)
        inv[b] = (rng.randint(1, 8) << 23 | rng.getrandbits(23)
                  | rng.getrandbits(1) << 31)

        # Put the child's first plane just ahead of the origin, mostly
        if rng.random() < 0.7:
            node = set_planes(node, c, b, 0, max(q_hi[b], 1))
        offset = rng.choice([rng.randint(1, 3), rng.randint(1, 64)])
        if rng.random() < 0.2:
            offset = rng.randint(-3, 3)
        elif inv[b] >> 31 == 0:
            offset = -offset
        origin[b] = f32_step(p_bits, offset)
    tmin = rng.choice([0, 0, 0, 0x80000000, 0x00800000, 0x00800000 | 1,
                       rng.randint(1, 10) << 23])
    tcur = rng.choice([POS_INF, 0x00800000, f32(1.0)])
    return origin, inv, tmin, tcur, node


LOW_BITS = [0x001, 0xFFF, 0x800, 0x7FF, 0x801, 0x000, 0x002, 0xFFE]


def rounding_case(rng):
    """A difference or an inverse whose 12-bit rounding is barely inexact."""
    origin, inv, tmin, tcur, node = some_aimed_case(rng)
    origin = list(origin)
    inv = list(inv)
    for a in rng.sample(range(3), rng.randint(1, 3)):
        if rng.random() < 0.5:
            if (inv[a] >> 23) & 0xFF not in (0, 255):
                inv[a] = inv[a] & ~0xFFF | rng.choice(LOW_BITS)
            continue
        largest = rng.random() < 0.5
        moved = shift_difference(node_p(node, a), origin[a], largest)
        if moved is not None:
            origin[a] = moved
    return origin, inv, tmin, tcur, node


def shift_difference(p_bits, o_bits, largest):
    """An origin near o for which p - o lies just above a 12-bit value.

    With largest set, p - o lies just below the next 12-bit value instead,
    so RD and RU discard almost a whole unit.
    """
    p = f32_value(p_bits)
    o = f32_value(o_bits)
    difference = p - o
    if difference == 0:
        return None
    k = k_of_fraction(abs(difference))
    unit = Fraction(2) ** (k - 12)
    ulp = ulp_of(o_bits)
    if ulp >= unit:
        return None
    residual = difference - (difference // unit) * unit
    target = unit - ulp if largest else ulp
    move = ((residual - target) // ulp) * ulp
    for extra in (0, 1, -1, 2, -2):
        candidate = exact_f32(o + move + extra * ulp)
        if candidate is None:
            continue
        new = p - f32_value(candidate)
        if new == 0:
            continue
        new_unit = Fraction(2) ** (k_of_fraction(abs(new)) - 12)
        rest = new - (new // new_unit) * new_unit
        if rest and (rest <= 2 * ulp or rest >= new_unit - 2 * ulp):
            return candidate
    return None


def base_saturation_case(rng):
    """A ray term that puts a base code near or far beyond 2^24."""
    origin, inv, tmin, tcur, node = some_aimed_case(rng)
    axes, grid, _, _ = node_terms(origin, inv, 0, POS_INF, node)
    sloped = [axis for axis in axes if not axis.parallel]
    if not sloped:
        return None
    axis = rng.choice(sloped)
    k_product = max(k_of(product) for product in axis.products)
    if k_product < -200:
        return None
    beyond = rng.choice([-1, 0, 0, 1, 1, 2, rng.randint(3, 40)])
    ray_grid = k_product + 14 - 24 - beyond
    if not -125 <= ray_grid <= 128 or ray_grid > grid:
        return None
    tcur = (ray_grid + 126) << 23 | rng.getrandbits(23)
    return origin, inv, rng.choice([0, tcur >> 1, tcur]), tcur, node


def plane_saturation_case(rng):
    """A sloped plane code just inside or outside plus or minus 2^15."""
    origin, inv, tmin, _, node = some_aimed_case(rng)
    origin = list(origin)
    a = rng.randrange(3)
    if (inv[a] >> 23) & 0xFF in (0, 255):
        return None
    c = rng.choice(valid_children(node))
    q_lo, q_hi = child_planes(node, c)
    q = rng.choice([q_lo[a], q_hi[a]])
    lower = rng.random() < 0.5
    target = rng.choice([CODE_LIMIT, -CODE_LIMIT]) + rng.randint(-3, 3)
    tcur = POS_INF
    if rng.random() < 0.5:
        trial = list(inv)
        trial[a] = POS_INF
        ray_grid = grid_of(origin, trial, 0, POS_INF, node) - 1
        if not -125 <= ray_grid <= 128:
            return None
        tcur = (ray_grid + 126) << 23 | rng.getrandbits(23)
        tmin = 0

    # Move the origin along the axis until the code lands on the target
    d = f32_value(inv[a])
    for _ in range(6):
        axes, grid, _, _ = node_terms(origin, inv, tmin, tcur, node)
        axis = axes[a]
        if axis.steep:
            return None
        if lower:
            code = axis.b_dn_raw + q * axis.s_dn
        else:
            code = axis.b_up_raw + q * axis.s_up
        miss = target - code
        if miss == 0:
            break
        unit = Fraction(2) ** (grid - 14)
        moved = near_f32(f32_value(origin[a]) - miss * unit / d)
        if moved is None:
            return None
        if moved == origin[a]:
            moved = f32_step(moved, 1 if (miss > 0) == (d < 0) else -1)
        origin[a] = moved
    return origin, inv, tmin, tcur, node


def plane_tie_case(rng):
    """One axis moved so that a child's near and far codes meet or just miss."""
    origin, inv, tmin, tcur, node = some_aimed_case(rng)
    origin = list(origin)
    c = rng.choice(valid_children(node))
    q_lo, q_hi = child_planes(node, c)
    a = rng.randrange(3)
    d = f32_value(inv[a])
    if (inv[a] >> 23) & 0xFF in (0, 255):
        return None
    offset = rng.choice([0, 0, 1, -1, 2])
    move_far = rng.random() < 0.5
    for _ in range(6):
        axes, grid, x_min, x_cur = node_terms(origin, inv, tmin, tcur, node)
        if axes[a].parallel or axes[a].steep:
            return None
        near = [x_min]
        far = [x_cur]
        for b, axis in enumerate(axes):
            if b == a or axis.parallel or axis.steep:
                continue
            low, high = (q_lo[b], q_hi[b]) if axis.sign == 0 else \
                (q_hi[b], q_lo[b])
            near.append(axis.t_dn(low))
            far.append(axis.t_up(high))
        axis = axes[a]
        low, high = (q_lo[a], q_hi[a]) if axis.sign == 0 else \
            (q_hi[a], q_lo[a])

        # Aim this axis' far code at the others' near code, or the reverse
        if move_far:
            miss = max(near) - offset - axis.t_up(high)
        else:
            miss = min(far) + offset - axis.t_dn(low)
        if miss == 0:
            break
        unit = Fraction(2) ** (grid - 14)
        moved = near_f32(f32_value(origin[a]) - miss * unit / d)
        if moved is None:
            return None
        if moved == origin[a]:
            moved = f32_step(moved, 1 if (miss > 0) == (d < 0) else -1)
        origin[a] = moved
    else:
        return None
    return origin, inv, tmin, tcur, node


CLASSES = [
    ("random", 700, random_case),
    ("aimed", 600, some_aimed_case),
    ("entry_exit", 400, entry_exit_case),
    ("grazing", 600, grazing_case),
    ("parallel", 450, parallel_case),
    ("scale", 300, scale_case),
    ("exponent", 250, exponent_case),
    ("zero_invalid", 350, zero_case),
    ("order", 150, order_case),
    ("interval_code", 900, interval_code_case),
    ("steep", 800, steep_case),
    ("origin_code", 650, origin_code_case),
    ("grid", 400, grid_decision_case),
    ("tiny", 200, tiny_case),
    ("rounding", 600, rounding_case),
    ("base_sat", 250, base_saturation_case),
    ("plane_sat", 300, plane_saturation_case),
    ("plane_tie", 600, plane_tie_case),
]


def generate_vectors(seed=SEED, counts=None):
    rng = random.Random(seed)
    vectors = []
    made = {}

    def emit(origin, inv_dir, tmin, tcur, node):
        mask = box_mask(origin, inv_dir, tmin, tcur, node)
        vectors.append(vector_word(mask, tcur, tmin, inv_dir, origin, node))

    for fields in face_cases():
        emit(*fields)
    made["face"] = len(vectors)
    for name, count, make in CLASSES:
        done = 0
        tries = 0
        while done < count:
            tries += 1
            assert tries < 50 * count, name
            fields = make(rng)
            if fields is None:
                continue
            emit(*fields)
            done += 1
        made[name] = count
    if counts is not None:
        counts.update(made)
    return vectors


# Boundary coverage

def boundary_events(origin, inv_dir, tmin, tcur, node):
    """Names of the code boundaries that a vector sits on or next to."""
    axes, grid, x_min, x_cur = node_terms(origin, inv_dir, tmin, tcur, node)
    unit_exp = grid - 14
    events = set()

    # Interval codes
    for name, bits in (("tmin", tmin), ("tcur", tcur)):
        value = f32_value(bits)
        scaled = value / Fraction(2) ** unit_exp
        if value and scaled.denominator == 1 and abs(scaled) < CODE_LIMIT:
            events.add(name + "_on_grid")
        elif value and abs(scaled) < CODE_LIMIT:
            below = f32_value(f32_step(bits, -1)) / Fraction(2) ** unit_exp
            above = f32_value(f32_step(bits, 1)) / Fraction(2) ** unit_exp
            if math.floor(below) != math.floor(above):
                events.add(name + "_ulp_off_grid")
        if abs(math.floor(scaled)) > CODE_LIMIT:
            events.add(name + "_saturated")

    # Grid decision
    interval_k = max((tmin >> 23) & 0xFF, (tcur >> 23) & 0xFF) - 126
    node_k = min([axis.k for axis in axes if not axis.parallel] or [999])
    if node_k < -300:
        events.add("grid_clamped")
    elif node_k < interval_k:
        events.add("grid_by_node")
    elif node_k > interval_k:
        events.add("grid_by_ray")
    else:
        events.add("grid_tie")

    for axis in axes:
        # Rounding of the difference and the inverse
        for name, value, rounded in (("d", axis.difference, axis.d_dn),
                                     ("i", None if axis.parallel else
                                      read_f32(inv_dir[axes.index(axis)]),
                                      None if axis.parallel else axis.i_dn)):
            if value is None or value[0] == 0 or cmp(value, rounded) == 0:
                continue
            unit = Fraction(2) ** (k_of(value) - 12)
            exact = Fraction(value[0]) * Fraction(2) ** value[1]
            rest = exact - (exact // unit) * unit
            if rest <= unit / 2048:
                events.add(name + "_inexact_least")
            if rest >= unit - unit / 2048:
                events.add(name + "_inexact_most")

        # Origin codes
        for raw in (axis.w_dn_raw, axis.w_up_raw):
            if -4 <= raw <= 0:
                events.add("w_near_low")
            if raw < -2:
                events.add("w_saturated_low")
            if 510 <= raw <= 514:
                events.add("w_near_high")
            if raw > 512:
                events.add("w_saturated_high")
        if axis.parallel:
            events.add("parallel")
            continue

        # Steep threshold and saturation
        step = axis.s_dn if axis.sign == 0 else -axis.s_up
        if step == CODE_LIMIT:
            events.add("step_at_threshold_%s" % "+-"[axis.sign])
        elif CODE_LIMIT - 16 <= step < CODE_LIMIT:
            events.add("step_below_threshold_%s" % "+-"[axis.sign])
        elif CODE_LIMIT < step <= CODE_LIMIT + 32:
            events.add("step_above_threshold_%s" % "+-"[axis.sign])
        events.add("steep" if axis.steep else "sloped")
        for raw in (axis.b_dn_raw, axis.b_up_raw):
            if BASE_LIMIT // 2 <= abs(raw) <= 2 * BASE_LIMIT:
                events.add("base_near_saturation")
            if abs(raw) > BASE_LIMIT:
                events.add("base_saturated")

    for c in range(4):
        q_lo, q_hi = child_planes(node, c)
        near = [x_min]
        far = [x_cur]
        for a, axis in enumerate(axes):
            if axis.parallel or axis.steep:
                margin = 0 if axis.parallel else 1
                if axis.w_up - (2 * q_lo[a] - margin) in (0, -1):
                    events.add("w_on_low_plane")
                if axis.w_dn - (2 * q_hi[a] + margin) in (0, 1):
                    events.add("w_on_high_plane")
                continue
            for q in (q_lo[a], q_hi[a]):
                for raw in (axis.b_dn_raw + q * axis.s_dn,
                            axis.b_up_raw + q * axis.s_up):
                    if abs(abs(raw) - CODE_LIMIT) <= 4:
                        events.add("plane_near_saturation")
            if axis.sign == 0:
                near.append(axis.t_dn(q_lo[a]))
                far.append(axis.t_up(q_hi[a]))
            else:
                near.append(axis.t_dn(q_hi[a]))
                far.append(axis.t_up(q_lo[a]))
        if max(near) == min(far):
            events.add("near_equals_far")
        elif max(near) == min(far) + 1:
            events.add("near_one_past_far")
    return events


def write(folder, seed=SEED):
    counts = {}
    vectors = generate_vectors(seed, counts)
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
        f.write("Vectors in file order by class: %s.\n" % ", ".join(
            "%s %d" % item for item in counts.items()))
    return vectors

# Protea-RTT box test model checks
import os
import random
from fractions import Fraction

import box_vectors
import formats
from box_test import (Axis, box_detail, box_mask, exact_meets,
                      fits_significand, k_of, node_terms, rd, read_f32, ru,
                      to_fraction)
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
            # Check that the neighbours are exactly one unit apart
            assert high - low == Fraction(2) ** (k_of(v) - 12)


def test_k_of():
    assert k_of((1, 0)) == 1
    assert k_of((3, 0)) == 2
    assert k_of((4, -3)) == 0
    assert k_of((-5, 2)) == 5
    assert k_of((0, 7)) == -400


def test_read_f32():
    assert read_f32(0x3F800000) == (1 << 23, -23)
    assert to_fraction(read_f32(0x00000001)) == 0
    assert to_fraction(read_f32(0x807FFFFF)) == 0
    assert to_fraction(read_f32(0x7F800000)) == Fraction(2) ** 128
    assert to_fraction(read_f32(0xFFFFFFFF)) == \
        -(2 - Fraction(1, 1 << 23)) * Fraction(2) ** 128


def test_face_case_hits():
    origin, inv, tmin, tcur, node = face_case()
    assert box_mask(origin, inv, tmin, tcur, node) == 1
    for y in (0.0, -0.0, 4.0, 2.0):
        origin[1] = f32(y)
        assert box_mask(origin, inv, tmin, tcur, node) & 1, y


def test_all_parallel_contains_origin():
    origin, inv, tmin, tcur, node = face_case()
    inv = [POS_INF, NEG_INF, 0x7FC00001]
    origin = [f32(2.0), 0, f32(4.0)]
    assert box_mask(origin, inv, tmin, tcur, node) & 1
    origin[2] = f32(4.5)
    assert not box_mask(origin, inv, tmin, tcur, node) & 1


def test_steep_threshold():
    # Child 0 spans 0 to 4, and the ray sits at 2 on x and z
    origin, inv, _, _, node = face_case()
    origin = [f32(2.0), f32(-1.0), f32(2.0)]
    tcur = f32(1.5)
    grid = node_terms(origin, [POS_INF, f32(1.0), POS_INF], 0, tcur,
                      node)[1]
    assert grid == 1
    for step_code, steep in ((32760, False), (32768, True),
                             (32784, True)):
        for sign in (0, 1):
            bits = f32(step_code * 2.0 ** (grid - 14)) | sign << 31
            axes = node_terms(origin, [bits, f32(1.0), POS_INF], 0, tcur,
                              node)[0]
            assert axes[0].steep == steep, (step_code, sign)


def test_codes_bracket_exact():
    rng = random.Random(2)
    checked = 0
    for _ in range(3000):
        o, d, p = (rng.getrandbits(32) for _ in range(3))
        if rng.random() < 0.5:
            o = f32_with_exponent(rng, list(range(110, 140)))
            d = f32_with_exponent(rng, list(range(110, 140)))
            p = f32_with_exponent(rng, list(range(110, 140)))
        if (d >> 23) & 0xFF == 255:
            continue
        e = rng.getrandbits(8)
        axis = Axis(o, d, p, e)
        unit_exp = axis.k - 14 - rng.randint(0, 20)
        axis.codes(unit_exp)
        axis.origin_codes()
        unit = Fraction(2) ** unit_exp
        step = Fraction(2) ** (e - 127)
        origin = to_fraction(read_f32(o))
        node_origin = to_fraction(read_f32(p))
        for q in (0, 255, rng.getrandbits(8)):
            plane = node_origin + q * step
            exact = (plane - origin) * to_fraction(read_f32(d))
            assert abs(exact) < Fraction(2) ** axis.k
            if abs(axis.b_dn_raw) < 1 << 24 and abs(axis.b_up_raw) < 1 << 24:
                assert (axis.b_dn_raw + q * axis.s_dn) * unit <= exact
                assert exact <= (axis.b_up_raw + q * axis.s_up) * unit
                checked += 1
        half_steps = 2 * (origin - node_origin) / step
        assert axis.w_dn_raw <= half_steps <= axis.w_up_raw
    assert checked > 1000


def random_case(rng):
    kind = rng.randrange(5)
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
    elif kind == 2:
        # Draw every field at random
        node = raw_node(rng)
        origin = [rng.getrandbits(32) for _ in range(3)]
        inv = [rng.getrandbits(32) for _ in range(3)]
        tmin = rng.getrandbits(32)
        tcur = rng.getrandbits(32)
    else:
        # Draw from a vector class with a fresh seed
        while True:
            _, _, make = rng.choice(box_vectors.CLASSES)
            fields = make(rng)
            if fields is not None:
                return fields
    return origin, inv, tmin, tcur, node


def test_conservative_random():
    rng = random.Random(3)
    meets = 0
    for n in range(8000):
        origin, inv, tmin, tcur, node = random_case(rng)
        mask = box_mask(origin, inv, tmin, tcur, node)
        for c in range(4):
            if exact_meets(origin, inv, tmin, tcur, node, c):
                meets += 1
                assert mask >> c & 1, (origin, inv, tmin, tcur, hex(node), c)
        if n % 2000 == 1999:
            print("%d cases, %d children met" % (n + 1, meets))
    assert meets > 2000


def exact_gap(origin, inv, tmin, tcur, node, c):
    """Exact entry minus exit of child c, relative to the larger distance.

    Returns None where the gap has no scale (a parallel axis decides, or the
    entry and exit are both zero).
    """
    lo, hi = formats.node_child_box(node, c)
    near = to_fraction(read_f32(tmin))
    far = to_fraction(read_f32(tcur))
    for a in range(3):
        if (inv[a] >> 23) & 0xFF == 255:
            o = to_fraction(read_f32(origin[a]))
            if not lo[a] <= o <= hi[a]:
                return None
            continue
        o = to_fraction(read_f32(origin[a]))
        d = to_fraction(read_f32(inv[a]))
        t1, t2 = sorted(((lo[a] - o) * d, (hi[a] - o) * d))
        near = max(near, t1)
        far = min(far, t2)
    size = max(abs(near), abs(far))
    if size == 0:
        return None
    return (near - far) / size


def near_miss_case(rng):
    """A ray aimed just outside one face of a child box."""
    scale = 10.0 ** rng.uniform(-2, 2)
    center = [rng.uniform(-scale, scale) for _ in range(3)]
    node, boxes = quantized_node(rng, center, scale / 4, p_valid=1.0)
    c = rng.choice([i for i, b in enumerate(boxes) if b is not None])
    lo, hi = formats.node_child_box(node, c)
    a = rng.randrange(3)
    extent = max(hi[b] - lo[b] for b in range(3)) or Fraction(scale)
    gap = extent * Fraction(2.0 ** -rng.uniform(1, 16))
    target = [lo[b] + (hi[b] - lo[b]) * Fraction(rng.random())
              for b in range(3)]
    target[a] = hi[a] + gap if rng.random() < 0.5 else lo[a] - gap
    origin = [f32(center[b] + rng.uniform(-2 * scale, 2 * scale))
              for b in range(3)]
    d = [float(target[b]) - formats.bits_f32(origin[b]) for b in range(3)]
    return origin, [inverse_of(x) for x in d], f32(0.0), POS_INF, node, c


def test_tightness():
    rng = random.Random(4)
    edges = [4, 6, 8, 11, 14]
    missed = [0] * (len(edges) + 1)
    false_hits = [0] * (len(edges) + 1)
    for _ in range(6000):
        origin, inv, tmin, tcur, node, c = near_miss_case(rng)
        gap = exact_gap(origin, inv, tmin, tcur, node, c)
        if gap is None or gap <= 0:
            continue
        band = sum(1 for edge in edges if gap < Fraction(1, 1 << edge))
        missed[band] += 1
        false_hits[band] += box_mask(origin, inv, tmin, tcur, node) >> c & 1

    # Report false hits by the gap relative to the child's distance
    labels = [">= 2^-4"] + ["2^-%d to 2^-%d" % (low, high) for high, low
                            in zip(edges, edges[1:])] + ["< 2^-14"]
    print("relative gap     misses  false hits")
    for label, count, hits in zip(labels, missed, false_hits):
        print("%-16s %6d  %6d (%.1f%%)" % (label, count, hits,
                                           100.0 * hits / max(count, 1)))
    total = sum(missed)
    print("near misses %d, false hits %.1f%%"
          % (total, 100.0 * sum(false_hits) / total))
    assert total > 1000
    assert false_hits[0] <= missed[0] // 100

    # Report false hits of random rays
    rng = random.Random(6)
    missed = 0
    hits = 0
    for _ in range(3000):
        scale = 10.0 ** rng.uniform(-3, 3)
        center = [rng.uniform(-scale, scale) for _ in range(3)]
        node, _ = quantized_node(rng, center, scale / 4, p_valid=1.0)
        origin = [f32(center[a] + rng.uniform(-scale, scale))
                  for a in range(3)]
        inv = [inverse_of(x) for x in random_direction(rng)]
        mask = box_mask(origin, inv, 0, POS_INF, node)
        for c in range(4):
            if exact_meets(origin, inv, 0, POS_INF, node, c) is False:
                missed += 1
                hits += mask >> c & 1
    print("random rays: %d children missed, false hits %.2f%%"
          % (missed, 100.0 * hits / missed))
    assert hits <= missed // 10


def test_vectors_file_consistent():
    path = os.path.join(CASES, "box_test", "vectors.hex")
    with open(path) as f:
        lines = f.read().split()
    assert 7000 <= len(lines)
    assert os.path.getsize(path) < 2 << 20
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
        if n % 2000 == 1999:
            print("%d vectors checked" % (n + 1))
    assert min(hits) > 500
    assert exact_total > 2000


def test_vectors_cover_boundaries():
    path = os.path.join(CASES, "box_test", "vectors.hex")
    with open(path) as f:
        words = [int(line, 16) for line in f.read().split()]
    seen = {}
    for word in words:
        vector = vector_unpack(word)
        for event in box_vectors.boundary_events(
                vector["origin"], vector["inv_dir"], vector["tmin"],
                vector["tcur"], vector["node"]):
            seen[event] = seen.get(event, 0) + 1
    for event in sorted(seen):
        print("%-28s %5d" % (event, seen[event]))
    wanted = ["tmin_on_grid", "tcur_on_grid", "tmin_ulp_off_grid",
              "tcur_ulp_off_grid", "grid_by_node", "grid_by_ray",
              "grid_tie", "grid_clamped", "d_inexact_least",
              "d_inexact_most", "i_inexact_least", "i_inexact_most",
              "w_near_low", "w_near_high", "w_saturated_low",
              "w_saturated_high", "w_on_low_plane", "w_on_high_plane",
              "step_at_threshold_+", "step_at_threshold_-",
              "step_below_threshold_+", "step_below_threshold_-",
              "step_above_threshold_+", "step_above_threshold_-",
              "base_near_saturation", "base_saturated",
              "plane_near_saturation", "near_equals_far",
              "near_one_past_far", "steep", "parallel"]
    for event in wanted:
        assert seen.get(event, 0) >= 40, event


def test_detail_matches_mask():
    rng = random.Random(5)
    for _ in range(500):
        fields = random_case(rng)
        children = box_detail(*fields)
        mask = box_mask(*fields)
        for c, child in enumerate(children):
            assert child["hit"] == bool(mask >> c & 1)
            if child["hit"]:
                assert child["valid"] and child["near"] <= child["far"]

# Protea-RTT triangle unit model
import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import formats  # noqa: E402

FLT_MAX = 3.4028234663852886e38


def ray_dir(inv_dir):
    """Float64 direction from the binary32 inverse direction.

    An axis with exponent 255 is parallel (direction 0). An inverse that
    reads as zero has no direction, so None is returned and the ray hits
    nothing.
    """
    direction = []
    for bits in inv_dir:
        if formats.f32_exp(bits) == 255:
            direction.append(0.0)
            continue
        inverse = formats.f32_float(bits)
        if inverse == 0.0:
            return None
        direction.append(1.0 / inverse)
    return direction


class Prepared:
    __slots__ = ("v0", "e1", "e2", "lo", "hi")

    def __init__(self, triangle):
        v0, v1, v2 = triangle
        self.v0 = v0
        self.e1 = (v1[0] - v0[0], v1[1] - v0[1], v1[2] - v0[2])
        self.e2 = (v2[0] - v0[0], v2[1] - v0[1], v2[2] - v0[2])
        self.lo = tuple(min(v0[a], v1[a], v2[a]) for a in range(3))
        self.hi = tuple(max(v0[a], v1[a], v2[a]) for a in range(3))


class RayInfo:
    __slots__ = ("o", "d", "tmin", "tmax", "ok")

    def __init__(self, origin, inv_dir, tmin, tmax):
        self.o = tuple(formats.f32_float(bits) for bits in origin)
        self.d = ray_dir(inv_dir)
        self.tmin = formats.f32_fraction(tmin)
        self.tmax = formats.f32_fraction(tmax)
        self.ok = self.d is not None


def intersect(ray, triangle):
    """Binary32 pattern of the hit distance, or None for a miss.

    Moller-Trumbore in float64 with inclusive edges. t is rounded to
    binary32 and compared with tmin and tmax as the box test reads them. A t
    beyond the binary32 range is a miss.
    """
    if not ray.ok:
        return None
    dx, dy, dz = ray.d
    e1x, e1y, e1z = triangle.e1
    e2x, e2y, e2z = triangle.e2

    # Compute the determinant
    px = dy * e2z - dz * e2y
    py = dz * e2x - dx * e2z
    pz = dx * e2y - dy * e2x
    det = e1x * px + e1y * py + e1z * pz
    if det == 0.0:
        return None
    inv_det = 1.0 / det

    # Compute u and v
    v0 = triangle.v0
    tx = ray.o[0] - v0[0]
    ty = ray.o[1] - v0[1]
    tz = ray.o[2] - v0[2]
    u = (tx * px + ty * py + tz * pz) * inv_det
    if u < 0.0 or u > 1.0:
        return None
    qx = ty * e1z - tz * e1y
    qy = tz * e1x - tx * e1z
    qz = tx * e1y - ty * e1x
    v = (dx * qx + dy * qy + dz * qz) * inv_det
    if v < 0.0 or u + v > 1.0:
        return None

    # Compute the distance
    t = (e2x * qx + e2y * qy + e2z * qz) * inv_det
    if not abs(t) <= FLT_MAX:
        return None
    t_bits = formats.f32_bits(t)
    t_value = formats.f32_fraction(t_bits)
    if ray.tmin <= t_value <= ray.tmax:
        return t_bits
    return None


def t_key(t_bits, prim):
    """Sort key of the closest-hit rule: least t as read, then least id."""
    return (formats.f32_fraction(t_bits), prim)


def leaf_closest(hits, first, count):
    """Closest hit among primitives first to first + count - 1.

    hits maps primitive id to t bits for one ray. Returns (prim, t bits) or
    None.
    """
    best = None
    for prim in range(first, first + count):
        t = hits.get(prim)
        if t is not None:
            key = t_key(t, prim)
            if best is None or key < best[0]:
                best = (key, prim, t)
    return None if best is None else (best[1], best[2])


def all_hits(ray, prepared, id_base=0):
    """Every primitive the ray hits, as a dict of primitive id to t bits."""
    hits = {}
    for i, triangle in enumerate(prepared):
        t = intersect(ray, triangle)
        if t is not None:
            hits[id_base + i] = t
    return hits


def closest(hits):
    """Closest hit over a ray's whole table, (prim, t bits) or None."""
    best = None
    for prim, t in hits.items():
        key = t_key(t, prim)
        if best is None or key < best[0]:
            best = (key, prim, t)
    return None if best is None else (best[1], best[2])

# Protea-RTT box test model
from fractions import Fraction

SIGNIFICAND_BITS = 17
ZERO = (0, 0)
ONE = (1, 0)


# Dyadic numbers (m, x) meaning m * 2^x

def read_f32(bits):
    """A binary32 field as read: exponent 0 is zero, 255 an ordinary number."""
    x = (bits >> 23) & 0xFF
    if x == 0:
        return ZERO
    m = (1 << 23) | (bits & 0x7FFFFF)
    return (-m if bits >> 31 & 1 else m, x - 150)


def rd(v):
    m, x = v
    n = abs(m).bit_length()
    if n <= SIGNIFICAND_BITS:
        return v
    shift = n - SIGNIFICAND_BITS
    return (m >> shift, x + shift)


def ru(v):
    m, x = v
    n = abs(m).bit_length()
    if n <= SIGNIFICAND_BITS:
        return v
    shift = n - SIGNIFICAND_BITS
    return (-((-m) >> shift), x + shift)


def add(a, b):
    m1, x1 = a
    m2, x2 = b
    if m1 == 0:
        return b
    if m2 == 0:
        return a
    if x1 < x2:
        return (m1 + (m2 << (x2 - x1)), x1)
    return ((m1 << (x1 - x2)) + m2, x2)


def neg(a):
    return (-a[0], a[1])


def mul(a, b):
    return (a[0] * b[0], a[1] + b[1])


def sign(a):
    return (a[0] > 0) - (a[0] < 0)


def cmp(a, b):
    return sign(add(a, neg(b)))


def lesser(a, b):
    return a if cmp(a, b) <= 0 else b


def greater(a, b):
    return a if cmp(a, b) >= 0 else b


def to_fraction(a):
    m, x = a
    return Fraction(m) * Fraction(2) ** x


def fits_significand(a):
    m, x = a
    m = abs(m)
    while m and m & 1 == 0:
        m >>= 1
    return m.bit_length() <= SIGNIFICAND_BITS


# Per-axis bounds

class Axis:
    """Rounded base and step of one axis, shared by the four children."""

    __slots__ = ("parallel", "sign", "b_dn", "b_up", "c_dn", "c_up")

    def __init__(self, o_bits, d_bits, p_bits, e):
        self.parallel = ((d_bits >> 23) & 0xFF) == 255
        self.sign = (d_bits >> 31) & 1

        # Round the difference and the inverse
        difference = add(read_f32(p_bits), neg(read_f32(o_bits)))
        d_dn = rd(difference)
        d_up = ru(difference)
        if self.parallel:
            i_dn = ONE
            i_up = ONE
        else:
            inverse = read_f32(d_bits)
            i_dn = rd(inverse)
            i_up = ru(inverse)

        # Bound the four products
        products = [mul(d_dn, i_dn), mul(d_dn, i_up), mul(d_up, i_dn),
                    mul(d_up, i_up)]
        low = products[0]
        high = products[0]
        for product in products[1:]:
            low = lesser(low, product)
            high = greater(high, product)
        self.b_dn = rd(low)
        self.b_up = ru(high)
        self.c_dn = (i_dn[0], i_dn[1] + e - 127)
        self.c_up = (i_up[0], i_up[1] + e - 127)

    def t_dn(self, q):
        return rd(add(self.b_dn, (self.c_dn[0] * q, self.c_dn[1])))

    def t_up(self, q):
        return ru(add(self.b_up, (self.c_up[0] * q, self.c_up[1])))


def box_detail(origin, inv_dir, tmin, tcur, node):
    """Per child: dict with valid, parallel_pass, near, far and hit."""
    axes = []
    for a in range(3):
        p_bits = (node >> (32 * a)) & 0xFFFFFFFF
        e = (node >> (96 + 8 * a)) & 0xFF
        axes.append(Axis(origin[a], inv_dir[a], p_bits, e))
    t_low = rd(read_f32(tmin))
    t_high = ru(read_f32(tcur))

    children = []
    for c in range(4):
        planes = node >> (120 + 48 * c)
        q_lo = [(planes >> (8 * a)) & 0xFF for a in range(3)]
        q_hi = [(planes >> (24 + 8 * a)) & 0xFF for a in range(3)]
        valid = (node >> (312 + 48 * c + 44)) & 1
        near = t_low
        far = t_high
        parallel_pass = True
        for a, axis in enumerate(axes):
            if axis.parallel:
                if not (sign(axis.t_dn(q_lo[a])) <= 0
                        <= sign(axis.t_up(q_hi[a]))):
                    parallel_pass = False
                continue
            if axis.sign == 0:
                near_axis = axis.t_dn(q_lo[a])
                far_axis = axis.t_up(q_hi[a])
            else:
                near_axis = axis.t_dn(q_hi[a])
                far_axis = axis.t_up(q_lo[a])
            near = greater(near, near_axis)
            far = lesser(far, far_axis)
        hit = bool(valid) and parallel_pass and cmp(near, far) <= 0
        children.append(dict(valid=valid, parallel_pass=parallel_pass,
                             near=near, far=far, hit=hit))
    return children


def box_mask(origin, inv_dir, tmin, tcur, node):
    """Child-hit mask of a node, bit c for child c.

    origin and inv_dir are three binary32 patterns each (x first), tmin and
    tcur binary32 patterns, and node the 512-bit line as an int.
    """
    mask = 0
    for c, child in enumerate(box_detail(origin, inv_dir, tmin, tcur, node)):
        if child["hit"]:
            mask |= 1 << c
    return mask


def exact_meets(origin, inv_dir, tmin, tcur, node, c):
    """Exact slab test of child c's quantized box, with values as read.

    Returns None for an invalid child or an empty box (q_lo above q_hi on an
    axis), where the mask bit may take either value.
    """
    if not (node >> (312 + 48 * c + 44)) & 1:
        return None
    planes = node >> (120 + 48 * c)
    near = to_fraction(read_f32(tmin))
    far = to_fraction(read_f32(tcur))
    inside = True
    for a in range(3):
        q_low = (planes >> (8 * a)) & 0xFF
        q_high = (planes >> (24 + 8 * a)) & 0xFF
        if q_low > q_high:
            return None
        p = to_fraction(read_f32((node >> (32 * a)) & 0xFFFFFFFF))
        step = Fraction(2) ** (((node >> (96 + 8 * a)) & 0xFF) - 127)
        low = p + q_low * step
        high = p + q_high * step
        o = to_fraction(read_f32(origin[a]))
        if ((inv_dir[a] >> 23) & 0xFF) == 255:
            inside = inside and low <= o <= high
            continue
        d = to_fraction(read_f32(inv_dir[a]))
        t1 = (low - o) * d
        t2 = (high - o) * d
        near = max(near, min(t1, t2))
        far = min(far, max(t1, t2))
    return inside and near <= far

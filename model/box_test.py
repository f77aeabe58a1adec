# Protea-RTT box test model
from fractions import Fraction

SIGNIFICAND_BITS = 12
K_ZERO = -400
E_LOW = -300
E_HIGH = 130
GRID_BITS = 14
CODE_BITS = 15
BASE_BITS = 24
W_LOW = -2
W_HIGH = 512
ZERO = (0, 0)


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


def scale(a, k):
    return (a[0], a[1] + k)


def sign(a):
    return (a[0] > 0) - (a[0] < 0)


def cmp(a, b):
    return sign(add(a, neg(b)))


def to_fraction(a):
    m, x = a
    return Fraction(m) * Fraction(2) ** x


def fits_significand(a):
    m, x = a
    m = abs(m)
    while m and m & 1 == 0:
        m >>= 1
    return m.bit_length() <= SIGNIFICAND_BITS


def k_of(a):
    """k with 2^(k - 1) <= |a| < 2^k, and K_ZERO for zero."""
    m, x = a
    if m == 0:
        return K_ZERO
    return abs(m).bit_length() + x


def floor_code(a, k):
    """floor(a / 2^k)."""
    m, x = a
    shift = x - k
    if shift >= 0:
        return m << shift
    return m >> -shift


def ceil_code(a, k):
    """ceil(a / 2^k)."""
    return -floor_code(neg(a), k)


def sat(v, n):
    limit = 1 << n
    return max(-limit, min(limit, v))


# Per node and axis

class Axis:
    """Rounded terms of one axis, shared by the four children."""

    def __init__(self, o_bits, d_bits, p_bits, e):
        self.parallel = ((d_bits >> 23) & 0xFF) == 255
        self.sign = (d_bits >> 31) & 1
        self.e = e

        # Round the difference
        difference = add(read_f32(p_bits), neg(read_f32(o_bits)))
        self.difference = difference
        self.d_dn = rd(difference)
        self.d_up = ru(difference)
        if self.parallel:
            return

        # Round the inverse and bound the products
        inverse = read_f32(d_bits)
        self.i_dn = rd(inverse)
        self.i_up = ru(inverse)
        self.products = [mul(self.d_dn, self.i_dn), mul(self.d_dn, self.i_up),
                         mul(self.d_up, self.i_dn), mul(self.d_up, self.i_up)]
        self.c_dn = scale(self.i_dn, e - 127)
        self.c_up = scale(self.i_up, e - 127)

        # Bound the plane distances over the whole grid
        k_d = max(k_of(self.d_dn), k_of(self.d_up))
        k_i = max(k_of(self.i_dn), k_of(self.i_up))
        self.k = max(k_d + k_i, k_i + e - 119) + 1

    def codes(self, unit_exp):
        """Base and step codes on a grid of step 2^unit_exp."""
        low = self.products[0]
        high = self.products[0]
        for product in self.products[1:]:
            if cmp(product, low) < 0:
                low = product
            if cmp(product, high) > 0:
                high = product
        self.b_dn_raw = floor_code(low, unit_exp)
        self.b_up_raw = ceil_code(high, unit_exp)
        self.b_dn = sat(self.b_dn_raw, BASE_BITS)
        self.b_up = sat(self.b_up_raw, BASE_BITS)
        self.s_dn = floor_code(self.c_dn, unit_exp)
        self.s_up = ceil_code(self.c_up, unit_exp)
        if self.sign == 0:
            self.steep = self.s_dn >= 1 << CODE_BITS
        else:
            self.steep = self.s_up <= -(1 << CODE_BITS)

    def origin_codes(self):
        """Origin on the node grid in half steps, saturated."""
        self.w_dn_raw = floor_code(scale(neg(self.d_up), 128 - self.e), 0)
        self.w_up_raw = ceil_code(scale(neg(self.d_dn), 128 - self.e), 0)
        self.w_dn = max(W_LOW, min(W_HIGH, self.w_dn_raw))
        self.w_up = max(W_LOW, min(W_HIGH, self.w_up_raw))

    def t_dn(self, q):
        return sat(self.b_dn + q * self.s_dn, CODE_BITS)

    def t_up(self, q):
        return sat(self.b_up + q * self.s_up, CODE_BITS)


def node_terms(origin, inv_dir, tmin, tcur, node):
    """Axes and grid of a node: (axes, E, X_min, X_cur)."""
    axes = []
    for a in range(3):
        p_bits = (node >> (32 * a)) & 0xFFFFFFFF
        e = (node >> (96 + 8 * a)) & 0xFF
        axes.append(Axis(origin[a], inv_dir[a], p_bits, e))

    # Pick the grid
    interval_k = max((tmin >> 23) & 0xFF, (tcur >> 23) & 0xFF) - 126
    grid = min([axis.k for axis in axes if not axis.parallel] + [interval_k])
    grid = max(E_LOW, min(E_HIGH, grid))
    unit_exp = grid - GRID_BITS

    # Code the interval and the axes
    x_min = sat(floor_code(read_f32(tmin), unit_exp), CODE_BITS)
    x_cur = sat(ceil_code(read_f32(tcur), unit_exp), CODE_BITS)
    for axis in axes:
        axis.origin_codes()
        if axis.parallel:
            axis.steep = False
        else:
            axis.codes(unit_exp)
    return axes, grid, x_min, x_cur


def box_detail(origin, inv_dir, tmin, tcur, node):
    """Per child: dict with valid, axis_pass, near, far and hit."""
    axes, _, x_min, x_cur = node_terms(origin, inv_dir, tmin, tcur, node)
    children = []
    for c in range(4):
        planes = node >> (120 + 48 * c)
        q_lo = [(planes >> (8 * a)) & 0xFF for a in range(3)]
        q_hi = [(planes >> (24 + 8 * a)) & 0xFF for a in range(3)]
        valid = (node >> (312 + 48 * c + 44)) & 1
        near = x_min
        far = x_cur
        axis_pass = True
        for a, axis in enumerate(axes):
            if axis.parallel or axis.steep:
                margin = 0 if axis.parallel else 1
                if (axis.w_up < 2 * q_lo[a] - margin
                        or axis.w_dn > 2 * q_hi[a] + margin):
                    axis_pass = False
                continue
            if axis.sign == 0:
                near = max(near, axis.t_dn(q_lo[a]))
                far = min(far, axis.t_up(q_hi[a]))
            else:
                near = max(near, axis.t_dn(q_hi[a]))
                far = min(far, axis.t_up(q_lo[a]))
        hit = bool(valid) and axis_pass and near <= far
        children.append(dict(valid=valid, axis_pass=axis_pass, near=near,
                             far=far, hit=hit))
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

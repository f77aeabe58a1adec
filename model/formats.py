# Protea-RTT data formats
import struct
from fractions import Fraction

M32 = (1 << 32) - 1
M40 = (1 << 40) - 1
M48 = (1 << 48) - 1

STATUS_MISS = 0
STATUS_HIT = 1
STATUS_ERROR = 2


# Binary32 fields

def f32_bits(x):
    """Bit pattern of the binary32 nearest to the float x."""
    return struct.unpack("<I", struct.pack("<f", x))[0]


def bits_f32(bits):
    """Float of a binary32 bit pattern, denormals kept."""
    return struct.unpack("<f", struct.pack("<I", bits & M32))[0]


def f32_exp(bits):
    return (bits >> 23) & 0xFF


def f32_fraction(bits):
    """Exact value of a binary32 field as the box test reads it.

    Exponent 0 reads as zero and exponent 255 as (1 + m / 2^23) * 2^128.
    """
    s = bits >> 31 & 1
    x = (bits >> 23) & 0xFF
    m = bits & 0x7FFFFF
    if x == 0:
        return Fraction(0)
    value = Fraction((1 << 23) | m) * Fraction(2) ** (x - 150)
    return -value if s else value


def f32_float(bits):
    """Float of a binary32 field with denormals flushed to zero."""
    if f32_exp(bits) == 0:
        return 0.0
    return bits_f32(bits)


def fraction_f32_down(value):
    """Largest binary32 with a normal or zero value not above value.

    The box test flushes a denormal node origin, so a value in the denormal
    range goes to zero or to -2^-126.
    """
    value = Fraction(value)
    if value == 0:
        return 0
    tiny = Fraction(1, 1 << 126)
    if 0 < value < tiny:
        return 0
    if -tiny < value < 0:
        return f32_bits(-2.0 ** -126)
    negative = value < 0
    magnitude = -value if negative else value

    # Find k with 2^k <= magnitude < 2^(k+1)
    k = magnitude.numerator.bit_length() - magnitude.denominator.bit_length()
    if Fraction(2) ** k > magnitude:
        k -= 1
    if k > 127:
        raise ValueError("value beyond binary32 range")

    # Round the magnitude down for a positive value, up for a negative one
    units = magnitude / Fraction(2) ** (k - 23)
    n = units.numerator // units.denominator
    if negative and n * units.denominator != units.numerator:
        n += 1
    if n == 1 << 24:
        n = 1 << 23
        k += 1
    if k > 127:
        raise ValueError("value beyond binary32 range")
    bits = ((k + 127) << 23) | (n - (1 << 23))
    return bits | (1 << 31) if negative else bits


def vec_pack(values, width=32):
    word = 0
    for i, value in enumerate(values):
        word |= (value & ((1 << width) - 1)) << (width * i)
    return word


def vec_unpack(word, n=3, width=32):
    return [(word >> (width * i)) & ((1 << width) - 1) for i in range(n)]


# Ray

def ray_pack(origin, inv_dir, tmin, tmax, ray_id):
    return (vec_pack(origin) | vec_pack(inv_dir) << 96 | (tmin & M32) << 192
            | (tmax & M32) << 224 | (ray_id & 0xFFFF) << 256)


def ray_unpack(word):
    return dict(origin=vec_unpack(word), inv_dir=vec_unpack(word >> 96),
                tmin=(word >> 192) & M32, tmax=(word >> 224) & M32,
                ray_id=(word >> 256) & 0xFFFF)


# Node line

def ptr_inner(address, valid=1):
    return (address & M40) | (valid & 1) << 44


def ptr_leaf(first, count, valid=1):
    assert 1 <= count <= 15
    return (first & M32) | count << 40 | (valid & 1) << 44


def ptr_unpack(pointer):
    return dict(addr=pointer & M40, first=pointer & M32,
                count=(pointer >> 40) & 0xF, valid=(pointer >> 44) & 1)


def node_pack(p, e, q_lo, q_hi, pointers):
    word = vec_pack(p) | vec_pack(e, 8) << 96
    for c in range(4):
        planes = vec_pack(list(q_lo[c]) + list(q_hi[c]), 8)
        word |= planes << (120 + 48 * c)
        word |= (pointers[c] & M48) << (312 + 48 * c)
    return word


def node_unpack(word):
    fields = dict(p=vec_unpack(word), e=vec_unpack(word >> 96, 3, 8),
                  q_lo=[], q_hi=[], ptr=[])
    for c in range(4):
        planes = vec_unpack(word >> (120 + 48 * c), 6, 8)
        fields["q_lo"].append(planes[:3])
        fields["q_hi"].append(planes[3:])
        fields["ptr"].append((word >> (312 + 48 * c)) & M48)
    fields["top"] = word >> 504
    return fields


def node_child_box(word, c):
    """Quantized box of child c as read, (lo[3], hi[3]) as Fractions."""
    fields = node_unpack(word)
    lo = []
    hi = []
    for a in range(3):
        p = f32_fraction(fields["p"][a])
        step = Fraction(2) ** (fields["e"][a] - 127)
        lo.append(p + fields["q_lo"][c][a] * step)
        hi.append(p + fields["q_hi"][c][a] * step)
    return lo, hi


def ceil_log2(value):
    """Least integer k with 2^k >= value, for a positive Fraction."""
    k = value.numerator.bit_length() - value.denominator.bit_length()
    while Fraction(2) ** k < value:
        k += 1
    while Fraction(2) ** (k - 1) >= value:
        k -= 1
    return k


def quantize_boxes(boxes):
    """Quantize up to four child boxes into one node frame, rounding outward.

    boxes holds four entries, each (lo[3], hi[3]) of exact values or None
    for an invalid child. Returns (p bits[3], e[3], q_lo[4][3], q_hi[4][3]).
    p is the union's low corner rounded down to binary32, and e is the least
    exponent with which the union's extent fits in 255 steps.
    """
    present = [box for box in boxes if box is not None]
    p_bits = []
    e_out = []
    q_lo = [[0, 0, 0] for _ in range(4)]
    q_hi = [[0, 0, 0] for _ in range(4)]
    for a in range(3):
        if not present:
            p_bits.append(0)
            e_out.append(0)
            continue

        # Place the frame on the union
        low = min(Fraction(box[0][a]) for box in present)
        high = max(Fraction(box[1][a]) for box in present)
        origin_bits = fraction_f32_down(low)
        p = f32_fraction(origin_bits)
        extent = high - p
        if extent == 0:
            e = 0
        else:
            e = max(0, ceil_log2(extent / 255) + 127)
        if e > 255:
            raise ValueError("node extent beyond the scale exponent range")

        # Round each plane outward
        step = Fraction(2) ** (e - 127)
        for c, box in enumerate(boxes):
            if box is None:
                continue
            low_steps = (Fraction(box[0][a]) - p) / step
            high_steps = (Fraction(box[1][a]) - p) / step
            q_low = low_steps.numerator // low_steps.denominator
            q_high = -((-high_steps.numerator) // high_steps.denominator)
            assert 0 <= q_low <= q_high <= 255, (q_low, q_high)
            q_lo[c][a] = q_low
            q_hi[c][a] = q_high
        p_bits.append(origin_bits)
        e_out.append(e)
    return p_bits, e_out, q_lo, q_hi


# Result

def result_pack(ray_id, status, prim_id):
    if status != STATUS_HIT:
        prim_id = 0
    return (prim_id & M32) << 14 | (status & 3) << 46 | (ray_id & 0xFFFF) << 48


def result_unpack(word):
    return dict(prim_id=(word >> 14) & M32, status=(word >> 46) & 3,
                ray_id=(word >> 48) & 0xFFFF, zero=word & 0x3FFF)


# Hex files

def hex_line(value, bits):
    digits = (bits + 3) // 4
    assert 0 <= value < (1 << bits), (value, bits)
    return format(value, "0%dx" % digits)

# Protea-RTT format packing checks
import random
from fractions import Fraction

import formats


def test_ray_round_trip():
    rng = random.Random(11)
    for _ in range(500):
        ray = dict(origin=[rng.getrandbits(32) for _ in range(3)],
                   inv_dir=[rng.getrandbits(32) for _ in range(3)],
                   tmin=rng.getrandbits(32), tmax=rng.getrandbits(32),
                   ray_id=rng.getrandbits(16))
        word = formats.ray_pack(ray["origin"], ray["inv_dir"], ray["tmin"],
                                ray["tmax"], ray["ray_id"])
        assert word < 1 << 272
        assert formats.ray_unpack(word) == ray
        assert word & formats.M32 == ray["origin"][0]
        assert (word >> 96) & formats.M32 == ray["inv_dir"][0]
        assert (word >> 256) == ray["ray_id"]


def test_node_round_trip():
    rng = random.Random(12)
    for _ in range(500):
        p = [rng.getrandbits(32) for _ in range(3)]
        e = [rng.getrandbits(8) for _ in range(3)]
        q_lo = [[rng.getrandbits(8) for _ in range(3)] for _ in range(4)]
        q_hi = [[rng.getrandbits(8) for _ in range(3)] for _ in range(4)]
        pointers = [rng.getrandbits(45) for _ in range(4)]
        word = formats.node_pack(p, e, q_lo, q_hi, pointers)
        fields = formats.node_unpack(word)
        assert (fields["p"], fields["e"], fields["q_lo"], fields["q_hi"],
                fields["ptr"], fields["top"]) == \
            (p, e, q_lo, q_hi, pointers, 0)

        # Check a few bit positions directly
        assert (word >> 96) & 0xFF == e[0]
        assert (word >> (120 + 48 * 2 + 24)) & 0xFF == q_hi[2][0]
        assert (word >> (312 + 48 * 3)) & formats.M48 == pointers[3]


def test_pointers():
    assert formats.ptr_unpack(formats.ptr_inner(0x8000001234)) == dict(
        addr=0x8000001234, first=0x00001234, count=0, valid=1)
    leaf = formats.ptr_leaf(0xFFFFFFFF, 15)
    assert leaf >> 32 == 0x1F00 and leaf & formats.M32 == 0xFFFFFFFF


def test_result():
    word = formats.result_pack(0xBEEF, formats.STATUS_HIT, 0xFFFFFFFF)
    assert word == 0xBEEF << 48 | 1 << 46 | 0xFFFFFFFF << 14
    assert formats.result_unpack(word) == dict(prim_id=0xFFFFFFFF, status=1,
                                               ray_id=0xBEEF, zero=0)
    assert formats.result_pack(3, formats.STATUS_ERROR, 77) == \
        3 << 48 | 2 << 46


def test_f32_down():
    rng = random.Random(13)
    for _ in range(2000):
        value = Fraction(rng.uniform(-1, 1)) * \
            Fraction(2) ** rng.randint(-140, 120)
        bits = formats.fraction_f32_down(value)
        assert formats.f32_exp(bits) != 0 or bits & 0x7FFFFFFF == 0
        assert formats.f32_fraction(bits) <= value

        # Check that the next pattern up lies above the value
        if bits & 0x7FFFFFFF and formats.f32_exp(bits) not in (0, 1):
            following = bits + (-1 if bits >> 31 else 1)
            assert formats.f32_fraction(following) > value


def test_quantize_contains():
    rng = random.Random(14)
    for _ in range(500):
        scale = 2.0 ** rng.randint(-20, 20)
        boxes = []
        for c in range(4):
            if rng.random() < 0.2:
                boxes.append(None)
                continue
            lo = [formats.bits_f32(formats.f32_bits(rng.uniform(-scale, scale)))
                  for _ in range(3)]
            hi = [x + formats.bits_f32(formats.f32_bits(rng.uniform(0, scale)))
                  for x in lo]
            hi = [formats.bits_f32(formats.f32_bits(x)) for x in hi]
            hi = [max(a, b) for a, b in zip(lo, hi)]
            boxes.append((lo, hi))
        if all(box is None for box in boxes):
            continue
        p, e, q_lo, q_hi = formats.quantize_boxes(boxes)
        word = formats.node_pack(p, e, q_lo, q_hi, [formats.ptr_inner(0)] * 4)
        for c, box in enumerate(boxes):
            if box is None:
                continue
            low, high = formats.node_child_box(word, c)
            for a in range(3):
                assert low[a] <= Fraction(box[0][a]) <= \
                    Fraction(box[1][a]) <= high[a]

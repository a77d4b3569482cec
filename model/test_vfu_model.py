#!/usr/bin/env python3
import math
import os
import random
import struct
import sys
import traceback
from fractions import Fraction

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import vfu_model as vm
from vfu_model import BF16, E4M3, E5M2, OUT_FP32, OUT_BF16, OUT_E4M3, OUT_E5M2


# independent references

def f32_fraction(bits):
    return Fraction(struct.unpack("<f", struct.pack("<I", bits))[0])


def f32_bits(number):
    return struct.unpack("<I", struct.pack("<f", number))[0]


def bf16_fraction(bits):
    return f32_fraction(bits << 16)


def bf16_bits(number):
    # exact only for values with at most 8 significant bits
    bits = f32_bits(number)
    assert bits & 0xFFFF == 0
    return bits >> 16


def fp8_fraction(bits, exp_bits, bias):
    mant_bits = 7 - exp_bits
    sign = -1 if bits & 0x80 else 1
    field = (bits >> mant_bits) & ((1 << exp_bits) - 1)
    fraction = Fraction(bits & ((1 << mant_bits) - 1), 1 << mant_bits)
    if field == 0:
        return sign * fraction * Fraction(2) ** (1 - bias)
    return sign * (1 + fraction) * Fraction(2) ** (field - bias)


def input_fraction(bits, in_fmt):
    if in_fmt == E4M3:
        return fp8_fraction(bits, 4, 7)
    if in_fmt == E5M2:
        return fp8_fraction(bits, 5, 15)
    return bf16_fraction(bits)


def reference_rne32(x):
    if x == 0:
        return 0
    sign = 0x80000000 if x < 0 else 0
    magnitude = abs(x)

    # largest positive pattern not above the magnitude
    low, high = 0, 0x7F7FFFFF
    if magnitude >= f32_fraction(high):
        low = high
    while low < high:
        middle = (low + high + 1) // 2
        if f32_fraction(middle) <= magnitude:
            low = middle
        else:
            high = middle - 1

    lower = f32_fraction(low)
    upper = f32_fraction(low + 1) if low < 0x7F7FFFFF else Fraction(2) ** 128
    if magnitude == lower:
        return sign | low
    below = magnitude - lower
    above = upper - magnitude
    if below < above or (below == above and low % 2 == 0):
        return sign | low
    return sign | (low + 1)


STOCHASTIC_FORMATS = {
    OUT_BF16: dict(mant_bits=7, emin=-126, max_bits=0x7F7F, overflow=0x7F80, width=16),
    OUT_E4M3: dict(mant_bits=3, emin=-6, max_bits=0x7E, overflow=0x7E, width=8),
    OUT_E5M2: dict(mant_bits=2, emin=-14, max_bits=0x7B, overflow=0x7C, width=8),
}

_tables = {}


def pattern_table(out_fmt):
    if out_fmt not in _tables:
        limit = STOCHASTIC_FORMATS[out_fmt]["max_bits"]
        if out_fmt == OUT_BF16:
            values = {bf16_fraction(bits): bits for bits in range(limit + 1)}
        elif out_fmt == OUT_E4M3:
            values = {fp8_fraction(bits, 4, 7): bits for bits in range(limit + 1)}
        else:
            values = {fp8_fraction(bits, 5, 15): bits for bits in range(limit + 1)}
        _tables[out_fmt] = (values, max(values))
    return _tables[out_fmt]


def reference_stochastic(x, out_fmt, r):
    params = STOCHASTIC_FORMATS[out_fmt]
    sign = (1 << (params["width"] - 1)) if x < 0 else 0
    magnitude = abs(x)
    exponent = magnitude.numerator.bit_length() - magnitude.denominator.bit_length()
    while Fraction(2) ** exponent > magnitude:
        exponent -= 1
    while Fraction(2) ** (exponent + 1) <= magnitude:
        exponent += 1

    q = max(exponent, params["emin"]) - params["mant_bits"]
    t = math.floor(magnitude * Fraction(2) ** (16 - q))
    result = ((t + r) // 65536) * Fraction(2) ** q

    table, largest = pattern_table(out_fmt)
    if result > largest:
        return sign | params["overflow"]
    return sign | table[result]


def reference_step(state):
    state = state ^ (state * 8192 % 2 ** 32)
    state = state ^ (state // 131072)
    state = state ^ (state * 32 % 2 ** 32)
    return state


def bitwise_step(state):
    bits = [(state >> i) & 1 for i in range(32)]
    for amount, left in ((13, True), (17, False), (5, True)):
        if left:
            moved = [bits[i - amount] if i >= amount else 0 for i in range(32)]
        else:
            moved = [bits[i + amount] if i + amount < 32 else 0 for i in range(32)]
        bits = [b ^ m for b, m in zip(bits, moved)]
    return sum(b << i for i, b in enumerate(bits))


def pack_lanes(elements):
    return sum((element & 0xFFFFFFFF) << (32 * lane) for lane, element in enumerate(elements))


# fused multiply-add

def test_bf16_one_times_one_plus_one():
    acc, x = vm.fma(0x3F80, 0x3F80, 0x3F800000, BF16, 0)
    assert acc == 0x40000000, hex(acc)
    assert x.fraction() == 2
    acc, x = vm.fma(0xABCD3F80, 0x12343F80, 0x3F800000, 3, 0)
    assert acc == 0x40000000, hex(acc)


def test_start_ignores_accumulator():
    acc, _ = vm.fma(0x4040, 0x4000, 0x7FC00000, BF16, 1)
    assert acc == 0x40C00000, hex(acc)


def test_cancellation():
    acc, x = vm.fma(0x3F80, 0x3F80, 0xBF800000, BF16, 0)
    assert acc == 0x00000000 and x.is_zero() and x.sign == 0
    acc, _ = vm.fma(0xBF80, 0x3F80, 0x3F800000, BF16, 0)
    assert acc == 0x00000000, hex(acc)
    acc, _ = vm.fma(0x3F81, 0x3F80, 0xBF800000, BF16, 0)
    assert acc == 0x3C000000, hex(acc)
    acc, x = vm.fma(0x3F81, 0x3F80, 0xBF800001, BF16, 0)
    assert acc == 0x3BFFFF00, hex(acc)
    assert x.fraction() == Fraction(2) ** -7 - Fraction(2) ** -23


def test_product_after_exact_cancellation():
    # the accumulator holds +0 after the cancellation, whatever the cancelled value's exponent
    rng = random.Random(3034)
    for distance in list(range(1, 100)) * 3:
        exponent = rng.randint(max(-60, distance - 120), 60)
        a0 = (rng.getrandbits(1) << 15) | (exponent // 2 + 127) << 7 | rng.getrandbits(7)
        b0 = (exponent - exponent // 2 + 127) << 7
        a2 = (rng.getrandbits(1) << 15) | (exponent - distance + 60 + 127) << 7 | rng.getrandbits(7)
        b2 = (-60 + 127) << 7
        acc, _ = vm.fma(a0, b0, 0, BF16, 1)
        acc, x = vm.fma(a0 ^ 0x8000, b0, acc, BF16, 0)
        assert acc == 0x00000000 and x.is_zero() and x.sign == 0, (hex(a0), hex(b0), hex(acc))
        product = bf16_fraction(a2) * bf16_fraction(b2)
        acc, x = vm.fma(a2, b2, acc, BF16, 0)
        assert acc == reference_rne32(product), (distance, hex(a2), hex(acc))
        assert x.fraction() == product
        r = rng.getrandbits(16)
        for out_fmt in (OUT_BF16, OUT_E4M3, OUT_E5M2):
            assert vm.round_stochastic(x, out_fmt, r) == reference_stochastic(product, out_fmt, r), (distance, out_fmt)


def test_zero_signs():
    assert vm.fma(0x0000, 0x3F80, 0, BF16, 1)[0] == 0x00000000
    assert vm.fma(0x8000, 0x3F80, 0, BF16, 1)[0] == 0x80000000
    assert vm.fma(0x8000, 0x8000, 0, BF16, 1)[0] == 0x00000000
    assert vm.fma(0x8000, 0x3F80, 0x80000000, BF16, 0)[0] == 0x80000000
    assert vm.fma(0x8000, 0x3F80, 0x00000000, BF16, 0)[0] == 0x00000000
    assert vm.fma(0x0000, 0x3F80, 0x80000000, BF16, 0)[0] == 0x00000000
    assert vm.fma(0x00, 0x80, 0x80000000, E4M3, 0)[0] == 0x80000000
    assert vm.fma(0xBF80, 0x3F80, 0x3F800000, BF16, 0)[0] == 0x00000000
    assert vm.fma(0x0000, 0x3F80, 0xC0000000, BF16, 0)[0] == 0xC0000000


def test_fp32_ties_to_even():
    assert vm.fma(0x3980, 0x3980, 0x3F800000, BF16, 0)[0] == 0x3F800000
    assert vm.fma(0x3980, 0x3980, 0x3F800001, BF16, 0)[0] == 0x3F800002
    assert vm.fma(0x3981, 0x3980, 0x3F800000, BF16, 0)[0] == 0x3F800001
    assert vm.fma(0xB980, 0x3980, 0x3F800001, BF16, 0)[0] == 0x3F800000
    assert vm.fma(0xB980, 0x3980, 0x3F800002, BF16, 0)[0] == 0x3F800002


def test_fp32_subnormal_results():
    assert vm.fma(0x1C80, 0x1C80, 0, BF16, 1)[0] == 0x00000200
    assert vm.fma(0x1A00, 0x1A00, 0, BF16, 1)[0] == 0x00000000
    assert vm.fma(0x1A40, 0x1A00, 0, BF16, 1)[0] == 0x00000001
    assert vm.fma(0x9A00, 0x1A00, 0, BF16, 1)[0] == 0x80000000
    assert vm.fma(0x1A00, 0x1A00, 0x00000001, BF16, 0)[0] == 0x00000002
    assert vm.fma(0x1A00, 0x1A00, 0x00000002, BF16, 0)[0] == 0x00000002
    assert vm.fma(0x1A00, 0x1A00, 0x007FFFFF, BF16, 0)[0] == 0x00800000
    assert vm.fma(0x9A00, 0x1A00, 0x00800000, BF16, 0)[0] == 0x00800000
    assert vm.fma(0x9A80, 0x1A00, 0x00800000, BF16, 0)[0] == 0x007FFFFF


def test_fp32_overflow():
    assert vm.fma(0x7F7F, 0x4000, 0, BF16, 1)[0] == 0x7F800000
    assert vm.fma(0xFF7F, 0x4000, 0, BF16, 1)[0] == 0xFF800000
    assert vm.fma(0x7300, 0x3F80, 0x7F7FFFFF, BF16, 0)[0] == 0x7F800000
    assert vm.fma(0x7280, 0x3F80, 0x7F7FFFFF, BF16, 0)[0] == 0x7F7FFFFF
    assert vm.fma(0x7F7F, 0x3F80, 0x7F7FFFFF, BF16, 0)[0] == 0x7F800000
    assert vm.fma(0xFF7F, 0x3F80, 0x7F7FFFFF, BF16, 0)[0] == 0x7B7FFF00


def test_special_cases():
    nan = 0x7FC00000
    assert vm.fma(0x3F80, 0x3F80, 0x7F800001, BF16, 0)[0] == nan
    assert vm.fma(0xFFC1, 0x3F80, 0x3F800000, BF16, 0)[0] == nan
    assert vm.fma(0x7FC0, 0x0000, 0xFF800000, BF16, 0)[0] == nan
    assert vm.fma(0x7F80, 0x0000, 0x3F800000, BF16, 0)[0] == nan
    assert vm.fma(0x0000, 0xFF80, 0x7F800000, BF16, 0)[0] == nan
    assert vm.fma(0x7F80, 0x3F80, 0xFF800000, BF16, 0)[0] == nan
    assert vm.fma(0xFF80, 0x3F80, 0x7F800000, BF16, 0)[0] == nan
    assert vm.fma(0x7F80, 0x3F80, 0x7F800000, BF16, 0)[0] == 0x7F800000
    assert vm.fma(0x7F80, 0xBF80, 0x3F800000, BF16, 0)[0] == 0xFF800000
    assert vm.fma(0x7F80, 0x3F80, 0, BF16, 1)[0] == 0x7F800000
    assert vm.fma(0x3F80, 0x3F80, 0xFF800000, BF16, 0)[0] == 0xFF800000
    assert vm.fma(0x0000, 0x3F80, 0xFF800000, BF16, 0)[0] == 0xFF800000
    acc, x = vm.fma(0x7F80, 0x0000, 0, BF16, 1)
    assert acc == nan and x.is_nan()
    assert vm.round_stochastic(x, OUT_BF16, 0) == 0x7FC0


def test_decode():
    assert vm.decode(0x3F80, BF16).fraction() == 1
    assert vm.decode(0xFFFF3F80, BF16).fraction() == 1
    assert vm.decode(0x0001, BF16).fraction() == Fraction(2) ** -133
    assert vm.decode(0x38, E4M3).fraction() == 1
    assert vm.decode(0x3C, E5M2).fraction() == 1
    assert vm.decode(0x1238, E4M3).fraction() == 1
    assert vm.decode(0x01, E4M3).fraction() == Fraction(2) ** -9
    assert vm.decode(0x01, E5M2).fraction() == Fraction(2) ** -16
    assert vm.decode(0x80, E4M3).is_zero() and vm.decode(0x80, E4M3).sign == 1
    assert vm.decode(0x7F80, BF16).is_inf() and vm.decode(0xFF80, BF16).sign == 1
    assert vm.decode(0x7F81, BF16).is_nan()
    for bits in range(256):
        for in_fmt in (E4M3, E5M2):
            value = vm.decode(bits, in_fmt)
            special = (in_fmt == E4M3 and bits & 0x7F == 0x7F) or (in_fmt == E5M2 and bits & 0x7C == 0x7C)
            if not special:
                assert value.fraction() == input_fraction(bits, in_fmt), (bits, in_fmt)


def test_e4m3_max_and_nan():
    assert vm.decode(0x7E, E4M3).fraction() == 448
    assert vm.decode(0xFE, E4M3).fraction() == -448
    assert vm.decode(0x78, E4M3).fraction() == 256
    assert vm.decode(0x7F, E4M3).is_nan() and vm.decode(0xFF, E4M3).is_nan()
    assert vm.fma(0x7E, 0x38, 0, E4M3, 1)[0] == 0x43E00000
    assert vm.fma(0x7E, 0x7E, 0, E4M3, 1)[0] == 0x48440000
    assert vm.fma(0x7F, 0x38, 0, E4M3, 1)[0] == 0x7FC00000

    assert vm.round_stochastic(Fraction(448), OUT_E4M3, 0xFFFF) == 0x7E
    assert vm.round_stochastic(Fraction(440), OUT_E4M3, 0x3FFF) == 0x7D
    assert vm.round_stochastic(Fraction(440), OUT_E4M3, 0x4000) == 0x7E
    assert vm.round_stochastic(Fraction(464), OUT_E4M3, 0x7FFF) == 0x7E
    assert vm.round_stochastic(Fraction(464), OUT_E4M3, 0x8000) == 0x7E
    assert vm.round_stochastic(Fraction(-1000), OUT_E4M3, 0) == 0xFE
    assert vm.round_stochastic(Fraction(2) ** 100, OUT_E4M3, 0) == 0x7E
    assert vm.round_stochastic(float("inf"), OUT_E4M3, 0) == 0x7F
    assert vm.round_stochastic(float("-inf"), OUT_E4M3, 0) == 0x7F
    assert vm.round_stochastic(vm.NAN_VALUE, OUT_E4M3, 0) == 0x7F
    assert vm.round_stochastic(-0.0, OUT_E4M3, 0xFFFF) == 0x80


def test_e5m2_inf():
    assert vm.decode(0x7B, E5M2).fraction() == 57344
    assert vm.decode(0x7C, E5M2).is_inf() and vm.decode(0xFC, E5M2).sign == 1
    assert vm.decode(0x7D, E5M2).is_nan() and vm.decode(0xFF, E5M2).is_nan()
    assert vm.fma(0x7C, 0x3C, 0, E5M2, 1)[0] == 0x7F800000
    assert vm.fma(0x7C, 0x00, 0, E5M2, 1)[0] == 0x7FC00000
    assert vm.fma(0x7C, 0x3C, 0xFF800000, E5M2, 0)[0] == 0x7FC00000

    for sat in (0, 1):
        assert vm.round_stochastic(Fraction(61440), OUT_E5M2, 0x7FFF, sat) == 0x7B
        assert vm.round_stochastic(Fraction(61440), OUT_E5M2, 0x8000, sat) == 0x7C
        assert vm.round_stochastic(Fraction(-61440), OUT_E5M2, 0x8000, sat) == 0xFC
        assert vm.round_stochastic(Fraction(57344), OUT_E5M2, 0xFFFF, sat) == 0x7B
        assert vm.round_stochastic(Fraction(10 ** 6), OUT_E5M2, 0, sat) == 0x7C
        assert vm.round_stochastic(float("inf"), OUT_E5M2, 0, sat) == 0x7C
        assert vm.round_stochastic(float("-inf"), OUT_E5M2, 0, sat) == 0xFC
        assert vm.round_stochastic(float("nan"), OUT_E5M2, 0, sat) == 0x7E


def test_bf16_stochastic_range():
    assert vm.round_stochastic(Fraction(1) + Fraction(2) ** -9, OUT_BF16, 0xBFFF) == 0x3F80
    assert vm.round_stochastic(Fraction(1) + Fraction(2) ** -9, OUT_BF16, 0xC000) == 0x3F81
    assert vm.round_stochastic(-(Fraction(1) + Fraction(2) ** -9), OUT_BF16, 0xC000) == 0xBF81
    top = (2 - Fraction(2) ** -8) * Fraction(2) ** 127
    assert vm.round_stochastic(top, OUT_BF16, 0x7FFF) == 0x7F7F
    assert vm.round_stochastic(top, OUT_BF16, 0x8000) == 0x7F80
    assert vm.round_stochastic(-top, OUT_BF16, 0x8000) == 0xFF80
    assert vm.round_stochastic(float("-inf"), OUT_BF16, 0) == 0xFF80
    assert vm.round_stochastic(float("nan"), OUT_BF16, 0) == 0x7FC0
    assert vm.round_stochastic(Fraction(3), OUT_FP32, 0x1234) == 0x40400000


def test_e5m2_design_review_case():
    x = Fraction(2) ** -18
    assert vm.round_stochastic(x, OUT_E5M2, 0xBFFF) == 0x00
    assert vm.round_stochastic(x, OUT_E5M2, 0xC000) == 0x01
    assert vm.round_stochastic(-x, OUT_E5M2, 0xBFFF) == 0x80
    assert vm.round_stochastic(-x, OUT_E5M2, 0xC000) == 0x81
    ups = sum(vm.round_stochastic(x, OUT_E5M2, r) == 0x01 for r in range(65536))
    assert ups == 16384, ups

    acc, product = vm.fma(0x18, 0x18, 0, E5M2, 1)
    assert acc == 0x36800000 and product.fraction() == x
    assert vm.round_stochastic(product, OUT_E5M2, 0xC000) == 0x01

    # bits beyond the 16 below the rounding position are truncated
    assert vm.round_stochastic(x + Fraction(2) ** -40, OUT_E5M2, 0xBFFF) == 0x00
    assert vm.round_stochastic(x + Fraction(2) ** -32, OUT_E5M2, 0xBFFE) == 0x00
    assert vm.round_stochastic(x + Fraction(2) ** -32, OUT_E5M2, 0xBFFF) == 0x01


def test_e4m3_below_normal_range():
    x = 3 * Fraction(2) ** -12
    assert vm.round_stochastic(x, OUT_E4M3, 0x9FFF) == 0x00
    assert vm.round_stochastic(x, OUT_E4M3, 0xA000) == 0x01
    x = Fraction(2) ** -7 + Fraction(2) ** -12
    assert vm.round_stochastic(x, OUT_E4M3, 0xDFFF) == 0x04
    assert vm.round_stochastic(x, OUT_E4M3, 0xE000) == 0x05
    x = Fraction(2) ** -6 - Fraction(2) ** -12
    assert vm.round_stochastic(x, OUT_E4M3, 0x1FFF) == 0x07
    assert vm.round_stochastic(x, OUT_E4M3, 0x2000) == 0x08
    assert vm.round_stochastic(-Fraction(2) ** -30, OUT_E4M3, 0xFFFF) == 0x80


def test_bf16_below_normal_range():
    x = Fraction(2) ** -135
    assert vm.round_stochastic(x, OUT_BF16, 0xBFFF) == 0x0000
    assert vm.round_stochastic(x, OUT_BF16, 0xC000) == 0x0001
    assert vm.round_stochastic(-x, OUT_BF16, 0xBFFF) == 0x8000
    assert vm.round_stochastic(-x, OUT_BF16, 0xC000) == 0x8001
    acc, product = vm.fma(0x1C80, 0x1F00, 0, BF16, 1)
    assert acc == 0x00004000 and product.fraction() == x
    x = Fraction(2) ** -126 - Fraction(2) ** -140
    assert vm.round_stochastic(x, OUT_BF16, 0x01FF) == 0x007F
    assert vm.round_stochastic(x, OUT_BF16, 0x0200) == 0x0080


def test_mean_of_roundings():
    samples = [
        (1 + 19661 * Fraction(2) ** -23 + Fraction(2) ** -40, OUT_BF16),
        (-0x95555555 * Fraction(2) ** -30, OUT_E4M3),
        (0x5B6DB6DB * Fraction(2) ** -48, OUT_E5M2),
        (0x6666666666667 * Fraction(2) ** -56, OUT_E5M2),
    ]
    for x, out_fmt in samples:
        params = STOCHASTIC_FORMATS[out_fmt]
        exponent = math.floor(math.log2(abs(x)))
        q = max(exponent, params["emin"]) - params["mant_bits"]
        total = sum(vm.decode_output(vm.round_stochastic(x, out_fmt, r), out_fmt).fraction() for r in range(65536))
        mean = total / 65536
        truncated = Fraction(math.floor(abs(x) * Fraction(2) ** (16 - q)), 2 ** 16) * Fraction(2) ** q
        assert mean == (truncated if x > 0 else -truncated), (x, mean)
        assert abs(mean - x) < Fraction(2) ** (q - 16)

    # sampled with the lane generator
    x = 1 + 19661 * Fraction(2) ** -23
    state = 0x2545F491
    count = 20000
    total = Fraction(0)
    for _ in range(count):
        state = vm.xorshift_step(state)
        total += vm.decode_output(vm.round_stochastic(x, OUT_BF16, vm.random16(state)), OUT_BF16).fraction()
    ulp = Fraction(2) ** -7
    sigma = ulp * math.sqrt(0.3 * 0.7 / count)
    assert abs(total / count - x) < 5 * sigma, float((total / count - x) / ulp)


def test_stochastic_matches_definition():
    rng = random.Random(20251)
    for _ in range(1500):
        out_fmt = rng.choice((OUT_BF16, OUT_E4M3, OUT_E5M2))
        kind = rng.randrange(3)
        if kind == 0:
            in_fmt = rng.randrange(3)
            width = 16 if in_fmt == BF16 else 8
            _, x = vm.fma(rng.getrandbits(width), rng.getrandbits(width), 0, in_fmt, 1)
            if x.is_nan() or x.is_inf() or x.is_zero():
                continue
            exact = x.fraction()
        elif kind == 1:
            exact = Fraction(rng.randrange(1, 1 << 40)) * Fraction(2) ** rng.randrange(-190, 100)
            exact = -exact if rng.getrandbits(1) else exact
            x = exact
        else:
            scale = {OUT_BF16: -150, OUT_E4M3: -30, OUT_E5M2: -40}[out_fmt]
            exact = Fraction(rng.randrange(1, 1 << 20)) * Fraction(2) ** rng.randrange(scale, scale + 40)
            x = exact
        r = rng.getrandbits(16)
        expected = reference_stochastic(exact, out_fmt, r)
        assert vm.round_stochastic(x, out_fmt, r) == expected, (exact, out_fmt, r)


def test_exact_sums_for_every_random_value():
    # sums after cancellation that every narrow format holds, so no r may change them
    cases = [
        (0x3FFF, 0x3FFF, BF16, 1 - Fraction(65025, 16384), Fraction(1)),
        (0x3F, 0x3F, E4M3, 1 - Fraction(225, 64), Fraction(1)),
        (0x3F, 0x3F, E5M2, 1 - Fraction(49, 16), Fraction(1)),
        (0x3F80, 0x3F80, BF16, Fraction(-9, 16), Fraction(7, 16)),
        (0x30, 0x30, E4M3, Fraction(-11, 64), Fraction(5, 64)),
        (0xBF80, 0x3F80, BF16, Fraction(9, 16), Fraction(-7, 16)),
    ]
    for a, b, in_fmt, addend, exact in cases:
        acc, x = vm.fma(a, b, f32_bits(float(addend)), in_fmt, 0)
        assert x.fraction() == exact and acc == f32_bits(float(exact))
        for out_fmt in (OUT_BF16, OUT_E4M3, OUT_E5M2):
            table, _ = pattern_table(out_fmt)
            sign = (1 << (STOCHASTIC_FORMATS[out_fmt]["width"] - 1)) if exact < 0 else 0
            pattern = sign | table[abs(exact)]
            assert all(vm.round_stochastic(x, out_fmt, r) == pattern for r in range(65536)), (a, b, out_fmt)


def test_product_normalized_before_the_loop():
    # 1.9921875^2 - 4 cancels eight places below the exponent sum
    acc, x = vm.fma(0x3FFF, 0x3FFF, 0xC0800000, BF16, 0)
    assert x.fraction() == Fraction(-511, 16384)
    assert acc == f32_bits(-511 / 16384)
    assert bf16_fraction(0xBCFF) == Fraction(-255, 8192) and bf16_fraction(0xBD00) == Fraction(-1, 32)
    assert fp8_fraction(0x8F, 4, 7) == Fraction(-15, 512) and fp8_fraction(0x90, 4, 7) == Fraction(-1, 32)
    assert fp8_fraction(0xA7, 5, 15) == Fraction(-7, 256) and fp8_fraction(0xA8, 5, 15) == Fraction(-1, 32)
    for out_fmt, lower, upper, ups in ((OUT_BF16, 0xBCFF, 0xBD00, 32768), (OUT_E4M3, 0x8F, 0x90, 63488),
                                       (OUT_E5M2, 0xA7, 0xA8, 64512)):
        results = [vm.round_stochastic(x, out_fmt, r) for r in range(65536)]
        assert results == [lower] * (65536 - ups) + [upper] * ups, out_fmt

    # other products in [2, 4) one and two binades below their addend
    for a, b, in_fmt, c, exact in ((0x3F, 0x3F, E4M3, 0xC0800000, Fraction(-31, 64)),
                                   (0x3F, 0x3F, E5M2, 0xC0800000, Fraction(-15, 16)),
                                   (0x3FFF, 0x3FFF, BF16, 0xC0000000, Fraction(32257, 16384)),
                                   (0xBFC0, 0x3FC0, BF16, 0x40800000, Fraction(7, 4))):
        acc, x = vm.fma(a, b, c, in_fmt, 0)
        assert x.fraction() == exact and acc == reference_rne32(exact), (a, b, c)

    # subnormal products: 2^-9 x 1 + 0 in e4m3 is exact in every format
    for start, c in ((1, 0x12345678), (0, 0x00000000), (0, 0x80000000)):
        acc, x = vm.fma(0x01, 0x38, c, E4M3, start)
        assert x.fraction() == Fraction(2) ** -9 and acc == 0x3B000000
        for out_fmt, pattern in ((OUT_BF16, 0x3B00), (OUT_E4M3, 0x01), (OUT_E5M2, 0x18)):
            assert all(vm.round_stochastic(x, out_fmt, r) == pattern for r in range(0, 65536, 5)), out_fmt
    assert vm.fma(0x01, 0x01, 0, E5M2, 1)[0] == 0x2F800000
    assert vm.fma(0x0001, 0x3F80, 0, BF16, 1)[0] == 0x00010000
    assert vm.fma(0x0001, 0xC000, 0x00020000, BF16, 0)[0] == 0x00000000
    assert vm.fma(0x05, 0x06, 0xBB000000, E4M3, 0)[0] == f32_bits(30 / 2 ** 18 - 2 ** -9)


# fp32 rounding

def test_rne32_against_hardware_float():
    rng = random.Random(7)
    for _ in range(4000):
        mant = rng.randrange(1, 1 << rng.choice((24, 25, 26, 40, 53)))
        exp = rng.randrange(-210, 110)
        x = math.ldexp(mant, exp)
        if rng.getrandbits(1):
            x = -x
        try:
            expected = f32_bits(x)
        except OverflowError:
            expected = 0x7F800000 | (0x80000000 if x < 0 else 0)
        assert vm.rne32(vm.as_value(Fraction(x))) == expected, (mant, exp)


def test_fma_against_exact_arithmetic():
    rng = random.Random(11)
    for _ in range(1500):
        in_fmt = rng.randrange(3)
        width = 16 if in_fmt == BF16 else 8
        special = {BF16: 0x7F80, E4M3: 0x7F, E5M2: 0x7C}[in_fmt]
        a = rng.getrandbits(width)
        b = rng.getrandbits(width)
        if a & special == special or b & special == special:
            continue
        product = input_fraction(a, in_fmt) * input_fraction(b, in_fmt)

        # addend near the product, so that the two overlap or cancel
        product_exp = math.floor(math.log2(abs(product) + Fraction(2) ** -300))
        c_exp = max(1, min(254, product_exp + 127 + rng.randrange(-30, 30)))
        c = (rng.getrandbits(1) << 31) | (c_exp << 23) | rng.getrandbits(23)
        if rng.randrange(8) == 0:
            c = rng.getrandbits(1) << 31 | rng.getrandbits(23)

        exact = product + f32_fraction(c)
        acc, x = vm.fma(a, b, c, in_fmt, 0)
        assert x.fraction() == exact, (a, b, c, in_fmt)
        if exact != 0:
            assert acc == reference_rne32(exact), (hex(a), hex(b), hex(c), in_fmt, hex(acc))


# generator

def test_xorshift_known_values():
    # 1 -> 1 ^ (1 << 13) = 0x2001, unchanged by >> 17, then 0x2001 ^ 0x40020 = 0x42021
    assert vm.xorshift_step(1) == 0x00042021
    assert vm.xorshift_step(0) == 0
    state = 1
    for _ in range(64):
        expected = bitwise_step(state)
        assert expected == reference_step(state)
        state = vm.xorshift_step(state)
        assert state == expected
    rng = random.Random(3)
    for _ in range(2000):
        state = rng.getrandbits(32)
        assert vm.xorshift_step(state) == reference_step(state)
    assert vm.random16(0xABCD1234) == 0xABCD


def test_seed_states():
    step = 0x9E3779B9
    constants = []
    total = 0
    for _ in range(16):
        total = (total + step) % 2 ** 32
        constants.append(total)
    assert vm.seed_states(0) == constants
    assert constants[1] == 0x3C6EF372

    states = vm.seed_states(0x3C6EF372)
    assert states[1] == 0x6D2B79F5
    assert all(states[i] == constants[i] ^ 0x3C6EF372 != 0 for i in range(16) if i != 1)
    assert vm.seed_states(0x9E3779B9)[0] == 0x6D2B79F5
    assert vm.seed_states(0x12345678)[5] == constants[5] ^ 0x12345678


# operation encoding

def test_encode_op_fields():
    word = vm.encode_op(vm.FMA, in_fmt=2, acc=3, start=1, wb=1, out_fmt=3, sat=1, dst=0x2A, src_a=0x15, src_b=0x3F)
    assert word == 0x00000000FD5A9FE1, hex(word)
    assert vm.encode_op(vm.CTXSW, context=3, stream=17) == 0x0000110300000004
    assert vm.encode_op(vm.SEED, stream=9, seed=0xDEADBEEF) == 0xDEADBEEF00024005
    assert vm.encode_op(vm.STORE, src_a=63) == 0x3F00003
    assert vm.encode_op(vm.LOAD, dst=1) == 0x4002

    fields = vm.decode_op(0xDEADBEEF00024005)
    assert fields["name"] == "SEED" and fields["stream"] == 9 and fields["seed"] == 0xDEADBEEF
    fields = vm.decode_op(0xFFFFC1F3FFFFFF04)
    assert fields["context"] == 3 and fields["stream"] == 0x01 and fields["name"] == "CTXSW"
    assert vm.decode_op(0x000000000000000B)["name"] == "NOP"

    rng = random.Random(5)
    names = ("in_fmt", "acc", "start", "wb", "out_fmt", "sat", "reserved", "dst", "src_a", "src_b", "imm")
    for _ in range(500):
        word = rng.getrandbits(64)
        fields = vm.decode_op(word)
        assert vm.encode_op(fields["opcode"], **{name: fields[name] for name in names}) == word

    for bad in (dict(dst=64), dict(acc=4), dict(imm=1 << 32)):
        try:
            vm.encode_op(vm.FMA, **bad)
        except ValueError:
            pass
        else:
            raise AssertionError("accepted %r" % bad)
    try:
        vm.encode_op(vm.FMA, destination=1)
    except TypeError:
        pass
    else:
        raise AssertionError("accepted an unknown field")


# whole unit

def raises(error, action):
    try:
        action()
    except error:
        return True
    return False


def load(unit, register, elements):
    unit.load_return(pack_lanes(elements))
    unit.issue(vm.encode_op(vm.LOAD, dst=register))


def fma_op(**fields):
    return vm.encode_op(vm.FMA, **fields)


def test_vfu_back_to_back_accumulate():
    unit = vm.Vfu()
    load(unit, 1, [bf16_bits(lane + 1) for lane in range(16)])
    load(unit, 2, [bf16_bits(2.0)] * 16)

    assert unit.issue(fma_op(src_a=1, src_b=2, acc=2, start=1)) == []
    unit.issue(fma_op(src_a=1, src_b=2, acc=2))
    unit.issue(fma_op(src_a=1, src_b=2, acc=2, wb=1, dst=3))
    stored = unit.issue(vm.encode_op(vm.STORE, src_a=3))
    assert stored == [pack_lanes([f32_bits(6.0 * (lane + 1)) for lane in range(16)])]
    assert unit.accumulator(4, 2) == f32_bits(30.0)
    assert unit.accumulator(4, 1) is None
    assert unit.fma_count == 3

    # an FMA may overwrite its own operand
    unit.issue(fma_op(src_a=1, src_b=1, acc=0, start=1, wb=1, out_fmt=OUT_FP32, dst=1))
    assert unit.register(1)[3] == f32_bits(16.0)
    assert unit.lane_states() == vm.seed_states(0)


def test_vfu_undefined_state():
    unit = vm.Vfu()
    assert raises(vm.UndefinedStateError, lambda: unit.issue(fma_op(src_a=4, src_b=5, start=1)))
    assert raises(vm.UndefinedStateError, lambda: unit.issue(vm.encode_op(vm.STORE, src_a=4)))
    assert raises(vm.VfuModelError, lambda: unit.issue(vm.encode_op(vm.LOAD, dst=4)))
    load(unit, 4, [bf16_bits(1.0)] * 16)
    assert raises(vm.UndefinedStateError, lambda: unit.issue(fma_op(src_a=4, src_b=4, acc=1)))
    assert raises(vm.UndefinedStateError, lambda: unit.issue(vm.encode_op(vm.CTXSW, context=1, stream=9)))
    assert unit.stream == 0 and unit.context == 0

    unit.issue(vm.encode_op(vm.CTXSW, context=2, stream=0))
    assert not unit.register_defined(4)
    assert unit.register_defined(4, context=0)
    assert raises(vm.UndefinedStateError, lambda: unit.issue(fma_op(src_a=4, src_b=4, start=1)))


def test_vfu_narrow_results_and_generator_steps():
    unit = vm.Vfu()
    load(unit, 8, [0x3F88] * 16)
    load(unit, 9, [0x3F84] * 16)

    unit.issue(fma_op(src_a=8, src_b=9, start=1, wb=1, dst=10, out_fmt=OUT_FP32))
    unit.issue(fma_op(src_a=8, src_b=9, start=1, out_fmt=OUT_BF16))
    assert unit.lane_states() == vm.seed_states(0)

    unit.issue(fma_op(src_a=8, src_b=9, start=1, wb=1, dst=10, out_fmt=OUT_BF16))
    states = [reference_step(state) for state in vm.seed_states(0)]
    assert unit.lane_states() == states
    expected = [0x3F8D if state >> 16 >= 0xC000 else 0x3F8C for state in states]
    assert unit.register(10) == expected

    # the narrow result reads back as a BF16 operand
    unit.issue(fma_op(src_a=10, src_b=10, start=1, acc=1))
    assert unit.accumulator(0, 1) == f32_bits(float(bf16_fraction(expected[0]) ** 2))

    for opcode in [vm.NOP] + list(range(6, 16)):
        unit.issue((0xFFFFFFFFFFFFFFF0 | opcode) if opcode else 0)
    assert unit.lane_states() == states and unit.register(10) == expected


def stochastic_probe(unit, dst):
    unit.issue(fma_op(src_a=8, src_b=9, start=1, wb=1, dst=dst, out_fmt=OUT_BF16))
    return unit.register(dst)


def expected_probe(states):
    return [0x3F8D if state >> 16 >= 0xC000 else 0x3F8C for state in states]


def test_vfu_context_switch_round_trip():
    unit = vm.Vfu()
    unit.issue(vm.encode_op(vm.SEED, stream=7, seed=0x0BADF00D))
    assert unit.lane_states() == vm.seed_states(0)
    unit.issue(vm.encode_op(vm.SEED, stream=0, seed=0x13579BDF))
    stream_a = vm.seed_states(0x13579BDF)
    stream_b = vm.seed_states(0x0BADF00D)
    assert unit.lane_states() == stream_a

    load(unit, 8, [0x3F88] * 16)
    load(unit, 9, [0x3F84] * 16)
    load(unit, 20, list(range(100, 116)))
    for _ in range(3):
        stream_a = [reference_step(state) for state in stream_a]
        assert stochastic_probe(unit, 11) == expected_probe(stream_a)

    unit.issue(vm.encode_op(vm.CTXSW, context=5, stream=7))
    assert unit.context == 5 and unit.stream == 7
    assert unit.stream_states(0) == stream_a
    load(unit, 8, [0x3F88] * 16)
    load(unit, 9, [0x3F84] * 16)
    load(unit, 20, list(range(200, 216)))
    for _ in range(2):
        stream_b = [reference_step(state) for state in stream_b]
        assert stochastic_probe(unit, 11) == expected_probe(stream_b)

    unit.issue(vm.encode_op(vm.CTXSW, context=0, stream=0))
    assert unit.stream_states(7) == stream_b
    assert unit.issue(vm.encode_op(vm.STORE, src_a=20)) == [pack_lanes(list(range(100, 116)))]
    for _ in range(2):
        stream_a = [reference_step(state) for state in stream_a]
        assert stochastic_probe(unit, 11) == expected_probe(stream_a)

    # a switch to the active stream continues the sequence
    unit.issue(vm.encode_op(vm.CTXSW, context=0, stream=0))
    stream_a = [reference_step(state) for state in stream_a]
    assert stochastic_probe(unit, 11) == expected_probe(stream_a)

    unit.issue(vm.encode_op(vm.CTXSW, context=5, stream=7))
    stream_b = [reference_step(state) for state in stream_b]
    assert stochastic_probe(unit, 12) == expected_probe(stream_b)
    assert unit.issue(vm.encode_op(vm.STORE, src_a=20)) == [pack_lanes(list(range(200, 216)))]


def test_vfu_seed_of_active_stream():
    unit = vm.Vfu()
    load(unit, 8, [0x3F88] * 16)
    load(unit, 9, [0x3F84] * 16)
    old = [reference_step(state) for state in vm.seed_states(0)]
    assert stochastic_probe(unit, 1) == expected_probe(old)

    unit.issue(vm.encode_op(vm.SEED, stream=0, seed=0xCAFEF00D))
    assert unit.lane_states() == vm.seed_states(0xCAFEF00D)
    new = [reference_step(state) for state in vm.seed_states(0xCAFEF00D)]
    assert stochastic_probe(unit, 1) == expected_probe(new)
    assert unit.stream_states(0) == vm.seed_states(0xCAFEF00D)


def test_vfu_reset_keeps_stream_memory():
    unit = vm.Vfu()
    unit.issue(vm.encode_op(vm.SEED, stream=3, seed=0x55AA55AA))
    unit.issue(vm.encode_op(vm.CTXSW, context=4, stream=3))
    load(unit, 8, [0x3F88] * 16)
    load(unit, 9, [0x3F84] * 16)
    stochastic_probe(unit, 1)
    unit.load_return(0)

    unit.reset_core()
    assert unit.context == 0 and unit.stream == 0
    assert unit.lane_states() == vm.seed_states(0)
    assert unit.pending_load_returns() == 0 and unit.fma_count == 0
    assert unit.stream_states(3) == vm.seed_states(0x55AA55AA)
    assert not unit.register_defined(8, context=4)
    assert unit.accumulator(0, 0) is None
    unit.issue(vm.encode_op(vm.CTXSW, context=4, stream=3))
    assert unit.lane_states() == vm.seed_states(0x55AA55AA)
    assert unit.stream_states(0) == vm.seed_states(0)


def test_vfu_load_order():
    unit = vm.Vfu()
    unit.load_return(pack_lanes([1] * 16))
    unit.load_return(pack_lanes([2] * 16))
    unit.issue(vm.encode_op(vm.LOAD, dst=33))
    unit.issue(vm.encode_op(vm.LOAD, dst=33))
    assert unit.register(33) == [2] * 16
    assert unit.issue(vm.encode_op(vm.STORE, src_a=33)) == [pack_lanes([2] * 16)]


def test_vfu_store_after_exact_cancellation():
    unit = vm.Vfu()
    for register, value in enumerate((3.0, -3.0, 1.0, 1.0, 2.0 ** -34)):
        load(unit, register, [bf16_bits(value)] * 16)
    unit.issue(fma_op(src_a=0, src_b=2, acc=0, start=1))
    unit.issue(fma_op(src_a=1, src_b=2, acc=0, wb=1, dst=5))
    unit.issue(fma_op(src_a=3, src_b=4, acc=0, wb=1, dst=6))
    assert unit.issue(vm.encode_op(vm.STORE, src_a=5)) == [0]
    assert unit.issue(vm.encode_op(vm.STORE, src_a=6)) == [pack_lanes([0x2E800000] * 16)]

    # a stochastic result of the next step, 1.5 x 2^-4 from 3 x 2^40 - 3 x 2^40
    load(unit, 7, [bf16_bits(3.0 * 2.0 ** 40)] * 16)
    load(unit, 8, [bf16_bits(-3.0 * 2.0 ** 40)] * 16)
    load(unit, 9, [bf16_bits(1.5 * 2.0 ** -4)] * 16)
    for out_fmt, pattern in ((OUT_BF16, 0x3DC0), (OUT_E4M3, 0x1C), (OUT_E5M2, 0x2E)):
        unit.issue(fma_op(src_a=7, src_b=2, acc=1, start=1))
        unit.issue(fma_op(src_a=8, src_b=2, acc=1))
        unit.issue(fma_op(src_a=9, src_b=2, acc=1, wb=1, dst=10, out_fmt=out_fmt))
        assert unit.register(10) == [pattern] * 16, (out_fmt, unit.register(10))


def test_vfu_apb_registers_across_resets():
    unit = vm.Vfu()
    assert unit.apb_read(vm.APB_ID | 3) == (vm.ID_VALUE, False)
    assert unit.apb_read(0x014) == (0, True)
    assert unit.apb_write(0x018, 1) is True
    assert unit.apb_write(vm.APB_ID, 0xFFFFFFFF) is False
    assert unit.apb_write(vm.APB_CTRL, 0xFFFFFFFF) is False
    assert unit.apb_read(vm.APB_CTRL) == (1, False)

    load(unit, 8, [0x3F80] * 16)
    unit.issue(vm.encode_op(vm.FMA, src_a=8, src_b=8, start=1))
    assert unit.apb_read(vm.APB_FMA_COUNT) == (1, False)
    for address in (vm.APB_FMA_COUNT, vm.APB_STALL_COUNT):
        assert unit.apb_read(address, core_reset_seen=True) == (0, True)

    # a core reset keeps CTRL and clears the count, an apb reset the reverse
    unit.reset_core()
    assert unit.apb_read(vm.APB_CTRL) == (1, False)
    assert unit.apb_read(vm.APB_FMA_COUNT) == (0, False)
    load(unit, 8, [0x3F80] * 16)
    unit.issue(vm.encode_op(vm.FMA, src_a=8, src_b=8, start=1))
    unit.reset_apb()
    assert unit.apb_read(vm.APB_CTRL) == (0, False)
    assert unit.apb_read(vm.APB_FMA_COUNT) == (1, False)


def main():
    tests = [(name, function) for name, function in globals().items() if name.startswith("test_") and callable(function)]
    passed = 0
    failed = 0
    for name, function in tests:
        try:
            function()
        except Exception:
            failed += 1
            print("FAIL %s" % name)
            traceback.print_exc(file=sys.stdout)
        else:
            passed += 1
            print("pass %s" % name)
    print("%d passed, %d failed" % (passed, failed))
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())

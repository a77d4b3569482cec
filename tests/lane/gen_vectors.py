#!/usr/bin/env python3
import math
import os
import random
import sys
from fractions import Fraction

HERE = os.path.dirname(os.path.abspath(__file__))
sys.path.insert(0, os.path.join(HERE, "..", "..", "model"))

import vfu_model as vm  # noqa: E402

MASK32 = 0xFFFFFFFF
BF16, E4M3, E5M2 = 0, 1, 2
WIDTH = {0: 16, 1: 8, 2: 8, 3: 16}
MANT = {0: 7, 1: 3, 2: 2, 3: 7}
EXPBITS = {0: 8, 1: 4, 2: 5, 3: 8}
BIAS = {0: 127, 1: 7, 2: 15, 3: 127}


# generator preimages, so that a directed case can choose its random value

def _undo_left(y, k):
    x = y
    for _ in range(32 // k + 1):
        x = (y ^ (x << k)) & MASK32
    return x


def _undo_right(y, k):
    x = y
    for _ in range(32 // k + 1):
        x = y ^ (x >> k)
    return x


def state_before(new_state):
    s = _undo_left(new_state, 5)
    s = _undo_right(s, 17)
    s = _undo_left(s, 13)
    assert vm.xorshift_step(s) == new_state
    return s


# element encodings

def encode(fmt, sign, exponent, mantissa):
    # bits of the value (-1)^sign * mantissa * 2^exponent, mantissa within the format's precision
    mb = MANT[fmt]
    bias = BIAS[fmt]
    if mantissa == 0:
        return sign << (WIDTH[fmt] - 1)
    top = exponent + mantissa.bit_length() - 1
    emin = 1 - bias
    if top < emin:
        field = 0
        fraction = mantissa << (exponent - (emin - mb))
    else:
        field = top + bias
        fraction = (mantissa << (mb - (mantissa.bit_length() - 1))) if mantissa.bit_length() - 1 <= mb \
            else mantissa >> (mantissa.bit_length() - 1 - mb)
        fraction &= (1 << mb) - 1
    bits = (sign << (WIDTH[fmt] - 1)) | (field << mb) | fraction
    value = vm.decode(bits, fmt)
    assert value.kind == vm.FINITE and value.fraction() == (-1) ** sign * vm.Fraction(mantissa) * vm.Fraction(2) ** exponent, \
        (fmt, sign, exponent, mantissa, hex(bits))
    return bits


def leading_exponent(value):
    return value.exp + value.mant.bit_length() - 1


class Stream:
    def __init__(self, rng):
        self.rng = rng
        self.records = []
        self.acc = [None] * 4
        self.state = None
        self.cycle = 0
        self.last_acc_cycle = [-10] * 4
        self.last_step_cycle = -10
        self.counts = {}

    def _place(self, gap, acc=None):
        cycle = self.cycle + gap
        if acc is not None and cycle - self.last_acc_cycle[acc] < 2:
            gap += 2 - (cycle - self.last_acc_cycle[acc])
            cycle = self.cycle + gap
        self.cycle = cycle + 1
        return gap, cycle

    def fma(self, a, b, fmt, acc, start, wb, out_fmt, sat=0, gap=0, tag="random"):
        if not start and self.acc[acc] is None:
            raise ValueError("accumulator %d undefined" % acc)
        gap, cycle = self._place(gap, acc)
        self.last_acc_cycle[acc] = cycle
        acc_bits, x = vm.fma(a, b, self.acc[acc] or 0, fmt, start)
        self.acc[acc] = acc_bits
        expected = 0
        if wb:
            if out_fmt == 0:
                expected = acc_bits
            else:
                self.state = vm.xorshift_step(self.state)
                self.last_step_cycle = cycle
                expected = vm.round_stochastic(x, out_fmt, vm.random16(self.state), sat)
        self.records.append((0, gap, a, b, fmt, acc, start, wb, out_fmt, sat, expected))
        self.counts[tag] = self.counts.get(tag, 0) + 1
        return acc_bits, x

    def load_state(self, state, gap=0):
        # a load never meets an earlier operation's generator step
        gap = max(gap, self.last_step_cycle + 5 - self.cycle)
        gap, _ = self._place(max(gap, 0))
        self.state = state
        self.records.append((1, gap, 0, 0, 0, 0, 0, 0, 0, 0, state))

    def check_state(self):
        gap, _ = self._place(8)
        self.records.append((2, gap, 0, 0, 0, 0, 0, 0, 0, 0, self.state))

    def set_random(self, r16):
        self.load_state(state_before((r16 << 16) | self.rng.getrandbits(16)))

    def set_acc(self, acc, bits, gap=0):
        # load an accumulator with any fp32 value through exact bf16 products
        bits &= MASK32
        value = vm.decode_fp32(bits)
        one = encode(BF16, 0, 0, 1)
        if value.kind == vm.NAN:
            self.fma(0x7FC0, one, BF16, acc, 1, 0, 0, gap=gap, tag="setup")
            return
        if value.kind == vm.INF:
            self.fma(0x7F80 | (value.sign << 15), one, BF16, acc, 1, 0, 0, gap=gap, tag="setup")
            return
        if value.kind == vm.ZERO:
            self.fma(value.sign << 15, one, BF16, acc, 1, 0, 0, gap=gap, tag="setup")
            return
        exponent_field = (bits >> 23) & 0xFF
        significand = (bits & 0x7FFFFF) | ((exponent_field != 0) << 23)
        lsb = max(exponent_field, 1) - 150
        first = True
        for shift in (16, 8, 0):
            chunk = (significand >> shift) & 0xFF
            if chunk == 0:
                continue
            top = lsb + shift + chunk.bit_length() - 1
            ea = top // 2
            eb = top - ea
            a = encode(BF16, value.sign, ea - (chunk.bit_length() - 1), chunk)
            b = encode(BF16, 0, eb, 1)
            self.fma(a, b, BF16, acc, 1 if first else 0, 0, 0, gap=gap if first else 0, tag="setup")
            first = False
        assert self.acc[acc] == bits, (hex(self.acc[acc]), hex(bits))

    # one 128-bit record a line: 127:124 kind (0 fma, 1 generator load, 2 drain and check gen_state),
    # 123:116 idle cycles before it, 115:84 in_a, 83:52 in_b, 51:50 in_fmt, 49:48 in_acc,
    # 47 in_start, 46 in_wb, 45:44 in_out_fmt, 43 in_sat, 31:0 expected wb_data or the state
    def write(self, path, script):
        with open(path, "w") as f:
            f.write("// generated by %s from model/vfu_model.py, do not edit\n" % script)
            for kind, gap, a, b, fmt, acc, start, wb, out_fmt, sat, expected in self.records:
                word = (kind << 124) | (gap << 116) | (a << 84) | (b << 52) | (fmt << 50) | (acc << 48) \
                    | (start << 47) | (wb << 46) | (out_fmt << 44) | (sat << 43) | expected
                f.write("%032x\n" % word)


# operand choice

def random_element(rng, fmt, subnormal=False, junk=True):
    width = WIDTH[fmt]
    if subnormal:
        bits = (rng.getrandbits(1) << (width - 1)) | max(1, rng.getrandbits(MANT[fmt]))
    else:
        bits = rng.getrandbits(width)
        if vm.decode(bits, fmt).kind in (vm.NAN, vm.INF):
            bits &= ~(1 << (width - 2))
    if junk and rng.random() < 0.3:
        bits |= rng.getrandbits(32 - width) << width
    return bits


def finite_normal(rng, fmt):
    while True:
        bits = rng.getrandbits(WIDTH[fmt])
        field = (bits >> MANT[fmt]) & ((1 << EXPBITS[fmt]) - 1)
        if field != 0 and vm.decode(bits, fmt).kind == vm.FINITE:
            return bits


def fp32(sign, exponent, fraction):
    # fp32 bits with unbiased exponent, subnormal below -126
    if exponent < -126:
        shift = -126 - exponent
        significand = ((1 << 23) | fraction) >> shift
        return (sign << 31) | significand
    return (sign << 31) | ((exponent + 127) << 23) | fraction


def product_of(a, b, fmt):
    return vm.exact_fma(vm.decode(a, fmt), vm.decode(b, fmt), vm.NEGATIVE_ZERO)


# directed cases

def exponent_split(s, rng):
    # split by exponent difference: near path (0 or 1, effective subtraction) and far path
    differences = list(range(-30, 31)) + [-40, -60, -100, -150, -200, -250, 40, 60, 100, 150, 200, 250]
    for fmt in (BF16, E4M3, E5M2, 3):
        for difference in differences:
            for effective_subtract in (0, 1):
                repeats = 4 if abs(difference) <= 2 else 1
                done = 0
                tries = 0
                while done < repeats and tries < 200:
                    tries += 1
                    a = finite_normal(rng, fmt)
                    b = finite_normal(rng, fmt)
                    product = product_of(a, b, fmt)
                    exponent = leading_exponent(product) - difference
                    if not -149 <= exponent <= 127:
                        continue
                    sign = product.sign ^ effective_subtract
                    c = fp32(sign, exponent, rng.getrandbits(23))
                    acc = rng.randrange(4)
                    s.set_acc(acc, c)
                    s.fma(a, b, fmt, acc, 0, 1, rng.randrange(4), tag="exponent split")
                    done += 1


def near_cancellation(s, rng):
    # effective subtraction of nearly equal values, down to exact zero
    for fmt in (BF16, E4M3, E5M2):
        for _ in range(60):
            a = finite_normal(rng, fmt) | (rng.getrandbits(1) << (WIDTH[fmt] - 1))
            b = finite_normal(rng, fmt)
            product = product_of(a, b, fmt)
            p32 = vm.rne32(product)
            if (p32 >> 23) & 0xFF in (0, 0xFF):
                continue
            c = (p32 ^ 0x80000000) + rng.choice([0, 0, 1, -1, 2, -2, 7, -7, 255, -255, 1 << 12, -(1 << 12)])
            acc = rng.randrange(4)
            s.set_acc(acc, c)
            s.fma(a, b, fmt, acc, 0, 1, rng.randrange(4), tag="near cancellation")


def subnormals(s, rng):
    # subnormal inputs in every format, fp32 subnormal addends and results
    for fmt in (BF16, E4M3, E5M2):
        for _ in range(80):
            a = random_element(rng, fmt, subnormal=True)
            b = random_element(rng, fmt, subnormal=rng.random() < 0.5)
            acc = rng.randrange(4)
            mode = rng.randrange(3)
            if mode == 0:
                s.fma(a, b, fmt, acc, 1, 1, rng.randrange(4), tag="subnormal input")
                continue
            if mode == 1:
                c = fp32(rng.getrandbits(1), -127 - rng.randrange(23), rng.getrandbits(23))
            else:
                c = rng.getrandbits(23) | (rng.getrandbits(1) << 31) | (rng.choice([0, 1, 2]) << 23)
            s.set_acc(acc, c)
            s.fma(a, b, fmt, acc, 0, 1, rng.randrange(4), tag="subnormal input")
    # bf16 products below the fp32 normal range against subnormal addends
    for _ in range(300):
        target = rng.randint(-175, -118)
        ea = rng.randint(max(-133, target - 127), min(127, target + 133))
        eb = target - ea
        if not -133 <= eb <= 127:
            continue
        a = encode(BF16, rng.getrandbits(1), ea - 7, 0x80 | rng.getrandbits(7)) if ea >= -126 \
            else encode(BF16, rng.getrandbits(1), ea, 1)
        b = encode(BF16, rng.getrandbits(1), eb - 7, 0x80 | rng.getrandbits(7)) if eb >= -126 \
            else encode(BF16, rng.getrandbits(1), eb, 1)
        acc = rng.randrange(4)
        if rng.random() < 0.3:
            s.fma(a, b, BF16, acc, 1, 1, rng.randrange(4), tag="subnormal result")
            continue
        if rng.random() < 0.5:
            c = (rng.getrandbits(1) << 31) | rng.getrandbits(24)
        else:
            c = vm.rne32(product_of(a, b, BF16)) ^ 0x80000000
            c = (c + rng.randint(-40, 40)) & MASK32
        s.set_acc(acc, c)
        s.fma(a, b, BF16, acc, 0, 1, rng.randrange(4), tag="subnormal result")


def stochastic_grid(s, rng):
    # stochastic rounding onto the normal and subnormal grids with chosen random values
    # e5m2 result of exactly 2^-18 rounds to 0 or 2^-16, up when r >= 0xC000
    a = encode(E5M2, 0, -9, 1)
    for r16 in (0x0000, 0x0001, 0xBFFF, 0xC000, 0xC001, 0xFFFF):
        for sign in (0, 1):
            s.set_random(r16)
            s.fma(a, a | (sign << 7), E5M2, rng.randrange(4), 1, 1, 3, tag="stochastic grid")
    # below the smallest subnormal of each narrow format
    cases = [(E4M3, 3, -9), (E4M3, 2, -9), (E5M2, 3, -16), (BF16, 1, -133), (BF16, 2, -9), (BF16, 3, -16)]
    for fmt, out_fmt, lowest in cases:
        for offset in (-20, -17, -16, -15, -3, -1, 0, 1, 3):
            for r16 in (0x0000, 0x7FFF, 0x8000, 0xFFFF, rng.getrandbits(16)):
                top = lowest + offset
                ea = top // 2
                eb = top - ea
                emin = 1 - BIAS[fmt]
                if not (emin - MANT[fmt] <= ea and emin - MANT[fmt] <= eb):
                    continue
                a = encode(fmt, rng.getrandbits(1), ea, 1)
                b = encode(fmt, 0, eb - MANT[fmt], (1 << MANT[fmt]) | rng.getrandbits(MANT[fmt])) \
                    if eb >= emin else encode(fmt, 0, eb, 1)
                s.set_random(r16)
                s.fma(a, b, fmt, rng.randrange(4), 1, 1, out_fmt, tag="stochastic grid")
    # halfway and edge random values on normal results, with fp32 addends below the grid
    for out_fmt in (1, 2, 3):
        for _ in range(60):
            fmt = rng.choice([BF16, E4M3, E5M2])
            a = finite_normal(rng, fmt)
            b = finite_normal(rng, fmt)
            acc = rng.randrange(4)
            product = product_of(a, b, fmt)
            e = leading_exponent(product) - rng.randint(3, 30)
            if -149 <= e <= 127:
                s.set_acc(acc, fp32(rng.getrandbits(1), e, rng.getrandbits(23)))
                start = 0
            else:
                start = 1
            s.set_random(rng.choice([0, 1, 0x7FFF, 0x8000, 0xFFFE, 0xFFFF, rng.getrandbits(16)]))
            s.fma(a, b, fmt, acc, start, 1, out_fmt, tag="stochastic grid")


def special_values(s, rng):
    # nan, infinity and zero operands, with the signs of zero results
    specials = {
        BF16: [0x0000, 0x8000, 0x7F80, 0xFF80, 0x7FC0, 0xFFC1, 0x3F80, 0xBF80, 0x0001, 0x7F7F],
        E4M3: [0x00, 0x80, 0x7F, 0xFF, 0x38, 0xB8, 0x01, 0x7E, 0xFE],
        E5M2: [0x00, 0x80, 0x7C, 0xFC, 0x7E, 0xFD, 0x3C, 0xBC, 0x01, 0x7B],
    }
    addends = [0x00000000, 0x80000000, 0x7F800000, 0xFF800000, 0x7FC00000, 0x3F800000, 0xBF800000,
               0x00000001, 0x80000001]
    for fmt, values in specials.items():
        for a in values:
            for b in values:
                acc = rng.randrange(4)
                if rng.random() < 0.25:
                    s.fma(a, b, fmt, acc, 1, 1, rng.randrange(4), tag="special values")
                    continue
                s.set_acc(acc, rng.choice(addends))
                s.fma(a, b, fmt, acc, 0, 1, rng.randrange(4), tag="special values")
    # exact cancellation gives +0, and -0 only from two negative zeros
    for out_fmt in range(4):
        for a, b, c in ((0x3F80, 0x3F80, 0xBF800000), (0xBF80, 0x3F80, 0x3F800000),
                        (0x8000, 0x3F80, 0x80000000), (0x0000, 0xBF80, 0x80000000),
                        (0x8000, 0x3F80, 0x00000000), (0x0000, 0x3F80, 0x80000000)):
            acc = rng.randrange(4)
            s.set_acc(acc, c)
            s.fma(a, b, BF16, acc, 0, 1, out_fmt, tag="special values")


def overflow(s, rng):
    # overflow of fp32 and of every narrow format, and the e4m3 saturation
    for _ in range(150):
        fmt = rng.choice([BF16, BF16, E4M3, E5M2])
        a = finite_normal(rng, fmt) | (0x7000 if fmt == BF16 else 0x70)
        b = finite_normal(rng, fmt) | (0x7000 if fmt == BF16 else 0x70)
        a &= 0x7F7F if fmt == BF16 else 0x7E if fmt == E4M3 else 0x7B
        b &= 0x7F7F if fmt == BF16 else 0x7E if fmt == E4M3 else 0x7B
        a |= rng.getrandbits(1) << (WIDTH[fmt] - 1)
        acc = rng.randrange(4)
        out_fmt = rng.randrange(4)
        if rng.random() < 0.5:
            s.fma(a, b, fmt, acc, 1, 1, out_fmt, tag="overflow")
            continue
        c = rng.choice([0x7F7FFFFF, 0xFF7FFFFF, 0x7F000000, 0xFF000000, 0x477FE000, 0xC77FE000, 0x43E00000,
                        0x43F00000, 0xC3F00000, rng.getrandbits(32) & 0xFF7FFFFF])
        s.set_acc(acc, c)
        s.fma(a, b, fmt, acc, 0, 1, out_fmt, tag="overflow")
    # large products cancelled back into range
    for _ in range(60):
        a = encode(BF16, 0, 64 - 7, 0x80 | rng.getrandbits(7))
        b = encode(BF16, 0, 64 - 7, 0x80 | rng.getrandbits(7))
        acc = rng.randrange(4)
        s.set_acc(acc, 0xFF7FFFFF - rng.randrange(1 << 20))
        s.fma(a, b, BF16, acc, 0, 1, rng.randrange(4), tag="overflow")


def accumulate_chains(s, rng):
    # dependent accumulates: one accumulator every second cycle, four interleaved every cycle
    for fmt in (BF16, E4M3, E5M2):
        acc = rng.randrange(4)
        s.fma(finite_normal(rng, fmt), finite_normal(rng, fmt), fmt, acc, 1, 1, 0, gap=1, tag="chain, one")
        for step in range(40):
            wb = int(step % 5 == 4 or rng.random() < 0.3)
            s.fma(random_element(rng, fmt), random_element(rng, fmt), fmt, acc, 0, wb,
                  rng.randrange(4), gap=1, tag="chain, one")
    for fmt in (BF16, E4M3, E5M2):
        for acc in range(4):
            s.fma(finite_normal(rng, fmt), finite_normal(rng, fmt), fmt, acc, 1, 1, 0, tag="chain, four")
        for step in range(160):
            wb = int(rng.random() < 0.6)
            s.fma(random_element(rng, fmt), random_element(rng, fmt), fmt, step % 4, 0, wb,
                  rng.randrange(4), sat=rng.getrandbits(1), tag="chain, four")
    s.check_state()


def random_vectors(s, rng, count):
    for _ in range(count):
        fmt = rng.randrange(4)
        a = random_element(rng, fmt, subnormal=rng.random() < 0.1)
        b = random_element(rng, fmt, subnormal=rng.random() < 0.1)
        acc = rng.randrange(4)
        out_fmt = rng.randrange(4)
        wb = int(rng.random() < 0.85)
        mode = rng.random()
        start = 0
        if mode < 0.15 or s.acc[acc] is None:
            start = 1
        elif mode < 0.6:
            product = product_of(a, b, fmt)
            if product.kind == vm.FINITE and rng.random() < 0.8:
                e = max(-149, min(127, leading_exponent(product) + rng.randint(-28, 28)))
                c = fp32(rng.getrandbits(1), e, rng.getrandbits(23))
            else:
                c = rng.getrandbits(32)
            s.set_acc(acc, c, gap=rng.randrange(3))
        s.fma(a, b, fmt, acc, start, wb, out_fmt, sat=rng.getrandbits(1), gap=rng.choice([0, 0, 0, 1, 2]))


# rounding position and product normalization

RESULT_ELEMENT = {1: BF16, 2: E4M3, 3: E5M2}

# each power of two and the value below it, so that r added any number of places too high changes
# an exact result
SWEEP = sorted({(1 << k) - 1 for k in range(17)} | {1 << k for k in range(16)})


def exponent_of(value):
    value = abs(value)
    exponent = value.numerator.bit_length() - value.denominator.bit_length()
    if Fraction(2) ** exponent > value:
        exponent -= 1
    return exponent


def grid_value(rng, out_fmt, exponent):
    # result format magnitude in one binade
    element = RESULT_ELEMENT[out_fmt]
    lowest = 1 - BIAS[element] - MANT[element]
    bits = min(MANT[element], exponent - lowest)
    return Fraction(rng.randrange(1 << bits, 2 << bits)) * Fraction(2) ** (exponent - bits)


def neighbours(x, out_fmt):
    # the two results the definition allows, and the smallest r that gives the upper one
    element = RESULT_ELEMENT[out_fmt]
    q = max(exponent_of(x), 1 - BIAS[element]) - MANT[element]
    t = math.floor(abs(x) * Fraction(2) ** (16 - q))
    sign = -1 if x < 0 else 1
    lower = sign * (t >> 16) * Fraction(2) ** q
    return lower, lower + sign * Fraction(2) ** q, 65536 - (t & 0xFFFF)


def product_operands(rng, fmt, exponent, wide=None):
    # normal elements whose product has its leading bit at 2^exponent, the significand product in
    # [2, 4) when wide is set and in [1, 2) when it is cleared
    mant = MANT[fmt]
    emin = 1 - BIAS[fmt]
    emax = (1 << EXPBITS[fmt]) - 2 - BIAS[fmt] + (fmt == E4M3)
    for _ in range(200):
        ma = rng.randrange(1 << mant, 2 << mant)
        mb = rng.randrange(1 << mant, 2 << mant)
        carry = (ma * mb) >> (2 * mant + 1)
        if wide is not None and carry != int(wide):
            continue
        total = exponent - carry
        ea = total // 2 + rng.randint(-2, 2)
        eb = total - ea
        if not (emin <= ea <= emax and emin <= eb <= emax):
            continue
        if fmt == E4M3 and ((ea == emax and ma == 15) or (eb == emax and mb == 15)):
            continue
        sign = rng.getrandbits(1)
        return encode(fmt, sign, ea - mant, ma), encode(fmt, 0, eb - mant, mb)
    return None


def fp32_exact(value):
    bits = vm.rne32(value)
    if vm.decode_fp32(bits).kind == vm.INF or vm.decode_fp32(bits).fraction() != value:
        return None
    return bits


def try_sum(s, rng, a, b, fmt, c, out_fmt, values, draws, tag):
    # a x b + c for each chosen r and for more draws of the running generator, every result checked
    # against the neighbours of the exact sum; c None starts a chain
    acc = rng.randrange(4)
    addend = vm.NEGATIVE_ZERO if c is None else vm.decode_fp32(c)
    x = vm.exact_fma(vm.decode(a, fmt), vm.decode(b, fmt), addend)
    if c is not None:
        s.set_acc(acc, c)
    for r16 in list(values) + [None] * draws:
        if r16 is not None:
            s.set_random(r16)
        s.fma(a, b, fmt, acc, int(c is None), 1, out_fmt, tag=tag)
        expected = s.records[-1][10]
        if out_fmt == 0:
            assert expected == vm.rne32(x)
        elif x.kind == vm.ZERO:
            assert expected == x.sign << (WIDTH[RESULT_ELEMENT[out_fmt]] - 1), (hex(a), hex(b), c, out_fmt)
        else:
            r16 = vm.random16(s.state)
            lower, upper, threshold = neighbours(x.fraction(), out_fmt)
            result = vm.decode_output(expected, out_fmt).fraction()
            assert result == (upper if r16 >= threshold else lower), (hex(a), hex(b), c, out_fmt, hex(r16))
        if c is None:
            continue

        # addend back through the negated product
        if vm.decode_fp32(s.acc[acc]).fraction() == x.fraction():
            s.fma(a ^ (1 << (WIDTH[fmt] - 1)), b, fmt, acc, 0, 0, 0, tag="setup")
        if s.acc[acc] != c:
            s.set_acc(acc, c)


def exact_sums(s, rng):
    # sums that are exact in the result format, most on the near path after deep cancellation, where
    # the leading one is often anticipated one place high; no r may change them
    for a, b, fmt in ((0x3FFF, 0x3FFF, BF16), (0x3F, 0x3F, E4M3), (0x3F, 0x3F, E5M2)):
        c = fp32_exact(1 - product_of(a, b, fmt).fraction())
        for out_fmt in range(4):
            try_sum(s, rng, a, b, fmt, c, out_fmt, SWEEP, 8, "exact, one")
    for out_fmt in (1, 2, 3):
        emin = 1 - BIAS[RESULT_ELEMENT[out_fmt]]
        for fmt in (BF16, E4M3, E5M2):
            for exponent in (emin - 2, emin - 1, emin, emin + 1, -1, 0, 4):
                for depth in (1, 2, rng.randint(3, 9)):
                    pair = product_operands(rng, fmt, exponent + depth)
                    if pair is None:
                        continue
                    a, b = pair
                    value = grid_value(rng, out_fmt, exponent) * rng.choice((1, -1))
                    c = fp32_exact(value - product_of(a, b, fmt).fraction())
                    if c is None:
                        continue
                    values = SWEEP if rng.random() < 0.3 else [0, 0x7FFF, 0x8000, 0xFFFF]
                    try_sum(s, rng, a, b, fmt, c, out_fmt, values, 6, "exact, near path")


def far_normalization(s, rng):
    # exact sums on the far path, one place below the larger operand after a subtraction with either
    # operand ahead, and one place above it after an addition
    for out_fmt in (1, 2, 3):
        for fmt in (BF16, E4M3, E5M2):
            for kind in ("product ahead", "addend ahead", "carry"):
                done = 0
                for _ in range(400):
                    if done == 3:
                        break
                    exponent = rng.randint(-3, 3)
                    distance = 0 if kind == "product ahead" else rng.randint(2, 8)
                    pair = product_operands(rng, fmt, exponent - distance)
                    if pair is None:
                        continue
                    a, b = pair
                    product = product_of(a, b, fmt).fraction()
                    sign = 1 if product > 0 else -1
                    if kind == "product ahead":
                        value = sign * grid_value(rng, out_fmt, exponent - 1)
                    elif kind == "addend ahead":
                        value = -sign * grid_value(rng, out_fmt, exponent - 1)
                    else:
                        value = sign * grid_value(rng, out_fmt, exponent + 1)
                    addend = value - product
                    if addend == 0:
                        continue
                    if kind == "product ahead" and exponent_of(addend) > exponent - 2:
                        continue
                    if kind == "addend ahead" and exponent_of(addend) != exponent:
                        continue
                    c = fp32_exact(addend)
                    if c is None:
                        continue
                    values = SWEEP if done == 0 else [0, 1, 0x7FFF, 0x8000, 0xFFFF]
                    try_sum(s, rng, a, b, fmt, c, out_fmt, values, 4, "exact, far path")
                    done += 1


def rounding_thresholds(s, rng):
    # a sum F/65536 of a result step above the grid rounds up from r = 65536 - F, and F = 2^j shows
    # r added j places off in either direction
    for out_fmt in (1, 2, 3):
        emin = 1 - BIAS[RESULT_ELEMENT[out_fmt]]
        element = RESULT_ELEMENT[out_fmt]
        for fmt in (BF16, E4M3, E5M2):
            for exponent in (emin - 1, emin, 0):
                depth = rng.randint(1, 6)
                pair = product_operands(rng, fmt, exponent + depth)
                if pair is None:
                    continue
                a, b = pair
                product = product_of(a, b, fmt).fraction()
                grid = grid_value(rng, out_fmt, exponent)
                q = max(exponent, emin) - MANT[element]
                for j in range(16):
                    value = grid + Fraction(1 << j) * Fraction(2) ** (q - 16)
                    value = value * rng.choice((1, -1))
                    c = fp32_exact(value - product)
                    if c is None or exponent_of(value) != exponent:
                        continue
                    threshold = 65536 - (1 << j)
                    try_sum(s, rng, a, b, fmt, c, out_fmt, [threshold - 1, threshold], 0, "threshold")


def product_normalization(s, rng):
    # a product in [2, 4) is one binade above its exponent sum, and a subnormal product several, so
    # the loop sees the product normalized and picks its path from the normalized exponent
    for out_fmt in range(4):
        try_sum(s, rng, 0x3FFF, 0x3FFF, BF16, 0xC0800000, out_fmt, SWEEP, 4, "normalized product")
        try_sum(s, rng, 0x01, 0x38, E4M3, None, out_fmt, SWEEP, 4, "normalized product")
        try_sum(s, rng, 0x01, 0x38, E4M3, 0x00000000, out_fmt, [0, 0xFFFF], 2, "normalized product")
        try_sum(s, rng, 0x01, 0x38, E4M3, 0x80000000, out_fmt, [0, 0xFFFF], 2, "normalized product")

    # wide products against addends 0 to 3 binades above the exponent sum
    for fmt in (BF16, E4M3, E5M2):
        for above in (0, 1, 2, 3):
            for out_fmt in range(4):
                for _ in range(2):
                    pair = product_operands(rng, fmt, rng.randint(-3, 3), wide=True)
                    if pair is None:
                        continue
                    a, b = pair
                    product = product_of(a, b, fmt).fraction()
                    base = exponent_of(product) - 1 + above
                    sign = -1 if product > 0 else 1
                    if rng.random() < 0.2:
                        sign = -sign
                    if rng.random() < 0.5:
                        magnitude = Fraction(2) ** base + rng.randrange(64) * Fraction(2) ** (base - 23)
                    else:
                        magnitude = Fraction((1 << 23) | rng.getrandbits(23)) * Fraction(2) ** (base - 23)
                    c = fp32_exact(sign * magnitude)
                    x = product + sign * magnitude
                    values = [0, 0x8000, 0xFFFF]
                    if out_fmt and x != 0:
                        threshold = neighbours(x, out_fmt)[2]
                        values += [threshold - 1, threshold] if threshold < 65536 else []
                    try_sum(s, rng, a, b, fmt, c, out_fmt, values, 2, "wide product")

    # subnormal products against zero, cancelling and nearby addends
    for fmt in (BF16, E4M3, E5M2):
        for _ in range(16):
            a = random_element(rng, fmt, subnormal=True, junk=False)
            b = random_element(rng, fmt, subnormal=rng.random() < 0.5, junk=False)
            product = product_of(a, b, fmt)
            if product.kind != vm.FINITE:
                continue
            value = product.fraction()
            for out_fmt in range(4):
                choice = rng.randrange(6)
                if choice == 0:
                    c = None
                elif choice == 1:
                    c = rng.getrandbits(1) << 31
                elif choice == 2:
                    c = vm.rne32(product) ^ 0x80000000
                    c = (c & 0x80000000) | max(0, (c & 0x7FFFFFFF) + rng.randint(-3, 3))
                else:
                    base = max(-149, exponent_of(value) + choice - 2)
                    sign = rng.choice((1, -1))
                    c = vm.rne32(sign * Fraction((1 << 23) | rng.getrandbits(23)) * Fraction(2) ** (base - 23))
                values = [0, 0xFFFF]
                x = vm.exact_fma(vm.decode(a, fmt), vm.decode(b, fmt),
                                 vm.NEGATIVE_ZERO if c is None else vm.decode_fp32(c))
                if out_fmt and x.kind == vm.FINITE:
                    threshold = neighbours(x.fraction(), out_fmt)[2]
                    values += [threshold - 1, threshold] if threshold < 65536 else []
                try_sum(s, rng, a, b, fmt, c, out_fmt, values, 2, "subnormal product")

    # dependent accumulates every second cycle, between deep cancellation and addition
    for a, fmt in ((0x3FFF, BF16), (0x3F, E4M3), (0x3F, E5M2)):
        acc = rng.randrange(4)
        s.set_acc(acc, 0xC0800000)
        for step in range(12):
            sign = (step % 2) << (WIDTH[fmt] - 1)
            s.fma(a ^ sign, a, fmt, acc, 0, 1, rng.choice((0, 0, 1, 2, 3)), tag="wide product chain")


def cancelled_accumulator(s):
    # an exact cancellation leaves +0, so the next product is rounded alone, however far below the
    # cancelled value it lies; 3 - 3 and then 2^-34 first
    # the cases draw from a generator of their own, so that the records after them stay as they were
    rng = random.Random(3034)
    one = encode(BF16, 0, 0, 1)
    s.fma(encode(BF16, 0, 0, 3), one, BF16, 0, 1, 0, 0, tag="after cancellation")
    s.fma(encode(BF16, 1, 0, 3), one, BF16, 0, 0, 1, 0, tag="after cancellation")
    assert s.records[-1][10] == 0
    s.fma(one, encode(BF16, 0, -34, 1), BF16, 0, 0, 1, 0, tag="after cancellation")
    assert s.records[-1][10] == 0x2E800000

    # cancelled bf16 products 1 to 99 binades above a product of every input format, every output format
    for distance in range(1, 100):
        for fmt in (BF16, E4M3, E5M2):
            while True:
                a = finite_normal(rng, fmt)
                b = finite_normal(rng, fmt)
                top = leading_exponent(product_of(a, b, fmt)) + distance
                if -100 <= top <= 127:
                    break
            mantissa = 0x80 | rng.getrandbits(7)
            cancelled_a = encode(BF16, rng.getrandbits(1), top // 2 - 7, mantissa)
            cancelled_b = encode(BF16, 0, top - top // 2, 1)
            acc = rng.randrange(4)
            s.fma(cancelled_a, cancelled_b, BF16, acc, 1, 0, 0, tag="after cancellation")
            s.fma(cancelled_a ^ 0x8000, cancelled_b, BF16, acc, 0, rng.getrandbits(1), 0, tag="after cancellation")
            assert s.acc[acc] == 0
            s.fma(a, b, fmt, acc, 0, 1, (distance + fmt) % 4, tag="after cancellation")


def main():
    rng = random.Random(20240611)
    s = Stream(rng)
    s.load_state(vm.seed_states(0)[0])
    exponent_split(s, rng)
    s.check_state()
    near_cancellation(s, rng)
    subnormals(s, rng)
    stochastic_grid(s, rng)
    s.check_state()
    special_values(s, rng)
    overflow(s, rng)
    accumulate_chains(s, rng)
    random_vectors(s, rng, int(sys.argv[1]) if len(sys.argv) > 1 else 6000)
    exact_sums(s, rng)
    far_normalization(s, rng)
    rounding_thresholds(s, rng)
    product_normalization(s, rng)
    cancelled_accumulator(s)
    s.check_state()
    path = os.path.join(HERE, "vectors.hex")
    s.write(path, "tests/lane/gen_vectors.py")
    for tag, count in sorted(s.counts.items()):
        print("%-20s %6d" % (tag, count))
    print("%d records, %d cycles, written to %s" % (len(s.records), s.cycle, os.path.relpath(path)))


if __name__ == "__main__":
    main()

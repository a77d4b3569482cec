from collections import deque, namedtuple
from fractions import Fraction
from functools import lru_cache
import math

BF16 = 0
E4M3 = 1
E5M2 = 2

OUT_FP32 = 0
OUT_BF16 = 1
OUT_E4M3 = 2
OUT_E5M2 = 3

NOP = 0
FMA = 1
LOAD = 2
STORE = 3
CTXSW = 4
SEED = 5

OPCODE_NAMES = {NOP: "NOP", FMA: "FMA", LOAD: "LOAD", STORE: "STORE", CTXSW: "CTXSW", SEED: "SEED"}

LANES = 16
ACCUMULATORS = 4

FP32_NAN = 0x7FC00000
FP32_INF = 0x7F800000
SEED_ZERO_STATE = 0x6D2B79F5
SEED_STEP = 0x9E3779B9
MASK32 = 0xFFFFFFFF


class VfuModelError(Exception):
    pass


class UndefinedStateError(VfuModelError):
    pass


# exact values

NAN = "nan"
INF = "inf"
ZERO = "zero"
FINITE = "finite"


class Value(namedtuple("Value", "kind sign mant exp")):
    """(-1)^sign * mant * 2^exp for a finite value, with mant odd."""

    __slots__ = ()

    def is_nan(self):
        return self.kind == NAN

    def is_inf(self):
        return self.kind == INF

    def is_zero(self):
        return self.kind == ZERO

    def fraction(self):
        if self.kind == NAN or self.kind == INF:
            raise ValueError("%s has no exact fraction" % self.kind)
        if self.kind == ZERO:
            return Fraction(0)
        magnitude = Fraction(self.mant) * Fraction(2) ** self.exp
        return -magnitude if self.sign else magnitude

    def __float__(self):
        if self.kind == NAN:
            return math.nan
        if self.kind == INF:
            return -math.inf if self.sign else math.inf
        if self.kind == ZERO:
            return -0.0 if self.sign else 0.0
        return float(self.fraction())

    def __repr__(self):
        if self.kind == FINITE:
            return "Value(%s%d*2^%d)" % ("-" if self.sign else "+", self.mant, self.exp)
        if self.kind == NAN:
            return "Value(nan)"
        return "Value(%s%s)" % ("-" if self.sign else "+", self.kind)


NAN_VALUE = Value(NAN, 0, 0, 0)
POSITIVE_ZERO = Value(ZERO, 0, 0, 0)
NEGATIVE_ZERO = Value(ZERO, 1, 0, 0)


def finite(sign, mant, exp):
    if mant == 0:
        return NEGATIVE_ZERO if sign else POSITIVE_ZERO
    trailing = (mant & -mant).bit_length() - 1
    return Value(FINITE, sign, mant >> trailing, exp + trailing)


def as_value(x):
    if isinstance(x, Value):
        return x
    if isinstance(x, float):
        if math.isnan(x):
            return NAN_VALUE
        if math.isinf(x):
            return Value(INF, int(x < 0), 0, 0)
        if x == 0:
            return NEGATIVE_ZERO if math.copysign(1.0, x) < 0 else POSITIVE_ZERO
        x = Fraction(x)
    x = Fraction(x)
    if x == 0:
        return POSITIVE_ZERO
    sign = int(x < 0)
    numerator = abs(x.numerator)
    denominator = x.denominator
    if denominator & (denominator - 1):
        raise ValueError("%s is not a dyadic rational" % x)
    return finite(sign, numerator, 1 - denominator.bit_length())


# formats

Format = namedtuple("Format", "name width exp_bits mant_bits bias emin has_inf nan max_finite overflow")

FORMAT_FP32 = Format("FP32", 32, 8, 23, 127, -126, True, 0x7FC00000, 0x7F7FFFFF, 0x7F800000)
FORMAT_BF16 = Format("BF16", 16, 8, 7, 127, -126, True, 0x7FC0, 0x7F7F, 0x7F80)
FORMAT_E4M3 = Format("E4M3", 8, 4, 3, 7, -6, False, 0x7F, 0x7E, 0x7E)
FORMAT_E5M2 = Format("E5M2", 8, 5, 2, 15, -14, True, 0x7E, 0x7B, 0x7C)

INPUT_FORMATS = (FORMAT_BF16, FORMAT_E4M3, FORMAT_E5M2, FORMAT_BF16)
OUTPUT_FORMATS = (FORMAT_FP32, FORMAT_BF16, FORMAT_E4M3, FORMAT_E5M2)


def _decode(bits, fmt):
    width = fmt.width
    mant_bits = fmt.mant_bits
    bits &= (1 << width) - 1
    sign = bits >> (width - 1)
    field = (bits >> mant_bits) & ((1 << fmt.exp_bits) - 1)
    fraction = bits & ((1 << mant_bits) - 1)
    top_field = (1 << fmt.exp_bits) - 1

    if fmt.has_inf and field == top_field:
        return Value(INF, sign, 0, 0) if fraction == 0 else NAN_VALUE
    if not fmt.has_inf and bits & ((1 << (width - 1)) - 1) == (1 << (width - 1)) - 1:
        return NAN_VALUE

    if field == 0:
        return finite(sign, fraction, fmt.emin - mant_bits)
    return finite(sign, fraction | (1 << mant_bits), field - fmt.bias - mant_bits)


@lru_cache(maxsize=None)
def _decode_input(bits, in_fmt):
    return _decode(bits, INPUT_FORMATS[in_fmt])


def decode(bits, in_fmt):
    if not 0 <= in_fmt <= 3:
        raise ValueError("in_fmt %r out of range" % in_fmt)
    mask = 0xFFFF if INPUT_FORMATS[in_fmt].width == 16 else 0xFF
    return _decode_input(bits & mask, in_fmt)


def decode_fp32(bits):
    return _decode(bits, FORMAT_FP32)


def decode_output(bits, out_fmt):
    return _decode(bits, OUTPUT_FORMATS[out_fmt & 3])


# rounding

def _pack(n, q, mant_bits, emin):
    # n * 2^q, with q never below the lowest subnormal position; magnitude bits, unbounded
    if n == 0:
        return 0
    top = q + n.bit_length() - 1
    if top < emin:
        return n
    shift = q - top + mant_bits
    significand = n << shift if shift >= 0 else n >> -shift
    return ((top - emin + 1) << mant_bits) | (significand - (1 << mant_bits))


def _round_nearest_even(mant, exp, mant_bits, emin):
    top = exp + mant.bit_length() - 1
    q = (top if top > emin else emin) - mant_bits
    shift = q - exp
    if shift <= 0:
        return _pack(mant << -shift, q, mant_bits, emin)

    n = mant >> shift
    remainder = mant & ((1 << shift) - 1)
    half = 1 << (shift - 1)
    if remainder > half or (remainder == half and n & 1):
        n += 1
    return _pack(n, q, mant_bits, emin)


def rne32(x):
    x = as_value(x)
    kind = x.kind
    if kind == NAN:
        return FP32_NAN
    sign_bit = x.sign << 31
    if kind == INF:
        return sign_bit | FP32_INF
    if kind == ZERO:
        return sign_bit

    magnitude = _round_nearest_even(x.mant, x.exp, 23, -126)
    if magnitude >= FP32_INF:
        magnitude = FP32_INF
    return sign_bit | magnitude


def round_stochastic(x, out_fmt, r16, sat=0):
    # sat is the reserved E5M2 saturation select; this revision ignores it
    if not 0 <= out_fmt <= 3:
        raise ValueError("out_fmt %r out of range" % out_fmt)
    if not 0 <= r16 <= 0xFFFF:
        raise ValueError("r16 %r out of range" % r16)
    x = as_value(x)
    if out_fmt == OUT_FP32:
        return rne32(x)

    fmt = OUTPUT_FORMATS[out_fmt]
    kind = x.kind
    if kind == NAN:
        return fmt.nan
    sign_bit = x.sign << (fmt.width - 1)
    if kind == INF:
        return sign_bit | fmt.overflow if fmt.has_inf else fmt.nan
    if kind == ZERO:
        return sign_bit

    mant = x.mant
    exp = x.exp
    mant_bits = fmt.mant_bits
    emin = fmt.emin
    top = exp + mant.bit_length() - 1
    q = (top if top > emin else emin) - mant_bits
    shift = exp + 16 - q
    t = mant << shift if shift >= 0 else mant >> -shift
    n = (t + r16) >> 16

    magnitude = _pack(n, q, mant_bits, emin)
    if magnitude > fmt.max_finite:
        magnitude = fmt.overflow
    return sign_bit | magnitude


# fused multiply-add

def exact_fma(a, b, c):
    if a.kind == NAN or b.kind == NAN or c.kind == NAN:
        return NAN_VALUE

    product_sign = a.sign ^ b.sign
    if a.kind == INF or b.kind == INF:
        if a.kind == ZERO or b.kind == ZERO:
            return NAN_VALUE
        if c.kind == INF and c.sign != product_sign:
            return NAN_VALUE
        return Value(INF, product_sign, 0, 0)
    if c.kind == INF:
        return c

    if a.kind == ZERO or b.kind == ZERO:
        if c.kind == ZERO:
            return NEGATIVE_ZERO if product_sign and c.sign else POSITIVE_ZERO
        return c
    product_mant = a.mant * b.mant
    product_exp = a.exp + b.exp
    if c.kind == ZERO:
        return Value(FINITE, product_sign, product_mant, product_exp)

    if product_exp < c.exp:
        exp = product_exp
        product = product_mant
        addend = c.mant << (c.exp - product_exp)
    else:
        exp = c.exp
        product = product_mant << (product_exp - c.exp)
        addend = c.mant
    total = (-product if product_sign else product) + (-addend if c.sign else addend)
    if total == 0:
        return POSITIVE_ZERO
    return finite(int(total < 0), abs(total), exp)


def fma(a_bits, b_bits, c_bits, in_fmt, start):
    a = decode(a_bits, in_fmt)
    b = decode(b_bits, in_fmt)
    c = NEGATIVE_ZERO if start else decode_fp32(c_bits)
    x = exact_fma(a, b, c)
    return rne32(x), x


# generator

def xorshift_step(state):
    state &= MASK32
    state ^= (state << 13) & MASK32
    state ^= state >> 17
    state ^= (state << 5) & MASK32
    return state


def random16(state):
    return (state >> 16) & 0xFFFF


def seed_states(seed):
    states = []
    for lane in range(LANES):
        state = (seed ^ (SEED_STEP * (lane + 1))) & MASK32
        states.append(state if state else SEED_ZERO_STATE)
    return states


# operation encoding

_FIELDS = (
    ("opcode", 0, 4),
    ("in_fmt", 4, 2),
    ("acc", 6, 2),
    ("start", 8, 1),
    ("wb", 9, 1),
    ("out_fmt", 10, 2),
    ("sat", 12, 1),
    ("reserved", 13, 1),
    ("dst", 14, 6),
    ("src_a", 20, 6),
    ("src_b", 26, 6),
    ("imm", 32, 32),
)


def _check_range(name, value, width):
    if not 0 <= value < (1 << width):
        raise ValueError("%s=%r does not fit in %d bits" % (name, value, width))


def encode_op(opcode, **fields):
    fields = dict(fields)
    _check_range("opcode", opcode, 4)
    context = fields.pop("context", None)
    stream = fields.pop("stream", None)
    seed = fields.pop("seed", None)

    # aliases of dst and imm
    if opcode == CTXSW:
        imm = fields.get("imm", 0)
        if context is not None:
            _check_range("context", context, 4)
            imm = (imm & ~0xF) | context
        if stream is not None:
            _check_range("stream", stream, 6)
            imm = (imm & ~0x3F00) | (stream << 8)
        fields["imm"] = imm
    elif opcode == SEED:
        if stream is not None:
            fields["dst"] = stream
        if seed is not None:
            fields["imm"] = seed
    if (context is not None and opcode != CTXSW) or (stream is not None and opcode not in (CTXSW, SEED)):
        raise ValueError("context and stream belong to CTXSW or SEED")
    if seed is not None and opcode != SEED:
        raise ValueError("seed belongs to SEED")

    word = opcode
    known = set()
    for name, low, width in _FIELDS[1:]:
        known.add(name)
        value = int(fields.get(name, 0))
        _check_range(name, value, width)
        word |= value << low
    unknown = set(fields) - known
    if unknown:
        raise TypeError("unknown operation fields: %s" % ", ".join(sorted(unknown)))
    return word


def decode_op(word):
    if not 0 <= word < (1 << 64):
        raise ValueError("operation word %r is not 64 bits" % word)
    fields = {}
    for name, low, width in _FIELDS:
        fields[name] = (word >> low) & ((1 << width) - 1)
    fields["name"] = OPCODE_NAMES.get(fields["opcode"], "NOP")
    if fields["opcode"] == CTXSW:
        fields["context"] = fields["imm"] & 0xF
        fields["stream"] = (fields["imm"] >> 8) & 0x3F
    elif fields["opcode"] == SEED:
        fields["stream"] = fields["dst"]
        fields["seed"] = fields["imm"]
    return fields


# apb registers

APB_ID = 0x000
APB_CTRL = 0x004
APB_STATUS = 0x008
APB_FMA_COUNT = 0x00C
APB_STALL_COUNT = 0x010
ID_VALUE = 0x56465531


# whole unit

def pack_elements(elements):
    word = 0
    for lane, element in enumerate(elements):
        word |= (element & MASK32) << (32 * lane)
    return word


def unpack_elements(word):
    return [(word >> (32 * lane)) & MASK32 for lane in range(LANES)]


class Vfu:
    def __init__(self):
        self.streams = {}
        self.hold = 0
        self.reset_core()

    def reset_core(self):
        self.registers = {}
        self.accumulators = [[None] * ACCUMULATORS for _ in range(LANES)]
        self.lanes = seed_states(0)
        self.context = 0
        self.stream = 0
        self.load_returns = deque()
        self.fma_count = 0

    def reset_apb(self):
        self.hold = 0

    # core_reset_seen: the apb side took the core to be in reset at an edge of the access phase.
    # STATUS and STALL_COUNT follow the pipeline's timing, which the model does not have.
    def apb_read(self, address, core_reset_seen=False):
        address &= 0xFFC
        if address in (APB_FMA_COUNT, APB_STALL_COUNT) and core_reset_seen:
            return 0, True
        if address == APB_ID:
            return ID_VALUE, False
        if address == APB_CTRL:
            return self.hold, False
        if address == APB_FMA_COUNT:
            return self.fma_count, False
        if address in (APB_STATUS, APB_STALL_COUNT):
            raise VfuModelError("register %03x depends on timing" % address)
        return 0, True

    def apb_write(self, address, data):
        address &= 0xFFC
        if address == APB_CTRL:
            self.hold = data & 1
        return address not in (APB_ID, APB_CTRL, APB_STATUS, APB_FMA_COUNT, APB_STALL_COUNT)

    def load_return(self, data):
        if not 0 <= data < (1 << (32 * LANES)):
            raise ValueError("load return is not 512 bits")
        self.load_returns.append(data)

    def issue(self, word):
        op = decode_op(word)
        opcode = op["opcode"]
        if opcode == FMA:
            self._fma(op)
        elif opcode == LOAD:
            self._load(op)
        elif opcode == STORE:
            return [self.register_word(op["src_a"])]
        elif opcode == CTXSW:
            self._context_switch(op["context"], op["stream"])
        elif opcode == SEED:
            self._seed(op["stream"], op["seed"])
        return []

    def _operand(self, number, role):
        elements = self.registers.get((self.context, number))
        if elements is None or None in elements:
            raise UndefinedStateError(
                "%s reads register %d of context %d, which is undefined" % (role, number, self.context))
        return elements

    def _fma(self, op):
        a_elements = self._operand(op["src_a"], "FMA operand a")
        b_elements = self._operand(op["src_b"], "FMA operand b")
        in_fmt = op["in_fmt"]
        index = op["acc"]
        start = op["start"]
        out_fmt = op["out_fmt"]
        stochastic = op["wb"] and out_fmt != OUT_FP32

        if not start:
            for lane in range(LANES):
                if self.accumulators[lane][index] is None:
                    raise UndefinedStateError(
                        "FMA without start reads accumulator %d of lane %d, which is undefined" % (index, lane))

        results = []
        for lane in range(LANES):
            accumulator = self.accumulators[lane]
            acc_bits, x = fma(a_elements[lane], b_elements[lane], accumulator[index], in_fmt, start)
            accumulator[index] = acc_bits
            if stochastic:
                state = xorshift_step(self.lanes[lane])
                self.lanes[lane] = state
                results.append(round_stochastic(x, out_fmt, state >> 16, op["sat"]))
            else:
                results.append(acc_bits)

        self.fma_count = (self.fma_count + 1) & MASK32
        if op["wb"]:
            self.registers[(self.context, op["dst"])] = results

    def _load(self, op):
        if not self.load_returns:
            raise VfuModelError("LOAD with no load return queued")
        data = self.load_returns.popleft()
        self.registers[(self.context, op["dst"])] = unpack_elements(data)

    def _context_switch(self, context, stream):
        if stream != self.stream and stream not in self.streams:
            raise UndefinedStateError("CTXSW loads stream %d, which was never seeded or saved" % stream)
        self.streams[self.stream] = list(self.lanes)
        self.context = context
        self.stream = stream
        self.lanes = list(self.streams[stream])

    def _seed(self, stream, seed):
        states = seed_states(seed)
        self.streams[stream] = states
        if stream == self.stream:
            self.lanes = list(states)

    # inspection

    def register(self, number, context=None):
        if context is None:
            context = self.context
        elements = self.registers.get((context, number))
        return list(elements) if elements is not None else [None] * LANES

    def register_word(self, number, context=None):
        if context is None:
            context = self.context
        elements = self.registers.get((context, number))
        if elements is None or None in elements:
            raise UndefinedStateError("register %d of context %d is undefined" % (number, context))
        return pack_elements(elements)

    def register_defined(self, number, context=None):
        return None not in self.register(number, context)

    def accumulator(self, lane, index):
        return self.accumulators[lane][index]

    def lane_states(self):
        return list(self.lanes)

    def stream_states(self, stream):
        states = self.streams.get(stream)
        return list(states) if states is not None else None

    def pending_load_returns(self):
        return len(self.load_returns)

"""Bit-exact reference model of Blueberry-RTU.

Values are carried as their bit patterns: F19 as 19-bit integers, binary32
as 32-bit integers. The functions follow the specification in doc/plan.rst
and the port behaviour in doc/interface.rst.

Command line, for unit tests of the arithmetic units (hex in, hex out):

    python3 model/rtu_model.py op f19_mul 1fc00 20000
    python3 model/rtu_model.py vectors f19_add 1000 7

``op`` prints the result of one operation. ``vectors OP COUNT SEED`` prints
COUNT lines of operands followed by the result, drawn so that ties,
overflow, underflow, zeros and non-finite operands come up often. F19 words
are 5 hex digits, binary32 words 8, and the saturate flag of f32_to_f19 is
one digit after its operand. Operations: f19_add, f19_sub, f19_mul, f19_div,
f19_sqrt, f19_half, f19_neg, f32_sub, f32_to_f19.
"""

import random
import struct
import sys
from dataclasses import dataclass
from fractions import Fraction
from math import isqrt


# FORMATS
@dataclass(frozen=True)
class Format:
    width: int
    fraction_bits: int

    @property
    def sign_bit(self):
        return 1 << (self.width - 1)


F19 = Format(19, 10)
F32 = Format(32, 23)

F19_NONFINITE = 0x3FE00
F19_MAX_FINITE = 0x3FBFF
F19_MIN_NORMAL = 0x00400
F19_ONE = 0x1FC00
F32_NONFINITE = 0x7FC00000
BIAS = 127


def decode(bits, fmt):
    """(negative, significand, exponent) with value significand * 2**exponent.

    None for a non-finite value. A zero has significand 0.
    """
    negative = bool(bits & fmt.sign_bit)
    exponent = (bits >> fmt.fraction_bits) & 0xFF
    fraction = bits & ((1 << fmt.fraction_bits) - 1)
    if exponent == 255:
        return None
    if exponent == 0:
        return negative, 0, 0
    significand = (1 << fmt.fraction_bits) | fraction
    return negative, significand, exponent - BIAS - fmt.fraction_bits


def nonfinite(fmt):
    return F19_NONFINITE if fmt is F19 else F32_NONFINITE


def is_finite(bits, fmt=F19):
    return (bits >> fmt.fraction_bits) & 0xFF != 255


def is_zero(bits, fmt=F19):
    return (bits >> fmt.fraction_bits) & 0xFF == 0


# ROUNDING
def round_pack(negative, magnitude, exponent, fmt, saturate=False):
    """Round magnitude * 2**exponent to the format, nearest even.

    The magnitude must carry every bit of the exact result, or at least two
    bits below the rounding point with a sticky bit at its bottom.
    """
    if magnitude == 0:
        return 0
    precision = fmt.fraction_bits + 1
    excess = magnitude.bit_length() - precision
    if excess > 0:
        kept = magnitude >> excess
        rest = magnitude & ((1 << excess) - 1)
        half = 1 << (excess - 1)
        if rest > half or (rest == half and kept & 1):
            kept += 1
        if kept >> precision:
            kept >>= 1
            excess += 1
        magnitude = kept
        exponent += excess
    else:
        magnitude <<= -excess
        exponent += excess

    biased = exponent + fmt.fraction_bits + BIAS
    if biased < 1:
        return 0
    sign = fmt.sign_bit if negative else 0
    if biased > 254:
        if saturate:
            return sign | (254 << fmt.fraction_bits) | ((1 << fmt.fraction_bits) - 1)
        return nonfinite(fmt)
    fraction = magnitude - (1 << fmt.fraction_bits)
    return sign | (biased << fmt.fraction_bits) | fraction


def round_ratio(negative, numerator, denominator, exponent, fmt):
    """Round (numerator / denominator) * 2**exponent, both integers positive."""
    extra = fmt.fraction_bits + 3 + denominator.bit_length() - numerator.bit_length()
    extra = max(extra, 0)
    quotient, remainder = divmod(numerator << extra, denominator)
    magnitude = (quotient << 1) | (remainder != 0)
    return round_pack(negative, magnitude, exponent - extra - 1, fmt)


# ADD AND SUBTRACT
def _add(a, b, fmt):
    left = decode(a, fmt)
    right = decode(b, fmt)
    if left is None or right is None:
        return nonfinite(fmt)

    base = min(left[2], right[2])
    total = 0
    for negative, significand, exponent in (left, right):
        term = significand << (exponent - base)
        total += -term if negative else term
    return round_pack(total < 0, abs(total), base, fmt)


def f19_neg(a):
    return a ^ F19.sign_bit


def f19_add(a, b):
    return _add(a, b, F19)


def f19_sub(a, b):
    return _add(a, f19_neg(b), F19)


def f32_sub(a, b):
    return _add(a, b ^ F32.sign_bit, F32)


# MULTIPLY, DIVIDE, SQUARE ROOT
def f19_mul(a, b):
    left = decode(a, F19)
    right = decode(b, F19)
    if left is None or right is None:
        return F19_NONFINITE
    negative = left[0] != right[0]
    return round_pack(negative, left[1] * right[1], left[2] + right[2], F19)


def f19_div(a, b):
    left = decode(a, F19)
    right = decode(b, F19)
    if left is None or right is None or right[1] == 0:
        return F19_NONFINITE
    negative = left[0] != right[0]
    return round_ratio(negative, left[1], right[1], left[2] - right[2], F19)


def f19_sqrt(a):
    operand = decode(a, F19)
    if operand is None:
        return F19_NONFINITE
    negative, significand, exponent = operand
    if significand == 0:
        return 0
    if negative:
        return F19_NONFINITE

    # Scale to an even exponent and enough bits for a guard and sticky bit.
    scale = 2 * F19.fraction_bits + 8 + (exponent & 1)
    radicand = significand << scale
    root = isqrt(radicand)
    magnitude = (root << 1) | (root * root != radicand)
    return round_pack(False, magnitude, (exponent - scale) // 2 - 1, F19)


def f19_half(a):
    operand = decode(a, F19)
    if operand is None:
        return F19_NONFINITE
    negative, significand, exponent = operand
    return round_pack(negative, significand, exponent - 1, F19)


# CONVERSION
def f32_to_f19(a, saturate=False):
    exponent = (a >> 23) & 0xFF
    negative = bool(a >> 31)
    if exponent == 255:
        is_infinite = a & 0x7FFFFF == 0
        if saturate and is_infinite:
            return (F19.sign_bit if negative else 0) | F19_MAX_FINITE
        return F19_NONFINITE
    if exponent == 0:
        return 0
    _, significand, shift = decode(a, F32)
    return round_pack(negative, significand, shift, F19, saturate)


# COMPARISONS
def order(bits):
    """Integer with the order of the F19 value, for finite values only."""
    if is_zero(bits):
        return 0
    magnitude = bits & 0x3FFFF
    return -magnitude if bits & F19.sign_bit else magnitude


def f19_le(a, b):
    return is_finite(a) and is_finite(b) and order(a) <= order(b)


def f19_abs(a):
    return a & ~F19.sign_bit


def is_negative(bits):
    return is_finite(bits) and order(bits) < 0


def in_unit_range(bits):
    return f19_le(0, bits) and f19_le(bits, F19_ONE)


# RECORDS
@dataclass
class Ray:
    origin: tuple          # binary32 x, y, z
    direction: tuple       # binary32 x, y, z
    tmin: int              # binary32
    tmax: int              # binary32
    ray_id: int

    def pack(self):
        words = list(self.origin) + list(self.direction) + [self.tmin, self.tmax]
        record = 0
        for index, word in enumerate(words):
            record |= word << (32 * index)
        return record | (self.ray_id << 256)


@dataclass
class Shell:
    low: tuple             # v0, v1, v2, each (x, y, z) in binary32
    high: tuple            # w0, w1, w2
    shell_id: int

    def vertices(self):
        return list(self.low) + list(self.high)

    def beats(self, last, ray_count, reserved=(0, 0), count_field=None):
        """The two 512-bit beats. reserved gives the bits above the fields."""
        if count_field is None:
            count_field = ray_count - 1
        beat0 = _pack_vertices(self.low)
        beat0 |= self.shell_id << 288
        beat0 |= int(last) << 314
        beat0 |= count_field << 315
        beat0 |= reserved[0] << 318
        beat1 = _pack_vertices(self.high) | (reserved[1] << 288)
        return beat0, beat1


def _pack_vertices(vertices):
    record = 0
    for index, vertex in enumerate(vertices):
        for axis, word in enumerate(vertex):
            record |= word << (96 * index + 32 * axis)
    return record


@dataclass
class Candidate:
    shell_id: int
    ray_id: int
    entry: int
    exit: int

    def pack(self):
        return self.shell_id | (self.ray_id << 26) | (self.entry << 42) | (self.exit << 61)


def f32_bits(value):
    """binary32 bits of a Python float, rounded to nearest."""
    return struct.unpack("<I", struct.pack("<f", value))[0]


def f19_to_float(bits):
    operand = decode(bits, F19)
    if operand is None:
        return float("nan")
    negative, significand, exponent = operand
    value = significand * 2.0 ** exponent
    return -value if negative else value


# RAY SETUP
@dataclass
class RaySetup:
    ok: bool
    origin: tuple
    axes: tuple            # kx, ky, kz
    shear: tuple           # Sx, Sy, Sz
    tmin: int
    tmax: int


def is_nan32(bits):
    return (bits >> 23) & 0xFF == 255 and bits & 0x7FFFFF != 0


def setup_ray(ray):
    d = [f32_to_f19(component) for component in ray.direction]
    magnitude = [f19_abs(component) for component in d]
    if f19_le(magnitude[1], magnitude[0]) and f19_le(magnitude[2], magnitude[0]):
        kz = 0
    elif f19_le(magnitude[2], magnitude[1]):
        kz = 1
    else:
        kz = 2
    kx = (kz + 1) % 3
    ky = (kx + 1) % 3
    if is_negative(d[kz]):
        kx, ky = ky, kx

    sz = f19_div(F19_ONE, d[kz])
    sx = f19_mul(d[kx], sz)
    sy = f19_mul(d[ky], sz)

    tmin = f32_to_f19(ray.tmin, saturate=True)
    tmax = f32_to_f19(ray.tmax, saturate=True)

    fields = list(ray.origin) + list(ray.direction)
    ok = all(is_finite(word, F32) for word in fields)
    ok = ok and not is_nan32(ray.tmin) and not is_nan32(ray.tmax)
    ok = ok and not is_zero(d[kz])
    return RaySetup(ok, tuple(ray.origin), (kx, ky, kz), (sx, sy, sz), tmin, tmax)


def shell_is_bad(shell):
    return any(not is_finite(word, F32) for vertex in shell.vertices() for word in vertex)


# VERTEX TRANSFORM
def transform_vertex(setup, vertex):
    relative = [f32_to_f19(f32_sub(vertex[c], setup.origin[c])) for c in range(3)]
    kx, ky, kz = setup.axes
    sx, sy, sz = setup.shear
    ax, ay, az = relative[kx], relative[ky], relative[kz]

    x = f19_sub(ax, f19_mul(sx, az))
    y = f19_sub(ay, f19_mul(sy, az))
    z = f19_mul(sz, az)
    return x, y, z


# FACES
# Corners P00, P10, P01, P11 as indices into v0, v1, v2, w0, w1, w2.
FACES = (
    (0, 1, 2, 2),          # minimum cap
    (3, 4, 5, 5),          # maximum cap
    (0, 1, 3, 4),          # side 0-1
    (1, 2, 4, 5),          # side 1-2
    (2, 0, 5, 3),          # side 2-0
)


def cross(p, q):
    return f19_sub(f19_mul(p[0], q[1]), f19_mul(p[1], q[0]))


def face_roots(p00, p10, p01, p11, tmin, tmax):
    """Distances t of the valid roots of one face, u1's root first."""
    f0 = cross(p00, p01)
    f2 = cross(p10, p11)
    fa = cross(p00, p11)
    fb = cross(p10, p01)

    m = f19_add(fa, fb)
    a = f19_sub(f19_add(f0, f2), m)
    h = f19_sub(f0, f19_half(m))
    disc = f19_sub(f19_mul(h, h), f19_mul(a, f0))
    if not is_finite(disc) or is_negative(disc):
        return []

    s = f19_sqrt(disc)
    if h & F19.sign_bit:
        q = f19_sub(h, s)
    else:
        q = f19_add(h, s)
    u_roots = (f19_div(q, a), f19_div(f0, q))

    # Solve v at each root along the axis on which the segment is longer
    e = [f19_sub(p10[c], p00[c]) for c in range(2)]
    d0 = [f19_sub(p01[c], p00[c]) for c in range(2)]
    d1 = [f19_sub(p11[c], p10[c]) for c in range(2)]
    dd = [f19_sub(d1[c], d0[c]) for c in range(2)]
    ez = f19_sub(p10[2], p00[2])
    dz0 = f19_sub(p01[2], p00[2])
    dz1 = f19_sub(p11[2], p10[2])
    ddz = f19_sub(dz1, dz0)

    roots = []
    for u in u_roots:
        x0 = [f19_add(p00[c], f19_mul(u, e[c])) for c in range(2)]
        dx = [f19_add(d0[c], f19_mul(u, dd[c])) for c in range(2)]
        c = 0 if f19_le(f19_abs(dx[1]), f19_abs(dx[0])) else 1
        z0 = f19_add(p00[2], f19_mul(u, ez))
        dz = f19_add(dz0, f19_mul(u, ddz))
        v = f19_div(f19_neg(x0[c]), dx[c])
        t = f19_add(z0, f19_mul(v, dz))
        if in_unit_range(u) and in_unit_range(v) and f19_le(tmin, t) and f19_le(t, tmax):
            roots.append(t)
    return roots


# INTERVAL MERGE AND WIDENING
def step_down(bits):
    if is_zero(bits):
        return F19.sign_bit | F19_MIN_NORMAL
    if bits & F19.sign_bit:
        return F19.sign_bit | min((bits & 0x3FFFF) + 1, F19_MAX_FINITE)
    bits -= 1
    return 0 if is_zero(bits) else bits


def step_up(bits):
    if is_zero(bits):
        return F19_MIN_NORMAL
    if bits & F19.sign_bit:
        bits -= 1
        return 0 if is_zero(bits) else bits
    return min(bits + 1, F19_MAX_FINITE)


def merge(roots, tmin, tmax):
    """(entry, exit) after widening, or None for no hit."""
    if not roots:
        return None
    if len(roots) % 2:
        entry, exit_ = tmin, tmax
    else:
        entry = min(roots, key=order)
        exit_ = max(roots, key=order)
    return step_down(entry), step_up(exit_)


# LANE
def lane_test(setup, shell):
    """The widened interval of one ray against one shell, or None."""
    if not setup.ok or shell_is_bad(shell):
        return None
    points = [transform_vertex(setup, vertex) for vertex in shell.vertices()]
    roots = []
    for corners in FACES:
        roots += face_roots(*(points[i] for i in corners), setup.tmin, setup.tmax)
    return merge(roots, setup.tmin, setup.tmax)


def intersect(ray, shell):
    return lane_test(setup_ray(ray), shell)


# SORT
def sort_key(entry, lane, valid=True):
    if entry & F19.sign_bit:
        ordered = (~entry) & 0x3FFFF
    else:
        ordered = (1 << 18) | (entry & 0x3FFFF)
    return (int(not valid) << 23) | (ordered << 4) | lane


# LEAVES AND PASSES
@dataclass
class Leaf:
    mask: int
    rays: list
    shells: list


def enabled_lanes(num_lanes, mask):
    lanes = [lane for lane in range(num_lanes) if mask >> lane & 1]
    if not lanes:
        raise ValueError("a mask must enable at least one lane")
    return lanes


def passes(num_lanes, leaf):
    """Per pass, the (lane, shell) pairs of that pass."""
    lanes = enabled_lanes(num_lanes, leaf.mask)
    width = len(lanes)
    for start in range(0, len(leaf.shells), width):
        yield list(zip(lanes, leaf.shells[start:start + width]))


def ray_candidates(setup, ray_id, assignment):
    """One ray's candidates against one pass, in issue order."""
    hits = []
    for lane, shell in assignment:
        interval = lane_test(setup, shell)
        if interval is not None:
            entry, exit_ = interval
            hits.append((sort_key(entry, lane), Candidate(shell.shell_id, ray_id, entry, exit_)))
    hits.sort(key=lambda hit: hit[0])
    return [candidate for _, candidate in hits]


def run_leaves(num_lanes, leaves):
    """Expected candidates in port order, and the candidate count of each leaf."""
    candidates = []
    counts = []
    for leaf in leaves:
        setups = [setup_ray(ray) for ray in leaf.rays]
        before = len(candidates)
        for assignment in passes(num_lanes, leaf):
            for ray, setup in zip(leaf.rays, setups):
                candidates += ray_candidates(setup, ray.ray_id, assignment)
        counts.append(len(candidates) - before)
    return candidates, counts


# UNIT TEST VECTORS
OPERATIONS = {
    "f19_add": (f19_add, ("f19", "f19")),
    "f19_sub": (f19_sub, ("f19", "f19")),
    "f19_mul": (f19_mul, ("f19", "f19")),
    "f19_div": (f19_div, ("f19", "f19")),
    "f19_sqrt": (f19_sqrt, ("f19",)),
    "f19_half": (f19_half, ("f19",)),
    "f19_neg": (f19_neg, ("f19",)),
    "f32_sub": (f32_sub, ("f32", "f32")),
    "f32_to_f19": (f32_to_f19, ("f32", "flag")),
}

DIGITS = {"f19": 5, "f32": 8, "flag": 1}


def result_kind(name):
    return "f32" if name == "f32_sub" else "f19"


def _word(sign, exponent, fraction, fmt):
    return (sign << (fmt.width - 1)) | (exponent << fmt.fraction_bits) | fraction


def _value(bits, fmt):
    operand = decode(bits, fmt)
    negative, significand, exponent = operand
    value = Fraction(significand) * Fraction(2) ** exponent
    return -value if negative else value


def _is_tie(value, fmt):
    """True when the exact value lies halfway between two neighbours."""
    if value == 0 or value.denominator & (value.denominator - 1):
        return False
    numerator = abs(value.numerator)
    while numerator % 2 == 0:
        numerator //= 2
    return numerator.bit_length() == fmt.fraction_bits + 2


def _from_value(value, fmt):
    """Round an exact Fraction to the format."""
    if value == 0:
        return 0
    magnitude = abs(value)
    return round_ratio(value < 0, magnitude.numerator, magnitude.denominator, 0, fmt)


class OperandSource:
    """Operands that often hit ties, overflow, underflow, zeros and non-finite values."""

    KINDS = ("plain", "near", "tie", "overflow", "underflow", "zero", "nonfinite")
    WEIGHTS = (25, 15, 20, 12, 12, 9, 7)

    def __init__(self, seed):
        self.rng = random.Random(seed)

    def word(self, fmt, low=1, high=254, sparse=False):
        rng = self.rng
        fraction = rng.getrandbits(fmt.fraction_bits)
        if sparse:
            fraction &= ~((1 << rng.randint(0, fmt.fraction_bits)) - 1)
        return _word(rng.getrandbits(1), rng.randint(low, high), fraction, fmt)

    def special(self, fmt, exponent):
        return _word(self.rng.getrandbits(1), exponent, self.rng.getrandbits(fmt.fraction_bits), fmt)

    def operands(self, name):
        fmt = F32 if name.startswith("f32") else F19
        kind = self.rng.choices(self.KINDS, self.WEIGHTS)[0]
        if name == "f32_to_f19":
            return [self.conversion_operand(kind), self.rng.getrandbits(1)]
        if name in ("f19_sqrt", "f19_half", "f19_neg"):
            return [self.unary_operand(name, kind)]
        return self.binary_operands(name, kind, fmt)

    def conversion_operand(self, kind):
        rng = self.rng
        sign = rng.getrandbits(1)
        high = rng.getrandbits(10)
        low13 = rng.getrandbits(13)
        if kind in ("tie", "near"):
            low13 = 0x1000 + rng.choice((-1, 0, 0, 1))
        exponent = rng.randint(1, 254)
        if kind == "overflow":
            exponent, high = 254, 0x3FF - rng.randint(0, 1)
        elif kind == "underflow":
            exponent = rng.randint(1, 3)
        elif kind == "zero":
            exponent = 0
        elif kind == "nonfinite":
            exponent = 255
            high, low13 = rng.choice(((0, 0), (high, low13)))
        return _word(sign, exponent, (high << 13) | low13, F32)

    def unary_operand(self, name, kind):
        word = self.unary_word(name, kind)
        if name == "f19_sqrt" and kind not in ("zero", "nonfinite") and self.rng.random() < 0.85:
            word &= ~F19.sign_bit
        return word

    def unary_word(self, name, kind):
        rng = self.rng
        if kind == "zero":
            return self.special(F19, 0)
        if kind == "nonfinite":
            return self.special(F19, 255)
        if kind == "underflow":
            return self.word(F19, 1, 3)
        if kind == "overflow":
            return self.word(F19, 250, 254)
        if name == "f19_sqrt" and kind in ("tie", "near"):
            # Just off a halfway point of the root; exact ties cannot occur.
            root = Fraction(rng.randrange(2049, 4096, 2), 2048) * Fraction(2) ** rng.randint(-60, 60)
            return _from_value(root * root, F19)
        return self.word(F19, 1, 254, sparse=kind == "tie")

    def binary_operands(self, name, kind, fmt):
        rng = self.rng
        if kind == "zero":
            pair = [self.special(fmt, 0), self.word(fmt)]
            rng.shuffle(pair)
            return pair
        if kind == "nonfinite":
            pair = [self.special(fmt, 255), self.word(fmt) if rng.random() < 0.7 else self.special(fmt, 0)]
            rng.shuffle(pair)
            return pair
        if kind == "tie" and name != "f19_div":
            return self.tie_pair(name, fmt)
        if kind in ("tie", "near") and name == "f19_div":
            divisor = self.word(F19, 64, 190)
            quotient = Fraction(rng.randrange(2049, 4096, 2), 2048) * Fraction(2) ** rng.randint(-30, 30)
            dividend = _from_value(quotient * _value(divisor, F19), F19)
            return [dividend, divisor]
        if kind == "overflow":
            return self.extreme_pair(name, fmt, high=True)
        if kind == "underflow":
            return self.extreme_pair(name, fmt, high=False)
        if kind == "near":
            first = self.word(fmt, 2, 253)
            exponent = (first >> fmt.fraction_bits) & 0xFF
            shift = rng.randint(-2, 2)
            second = _word(rng.getrandbits(1), exponent + shift, rng.getrandbits(fmt.fraction_bits), fmt)
            if rng.random() < 0.3:
                second = first ^ rng.getrandbits(3)
            return [first, second]
        return [self.word(fmt, 100, 154), self.word(fmt, 100, 154)] if rng.random() < 0.7 else [self.word(fmt), self.word(fmt)]

    def tie_pair(self, name, fmt):
        rng = self.rng
        function = OPERATIONS[name][0]
        for _ in range(400):
            first = self.word(fmt, 60, 190, sparse=True)
            exponent = (first >> fmt.fraction_bits) & 0xFF
            if name == "f19_mul":
                second = self.word(fmt, 60, 190, sparse=True)
                exact = _value(first, fmt) * _value(second, fmt)
            else:
                offset = rng.randint(1, fmt.fraction_bits + 2)
                second = _word(rng.getrandbits(1), exponent - offset, rng.getrandbits(fmt.fraction_bits), fmt)
                second &= ~((1 << rng.randint(0, fmt.fraction_bits)) - 1)
                sign = -1 if name.endswith("sub") else 1
                exact = _value(first, fmt) + sign * _value(second, fmt)
            if _is_tie(exact, fmt):
                return [first, second]
        return [first, second]

    def extreme_pair(self, name, fmt, high):
        rng = self.rng
        if name == "f19_mul":
            left = rng.randint(128, 254) if high else rng.randint(1, 127)
            target = rng.randint(253, 256) if high else rng.randint(-1, 2)
            right = min(max(target - left + BIAS, 1), 254)
            return [self.word(fmt, left, left), self.word(fmt, right, right)]
        if name == "f19_div":
            left = rng.randint(128, 254) if high else rng.randint(1, 127)
            target = rng.randint(253, 256) if high else rng.randint(-1, 2)
            right = min(max(left - target + BIAS, 1), 254)
            return [self.word(fmt, left, left), self.word(fmt, right, right)]
        if high:
            first = self.word(fmt, 253, 254)
            second = self.word(fmt, 252, 254)
            sign = fmt.sign_bit if name.endswith("sub") else 0
            second = (second & ~fmt.sign_bit) | ((first & fmt.sign_bit) ^ sign)
            return [first, second]
        first = self.word(fmt, 1, 3)
        second = first ^ rng.getrandbits(rng.randint(1, fmt.fraction_bits + 2))
        sign = 0 if name.endswith("sub") else fmt.sign_bit
        second = (second & ~fmt.sign_bit) | ((first & fmt.sign_bit) ^ sign)
        return [first, second]


def _format_word(value, kind):
    return f"{value:0{DIGITS[kind]}x}"


def run_operation(name, operands):
    function, kinds = OPERATIONS[name]
    if name == "f32_to_f19":
        return function(operands[0], saturate=bool(operands[1]))
    return function(*operands)


def vector_lines(name, count, seed):
    kinds = OPERATIONS[name][1]
    source = OperandSource(seed)
    for _ in range(count):
        operands = source.operands(name)
        result = run_operation(name, operands)
        words = [_format_word(value, kind) for value, kind in zip(operands, kinds)]
        words.append(_format_word(result, result_kind(name)))
        yield " ".join(words)


# COMMAND LINE
def main(arguments):
    usage = "usage: rtu_model.py op NAME HEX... | vectors NAME COUNT SEED"
    if len(arguments) < 2 or arguments[1] not in OPERATIONS:
        print(usage, file=sys.stderr)
        return 2
    name = arguments[1]
    kinds = OPERATIONS[name][1]
    if arguments[0] == "op":
        values = [int(text, 16) for text in arguments[2:]]
        if name == "f32_to_f19" and len(values) == 1:
            values.append(0)
        if len(values) != len(kinds):
            print(usage, file=sys.stderr)
            return 2
        print(_format_word(run_operation(name, values), result_kind(name)))
        return 0
    if arguments[0] == "vectors" and len(arguments) == 4:
        for line in vector_lines(name, int(arguments[2]), int(arguments[3])):
            print(line)
        return 0
    print(usage, file=sys.stderr)
    return 2


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))

import math
import struct
from fractions import Fraction

MIN_NORMAL_EXP = -126
MAX_EXP = 127
MANTISSA_BITS = 23


def to_bits(value):
    return struct.unpack("<I", struct.pack("<f", value))[0]


def from_bits(bits):
    return flush(struct.unpack("<f", struct.pack("<I", bits & 0xFFFFFFFF))[0])


def flush(value):
    if value != 0.0 and math.isfinite(value) and abs(value) < 2.0 ** MIN_NORMAL_EXP:
        return math.copysign(0.0, value)
    return value


# nearest even, tiny results flushed after rounding
def round_exact(exact, zero_sign=0.0):
    if exact == 0:
        return zero_sign
    sign = -1.0 if exact < 0 else 1.0
    magnitude = abs(Fraction(exact))

    # exponent with 2^e <= magnitude < 2^(e+1)
    e = magnitude.numerator.bit_length() - magnitude.denominator.bit_length()
    if magnitude < Fraction(2) ** e:
        e -= 1

    scaled = magnitude / Fraction(2) ** (e - MANTISSA_BITS)
    mantissa = scaled.numerator // scaled.denominator
    rest = scaled - mantissa
    if rest > Fraction(1, 2) or (rest == Fraction(1, 2) and mantissa % 2 == 1):
        mantissa += 1
    if mantissa == 1 << (MANTISSA_BITS + 1):
        mantissa >>= 1
        e += 1

    if e < MIN_NORMAL_EXP:
        return sign * 0.0
    if e > MAX_EXP:
        return sign * math.inf
    return sign * math.ldexp(mantissa, e - MANTISSA_BITS)


def _check(*values):
    for value in values:
        if not math.isfinite(value):
            raise ValueError("non-finite FP32 operand %r" % value)
    return [flush(float(value)) for value in values]


def _sum_sign(first, second):
    # exact zero sum: negative only when both parts are negative zeros
    if first == 0.0 and second == 0.0 and math.copysign(1.0, first) < 0 and math.copysign(1.0, second) < 0:
        return -0.0
    return 0.0


def fma(a, b, c):
    a, b, c = _check(a, b, c)
    product = Fraction(a) * Fraction(b)
    product_zero = math.copysign(0.0, a) * math.copysign(1.0, b) if product == 0 else (1.0 if product > 0 else -1.0)
    return round_exact(product + Fraction(c), _sum_sign(product_zero, c))


def add(a, b):
    return fma(a, 1.0, b)


def sub(a, b):
    return fma(b, -1.0, a)


def mul(a, b):
    a, b = _check(a, b)
    return round_exact(Fraction(a) * Fraction(b), math.copysign(1.0, a) * math.copysign(0.0, b))


def div(a, b):
    a, b = _check(a, b)
    if b == 0.0:
        raise ZeroDivisionError("FP32 division by zero")
    return round_exact(Fraction(a) / Fraction(b), math.copysign(1.0, a) * math.copysign(0.0, b))


def i2f(n):
    return round_exact(Fraction(int(n)))


def fmax(a, b):
    return a if a >= b else b

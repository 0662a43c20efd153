# ----------------------------------------------------------------------------
# scalar.py  bit-exact model of the scalar unit
# ----------------------------------------------------------------------------
"""Scalar arithmetic of nsp_scalar, bit-exact to the RTL.

A scalar is a pair (mantissa, exponent) worth mantissa * 2**(exponent - 144).
A nonzero mantissa lies in [2**17, 2**18) and the exponent in [0, 255].
Zero is (0, 0). Only nonnegative values exist.

Every function returns the value that nsp_scalar writes. to_float, mul, add and sub
give the exact result truncated to 18 bits. rsqrt and recip are
defined by their table and sum below, and stay within 1 unit of the last
place of the exact result.
"""

from fractions import Fraction
import math

# ----------------------------------------------------------------------------
# Format
# ----------------------------------------------------------------------------

MANTISSA_BITS = 18
EXPONENT_BITS = 8
BIAS = 144
MANTISSA_MIN = 1 << (MANTISSA_BITS - 1)
MANTISSA_MAX = (1 << MANTISSA_BITS) - 1
EXPONENT_MAX = (1 << EXPONENT_BITS) - 1

ZERO = (0, 0)
LARGEST = (MANTISSA_MAX, EXPONENT_MAX)
ONE = (MANTISSA_MIN, BIAS - 17)

ACCUMULATOR_BITS = 44
OFFSET_BITS = 10
FIXED_BITS = 16
FIXED_MAX = (1 << (FIXED_BITS - 1)) - 1

# cycles from issue to the first command that can use the result
LATENCY = {
    "to_float": 2,
    "add": 2,
    "sub": 3,
    "mul": 3,
    "rsqrt": 4,
    "recip": 4,
    "pick": 1,
    "scale": 1,
    "maximum": 1,
    "to_fixed": 1,
    "exponent": 1,
    "integer_add": 1,
    "integer_limit": 1,
}

# read-only registers of the scalar unit
ONE_OVER_ROOT2 = (185363, 126)


def pack(scalar):
    mantissa, exponent = scalar
    return (exponent << MANTISSA_BITS) | mantissa


def unpack(word):
    return (word & MANTISSA_MAX, (word >> MANTISSA_BITS) & EXPONENT_MAX)


def is_valid(scalar):
    mantissa, exponent = scalar
    if mantissa == 0:
        return exponent == 0
    return MANTISSA_MIN <= mantissa <= MANTISSA_MAX and 0 <= exponent <= EXPONENT_MAX


def value(scalar):
    mantissa, exponent = scalar
    return Fraction(mantissa) * Fraction(2) ** (exponent - BIAS)


# ----------------------------------------------------------------------------
# Normalization and range
# ----------------------------------------------------------------------------

def normalize(integer, power):
    """Truncate integer * 2**power (integer >= 0) to the scalar format.

    An exponent above 255 saturates to LARGEST, and one below 0 flushes to
    zero.
    """
    if integer <= 0:
        return ZERO
    lead = integer.bit_length() - 1
    if lead >= MANTISSA_BITS - 1:
        mantissa = integer >> (lead - (MANTISSA_BITS - 1))
    else:
        mantissa = integer << ((MANTISSA_BITS - 1) - lead)
    exponent = power + lead - (MANTISSA_BITS - 1) + BIAS
    return limit(mantissa, exponent)


def limit(mantissa, exponent):
    if exponent > EXPONENT_MAX:
        return LARGEST
    if exponent < 0:
        return ZERO
    return (mantissa, exponent)


def from_value(number):
    """Largest scalar not above a nonnegative int, Fraction or float."""
    number = Fraction(number)
    if number <= 0:
        return ZERO
    lead = math.floor(math.log2(number))
    while Fraction(2) ** lead > number:
        lead -= 1
    while Fraction(2) ** (lead + 1) <= number:
        lead += 1
    power = lead - (MANTISSA_BITS - 1)
    mantissa = math.floor(number / Fraction(2) ** power)
    return limit(mantissa, power + BIAS)


# ----------------------------------------------------------------------------
# Conversion from a lane accumulator
# ----------------------------------------------------------------------------

def to_float(accumulator, offset=0):
    """accumulator * 2**offset, truncated.

    The accumulator is a 44-bit two's-complement integer and the offset a
    10-bit two's-complement integer. Zero and negative accumulators give zero.
    """
    assert -(1 << (ACCUMULATOR_BITS - 1)) <= accumulator < (1 << (ACCUMULATOR_BITS - 1))
    assert -(1 << (OFFSET_BITS - 1)) <= offset < (1 << (OFFSET_BITS - 1))
    return normalize(accumulator, offset)


# ----------------------------------------------------------------------------
# Multiply and add
# ----------------------------------------------------------------------------

def mul(a, b):
    """a * b, truncated."""
    (ma, ea), (mb, eb) = a, b
    return normalize(ma * mb, ea + eb - 2 * BIAS)


def add(a, b):
    """a + b, truncated."""
    (ma, ea), (mb, eb) = a, b
    if ma == 0:
        return b
    if mb == 0:
        return a
    low = min(ea, eb)
    return normalize((ma << (ea - low)) + (mb << (eb - low)), low - BIAS)


def sub(a, b):
    """a - b, truncated, or zero when a <= b."""
    (ma, ea), (mb, eb) = a, b
    if (ea, ma) <= (eb, mb):
        return ZERO
    if mb == 0:
        return a
    return normalize((ma << (ea - eb)) - mb, eb - BIAS)


# ----------------------------------------------------------------------------
# Selection and scaling
# ----------------------------------------------------------------------------

def pick(a, b, test):
    """b when test is zero, else a."""
    return b if test[0] == 0 else a


def maximum(a, b):
    return a if (a[1], a[0]) >= (b[1], b[0]) else b


def scale(a, power):
    """a * 2**power, exact unless the exponent leaves its range."""
    mantissa, exponent = a
    if mantissa == 0:
        return ZERO
    return limit(mantissa, exponent + power)


# ----------------------------------------------------------------------------
# Reciprocal and reciprocal square root
# ----------------------------------------------------------------------------
# The mantissa x = m / 2**17 in [1, 2) is cut into 64 segments by m[16:11].
# Each segment holds a second-order Taylor expansion around its point
# a = A / 128 with A = 129 + 2 * segment, and the offset from that point is
# delta = m[10:0] - 1024 in units of 2**-17. Three tables serve the three
# functions: 1/x, x**-1/2 (unbiased exponent even) and (2x)**-1/2 (odd).
#
#   c0 = f(a)        24 bits, units 2**-24
#   c1 = -f'(a)      17 bits, units 2**-17
#   c2 = f''(a) / 2  10 bits, units 2**-10
#
# The sum, in units of 2**-34, is
#   S = c0 * 2**10 - c1 * delta + c2 * (delta**2 >> 10) + 2**15
# and lies in [2**33, 2**35) for every mantissa. The result mantissa is
# S >> 16, or S >> 17 with the exponent raised by one when S >= 2**34,
# which happens only for x = 1 and gives exactly 1.0.

SEGMENT_BITS = 6
DELTA_BITS = 11
TABLE_RECIP = 0
TABLE_RSQRT_EVEN = 1
TABLE_RSQRT_ODD = 2
SUM_BIAS = 1 << 15


def _round_division(numerator, denominator):
    return (2 * numerator + denominator) // (2 * denominator)


def _round_sqrt_division(numerator, denominator):
    # round(sqrt(numerator / denominator)) with integers alone
    return (math.isqrt((4 * numerator) // denominator) + 1) >> 1


def table_entry(table, segment):
    point = 129 + 2 * segment
    if table == TABLE_RECIP:
        c0 = _round_division(1 << 31, point)
        c1 = _round_division(1 << 31, point ** 2)
        c2 = _round_division(1 << 31, point ** 3)
    elif table == TABLE_RSQRT_EVEN:
        c0 = _round_sqrt_division(1 << 55, point)
        c1 = _round_sqrt_division(1 << 53, point ** 3)
        c2 = _round_sqrt_division(9 << 49, point ** 5)
    else:
        c0 = _round_sqrt_division(1 << 54, point)
        c1 = _round_sqrt_division(1 << 52, point ** 3)
        c2 = _round_sqrt_division(9 << 48, point ** 5)
    assert c0 < (1 << 24) and c1 < (1 << 17) and c2 < (1 << 10)
    return c0, c1, c2


TABLE = [[table_entry(table, segment) for segment in range(1 << SEGMENT_BITS)]
         for table in range(3)]


def interpolate(table, mantissa):
    """Table sum for one mantissa: (result mantissa, exponent adjustment)."""
    segment = (mantissa >> DELTA_BITS) & ((1 << SEGMENT_BITS) - 1)
    delta = (mantissa & ((1 << DELTA_BITS) - 1)) - (1 << (DELTA_BITS - 1))
    square = (delta * delta) >> 10
    c0, c1, c2 = TABLE[table][segment]
    total = (c0 << 10) - c1 * delta + c2 * square + SUM_BIAS
    assert (1 << 33) <= total < (1 << 35)
    if total >= 1 << 34:
        return total >> 17, 1
    return total >> 16, 0


def recip(a):
    mantissa, exponent = a
    if mantissa == 0:
        return ZERO
    result, adjust = interpolate(TABLE_RECIP, mantissa)
    return limit(result, 253 - exponent + adjust)


def rsqrt(a):
    mantissa, exponent = a
    if mantissa == 0:
        return ZERO
    if exponent & 1:
        result, adjust = interpolate(TABLE_RSQRT_EVEN, mantissa)
        return limit(result, (379 - exponent) // 2 + adjust)
    result, adjust = interpolate(TABLE_RSQRT_ODD, mantissa)
    return limit(result, (380 - exponent) // 2 + adjust)


# ----------------------------------------------------------------------------
# Conversion to a lane operand
# ----------------------------------------------------------------------------

def round_half_even(numerator, shift):
    """numerator / 2**shift rounded half to even (numerator >= 0, shift >= 0)."""
    if shift == 0:
        return numerator
    quotient = numerator >> shift
    remainder = numerator & ((1 << shift) - 1)
    half = 1 << (shift - 1)
    if remainder > half or (remainder == half and quotient & 1):
        quotient += 1
    return quotient


def to_fixed(a, negate=False, zero=False):
    """A 16-bit signed mantissa and its exponent: value = mantissa * 2**exponent.

    The mantissa is rounded half to even to 15 bits and normalized to
    [2**14, 2**15), and the exponent follows the value. Zero gives (0, 0).
    negate returns the negated mantissa, and zero (the command's zero flag
    with a zero third operand) gives (0, 0) for any a.
    """
    mantissa_in, exponent_in = a
    if mantissa_in == 0 or zero:
        return 0, 0
    exponent = exponent_in - BIAS + 3
    magnitude = round_half_even(mantissa_in, 3)
    if magnitude > FIXED_MAX:
        magnitude >>= 1
        exponent += 1
    return (-magnitude if negate else magnitude), exponent


def integer_to_bus(integer, immediate=0):
    """The bus value of an integer: mantissa 0 and exponent integer + immediate."""
    return 0, wrap(integer + immediate)


# ----------------------------------------------------------------------------
# Integer exponent arithmetic
# ----------------------------------------------------------------------------
# Integer registers hold 10-bit two's-complement values, and every result
# wraps to that range.

INTEGER_BITS = 10


def wrap(integer):
    half = 1 << (INTEGER_BITS - 1)
    return ((integer + half) % (1 << INTEGER_BITS)) - half


def exponent_of(a, immediate, negate=False, zero=False):
    """The exponent field plus immediate, or immediate minus it.

    With zero set, a zero scalar gives 0.
    """
    if zero and a[0] == 0:
        return 0
    return wrap(immediate - a[1] if negate else a[1] + immediate)


def integer_add(first, second, immediate=0, negate=False, shift=0):
    """first + second * 2**shift + immediate; shift -1 is a floor halving."""
    term = wrap(-second) if negate else second
    term = term >> 1 if shift == -1 else term << shift
    return wrap(first + term + immediate)


def integer_limit(value, immediate, minimum=False):
    return min(value, immediate) if minimum else max(value, immediate)


# ----------------------------------------------------------------------------
# Self-check
# ----------------------------------------------------------------------------

def _ulp_errors(function, exact):
    """Smallest and largest error over every mantissa, in units of the last place."""
    low = high = 0.0
    for exponent in (143, 144):
        for mantissa in range(MANTISSA_MIN, MANTISSA_MAX + 1):
            operand = mantissa * 2.0 ** (exponent - BIAS)
            result_mantissa, result_exponent = function((mantissa, exponent))
            place = 2.0 ** (result_exponent - BIAS)
            error = result_mantissa - exact(operand) / place
            low = min(low, error)
            high = max(high, error)
    return low, high


def main():
    for name, function, exact in (("recip", recip, lambda x: 1 / x),
                                  ("rsqrt", rsqrt, lambda x: x ** -0.5)):
        low, high = _ulp_errors(function, exact)
        print(f"{name:6s} error against exact, in units of the last place: {low:+.4f} .. {high:+.4f}")

    for exponent in range(0, 256):
        assert recip((MANTISSA_MIN, exponent)) in (ZERO,) or value(recip((MANTISSA_MIN, exponent))) \
            == 1 / value((MANTISSA_MIN, exponent))
        if (exponent - BIAS + 17) % 2 == 0:
            assert value(rsqrt((MANTISSA_MIN, exponent))) ** 2 == 1 / value((MANTISSA_MIN, exponent))
    print("powers of two: recip exact, rsqrt exact at even powers")

    assert to_fixed((MANTISSA_MAX, BIAS)) == (1 << 14, 4)
    assert to_fixed(ONE, negate=True) == (-(1 << 14), -14)
    assert mul(ONE, ONE) == ONE and add(ONE, ONE) == (MANTISSA_MIN, BIAS - 16)
    assert to_float((1 << 43) - 1, 0) == (MANTISSA_MAX, BIAS + 25)
    assert to_float(-5, 3) == ZERO
    assert ONE_OVER_ROOT2 == from_value(0.7071067811865476)
    assert sub(ONE, ONE) == ZERO and sub(add(ONE, ONE), ONE) == ONE
    assert integer_limit(integer_add(0, exponent_of(ZERO, -153), shift=-1), -13) == -13
    print("spot checks pass")


if __name__ == "__main__":
    main()

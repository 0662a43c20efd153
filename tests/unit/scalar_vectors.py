#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# scalar_vectors.py  test vectors for the scalar unit testbench
# ----------------------------------------------------------------------------
"""Write scalar unit vectors from model/scalar.py.

Each line holds eleven hex fields: operation, first operand (the 44-bit lane
register for a conversion), second and third operands, first and second
integer operands, immediate, flags, source, expected result and expected fixed
exponent. Scale and aligned conversion take the second integer operand. With
--exhaustive, every mantissa is taken through rsqrt and recip at an odd and
an even exponent.
"""

import argparse
import os
import random
import sys

sys.path.insert(0, os.path.join(os.path.dirname(__file__), "..", "..", "model"))
import scalar  # noqa: E402

(CONVERT, ADD, SUB, MUL, RSQRT, RECIP, PICK, SCALE, MAX, FIXED, EXPONENT, IADD,
 ILIMIT) = range(13)
SOURCES = 15


def random_scalar(generator):
    if generator.random() < 0.04:
        return scalar.ZERO
    mantissa = generator.choice([
        generator.randrange(scalar.MANTISSA_MIN, scalar.MANTISSA_MAX + 1),
        generator.randrange(scalar.MANTISSA_MIN, scalar.MANTISSA_MAX + 1),
        scalar.MANTISSA_MIN,
        scalar.MANTISSA_MAX,
    ])
    return (mantissa, generator.randint(0, 255))


def near(generator, a):
    """A scalar with an exponent close to that of a, to exercise alignment."""
    b = random_scalar(generator)
    if b[0] == 0 or a[0] == 0:
        return b
    return (b[0], min(255, max(0, a[1] + generator.randint(-20, 20))))


def line(operation, first=0, second=(0, 0), third=(0, 0), integer=0, integer2=0, immediate=0, flags=0,
         source=0, expected=0, expected_exponent=0):
    if isinstance(first, tuple):
        first = scalar.pack(first)
    return (f"{operation:x} {first & ((1 << 64) - 1):x} {scalar.pack(second):x} {scalar.pack(third):x} "
            f"{integer & 0x3ff:x} {integer2 & 0x3ff:x} {immediate & 0x3ff:x} {flags:x} {source:x} "
            f"{expected & 0x3ffffff:x} {expected_exponent & 0x3ff:x}\n")


def floats(output, generator, a, b, c, integer, immediate):
    pack = scalar.pack
    output.write(line(ADD, a, b, expected=pack(scalar.add(a, b))))
    output.write(line(SUB, a, b, expected=pack(scalar.sub(a, b))))
    output.write(line(SUB, b, a, expected=pack(scalar.sub(b, a))))
    output.write(line(MUL, a, b, expected=pack(scalar.mul(a, b))))
    output.write(line(RSQRT, a, expected=pack(scalar.rsqrt(a))))
    output.write(line(RECIP, a, expected=pack(scalar.recip(a))))
    output.write(line(PICK, a, b, c, expected=pack(scalar.pick(a, b, c))))
    output.write(line(MAX, a, b, expected=pack(scalar.maximum(a, b))))
    output.write(line(SCALE, a, integer2=integer, immediate=immediate,
                      expected=pack(scalar.scale(a, integer + immediate))))


def integers(output, generator, a, integer, second):
    immediate = generator.randint(-512, 511)
    for negate in (0, 1):
        for zero in (0, 1):
            expected = scalar.exponent_of(a, immediate, negate, zero)
            output.write(line(EXPONENT, a, immediate=immediate, flags=negate | (zero << 1),
                              expected=expected & 0x3ff))
    for shift, code in ((0, 0), (1, 1), (2, 2), (-1, 3)):
        negate = generator.randint(0, 1)
        immediate = generator.randint(-40, 40)
        expected = scalar.integer_add(integer, second, immediate, negate, shift)
        output.write(line(IADD, integer=integer, integer2=second, immediate=immediate,
                          flags=negate | (code << 2), expected=expected & 0x3ff))
    immediate = generator.randint(-30, 30)
    for minimum in (0, 1):
        output.write(line(ILIMIT, integer=integer, immediate=immediate, flags=minimum,
                          expected=scalar.integer_limit(integer, immediate, minimum) & 0x3ff))


def conversions(output, generator):
    limit = 1 << (scalar.ACCUMULATOR_BITS - 1)
    width = generator.randint(0, scalar.ACCUMULATOR_BITS - 1)
    accumulator = generator.randrange(-(1 << width), 1 << width) if width else 0
    accumulator = max(-limit, min(limit - 1, accumulator))
    offset = generator.choice([generator.randint(-512, 511), generator.randint(-200, 130), 0])
    output.write(line(CONVERT, accumulator, immediate=offset, source=generator.randrange(SOURCES),
                      expected=scalar.pack(scalar.to_float(accumulator, offset))))

    a = random_scalar(generator)
    c = random_scalar(generator)
    negate = generator.randint(0, 1)
    test = generator.randint(0, 1)
    zero = generator.randint(0, 1)
    one = int(test and c[0] == 0)
    mantissa, exponent = scalar.to_fixed(a, negate, zero=bool(zero and c[0] == 0))
    output.write(line(FIXED, a, third=c, flags=negate | (zero << 1) | (test << 3),
                      expected=(mantissa & 0xffff) | (one << 16), expected_exponent=exponent))
    integer = generator.randint(-512, 511)
    immediate = generator.randint(-512, 511)
    _, exponent = scalar.integer_to_bus(integer, immediate)
    output.write(line(FIXED, a, third=c, integer2=integer, immediate=immediate, flags=4 | (test << 3),
                      expected=one << 16, expected_exponent=exponent))


def exhaustive(output):
    for exponent in (143, 144):
        for mantissa in range(scalar.MANTISSA_MIN, scalar.MANTISSA_MAX + 1):
            a = (mantissa, exponent)
            output.write(line(RSQRT, a, expected=scalar.pack(scalar.rsqrt(a))))
            output.write(line(RECIP, a, expected=scalar.pack(scalar.recip(a))))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("output")
    parser.add_argument("--count", type=int, default=10000)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--exhaustive", action="store_true")
    arguments = parser.parse_args()

    generator = random.Random(arguments.seed)
    corners = (scalar.ZERO, scalar.ONE, scalar.LARGEST, (scalar.MANTISSA_MIN, 0), (scalar.MANTISSA_MAX, 0),
               (scalar.MANTISSA_MIN, 254), (scalar.MANTISSA_MIN, 255), (scalar.MANTISSA_MIN + 1, 1))
    with open(arguments.output, "w") as output:
        for a in corners:
            for b in corners:
                floats(output, generator, a, b, b, 0, 0)
                floats(output, generator, a, b, b, -300, 255)
        for _ in range(arguments.count):
            a = random_scalar(generator)
            b = near(generator, a) if generator.random() < 0.5 else random_scalar(generator)
            c = random_scalar(generator)
            integer = generator.randint(-512, 511)
            immediate = generator.randint(-300, 300)
            floats(output, generator, a, b, c, integer, scalar.wrap(immediate))
            integers(output, generator, a, integer, generator.randint(-512, 511))
            conversions(output, generator)
        if arguments.exhaustive:
            exhaustive(output)


if __name__ == "__main__":
    main()

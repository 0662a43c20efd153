#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# lane_vectors.py  random op streams for the lane testbench
# ----------------------------------------------------------------------------
"""Write one lane op per line with its expected stage-2 sum and write-back.

The reference follows the lane arithmetic of the specification, section 3.1,
executed in issue order. Fields (hex): enable, slot, accumulator, a source,
a conjugate, b source, b conjugate, base, addend source, addend conjugate,
addend shift, addend from bus, negate, accumulate, writeback, shift,
shift from bus, destination, word elements, Gram elements, element bus,
scalar mantissa, scalar exponent, scalar flag, expected v (real, imaginary),
expected result, Gram conjugate flags, element bus conjugate flag.
"""

import argparse
import random

SLOTS = 2
MASK44 = (1 << 44) - 1


def signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def pack(real, imaginary):
    return ((imaginary & 0xffff) << 16) | (real & 0xffff)


def unpack(word):
    return signed(word, 16), signed(word >> 16, 16)


def round_half_even(value, shift):
    if shift == 0:
        return value
    quotient = value >> shift
    remainder = value - (quotient << shift)
    half = 1 << (shift - 1)
    if remainder > half or (remainder == half and quotient & 1):
        quotient += 1
    return quotient


def saturate(value):
    return max(-32768, min(32767, value))


class Lane:
    def __init__(self):
        self.accumulators = [(0, 0)] * SLOTS
        self.outputs = [0] * SLOTS
        self.kept = [0] * SLOTS

    def run(self, op):
        slot = op["slot"]
        words = [op["words"] >> (32 * s) & 0xffffffff for s in range(SLOTS)]
        grams = [op["grams"] >> (32 * s) & 0xffffffff for s in range(SLOTS)]
        source = op["b_source"]
        if source in (1, 6):
            b = unpack(words[slot])
            if source == 6 and op["scalar_one"]:
                b = (1, 0)
        elif source == 2:
            b = unpack(self.kept[slot])
        elif source == 3:
            b = unpack(self.outputs[slot])
        elif source == 4:
            b = unpack(grams[slot])
        elif source == 5:
            b = (1, 0)
        else:
            b = (0, 0)
        gram_conjugate = (op["gram_conjugate"] >> slot) & 1
        if op["b_conjugate"] ^ (source == 4 and gram_conjugate):
            b = (b[0], -b[1])
        exponent = signed(op["scalar_exponent"], 10)
        if op["a_source"] == 1:
            a = unpack(op["element_bus"])
            if op["a_conjugate"] ^ op["element_conjugate"]:
                a = (a[0], -a[1])
        elif op["a_source"] == 2:
            a = (signed(op["scalar_mantissa"], 16), 0)
        elif op["a_source"] == 3:
            a = (b[0], -b[1])
        else:
            a = (0, 0)
        product = (a[0] * b[0] - a[1] * b[1], a[0] * b[1] + a[1] * b[0])
        if op["base"] == 1:
            base = self.accumulators[op["accumulator"]]
        elif op["base"] == 2:
            addend = unpack((grams if op["addend_source"] else words)[slot])
            if op["addend_conjugate"] ^ (op["addend_source"] and gram_conjugate):
                addend = (addend[0], -addend[1])
            shift = (op["addend_shift"] + exponent) % 32 if op["addend_from_bus"] else op["addend_shift"]
            base = (addend[0] << shift, addend[1] << shift)
        else:
            base = (0, 0)
        sign = -1 if op["negate"] else 1
        v = tuple(signed(base[part] + sign * product[part], 44) for part in range(2))
        if op["accumulate"]:
            self.accumulators[op["accumulator"]] = v
        result = 0
        if op["writeback"]:
            b0 = signed(op["shift"], 7)
            shift = b0 - exponent if op["shift_from_bus"] else b0
            shift = max(0, min(63, shift))
            result = pack(*(saturate(round_half_even(v[part], shift)) for part in range(2)))
            if op["destination"] == 0:
                self.outputs[slot] = result
            elif op["destination"] == 1:
                self.kept[slot] = result
        return v, result


def random_element(generator):
    pick = generator.random()
    if pick < 0.1:
        return pack(-32768, generator.choice([-32768, 32767, 0]))
    if pick < 0.2:
        return pack(generator.choice([32767, -32768]), generator.choice([32767, -32768]))
    return pack(generator.randint(-32768, 32767), generator.randint(-32768, 32767))


FIELDS = ["enable", "slot", "accumulator", "a_source", "a_conjugate", "b_source", "b_conjugate", "base",
          "addend_source", "addend_conjugate", "addend_shift", "addend_from_bus", "negate", "accumulate",
          "writeback", "shift", "shift_from_bus", "destination", "words", "grams", "element_bus",
          "scalar_mantissa", "scalar_exponent", "scalar_one"]
EXTRA = ["gram_conjugate", "element_conjugate"]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("output")
    parser.add_argument("--count", type=int, default=20000)
    parser.add_argument("--seed", type=int, default=1)
    arguments = parser.parse_args()
    generator = random.Random(arguments.seed)
    lane = Lane()
    written = {}
    chain = [0] * SLOTS
    with open(arguments.output, "w") as output:
        for cycle in range(arguments.count):
            op = {field: 0 for field in FIELDS + EXTRA}
            op["gram_conjugate"] = generator.randrange(4)
            op["element_conjugate"] = generator.randint(0, 1)
            op["enable"] = int(generator.random() < 0.9)
            op["slot"] = generator.randrange(SLOTS)
            op["accumulator"] = generator.randrange(SLOTS)
            op["a_source"] = generator.randrange(4)
            op["a_conjugate"] = generator.randint(0, 1)
            source = generator.choice([0, 1, 1, 1, 2, 3, 4, 5, 6])
            if source in (2, 3) and cycle - written.get((source, op["slot"]), -10) < 4:
                source = 1
            op["b_source"] = source
            op["b_conjugate"] = generator.randint(0, 1)
            op["base"] = generator.choice([0, 1, 1, 2])
            if op["base"] == 1 and chain[op["accumulator"]] > 6:
                op["base"] = 0
            op["addend_source"] = generator.randint(0, 1)
            op["addend_conjugate"] = generator.randint(0, 1)
            op["addend_from_bus"] = generator.randint(0, 1)
            op["scalar_exponent"] = generator.randint(-12, 12) & 0x3ff
            exponent = signed(op["scalar_exponent"], 10)
            if op["addend_from_bus"]:
                op["addend_shift"] = generator.randint(max(0, -exponent), min(26, 26 - exponent))
            else:
                op["addend_shift"] = generator.randint(0, 26)
            op["negate"] = generator.randint(0, 1)
            op["accumulate"] = generator.randint(0, 1)
            op["writeback"] = generator.randint(0, 1)
            op["shift"] = generator.choice([generator.randint(-64, 63), generator.randint(0, 40), 14, 16])
            op["shift"] &= 0x7f
            op["shift_from_bus"] = generator.randint(0, 1)
            op["destination"] = generator.randrange(3)
            op["words"] = random_element(generator) | (random_element(generator) << 32)
            op["grams"] = random_element(generator) | (random_element(generator) << 32)
            op["element_bus"] = random_element(generator)
            op["scalar_mantissa"] = random_element(generator) & 0xffff
            op["scalar_one"] = generator.randint(0, 1)
            v, result = (0, 0), 0
            if op["enable"]:
                v, result = lane.run(op)
                if op["accumulate"]:
                    chain[op["accumulator"]] = chain[op["accumulator"]] + 1 if op["base"] == 1 else 0
                if op["writeback"] and op["destination"] < 2:
                    written[(3 if op["destination"] == 0 else 2, op["slot"])] = cycle
            fields = " ".join(f"{op[field]:x}" for field in FIELDS)
            extra = " ".join(f"{op[field]:x}" for field in EXTRA)
            output.write(f"{fields} {v[0] & MASK44:x} {v[1] & MASK44:x} {result:x} {extra}\n")


if __name__ == "__main__":
    main()

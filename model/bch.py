#!/usr/bin/env python3
"""Bit-exact model of the inline ECC code: a binary BCH code over GF(2^9),
shortened to 274 bits, with an overall parity bit.

    python3 model/bch.py --vectors N --seed S OUT
"""

import argparse
import random
import sys

FIELD_POLY = 0x211
FIELD_ORDER = 511
DATA_BITS = 256
CHECK_BITS = 18
CODE_BITS = DATA_BITS + CHECK_BITS
SLOT_BITS = CHECK_BITS + 1

STATUS_CLEAN = 0
STATUS_CORRECTED = 1
STATUS_UNCORRECTABLE = 2

# field tables
EXP = [0] * (2 * FIELD_ORDER)
LOG = [0] * (FIELD_ORDER + 1)
_value = 1
for _power in range(FIELD_ORDER):
    EXP[_power] = _value
    LOG[_value] = _power
    _value <<= 1
    if _value & 0x200:
        _value ^= FIELD_POLY
for _power in range(FIELD_ORDER, 2 * FIELD_ORDER):
    EXP[_power] = EXP[_power - FIELD_ORDER]


def gf_mul(a, b):
    if a == 0 or b == 0:
        return 0
    return EXP[LOG[a] + LOG[b]]


def gf_div(a, b):
    if b == 0:
        raise ZeroDivisionError("division by zero in GF(2^9)")
    if a == 0:
        return 0
    return EXP[(LOG[a] - LOG[b]) % FIELD_ORDER]


def alpha(power):
    return EXP[power % FIELD_ORDER]


def parity(value):
    return bin(value).count("1") & 1


def minimal_polynomial(power):
    """Binary minimal polynomial of alpha^power, bit i holding the coefficient of x^i."""
    coset = []
    member = power % FIELD_ORDER
    while member not in coset:
        coset.append(member)
        member = (member * 2) % FIELD_ORDER
    coefficients = [1]
    for member in coset:
        root = alpha(member)
        product = [0] * (len(coefficients) + 1)
        for index, coefficient in enumerate(coefficients):
            product[index + 1] ^= coefficient
            product[index] ^= gf_mul(coefficient, root)
        coefficients = product
    polynomial = 0
    for index, coefficient in enumerate(coefficients):
        if coefficient not in (0, 1):
            raise ValueError("minimal polynomial is not binary")
        polynomial |= coefficient << index
    return polynomial


def carryless_multiply(a, b):
    product = 0
    while b:
        if b & 1:
            product ^= a
        a <<= 1
        b >>= 1
    return product


def polynomial_remainder(dividend, divisor):
    degree = divisor.bit_length() - 1
    while dividend.bit_length() - 1 >= degree:
        dividend ^= divisor << (dividend.bit_length() - 1 - degree)
    return dividend


M1 = minimal_polynomial(1)
M3 = minimal_polynomial(3)
GENERATOR = carryless_multiply(M1, M3)
assert M1 == FIELD_POLY
assert GENERATOR.bit_length() - 1 == CHECK_BITS


def encode(data):
    """Return check[18:0] of a 256-bit data word."""
    remainder = polynomial_remainder(data << CHECK_BITS, GENERATOR)
    return remainder | (parity(data) ^ parity(remainder)) << CHECK_BITS


def syndrome(data, check):
    """Return (S1, S3, q) of 256 data bits and 19 received check bits."""
    received = (check & ((1 << CHECK_BITS) - 1)) | (data << CHECK_BITS)
    s1 = 0
    s3 = 0
    position = 0
    while received:
        if received & 1:
            s1 ^= alpha(position)
            s3 ^= alpha(3 * position)
        received >>= 1
        position += 1
    return s1, s3, parity(data) ^ parity(check & ((1 << SLOT_BITS) - 1))


def locator(s1, s3):
    """Error locator of a nonzero syndrome, lowest coefficient first, or None
    when no locator of degree 1 or 2 fits (S1 zero)."""
    if s1 == 0:
        return None
    cube = gf_mul(s1, gf_mul(s1, s1))
    second = gf_div(s3 ^ cube, s1)
    if second == 0:
        return [1, s1]
    return [1, s1, second]


def evaluate(polynomial, point):
    value = 0
    for coefficient in reversed(polynomial):
        value = gf_mul(value, point) ^ coefficient
    return value


def classify(data, check):
    """Decode and also name the case, for the vector generator."""
    s1, s3, q = syndrome(data, check)
    reported = (q << 18) | (s3 << 9) | s1
    if s1 == 0 and s3 == 0:
        if q == 0:
            return data, STATUS_CLEAN, reported, "clean"
        return data, STATUS_CORRECTED, reported, "parity bit"
    polynomial = locator(s1, s3)
    if polynomial is None:
        return data, STATUS_UNCORRECTABLE, reported, "no locator"
    degree = len(polynomial) - 1
    # A single error with q = 0 is one bit plus the parity bit, two errors in all.
    if degree == 2 and q == 1:
        return data, STATUS_UNCORRECTABLE, reported, "degree against parity"
    roots = [p for p in range(CODE_BITS) if evaluate(polynomial, alpha(-p)) == 0]
    if len(roots) != degree:
        return data, STATUS_UNCORRECTABLE, reported, "roots outside"
    corrected = data
    for position in roots:
        if position >= CHECK_BITS:
            corrected ^= 1 << (position - CHECK_BITS)
    return corrected, STATUS_CORRECTED, reported, "locator degree %d" % degree


def decode(data, check):
    """Return (corrected data, status, syndrome {q, S3, S1}). An uncorrectable
    word is returned as received."""
    corrected, status, reported, _ = classify(data, check)
    return corrected, status, reported


# vectors

def flip(data, check, positions):
    """Invert codeword positions, 274 standing for the parity bit check[18]."""
    for position in positions:
        if position >= CHECK_BITS and position < CODE_BITS:
            data ^= 1 << (position - CHECK_BITS)
        elif position == CODE_BITS:
            check ^= 1 << CHECK_BITS
        else:
            check ^= 1 << position
    return data, check


def format_vector(data, check, label):
    corrected, status, reported, case = classify(data, check)
    return "%064x %05x %064x %x %05x %05x // %s: %s" % (
        data, check, corrected, status, reported, encode(data), label, case)


def word_with_errors(rng, data, count, low=0, high=CODE_BITS):
    positions = rng.sample(range(low, high + 1), count)
    received, check = flip(data, encode(data), positions)
    return received, check, positions


def pattern_for_syndrome(s1, s3):
    """Some set of code positions whose S1 and S3 are the ones given."""
    basis = {}
    for position in range(CODE_BITS):
        vector = alpha(position) | alpha(3 * position) << 9
        combination = 1 << position
        while vector:
            top = vector.bit_length() - 1
            if top not in basis:
                basis[top] = (vector, combination)
                break
            vector ^= basis[top][0]
            combination ^= basis[top][1]
    target = s1 | s3 << 9
    pattern = 0
    while target:
        top = target.bit_length() - 1
        target ^= basis[top][0]
        pattern ^= basis[top][1]
    return [position for position in range(CODE_BITS) if pattern >> position & 1]


def generate(count, seed):
    rng = random.Random(seed)
    ones = (1 << DATA_BITS) - 1
    lines = []

    def add(data, check, label):
        lines.append(format_vector(data, check, label))

    # special words
    add(0, encode(0), "zero")
    add(ones, encode(ones), "ones")
    add(0, 1 << CHECK_BITS, "zero, position 274")
    add(ones, encode(ones) ^ (1 << CHECK_BITS), "ones, position 274")
    for data in (0, ones):
        name = "zero" if data == 0 else "ones"
        for positions in ([18], [273], [0], [17], [0, 273], [17, 18], [0, 274],
                          [273, 274], [0, 1], [272, 273], [0, 17, 274], [18, 19, 20]):
            received, check = flip(data, encode(data), positions)
            add(received, check, "%s, positions %s" % (name, positions))
    add(0, (1 << SLOT_BITS) - 1, "zero data, slot all ones")
    add(ones, 0, "ones data, slot all zero")
    add(ones, (1 << SLOT_BITS) - 1, "all ones")
    add(0x5555555555555555555555555555555555555555555555555555555555555555,
        encode(0x5555555555555555555555555555555555555555555555555555555555555555),
        "alternating")

    # every single error position, the parity bit included
    for position in range(CODE_BITS + 1):
        data = rng.getrandbits(DATA_BITS)
        received, check = flip(data, encode(data), [position])
        add(received, check, "position %d" % position)

    # random categories, the rare uncorrectable ones built from a chosen syndrome
    wanted = ["clean", "data 2", "check 2", "mixed 2", "3 bits", "many bits",
              "garbage", "roots outside", "degree against parity", "no locator",
              "single outside"]
    turn = 0
    while len(lines) < count:
        category = wanted[turn % len(wanted)]
        turn += 1
        data = rng.getrandbits(DATA_BITS)
        if category == "clean":
            add(data, encode(data), "clean")
        elif category == "data 2":
            received, check, positions = word_with_errors(rng, data, 2, CHECK_BITS, CODE_BITS - 1)
            add(received, check, "positions %s" % sorted(positions))
        elif category == "check 2":
            if rng.random() < 0.2:
                positions = [rng.randrange(CHECK_BITS), CODE_BITS]
            else:
                positions = rng.sample(range(CHECK_BITS), 2)
            received, check = flip(data, encode(data), positions)
            add(received, check, "positions %s" % sorted(positions))
        elif category == "mixed 2":
            positions = [rng.randrange(CHECK_BITS), rng.randrange(CHECK_BITS, CODE_BITS + 1)]
            received, check = flip(data, encode(data), positions)
            add(received, check, "positions %s" % positions)
        elif category == "3 bits":
            received, check, positions = word_with_errors(rng, data, 3)
            add(received, check, "positions %s" % sorted(positions))
        elif category == "many bits":
            received, check, positions = word_with_errors(rng, data, rng.randrange(4, 9))
            add(received, check, "positions %s" % sorted(positions))
        elif category == "single outside":
            # the syndrome of one error past the shortened code, in either parity
            outside = rng.randrange(CODE_BITS, FIELD_ORDER)
            positions = pattern_for_syndrome(alpha(outside), alpha(3 * outside))
            if rng.random() < 0.5:
                positions.append(CODE_BITS)
            received, check = flip(data, encode(data), positions)
            add(received, check, "as position %d" % outside)
        elif category == "garbage":
            add(data, rng.getrandbits(SLOT_BITS), "random slot")
        elif category == "roots outside":
            # two errors, one or both of them past the shortened code
            inside = rng.randrange(CODE_BITS) if rng.random() < 0.7 else rng.randrange(CODE_BITS, FIELD_ORDER)
            outside = rng.randrange(CODE_BITS, FIELD_ORDER)
            if inside == outside:
                continue
            positions = pattern_for_syndrome(alpha(inside) ^ alpha(outside),
                                             alpha(3 * inside) ^ alpha(3 * outside))
            if len(positions) % 2:
                positions.append(CODE_BITS)
            received, check = flip(data, encode(data), positions)
            add(received, check, "as positions %d and %d" % (inside, outside))
        elif category == "degree against parity":
            received, check, positions = word_with_errors(rng, data, 2, 0, CODE_BITS - 1)
            received, check = flip(received, check, [CODE_BITS])
            positions.append(CODE_BITS)
            add(received, check, "positions %s" % sorted(positions))
        elif category == "no locator":
            s3 = rng.randrange(1, FIELD_ORDER + 1)
            positions = pattern_for_syndrome(0, s3)
            if rng.random() < 0.5:
                positions.append(CODE_BITS)
            received, check = flip(data, encode(data), positions)
            add(received, check, "S1 = 0, S3 = %03x" % s3)
        else:
            raise ValueError("unknown category " + category)
    return lines[:count]


def main():
    parser = argparse.ArgumentParser(description="BCH code model and test vectors")
    parser.add_argument("--vectors", type=int, required=True, metavar="N",
                        help="number of vectors to write")
    parser.add_argument("--seed", type=int, default=1, metavar="S")
    parser.add_argument("out", metavar="OUT")
    arguments = parser.parse_args()
    if arguments.vectors < 1:
        parser.error("--vectors must be at least 1")
    lines = generate(arguments.vectors, arguments.seed)
    command = "python3 model/bch.py --vectors %d --seed %d %s" % (
        arguments.vectors, arguments.seed, arguments.out)
    with open(arguments.out, "w") as handle:
        handle.write("// generated by %s\n" % command)
        handle.write("// received data, received check, expected data, status, "
                     "syndrome {q, S3, S1}, encoder check of the received data\n")
        for line in lines:
            handle.write(line + "\n")
    return 0


if __name__ == "__main__":
    sys.exit(main())

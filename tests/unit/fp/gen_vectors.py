#!/usr/bin/env python3
# ============================================================================
# gen_vectors.py : FP operator test vectors from the reference model
# ============================================================================
"""Write one vector file per FP operator, expected values from model/asu_fp.py.

Each line holds the operands and the expected result in hexadecimal, in the
order that tests/unit/fp/asu_fp_tb.sv reads them. Directed corner cases come
first, then the random vectors.
"""

import argparse
import os
import random
import sys

ROOT = os.path.abspath(os.path.join(os.path.dirname(__file__), "..", "..", ".."))
sys.path.insert(0, os.path.join(ROOT, "model"))

import asu_fp  # noqa: E402

MASK32 = 0xFFFFFFFF
MASK44 = (1 << 44) - 1
LARGEST = 0x7F7FFFFF


# ----------------------------------------------------------------------------
# Word construction
# ----------------------------------------------------------------------------

def word(sign, exponent, fraction):
    return ((sign & 1) << 31) | ((exponent & 0xFF) << 23) | (fraction & 0x7FFFFF)


def fields(w):
    return (w >> 31) & 1, (w >> 23) & 0xFF, w & 0x7FFFFF


SPECIAL_WORDS = [
    0x00000000, 0x80000000, 0x00000001, 0x807FFFFF, 0x00400000,
    0x00800000, 0x80800000, 0x00800001, 0x00FFFFFF, 0x01000000,
    0x3F800000, 0xBF800000, 0x3F800001, 0x3F7FFFFF, 0x3FFFFFFF,
    0x40000000, 0x3F000000, 0x3FC00000, 0x7F000000, 0x7F7FFFFF,
    0xFF7FFFFF, 0x7F800000, 0xFF800000, 0x7FFFFFFF, 0xFFFFFFFF,
    0x7FC00000, 0x7F7FFFFE, 0x42FC0000, 0x3FB8AA3B,
]


def random_fraction(rng):
    choice = rng.random()
    if choice < 0.70:
        return rng.getrandbits(23)
    if choice < 0.80:
        return rng.choice([0, 1, 0x7FFFFF, 0x400000, 0x7FFFFE, 0x000002])
    if choice < 0.90:
        # few significant fraction bits
        return rng.getrandbits(23) & ~((1 << rng.randrange(23)) - 1) & 0x7FFFFF
    return rng.getrandbits(23) | ((1 << rng.randrange(23)) - 1)


def random_word(rng):
    choice = rng.random()
    if choice < 0.35:
        return rng.getrandbits(32)
    if choice < 0.70:
        return word(rng.getrandbits(1), rng.randrange(96, 160), random_fraction(rng))
    if choice < 0.85:
        exponent = rng.choice([0, 1, 2, 3, 126, 127, 128, 252, 253, 254, 255])
        return word(rng.getrandbits(1), exponent, random_fraction(rng))
    if choice < 0.95:
        return word(rng.getrandbits(1), rng.randrange(256), random_fraction(rng))
    return rng.choice(SPECIAL_WORDS) ^ (rng.getrandbits(1) << 31)


# ----------------------------------------------------------------------------
# Adder
# ----------------------------------------------------------------------------

def add_directed():
    cases = []
    for a in SPECIAL_WORDS:
        for b in SPECIAL_WORDS:
            cases.append((a, b))

    # ties to even and carries into the exponent
    for exponent in (1, 2, 24, 25, 100, 127, 200, 253, 254, 255):
        for fraction in (0, 1, 2, 3, 0x7FFFFE, 0x7FFFFF, 0x2AAAAA):
            a = word(0, exponent, fraction)
            for shift in (23, 24, 25, 26):
                if exponent - shift >= 1:
                    for low in (0, 1, 0x400000, 0x7FFFFF):
                        b = word(0, exponent - shift, low)
                        cases.append((a, b))
                        cases.append((a, b | 0x80000000))
                        cases.append((a | 0x80000000, b))

    # cancellation, exact zero and flushed tiny differences
    for a in (0x3F800000, 0x00800001, 0x00800000, 0x00FFFFFF, 0x01000001, 0x7F7FFFFF, 0x7FFFFFFF, 0x12345678):
        for offset in range(-3, 4):
            b = (a + offset) & 0x7FFFFFFF
            cases.append((a, b | 0x80000000))
            cases.append((a | 0x80000000, b))
            cases.append((b | 0x80000000, a))

    # large alignment shifts
    for difference in list(range(20, 40)) + [60, 100, 127, 200, 253, 254]:
        for exponent in (254, 255, 200):
            if exponent - difference >= 1:
                a = word(0, exponent, 0)
                b = word(1, exponent - difference, 0x7FFFFF)
                cases.append((a, b))
                cases.append((b, a))
                cases.append((a ^ 0x80000000, b ^ 0x80000000))
    return cases


def add_random(rng):
    a = random_word(rng)
    choice = rng.random()
    if choice < 0.30:
        return a, random_word(rng)
    sign_a, exponent_a, fraction_a = fields(a)
    if choice < 0.75:
        # near exponents, either sign
        delta = rng.choice([0, 0, 1, 1, -1, 2, -2, 3]) if rng.random() < 0.6 else rng.randrange(-30, 31)
        exponent_b = min(max(exponent_a + delta, 0), 255)
        return a, word(rng.getrandbits(1), exponent_b, random_fraction(rng))
    if choice < 0.90:
        # near cancellation
        b = (a & 0x7FFFFFFF) + rng.randrange(-40, 41)
        b = min(max(b, 0), 0x7FFFFFFF)
        return a, b | ((sign_a ^ 1) << 31)
    # exact ties
    shift = rng.choice([24, 25, 26])
    exponent_b = exponent_a - shift
    if exponent_b < 1:
        return a, random_word(rng)
    low = 0 if shift == 24 else rng.getrandbits(23) & ~((1 << (shift - 24)) - 1)
    return a, word(rng.getrandbits(1), exponent_b, low)


# ----------------------------------------------------------------------------
# Multiplier
# ----------------------------------------------------------------------------

def mul_directed():
    cases = []
    for a in SPECIAL_WORDS:
        for b in SPECIAL_WORDS:
            cases.append((a, b))

    # flush and saturation edges: exponent sums near 127 and 381
    for total in list(range(120, 134)) + list(range(374, 388)):
        for fraction_a in (0, 1, 0x7FFFFF, 0x3504F3, 0x400000):
            for fraction_b in (0, 0x7FFFFF, 0x3504F3, 0x3504F4):
                exponent_a = min(255, max(1, total // 2))
                exponent_b = total - exponent_a
                if 1 <= exponent_b <= 255:
                    cases.append((word(0, exponent_a, fraction_a), word(1, exponent_b, fraction_b)))

    # ties with the multiplier 1.5
    for significand in (0x800001, 0x800003, 0x9ABCDF, 0xAAAAAB, 0xAAAAA9, 0xAAAAAE, 0xC00002, 0xFFFFFE, 0xD55556):
        a = word(0, 127, significand & 0x7FFFFF)
        cases.append((a, 0x3FC00000))
        cases.append((a, 0xBFC00000))

    # rounding into the next binade
    cases.append((0x3FFFFFFF, 0x3F800001))
    cases.append((0x3F7FFFFF, 0x3F800001))
    cases.append((0x007FFFFF, 0x3F800001))
    cases.append((0x3F7FFFFF, 0x00800001))
    cases.append((0x3F7FFFFF, 0x00800000))
    cases.append((0x3F800001, 0x007FFFFF))
    return cases


def mul_random(rng):
    a = random_word(rng)
    choice = rng.random()
    if choice < 0.50:
        return a, random_word(rng)
    _, exponent_a, _ = fields(a)
    if choice < 0.80:
        # exponent sum near flush or saturation
        target = rng.choice([127, 128, 126, 381, 380, 382]) + rng.randrange(-2, 3)
        exponent_b = min(max(target - exponent_a, 1), 255)
        return a, word(rng.getrandbits(1), exponent_b, random_fraction(rng))
    # ties: 1.5 times an odd significand, or 2 mod 4 above 2^25 / 3
    significand = (1 << 23) | rng.getrandbits(23)
    if significand < 0xAAAAAB:
        significand |= 1
    else:
        significand = (significand & ~3) | 2
    return word(rng.getrandbits(1), exponent_a, significand & 0x7FFFFF), word(rng.getrandbits(1), rng.randrange(1, 256), 0x400000)


# ----------------------------------------------------------------------------
# E4M3 product
# ----------------------------------------------------------------------------

def mul_e4m3_directed():
    cases = []
    for element in range(256):
        for a in SPECIAL_WORDS + [0x3FFFFFFF, 0x3FAAAAAB, 0x3FD55555, 0x0B000000, 0x0A800000, 0x0AFFFFFF, 0x7A000000, 0x7E800000]:
            cases.append((a, element))
    return cases


def mul_e4m3_random(rng):
    a = random_word(rng)
    if rng.random() < 0.2:
        # flush and saturation edges: exp_a + E - 10 near 1 and 254
        sign, _, fraction = fields(a)
        a = word(sign, rng.choice(list(range(1, 14)) + list(range(248, 256))), fraction)
    return a, rng.getrandbits(8)


# ----------------------------------------------------------------------------
# Divider
# ----------------------------------------------------------------------------

NEAR_ONE_AND_TWO = [
    0x3F800000, 0x3F800001, 0x3F800002, 0x3F7FFFFF, 0x3F7FFFFE,
    0x3FFFFFFF, 0x3FFFFFFE, 0x40000000, 0x40000001, 0x3FC00000,
]


def div_directed():
    cases = []
    for a in SPECIAL_WORDS:
        for b in SPECIAL_WORDS:
            cases.append((a, b))
    for b in NEAR_ONE_AND_TWO:
        for a in SPECIAL_WORDS + NEAR_ONE_AND_TWO:
            cases.append((a, b))
            cases.append((a ^ 0x80000000, b))
    for total in list(range(-3, 4)):
        # quotient exponent near flush and saturation
        cases.append((word(0, 1 + total + 3, 0x123456), word(0, 130, 0x7FFFFF)))
        cases.append((word(0, 254, 0x7FFFFF), word(0, 1 + total + 3, 0)))
        cases.append((word(1, 255, 0x7FFFFF), word(0, 128 + total, 0x000001)))
    return cases


def div_random(rng):
    a = random_word(rng)
    choice = rng.random()
    if choice < 0.50:
        return a, random_word(rng)
    if choice < 0.75:
        # divisors near 1 and 2
        b = rng.choice(NEAR_ONE_AND_TWO) + rng.randrange(-64, 65)
        return a, (b & 0x7FFFFFFF) | (rng.getrandbits(1) << 31)
    if choice < 0.90:
        # significands close to each other
        b = (a & 0x7FFFFFFF) + rng.randrange(-4, 5)
        b = (b & 0x7FFFFF) | (rng.randrange(1, 256) << 23)
        return a, b | (rng.getrandbits(1) << 31)
    # quotient exponent near flush or saturation
    _, exponent_a, _ = fields(a)
    offset = rng.choice([126, 127, 128, -127, -128, -129])
    exponent_b = min(max(exponent_a + offset, 1), 255)
    return a, word(rng.getrandbits(1), exponent_b, random_fraction(rng))


# ----------------------------------------------------------------------------
# Exponential
# ----------------------------------------------------------------------------

def exp_directed():
    cases = list(SPECIAL_WORDS)

    # arguments around the 126 cut-off of the scaled value
    cutoff = 0x42AEAC4F
    for offset in range(-300, 301):
        cases.append((cutoff + offset) | 0x80000000)
        cases.append(cutoff + offset)

    # scaled values near integers and near 2^-16
    for n in list(range(1, 127)):
        base = _inverse_scale(n)
        for offset in range(-2, 3):
            cases.append((base + offset) | 0x80000000)
    for exponent in range(96, 120):
        for fraction in (0, 1, 0x7FFFFF, 0x38AA3B):
            cases.append(word(1, exponent, fraction))
    return cases


def _inverse_scale(target):
    """Largest |x| word whose scaled value is below the integer target."""
    low, high = 0, 0x7F7FFFFF
    target_word = asu_fp.fp_round(0, target, 1, 0)
    while high - low > 1:
        middle = (low + high) // 2
        if asu_fp.fp_mul(middle, asu_fp.LOG2E) < target_word:
            low = middle
        else:
            high = middle
    return low


def exp_random(rng):
    choice = rng.random()
    if choice < 0.25:
        return rng.getrandbits(32)
    if choice < 0.85:
        # arguments from 2^-24 to 128
        return word(rng.choice([1, 1, 0]), rng.randrange(103, 134), random_fraction(rng))
    if choice < 0.95:
        return word(rng.getrandbits(1), rng.randrange(126, 134), random_fraction(rng))
    return random_word(rng)


# ----------------------------------------------------------------------------
# Score sum conversion
# ----------------------------------------------------------------------------

def from_sum_directed():
    values = [0, 1, -1, 2, -2, 3, -3, (1 << 43) - 1, -(1 << 43), -(1 << 43) + 1, (1 << 43) - 2]
    for k in range(44):
        for delta in (-3, -1, 0, 1, 3):
            values.append((1 << k) + delta)
            values.append(-((1 << k) + delta))
    # ties and carries at 25 and more significant bits
    for k in range(24, 43):
        values.append((1 << k) + (1 << (k - 24)))
        values.append((1 << k) + 3 * (1 << (k - 24)))
        values.append((1 << (k + 1)) - 1)
        values.append(-((1 << (k + 1)) - (1 << (k - 24))))
        values.append((1 << k) + (1 << (k - 24)) + 1)
    return [v for v in values if -(1 << 43) <= v < (1 << 43)]


def from_sum_random(rng):
    length = rng.randrange(0, 45)
    if length == 44:
        return rng.randrange(-(1 << 43), 1 << 43)
    magnitude = rng.getrandbits(length) | (1 << length >> 1) if length else 0
    if rng.random() < 0.2 and length > 24:
        # exact ties below the rounding position
        cut = length - 25
        magnitude = (magnitude >> (cut + 1) << (cut + 1)) | (1 << cut)
    value = -magnitude if rng.getrandbits(1) else magnitude
    return max(min(value, (1 << 43) - 1), -(1 << 43))


# ----------------------------------------------------------------------------
# BF16 rounding
# ----------------------------------------------------------------------------

def bf16_directed():
    cases = list(SPECIAL_WORDS)
    for high in (0x3F80, 0x3F81, 0x3FFF, 0x7F7F, 0x7F7E, 0x7F00, 0x7FFF, 0x0080, 0x0000, 0x7F80, 0x007F):
        for low in (0x0000, 0x0001, 0x7FFF, 0x8000, 0x8001, 0xFFFF):
            cases.append((high << 16) | low)
            cases.append(((high | 0x8000) << 16) | low)
    return cases


def bf16_random(rng):
    w = random_word(rng)
    if rng.random() < 0.2:
        w = (w & 0xFFFF0000) | rng.choice([0x8000, 0x7FFF, 0x8001, 0xFFFF, 0x0000])
    return w


# ----------------------------------------------------------------------------
# Comparison
# ----------------------------------------------------------------------------

def greater_directed():
    words = SPECIAL_WORDS + [0x00000001, 0x80000001, 0x00000002, 0x80000002]
    return [(a, b) for a in words for b in words]


def greater_random(rng):
    a = random_word(rng)
    choice = rng.random()
    if choice < 0.4:
        return a, random_word(rng)
    if choice < 0.6:
        return a, a ^ (rng.getrandbits(1) << 31)
    b = (a & 0x7FFFFFFF) + rng.randrange(-3, 4)
    return a, (b & 0x7FFFFFFF) | (rng.getrandbits(1) << 31)


# ----------------------------------------------------------------------------
# Files
# ----------------------------------------------------------------------------

def write(path, rows):
    with open(path, "w", encoding="ascii") as handle:
        for row in rows:
            handle.write(" ".join(row) + "\n")
    return len(rows)


def hex32(value):
    return "%08x" % (value & MASK32)


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--out", default=os.path.join(ROOT, "build", "fp", "vectors"))
    parser.add_argument("--count", type=int, default=200000, help="random vectors per operator")
    parser.add_argument("--seed", type=int, default=1)
    options = parser.parse_args()
    os.makedirs(options.out, exist_ok=True)
    rng = random.Random(options.seed)
    count = options.count
    totals = {}

    pairs = add_directed() + [add_random(rng) for _ in range(count)]
    totals["asu_fp_add"] = write(os.path.join(options.out, "asu_fp_add.hex"),
                                 [(hex32(a), hex32(b), hex32(asu_fp.fp_add(a, b))) for a, b in pairs])

    pairs = mul_directed() + [mul_random(rng) for _ in range(count)]
    totals["asu_fp_mul"] = write(os.path.join(options.out, "asu_fp_mul.hex"),
                                 [(hex32(a), hex32(b), hex32(asu_fp.fp_mul(a, b))) for a, b in pairs])

    pairs = mul_e4m3_directed() + [mul_e4m3_random(rng) for _ in range(count)]
    totals["asu_fp_mul_e4m3"] = write(
        os.path.join(options.out, "asu_fp_mul_e4m3.hex"),
        [(hex32(a), "%02x" % e, hex32(asu_fp.fp_mul(a, asu_fp.e4m3_to_fp32(e)))) for a, e in pairs])

    pairs = div_directed() + [div_random(rng) for _ in range(count)]
    totals["asu_fp_div"] = write(os.path.join(options.out, "asu_fp_div.hex"),
                                 [(hex32(a), hex32(b), hex32(asu_fp.fp_div(a, b))) for a, b in pairs])

    values = exp_directed() + [exp_random(rng) for _ in range(count)]
    totals["asu_fp_exp"] = write(os.path.join(options.out, "asu_fp_exp.hex"),
                                 [(hex32(x), hex32(asu_fp.fp_exp(x))) for x in values])

    values = from_sum_directed() + [from_sum_random(rng) for _ in range(count)]
    totals["asu_fp_from_sum"] = write(os.path.join(options.out, "asu_fp_from_sum.hex"),
                                      [("%011x" % (s & MASK44), hex32(asu_fp.fp_from_sum(s))) for s in values])

    values = bf16_directed() + [bf16_random(rng) for _ in range(count)]
    totals["asu_fp_to_bf16"] = write(os.path.join(options.out, "asu_fp_to_bf16.hex"),
                                     [(hex32(w), "%04x" % asu_fp.fp32_to_bf16(w)) for w in values])

    pairs = greater_directed() + [greater_random(rng) for _ in range(count)]
    totals["asu_fp_greater"] = write(os.path.join(options.out, "asu_fp_greater.hex"),
                                     [(hex32(a), hex32(b), "%x" % int(asu_fp.fp_greater(a, b))) for a, b in pairs])

    rows = []
    for e in range(256):
        sign, significand, exponent = asu_fp.e4m3_decode(e)
        rows.append(("%02x" % e, "%x" % sign, "%x" % significand, "%x" % exponent))
    totals["asu_e4m3_decode"] = write(os.path.join(options.out, "asu_e4m3_decode.hex"), rows)

    for name, total in totals.items():
        print("%-18s %7d vectors" % (name, total))


if __name__ == "__main__":
    main()

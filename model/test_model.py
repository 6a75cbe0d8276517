# ============================================================================
# test_model.py : self-checks of the reference model
# ============================================================================

import math
import os
import random
import sys
import unittest

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import asu_fp
from asu_fp import (
    EXP_TABLE,
    bf16_scale_to_fp32,
    check_exp_table,
    e4m3_decode,
    e4m3_to_fp32,
    fp32_to_bf16,
    fp_add,
    fp_div,
    fp_exp,
    fp_from_sum,
    fp_greater,
    fp_max,
    fp_mul,
    fp_sub,
)
import asu_model
from asu_model import Request, beats, header_word, partial, query_words, reference_float, result, valid_rows


# ----------------------------------------------------------------------------
# FP32 operators
# ----------------------------------------------------------------------------

class AddTest(unittest.TestCase):

    def check(self, cases, operator=fp_add):
        for a, b, expected in cases:
            with self.subTest(a=hex(a), b=hex(b)):
                self.assertEqual(hex(operator(a, b)), hex(expected))

    def test_exact(self):
        self.check([
            (0x3F800000, 0x3F800000, 0x40000000),
            (0x40400000, 0xBF800000, 0x40000000),
            (0x80000000, 0xC0400000, 0xC0400000),
        ])

    def test_ties_to_even(self):
        # 1 + 2^-24 and (1 + 2^-23) + 2^-24 are exact halfway cases
        self.check([
            (0x3F800000, 0x33800000, 0x3F800000),
            (0x3F800001, 0x33800000, 0x3F800002),
            (0x3F800000, 0x33800001, 0x3F800001),
            (0x3F800000, 0xB3000000, 0x3F800000),
            (0x3F800000, 0xB3000001, 0x3F7FFFFF),
        ])

    def test_rounding_carry_into_exponent(self):
        self.check([(0x3FFFFFFF, 0x33800000, 0x40000000)])

    def test_zero_sums(self):
        self.check([
            (0x3F800000, 0xBF800000, 0x00000000),
            (0xC0400000, 0x40400000, 0x00000000),
            (0x80000000, 0x80000000, 0x00000000),
            (0x807FFFFF, 0x807FFFFF, 0x00000000),
        ])

    def test_flush(self):
        # a difference of 2^-149 is below 2^-126 and keeps its own sign
        self.check([
            (0x00800001, 0x80800000, 0x00000000),
            (0x00800000, 0x80800001, 0x80000000),
            (0x007FFFFF, 0x3F800000, 0x3F800000),
            (0x3F800000, 0x00800000, 0x3F800000),
        ])

    def test_saturation(self):
        self.check([
            (0x7F7FFFFF, 0x7F7FFFFF, 0x7F7FFFFF),
            (0xFF7FFFFF, 0xFF7FFFFF, 0xFF7FFFFF),
            (0x7F000000, 0x7F000000, 0x7F7FFFFF),
        ])

    def test_exponent_255_inputs(self):
        self.check([
            (0x7F800000, 0x00000000, 0x7F7FFFFF),
            (0x7F800000, 0xFF7FFFFF, 0x73800000),
            (0x7FFFFFFF, 0xFFFFFFFE, 0x74000000),
        ])

    def test_sub(self):
        self.check([
            (0x40400000, 0x3F800000, 0x40000000),
            (0xC0400000, 0xC0400000, 0x00000000),
            (0x00000000, 0x3F800000, 0xBF800000),
        ], operator=fp_sub)


class MulTest(unittest.TestCase):

    def check(self, cases):
        for a, b, expected in cases:
            with self.subTest(a=hex(a), b=hex(b)):
                self.assertEqual(hex(fp_mul(a, b)), hex(expected))

    def test_exact(self):
        self.check([
            (0x3FC00000, 0x3FC00000, 0x40100000),
            (0xC0000000, 0x40400000, 0xC0C00000),
        ])

    def test_ties_to_even(self):
        # 1.5 (1 + 2^-23) and 1.5 (1 + 3 2^-23) end in exactly half an ulp
        self.check([
            (0x3F800001, 0x3FC00000, 0x3FC00002),
            (0x3F800003, 0x3FC00000, 0x3FC00004),
        ])

    def test_rounding_carry_into_exponent(self):
        # 18631 x 1801 = 2^25 - 1, so the product is 2 - 2^-24, a tie that rounds up to 2.0
        self.check([(0x3F918E00, 0x3FE12000, 0x40000000)])

    def test_zero_signs(self):
        self.check([
            (0x80000000, 0x3F800000, 0x80000000),
            (0x80000000, 0x80000000, 0x00000000),
            (0x00000000, 0xC0A00000, 0x80000000),
            (0x80000001, 0x3F800000, 0x80000000),
        ])

    def test_flush(self):
        # the same tie scaled to 2^-126 (1 - 2^-25) rounds up to 2^-126 and is kept
        self.check([
            (0x0D800000, 0x30800000, 0x00000000),
            (0x8D800000, 0x30800000, 0x80000000),
            (0x20118E00, 0x1FE12000, 0x00800000),
            (0x20118E00, 0x1FE11FFF, 0x00000000),
        ])

    def test_saturation(self):
        self.check([
            (0x7F000000, 0x40000000, 0x7F7FFFFF),
            (0xFF000000, 0x40000000, 0xFF7FFFFF),
            (0x5F118E00, 0x5FE12000, 0x7F7FFFFF),
        ])

    def test_exponent_255_inputs(self):
        self.check([
            (0x7F800000, 0x3F000000, 0x7F000000),
            (0x7FFFFFFF, 0x3F000000, 0x7F7FFFFF),
            (0xFF800000, 0x00800000, 0xC0800000),
        ])


class DivTest(unittest.TestCase):

    def check(self, cases):
        for a, b, expected in cases:
            with self.subTest(a=hex(a), b=hex(b)):
                self.assertEqual(hex(fp_div(a, b)), hex(expected))

    def test_rounding(self):
        self.check([
            (0x3F800000, 0x40400000, 0x3EAAAAAB),
            (0x40000000, 0x40400000, 0x3F2AAAAB),
            (0x40C00000, 0x40400000, 0x40000000),
            (0xBF800000, 0x40400000, 0xBEAAAAAB),
        ])

    def test_divisor_near_one_and_two(self):
        self.check([
            (0x3F800000, 0x3F800001, 0x3F7FFFFE),
            (0x3F800000, 0x3FFFFFFF, 0x3F000001),
            (0x3F800001, 0x3F800001, 0x3F800000),
        ])

    def test_zero_flush_saturation(self):
        self.check([
            (0x00000000, 0xC0400000, 0x80000000),
            (0x03800000, 0x44800000, 0x00000000),
            (0x7F000000, 0x3F000000, 0x7F7FFFFF),
            (0x3F800000, 0x7F800000, 0x00000000),
            (0x7F800000, 0x7F800000, 0x3F800000),
        ])

    def test_zero_divisor_choice(self):
        # outside the design's use, where l is at least 1
        self.check([
            (0x3F800000, 0x00000000, 0x7F7FFFFF),
            (0x3F800000, 0x80000000, 0xFF7FFFFF),
        ])


class IeeeCrossTest(unittest.TestCase):
    """Inside the normal range the operators agree with IEEE binary32."""

    def test_random_normal_range(self):
        import struct

        def value(w):
            return struct.unpack("<f", struct.pack("<I", w))[0]

        def word(x):
            return struct.unpack("<I", struct.pack("<f", x))[0]

        rng = random.Random(11)
        operators = ((fp_add, lambda x, y: x + y), (fp_mul, lambda x, y: x * y), (fp_div, lambda x, y: x / y))
        compared = 0
        for operator, reference in operators:
            for _ in range(5000):
                a = rng.getrandbits(1) << 31 | rng.randint(64, 190) << 23 | rng.getrandbits(23)
                b = rng.getrandbits(1) << 31 | rng.randint(64, 190) << 23 | rng.getrandbits(23)
                expected = word(reference(value(a), value(b)))
                if expected & 0x7FFFFFFF == 0 or not 1 <= (expected >> 23) & 0xFF <= 254:
                    continue
                compared += 1
                self.assertEqual(operator(a, b), expected, (operator.__name__, hex(a), hex(b)))
        self.assertGreater(compared, 14000)


# ----------------------------------------------------------------------------
# Comparison
# ----------------------------------------------------------------------------

class GreaterTest(unittest.TestCase):

    def test_order(self):
        cases = [
            (0x3F800000, 0x40000000, True),
            (0x40000000, 0x3F800000, False),
            (0xC0000000, 0xBF800000, True),
            (0xBF800000, 0xC0000000, False),
            (0xFF7FFFFF, 0xBF800000, True),
            (0x7F7FFFFF, 0x7F800000, True),
            (0x3F800000, 0x3F800000, False),
            (0x80000000, 0x00000000, False),
            (0x00000000, 0x80000000, False),
            (0x80000000, 0x00000001, True),
        ]
        for a, b, expected in cases:
            with self.subTest(a=hex(a), b=hex(b)):
                self.assertEqual(fp_greater(a, b), expected)

    def test_max_keeps_earlier_on_tie(self):
        self.assertEqual(fp_max(0x80000000, 0x00000000), 0x80000000)
        self.assertEqual(fp_max(0x00000000, 0x80000000), 0x00000000)
        self.assertEqual(fp_max(0xBF800000, 0x3F800000), 0x3F800000)


# ----------------------------------------------------------------------------
# Exponential
# ----------------------------------------------------------------------------

class ExpTest(unittest.TestCase):

    def test_table_matches_document(self):
        check_exp_table()
        self.assertEqual(len(EXP_TABLE), 65)
        self.assertEqual(EXP_TABLE[0], 0x800000)
        self.assertEqual(EXP_TABLE[32], 0xB504F3)
        self.assertEqual(EXP_TABLE[64], 0x1000000)

    def test_table_check_fails_on_bad_document(self):
        with open(asu_fp.DOC_ARITHMETIC, encoding="utf-8") as handle:
            text = handle.read()
        with self.assertRaises(ValueError):
            check_exp_table(text.replace("b504f3", "b504f4"))
        with self.assertRaises(ValueError):
            check_exp_table(text.replace("1000000", ""))
        with self.assertRaises(ValueError):
            check_exp_table("no table here")

    def test_zero(self):
        self.assertEqual(fp_exp(0x00000000), 0x3F800000)
        self.assertEqual(fp_exp(0x80000000), 0x3F800000)
        self.assertEqual(fp_exp(0x80000001), 0x3F800000)

    def test_hand_worked_minus_one(self):
        # y = 0x3FB8AA3B, Y = 94548, W = -94548, n = -2, f = 36524, i = 35, r = 684
        # G = 0xBAFF5B + floor(0x20949 x 684 / 1024) = 0xBC5B8E, exponent field 125
        self.assertEqual(hex(fp_exp(0xBF800000)), hex(0x3EBC5B8E))

    def test_hand_worked_minus_ln2(self):
        # y rounds to exactly 1.0, so n = -1, i = r = 0 and G = T[0]
        self.assertEqual(hex(fp_exp(0xBF317218)), hex(0x3F000000))

    def test_sign_ignored(self):
        for x in (0x3F800000, 0x40A00000, 0x3C000000):
            self.assertEqual(fp_exp(x), fp_exp(x | 0x80000000))

    def test_large_arguments(self):
        for x in (0xC2C80000, 0xFF7FFFFF, 0x7F800000, 0xFFFFFFFF):
            with self.subTest(x=hex(x)):
                self.assertEqual(fp_exp(x), 0)

    def test_cutoff(self):
        # last word below y = 126 gives exponent field 1, the next one +0
        low, high = 0x42A00000, 0x42C00000
        while high - low > 1:
            middle = (low + high) // 2
            if fp_mul(middle, asu_fp.LOG2E) < asu_fp.EXP_CUTOFF:
                low = middle
            else:
                high = middle
        self.assertEqual(fp_exp(low) >> 23, 1)
        self.assertEqual(fp_exp(high), 0)

    def test_accuracy(self):
        # interpolation, truncation of y and the rounded log2(e) stay under 3.2e-5
        worst = 0.0
        for k in range(4000):
            x = -k * 87.0 / 4000
            word = fp_from_sum(-round(x * (1 << 18)))
            sign, significand, exponent = asu_fp.fp_fields(word)
            argument = math.ldexp(significand, exponent)
            sign, significand, exponent = asu_fp.fp_fields(fp_exp(word))
            worst = max(worst, abs(math.ldexp(significand, exponent) / math.exp(-argument) - 1.0))
        self.assertLess(worst, 3.2e-5)


# ----------------------------------------------------------------------------
# Conversions
# ----------------------------------------------------------------------------

class ConversionTest(unittest.TestCase):

    def test_from_sum(self):
        cases = [
            (0, 0x00000000),
            (1 << 18, 0x3F800000),
            (-(1 << 18), 0xBF800000),
            (1, 0x36800000),
            ((1 << 24) + 1, 0x42800000),
            ((1 << 24) + 3, 0x42800002),
            ((1 << 43) - 1, 0x4C000000),
            (-(1 << 43), 0xCC000000),
        ]
        for s, expected in cases:
            with self.subTest(s=s):
                self.assertEqual(hex(fp_from_sum(s)), hex(expected))

    def test_e4m3_decode(self):
        cases = [
            (0x00, (0, 0, 1)),
            (0x80, (1, 0, 1)),
            (0x01, (0, 1, 1)),
            (0x07, (0, 7, 1)),
            (0x08, (0, 8, 1)),
            (0x38, (0, 8, 7)),
            (0x7E, (0, 14, 15)),
            (0xFE, (1, 14, 15)),
            (0x7F, (0, 0, 1)),
            (0xFF, (1, 0, 1)),
        ]
        for byte, expected in cases:
            with self.subTest(byte=hex(byte)):
                self.assertEqual(e4m3_decode(byte), expected)

    def test_e4m3_to_fp32(self):
        cases = [
            (0x38, 0x3F800000),
            (0xB9, 0xBF900000),
            (0x7E, 0x43E00000),
            (0x01, 0x3B000000),
            (0x00, 0x00000000),
            (0x80, 0x80000000),
            (0x7F, 0x00000000),
            (0xFF, 0x80000000),
        ]
        for byte, expected in cases:
            with self.subTest(byte=hex(byte)):
                self.assertEqual(hex(e4m3_to_fp32(byte)), hex(expected))

    def test_bf16_scale(self):
        cases = [
            (0x3F80, 0x3F800000),
            (0xBE00, 0xBE000000),
            (0x7F7F, 0x7F7F0000),
            (0x7F80, 0x7F7F0000),
            (0xFFC1, 0xFF7F0000),
            (0x0001, 0x00000000),
            (0x8045, 0x80000000),
        ]
        for h, expected in cases:
            with self.subTest(h=hex(h)):
                self.assertEqual(hex(bf16_scale_to_fp32(h)), hex(expected))

    def test_fp32_to_bf16(self):
        cases = [
            (0x3F800000, 0x3F80),
            (0x3F808000, 0x3F80),
            (0x3F818000, 0x3F82),
            (0x3F808001, 0x3F81),
            (0x3FFF8000, 0x4000),
            (0x7F7F8000, 0x7F7F),
            (0xFF7FFFFF, 0xFF7F),
            (0x7F800000, 0x7F7F),
            (0x00000000, 0x0000),
            (0x80000000, 0x8000),
            (0x007FFFFF, 0x0000),
            (0x807FFFFF, 0x8000),
        ]
        for w, expected in cases:
            with self.subTest(w=hex(w)):
                self.assertEqual(hex(fp32_to_bf16(w)), hex(expected))


# ----------------------------------------------------------------------------
# Request generation
# ----------------------------------------------------------------------------

NAN_CODES = (0x7F, 0xFF)


def moderate_element(rng):
    return rng.getrandbits(1) << 7 | rng.randint(4, 8) << 3 | rng.getrandbits(3)


def random_request(rng, hd, nblk, nval, scale, element=moderate_element):
    """Random request whose padded rows hold NaN codes."""
    query = [element(rng) for _ in range(hd)]
    keys = []
    values = []
    for g in range(4):
        valid = (nval - 1 + 4 - g) // 4
        key_blocks = []
        value_blocks = []
        for block in range(nblk):
            key_rows = []
            value_rows = []
            for row in range(16):
                padded = block == nblk - 1 and row >= valid
                if padded:
                    key_rows.append([rng.choice(NAN_CODES) for _ in range(hd)])
                    value_rows.append([rng.choice(NAN_CODES) for _ in range(hd)])
                else:
                    key_rows.append([element(rng) for _ in range(hd)])
                    value_rows.append([element(rng) for _ in range(hd)])
            key_blocks.append(key_rows)
            value_blocks.append(value_rows)
        keys.append(key_blocks)
        values.append(value_blocks)
    return Request(rng.getrandbits(8), rng.randint(0, 7), rng.getrandbits(1), hd, nblk, nval, scale,
                   query, keys, values)


# ----------------------------------------------------------------------------
# Tolerance against the float reference
# ----------------------------------------------------------------------------

EXP_ERROR = 3.2e-5
UNIT = 2.0 ** -24


def bf16_float(h):
    exponent_field = (h >> 7) & 0xFF
    if exponent_field == 0:
        return 0.0
    return (-1.0 if h & 0x8000 else 1.0) * math.ldexp((h & 0x7F) | 0x80, exponent_field - 134)


def row_elements(rows):
    return [bf16_float((row >> (16 * i)) & 0xFFFF) for row in rows for i in range(8)]


def tolerance_report(req, rows, scale=None):
    """Elements of rows outside the stated tolerance of the float reference,
    and the largest ratio of error to bound.

    The bound for element d is 2^-8 |ref_d| + 1.01 (e_w + e_a) B_d, where
    B_d is the sum of w_j |v_jd| over the valid keys, e_w bounds the relative
    error of a normalized weight, 2 (nblk + 1) (3.2e-5 + 2^-24) for the E
    evaluations on its path plus 2^-20 S_max for the score roundings, and
    e_a is 2 (16 nblk + 8) 2^-24 for the FP32 sums. A further absolute
    2^-125 (N max |v| + 32 nblk + 8) covers weights that E returns as +0
    (below 2^-126) and flushed products and sums. scale overrides the
    request's scale in the reference.
    """
    if scale is not None:
        original = req.scale
        req.scale = scale
    try:
        reference = reference_float(req)
        scale_value = asu_model.bf16_value(req.scale)
        query = [asu_model.e4m3_value(q) for q in req.query]
        pairs = asu_model.valid_keys(req)
        scores = [scale_value * math.fsum(q * asu_model.e4m3_value(k) for q, k in zip(query, key))
                  for key, _ in pairs]
    finally:
        if scale is not None:
            req.scale = original
    top = max(scores)
    exponentials = [math.exp(s - top) for s in scores]
    total = math.fsum(exponentials)
    weights = [x / total for x in exponentials]
    score_bound = max(abs(s) for s in scores)
    weight_error = 2 * (req.nblk + 1) * (EXP_ERROR + UNIT) + 2.0 ** -20 * score_bound
    sum_error = 2 * (16 * req.nblk + 8) * UNIT
    largest_value = max(abs(asu_model.e4m3_value(v)) for _, value in pairs for v in value)
    flush_error = 2.0 ** -125 * (len(pairs) * largest_value + 32 * req.nblk + 8)
    misses = []
    worst = 0.0
    for d, (got, expected) in enumerate(zip(row_elements(rows), reference)):
        spread = math.fsum(w * abs(asu_model.e4m3_value(value[d])) for w, (_, value) in zip(weights, pairs))
        bound = 2.0 ** -8 * abs(expected) + 1.01 * (weight_error + sum_error) * spread + flush_error
        worst = max(worst, abs(got - expected) / bound)
        if abs(got - expected) > bound:
            misses.append((d, got, expected, bound))
    return misses, worst


def tolerance_misses(req, rows, scale=None):
    return tolerance_report(req, rows, scale)[0]


# ----------------------------------------------------------------------------
# Request model
# ----------------------------------------------------------------------------

def plain_request(hd=128, nblk=1, nval=64, seed=3):
    return random_request(random.Random(seed), hd, nblk, nval, 0x3E00)


class PacketTest(unittest.TestCase):

    def test_header_word(self):
        req = plain_request(hd=128, nblk=2, nval=5)
        req.id, req.slot, req.gen = 0x5A, 3, 1
        self.assertEqual(hex(header_word(req)), hex(0x3E00000400011B5A))

    def test_query_words(self):
        req = plain_request(hd=64)
        req.query = list(range(64))
        words = query_words(req)
        self.assertEqual(len(words), 8)
        self.assertEqual(hex(words[0]), hex(0x0706050403020100))
        self.assertEqual(hex(words[7]), hex(0x3F3E3D3C3B3A3938))

    def test_valid_rows(self):
        req = plain_request(nval=5)
        self.assertEqual([valid_rows(req, g) for g in range(4)], [2, 1, 1, 1])
        for nval, expected in ((1, [1, 0, 0, 0]), (63, [16, 16, 16, 15]), (64, [16, 16, 16, 16])):
            req.nval = nval
            self.assertEqual([valid_rows(req, g) for g in range(4)], expected)
        for nval in range(1, 65):
            req.nval = nval
            self.assertEqual(sum(valid_rows(req, g) for g in range(4)), nval)

    def test_beats(self):
        req = plain_request(hd=128, nblk=2)
        req.slot, req.gen = 5, 1
        stream = beats(req, 2)
        self.assertEqual(len(stream), 2 * 2 * 16 * 4)
        self.assertEqual(stream[0][0], 0b1_101_0_000)
        self.assertEqual(stream[5][0], 0b1_101_0_101)
        self.assertEqual(stream[8][0], 0b1_101_0_000)
        self.assertEqual(stream[64][0], 0b1_101_1_000)
        self.assertEqual(stream[127][0], 0b1_101_1_111)
        self.assertEqual(stream[128][0], 0b1_101_0_000)
        expected = sum(byte << (8 * e) for e, byte in enumerate(req.keys[2][0][0][32:64]))
        self.assertEqual(stream[1][1], expected)
        expected = sum(byte << (8 * e) for e, byte in enumerate(req.values[2][1][3][96:128]))
        self.assertEqual(stream[128 + 64 + 3 * 4 + 3][1], expected)

    def test_beats_hd64(self):
        req = plain_request(hd=64)
        stream = beats(req, 0)
        self.assertEqual(len(stream), 64)
        self.assertEqual([tag & 0xF for tag, _ in stream[30:34]], [6, 7, 8, 9])


class PartialTest(unittest.TestCase):

    def test_zeroed_key_beat(self):
        req = plain_request(hd=128, nblk=2, seed=7)
        index = 3 * 4 + 1
        zeroed = partial(req, 1, {index})
        self.assertNotEqual(zeroed, partial(req, 1))
        req.keys[1][0][3][32:64] = [0] * 32
        self.assertEqual(zeroed, partial(req, 1))

    def test_zeroed_value_beat(self):
        req = plain_request(hd=64, nblk=2, seed=8)
        index = 2 * 16 * 2 + 16 * 2 + 5 * 2
        zeroed = partial(req, 3, {index})
        self.assertNotEqual(zeroed, partial(req, 3))
        req.values[3][1][5][0:32] = [0] * 32
        self.assertEqual(zeroed, partial(req, 3))

    def test_result_error_flag(self):
        req = plain_request(hd=64, seed=9)
        self.assertFalse(result(req)[1])
        self.assertFalse(result(req, {0: set()})[1])
        self.assertTrue(result(req, {2: {0}})[1])

    def test_padding_contents_ignored(self):
        rng = random.Random(21)
        req = random_request(rng, 128, 2, 5, 0x3E00)
        rows, _ = result(req)
        for g in range(4):
            for row in range(valid_rows(req, g), 16):
                req.keys[g][1][row] = [moderate_element(rng) for _ in range(128)]
                req.values[g][1][row] = [moderate_element(rng) for _ in range(128)]
        self.assertEqual(result(req)[0], rows)

    def test_empty_partition(self):
        req = plain_request(hd=64, nval=1, seed=10)
        m, l, o = partial(req, 3)
        self.assertEqual((m, l), (0xFF7FFFFF, 0))
        self.assertEqual(o, [0] * 64)

    def test_single_key_is_its_value(self):
        # one key gives weight 1.0, so every element is V(v) rounded to BF16
        req = plain_request(hd=64, nval=1, seed=12)
        elements = row_elements(result(req)[0])
        self.assertEqual(elements, [asu_model.e4m3_value(v) for v in req.values[0][0][0]])


def hand_worked_request(nval, key_rows, value_rows):
    """hd = 64, scale 1.0, q = (1.0, 0, ...), NaN in every padded row.

    Bank group 0 gets the listed key and value rows, every other valid row
    holds zero bytes.
    """
    def block(fill):
        return [[fill] * 64 for _ in range(16)]

    keys = [[block(0x7F)] for _ in range(4)]
    values = [[block(0xFF)] for _ in range(4)]
    for g in range(4):
        for row in range((nval - 1 + 4 - g) // 4):
            keys[g][0][row] = [0x00] * 64
            values[g][0][row] = [0x00] * 64
    for row, (key, value) in enumerate(zip(key_rows, value_rows)):
        keys[0][0][row] = [key] + [0x00] * 63
        values[0][0][row] = [value] * 64
    return Request(1, 0, 0, 64, 1, nval, 0x3F80, [0x38] + [0x00] * 63, keys, values)


class HandWorkedRequestTest(unittest.TestCase):
    """Small requests worked by hand from the FP32 rules."""

    def request(self):
        return hand_worked_request(5, [0x38, 0x00], [0x38, 0x40])

    def test_partials(self):
        # s = 1.0 and +0, p = 1.0 and E(-1) = 0x3EBC5B8E
        # l = 1.0 + 0x3EBC5B8E, a tie rounded up to 0x3FAF16E4
        # o_d = add(1.0, 2 E(-1)) = 0x3FDE2DC7 exactly, the odd row in position d + 64
        req = self.request()
        self.assertEqual(partial(req, 0), (0x3F800000, 0x3FAF16E4, [0x3FDE2DC7] * 64))
        for g in (1, 2, 3):
            self.assertEqual(partial(req, g), (0x00000000, 0x3F800000, [0x00000000] * 64))

    def test_result(self):
        # e = 1.0, E(-1) x 3, l = 0x401E2DC8 after three roundings
        # out = 0x3FDE2DC7 / l = 0.70230, which is 0x3F34 in BF16
        rows, error = result(self.request())
        self.assertFalse(error)
        self.assertEqual(rows, [0x3F34 * sum(1 << (16 * i) for i in range(8))] * 8)

    def test_hd64_position_order(self):
        # p = 1.0, E(-1), E(-1) and v = 1.0, 1.0, 2.0 in rows 0 to 2
        # position d holds add(1.0, 2 E(-1)) = 0x3FDE2DC7, position d + 64 holds E(-1)
        # the pair sum is 0x4006A255, where row order would give 0x4006A256
        req = hand_worked_request(9, [0x38, 0x00, 0x00], [0x38, 0x38, 0x40])
        self.assertEqual(partial(req, 0), (0x3F800000, 0x3FDE2DC8, [0x4006A255] * 64))
        for g in (1, 2, 3):
            self.assertEqual(partial(req, g), (0x00000000, 0x40000000, [0x00000000] * 64))

        # l = 0x3FDE2DC8 + 3 x 0x3F3C5B8E = 0x407C5B90, out = 0x3F0893CB
        rows, _ = result(req)
        self.assertEqual(rows, [0x3F09 * sum(1 << (16 * i) for i in range(8))] * 8)

    def test_signed_zero_scores(self):
        # scale -2^-120 flushes both scores, row 0 to +0 and row 1 to -0, and the earlier wins
        req = hand_worked_request(5, [0x81, 0x01], [0x38, 0x38])
        req.scale = 0x8380
        self.assertEqual(partial(req, 0)[0], 0x00000000)
        req = hand_worked_request(5, [0x01, 0x81], [0x38, 0x38])
        req.scale = 0x8380
        self.assertEqual(partial(req, 0)[0], 0x80000000)

    def test_merge_order(self):
        # f_p = 0.25, so three 2^-26 terms ahead of 0.25 give 0.25 + 2^-24, a tie rounded up
        partials = [(0x3F800000, 0x3F800000, [0x33800000])] * 3 + [(0x3F800000, 0x3F800000, [0x3F800000])]
        self.assertEqual(asu_model.merge(partials, 1), [0x3E800002])

    def test_merge_factor_of_empty_partial(self):
        # the +0 rule matters only here, because an empty partial's o is +0
        full = (0xFF7FFFFF, 0x3F800000, [0] * 64)
        empty = (0xFF7FFFFF, 0x00000000, [0] * 64)
        self.assertEqual(asu_model.merge_factors([full, empty, empty, full], 0xFF7FFFFF),
                         [0x3F800000, 0, 0, 0x3F800000])


class ReferenceTest(unittest.TestCase):

    def requests(self):
        rng = random.Random(2024)
        shapes = []
        for hd in (64, 128):
            for nblk in (1, 2, 3):
                for nval in (1, 5, 64, rng.randint(2, 63), rng.randint(2, 63)):
                    shapes.append((hd, nblk, nval))
        for hd, nblk, nval in shapes:
            scale = rng.choice((0x3D80, 0x3E00, 0x3E4D, 0x3E80, 0x3EB5, 0xBE00))
            yield random_request(rng, hd, nblk, nval, scale)
        for hd in (64, 128):
            for nval in (1, 5, 17, 33, 64, rng.randint(2, 63)):
                yield random_request(rng, hd, rng.randint(1, 2), nval, 0x3C00,
                                     element=lambda r: r.getrandbits(8))

    def test_random_requests(self):
        count = 0
        worst = 0.0
        for req in self.requests():
            rows, error = result(req)
            self.assertFalse(error)
            self.assertEqual(len(rows), req.hd // 8)
            misses, ratio = tolerance_report(req, rows)
            self.assertEqual(misses, [], (req.hd, req.nblk, req.nval))
            worst = max(worst, ratio)
            count += 1
        self.assertGreaterEqual(count, 40)
        sys.stderr.write("\nreference check: %d requests, worst error %.3f of the tolerance\n" % (count, worst))

    def test_perturbed_scale_is_caught(self):
        rng = random.Random(5)
        for hd, nval in ((64, 64), (128, 5)):
            req = random_request(rng, hd, 2, nval, 0x3E00)
            rows, _ = result(req)
            self.assertEqual(tolerance_misses(req, rows), [])
            self.assertNotEqual(tolerance_misses(req, rows, scale=0x3E10), [])

    def test_wrong_rows_are_caught(self):
        req = random_request(random.Random(6), 128, 1, 64, 0x3E00)
        rows, _ = result(req)
        flipped = list(rows)
        flipped[3] ^= 1 << (16 * 2 + 6)
        self.assertNotEqual(tolerance_misses(req, flipped), [])


if __name__ == "__main__":
    unittest.main()

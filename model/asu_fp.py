# ============================================================================
# asu_fp.py : bit-exact FP32, BF16 and E4M3 operators
# ============================================================================

import os
import re

MASK32 = 0xFFFFFFFF
SIGN32 = 0x80000000
LARGEST_FINITE = 0x7F7FFFFF
LOG2E = 0x3FB8AA3B
EXP_CUTOFF = 0x42FC0000

DOC_ARITHMETIC = os.path.join(os.path.dirname(os.path.abspath(__file__)),
                              os.pardir, "doc", "arithmetic.rst")


# ----------------------------------------------------------------------------
# FP32 words
# ----------------------------------------------------------------------------

def fp_fields(w):
    """Return (sign, significand, exponent) with value significand 2^exponent.

    A word with exponent field 0 reads as a zero significand. Exponent
    field 255 is an ordinary exponent.
    """
    sign = (w >> 31) & 1
    exponent_field = (w >> 23) & 0xFF
    if exponent_field == 0:
        return sign, 0, 0
    return sign, (1 << 23) | (w & 0x7FFFFF), exponent_field - 150


def fp_round(sign, numerator, denominator=1, exponent=0):
    """Round sign (numerator / denominator) 2^exponent to an FP32 word.

    Nearest even at 24 bits with an unbounded exponent, then flush below
    2^-126 to a zero of the result's sign and saturate at 2^128 or more.
    A zero value gives a zero of the given sign.
    """
    if numerator == 0:
        return sign << 31

    # scale into [2^23, 2^24)
    shift = 23 - (numerator.bit_length() - denominator.bit_length())
    if _scaled_below(numerator, denominator, shift):
        shift += 1
    if shift >= 0:
        scaled_numerator = numerator << shift
        scaled_denominator = denominator
    else:
        scaled_numerator = numerator
        scaled_denominator = denominator << -shift
    quotient, remainder = divmod(scaled_numerator, scaled_denominator)

    # nearest even
    twice = 2 * remainder
    if twice > scaled_denominator or (twice == scaled_denominator and quotient & 1):
        quotient += 1
    result_exponent = exponent - shift
    if quotient == 1 << 24:
        quotient >>= 1
        result_exponent += 1

    # flush and saturation
    exponent_field = result_exponent + 150
    if exponent_field < 1:
        return sign << 31
    if exponent_field > 254:
        return (sign << 31) | LARGEST_FINITE
    return (sign << 31) | (exponent_field << 23) | (quotient - (1 << 23))


def _scaled_below(numerator, denominator, shift):
    """True when numerator 2^shift / denominator is below 2^23."""
    if shift >= 0:
        return (numerator << shift) < (denominator << 23)
    return numerator < (denominator << (23 - shift))


def fp_negate(w):
    return (w ^ SIGN32) & MASK32


def fp_abs(w):
    return w & 0x7FFFFFFF


# ----------------------------------------------------------------------------
# Arithmetic operators
# ----------------------------------------------------------------------------

def fp_add(a, b):
    sign_a, significand_a, exponent_a = fp_fields(a)
    sign_b, significand_b, exponent_b = fp_fields(b)
    if significand_a == 0 and significand_b == 0:
        return 0
    if significand_a == 0:
        sign_a, exponent_a = sign_b, exponent_b
    if significand_b == 0:
        sign_b, exponent_b = sign_a, exponent_a

    # exact sum on a common exponent
    exponent = min(exponent_a, exponent_b)
    term_a = significand_a << (exponent_a - exponent)
    term_b = significand_b << (exponent_b - exponent)
    total = (-term_a if sign_a else term_a) + (-term_b if sign_b else term_b)
    if total == 0:
        return 0
    return fp_round(1 if total < 0 else 0, abs(total), 1, exponent)


def fp_sub(a, b):
    return fp_add(a, fp_negate(b))


def fp_mul(a, b):
    sign_a, significand_a, exponent_a = fp_fields(a)
    sign_b, significand_b, exponent_b = fp_fields(b)
    return fp_round(sign_a ^ sign_b, significand_a * significand_b, 1,
                    exponent_a + exponent_b)


def fp_div(a, b):
    """Exact quotient a / b rounded by the FP32 rules.

    The design never divides by zero (l is at least 1). Here a zero divisor
    gives the largest finite word with the XOR of the signs, and a zero
    dividend gives a zero with the XOR of the signs.
    """
    sign_a, significand_a, exponent_a = fp_fields(a)
    sign_b, significand_b, exponent_b = fp_fields(b)
    sign = sign_a ^ sign_b
    if significand_a == 0:
        return sign << 31
    if significand_b == 0:
        return (sign << 31) | LARGEST_FINITE
    return fp_round(sign, significand_a, significand_b, exponent_a - exponent_b)


# ----------------------------------------------------------------------------
# Comparison
# ----------------------------------------------------------------------------

def fp_signed_magnitude(w):
    """Word read as a sign-magnitude integer, so -0 and +0 are equal."""
    magnitude = w & 0x7FFFFFFF
    return -magnitude if w & SIGN32 else magnitude


def fp_greater(a, b):
    """True when b replaces a, that is b > a as sign-magnitude integers."""
    return fp_signed_magnitude(b) > fp_signed_magnitude(a)


def fp_max(a, b):
    return b if fp_greater(a, b) else a


# ----------------------------------------------------------------------------
# Exponential table
# ----------------------------------------------------------------------------

def _integer_root(value, degree):
    """floor(value^(1/degree)) for a non-negative integer value."""
    low = 0
    high = 1 << (value.bit_length() // degree + 1)
    while high - low > 1:
        middle = (low + high) // 2
        if middle ** degree <= value:
            low = middle
        else:
            high = middle
    return low


def exp_table_entry(i):
    """T[i] = round(2^(i/64) 2^23), halves rounded up."""
    twice = _integer_root(1 << (64 * 24 + i), 64)
    return (twice + 1) // 2


EXP_TABLE = tuple(exp_table_entry(i) for i in range(65))


def parse_exp_table(text):
    """T values printed in Morioka-ASU Arithmetic, section 3."""
    match = re.search(r"The table T holds the values below.*?::\s*\n((?:\s*\n|[ \t]+[0-9a-fA-F ]+\n)+)",
                      text, re.S)
    if match is None:
        raise ValueError("exponential table not found in %s" % DOC_ARITHMETIC)
    return [int(token, 16) for token in match.group(1).split()]


def check_exp_table(text=None):
    """Raise ValueError unless the printed table equals EXP_TABLE."""
    if text is None:
        with open(DOC_ARITHMETIC, encoding="utf-8") as handle:
            text = handle.read()
    printed = parse_exp_table(text)
    if len(printed) != len(EXP_TABLE):
        raise ValueError("printed table has %d entries, expected %d" % (len(printed), len(EXP_TABLE)))
    for i, (expected, seen) in enumerate(zip(EXP_TABLE, printed)):
        if expected != seen:
            raise ValueError("T[%d] printed as %06x, computed %06x" % (i, seen, expected))


# Import fails when the printed table differs, so no caller runs on a table
# that disagrees with the document.
check_exp_table()


# ----------------------------------------------------------------------------
# Exponential E(x)
# ----------------------------------------------------------------------------

def fp_exp(x):
    """E(x), approximately exp(-|x|), in the steps of Morioka-ASU Arithmetic, section 3."""
    # step 1
    y = fp_mul(fp_abs(x), LOG2E)

    # step 2
    if y >= EXP_CUTOFF:
        return 0

    # step 3
    _, significand, exponent = fp_fields(y)
    shift = exponent + 16
    Y = significand << shift if shift >= 0 else significand >> -shift

    # step 4
    W = -Y
    n = W >> 16
    f = W & 0xFFFF

    # step 5
    i = f >> 10
    r = f & 0x3FF

    # step 6
    G = EXP_TABLE[i] + (((EXP_TABLE[i + 1] - EXP_TABLE[i]) * r) >> 10)

    # step 7
    return ((127 + n) << 23) | (G - (1 << 23))


# ----------------------------------------------------------------------------
# Score sum
# ----------------------------------------------------------------------------

def fp_from_sum(s):
    """I(S), the signed integer S times 2^-18 rounded to FP32."""
    if s == 0:
        return 0
    return fp_round(1 if s < 0 else 0, abs(s), 1, -18)


# ----------------------------------------------------------------------------
# E4M3 elements
# ----------------------------------------------------------------------------

def e4m3_is_nan(byte):
    return (byte & 0x7F) == 0x7F


def e4m3_decode(byte):
    """(sign, M, E) with value M 2^(E-10). NaN reads as M = 0, E = 1."""
    sign = (byte >> 7) & 1
    exponent_field = (byte >> 3) & 0xF
    mantissa = byte & 0x7
    if e4m3_is_nan(byte):
        return sign, 0, 1
    if exponent_field == 0:
        return sign, mantissa, 1
    return sign, 8 + mantissa, exponent_field


def e4m3_to_fp32(byte):
    """V(x), exact. A zero or NaN element gives a zero of its own sign."""
    sign, significand, exponent = e4m3_decode(byte)
    return fp_round(sign, significand, 1, exponent - 10)


# ----------------------------------------------------------------------------
# BF16
# ----------------------------------------------------------------------------

def bf16_scale_to_fp32(h):
    """scale32 from the header's BF16 scale.

    Exponent 255 reads as the largest finite BF16 value of its sign
    (0x7F7F0000 or 0xFF7F0000), and exponent 0 as a zero of its sign.
    """
    sign = (h >> 15) & 1
    exponent_field = (h >> 7) & 0xFF
    if exponent_field == 0xFF:
        return (sign << 31) | 0x7F7F0000
    if exponent_field == 0:
        return sign << 31
    return (h & 0xFFFF) << 16


def fp32_to_bf16(w):
    """Nearest even to BF16, saturating at exponent 255, zeros keep sign."""
    sign = (w >> 31) & 1
    if (w >> 23) & 0xFF == 0:
        return sign << 15
    magnitude = (w >> 16) & 0x7FFF
    lower = w & 0xFFFF
    if lower > 0x8000 or (lower == 0x8000 and magnitude & 1):
        magnitude += 1
    if magnitude >= 0x7F80:
        magnitude = 0x7F7F
    return (sign << 15) | magnitude

.. ===========================================================================
.. arithmetic.rst : Morioka-ASU bit-exact arithmetic
.. ===========================================================================

==============================
Morioka-ASU Arithmetic
==============================

The block computes softmax(scale q K^T) V for one query against N keys, in
four partial sums that the spine merges. Every operation is defined here to
the bit, and the reference model in ``model/`` follows this text. The FP32
and BF16 rules and the E4M3 decoding are those of ``doc/interface.rst``
section 2. In the formulas, add, sub, mul and div are the FP32 operators of
that section, applied in the order written.

1 Element decoding
==================

An E4M3 byte with exponent field e and mantissa m (NaN read as zero) has the
integer significand M and exponent E given below, and the value
M 2^(E-10).

==============  ========  ========
Case            M         E
==============  ========  ========
e = 0           m         1
e = 1 to 15     8 + m     e
==============  ========  ========

The FP32 image of an E4M3 element, V(x), is exact. A zero element gives a
zero of the same sign.

2 Scores
========

For key row *k* the score unit forms, for every element *d*, the signed
integer P_d = M_q M_k 2^(E_q + E_k - 2), which is the product scaled by 2^18,
and adds the hd terms exactly in a 44-bit two's-complement sum S. The
magnitude of S stays below 128 x 225 x 2^28, under 2^43. The score is

    s = mul(I(S), scale32)

where I(S) is S 2^-18 rounded to FP32, and scale32 is the header's BF16
scale with 16 zero bits appended. A scale with exponent field 255 is first
replaced by the largest finite BF16 value of its sign (``0x7F7F`` or
``0xFF7F``), and exponent field 0 reads as zero.

3 Exponential
=============

E(x) approximates exp(-abs(x)), and the sign of x is ignored. Every call in the
design has x <= 0.

1. y = mul(abs(x), 0x3FB8AA3B), the FP32 word nearest log2(e).
2. If y is 126 or more (word ``0x42FC0000`` or above), E(x) = +0.
3. Y = floor(y 2^16), an integer below 126 2^16.
4. W = -Y as a two's-complement number with 16 fraction bits. The integer
   part is n = floor(W / 2^16), from -126 to 0, and the fraction
   f = W mod 2^16.
5. i = f / 2^10 (the upper 6 bits) and r = f mod 2^10.
6. T[i] = round(2^(i/64) 2^23) for i = 0 to 64, rounding halves up, and
   G = T[i] + floor((T[i+1] - T[i]) r / 2^10), which lies in [2^23, 2^24).
7. E(x) is the FP32 word with sign 0, exponent field 127 + n and fraction
   G - 2^23.

E(0) is exactly 1.0. The table T holds the values below, in hexadecimal,
eight a line from T[0].

::

    800000 8164d2 82cd87 843a29 85aac3 871f62 88980f 8a14d5
    8b95c2 8d1adf 8ea43a 9031dc 91c3d3 935a2b 94f4f0 96942d
    9837f0 99e046 9b8d3a 9d3eda 9ef532 a0b051 a27043 a43516
    a5fed7 a7cd94 a9a15b ab7a3a ad583f af3b79 b123f6 b311c4
    b504f3 b6fd92 b8fbaf baff5b bd08a4 bf179a c12c4d c346cd
    c5672a c78d75 c9b9be cbec15 ce248c d06334 d2a81e d4f35b
    d744fd d99d16 dbfbb8 de60f5 e0ccdf e33f89 e5b907 e8396a
    eac0c7 ed4f30 efe4ba f28177 f5257d f7d0df fa83b3 fd3e0c
    1000000

The model computes T from its definition and checks it against this table.

4 Online softmax in a partition
===============================

Each partition keeps, for each open request, a running maximum m, starting
at ``0xFF7FFFFF``, and a running sum l, starting at +0. For a block with
scores s_0 to s_15 in row order, row *i* is valid in every block but the
last, and in the last block for i < v_g. The block maximum b is the running
selection over valid rows in row order, in which a score replaces the
maximum only if it is larger as a sign-magnitude integer (``-0`` equals
``+0``, and the earlier wins a tie). Then

    m' = b if b > m, else m (with no valid row, m' = m)
    alpha = E(sub(m, m'))
    p_i = E(sub(s_i, m')) for a valid row i, and +0 for a padding row
    l' = add(...add(add(mul(l, alpha), p_0), p_1)..., p_15)

The sum takes the rows in order, padding rows included, whose zeros leave
it unchanged.

5 Value accumulation
====================

Each element *d* of the partial o keeps one FP32 accumulator per word
position. At hd = 128 every value row updates element d in word position d.
At hd = 64 even rows use position d and odd rows position d + 64. For value
row *i* of a block and element *d*:

    o' = add(a, mul(p_i, V(v_{i,d})))

where a is

- +0 for the first row that reaches the position in the request's first
  block (row 0 at hd = 128, rows 0 and 1 at hd = 64),
- mul(o, alpha) for the first such row in every later block,
- o, the stored accumulator, for every other row.

At hd = 64 the partial element is add(o_d, o_(d+64)), even positions first.
At hd = 128 it is o_d. The partial's m_p and l_p are the final m and l.

6 Merge in the spine
====================

From the four partials (p = 0 to 3) the spine forms

    m = max(max(max(m_0, m_1), m_2), m_3)
    e_p = E(sub(m_p, m)), and +0 where l_p is zero
    l = add(add(add(mul(e_0, l_0), mul(e_1, l_1)), mul(e_2, l_2)), mul(e_3, l_3))
    f_p = div(e_p, l)
    out_d = add(add(add(mul(f_0, o_0d), mul(f_1, o_1d)), mul(f_2, o_2d)), mul(f_3, o_3d))

where max is the sign-magnitude selection of section 4 with the earlier
operand winning a tie, and div is the exact quotient rounded by the FP32
rules. Each out_d is rounded to BF16 and packed into its row. Because every
request has at least one valid key in bank group 0, l is at least 1.

# ============================================================================
# asu_model.py : bit-exact request, partial and result model
# ============================================================================

import math

from asu_fp import (
    bf16_scale_to_fp32,
    e4m3_decode,
    e4m3_to_fp32,
    fp32_to_bf16,
    fp_add,
    fp_exp,
    fp_fields,
    fp_from_sum,
    fp_greater,
    fp_max,
    fp_mul,
    fp_div,
    fp_sub,
)

GROUPS = 4
ROWS = 16
BEAT_ELEMENTS = 32
ROW_ELEMENTS = 8
RUNNING_MAX_START = 0xFF7FFFFF


# ----------------------------------------------------------------------------
# Request
# ----------------------------------------------------------------------------

class Request:
    """One request. nblk counts blocks per bank group, nval keys in the last block group."""

    def __init__(self, id, slot, gen, hd, nblk, nval, scale, query, keys, values):
        self.id = id
        self.slot = slot
        self.gen = gen
        self.hd = hd
        self.nblk = nblk
        self.nval = nval
        self.scale = scale
        self.query = query
        self.keys = keys
        self.values = values
        self.check()

    def check(self):
        if not 0 <= self.id < 256:
            raise ValueError("id out of range")
        if not 0 <= self.slot < 8:
            raise ValueError("slot out of range")
        if self.gen not in (0, 1):
            raise ValueError("gen must be 0 or 1")
        if self.hd not in (64, 128):
            raise ValueError("hd must be 64 or 128")
        if not 1 <= self.nblk <= 65536:
            raise ValueError("nblk out of range")
        if not 1 <= self.nval <= 64:
            raise ValueError("nval out of range")
        if not 0 <= self.scale < 1 << 16:
            raise ValueError("scale is not a BF16 word")
        if len(self.query) != self.hd:
            raise ValueError("query length differs from hd")
        for name, array in (("keys", self.keys), ("values", self.values)):
            if len(array) != GROUPS:
                raise ValueError("%s must have 4 bank groups" % name)
            for group in array:
                if len(group) != self.nblk:
                    raise ValueError("%s must have nblk blocks per bank group" % name)
                for block in group:
                    if len(block) != ROWS or any(len(row) != self.hd for row in block):
                        raise ValueError("%s blocks must be 16 rows of hd bytes" % name)

    @property
    def keys_total(self):
        """N, the number of valid keys."""
        return 64 * (self.nblk - 1) + self.nval


# ----------------------------------------------------------------------------
# Packets and beats
# ----------------------------------------------------------------------------

def header_word(req):
    return (req.id
            | req.slot << 8
            | req.gen << 11
            | (1 if req.hd == 128 else 0) << 12
            | (req.nblk - 1) << 16
            | (req.nval - 1) << 32
            | req.scale << 48)


def pack_bytes(elements):
    word = 0
    for index, element in enumerate(elements):
        word |= (element & 0xFF) << (8 * index)
    return word


def unpack_bytes(word, count):
    return [(word >> (8 * index)) & 0xFF for index in range(count)]


def query_words(req):
    return [pack_bytes(req.query[8 * i:8 * i + 8]) for i in range(req.hd // 8)]


def valid_rows(req, g):
    """v_g, valid rows in the last block of bank group g."""
    return (req.nval - 1 + 4 - g) // 4


def beat_tag(req, kind, number):
    return req.gen << 7 | req.slot << 4 | kind << 3 | (number % 8)


def beats(req, g):
    """Every beat of bank group g in send order, as (tag, data)."""
    per_row = req.hd // BEAT_ELEMENTS
    sequence = []
    for block in range(req.nblk):
        for kind, rows in ((0, req.keys[g][block]), (1, req.values[g][block])):
            for row in range(ROWS):
                for beat in range(per_row):
                    elements = rows[row][BEAT_ELEMENTS * beat:BEAT_ELEMENTS * (beat + 1)]
                    sequence.append((beat_tag(req, kind, row * per_row + beat), pack_bytes(elements)))
    return sequence


def consumed_blocks(req, g, zeroed):
    """Key and value rows as the partition consumes them, zeroed beats as zero bytes."""
    per_row = req.hd // BEAT_ELEMENTS
    stream = beats(req, g)
    for index in zeroed:
        if not 0 <= index < len(stream):
            raise ValueError("zeroed beat %d outside 0..%d" % (index, len(stream) - 1))
    position = 0
    blocks = []
    for _ in range(req.nblk):
        phases = []
        for _ in range(2):
            rows = []
            for _ in range(ROWS):
                row = []
                for _ in range(per_row):
                    data = 0 if position in zeroed else stream[position][1]
                    row.extend(unpack_bytes(data, BEAT_ELEMENTS))
                    position += 1
                rows.append(row)
            phases.append(rows)
        blocks.append(phases)
    return blocks


# ----------------------------------------------------------------------------
# Scores
# ----------------------------------------------------------------------------

def product_term(q, k):
    """P_d, the exact product scaled by 2^18."""
    sign_q, significand_q, exponent_q = e4m3_decode(q)
    sign_k, significand_k, exponent_k = e4m3_decode(k)
    term = (significand_q * significand_k) << (exponent_q + exponent_k - 2)
    return -term if sign_q ^ sign_k else term


def score_sum(query, key_row):
    total = sum(product_term(q, k) for q, k in zip(query, key_row))
    if not -(1 << 43) <= total < 1 << 43:
        raise AssertionError("score sum leaves 44 bits")
    return total


def score(query, key_row, scale32):
    return fp_mul(fp_from_sum(score_sum(query, key_row)), scale32)


# ----------------------------------------------------------------------------
# Online softmax
# ----------------------------------------------------------------------------

def block_maximum(scores, valid):
    best = None
    for row in range(ROWS):
        if row < valid and (best is None or fp_greater(best, scores[row])):
            best = scores[row]
    return best


def softmax_step(m, l, scores, valid):
    """One block: returns (m', alpha, p, l')."""
    best = block_maximum(scores, valid)
    m_next = best if best is not None and fp_greater(m, best) else m
    alpha = fp_exp(fp_sub(m, m_next))
    weights = [fp_exp(fp_sub(scores[row], m_next)) if row < valid else 0 for row in range(ROWS)]
    l_next = fp_mul(l, alpha)
    for weight in weights:
        l_next = fp_add(l_next, weight)
    return m_next, alpha, weights, l_next


# ----------------------------------------------------------------------------
# Value accumulation
# ----------------------------------------------------------------------------

def accumulate_block(accumulator, value_rows, weights, alpha, first_block, hd):
    reached = set()
    for row in range(ROWS):
        offset = 64 if hd == 64 and row % 2 else 0
        for d in range(hd):
            position = d + offset
            if first_block and position not in reached:
                addend = 0
            else:
                if accumulator[position] is None:
                    raise AssertionError("stale accumulator read at position %d" % position)
                addend = accumulator[position] if position in reached else fp_mul(accumulator[position], alpha)
            reached.add(position)
            accumulator[position] = fp_add(addend, fp_mul(weights[row], e4m3_to_fp32(value_rows[row][d])))


def partial(req, g, zeroed=frozenset()):
    """(m_p, l_p, o) of bank group g. zeroed holds indices into beats(req, g)."""
    scale32 = bf16_scale_to_fp32(req.scale)
    zeroed = frozenset(zeroed)
    m = RUNNING_MAX_START
    l = 0
    # None marks stale accumulator memory, which must never be read
    accumulator = [None] * 128
    for block, (key_rows, value_rows) in enumerate(consumed_blocks(req, g, zeroed)):
        valid = valid_rows(req, g) if block == req.nblk - 1 else ROWS
        scores = [score(req.query, key_rows[row], scale32) for row in range(ROWS)]
        m, alpha, weights, l = softmax_step(m, l, scores, valid)
        accumulate_block(accumulator, value_rows, weights, alpha, block == 0, req.hd)

    if req.hd == 64:
        o = [fp_add(accumulator[d], accumulator[d + 64]) for d in range(64)]
    else:
        o = accumulator[:]
    return m, l, o


# ----------------------------------------------------------------------------
# Merge and result
# ----------------------------------------------------------------------------

def is_zero(w):
    return fp_fields(w)[1] == 0


def merge_maximum(partials):
    m = partials[0][0]
    for m_p, _, _ in partials[1:]:
        m = fp_max(m, m_p)
    return m


def merge_factors(partials, m):
    """e_p, +0 for a partial whose l_p is zero."""
    return [0 if is_zero(l_p) else fp_exp(fp_sub(m_p, m)) for m_p, l_p, _ in partials]


def merge(partials, hd):
    """Merged FP32 elements out_d from four (m_p, l_p, o_p)."""
    factors = merge_factors(partials, merge_maximum(partials))
    l = fp_mul(factors[0], partials[0][1])
    for factor, (_, l_p, _) in zip(factors[1:], partials[1:]):
        l = fp_add(l, fp_mul(factor, l_p))
    normalized = [fp_div(factor, l) for factor in factors]
    out = []
    for d in range(hd):
        element = fp_mul(normalized[0], partials[0][2][d])
        for factor, (_, _, o_p) in zip(normalized[1:], partials[1:]):
            element = fp_add(element, fp_mul(factor, o_p[d]))
        out.append(element)
    return out


def pack_rows(elements):
    rows = []
    for r in range(len(elements) // ROW_ELEMENTS):
        row = 0
        for i, element in enumerate(elements[ROW_ELEMENTS * r:ROW_ELEMENTS * (r + 1)]):
            row |= fp32_to_bf16(element) << (16 * i)
        rows.append(row)
    return rows


def result(req, zeroed=None):
    """(rows, error). zeroed maps bank group to beat indices consumed as zero data."""
    zeroed = zeroed or {}
    for g in zeroed:
        if g not in range(GROUPS):
            raise ValueError("bank group %r out of range" % (g,))
    partials = [partial(req, g, zeroed.get(g, frozenset())) for g in range(GROUPS)]
    error = any(len(indices) > 0 for indices in zeroed.values())
    return pack_rows(merge(partials, req.hd)), error


# ----------------------------------------------------------------------------
# Float reference
# ----------------------------------------------------------------------------

def e4m3_value(byte):
    sign, significand, exponent = e4m3_decode(byte)
    return (-1.0 if sign else 1.0) * math.ldexp(significand, exponent - 10)


def bf16_value(h):
    word = bf16_scale_to_fp32(h)
    sign, significand, exponent = fp_fields(word)
    return (-1.0 if sign else 1.0) * math.ldexp(significand, exponent)


def valid_keys(req):
    """(key row, value row) of every valid key in key order j."""
    pairs = []
    for j in range(req.keys_total):
        block, g, row = j // 64, j % 4, (j % 64) // 4
        pairs.append((req.keys[g][block][row], req.values[g][block][row]))
    return pairs


def reference_float(req):
    """softmax(scale q K^T) V over the N valid keys in float64."""
    scale = bf16_value(req.scale)
    query = [e4m3_value(q) for q in req.query]
    pairs = valid_keys(req)
    scores = [scale * math.fsum(q * e4m3_value(k) for q, k in zip(query, key)) for key, _ in pairs]
    top = max(scores)
    weights = [math.exp(s - top) for s in scores]
    total = math.fsum(weights)
    return [math.fsum(w * e4m3_value(value[d]) for w, (_, value) in zip(weights, pairs)) / total
            for d in range(req.hd)]

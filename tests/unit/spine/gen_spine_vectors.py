#!/usr/bin/env python3
# ============================================================================
# gen_spine_vectors.py : request records for the spine testbench
# ============================================================================
"""The records are generated at test time into the folder given by --out and
are not kept in the repository."""

import argparse
import os
import random
import struct
import sys

ROOT = os.path.abspath(os.path.join(os.path.dirname(__file__), os.pardir, os.pardir, os.pardir))
sys.path.insert(0, os.path.join(ROOT, "model"))

import asu_model  # noqa: E402
from asu_fp import fp_max  # noqa: E402

RECORD_WORDS = 320
QUERY_BASE = 1
CONTROL_WORD = 17
DONE_BASE = 18
PARTIAL_BASE = 22
PARTIAL_BEATS = 65
ROW_BASE = 282
ERROR_WORD = 314
ABSOLUTE_FLAG = 1 << 31
EMPTY_MAXIMUM = 0xFF7FFFFF


# ----------------------------------------------------------------------------
# Values
# ----------------------------------------------------------------------------

def word_of(value):
    return struct.unpack("<I", struct.pack("<f", value))[0]


def random_element(rng):
    choice = rng.random()
    if choice < 0.04:
        return 0
    if choice < 0.06:
        return 0x80000000
    if choice < 0.08:
        return rng.choice([0x7F7FFFFF, 0xFF7FFFFF, 0x7F800000 | rng.getrandbits(23)])
    if choice < 0.10:
        return rng.getrandbits(32)
    return word_of(rng.gauss(0.0, 1.0) * 2.0 ** rng.randint(-12, 12))


def realistic_partials(rng, hd, empty):
    partials = []
    maximum_base = rng.uniform(-40.0, 40.0)
    for partition in range(4):
        if partition in empty:
            partials.append((EMPTY_MAXIMUM, 0, [0] * hd))
            continue
        if rng.random() < 0.2 and partials and partials[0][0] != EMPTY_MAXIMUM:
            m = partials[0][0]
        elif rng.random() < 0.05:
            m = rng.choice([0, 0x80000000])
        else:
            m = word_of(maximum_base + rng.uniform(-20.0, 20.0))
        l = word_of(rng.uniform(1.0, 64.0))
        partials.append((m, l, [random_element(rng) for _ in range(hd)]))
    return partials


def zero_sum_partials(rng, hd):
    """Partitions whose l_p reads as zero (exponent field 0) but whose m_p is large."""
    partials = realistic_partials(rng, hd, set())
    for partition in rng.sample([1, 2, 3], rng.randint(1, 3)):
        m = partials[partition][0] if rng.random() < 0.5 else word_of(rng.uniform(30.0, 60.0))
        l = rng.getrandbits(32) & 0x807FFFFF
        partials[partition] = (m, l, partials[partition][2])
    return partials


def wild_partials(rng, hd):
    partials = []
    for partition in range(4):
        m = rng.getrandbits(32)
        l = rng.getrandbits(32)
        if partition == 0:
            l |= 0x3F800000
        partials.append((m, l, [rng.getrandbits(32) for _ in range(hd)]))
    return partials


def model_partials(rng, hd):
    """Partials of a small random request, checked against result()."""
    nval = rng.randint(1, 64)
    query = [rng.getrandbits(8) for _ in range(hd)]
    keys = [[[[rng.getrandbits(8) for _ in range(hd)] for _ in range(16)]] for _ in range(4)]
    values = [[[[rng.getrandbits(8) for _ in range(hd)] for _ in range(16)]] for _ in range(4)]
    request = asu_model.Request(0, 0, 0, hd, 1, nval, 0x3E00, query, keys, values)
    partials = [asu_model.partial(request, g) for g in range(4)]
    rows, _ = asu_model.result(request)
    if asu_model.pack_rows(asu_model.merge(partials, hd)) != rows:
        raise AssertionError("merge of partials differs from result()")
    return partials


# ----------------------------------------------------------------------------
# Records
# ----------------------------------------------------------------------------

def partial_beats(partial, hd):
    m, l, o = partial
    beats = [(m << 32) | l]
    for w in range(hd // 8):
        for j in range(4):
            beats.append(o[8 * w + j] | (o[8 * w + j + 4] << 32))
    return beats


def header(index, slot, hd, nval, scale, identifier):
    # nblk carries the record index, so a partition model can find the record
    return (identifier
            | slot << 8
            | (index & 1) << 11
            | (1 if hd == 128 else 0) << 12
            | index << 16
            | (nval - 1) << 32
            | scale << 48)


def record(index, slot, hd, partials, rng, done, errors):
    words = [0] * RECORD_WORDS
    scale = rng.choice([0x3E00, 0x7F80 | rng.getrandbits(7), 0xFF80 | rng.getrandbits(7), rng.getrandbits(16)])
    nval = rng.randint(1, 64)
    words[0] = header(index, slot, hd, nval, scale, rng.getrandbits(8))
    for q in range(hd // 8):
        words[QUERY_BASE + q] = rng.getrandbits(64)
    words[CONTROL_WORD] = errors
    for p in range(4):
        words[DONE_BASE + p] = done[p]
        for b, beat in enumerate(partial_beats(partials[p], hd)):
            words[PARTIAL_BASE + PARTIAL_BEATS * p + b] = beat
    rows = asu_model.pack_rows(asu_model.merge(partials, hd))
    for r, row in enumerate(rows):
        words[ROW_BASE + 2 * r] = row & ((1 << 64) - 1)
        words[ROW_BASE + 2 * r + 1] = row >> 64
    words[ERROR_WORD] = 1 if errors else 0
    return words


def partials_for(rng, hd, kind):
    if kind == "model":
        return model_partials(rng, hd)
    if kind == "wild":
        return wild_partials(rng, hd)
    if kind == "zero_sum":
        return zero_sum_partials(rng, hd)
    empty = set()
    if kind == "empty":
        empty = set(rng.sample([1, 2, 3], rng.randint(1, 3)))
    return realistic_partials(rng, hd, empty)


def random_records(rng, count, slots, done_low, done_high, error_rate):
    records = []
    kinds = ["realistic"] * 5 + ["empty", "wild", "model", "zero_sum"]
    for index in range(count):
        hd = rng.choice([64, 128])
        kind = kinds[index % len(kinds)]
        done = [rng.randint(done_low, done_high) for _ in range(4)]
        errors = sum(1 << p for p in range(4) if rng.random() < error_rate)
        records.append(record(index, index % slots, hd, partials_for(rng, hd, kind), rng, done, errors))
    return records


def order_records(rng):
    """Eight requests in eight slots whose last done pulses coincide in pairs and threes.

    Requests that finish together take their last done from different
    partitions, so every partition model can send it in that very cycle.
    """
    records = []
    finish = [3000, 3000, 2400, 3000, 2400, 2600, 2600, 2200]
    seen = {}
    for index, slot in enumerate([6, 1, 7, 3, 0, 5, 2, 4]):
        hd = 64
        last = seen.get(finish[index], 0)
        seen[finish[index]] = last + 1
        done = [ABSOLUTE_FLAG | (finish[index] - rng.randint(20, 300)) for _ in range(4)]
        done[last] = ABSOLUTE_FLAG | finish[index]
        records.append(record(index, slot, hd, partials_for(rng, hd, "realistic"), rng, done, 0))
    return records


def write(path, records):
    with open(path, "w") as handle:
        handle.write("// generated by tests/unit/spine/gen_spine_vectors.py, do not edit\n")
        for words in records:
            for word in words:
                handle.write("%016x\n" % word)
    with open(path.replace(".hex", "_count.hex"), "w") as handle:
        handle.write("// generated by tests/unit/spine/gen_spine_vectors.py, do not edit\n")
        handle.write("%08x\n" % len(records))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--out", required=True)
    parser.add_argument("--seed", type=int, default=1)
    arguments = parser.parse_args()
    os.makedirs(arguments.out, exist_ok=True)

    rng = random.Random(arguments.seed)
    write(os.path.join(arguments.out, "merge.hex"), random_records(rng, 36, 8, 5, 400, 0.1))
    write(os.path.join(arguments.out, "busy.hex"), random_records(rng, 24, 2, 5, 120, 0.1))
    write(os.path.join(arguments.out, "pressure.hex"), random_records(rng, 12, 3, 1, 40, 0.0))
    write(os.path.join(arguments.out, "order.hex"), order_records(rng))
    write(os.path.join(arguments.out, "framing.hex"), random_records(rng, 12, 4, 5, 200, 0.0))
    write(os.path.join(arguments.out, "stall.hex"), random_records(rng, 16, 8, 5, 40, 0.0))


if __name__ == "__main__":
    main()

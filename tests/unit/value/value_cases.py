#!/usr/bin/env python3
# ============================================================================
# value_cases.py : value unit stimulus and expected partials
# ============================================================================
"""Value unit bench cases: beat streams, weights, drains and expected partials.

The expected accumulators follow doc/arithmetic.rst section 5 with the
operators of model/asu_fp.py and are checked against model/asu_model.py.
"""

import os
import random
import sys

ROOT = os.path.abspath(os.path.join(os.path.dirname(__file__), os.pardir, os.pardir, os.pardir))
sys.path.insert(0, os.path.join(ROOT, "model"))

from asu_fp import e4m3_to_fp32, fp_add, fp_mul  # noqa: E402
import asu_model  # noqa: E402

ROWS = 16
NO_REQUEST = 0xFF


# ----------------------------------------------------------------------------
# Random operands
# ----------------------------------------------------------------------------

def random_weight(rng):
    """A weight p_i: mostly in (0, 1], with exact zeros, ones and wide words."""
    pick = rng.random()
    if pick < 0.06:
        return 0
    if pick < 0.10:
        return 0x3F800000
    if pick < 0.18:
        return rng.randrange(1, 255) << 23 | rng.getrandbits(23)
    return rng.randrange(100, 127) << 23 | rng.getrandbits(23)


def random_alpha(rng):
    pick = rng.random()
    if pick < 0.15:
        return 0x3F800000
    if pick < 0.22:
        return 0
    return rng.randrange(90, 127) << 23 | rng.getrandbits(23)


def random_element(rng):
    """An E4M3 byte, with NaN codes, signed zeros and subnormals."""
    pick = rng.random()
    if pick < 0.04:
        return rng.choice((0x7F, 0xFF))
    if pick < 0.08:
        return rng.choice((0x00, 0x80))
    if pick < 0.14:
        return rng.randrange(1, 8) | rng.choice((0x00, 0x80))
    return rng.getrandbits(8)


# ----------------------------------------------------------------------------
# Requests
# ----------------------------------------------------------------------------

class ValueRequest:
    def __init__(self, rng, number, slot, hd, blocks, valid_last):
        self.number = number
        self.slot = slot
        self.hd = hd
        self.m = rng.getrandbits(32)
        self.l = rng.getrandbits(32)
        self.blocks = []
        for block in range(blocks):
            valid = valid_last if block == blocks - 1 else ROWS
            weights = [random_weight(rng) if row < valid else 0 for row in range(ROWS)]
            alpha = random_alpha(rng)
            rows = [[random_element(rng) if row < valid else rng.choice((0x7F, 0xFF))
                     for _ in range(hd)] for row in range(ROWS)]
            self.blocks.append((weights, alpha, rows))

    def accumulators(self):
        """Word positions 0 to 127 after every block, by doc/arithmetic.rst section 5."""
        o = [0] * 128
        for block, (weights, alpha, rows) in enumerate(self.blocks):
            reached = set()
            for row in range(ROWS):
                offset = 64 if self.hd == 64 and row % 2 else 0
                for d in range(self.hd):
                    position = d + offset
                    if position in reached:
                        a = o[position]
                    elif block == 0:
                        a = 0
                    else:
                        a = fp_mul(o[position], alpha)
                    reached.add(position)
                    o[position] = fp_add(a, fp_mul(weights[row], e4m3_to_fp32(rows[row][d])))
        return o

    def partial(self):
        o = self.accumulators()

        # the reference model must agree
        reference = [0] * 128
        for block, (weights, alpha, rows) in enumerate(self.blocks):
            asu_model.accumulate_block(reference, rows, weights, alpha, block == 0, self.hd)
        if reference != o:
            raise SystemExit("value_cases: section 5 and asu_model.accumulate_block disagree")

        if self.hd == 64:
            return [fp_add(o[d], o[d + 64]) for d in range(64)]
        return o[:self.hd]

    def drain_beats(self):
        elements = self.partial()
        beats = [self.m << 32 | self.l]
        for word in range(self.hd // 8):
            for column in range(4):
                lower = elements[8 * word + column]
                upper = elements[8 * word + column + 4]
                beats.append(upper << 32 | lower)
        return beats


# ----------------------------------------------------------------------------
# Cases
# ----------------------------------------------------------------------------
# stream: list of (request, block) in the order the bank group sends them
# beat_gap(rng): cycles between taking a beat and presenting the next
# block_gap(rng, request): the same for the first beat of a block
# weight_gap(rng): cycles before each weight write of a block
# order: "alpha_first", "alpha_last" or "shuffle"
# permit: 0 always high, 1 random, 2 long low stretches
# reuse: request -> earlier request of the same slot whose drain must end first

def interleave(requests):
    stream = []
    depth = max(len(request.blocks) for request in requests)
    for block in range(depth):
        for request in requests:
            if block < len(request.blocks):
                stream.append((request, block))
    return stream


def case_full_rate(rng, hd):
    requests = [ValueRequest(rng, 0, 0, hd, 3, 16),
                ValueRequest(rng, 1, 5, hd, 2, 16),
                ValueRequest(rng, 2, 7, hd, 1, 9)]
    stream = interleave(requests[:2]) + [(requests[2], 0)]
    return dict(requests=requests, stream=stream,
                beat_gap=lambda r: 0, weight_gap=lambda r: 0,
                block_gap=lambda r, request: 0, order="alpha_first", permit=0,
                drain_delay=lambda r: 0, reuse={})


def case_mixed(rng):
    requests = []
    slots = list(range(8))
    rng.shuffle(slots)
    for number in range(8):
        hd = rng.choice((64, 128))
        requests.append(ValueRequest(rng, number, slots[number], hd,
                                     rng.randrange(1, 4), rng.randrange(1, 17)))
    stream = []
    pending = [[(request, block) for block in range(len(request.blocks))] for request in requests]
    while any(pending):
        choices = [queue for queue in pending if queue]
        queue = rng.choice(choices[:3])
        stream.append(queue.pop(0))
    return dict(requests=requests, stream=stream,
                beat_gap=lambda r: r.choice((0, 0, 0, 1, 3, 9)),
                weight_gap=lambda r: r.choice((0, 0, 1, 2, 5)),
                block_gap=lambda r, request: r.choice((0, 2, 20, 70)),
                order="shuffle", permit=1,
                drain_delay=lambda r: r.choice((0, 1, 7, 40)), reuse={})


def case_reuse(rng):
    requests = [ValueRequest(rng, 0, 3, 128, 2, 16),
                ValueRequest(rng, 1, 6, 64, 2, 16),
                ValueRequest(rng, 2, 3, 64, 2, 4),
                ValueRequest(rng, 3, 6, 128, 1, 1),
                ValueRequest(rng, 4, 1, 64, 3, 16)]
    stream = interleave(requests[:2]) + interleave(requests[2:])
    return dict(requests=requests, stream=stream,
                beat_gap=lambda r: 0, weight_gap=lambda r: r.choice((0, 1)),
                block_gap=lambda r, request: r.choice((0, 64)),
                order="alpha_last", permit=2,
                drain_delay=lambda r: 0, reuse={2: 0, 3: 1})


def case_steady(rng):
    """Full-rate value phases with a key phase between blocks, as a bank group sends them."""
    requests = [ValueRequest(rng, number, slot, hd, 2, 16)
                for number, (slot, hd) in enumerate(((2, 128), (4, 64), (0, 128), (6, 64), (1, 128), (3, 64)))]
    stream = interleave(requests[:3]) + interleave(requests[3:])
    return dict(requests=requests, stream=stream,
                beat_gap=lambda r: 0, weight_gap=lambda r: 0,
                block_gap=lambda r, request: 16 * (request.hd // 32) * 2,
                order="alpha_first", permit=0,
                drain_delay=lambda r: 0, reuse={})


def build(name, spec, folder):
    os.makedirs(folder, exist_ok=True)
    requests = spec["requests"]
    stream = spec["stream"]
    rng = random.Random(name)

    # completion order is the order of each request's last block in the stream
    completion = []
    for request, block in stream:
        if block == len(request.blocks) - 1:
            completion.append(request)
    rank = {request.number: index for index, request in enumerate(completion)}

    # beats: {wait[7:0], gap[7:0], last, first, hd128, index[1:0], row[3:0], slot[2:0], data[255:0]}
    beat_lines = []
    for request, block in stream:
        weights, alpha, rows = request.blocks[block]
        per_row = request.hd // 32
        first_beat_of_request = block == 0
        for row in range(ROWS):
            for index in range(per_row):
                data = asu_model.pack_bytes(rows[row][32 * index:32 * index + 32])
                last = block == len(request.blocks) - 1 and row == ROWS - 1 and index == per_row - 1
                wait = NO_REQUEST
                if first_beat_of_request and row == 0 and index == 0 and request.number in spec["reuse"]:
                    earlier = spec["reuse"][request.number]
                    wait = rank[earlier]
                gap = spec["block_gap"](rng, request) if row == 0 and index == 0 else spec["beat_gap"](rng)
                meta = (wait << 20 | gap << 12 | int(last) << 11 | int(block == 0) << 10
                        | int(request.hd == 128) << 9 | index << 7 | row << 3 | request.slot)
                beat_lines.append("%07x%064x" % (meta, data))

    # weight writes: {gap[7:0], index[4:0], data[31:0]}, 17 per block
    weight_lines = []
    for request, block in stream:
        weights, alpha, rows = request.blocks[block]
        indices = list(range(ROWS))
        if spec["order"] == "alpha_first":
            indices = [16] + indices
        elif spec["order"] == "alpha_last":
            indices = indices + [16]
        else:
            indices = indices + [16]
            rng.shuffle(indices)
        for index in indices:
            value = alpha if index == 16 else weights[index]
            weight_lines.append("%02x%02x%08x" % (spec["weight_gap"](rng), index, value))

    # drains in completion order: {delay[7:0], hd128, slot[2:0], m[31:0], l[31:0]}
    drain_lines = []
    expected_lines = []
    for request in completion:
        drain_lines.append("%02x%01x%08x%08x" % (spec["drain_delay"](rng),
                                                 int(request.hd == 128) << 3 | request.slot,
                                                 request.m, request.l))
        expected_lines.extend("%016x" % beat for beat in request.drain_beats())

    counts = [len(beat_lines), len(weight_lines), len(drain_lines), len(expected_lines), spec["permit"],
              rng.getrandbits(16)]
    files = {"beats.hex": beat_lines, "weights.hex": weight_lines, "drains.hex": drain_lines,
             "expected.hex": expected_lines, "counts.hex": ["%08x" % count for count in counts]}
    for file_name, lines in files.items():
        with open(os.path.join(folder, file_name), "w") as handle:
            handle.write("\n".join(lines) + "\n")
    print("%-12s %5d beats %4d weights %2d drains %5d partial beats" % (name, *counts[:4]))


CASES = {
    "full128": lambda rng: case_full_rate(rng, 128),
    "full64":  lambda rng: case_full_rate(rng, 64),
    "mixed":   case_mixed,
    "reuse":   case_reuse,
    "steady":  case_steady,
}


def main():
    folder = sys.argv[1]
    names = sys.argv[2:] or list(CASES)
    for name in names:
        rng = random.Random("value-" + name)
        build(name, CASES[name](rng), os.path.join(folder, name))


if __name__ == "__main__":
    main()

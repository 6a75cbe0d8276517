#!/usr/bin/env python3
# ============================================================================
# softmax_cases.py : stimulus and expected weights for asu_softmax
# ============================================================================
"""Write one asu_softmax bench case into a directory.

The expected weights and slot state follow doc/arithmetic.rst section 4
through model/asu_fp.py. The cycle plan follows the update schedule of
rtl/asu_softmax.v, whose constants are repeated below.
"""

import argparse
import os
import random
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), os.pardir, os.pardir, os.pardir, "model"))

import asu_fp  # noqa: E402

# ----------------------------------------------------------------------------
# Update schedule of the unit
# ----------------------------------------------------------------------------
MAX_INIT = 0xFF7FFFFF
CLOSE_TO_START = 2          # row 15 at the port to step 0
START_TO_STATE = 62         # step 0 to the first cycle that reads m' and l'
START_TO_COMMIT = 61        # step of the table write
ALPHA_WRITE = 11            # weight_valid cycles after step 0
P0_WRITE = 12


def p_write(k):
    return P0_WRITE if k == 0 else 13 + 3 * k


def row_free(start, row):
    """First port cycle at which row `row` of the next block may arrive."""
    return start + 1 if row == 0 else start + 2 + 3 * row


KIND_SCORE = 1
KIND_INIT = 2
KIND_RESET = 3
KIND_READ = 4
KIND_HOLD = 5
KIND_END = 15


# ----------------------------------------------------------------------------
# Reference block update
# ----------------------------------------------------------------------------
def block_update(m, l, scores, valid):
    block_max = None
    for score, row_valid in zip(scores, valid):
        if row_valid and (block_max is None or asu_fp.fp_greater(block_max, score)):
            block_max = score
    m_new = block_max if block_max is not None and asu_fp.fp_greater(m, block_max) else m
    alpha = asu_fp.fp_exp(asu_fp.fp_sub(m, m_new))
    weights = [asu_fp.fp_exp(asu_fp.fp_sub(score, m_new)) if row_valid else 0
               for score, row_valid in zip(scores, valid)]
    total = asu_fp.fp_mul(l, alpha)
    for weight in weights:
        total = asu_fp.fp_add(total, weight)
    return m_new, total, weights + [alpha]


# ----------------------------------------------------------------------------
# Scores
# ----------------------------------------------------------------------------
def word(sign, exponent, fraction):
    return (sign << 31) | (exponent << 23) | fraction


def random_score(rng, style, reference):
    if style == "moderate":
        return word(rng.getrandbits(1), rng.randint(118, 134), rng.getrandbits(23))
    if style == "spread":
        return word(rng.getrandbits(1), rng.randint(90, 170), rng.getrandbits(23))
    if style == "negative":
        return word(1, rng.randint(110, 140), rng.getrandbits(23))
    if style == "zeros":
        return rng.choice([0x00000000, 0x80000000, 0x00000001, 0x807FFFFF,
                           word(rng.getrandbits(1), 0, rng.getrandbits(23))])
    if style == "extreme":
        return rng.choice([0x7F7FFFFF, 0xFF7FFFFF, 0x7F800000, 0xFFFFFFFF,
                           0x7FFFFFFF, 0xFF800001, 0x00800000, 0x80800000,
                           word(rng.getrandbits(1), 255, rng.getrandbits(23)),
                           word(rng.getrandbits(1), rng.randint(1, 254), rng.getrandbits(23))])
    if style == "near":
        # around the slot's maximum, so m' = m and m' = b both occur
        step = rng.randint(-3, 3)
        candidate = (reference & 0x7FFFFFFF) + step
        candidate = min(max(candidate, 0), 0x7FFFFFFF)
        return (reference & 0x80000000) | candidate
    raise ValueError(style)


def block_scores(rng, reference):
    style = rng.choice(["moderate", "moderate", "moderate", "spread", "negative",
                        "zeros", "extreme", "near", "ties", "signed_zeros"])
    if style == "signed_zeros":
        # +0 and -0 tie, so the earlier of the two must stay the maximum
        pool = [0x00000000, 0x80000000, 0x80000000, random_score(rng, "negative", reference)]
        return [rng.choice(pool) for _ in range(16)]
    if style == "ties":
        pool = [random_score(rng, "moderate", reference) for _ in range(3)] + [0x00000000, 0x80000000]
        return [rng.choice(pool) for _ in range(16)]
    if style == "near" and reference == MAX_INIT:
        style = "moderate"
    return [random_score(rng, style, reference) for _ in range(16)]


# ----------------------------------------------------------------------------
# Case plan
# ----------------------------------------------------------------------------
class Plan:
    def __init__(self, rng):
        self.rng = rng
        self.events = []
        self.blocks = []
        self.changes = []        # (first cycle visible, slot, m, l)
        self.max_state = [None] * 8
        self.sum_state = [None] * 8
        self.last_close = -1
        self.close_free = 0      # first port cycle for the next row 15
        self.rows_free = [0] * 16
        self.previous_block = None
        self.slot_busy_until = [0] * 8
        self.reset_until = 0
        self.resets = []         # (first low cycle, length)

    def event(self, cycle, kind, slot=0, row=0, flags=0, aux=0, value=0, low=0):
        self.events.append((cycle, kind, slot, row, flags, aux, value, low))

    def init_slot(self, cycle, slot):
        self.event(cycle, KIND_INIT, slot=slot)
        self.changes.append((cycle + 1, slot, MAX_INIT, 0))
        self.max_state[slot] = MAX_INIT
        self.sum_state[slot] = 0

    def row_times(self, pattern, earliest_close):
        if pattern == "burst":
            gaps = [1] * 15
        elif pattern == "hd64":
            gaps = [4] * 15
        elif pattern == "hd128":
            gaps = [8] * 15
        else:
            gaps = [self.rng.randint(1, 6) for _ in range(15)]
        close = earliest_close
        while True:
            times = [close]
            for gap in reversed(gaps):
                times.insert(0, times[0] - gap)
            deficit = max([0, self.last_close + 1 - times[0], self.reset_until - times[0]] +
                          [self.rows_free[row] - times[row] for row in range(16)])
            if deficit == 0:
                return times
            close += deficit

    def add_block(self, slot, first, valid, wait=0, extra=0, pattern=None, init=False, times=None):
        rng = self.rng
        pattern = pattern or rng.choice(["burst", "hd64", "hd64", "hd128", "random"])
        if times is None:
            times = self.row_times(pattern, max(self.close_free, self.last_close + 1) + extra)
        if init:
            # the setup lands before row 0 and clear of the slot's own update
            init_cycle = max(times[0] - rng.randint(1, 3), self.slot_busy_until[slot], self.reset_until)
            if init_cycle >= times[0]:
                shift = init_cycle - times[0] + 1
                times = [time + shift for time in times]
            self.init_slot(init_cycle, slot)
        m = self.max_state[slot]
        l = self.sum_state[slot]
        scores = block_scores(rng, m)
        placement = rng.random()
        if placement < 0.3 and valid[15]:
            # the largest score in row 15, which meets the maximum in the close cycle
            largest = max(range(16), key=lambda row: asu_fp.fp_signed_magnitude(scores[row]))
            scores[largest], scores[15] = scores[15], scores[largest]
        elif placement < 0.4:
            largest = max(range(16), key=lambda row: asu_fp.fp_signed_magnitude(scores[row]))
            scores[largest], scores[0] = scores[0], scores[largest]
        for row in range(16):
            if not valid[row]:
                scores[row] = rng.getrandbits(32)
        for row in range(16):
            flags = (1 if valid[row] else 0) | (2 if first else 0)
            self.event(times[row], KIND_SCORE, slot=slot, row=row, flags=flags, value=scores[row])
        m_new, l_new, weights = block_update(m, l, scores, valid)
        close = times[15]
        if self.previous_block is not None and wait > 0:
            self.previous_block["release"] = close + 1 + wait
        else:
            wait = 0
        start = close + CLOSE_TO_START + wait
        block = {"slot": slot, "weights": weights, "count": 17, "wait": wait, "release": 0,
                 "start": start, "m": m_new, "l": l_new}
        self.blocks.append(block)
        self.max_state[slot] = m_new
        self.sum_state[slot] = l_new
        self.changes.append((start + START_TO_STATE, slot, m_new, l_new))
        self.last_close = close
        self.close_free = start + START_TO_STATE
        self.rows_free = [row_free(start, row) for row in range(16)]
        self.slot_busy_until[slot] = start + START_TO_STATE
        self.previous_block = block
        return block

    def partial_block(self, slot, rows):
        """Rows 0 to rows-1 of a block that a reset will cut off."""
        times = self.row_times("random", max(self.close_free, self.last_close + 1))[:rows]
        for row in range(rows):
            # large scores, so a maximum that outlives the reset shows in m'
            self.event(times[row], KIND_SCORE, slot=slot, row=row, flags=1, value=0x7F000000 + row)
        return times[-1]

    def reset(self, cycle, length):
        block = self.previous_block
        if block is not None and block["count"] == 17 and cycle < block["start"] + START_TO_COMMIT:
            # the update is cut: no table write, and only the weights before the reset
            block["count"] = sum(1 for k in range(16) if block["start"] + p_write(k) <= cycle) + \
                (1 if block["start"] + ALPHA_WRITE <= cycle else 0)
            self.changes = [change for change in self.changes
                            if not (change[0] == block["start"] + START_TO_STATE and change[1] == block["slot"])]
        self.max_state = [None] * 8
        self.sum_state = [None] * 8
        self.event(cycle, KIND_RESET, aux=length)
        self.resets.append((cycle, length))
        self.reset_until = cycle + length
        self.last_close = cycle + length - 1
        self.close_free = cycle + length
        self.rows_free = [cycle + length] * 16
        self.previous_block = None
        self.slot_busy_until = [cycle + length] * 8

    def state_at(self, cycle, slot):
        m = l = None
        for visible, change_slot, change_m, change_l in self.changes:
            if change_slot == slot and visible <= cycle:
                m, l = change_m, change_l
        return m, l

    def reads(self, first, last, probability):
        in_reset = set()
        for cycle, length in self.resets:
            in_reset.update(range(cycle - 1, cycle + length + 1))
        for cycle in range(first, last):
            if cycle in in_reset or self.rng.random() >= probability:
                continue
            slot = self.rng.randrange(8)
            m, l = self.state_at(cycle, slot)
            if m is not None:
                self.event(cycle, KIND_READ, slot=slot, value=m, low=l)


# ----------------------------------------------------------------------------
# Traffic
# ----------------------------------------------------------------------------
def valid_rows(rng, last):
    if not last:
        return [True] * 16
    count = rng.choice([0, 1, 5, 11, 15, 16, rng.randint(0, 16)])
    return [row < count for row in range(16)]


def random_traffic(plan, requests, tight, reset_points):
    rng = plan.rng
    pending = []
    for _ in range(requests):
        pending.append(rng.randint(1, 4))
    open_requests = {}
    done_requests = 0
    while pending or open_requests:
        free_slots = [slot for slot in range(8) if slot not in open_requests]
        if pending and free_slots and (not open_requests or rng.random() < 0.4):
            slot = rng.choice(free_slots)
            open_requests[slot] = {"left": pending.pop(0), "first": True}
        slot = rng.choice(sorted(open_requests))
        request = open_requests[slot]
        last = request["left"] == 1
        wait = rng.randint(1, 15) if rng.random() < 0.15 else 0
        extra = 0 if rng.random() < tight else rng.choice([0, 1, 3, 10, 40, 150])
        plan.add_block(slot, request["first"], valid_rows(rng, last), wait=wait, extra=extra,
                       init=request["first"])
        request["first"] = False
        request["left"] -= 1
        if request["left"] == 0:
            del open_requests[slot]
            done_requests += 1
        if reset_points and done_requests >= min(reset_points):
            reset_points.remove(min(reset_points))
            mid_block = rng.random() < 0.5
            block = plan.previous_block
            if mid_block:
                last_row = plan.partial_block(rng.randrange(8), rng.randint(1, 15))
                plan.reset(last_row + 1 + rng.randint(0, 2), rng.randint(4, 6))
            else:
                plan.reset(block["start"] + rng.choice([1, 11, 12, 30, 57, 58, 59, 60, 61, 62, 64]),
                           rng.randint(4, 6))
            # every slot is set up again after a reset
            open_requests.clear()


def tightest_rows(plan):
    """Every row of the next block at the first cycle the update allows."""
    start = plan.previous_block["start"]
    times = [row_free(start, row) for row in range(15)] + [start + START_TO_STATE]
    return times


def directed_traffic(plan):
    """Hand-placed blocks at the edges of the timing rules."""
    # a setup in the first cycle after the initial reset, row 0 right behind it
    all_valid = [True] * 16
    plan.add_block(0, True, all_valid, pattern="burst", init=True)
    # next block closes exactly when the update ends, rows in a burst
    plan.add_block(1, True, all_valid, pattern="burst", init=True)
    # hd 64 spacing right behind the update, one score every 4 cycles
    plan.add_block(0, False, all_valid, pattern="hd64")
    plan.add_block(1, False, all_valid, pattern="hd64")
    # weight store still in use when the next block closes
    plan.add_block(0, False, all_valid, wait=9, pattern="hd64")
    plan.add_block(1, False, [True] * 5 + [False] * 11, wait=1, pattern="burst")
    # rows at the first cycle that the update leaves each of them
    plan.add_block(0, False, all_valid, times=tightest_rows(plan))
    plan.add_block(1, False, all_valid, times=tightest_rows(plan))
    # the same slot again while its update runs, so m comes from new_max
    plan.add_block(1, False, all_valid, times=tightest_rows(plan))
    plan.add_block(1, False, all_valid, pattern="hd64")
    # a block without valid rows, then one with a single valid row
    plan.add_block(2, True, [False] * 16, init=True)
    plan.add_block(2, False, [True] + [False] * 15)
    # reset between two weight writes, then an access in the first cycle after it
    block = plan.add_block(3, True, all_valid, init=True)
    plan.reset(block["start"] + 20, 4)
    plan.add_block(3, True, all_valid, pattern="burst", init=True)
    plan.add_block(0, True, all_valid, pattern="hd64", init=True)


def early_close(plan):
    """A block that closes one cycle before the previous update ends."""
    all_valid = [True] * 16
    plan.add_block(0, True, all_valid, pattern="burst", init=True)
    plan.close_free -= 1
    plan.add_block(1, True, all_valid, pattern="burst", init=True)


def early_row(plan):
    """Row 3 of the next block before the subtraction of s_3."""
    all_valid = [True] * 16
    plan.add_block(0, True, all_valid, pattern="burst", init=True)
    times = tightest_rows(plan)
    times[3] -= 1
    plan.init_slot(times[0] - 1, 1)
    plan.add_block(1, True, all_valid, times=times)


def no_setup(plan):
    """A first block in a slot that still holds the state of another request."""
    all_valid = [True] * 16
    plan.add_block(0, True, all_valid, pattern="burst", init=True)
    plan.add_block(0, True, all_valid, pattern="burst")


def setup_at(plan, offset):
    """A setup of slot 1 at row 15 of its block plus `offset` cycles."""
    all_valid = [True] * 16
    plan.add_block(0, True, all_valid, pattern="burst", init=True)
    times = plan.row_times("burst", plan.close_free)
    plan.init_slot(times[0] - 1, 1)
    plan.init_slot(times[15] + offset, 1)
    plan.add_block(1, True, all_valid, times=times)


def setup_pending(plan):
    """A setup of slot 1 while the update of its block runs."""
    all_valid = [True] * 16
    plan.add_block(0, True, all_valid, pattern="burst", init=True)
    block = plan.add_block(1, True, all_valid, pattern="burst", init=True)
    plan.init_slot(block["start"] + 30, 1)


def store_in_use(plan):
    """weight_free falls after step 0 and before alpha is written."""
    all_valid = [True] * 16
    plan.add_block(0, True, all_valid, pattern="burst", init=True)
    block = plan.add_block(1, True, all_valid, pattern="burst", init=True)
    plan.event(block["start"] + 5, KIND_HOLD, aux=16)


BAD_CASES = {
    "early_close": early_close,
    "early_row": early_row,
    "no_setup": no_setup,
    "setup_closing": lambda plan: setup_at(plan, 0),
    "setup_next": lambda plan: setup_at(plan, 1),
    "setup_pending": setup_pending,
    "store_in_use": store_in_use,
}


# ----------------------------------------------------------------------------
# Output
# ----------------------------------------------------------------------------
def write_case(plan, directory, seed, name):
    os.makedirs(directory, exist_ok=True)
    header = "// generated by tests/unit/softmax/softmax_cases.py (case %s, seed %d), do not edit\n" % (name, seed)
    end = max(event[0] for event in plan.events) + 120
    plan.events.sort(key=lambda event: (event[0], event[1]))
    with open(os.path.join(directory, "events.hex"), "w") as stream:
        stream.write(header)
        for cycle, kind, slot, row, flags, aux, value, low in plan.events:
            line = (cycle << 96) | (kind << 92) | (slot << 88) | (row << 84) | (flags << 80) | \
                (aux << 64) | (value << 32) | low
            stream.write("%032x\n" % line)
        stream.write("%032x\n" % ((end << 96) | (KIND_END << 92)))
    with open(os.path.join(directory, "blocks.hex"), "w") as stream:
        stream.write(header)
        for block in plan.blocks:
            line = (block["release"] << 32) | (block["wait"] << 24) | (block["count"] << 16) | block["slot"]
            stream.write("%016x\n" % line)
        stream.write("%016x\n" % (0xFF << 16))
    with open(os.path.join(directory, "weights.hex"), "w") as stream:
        stream.write(header)
        for block in plan.blocks:
            for weight in block["weights"]:
                stream.write("%08x\n" % weight)
    return len(plan.events), len(plan.blocks), end


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--case", default="random",
                        choices=["random", "directed"] + sorted(BAD_CASES))
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--requests", type=int, default=60)
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    rng = random.Random(arguments.seed)
    plan = Plan(rng)
    plan.reset_until = 6
    if arguments.case == "random":
        random_traffic(plan, arguments.requests, tight=0.5, reset_points={arguments.requests // 3, 2 * arguments.requests // 3})
    elif arguments.case == "directed":
        directed_traffic(plan)
    else:
        BAD_CASES[arguments.case](plan)
    last = max(event[0] for event in plan.events)
    plan.reads(8, last + 100, 0.5)
    events, blocks, end = write_case(plan, arguments.out, arguments.seed, arguments.case)
    print("%s seed %d: %d events, %d blocks, %d cycles" % (arguments.case, arguments.seed, events, blocks, end))


if __name__ == "__main__":
    main()

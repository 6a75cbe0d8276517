#!/usr/bin/env python3
# ============================================================================
# ingress_vectors.py : stimulus and expected outputs, ingress and score
# ============================================================================
"""Writes the per-cycle stimulus of the ingress and score bench and the
outputs expected from it, computed with model/asu_fp.py and model/asu_model.py
and a cycle model of the beat checks of doc/interface.rst section 5.

Usage: ingress_vectors.py CASE LANES SEED OUTDIR
"""

import os
import random
import sys

HERE = os.path.dirname(os.path.abspath(__file__))
sys.path.insert(0, os.path.join(HERE, "..", "..", "..", "model"))

import asu_fp  # noqa: E402
import asu_model  # noqa: E402

# ----------------------------------------------------------------------------
# Sizes derived as in rtl/asu_ingress.v
# ----------------------------------------------------------------------------
KEY_TO_SCORE = 15
SCORE_TO_WEIGHT = 14

KIND_STRAY = 1
KIND_PACING = 2
KIND_SEQUENCE = 4
KIND_EARLY = 8


def buffer_depth(lanes):
    spacing = 32 // lanes
    wait = KEY_TO_SCORE + SCORE_TO_WEIGHT + 1 - 3
    return wait // spacing + 1 + 2


# ----------------------------------------------------------------------------
# Stimulus
# ----------------------------------------------------------------------------

class Stimulus:
    """Ingress port values, one dictionary a cycle."""

    def __init__(self):
        self.cycles = []

    def at(self, cycle):
        while len(self.cycles) <= cycle:
            self.cycles.append({"rst_n": 1, "ready": 1})
        return self.cycles[cycle]

    def setup(self, cycle, slot, blocks, rows, hd, gen, scale):
        data = (blocks - 1) | rows << 16 | (1 if hd == 128 else 0) << 21 | gen << 22 | scale << 32
        entry = self.at(cycle)
        entry["command"] = ("setup", slot, data)

    def query(self, cycle, slot, word):
        entry = self.at(cycle)
        entry["command"] = ("query", slot, word)

    def beat(self, cycle, tag, data):
        entry = self.at(cycle)
        assert "beat" not in entry, "two beats in cycle %d" % cycle
        entry["beat"] = (tag, data)

    def words(self):
        lines = []
        for entry in self.cycles:
            word = 0
            if "beat" in entry:
                tag, data = entry["beat"]
                word |= data | tag << 256 | 1 << 264
            if "command" in entry:
                kind, slot, data = entry["command"]
                word |= (1 << 265 if kind == "setup" else 1 << 266) | slot << 267 | data << 270
            word |= entry["ready"] << 334 | entry["rst_n"] << 335
            lines.append("%084x" % word)
        return lines


# ----------------------------------------------------------------------------
# Cycle model of the ingress
# ----------------------------------------------------------------------------

class Slot:
    def __init__(self):
        self.open = False
        self.gen = 0
        self.hd = 64
        self.blocks_left = 0
        self.first = True
        self.rows = 16
        self.scale = 0
        self.query_count = 0
        self.query = [0] * 128
        self.error = False
        self.reported = 0


class IngressModel:
    def __init__(self, lanes):
        self.spacing = 32 // lanes
        self.depth = buffer_depth(lanes)
        self.scores = []
        self.beats = []
        self.reports = []
        self.reset()

    def reset(self):
        self.slots = [Slot() for _ in range(8)]
        self.active = False
        self.progress_slot = 0
        self.progress_value = False
        self.progress_count = 0
        self.beat_gap = 2
        self.value_gap = self.spacing
        self.fill = 0
        self.pending = []
        self.row_bytes = []

    def cycle(self, entry):
        if not entry["rst_n"]:
            # the buffer's contents are lost with the reset
            self.reset()
            return
        popped = self.fill > 0 and entry["ready"]
        pushed = False
        beat = entry.get("beat")
        if beat is not None:
            pushed = self.check(beat)
        command = entry.get("command")
        if command is not None:
            self.command(command)
        if popped:
            self.beats.append(self.pending.pop(0))
        self.fill += (1 if pushed else 0) - (1 if popped else 0)
        if beat is not None:
            self.beat_gap = 1
            if beat[0] >> 3 & 1:
                self.value_gap = 1
            elif self.value_gap < self.spacing:
                self.value_gap += 1
        else:
            self.beat_gap = min(self.beat_gap + 1, 2)
            self.value_gap = min(self.value_gap + 1, self.spacing)

    def command(self, command):
        kind, slot, data = command
        state = self.slots[slot]
        if kind == "setup":
            state.open = True
            state.gen = data >> 22 & 1
            state.hd = 128 if data >> 21 & 1 else 64
            state.blocks_left = data & 0xFFFF
            state.first = True
            state.rows = data >> 16 & 0x1F
            state.scale = data >> 32 & 0xFFFF
            state.query_count = 0
            state.error = False
            state.reported = 0
        else:
            for e in range(8):
                state.query[8 * (state.query_count % 16) + e] = data >> (8 * e) & 0xFF
            state.query_count += 1

    def report(self, slot, kinds):
        state = self.slots[slot]
        new = kinds & ~state.reported
        if new:
            state.reported |= new
            self.reports.append((new, slot))

    def check(self, beat):
        tag, data = beat
        gen, slot, value, seq = tag >> 7, tag >> 4 & 7, tag >> 3 & 1, tag & 7
        own = self.slots[slot]
        if not own.open or own.gen != gen:
            self.report(slot, KIND_STRAY)
            return False

        request = self.progress_slot if self.active else slot
        state = self.slots[request]
        phase_value = self.active and self.progress_value
        count = self.progress_count if self.active else 0
        per_row = state.hd // 32
        complete = state.query_count >= state.hd // 8

        early = not complete
        sequence = slot != request or value != phase_value or seq != count % 8
        spacing = self.beat_gap < 2 or (value and self.value_gap < self.spacing)
        dropped = phase_value and self.fill == self.depth
        zero = early or sequence or spacing
        kinds = (KIND_EARLY if early else 0) | (KIND_SEQUENCE if sequence else 0)
        kinds |= KIND_PACING if spacing or dropped else 0
        if zero or dropped:
            state.error = True
        self.report(request, kinds)
        if dropped:
            return False

        row, index = count // per_row, count % per_row
        last_block = state.blocks_left == 0
        phase_end = count == 16 * per_row - 1
        payload = 0 if zero else data
        if phase_value:
            self.pending.append((payload, request, row, index, state.hd == 128, state.first,
                                 last_block and phase_end))
        else:
            self.row_bytes.extend(asu_model.unpack_bytes(payload, 32))
            if index == per_row - 1:
                scale32 = asu_fp.bf16_scale_to_fp32(state.scale)
                value_word = asu_model.score(state.query[:state.hd], self.row_bytes, scale32)
                row_valid = not last_block or row < state.rows
                self.scores.append((value_word, request, row, row_valid, state.first))
                self.row_bytes = []

        self.progress_slot = request
        if phase_end:
            self.active = not phase_value
            self.progress_value = not phase_value
            self.progress_count = 0
            if phase_value:
                state.first = False
                if last_block:
                    state.open = False
                else:
                    state.blocks_left -= 1
        else:
            self.active = True
            self.progress_value = phase_value
            self.progress_count = count + 1
        return phase_value


# ----------------------------------------------------------------------------
# Requests and traffic
# ----------------------------------------------------------------------------

SPECIAL_BYTES = [0x00, 0x80, 0x7F, 0xFF, 0x7E, 0xFE, 0x01, 0x81, 0x07, 0x08, 0x77, 0xF7]


def random_byte(rng):
    if rng.random() < 0.2:
        return rng.choice(SPECIAL_BYTES)
    return rng.randrange(256)


def random_scale(rng):
    choice = rng.random()
    if choice < 0.1:
        return rng.choice([0x0000, 0x8000, 0x0011, 0x7F7F, 0xFF7F])
    exponent = rng.randrange(100, 140)
    return rng.randrange(2) << 15 | exponent << 7 | rng.randrange(128)


def make_request(rng, slot, gen, hd, nblk, nval, extreme=False):
    def row():
        if extreme:
            # the largest sums of both signs
            return [rng.choice([0x7E, 0xFE])] * hd
        return [random_byte(rng) for _ in range(hd)]
    query = [0x7E] * hd if extreme else [random_byte(rng) for _ in range(hd)]
    keys = [[[row() for _ in range(16)] for _ in range(nblk)] for _ in range(4)]
    values = [[[row() for _ in range(16)] for _ in range(nblk)] for _ in range(4)]
    return asu_model.Request(rng.randrange(256), slot, gen, hd, nblk, nval, random_scale(rng),
                             query, keys, values)


def block_beats(req, block):
    per_block = 2 * 16 * req.hd // 32
    return asu_model.beats(req, 0)[per_block * block:per_block * (block + 1)]


def send_setup(stim, cycle, req):
    rows = asu_model.valid_rows(req, 0)
    stim.setup(cycle, req.slot, req.nblk, rows, req.hd, req.gen, req.scale)
    cycle += 1
    for word in asu_model.query_words(req):
        stim.query(cycle, req.slot, word)
        cycle += 1
    return cycle


def send_block(stim, cycle, beats, spacing, rng, slack=0):
    """Legal pacing, with random extra gaps up to slack cycles."""
    last_value = -spacing
    for tag, data in beats:
        if tag >> 3 & 1:
            cycle = max(cycle, last_value + spacing)
            last_value = cycle
        stim.beat(cycle, tag, data)
        cycle += 2 + (rng.randrange(slack + 1) if slack else 0)
    return cycle


# ----------------------------------------------------------------------------
# Cases
# ----------------------------------------------------------------------------

def case_normal(rng, lanes):
    """Three requests at hd 64 and 128, blocks interleaved, legal traffic."""
    spacing = 32 // lanes
    stim = Stimulus()
    first = make_request(rng, 1, 0, 64, 2, 17)
    second = make_request(rng, 6, 1, 128, 1, 64)
    third = make_request(rng, 3, 1, 128, 2, 1, extreme=True)
    cycle = 2
    for req in (first, second, third):
        cycle = send_setup(stim, cycle, req)
    cycle += 16
    order = [(first, 0), (second, 0), (third, 0), (first, 1), (third, 1)]
    for req, block in order:
        cycle = send_block(stim, cycle, block_beats(req, block), spacing, rng, slack=1)
    for c in range(cycle):
        stim.at(c)["ready"] = 1 if rng.random() < 0.7 else 0
    return stim, cycle + 200


def case_errors(rng, lanes):
    """Every beat check, once per kind and slot, and beats in reset."""
    spacing = 32 // lanes
    stim = Stimulus()
    a = make_request(rng, 2, 1, 64, 1, 9)
    b = make_request(rng, 5, 0, 64, 1, 64)
    cycle = 2

    # stray beats: closed slot, then a flood reported once
    stim.beat(cycle, 0x40, rng.getrandbits(256))
    cycle += 3
    for _ in range(4):
        stim.beat(cycle, 0x43, rng.getrandbits(256))
        cycle += 2

    # early beats of a, then its query, then a wrong generation
    stim.setup(cycle, a.slot, a.nblk, asu_model.valid_rows(a, 0), a.hd, a.gen, a.scale)
    cycle += 1
    beats_a = block_beats(a, 0)
    stim.beat(cycle, beats_a[0][0], beats_a[0][1])
    cycle += 2
    stim.beat(cycle, beats_a[1][0], beats_a[1][1])
    cycle += 1
    for word in asu_model.query_words(a):
        stim.query(cycle, a.slot, word)
        cycle += 1
    stim.beat(cycle, beats_a[2][0] ^ 0x80, beats_a[2][1])
    cycle += 2

    # rest of a with a skipped sequence number, one-cycle pacing and a
    # value beat too soon
    index = 2
    last_value = -spacing
    while index < len(beats_a):
        tag, data = beats_a[index]
        if index == 6:
            tag = (tag & ~7) | ((tag + 1) & 7)
        if tag >> 3 & 1:
            cycle = max(cycle, last_value + spacing - (1 if index == 44 else 0))
            if index == 40:
                cycle = last_value + 2
            last_value = cycle
        stim.beat(cycle, tag, data)
        cycle += 1 if index == 10 else 2
        index += 1

    # b: a stray beat inside b's block, and a beat of another open slot
    c = make_request(rng, 7, 1, 128, 1, 64)
    cycle = send_setup(stim, cycle + 4, c)
    cycle = send_setup(stim, cycle, b)
    cycle += 16
    beats_b = block_beats(b, 0)
    cycle = send_block(stim, cycle, beats_b[:5], spacing, rng)
    stim.beat(cycle, 0x90 | (beats_b[5][0] & 0x0F), beats_b[5][1])
    beats_b[20] = (0xF0 | (beats_b[20][0] & 0x0F), beats_b[20][1])
    cycle = send_block(stim, cycle + 2, beats_b[5:], spacing, rng)

    # beats while in reset raise nothing, and a beat in the first cycle after
    for c in range(cycle + 2, cycle + 8):
        stim.at(c)["rst_n"] = 0
        stim.at(c)["ready"] = 0
    stim.beat(cycle + 3, 0x40, rng.getrandbits(256))
    stim.beat(cycle + 5, 0x50, rng.getrandbits(256))
    stim.beat(cycle + 8, 0x60, rng.getrandbits(256))
    cycle += 12

    # reopen a: its stray and other kinds are reported again
    a2 = make_request(rng, 2, 0, 64, 1, 3)
    stim.beat(cycle, 0x20, rng.getrandbits(256))
    cycle = send_setup(stim, cycle + 2, a2)
    cycle += 16
    beats_a2 = block_beats(a2, 0)
    stim.beat(cycle, beats_a2[1][0], beats_a2[1][1])
    cycle = send_block(stim, cycle + 2, beats_a2[1:], spacing, rng)
    return stim, cycle + 200


def case_full(rng, lanes):
    """Value beats faster than the value unit takes them fill the buffer."""
    stim = Stimulus()
    a = make_request(rng, 4, 1, 64, 2, 64)
    cycle = send_setup(stim, 2, a) + 16
    for block in range(2):
        for tag, data in block_beats(a, block):
            stim.beat(cycle, tag, data)
            cycle += 2
    for c in range(cycle):
        stim.at(c)["ready"] = 1 if c > 200 and rng.random() < 0.25 else 0
    return stim, cycle + 400


def case_random(rng, lanes):
    """Random requests with random sequence and pacing errors.

    A dropped beat inside a block would shift every later beat of the bank
    group by one position, so this case breaks no rule that drops a beat.
    """
    spacing = 32 // lanes
    stim = Stimulus()
    cycle = 2
    generations = [0] * 8
    for _ in range(6):
        live = []
        for slot in rng.sample(range(8), 3):
            generations[slot] ^= 1
            hd = rng.choice([64, 128])
            req = make_request(rng, slot, generations[slot], hd, rng.randrange(1, 3), rng.randrange(1, 65))
            cycle = send_setup(stim, cycle, req)
            live.append(req)
        cycle += 16
        blocks = [(req, b) for req in live for b in range(req.nblk)]
        rng.shuffle(blocks)
        blocks.sort(key=lambda item: item[1])
        for req, block in blocks:
            beats = block_beats(req, block)
            last_value = -spacing
            for tag, data in beats:
                roll = rng.random()
                if roll < 0.01:
                    tag ^= 0x01
                elif roll < 0.02:
                    tag ^= 0x08
                gap = 1 if rng.random() < 0.02 else 2 + rng.randrange(2)
                if tag >> 3 & 1:
                    # one cycle short of the value spacing now and then
                    cycle = max(cycle, last_value + spacing - (1 if rng.random() < 0.03 else 0))
                if tag >> 3 & 1:
                    last_value = cycle
                stim.beat(cycle, tag, data)
                cycle += gap
        cycle += 40
    for c in range(cycle):
        stim.at(c)["ready"] = 1 if rng.random() < 0.6 else 0
    return stim, cycle + 200


def case_flood(rng, lanes):
    """A beat in every cycle: the key beat queue must hold, the buffer drops."""
    stim = Stimulus()
    a = make_request(rng, 6, 0, 128, 2, 64)
    cycle = send_setup(stim, 2, a) + 16
    for tag, data in block_beats(a, 0) + block_beats(a, 1):
        stim.beat(cycle, tag, data)
        cycle += 1
    for c in range(cycle):
        stim.at(c)["ready"] = 1 if rng.random() < 0.1 else 0
    return stim, cycle + 300


CASES = {"normal": case_normal, "errors": case_errors, "full": case_full, "random": case_random,
         "flood": case_flood}


# ----------------------------------------------------------------------------
# Output files
# ----------------------------------------------------------------------------

def main():
    name, lanes, seed, outdir = sys.argv[1], int(sys.argv[2]), int(sys.argv[3]), sys.argv[4]
    rng = random.Random(seed)
    stim, length = CASES[name](rng, lanes)
    stim.at(length - 1)
    for c in range(2):
        stim.at(c)["rst_n"] = 0
    model = IngressModel(lanes)
    for entry in stim.cycles:
        model.cycle(entry)

    os.makedirs(outdir, exist_ok=True)
    with open(os.path.join(outdir, "stimulus.hex"), "w") as handle:
        handle.write("\n".join(stim.words()) + "\n")
    with open(os.path.join(outdir, "scores.hex"), "w") as handle:
        for value, slot, row, row_valid, first in model.scores:
            handle.write("%011x\n" % (value | slot << 32 | row << 35 | int(row_valid) << 39 | int(first) << 40))
    with open(os.path.join(outdir, "beats.hex"), "w") as handle:
        for data, slot, row, index, hd128, first, last in model.beats:
            meta = slot | row << 3 | index << 7 | int(hd128) << 9 | int(first) << 10 | int(last) << 11
            handle.write("%068x\n" % (data | meta << 256))
    with open(os.path.join(outdir, "reports.hex"), "w") as handle:
        for code, slot in model.reports:
            handle.write("%02x\n" % (code | slot << 4))
    flags = sum(1 << s for s in range(8) if model.slots[s].error)
    with open(os.path.join(outdir, "counts.hex"), "w") as handle:
        for number in (len(stim.cycles), len(model.scores), len(model.beats), len(model.reports), flags):
            handle.write("%08x\n" % number)
    print("case %s lanes %d: %d cycles, %d scores, %d value beats, %d reports, error flags %02x"
          % (name, lanes, len(stim.cycles), len(model.scores), len(model.beats), len(model.reports), flags))


if __name__ == "__main__":
    main()

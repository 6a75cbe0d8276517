#!/usr/bin/env python3
# ============================================================================
# partition_vectors.py : partition smoke stimulus and expected partials
# ============================================================================
"""Writes the per-cycle port stimulus of the partition smoke bench and the
partial of every request from model/asu_model.py partial().

Usage: partition_vectors.py CASE LANES SEED OUTDIR
"""

import os
import random
import sys

HERE = os.path.dirname(os.path.abspath(__file__))
sys.path.insert(0, HERE)
sys.path.insert(0, os.path.join(HERE, "..", "..", "..", "model"))

import asu_model  # noqa: E402
from ingress_vectors import block_beats, make_request  # noqa: E402

GROUP = 0


class PortStimulus:
    """Partition port values, one dictionary a cycle."""

    def __init__(self):
        self.cycles = []

    def at(self, cycle):
        while len(self.cycles) <= cycle:
            self.cycles.append({"rst_n": 1, "pt_ready": 1})
        return self.cycles[cycle]

    def command(self, cycle, op, slot, data):
        entry = self.at(cycle)
        assert "command" not in entry
        entry["command"] = (op, slot, data)

    def beat(self, cycle, tag, data):
        entry = self.at(cycle)
        assert "beat" not in entry
        entry["beat"] = (tag, data)

    def words(self):
        lines = []
        for entry in self.cycles:
            word = 0
            if "beat" in entry:
                tag, data = entry["beat"]
                word |= data | tag << 256 | 1 << 264
            if "command" in entry:
                op, slot, data = entry["command"]
                word |= 1 << 265 | op << 266 | slot << 268 | data << 271
            word |= entry["pt_ready"] << 335 | entry["rst_n"] << 336
            lines.append("%085x" % word)
        return lines


def setup_data(req):
    scale = req.scale
    if (scale >> 7) & 0xFF == 0xFF:
        scale = (scale & 0x8000) | 0x7F7F
    rows = asu_model.valid_rows(req, GROUP)
    return ((req.nblk - 1) | rows << 16 | (1 if req.hd == 128 else 0) << 21
            | req.gen << 22 | scale << 32)


def send_request(stim, cycle, req):
    stim.command(cycle, 0, req.slot, setup_data(req))
    cycle += 1
    for word in asu_model.query_words(req):
        stim.command(cycle, 1, req.slot, word)
        cycle += 1
    return cycle


def send_block(stim, cycle, beats, spacing, early=(), renumber=()):
    """Beats at the fastest legal pacing. Beats whose index is in early come
    one cycle after the previous beat, and those in renumber carry a wrong
    seq."""
    last_value = -spacing
    for index, (tag, data) in enumerate(beats):
        if tag >> 3 & 1:
            cycle = max(cycle, last_value + spacing)
            last_value = cycle
        if index in renumber:
            tag = (tag & ~7) | ((tag + 3) & 7)
        stim.beat(cycle, tag, data)
        cycle += 1 if index + 1 in early else 2
    return cycle


def case_smoke(rng, lanes):
    spacing = 32 // lanes
    stim = PortStimulus()
    first = make_request(rng, 1, 1, 64, 2, 37)
    second = make_request(rng, 4, 0, 128, 1, 64)
    cycle = 8
    cycle = send_request(stim, cycle, first)
    cycle = send_request(stim, cycle, second)
    cycle += 16
    for req, block in ((first, 0), (second, 0), (first, 1)):
        cycle = send_block(stim, cycle, block_beats(req, block), spacing)
    for c in range(cycle + 2000):
        stim.at(c)["pt_ready"] = 1 if rng.random() < 0.8 else 0
    return stim, [(first, frozenset(), []), (second, frozenset(), [])]


def case_errors(rng, lanes):
    """A pacing error in a key phase and a sequence error in a value phase.
    Both requests complete, the first with its error flag."""
    spacing = 32 // lanes
    stim = PortStimulus()
    first = make_request(rng, 2, 0, 128, 2, 50)
    second = make_request(rng, 7, 1, 64, 1, 20)
    cycle = 8
    cycle = send_request(stim, cycle, first)
    cycle = send_request(stim, cycle, second)
    cycle += 16
    per_block = 2 * 16 * first.hd // 32
    cycle = send_block(stim, cycle, block_beats(first, 0), spacing, early={9})
    cycle = send_block(stim, cycle, block_beats(second, 0), spacing)
    cycle = send_block(stim, cycle, block_beats(first, 1), spacing, renumber={70})
    zeroed = frozenset({9, per_block + 70})
    for c in range(cycle + 2000):
        stim.at(c)["pt_ready"] = 1 if rng.random() < 0.5 else 0
    reports = [(0x2, first.slot), (0x4, first.slot)]
    return stim, [(first, zeroed, reports), (second, frozenset(), [])]


CASES = {"smoke": case_smoke, "errors": case_errors}


def main():
    name, lanes, seed, outdir = sys.argv[1], int(sys.argv[2]), int(sys.argv[3]), sys.argv[4]
    rng = random.Random(seed)
    stim, requests = CASES[name](rng, lanes)
    for c in range(6):
        stim.at(c)["rst_n"] = 0

    expected = [[0] * 65 for _ in range(8)]
    lengths = [0] * 8
    errors = 0
    reports = []
    for req, zeroed, raised in requests:
        m, l, o = asu_model.partial(req, GROUP, zeroed)
        if zeroed:
            errors |= 1 << req.slot
        reports.extend(raised)
        beats = [m << 32 | l]
        for w in range(req.hd // 8):
            for j in range(4):
                beats.append(o[8 * w + j + 4] << 32 | o[8 * w + j])
        expected[req.slot] = beats + [0] * (65 - len(beats))
        lengths[req.slot] = len(beats)

    os.makedirs(outdir, exist_ok=True)
    with open(os.path.join(outdir, "stimulus.hex"), "w") as handle:
        handle.write("\n".join(stim.words()) + "\n")
    with open(os.path.join(outdir, "partials.hex"), "w") as handle:
        for slot in range(8):
            for beat in expected[slot]:
                handle.write("%016x\n" % beat)
    with open(os.path.join(outdir, "reports.hex"), "w") as handle:
        for code, slot in reports:
            handle.write("%02x\n" % (code | slot << 4))
        handle.write("00\n")
    with open(os.path.join(outdir, "counts.hex"), "w") as handle:
        handle.write("%08x\n" % len(stim.cycles))
        for slot in range(8):
            handle.write("%08x\n" % lengths[slot])
        handle.write("%08x\n" % errors)
        handle.write("%08x\n" % len(reports))
    print("case %s lanes %d: %d cycles, requests on slots %s"
          % (name, lanes, len(stim.cycles), [req.slot for req, _, _ in requests]))


if __name__ == "__main__":
    main()

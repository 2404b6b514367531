#!/usr/bin/env python3
"""Vectors for the intake unit bench, from the cycle model of the engine."""

import argparse
import os
import random
import sys

HERE = os.path.dirname(os.path.abspath(__file__))
sys.path.insert(0, os.path.join(HERE, "..", "..", "..", "model"))

from engine import (NEW_BEATS, HISTORY_BEATS, KIND_HISTORY, KIND_NEW, KIND_CONFIG,  # noqa: E402
                    FLAG_REQUEST)
from stimulus import (TracedEngine, ErrorsAlwaysValid, ResetPins, Source,  # noqa: E402
                      idle, config, stray, segment)

TAPS = 4

# control bits of the expected file
IN_READY = 0
PAIR_VALID = 1
PAIR_FIRST = 2
PAIR_SEG = 3
DL_VALID = 4
DL_START = 5
DL_BLOCK = 6
SEG_START = 7
CAP_VALID = 8
CAP_FIRST = 9
SEG_ABORT = 10
EVENT_PROTOCOL = 11
EVENT_UNDERRUN = 12
EVENT_REQUEST = 13
TAKE_PULSE = 14
CHECK = 15
CHECK_CONFIG = 16
CHECK_TAG = 17


def plan(rng):
    actions = [
        segment(flaw=("underrun", 3)),
        idle(5),
        config(0x01, 0x7),
        config(0x02, 0x1003),
        config(0x02, 0),
        config(0x03, 1),
        config(0x04, 0xA),
        config(0x05, 0),
        config(0x05, 0xFFF),
        config(0x06, 0),
        config(0x00, 0xFFFFFFFF),
        config(0x07, 0x5),
        config(0xFF, 0x3),
        config(0x03, 0x2),
        stray(KIND_NEW, 3),
        stray(3, 2),
        idle(3),
        segment(history_gap=0.3),
        segment(),
        config(0x04, 0x5),
        config(0x06, 1),
        segment(flaw=("history", 0, KIND_NEW)),
        segment(flaw=("history", 40, KIND_CONFIG)),
        segment(flaw=("history", 71, 3)),
        segment(flaw=("take", 0, KIND_HISTORY)),
        segment(flaw=("take", 77, KIND_CONFIG)),
        segment(flaw=("take", 200, 3)),
        segment(flaw=("underrun", 0)),
        segment(flaw=("underrun", 511)),
        segment(continuous=False),
        segment(flaw=("take", 511, KIND_HISTORY)),
        idle(40),
        segment(reset_at=("history", 30), reset_length=16),
        segment(history_gap=0.1),
        segment(reset_at=("take", 130), reset_length=23),
        config(0x04, 0x0),
        config(0x01, 0x3),
        segment(),
        idle(7),
        stray(KIND_NEW, 300),
        config(0x06, 0),
        segment(flaw=("underrun", 64)),
        segment(),
    ]
    for _ in range(6):
        kind = rng.choice(("ok", "underrun", "take", "history"))
        if kind == "ok":
            actions.append(segment(history_gap=rng.choice((0.0, 0.2))))
        elif kind == "underrun":
            actions.append(segment(flaw=("underrun", rng.randrange(NEW_BEATS))))
        elif kind == "take":
            actions.append(segment(flaw=("take", rng.randrange(NEW_BEATS), rng.choice((0, 2, 3)))))
        else:
            actions.append(segment(flaw=("history", rng.randrange(HISTORY_BEATS), rng.choice((1, 2, 3)))))
        actions.append(idle(rng.randrange(4)))
    actions.append(idle(20))
    return actions


def set_wave(rng, cycles):
    value = 0
    wave = []
    next_toggle = rng.randrange(100, 3000)
    for cycle in range(cycles):
        if cycle == next_toggle:
            value ^= 1
            next_toggle = cycle + rng.randrange(1, 3000)
        wave.append(value)
    return wave


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("out", help="folder for the vector files")
    parser.add_argument("--seed", type=int, default=1)
    args = parser.parse_args()
    rng = random.Random(args.seed)

    reset = ResetPins()
    engine = TracedEngine(TAPS)
    source = Source(engine, rng, plan(rng), reset)
    engine.run(40000, reset, source, ErrorsAlwaysValid())
    cycles = max(source.offers) + 20

    wave = set_wave(rng, cycles)
    ready = [bool(engine.ready.get(c, False)) for c in range(cycles)]
    stepped = engine.stepped

    def clear(first, last_cycle):
        return all(c in stepped for c in range(first, last_cycle))

    control = [0] * cycles
    pair = [0] * cycles
    beat = [0] * cycles
    config_words = [0] * cycles
    tags = [0] * cycles
    hist_list = []

    def mark(cycle, bit):
        if cycle < cycles:
            control[cycle] |= 1 << bit

    for c in range(cycles):
        if ready[c]:
            mark(c, IN_READY)
        if c >= 4:
            mark(c, CHECK)
        if c - 1 in stepped:
            step, interval, freeze, enables, offset = engine.registers[c - 1]
            config_words[c] = step | interval << 4 | freeze << 16 | enables << 20 | offset << 28
            mark(c, CHECK_CONFIG)

    # segment tags and history
    segments = {}
    sequence = 0
    previous_start = 0
    start_enables = dict(engine.starts)
    history = []
    for cycle, data, first in engine.history_beats:
        if first:
            if not clear(previous_start, cycle):
                sequence = 0
            previous_start = cycle
            tag = wave[cycle] | start_enables[cycle] << 1 | (sequence & 3) << 9
            sequence += 1
            history = []
            segments[cycle] = (tag, history)
        history.append(data)
        if clear(cycle, cycle + 1):
            mark(cycle + 1, DL_VALID)
            beat[cycle + 1] = data
            if first:
                mark(cycle + 1, DL_START)
                mark(cycle + 1, SEG_START)
                mark(cycle + 1, CHECK_TAG)
                tags[cycle + 1] = tag

    # takes belong to the latest segment start before them
    starts = sorted(segments)
    for cycle, data, index in engine.takes:
        owner = max(s for s in starts if s < cycle)
        tag, history = segments[owner]
        if clear(cycle, cycle + 1):
            mark(cycle + 1, DL_VALID)
            mark(cycle + 1, CAP_VALID)
            mark(cycle + 1, TAKE_PULSE)
            beat[cycle + 1] = data
            if index % 4 == 3:
                mark(cycle + 1, DL_BLOCK)
            if index == 0:
                mark(cycle + 1, CAP_FIRST)
        for k in range(4):
            out = cycle + 2 + k
            if clear(cycle, out):
                mark(out, PAIR_VALID)
                pair[out] = data >> (16 * k) & 0xFFFF
                if k == 0 and index % 4 == 0:
                    mark(out, PAIR_FIRST)
                if k == 0 and index == 0:
                    mark(out, PAIR_SEG)
                    mark(out, CHECK_TAG)
                    tags[out] = tag
                    words = history[-4:]
                    hist_list.append(sum(w << (64 * i) for i, w in enumerate(words)))

    for cycle in engine.aborts:
        if clear(cycle, cycle + 1):
            mark(cycle + 1, SEG_ABORT)

    for cycle, flag, name in engine.events:
        if not clear(cycle, cycle + 1):
            continue
        if name == "protocol":
            mark(cycle + 1, EVENT_PROTOCOL)
        elif name == "underrun":
            mark(cycle + 1, EVENT_UNDERRUN)
        elif flag == FLAG_REQUEST:
            mark(cycle + 1, EVENT_REQUEST)

    os.makedirs(args.out, exist_ok=True)

    def write(name, values, digits):
        with open(os.path.join(args.out, name), "w") as f:
            for v in values:
                f.write("%0*x\n" % (digits, v))

    stimulus = []
    for c in range(cycles):
        rst_n = 0 if c in reset else 1
        offer = source.offers.get(c)
        if offer is None and c not in stepped and rng.random() < 0.5:
            offer = (rng.randrange(4), rng.getrandbits(64))
        valid = 1 if offer is not None else 0
        kind, data = offer if offer is not None else (rng.randrange(4), rng.getrandbits(64))
        stimulus.append(data | kind << 64 | valid << 66 | rst_n << 67 | wave[c] << 68)

    write("stimulus.hex", stimulus, 18)
    write("control.hex", control, 5)
    write("pair.hex", pair, 4)
    write("beat.hex", beat, 16)
    write("config.hex", config_words, 10)
    write("tag.hex", tags, 3)
    write("history.hex", hist_list or [0], 64)
    with open(os.path.join(args.out, "counts.vh"), "w") as f:
        f.write("localparam CYCLES = %d;\n" % cycles)
        f.write("localparam HISTORY_ENTRIES = %d;\n" % max(1, len(hist_list)))

    full = sum(1 for _, _, i in engine.takes if i == NEW_BEATS - 1)
    print("intake vectors: %d cycles, %d segments, %d complete, %d takes, %d aborts, %d log events"
          % (cycles, len(segments), full, len(engine.takes), len(engine.aborts), len(engine.events)))


if __name__ == "__main__":
    main()

#!/usr/bin/env python3
"""Vectors for the status unit bench, from the cycle model of the engine."""

import argparse
import os
import random
import sys

HERE = os.path.dirname(os.path.abspath(__file__))
sys.path.insert(0, os.path.join(HERE, "..", "..", "..", "model"))
sys.path.insert(0, os.path.join(HERE, "..", "intake"))

from engine import (HISTORY_BEATS, NEW_BEATS, KIND_NEW, KIND_CONFIG,  # noqa: E402
                    FLAG_SKIPPED, FLAG_DISCARDED, FLAG_REQUEST)
from stimulus import (TracedEngine, ErrorsAlwaysValid, ResetPins, Source,  # noqa: E402
                      idle, config, stray, segment)

TAPS = 4
EVENT_BITS = {"updates": 0, "skipped": 1, "discarded": 2, "protocol": 3, "underrun": 4}
REQUEST_BIT = 5


class BusyEngine(TracedEngine):
    """Adds adaptation events (updates, skipped and discarded windows) at a
    rate that changes over the run, on top of those the model makes itself.
    An added update goes through the model's own completion. Some updates
    are placed near the first output cycles of a segment, where a packet
    just fits or is just held back."""

    def __init__(self, taps, rng, rates):
        super().__init__(taps)
        # Short update sequences, so that the model's own updates do not
        # hold back the added ones for long.
        self.set_cycles = 40
        self.idle_cycles = 50
        self.rng = rng
        self.rates = rates
        self.set_after = {}
        self.freeze_after = {}
        self.placed = set()
        self.segments_seen = 0

    def take_new(self, cycle, data):
        if not self.segment.take_cycles:
            self.placed.add(cycle + 126 + self.segments_seen % 14)
            self.segments_seen += 1
        super().take_new(cycle, data)

    def rate(self, cycle):
        for first, last, rate in self.rates:
            if first <= cycle < last:
                return rate
        return 1 / 400

    def step_cycle(self, cycle, beat, error):
        logged = len(self.log)
        super().step_cycle(cycle, beat, error)
        rate = self.rate(cycle)
        names = {name for _, _, name in self.log[logged:]}
        logged = len(self.log)
        if "skipped" not in names and self.rng.random() < rate:
            self.count("skipped", FLAG_SKIPPED, cycle)
        if "discarded" not in names and self.rng.random() < rate:
            self.count("discarded", FLAG_DISCARDED, cycle)
        self.events.extend(self.log[logged:])
        # The model's packet reads the set number of its horizon from the last
        # completion alone, so completions stay a few cycles apart.
        spaced = cycle - self.set_done_cycle > 8
        if self.pending_update is None and spaced and (cycle + 1 in self.placed or self.rng.random() < rate):
            self.pending_update = dict(bins=self.set_bins, tail=self.set_tail, written=self.response,
                                       done=cycle + 1, last_error=cycle)
        self.set_after[cycle] = self.set_number
        self.freeze_after[cycle] = self.freeze


def plan(rng):
    actions = [
        config(0x06, 0),
        segment(),
        config(0x03, 1),
        config(0x06, 0),
        segment(flaw=("underrun", 9)),
        config(0x03, 0),
        idle(200),
        config(0x06, 0),
        config(0x03, 1),
        idle(10),
        config(0x06, 0),
        config(0x00, 0),
        config(0x03, 0),
        idle(10),
        config(0x06, 0),
        idle(1),
        config(0x03, 1),
        idle(10),
        config(0x03, 0),
        segment(flaw=("take", 100, KIND_CONFIG)),
        segment(),
        stray(KIND_NEW, 300),
        idle(50),
    ]
    for _ in range(260):
        actions.append(segment(flaw=("underrun", 1)))
    for _ in range(12):
        choice = rng.randrange(6)
        if choice == 0:
            actions.append(segment())
        elif choice == 1:
            actions.append(segment(flaw=("underrun", rng.randrange(NEW_BEATS))))
        elif choice == 2:
            actions.append(segment(flaw=("history", rng.randrange(HISTORY_BEATS), 3)))
        elif choice == 3:
            actions.append(config(0x03, rng.randrange(2)))
            actions.append(config(0x06, 0))
        elif choice == 4:
            actions.append(stray(rng.choice((KIND_NEW, 3)), rng.randrange(1, 6)))
        else:
            actions.append(segment(reset_at=("take", rng.randrange(NEW_BEATS)),
                                   reset_length=rng.randrange(16, 30)))
        actions.append(idle(rng.randrange(10)))
    actions.append(idle(300))
    return actions


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("out", help="folder for the vector files")
    parser.add_argument("--seed", type=int, default=1)
    args = parser.parse_args()
    rng = random.Random(args.seed)

    rates = [(3000, 8000, 1 / 2), (36000, 37000, 1 / 3)]
    reset = ResetPins()
    engine = BusyEngine(TAPS, rng, rates)
    source = Source(engine, rng, plan(rng), reset)
    engine.run(50000, reset, source, ErrorsAlwaysValid())
    cycles = max(source.offers) + 300
    stepped = engine.stepped

    stimulus = [0] * (cycles + 1)
    for cycle, _, _ in engine.takes:
        stimulus[cycle + 1] |= 1 << 6
    for cycle, flag, name in engine.events:
        if cycle >= cycles:
            continue
        if name in EVENT_BITS:
            stimulus[cycle + 1] |= 1 << EVENT_BITS[name]
        elif flag == FLAG_REQUEST:
            stimulus[cycle + 1] |= 1 << REQUEST_BIT
    for c in range(cycles):
        if c not in stepped:
            stimulus[c] |= 1 << 9
        if c - 1 in stepped:
            stimulus[c] |= engine.set_after[c - 1] << 7 | engine.freeze_after[c - 1] << 8

    expected = [0] * cycles
    packets = 0
    for cycle, (status, word, _, _) in engine.outputs.items():
        if status and 0 < cycle <= cycles:
            expected[cycle - 1] = 1 << 16 | word
            packets += 1
    for c in range(cycles):
        if c >= 4 and c + 1 in stepped:
            expected[c] |= 1 << 17

    os.makedirs(args.out, exist_ok=True)
    with open(os.path.join(args.out, "stimulus.hex"), "w") as f:
        for v in stimulus[:cycles]:
            f.write("%03x\n" % v)
    with open(os.path.join(args.out, "expected.hex"), "w") as f:
        for v in expected:
            f.write("%05x\n" % v)
    with open(os.path.join(args.out, "counts.vh"), "w") as f:
        f.write("localparam CYCLES = %d;\n" % cycles)

    print("status vectors: %d cycles, %d events, %d takes, %d status beats"
          % (cycles, len(engine.events), len(engine.takes), packets))


if __name__ == "__main__":
    main()

#!/usr/bin/env python3
"""Writes the tail bench's stimulus and expected outputs from the reference model."""

import argparse
import os
import random
import sys

HERE = os.path.dirname(os.path.abspath(__file__))
sys.path.insert(0, os.path.join(HERE, "..", "..", "..", "model"))

from engine import HISTORY_BEATS, NEW_BEATS, LATENCY, TAKE_SPACING
from mainpath import main_block, tail_output, FLAT_BINS

# Unit timing, counted from the take of a new-data beat
TAIL_LATENCY = 5
TAKE_TO_Y = LATENCY - TAIL_LATENCY
EARLY_LEAD = 63
WRITE_DELAY = 3
RESET_LENGTH = 16

STIMULUS_FIELDS = [
    ("rst_early", 1), ("rst", 1),
    ("dl_valid", 1), ("dl_start", 1), ("dl_block", 1), ("dl_set", 1), ("dl_seq", 2), ("dl_data", 64),
    ("early_seg", 1), ("early_tag_set", 1), ("early_tag_enables", 8), ("early_tag_seq", 2),
    ("y_valid", 1), ("y_first", 1), ("y_seg", 1), ("y_pair", 32), ("y_tag_set", 1),
    ("y_tag_enables", 8), ("y_tag_seq", 2),
    ("shadow_write", 1), ("shadow_slot", 3), ("shadow_delay", 10), ("shadow_weight", 12),
    ("status_valid", 1), ("status_data", 16),
]

# Fields that stop while the upstream units are in reset
STREAM_FIELDS = {name for name, _ in STIMULUS_FIELDS} - {"rst_early", "rst"}


def pack(samples, bits=8):
    word = 0
    for i, s in enumerate(samples):
        word |= (s & ((1 << bits) - 1)) << (bits * i)
    return word


class Bench:
    def __init__(self, taps, seed):
        self.taps = taps
        self.rng = random.Random(seed)
        self.inputs = {}
        self.outputs = {}
        self.set_changes = [(0, None)]
        self.cycle = 0
        self.seq = 0
        self.active = 0
        self.switched = 0

    def put(self, cycle, **fields):
        slot = self.inputs.setdefault(cycle, {})
        for name, value in fields.items():
            assert name not in slot, (cycle, name)
            slot[name] = value

    def expect(self, cycle, status, word):
        assert cycle not in self.outputs, cycle
        self.outputs[cycle] = (status, word)

    # reset of the engine, rst one cycle behind rst_early

    def reset(self, length=RESET_LENGTH):
        start = self.cycle
        for cycle, fields in self.inputs.items():
            if cycle >= start:
                for name in STREAM_FIELDS:
                    fields.pop(name, None)
        self.outputs = {c: v for c, v in self.outputs.items() if c <= start}
        self.set_changes = [(c, v) for c, v in self.set_changes if c <= start]
        for cycle in range(start, start + length):
            self.put(cycle, rst_early=1)
            self.put(cycle + 1, rst=1)
        self.set_changes.append((start + 2, 0))
        self.active = 0
        self.switched = start
        self.seq = 0
        self.cycle = start + length + 1

    def idle(self, cycles):
        self.cycle += cycles

    # coefficient sets are (number, [(delay, weight), ...])

    def load_shadow(self, tail_set, at):
        for slot, (delay, weight) in enumerate(tail_set[1][:self.taps]):
            self.put(at + slot, shadow_write=1, shadow_slot=slot, shadow_delay=delay,
                     shadow_weight=weight & 0xFFF)

    def status(self, at, beats=4):
        for k in range(beats):
            word = self.rng.getrandbits(16)
            self.put(at + k, status_valid=1, status_data=word)
            self.expect(at + k + 1, 1, word)

    def segment(self, tail_set, enables, beats=NEW_BEATS, random_main=False, gap=1, fill=None):
        """History at one beat a cycle, then new data on the take grid. With
        fewer than NEW_BEATS beats the segment stops at a missed take slot.
        With fill, every sample has that value."""
        number, pairs = tail_set[0], tail_set[1][:self.taps]
        enables &= (1 << self.taps) - 1
        seq = self.seq
        self.seq = (seq + 1) % 4
        history = [self.rng.randint(-128, 127) for _ in range(8 * HISTORY_BEATS)]
        samples = [self.rng.randint(-128, 127) for _ in range(8 * beats)]
        if fill is not None:
            history = [fill] * len(history)
            samples = [fill] * len(samples)
        start = self.cycle

        for b in range(HISTORY_BEATS):
            fields = dict(dl_valid=1, dl_data=pack(history[8 * b:8 * b + 8]))
            if b == 0:
                fields.update(dl_start=1, dl_set=number, dl_seq=seq)
            self.put(start + b + WRITE_DELAY, **fields)

        first_take = start + HISTORY_BEATS
        for k in range(beats):
            take = first_take + TAKE_SPACING * k
            self.put(take + WRITE_DELAY, dl_valid=1, dl_data=pack(samples[8 * k:8 * k + 8]),
                     dl_block=int(k % 4 == 3))

        blocks = beats // 4
        full = history + samples
        first_y = first_take + TAKE_TO_Y
        if blocks:
            self.put(first_y - EARLY_LEAD, early_seg=1, early_tag_set=number,
                     early_tag_enables=enables, early_tag_seq=seq)
            if number != self.active:
                self.set_changes.append((first_y + 1, number))
                self.active = number
                self.switched = first_y

        for b in range(blocks):
            base = len(history) + 32 * b
            if random_main:
                main = [self.rng.randint(-32768, 32767) for _ in range(32)]
            else:
                main = main_block(full[base - 32:base + 32], FLAT_BINS)
            for i in range(16):
                cycle = first_y + 16 * b + i
                lanes = []
                for lane in range(2):
                    n = 32 * b + 2 * i + lane
                    products = [full[len(history) + n - delay] * weight
                                for slot, (delay, weight) in enumerate(pairs)
                                if enables >> slot & 1]
                    lanes.append(tail_output(main[2 * i + lane], products))
                self.put(cycle, y_valid=1, y_first=int(i == 0), y_seg=int(b == 0 and i == 0),
                         y_pair=pack(main[2 * i:2 * i + 2], 16), y_tag_set=number,
                         y_tag_enables=enables, y_tag_seq=seq)
                self.expect(cycle + TAIL_LATENCY, 0, pack(lanes))

        end = first_take + TAKE_SPACING * (beats - 1) if beats == NEW_BEATS else first_take + TAKE_SPACING * beats
        self.cycle = end + gap
        return dict(start=start, first_take=first_take, first_y=first_y, end=end, blocks=blocks)

    # files

    def write(self, folder, extra=200):
        total = max(max(self.inputs), max(self.outputs)) + extra
        with open(os.path.join(folder, "stimulus.txt"), "w") as f:
            for cycle in range(total):
                fields = self.inputs.get(cycle, {})
                f.write(" ".join("%x" % fields.get(name, 0) for name, _ in STIMULUS_FIELDS) + "\n")
        changes = sorted(self.set_changes, key=lambda c: c[0])
        with open(os.path.join(folder, "expected.txt"), "w") as f:
            active = None
            index = 0
            for cycle in range(total):
                while index < len(changes) and changes[index][0] <= cycle:
                    active = changes[index][1]
                    index += 1
                care = int(active is not None)
                status, word = self.outputs.get(cycle, (0, 0))
                valid = int(cycle in self.outputs)
                f.write("%x %x %x %x %x\n" % (care, active or 0, valid, status, word))
        return total


def tail_sets(rng):
    def weights(fixed):
        return [fixed.get(k, rng.randint(-2048, 2047)) for k in range(6)]

    def build(number, delays, fixed):
        return (number, list(zip(delays, weights(fixed))))

    reset_set = (0, [(33, 0)] * 6)
    first = build(1, [33, 543, 100, 257, 200, 64], {2: -2048})
    second = build(0, [543, 33, 540, 41, 300, 480], {0: 2047})
    third = build(1, [256, 34, 35, 36, 406, 128], {})
    fourth = build(1, [512, 543, 33, 77, 320, 95], {1: -1})
    return reset_set, first, second, third, fourth


def scenario(taps, seed, late_set=False):
    bench = Bench(taps, seed)
    reset_set, first, second, third, fourth = tail_sets(bench.rng)

    bench.reset()
    bench.idle(10)
    bench.status(bench.cycle)
    bench.idle(10)

    # reset set, then delays 33 -> 543 and 543 -> 33 back to back
    s0 = bench.segment(reset_set, 0b111111, beats=64)
    bench.load_shadow(first, s0["end"] - 12)
    s1 = bench.segment(first, 0b111111)
    bench.status(s0["end"] + TAKE_TO_Y + 20)
    bench.load_shadow(second, s1["first_y"] + 200)
    s2 = bench.segment(second, 0b001011)
    bench.status(s1["end"] + TAKE_TO_Y + 20)
    bench.load_shadow(third, s2["first_y"] + 200)

    # Same set again, stopped inside block 20. The next history starts so that
    # its first write meets the read-ahead past the last complete block.
    s3 = bench.segment(second, 0b000110, beats=4 * 20 + 2, random_main=True)
    last_block_take = s3["first_take"] + TAKE_SPACING * 4 * 19
    bench.cycle = last_block_take + TAKE_TO_Y + 15 - WRITE_DELAY - 1

    # a new set in a segment stopped before its first block, applied by the next
    bench.segment(third, 0b111111, beats=2)
    s5 = bench.segment(third, 0b110101)

    # reset in the middle of the stream, access right after it
    bench.cycle = s5["first_y"] + 16 * 40 + 7
    bench.reset()
    bench.status(bench.cycle)
    bench.idle(4)
    s6 = bench.segment(reset_set, 0b101010, beats=24)
    bench.load_shadow(fourth, s6["start"] + 10)
    s7 = bench.segment(fourth, 0b111101, beats=64)
    bench.status(s7["end"] + TAKE_TO_Y + 20)

    # The largest products in every slot at once: samples of -128 against
    # weights of -2048. The set is complete before the segment's first
    # history beat, as the adaptation unit delivers it.
    largest = (0, [(33 + slot, -2048) for slot in range(6)])
    if late_set:
        # Bad case: the set is loaded about 70 cycles after the segment's
        # first history beat, which the bench must refuse.
        bench.load_shadow(largest, s7["first_y"] + 200)
    else:
        assert bench.switched + 1 < bench.cycle - bench.taps
        bench.load_shadow(largest, bench.cycle - bench.taps)
    bench.segment(largest, 0b111111, beats=32, fill=-128)
    random_segments(bench, largest, 10)
    bench.idle(200)
    return bench


def random_segments(bench, latest, count):
    """Random lengths, stops, gaps, delays and enables. A new set is loaded
    only after the last one has been switched in, and before the history of
    the segment that first carries it."""
    rng = bench.rng
    for _ in range(count):
        start = bench.cycle
        if latest[0] == bench.active and bench.switched + 1 < start - bench.taps and rng.random() < 0.6:
            pairs = [(rng.randint(33, 543), rng.randint(-2048, 2047)) for _ in range(6)]
            latest = (latest[0] ^ 1, pairs)
            bench.load_shadow(latest, rng.randint(max(bench.switched + 1, start - 300), start - bench.taps))
        beats = rng.choice([1, 3, 4, 6, 16, 29, 64, 130, NEW_BEATS])
        bench.segment(latest, rng.getrandbits(6), beats=beats, random_main=rng.random() < 0.3,
                      gap=rng.choice([1, 2, 5, 40, 150, 300]))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("folder")
    parser.add_argument("--taps", type=int, default=4)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--late-set", action="store_true",
                        help="load the set of the largest products after that segment's first history beat")
    args = parser.parse_args()
    os.makedirs(args.folder, exist_ok=True)
    bench = scenario(args.taps, args.seed, args.late_set)
    total = bench.write(args.folder)
    status = sum(s for s, _ in bench.outputs.values())
    print("%d cycles, %d data beats, %d status beats" % (total, len(bench.outputs) - status, status))


if __name__ == "__main__":
    main()

#!/usr/bin/env python3
"""Stimulus and expected outputs of the bin stage bench, one line a cycle."""

import argparse
import os
import random
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", "..", "model"))

import mainpath
from mainpath import real_split, bin_multiply, merge, fft32, pack_window, FLAT_BINS

LATENCY = 14
SLOTS = 16
BINS = 33
TAIL_TAPS = 4

# The active bank loads at the edge that ends cycle z_first + 4, so slot 0
# of the block takes its coefficients one cycle later. Shadow writes are kept
# out of that window, as the adaptation unit keeps them out of it.
COPY_DELAY = 4

def pack(value, bits):
    return value & ((1 << bits) - 1)


def pack_complex(value):
    return pack(value[1], 16) << 16 | pack(value[0], 16)


def slot_pair(values, slot):
    if slot == 0:
        return values[0], values[16]
    return values[slot], values[32 - slot]


# spectra

def clip16(value):
    return max(-32768, min(32767, value))


def spectrum(rng, style):
    if style == "window":
        window = [rng.randint(-128, 127) for _ in range(64)]
        return fft32(pack_window(window))
    if style == "extreme":
        choices = (-32768, 32767, -32767, 0)
        return [(rng.choice(choices), rng.choice(choices)) for _ in range(32)]
    scale = {"small": 2000, "moderate": 12000, "large": 32768}[style]
    values = [(clip16(rng.randint(-scale, scale)), clip16(rng.randint(-scale, scale))) for _ in range(32)]
    if style == "moderate":
        for _ in range(3):
            values[rng.randrange(32)] = (rng.choice((-32768, 32767)), rng.choice((-32768, 32767)))
    return values


def saturating_spectrum(rng):
    """Drives X[5] to (-8192, -8192), so that with H[5] = (-8192, -8192) Y[5].im saturates."""
    values = spectrum(rng, "small")
    values[5] = (-32768, -32768)
    values[27] = (-32768, 32767)
    return values


# coefficient sets

def coefficient_set(rng, style):
    def part():
        if style == "small":
            return rng.randint(-5000, 5000)
        if style == "loud":
            return rng.choice((-1, 1)) * rng.randint(6000, 8191)
        if rng.random() < 0.1:
            return rng.choice((-8192, 8191))
        return rng.randint(-8192, 8191)
    bins = [(part(), part()) for _ in range(BINS)]
    bins[0] = (bins[0][0], 0)
    bins[32] = (bins[32][0], 0)
    if style == "extreme":
        bins[5] = (-8192, -8192)
        bins[16] = (-8192, 8191)
        bins[0] = (-8192, 0)
        bins[32] = (8191, 0)
    return bins


# input timeline

class Timeline:
    def __init__(self, rng):
        self.rng = rng
        self.cycles = []
        self.blocks = []
        self.tag = (0, 0, 0)
        self.sequence = 0

    def idle(self, count, reset=False):
        for _ in range(count):
            self.cycles.append(dict(rst=reset, valid=False, first=False, seg=False, tag=self.tag,
                                    lanes=(self.rng.getrandbits(32), self.rng.getrandbits(32)),
                                    block=None, slot=None, style=None))

    def segment(self, set_number, spectra, set_style="random", stop=None):
        """Blocks back to back. set_style picks the bins that a swap at this segment loads,
        and stop = (block, slot) cuts the stream short before that slot."""
        self.sequence = (self.sequence + 1) % 4
        self.tag = (set_number, self.rng.getrandbits(TAIL_TAPS), self.sequence)
        for number, values in enumerate(spectra):
            index = len(self.blocks)
            self.blocks.append(values)
            for slot in range(SLOTS):
                if stop is not None and (number, slot) == stop:
                    return
                low, high = slot_pair(values, slot)
                self.cycles.append(dict(rst=False, valid=True, first=slot == 0,
                                        seg=slot == 0 and number == 0, tag=self.tag,
                                        lanes=(pack_complex(low), pack_complex(high)),
                                        block=index, slot=slot,
                                        style=set_style if slot == 0 and number == 0 else None))


# reference of the unit at its ports

def slot_outputs(values, bank, slot):
    merged = merge(bin_multiply(real_split(values), bank))
    return slot_pair(merged, slot)


def simulate(cycles, blocks, writes, compute=True):
    pipe = [None] * LATENCY
    swap_pipe = [False, False, False]
    swap_copy = False
    active_set = 0
    active = None
    shadow = [None] * BINS
    tag_out = (0, 0, 0)
    known = False
    expected = []
    requests = []
    copies = []
    used = {}
    for n, cycle in enumerate(cycles):
        last = pipe[-1]
        expected.append(dict(check=known, valid=last is not None,
                             first=bool(last and last["first"]), seg=bool(last and last["seg"]),
                             tag=tag_out, active_set=active_set,
                             lanes=last.get("lanes", (0, 0)) if last else (0, 0)))

        # coefficients for the slot entering the multipliers
        entry = pipe[4]
        if compute and entry is not None:
            assert None not in active
            entry["lanes"] = tuple(pack_complex(v) for v in slot_outputs(blocks[entry["block"]], active, entry["slot"]))
            used.setdefault(entry["block"], {})[entry["slot"]] = list(active)

        reset = cycle["rst"]
        new = None
        if cycle["valid"]:
            new = dict(block=cycle["block"], slot=cycle["slot"], first=cycle["first"], seg=cycle["seg"])
        request = cycle["valid"] and cycle["first"] and cycle["tag"][0] != active_set
        if request and not reset:
            requests.append((n, cycle["style"]))

        if reset:
            tag_out = (0, 0, 0)
        elif pipe[12] is not None and pipe[12]["seg"]:
            tag_out = cycle["tag"]

        if reset:
            active = list(FLAT_BINS)
            active_set = 0
        elif swap_copy:
            active = list(shadow)
            active_set ^= 1
            copies.append(n)

        write = writes.get(n)
        if write is not None:
            address, value = write
            shadow[address] = (value[0], 0) if address in (0, 32) else value

        swap_copy = swap_pipe[2] and not reset
        swap_pipe = [False] * 3 if reset else [request] + swap_pipe[:2]
        pipe = [None] * LATENCY if reset else [new] + pipe[:-1]
        known = known or reset
    return expected, requests, copies, used


def schedule_writes(rng, cycles, requests, copies):
    """Each set is written between the previous copy and the block that asks for it."""
    assert [request + COPY_DELAY for request, _ in requests] == copies
    writes = {}
    start = next(n for n, cycle in enumerate(cycles) if n > 0 and not cycle["rst"])
    for (request, style), copy in zip(requests, copies):
        if style == "kept":
            start = copy + 2
            continue
        window = list(range(start, request))
        assert len(window) >= 40, f"write window before cycle {request} too short"
        bins = coefficient_set(rng, style or "random")
        stale = [(rng.randrange(BINS), (rng.randint(-8192, 8191), rng.randint(-8192, 8191))) for _ in range(5)]
        final = [(address, bins[address]) for address in rng.sample(range(BINS), BINS)]
        for cycle, (address, value) in zip(sorted(rng.sample(window, len(stale) + BINS)), stale + final):
            if address in (0, 32):
                value = (value[0], rng.randint(-8192, 8191))
            writes[cycle] = (address, value)
        start = copy + 2
    return writes


# scenario

def build(rng):
    timeline = Timeline(rng)
    timeline.idle(3, reset=True)
    timeline.idle(5)

    # flat bins after reset
    timeline.segment(0, [spectrum(rng, "window"), spectrum(rng, "moderate")])

    # first swap, then a swap between back-to-back blocks
    timeline.idle(80)
    timeline.segment(1, [spectrum(rng, "moderate") for _ in range(3)], "random")
    timeline.segment(0, [spectrum(rng, "large") for _ in range(3)], "random")

    # gaps at odd phases
    timeline.idle(1)
    timeline.segment(0, [spectrum(rng, "small")])
    timeline.idle(3)
    timeline.segment(1, [spectrum(rng, "window") for _ in range(2)], "small")
    timeline.idle(7)
    timeline.segment(1, [spectrum(rng, "moderate")])
    timeline.idle(45)
    timeline.segment(0, [saturating_spectrum(rng), spectrum(rng, "extreme"), saturating_spectrum(rng)], "extreme")

    # random segments, with a new set only where its writes fit before it
    set_number = 0
    last_request = len(timeline.cycles)
    styles = ("window", "small", "moderate", "large", "extreme")
    for _ in range(24):
        timeline.idle(rng.choice((0, 1, 5, 9, 13, 15, 17, 31, 73, 90)))
        if rng.random() < 0.5 and len(timeline.cycles) - last_request >= 50:
            set_number ^= 1
            last_request = len(timeline.cycles)
        count = rng.randint(1, 4)
        timeline.segment(set_number, [spectrum(rng, rng.choice(styles)) for _ in range(count)],
                         rng.choice(("random", "small", "loud")))

    # reset in the middle of a block, then a swap from the shadow bank as it was
    timeline.idle(60)
    timeline.segment(set_number ^ 1, [spectrum(rng, "moderate") for _ in range(2)], "random", stop=(1, 7))
    timeline.idle(2, reset=True)
    timeline.idle(20)
    timeline.segment(1, [spectrum(rng, "moderate") for _ in range(2)], "kept")
    timeline.idle(LATENCY + 4)
    return timeline


def unsaturated(name, function, *args):
    saved = getattr(mainpath, name)
    setattr(mainpath, name, 64)
    try:
        return function(*args)
    finally:
        setattr(mainpath, name, saved)


def saturation_counts(blocks, used):
    """Saturated components at the split, the bin multipliers and the merge, by sign."""
    counts = {}
    for index, banks in used.items():
        values = blocks[index]
        bank = banks[min(banks)]
        bins = real_split(values)
        product = bin_multiply(bins, bank)
        stages = (("split", unsaturated("BIN_WIDTH", real_split, values), bins),
                  ("multiply", unsaturated("Y_WIDTH", bin_multiply, bins, bank), product),
                  ("merge", unsaturated("STAGE_WIDTH", merge, product), merge(product)))
        for stage, raw, kept in stages:
            for raw_value, kept_value in zip(raw, kept):
                for x, y in zip(raw_value, kept_value):
                    if x != y:
                        key = (stage, "+" if x > 0 else "-")
                        counts[key] = counts.get(key, 0) + 1
    return counts


def write_files(folder, cycles, writes, expected):
    os.makedirs(folder, exist_ok=True)
    with open(os.path.join(folder, "stimulus.hex"), "w") as out:
        for n, cycle in enumerate(cycles):
            tag_set, enables, sequence = cycle["tag"]
            write = writes.get(n)
            address, value = write if write else (0, (0, 0))
            word = int(cycle["rst"]) << 110 | int(n == len(cycles) - 1) << 109
            word |= int(cycle["valid"]) << 108 | int(cycle["first"]) << 107 | int(cycle["seg"]) << 106
            word |= tag_set << 105 | enables << 101 | sequence << 99
            word |= int(write is not None) << 98 | address << 92
            word |= (pack(value[1], 14) << 14 | pack(value[0], 14)) << 64
            word |= cycle["lanes"][0] << 32 | cycle["lanes"][1]
            out.write(f"{word:028x}\n")
    with open(os.path.join(folder, "expected.hex"), "w") as out:
        for entry in expected:
            tag_set, enables, sequence = entry["tag"]
            word = int(entry["check"]) << 76 | int(entry["check"] and entry["valid"]) << 75
            word |= int(entry["valid"]) << 74 | int(entry["first"]) << 73 | int(entry["seg"]) << 72
            word |= tag_set << 71 | enables << 67 | sequence << 65 | entry["active_set"] << 64
            word |= entry["lanes"][0] << 32 | entry["lanes"][1]
            out.write(f"{word:020x}\n")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("folder")
    parser.add_argument("--seed", type=int, default=1)
    args = parser.parse_args()
    rng = random.Random(args.seed)

    timeline = build(rng)
    _, requests, copies, _ = simulate(timeline.cycles, timeline.blocks, {}, compute=False)
    writes = schedule_writes(rng, timeline.cycles, requests, copies)
    expected, requests_again, _, used = simulate(timeline.cycles, timeline.blocks, writes)
    assert requests_again == requests
    write_files(args.folder, timeline.cycles, writes, expected)

    slots = sum(entry["valid"] for entry in expected)
    print(f"{len(timeline.cycles)} cycles, {len(timeline.blocks)} blocks, {slots} output slots, "
          f"{len(copies)} swaps at cycles {copies}")
    counts = saturation_counts(timeline.blocks, used)
    print("saturated components: " + ", ".join(f"{stage} {sign} {count}" for (stage, sign), count in sorted(counts.items())))


if __name__ == "__main__":
    main()

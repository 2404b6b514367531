#!/usr/bin/env python3
"""Cycle-by-cycle stimulus and expected outputs of fwd_fft and inv_fft."""

import argparse
import os
import random
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__)))))
sys.path.insert(0, os.path.join(ROOT, "model"))

import arith  # noqa: E402
from mainpath import fft32, pack_window, SCALED_STAGES, STAGE_WIDTH  # noqa: E402

FWD_LATENCY = 51
INV_LATENCY = 63
RESET_CYCLES = 16
TAIL_TAPS = 4


def bits(value, width):
    return value & ((1 << width) - 1)


def pack(fields):
    """Fields as (value, width), first field in the top bits."""
    word = 0
    for value, width in fields:
        word = (word << width) | bits(value, width)
    return word


def complex_word(c):
    return pack([(c[1], 16), (c[0], 16)])


class Trace:
    def __init__(self, cycles):
        self.stimulus = [None] * cycles
        self.expected = [None] * cycles
        self.starts = []
        self.tags = []

    def tag_at(self, cycle):
        """The output tag from its segment strobe on, None where unknown."""
        current = None
        for start, tag in sorted(self.tags, key=lambda entry: entry[0]):
            if start <= cycle:
                current = tag
        return current

    def reset(self, cycle, latency):
        """Reset asserted in this cycle drops every output from the next on."""
        for c in range(cycle, cycle + RESET_CYCLES):
            self.stimulus[c][0] = 1
        for c in range(cycle + 1, len(self.expected)):
            self.expected[c] = None
        for start in self.starts:
            if start + latency > cycle:
                self.stimulus[start][4] = 0
        self.starts = [start for start in self.starts if start + latency <= cycle]
        self.tags = [(start, tag) for start, tag in self.tags if start <= cycle]
        self.tags.append((cycle + 1, None))
        return cycle + RESET_CYCLES


def random_tag(rng):
    return (rng.getrandbits(1), rng.getrandbits(TAIL_TAPS), rng.getrandbits(2))


def tag_fields(tag):
    return [(tag[0], 1), (tag[1], TAIL_TAPS), (tag[2], 2)]


# Each segment is (number of complete blocks, pairs of a trailing partial
# block or 0, gap after the stream stops, sample style). A gap of RESET
# asserts reset for RESET_CYCLES right after the stream, in mid-traffic, and
# the next segment starts in the first cycle after it.
RESET = -1
FWD_SEGMENTS = [
    (3, 0, 80, "random"),
    (2, 7, 77, "random"),
    (0, 10, 91, "random"),
    (5, 0, 73, "extreme"),
    (1, 0, 74, "random"),
    (2, 15, 79, "small"),
    (3, 6, RESET, "random"),
    (2, 0, 80, "random"),
    (4, 0, 75, "random"),
]

INV_SEGMENTS = [
    (3, 0, 80, "moderate"),
    (2, 9, 77, "moderate"),
    (0, 4, 91, "moderate"),
    (4, 0, 73, "full"),
    (1, 0, 76, "stage4"),
    (3, 15, 81, "moderate"),
    (2, 9, RESET, "moderate"),
    (1, 0, 78, "full"),
    (2, 0, 74, "full"),
]


def sample_block(rng, style, count):
    if style == "extreme":
        return [rng.choice((-128, 127, -127, 0)) for _ in range(count)]
    if style == "small":
        return [rng.randint(-3, 3) for _ in range(count)]
    return [rng.randint(-128, 127) for _ in range(count)]


def span(segments):
    return sum(16 * (b + (1 if p else 0)) + (RESET_CYCLES if g == RESET else g) for b, p, g, _ in segments)


def forward(rng):
    total = RESET_CYCLES + 7 + span(FWD_SEGMENTS) + FWD_LATENCY + 40
    trace = Trace(total)
    idle_tag = (0, 0, 0)
    for c in range(total):
        junk = [(rng.getrandbits(16), 16), (rng.getrandbits(256), 256)]
        trace.stimulus[c] = [1 if c < RESET_CYCLES else 0, 0, 0, 0, 0] + [random_tag(rng)] + junk
        trace.expected[c] = None
    cycle = RESET_CYCLES + 7
    output_tag = idle_tag
    for blocks, partial, gap, style in FWD_SEGMENTS:
        history = sample_block(rng, style, 32)
        tag = random_tag(rng)
        hist_word = 0
        for k, sample in enumerate(history):
            hist_word |= bits(sample, 8) << (8 * k)
        for c in range(cycle - 10, cycle + 1):
            trace.stimulus[c][7] = (hist_word, 256)
        previous = history
        for b in range(blocks + (1 if partial else 0)):
            new = sample_block(rng, style, 32)
            pairs = 16 if b < blocks else partial
            for m in range(pairs):
                c = cycle + m
                stim = trace.stimulus[c]
                stim[1] = 1
                stim[2] = 1 if m == 0 else 0
                stim[3] = 1 if (m == 0 and b == 0) else 0
                stim[4] = 1 if (m == 0 and b < blocks) else 0
                if m == 0 and b == 0:
                    stim[5] = tag
                stim[6] = (pack([(new[2 * m + 1], 8), (new[2 * m], 8)]), 16)
            if b < blocks:
                trace.starts.append(cycle)
                spectrum = fft32(pack_window(previous + new))
                if b == 0:
                    output_tag = tag
                    trace.tags.append((cycle + FWD_LATENCY, tag))
                for j in range(16):
                    lane0 = spectrum[j]
                    lane1 = spectrum[16] if j == 0 else spectrum[32 - j]
                    trace.expected[cycle + FWD_LATENCY + j] = (
                        1, 1 if j == 0 else 0, 1 if (j == 0 and b == 0) else 0,
                        output_tag, complex_word(lane0), complex_word(lane1))
            previous = new
            cycle += pairs
        cycle = trace.reset(cycle, FWD_LATENCY) if gap == RESET else cycle + gap
    return trace


def inverse_model(spectrum, saturations):
    """The model's inverse transform, counting saturations per stage."""
    size = 32
    work = list(spectrum)
    for stage in range(1, 6):
        span = size >> stage
        scale = 1 if stage in SCALED_STAGES else 0
        for group in range(0, size, 2 * span):
            for n in range(span):
                p = work[group + n]
                q = work[group + n + span]
                w = arith.twiddle(n, 2 * span, 12, True)
                total = arith.crnd(arith.cadd(p, q), scale)
                product = arith.crnd(arith.cmul(arith.csub(p, q), w), 12 + scale)
                for value in total + product:
                    if arith.sat(value, STAGE_WIDTH) != value:
                        saturations[stage] += 1
                work[group + n] = arith.csat(total, STAGE_WIDTH)
                work[group + n + span] = arith.csat(product, STAGE_WIDTH)
    result = [work[arith.bitrev(k, 5)] for k in range(size)]
    assert result == fft32(spectrum, inverse=True)
    return result


def bin_block(rng, style):
    if style == "stage4":
        # Draw until the rare saturation of stage 4 (a difference of 65535
        # rounding to 32768) occurs at least once.
        while True:
            block = bin_block(rng, "extreme")
            counts = {stage: 0 for stage in range(1, 6)}
            inverse_model(block, counts)
            if counts[4]:
                return block
    if style == "full":
        return [(rng.randint(-32768, 32767), rng.randint(-32768, 32767)) for _ in range(32)]
    if style == "extreme":
        return [(rng.choice((-32768, 32767)), rng.choice((-32768, 32767))) for _ in range(32)]
    return [(rng.randint(-12000, 12000), rng.randint(-12000, 12000)) for _ in range(32)]


def inverse(rng, saturations):
    total = RESET_CYCLES + 5 + span(INV_SEGMENTS) + INV_LATENCY + 40
    trace = Trace(total)
    for c in range(total):
        junk = [(rng.getrandbits(32), 32), (rng.getrandbits(32), 32)]
        trace.stimulus[c] = [1 if c < RESET_CYCLES else 0, 0, 0, 0, 0] + [random_tag(rng)] + junk
        trace.expected[c] = None
    cycle = RESET_CYCLES + 5
    output_tag = (0, 0, 0)
    for blocks, partial, gap, style in INV_SEGMENTS:
        tag = random_tag(rng)
        for b in range(blocks + (1 if partial else 0)):
            spectrum = bin_block(rng, style)
            slots = 16 if b < blocks else partial
            for j in range(slots):
                c = cycle + j
                stim = trace.stimulus[c]
                stim[1] = 1
                stim[2] = 1 if j == 0 else 0
                stim[3] = 1 if (j == 0 and b == 0) else 0
                stim[4] = 1 if (j == 0 and b < blocks) else 0
                if j == 0 and b == 0:
                    stim[5] = tag
                lane1 = spectrum[16] if j == 0 else spectrum[32 - j]
                stim[6] = (complex_word(spectrum[j]), 32)
                stim[7] = (complex_word(lane1), 32)
            if b < blocks:
                trace.starts.append(cycle)
                result = inverse_model(spectrum, saturations)
                if b == 0:
                    output_tag = tag
                    trace.tags.append((cycle + INV_LATENCY, tag))
                for i in range(16):
                    trace.expected[cycle + INV_LATENCY + i] = (
                        1, 1 if i == 0 else 0, 1 if (i == 0 and b == 0) else 0,
                        output_tag, complex_word(result[16 + i]))
            cycle += slots
        cycle = trace.reset(cycle, INV_LATENCY) if gap == RESET else cycle + gap
    return trace


def write_trace(trace, folder, name, data_widths):
    with open(os.path.join(folder, f"{name}_stimulus.hex"), "w") as handle:
        for stim in trace.stimulus:
            control = [(stim[0], 1), (stim[1], 1), (stim[2], 1), (stim[3], 1), (stim[4], 1)]
            word = pack(control + tag_fields(stim[5]) + [field for field in stim[6:]])
            handle.write(f"{word:x}\n")
    with open(os.path.join(folder, f"{name}_expected.hex"), "w") as handle:
        for cycle, record in enumerate(trace.expected):
            tag = trace.tag_at(cycle)
            if record is None:
                record = (0, 0, 0, tag) + (0,) * len(data_widths)
            else:
                assert record[3] == tag
            fields = [(record[0], 1), (record[1], 1), (record[2], 1), (0 if tag is None else 1, 1)]
            fields += tag_fields(tag or (0, 0, 0))
            fields += [(value, width) for value, width in zip(record[4:], data_widths)]
            handle.write(f"{pack(fields):x}\n")
    return len(trace.stimulus)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--output", required=True)
    parser.add_argument("--seed", type=int, default=1)
    args = parser.parse_args()
    os.makedirs(args.output, exist_ok=True)
    rng = random.Random(args.seed)
    saturations = {stage: 0 for stage in range(1, 6)}
    fwd = forward(rng)
    inv = inverse(rng, saturations)
    fwd_cycles = write_trace(fwd, args.output, "fwd", (32, 32))
    inv_cycles = write_trace(inv, args.output, "inv", (32,))
    with open(os.path.join(args.output, "cycles.vh"), "w") as handle:
        handle.write(f"localparam FWD_CYCLES = {fwd_cycles};\n")
        handle.write(f"localparam INV_CYCLES = {inv_cycles};\n")
        handle.write(f"localparam FWD_BLOCKS = {len(fwd.starts)};\n")
        handle.write(f"localparam INV_BLOCKS = {len(inv.starts)};\n")
    print(f"fwd: {fwd_cycles} cycles, {len(fwd.starts)} complete blocks")
    print(f"inv: {inv_cycles} cycles, {len(inv.starts)} complete blocks, "
          "saturations by stage " + ", ".join(f"{s}: {n}" for s, n in saturations.items()))


if __name__ == "__main__":
    main()

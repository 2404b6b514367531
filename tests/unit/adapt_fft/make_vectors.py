#!/usr/bin/env python3
"""Vectors for the transform engine bench: input, work_b after stage 9 and work_a after stage 10."""

import os
import random
import sys

HERE = os.path.dirname(os.path.abspath(__file__))
sys.path.insert(0, os.path.join(HERE, "..", "..", "..", "model"))

from arith import bitrev, cadd, cmul, crnd, csat, csub, sat, twiddle  # noqa: E402
from adaptation import (FRAC, SCALED_STAGES, WIDTH, CAPTURE_SHIFT, fft1024,  # noqa: E402
                        flat_response)
from scenario import Channel  # noqa: E402

SIZE = 1024


def in_place(data, inverse):
    """The model's stages with the array left in place after each one."""
    work = list(data)
    snapshots = []
    for stage in range(1, 11):
        span = SIZE >> stage
        scale = 1 if stage in SCALED_STAGES else 0
        for group in range(0, SIZE, 2 * span):
            for n in range(span):
                p = work[group + n]
                q = work[group + n + span]
                w = twiddle(n, 2 * span, FRAC, inverse)
                work[group + n] = csat(crnd(cadd(p, q), scale), WIDTH)
                work[group + n + span] = csat(crnd(cmul(csub(p, q), w), FRAC + scale), WIDTH)
        snapshots.append(list(work))
    expected = fft1024(data, inverse)
    assert all(work[p] == expected[bitrev(p, 10)] for p in range(SIZE))
    return snapshots


def words(values):
    out = []
    for w in range(SIZE // 4):
        word = 0
        for i in range(4):
            re, im = values[4 * w + i]
            word |= ((im & 0xFFFF) << 16 | (re & 0xFFFF)) << (32 * i)
        out.append(word)
    return out


def cases():
    rng = random.Random(7)
    full = [(rng.randint(-32768, 32767), rng.randint(-32768, 32767)) for _ in range(SIZE)]
    yield "random forward", full, False
    yield "random inverse", full, True

    extremes = (-32768, -32767, 32767, 32766, 0)
    large = [(rng.choice(extremes), rng.choice(extremes)) for _ in range(SIZE)]
    yield "extremes forward", large, False
    yield "extremes inverse", large, True

    dc = [(32767, -32768)] * SIZE
    yield "constant forward", dc, False

    channel = Channel(3, echoes=((40, 0.3), (200, -0.2)), noise=2)
    inputs, desired = channel.samples(SIZE)
    errors = [sat(d - x, 8) for d, x in zip(desired, inputs)]
    capture = [(x << CAPTURE_SHIFT, e << CAPTURE_SHIFT) for x, e in zip(inputs, errors)]
    yield "capture forward", capture, False

    response = [(re + rng.randint(-900, 900), rng.randint(-900, 900)) for re, _ in flat_response()]
    low = [crnd(response[k], 4) for k in range(513)]
    low[0] = (low[0][0], 0)
    low[512] = (low[512][0], 0)
    hermitian = low + [(low[SIZE - k][0], -low[SIZE - k][1]) for k in range(513, SIZE)]
    yield "response inverse", hermitian, True

    taps = [rng.randint(-8192, 8191) if n < 33 or rng.random() < 0.01 else 0 for n in range(SIZE)]
    yield "taps forward", [(v, 0) for v in taps], False


def main():
    target = sys.argv[1]
    lines = []
    names = []
    for name, data, inverse in cases():
        snapshots = in_place(data, inverse)
        lines.append("%032x" % int(inverse))
        for values in (data, snapshots[8], snapshots[9]):
            lines += ["%032x" % word for word in words(values)]
        names.append(name)
    with open(target, "w") as out:
        out.write("\n".join(lines) + "\n")
    print("%d cases: %s" % (len(names), ", ".join(names)))


if __name__ == "__main__":
    main()

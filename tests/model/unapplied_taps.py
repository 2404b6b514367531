#!/usr/bin/env python3
"""Closed-loop model run with more tail reflections than tail taps.

Five reflections beyond delay 33 (the two weakest 0.08 and 0.06) with four
tail taps, ten updates at step 1. With the write-back of the applied filter
the picked delays settle and the response stays bounded; with --no-write-back
(the update as first planned) unapplied taps keep integrating, the picks
swap and the response grows, and the check fails.
"""

import os
import sys

sys.path.insert(0, os.path.join(os.path.dirname(__file__), "..", "..", "model"))

from adaptation import flat_response, nlms, impulse_response, pick_tail, main_bins, write_back
from mainpath import main_block, tail_output
from scenario import Channel

ECHOES = ((5, 0.2), (60, 0.25), (120, -0.2), (200, 0.15), (300, 0.08), (400, -0.06))


def run(write, updates=10):
    channel = Channel(3, amplitude=40, echoes=ECHOES)
    response = flat_response()
    bins = [(4096, 0)] * 33
    tail = [(33, 0)] * 4
    picks = []
    peaks = []
    for _ in range(updates):
        x, desired = channel.samples(1600)
        errors = []
        for block in range(32):
            base = 576 + 32 * block
            main = main_block(x[base - 32:base + 32], bins)
            for i in range(32):
                n = base + i
                y = tail_output(main[i], [x[n - delay] * weight for delay, weight in tail])
                errors.append(max(-128, min(127, desired[n] - y)))
        adapted, _ = nlms(response, x[576:1600], errors, 1)
        taps = impulse_response(adapted)
        tail = pick_tail(taps, 4)
        bins = main_bins(taps)
        response = write_back(taps, tail, 15) if write else adapted
        picks.append(sorted(delay for delay, _ in tail))
        peaks.append(max(max(abs(v[0]), abs(v[1])) for v in response))
    return picks, peaks


def main():
    write = "--no-write-back" not in sys.argv
    picks, peaks = run(write)
    for index, (pick, peak) in enumerate(zip(picks, peaks)):
        print(f"update {index}: tail delays {pick}, peak |W| {peak}")
    settled = all(pick == picks[-1] for pick in picks[3:])
    bounded = peaks[-1] < 2 * 4096
    print(f"picks settled after update 3: {settled}; peak |W| below 2.0: {bounded}")
    if settled and bounded:
        print("PASS")
        return 0
    print("FAIL")
    return 1


if __name__ == "__main__":
    sys.exit(main())

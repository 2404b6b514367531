#!/usr/bin/env python3
"""Vectors for the adaptation unit bench from a run of model/engine.py."""

import argparse
import math
import os
import random
import sys

HERE = os.path.dirname(os.path.abspath(__file__))
sys.path.insert(0, os.path.join(HERE, "..", "..", "..", "model"))

import engine  # noqa: E402
from engine import (Engine, KIND_HISTORY, KIND_NEW, KIND_CONFIG, HISTORY_BEATS,  # noqa: E402
                    NEW_BEATS, TAKE_SPACING, LATENCY, RELEASE_TO_READY, REG_STEP,
                    REG_INTERVAL, REG_FREEZE, REG_ENABLES, REG_OFFSET)
from adaptation import update, fft1024  # noqa: E402
from arith import bitrev, crnd, conj, sat  # noqa: E402
from scenario import Channel  # noqa: E402

WINDOW_BEATS = 512


class Tone:
    """Small noise in, and a large tone in the errors: the gradient of a
    weak input bin drives the response into saturation."""

    def __init__(self, seed):
        self.rng = random.Random(seed)
        self.count = 0

    def samples(self, count):
        out = []
        desired = []
        for _ in range(count):
            x = self.rng.randint(-2, 2)
            tone = math.floor(120 * math.cos(2 * math.pi * 37 * self.count / 1024) + 0.5)
            out.append(x)
            desired.append(sat(tone + x, 8))
            self.count += 1
        return out, desired


def pack(samples):
    word = 0
    for i, s in enumerate(samples):
        word |= (s & 0xFF) << (8 * i)
    return word


class Run:
    """Beats, resets and the downstream's error rule of one test run."""

    def __init__(self, taps):
        self.taps = taps
        self.cycle = 0
        self.beats = {}
        self.reset_low = set()
        self.clears = []
        self.desired = {}
        self.offsets = {}
        self.offset = 64
        self.drops = set()

    def reset(self, length):
        for c in range(self.cycle, self.cycle + length):
            self.reset_low.add(c)
        release = self.cycle + length
        self.clears.append(release + RELEASE_TO_READY)
        self.cycle = release + RELEASE_TO_READY
        self.offset = 64

    def wait_until(self, cycle):
        assert cycle >= self.cycle, (cycle, self.cycle)
        self.cycle = cycle

    def config(self, address, value):
        self.beats[self.cycle] = (KIND_CONFIG, address << 56 | value)
        if address == REG_OFFSET:
            self.offset = value
        self.cycle += 1

    def segment(self, channel, hole_at=None):
        start = self.cycle
        self.offsets[start] = self.offset
        history, _ = channel.samples(8 * HISTORY_BEATS)
        for b in range(HISTORY_BEATS):
            self.beats[self.cycle] = (KIND_HISTORY, pack(history[8 * b:8 * b + 8]))
            self.cycle += 1
        samples, desired = channel.samples(8 * NEW_BEATS)
        self.desired[start] = desired
        for b in range(NEW_BEATS):
            if b == hole_at:
                self.cycle += TAKE_SPACING
                return start
            self.beats[self.cycle] = (KIND_NEW, pack(samples[8 * b:8 * b + 8]))
            self.cycle += TAKE_SPACING if b < NEW_BEATS - 1 else 1
        return start

    def aborted(self):
        """One history beat, then a new-data beat out of place."""
        start = self.cycle
        self.beats[self.cycle] = (KIND_HISTORY, 0)
        self.beats[self.cycle + 1] = (KIND_NEW, 0)
        self.cycle += 2
        return start

    def last_error(self, start):
        return start + HISTORY_BEATS + LATENCY + self.offsets[start] + WINDOW_BEATS - 1


class Errors:
    """Desired minus output for every data beat, each segment at its own offset."""

    def __init__(self, run, model):
        self.run = run
        self.model = model
        self.seen = {}

    def get(self, cycle, default):
        result = default
        for offset in set(self.run.offsets.values()):
            out = self.model.outputs.get(cycle - offset)
            if out is None or out[0] != 0 or self.run.offsets[out[3]] != offset:
                continue
            if cycle in self.run.drops:
                result = (0, 0)
                break
            _, word, index, segment = out
            desired = self.run.desired[segment]
            y0 = word & 0xFF
            y1 = word >> 8 & 0xFF
            y0 = y0 - 256 if y0 & 0x80 else y0
            y1 = y1 - 256 if y1 & 0x80 else y1
            e0 = sat(desired[index] - y0, 8)
            e1 = sat(desired[index + 1] - y1, 8)
            result = (1, (e0 & 0xFF) | (e1 & 0xFF) << 8)
            break
        self.seen[cycle] = result
        return result


class Recorder(Engine):
    """The engine model, noting the unit's inputs: every port event one cycle
    later, as the intake and the error flop at the top deliver it."""

    def __init__(self, taps):
        self.unit = {}
        self.settings = {}
        self.events = []
        self.stepped = set()
        super().__init__(taps)

    def note(self, cycle, **fields):
        self.unit.setdefault(cycle, {}).update(fields)

    def count(self, name, flag, cycle):
        super().count(name, flag, cycle)
        if name in ("updates", "skipped", "discarded"):
            self.events.append((cycle, name))

    def step_cycle(self, cycle, beat, error):
        self.stepped.add(cycle)
        self.settings[cycle] = (self.step, self.interval, self.freeze, self.enables, self.offset)
        super().step_cycle(cycle, beat, error)

    def start_segment(self, cycle):
        self.note(cycle + 1, seg_start=1)
        super().start_segment(cycle)

    def take_new(self, cycle, data):
        self.note(cycle + 1, cap_valid=1, cap_first=int(not self.segment.samples), cap_data=data)
        super().take_new(cycle, data)

    def end_segment(self, cycle, reason):
        if reason is not None:
            self.note(cycle + 1, seg_abort=1)
        super().end_segment(cycle, reason)


def traced(traces):
    """The model's update, keeping its intermediate results."""
    def update_with_trace(response, inputs, errors, step, enables, count):
        trace = dict(inputs=inputs, errors=errors, enables=enables)
        result = update(response, inputs, errors, step, enables, count, trace)
        traces.append(trace)
        return result
    return update_with_trace


# memory images

def in_place(values):
    return [values[bitrev(p, 10)] for p in range(1024)]


def work_words(values):
    words = []
    for w in range(256):
        word = 0
        for i in range(4):
            re, im = values[4 * w + i]
            word |= ((im & 0xFFFF) << 16 | (re & 0xFFFF)) << (32 * i)
        words.append(word)
    return words


def response_words(response):
    slots = [response[k] for k in range(512)]
    slots[0] = (response[0][0], response[512][0])
    words = []
    for w in range(256):
        word = 0
        for i in range(2):
            re, im = slots[2 * w + i]
            word |= ((im & 0xFFFF) << 16 | (re & 0xFFFF)) << (32 * i)
        words.append(word)
    return words


def images(trace):
    """Memory contents after each step of one update."""
    z = [(x << 2, e << 2) for x, e in zip(trace["inputs"], trace["errors"])]
    adapted = trace["adapted"]
    low = [crnd(adapted[k], 4) for k in range(513)]
    low[0] = (low[0][0], 0)
    low[512] = (low[512][0], 0)
    full = low + [conj(low[1024 - k]) for k in range(513, 1024)]
    inverse = fft1024(full, inverse=True)
    projected = [0] * 1024
    for n in range(33):
        projected[n] = trace["taps"][n]
    for slot, (position, weight) in enumerate(trace["tail"]):
        if trace["enables"] >> slot & 1:
            projected[position] = weight << 2
    projected = [(v, 0) for v in projected]
    return [
        work_words(z),
        work_words(in_place(trace["spectrum"])),
        response_words(adapted),
        work_words(full),
        work_words(in_place(inverse)),
        work_words(projected),
        work_words(in_place(fft1024(projected))),
        response_words(trace["written"]),
    ]


# the run

def build(taps):
    run = Run(taps)
    channel = Channel(5, amplitude=40, echoes=((40, 0.3), (200, 0.25), (7, -0.2)))
    init = engine.INIT_CYCLES
    idle = engine.UPDATE_IDLE_CYCLES

    # A segment one cycle before the response is ready is skipped, the next
    # one captures a window. Another segment arrives during the update.
    run.reset(16)
    clear = run.clears[-1]
    run.wait_until(clear + init - 1)
    run.segment(channel, hole_at=4)
    first = run.segment(channel)
    run.segment(channel, hole_at=4)

    # Skipped two cycles before the engine is idle, captured right at it,
    # with another step size, tap enables and an error offset of 1. Window
    # segments from here on end early, but after their 128th beat.
    ready = run.last_error(first) + idle
    run.config(REG_STEP, 2)
    run.config(REG_ENABLES, 0b1011 & ((1 << taps) - 1))
    run.config(REG_OFFSET, 1)
    run.wait_until(ready - 2)
    run.aborted()
    second = run.segment(channel, hole_at=140)

    # Skipped one cycle before the engine is idle. Then an error beat goes
    # missing in the cycle of the next segment's start, which is skipped,
    # and a window whose segment ends before its 128th beat.
    ready = run.last_error(second) + idle
    run.config(REG_STEP, 7)
    run.config(REG_ENABLES, (1 << taps) - 1)
    run.config(REG_OFFSET, 64)
    run.wait_until(ready - 1)
    run.aborted()
    run.segment(channel, hole_at=140)
    run.drops.add(run.cycle)
    run.segment(channel, hole_at=4)
    run.segment(channel, hole_at=60)

    # Step size 0 and an error tone over a weak input saturate the update
    run.config(REG_STEP, 0)
    stress = run.segment(Tone(9), hole_at=140)
    run.wait_until(run.last_error(stress) + idle + 20)

    # Frozen, then a long offset: the next due segment is skipped while the
    # window waits for its errors, and every third one during the update.
    run.config(REG_FREEZE, 1)
    run.segment(channel, hole_at=4)
    run.config(REG_FREEZE, 0)
    run.config(REG_OFFSET, 3000)
    late = run.segment(channel, hole_at=140)
    run.segment(channel, hole_at=4)
    run.config(REG_INTERVAL, 3)
    for k in range(4):
        run.wait_until(run.last_error(late) + 2000 * (k + 1))
        run.segment(channel, hole_at=4)

    # Reset during the update, with error beats still in flight, then a
    # window right at the end of the response initialisation.
    run.config(REG_INTERVAL, 1)
    run.wait_until(run.last_error(late) + 10000)
    run.segment(channel, hole_at=30)
    run.reset(16)
    clear = run.clears[-1]
    run.wait_until(clear + init)
    last = run.segment(channel, hole_at=140)
    run.wait_until(run.last_error(last) + idle + 100)
    return run


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("folder")
    parser.add_argument("--taps", type=int, default=4)
    args = parser.parse_args()
    taps = args.taps

    run = build(taps)
    traces = []
    engine.update = traced(traces)
    model = Recorder(taps)
    errors = Errors(run, model)
    total = run.cycle
    model.run(total, run.reset_low, run.beats, errors)

    updated = [w["cycle"] for w in model.windows if w["state"] == "updated"]
    assert len(updated) == len(traces)
    for trace, cycle in zip(traces, updated):
        trace["last_error"] = cycle

    for cycle, error in errors.seen.items():
        if error[0]:
            model.note(cycle + 1, err_valid=1, err_data=error[1])

    # set numbers in use downstream, switched a little after each block 0
    applied = sorted((a["take"] + 70, a["set"]) for a in model.applied)
    done = sorted(c for c, name in model.events if name == "updates")
    expected = {}
    for cycle, name in model.events:
        expected.setdefault(cycle + 1, set()).add(name)
    for cycle in done:
        expected.setdefault(cycle, set()).add("complete")
    for trace in traces:
        ready = trace["last_error"] + engine.UPDATE_IDLE_CYCLES + 1
        if not any(trace["last_error"] < c <= ready for c in run.clears):
            expected.setdefault(ready, set()).add("response")

    lines = []
    active = 0
    applied_index = 0
    set_number = 0
    clears = set(run.clears)
    settings = (4, 1, 0, (1 << taps) - 1, 64)
    for cycle in range(total + 1):
        if cycle in clears:
            active = 0
            set_number = 0
            applied = [a for a in applied if a[0] > cycle]
            applied_index = 0
        while applied_index < len(applied) and applied[applied_index][0] <= cycle:
            active = applied[applied_index][1]
            applied_index += 1
        if cycle - 1 in done:
            set_number ^= 1
        unit = model.unit.get(cycle, {})
        settings = model.settings.get(cycle, settings)
        step, interval, freeze, enables, offset = settings
        names = expected.get(cycle, set())
        word = int(cycle not in model.stepped)
        word |= unit.get("seg_start", 0) << 1
        word |= unit.get("cap_valid", 0) << 2
        word |= unit.get("cap_first", 0) << 3
        word |= unit.get("seg_abort", 0) << 4
        word |= unit.get("err_valid", 0) << 5
        word |= active << 6
        word |= active << 7
        word |= unit.get("cap_data", 0) << 8
        word |= unit.get("err_data", 0) << 72
        word |= step << 88
        word |= interval << 92
        word |= freeze << 104
        word |= enables << 105
        word |= offset << 111
        word |= int("updates" in names) << 123
        word |= int("skipped" in names) << 124
        word |= int("discarded" in names) << 125
        word |= set_number << 126
        word |= int("complete" in names) << 127
        word |= int("response" in names) << 128
        lines.append("%035x" % word)

    os.makedirs(args.folder, exist_ok=True)
    with open(os.path.join(args.folder, "cycles.hex"), "w") as f:
        f.write("\n".join(lines) + "\n")

    with open(os.path.join(args.folder, "sets.hex"), "w") as f:
        for trace in traces:
            for re, im in trace["bins"]:
                f.write("%07x\n" % ((im & 0x3FFF) << 14 | (re & 0x3FFF)))
            for position, weight in trace["tail"]:
                f.write("%07x\n" % (1 << 27 | position << 12 | (weight & 0xFFF)))

    with open(os.path.join(args.folder, "images.hex"), "w") as f:
        for trace in traces:
            for image in images(trace):
                for word in image:
                    f.write("%032x\n" % word)

    with open(os.path.join(args.folder, "run.txt"), "w") as f:
        f.write("%d %d %d\n" % (total + 1, len(traces), taps))

    names = {}
    for _, name in model.events:
        names[name] = names.get(name, 0) + 1
    print("cycles %d, updates started %d, events %s" % (total + 1, len(traces), names))


if __name__ == "__main__":
    main()

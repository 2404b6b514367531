"""Stimulus of a test run and the closed loop with the downstream error rule.

The downstream returns, for every data output beat, the desired samples
minus the output samples, saturated to 8 bits, exactly `error_offset`
cycles later. The desired signal is the transmitted symbol stream; the
channel adds sparse reflections to it.
"""

import random

from engine import (Engine, HISTORY_BEATS, NEW_BEATS, KIND_HISTORY, KIND_NEW,
                    KIND_CONFIG, LATENCY)
from arith import sat


def config_word(address, value):
    return address << 56 | (value & 0xFFFFFFFF)


def pack(samples):
    word = 0
    for i, s in enumerate(samples):
        word |= (s & 0xFF) << (8 * i)
    return word


class Channel:
    """Symbols through a channel with reflections; echoes are (delay, gain)."""

    def __init__(self, seed, amplitude=40, echoes=((40, 0.3),), noise=0):
        self.rng = random.Random(seed)
        self.amplitude = amplitude
        self.echoes = list(echoes)
        self.noise = noise
        self.symbols = []

    def samples(self, count):
        out = []
        desired = []
        for _ in range(count):
            s = self.rng.randint(-self.amplitude, self.amplitude)
            self.symbols.append(s)
            n = len(self.symbols) - 1
            value = float(s)
            for delay, gain in self.echoes:
                if n - delay >= 0:
                    value += gain * self.symbols[n - delay]
            if self.noise:
                value += self.rng.gauss(0, self.noise)
            out.append(sat(int(round(value)), 8))
            desired.append(s)
        return out, desired


class Scenario:
    def __init__(self, taps, error_offset=64, seed=1, **engine_args):
        self.taps = taps
        self.error_offset = error_offset
        self.rng = random.Random(seed)
        self.beats = {}
        self.reset_low = set()
        self.error_drop = set()
        self.desired = {}
        self.cycle = 0
        self.engine_args = engine_args
        self.notes = []

    def reset(self, length):
        for c in range(self.cycle, self.cycle + length):
            self.reset_low.add(c)
        self.cycle += length + 5

    def idle(self, cycles):
        self.cycle += cycles

    def config(self, address, value):
        self.beats[self.cycle] = (KIND_CONFIG, config_word(address, value))
        self.cycle += 1

    def raw_beat(self, kind, data):
        self.beats[self.cycle] = (kind, data)
        self.cycle += 1

    def segment(self, channel, new_beats=NEW_BEATS, history_beats=HISTORY_BEATS,
                hole_at=None, bad_kind_at=None):
        """History at one beat a cycle, then new data in every take slot.

        hole_at: new-data beat index left out (an underrun). bad_kind_at:
        (index, kind) of a new-data beat sent with the wrong kind."""
        start = self.cycle
        history, _ = channel.samples(8 * history_beats)
        for b in range(history_beats):
            self.beats[self.cycle] = (KIND_HISTORY, pack(history[8 * b:8 * b + 8]))
            self.cycle += 1
        samples, desired = channel.samples(8 * new_beats)
        self.desired[start] = desired
        for b in range(new_beats):
            if hole_at is not None and b == hole_at:
                self.cycle += 4
                return start
            kind = KIND_NEW
            if bad_kind_at is not None and b == bad_kind_at[0]:
                kind = bad_kind_at[1]
            self.beats[self.cycle] = (kind, pack(samples[8 * b:8 * b + 8]))
            if kind != KIND_NEW:
                self.cycle += 1
                return start
            self.cycle += 4 if b < new_beats - 1 else 1
        return start

    def run(self, extra=400):
        engine = Engine(self.taps, **self.engine_args)
        total = self.cycle + extra
        errors = LoopErrors(self, engine)
        engine.run(total, self.reset_low, self.beats, errors)
        self.engine = engine
        self.errors = errors.sent
        self.total = total
        return engine


class LoopErrors:
    """The downstream's error beats, computed from the model's own outputs."""

    def __init__(self, scenario, engine):
        self.scenario = scenario
        self.engine = engine
        self.sent = {}

    def get(self, cycle, default):
        source = cycle - self.scenario.error_offset
        out = self.engine.outputs.get(source)
        if out is None or out[0] != 0:
            return default
        if cycle in self.scenario.error_drop:
            self.sent[cycle] = (0, 0)
            return (0, 0)
        _, word, index, segment = out
        desired = self.scenario.desired[segment]
        y0 = word & 0xFF
        y1 = word >> 8 & 0xFF
        y0 = y0 - 256 if y0 & 0x80 else y0
        y1 = y1 - 256 if y1 & 0x80 else y1
        e0 = sat(desired[index] - y0, 8)
        e1 = sat(desired[index + 1] - y1, 8)
        data = (e0 & 0xFF) | (e1 & 0xFF) << 8
        self.sent[cycle] = (1, data)
        return (1, data)

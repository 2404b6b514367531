"""Stimulus of a test run and the closed loop with the downstream error rule.

The downstream returns, for every data output beat, the desired samples
minus the output samples, saturated to 8 bits, exactly `error_offset`
cycles later. The desired signal is the transmitted symbol stream; the
channel adds sparse reflections to it.
"""

import math
import random

from engine import (Engine, HISTORY_BEATS, NEW_BEATS, TAKE_SPACING, KIND_HISTORY,
                    KIND_NEW, KIND_CONFIG, LATENCY, RELEASE_TO_READY, INIT_CYCLES,
                    UPDATE_SET_CYCLES, UPDATE_IDLE_CYCLES)
from arith import sat

WINDOW_BEATS = 512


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


class Tones:
    """Sinusoids at bins of the 64-point transform, each for `length` samples.

    Bin 0 is a constant and bin 32 alternates in sign; the others get a
    random phase. The desired signal is the input itself."""

    def __init__(self, seed, bins=range(33), amplitude=100, length=124):
        rng = random.Random(seed)
        self.bins = list(bins)
        self.amplitude = amplitude
        self.length = length
        self.phases = {k: 0.0 if k in (0, 32) else rng.uniform(0, 2 * math.pi) for k in self.bins}
        self.count = 0

    def samples(self, count):
        out = []
        for _ in range(count):
            n = self.count
            k = self.bins[(n // self.length) % len(self.bins)]
            value = self.amplitude * math.cos(2 * math.pi * k * n / 64 + self.phases[k])
            out.append(sat(int(math.floor(value + 0.5)), 8))
            self.count += 1
        return out, list(out)


class Gain:
    """Random samples whose desired signal is the input times `gain`,
    saturated to 8 bits."""

    def __init__(self, seed, amplitude, gain):
        self.rng = random.Random(seed)
        self.amplitude = amplitude
        self.gain = gain

    def samples(self, count):
        out = [self.rng.randint(-self.amplitude - 1, self.amplitude) for _ in range(count)]
        return out, [sat(self.gain * s, 8) for s in out]


class Periodic:
    """A random pattern of 64 samples, repeated, with an echo of half its
    size at delay 40 in the desired signal. An update from such a window
    changes only every 16th bin, so its taps repeat every 64 samples."""

    def __init__(self, seed, amplitude=40, delay=40):
        rng = random.Random(seed)
        self.pattern = [rng.randint(-amplitude, amplitude) for _ in range(64)]
        self.delay = delay
        self.count = 0

    def samples(self, count):
        out = []
        desired = []
        for n in range(self.count, self.count + count):
            x = self.pattern[n % 64]
            out.append(x)
            desired.append(sat(x + self.pattern[(n - self.delay) % 64] // 2, 8))
        self.count += count
        return out, desired


class Scenario:
    """A run built step by step at a cursor (self.cycle), one beat a cycle at most."""

    def __init__(self, taps, error_offset=64, seed=1, **engine_args):
        self.taps = taps
        self.error_offset = error_offset
        self.rng = random.Random(seed)
        self.beats = {}
        self.reset_low = set()
        self.error_drop = set()
        self.inputs = {}
        self.desired = {}
        self.cycle = 0
        self.engine_args = engine_args
        self.notes = []
        self.starts = []
        self.releases = []
        self.marks = {}
        self.set_cycles = engine_args.get("set_cycles", UPDATE_SET_CYCLES)
        self.idle_cycles = engine_args.get("idle_cycles", UPDATE_IDLE_CYCLES)

    def reset(self, length, at=None):
        """rst_n low for `length` cycles from `at` (default: the cursor).

        Beats offered before the release stay (the engine must ignore them);
        later ones are dropped. The cursor moves to the first ready cycle."""
        start = self.cycle if at is None else at
        for c in range(start, start + length):
            self.reset_low.add(c)
        release = start + length
        for c in [c for c in self.beats if c >= release]:
            del self.beats[c]
        self.releases.append(release)
        self.cycle = release + RELEASE_TO_READY

    def idle(self, cycles):
        self.cycle += cycles

    def wait_until(self, cycle):
        self.cycle = max(self.cycle, cycle)

    def config(self, address, value):
        self.beats[self.cycle] = (KIND_CONFIG, config_word(address, value))
        self.cycle += 1

    def raw_beat(self, kind, data):
        self.beats[self.cycle] = (kind, data)
        self.cycle += 1

    def segment(self, channel, new_beats=NEW_BEATS, history_beats=HISTORY_BEATS,
                hole_at=None, bad_kind_at=None, history_bad_at=None, early=False):
        """History at one beat a cycle, then new data in every take slot.

        hole_at: new-data beat index left out (an underrun). bad_kind_at:
        (index, kind) of a new-data beat sent with the wrong kind.
        history_bad_at: (index, kind) of a history beat sent with the wrong
        kind. early: each new-data beat is offered from the cycle after the
        previous take and held until its slot."""
        start = self.cycle
        self.starts.append(start)
        history, _ = channel.samples(8 * history_beats)
        for b in range(history_beats):
            kind = KIND_HISTORY
            if history_bad_at is not None and b == history_bad_at[0]:
                kind = history_bad_at[1]
            self.beats[self.cycle] = (kind, pack(history[8 * b:8 * b + 8]))
            self.cycle += 1
            if kind != KIND_HISTORY:
                return start
        samples, desired = channel.samples(8 * new_beats)
        self.inputs[start] = samples
        self.desired[start] = desired
        for b in range(new_beats):
            if hole_at is not None and b == hole_at:
                self.cycle += TAKE_SPACING
                return start
            kind = KIND_NEW
            if bad_kind_at is not None and b == bad_kind_at[0]:
                kind = bad_kind_at[1]
            beat = (kind, pack(samples[8 * b:8 * b + 8]))
            if early and b > 0:
                for c in range(self.cycle - TAKE_SPACING + 1, self.cycle):
                    self.beats[c] = beat
            self.beats[self.cycle] = beat
            if kind != KIND_NEW:
                self.cycle += 1
                return start
            self.cycle += TAKE_SPACING if b < new_beats - 1 else 1
        return start

    # adaptation timing, for segments that start with 72 history beats in a row

    def last_error(self, start):
        return start + HISTORY_BEATS + LATENCY + self.error_offset + WINDOW_BEATS - 1

    def set_done(self, start):
        return self.last_error(start) + self.set_cycles

    def update_idle(self, start):
        return self.last_error(start) + self.idle_cycles

    def init_done(self):
        return self.releases[-1] + RELEASE_TO_READY + INIT_CYCLES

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

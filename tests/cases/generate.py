#!/usr/bin/env python3
"""Writes the vector files of the top-level testbench from the reference model."""

import argparse
import multiprocessing
import os
import random
import sys

HERE = os.path.dirname(os.path.abspath(__file__))
sys.path.insert(0, os.path.join(HERE, "..", "..", "model"))

from engine import (KIND_HISTORY, KIND_NEW, KIND_CONFIG, NEW_BEATS, HISTORY_BEATS,
                    REG_STEP, REG_INTERVAL, REG_FREEZE, REG_ENABLES, REG_OFFSET,
                    REG_STATUS, RESET_TO_READY_LOW, RELEASE_TO_READY, INIT_CYCLES,
                    LATENCY, TAKE_SPACING, STATUS_BEATS, STATUS_DELAY, FLAG_UNDERRUN,
                    FLAG_REQUEST, FLAG_CLIP, FLAG_SET_APPLIED, signed8)
from scenario import Scenario, Channel, Tones, Gain, Periodic

TAIL_TAPS = 2
TAP_COUNTS = (2, 4)
MINIMUM_RESET = 16
MARGIN = 300
SYSTEM_SPACING = 2341
BACK_TO_BACK = HISTORY_BEATS + (NEW_BEATS - 1) * TAKE_SPACING + 1
KIND_INVALID = 3

# table sizes of tb/req_engine_tb.sv
STIMULUS_SIZE = 32768
READY_SIZE = 32768
EXPECT_SIZE = 65536
EVENT_SIZE = 4096
LAST_CYCLE = 0xFFFFFF
RING_SIZE = 8192

# event codes
EVENT_RESET = 0x01
EVENT_ERROR_DROP = 0x02
EVENT_CHECK_FROM = 0x03
EVENT_ERROR_OFFSET = 0x04
EVENT_SEGMENT_MARK = 0x05
EVENT_WINDOW_MARK = 0x06
EVENT_APPLY_MARK = 0x07
EVENT_QUIET = 0x08
EVENT_SCAN = 0x09
EVENT_TAPS = 0x0A
EVENT_END = 0xFF

RELEASES = ("1.2", "1.3", "1.5")
CLIP_FIELD = 1
SET_FIELD = 3

CASES = {}
FIRST_RELEASE = {}
release = "1.2"


def case(function):
    CASES[function.__name__] = function
    return function


def since(first):
    def mark(function):
        FIRST_RELEASE[function.__name__] = first
        return function
    return mark


def clip_monitor():
    return release != "1.2"


def set_applied_flag():
    return release == "1.5"


def new_run(error_offset=64, step=0, interval=1, offset_value=None, settings=True):
    """A case that starts with a minimum reset, then its settings in the
    first ready cycle. The capture interval is set only here, while the
    segment count is still zero."""
    engine_args = dict(clip_monitor=True) if clip_monitor() else {}
    if set_applied_flag():
        engine_args["set_applied_flag"] = True
    run = Scenario(TAIL_TAPS, error_offset=error_offset, **engine_args)
    run.quiet = False
    run.scan = []
    run.reset(MINIMUM_RESET)
    if settings:
        run.config(REG_STEP, step)
        run.config(REG_INTERVAL, interval)
        if offset_value is not None or error_offset != 64:
            run.config(REG_OFFSET, error_offset if offset_value is None else offset_value)
    return run


def finish(run, extra=600):
    engine = run.run(extra)
    last = max(engine.outputs) if engine.outputs else 0
    if last >= run.total:
        raise AssertionError("outputs run past the end of the case")
    conflicts = margin_conflicts(run)
    if conflicts:
        start, cycle = conflicts[0]
        raise AssertionError("segment at %d is only %d cycles from %d" % (start, abs(start - cycle), cycle))
    return engine


def margin_conflicts(run):
    """Segment starts closer than MARGIN to a cycle that the update and
    initialization constants decide, as (start, cycle). Small changes of
    those constants then move no set or window to another segment. Only
    cycles after the same release as the segment count, and the end of an
    initialization or update only for segments that are not frozen."""
    engine = run.engine

    def epoch(cycle):
        return max(r for r in run.releases if r <= cycle)

    def frozen(cycle):
        value = 0
        for beat_cycle in sorted(run.beats):
            kind, data = run.beats[beat_cycle]
            if epoch(cycle) <= beat_cycle < cycle and kind == KIND_CONFIG and data >> 56 == REG_FREEZE:
                value = data & 1
        return value

    # A segment in the first ready cycle falls inside the initialization
    # whatever its length, so it is exempt.
    idle = [(r + RELEASE_TO_READY + INIT_CYCLES, r) for r in run.releases]
    done = []
    for window in engine.windows:
        if window["state"] == "updated":
            done.append((window["done"], epoch(window["cycle"])))
            idle.append((window["cycle"] + run.idle_cycles, epoch(window["cycle"])))
    conflicts = []
    for start in run.starts:
        critical = done if frozen(start) else done + idle
        for cycle, release in critical:
            if release == epoch(start) and abs(start - cycle) < MARGIN and start != release + RELEASE_TO_READY:
                conflicts.append((start, cycle))
    return conflicts


def applied_set(engine, start):
    for entry in engine.applied:
        if entry["segment"] == start:
            return entry["set"]
    return None


def window_states(engine):
    return [(w["segment"], w["state"]) for w in engine.windows]


def outputs_of(engine, start):
    return {c: v for c, v in engine.outputs.items() if v[0] == 0 and v[3] == start}


def passes_input(run, start):
    """True when every output sample of the segment equals its input sample."""
    samples = run.inputs[start]
    beats = outputs_of(run.engine, start)
    for _, word, index, _ in beats.values():
        if (signed8(word), signed8(word >> 8)) != (samples[index], samples[index + 1]):
            return False
    return bool(beats)


# cases

@case
def workload():
    """Segments at the system spacing, one update applied, a back-to-back pair."""
    # The error offset moves the update against the fixed segment grid, so
    # the first offset from 64 on that keeps the margins is taken.
    for offset in range(64, 2400, 37):
        run = workload_run(offset)
        run.run(600)
        if not margin_conflicts(run):
            break
    engine = finish(run)

    starts = run.starts
    window = starts[0]
    first_new = [entry["segment"] for entry in engine.applied if entry["set"] == 1][0]
    assert window_states(engine)[0] == (window, "updated")
    assert first_new in starts[:-1] and starts[-1] - starts[-2] == BACK_TO_BACK
    run.marks = {EVENT_SEGMENT_MARK: starts[-2], EVENT_WINDOW_MARK: window, EVENT_APPLY_MARK: first_new}
    return run


def workload_run(offset):
    run = new_run(error_offset=offset, step=0, interval=1)
    # Idle inputs stay at zero here, because this run gives the activity for power.
    run.quiet = True
    channel = Channel(101, amplitude=40, echoes=((4, 0.2), (230, 0.3)))
    run.wait_until(run.init_done() + MARGIN)
    first = run.segment(channel)
    for k in range(1, 10):
        run.wait_until(first + k * SYSTEM_SPACING)
        run.segment(channel)
    run.segment(channel)
    return run


# Channels of tail_moves at four taps, one window each. One update sees a
# reflection near 543 only in part, because the 1,024-sample window holds 481
# of its products, so the cluster at the top end gets two windows. The first
# leaves a mixed set and the second picks 540 to 543.
FOUR_TAP_MOVES = (
    ((33, 0.15), (190, 0.2), (371, -0.25), (543, 0.35)),
    ((540, 0.22), (541, -0.22), (542, 0.22), (543, 0.22)),
    ((540, 0.22), (541, -0.22), (542, 0.22), (543, 0.22)),
    ((33, 0.2), (34, -0.2), (35, 0.2), (36, 0.2)),
)


@case
def tail_moves():
    """Updates move tail slots from one end of 33 to 543 to the other between back-to-back segments."""
    if TAIL_TAPS == 2:
        channels = (((33, 0.25), (543, 0.4)), ((33, 0.1), (543, 0.5)))
    else:
        channels = FOUR_TAP_MOVES
    run = new_run(step=0, interval=1)
    channel = Channel(11, amplitude=40, echoes=channels[0])
    run.wait_until(run.init_done() + MARGIN)
    windows = []
    pairs = []
    tails = []
    for echoes in channels:
        channel.echoes = list(echoes)
        if windows:
            run.wait_until(run.update_idle(windows[-1]) + MARGIN)
        windows.append(run.segment(channel))
        run.wait_until(run.set_done(windows[-1]) - 1000)
        pairs.append((run.segment(channel), run.segment(channel)))
        if TAIL_TAPS > 2:
            tails.append(run.run().set_tail)
    run.segment(channel)
    engine = finish(run)

    assert window_states(engine) == [(window, "updated") for window in windows]
    for number, (before, after) in enumerate(pairs):
        assert applied_set(engine, before) == number % 2 and applied_set(engine, after) == (number + 1) % 2
    if TAIL_TAPS == 2:
        tails = [engine.previous_set[1], engine.set_tail]
        assert tails[0][0][0] == 33 and tails[0][1][0] == 543, tails[0]
        assert tails[1][0][0] == 543 and tails[1][1][0] == 33, tails[1]
    else:
        # every slot holds a reflection of its window, from both ends of the
        # range, then all four move from the top end to the bottom end
        delays = [sorted(delay for delay, _ in tail) for tail in tails]
        assert delays[0] == [33, 190, 371, 543], tails[0]
        assert delays[1] not in (delays[0], delays[2]), tails[1]
        assert delays[2] == [540, 541, 542, 543], tails[2]
        assert delays[3] == [33, 34, 35, 36], tails[3]
        assert all(weight != 0 for tail in tails for _, weight in tail)
    return run


@case
def tones():
    """Tones at every bin of the 64-point transform and full-scale input, flat and through adapted sets."""
    run, parts = tones_run()
    finish(run)
    check_tones(run, *parts)
    return run


def tones_run():
    run = new_run(settings=False)
    flat = run.segment(Tones(21, amplitude=100, length=124))
    run.config(REG_STEP, 0)

    channel = Channel(22, amplitude=40, echoes=((2, 0.4), (7, -0.3), (20, 0.2), (100, 0.3)))
    run.wait_until(run.init_done() + MARGIN)
    window = run.segment(channel)
    run.config(REG_FREEZE, 1)

    run.wait_until(run.set_done(window) + MARGIN)
    starts = [run.segment(Tones(23, amplitude=100, length=124))]
    starts.append(run.segment(Tones(24, bins=range(32, -1, -1), amplitude=127, length=124)))
    starts.append(run.segment(Tones(25, bins=(0, 32, 1, 31, 16), amplitude=-128, length=64)))

    # a set with a large gain, then full-scale input through it
    run.wait_until(run.update_idle(window) + MARGIN)
    run.config(REG_FREEZE, 0)
    extreme = run.segment(Gain(26, amplitude=4, gain=30))
    run.config(REG_FREEZE, 1)
    run.wait_until(run.set_done(extreme) + MARGIN)
    saturated = run.segment(Gain(27, amplitude=127, gain=1))
    return run, (flat, window, starts, extreme, saturated)


def check_tones(run, flat, window, starts, extreme, saturated):
    engine = run.engine
    assert passes_input(run, flat)
    assert window_states(engine) == [(window, "updated"), (extreme, "updated")]
    assert all(applied_set(engine, start) == 1 for start in starts)
    assert applied_set(engine, saturated) == 0
    assert not passes_input(run, starts[0])


@case
def reset_traffic():
    """A minimum reset in mid-traffic after an update; the next segment is flat."""
    run = new_run(step=0, interval=1)
    channel = Channel(31, amplitude=40, echoes=((5, 0.3), (90, 0.3)))
    run.wait_until(run.init_done() + MARGIN)
    window = run.segment(channel)

    run.wait_until(run.set_done(window) + MARGIN)
    adapted = run.segment(channel)
    interrupted = run.segment(channel)
    reset_at = interrupted + HISTORY_BEATS + 200 * TAKE_SPACING + 2
    run.reset(MINIMUM_RESET, at=reset_at)
    after = run.segment(channel)
    run.config(REG_STATUS, 0)
    engine = finish(run)

    assert applied_set(engine, adapted) == 1 and applied_set(engine, interrupted) == 1
    assert not passes_input(run, adapted)
    assert applied_set(engine, after) == 0 and passes_input(run, after)
    assert after == reset_at + MINIMUM_RESET + RELEASE_TO_READY
    return run


@case
def reset_errors():
    """Error offset 3,000: a window skipped while one waits, and a reset with errors in flight."""
    offset = 3000
    run = new_run(error_offset=offset, step=1, interval=1)
    channel = Channel(41, amplitude=40, echoes=((3, 0.2), (300, 0.35)))
    run.wait_until(run.init_done() + MARGIN)
    first_window = run.segment(channel)
    run.wait_until(first_window + SYSTEM_SPACING)
    skipped = run.segment(channel)

    run.wait_until(run.set_done(first_window) + MARGIN)
    interrupted = run.segment(channel)
    reset_at = interrupted + HISTORY_BEATS + 300 * TAKE_SPACING + 1
    run.reset(MINIMUM_RESET, at=reset_at)
    run.config(REG_OFFSET, offset)
    run.config(REG_STEP, 1)

    run.wait_until(run.init_done() + MARGIN)
    second_window = run.segment(channel)
    run.wait_until(second_window + SYSTEM_SPACING)
    run.segment(channel)
    run.wait_until(run.set_done(second_window) + MARGIN)
    adapted = run.segment(channel)
    engine = finish(run)

    assert window_states(engine) == [(first_window, "updated"), (second_window, "updated")]
    assert skipped > first_window and applied_set(engine, skipped) == 0
    assert applied_set(engine, interrupted) == 1 and applied_set(engine, adapted) == 1
    assert reset_at < interrupted + HISTORY_BEATS + LATENCY + offset + 2 * NEW_BEATS
    assert second_window < reset_at + offset
    return run


@case
def tap_enables():
    """Tap enables changed by configuration beats between back-to-back segments."""
    run = new_run(error_offset=1, offset_value=0, step=0, interval=1)
    channel = Channel(51, amplitude=40, echoes=((60, 0.3), (201, -0.25), (410, 0.2), (480, 0.15)))
    run.wait_until(run.init_done() + MARGIN)
    window = run.segment(channel)
    run.config(REG_FREEZE, 1)

    run.wait_until(run.set_done(window) + MARGIN)
    starts = [run.segment(channel)]
    steps = (0b0101, 0b1010, 0b0000, 0b1111)
    if TAIL_TAPS > 2:
        steps = tuple(1 << slot for slot in range(TAIL_TAPS)) + steps
    for enables in steps:
        run.config(REG_ENABLES, enables)
        starts.append(run.segment(channel))
    engine = finish(run)

    assert window_states(engine) == [(window, "updated")]
    assert all(applied_set(engine, start) == 1 for start in starts)
    assert all(weight != 0 for _, weight in engine.set_tail)
    assert len({delay for delay, _ in engine.set_tail}) == TAIL_TAPS
    return run


@case
def underrun_update():
    """Aborts before the first block of the first segments after a completed
    update. The update's tail pick has to break ties."""
    run = new_run(step=0, interval=1)
    channel = Channel(61, amplitude=40, echoes=((6, 0.25), (77, 0.3)))
    run.wait_until(run.init_done() + MARGIN)
    window = run.segment(Periodic(62))

    run.wait_until(run.set_done(window) + MARGIN)
    underrun = run.segment(channel, hole_at=2)
    protocol = run.segment(channel, bad_kind_at=(3, KIND_HISTORY))
    adapted = run.segment(channel)
    late = run.segment(channel, hole_at=301)
    engine = finish(run)

    assert window_states(engine) == [(window, "updated")]
    assert applied_set(engine, underrun) is None and applied_set(engine, protocol) is None
    assert applied_set(engine, adapted) == 1 and applied_set(engine, late) == 1
    tied = [(delay, engine.set_tail[0][1]) for delay in (40, 104, 168, 232, 296, 360)]
    assert engine.set_tail == tied[:TAIL_TAPS]
    assert engine.set_tail[0][1] != 0
    return run


@case
def freeze():
    """Freeze stops captures while an update already running completes and applies."""
    offset = 1500
    run = new_run(error_offset=offset, step=0, interval=1)
    channel = Channel(71, amplitude=40, echoes=((4, -0.2), (140, 0.3), (350, -0.2)))
    run.wait_until(run.init_done() + MARGIN)
    window = run.segment(channel)
    # the update starts at the window's last error beat, after these beats
    run.config(REG_ENABLES, 0b0110)
    run.config(REG_STEP, 2)
    run.config(REG_FREEZE, 1)
    run.config(REG_STATUS, 0)

    frozen = [run.segment(channel)]
    run.wait_until(run.set_done(window) - 1000)
    frozen.append(run.segment(channel))
    frozen.append(run.segment(channel))
    run.wait_until(run.update_idle(window) + MARGIN)
    frozen.append(run.segment(channel))
    run.config(REG_STATUS, 0)
    run.config(REG_FREEZE, 0)
    run.config(REG_ENABLES, 0b1111)

    second_window = run.segment(channel)
    run.wait_until(run.set_done(second_window) + MARGIN)
    adapted = run.segment(channel)
    engine = finish(run)

    assert window_states(engine) == [(window, "updated"), (second_window, "updated")]
    assert [applied_set(engine, s) for s in frozen] == [0, 0, 1, 1]
    assert applied_set(engine, adapted) == 0
    assert not any(e[2] == "skipped" for e in engine.log if window < e[0] < second_window)
    return run


@case
def discard():
    """Windows discarded by a missing error beat or an abort, then one captured."""
    run = new_run(step=0, interval=0)
    channel = Channel(81, amplitude=40, echoes=((2, 0.2), (500, 0.3)))
    run.wait_until(run.init_done() + MARGIN)
    windows = []
    for missing in (300, 0, 511, None):
        start = run.segment(channel)
        if missing is not None:
            run.error_drop.add(run.last_error(start) - 511 + missing)
        windows.append(start)
        if missing == 0:
            aborted = run.segment(channel, hole_at=100)
        run.wait_until(start + SYSTEM_SPACING)
    run.wait_until(run.set_done(windows[-1]) + MARGIN)
    adapted = run.segment(channel)
    engine = finish(run)

    states = window_states(engine)
    assert states == [(windows[0], "discarded"), (windows[1], "discarded"), (aborted, "discarded"),
                      (windows[2], "discarded"), (windows[3], "updated")], states
    assert applied_set(engine, adapted) == 1
    return run


@case
def protocol():
    """Underruns and protocol errors at every place, configuration and status packets."""
    run = new_run(step=3, interval=4095)
    channel = Channel(91, amplitude=40, echoes=((12, 0.3),))
    run.raw_beat(KIND_INVALID, 0x0123456789ABCDEF)
    run.raw_beat(KIND_NEW, 0x0102030405060708)
    run.config(REG_STATUS, 0)
    run.wait_until(run.init_done() + MARGIN)
    run.segment(channel, history_bad_at=(30, KIND_NEW))
    run.segment(channel, history_bad_at=(71, KIND_CONFIG))
    run.segment(channel, history_bad_at=(10, KIND_INVALID))
    run.segment(channel, bad_kind_at=(0, KIND_HISTORY))
    run.segment(channel, bad_kind_at=(9, KIND_CONFIG))
    run.segment(channel, bad_kind_at=(20, KIND_INVALID))
    run.segment(channel, hole_at=0)
    run.segment(channel, hole_at=13, early=True)
    run.idle(200)
    complete = run.segment(channel, early=True)
    # a packet that has to wait for the end of the previous segment's outputs
    run.raw_beat(KIND_INVALID, 0)
    run.segment(channel)
    run.idle(300)

    for address, value in ((REG_STEP, 0x17), (REG_INTERVAL, 0xFFFFFFFF), (REG_FREEZE, 0xFFFFFFFF),
                           (REG_ENABLES, 0xFFFFFFFA), (REG_OFFSET, 100), (0x07, 0xFFFFFFFF), (0x00, 0),
                           (REG_STATUS, 0)):
        run.config(address, value)
    run.idle(20)
    run.config(REG_FREEZE, 0)
    run.config(REG_STATUS, 0)
    run.idle(20)
    # events in successive cycles, and the protocol counter up to its limit
    for k in range(300):
        run.raw_beat(KIND_INVALID if k % 2 else KIND_NEW, k)
    run.idle(40)
    run.config(REG_STATUS, 0)
    run.idle(20)
    run.segment(channel)
    engine = finish(run)

    assert applied_set(engine, complete) == 0
    assert engine.counts["protocol"] == 255
    assert engine.counts["underrun"] == 2
    return run


@case
def reset_phases():
    """Minimum resets in every phase of a segment, of a packet and of an update."""
    run = new_run(settings=False)
    channel = Channel(111, amplitude=40, echoes=((8, 0.3), (260, 0.25)))

    start = run.segment(channel)
    run.reset(MINIMUM_RESET, at=start + 10)
    start = run.segment(channel)
    run.reset(MINIMUM_RESET, at=start + HISTORY_BEATS + 50 * TAKE_SPACING)
    start = run.segment(channel)
    run.reset(MINIMUM_RESET, at=start + HISTORY_BEATS + 100 * TAKE_SPACING - 1)
    start = run.segment(channel)
    run.reset(MINIMUM_RESET, at=start + BACK_TO_BACK + 50)

    request = run.cycle
    run.config(REG_STATUS, 0)
    run.reset(MINIMUM_RESET, at=request + 4)
    run.config(REG_STEP, 0)
    run.reset(MINIMUM_RESET)
    run.config(REG_STEP, 0)
    run.reset(100)
    run.config(REG_STEP, 0)

    run.wait_until(run.init_done() + MARGIN)
    window = run.segment(channel)
    run.reset(MINIMUM_RESET, at=run.last_error(window) + 5000)
    flat = run.segment(channel)
    run.wait_until(run.set_done(window) + MARGIN)
    later = run.segment(channel)
    engine = finish(run)

    assert window_states(engine)[0] == (window, "updated")
    assert passes_input(run, flat) and passes_input(run, later)
    assert applied_set(engine, later) == 0
    return run


@case
def mixed():
    """Random traffic: gaps, aborts, resets, configuration, status requests and updates."""
    rng = random.Random(12)
    actions = []
    delays = {}
    for _ in range(60):
        run = mixed_run(rng, actions, delays, 46000)
        engine = run.run(600)
        conflicts = margin_conflicts(run)
        if not conflicts:
            break
        start, cycle = min(conflicts)
        index = run.segment_actions[start]
        delays[index] = delays.get(index, 0) + cycle + MARGIN - start
    engine = finish(run)
    assert sum(1 for w in engine.windows if w["state"] == "updated") >= 2
    assert len(run.releases) >= 2
    return run


def mixed_run(rng, actions, delays, length):
    """Builds the random case from its action list, drawing new actions
    until it is `length` cycles long. Delays push a segment clear of the
    cycles that margin_conflicts finds."""
    run = new_run(step=1, interval=2)
    run.segment_actions = {}
    # one tail reflection more than there are tail slots, so one is never applied
    if TAIL_TAPS == 2:
        echoes = ((3, 0.2), (45, -0.25), (190, 0.12), (333, 0.3))
    else:
        echoes = ((3, 0.15), (45, -0.2), (120, 0.15), (190, 0.08), (333, 0.25), (470, -0.15))
    channel = Channel(121, amplitude=40, echoes=echoes)
    run.wait_until(run.init_done() + MARGIN)
    index = 0
    while index < len(actions) or run.cycle < length:
        if index == len(actions):
            actions.append(draw_action(rng, index % 16 == 15))
        action, options = actions[index]
        run.idle(delays.get(index, 0))
        if action == "segment":
            run.segment_actions[run.cycle] = index
            run.segment(channel, **options)
        elif action == "reset":
            run.segment_actions[run.cycle] = index
            start = run.segment(channel)
            run.reset(MINIMUM_RESET, at=start + options["at"])
        elif action == "config":
            run.config(*options)
        elif action == "beat":
            run.raw_beat(*options)
        else:
            run.idle(options)
        index += 1
    return run


def draw_action(rng, reset):
    if reset:
        return "reset", dict(at=rng.randrange(1, BACK_TO_BACK + 200))
    choice = rng.random()
    if choice < 0.52:
        return "segment", dict(early=rng.random() < 0.3)
    if choice < 0.62:
        return "segment", dict(hole_at=rng.randrange(NEW_BEATS))
    if choice < 0.69:
        return "segment", dict(bad_kind_at=(rng.randrange(NEW_BEATS), rng.choice((0, 2, 3))))
    if choice < 0.73:
        return "segment", dict(history_bad_at=(rng.randrange(1, HISTORY_BEATS), rng.choice((1, 2, 3))))
    if choice < 0.86:
        address = rng.choice((REG_STEP, REG_ENABLES, REG_STATUS, REG_STATUS))
        value = {REG_STEP: rng.randrange(4), REG_ENABLES: rng.randrange(16)}.get(address, 0)
        return "config", (address, value)
    if choice < 0.90:
        return "beat", (rng.choice((KIND_NEW, KIND_INVALID)), rng.getrandbits(64))
    return "idle", rng.choice((1, 50, 224, 900))


# clipping monitor (release 1.3)
# The clips case runs tones, then learns a set of gain about 2 (a window of
# small samples whose desired signal is 30 times larger) and freezes it.
# Through that set a sample of magnitude 100 or more clips and one of 16 or
# less never does, so each output pair clips exactly as its input is drawn.
# At four taps the window's samples are five times larger and its desired
# signal is only three times the input, because the four tail taps that the
# small window picks from its noise would add up to more than that margin.

CAPTURE_BEATS = 128
QUIET_LEVEL = 16
CLIP_LEVEL = 100
CLIP_LIMIT = 127


class Clipping:
    """Small random samples, and large ones at the output pairs that should
    clip. `pairs` maps a pair index of the new data to its clipped samples
    (1 or 2). History is small."""

    def __init__(self, seed, pairs):
        self.rng = random.Random(seed)
        self.pairs = pairs
        self.in_history = True

    def samples(self, count):
        out = [self.rng.randint(-QUIET_LEVEL, QUIET_LEVEL) for _ in range(count)]
        if self.in_history:
            self.in_history = False
            return out, list(out)
        for pair, clips in sorted(self.pairs.items()):
            lanes = (0, 1) if clips == 2 else (self.rng.randrange(2),)
            for lane in lanes:
                level = self.rng.randint(CLIP_LEVEL, 128)
                out[2 * pair + lane] = -level if self.rng.random() < 0.5 or level == 128 else level
        return out, list(out)


def spread(rng, pairs, total):
    """Clipped samples on randomly chosen pairs, 1 or 2 a pair, `total` in all."""
    chosen = {}
    for pair in rng.sample(list(pairs), len(pairs)):
        if total == 0:
            break
        chosen[pair] = min(total, rng.choice((1, 2)))
        total -= chosen[pair]
    assert total == 0
    return chosen


def last_take(start):
    return start + HISTORY_BEATS + (NEW_BEATS - 1) * TAKE_SPACING


def pair_cycle(start, pair):
    return start + HISTORY_BEATS + LATENCY + pair


def after_outputs(take):
    """The first cycle after the output beats of a take."""
    return take + LATENCY + TAKE_SPACING


def request_at(run, cycle):
    assert run.cycle <= cycle, (run.cycle, cycle)
    run.wait_until(cycle)
    run.config(REG_STATUS, 0)
    return cycle


def adapt_gain(run, seed):
    amplitude, gain = (4, 30) if TAIL_TAPS == 2 else (20, 3)
    run.config(REG_STEP, 0)
    run.wait_until(run.init_done() + MARGIN)
    window = run.segment(Gain(seed, amplitude=amplitude, gain=gain), hole_at=CAPTURE_BEATS)
    run.config(REG_FREEZE, 1)
    run.wait_until(run.set_done(window) + MARGIN)
    return window


def packets(engine):
    """Status packets as {first cycle: four words}."""
    found = {}
    first = None
    for cycle in sorted(c for c, v in engine.outputs.items() if v[0] == 1):
        if first is None or cycle != first + len(found[first]) or len(found[first]) == 4:
            first = cycle
            found[first] = []
        found[first].append(engine.outputs[cycle][1])
    return found


def clip_fields(words):
    return words[0] >> 6 & 1, words[3] >> 1 & 0x7F


def reported(count):
    return int(count > 0), min(count, CLIP_LIMIT)


@case
@since("1.3")
def clips():
    """Tones, then clipped outputs around packets, counts up to the limit,
    a long idle, shift mode, aborts and resets."""
    assert clip_monitor()
    rng = random.Random(151)
    run, _ = tones_run()
    run.idle(400)
    tones_end = run.cycle
    run.reset(MINIMUM_RESET)
    adapt_gain(run, 152)

    # drawn clips of each segment, packets with their counts, cycles to check
    designs = {}
    wanted = []
    at = {}

    def clip_segment(pairs, seed, dropped=(), **options):
        start = run.segment(Clipping(seed, pairs), **options)
        designs[start] = {p: n for p, n in pairs.items() if p not in dropped}
        return start

    # clips at s - 4 to s - 1 around a packet at s, and the next packet at s + 4
    early = spread(rng, range(0, 2000), 41)
    start = clip_segment({**early, 2044: 1, 2045: 2, 2046: 1, 2047: 2}, 153)
    s = after_outputs(last_take(start))
    request_at(run, last_take(start) + 1)
    request_at(run, s - 1)
    wanted += [(s, sum(early.values()) + 3), (s + STATUS_BEATS, 3)]
    at["around"] = s

    # a window whose only clips are at s - 3, then one whose only clips are at s - 2
    run.idle(300)
    start = clip_segment({2045: 2, 2046: 1}, 154)
    s = after_outputs(last_take(start))
    request_at(run, last_take(start) + 1)
    late = request_at(run, s + 160)
    wanted += [(s, 2), (late + 3, 1)]
    at["before_three"] = s

    # only s - 4, then only s - 1, whose event arrives in the packet's first beat
    run.idle(300)
    start = clip_segment({2044: 1, 2047: 2}, 155)
    s = after_outputs(last_take(start))
    request_at(run, last_take(start) + 1)
    request_at(run, s - 1)
    wanted += [(s, 1), (s + STATUS_BEATS, 2)]
    at["four_and_one"] = s

    # counts over the limit, just over it and at it
    for total, seed in ((600, 156), (128, 157), (127, 158)):
        run.idle(300)
        start = clip_segment(spread(rng, range(0, 2048), total), seed)
        request_at(run, last_take(start) + 1)
        wanted.append((after_outputs(last_take(start)), total))

    # a request long after the clips, with the status gate closed
    run.idle(300)
    start = clip_segment(spread(rng, range(0, 2048), 37), 159)
    at["long_idle"] = request_at(run, last_take(start) + 700)
    at["long_idle_clips"] = pair_cycle(start, max(designs[start]))
    wanted.append((at["long_idle"] + 3, 37))

    # aborts by configuration beats with clipped samples in flight: a short
    # segment whose packet goes out before its outputs, and a long one whose
    # packet waits behind them. The partial block of the second one is
    # dropped with its large samples.
    run.idle(300)
    first = clip_segment({3: 1, 20: 2, 31: 1}, 161, bad_kind_at=(9, KIND_CONFIG))
    at["short_abort"] = first + HISTORY_BEATS + 9 * TAKE_SPACING
    at["short_abort_clips"] = pair_cycle(first, 3)
    wanted.append((at["short_abort"] + 3, 0))
    pairs = spread(rng, range(0, 1190), 25)
    pairs.update({1196: 1, 1197: 2, 1198: 1, 1199: 2, 1200: 2, 1201: 1, 1203: 2})
    second = clip_segment(pairs, 162, dropped=(1200, 1201, 1203), bad_kind_at=(302, KIND_CONFIG))
    at["long_abort"] = second + HISTORY_BEATS + 302 * TAKE_SPACING
    at["long_abort_last"] = pair_cycle(second, 1199)
    at["long_abort_packet"] = after_outputs(at["long_abort"] - TAKE_SPACING)
    wanted.append((at["long_abort_packet"], sum(designs[first].values()) + sum(designs[second].values())))

    # an underrun packet just before the first output beats, which clip
    run.idle(300)
    start = clip_segment({0: 2, 1: 1, 5: 2, 127: 1}, 163, hole_at=32)
    at["before_data"] = pair_cycle(start, 0) - STATUS_BEATS
    wanted.append((at["before_data"], 0))
    request = request_at(run, pair_cycle(start, 127) + 100)
    wanted.append((request + 3, sum(designs[start].values())))

    # a reset in mid-count, with clipped outputs in its first two cycles,
    # and a request in the first ready cycle after it
    run.idle(300)
    pairs = spread(rng, range(0, 990), 40)
    pairs.update({998: 2, 999: 1, 1000: 2, 1001: 1, 1002: 2, 1003: 2})
    start = clip_segment(pairs, 164)
    at["reset"] = pair_cycle(start, 1000)
    run.reset(MINIMUM_RESET, at=at["reset"])
    designs[start] = {p: n for p, n in designs[start].items() if p <= 1001}
    at["after_reset"] = request_at(run, run.cycle)
    wanted.append((at["after_reset"] + 3, 0))

    # the count after the reset, through a new set
    adapt_gain(run, 165)
    start = clip_segment(spread(rng, range(0, 2048), 20), 166)
    request_at(run, last_take(start) + 1)
    wanted.append((after_outputs(last_take(start)), 20))

    # Shift mode with a count pending, at idle with the gates closed. In a
    # netlist every flop shifts, so the specification asks for a reset after
    # it, and the next packet counts none of the clips before the shift.
    run.idle(300)
    start = clip_segment(spread(rng, range(0, 2048), 30), 160)
    at["scan_clips"] = pair_cycle(start, max(designs[start]))
    shift = after_outputs(last_take(start)) + 500
    run.scan += [(shift, 1), (shift + 40, 0)]
    run.wait_until(shift + 42)
    run.reset(MINIMUM_RESET)
    at["scanned"] = request_at(run, run.cycle)
    wanted.append((at["scanned"] + 3, 0))
    engine = finish(run)

    # the tones part is the tones case
    reference = tones().engine
    assert {c: v for c, v in engine.outputs.items() if c < tones_end} == reference.outputs
    assert sum(n for c, n in engine.clips.items() if c < tones_end) == sum(reference.clips.values())

    # every output pair clips as drawn, and nothing else clips
    drawn_cycles = set()
    for start, pairs in designs.items():
        beats = outputs_of(engine, start)
        seen = {index // 2: engine.clips[c] for c, (_, _, index, _) in beats.items() if engine.clips[c]}
        assert seen == pairs, (start, sorted(set(seen.items()) ^ set(pairs.items())))
        drawn_cycles.update(beats)
    assert all(n == 0 for c, n in engine.clips.items() if c > tones_end and c not in drawn_cycles)

    # each packet in its cycle with its count
    found = packets(engine)
    for cycle, count in wanted:
        assert cycle in found, "no packet in cycle %d" % cycle
        assert clip_fields(found[cycle]) == reported(count), (cycle, count, found[cycle])
    check_clip_windows(run, designs, found)

    clipped = lambda c: engine.clips.get(c, 0)
    s = at["around"]
    assert all(clipped(c) for c in range(s - 4, s)) and s + STATUS_BEATS in found
    s = at["before_three"]
    assert [clipped(c) for c in range(s - 4, s)] == [0, 2, 1, 0]
    s = at["four_and_one"]
    assert [clipped(c) for c in range(s - 4, s)] == [1, 0, 0, 2] and s + STATUS_BEATS in found
    assert {1, 2} <= set(engine.clips.values())
    assert at["long_idle"] - at["long_idle_clips"] >= 500
    assert [clipped(c) for c in (at["reset"], at["reset"] + 1)] == [2, 1]
    assert at["reset"] + MINIMUM_RESET in run.releases
    assert not any(at["reset"] < c < at["after_reset"] + 3 for c in found)
    assert at["short_abort"] + 3 < at["short_abort_clips"]
    assert at["long_abort"] < at["long_abort_last"] <= at["long_abort_packet"] - 3
    before = max(c for c in found if c < run.scan[0][0])
    assert before - 3 < at["scan_clips"] < run.scan[0][0] - 400
    assert not any(before < c < at["scanned"] + 3 for c in found)
    assert run.releases[-1] > run.scan[-1][0]
    return run


def check_clip_windows(run, designs, found, first_release=1):
    """Every packet after release `first_release` (in clips, the reset after
    the tones part) against the drawn clips of the output cycles since the
    previous packet's horizon (or the last reset)."""
    drawn = {}
    for start, pairs in designs.items():
        for pair, clips in pairs.items():
            drawn[pair_cycle(start, pair)] = clips
    horizon = run.releases[first_release]
    for cycle in sorted(c for c in found if c > horizon):
        horizon = max(horizon, max(r for r in run.releases if r < cycle))
        count = sum(n for c, n in drawn.items() if horizon < c <= cycle - 3)
        horizon = cycle - 3
        assert clip_fields(found[cycle]) == reported(count), (cycle, count)


# set-applied flag (release 1.5)
# A switch's event is the first beat of a block, which 15 more data beats
# follow, so it lies at least 16 cycles before the next packet's first beat
# and at least 4 after the previous packet's.

def set_flag(words):
    return words[0] >> 7 & 1


def set_switches(run, engine):
    """First output cycles of the blocks whose set number differs from the
    previous output block's in the same reset epoch, where the reset set
    counts as set 0. Blocks whose first beat was lost in a reset give none."""
    switches = []
    epoch = None
    previous = 0
    for entry in engine.applied:
        release = max(r for r in run.releases if r <= entry["take"])
        if release != epoch:
            epoch = release
            previous = 0
        first = entry["take"] + LATENCY
        if entry["set"] != previous and first in engine.outputs:
            switches.append(first)
        previous = entry["set"]
    return switches


def check_set_windows(run, switches, found):
    """Every packet's flag 7 against the switches since the previous
    packet's horizon or the last reset. Returns the switches that each
    packet reports."""
    reports = {}
    horizon = run.releases[0]
    for cycle in sorted(found):
        horizon = max(horizon, max(r for r in run.releases if r < cycle))
        reports[cycle] = [e for e in switches if horizon < e <= cycle - STATUS_DELAY]
        horizon = cycle - STATUS_DELAY
        assert set_flag(found[cycle]) == int(bool(reports[cycle])), (cycle, reports[cycle])
    return reports


@case
@since("1.5")
def set_applied():
    """The tail_moves scenario, then sets applied next to packets, in a
    clipped beat, after an aborted segment, and across resets."""
    assert set_applied_flag()
    run = tail_moves()
    moves_end = run.total
    run.wait_until(moves_end)
    at = {}
    sets = {}

    # The tail has switched when the reset reaches the logic, but the block's
    # first beat is lost, so the switch gives no event.
    run.reset(MINIMUM_RESET)
    adapt_gain(run, 171)
    start = run.segment(Clipping(172, {}), hole_at=4)
    at["lost"] = pair_cycle(start, 0)
    run.reset(MINIMUM_RESET, at=at["lost"] - RESET_TO_READY_LOW)
    at["after_lost"] = request_at(run, run.cycle) + STATUS_DELAY

    # the first switch after that reset, in a beat that clips both samples
    # and in the cycle of a status request
    sets["window"] = adapt_gain(run, 173)
    start = run.segment(Clipping(174, {0: 2}), hole_at=4)
    sets["first"] = start
    at["first"] = request_at(run, pair_cycle(start, 0))
    at["first_packet"] = at["first"] + 16
    at["first_again"] = request_at(run, at["first_packet"] + 20) + STATUS_DELAY

    # An underrun in the 33rd take slot sends a packet that ends in the cycle
    # before the switch, and the next packet reports it.
    run.idle(300)
    run.reset(MINIMUM_RESET)
    adapt_gain(run, 175)
    start = run.segment(Clipping(176, {}), hole_at=32)
    at["after"] = pair_cycle(start, 0)
    at["underrun_packet"] = start + HISTORY_BEATS + 32 * TAKE_SPACING + STATUS_DELAY
    request_at(run, run.cycle)
    at["after_packet"] = at["after"] + 32 * TAKE_SPACING

    # a segment aborted in its second take slot takes the new set, and the
    # next one applies it
    run.idle(300)
    run.reset(MINIMUM_RESET)
    adapt_gain(run, 177)
    sets["aborted"] = run.segment(Clipping(178, {}), hole_at=1)
    start = run.segment(Clipping(179, {}), hole_at=4)
    sets["moved"] = start
    at["moved"] = pair_cycle(start, 0)
    at["moved_packet"] = request_at(run, pair_cycle(start, 15) + 1) + STATUS_DELAY

    # a reset with the switch pending
    run.idle(300)
    run.reset(MINIMUM_RESET)
    adapt_gain(run, 180)
    start = run.segment(Clipping(181, {}), hole_at=4)
    at["pending"] = pair_cycle(start, 0)
    run.reset(MINIMUM_RESET, at=at["pending"] + 100)
    at["after_pending"] = request_at(run, run.cycle) + STATUS_DELAY

    # rst_n falls in the first beat of the packet that reports a switch, so
    # beats 0 and 1 go out
    adapt_gain(run, 182)
    start = run.segment(Clipping(183, {}), hole_at=4)
    at["cut"] = pair_cycle(start, 0)
    at["cut_packet"] = request_at(run, at["cut"] + 13) + STATUS_DELAY
    run.reset(MINIMUM_RESET, at=at["cut_packet"])
    at["after_cut"] = request_at(run, run.cycle) + STATUS_DELAY
    engine = finish(run)

    # the tail_moves part is the tail_moves case
    reference = tail_moves().engine
    assert {c: v for c, v in engine.outputs.items() if c < moves_end} == reference.outputs

    # the model's events against the set numbers of the output blocks
    switches = set_switches(run, engine)
    assert switches == sorted(engine.set_events), (switches, sorted(engine.set_events))
    found = packets(engine)
    reports = check_set_windows(run, switches, found)

    # No packet reports two switches. A new set needs a window, whose segment
    # outputs the set before it, and its completion raises a packet that goes
    # out before the next segment's first block.
    assert all(len(e) <= 1 for e in reports.values())
    moves = [e for e in switches if e < moves_end]
    assert len(moves) == len(FOUR_TAP_MOVES) and all(reports[c] for c in found if moves[0] <= c < moves_end)

    flags = lambda cycle: found[cycle][0] & 0xFF
    released = lambda cycle: max(r for r in run.releases if r <= cycle)

    # lost in the reset: block 0 of set 1 completed, its beats are gone
    lost = [entry for entry in engine.applied if entry["take"] + LATENCY == at["lost"]]
    assert len(lost) == 1 and lost[0]["set"] == 1
    assert at["lost"] not in engine.outputs and at["lost"] - 1 not in engine.outputs
    assert released(at["lost"] + 100) == at["lost"] - RESET_TO_READY_LOW + MINIMUM_RESET
    assert flags(at["after_lost"]) == FLAG_REQUEST

    # first switch after the reset, a clip and a request in one cycle
    assert applied_set(engine, sets["window"]) == 0 and applied_set(engine, sets["first"]) == 1
    assert [e for e in switches if released(at["first"]) < e <= at["first"]] == [at["first"]]
    assert engine.clips[at["first"]] == 2
    assert at["first_packet"] in found and flags(at["first_packet"]) == FLAG_SET_APPLIED | FLAG_CLIP | FLAG_REQUEST
    assert reports[at["first_packet"]] == [at["first"]]
    assert min(c for c in found if c > at["first_packet"]) == at["first_again"]
    assert flags(at["first_again"]) == FLAG_REQUEST

    # packet in s = e - 4, then the switch in the next one
    s = at["underrun_packet"]
    assert s == at["after"] - 4 and flags(s) == FLAG_UNDERRUN
    assert at["after_packet"] in found and reports[at["after_packet"]] == [at["after"]]
    assert min(c for c in found if c > s) == at["after_packet"]

    # aborted before its first block: no block 0, the next segment switches
    assert applied_set(engine, sets["aborted"]) is None and applied_set(engine, sets["moved"]) == 1
    assert not outputs_of(engine, sets["aborted"])
    aborted_packet = max(c for c in found if c < at["moved"])
    assert aborted_packet > sets["aborted"] and flags(aborted_packet) == FLAG_UNDERRUN
    assert reports[at["moved_packet"]] == [at["moved"]] and at["moved_packet"] - at["moved"] == 19

    # flag pending at a reset
    assert at["pending"] in switches
    assert not any(at["pending"] - STATUS_DELAY <= c < at["after_pending"] for c in found)
    assert flags(at["after_pending"]) == FLAG_REQUEST

    # reset in mid-packet: beats 0 and 1 are out, the flag with them
    assert len(found[at["cut_packet"]]) == 2 and reports[at["cut_packet"]] == [at["cut"]]
    assert at["cut_packet"] - at["cut"] == 16
    assert flags(at["after_cut"]) == FLAG_REQUEST
    return run


# clock-gating cases (tests/gating)
# The gating bench reads the same files and a few marks of its own. A busy
# mark pair spans a captured window from its first history beat to the end of
# its update or its discard, so the bench knows when the adaptation may run.

GATING_SCAN_ON = 0x10
GATING_SCAN_OFF = 0x11
GATING_CLOSING_READS = 0x12
GATING_BUSY = 0x20
GATING_BUSY_PAIRS = 8
LONG_IDLE = 1200
QUIET_LIMIT = 400


def gating_run():
    """A run without captures: freeze is set in the first ready cycle."""
    run = new_run(settings=False)
    run.config(REG_FREEZE, 1)
    return run


def reset_frozen(run, at=None):
    run.reset(MINIMUM_RESET, at=at)
    run.config(REG_FREEZE, 1)


def adapted_run(seed, echoes, error_offset=64):
    """A run that adapts once, freezes, and continues after the set is
    complete, so that the tail weights and delays are not the reset ones."""
    run = new_run(error_offset=error_offset, step=0, interval=1)
    channel = Channel(seed, amplitude=40, echoes=echoes)
    run.wait_until(run.init_done() + MARGIN)
    window = run.segment(channel)
    run.config(REG_FREEZE, 1)
    run.wait_until(run.set_done(window) + MARGIN)
    return run, channel, window


def history_gap_segment(run, channel, split, gap):
    """A segment whose history pauses for `gap` cycles after `split` beats."""
    start = run.segment(channel)
    moved = {c + gap: run.beats.pop(c) for c in sorted(run.beats) if c >= start + split}
    run.beats.update(moved)
    run.cycle += gap
    return start


def gating_finish(run, extra=LONG_IDLE, closing_reads=False):
    engine = finish(run, extra)
    windows = engine.windows
    assert len(windows) <= GATING_BUSY_PAIRS
    for index, window in enumerate(windows):
        end = window["cycle"]
        if window["state"] == "updated":
            end += run.idle_cycles
        run.marks[GATING_BUSY + 2 * index] = window["segment"]
        run.marks[GATING_BUSY + 2 * index + 1] = end
    if closing_reads:
        run.marks[GATING_CLOSING_READS] = 0
    return engine


def tail_in_use(engine):
    return all(weight != 0 for _, weight in engine.set_tail)


@case
def gating_wake():
    """First history beats after long idles, with every gate closed."""
    run = gating_run()
    channel = Channel(141, amplitude=40, echoes=((6, 0.3),))
    starts = []
    for early in (False, False, True):
        run.idle(LONG_IDLE)
        starts.append(run.segment(channel, early=early))
    engine = gating_finish(run)

    assert not engine.windows
    assert all(applied_set(engine, start) == 0 for start in starts)
    return run


@case
def gating_abort():
    """Segments aborted by configuration beats and by underruns, each followed by a long idle."""
    run = gating_run()
    channel = Channel(142, amplitude=40, echoes=((9, -0.25),))
    run.idle(LONG_IDLE)
    aborted = [run.segment(channel, bad_kind_at=(37, KIND_CONFIG))]
    run.idle(LONG_IDLE)
    aborted.append(run.segment(channel, history_bad_at=(40, KIND_CONFIG)))
    run.idle(LONG_IDLE)
    aborted.append(run.segment(channel, hole_at=150))
    run.idle(LONG_IDLE)
    aborted.append(run.segment(channel, hole_at=2))
    run.idle(LONG_IDLE)
    complete = run.segment(channel)
    engine = gating_finish(run)

    assert engine.counts["protocol"] == 2 and engine.counts["underrun"] == 2
    assert applied_set(engine, aborted[0]) == 0 and applied_set(engine, aborted[3]) is None
    assert applied_set(engine, complete) == 0
    return run


@case
def gating_idle_config():
    """Configuration beats, status requests and a stray beat while every gate is closed."""
    run = gating_run()
    channel = Channel(143, amplitude=40, echoes=((3, 0.2),))
    run.idle(LONG_IDLE)
    run.config(REG_ENABLES, 0b01)
    run.idle(LONG_IDLE)
    run.config(REG_STATUS, 0)
    run.idle(LONG_IDLE)
    run.config(REG_STATUS, 0)
    run.config(REG_OFFSET, 100)
    run.config(REG_STATUS, 0)
    run.idle(LONG_IDLE)
    run.raw_beat(KIND_INVALID, 0x0123456789ABCDEF)
    run.idle(LONG_IDLE)
    start = run.segment(channel)
    run.idle(LONG_IDLE)
    run.config(REG_STATUS, 0)
    engine = gating_finish(run)

    packets = sum(1 for v in engine.outputs.values() if v[0] == 1) // 4
    assert packets == 5, packets
    assert applied_set(engine, start) == 0
    return run


@case
def gating_update():
    """Error beats and an update while the main path is gated: the errors
    come 3,000 cycles after their outputs, long after the segment ends."""
    run = new_run(error_offset=3000, step=0, interval=1)
    channel = Channel(144, amplitude=40, echoes=((5, 0.3), (70, 0.25), (530, 0.3)))
    run.wait_until(run.init_done() + MARGIN)
    window = run.segment(channel)
    run.config(REG_FREEZE, 1)
    run.wait_until(run.update_idle(window) + MARGIN)
    run.config(REG_STATUS, 0)
    run.idle(LONG_IDLE)
    adapted = run.segment(channel)
    engine = gating_finish(run)

    assert window_states(engine) == [(window, "updated")]
    assert run.last_error(window) > window + BACK_TO_BACK + LATENCY + LONG_IDLE // 2
    assert applied_set(engine, adapted) == 1 and tail_in_use(engine)
    return run


@case
def gating_history_gap():
    """Delay-line history across idle gaps, between segments and inside one
    segment's history, with tail taps that read it."""
    run, channel, window = adapted_run(145, ((4, 0.3), (90, 0.25), (520, 0.3)))
    first = run.segment(channel)
    run.idle(LONG_IDLE)
    second = run.segment(channel)
    run.idle(LONG_IDLE)
    split = history_gap_segment(run, channel, 36, LONG_IDLE)
    run.idle(LONG_IDLE)
    engine = gating_finish(run)

    assert window_states(engine) == [(window, "updated")] and tail_in_use(engine)
    assert max(delay for delay, _ in engine.set_tail) > 8 * HISTORY_BEATS // 2
    assert all(applied_set(engine, start) == 1 for start in (first, second, split))
    return run


@case
def gating_reset():
    """Minimum resets with every gate closed, in mid-segment, during history
    and while the outputs drain."""
    run = gating_run()
    channel = Channel(146, amplitude=40, echoes=((7, 0.3),))
    run.idle(LONG_IDLE)
    reset_frozen(run)
    run.idle(LONG_IDLE)
    start = run.segment(channel)
    reset_frozen(run, at=start + HISTORY_BEATS + 200 * TAKE_SPACING + 2)
    start = run.segment(channel)
    reset_frozen(run, at=start + 30)
    run.idle(LONG_IDLE)
    start = run.segment(channel)
    reset_frozen(run, at=start + BACK_TO_BACK + 60)
    run.idle(LONG_IDLE)
    last = run.segment(channel)
    engine = gating_finish(run)

    assert len(run.releases) == 5 and not engine.windows
    assert passes_input(run, last)
    return run


@case
def gating_scan():
    """Shift mode entered and left with every gate closed, then a reset."""
    run = gating_run()
    channel = Channel(147, amplitude=40, echoes=((11, 0.2),))
    run.idle(LONG_IDLE)
    run.marks[GATING_SCAN_ON] = run.cycle
    run.idle(40)
    run.marks[GATING_SCAN_OFF] = run.cycle
    run.idle(8)
    reset_frozen(run)
    run.idle(LONG_IDLE)
    start = run.segment(channel)
    engine = gating_finish(run)

    assert applied_set(engine, start) == 0
    return run


@case
def gating_memory_read():
    """Delay-line reads whose data is taken after the read clock has closed,
    at the end of complete and aborted segments of an adapted set."""
    run, channel, window = adapted_run(148, ((3, 0.2), (33, 0.3), (300, 0.3)))
    complete = run.segment(channel)
    run.idle(LONG_IDLE)
    aborted = run.segment(channel, hole_at=97)
    run.idle(LONG_IDLE)
    engine = gating_finish(run, closing_reads=True)

    assert window_states(engine) == [(window, "updated")] and tail_in_use(engine)
    assert min(delay for delay, _ in engine.set_tail) == 33
    assert applied_set(engine, complete) == 1 and applied_set(engine, aborted) == 1
    return run


@case
def gating_spacing():
    """Segments back to back (2,117 cycles) and at the system spacing
    (2,341 cycles) after an update."""
    run, channel, window = adapted_run(149, ((2, 0.25), (150, 0.3), (410, -0.2)))
    run.idle(LONG_IDLE)
    starts = [run.segment(channel) for _ in range(3)]
    for _ in range(3):
        run.wait_until(starts[-1] + SYSTEM_SPACING)
        starts.append(run.segment(channel))
    engine = gating_finish(run)

    assert [b - a for a, b in zip(starts, starts[1:])] == [BACK_TO_BACK] * 2 + [SYSTEM_SPACING] * 3
    assert all(applied_set(engine, start) == 1 for start in starts) and tail_in_use(engine)
    return run


@case
@since("1.3")
def gating_clips():
    """Clipped outputs through the gain set of clips: in a segment's last
    beats before a long idle, in the four cycles before a packet, two in a
    beat, over the limit across long idles, and a request long after them."""
    assert clip_monitor()
    rng = random.Random(171)
    run = new_run(settings=False)
    window = adapt_gain(run, 172)
    # The write-back keeps the adaptation unit busy after the set is done,
    # and the status gate counts as quiet only after it.
    run.wait_until(run.update_idle(window) + MARGIN)

    designs = {}
    wanted = []
    at = {}

    def clip_segment(pairs, seed):
        start = run.segment(Clipping(seed, pairs))
        designs[start] = dict(pairs)
        return start

    # clips up to the last beat, no packet, then a request at idle
    start = clip_segment({**spread(rng, range(0, 2000), 30), 2044: 2, 2045: 1, 2046: 2, 2047: 2}, 173)
    at["last_take"] = last_take(start)
    at["last_clip"] = pair_cycle(start, 2047)
    run.idle(LONG_IDLE)
    at["idle_request"] = request_at(run, run.cycle)
    wanted.append((at["idle_request"] + 3, sum(designs[start].values())))

    # clips in each of the cycles s - 4 to s - 1, and the next packet at s + 4
    run.idle(LONG_IDLE)
    early = spread(rng, range(0, 2000), 40)
    start = clip_segment({**early, 2044: 1, 2045: 2, 2046: 2, 2047: 1}, 174)
    s = after_outputs(last_take(start))
    request_at(run, last_take(start) + 1)
    request_at(run, s - 1)
    wanted += [(s, sum(early.values()) + 3), (s + STATUS_BEATS, 3)]
    at["around"] = s

    # 180 clips in two segments with every gate closed between them
    run.idle(LONG_IDLE)
    clip_segment(spread(rng, range(0, 2048), 90), 175)
    run.idle(LONG_IDLE)
    clip_segment(spread(rng, range(0, 2048), 90), 176)
    run.idle(LONG_IDLE)
    at["over"] = request_at(run, run.cycle)
    wanted.append((at["over"] + 3, 180))
    engine = gating_finish(run)

    # every output pair clips as drawn, and nothing else clips
    drawn_cycles = set()
    for start, pairs in designs.items():
        beats = outputs_of(engine, start)
        seen = {index // 2: engine.clips[c] for c, (_, _, index, _) in beats.items() if engine.clips[c]}
        assert seen == pairs, (start, sorted(set(seen.items()) ^ set(pairs.items())))
        drawn_cycles.update(beats)
    assert all(n == 0 for c, n in engine.clips.items() if c not in drawn_cycles)

    # each packet in its cycle with its count
    found = packets(engine)
    for cycle, count in wanted:
        assert cycle in found, "no packet in cycle %d" % cycle
        assert clip_fields(found[cycle]) == reported(count), (cycle, count, found[cycle])
    check_clip_windows(run, designs, found, first_release=0)

    clipped = lambda c: engine.clips.get(c, 0)
    last = at["last_clip"]
    assert [clipped(c) for c in range(last - 3, last + 1)] == [2, 1, 2, 2]
    assert last == max(c for c in engine.outputs if c < at["idle_request"])
    assert not any(at["last_take"] < c < at["idle_request"] for c in run.beats)
    assert not any(last - 3 < c < at["idle_request"] + 3 for c in found)
    assert at["idle_request"] - (last + run.error_offset) > QUIET_LIMIT
    s = at["around"]
    assert [clipped(c) for c in range(s - 4, s)] == [1, 2, 2, 1] and s + STATUS_BEATS in found
    assert {1, 2} <= set(engine.clips.values())
    assert not any(s + STATUS_BEATS < c < at["over"] + 3 for c in found)
    assert clip_fields(found[at["over"] + 3]) == (1, CLIP_LIMIT)
    return run


# vector files

def header(name, columns):
    return ["// Generated by tests/cases/generate.py from the reference model (case %s); do not edit." % name,
            "// " + columns]


def write(name, run, out):
    engine = run.engine
    folder = os.path.join(out, name)
    os.makedirs(folder, exist_ok=True)

    stimulus = header(name, "cycle_kind_data: a beat offered with in_valid high")
    for cycle in sorted(run.beats):
        kind, data = run.beats[cycle]
        stimulus.append("%06x_%x_%016x" % (cycle, kind, data))
    assert len(stimulus) - 2 < STIMULUS_SIZE

    ready = header(name, "cycle_value: in_ready from this cycle on")
    level = None
    for cycle in range(run.total):
        value = 1 if engine.ready.get(cycle, False) else 0
        if value != level:
            ready.append("%06x_%x" % (cycle, value))
            level = value
    assert len(ready) - 2 < READY_SIZE

    if engine.set_applied_flag:
        expect = header(name, "cycle_status_segment_index_data_desired: one output beat, "
                        "with the clipped samples of a data beat in bits 2:1 of the status field "
                        "and its set-applied event in bit 3")
    elif engine.clip_monitor:
        expect = header(name, "cycle_status_segment_index_data_desired: one output beat, "
                        "with the clipped samples of a data beat in bits 2:1 of the status field")
    else:
        expect = header(name, "cycle_status_segment_index_data_desired: one output beat")
    for cycle in sorted(engine.outputs):
        status, word, index, start = engine.outputs[cycle]
        if status:
            expect.append("%06x_1_000000_000_%04x_0000" % (cycle, word))
        else:
            desired = run.desired[start]
            pair = (desired[index] & 0xFF) | (desired[index + 1] & 0xFF) << 8
            clips = engine.clips[cycle] if engine.clip_monitor else 0
            applied = int(cycle in engine.set_events) if engine.set_applied_flag else 0
            field = clips << CLIP_FIELD | applied << SET_FIELD
            expect.append("%06x_%x_%06x_%03x_%04x_%04x" % (cycle, field, start, index, word, pair))
    assert len(expect) - 2 < EXPECT_SIZE

    events = []
    level = 1
    for cycle in range(run.total):
        value = 0 if cycle in run.reset_low else 1
        if value != level or cycle == 0:
            events.append((cycle, EVENT_RESET, value))
            level = value
    events += [(cycle, EVENT_ERROR_DROP, 0) for cycle in sorted(run.error_drop)]
    first_reset = min(run.reset_low)
    events.append((first_reset + RESET_TO_READY_LOW, EVENT_CHECK_FROM, 0))
    events.append((0, EVENT_ERROR_OFFSET, run.error_offset))
    if run.quiet:
        events.append((0, EVENT_QUIET, 1))
    # The two-tap vectors keep their bytes and carry no tap count.
    if run.taps != 2:
        events.append((0, EVENT_TAPS, run.taps))
    for code, cycle in run.marks.items():
        events.append((cycle, code, 0))
    events += [(cycle, EVENT_SCAN, level) for cycle, level in run.scan]
    events.append((run.total, EVENT_END, 0))
    assert len(events) < EVENT_SIZE and run.total < LAST_CYCLE and run.error_offset < RING_SIZE // 2
    lines = header(name, "cycle_code_value: reset level, dropped error beat, marks and settings")
    lines += ["%06x_%02x_%08x" % event for event in sorted(events)]

    sentinel = {"stimulus": "%06x_0_%016x" % (LAST_CYCLE, 0), "ready": "%06x_0" % LAST_CYCLE,
                "expect": "%06x_0_000000_000_0000_0000" % LAST_CYCLE, "events": "%06x_00_%08x" % (LAST_CYCLE, 0)}
    for file_name, rows in (("stimulus", stimulus), ("ready", ready), ("expect", expect), ("events", lines)):
        with open(os.path.join(folder, file_name + ".hex"), "w") as out:
            out.write("\n".join(rows + [sentinel[file_name]]) + "\n")

    data_beats = sum(1 for v in engine.outputs.values() if v[0] == 0)
    status_beats = len(engine.outputs) - data_beats
    return "%-16s %7d cycles %6d data beats %4d status beats %5d offered beats" % (
        name, run.total, data_beats, status_beats, len(run.beats))


def build(job):
    global release, TAIL_TAPS
    name, release, TAIL_TAPS, out = job
    return write(name, CASES[name](), out)


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("cases", nargs="*", help="cases to write (default: all of the release)")
    parser.add_argument("--jobs", type=int, default=4)
    parser.add_argument("--release", choices=RELEASES, default="1.2")
    parser.add_argument("--taps", type=int, choices=TAP_COUNTS, default=TAIL_TAPS, help="tail taps of the design")
    parser.add_argument("--out", default=HERE, help="folder of the case folders (default: this script's)")
    arguments = parser.parse_args()
    if arguments.release == "1.5" and arguments.taps != 4:
        parser.error("release 1.5 is built at four taps only")
    available = [name for name in CASES
                 if RELEASES.index(FIRST_RELEASE.get(name, "1.2")) <= RELEASES.index(arguments.release)]
    names = arguments.cases or available
    unknown = [name for name in names if name not in CASES]
    if unknown:
        parser.error("unknown case: " + ", ".join(unknown))
    later = [name for name in names if name not in available]
    if later:
        parser.error("not in release %s: %s" % (arguments.release, ", ".join(later)))
    jobs = [(name, arguments.release, arguments.taps, arguments.out) for name in names]
    with multiprocessing.Pool(min(arguments.jobs, len(names))) as pool:
        for line in pool.imap(build, jobs):
            print(line)


if __name__ == "__main__":
    main()

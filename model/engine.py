"""Cycle-level model of req_engine at its ports.

Control (intake, reset, windows, updates, status) advances one cycle at a
time. Data is computed a block at a time with the bit-exact arithmetic of
mainpath and adaptation. Cycle numbers count clock periods: an input driven
for cycle c is sampled at the edge that ends it, and an output flop that
changes at that edge shows its value in cycle c + 1.
"""

from arith import sat
from mainpath import main_block, tail_rounded, clipped, FLAT_BINS
from adaptation import update, flat_response

LATENCY = 135
HISTORY_BEATS = 72
NEW_BEATS = 512
TAKE_SPACING = 4
RESET_TO_READY_LOW = 2
RELEASE_TO_READY = 4
INIT_CYCLES = 255
STATUS_DELAY = 3
STATUS_BEATS = 4

# Update sequence, counted from the window's last error beat. The first is
# the last shadow write (the set is complete), the second the end of the
# write-back, after which a new window may be captured.
UPDATE_SET_CYCLES = 13780
UPDATE_IDLE_CYCLES = 19713

KIND_HISTORY = 0
KIND_NEW = 1
KIND_CONFIG = 2

REG_STEP = 0x01
REG_INTERVAL = 0x02
REG_FREEZE = 0x03
REG_ENABLES = 0x04
REG_OFFSET = 0x05
REG_STATUS = 0x06

FLAG_UPDATE = 0x01
FLAG_PROTOCOL = 0x02
FLAG_UNDERRUN = 0x04
FLAG_REQUEST = 0x08
FLAG_SKIPPED = 0x10
FLAG_DISCARDED = 0x20
FLAG_CLIP = 0x40
FLAG_SET_APPLIED = 0x80
RAISING_FLAGS = FLAG_UPDATE | FLAG_PROTOCOL | FLAG_UNDERRUN | FLAG_REQUEST
CLIP_LIMIT = 127


def signed8(value):
    value &= 0xFF
    return value - 256 if value & 0x80 else value


def beat_samples(data):
    return [signed8(data >> (8 * i)) for i in range(8)]


class Segment:
    def __init__(self, start, set_number, enables, bins, tail):
        self.start = start
        self.set_number = set_number
        self.enables = enables
        self.bins = bins
        self.tail = tail
        self.history = []
        self.samples = []
        self.take_cycles = []
        self.window = None


class Engine:
    def __init__(self, taps, set_cycles=UPDATE_SET_CYCLES, idle_cycles=UPDATE_IDLE_CYCLES,
                 clip_monitor=False, set_applied_flag=False):
        self.taps = taps
        self.clip_monitor = clip_monitor
        self.set_applied_flag = set_applied_flag
        self.set_cycles = set_cycles
        self.idle_cycles = idle_cycles
        self.ready = {}
        self.windows = []
        self.applied = []
        self.power_on()

    # reset and configuration

    def power_on(self):
        self.in_reset = True
        self.outputs = {}
        self.clips = {}
        self.set_events = set()

    def clear(self, cycle):
        self.step = 4
        self.interval = 1
        self.freeze = 0
        self.enables = (1 << self.taps) - 1
        self.offset = 64
        self.state = "idle"
        self.segment = None
        self.history_count = 0
        self.next_take = None
        self.beat_index = 0
        self.interval_count = 0
        self.idle_from = cycle + INIT_CYCLES
        self.window = None
        self.pending_update = None
        self.set_number = 0
        self.set_bins = FLAT_BINS
        self.set_tail = [(33, 0)] * self.taps
        self.set_done_cycle = -1
        self.response = flat_response()
        self.counts = dict(updates=0, skipped=0, discarded=0, protocol=0, underrun=0)
        self.log = []
        self.reported = 0
        self.status_busy_until = 0
        self.clip_horizon = cycle
        self.output_set = (self.set_bins, self.set_tail)
        self.set_horizon = cycle
        self.freeze_changes = []
        self.reserved = set()

    def configure(self, data):
        address = data >> 56 & 0xFF
        value = data & 0xFFFFFFFF
        if address == REG_STEP:
            self.step = value & 0xF
        elif address == REG_INTERVAL:
            self.interval = value & 0xFFF or 1
        elif address == REG_FREEZE:
            self.freeze = value & 1
            self.freeze_changes.append((self.now, self.freeze))
        elif address == REG_ENABLES:
            self.enables = value & ((1 << self.taps) - 1)
        elif address == REG_OFFSET:
            self.offset = value & 0xFFF or 1
        elif address == REG_STATUS:
            return FLAG_REQUEST
        return 0

    def count(self, name, flag, cycle):
        self.log.append((cycle, flag, name))

    # segments

    def start_segment(self, cycle):
        if self.set_done_cycle < cycle:
            bins, tail, number = self.set_bins, self.set_tail, self.set_number
        else:
            bins, tail, number = self.previous_set
        self.segment = Segment(cycle, number, self.enables, bins, tail)
        due = self.interval_count == 0
        self.interval_count += 1
        if self.interval_count >= self.interval:
            self.interval_count = 0
        if due and not self.freeze:
            busy = self.window is not None or self.pending_update is not None or cycle < self.idle_from
            if busy:
                self.count("skipped", FLAG_SKIPPED, cycle)
            else:
                self.segment.window = dict(offset=self.offset, errors=[])
                self.window = self.segment

    def end_segment(self, cycle, reason):
        segment = self.segment
        self.segment = None
        self.state = "idle"
        if reason == "underrun":
            self.count("underrun", FLAG_UNDERRUN, cycle)
        elif reason == "protocol":
            self.count("protocol", FLAG_PROTOCOL, cycle)
        if segment is not None and self.window is segment and len(segment.samples) < 1024:
            self.discard_window(cycle)

    def discard_window(self, cycle):
        self.windows.append(dict(segment=self.window.start, state="discarded", cycle=cycle))
        self.window = None
        self.idle_from = cycle + 1
        self.count("discarded", FLAG_DISCARDED, cycle)

    def take_new(self, cycle, data):
        segment = self.segment
        segment.samples.extend(beat_samples(data))
        segment.take_cycles.append(cycle)
        for k in range(4):
            self.reserved.add(cycle + LATENCY + k)
        if len(segment.samples) % 32 == 0:
            self.finish_block(segment, len(segment.samples) // 32 - 1)
        if segment.window is not None and len(segment.samples) == 8:
            first = cycle + LATENCY
            segment.window["first_output"] = first
            segment.window["first_error"] = first + segment.window["offset"]

    def finish_block(self, segment, block):
        full = segment.history + segment.samples
        base = len(segment.history) + 32 * block
        window = full[base - 32: base + 32]
        main = main_block(window, segment.bins)
        for i in range(16):
            pair = []
            clips = 0
            for lane in range(2):
                n = 32 * block + 2 * i + lane
                products = []
                for slot, (delay, weight) in enumerate(segment.tail):
                    if segment.enables >> slot & 1:
                        products.append(full[len(segment.history) + n - delay] * weight)
                rounded = tail_rounded(main[2 * i + lane], products)
                pair.append(sat(rounded, 8))
                clips += clipped(rounded)
            beat = block * 4 + i // 4
            cycle = segment.take_cycles[beat] + LATENCY + i % 4
            self.outputs[cycle] = (0, (pair[0] & 0xFF) | (pair[1] & 0xFF) << 8, 32 * block + 2 * i, segment.start)
            self.clips[cycle] = clips
        if block == 0:
            self.applied.append(dict(segment=segment.start, set=segment.set_number,
                                     take=segment.take_cycles[0]))
            # Sets are compared as objects, because every update makes a new
            # set, even one equal in value to the last.
            if segment.bins is not self.output_set[0] or segment.tail is not self.output_set[1]:
                self.set_events.add(segment.take_cycles[0] + LATENCY)
            self.output_set = (segment.bins, segment.tail)

    # errors and updates

    def error_beat(self, cycle, valid, data):
        segment = self.window
        if segment is None or "first_error" not in segment.window:
            return
        index = cycle - segment.window["first_error"]
        if index < 0 or index >= 512:
            return
        if not valid:
            self.discard_window(cycle)
            return
        segment.window["errors"].extend([signed8(data), signed8(data >> 8)])
        if index == 511:
            self.start_update(cycle, segment)

    def start_update(self, cycle, segment):
        self.window = None
        inputs = segment.samples[:1024]
        errors = segment.window["errors"]
        bins, tail, written = update(self.response, inputs, errors, self.step, self.enables, self.taps)
        self.pending_update = dict(bins=bins, tail=tail, written=written,
                                   done=cycle + self.set_cycles, last_error=cycle)
        self.idle_from = cycle + self.idle_cycles
        self.windows.append(dict(segment=segment.start, state="updated", cycle=cycle,
                                 done=cycle + self.set_cycles))

    def complete_update(self, cycle):
        update_record = self.pending_update
        self.pending_update = None
        self.previous_set = (self.set_bins, self.set_tail, self.set_number)
        self.set_bins = update_record["bins"]
        self.set_tail = update_record["tail"]
        self.set_number ^= 1
        self.set_done_cycle = cycle
        self.response = update_record["written"]
        self.count("updates", FLAG_UPDATE, cycle)

    # status packets

    def try_status(self, cycle):
        """A packet reports the events of cycle - STATUS_DELAY and earlier."""
        if cycle < self.status_busy_until:
            return
        horizon = cycle - STATUS_DELAY
        due = [e for e in self.log[self.reported:] if e[0] <= horizon]
        if not any(e[1] & RAISING_FLAGS for e in due):
            return
        if any(c in self.reserved for c in range(cycle, cycle + STATUS_BEATS)):
            return
        flags = 0
        for event_cycle, flag, name in due:
            flags |= flag
            if name is not None:
                self.counts[name] = min(self.counts[name] + 1, 255)
        self.reported += len(due)
        clips = 0
        if self.clip_monitor:
            clips = self.clips_until(horizon)
            if clips:
                flags |= FLAG_CLIP
        if self.set_applied_flag and self.sets_applied_until(horizon):
            flags |= FLAG_SET_APPLIED
        set_number = self.set_number if self.set_done_cycle <= horizon else self.set_number ^ 1
        counts = self.counts
        words = [
            0xA000 | set_number << 8 | flags,
            counts["updates"] << 8 | counts["skipped"],
            counts["discarded"] << 8 | counts["protocol"],
            counts["underrun"] << 8 | min(clips, CLIP_LIMIT) << 1 | self.freeze_log(horizon),
        ]
        for k, word in enumerate(words):
            self.outputs[cycle + k] = (1, word, None, None)
            self.reserved.add(cycle + k)
        self.status_busy_until = cycle + STATUS_BEATS

    def clips_until(self, horizon):
        """Clipped samples of the output beats since the previous packet's
        horizon, up to this one's."""
        clips = sum(n for c, n in self.clips.items() if self.clip_horizon < c <= horizon)
        self.clip_horizon = horizon
        return clips

    def sets_applied_until(self, horizon):
        """True when a set reached the output stream since the previous
        packet's horizon, up to this one's."""
        found = any(self.set_horizon < c <= horizon for c in self.set_events)
        self.set_horizon = horizon
        return found

    def freeze_log(self, horizon):
        value = 0
        for cycle, setting in self.freeze_changes:
            if cycle <= horizon:
                value = setting
        return value

    # main loop

    def run(self, cycles, reset_low, beats, errors):
        """reset_low: set of cycles with rst_n low; beats: {cycle: (kind, data)}
        offered with in_valid; errors: {cycle: (valid, data)} at err_*."""
        asserting = False
        reset_start = None
        release = None
        for cycle in range(cycles):
            low = cycle in reset_low
            if low and not asserting:
                asserting = True
                reset_start = cycle
                release = None
            if not low and asserting:
                asserting = False
                release = cycle
            if asserting and not self.in_reset and cycle >= reset_start + RESET_TO_READY_LOW:
                self.in_reset = True
                self.outputs = {c: v for c, v in self.outputs.items() if c < cycle}
                self.clips = {c: n for c, n in self.clips.items() if c < cycle}
                self.set_events = {c for c in self.set_events if c < cycle}
            if self.in_reset:
                if release is not None and cycle == release + RELEASE_TO_READY:
                    self.clear(cycle)
                    self.in_reset = False
                else:
                    self.ready[cycle] = False
                    continue
            self.step_cycle(cycle, beats.get(cycle), errors.get(cycle, (0, 0)))
        return self.outputs

    def step_cycle(self, cycle, beat, error):
        if self.pending_update is not None and cycle == self.pending_update["done"]:
            self.complete_update(cycle)
        ready = self.is_ready(cycle)
        self.ready[cycle] = ready
        self.error_beat(cycle, error[0], error[1])
        if ready and beat is not None:
            self.accept(cycle, beat[0], beat[1])
        elif self.state == "new" and cycle == self.next_take:
            self.end_segment(cycle, "underrun")
        self.try_status(cycle)

    def is_ready(self, cycle):
        if self.state in ("idle", "history"):
            return True
        return cycle == self.next_take

    def accept(self, cycle, kind, data):
        if self.state == "idle":
            if kind == KIND_HISTORY:
                self.start_segment(cycle)
                self.state = "history"
                self.segment.history.extend(beat_samples(data))
                self.history_count = 1
            elif kind == KIND_CONFIG:
                self.now = cycle
                if self.configure(data):
                    self.log.append((cycle, FLAG_REQUEST, None))
            else:
                self.count("protocol", FLAG_PROTOCOL, cycle)
        elif self.state == "history":
            if kind == KIND_HISTORY:
                self.segment.history.extend(beat_samples(data))
                self.history_count += 1
                if self.history_count == HISTORY_BEATS:
                    self.state = "new"
                    self.next_take = cycle + 1
            else:
                self.end_segment(cycle, "protocol")
        else:
            if kind == KIND_NEW:
                self.take_new(cycle, data)
                if len(self.segment.take_cycles) == NEW_BEATS:
                    self.end_segment(cycle, None)
                else:
                    self.next_take = cycle + TAKE_SPACING
            else:
                self.end_segment(cycle, "protocol")

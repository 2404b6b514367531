"""Model-driven stimulus for the unit benches: a traced engine and a beat source."""

from engine import Engine, HISTORY_BEATS, KIND_HISTORY, KIND_NEW, KIND_CONFIG

RESET_START = 20


class TracedEngine(Engine):
    """The model, with a record of what it took and when."""

    def __init__(self, taps):
        super().__init__(taps)
        self.history_beats = []
        self.takes = []
        self.aborts = []
        self.starts = []
        self.registers = {}
        self.stepped = set()
        self.events = []

    def step_cycle(self, cycle, beat, error):
        logged = len(self.log)
        super().step_cycle(cycle, beat, error)
        self.events.extend(self.log[logged:])
        self.stepped.add(cycle)
        self.registers[cycle] = (self.step, self.interval, self.freeze, self.enables, self.offset)

    def accept(self, cycle, kind, data):
        if kind == KIND_HISTORY and self.state in ("idle", "history"):
            self.history_beats.append((cycle, data, self.state == "idle"))
        super().accept(cycle, kind, data)

    def start_segment(self, cycle):
        super().start_segment(cycle)
        self.starts.append((cycle, self.enables))

    def take_new(self, cycle, data):
        self.takes.append((cycle, data, len(self.segment.take_cycles)))
        super().take_new(cycle, data)

    def end_segment(self, cycle, reason):
        if reason is not None:
            self.aborts.append(cycle)
        super().end_segment(cycle, reason)


class ErrorsAlwaysValid:
    """Error beats that are always valid. The model fails on a segment that
    aborts after its window was discarded for a missing error beat, so the
    benches never let a window be discarded that way."""

    def get(self, cycle, default):
        return (1, 0)


class ResetPins:
    """Cycles with rst_n low; actions add to it while the model runs."""

    def __init__(self):
        self.low = set(range(0, RESET_START))

    def __contains__(self, cycle):
        return cycle in self.low

    def add(self, first, length):
        self.low.update(range(first, first + length))


class Source:
    """Offers beats cycle by cycle. Each action is a generator that yields
    the offer of a cycle and is sent whether its previous offer was taken.
    A reset ends the action that was running."""

    def __init__(self, engine, rng, actions, reset):
        self.engine = engine
        self.rng = rng
        self.actions = list(actions)
        self.reset = reset
        self.current = None
        self.last = None
        self.last_offer = None
        self.cycle = None
        self.offers = {}

    def word(self):
        return self.rng.getrandbits(64)

    def next_action(self):
        while self.actions:
            action = self.actions.pop(0)
            self.current = action(self)
            try:
                return next(self.current)
            except StopIteration:
                continue
        self.current = None
        return None

    def get(self, cycle):
        self.cycle = cycle
        if self.last is not None and cycle != self.last + 1 and self.current is not None:
            self.current.close()
            self.current = None
        if self.current is None:
            offer = self.next_action()
        else:
            taken = self.last_offer is not None and self.engine.ready.get(self.last, False)
            try:
                offer = self.current.send(taken)
            except StopIteration:
                offer = self.next_action()
        self.last = cycle
        self.last_offer = offer
        if offer is not None:
            self.offers[cycle] = offer
        return offer


# actions

def idle(cycles):
    def action(source):
        for _ in range(cycles):
            yield None
    return action


def config(address, value):
    def action(source):
        taken = False
        while not taken:
            taken = yield (KIND_CONFIG, address << 56 | (value & 0xFFFFFFFF) | source.rng.getrandbits(24) << 32)
    return action


def stray(kind, count):
    def action(source):
        for _ in range(count):
            yield (kind, source.word())
    return action


def segment(history_gap=0.0, continuous=True, flaw=None, reset_at=None, reset_length=16):
    """flaw: ('history', index, kind), ('underrun', take) or ('take', take, kind).
    reset_at: ('history', index) or ('take', take)."""
    def action(source):
        engine = source.engine
        rng = source.rng
        count = 0
        while count < HISTORY_BEATS:
            if reset_at == ("history", count):
                source.reset.add(source.cycle + 1, reset_length)
            if flaw is not None and flaw[0] == "history" and flaw[1] == count:
                taken = False
                while not taken:
                    taken = yield (flaw[2], source.word())
                return
            if rng.random() < history_gap:
                yield None
                continue
            taken = yield (KIND_HISTORY, source.word())
            if taken:
                count += 1
        while engine.state == "new":
            takes = len(engine.segment.take_cycles)
            slot = source.cycle == engine.next_take
            if slot and reset_at == ("take", takes):
                source.reset.add(source.cycle + 1, reset_length)
            if slot and flaw == ("underrun", takes):
                yield None
            elif slot and flaw is not None and flaw[0] == "take" and flaw[1] == takes:
                yield (flaw[2], source.word())
            elif slot:
                yield (KIND_NEW, source.word())
            elif continuous:
                yield (rng.choice((KIND_HISTORY, KIND_NEW, KIND_NEW, KIND_CONFIG, 3)), source.word())
            else:
                yield None
    return action

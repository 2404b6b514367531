#!/usr/bin/env python3
"""Trials and expected beat-0 flags for the set-applied bench of the status unit."""

import argparse
import os
import sys

# Event timing in port cycles, as the interface gives it. A change of
# tail_set in cycle t is the event of port cycle t + 5. A clip or a request
# of port cycle p reaches the unit in cycle p + 1. The packet of port cycle s
# shows beat 0 on the unit's outputs in cycle s - 1 and reports the events of
# port cycles after the previous packet's s - 3 and up to its own s - 3.
SET_LATENCY = 5
ARRIVAL = 1
HORIZON = 3
PACKET_BEATS = 4
RESET_CYCLES = 16
FLAG_CLIP = 6
FLAG_APPLIED = 7


class Trials:
    def __init__(self):
        self.requests = set()
        self.clips = {}
        self.set_changes = []
        self.resets = []
        self.names = []
        self.spans = []
        self.cycle = 0

    # stimulus
    def request_in(self, cycle):
        self.requests.add(cycle)

    def request(self, s):
        """Request in the cycle that gives a packet in port cycle s when the unit is idle."""
        self.request_in(s - HORIZON + ARRIVAL)

    def switch(self, cycle):
        """tail_set changes in this cycle and shows the new value from the next."""
        self.set_changes.append(cycle + 1)

    def applied(self, port_cycle):
        self.switch(port_cycle - SET_LATENCY)

    def clip(self, port_cycle, value=1):
        self.clips[port_cycle + ARRIVAL] = value

    def set_level(self, cycle):
        return sum(1 for change in self.set_changes if change <= cycle) % 2

    def reset(self, first, length=RESET_CYCLES):
        """The logic's reset in cycles first to first + length - 1. The tail
        sets its active set to 0 in the first of them, as in the top."""
        self.resets.append((first, first + length - 1))
        if self.set_level(first):
            self.switch(first)
        return first + length - 1

    def trial(self, name, length):
        self.names.append(name)
        self.spans.append((self.cycle, self.cycle + length))
        base = self.cycle
        self.cycle += length
        return base

    # expectation by the rule
    def events(self):
        for change in self.set_changes:
            yield change - 1 + SET_LATENCY, FLAG_APPLIED
        for cycle in self.clips:
            yield cycle - ARRIVAL, FLAG_CLIP

    def packets(self):
        packets = []
        last = None
        for cycle in sorted(self.requests):
            first = cycle - ARRIVAL + HORIZON
            if last is not None:
                first = max(first, last + PACKET_BEATS)
            for reset_first, reset_last in self.resets:
                if cycle <= reset_last and first - 1 >= reset_first:
                    sys.exit(f"request in cycle {cycle} meets the reset of cycles {reset_first} to {reset_last}")
            packets.append(first)
            last = first
        return packets

    def flags(self, packets):
        """Flags of each packet. A reset loses every event that reaches the
        unit while it is high and clears those still pending."""
        events = list(self.events())
        result = []
        previous = None
        for first in packets:
            low = previous - HORIZON if previous is not None else -1
            for reset_first, reset_last in self.resets:
                if reset_last - ARRIVAL <= first - HORIZON:
                    low = max(low, reset_last - ARRIVAL)
            flags = {FLAG_CLIP: 0, FLAG_APPLIED: 0}
            for port_cycle, flag in events:
                if low < port_cycle <= first - HORIZON:
                    flags[flag] = 1
            result.append(flags)
            previous = first
        return result

    def trial_of(self, cycle):
        for index, (first, last) in enumerate(self.spans):
            if first <= cycle < last:
                return index
        return len(self.spans) - 1


def build():
    trials = Trials()

    # initial reset from an unknown state
    trials.trial("first packets after the initial reset", 60)
    trials.reset(0, 20)
    trials.request(40)
    trials.request(56)

    # one set applied in each cycle around a packet
    for offset in range(-6, 6):
        base = trials.trial(f"set applied in s{offset:+d}" if offset else "set applied in s", 40)
        trials.applied(base + 12 + offset)
        trials.request(base + 12)
        trials.request(base + 28)

    # the same for clips
    for offset in range(-6, 6):
        base = trials.trial(f"clip in s{offset:+d}" if offset else "clip in s", 40)
        trials.clip(base + 12 + offset, 1 + (offset & 1) * 2)
        trials.request(base + 12)
        trials.request(base + 28)

    # several sets between two packets
    base = trials.trial("two sets applied between packets", 40)
    trials.applied(base + 2)
    trials.applied(base + 7)
    trials.request(base + 14)
    trials.request(base + 30)

    base = trials.trial("two sets applied in adjacent cycles", 40)
    trials.applied(base + 5)
    trials.applied(base + 6)
    trials.request(base + 14)
    trials.request(base + 30)

    base = trials.trial("sets applied in s-3 and s-2", 40)
    trials.applied(base + 11)
    trials.applied(base + 12)
    trials.request(base + 14)
    trials.request(base + 30)

    # switches while a packet is sent
    base = trials.trial("set switched while a packet is sent", 40)
    trials.request(base + 12)
    trials.switch(base + 13)
    trials.request(base + 28)

    base = trials.trial("back-to-back packets, set applied in s+1 of the first", 50)
    trials.request(base + 12)
    trials.request_in(base + 12)
    trials.applied(base + 13)
    trials.request(base + 36)

    base = trials.trial("back-to-back packets, set applied in s+2 of the first", 50)
    trials.request(base + 12)
    trials.request_in(base + 12)
    trials.applied(base + 14)
    trials.request(base + 36)

    # a set and a clip in one output beat
    base = trials.trial("set applied and clip in s-4", 40)
    trials.applied(base + 8)
    trials.clip(base + 8, 3)
    trials.request(base + 12)
    trials.request(base + 28)

    base = trials.trial("set applied and clip in s-2", 40)
    trials.applied(base + 10)
    trials.clip(base + 10, 1)
    trials.request(base + 12)
    trials.request(base + 28)

    # a request held back by a packet on its way
    base = trials.trial("set applied with a request held back", 50)
    trials.request(base + 12)
    trials.request_in(base + 12)
    trials.applied(base + 11)
    trials.clip(base + 11, 2)
    trials.request(base + 36)

    # resets
    if not trials.set_level(trials.cycle):
        base = trials.trial("set applied ahead of a reset", 30)
        trials.applied(base + 6)
        trials.request(base + 12)
    base = trials.trial("set applied with reset asserted", 80)
    last = trials.reset(base + 6)
    trials.clip(base + 10, 3)
    trials.request(last + 12)
    trials.applied(last + 24)
    trials.request(last + 28)

    base = trials.trial("reset while the flag is pending", 70)
    trials.request(base + 8)
    trials.applied(base + 14)
    trials.clip(base + 14, 1)
    last = trials.reset(base + 22)
    trials.request(last + 12)
    trials.request(last + 28)

    base = trials.trial("reset in mid-packet", 70)
    trials.applied(base + 10)
    trials.clip(base + 10, 2)
    trials.request(base + 12)
    last = trials.reset(base + 13)
    trials.request(last + 12)
    trials.request(last + 28)

    base = trials.trial("set applied that arrives in the last cycle of reset", 70)
    last = trials.reset(base + 6, 20)
    trials.applied(last - ARRIVAL)
    trials.clip(last - ARRIVAL, 1)
    trials.request(last + 12)
    trials.request(last + 28)

    base = trials.trial("set applied that arrives just after reset", 70)
    last = trials.reset(base + 6)
    trials.applied(last)
    trials.clip(last, 1)
    trials.request(last + 12)
    trials.request(last + 28)

    trials.trial("idle to the end", 20)
    return trials


def write(trials, folder):
    cycles = trials.cycle
    packets = trials.packets()
    flags = trials.flags(packets)

    stimulus = []
    for cycle in range(cycles):
        rst = any(first <= cycle <= last for first, last in trials.resets)
        rst_early = any(first - 1 <= cycle <= last - 1 for first, last in trials.resets)
        wake = cycle + 1 in trials.requests or cycle + 1 in trials.clips
        word = (int(rst) | int(rst_early) << 1 | int(wake) << 2 | int(cycle in trials.requests) << 3
                | trials.set_level(cycle) << 4 | trials.clips.get(cycle, 0) << 5)
        stimulus.append(word)

    expected = [trials.trial_of(cycle) << 8 for cycle in range(cycles)]
    ordinal = {}
    for first, packet_flags in zip(packets, flags):
        cycle = first - 1
        trial = trials.trial_of(first)
        ordinal[trial] = ordinal.get(trial, 0) + 1
        expected[cycle] = (trial << 8 | ordinal[trial] << 3 | packet_flags[FLAG_APPLIED] << 2
                           | packet_flags[FLAG_CLIP] << 1 | 1)

    with open(os.path.join(folder, "applied_stimulus.hex"), "w") as out:
        out.writelines(f"{word:02x}\n" for word in stimulus)
    with open(os.path.join(folder, "applied_expected.hex"), "w") as out:
        out.writelines(f"{word:06x}\n" for word in expected)
    with open(os.path.join(folder, "applied_trials.svh"), "w") as out:
        out.write(f"localparam int CYCLES = {cycles};\n")
        out.write(f"localparam int TRIALS = {len(trials.names)};\n")
        out.write(f"localparam int PACKETS = {len(packets)};\n\n")
        out.write("function automatic string trial_name(input int index);\n")
        out.write("  case (index)\n")
        for index, name in enumerate(trials.names):
            out.write(f"    {index}: return \"{name}\";\n")
        out.write("    default: return \"none\";\n  endcase\nendfunction\n")
    with open(os.path.join(folder, "applied_plan.txt"), "w") as out:
        for first, packet_flags in zip(packets, flags):
            out.write(f"{trials.names[trials.trial_of(first)]}: packet in port cycle {first}, "
                      f"flag 7 {packet_flags[FLAG_APPLIED]}, flag 6 {packet_flags[FLAG_CLIP]}\n")
    return len(packets)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("out", help="folder for the stimulus and expected flags")
    args = parser.parse_args()
    os.makedirs(args.out, exist_ok=True)
    trials = build()
    packets = write(trials, args.out)
    print(f"applied: {len(trials.names)} trials, {packets} packets, {trials.cycle} cycles")


if __name__ == "__main__":
    main()

#!/usr/bin/env python3
"""Clock gates of a routed DEF and the sinks behind each."""

import argparse
import re
import sys


def fail(text):
    print(f"FAIL gated sinks: {text}")
    sys.exit(1)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_path")
    args = parser.parse_args()

    masters = {}
    nets = {}
    section = None
    current = None
    with open(args.def_path) as handle:
        for line in handle:
            if line.startswith("COMPONENTS"):
                section = "components"
                continue
            if line.startswith("NETS"):
                section = "nets"
                continue
            if line.startswith("END "):
                section = None
                continue
            if section == "components":
                match = re.match(r"\s*-\s+(\S+)\s+(\S+)", line)
                if match:
                    masters[match.group(1)] = match.group(2)
            elif section == "nets":
                match = re.match(r"\s*-\s+(\S+)", line)
                if match:
                    current = match.group(1)
                    nets[current] = []
                for inst, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", line):
                    if current is not None and inst != "PIN":
                        nets[current].append((inst, pin))
    if not masters or not nets:
        fail(f"{args.def_path} has no components or nets")

    # net of each driving output pin
    driven = {}
    for net, pins in nets.items():
        for inst, pin in pins:
            if pin in ("Y", "GCLK"):
                driven[(inst, pin)] = net

    def sinks(net, seen):
        count = 0
        for inst, pin in nets.get(net, []):
            master = masters.get(inst, "")
            if pin in ("CLK", "clk", "rclk", "wclk") and not master.startswith("ICG"):
                count += 1
            elif pin == "A" and re.match(r"(BUF|INV)", master) and (inst, "Y") in driven:
                following = driven[(inst, "Y")]
                if following not in seen:
                    seen.add(following)
                    count += sinks(following, seen)
        return count

    gates = sorted(inst for inst, master in masters.items() if master.startswith("ICG"))
    if not gates:
        fail("no clock gate")
    total = 0
    for gate in gates:
        net = driven.get((gate, "GCLK"))
        count = sinks(net, {net}) if net else 0
        if count == 0:
            fail(f"{gate} drives no sink")
        total += count
        print(f"{gate.replace(chr(92), '')}: {count}")
    print(f"gated sinks: {len(gates)} clock gates, {total} sinks behind them")


if __name__ == "__main__":
    main()

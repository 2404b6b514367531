#!/usr/bin/env python3
"""Power of a routed engine by memory, clock network and unit."""

import argparse
import re
import sys

UNITS = ["intake", "fwd_fft", "bin_stage", "inv_fft", "tail", "adapt", "status"]


def fail(text):
    print(f"FAIL power by unit: {text}")
    sys.exit(1)


def read_regions(path):
    regions = {}
    components = {}
    section = None
    with open(path) as handle:
        for line in handle:
            if line.startswith("REGIONS"):
                section = "regions"
                continue
            if line.startswith("COMPONENTS"):
                section = "components"
                continue
            if line.startswith("END "):
                section = None
                continue
            if section == "regions":
                match = re.match(r"\s*-\s+(\S+)\s+(.*);", line)
                if match:
                    boxes = [tuple(int(v) for v in box.split())
                             for box in re.findall(r"\(\s*(-?\d+\s+-?\d+)\s*\)", match.group(2))]
                    regions[match.group(1)] = [boxes[i] + boxes[i + 1] for i in range(0, len(boxes), 2)]
            elif section == "components":
                match = re.match(r"\s*-\s+(\S+)\s+(\S+).*\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", line)
                if match:
                    components[match.group(1)] = (match.group(2), int(match.group(3)), int(match.group(4)))
    if not regions:
        fail(f"{path} has no regions")
    if not components:
        fail(f"{path} has no placed components")
    return regions, components


def unit_of(name, place, regions):
    plain = name.replace("\\", "")
    for unit in UNITS:
        if plain.startswith(f"u_{unit}."):
            return unit
    if place is not None:
        x, y = place[1], place[2]
        for unit, boxes in regions.items():
            for x0, y0, x1, y1 in boxes:
                if x0 <= x < x1 and y0 <= y < y1:
                    return unit
    return "other"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("instances", help="report_power -instances output")
    parser.add_argument("--def", dest="def_path", required=True, help="routed DEF with the unit regions")
    parser.add_argument("--title", default="power")
    parser.add_argument("--memories", type=int, default=6, help="memories the layout must have")
    args = parser.parse_args()

    regions, components = read_regions(args.def_path)
    memories = {}
    clock = 0.0
    units = {unit: 0.0 for unit in UNITS + ["other"]}
    spares = 0.0
    taps = {}
    rows = 0
    with open(args.instances) as handle:
        for line in handle:
            fields = line.split()
            if len(fields) != 5:
                continue
            try:
                total = float(fields[3])
            except ValueError:
                continue
            name = fields[4]
            rows += 1
            place = components.get(name)
            master = place[0] if place else ""
            plain = name.replace("\\", "")
            tap = re.match(r"u_tail\.line\[(\d+)\]\.", plain)
            if tap:
                taps[int(tap.group(1))] = taps.get(int(tap.group(1)), 0.0) + total
            if plain.startswith("spare_"):
                spares += total
            elif master.startswith("fake") or plain.endswith("u_macro"):
                memories[plain] = total
            elif plain.startswith("clkbuf") or master.startswith("ICG") or plain.endswith("u_icg"):
                clock += total
            else:
                units[unit_of(name, place, regions)] += total
    if rows < 1000:
        fail(f"only {rows} instances read from {args.instances}")
    if len(memories) != args.memories:
        fail(f"{len(memories)} memories found, not {args.memories}")

    total = sum(memories.values()) + clock + sum(units.values()) + spares
    print(f"{args.title}: {total * 1e3:.2f} mW over {rows} instances")
    for name in sorted(memories):
        print(f"  memory {name}: {memories[name] * 1e3:.2f} mW")
    print(f"  memories: {sum(memories.values()) * 1e3:.2f} mW")
    print(f"  clock network (buffers and gates): {clock * 1e3:.2f} mW")
    for unit in UNITS + ["other"]:
        print(f"  unit {unit}: {units[unit] * 1e3:.2f} mW")
    if spares:
        print(f"  spare cells: {spares * 1e3:.3f} mW")
    # A tap's own share is its delay line and the registers named for it; the
    # tail's gates and sum are in the unit's figure.
    for index in sorted(taps):
        print(f"  tail tap {index} (delay line and registers): {taps[index] * 1e3:.2f} mW")


if __name__ == "__main__":
    main()

#!/usr/bin/env python3
"""Hold need of a layout by endpoint class, from the tables of hold_breakdown.tcl."""

import argparse
import csv
import gzip
import re
import statistics
import sys
from collections import Counter, defaultdict
from pathlib import Path

CLASSES = ("scan", "flop", "memory", "port")
CLASS_NAMES = {"scan": "scan inputs (SI)", "flop": "other flop inputs", "memory": "memory inputs",
               "port": "output ports"}
TARGETS = (0, 2, 4, 6, 8, 10)


class BreakdownError(Exception):
    pass


def read_table(path, columns):
    if not path.is_file():
        raise BreakdownError(f"{path} is missing")
    with open(path, newline="") as handle:
        rows = list(csv.DictReader(handle, delimiter="\t"))
    if not rows:
        raise BreakdownError(f"{path} has no rows")
    for number, row in enumerate(rows, start=2):
        if None in row.values() or set(columns) - set(row):
            raise BreakdownError(f"{path}:{number}: can't read the row")
    return rows


def number(text, where):
    try:
        return float(text)
    except ValueError:
        raise BreakdownError(f"{where}: '{text}' is no number") from None


def median(values):
    return statistics.median(values) if values else None


def percentile(values, share):
    if not values:
        return None
    ordered = sorted(values)
    return ordered[min(len(ordered) - 1, int(share * len(ordered)))]


def show(value, digits=1):
    return "-" if value is None else f"{value:.{digits}f}"


def print_table(title, header, rows):
    print(f"\n{title}")
    widths = [max(len(str(cell)) for cell in column) for column in zip(header, *rows)]
    line = "  ".join("-" * width for width in widths)
    print(line)
    print("  ".join(str(cell).ljust(width) for cell, width in zip(header, widths)))
    print(line)
    for row in rows:
        print("  ".join(str(cell).ljust(width) for cell, width in zip(row, widths)))
    print(line)


# Liberty hold tables of the scan flop
def liberty_hold(paths, cell_pattern, pins):
    found = defaultdict(list)
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as handle:
            text = handle.read()
        for cell in re.finditer(r"cell \((%s)\) \{" % cell_pattern, text):
            start = cell.end()
            following = re.compile(r"\n  cell \(").search(text, start)
            body = text[start:following.start() if following else len(text)]
            for pin in re.finditer(r"pin \((\w+)\) \{", body):
                if pin.group(1) not in pins:
                    continue
                stop = re.compile(r"\n    pin \(").search(body, pin.end())
                pin_body = body[pin.end():stop.start() if stop else len(body)]
                for arc in re.finditer(r"timing \(\) \{(.*?)\n      \}", pin_body, re.S):
                    if "hold_rising" not in arc.group(1):
                        continue
                    for values in re.findall(r"values \((.*?)\);", arc.group(1), re.S):
                        numbers = [float(v) for v in re.findall(r"-?\d+\.?\d*(?:e-?\d+)?", values)]
                        found[(cell.group(1), pin.group(1))].extend(numbers)
    return found


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("tables", help="folder of hold_breakdown.tcl's tables")
    parser.add_argument("--liberty", nargs="*", default=[], help="sequential Liberty files of the corner")
    parser.add_argument("--label", default="", help="layout and stage, for the title")
    arguments = parser.parse_args()
    folder = Path(arguments.tables)

    endpoints = read_table(folder / "endpoints.tsv",
                           ("endpoint", "class", "slack", "library_hold", "crpr", "capture_pin",
                            "startpoint", "launch_pin", "hold_cells", "hold_delay"))
    clock_rows = read_table(folder / "clock_pins.tsv", ("pin", "early", "late", "leaf"))
    buffers_path = folder / "hold_buffers.tsv"
    buffers = read_table(buffers_path, ("buffer", "master", "area", "direct", "reached")) \
        if buffers_path.is_file() and buffers_path.stat().st_size > len("buffer\tmaster\tarea\tdirect\treached\n") else []

    clocks = {}
    for row in clock_rows:
        if row["early"] == "-":
            continue
        clocks[row["pin"]] = (number(row["early"], row["pin"]), number(row["late"], row["pin"]), row["leaf"])

    ends = {}
    for row in endpoints:
        if row["class"] not in CLASSES:
            raise BreakdownError(f"{row['endpoint']}: unknown class {row['class']}")
        where = row["endpoint"]
        end = {
            "class": row["class"],
            "slack": number(row["slack"], where),
            "library_hold": number(row["library_hold"], where),
            "crpr": number(row["crpr"], where),
            "hold_cells": int(number(row["hold_cells"], where)),
            "hold_delay": number(row["hold_delay"], where),
            "launch": clocks.get(row["launch_pin"]),
            "capture": clocks.get(row["capture_pin"]),
            "start": row["startpoint"],
        }
        end["unbuffered"] = end["slack"] - end["hold_delay"]
        ends[row["endpoint"]] = end

    title = "Hold breakdown" + (f" of {arguments.label}" if arguments.label else "")
    print(title)
    print("=" * len(title))
    print("Slacks in ps at one corner. Skew is the capture clock's late arrival less the launch clock's")
    print("early one, after reconvergence pessimism removal, as the hold check sees it. Without hold")
    print("cells is the slack less the delay of the hold cells on the endpoint's worst path.")

    # Endpoint classes
    rows = []
    for name in CLASSES:
        group = [end for end in ends.values() if end["class"] == name]
        if not group:
            continue
        clocked = [end for end in group if end["launch"] and end["capture"]]
        rows.append([
            CLASS_NAMES[name], len(group),
            show(min(end["slack"] for end in group)),
            show(median([end["slack"] for end in group])),
            sum(1 for end in group if end["hold_cells"]),
            show(median([end["unbuffered"] for end in group])),
            sum(1 for end in group if end["unbuffered"] < 0),
            show(median([end["launch"][0] for end in clocked])),
            show(median([end["capture"][1] for end in group if end["capture"]])),
            show(median([end["capture"][1] - end["launch"][0] + end["crpr"] for end in clocked])),
            show(percentile([end["capture"][1] - end["launch"][0] + end["crpr"] for end in clocked], 0.9)),
            show(median([end["library_hold"] for end in group])),
        ])
    print_table("Endpoints by class", [
        "class", "ends", "worst", "median", "with hold cells", "median without", "missing without",
        "launch clock", "capture clock", "skew median", "skew 90%", "library hold"], rows)

    # Hold buffers by what they drive
    direct = Counter()
    direct_area = Counter()
    reached_kind = Counter()
    reached_area = Counter()
    total_area = 0.0
    serves = {}
    for row in buffers:
        area = number(row["area"], row["buffer"])
        total_area += area
        kinds = set(row["direct"].split(",")) - {""}
        key = " and ".join(sorted(kinds)) or "nothing"
        direct[key] += 1
        direct_area[key] += area
        # The database escapes brackets in names, the timer does not.
        reached = [item.replace("\\", "").split(":", 1) for item in row["reached"].split(",") if item]
        final = sorted({kind for kind, _ in reached}) or ["nothing"]
        key = " and ".join(final)
        reached_kind[key] += 1
        reached_area[key] += area
        serves[row["buffer"]] = reached
    rows = [[key, count, f"{direct_area[key]:.1f}"] for key, count in direct.most_common()]
    rows.append(["all", len(buffers), f"{total_area:.1f}"])
    print_table("Hold buffers by their own loads", ["loads", "buffers", "area (um2)"], rows)
    rows = [[key, count, f"{reached_area[key]:.1f}"] for key, count in reached_kind.most_common()]
    print_table("Hold buffers by the pins they reach through other hold buffers",
                ["pins reached", "buffers", "area (um2)"], rows)

    # Scan stretches
    groups = defaultdict(list)
    stretch_of = {}
    for name, end in ends.items():
        if end["class"] != "scan":
            continue
        if not (end["launch"] and end["capture"]) or not end["start"].endswith("/QN"):
            group = "from a port or a memory"
        elif end["launch"][2] == end["capture"][2]:
            group = "on one leaf"
        else:
            launch_middle = sum(end["launch"][:2]) / 2
            capture_middle = sum(end["capture"][:2]) / 2
            group = "later to earlier leaf" if capture_middle <= launch_middle else "earlier to later leaf"
        groups[group].append(end)
        stretch_of[name] = group
    buffer_groups = Counter()
    for buffer, reached in serves.items():
        names = {f"{item}" for kind, item in reached if kind == "scan"}
        if not names or any(kind != "scan" for kind, _ in reached):
            continue
        found = {stretch_of.get(item, "unknown") for item in names}
        buffer_groups[found.pop() if len(found) == 1 else "mixed"] += 1
    rows = []
    for group in ("on one leaf", "later to earlier leaf", "earlier to later leaf", "from a port or a memory"):
        members = groups.get(group, [])
        if not members:
            continue
        clocked = [end for end in members if end["launch"] and end["capture"]]
        skews = [end["capture"][1] - end["launch"][0] + end["crpr"] for end in clocked]
        rows.append([group, len(members), show(median(skews)), show(percentile(skews, 0.9)),
                     show(median([end["unbuffered"] for end in members])),
                     sum(1 for end in members if end["hold_cells"]), buffer_groups.get(group, 0)])
    print_table("Scan stretches, QN to the next SI", [
        "stretch", "stretches", "skew median", "skew 90%", "median without", "with hold cells",
        "buffers on SI alone"], rows)

    # What the routed target costs
    rows = []
    unknown = 0
    for target in TARGETS:
        under = [end for end in ends.values() if end["unbuffered"] < target]
        spare = 0
        for buffer, reached in serves.items():
            pins = [item for kind, item in reached if kind != "port"]
            if not pins or any(kind == "logic" for kind, _ in reached):
                if target == TARGETS[0]:
                    unknown += 1
                continue
            if all(pin in ends and ends[pin]["unbuffered"] >= target for pin in pins):
                spare += 1
        rows.append([f"{target:+d}", len(under), show(sum(max(0.0, target - end["unbuffered"]) for end in under)),
                     spare])
    print_table("Hold target beyond the uncertainty, on the slacks without hold cells", [
        "target", "ends under it", "delay still to add (ps)", "buffers that serve only ends meeting it"], rows)
    print(f"{unknown} buffers reach logic gates and are left out of the last column.")

    # Hold time of the scan flop
    if arguments.liberty:
        found = liberty_hold(arguments.liberty, r"SDFHx\d_ASAP7_75t_S?L", ("SI", "D"))
        if not found:
            raise BreakdownError("no hold table of SDFH SI or D in the Liberty given")
        rows = [[cell, pin, f"{min(values):.1f}", f"{max(values):.1f}"]
                for (cell, pin), values in sorted(found.items())]
        print_table("Library hold time of the scan flop, over its tables (ps)",
                    ["cell", "pin", "least", "most"], rows)

    print(f"\nhold breakdown: {len(ends)} endpoints, {len(buffers)} hold buffers ({total_area:.1f} um2), "
          f"worst {min(end['slack'] for end in ends.values()):.1f} ps")


if __name__ == "__main__":
    try:
        main()
    except BreakdownError as error:
        print(f"FAIL hold breakdown: {error}")
        sys.exit(1)

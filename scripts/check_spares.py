#!/usr/bin/env python3
"""Lists the spare cells of a placed or routed DEF and holds them to the plan."""

import argparse
import collections
import gzip
import re
import sys

# Mix of one cluster, from the specification's spare-cell plan
MIX = {
    "INVx2": 3, "BUFx4": 2, "NAND2x1": 2, "NOR2x1": 2, "AOI21x1": 2,
    "OAI21x1": 1, "AO22x1": 2, "XOR2x1": 1, "SDFHx1": 2,
}
TIES = 3
TIE_LOADS = 16
OUTPUTS = {"Y", "QN", "CON", "SN"}

failures = []


def fail(text):
    failures.append(text)
    print("FAIL spare cells: " + text)


def statements(lines, section):
    """Yields the statements of one DEF section, each joined into one string."""
    inside = False
    current = []
    for line in lines:
        stripped = line.strip()
        if not inside:
            if stripped.startswith(section + " "):
                inside = True
            continue
        if stripped.startswith("END " + section):
            return
        current.append(stripped)
        if stripped.endswith(";"):
            yield " ".join(current)
            current = []
    raise ValueError("no END %s" % section)


def lef_sizes(paths):
    sizes = {}
    for path in paths:
        macro = None
        for line in open(path):
            words = line.split()
            if len(words) >= 2 and words[0] == "MACRO":
                macro = words[1]
            elif macro and len(words) >= 4 and words[0] == "SIZE":
                sizes[macro] = float(words[1]) * float(words[3])
    return sizes


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file")
    parser.add_argument("--lef", nargs="+", required=True, help="cell and memory LEF files")
    parser.add_argument("--columns", type=int, required=True)
    parser.add_argument("--rows", type=int, required=True)
    parser.add_argument("--reach", type=float, required=True, help="um, Manhattan, from any row point to a cluster")
    parser.add_argument("--halo", type=float, nargs=2, default=(1.0, 1.08))
    arguments = parser.parse_args()

    opener = gzip.open if arguments.def_file.endswith(".gz") else open
    lines = opener(arguments.def_file, "rt").read().splitlines()
    units = None
    die = None
    for line in lines[:200]:
        match = re.match(r"\s*UNITS DISTANCE MICRONS (\d+)", line)
        if match:
            units = float(match.group(1))
        match = re.match(r"\s*DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", line)
        if match:
            die = [int(value) for value in match.groups()]
    if units is None or die is None:
        print("FAIL spare cells: no UNITS or DIEAREA in %s" % arguments.def_file)
        return 1
    sizes = lef_sizes(arguments.lef)

    # Components
    placed = {}
    masters = {}
    for statement in statements(lines, "COMPONENTS"):
        match = re.match(r"- (\S+) (\S+)", statement)
        if not match:
            raise ValueError("can't read component: " + statement[:80])
        name, master = match.groups()
        masters[name] = master
        where = re.search(r"\+ (?:PLACED|FIXED|FIRM|COVER) \( (-?\d+) (-?\d+) \) (\S+)", statement)
        if where:
            placed[name] = (int(where.group(1)) / units, int(where.group(2)) / units)
    if not masters:
        fail("no components")
        return 1

    memories = []
    for name, master in masters.items():
        if master.startswith("fake") and name in placed:
            memories.append((name, master))

    # Nets of the spare pins
    pin_net = {}
    for statement in statements(lines, "NETS"):
        match = re.match(r"- (\S+)", statement)
        if not match:
            raise ValueError("can't read net: " + statement[:80])
        net = match.group(1)
        head = statement.split(" + ")[0]
        for instance, pin in re.findall(r"\( (\S+) (\S+) \)", head):
            if instance.startswith("spare_"):
                pin_net[(instance, pin)] = net

    # Clusters
    clusters = collections.defaultdict(list)
    for name, master in masters.items():
        match = re.match(r"spare_(\d+)_(\d+)_", name)
        if match:
            clusters[(int(match.group(1)), int(match.group(2)))].append(name)
    for column in range(arguments.columns):
        for row in range(arguments.rows):
            if (column, row) not in clusters:
                fail("cluster spare_%d_%d missing" % (column, row))

    spares = 0
    area = 0.0
    centres = []
    used = []
    print("%-12s %9s %9s  %s" % ("cluster", "x (um)", "y (um)", "cells"))
    for key in sorted(clusters):
        prefix = "spare_%d_%d" % key
        names = clusters[key]
        ties = [name for name in names if re.match(re.escape(prefix) + r"_tie_\d+$", name)]
        for tie in ties:
            if not masters[tie].startswith("TIELO"):
                fail("%s is a %s, not a tie cell" % (tie, masters[tie]))
        if len(ties) != TIES:
            fail("%s has %d tie cells, the plan gives %d" % (prefix, len(ties), TIES))
        counts = collections.Counter()
        for name in names:
            if name in ties:
                continue
            kind = re.sub(r"_ASAP7_75t_\w+$", "", masters[name])
            counts[kind] += 1
            if name not in placed:
                fail("%s is not placed" % name)
        if dict(counts) != MIX:
            fail("%s holds %s, the plan gives %s" % (prefix, dict(sorted(counts.items())), dict(sorted(MIX.items()))))

        # Pins: inputs on a tie net of the cluster (flops' clocks on a clock
        # net), outputs open, and no tie with more loads than the plan allows
        lows = {}
        for tie in ties:
            net = pin_net.get((tie, "L"))
            if net is None:
                fail("%s drives no net" % tie)
            else:
                lows[net] = 0
        for name in names:
            if name in ties:
                continue
            outputs = [net for (instance, pin), net in pin_net.items() if instance == name and pin in OUTPUTS]
            kind = re.sub(r"_ASAP7_75t_\w+$", "", masters[name])
            if outputs:
                used.append((name, kind, outputs[0]))
            for (instance, pin), net in pin_net.items():
                if instance != name or pin in OUTPUTS:
                    continue
                if pin == "CLK":
                    if net in lows:
                        fail("%s/CLK is tied" % name)
                elif outputs and net in lows:
                    fail("%s drives %s but its pin %s is still tied" % (name, outputs[0], pin))
                elif outputs:
                    continue
                elif net not in lows:
                    fail("%s/%s is on %s, not on a tie net of its cluster" % (name, pin, net))
                else:
                    lows[net] += 1
            master = masters[name]
            expected = {"SDFHx1": 4, "INVx2": 1, "BUFx4": 1, "NAND2x1": 2, "NOR2x1": 2, "AOI21x1": 3,
                        "OAI21x1": 3, "AO22x1": 4, "XOR2x1": 2}[re.sub(r"_ASAP7_75t_\w+$", "", master)]
            connected = sum(1 for (instance, pin) in pin_net if instance == name and pin not in OUTPUTS)
            if connected != expected:
                fail("%s has %d of %d inputs connected" % (name, connected, expected))

        for net, loads in lows.items():
            if loads > TIE_LOADS:
                fail("tie net %s has %d loads, the plan allows %d" % (net, loads, TIE_LOADS))

        points = [placed[name] for name in names if name in placed]
        if points:
            x = sum(point[0] for point in points) / len(points)
            y = sum(point[1] for point in points) / len(points)
            spread = max(abs(point[0] - x) + abs(point[1] - y) for point in points)
            if spread > 10.0:
                fail("%s spreads %.1f um from its centre" % (prefix, spread))
            centres.append((x, y))
            print("%-12s %9.1f %9.1f  %d" % (prefix, x, y, len(names)))
        spares += len(names) - len(ties)
        area += sum(sizes.get(masters[name], 0.0) for name in names)

    # Reach: every point of the core outside the memories' keep-outs
    left, bottom, right, top = [value / units for value in die]
    keepouts = []
    for name, master in memories:
        if master not in sizes:
            fail("no LEF size for %s" % master)
            continue
    for statement in statements(lines, "COMPONENTS"):
        match = re.match(r"- (\S+) (fake\S+) .*\+ (?:PLACED|FIXED|FIRM) \( (-?\d+) (-?\d+) \) (\S+)", statement)
        if match:
            x, y = int(match.group(3)) / units, int(match.group(4)) / units
            width, height = macro_box(arguments.lef, match.group(2))
            if match.group(5) in ("E", "W", "FE", "FW"):
                width, height = height, width
            keepouts.append((x - arguments.halo[0], y - arguments.halo[1],
                             x + width + arguments.halo[0], y + height + arguments.halo[1]))
    rows = []
    for line in lines:
        match = re.match(r"\s*ROW \S+ \S+ (-?\d+) (-?\d+) \S+ DO (\d+) BY (\d+) STEP (\d+) (\d+)", line)
        if match:
            x0, y0, count_x, count_y, step_x, step_y = [int(value) for value in match.groups()]
            rows.append((x0 / units, y0 / units, (x0 + count_x * step_x) / units, y0 / units + 0.27))
    if not rows:
        fail("no ROW statements")
    worst = 0.0
    worst_point = None
    step = 2.0
    y = bottom + step / 2
    while y < top and centres:
        x = left + step / 2
        while x < right:
            on_row = any(r[0] <= x < r[2] and r[1] - 0.135 <= y < r[3] + 0.135 for r in rows)
            if on_row and not any(k[0] <= x < k[2] and k[1] <= y < k[3] for k in keepouts):
                distance = min(abs(x - cx) + abs(y - cy) for cx, cy in centres)
                if distance > worst:
                    worst, worst_point = distance, (x, y)
            x += step
        y += step
    if worst_point is None:
        fail("no point of the core to measure reach from")
    elif worst > arguments.reach:
        fail("the point (%.1f, %.1f) is %.1f um from the nearest cluster, the plan allows %.1f"
             % (worst_point[0], worst_point[1], worst, arguments.reach))

    # Spares that a metal-only change took
    kinds = collections.Counter()
    for name, kind, net in sorted(used):
        print("used %-22s %-8s drives %s" % (name, kind, net))
        kinds[kind] += 1
    total = collections.Counter()
    for kind, count in MIX.items():
        total[kind] = count * len(clusters)
    print("spare cells used: %d (%s); left: %d (%s)" % (
        len(used), ", ".join("%s %d" % item for item in sorted(kinds.items())) or "none",
        sum(total.values()) - len(used),
        ", ".join("%s %d" % (kind, total[kind] - kinds[kind]) for kind in sorted(total))))

    cells = sum(1 for master in masters.values()
                if not master.startswith(("TAPCELL", "FILLER", "DECAP", "fake")))
    print("spare cells: %d in %d clusters, %.1f um2 with the ties, %.2f%% of %d cells; farthest point %.1f um from a cluster"
          % (spares, len(clusters), area, 100.0 * spares / max(cells, 1), cells, worst))
    if failures:
        print("spare cells: %d failures" % len(failures))
        return 1
    print("spare cells: pass")
    return 0


def macro_box(paths, name):
    for path in paths:
        macro = None
        for line in open(path):
            words = line.split()
            if len(words) >= 2 and words[0] == "MACRO":
                macro = words[1]
            elif macro == name and len(words) >= 4 and words[0] == "SIZE":
                return float(words[1]), float(words[3])
    raise ValueError("no LEF size for " + name)


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (OSError, ValueError) as error:
        print("FAIL spare cells: %s" % error)
        sys.exit(1)

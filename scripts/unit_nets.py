#!/usr/bin/env python3
"""Wire length of a placed or routed DEF, and the longest nets between units."""
import argparse
import os
import re
import sys
from collections import Counter, defaultdict

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from layout_picture import SCAN_PINS, UNITS, WIDE_NET, classify, spread_units, unescape  # noqa: E402

# Repair, hold and port buffers that the layout adds are followed through, so
# that a buffered connection counts as one net from driver to loads.
REPEATER = re.compile(r"^(BUF|INV|HB)")
CLOCK_PINS = {"CLK", "clk", "rclk", "wclk"}


class Failure(Exception):
    pass


def read_lefs(paths):
    """Sizes and output pins of each master."""
    sizes = {}
    outputs = defaultdict(set)
    for path in paths:
        master = pin = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    master, pin = words[1], None
                elif master and words[0] == "SIZE" and len(words) >= 4:
                    sizes[master] = (float(words[1]), float(words[3]))
                elif master and words[0] == "PIN":
                    pin = words[1]
                elif master and pin and words[0] == "DIRECTION" and words[1] == "OUTPUT":
                    outputs[master].add(pin)
    return sizes, outputs


def statements(deck, end):
    """The statements of one DEF section, each as one string."""
    text = []
    for line in deck:
        if line.startswith(end):
            break
        text.append(line)
        if line.rstrip().endswith(";"):
            yield "".join(text)
            text = []
    else:
        raise Failure(f"no '{end}' line")


COMPONENT = re.compile(r"-\s+(\S+)\s+(\S+)\s.*?\+\s*(?:PLACED|FIXED)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\w+)", re.S)
PIN = re.compile(r"-\s+(\S+)\s.*?\+\s*(?:PLACED|FIXED)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", re.S)
CONNECTION = re.compile(r"\(\s*(\S+)\s+(\S+)\s*\)")
POINT = re.compile(r"\(\s*(-?\d+|\*)\s+(-?\d+|\*)(?:\s+-?\d+)?\s*\)")


def routed_length(text):
    """Sum of the wire segments of a net's routing, in database units."""
    total = 0
    for segment in re.split(r"\bNEW\b|\+\s*ROUTED\b", text)[1:]:
        points = []
        for x, y in POINT.findall(segment.split("RECT")[0]):
            last = points[-1] if points else (None, None)
            points.append((last[0] if x == "*" else int(x), last[1] if y == "*" else int(y)))
        for (x0, y0), (x1, y1) in zip(points, points[1:]):
            total += abs(x1 - x0) + abs(y1 - y0)
    return total


def read_def(path, sizes):
    scale = None
    cells = {}
    ports = {}
    nets = {}
    routed = False
    with open(path) as deck:
        for line in deck:
            words = line.split()
            if not words:
                continue
            if words[0] == "UNITS":
                scale = float(words[3])
            elif words[0] == "COMPONENTS":
                for statement in statements(deck, "END COMPONENTS"):
                    match = COMPONENT.search(statement)
                    if not match:
                        if "UNPLACED" in statement:
                            continue
                        raise Failure(f"{path}: can't read component '{statement.strip()[:80]}'")
                    name, master, x, y, orientation = match.groups()
                    if master not in sizes:
                        raise Failure(f"{path}: no LEF size for {master}")
                    width, height = sizes[master]
                    if orientation in ("E", "W", "FE", "FW"):
                        width, height = height, width
                    centre = (int(x) / scale + width / 2, int(y) / scale + height / 2)
                    cells[unescape(name)] = (master, centre, classify(unescape(name)))
            elif words[0] == "PINS":
                for statement in statements(deck, "END PINS"):
                    match = PIN.search(statement)
                    if match and "USE POWER" not in statement and "USE GROUND" not in statement:
                        name, x, y = match.groups()
                        ports[unescape(name)] = (int(x) / scale, int(y) / scale)
            elif words[0] == "NETS":
                for statement in statements(deck, "END NETS"):
                    head = statement.split("+")[0]
                    name = unescape(head.split()[1])
                    members = [(unescape(instance), pin) for instance, pin in CONNECTION.findall(head)]
                    length = routed_length(statement) / scale if "ROUTED" in statement else 0.0
                    routed |= length > 0
                    nets[name] = (members, length)
    if scale is None or not cells or not nets:
        raise Failure(f"{path}: no UNITS, COMPONENTS or NETS section")
    return cells, ports, nets, routed


class Groups:
    """Union-find over net names."""

    def __init__(self):
        self.parent = {}

    def find(self, name):
        self.parent.setdefault(name, name)
        while self.parent[name] != name:
            self.parent[name] = self.parent[self.parent[name]]
            name = self.parent[name]
        return name

    def join(self, first, second):
        self.parent[self.find(first)] = self.find(second)


def analyse(cells, ports, nets, outputs):
    # Units, spread from the named registers as in the layout picture
    votes = []
    for members, _ in nets.values():
        names = list(dict.fromkeys(instance for instance, pin in members if instance != "PIN" and pin not in SCAN_PINS))
        if 1 < len(names) <= WIDE_NET:
            votes.append(names)
    unit = spread_units({name: (master, None, kind) for name, (master, _, kind) in cells.items()}, votes)

    # Buffered connections as one net
    groups = Groups()
    pins_of = defaultdict(dict)
    for net, (members, _) in nets.items():
        groups.find(net)
        for instance, pin in members:
            if instance != "PIN":
                pins_of[instance][pin] = net
    for name, (master, _, kind) in cells.items():
        pins = pins_of.get(name, {})
        if kind is None and REPEATER.match(master) and "A" in pins and "Y" in pins and not pins.keys() & CLOCK_PINS:
            groups.join(pins["Y"], pins["A"])

    joined = defaultdict(lambda: {"length": 0.0, "nets": [], "ends": [], "source": None})
    for net, (members, length) in nets.items():
        entry = joined[groups.find(net)]
        entry["length"] += length
        entry["nets"].append(net)
        for instance, pin in members:
            if instance == "PIN":
                if pin in ports:
                    entry["ends"].append(("port " + pin, ports[pin], None, False))
                continue
            master, centre, kind = cells[instance]
            if kind is None and REPEATER.match(master):
                continue
            driver = pin in outputs.get(master, ())
            if driver:
                entry["source"] = net
            entry["ends"].append((instance, centre, None if pin in SCAN_PINS else unit.get(instance), driver))

    results = []
    for root, entry in joined.items():
        ends = entry["ends"]
        if not ends:
            continue
        xs = [centre[0] for _, centre, _, _ in ends]
        ys = [centre[1] for _, centre, _, _ in ends]
        wire = max(xs) - min(xs) + max(ys) - min(ys)
        units = Counter(owner for _, _, owner, _ in ends if owner)
        drivers = [owner for _, _, owner, driver in ends if driver and owner]
        results.append({
            "name": entry["source"] or root,
            "segments": len(entry["nets"]),
            "length": entry["length"],
            "bbox": wire,
            "units": units,
            "driver": drivers[0] if drivers else None,
            "wide": len(ends) > WIDE_NET,
        })
    return unit, results


def report(path, cells, sizes, nets, routed, unit, results, worst):
    total_length = sum(length for _, length in nets.values())
    total_bbox = sum(result["bbox"] for result in results)
    crossing = [result for result in results if len(result["units"]) > 1 and not result["wide"]]
    key = "length" if routed else "bbox"
    crossing.sort(key=lambda result: -result[key])
    area = Counter()
    for name, owner in unit.items():
        width, height = sizes[cells[name][0]]
        area[owner] += width * height

    print(f"unit nets of {path}")
    print(f"cells {len(cells)}, nets {len(nets)}")
    print("unit area um2, macros included: " + ", ".join(f"{name} {area[name]:.0f}" for name, _ in UNITS if area[name]))
    if routed:
        print(f"total routed wire length {total_length:.0f} um")
    print(f"total bounding box of the joined nets {total_bbox:.0f} um")
    print(f"nets between units: {len(crossing)}, {sum(result[key] for result in crossing):.0f} um of "
          f"{'routed wire' if routed else 'bounding box'}")

    pairs = defaultdict(lambda: [0, 0.0])
    for result in crossing:
        source = result["driver"] or result["units"].most_common(1)[0][0]
        for other in result["units"]:
            if other != source:
                pairs[(source, other)][0] += 1
                pairs[(source, other)][1] += result[key]
    print()
    print(f"{'from':10} {'to':10} {'nets':>6} {key + ' um':>12} {'mean um':>8}")
    for (source, other), (count, length) in sorted(pairs.items(), key=lambda item: -item[1][1])[:16]:
        print(f"{source:10} {other:10} {count:6} {length:12.0f} {length / count:8.1f}")

    print()
    print(f"{'worst nets between units':48} {'units':24} {'routed um':>9} {'bbox um':>8} {'parts':>5}")
    for result in crossing[:worst]:
        source = result["driver"] or result["units"].most_common(1)[0][0]
        others = [name for name in result["units"] if name != source]
        print(f"{result['name'][:48]:48} {(source + ' > ' + ','.join(others))[:24]:24} "
              f"{result['length']:9.1f} {result['bbox']:8.1f} {result['segments']:5}")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--worst", type=int, default=15)
    arguments = parser.parse_args()

    try:
        for path in [arguments.def_path] + arguments.lef:
            if not os.path.isfile(path):
                raise Failure(f"{path} is missing")
        sizes, outputs = read_lefs(arguments.lef)
        cells, ports, nets, routed = read_def(arguments.def_path, sizes)
        unit, results = analyse(cells, ports, nets, outputs)
    except Failure as failure:
        print(f"unit nets: FAIL {failure}")
        return 1
    report(arguments.def_path, cells, sizes, nets, routed, unit, results, arguments.worst)
    return 0


if __name__ == "__main__":
    sys.exit(main())

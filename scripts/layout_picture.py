#!/usr/bin/env python3
"""Picture of a placed or routed DEF, with the cells coloured by unit and the macros labelled."""
import argparse
import os
import re
import sys
from collections import Counter

import klayout.db as db
import klayout.lay as lay

# Units in data-flow order
UNITS = [
    ("intake", 0x4E79A7),
    ("fwd_fft", 0xF28E2B),
    ("bin_stage", 0xE15759),
    ("inv_fft", 0x76B7B2),
    ("tail", 0x59A14F),
    ("adapt", 0xEDC948),
    ("status", 0xB07AA1),
    ("reset", 0x9C755F),
]
NEUTRAL = 0xDCDCDC
INK = 0x202020
MACRO_FRAME = 0x404040
ADDED = 0xE8000B
ADDED_MARGIN = 1.0
SPARE = 0x000000

PICTURE_WIDTH = 1200
TEXT = 2.8
TITLE_TEXT = 3.6
MACRO_TEXT = 3.2
ARROW = 2.4
FONT_WIDTH = 0.8
TAG_BIN = 12.0
TAGGED_UNIT = 300

# Nets wider than this are clocks, resets and scan enables, which say nothing of a unit.
# The scan chains are stitched by location and cross units, so their pins are left out too.
WIDE_NET = 40
SCAN_PINS = {"SI", "SE"}
MACRO_HEIGHT = 5.0


class Failure(Exception):
    pass


def unescape(name):
    return name.replace("\\", "")


def read_sizes(paths):
    sizes = {}
    for path in paths:
        master = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if len(words) >= 2 and words[0] == "MACRO":
                    master = words[1]
                elif master and len(words) >= 4 and words[0] == "SIZE":
                    sizes[master] = (float(words[1]), float(words[3]))
    return sizes


def sections(path):
    """The DEF statements of the sections we need, split at their semicolons."""
    wanted = {"COMPONENTS", "PINS", "NETS"}
    header = {}
    found = {}
    current = None
    lines = []
    with open(path) as deck:
        for line in deck:
            if current:
                if line.startswith("END " + current):
                    found[current] = "".join(lines).split(";")
                    current = None
                    lines = []
                else:
                    lines.append(line)
                continue
            words = line.split()
            if not words:
                continue
            if words[0] in wanted:
                current = words[0]
            elif words[0] in ("DESIGN", "UNITS", "DIEAREA"):
                header[words[0]] = words
    missing = wanted - set(found) | {"DESIGN", "UNITS", "DIEAREA"} - set(header)
    if missing:
        raise Failure(f"{path}: no {', '.join(sorted(missing))} section")
    return header, found


COMPONENT = re.compile(r"-\s+(\S+)\s+(\S+)\s.*?\+\s*(?:PLACED|FIXED)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\w+)", re.S)
PIN = re.compile(r"-\s+(\S+)\s.*?DIRECTION\s+(\w+).*?\+\s*(?:PLACED|FIXED)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", re.S)
CONNECTION = re.compile(r"\(\s*(\S+)\s+(\S+)\s*\)")


def classify(name):
    """Unit of a cell, or 'synthesis' for a generated name, or None for a cell the layout added."""
    first = name.split(".")[0]
    if first.startswith("u_") and first[2:] in dict(UNITS):
        return first[2:]
    if re.fullmatch(r"_\d+_", name) or "$" in name:
        return "synthesis"
    return None


def read_layout(def_path, sizes):
    header, found = sections(def_path)
    scale = float(header["UNITS"][3])
    numbers = [float(word) for word in header["DIEAREA"] if re.fullmatch(r"-?\d+", word)]
    die = db.DBox(numbers[0] / scale, numbers[1] / scale, numbers[2] / scale, numbers[3] / scale)

    cells = {}
    for statement in found["COMPONENTS"]:
        if not statement.strip():
            continue
        match = COMPONENT.search(statement)
        if not match:
            if "UNPLACED" in statement:
                continue
            raise Failure(f"{def_path}: can't read component '{statement.strip()[:80]}'")
        name, master, x, y, orientation = match.groups()
        if master not in sizes:
            raise Failure(f"{def_path}: no LEF size for {master}")
        width, height = sizes[master]
        if orientation in ("E", "W", "FE", "FW"):
            width, height = height, width
        left, bottom = int(x) / scale, int(y) / scale
        name = unescape(name)
        cells[name] = (master, db.DBox(left, bottom, left + width, bottom + height), classify(name))

    ports = []
    for statement in found["PINS"]:
        if "USE POWER" in statement or "USE GROUND" in statement or not statement.strip():
            continue
        match = PIN.search(statement)
        if match:
            name, direction, x, y = match.groups()
            ports.append((unescape(name), direction, int(x) / scale, int(y) / scale))

    nets = []
    for statement in found["NETS"]:
        connections = statement.split("+")[0]
        members = list(dict.fromkeys(unescape(instance) for instance, pin in CONNECTION.findall(connections)
                                     if instance != "PIN" and pin not in SCAN_PINS))
        if 1 < len(members) <= WIDE_NET:
            nets.append(members)
    return header["DESIGN"][1], die, cells, ports, nets


def spread_units(cells, nets):
    """Synthesis names its gates _NNN_, without the unit, so each gate takes the unit
    that most of its neighbours already have, spreading out from the named registers."""
    order = {name: index for index, (name, _) in enumerate(UNITS)}
    unit = {name: kind for name, (_, _, kind) in cells.items() if kind not in (None, "synthesis")}
    nets = [[name for name in members if cells.get(name, (0, 0, None))[2] is not None] for members in nets]
    while True:
        votes = {}
        for members in nets:
            known = [unit[name] for name in members if name in unit]
            if not known:
                continue
            for name in members:
                if name not in unit:
                    votes.setdefault(name, Counter()).update(known)
        if not votes:
            break
        for name, count in votes.items():
            unit[name] = max(count, key=lambda candidate: (count[candidate], -order[candidate]))
    return unit


def colour_mix(colour, share):
    channels = [(colour >> shift) & 0xFF for shift in (16, 8, 0)]
    mixed = [round(channel * share + 255 * (1 - share)) for channel in channels]
    return (mixed[0] << 16) | (mixed[1] << 8) | mixed[2]


class Picture:
    def __init__(self):
        self.layout = db.Layout()
        self.layout.dbu = 0.001
        self.top = self.layout.create_cell("picture")
        self.layers = []
        self.extent = db.DBox()

    def layer(self, colour, frame=None, width=0):
        index = self.layout.layer(len(self.layers) + 1, 0)
        self.layers.append((index, colour, colour if frame is None else frame, width))
        return index

    def box(self, layer, box):
        self.top.shapes(layer).insert(box)

    def text(self, layer, words, x, y, height, align="left", vertical=False):
        """Text in the view's scalable font; y is the baseline."""
        text = db.DText(words, db.DTrans(db.DTrans.R90 if vertical else db.DTrans.R0, db.DVector(x, y)))
        text.size = height
        text.halign = {"left": db.HAlign.HAlignLeft, "centre": db.HAlign.HAlignCenter,
                       "right": db.HAlign.HAlignRight}[align]
        text.valign = db.VAlign.VAlignBottom
        self.top.shapes(layer).insert(text)
        width = self.text_width(words, height)
        start = {"left": 0, "centre": -width / 2, "right": -width}[align]
        box = db.DBox(start, 0, start + width, height)
        self.extent += (db.DCplxTrans(1, 90, False, x, y) if vertical else db.DCplxTrans(x, y)) * box
        return width

    @staticmethod
    def text_width(words, height):
        return FONT_WIDTH * height * len(words)

    def arrow(self, layer, x, y, direction):
        half = ARROW / 2
        tips = {
            "east": [(x - half, y - half), (x + half, y), (x - half, y + half)],
            "west": [(x + half, y - half), (x - half, y), (x + half, y + half)],
            "north": [(x - half, y - half), (x, y + half), (x + half, y - half)],
            "south": [(x - half, y + half), (x, y - half), (x + half, y + half)],
        }[direction]
        self.top.shapes(layer).insert(db.DPolygon([db.DPoint(px, py) for px, py in tips]))

    def save(self, path, frame):
        view = lay.LayoutView()
        view.set_config("background-color", "#ffffff")
        view.set_config("grid-visible", "false")
        view.set_config("text-visible", "true")
        view.set_config("text-color", f"#{INK:06x}")
        view.set_config("text-font", "2")
        view.set_config("apply-text-trans", "true")
        view.set_config("cell-box-visible", "false")
        view.show_layout(self.layout, False)
        view.clear_layers()
        # Each layer is drawn over the ones before it in the list.
        for index, colour, frame_colour, width in self.layers:
            node = lay.LayerPropertiesNode()
            node.source = f"{self.layout.get_info(index).layer}/0@1"
            node.fill_color = colour
            node.frame_color = frame_colour
            node.dither_pattern = 0
            node.width = width
            view.insert_layer(view.end_layers(), node)
        view.max_hier()
        height = round(PICTURE_WIDTH * frame.height() / frame.width())
        view.save_image_with_options(path, PICTURE_WIDTH, height, 0, 2, 0, frame, False)


def port_side(x, y, die):
    distances = {"west": x - die.left, "east": die.right - x, "south": y - die.bottom, "north": die.top - y}
    return min(distances, key=distances.get)


def port_groups(ports, die):
    groups = {}
    for name, direction, x, y in ports:
        bus = re.sub(r"\[\d+\]$", "", name)
        side = port_side(x, y, die)
        key = (side, bus, direction)
        groups.setdefault(key, []).append(x if side in ("north", "south") else y)
    placed = {}
    for (side, bus, direction), spots in groups.items():
        placed.setdefault(side, []).append([sum(spots) / len(spots), bus, direction])
    return placed


def separate(entries, spacing):
    """Moves the labels along an edge apart until none overlap, keeping their mean."""
    entries.sort()
    for _ in range(50):
        moved = False
        for first, second in zip(entries, entries[1:]):
            gap = second[0] - first[0]
            need = (spacing(first) + spacing(second)) / 2
            if gap < need:
                push = (need - gap) / 2
                first[0] -= push
                second[0] += push
                moved = True
        if not moved:
            break
    return entries


def component_names(def_path):
    names = set()
    inside = False
    with open(def_path) as handle:
        for line in handle:
            if line.startswith("COMPONENTS "):
                inside = True
            elif line.startswith("END COMPONENTS"):
                break
            elif inside and line.lstrip().startswith("- "):
                names.add(unescape(line.split()[1]))
    if not names:
        raise Failure(f"{def_path} has no components")
    return names


def draw(def_path, lef_paths, png_path, commit, stage, start_path=None, mark_spares=False, used=None):
    sizes = read_sizes(lef_paths)
    design, die, cells, ports, nets = read_layout(def_path, sizes)
    units = spread_units(cells, nets)
    start = component_names(start_path) if start_path else None

    picture = Picture()
    outline = picture.layer(0xFFFFFF, 0x000000, 1)
    neutral = picture.layer(NEUTRAL)
    unit_layers = {name: picture.layer(colour) for name, colour in UNITS}
    macro_layers = {name: picture.layer(colour_mix(colour, 0.45), MACRO_FRAME, 2) for name, colour in UNITS}
    tag = picture.layer(0xFFFFFF, MACRO_FRAME, 1)
    added_layer = picture.layer(ADDED)
    spare_layer = picture.layer(SPARE)
    used_layer = picture.layer(ADDED)
    ink = picture.layer(INK)

    # Die and cells
    picture.box(outline, die)
    counts = Counter()
    macros = []
    spots = {}
    for name, (master, box, kind) in cells.items():
        unit = units.get(name) if kind is not None else None
        if box.height() > MACRO_HEIGHT:
            if unit is None:
                raise Failure(f"macro {name} belongs to no unit")
            macros.append((name, box, unit))
            picture.box(macro_layers[unit], box)
        else:
            picture.box(unit_layers[unit] if unit else neutral, box)
            if unit:
                spots.setdefault(unit, []).append(box.center())
        counts[unit if unit else "none" if kind is None else "unassigned"] += 1
        if start is not None and name not in start and not name.startswith("FILLER_"):
            picture.box(added_layer, box.enlarged(ADDED_MARGIN, ADDED_MARGIN))
            counts["added"] += 1
        if mark_spares and name.startswith("spare_"):
            if used and name in used:
                picture.box(used_layer, box.enlarged(2 * ADDED_MARGIN, 2 * ADDED_MARGIN))
            else:
                picture.box(spare_layer, box.enlarged(ADDED_MARGIN, ADDED_MARGIN))
            counts["spare"] += 1
            counts["used"] += 1 if used and name in used else 0
    if mark_spares and not counts["spare"]:
        raise Failure(f"{def_path} has no spare cells")
    if used and counts["used"] != len(used):
        raise Failure(f"{def_path} has {counts['used']} of the {len(used)} used spares")

    # Unit names where each unit is densest
    for unit, centres in spots.items():
        if len(centres) < TAGGED_UNIT:
            continue
        bins = Counter((int(point.x // TAG_BIN), int(point.y // TAG_BIN)) for point in centres)
        (column, row), _ = bins.most_common(1)[0]
        width = picture.text_width(unit, TEXT)
        x = min(max((column + 0.5) * TAG_BIN, die.left + width / 2 + 2), die.right - width / 2 - 2)
        y = min(max((row + 0.5) * TAG_BIN, die.bottom + TEXT + 2), die.top - TEXT - 2)
        picture.box(tag, db.DBox(x - width / 2 - 0.8, y - TEXT / 2 - 0.8, x + width / 2 + 0.8, y + TEXT / 2 + 0.8))
        picture.text(ink, unit, x, y - TEXT / 2, TEXT, "centre")

    # Macro labels, which read up the macro
    for name, box, unit in macros:
        label = re.sub(r"(\.u_ram)?\.u_macro$", "", name)
        height = MACRO_TEXT
        while picture.text_width(label, height) > box.height() - 2 and height > 1.5:
            height -= 0.2
        picture.text(ink, label, box.center().x + height / 2, box.center().y, height, "centre", vertical=True)

    # Ports, with arrows into the block for inputs and out of it for outputs
    margin = 1.0
    for side, entries in port_groups(ports, die).items():
        if side in ("west", "east"):
            separate(entries, lambda entry: TEXT * 1.35)
        else:
            separate(entries, lambda entry: picture.text_width(entry[1], TEXT) + 3 * TEXT)
        for position, bus, direction in entries:
            inward = direction == "INPUT"
            if side == "west":
                picture.arrow(ink, die.left - margin - ARROW / 2, position, "east" if inward else "west")
                picture.text(ink, bus, die.left - 2 * margin - ARROW, position - TEXT / 2, TEXT, "right")
            elif side == "east":
                picture.arrow(ink, die.right + margin + ARROW / 2, position, "west" if inward else "east")
                picture.text(ink, bus, die.right + 2 * margin + ARROW, position - TEXT / 2, TEXT)
            elif side == "north":
                picture.arrow(ink, position, die.top + margin + ARROW / 2, "south" if inward else "north")
                picture.text(ink, bus, position, die.top + 2 * margin + ARROW, TEXT, "centre")
            else:
                picture.arrow(ink, position, die.bottom - margin - ARROW / 2, "north" if inward else "south")
                picture.text(ink, bus, position, die.bottom - 2 * margin - ARROW - TEXT, TEXT, "centre")

    # Title and legend
    top = die.top + 3 * margin + ARROW + TEXT
    size = f"{die.width():.0f} x {die.height():.0f} um"
    title = f"{design} at {commit}: {stage} layout ({os.path.basename(def_path)}, {size}), cells coloured by unit"
    picture.text(ink, title, die.left, top + 2 * margin, TITLE_TEXT)
    x = die.left
    y = die.bottom - 4 * margin - ARROW - 2 * TEXT
    legend = [(name, unit_layers[name]) for name, _ in UNITS]
    legend.append(("no unit: clock tree, repair and hold buffers, taps, fill", neutral))
    if start is not None:
        legend.append((f"added by the ECO ({counts['added']} cells)", added_layer))
    if mark_spares and used:
        legend.append((f"spare cells used by the metal-only ECO ({counts['used']} cells)", used_layer))
        legend.append((f"other spare cells and their ties ({counts['spare'] - counts['used']} cells)", spare_layer))
    elif mark_spares:
        legend.append((f"spare cells and their ties ({counts['spare']} cells)", spare_layer))
    for label, layer in legend:
        picture.box(layer, db.DBox(x, y - 0.3, x + TEXT, y + TEXT - 0.3))
        x += TEXT + 1.0
        x += picture.text(ink, label, x, y, TEXT) + 3.0

    frame = (picture.top.dbbox() + picture.extent).enlarged(2.0, 2.0)
    picture.save(png_path, frame)
    return counts, macros


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--commit", required=True)
    parser.add_argument("--stage", default="routed")
    parser.add_argument("--out", required=True)
    parser.add_argument("--mark-added", dest="start_path", help="start DEF of an ECO: cells it lacks are marked")
    parser.add_argument("--mark-spares", action="store_true", help="mark the spare cells (spare_*)")
    parser.add_argument("--used-spares", help="edits of a metal-only ECO: the spares they name are marked as used")
    arguments = parser.parse_args()
    used = None
    if arguments.used_spares:
        if not os.path.isfile(arguments.used_spares):
            print(f"picture: {arguments.used_spares} is missing", file=sys.stderr)
            return 1
        used = set(re.findall(r"\b(spare_\d+_\d+_[a-z0-9]+_\d+)\b", open(arguments.used_spares).read()))
        if not used:
            print(f"picture: {arguments.used_spares} names no spare cell", file=sys.stderr)
            return 1

    try:
        for path in [arguments.def_path] + arguments.lef + ([arguments.start_path] if arguments.start_path else []):
            if not os.path.isfile(path):
                raise Failure(f"{path} is missing")
        counts, macros = draw(arguments.def_path, arguments.lef, arguments.out, arguments.commit, arguments.stage,
                              arguments.start_path, arguments.mark_spares, used)
    except Failure as failure:
        print(f"picture: {failure}", file=sys.stderr)
        return 1

    for name, _ in UNITS:
        print(f"{name:12} {counts[name]:7} cells")
    print(f"{'no unit':12} {counts['none']:7} cells")
    if arguments.start_path:
        print(f"{'added':12} {counts['added']:7} cells")
    if arguments.mark_spares:
        print(f"{'spare':12} {counts['spare']:7} cells")
    if used:
        print(f"{'used spare':12} {counts['used']:7} cells")
    if counts["unassigned"]:
        print(f"{'unassigned':12} {counts['unassigned']:7} cells (no named neighbour)")
    for name, box, unit in macros:
        print(f"macro {name} at ({box.left:.1f}, {box.bottom:.1f}) um")
    print(f"wrote {arguments.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())

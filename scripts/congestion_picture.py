#!/usr/bin/env python3
"""Heat map of the global router's demand on one layer, from its route guides."""
import argparse
import math
import os
import re
import sys

import klayout.db as db
import klayout.lay as lay
import numpy

PICTURE_WIDTH = 1200
TEXT = 3.0
TITLE_TEXT = 3.8
FONT_WIDTH = 0.8
INK = 0x202020
MACRO_FRAME = 0x000000
MARKER = 0x1F4FE0
MARKER_RADIUS = 4.0
BAR_WIDTH = 90.0
BAR_HEIGHT = 4.0

# White for an empty gcell, then ColorBrewer YlOrRd, so hot spots read dark on a white page
SCALE = [
    (0.0, 0xFFFFFF), (0.125, 0xFFFFCC), (0.25, 0xFFEDA0), (0.375, 0xFED976), (0.5, 0xFEB24C),
    (0.625, 0xFD8D3C), (0.75, 0xFC4E2A), (0.875, 0xE31A1C), (1.0, 0x800026),
]


class Failure(Exception):
    pass


# Die and macros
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


COMPONENT = re.compile(r"-\s+(\S+)\s+(fake\S*)\s.*?\+\s*(?:PLACED|FIXED)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\w+)", re.S)


def read_def(path, sizes):
    scale = die = None
    macros = []
    in_components = False
    statement = ""
    with open(path) as deck:
        for number, line in enumerate(deck, 1):
            words = line.split()
            if not words:
                continue
            if in_components:
                if words[0] == "END" and words[1:2] == ["COMPONENTS"]:
                    break
                statement += line
                if not statement.rstrip().endswith(";"):
                    continue
                if re.search(r"-\s+\S+\s+fake", statement):
                    match = COMPONENT.search(statement)
                    if not match:
                        raise Failure(f"{path}:{number}: can't read macro '{statement.strip()[:80]}'")
                    macros.append(match.groups())
                statement = ""
            elif words[0] == "UNITS":
                scale = float(words[3])
            elif words[0] == "DIEAREA":
                numbers = [int(word) for word in words if re.fullmatch(r"-?\d+", word)]
                if len(numbers) != 4:
                    raise Failure(f"{path}:{number}: can't read DIEAREA '{line.strip()}'")
                die = numbers
            elif words[0] == "COMPONENTS":
                in_components = True
    if scale is None:
        raise Failure(f"{path}: no UNITS DISTANCE MICRONS")
    if die is None:
        raise Failure(f"{path}: no DIEAREA")
    if not in_components:
        raise Failure(f"{path}: no COMPONENTS section")

    outlines = []
    for name, master, x, y, orientation in macros:
        if master not in sizes:
            raise Failure(f"{path}: no LEF size for macro master {master}")
        width, height = sizes[master]
        if orientation in ("E", "W", "FE", "FW"):
            width, height = height, width
        left, bottom = int(x) / scale, int(y) / scale
        outlines.append((short_name(name), db.DBox(left, bottom, left + width, bottom + height)))
    return scale, die, outlines


def short_name(instance):
    """u_adapt.u_work_a.u_macro reads work_a, u_tail.line[0].u_ram.u_macro reads line0."""
    name = re.sub(r"(\.u_ram)?\.u_macro$", "", instance.replace("\\", ""))
    last = re.sub(r"^u_", "", name.split(".")[-1])
    return re.sub(r"\[(\d+)\]", r"\1", last)


# Route guides
def read_guides(path, layer):
    """The rectangles of each net on the layer, in database units."""
    guides = {}
    net = None
    opened = False
    layers = set()
    with open(path) as guide:
        for number, line in enumerate(guide, 1):
            words = line.split()
            if net is None:
                if not words:
                    continue
                if len(words) != 1 or words[0] in "()":
                    raise Failure(f"{path}:{number}: expected a net name, read '{line.strip()[:80]}'")
                net = words[0]
                opened = False
            elif not opened:
                if words != ["("]:
                    raise Failure(f"{path}:{number}: expected '(' after net {net}, read '{line.strip()[:80]}'")
                opened = True
            elif words == [")"]:
                net = None
            else:
                try:
                    if len(words) != 5:
                        raise ValueError
                    x1, y1, x2, y2 = (int(word) for word in words[:4])
                except ValueError:
                    raise Failure(f"{path}:{number}: can't read guide of net {net}: '{line.strip()[:80]}'")
                if x2 <= x1 or y2 <= y1:
                    raise Failure(f"{path}:{number}: empty guide rectangle of net {net}")
                layers.add(words[4])
                if words[4] == layer:
                    guides.setdefault(net, []).append((x1, y1, x2, y2))
    if net is not None:
        raise Failure(f"{path}: ends inside the guides of net {net}")
    if not guides:
        found = ", ".join(sorted(layers)) or "none"
        raise Failure(f"{path}: no guides on {layer} (layers found: {found})")
    return guides


def gcell_size(guides, die):
    """The largest step that every guide corner sits on, measured from the die's corner."""
    step = 0
    for rectangles in guides.values():
        for x1, y1, x2, y2 in rectangles:
            step = math.gcd(step, x1 - die[0], y1 - die[1])
    if step == 0:
        raise Failure("every guide starts at the die's corner, so the gcell size can't be inferred: give --gcell")
    return step


def demand(guides, die, gcell):
    """Nets per gcell. The router widens the last column and row to the die's edge."""
    columns = max(1, (die[2] - die[0]) // gcell)
    rows = max(1, (die[3] - die[1]) // gcell)
    count = numpy.zeros((rows, columns), dtype=numpy.int32)
    owner = numpy.full((rows, columns), -1, dtype=numpy.int32)
    for index, rectangles in enumerate(guides.values()):
        for x1, y1, x2, y2 in rectangles:
            if (x1 - die[0]) % gcell or (y1 - die[1]) % gcell:
                raise Failure(f"guide ({x1} {y1} {x2} {y2}) is off the {gcell} dbu gcell grid: check --gcell")
            left, bottom = (x1 - die[0]) // gcell, (y1 - die[1]) // gcell
            right = min(columns, (x2 - die[0] - 1) // gcell + 1)
            top = min(rows, (y2 - die[1] - 1) // gcell + 1)
            # A net's boxes overlap where its wires turn, and it counts once per gcell.
            cells = owner[bottom:top, left:right]
            new = cells != index
            count[bottom:top, left:right][new] += 1
            cells[new] = index
    return count


# Congestion report
BOX = re.compile(r"bbox\s*=\s*\(\s*(-?[\d.]+),\s*(-?[\d.]+)\)\s*-\s*\(\s*(-?[\d.]+),\s*(-?[\d.]+)\)\s*on\s+Layer\s+(\S+)")
COMMENT = re.compile(r"comment:\s*capacity:(\d+)\s+usage:(\d+)\s+congestion:(\d+)")


def read_report(path):
    boxes = []
    comment = None
    with open(path) as report:
        for number, line in enumerate(report, 1):
            text = line.strip()
            if not text or text.startswith(("violation type:", "srcs:")):
                continue
            if text.startswith("comment:"):
                match = COMMENT.fullmatch(text)
                if not match:
                    raise Failure(f"{path}:{number}: can't read '{text[:80]}'")
                comment = tuple(int(value) for value in match.groups())
            elif text.startswith("bbox"):
                match = BOX.fullmatch(text)
                if not match or comment is None:
                    raise Failure(f"{path}:{number}: can't read '{text[:80]}'")
                x1, y1, x2, y2 = (float(value) for value in match.groups()[:4])
                boxes.append((db.DBox(x1, y1, x2, y2), comment))
                comment = None
            else:
                raise Failure(f"{path}:{number}: can't read '{text[:80]}'")
    return boxes


# Drawing
def colours(values):
    """RGB channels from 0 to 1 for values from 0 to 1."""
    stops = [stop for stop, _ in SCALE]
    channels = []
    for shift in (16, 8, 0):
        levels = [((colour >> shift) & 0xFF) / 255 for _, colour in SCALE]
        channels.append(numpy.interp(numpy.clip(values, 0, 1), stops, levels))
    return channels


def image(values, left, bottom, pixel_width, pixel_height):
    rows, columns = values.shape
    red, green, blue = (channel.ravel().tolist() for channel in colours(values))
    picture = lay.Image(columns, rows, db.DCplxTrans(), red, green, blue)
    # The image matrix places the centre of the pixel array, not its corner.
    picture.matrix = db.Matrix3d(pixel_width, 0, left + columns * pixel_width / 2,
                                 0, pixel_height, bottom + rows * pixel_height / 2, 0, 0, 1)
    return picture


class Picture:
    def __init__(self):
        self.layout = db.Layout()
        self.layout.dbu = 0.001
        self.top = self.layout.create_cell("picture")
        self.layers = []
        self.images = []
        self.extent = db.DBox()

    def layer(self, colour, frame=None, width=1, hollow=False):
        index = self.layout.layer(len(self.layers) + 1, 0)
        self.layers.append((index, colour, colour if frame is None else frame, width, hollow))
        return index

    def shape(self, layer, shape):
        self.top.shapes(layer).insert(shape)

    def text(self, layer, words, x, y, height, align="left"):
        """Text in the view's scalable font, with y as its baseline."""
        text = db.DText(words, db.DTrans(db.DVector(x, y)))
        text.size = height
        text.halign = {"left": db.HAlign.HAlignLeft, "centre": db.HAlign.HAlignCenter,
                       "right": db.HAlign.HAlignRight}[align]
        text.valign = db.VAlign.VAlignBottom
        self.top.shapes(layer).insert(text)
        width = text_width(words, height)
        start = {"left": 0, "centre": -width / 2, "right": -width}[align]
        self.extent += db.DBox(x + start, y, x + start + width, y + height)
        return width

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
        for index, colour, frame_colour, width, hollow in self.layers:
            node = lay.LayerPropertiesNode()
            node.source = f"{self.layout.get_info(index).layer}/0@1"
            node.fill_color = colour
            node.frame_color = frame_colour
            node.dither_pattern = 1 if hollow else 0
            node.width = width
            view.insert_layer(view.end_layers(), node)
        for picture in self.images:
            view.insert_image(picture)
        view.max_hier()
        height = round(PICTURE_WIDTH * frame.height() / frame.width())
        view.save_image_with_options(path, PICTURE_WIDTH, height, 0, 2, 0, frame, False)


def text_width(words, height):
    return FONT_WIDTH * height * len(words)


def circle(centre, radius, points=48):
    return db.DPolygon([db.DPoint(centre.x + radius * math.cos(2 * math.pi * step / points),
                                  centre.y + radius * math.sin(2 * math.pi * step / points))
                        for step in range(points)])


def separate(entries, spacing):
    """Moves the labels along a line apart until none overlap, keeping their mean."""
    entries.sort()
    for _ in range(50):
        moved = False
        for first, second in zip(entries, entries[1:]):
            need = (spacing(first) + spacing(second)) / 2
            if second[0] - first[0] < need:
                push = (need - (second[0] - first[0])) / 2
                first[0] -= push
                second[0] += push
                moved = True
        if not moved:
            break
    return entries


def draw(arguments):
    sizes = read_sizes(arguments.lef)
    scale, die_dbu, macros = read_def(arguments.def_path, sizes)
    guides = read_guides(arguments.guide, arguments.layer)
    gcell = round(arguments.gcell * scale) if arguments.gcell else gcell_size(guides, die_dbu)
    count = demand(guides, die_dbu, gcell)
    load = count / arguments.tracks
    overflows = read_report(arguments.report) if arguments.report else []

    die = db.DBox(*(value / scale for value in die_dbu))
    step = gcell / scale
    picture = Picture()
    outline = picture.layer(0xFFFFFF, 0x000000, 1, hollow=True)
    frames = picture.layer(0xFFFFFF, MACRO_FRAME, 2, hollow=True)
    rings = picture.layer(MARKER, MARKER, 3, hollow=True)
    ink = picture.layer(INK, 0xFFFFFF, 0)
    blue = picture.layer(MARKER)

    # Heat map, in four parts because the last column and row are wider
    rows, columns = load.shape
    spans = {}
    for axis, cells, start, end in ((0, rows, die.bottom, die.top), (1, columns, die.left, die.right)):
        spans[axis] = [(slice(0, cells - 1), start, step), (slice(cells - 1, cells), start + (cells - 1) * step,
                                                            end - start - (cells - 1) * step)]
    for row_slice, bottom, height in spans[0]:
        for column_slice, left, width in spans[1]:
            part = load[row_slice, column_slice] / arguments.scale_max
            if part.size:
                picture.images.append(image(part, left, bottom, width, height))
    picture.shape(outline, die)

    # Macros, labelled above the die
    labels = []
    for name, box in macros:
        picture.shape(frames, box)
        labels.append([box.center().x, name, box])
    separate(labels, lambda entry: text_width(entry[1], TEXT) + 4.0)
    baseline = die.top + 2.5
    for x, name, box in labels:
        picture.text(ink, name, x, baseline, TEXT, "centre")
        picture.shape(ink, db.DPath([db.DPoint(box.center().x, box.top), db.DPoint(box.center().x, die.top + 0.6),
                                     db.DPoint(x, baseline - 0.4)], 0.25))

    # Overflow markers, with their figures in the legend to keep the map clear
    for box, _ in overflows:
        picture.shape(rings, circle(box.center(), MARKER_RADIUS))
        picture.shape(blue, box.enlarged(0.3, 0.3))

    # Title
    picture.text(ink, arguments.title, die.left, baseline + TEXT + 3.0, TITLE_TEXT)

    # Colour bar
    top = die.bottom - (6.0 + TEXT if arguments.adjustment is not None else 4.0)
    ramp = numpy.linspace(0, 1, 256).reshape(1, 256)
    picture.images.append(image(ramp, die.left, top - BAR_HEIGHT, BAR_WIDTH / 256, BAR_HEIGHT))
    picture.shape(outline, db.DBox(die.left, top - BAR_HEIGHT, die.left + BAR_WIDTH, top))
    ticks = 4
    for tick in range(ticks + 1):
        x = die.left + BAR_WIDTH * tick / ticks
        picture.shape(ink, db.DBox(x - 0.12, top - BAR_HEIGHT - 1.0, x + 0.12, top - BAR_HEIGHT))
        value = arguments.scale_max * tick / ticks
        picture.text(ink, f"{value:g}", x, top - BAR_HEIGHT - 1.5 - TEXT, TEXT, "centre")
    if arguments.adjustment is not None:
        x = die.left + BAR_WIDTH * min(1.0, (1 - arguments.adjustment) / arguments.scale_max)
        picture.shape(ink, db.DPolygon([db.DPoint(x - 1.2, top + 2.2), db.DPoint(x + 1.2, top + 2.2), db.DPoint(x, top)]))
        picture.shape(ink, db.DBox(x - 0.15, top - BAR_HEIGHT, x + 0.15, top))
        picture.text(ink, f"capacity at adjustment {arguments.adjustment:g}", x + 2.0, top + 0.6, TEXT)
    caption = f"nets per track, {arguments.scale_max:g} or more in the darkest colour"
    picture.text(ink, caption, die.left + BAR_WIDTH / 2, top - BAR_HEIGHT - 3.5 - 2 * TEXT, TEXT, "centre")

    # Figures
    peaks = peak_cells(count)
    row, column = peaks[0]
    spots = " and ".join(f"({die.left + (column + 0.5) * step:.1f}, {die.bottom + (row + 0.5) * step:.1f})"
                         for row, column in peaks[:3])
    more = f" and {len(peaks) - 3} more" if len(peaks) > 3 else ""
    lines = [
        f"{arguments.layer} nets in each {step:g} um gcell, over {arguments.tracks:g} tracks",
        f"peak {load[row, column]:.2f} ({count[row, column]} nets) at {spots}{more} um",
    ]
    if arguments.report:
        name = os.path.basename(arguments.report)
        if len(overflows) == 1:
            box, (capacity, usage, _) = overflows[0]
            lines.append(f"overflow edge in {name}")
            lines.append(f"{usage} nets for {capacity} tracks at ({box.center().x:.1f}, {box.center().y:.1f}) um")
        else:
            capacity, usage, _ = max((comment for _, comment in overflows), key=lambda comment: comment[2],
                                     default=(0, 0, 0))
            worst = f", worst {usage} nets for {capacity} tracks" if overflows else ""
            lines.append(f"{len(overflows)} overflow edges in {name}{worst}")
    else:
        lines.append("no overflow edges marked (no congestion report)")
    x = max(die.left + BAR_WIDTH + 25.0, die.right - max(text_width(words, TEXT) for words in lines) - 4.5)
    for line_number, words in enumerate(lines):
        y = top - TEXT - 1.5 - line_number * 2 * TEXT
        if line_number == 2 and overflows:
            picture.shape(rings, circle(db.DPoint(x - 3.0, y + TEXT / 2), 1.5, 24))
        picture.text(ink, words, x, y, TEXT)

    frame = die + picture.extent
    picture.save(arguments.out, frame.enlarged(3.0, 3.0))
    return count, load, step, die, overflows, macros


def peak_cells(count):
    """The gcells with the most nets, from the bottom left."""
    rows, columns = numpy.nonzero(count == count.max())
    return list(zip(rows.tolist(), columns.tolist()))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_path", required=True, help="DEF written after global routing")
    parser.add_argument("--lef", action="append", default=[], help="LEF with the macros' sizes, repeated as needed")
    parser.add_argument("--guide", required=True, help="the router's route.guide")
    parser.add_argument("--report", help="the router's congestion report, whose overflow edges are marked")
    parser.add_argument("--layer", default="M6", help="routing layer, M6 if not given")
    parser.add_argument("--tracks", type=float, required=True,
                        help="routing tracks of the layer across one gcell, which is the gcell size over the "
                             "layer's pitch (8.9 for ASAP7 M6, 0.57 um over 0.064 um). The nets in each gcell are "
                             "divided by it.")
    parser.add_argument("--gcell", type=float, help="gcell size in um, inferred from the guides if not given")
    parser.add_argument("--scale-max", type=float, default=1.0, help="nets per track at the top of the colour scale")
    parser.add_argument("--adjustment", type=float,
                        help="the router's capacity adjustment on the layer, marked on the scale at one minus it")
    parser.add_argument("--title", required=True, help="line at the top of the picture")
    parser.add_argument("--out", required=True, help="PNG to write")
    arguments = parser.parse_args()

    try:
        for path in [arguments.def_path, arguments.guide] + arguments.lef + [arguments.report] * bool(arguments.report):
            if not os.path.isfile(path):
                raise Failure(f"{path} is missing")
        if arguments.tracks <= 0 or arguments.scale_max <= 0:
            raise Failure("--tracks and --scale-max must be positive")
        count, load, step, die, overflows, macros = draw(arguments)
    except Failure as failure:
        print(f"congestion picture: FAIL {failure}", file=sys.stderr)
        return 1

    print(f"gcell {step:g} um, {load.shape[1]} x {load.shape[0]} gcells, {arguments.tracks:g} tracks per gcell")
    order = numpy.argsort(-count, axis=None, kind="stable")[:5]
    for rank, flat in enumerate(order, 1):
        row, column = numpy.unravel_index(flat, load.shape)
        x, y = die.left + column * step, die.bottom + row * step
        print(f"peak {rank}: {load[row, column]:.2f} nets per track ({count[row, column]} nets) "
              f"in gcell ({x:.2f}, {y:.2f}) - ({x + step:.2f}, {y + step:.2f}) um")
    for box, (capacity, usage, _) in overflows:
        column, row = int((box.center().x - die.left) // step), int((box.center().y - die.bottom) // step)
        print(f"overflow at ({box.left:.2f}, {box.bottom:.2f}) um: usage {usage} of capacity {capacity}, "
              f"{arguments.layer} demand there {load[row, column]:.2f} nets per track ({count[row, column]} nets)")
    for name, box in macros:
        print(f"macro {name} at ({box.left:.1f}, {box.bottom:.1f}) - ({box.right:.1f}, {box.top:.1f}) um")
    print(f"wrote {arguments.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())

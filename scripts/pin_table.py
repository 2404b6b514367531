#!/usr/bin/env python3
"""Pin table of a block's LEF abstract, written as reStructuredText."""

import argparse
import hashlib
import os
import re
import sys
from fractions import Fraction

SIDES = ["west", "north", "east", "south"]


class LefError(Exception):
    pass


def fail(text):
    print(f"FAIL pin table: {text}")
    sys.exit(1)


def tokens(path):
    with open(path) as lef:
        for number, line in enumerate(lef, 1):
            line = line.split("#", 1)[0]
            for token in line.replace(";", " ; ").split():
                yield number, token


def statement(stream):
    words = []
    for number, token in stream:
        if token == ";":
            return number, words
        words.append(token)
    raise LefError("the file ends inside a statement")


def microns(word, dbu, number):
    try:
        value = Fraction(word) * dbu
    except ValueError:
        raise LefError(f"line {number}: '{word}' is not a number")
    if value.denominator != 1:
        raise LefError(f"line {number}: {word} um is off the database grid")
    return int(value)


def read_macro(stream, name, dbu):
    macro = {"name": name, "size": None, "origin": (0, 0), "pins": {}}
    for number, token in stream:
        if token == "SIZE":
            number, words = statement(stream)
            if len(words) != 3 or words[1] != "BY":
                raise LefError(f"line {number}: SIZE is not 'W BY H'")
            macro["size"] = (microns(words[0], dbu, number), microns(words[2], dbu, number))
        elif token == "ORIGIN":
            number, words = statement(stream)
            macro["origin"] = tuple(microns(word, dbu, number) for word in words[:2])
        elif token == "PIN":
            _, pin_name = next(stream)
            if pin_name in macro["pins"]:
                raise LefError(f"line {number}: pin {pin_name} is defined twice")
            macro["pins"][pin_name] = read_pin(stream, pin_name, dbu)
        elif token == "OBS":
            skip_block(stream, "OBS")
        elif token == "END":
            _, word = next(stream, (number, None))
            if word != name:
                raise LefError(f"line {number}: macro {name} ends as '{word}'")
            return macro
        else:
            statement(stream)
    raise LefError(f"the file ends inside macro {name}")


def read_pin(stream, name, dbu):
    pin = {"direction": None, "use": "SIGNAL", "shapes": []}
    for number, token in stream:
        if token == "DIRECTION":
            pin["direction"] = statement(stream)[1][0]
        elif token == "USE":
            pin["use"] = statement(stream)[1][0]
        elif token == "PORT":
            read_port(stream, pin, dbu)
        elif token == "END":
            _, word = next(stream, (number, None))
            if word != name:
                raise LefError(f"line {number}: pin {name} ends as '{word}'")
            if not pin["shapes"]:
                raise LefError(f"pin {name} has no shape")
            if pin["direction"] is None:
                raise LefError(f"pin {name} has no direction")
            return pin
        else:
            statement(stream)
    raise LefError(f"the file ends inside pin {name}")


def read_port(stream, pin, dbu):
    layer = None
    for number, token in stream:
        if token == "LAYER":
            layer = statement(stream)[1][0]
        elif token == "RECT":
            number, words = statement(stream)
            if words and words[0] == "MASK":
                words = words[2:]
            if len(words) != 4 or layer is None:
                raise LefError(f"line {number}: a RECT without a layer or four corners")
            x0, y0, x1, y1 = (microns(word, dbu, number) for word in words)
            pin["shapes"].append((layer, min(x0, x1), min(y0, y1), max(x0, x1), max(y0, y1)))
        elif token == "END":
            return
        else:
            statement(stream)
    raise LefError("the file ends inside a PORT")


def skip_block(stream, name):
    for number, token in stream:
        if token == "END":
            return
        statement(stream)
    raise LefError(f"the file ends inside {name}")


def read_lef(path, cell):
    stream = tokens(path)
    dbu = 1000
    macros = {}
    ended = False
    for number, token in stream:
        if token == "UNITS":
            for _, word in stream:
                if word == "DATABASE":
                    _, words = statement(stream)
                    dbu = int(words[1])
                elif word == "END":
                    next(stream)
                    break
        elif token == "MACRO":
            _, name = next(stream)
            macros[name] = read_macro(stream, name, dbu)
        elif token == "END":
            _, word = next(stream, (number, None))
            if word == "LIBRARY":
                ended = True
                break
            raise LefError(f"line {number}: an END {word} outside any block")
        else:
            statement(stream)
    if not ended:
        raise LefError("no END LIBRARY: the file is truncated")
    if cell not in macros:
        raise LefError(f"no macro {cell}; the file has {sorted(macros) or 'none'}")
    macro = macros[cell]
    if macro["size"] is None:
        raise LefError(f"macro {cell} has no SIZE")
    return dbu, macro


def read_ports(path, cell):
    with open(path) as source:
        text = source.read()
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    header = re.search(r"\bmodule\s+" + re.escape(cell) + r"\b(.*?)\);", text, re.S)
    if not header:
        raise LefError(f"{path} has no module {cell}")
    ports = {}
    declaration = re.compile(
        r"\b(input|output|inout)\s+(?:wire\s+|reg\s+|logic\s+)?(?:signed\s+)?(?:\[([^\]]+)\]\s*)?(\w+)")
    for direction, width, name in declaration.findall(header.group(1)):
        if width:
            bounds = width.split(":")
            if len(bounds) != 2 or not all(bound.strip().isdigit() for bound in bounds):
                raise LefError(f"port {name} has a width that is not two numbers: [{width}]")
            high, low = (int(bound) for bound in bounds)
            for index in range(min(high, low), max(high, low) + 1):
                ports[f"{name}[{index}]"] = direction.upper()
        else:
            ports[name] = direction.upper()
    if not ports:
        raise LefError(f"module {cell} in {path} declares no ports")
    return ports


def side_of(pin, width, height):
    sides = set()
    for _, x0, y0, x1, y1 in pin["shapes"]:
        if x0 <= 0:
            sides.add("west")
        if x1 >= width:
            sides.add("east")
        if y0 <= 0:
            sides.add("south")
        if y1 >= height:
            sides.add("north")
    return sides


def along(shape, side):
    _, x0, y0, x1, y1 = shape
    return x0 + x1 if side in ("north", "south") else y0 + y1


def split_name(name):
    match = re.fullmatch(r"(.+)\[(\d+)\]", name)
    return (match.group(1), int(match.group(2))) if match else (name, None)


def runs(items, key_of, step_of):
    """Split sorted items into runs of one key and a constant step."""
    groups = []
    for item in items:
        if groups:
            group = groups[-1]
            same = key_of(item) == key_of(group[-1])
            if same and len(group) > 1:
                same = step_of(group[-1], item) == step_of(group[0], group[1])
            if same:
                group.append(item)
                continue
        groups.append([item])
    return groups


def number(half_units, dbu):
    value = Fraction(half_units, 2 * dbu)
    text = f"{float(value):.4f}"
    return text[:-1] if text.endswith("0") else text


def bit_order(indices):
    parts = [[indices[0]]]
    for index in indices[1:]:
        part = parts[-1]
        step = part[1] - part[0] if len(part) > 1 else index - part[-1]
        if abs(step) == 1 and index - part[-1] == step:
            part.append(index)
        else:
            parts.append([index])
    return ", ".join(str(part[0]) if len(part) == 1 else f"{part[0]}-{part[-1]}" for part in parts)


def signal_rows(pins, width, height, dbu):
    entries = []
    for name, pin in pins.items():
        sides = side_of(pin, width, height)
        if len(sides) != 1:
            where = " and ".join(sorted(sides)) if sides else "no edge"
            raise LefError(f"signal pin {name} touches {where} of the outline")
        side = sides.pop()
        layers = sorted({shape[0] for shape in pin["shapes"]})
        edge_shapes = [shape for shape in pin["shapes"] if side in side_of({"shapes": [shape]}, width, height)]
        bus, index = split_name(name)
        entries.append({"name": name, "bus": bus, "index": index, "side": side,
                        "layer": "/".join(layers), "direction": pin["direction"].lower(),
                        "position": along(edge_shapes[0], side), "shape": edge_shapes[0]})

    def key_of(entry):
        return (entry["bus"], entry["side"], entry["layer"], entry["direction"])

    def step_of(first, second):
        return second["position"] - first["position"]

    entries.sort(key=lambda entry: (key_of(entry), entry["position"]))
    rows = []
    for group in runs(entries, key_of, step_of):
        first, last = group[0], group[-1]
        row = {"side": first["side"], "layer": first["layer"], "direction": first["direction"],
               "bits": len(group), "start": first["position"]}
        if first["index"] is None:
            row["label"] = f"``{first['name']}``"
            row["order"] = ""
        else:
            indices = [entry["index"] for entry in group]
            row["label"] = f"``{first['bus']}[{max(indices)}:{min(indices)}]``" if len(group) > 1 \
                else f"``{first['name']}``"
            row["order"] = bit_order(indices) if len(group) > 1 else ""
        if len(group) == 1:
            row["where"] = number(first["position"], dbu)
            row["pitch"] = ""
        else:
            row["where"] = f"{number(first['position'], dbu)} to {number(last['position'], dbu)}"
            row["pitch"] = number(group[1]["position"] - first["position"], dbu)
        rows.append(row)
    rows.sort(key=lambda row: (SIDES.index(row["side"]), row["start"]))
    return rows, entries


def supply_rows(pins, dbu):
    rows = []
    for name, pin in sorted(pins.items()):
        straps = []
        for layer, x0, y0, x1, y1 in pin["shapes"]:
            upright = (y1 - y0) >= (x1 - x0)
            centre = x0 + x1 if upright else y0 + y1
            span = (y0, y1) if upright else (x0, x1)
            thickness = (x1 - x0) if upright else (y1 - y0)
            straps.append({"layer": layer, "upright": upright, "centre": centre,
                           "span": span, "width": thickness})
        straps.sort(key=lambda strap: (strap["layer"], not strap["upright"], strap["centre"]))

        def key_of(strap):
            return (strap["layer"], strap["upright"], strap["span"], strap["width"])

        def step_of(first, second):
            return second["centre"] - first["centre"]

        for group in runs(straps, key_of, step_of):
            first, last = group[0], group[-1]
            axis = "x" if first["upright"] else "y"
            other = "y" if first["upright"] else "x"
            rows.append({
                "name": name, "use": pin["use"].lower(), "layer": first["layer"],
                "count": len(group), "width": number(2 * first["width"], dbu),
                "first": f"{axis} {number(first['centre'], dbu)}",
                "last": f"{axis} {number(last['centre'], dbu)}",
                "pitch": number(group[1]["centre"] - first["centre"], dbu) if len(group) > 1 else "",
                "span": f"{other} {number(2 * first['span'][0], dbu)} to {number(2 * first['span'][1], dbu)}",
            })
    return rows


def digest(path):
    with open(path, "rb") as lef:
        return hashlib.sha256(lef.read()).hexdigest()


def list_table(header, rows):
    lines = [".. list-table::", "   :header-rows: 1", ""]
    for row in [header] + rows:
        lines.append(f"   * - {row[0]}")
        for cell in row[1:]:
            lines.append(f"     - {cell}" if cell != "" else "     -")
    return lines


def render(lef_path, cell, dbu, macro, rows, entries, supplies):
    width, height = macro["size"]
    signal_count = len(entries)
    supply_count = len({row["name"] for row in supplies})
    shapes = sorted({(entry["layer"], entry["shape"][3] - entry["shape"][1], entry["shape"][4] - entry["shape"][2])
                     for entry in entries})
    shape_text = ", ".join(f"{number(2 * dx, dbu)} x {number(2 * dy, dbu)} um on {layer}"
                           for layer, dx, dy in shapes)
    lines = [
        f".. Generated by scripts/pin_table.py (make pin-table) from {os.path.basename(lef_path)}, "
        f"sha256 {digest(lef_path)[:16]}; do not edit.",
        "",
        f"The abstract of ``{cell}`` is {number(2 * width, dbu)} x {number(2 * height, dbu)} um, "
        f"with its origin at the south-west corner. It has {signal_count} signal pins and "
        f"{supply_count} supply pins. Positions are the pin centres along their edge, in um from "
        "the origin (x on the north and south edges, y on the west and east edges), and a bus's "
        "bit order lists its bits from the lowest position up. "
        f"The signal pin shapes are {shape_text}.",
        "",
    ]
    lines += list_table(
        ["Pin", "Bits", "Direction", "Side", "Layer", "Position (um)", "Pitch (um)", "Bit order"],
        [[row["label"], row["bits"], row["direction"], row["side"], row["layer"], row["where"], row["pitch"],
          row["order"]] for row in rows])
    lines += ["", "Supply pins:", ""]
    lines += list_table(
        ["Pin", "Use", "Layer", "Straps", "Width (um)", "First centre", "Last centre", "Pitch (um)", "Extent (um)"],
        [[f"``{row['name']}``", row["use"], row["layer"], row["count"], row["width"], row["first"],
          row["last"], row["pitch"], row["span"]] for row in supplies])
    return "\n".join(lines) + "\n"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("lef")
    parser.add_argument("--cell", default="req_engine")
    parser.add_argument("--verilog", help="module source whose ports the pins must match")
    parser.add_argument("--output", required=True)
    args = parser.parse_args()

    try:
        dbu, macro = read_lef(args.lef, args.cell)
        pins = macro["pins"]
        supplies = {name: pin for name, pin in pins.items() if pin["use"] in ("POWER", "GROUND")}
        signals = {name: pin for name, pin in pins.items() if name not in supplies}
        if not any(pin["use"] == "POWER" for pin in supplies.values()):
            raise LefError("no power pin")
        if not any(pin["use"] == "GROUND" for pin in supplies.values()):
            raise LefError("no ground pin")

        if args.verilog:
            ports = read_ports(args.verilog, args.cell)
            missing = sorted(set(ports) - set(signals))
            extra = sorted(set(signals) - set(ports))
            if missing:
                raise LefError(f"{len(missing)} ports have no pin: {' '.join(missing[:8])}")
            if extra:
                raise LefError(f"{len(extra)} pins are not ports: {' '.join(extra[:8])}")
            turned = sorted(name for name in ports if ports[name] != signals[name]["direction"])
            if turned:
                raise LefError(f"{len(turned)} pins differ in direction from the ports: {' '.join(turned[:8])}")

        width, height = macro["size"]
        origin_x, origin_y = macro["origin"]
        for pin in pins.values():
            pin["shapes"] = [(layer, x0 + origin_x, y0 + origin_y, x1 + origin_x, y1 + origin_y)
                             for layer, x0, y0, x1, y1 in pin["shapes"]]
        rows, entries = signal_rows(signals, width, height, dbu)
        supply_table = supply_rows(supplies, dbu)
        if sum(row["bits"] for row in rows) != len(signals):
            raise LefError("the table's rows do not add up to the signal pins")
    except (OSError, LefError) as error:
        fail(str(error))
    except (StopIteration, IndexError, ValueError):
        fail(f"{args.lef} ends early or holds a statement that cannot be read")

    text = render(args.lef, args.cell, dbu, macro, rows, entries, supply_table)
    partial = args.output + ".partial"
    with open(partial, "w") as output:
        output.write(text)
    os.replace(partial, args.output)
    print(f"pin table: {len(signals)} signal pins in {len(rows)} rows, "
          f"{len(supplies)} supply pins, written to {args.output}")


if __name__ == "__main__":
    main()

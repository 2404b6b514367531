#!/usr/bin/env python3
"""Layers that an ECO changed: wires and vias of each net by layer, and the
cells, between the start DEF and the final DEF."""

import argparse
import re
import sys
from collections import defaultdict


def fail(message):
    print("layer changes: FAIL " + message)
    sys.exit(1)


def read_def(path):
    """cells {name: (master, x, y, orient)}, wires {net: {layer: set of shapes}}"""
    cells = {}
    wires = {}
    section = None
    net = None
    layer = None
    with open(path) as handle:
        for line in handle:
            stripped = line.strip()
            if stripped.startswith("COMPONENTS "):
                section = "components"
                continue
            if stripped.startswith("NETS "):
                section = "nets"
                continue
            if stripped.startswith("END COMPONENTS") or stripped.startswith("END NETS"):
                section = None
                continue
            if section == "components" and stripped.startswith("- "):
                match = re.match(r"- (\S+) (\S+) .*\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\S+)", stripped)
                if match is None:
                    fail("%s: unparsed component line: %s" % (path, stripped[:80]))
                cells[match.group(1)] = match.group(2, 3, 4, 5)
            elif section == "nets":
                if stripped.startswith("- "):
                    net = stripped.split()[1]
                    wires[net] = defaultdict(set)
                    layer = None
                    continue
                for match in re.finditer(r"(?:ROUTED|NEW|FIXED|COVER)\s+(\S+)\s+(.*?)(?=\s+NEW\s|$)", stripped):
                    layer = match.group(1)
                    shape = " ".join(match.group(2).split())
                    via = re.search(r"\)\s+(\S+)\s*;?$", shape)
                    if via and not via.group(1).startswith("("):
                        wires[net]["via:" + via.group(1)].add(shape)
                    else:
                        wires[net][layer].add(shape)
    if not cells or not wires:
        fail("%s: no components or no nets" % path)
    return cells, wires


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("start")
    parser.add_argument("final")
    arguments = parser.parse_args()

    start_cells, start_wires = read_def(arguments.start)
    final_cells, final_wires = read_def(arguments.final)

    added = sorted(set(final_cells) - set(start_cells))
    removed = sorted(set(start_cells) - set(final_cells))
    changed = sorted(name for name in set(start_cells) & set(final_cells) if start_cells[name] != final_cells[name])
    fill = re.compile(r"^FILLER_")
    print("cells: %d added, %d removed, %d changed (fill: %d added, %d removed, %d changed)" % (
        sum(1 for name in added if not fill.match(name)), sum(1 for name in removed if not fill.match(name)),
        sum(1 for name in changed if not fill.match(name)), sum(1 for name in added if fill.match(name)),
        sum(1 for name in removed if fill.match(name)), sum(1 for name in changed if fill.match(name))))

    rows = set()
    for name in added + removed + changed:
        for cells in (start_cells, final_cells):
            if name in cells:
                rows.add(int(cells[name][2]))
    print("rows with a changed cell: %d" % len(rows))

    nets = defaultdict(set)
    for net in set(start_wires) | set(final_wires):
        before = start_wires.get(net, {})
        after = final_wires.get(net, {})
        for layer in set(before) | set(after):
            if before.get(layer, set()) != after.get(layer, set()):
                nets[layer].add(net)
    changed_nets = set().union(*nets.values()) if nets else set()
    print("nets with changed wires: %d" % len(changed_nets))
    for layer in sorted(nets):
        print("layer %s: %d nets changed" % (layer, len(nets[layer])))


if __name__ == "__main__":
    main()

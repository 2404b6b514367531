#!/usr/bin/env python3
"""Plans the metal-only ECO of release 1.5 on the routed 1.4 layout: takes
spare cells and existing nets by function and place, writes the
reconnections for the layout stage, and checks by random patterns that the
reconnected netlist equals the synthesized patched RTL register by register."""

import argparse
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import eco_cones as cones  # noqa: E402

MASK = cones.MASK

def fail(text):
    print("spare eco: FAIL " + text)
    sys.exit(1)


# The plan's gates, in the order they take spares. Each entry: name, spare
# kind, RTL register (flops only), where to look for the spare, and its input
# pins with their sources. The delay flops form a path: they take the free
# flops within half the reach of the line from the tail's active-set flop to
# the status unit, in their order along it, so that the path runs straight. A source is a role (an existing net found by
# function), a plan gate's output (its name), or "QN of" a plan flop.
DELAY = "u_status.applied_delay[%d]"
PENDING = "u_status.applied_pending"
PLAN = [
    ("pending", "SDFHx1", PENDING, "status", {"D": "pending_next"}),
    ("delay0", "SDFHx1", DELAY % 0, "line", {"D": "role:active_set"}),
    ("delay1", "SDFHx1", DELAY % 1, "line", {"D": "invert1"}),
    ("delay2", "SDFHx1", DELAY % 2, "line", {"D": "invert2"}),
    ("delay3", "SDFHx1", DELAY % 3, "line", {"D": "invert3"}),
    ("delay4", "SDFHx1", DELAY % 4, "line", {"D": "invert4"}),
    ("delay5", "SDFHx1", DELAY % 5, "line", {"D": "invert5"}),
    ("invert1", "INVx2", None, "at:delay1", {"A": "qn:delay0"}),
    ("invert2", "INVx2", None, "at:delay2", {"A": "qn:delay1"}),
    ("invert3", "INVx2", None, "at:delay3", {"A": "qn:delay2"}),
    ("invert4", "INVx2", None, "at:delay4", {"A": "qn:delay3"}),
    ("invert5", "INVx2", None, "at:delay5", {"A": "qn:delay4"}),
    ("event", "XOR2x1", None, "between:delay4,delay5,pending", {"A": "qn:delay4", "B": "qn:delay5"}),
    ("hold", "NOR2x1", None, "at:pending", {"A": "qn:pending", "B": "role:count_read"}),
    ("pending_next", "AO22x1", None, "at:pending",
     {"A1": "event", "A2": "role:reset_n", "B1": "hold", "B2": "role:reset_n"}),
    ("merge", "AO22x1", None, "at:status_load",
     {"A1": "role:status_bit", "A2": "role:count_read_n", "B1": "role:status_bit", "B2": "qn:pending"}),
]
INPUTS = {"SDFHx1": ("D",), "INVx2": ("A",), "XOR2x1": ("A", "B"), "NOR2x1": ("A", "B"),
          "AO22x1": ("A1", "A2", "B1", "B2")}
OUTPUT = {"SDFHx1": "QN", "INVx2": "Y", "XOR2x1": "Y", "NOR2x1": "Y", "AO22x1": "Y"}


def read_def(path):
    """Instance origins in um, and the DEF's units."""
    text = open(path).read()
    units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    start = text.index("\nCOMPONENTS")
    end = text.index("END COMPONENTS", start)
    places = {}
    for match in re.finditer(r"- (\S+) (\S+)[^;]*?\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)", text[start:end]):
        places[match.group(1).replace("\\", "")] = (int(match.group(3)) / units, int(match.group(4)) / units)
    if not places:
        fail("%s: no placed components" % path)
    return places


def distance(a, b):
    return abs(a[0] - b[0]) + abs(a[1] - b[1])


class RenamedEvaluator(cones.Evaluator):
    """Spare flops read as the RTL registers that they take over."""

    def __init__(self, netlist, functions, leaves, rename):
        super().__init__(netlist, functions, leaves)
        self.rename = rename

    def leaf_key(self, net):
        driver = self.netlist.driver.get(net)
        if driver is not None and driver[0] in self.rename:
            return "cell %s %s" % (self.rename[driver[0]], driver[1])
        return super().leaf_key(net)


def compare(layout, after, library, functions, leaves, leaf_values, rename, new, layout_registers, after_registers):
    """Register pins and output ports of the layout that differ from the
    patched synthesis, with the spare flops read as their registers."""
    edited = RenamedEvaluator(layout, functions, leaves, rename)
    by_register = dict(layout_registers)
    for spare, register in rename.items():
        if spare not in layout.instances:
            fail("spare flop %s is not in the layout" % spare)
        by_register[register] = spare
    differing = []
    for key, name in sorted(after_registers.items()):
        if key not in by_register:
            differing.append("%s (not in the layout)" % key)
            continue
        master, pins = after.instances[name]
        layout_master, layout_pins = layout.instances[by_register[key]]
        for pin in sorted(pins):
            if pin.split("[")[0] in library[master]["outputs"] or pins[pin] is None:
                continue
            if layout_pins.get(pin) is None:
                differing.append("%s/%s (open)" % (key, pin))
            elif edited.evaluate(layout_pins[pin], leaf_values) != new.evaluate(pins[pin], leaf_values):
                differing.append("%s/%s" % (key, pin))
    for port in after.outputs:
        if port.startswith("scan_out"):
            continue
        if edited.evaluate(port, leaf_values) != new.evaluate(port, leaf_values):
            differing.append("port " + port)
    return differing

def compose(arguments):
    """The start's synthesized netlist with the cones of the new and changed
    registers of the patched synthesis copied in: what synthesis gives for
    the patch, on the start's structure. Its unchanged logic is the start's
    synthesis, gate for gate, so the equivalence of the ECO layout with it
    never has to relate two differently built multipliers."""
    library = cones.read_liberty(arguments.liberty)
    functions = {}
    for master, cell in library.items():
        for pin, expression in cell["outputs"].items():
            if expression is not None and not cell["sequential"]:
                functions[(master, pin)] = cones.compile_function(expression)
    base = cones.Netlist(arguments.layout, library)
    after = cones.Netlist(arguments.after, library)
    values = {}

    def leaf_values(key):
        if key not in values:
            values[key] = cones.leaf_value(key)
        return values[key]

    leaves = {}
    old = cones.Evaluator(base, functions, leaves)
    new = cones.Evaluator(after, functions, leaves)

    def registers(netlist):
        return {cones.register_key(name): name for name, (master, _) in netlist.instances.items()
                if library[master]["sequential"]}

    base_registers = registers(base)
    after_registers = registers(after)
    removed = sorted(set(base_registers) - set(after_registers))
    if removed:
        fail("the patch removes registers: " + ", ".join(removed[:5]))
    added = [after_registers[key] for key in sorted(set(after_registers) - set(base_registers))]
    changed = []
    for key, name in sorted(after_registers.items()):
        if key not in base_registers:
            continue
        master, pins = after.instances[name]
        base_master, base_pins = base.instances[base_registers[key]]
        for pin in sorted(pins):
            if pin.split("[")[0] in library[master]["outputs"] or pins[pin] is None:
                continue
            if old.evaluate(base_pins[pin], leaf_values) != new.evaluate(pins[pin], leaf_values):
                if pin != "D":
                    fail("%s pin %s changes; only D pins are patched" % (key, pin))
                changed.append(name)
    for port in after.outputs:
        if old.evaluate(port, leaf_values) != new.evaluate(port, leaf_values):
            fail("output port %s changes" % port)

    # Nets of the start by value and support, registers' own outputs first
    known = {}
    for net in sorted(base.driver, key=lambda name: (0 if base.driver[name][0] == "port"
                                                      or library[base.instances[base.driver[name][0]][0]]["sequential"]
                                                      else 1, name)):
        known.setdefault((old.evaluate(net, leaf_values), old.support[net]), net)

    added_set = set(added)
    made = {}
    cells = []

    def base_net_for(net):
        if net in made:
            return made[net]
        instance, pin = after.driver[net]
        if instance not in added_set:
            match = known.get((new.evaluate(net, leaf_values), new.support[net]))
            if match is not None:
                made[net] = match
                return match
            if instance == "port" or library[after.instances[instance][0]]["sequential"]:
                fail("leaf %s of the patched synthesis has no net in the start" % net)
        made[net] = "eco_%s" % net.strip("_")
        if instance in added_set:
            return made[net]
        master, pins = after.instances[instance]
        connections = {}
        for cell_pin, cell_net in pins.items():
            if cell_pin.split("[")[0] in library[master]["outputs"]:
                connections[cell_pin] = made[net] if cell_net == net else None
            elif cell_net is not None:
                connections[cell_pin] = base_net_for(cell_net)
        cells.append(("eco_%s" % instance.strip("_"), master, connections))
        return made[net]

    data = {name: base_net_for(after.instances[name][1]["D"]) for name in changed + added}
    for name in added:
        master, pins = after.instances[name]
        connections = {}
        for cell_pin, cell_net in pins.items():
            if cell_pin == "D":
                connections[cell_pin] = data[name]
            elif cell_pin.split("[")[0] in library[master]["outputs"]:
                connections[cell_pin] = base_net_for(cell_net)
            else:
                connections[cell_pin] = base_net_for(cell_net)
        cells.append((name, master, connections))

    # The start's text, with the changed D pins moved and the new logic
    # before endmodule
    text = open(arguments.layout).read()
    for name in changed:
        pattern = re.compile(r"(\\%s\s*\((?:[^;]*?))\.D\(([^()]*)\)" % re.escape(name))
        text, count = pattern.subn(lambda match: match.group(1) + ".D(%s)" % data[name], text, count=1)
        if count != 1:
            fail("no D pin of %s in %s" % (name, arguments.layout))
    new_nets = sorted({net for net in made.values() if net.startswith("eco_")})
    lines = ["  // Patch: new and changed register cones, copied from %s by scripts/spare_eco.py"
             % arguments.after]
    lines += ["  wire %s;" % net for net in new_nets]
    for name, master, connections in cells:
        pins = ",\n".join("    .%s(%s)" % (pin, net) for pin, net in sorted(connections.items()) if net is not None)
        lines.append("  %s \\%s  (\n%s\n  );" % (master, name, pins))
    position = text.rindex("endmodule")
    text = text[:position] + "\n".join(lines) + "\n" + text[position:]
    with open(arguments.compose, "w") as out:
        out.write(text)
    print("spare eco: reference netlist with %d registers changed, %d added and %d cells of logic copied in"
          % (len(changed), len(added), len(cells) - len(added)))
    return 0


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--after", required=True, help="synthesized netlist of the patched RTL")
    parser.add_argument("--layout", required=True, help="netlist of the routed layout")
    parser.add_argument("--def", dest="def_file", help="DEF of the routed layout")
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--reach", type=float, help="um, Manhattan, from a gate's place to its spare")
    parser.add_argument("--edits", help="Tcl file of reconnections for the layout stage")
    parser.add_argument("--check", help="edits of an ECO already made: compare the layout with the patched synthesis")
    parser.add_argument("--compose", help="write the start's synthesized netlist (--layout) with the patched "
                        "synthesis's new and changed register cones copied in, as the equivalence reference")
    arguments = parser.parse_args()
    if arguments.compose:
        return compose(arguments)
    if arguments.def_file is None:
        parser.error("--def is needed unless --compose is given")
    if arguments.check is None and (arguments.reach is None or arguments.edits is None):
        parser.error("--reach and --edits are needed unless --check is given")

    library = cones.read_liberty(arguments.liberty)
    functions = {}
    for master, cell in library.items():
        for pin, expression in cell["outputs"].items():
            if expression is not None and not cell["sequential"]:
                functions[(master, pin)] = cones.compile_function(expression)
    layout = cones.Netlist(arguments.layout, library)
    after = cones.Netlist(arguments.after, library)
    places = read_def(arguments.def_file)

    values = {}

    def leaf_values(key):
        if key not in values:
            values[key] = cones.leaf_value(key)
        return values[key]

    leaves = {}
    old = cones.Evaluator(layout, functions, leaves)
    new = cones.Evaluator(after, functions, leaves)

    def registers(netlist):
        return {cones.register_key(name): name for name, (master, _) in netlist.instances.items()
                if library[master]["sequential"]}

    layout_registers = registers(layout)
    after_registers = registers(after)

    def leaf(register):
        if register not in layout_registers:
            fail("register %s is not in the layout" % register)
        return leaf_values("cell %s QN" % register)

    if arguments.check:
        text = open(arguments.check).read()
        found = re.search(r"set spare_flops \{(.*?)\n\}", text, re.S)
        if found is None:
            fail("%s has no spare_flops list" % arguments.check)
        rename = {}
        for spare, register in re.findall(r"\{(\S+) \{?([^{}\s]+)\}?\}", found.group(1)):
            rename[spare] = register
        if len(rename) != sum(1 for entry in PLAN if entry[2]):
            fail("%s names %d spare flops, the plan has %d" % (arguments.check, len(rename),
                                                              sum(1 for entry in PLAN if entry[2])))
        differing = compare(layout, after, library, functions, leaves, leaf_values, rename, new,
                            layout_registers, after_registers)
        if differing:
            fail("%d register pins or ports differ from the patched synthesis, first %s"
                 % (len(differing), ", ".join(differing[:5])))
        print("spare eco: the layout equals the patched synthesis (%d registers, %d spare flops, %d patterns)"
              % (len(after_registers), len(rename), cones.WIDTH))
        return 0

    # Registers that the patch adds must be exactly the plan's flops
    added = sorted(key for key in after_registers if key not in layout_registers)
    planned = sorted(entry[2] for entry in PLAN if entry[2])
    if added != planned:
        fail("the patched RTL adds %s, the plan gives %s" % (", ".join(added), ", ".join(planned)))

    # Roles: existing nets by their function. A register keeps the RTL value
    # inverted on QN, as the synthesis maps every flop.
    sending = ~leaf("u_status.sending") & MASK
    beat = [~leaf("u_status.beat[%d]" % bit) & MASK for bit in range(2)]
    count_read = sending & beat[0] & ~beat[1] & MASK
    status_register = layout_registers.get("u_status.status_data[7]")
    if status_register is None:
        fail("no register u_status.status_data[7]")
    status_bit = layout.instances[status_register][1]["QN"]
    role_values = {
        "active_set": new.evaluate(after.instances[after_registers[DELAY % 0]][1]["D"], leaf_values),
        "count_read": count_read,
        "count_read_n": ~count_read & MASK,
        "reset_n": leaf("u_reset.rst_logic"),
    }
    by_value = {}
    for net in layout.driver:
        driver = layout.driver[net][0]
        if driver == "port" or driver.startswith("spare_"):
            continue
        value = old.evaluate(net, leaf_values)
        for role, wanted in role_values.items():
            if value == wanted:
                by_value.setdefault(role, []).append(net)
    for role in role_values:
        if role not in by_value:
            fail("no net of the layout carries %s" % role)

    # The status bit's load on the way to the output port
    target = layout.instances[layout_registers["u_tail.out_data[7]"]][1]["D"]

    def reaches(net, depth):
        if net == target:
            return True
        if depth == 0:
            return False
        for instance, pin in layout.loads.get(net, []):
            master, pins = layout.instances[instance]
            if library[master]["sequential"]:
                continue
            for output in library[master]["outputs"]:
                if pins.get(output) and reaches(pins[output], depth - 1):
                    return True
        return False

    status_loads = []
    for instance, pin in layout.loads.get(status_bit, []):
        master, pins = layout.instances[instance]
        if library[master]["sequential"]:
            continue
        if any(pins.get(output) and reaches(pins[output], 4) for output in library[master]["outputs"]):
            status_loads.append((instance, pin))
    if len(status_loads) != 1:
        fail("%d loads of %s lead to u_tail.out_data[7], the plan expects one" % (len(status_loads), status_bit))
    status_load = status_loads[0]

    # Free spares by kind
    free = {}
    for name, (master, pins) in layout.instances.items():
        match = re.match(r"spare_\d+_\d+_[a-z0-9]+_\d+$", name)
        if not match:
            continue
        kind = re.sub(r"_ASAP7_75t_\w+$", "", master)
        output = OUTPUT.get(kind) or next(iter(library[master]["outputs"]))
        if pins.get(output) is None:
            free.setdefault(kind, []).append(name)
    if not free:
        fail("the layout has no free spare cells")

    # Places that the plan's gates look from
    status_names = ["u_status.sending", "u_status.beat[0]", "u_status.beat[1]", "u_status.status_valid",
                    "u_status.status_data[7]"]
    status_points = [places[layout_registers[name]] for name in status_names]
    status_centre = (sum(p[0] for p in status_points) / len(status_points),
                     sum(p[1] for p in status_points) / len(status_points))
    tail_point = places[layout_registers["u_tail.active_set"]]
    anchors = {"status": status_centre, "status_load": places[status_load[0]]}

    def along(point):
        """Position along the line from the tail to the status unit (0 to 1
        between them), and the Manhattan distance from the line's point
        there."""
        dx, dy = status_centre[0] - tail_point[0], status_centre[1] - tail_point[1]
        t = ((point[0] - tail_point[0]) * dx + (point[1] - tail_point[1]) * dy) / (dx * dx + dy * dy)
        return t, distance(point, (tail_point[0] + t * dx, tail_point[1] + t * dy))

    chosen = {}
    rows = []
    for name, kind, register, where, _ in PLAN:
        if where == "line":
            # The next free flop along the line, within half the reach of it,
            # from a reach before the tail's end to a reach past the status unit
            length = distance(tail_point, status_centre)
            on_line = sorted((along(places[spare])[0], spare) for spare in free.get(kind, [])
                             if along(places[spare])[1] <= arguments.reach / 2
                             and -arguments.reach / length <= along(places[spare])[0] <= 1 + arguments.reach / length)
            if rows and rows[-1][0].startswith("delay"):
                on_line = [(t, spare) for t, spare in on_line if t >= along(places[chosen[rows[-1][0]]])[0]]
            if not on_line:
                fail("no free %s is left within %.1f um of the line from the tail to the status unit for %s"
                     % (kind, arguments.reach / 2, name))
            spare = on_line[0][1]
            gap = along(places[spare])[1]
            free[kind].remove(spare)
            chosen[name] = spare
            rows.append((name, kind, register or "", spare, places[spare], gap))
            continue
        if where.startswith("at:"):
            point = places[chosen[where[3:]]] if where[3:] in chosen else anchors[where[3:]]
        elif where.startswith("between:"):
            points = [places[chosen[other]] for other in where[8:].split(",")]
            point = (sum(p[0] for p in points) / len(points), sum(p[1] for p in points) / len(points))
        else:
            point = anchors[where]
        candidates = sorted(free.get(kind, []), key=lambda spare: (distance(places[spare], point), spare))
        if not candidates:
            fail("no free %s is left for %s" % (kind, name))
        spare = candidates[0]
        gap = distance(places[spare], point)
        if gap > arguments.reach:
            fail("the nearest free %s for %s is %s, %.1f um from (%.1f, %.1f), beyond the reach of %.1f um"
                 % (kind, name, spare, gap, point[0], point[1], arguments.reach))
        free[kind].remove(spare)
        chosen[name] = spare
        rows.append((name, kind, register or "", spare, places[spare], gap))

    # Connections. New nets are named after the plan's gates.
    connections = []
    new_nets = []
    output_net = {}
    for name, kind, _, _, _ in PLAN:
        output_net[name] = "eco_applied_" + name
        new_nets.append(output_net[name])

    def nearest(role, point):
        if role == "status_bit":
            return status_bit
        nets = by_value[role]

        # The net with a pin nearest the new load, so that its branch is short
        def gap(net):
            pins = [layout.driver[net]] + layout.loads.get(net, [])
            return min(distance(places[instance], point) for instance, _ in pins if instance in places)
        return min(nets, key=lambda net: (gap(net), net))

    for name, kind, _, _, pins in PLAN:
        spare = chosen[name]
        connections.append((spare, OUTPUT[kind], output_net[name]))
        for pin in INPUTS[kind]:
            source = pins[pin]
            if source.startswith("role:"):
                net = nearest(source[5:], places[spare])
            elif source.startswith("qn:"):
                net = output_net[source[3:]]
            else:
                net = output_net[source]
            connections.append((spare, pin, net))
    connections.append((status_load[0], status_load[1], output_net["merge"]))

    # The reconnected netlist
    for instance, pin, net in connections:
        master, pins = layout.instances[instance]
        previous = pins.get(pin)
        if previous is not None:
            if pin in library[master]["outputs"]:
                layout.driver.pop(previous, None)
            else:
                layout.loads[previous] = [load for load in layout.loads.get(previous, []) if load != (instance, pin)]
        pins[pin] = net
        if pin in library[master]["outputs"]:
            layout.driver[net] = (instance, pin)
        else:
            layout.loads.setdefault(net, []).append((instance, pin))
    rename = {chosen[name]: register for name, _, register, _, _ in PLAN if register}
    differing = compare(layout, after, library, functions, leaves, leaf_values, rename, new,
                        layout_registers, after_registers)

    # Record of the choices
    print("%-13s %-7s %-28s %-20s %15s %9s" % ("gate", "kind", "register", "spare", "at (um)", "gap (um)"))
    for name, kind, register, spare, place, gap in rows:
        print("%-13s %-7s %-28s %-20s %7.1f %7.1f %9.1f" % (name, kind, register, spare, place[0], place[1], gap))
    print("%-28s %6s  %s" % ("net", "um", "pins"))
    changed_nets = sorted({net for _, _, net in connections})
    for net in changed_nets:
        pins = [layout.driver[net]] + layout.loads.get(net, [])
        points = [places[instance] for instance, _ in pins if instance in places]
        length = (max(p[0] for p in points) - min(p[0] for p in points)
                  + max(p[1] for p in points) - min(p[1] for p in points))
        print("%-28s %6.1f  %s" % (net, length, " ".join("%s/%s" % pin for pin in pins)))
    if differing:
        fail("%d register pins or ports differ from the patched synthesis, first %s"
             % (len(differing), ", ".join(differing[:5])))

    with open(arguments.edits, "w") as out:
        out.write("# Generated by scripts/spare_eco.py from %s and %s; do not edit.\n"
                  % (arguments.layout, arguments.after))
        out.write("set spare_nets {%s}\n" % " ".join(new_nets))
        out.write("set spare_connections {\n")
        for instance, pin, net in connections:
            out.write("  {%s %s %s}\n" % (cones.tcl_word(instance), pin, cones.tcl_word(net)))
        out.write("}\n")
        out.write("set spare_flops {\n")
        for name, kind, register, _, _ in PLAN:
            if register:
                out.write("  {%s %s}\n" % (chosen[name], cones.tcl_word(register)))
        out.write("}\n")
    left = sum(len(names) for names in free.values())
    print("spare eco: %d spares used, %d left; %d connections on %d nets; %d registers equal the patched synthesis "
          "on %d patterns" % (len(chosen), left, len(connections), len(changed_nets), len(after_registers),
                              cones.WIDTH))
    return 0


if __name__ == "__main__":
    sys.exit(main())

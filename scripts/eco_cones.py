#!/usr/bin/env python3
"""Finds the registers that a functional change touches and the logic that
the routed layout lacks for them, from the routed netlist and the netlist
synthesized from the changed RTL, and writes the edits for the layout's ECO
stage."""

import argparse
import gzip
import hashlib
import random
import re
import sys

# Random patterns: a block at each of three densities of ones, so that wide
# AND and OR terms are exercised too.
BLOCK = 8192
DENSITIES = (0.5, 0.125, 0.875)
WIDTH = BLOCK * len(DENSITIES)
MASK = (1 << WIDTH) - 1


def fail(message):
    print("eco cones: FAIL " + message)
    sys.exit(1)


# Liberty

def read_liberty(paths):
    """cell -> dict(inputs, outputs {pin: function or None}, sequential)."""
    cells = {}
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as handle:
            text = handle.read()
        for match in re.finditer(r"\n\s*cell\s*\(\s*\"?([\w]+)\"?\s*\)\s*\{", text):
            name = match.group(1)
            body = block_at(text, match.end() - 1)
            cell = dict(inputs=set(), outputs={}, sequential=False)
            if re.search(r"\n\s*(ff|latch|ff_bank|statetable)\s*\(", body) or "clock_gating_integrated_cell" in body:
                cell["sequential"] = True
            for pin in re.finditer(r"\n\s*pin\s*\(\s*\"?([\w\[\]]+)\"?\s*\)\s*\{", body):
                pin_body = block_at(body, pin.end() - 1)
                direction = re.search(r"direction\s*:\s*(\w+)", pin_body)
                function = re.search(r"\n\s*function\s*:\s*\"([^\"]*)\"", pin_body)
                if direction is None:
                    continue
                if direction.group(1) == "output":
                    cell["outputs"][pin.group(1)] = function.group(1) if function else None
                else:
                    cell["inputs"].add(pin.group(1))
            for bus in re.finditer(r"\n\s*bus\s*\(\s*\"?(\w+)\"?\s*\)\s*\{", body):
                bus_body = block_at(body, bus.end() - 1)
                direction = re.search(r"direction\s*:\s*(\w+)", bus_body)
                if direction and direction.group(1) == "output":
                    cell["outputs"][bus.group(1)] = None
                    cell["sequential"] = True
                elif direction:
                    cell["inputs"].add(bus.group(1))
            cells[name] = cell
    return cells


def block_at(text, start):
    depth = 0
    for index in range(start, len(text)):
        if text[index] == "{":
            depth += 1
        elif text[index] == "}":
            depth -= 1
            if depth == 0:
                return text[start:index + 1]
    fail("unbalanced braces in a Liberty file")


def compile_function(expression):
    """A Liberty function as Python over integers of WIDTH bits."""
    tokens = re.findall(r"[A-Za-z_][\w\[\]]*|[!()*+^&|']|[01]", expression)
    position = 0

    def peek():
        return tokens[position] if position < len(tokens) else None

    def take():
        nonlocal position
        position += 1
        return tokens[position - 1]

    def primary():
        token = take()
        if token == "!":
            return "(MASK ^ %s)" % primary()
        if token == "(":
            value = disjunction()
            if take() != ")":
                fail("unparsed Liberty function " + expression)
            result = value
        elif token == "0":
            result = "0"
        elif token == "1":
            result = "MASK"
        elif re.match(r"[A-Za-z_]", token):
            result = "v[%r]" % token
        else:
            fail("unparsed Liberty function " + expression)
        while peek() == "'":
            take()
            result = "(MASK ^ %s)" % result
        return result

    def conjunction():
        value = primary()
        while peek() in ("*", "&") or (peek() is not None and peek() not in ("+", "|", "^", ")")):
            if peek() in ("*", "&"):
                take()
            value = "(%s & %s)" % (value, primary())
        return value

    def exclusive():
        value = conjunction()
        while peek() == "^":
            take()
            value = "(%s ^ %s)" % (value, conjunction())
        return value

    def disjunction():
        value = exclusive()
        while peek() in ("+", "|"):
            take()
            value = "(%s | %s)" % (value, exclusive())
        return value

    code = disjunction()
    if position != len(tokens):
        fail("unparsed Liberty function " + expression)
    return eval("lambda v: " + code, {"MASK": MASK})


# Netlists

class Netlist:
    def __init__(self, path, library):
        self.path = path
        self.library = library
        self.instances = {}
        self.driver = {}
        self.loads = {}
        self.inputs = []
        self.outputs = []
        with open(path) as handle:
            text = handle.read()
        text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
        text = re.sub(r"//[^\n]*", " ", text)
        module = re.search(r"\bmodule\b.*?;(.*)\bendmodule\b", text, re.S)
        if module is None:
            fail(path + ": no module")
        for statement in split_statements(module.group(1)):
            self.statement(statement)
        for net in self.inputs:
            self.driver[net] = ("port", net)

    def statement(self, statement):
        head = statement.split(None, 1)
        if not head:
            return
        keyword = head[0]
        if keyword in ("wire", "supply0", "supply1"):
            return
        if keyword in ("input", "output"):
            for net in declared_bits(statement):
                (self.inputs if keyword == "input" else self.outputs).append(net)
            return
        if keyword == "assign":
            fail(self.path + ": assign statements are not handled: " + statement[:80])
        match = re.match(r"\s*([\w]+)\s+(\\\S+|[\w\[\]\.$]+)\s*\((.*)\)\s*$", statement, re.S)
        if match is None:
            fail(self.path + ": unparsed statement: " + statement[:80])
        master, name, body = match.group(1), unescape(match.group(2)), match.group(3)
        if master not in self.library:
            fail(self.path + ": cell %s of %s is in no Liberty file" % (master, name))
        cell = self.library[master]
        pins = {}
        for pin, connection in re.findall(r"\.(\w+)\s*\(\s*((?:\{[^}]*\})|[^()]*?)\s*\)", body):
            nets = connection_bits(connection)
            if len(nets) == 1:
                pins[pin] = nets[0]
            else:
                for index, net in enumerate(reversed(nets)):
                    pins["%s[%d]" % (pin, index)] = net
        self.instances[name] = (master, pins)
        for pin, net in pins.items():
            if net is None:
                continue
            base = pin.split("[")[0]
            if base in cell["outputs"]:
                self.driver[net] = (name, pin)
            else:
                self.loads.setdefault(net, []).append((name, pin))


def split_statements(body):
    statements = []
    current = []
    escaped = False
    for character in body:
        if escaped:
            current.append(character)
            if character.isspace():
                escaped = False
            continue
        if character == "\\":
            escaped = True
        if character == ";":
            statements.append("".join(current).strip())
            current = []
        else:
            current.append(character)
    return statements


def unescape(name):
    return name[1:] if name.startswith("\\") else name


def declared_bits(statement):
    match = re.match(r"\s*\w+\s*(?:\[(\d+):(\d+)\])?\s*(.*)$", statement, re.S)
    names = [unescape(name.strip()) for name in match.group(3).split(",")]
    if match.group(1) is None:
        return names
    high, low = int(match.group(1)), int(match.group(2))
    step = -1 if high >= low else 1
    return ["%s[%d]" % (name, bit) for name in names for bit in range(high, low + step, step)]


def connection_bits(connection):
    connection = connection.strip()
    if not connection:
        return [None]
    if connection.startswith("{"):
        parts = [part.strip() for part in re.split(r",(?![^\[]*\])", connection[1:-1])]
        return [constant_or_name(part) for part in parts]
    return [constant_or_name(connection)]


def constant_or_name(text):
    match = re.match(r"(\d+)'b([01]+)$", text)
    if match:
        return "1'b" + match.group(2)[-1]
    return unescape(text.strip())


# Simulation

def leaf_value(key):
    seed = int.from_bytes(hashlib.sha256(key.encode()).digest()[:8], "little")
    generator = random.Random(seed)
    value = 0
    for block, density in enumerate(DENSITIES):
        bits = generator.getrandbits(BLOCK)
        if density < 0.5:
            bits &= generator.getrandbits(BLOCK) & generator.getrandbits(BLOCK)
        elif density > 0.5:
            bits |= generator.getrandbits(BLOCK) | generator.getrandbits(BLOCK)
        value |= bits << (block * BLOCK)
    return value


def register_key(name):
    """Registers pair by their RTL name: synthesis appends the flop kind."""
    return name.split("$")[0]


class Evaluator:
    """Values and supports of every net, with registers, macros, clock gates,
    ties and ports as leaves."""

    def __init__(self, netlist, functions, leaves):
        self.netlist = netlist
        self.functions = functions
        self.value = {"1'b0": 0, "1'b1": MASK}
        self.support = {"1'b0": 0, "1'b1": 0}
        self.leaves = leaves

    def leaf_index(self, key):
        if key not in self.leaves:
            self.leaves[key] = len(self.leaves)
        return self.leaves[key]

    def leaf_key(self, net):
        driver = self.netlist.driver.get(net)
        if driver is None:
            return None
        instance, pin = driver
        if instance == "port":
            return "port " + pin
        master, _ = self.netlist.instances[instance]
        cell = self.netlist.library[master]
        if cell["sequential"] or cell["outputs"].get(pin.split("[")[0]) is None:
            return "cell %s %s" % (register_key(instance), pin)
        return None

    def evaluate(self, net, leaf_values):
        stack = [net]
        while stack:
            current = stack[-1]
            if current in self.value:
                stack.pop()
                continue
            driver = self.netlist.driver.get(current)
            if driver is None:
                fail("%s: net %s has no driver" % (self.netlist.path, current))
            key = self.leaf_key(current)
            if key is not None:
                self.value[current] = leaf_values(key)
                self.support[current] = 1 << self.leaf_index(key)
                stack.pop()
                continue
            instance, pin = driver
            master, pins = self.netlist.instances[instance]
            missing = [pins[name] for name in self.netlist.library[master]["inputs"]
                       if pins.get(name) is not None and pins[name] not in self.value]
            if missing:
                if len(stack) > 200000:
                    fail("combinational loop near " + current)
                stack.extend(missing)
                continue
            values = {name: self.value[pins[name]] for name in self.netlist.library[master]["inputs"]
                      if pins.get(name) is not None}
            support = 0
            for name in values:
                support |= self.support[pins[name]]
            function = self.functions[(master, pin)]
            self.value[current] = function(values) & MASK
            self.support[current] = support
            stack.pop()
        return self.value[net]


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--after", required=True, help="synthesized netlist of the changed RTL")
    parser.add_argument("--layout", required=True, help="netlist of the routed layout")
    parser.add_argument("--scan-outputs", default="scan_out", help="output ports that only the layout drives")
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--edits", help="Tcl file of edits for the layout")
    parser.add_argument("--expect-none", action="store_true",
                        help="fail unless the layout already has the changed logic")
    parser.add_argument("--prefix", default="eco_", help="prefix of new cell and net names")
    arguments = parser.parse_args()

    library = read_liberty(arguments.liberty)
    functions = {}
    for master, cell in library.items():
        for pin, expression in cell["outputs"].items():
            if expression is not None and not cell["sequential"]:
                functions[(master, pin)] = compile_function(expression)

    # The layout's own netlist is compared, not the frozen synthesis: repair
    # moved loads between nets, so a net's name there need not carry the
    # function it had in synthesis.
    before = Netlist(arguments.layout, library)
    after = Netlist(arguments.after, library)
    values = {}

    def leaf_values(key):
        if key not in values:
            values[key] = leaf_value(key)
        return values[key]

    leaves = {}
    old = Evaluator(before, functions, leaves)
    new = Evaluator(after, functions, leaves)

    def registers(netlist):
        found = {}
        for name, (master, pins) in netlist.instances.items():
            cell = library[master]
            if cell["sequential"]:
                found[register_key(name)] = name
        return found

    old_registers = registers(before)
    new_registers = registers(after)
    removed = sorted(set(old_registers) - set(new_registers))
    if removed:
        fail("the change removes registers, which this stage does not handle: " + ", ".join(removed[:5]))

    # Registers, macros and gates whose inputs change
    changed = []
    added = []
    for key, name in sorted(new_registers.items()):
        master, pins = after.instances[name]
        if key not in old_registers:
            added.append(name)
            continue
        old_master, old_pins = before.instances[old_registers[key]]
        for pin in sorted(pins):
            if pin.split("[")[0] in library[master]["outputs"]:
                continue
            if pin not in old_pins:
                fail("%s gained pin %s" % (key, pin))
            if pins[pin] is None or old_pins[pin] is None:
                if pins[pin] != old_pins[pin]:
                    fail("%s pin %s is connected on one side only" % (key, pin))
                continue
            if old.evaluate(old_pins[pin], leaf_values) != new.evaluate(pins[pin], leaf_values):
                if pin != "D":
                    fail("%s pin %s changes; only D pins of registers are patched" % (key, pin))
                changed.append(name)
    for port in after.outputs:
        if port.split("[")[0] == arguments.scan_outputs:
            continue
        if old.evaluate(port, leaf_values) != new.evaluate(port, leaf_values):
            fail("output port %s changes" % port)
    for name in added:
        master, _ = after.instances[name]
        if not re.match(r"DFFHQNx\d_ASAP7_75t_", master):
            fail("added cell %s is a %s; only flops can be added" % (name, master))

    # Nets of the layout by value and support. Where several nets carry one
    # function, a register's or gate's own output is taken before a buffer's,
    # so that new loads stay off the hold buffers of the scan chains.
    def rank(net):
        instance, pin = before.driver[net]
        if instance == "port":
            return 0
        master = before.instances[instance][0]
        if library[master]["sequential"]:
            return 0
        return 2 if re.match(r"(BUF|HB)", master) else 1

    known = {}
    for net in sorted(before.driver, key=lambda name: (rank(name), name)):
        value = old.evaluate(net, leaf_values)
        known.setdefault((value, old.support[net]), net)

    # Cones to build, from the D pins down to nets that the layout has
    added_set = set(added)
    made_nets = {}
    cells = []
    roots = [(name, after.instances[name][1]["D"]) for name in changed + added]

    def layout_net_for(net):
        if net in made_nets:
            return made_nets[net]
        driver = after.driver.get(net)
        if driver is None:
            fail("net %s of the changed netlist has no driver" % net)
        instance, pin = driver
        if instance in added_set:
            made_nets[net] = arguments.prefix + "net_%d" % len(made_nets)
            return made_nets[net]
        value = new.evaluate(net, leaf_values)
        match = known.get((value, new.support[net]))
        if match is not None:
            made_nets[net] = match
            return match
        if instance == "port" or library[after.instances[instance][0]]["sequential"]:
            fail("leaf %s of the changed netlist has no net in the layout" % net)
        made_nets[net] = arguments.prefix + "net_%d" % len(made_nets)
        master, pins = after.instances[instance]
        connections = {}
        for cell_pin, cell_net in pins.items():
            if cell_pin.split("[")[0] in library[master]["outputs"]:
                connections[cell_pin] = made_nets[net] if cell_net == net else None
            elif cell_net is not None:
                connections[cell_pin] = layout_net_for(cell_net)
        cells.append((arguments.prefix + "cell_%d" % len(cells), master, connections))
        return made_nets[net]

    patched = []
    for name, net in roots:
        patched.append((name, layout_net_for(net)))
    added_registers = []
    for name in added:
        master, pins = after.instances[name]
        clock = after.driver.get(pins["CLK"])
        if clock is None or clock[0] == "port":
            gate = ""
        else:
            gate = clock[0]
        output = made_nets.get(pins["QN"])
        added_registers.append((name, master, gate, dict(patched)[name], output))

    if arguments.expect_none:
        if changed or added or cells:
            fail("the layout lacks the changed logic: %d registers changed, %d added, %d cells to add"
                 % (len(changed), len(added), len(cells)))
        print("eco cones: the layout has the changed logic (%d registers compared by %d patterns)"
              % (len(new_registers), WIDTH))
        return
    if arguments.edits is None:
        fail("no --edits file named")

    # Edits
    with open(arguments.edits, "w") as out:
        out.write("# Generated by scripts/eco_cones.py from %s and %s; do not edit.\n"
                  % (arguments.layout, arguments.after))
        new_nets = sorted({net for net in made_nets.values() if net.startswith(arguments.prefix)},
                          key=lambda text: int(text.rsplit("_", 1)[1]))
        out.write("set eco_nets {%s}\n" % " ".join(new_nets))
        out.write("set eco_cells {\n")
        for name, master, connections in cells:
            pins = " ".join("{%s %s}" % (pin, "{}" if net is None else tcl_word(net))
                            for pin, net in sorted(connections.items()))
            out.write("  {%s %s {%s}}\n" % (name, master, pins))
        out.write("}\n")
        out.write("set eco_changed {\n")
        for name, net in patched:
            if name in changed:
                out.write("  {%s %s}\n" % (tcl_word(name), tcl_word(net)))
        out.write("}\n")
        out.write("set eco_registers {\n")
        for name, master, gate, data, output in added_registers:
            out.write("  {%s %s %s %s %s}\n" % (tcl_word(name), master, tcl_word(gate) or "{}",
                                                tcl_word(data), tcl_word(output) if output else "{}"))
        out.write("}\n")
    print("eco cones: %d registers changed, %d added, %d cells of logic to add, %d nets reused"
          % (len(changed), len(added), len(cells),
             sum(1 for net in made_nets.values() if not net.startswith(arguments.prefix))))
    for name in changed:
        print("changed " + name)
    for name in added:
        print("added " + name)


def tcl_word(text):
    return "{%s}" % text if re.search(r"[\s\[\]$\\;\"{}]", text) else text


if __name__ == "__main__":
    main()

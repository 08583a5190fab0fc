#!/usr/bin/env python3
# ----------------------------------------------------------------------
# eco_plan.py
# Metal-only change plan from two synthesized netlists
# ----------------------------------------------------------------------

import argparse
import hashlib
import heapq
import itertools
import random
import re
import sys
from collections import defaultdict

import liberty

# spare gates stand in for these kinds, as small trees of spare kinds;
# each step is (kind, {pin: source}), a source being an input pin of the
# replaced gate or the output of an earlier step (an integer)
TEMPLATES = {
    "and2":   [("nand2", {"A": "A", "B": "B"}), ("inv", {"A": 0})],
    "or2":    [("nor2", {"A": "A", "B": "B"}), ("inv", {"A": 0})],
    "xnor2":  [("xor2", {"A": "A", "B": "B"}), ("inv", {"A": 0})],
    "nand2b": [("inv", {"A": "A_N"}), ("nand2", {"A": 0, "B": "B"})],
    "nor2b":  [("inv", {"A": "B_N"}), ("nor2", {"A": "A", "B": 0})],
    "a21o":   [("a21oi", {"A1": "A1", "A2": "A2", "B1": "B1"}), ("inv", {"A": 0})],
    "nand3":  [("nand2", {"A": "A", "B": "B"}), ("inv", {"A": 0}), ("nand2", {"A": 1, "B": "C"})],
    "nor3":   [("nor2", {"A": "A", "B": "B"}), ("inv", {"A": 0}), ("nor2", {"A": 1, "B": "C"})],
    "and3":   [("nand2", {"A": "A", "B": "B"}), ("inv", {"A": "C"}), ("nor2", {"A": 0, "B": 1})],
    "or3":    [("nor2", {"A": "A", "B": "B"}), ("inv", {"A": "C"}), ("nand2", {"A": 0, "B": 1})],
    "a22oi":  [("nand2", {"A": "B1", "B": "B2"}), ("inv", {"A": 0}),
               ("a21oi", {"A1": "A1", "A2": "A2", "B1": 1})],
}

OUTPUT_OF = {"nand2": "Y", "nor2": "Y", "inv": "Y", "a21oi": "Y", "o21ai": "Y", "xor2": "X", "mux2": "X"}

# the cells' Liberty fanout limit, which a new load must not break
MAX_FANOUT = 8

NO_LOGIC = re.compile(r"^sg13g2_(fill|decap|antennanp)")
SYNTHETIC = re.compile(r"^_\d+_")


class Refusal(Exception):
    pass


# ----------------------------------------------------------------------
# Cells
# ----------------------------------------------------------------------

def kind_of(master):
    return re.sub(r"_\d+$", "", master.replace("sg13g2_", ""))


def evaluate(expression, values):
    text = expression.replace("!", " not ").replace("*", " and ").replace("+", " or ").replace("^", " != ")
    return bool(eval(text, {}, dict(values)))


class Cell:
    def __init__(self, name, inputs, outputs, role, table=None):
        self.name = name
        self.inputs = inputs
        self.outputs = outputs
        self.role = role
        self.kind = kind_of(name)
        self.groups = []
        if table is not None:
            self.groups = symmetric_groups(inputs, table)


def symmetric_groups(inputs, table):
    """Input pins that can be swapped pairwise without changing the function."""
    parent = {pin: pin for pin in inputs}

    def root(pin):
        while parent[pin] != pin:
            pin = parent[pin]
        return pin

    for first, second in itertools.combinations(range(len(inputs)), 2):
        swapped = True
        for row, value in table.items():
            other = list(row)
            other[first], other[second] = other[second], other[first]
            if table[tuple(other)] != value:
                swapped = False
                break
        if swapped:
            parent[root(inputs[second])] = root(inputs[first])
    groups = defaultdict(list)
    for pin in inputs:
        groups[root(pin)].append(pin)
    return [group for group in groups.values() if len(group) > 1]


def read_cells(cell_library, macro_libraries):
    cells = {}
    library = liberty.read(cell_library)
    for name, group in liberty.cells(library).items():
        pins = liberty.pins(group)
        inputs = [pin for pin, body in pins.items() if body.attributes.get("direction") == "input"]
        outputs = [pin for pin, body in pins.items() if body.attributes.get("direction") == "output"]
        kinds = {child.kind for child in group.groups}
        if NO_LOGIC.match(name) or not outputs:
            role = "none"
        elif kinds & {"ff", "latch", "statetable"}:
            role = "state"
        elif name.startswith("sg13g2_tie"):
            role = "tie"
        else:
            role = "gate"
        table = None
        if role == "gate":
            if len(outputs) != 1:
                role = "state"
            else:
                function = pins[outputs[0]].attributes.get("function")
                if function is None:
                    role = "state"
                else:
                    table = {}
                    for row in itertools.product((0, 1), repeat=len(inputs)):
                        table[row] = evaluate(function, zip(inputs, row))
                    if inputs == ["A"] and table[(0,)] == 0 and table[(1,)] == 1:
                        role = "buffer"
                    elif inputs == ["A"] and table[(0,)] == 1 and table[(1,)] == 0:
                        role = "inverter"
        cell = Cell(name, inputs, outputs, role, table)
        if table is not None:
            cell.function = function
        if role == "tie":
            cell.value = 1 if pins[outputs[0]].attributes.get("function") == "1" else 0
        cells[name] = cell

    # macros: bus pins by direction
    for path in macro_libraries:
        with open(path) as handle:
            text = handle.read()
        for match in re.finditer(r"\bcell\s*\(\s*\"?(\w+)\"?\s*\)", text):
            name = match.group(1)
            body = text[match.end():]
            inputs, outputs = [], []
            for pin in re.finditer(r"\b(bus|pin)\s*\(\s*\"?(\w+)\"?\s*\)\s*\{[^{}]*?direction\s*:\s*(\w+)", body):
                (inputs if pin.group(3) == "input" else outputs).append(pin.group(2))
            cells[name] = Cell(name, inputs, outputs, "macro")
    return cells


# ----------------------------------------------------------------------
# Netlists
# ----------------------------------------------------------------------

TOKEN = re.compile(r"\s*(?:(//[^\n]*|/\*.*?\*/)|(\\\S+)|([A-Za-z_][\w$]*)|(\d+'[bBhHdD][0-9a-fA-FxXzZ_]+|\d+)|(.))", re.S)


def tokens(text):
    for match in TOKEN.finditer(text):
        comment, escaped, word, number, other = match.groups()
        if comment:
            continue
        if escaped is not None:
            yield escaped[1:]
        elif word is not None:
            yield word
        elif number is not None:
            yield number
        elif other is not None and not other.isspace():
            yield other


class Netlist:
    def __init__(self, path, cells):
        self.path = path
        self.instances = {}
        self.ports = {}
        self.drivers = {}
        self.loads = defaultdict(list)
        self.read(path, cells)

    def read(self, path, cells):
        with open(path) as handle:
            stream = list(tokens(handle.read()))
        position = 0

        def expression(index):
            """One net or a concatenation, as a list of net names, MSB first."""
            if stream[index] == "{":
                names = []
                index += 1
                while stream[index] != "}":
                    if stream[index] == ",":
                        index += 1
                        continue
                    more, index = expression(index)
                    names += more
                return names, index + 1
            if stream[index] == ")":
                return [], index
            if re.match(r"\d+'", stream[index]):
                raise Refusal(f"{path}: constant {stream[index]} in a connection")
            name = stream[index]
            index += 1
            if index + 2 < len(stream) and stream[index] == "[" and stream[index + 2] == "]":
                name = f"{name}[{stream[index + 1]}]"
                index += 3
            return [name], index

        while position < len(stream) and stream[position] != "module":
            position += 1
        self.top = stream[position + 1]
        while stream[position] != ";":
            position += 1
        position += 1
        while stream[position] != "endmodule":
            word = stream[position]
            if word in ("input", "output", "inout", "wire"):
                end = stream.index(";", position)
                statement = stream[position + 1:end]
                bits = None
                if statement and statement[0] == "[":
                    high, low = int(statement[1]), int(statement[3])
                    bits = range(min(high, low), max(high, low) + 1)
                    statement = statement[5:]
                for name in statement:
                    if name == ",":
                        continue
                    if word != "wire":
                        for bit in ([f"{name}[{b}]" for b in bits] if bits is not None else [name]):
                            self.ports[bit] = word
                position = end + 1
                continue
            if word == "assign":
                raise Refusal(f"{path}: assign statements are not read")
            master, name = word, stream[position + 1]
            position += 2
            if stream[position] != "(":
                raise Refusal(f"{path}: unreadable statement at {master} {name}")
            position += 1
            pins = {}
            while stream[position] != ")":
                if stream[position] == ",":
                    position += 1
                    continue
                if stream[position] != ".":
                    raise Refusal(f"{path}: connection by order in {name}")
                pin = stream[position + 1]
                names, position = expression(position + 3)
                position += 1
                if len(names) == 1:
                    pins[pin] = names[0]
                elif len(names) > 1:
                    for bit, net in enumerate(reversed(names)):
                        pins[f"{pin}[{bit}]"] = net
            position += 2
            if master not in cells:
                raise Refusal(f"{path}: cell {master} of {name} has no Liberty view")
            self.instances[name] = (master, pins)

        for port, direction in self.ports.items():
            if direction == "input":
                self.drivers[port] = ("port", port)
            else:
                self.loads[port].append(("port", port))
        for name, (master, pins) in self.instances.items():
            cell = cells[master]
            for pin, net in pins.items():
                base = pin.split("[")[0]
                if base in cell.outputs:
                    if net in self.drivers:
                        raise Refusal(f"{self.path}: net {net} has several drivers")
                    self.drivers[net] = (name, pin)
                elif base in cell.inputs:
                    self.loads[net].append((name, pin))


    def write(self, path, cells):
        def name(net):
            if net in self.ports or re.fullmatch(r"[A-Za-z_][\w$]*", net):
                return net
            return f"\\{net} "

        buses = defaultdict(list)
        for port, direction in self.ports.items():
            match = re.fullmatch(r"(.*)\[(\d+)\]", port)
            if match:
                buses[(match.group(1), direction)].append(int(match.group(2)))
            else:
                buses[(port, direction)] = None
        nets = set()
        for master, pins in self.instances.values():
            nets.update(pins.values())
        lines = [f"module {self.top}({', '.join(dict.fromkeys(key[0] for key in buses))});"]
        for (port, direction), bits in buses.items():
            width = f" [{max(bits)}:{min(bits)}]" if bits else ""
            lines.append(f"  {direction}{width} {port};")
        for net in sorted(nets - set(self.ports)):
            lines.append(f"  wire {name(net)};")
        for instance, (master, pins) in self.instances.items():
            grouped = {}
            for pin, net in pins.items():
                match = re.fullmatch(r"(.*)\[(\d+)\]", pin)
                if match:
                    grouped.setdefault(match.group(1), {})[int(match.group(2))] = net
                else:
                    grouped[pin] = net
            connections = []
            for pin, net in grouped.items():
                if isinstance(net, dict):
                    bits = [name(net[bit]) for bit in sorted(net, reverse=True)]
                    connections.append(f".{pin}({{ {', '.join(bits)} }})")
                else:
                    connections.append(f".{pin}({name(net)})")
            lines.append(f"  {master} {name(instance)} ({', '.join(connections)});")
        lines.append("endmodule")
        with open(path, "w") as target:
            target.write("\n".join(lines) + "\n")


def register_name(instance):
    return instance.split("$")[0]


# ----------------------------------------------------------------------
# Simulation
# ----------------------------------------------------------------------

PATTERNS = 16384
MASK = (1 << PATTERNS) - 1


# patterns set from the witnesses of the equivalence check: {anchor: {bit: value}}
FORCED = defaultdict(dict)


def anchor_value(key):
    seed = int.from_bytes(hashlib.md5(repr(key).encode()).digest()[:8], "little")
    value = random.Random(seed).getrandbits(PATTERNS)
    for bit, level in FORCED.get(key, {}).items():
        value = value | (1 << bit) if level else value & ~(1 << bit)
    return value


def read_points(path, cells, netlist, required=True):
    """Differing points and witness patterns from the equivalence check.
    Each witness gives one pattern, one with each of its leaves flipped,
    and some with two leaves flipped, so that both values of the changed
    logic are seen near the difference."""
    points, witnesses = [], defaultdict(dict)
    by_register = {register_name(name): name for name, (master, _) in netlist.instances.items()
                   if cells[master].role in ("state", "macro")}

    def pin_key(text, output):
        # registers come as INSTANCE:PIN, macro pins as INSTANCE.PIN
        if ":" in text:
            instance, pin = text.rsplit(":", 1)
        elif "." in text and register_name(text.rsplit(".", 1)[0]) in by_register:
            instance, pin = text.rsplit(".", 1)
        else:
            return ("port", text)
        name = register_name(instance)
        if name not in by_register:
            raise Refusal(f"point {text} names no register or macro")
        cell = cells[netlist.instances[by_register[name]][0]]
        pins = cell.outputs if output else cell.inputs
        aliases = {"q": "Q", "data": "D", "d": "D"}
        pin = aliases.get(pin, pin)
        if pin.split("[")[0] not in pins:
            raise Refusal(f"point {text}: {cell.name} has no pin {pin}")
        return ("cell", name, pin) if output else (name, pin)

    with open(path) as source:
        for line in source:
            if line.startswith("#") or not line.strip():
                continue
            kind, point, leaf, value = line.rstrip("\n").split("\t")
            if kind == "point":
                if required:
                    points.append(pin_key(point, False))
            elif kind == "leaf":
                witnesses[point][pin_key(leaf, True)] = int(value)
            else:
                raise Refusal(f"{path}: unread line {line.strip()}")

    bit = max((max(bits) + 1 for bits in FORCED.values() if bits), default=0)
    chooser = random.Random(1)
    for support in witnesses.values():
        leaves = sorted(support, key=repr)
        variants = [()] + [(leaf,) for leaf in leaves] + list(itertools.combinations(leaves, 2))
        if len(leaves) <= 24:
            variants += list(itertools.combinations(leaves, 3))
        else:
            variants += [tuple(chooser.sample(leaves, 3)) for _ in range(2000)]
        for flipped in variants:
            if bit >= PATTERNS // 2:
                break
            for leaf in leaves:
                FORCED[leaf][bit] = support[leaf] ^ (leaf in flipped)
            bit += 1
    return points


def compiled(cell):
    if not hasattr(cell, "evaluate"):
        text = cell.function.replace("!", "~").replace("*", "&").replace("+", "|")
        cell.evaluate = eval(f"lambda {', '.join(cell.inputs)}: ({text}) & MASK", {"MASK": MASK})
    return cell.evaluate


def anchor_key(netlist, cells, net):
    """Name of a signal that both netlists share, or None for a gate."""
    driver = netlist.drivers.get(net)
    if driver is None:
        return ("undriven", net)
    if driver[0] == "port":
        return ("port", driver[1])
    cell = cells[netlist.instances[driver[0]][0]]
    if cell.role == "tie":
        return ("const", cell.value)
    if cell.role in ("state", "macro"):
        return ("cell", register_name(driver[0]), driver[1])
    return None


class Simulation:
    """Values of every net on PATTERNS random states of the registers,
    macro outputs and inputs, which both netlists share by name."""

    def __init__(self, netlist, cells):
        self.netlist = netlist
        self.cells = cells
        self.update()

    def order(self):
        gates = [name for name, (master, _) in self.netlist.instances.items()
                 if self.cells[master].role in ("gate", "buffer", "inverter")]
        rank = {}
        result = []
        for gate in gates:
            if gate in rank:
                continue
            stack = [(gate, False)]
            while stack:
                name, done = stack.pop()
                if done:
                    if name not in rank:
                        rank[name] = len(result)
                        result.append(name)
                    continue
                if name in rank:
                    continue
                stack.append((name, True))
                master, pins = self.netlist.instances[name]
                for pin in self.cells[master].inputs:
                    driver = self.netlist.drivers.get(pins.get(pin))
                    if driver and driver[0] != "port" and driver[0] not in rank \
                            and self.cells[self.netlist.instances[driver[0]][0]].role in ("gate", "buffer", "inverter"):
                        stack.append((driver[0], False))
        self.rank = rank
        return result

    def value(self, net):
        if net is None:
            return 0
        if net in self.values:
            return self.values[net]
        key = anchor_key(self.netlist, self.cells, net)
        if key is None:
            raise Refusal(f"net {net} of {self.netlist.path} is in a loop")
        value = (MASK if key[1] else 0) if key[0] == "const" else anchor_value(key)
        self.values[net] = value
        return value

    def evaluate(self, name, forced=None):
        master, pins = self.netlist.instances[name]
        cell = self.cells[master]
        arguments = []
        for pin in cell.inputs:
            if forced and pin in forced:
                arguments.append(forced[pin])
            else:
                arguments.append(self.value(pins.get(pin)))
        return compiled(cell)(*arguments)

    def update(self):
        self.values = {}
        for name in self.order():
            master, pins = self.netlist.instances[name]
            output = pins.get(self.cells[master].outputs[0])
            result = self.evaluate(name)
            if output is not None:
                self.values[output] = result

    def pin_value(self, pin):
        name, pin_name = pin
        if name == "port":
            return self.value(pin_name)
        return self.value(self.netlist.instances[name][1].get(pin_name))


# ----------------------------------------------------------------------
# Planning
# ----------------------------------------------------------------------

class Planner:
    """Finds, for each register, macro or output pin whose function differs,
    one pin of the base whose new source mends it: a constant, a base net, or
    a changed net built from spares. Failing that, the pin itself is fed a
    copy of the changed cone."""

    def __init__(self, base, changed, layout, cells, points=()):
        self.base = base
        self.changed = changed
        self.layout = layout
        self.cells = cells
        self.points = points
        self.edits = []
        self.new_gates = {}
        self.added = defaultdict(int)

    def roots(self, netlist):
        found = {}
        for name, (master, pins) in netlist.instances.items():
            cell = self.cells[master]
            if cell.role not in ("state", "macro"):
                continue
            for pin in pins:
                if pin.split("[")[0] in cell.inputs:
                    found[(register_name(name), pin)] = (name, pin)
        for port, direction in netlist.ports.items():
            if direction == "output":
                found[("port", port)] = ("port", port)
        return found

    def check_sets(self):
        def registers(netlist):
            return {register_name(name): self.cells[master] for name, (master, _) in netlist.instances.items()
                    if self.cells[master].role in ("state", "macro")}
        base, changed = registers(self.base), registers(self.changed)
        added = sorted(set(changed) - set(base))
        removed = sorted(set(base) - set(changed))
        if added or removed:
            raise Refusal("the register and macro names differ: "
                          f"{len(added)} added ({', '.join(added[:5])}), {len(removed)} removed ({', '.join(removed[:5])})")
        for name in base:
            if base[name].kind != changed[name].kind:
                raise Refusal(f"{name} is a {base[name].name} in the base and a {changed[name].name} now")
        if set(self.base.ports.items()) != set(self.changed.ports.items()):
            raise Refusal("the ports differ")

    def clock_pin(self, master, pin):
        cell = self.cells[master]
        base = pin.split("[")[0]
        if cell.role == "macro":
            return base.endswith("_CLK")
        if cell.kind.endswith("gcp"):
            return base == "CLK"
        return base in ("CLK", "RESET_B", "SET_B", "GATE", "GATE_N")

    def plan(self):
        self.check_sets()
        self.base_roots = self.roots(self.base)
        changed_roots = self.roots(self.changed)
        self.changed_simulation = Simulation(self.changed, self.cells)
        self.base_simulation = Simulation(self.base, self.cells)
        self.wanted = {key: self.changed_simulation.pin_value(pin) for key, pin in changed_roots.items()}
        self.changed_by_value = {}
        for net, value in self.changed_simulation.values.items():
            self.changed_by_value.setdefault(value, net)

        differing = self.differing()
        for key in self.points:
            if key not in differing:
                raise Refusal(f"{key[0]}/{key[1]} differs by the equivalence check, but not in simulation")
        for key in differing:
            pin = self.base_roots[key]
            if key[0] != "port" and self.clock_pin(self.base.instances[pin[0]][0], pin[1]):
                raise Refusal(f"clock or reset structure changed at {pin[0]}/{pin[1]}")
        self.first_differing = list(differing)

        while differing:
            key = differing[0]
            self.mend(key)
            self.base_simulation.update()
            left = self.differing()
            if key in left:
                raise Refusal(f"the edit for {key[0]}/{key[1]} did not mend it")
            differing = left
        return self.first_differing

    def differing(self):
        return sorted((key for key, value in self.wanted.items()
                       if self.base_simulation.pin_value(self.base_roots[key]) != value), key=repr)

    # ------------------------------------------------------------------
    # sources
    # ------------------------------------------------------------------

    def same_in_layout(self, gate):
        """Whether the layout's cell of this name is the synthesized one, with
        the same function at every pin. The layout's repairs keep names but
        may swap a gate or the polarity of its inputs."""
        layout_sim = getattr(self, "layout_sim", None)
        if layout_sim is None:
            return True
        master, pins = self.base.instances[gate]
        layout_master, layout_pins = self.layout.instances[gate]
        if layout_master != master:
            return False
        for pin in self.cells[master].inputs + self.cells[master].outputs:
            if self.base_orig_sim.value(pins.get(pin)) != layout_sim.value(layout_pins.get(pin)):
                return False
        return True

    def is_full(self, net):
        """Whether the net and each buffered copy of it in the layout already
        drive the cells' fanout limit."""
        if net not in self.layout.drivers:
            return False
        copies, index = [net], 0
        while index < len(copies):
            for load in self.layout.loads.get(copies[index], []):
                if load[0] != "port" and self.cells[self.layout.instances[load[0]][0]].role == "buffer":
                    output = self.layout.instances[load[0]][1].get("X")
                    if output and output not in copies and not output.startswith("clknet"):
                        copies.append(output)
            index += 1
        fewest = min(len([load for load in self.layout.loads.get(copy, [])
                          if load[0] == "port" or self.cells[self.layout.instances[load[0]][0]].role != "none"])
                     for copy in copies)
        return fewest + self.added[net] >= MAX_FANOUT

    def base_nets_by_value(self):
        found = {}
        # inputs that the base leaves unread are sources too
        for port, direction in sorted(self.base.ports.items()):
            if direction == "input":
                self.base_simulation.value(port)
        for net, value in self.base_simulation.values.items():
            driver = self.base.drivers.get(net)
            if driver is None:
                continue
            if driver[0] != "port":
                cell = self.cells[self.base.instances[driver[0]][0]]
                if cell.role in ("gate", "buffer", "inverter") and driver[0] not in self.layout.instances \
                        and not driver[0].startswith("eco_"):
                    continue
                if cell.role == "tie":
                    continue
                if self.is_full(net):
                    continue
            found.setdefault(value, net)
        return found

    def cost(self, net, memo, by_value, depth=0):
        """Spares needed to build a changed net from base signals, and
        the recipe: ('net', base net), ('const', v), ('not', base net) or
        ('gate', changed gate, [recipes])."""
        if net in memo:
            return memo[net]
        value = self.changed_simulation.value(net)
        key = anchor_key(self.changed, self.cells, net)
        if value == 0 or value == MASK:
            tie = ""
            driver = self.changed.drivers.get(net)
            if key is not None and key[0] == "const" and not SYNTHETIC.match(driver[0]):
                tie = driver[0]
            result = (0, ("const", 1 if value else 0, tie))
        elif value in by_value:
            result = (0, ("net", by_value[value]))
        elif value ^ MASK in by_value:
            result = (1, ("not", by_value[value ^ MASK]))
        elif key is not None or depth > 40:
            result = (None, None)
        else:
            driver = self.changed.drivers[net]
            master, pins = self.changed.instances[driver[0]]
            cell = self.cells[master]
            total, parts = self.spares_for(master), []
            if total is None:
                memo[net] = (None, None)
                return memo[net]
            for pin in cell.inputs:
                spent, recipe = self.cost(pins.get(pin), memo, by_value, depth + 1)
                if spent is None:
                    total = None
                    break
                total += spent
                parts.append((pin, recipe))
            result = (total, ("gate", driver[0], parts)) if total is not None else (None, None)
        memo[net] = result
        return result

    def spares_for(self, master):
        """Spare cells that make one gate of this cell, or None."""
        if not hasattr(self, "spare_cost"):
            self.spare_cost = {}
        if master not in self.spare_cost:
            kind = self.cells[master].kind
            if kind in OUTPUT_OF:
                count = 1
            elif single_spare({"master": master}, self.cells, {k: 1 for k in SINGLE_SPARE_KINDS},
                              defaultdict(int)) is not None:
                count = 1
            elif kind in TEMPLATES:
                count = len(TEMPLATES[kind])
            else:
                count = None
            self.spare_cost[master] = count
        return self.spare_cost[master]

    def in_fanin(self, net, gate):
        """Whether a base gate lies in the fan-in of a base net."""
        stack, seen = [net], set()
        while stack:
            net = stack.pop()
            if net in seen or net is None:
                continue
            seen.add(net)
            driver = self.base.drivers.get(net)
            if driver is None or driver[0] == "port":
                continue
            if driver[0] == gate:
                return True
            master, pins = self.base.instances[driver[0]]
            if self.cells[master].role in ("gate", "buffer", "inverter"):
                stack.extend(pins.get(pin) for pin in self.cells[master].inputs)
        return False

    def recipe_nets(self, recipe):
        if recipe[0] in ("net", "not"):
            return [recipe[1]]
        if recipe[0] in ("gate", "cell"):
            return [net for _, part in recipe[2] for net in self.recipe_nets(part)]
        return []

    def one_spare(self, key, root, target):
        """One spare cell fed from nets of the base (the root's own cone,
        the inputs that the changed cone reads, earlier new gates) whose
        output gives the root its changed value, as a recipe, or None."""
        nets = []
        root_net = self.base.instances[root[0]][1].get(root[1]) if root[0] != "port" else root[1]
        front, seen = [root_net], set()
        for level in range(4):
            following = []
            for net in front:
                if net is None or net in seen:
                    continue
                seen.add(net)
                nets.append(net)
                driver = self.base.drivers.get(net)
                if driver is None or driver[0] == "port":
                    continue
                master, pins = self.base.instances[driver[0]]
                if self.cells[master].role in ("gate", "buffer", "inverter"):
                    following.extend(pins.get(pin) for pin in self.cells[master].inputs)
            front = following
        if key[0] == "port":
            changed_root = key[1]
        else:
            instance, pin = self.changed_pin(key)
            changed_root = self.changed.instances[instance][1].get(pin)
        stack, visited = [changed_root], set()
        while stack and len(visited) < 2000:
            net = stack.pop()
            if net is None or net in visited:
                continue
            visited.add(net)
            driver = self.changed.drivers.get(net)
            if driver is None:
                continue
            if driver[0] == "port":
                if net in self.base.ports and net not in nets:
                    nets.append(net)
                continue
            master, pins = self.changed.instances[driver[0]]
            if self.cells[master].role in ("gate", "buffer", "inverter"):
                stack.extend(pins.get(pin) for pin in self.cells[master].inputs)
        nets += sorted(net for net, driver in self.base.drivers.items() if driver[0].startswith("eco_"))

        # The layout's repairs may have rebuilt the root's cone, so the
        # values found there count too, each through a base net that
        # carries it.
        layout_sim = getattr(self, "layout_sim", None)
        if layout_sim is not None and root[0] != "port" and root[0] in self.layout.instances:
            by_value = {}
            for net in self.base_simulation.values:
                by_value.setdefault(self.base_simulation.values[net], net)
            front = [self.layout.instances[root[0]][1].get(root[1])]
            for level in range(3):
                following = []
                for net in front:
                    if net is None:
                        continue
                    value = layout_sim.value(net)
                    if value in by_value and by_value[value] not in nets:
                        nets.append(by_value[value])
                    driver = self.layout.drivers.get(net)
                    if driver is None or driver[0] == "port":
                        continue
                    master, pins = self.layout.instances[driver[0]]
                    if self.cells[master].role in ("gate", "buffer", "inverter"):
                        following.extend(pins.get(pin) for pin in self.cells[master].inputs)
                front = following
        # constants first, so that a tied input is taken where one serves
        sources, known = [(("const", 0, ""), 0), (("const", 1, ""), MASK)], {0, MASK}
        for net in nets:
            value = self.base_simulation.value(net)
            if value in (0, MASK) or value in known:
                continue
            known.add(value)
            sources.append((("net", net), value))
        # the first match of each kind; the first kind is the recipe, the
        # others are options that the layout may take where their spares
        # lie nearer
        found = []
        for kind in SINGLE_SPARE_KINDS:
            master = f"sg13g2_{kind}_1"
            cell = self.cells.get(master)
            if cell is None or not hasattr(cell, "function"):
                continue
            function = compiled(cell)
            for chosen in itertools.product(sources, repeat=len(cell.inputs)):
                if all(recipe[0] == "const" for recipe, _ in chosen):
                    continue
                if function(*(value for _, value in chosen)) == target:
                    found.append(("cell", master, [(pin, recipe) for pin, (recipe, _) in zip(cell.inputs, chosen)]))
                    break
        if not found:
            return None
        return found[0] + (found[1:],)

    # ------------------------------------------------------------------
    # one root
    # ------------------------------------------------------------------

    def cone(self, pin):
        """Base gates in the fan-in of a pin, nearest first, with depth."""
        net = self.base_simulation.netlist.instances[pin[0]][1].get(pin[1]) if pin[0] != "port" else pin[1]
        depth = {}
        front = [(net, 0)]
        while front:
            following = []
            for net, level in front:
                driver = self.base.drivers.get(net)
                if driver is None or driver[0] == "port" or driver[0] in depth:
                    continue
                master, pins = self.base.instances[driver[0]]
                if self.cells[master].role not in ("gate", "buffer", "inverter"):
                    continue
                depth[driver[0]] = level
                if level < 24:
                    following.extend((pins.get(p), level + 1) for p in self.cells[master].inputs)
            front = following
        return depth

    def root_value(self, root, gate, pin, forced_value, fanout):
        """Value at the root with one gate pin forced, by events."""
        simulation = self.base_simulation
        changed = {}
        output_pin = self.cells[self.base.instances[gate][0]].outputs[0]
        heap = []
        start = simulation.evaluate(gate, {pin: forced_value})
        net = self.base.instances[gate][1].get(output_pin)
        if start == simulation.value(net):
            return simulation.pin_value(root)
        changed[net] = start
        for load in fanout.get(net, ()):
            heapq.heappush(heap, (simulation.rank[load], load))
        done = set()
        while heap:
            _, name = heapq.heappop(heap)
            if name in done:
                continue
            done.add(name)
            master, pins = self.base.instances[name]
            cell = self.cells[master]
            forced = {p: changed[pins.get(p)] for p in cell.inputs if pins.get(p) in changed}
            result = simulation.evaluate(name, forced)
            output = pins.get(cell.outputs[0])
            if result != simulation.value(output):
                changed[output] = result
                for load in fanout.get(output, ()):
                    heapq.heappush(heap, (simulation.rank[load], load))
        root_net = self.base.instances[root[0]][1].get(root[1]) if root[0] != "port" else root[1]
        return changed.get(root_net, simulation.value(root_net))

    def mend(self, key):
        root = self.base_roots[key]
        target = self.wanted[key]
        by_value = self.base_nets_by_value()
        memo = {}
        depth = self.cone(root)
        fanout = defaultdict(list)
        for gate in depth:
            master, pins = self.base.instances[gate]
            for pin in self.cells[master].inputs:
                fanout[pins.get(pin)].append(gate)

        # sources worth trying: constants and the changed cone's nets
        changed_root = self.changed.instances[self.changed_pin(key)[0]][1].get(self.changed_pin(key)[1]) \
            if key[0] != "port" else key[1]
        sources = [("const", 0, ""), ("const", 1, "")]
        candidates = []
        stack, seen = [changed_root], set()
        while stack and len(seen) < 4000:
            net = stack.pop()
            if net in seen or net is None:
                continue
            seen.add(net)
            spent, recipe = self.cost(net, memo, by_value)
            if spent is not None:
                candidates.append((spent, net, recipe, self.changed_simulation.value(net)))
            driver = self.changed.drivers.get(net)
            if driver and driver[0] != "port":
                master, pins = self.changed.instances[driver[0]]
                if self.cells[master].role in ("gate", "buffer", "inverter"):
                    stack.extend(pins.get(p) for p in self.cells[master].inputs)

        # the outputs of the change's new gates so far, free to share
        for net, driver in sorted(self.base.drivers.items()):
            if driver[0].startswith("eco_") and driver[0] in self.new_gates:
                candidates.append((0, net, ("net", net), self.base_simulation.value(net)))

        # every pin of the cone where one new source mends this root
        # At equal cost a pin inside the cone goes first, so that the base's
        # own gates stay in use.
        found = []
        spent, recipe = self.cost(changed_root, memo, by_value)
        if spent is not None:
            found.append((spent, 1, root, recipe, target))
        if spent is None or spent >= 1:
            recipe = self.one_spare(key, root, target)
            if recipe is not None:
                found.append((1, 0.5 if recipe[1] != "sg13g2_mux2_1" else 1.5, root, recipe, target))
        for gate, level in sorted(depth.items(), key=lambda item: -item[1]):
            if gate not in self.layout.instances and not gate.startswith("eco_"):
                continue
            if not gate.startswith("eco_") and not self.same_in_layout(gate):
                continue
            master, pins = self.base.instances[gate]
            for pin in self.cells[master].inputs:
                low = self.root_value(root, gate, pin, 0, fanout)
                high = self.root_value(root, gate, pin, MASK, fanout)
                need_low = ~(low ^ target) & MASK
                need_high = ~(high ^ target) & MASK
                if need_low | need_high != MASK:
                    continue
                care = need_low ^ need_high
                ones = need_high & care
                if ones == 0:
                    found.append((0, -level, (gate, pin), ("const", 0, ""), 0))
                elif ones == care:
                    found.append((0, -level, (gate, pin), ("const", 1, ""), MASK))
                for spent_here, net, recipe_here, value in candidates:
                    if (value & care) == ones and not (recipe_here[0] == "net" and recipe_here[1] == pins.get(pin)):
                        found.append((spent_here, -level, (gate, pin), recipe_here, value))
                    # a base net's inverse costs one inverter
                    inverse = value ^ MASK
                    if recipe_here[0] == "net" and (inverse & care) == ones:
                        found.append((spent_here + 1, -level, (gate, pin), ("not", recipe_here[1]), inverse))

        # the cheapest and deepest that leaves every other root as wanted
        found.sort(key=lambda item: (item[0], item[1]))
        roots_on = defaultdict(list)
        for other, pin in self.base_roots.items():
            roots_on[pin[1] if pin[0] == "port" else self.base.instances[pin[0]][1].get(pin[1])].append(other)
        for spent, _, pin, recipe, value in found[:400]:
            if pin != root and any(self.in_fanin(n, pin[0]) for n in self.recipe_nets(recipe)):
                continue
            if pin != root and not self.harmless(pin, value, key, roots_on):
                continue
            if recipe[0] == "const" and not recipe[2]:
                recipe = ("const", recipe[1], self.named_tie(key, recipe[1]))
            self.apply(pin, recipe)
            return
        raise Refusal(f"no edit of the base mends {key[0]}/{key[1]}")

    def harmless(self, pin, value, key, roots_on):
        """Whether a pin fed with this value leaves every other root as the
        changed netlist wants it, by events over its whole fan-out."""
        simulation = self.base_simulation
        gate, pin_name = pin
        changed = {}
        heap = [(simulation.rank[gate], gate)]
        first = True
        done = set()
        while heap:
            _, name = heapq.heappop(heap)
            if name in done:
                continue
            done.add(name)
            master, pins = self.base.instances[name]
            cell = self.cells[master]
            forced = {p: changed[pins.get(p)] for p in cell.inputs if pins.get(p) in changed}
            if first:
                forced[pin_name] = value
                first = False
            result = simulation.evaluate(name, forced)
            output = pins.get(cell.outputs[0])
            if output is None or result == simulation.value(output):
                continue
            changed[output] = result
            for load, load_pin in self.base.loads.get(output, ()):
                if load != "port" and self.cells[self.base.instances[load][0]].role in ("gate", "buffer", "inverter"):
                    heapq.heappush(heap, (simulation.rank[load], load))
        for net, result in changed.items():
            for other in roots_on.get(net, ()):
                if other != key and result != self.wanted[other]:
                    return False
        return True

    def changed_pin(self, key):
        for name, (master, pins) in self.changed.instances.items():
            if register_name(name) == key[0] and key[1] in pins:
                return (name, key[1])
        raise Refusal(f"{key[0]}/{key[1]} not found in the changed netlist")

    def named_tie(self, key, value):
        """A named tie of the changed cone with this value, if any."""
        pin = self.changed_pin(key) if key[0] != "port" else ("port", key[1])
        net = self.changed.instances[pin[0]][1].get(pin[1]) if pin[0] != "port" else pin[1]
        stack, seen = [net], set()
        while stack:
            net = stack.pop()
            if net in seen or net is None:
                continue
            seen.add(net)
            driver = self.changed.drivers.get(net)
            if driver is None or driver[0] == "port":
                continue
            master, pins = self.changed.instances[driver[0]]
            cell = self.cells[master]
            if cell.role == "tie" and cell.value == value and not SYNTHETIC.match(driver[0]):
                return driver[0]
            if cell.role in ("gate", "buffer", "inverter"):
                stack.extend(pins.get(p) for p in cell.inputs)
        return ""

    # ------------------------------------------------------------------
    # edits, kept in the base netlist so that the next root sees them
    # ------------------------------------------------------------------

    def build(self, recipe):
        """Base net or handle of a recipe, adding new gates to the base."""
        kind = recipe[0]
        if kind == "net":
            return ("net", recipe[1])
        if kind == "const":
            return recipe
        if kind == "not":
            handle = self.add_gate("inv", {"A": ("net", recipe[1])}, "inverse of " + recipe[1])
            # a nor2 or an a21oi with the other inputs low inverts too, and
            # keeps those inputs on the spare cluster's own low tie; so does
            # a nand2 with both inputs on the net
            low = ("const", 0, "")
            self.new_gates[handle[1]]["options"] = [
                ("nor2", {"A": ("net", recipe[1]), "B": low}),
                ("a21oi", {"A1": low, "A2": low, "B1": ("net", recipe[1])}),
                ("nand2", {"A": ("net", recipe[1]), "B": ("net", recipe[1])}),
            ]
            return handle
        inputs = {pin: self.build(part) for pin, part in recipe[2]}
        if kind == "cell":
            handle = self.add_gate(self.cells[recipe[1]].kind, inputs, "one spare from base nets", recipe[1])
            options = []
            for option in (recipe[3] if len(recipe) > 3 else []):
                option_inputs = {pin: self.build_source(part) for pin, part in option[2]}
                options.append((self.cells[option[1]].kind, option_inputs))
            self.new_gates[handle[1]]["options"] = options
            return handle
        master = self.changed.instances[recipe[1]][0]
        return self.add_gate(self.cells[master].kind, inputs, recipe[1], master)

    def build_source(self, recipe):
        """Handle of an option's input, which is a net or a constant only."""
        if recipe[0] in ("net", "const"):
            return self.build(recipe)
        raise Refusal(f"an option's input is a {recipe[0]}")

    def add_gate(self, kind, inputs, origin, master=None):
        index = len(self.new_gates)
        name = f"eco_{index}"
        net = f"eco_net_{index}"
        master = master or f"sg13g2_{kind}_1"
        if master not in self.cells:
            raise Refusal(f"no cell for kind {kind}")
        pins = {pin: self.net_of(handle) for pin, handle in inputs.items()}
        for handle in inputs.values():
            if handle[0] == "net":
                self.added[handle[1]] += 1
        pins[self.cells[master].outputs[0]] = net
        self.base.instances[name] = (master, pins)
        self.base.drivers[net] = (name, self.cells[master].outputs[0])
        for pin, source in pins.items():
            if pin in self.cells[master].inputs:
                self.base.loads[source].append((name, pin))
        self.new_gates[name] = {"kind": kind, "from": origin, "inputs": inputs, "master": master}
        return ("new", name)

    def net_of(self, handle):
        if handle[0] == "net":
            return handle[1]
        if handle[0] == "new":
            return self.base.instances[handle[1]][1][self.cells[self.base.instances[handle[1]][0]].outputs[0]]
        tie = f"eco_tie_{handle[1]}"
        if tie not in self.base.drivers:
            self.base.instances[tie + "_cell"] = ("sg13g2_tiehi" if handle[1] else "sg13g2_tielo",
                                        {"L_HI" if handle[1] else "L_LO": tie})
            self.base.drivers[tie] = (tie + "_cell", "L_HI" if handle[1] else "L_LO")
        return tie

    def apply(self, pin, recipe):
        handle = self.build(recipe)
        net = self.net_of(handle)
        if handle[0] == "net":
            self.added[net] += 1
        name, pin_name = pin
        if name == "port":
            raise Refusal(f"output {pin_name} would need a new driver")
        old = self.base.instances[name][1].get(pin_name)
        if old is not None and (name, pin_name) in self.base.loads[old]:
            self.base.loads[old].remove((name, pin_name))
        self.base.instances[name][1][pin_name] = net
        self.base.loads[net].append((name, pin_name))
        self.edits.append((pin, handle))
        self.base_simulation.update()


# ----------------------------------------------------------------------
# Spares
# ----------------------------------------------------------------------

# spare kinds tried, in order, for a gate that one spare with tied inputs
# can make (an and2 as a mux2 with one data input low, say)
# the mux2 comes last, as each cluster has one only
SINGLE_SPARE_KINDS = ["nor2", "nand2", "a21oi", "o21ai", "xor2", "inv", "mux2"]


def single_spare(gate, cells, free, wanted):
    """One free spare kind and its input sources (gate pins or constants)
    with the new gate's function, or None."""
    cell = cells.get(gate.get("master") or "")
    if cell is None or not hasattr(cell, "function") or len(cell.inputs) > 4:
        return None
    rows = list(itertools.product((0, 1), repeat=len(cell.inputs)))
    want = [evaluate(cell.function, zip(cell.inputs, row)) for row in rows]
    choices = list(cell.inputs) + [0, 1]
    for kind in SINGLE_SPARE_KINDS:
        if free.get(kind, 0) <= wanted[kind]:
            continue
        spare = cells.get(f"sg13g2_{kind}_1")
        if spare is None or not hasattr(spare, "function"):
            continue
        for sources in itertools.product(choices, repeat=len(spare.inputs)):
            if all(isinstance(source, int) for source in sources):
                continue
            good = True
            for row, value in zip(rows, want):
                level = dict(zip(cell.inputs, row))
                inputs = [level[source] if isinstance(source, str) else source for source in sources]
                if evaluate(spare.function, zip(spare.inputs, inputs)) != value:
                    good = False
                    break
            if good:
                return kind, dict(zip(spare.inputs, sources))
    return None


def expand(new_gates, free, cells):
    """Spare cells for each new gate: one of its own kind, one of another
    kind with tied inputs, or a template of several. Returns
    {step: (kind, {pin: handle}, gate)} and the step that drives each new
    gate's output."""
    steps = {}
    output_of = {}
    options_of = {}
    wanted = defaultdict(int)
    for name, gate in new_gates.items():
        kind = gate["kind"]
        single = None if kind in OUTPUT_OF and free.get(kind, 0) > wanted[kind] \
            else single_spare(gate, cells, free, wanted)
        if gate.get("options") and kind in OUTPUT_OF:
            steps[name] = (kind, dict(gate["inputs"]), gate["from"])
            options_of[name] = [(option_kind, dict(option_inputs)) for option_kind, option_inputs in gate["options"]]
            wanted[kind] += 1
            output_of[name] = name
            continue
        if kind in OUTPUT_OF and free.get(kind, 0) > wanted[kind]:
            recipe = [(kind, {pin: pin for pin in gate["inputs"]})]
        elif single is not None:
            spare_kind, sources = single
            step = name
            steps[step] = (spare_kind, {pin: gate["inputs"][source] if isinstance(source, str)
                                        else ("const", source, "") for pin, source in sources.items()},
                           gate["from"])
            wanted[spare_kind] += 1
            output_of[name] = step
            continue
        elif kind in TEMPLATES:
            recipe = TEMPLATES[kind]
        elif kind in OUTPUT_OF:
            recipe = [(kind, {pin: pin for pin in gate["inputs"]})]
        else:
            raise Refusal(f"new gate for {gate['from']} is a {kind}, which no spare kind can make")
        names = [name] if len(recipe) == 1 else [f"{name}_{index}" for index in range(len(recipe))]
        for step, (step_kind, sources) in zip(names, recipe):
            inputs = {}
            for pin, source in sources.items():
                inputs[pin] = ("step", names[source]) if isinstance(source, int) else gate["inputs"][source]
            steps[step] = (step_kind, inputs, gate["from"])
            wanted[step_kind] += 1
        output_of[name] = names[-1]
    return steps, output_of, wanted, options_of


# ----------------------------------------------------------------------
# Layout
# ----------------------------------------------------------------------

class Layout:
    def __init__(self, netlist, cells):
        self.netlist = netlist
        self.cells = cells
        self.by_register = {register_name(name): name for name, (master, _) in netlist.instances.items()
                            if cells[master].role in ("state", "macro")}

    def role(self, instance):
        return self.cells[self.netlist.instances[instance][0]].role

    def real_loads(self, net):
        return [load for load in self.netlist.loads.get(net, [])
                if load[0] == "port" or self.role(load[0]) != "none"]

    def copies(self, net):
        """The net and its buffered copies, which carry the same signal."""
        found = [net]
        index = 0
        while index < len(found):
            for load in self.netlist.loads.get(found[index], []):
                if load[0] != "port" and self.role(load[0]) == "buffer":
                    output = self.netlist.instances[load[0]][1].get("X")
                    if output and output not in found and not output.startswith("clknet"):
                        found.append(output)
            index += 1
        return found

    def nets_like(self, value, copies, name):
        """Layout nets that carry a value: the named net's copies where they
        do, else any gate or register output that does."""
        def room(net):
            loads = [load for load in self.netlist.loads.get(net, [])
                     if load[0] == "port" or self.role(load[0]) != "none"]
            return len(loads) < MAX_FANOUT

        same = [net for net in copies if self.simulation.value(net) == value and room(net)]
        if same:
            return same
        if not hasattr(self, "by_value"):
            self.by_value = defaultdict(list)
            for net, driver in self.netlist.drivers.items():
                if driver[0] == "port" or net.startswith("clknet") or driver[0].startswith("spare_"):
                    continue
                if self.role(driver[0]) in ("gate", "buffer", "inverter", "state"):
                    self.by_value[self.simulation.value(net)].append(net)
        found = sorted(net for net in self.by_value.get(value, []) if room(net))
        if not found:
            raise Refusal(f"no layout net carries the value of {name}")
        return found

    def instance(self, base_name, role):
        if role in ("state", "macro"):
            return self.by_register.get(register_name(base_name))
        return base_name if base_name in self.netlist.instances else None

    def driving_pin(self, base, base_net):
        """The layout net that carries a base net's source signal."""
        driver = base.drivers.get(base_net)
        if driver is None:
            raise Refusal(f"base net {base_net} has no driver")
        if driver[0] == "port":
            return driver[1]
        master = base.instances[driver[0]][0]
        name = self.instance(driver[0], self.cells[master].role)
        if name is None:
            raise Refusal(f"base cell {driver[0]} is not in the layout")
        net = self.netlist.instances[name][1].get(driver[1])
        if net is None:
            raise Refusal(f"{name}/{driver[1]} is open in the layout")
        return net

    def load_pin(self, base, base_pin):
        """The layout pin to move for a base load pin: the load itself, or
        the start of a chain of buffers that serves it alone."""
        name, pin = base_pin
        if name != "port":
            name = self.instance(name, self.cells[base.instances[name][0]].role)
            if name is None:
                raise Refusal(f"base cell {base_pin[0]} is not in the layout")
            net = self.netlist.instances[name][1].get(pin)
        else:
            net = pin
        while net is not None:
            driver = self.netlist.drivers.get(net)
            if driver is None or driver[0] == "port" or self.role(driver[0]) != "buffer":
                break
            if len(self.real_loads(net)) != 1:
                break
            name, pin = driver[0], "A"
            net = self.netlist.instances[name][1].get("A")
        return (name, pin), net


# ----------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------

def target_text(handle, base, layout, output_of, base_value):
    kind = handle[0]
    if kind == "const":
        return f"tie {handle[1]} {handle[2] or '-'}"
    if kind == "step":
        return f"new {handle[1]}"
    if kind == "new":
        return f"new {output_of[handle[1]]}"
    driver = base.drivers.get(handle[1])
    if driver is not None and driver[0].startswith("eco_"):
        return f"new {output_of[driver[0]]}"
    # a base net whose driver the layout rebuilt is found by its value
    try:
        copies = layout.copies(layout.driving_pin(base, handle[1]))
    except Refusal:
        copies = []
    return "net " + " ".join(layout.nets_like(base_value(handle[1]), copies, handle[1]))


def verify(path, cells, lines, planner, layout):
    """The plan applied to a copy of the layout netlist, simulated: every
    root must take its changed value, and every other root keep its own."""
    patched = Netlist(path, cells)
    for action, first, second, target in lines:
        if action == "spare":
            kind = second
            patched.instances[f"eco_{first}"] = (f"sg13g2_{kind}_1", {OUTPUT_OF[kind]: f"eco_net_{first}"})
            patched.drivers[f"eco_net_{first}"] = (f"eco_{first}", OUTPUT_OF[kind])
    def source(target):
        words = target.split()
        if words[0] == "net":
            return words[1]
        if words[0] == "new":
            return f"eco_net_{words[1]}"
        net = f"eco_tie_{words[1]}"
        if net not in patched.drivers:
            patched.instances[net + "_cell"] = ("sg13g2_tiehi" if words[1] == "1" else "sg13g2_tielo",
                                                {"L_HI" if words[1] == "1" else "L_LO": net})
            patched.drivers[net] = (net + "_cell", "L_HI" if words[1] == "1" else "L_LO")
        return net
    for action, first, second, target in lines:
        if action == "input":
            patched.instances[f"eco_{first}"][1][second] = source(target)
        elif action == "rewire":
            patched.instances[first][1][second] = source(target)
    simulation = Simulation(patched, cells)
    wrong = []
    compared = 0
    apart = 0
    for key, value in planner.wanted.items():
        if key[0] == "port":
            pin = ("port", key[1])
        else:
            instance = layout.by_register.get(key[0]) if key[0] in layout.by_register else key[0]
            if instance not in patched.instances or key[1] not in patched.instances[instance][1]:
                continue
            pin = (instance, key[1])
        # roots where the layout already differs from its netlist, such as
        # the scan outputs that the RTL ties low, are left out
        base_pin = planner.base_roots.get(key)
        if base_pin is None or layout.simulation.pin_value(pin) != planner.base_orig_sim.pin_value(base_pin):
            apart += 1
            continue
        compared += 1
        if simulation.pin_value(pin) != value:
            wrong.append(f"{key[0]}/{key[1]}")
    if compared < len(planner.wanted) * 0.95:
        raise Refusal(f"only {compared} of {len(planner.wanted)} roots were found in the layout netlist")
    if wrong:
        raise Refusal(f"the plan applied to the layout netlist differs at {len(wrong)} roots: {', '.join(wrong[:6])}")
    print(f"eco_plan: the plan applied to the layout netlist gives {compared} of {len(planner.wanted)} roots "
          f"their changed value; {apart} differ in the layout already and are left out")


def sweep(layout, moved_from, kept):
    """Layout cells left without loads once the moved pins are gone."""
    loads = {}
    removed = set()

    def loads_of(net):
        if net not in loads:
            loads[net] = list(layout.real_loads(net))
        return loads[net]

    for (name, pin), net in moved_from.items():
        if (name, pin) in loads_of(net):
            loads[net].remove((name, pin))
    swept = []
    pending = list(moved_from.values())
    while pending:
        net = pending.pop()
        if net is None or net in kept or loads_of(net):
            continue
        driver = layout.netlist.drivers.get(net)
        # spares and the revision field's tie pairs stay as the base has them
        if driver is None or driver[0] == "port" or driver[0] in removed or driver[0].startswith("spare_"):
            continue
        if driver[0].startswith("u_regs.u_revision."):
            continue
        if layout.role(driver[0]) not in ("gate", "buffer", "inverter", "tie"):
            continue
        removed.add(driver[0])
        swept.append(driver[0])
        master, pins = layout.netlist.instances[driver[0]]
        for pin in layout.cells[master].inputs:
            source = pins.get(pin)
            if source is not None and (driver[0], pin) in loads_of(source):
                loads[source].remove((driver[0], pin))
                pending.append(source)
    return swept


def main():
    parser = argparse.ArgumentParser(description="Plans a metal-only change of a routed base.")
    parser.add_argument("--base", required=True, help="synthesized netlist of the base")
    parser.add_argument("--changed", required=True, help="synthesized netlist of the changed RTL")
    parser.add_argument("--layout", required=True, help="final netlist of the base layout")
    parser.add_argument("--liberty", required=True, help="standard-cell Liberty")
    parser.add_argument("--macro-liberty", action="append", default=[], help="macro Liberty, once a file")
    parser.add_argument("--points", help="differing points and witnesses from the equivalence check")
    parser.add_argument("--witnesses", action="append", default=[],
                        help="witnesses of an earlier plan's check, once a file")
    parser.add_argument("--patched", help="base netlist with the plan's edits, for the equivalence check")
    parser.add_argument("--out", required=True, help="plan, tab-separated")
    args = parser.parse_args()

    try:
        cells = read_cells(args.liberty, args.macro_liberty)
        base = Netlist(args.base, cells)
        changed = Netlist(args.changed, cells)
        layout = Layout(Netlist(args.layout, cells), cells)
        base_copy = Netlist(args.base, cells)
        points = read_points(args.points, cells, changed) if args.points else []
        for path in args.witnesses:
            read_points(path, cells, changed, required=False)
        planner = Planner(base, changed, layout.netlist, cells, points)
        layout.simulation = Simulation(layout.netlist, cells)
        planner.layout_sim = layout.simulation
        planner.base_orig_sim = Simulation(base_copy, cells)
        differing = planner.plan()

        def base_value(net):
            return planner.base_simulation.value(net)

        # free spares of the layout: output open
        free = defaultdict(int)
        for name, (master, pins) in layout.netlist.instances.items():
            if name.startswith("spare_") and cells[master].role in ("gate", "inverter", "buffer"):
                if all(pins.get(pin) is None for pin in cells[master].outputs):
                    free[cells[master].kind] += 1

        steps, output_of, wanted, options_of = expand(planner.new_gates, free, cells)
        if args.patched:
            base.write(args.patched, cells)

        lines = []
        kept = set()
        for step, (kind, inputs, origin) in steps.items():
            lines.append(["spare", step, kind, origin])
            for pin, handle in sorted(inputs.items()):
                target = target_text(handle, base, layout, output_of, base_value)
                kept.update(target.split()[1:] if target.startswith("net ") else [])
                lines.append(["input", step, pin, target])
            for option_kind, option_inputs in options_of.get(step, []):
                lines.append(["option", step, option_kind, "-"])
                for pin, handle in sorted(option_inputs.items()):
                    target = target_text(handle, base, layout, output_of, base_value)
                    kept.update(target.split()[1:] if target.startswith("net ") else [])
                    lines.append(["optinput", step, f"{option_kind}:{pin}", target])
        moved_from = {}
        for base_pin, handle in planner.edits:
            (name, pin), net = layout.load_pin(base_copy, base_pin)
            target = target_text(handle, base, layout, output_of, base_value)
            if target.startswith("net ") and net in target.split()[1:]:
                continue
            kept.update(target.split()[1:] if target.startswith("net ") else [])
            if (name, pin) in moved_from:
                raise Refusal(f"{name}/{pin} is moved twice")
            moved_from[(name, pin)] = net
            lines.append(["rewire", name, pin, target])
        for name in sweep(layout, moved_from, kept):
            lines.append(["sweep", name, layout.netlist.instances[name][0], "-"])

        verify(args.layout, cells, lines, planner, layout)

        short = {kind: count - free.get(kind, 0) for kind, count in wanted.items() if count > free.get(kind, 0)}
        summary = [
            f"roots differing {len(differing)}",
            f"pins moved {len(moved_from)}",
            f"spares wanted {' '.join(f'{kind}={count}' for kind, count in sorted(wanted.items())) or 'none'}",
            f"spares free {' '.join(f'{kind}={count}' for kind, count in sorted(free.items())) or 'none'}",
            f"cells swept {sum(1 for line in lines if line[0] == 'sweep')}",
            f"patterns {PATTERNS}, {sum(len(bits) > 0 for bits in FORCED.values())} leaves set by witnesses",
            f"points of the equivalence check {len(points) if args.points else 'not given'}",
        ]
        with open(args.out, "w") as plan:
            plan.write("# metal-only change plan, written by scripts/eco_plan.py\n")
            plan.write(f"# base    {args.base}\n# changed {args.changed}\n# layout  {args.layout}\n")
            for line in summary:
                plan.write(f"# {line}\n")
            for key in differing:
                plan.write(f"# root    {key[0]}/{key[1]}\n")
            plan.write("# action\tfirst\tsecond\ttarget\n")
            for line in lines:
                plan.write("\t".join(line) + "\n")
        for line in summary:
            print(f"eco_plan: {line}")
        for key in differing:
            print(f"eco_plan: root {key[0]}/{key[1]}")
        for line in lines:
            print("eco_plan: " + "  ".join(line))
        if short:
            raise Refusal("too few free spares: " + ", ".join(f"{kind} short by {count}"
                                                          for kind, count in sorted(short.items())))
        if not lines:
            raise Refusal("the changed netlist needs no edit of the base")
    except Refusal as refusal:
        print(f"eco_plan: refused: {refusal}", file=sys.stderr)
        sys.exit(1)


if __name__ == "__main__":
    sys.setrecursionlimit(100000)
    main()

# Structural signatures of the logic cones of a netlist
#
# A net's signature is built from the cells that drive it back to registers,
# macros, ports and ties. Drive strength and threshold voltage are left out,
# buffers and inverter pairs are passed through, and like pins of a cell are
# sorted, so that sizing, buffering and pin swaps by the flow keep a cone's
# signature. Registers are known by their RTL name: the synthesis cell type
# that ends a flop's name ($_SDFFE_PP0P_ and the like) is left out.

import gzip
import random
import re

SEQUENTIAL = ("DFF", "SDF", "ICG", "DHL", "DLL")
BUFFERS = ("BUF", "HB1", "HB2", "HB3", "HB4")
CLOCK_PINS = {"CLK", "clk"}
SCAN_PINS = {"SI", "SE"}


def family(master):
    name = re.sub(r"_ASAP7_75t_(L|R|SL|SRAM)$", "", master)
    return re.sub(r"x(p\d+|\d+(p\d+)?)f?$", "", name)


def register_name(name):
    name = re.sub(r"\$_[A-Z0-9_]+_$", "", name)
    return re.sub(r"_clone\d+$", "", name)


def is_sequential(master):
    return master.startswith("fakeram") or family(master).startswith(SEQUENTIAL)


def is_tie(master):
    return family(master) in ("TIEHI", "TIELO")


class Netlist:
    """instances: {name: (master, {pin: net})}; directions: {master: {pin: dir}};
    ports: {name: (direction, net)}"""

    def __init__(self, instances, directions, ports, table):
        self.instances = instances
        self.directions = directions
        self.ports = ports
        self.table = table
        self.driver = {}
        self.loads = {}
        for name, (master, pins) in instances.items():
            for pin, net in pins.items():
                if directions[master].get(pin) == "OUTPUT":
                    self.driver[net] = (name, pin)
                else:
                    self.loads.setdefault(net, []).append((name, pin))
        self.port_of = {}
        for name, (direction, net) in ports.items():
            if direction == "INPUT":
                self.driver[net] = (None, name)
            else:
                self.loads.setdefault(net, []).append((None, name))
        self.memo = {}
        self.value_memo = {}
        self.support_memo = {}
        self.alias = {}

    def register(self, name):
        name = register_name(name)
        return self.alias.get(name, name)

    def inputs(self, name):
        master, pins = self.instances[name]
        return sorted((pin, net) for pin, net in pins.items()
                      if self.directions[master].get(pin) != "OUTPUT")

    def signature(self, net):
        stack = [net]
        while stack:
            current = stack[-1]
            if current in self.memo:
                stack.pop()
                continue
            driver = self.driver.get(current)
            if driver is None:
                self.memo[current] = self.table.intern(("UNDRIVEN", current))
                stack.pop()
                continue
            name, pin = driver
            if name is None:
                self.memo[current] = self.table.intern(("PORT", pin))
                stack.pop()
                continue
            master = self.instances[name][0]
            if is_tie(master):
                self.memo[current] = self.table.intern(("CONST", family(master)))
                stack.pop()
                continue
            if is_sequential(master):
                self.memo[current] = self.table.intern(("REG", self.register(name), pin))
                stack.pop()
                continue
            inputs = self.inputs(name)
            missing = [inner for _, inner in inputs if inner not in self.memo]
            if missing:
                stack.extend(missing)
                continue
            kind = family(master)
            if kind in BUFFERS:
                self.memo[current] = self.memo[inputs[0][1]]
            elif kind == "INV" and self.table.node(self.memo[inputs[0][1]])[0] == "INV":
                self.memo[current] = self.table.node(self.memo[inputs[0][1]])[2][0][1][0]
            else:
                groups = {}
                for inner_pin, inner in inputs:
                    groups.setdefault(inner_pin.rstrip("0123456789"), []).append(self.memo[inner])
                key = tuple((group, tuple(sorted(ids))) for group, ids in sorted(groups.items()))
                self.memo[current] = self.table.intern((kind, pin, key))
            stack.pop()
        return self.memo[net]

    def source(self, net):
        """The register, port or undriven net that a net comes from, None for
        logic and ties"""
        driver = self.driver.get(net)
        if driver is None:
            return ("UNDRIVEN", net)
        name, pin = driver
        if name is None:
            return ("PORT", pin)
        master = self.instances[name][0]
        if is_sequential(master):
            return ("REG", self.register(name), pin)
        return None

    def evaluate(self, net, functions, width, value_of, memo):
        """Bit-parallel simulation of a cone, each source given by value_of"""
        mask = (1 << width) - 1
        stack = [net]
        while stack:
            current = stack[-1]
            if current in memo:
                stack.pop()
                continue
            source = self.source(current)
            if source is not None:
                memo[current] = value_of(source) & mask
                stack.pop()
                continue
            name, pin = self.driver[current]
            master = self.instances[name][0]
            if is_tie(master):
                memo[current] = mask if family(master) == "TIEHI" else 0
                stack.pop()
                continue
            inputs = self.inputs(name)
            missing = [inner for _, inner in inputs if inner not in memo]
            if missing:
                stack.extend(missing)
                continue
            arguments = {inner_pin: memo[inner] for inner_pin, inner in inputs}
            memo[current] = eval(functions[master][pin], {}, arguments) & mask
            stack.pop()
        return memo[net]

    def values(self, net, functions, width, seed):
        """Random patterns: each source gets the same random word in every
        netlist, from its name"""
        def value_of(source):
            return random.Random(f"{seed} {source}").getrandbits(width)
        memo = self.value_memo.setdefault((width, seed), {})
        return self.evaluate(net, functions, width, value_of, memo)

    def support(self, net, limit):
        """The sources of a net's cone, or None beyond limit"""
        stack = [net]
        memo = self.support_memo
        while stack:
            current = stack[-1]
            if current in memo:
                stack.pop()
                continue
            source = self.source(current)
            if source is not None:
                memo[current] = frozenset([source])
                stack.pop()
                continue
            name, _ = self.driver[current]
            if is_tie(self.instances[name][0]):
                memo[current] = frozenset()
                stack.pop()
                continue
            inputs = [inner for _, inner in self.inputs(name)]
            missing = [inner for inner in inputs if inner not in memo]
            if missing:
                stack.extend(missing)
                continue
            union = set()
            for inner in inputs:
                if memo[inner] is None:
                    union = None
                    break
                union |= memo[inner]
                if len(union) > limit:
                    union = None
                    break
            memo[current] = None if union is None else frozenset(union)
            stack.pop()
        return memo[net]

    def truth_table(self, net, functions, order):
        """Every input combination of a net's sources, in the given order: an
        exact function of up to 16 sources"""
        width = 1 << len(order)
        columns = {}
        for index, source in enumerate(order):
            block = (1 << (1 << index)) - 1
            period = 1 << (index + 1)
            column = 0
            for start in range(1 << index, width, period):
                column |= block << start
            columns[source] = column
        return self.evaluate(net, functions, width, lambda source: columns[source], {})

    def sinks(self):
        """Register and macro data inputs, clock gate enables and output ports."""
        result = {}
        for name, (master, pins) in self.instances.items():
            if not is_sequential(master):
                continue
            for pin, net in pins.items():
                if self.directions[master].get(pin) == "OUTPUT" or pin in CLOCK_PINS or pin in SCAN_PINS:
                    continue
                result[("PIN", name, pin)] = net
        for name, (direction, net) in self.ports.items():
            if direction != "INPUT":
                result[("PORT", name)] = net
        return result

    def clock_gates(self):
        """Each clock gate by the registers that it clocks, through clock buffers"""
        gates = {}
        for name, (master, pins) in self.instances.items():
            if family(master) != "ICG":
                continue
            clocked = set()
            stack = [pins["GCLK"]]
            while stack:
                net = stack.pop()
                for load, pin in self.loads.get(net, []):
                    if load is None:
                        continue
                    load_master = self.instances[load][0]
                    if family(load_master) in BUFFERS or family(load_master) == "INV":
                        stack.append(self.instances[load][1][[p for p in self.instances[load][1]
                                                              if self.directions[load_master][p] == "OUTPUT"][0]])
                    elif pin in CLOCK_PINS:
                        clocked.add(self.register(load))
            gates[name] = frozenset(clocked)
        return gates


def liberty_functions(paths):
    """{cell: {output pin: Python expression over its input pins}} from Liberty"""
    functions = {}
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        cell = pin = None
        with opener(path, "rt") as text:
            for line in text:
                found = re.match(r"\s*cell\s*\(\s*\"?([^\s\")]+)", line)
                if found:
                    cell = found.group(1)
                    continue
                found = re.match(r"\s*pin\s*\(\s*\"?([^\s\")]+)", line)
                if found:
                    pin = found.group(1)
                    continue
                found = re.match(r'\s*function\s*:\s*"([^"]*)"', line)
                if found and cell and pin:
                    expression = found.group(1).replace("!", "~").replace("*", "&").replace("+", "|")
                    functions.setdefault(cell, {})[pin] = expression
    return functions


class Table:
    def __init__(self):
        self.ids = {}
        self.nodes = []

    def intern(self, node):
        if node not in self.ids:
            self.ids[node] = len(self.nodes)
            self.nodes.append(node)
        return self.ids[node]

    def node(self, number):
        return self.nodes[number]

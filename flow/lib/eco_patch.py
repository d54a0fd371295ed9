#!/usr/bin/env python3
"""Functional patch of a routed block from its frozen and changed synthesized netlists.

Registers are matched by name, and by next-state function where the change renamed them. Every net is
given a signature by random simulation over the registers and ports, so that logic can be compared
across netlists whose gates and nets have other names. The patch reuses every layout net whose function
the changed netlist needs, and copies only the rest of the changed netlist's gates.
"""

import argparse
import fnmatch
import hashlib
import re
import sys
from collections import defaultdict

WIDTH = 4096
MASK = (1 << WIDTH) - 1
sys.setrecursionlimit(100000)

# Sets of names are walked in sorted order. Python orders a set of strings by a hash that it draws anew
# in every process, so the loads moved onto one new net came in either of two orders, and with them
# the order of that net's pins in the database. Two runs of the stage from the same inputs then gave
# different databases (runs lane-eco-12 and lane-eco-13).


def random_word(key):
    words = []
    for block in range(WIDTH // 256):
        words.append(hashlib.sha256(f"{block}:{key}".encode()).digest())
    return int.from_bytes(b"".join(words), "little") & MASK


# Liberty functions

class Expression:
    """A Liberty function, parsed once and evaluated on signatures."""

    token_pattern = re.compile(r"\s*(?:([A-Za-z_][A-Za-z0-9_\[\]]*)|([01])|(.))")

    def __init__(self, text):
        self.tokens = [t for t in self.token_pattern.findall(text.strip().strip('"'))]
        self.position = 0
        self.tree = self.parse_or()
        if self.position != len(self.tokens):
            raise ValueError(f"cannot parse function {text}")
        self.names = sorted(self.names_below(self.tree))

    def peek(self):
        if self.position < len(self.tokens):
            name, constant, operator = self.tokens[self.position]
            return name or constant or operator
        return None

    def take(self):
        token = self.peek()
        self.position += 1
        return token

    def parse_or(self):
        node = self.parse_xor()
        while self.peek() in ("|", "+"):
            self.take()
            node = ("or", node, self.parse_xor())
        return node

    def parse_xor(self):
        node = self.parse_and()
        while self.peek() == "^":
            self.take()
            node = ("xor", node, self.parse_and())
        return node

    def parse_and(self):
        node = self.parse_not()
        while True:
            token = self.peek()
            if token in ("&", "*"):
                self.take()
                node = ("and", node, self.parse_not())
            elif token is not None and (token in ("(", "!") or re.match(r"[A-Za-z_01]", token)):
                node = ("and", node, self.parse_not())
            else:
                return node

    def parse_not(self):
        if self.peek() == "!":
            self.take()
            return ("not", self.parse_not())
        node = self.parse_atom()
        while self.peek() == "'":
            self.take()
            node = ("not", node)
        return node

    def parse_atom(self):
        token = self.take()
        if token == "(":
            node = self.parse_or()
            if self.take() != ")":
                raise ValueError("unbalanced parentheses")
            return node
        if token == "0":
            return ("const", 0)
        if token == "1":
            return ("const", MASK)
        if token is None or not re.match(r"[A-Za-z_]", token):
            raise ValueError(f"unexpected token {token}")
        return ("var", token)

    def variables(self):
        return self.names

    def names_below(self, node):
        if node[0] == "var":
            return {node[1]}
        if node[0] == "const":
            return set()
        return set().union(*(self.names_below(child) for child in node[1:]))

    def evaluate(self, values, node=None):
        node = self.tree if node is None else node
        kind = node[0]
        if kind == "var":
            return values[node[1]]
        if kind == "const":
            return node[1]
        if kind == "not":
            return ~self.evaluate(values, node[1]) & MASK
        left = self.evaluate(values, node[1])
        right = self.evaluate(values, node[2])
        if kind == "and":
            return left & right
        if kind == "or":
            return left | right
        return left ^ right


class Cell:
    def __init__(self, name):
        self.name = name
        self.directions = {}
        self.functions = {}
        self.clock_pins = set()
        self.kind = "comb"
        self.next_state = None
        self.clear = None
        self.preset = None
        self.state = ("IQ", "IQ_N")

    def inputs(self):
        return [pin for pin, direction in self.directions.items() if direction == "input"]

    def outputs(self):
        return [pin for pin, direction in self.directions.items() if direction == "output"]

    def is_buffer(self):
        outputs = self.outputs()
        inputs = self.inputs()
        if len(outputs) != 1 or len(inputs) != 1 or outputs[0] not in self.functions:
            return False
        return self.functions[outputs[0]].tree == ("var", inputs[0])


def read_liberty(paths, cells):
    group = re.compile(r'^\s*(\w+)\s*\((.*)\)\s*\{')
    attribute = re.compile(r'^\s*(\w+)\s*:\s*"?([^";]*)"?\s*;')
    for path in paths:
        stack = []
        cell = None
        with open(path) as handle:
            for line in handle:
                match = group.match(line)
                if match:
                    kind, argument = match.groups()
                    argument = argument.strip().strip('"')
                    stack.append((kind, argument))
                    if kind == "cell" and len(stack) == 2:
                        cell = cells.setdefault(argument, Cell(argument))
                    elif cell and kind in ("ff", "latch") and len(stack) == 3:
                        cell.kind = "flop" if kind == "ff" else "latch"
                        names = [name.strip().strip('"') for name in argument.split(",")]
                        cell.state = (names[0], names[1] if len(names) > 1 else None)
                    elif cell and kind == "statetable" and len(stack) == 3 and cell.kind == "comb":
                        cell.kind = "gate"
                    line = line[match.end():]
                    if "}" not in line:
                        continue
                for _ in range(line.count("}") - line.count("{")):
                    if stack:
                        kind, _argument = stack.pop()
                        if kind == "cell":
                            cell = None
                    continue
                if cell is None or not stack or "test_cell" in (k for k, _ in stack):
                    continue
                match = attribute.match(line)
                if not match:
                    continue
                key, value = match.groups()
                owner, name = stack[-1]
                if key == "clock_gating_integrated_cell":
                    cell.kind = "gate"
                elif owner in ("pin", "bus") and len(stack) == 3:
                    if key == "direction":
                        cell.directions[name] = value.strip()
                    elif key == "function":
                        cell.functions[name] = Expression(value)
                    elif key in ("clock", "clock_gate_clock_pin") and value.strip() == "true":
                        cell.clock_pins.add(name)
                elif owner in ("ff", "latch") and len(stack) == 3:
                    if key in ("next_state", "data_in"):
                        cell.next_state = Expression(value)
                    elif key in ("clocked_on", "enable"):
                        cell.clock_pins.update(Expression(value).variables())
                    elif key == "clear":
                        cell.clear = Expression(value)
                    elif key == "preset":
                        cell.preset = Expression(value)
    return cells


# Netlists

class Netlist:
    """Flat netlist: instances with pin-to-net maps, ports, and the nets' names."""

    def __init__(self, cells):
        self.cells = cells
        self.instances = {}
        self.ports = {}
        self.net_names = {}
        self.constants = {}

    def master(self, instance):
        return self.cells.get(self.instances[instance][0])

    def build_maps(self):
        self.driver = {}
        self.loads = defaultdict(list)
        for name, (direction, net) in self.ports.items():
            if net is None:
                continue
            if direction == "input":
                self.driver[net] = ("port", name)
            else:
                self.loads[net].append(("port", name))
        for net, value in self.constants.items():
            self.driver[net] = ("const", value)
        for instance, (master_name, pins) in self.instances.items():
            cell = self.cells.get(master_name)
            for pin, net in pins.items():
                direction = macro_direction(cell, pin)
                if direction == "output":
                    self.driver[net] = ("inst", instance, pin)
                elif direction == "input":
                    self.loads[net].append(("inst", instance, pin))


def macro_direction(cell, pin):
    if cell is None:
        return None
    if pin in cell.directions:
        return cell.directions[pin]
    bus = pin.split("[")[0]
    return cell.directions.get(bus)


class VerilogReader:
    """Reader for the flat, mapped netlists that Yosys writes."""

    token = re.compile(r"\\(\S+)|([A-Za-z_][A-Za-z0-9_$]*)|(\d+'[bB][01xXzZ_]+)|(\d+)|(\S)")

    def __init__(self, path, cells):
        text = open(path).read()
        text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
        text = re.sub(r"//[^\n]*", " ", text)
        text = re.sub(r"\(\*.*?\*\)", " ", text, flags=re.S)
        self.tokens = []
        for escaped, name, constant, number, symbol in self.token.findall(text):
            if escaped:
                self.tokens.append(("id", escaped))
            elif name:
                self.tokens.append(("id", name))
            elif constant:
                self.tokens.append(("const", constant))
            elif number:
                self.tokens.append(("num", int(number)))
            else:
                self.tokens.append(("sym", symbol))
        self.position = 0
        self.widths = {}
        self.parent = {}
        self.netlist = Netlist(cells)
        self.read()

    def peek(self):
        return self.tokens[self.position]

    def take(self, kind=None, value=None):
        token = self.tokens[self.position]
        if (kind and token[0] != kind) or (value is not None and token[1] != value):
            raise ValueError(f"expected {kind} {value}, found {token} at token {self.position}")
        self.position += 1
        return token

    def find(self, bit):
        root = bit
        while self.parent.get(root, root) != root:
            root = self.parent[root]
        while self.parent.get(bit, bit) != root:
            self.parent[bit], bit = root, self.parent[bit]
        return root

    def join(self, first, second):
        first = self.find(first)
        second = self.find(second)
        if first == second:
            return
        if first.startswith("const:"):
            first, second = second, first
        self.parent[first] = second

    def bits(self, name):
        if name not in self.widths:
            raise ValueError(f"undeclared net {name}")
        msb, lsb = self.widths[name]
        if msb is None:
            return [name]
        step = -1 if msb >= lsb else 1
        return [f"{name}[{i}]" for i in range(msb, lsb + step, step)]

    def expression(self):
        kind, value = self.peek()
        if kind == "sym" and value == "{":
            self.take()
            result = []
            if self.peek()[0] == "num" and self.tokens[self.position + 1] == ("sym", "{"):
                count = self.take()[1]
                inner = self.expression()
                self.take("sym", "}")
                return inner * count
            while True:
                result.extend(self.expression())
                if self.peek() == ("sym", ","):
                    self.take()
                    continue
                self.take("sym", "}")
                return result
        if kind == "const":
            self.take()
            width, digits = value.split("'")
            digits = digits[1:].replace("_", "").lower()
            digits = digits.rjust(int(width), "0")[-int(width):]
            return ["const:1" if digit == "1" else "const:0" for digit in digits]
        name = self.take("id")[1]
        if self.peek() == ("sym", "["):
            self.take()
            high = self.take("num")[1]
            if self.peek() == ("sym", ":"):
                self.take()
                low = self.take("num")[1]
                self.take("sym", "]")
                step = -1 if high >= low else 1
                return [f"{name}[{i}]" for i in range(high, low + step, step)]
            self.take("sym", "]")
            return [f"{name}[{high}]"]
        return self.bits(name)

    def declaration(self, direction):
        msb = lsb = None
        if self.peek() == ("sym", "["):
            self.take()
            msb = self.take("num")[1]
            self.take("sym", ":")
            lsb = self.take("num")[1]
            self.take("sym", "]")
        while True:
            name = self.take("id")[1]
            self.widths[name] = (msb, lsb)
            if direction in ("input", "output", "inout"):
                for bit in self.bits(name):
                    self.netlist.ports[bit] = (direction, bit)
            if self.peek() == ("sym", ","):
                self.take()
                continue
            self.take("sym", ";")
            return

    def read(self):
        self.take("id", "module")
        self.take("id")
        while self.take() != ("sym", ";"):
            pass
        instances = []
        while True:
            kind, value = self.take()
            if value == "endmodule":
                break
            if value in ("input", "output", "inout", "wire"):
                self.declaration(value)
            elif value == "assign":
                left = self.expression()
                self.take("sym", "=")
                right = self.expression()
                self.take("sym", ";")
                for target, source in zip(left, right):
                    self.join(target, source)
            else:
                master = value
                name = self.take("id")[1]
                self.take("sym", "(")
                pins = {}
                while self.peek() != ("sym", ")"):
                    self.take("sym", ".")
                    pin = self.take("id")[1]
                    self.take("sym", "(")
                    bits = [] if self.peek() == ("sym", ")") else self.expression()
                    self.take("sym", ")")
                    if len(bits) == 1:
                        pins[pin] = bits[0]
                    else:
                        for index, bit in enumerate(reversed(bits)):
                            pins[f"{pin}[{index}]"] = bit
                    if self.peek() == ("sym", ","):
                        self.take()
                self.take("sym", ")")
                self.take("sym", ";")
                instances.append((name, master, pins))
        netlist = self.netlist
        for name, (direction, bit) in list(netlist.ports.items()):
            netlist.ports[name] = (direction, self.find(bit))
        for name, master, pins in instances:
            netlist.instances[name] = (master, {pin: self.find(bit) for pin, bit in pins.items()})
        for value in (0, 1):
            net = self.find(f"const:{value}")
            netlist.constants[net] = MASK if value else 0
        for name in self.widths:
            for bit in self.bits(name):
                netlist.net_names.setdefault(self.find(bit), set()).add(bit)
        for name in netlist.ports:
            netlist.net_names.setdefault(netlist.ports[name][1], set()).add(name)
        netlist.build_maps()


def read_layout(path, cells):
    """The layout's netlist as the ECO script dumps it from the database (names as the database has them)."""
    netlist = Netlist(cells)
    with open(path) as handle:
        for line in handle:
            fields = line.rstrip("\n").split("\t")
            if fields[0] == "I":
                netlist.instances[fields[1]] = (fields[2], {})
            elif fields[0] == "C":
                netlist.instances[fields[1]][1][fields[2]] = fields[3]
            elif fields[0] == "P":
                netlist.ports[fields[1]] = ("input" if fields[2] == "INPUT" else "output", fields[3] or None)
    for master_name, pins in netlist.instances.values():
        if master_name not in cells:
            cells[master_name] = Cell(master_name)
    netlist.build_maps()
    return netlist


def plain(name):
    return name.replace("\\", "")


def database_name(name):
    return re.sub(r"([\[\]])", r"\\\1", name)


# Signatures

class Simulation:
    """Net signatures of one netlist, with registers keyed by the names in `keys`."""

    def __init__(self, netlist, keys):
        self.netlist = netlist
        self.keys = keys
        self.values = {}

    def state(self, instance):
        return random_word("R:" + self.keys.get(instance, "?" + plain(instance)))

    def net(self, net):
        if net in self.values:
            return self.values[net]
        netlist = self.netlist
        driver = netlist.driver.get(net)
        if driver is None:
            value = 0
        elif driver[0] == "const":
            value = driver[1]
        elif driver[0] == "port":
            value = random_word("P:" + driver[1])
        else:
            _, instance, pin = driver
            master_name, pins = netlist.instances[instance]
            cell = netlist.cells[master_name]
            if cell.kind == "comb" and pin in cell.functions:
                function = cell.functions[pin]
                self.values[net] = None
                inputs = {}
                for variable in function.variables():
                    if variable not in pins:
                        raise ValueError(f"{instance} ({master_name}) has no net on {variable}")
                    inputs[variable] = self.net(pins[variable])
                    if inputs[variable] is None:
                        raise ValueError(f"combinational loop through {instance}")
                value = function.evaluate(inputs)
            elif cell.kind in ("flop", "latch") and pin in cell.functions:
                state = self.state(instance)
                value = cell.functions[pin].evaluate({cell.state[0]: state, cell.state[1]: ~state & MASK})
            else:
                value = random_word("M:" + plain(instance) + "/" + pin)
        self.values[net] = value
        return value

    def pin(self, instance, pin):
        net = self.netlist.instances[instance][1].get(pin)
        return 0 if net is None else self.net(net)

    def next_state(self, instance, own_state=None):
        """Next state in functional mode: scan enable and scan data held at 0."""
        master_name, pins = self.netlist.instances[instance]
        cell = self.netlist.cells[master_name]
        state = self.state(instance) if own_state is None else own_state
        values = {cell.state[0]: state}
        if cell.state[1]:
            values[cell.state[1]] = ~state & MASK
        for variable in cell.next_state.variables():
            if variable in values:
                continue
            values[variable] = 0 if variable in ("SCE", "SCD") else self.pin(instance, variable)
        return cell.next_state.evaluate(values)

    ignored_ports = []

    def roots(self):
        """Every point whose function must match: register next states, resets and clocks, clock gate,
        macro and output port pins."""
        netlist = self.netlist
        roots = {}
        for instance, (master_name, pins) in netlist.instances.items():
            cell = netlist.cells[master_name]
            key = self.keys.get(instance, plain(instance))
            if cell.kind in ("flop", "latch"):
                roots[(key, "@next")] = self.next_state(instance)
                for clock in sorted(cell.clock_pins):
                    roots[(key, "@clock")] = self.pin(instance, clock)
                for label, expression in (("@clear", cell.clear), ("@preset", cell.preset)):
                    if expression:
                        roots[(key, label)] = expression.evaluate({v: self.pin(instance, v) for v in expression.variables()})
            elif cell.kind == "gate" or not cell.functions:
                for pin in pins:
                    if macro_direction(cell, pin) == "input" and not re.match(r"DIODE$", pin) and cell.outputs():
                        roots[(key, pin)] = self.pin(instance, pin)
        for name, (direction, net) in netlist.ports.items():
            if direction == "output" and not any(fnmatch.fnmatchcase(name, p) for p in self.ignored_ports):
                roots[("port", name)] = 0 if net is None else self.net(net)
        return roots


def registers(netlist):
    return sorted(name for name, (master, _) in netlist.instances.items()
                  if netlist.cells[master].kind in ("flop", "latch"))


def compare(reference, changed):
    """Pairs the registers of two netlists and returns the pairing and both simulations."""
    reference_registers = {plain(name): name for name in registers(reference)}
    changed_registers = {plain(name): name for name in registers(changed)}
    pairs = {name: name for name in changed_registers if name in reference_registers}
    own = random_word("own state")
    while True:
        reference_keys = {reference_registers[name]: name for name in reference_registers}
        changed_keys = {}
        for name, instance in changed_registers.items():
            changed_keys[instance] = pairs.get(name, "new:" + name)
        first = Simulation(reference, reference_keys)
        second = Simulation(changed, changed_keys)
        free = {}
        paired = set(pairs.values())
        for name, instance in reference_registers.items():
            if name not in paired:
                free.setdefault((first.next_state(instance, own), first.pin(instance, "CLK")), []).append(name)
        found = False
        for name, instance in changed_registers.items():
            if name in pairs:
                continue
            key = (second.next_state(instance, own), second.pin(instance, "CLK"))
            candidates = free.get(key, [])
            if len(candidates) == 1:
                pairs[name] = candidates[0]
                free[key] = []
                found = True
        if not found:
            return pairs, first, second


def differences(first, second):
    first_roots = first.roots()
    second_roots = second.roots()
    changed = sorted(key for key in first_roots if key in second_roots and first_roots[key] != second_roots[key])
    only_first = sorted(key for key in first_roots if key not in second_roots)
    only_second = sorted(key for key in second_roots if key not in first_roots)
    return changed, only_first, only_second


# Patch

class Patch:
    def __init__(self, layout, changed, pairs, first, second, scan_twin):
        self.layout = layout
        self.changed = changed
        self.first = first
        self.second = second
        self.scan_twin = scan_twin
        # changed-netlist register -> layout register
        self.register_map = {}
        layout_registers = {plain(name): name for name in registers(layout)}
        for name, instance in ((plain(n), n) for n in registers(changed)):
            if name in pairs:
                self.register_map[instance] = layout_registers[pairs[name]]
        self.cells = []
        self.registers = []
        self.boundary = []
        self.nets = []
        self.rewires = []
        self.built = {}
        self.counters = defaultdict(int)
        self.index_layout_nets()

    def index_layout_nets(self):
        """Layout nets by signature, with the clock nets, the pin nets and the constants left out."""
        layout = self.layout
        clock_values = set()
        for instance, (master_name, pins) in layout.instances.items():
            cell = layout.cells[master_name]
            for clock in sorted(cell.clock_pins):
                if clock in pins:
                    clock_values.add(self.first.net(pins[clock]))
        pin_nets = {net for _, net in layout.ports.values() if net}
        self.by_value = {}
        for net in sorted(layout.driver):
            if net in pin_nets or layout.driver[net][0] != "inst":
                continue
            value = self.first.net(net)
            if value in clock_values or value in (0, MASK):
                continue
            _, instance, _ = layout.driver[net]
            cell = layout.master(instance)
            rank = (cell.is_buffer(), cell.kind != "comb" and cell.kind != "flop", net)
            if value not in self.by_value or rank < self.by_value[value][0]:
                self.by_value[value] = (rank, net)

    def new_name(self, prefix):
        self.counters[prefix] += 1
        return f"{prefix}_{self.counters[prefix]}"

    def build(self, net):
        """A layout net with the function of the changed netlist's net, made from new cells where none exists."""
        if net in self.built:
            return self.built[net]
        changed = self.changed
        value = self.second.net(net)
        driver = changed.driver.get(net)
        if driver and driver[0] == "inst" and changed.master(driver[1]).kind in ("flop", "latch"):
            instance = driver[1]
            if instance in self.register_map:
                result = self.layout.instances[self.register_map[instance]][1][driver[2]]
            else:
                result = self.new_register(instance)[driver[2]]
        elif value in self.by_value:
            result = self.by_value[value][1]
        elif driver and driver[0] == "const":
            result = self.new_name("eco_net")
            self.nets.append(result)
            self.cells.append((self.new_name("eco_tie"), "sky130_fd_sc_hd__conb_1", {"HI" if value else "LO": result}))
        elif driver and driver[0] == "port":
            result = self.new_boundary_buffer(driver[1])
        elif driver and driver[0] == "inst" and changed.master(driver[1]).kind == "comb":
            master_name, pins = changed.instances[driver[1]]
            result = self.new_name("eco_net")
            self.built[net] = result
            self.nets.append(result)
            connections = {}
            for pin, pin_net in pins.items():
                if pin == driver[2]:
                    connections[pin] = result
                elif changed.cells[master_name].directions.get(pin) == "input":
                    connections[pin] = self.build(pin_net)
            self.cells.append((self.new_name("eco"), master_name, connections))
        else:
            raise ValueError(f"no way to build net {sorted(changed.net_names.get(net, {net}))[0]} ({driver})")
        self.built[net] = result
        return result

    def new_boundary_buffer(self, port):
        net = self.layout.ports[port][1]
        if net is None:
            raise ValueError(f"port {port} has no net in the layout")
        output = self.new_name("eco_net")
        self.nets.append(output)
        name = self.new_name("eco_input")
        self.cells.append((name, "sky130_fd_sc_hd__buf_16", {"A": net, "X": output}))
        self.boundary.append((name, port))
        return output

    def new_register(self, instance):
        for entry in self.registers:
            if entry[0] == database_name(instance):
                return entry[3]
        master_name, pins = self.changed.instances[instance]
        cell = self.changed.cells[master_name]
        twin = self.scan_twin(master_name)
        outputs = {}
        for pin in cell.outputs():
            if pin in pins:
                outputs[pin] = self.new_name("eco_net")
                self.nets.append(outputs[pin])
        entry = (database_name(instance), twin, {}, outputs, None)
        self.registers.append(entry)
        for pin in cell.inputs():
            if pin in cell.clock_pins:
                continue
            entry[2][pin] = self.build(pins[pin])
        clock_pin = sorted(cell.clock_pins)[0]
        clock = self.changed.driver[pins[clock_pin]]
        if clock[0] == "port":
            source = ("port", clock[1], clock_pin)
        else:
            source = (database_name(plain(clock[1])), clock[2], clock_pin)
        self.registers[self.registers.index(entry)] = entry[:4] + (source,)
        return outputs


def cone(netlist, roots):
    """Instances and pins in the combinational fan-in of the given (instance, pin) roots."""
    seen = set()
    pins = set(roots)
    pending = [netlist.instances[instance][1].get(pin) for instance, pin in roots]
    while pending:
        net = pending.pop()
        if net is None or net in seen:
            continue
        seen.add(net)
        driver = netlist.driver.get(net)
        if driver and driver[0] == "inst" and netlist.master(driver[1]).kind == "comb":
            instance = driver[1]
            for pin, pin_net in netlist.instances[instance][1].items():
                if netlist.master(instance).directions.get(pin) == "input":
                    pins.add((instance, pin))
                    pending.append(pin_net)
    return pins


def root_pins(netlist, simulation, key):
    """The instance pins behind a root key, in one netlist."""
    name, label = key
    if name == "port":
        return []
    if not hasattr(simulation, "by_key"):
        simulation.by_key = {simulation.keys.get(i, plain(i)): i for i in netlist.instances}
    instance = simulation.by_key.get(name)
    if instance is None:
        return []
    cell = netlist.master(instance)
    if label == "@next":
        return [(instance, pin) for pin in cell.next_state.variables() if pin in netlist.instances[instance][1]
                and pin not in ("SCE", "SCD")]
    if label == "@clock":
        return [(instance, pin) for pin in sorted(cell.clock_pins)]
    if label in ("@clear", "@preset"):
        expression = cell.clear if label == "@clear" else cell.preset
        return [(instance, pin) for pin in expression.variables()]
    return [(instance, label)]


def fanin(netlist, net):
    """Nets in the combinational fan-in of a net, the net included."""
    seen = set()
    pending = [net]
    while pending:
        net = pending.pop()
        if net in seen:
            continue
        seen.add(net)
        driver = netlist.driver.get(net)
        if driver and driver[0] == "inst" and netlist.master(driver[1]).kind == "comb":
            cell = netlist.master(driver[1])
            pending.extend(n for p, n in netlist.instances[driver[1]][1].items() if cell.directions.get(p) == "input")
    return seen


def live_instances(netlist, removed=frozenset()):
    """Instances that some register, clock gate, macro or output port reads, through combinational cells."""
    live = set()
    pending = []
    for instance, (master_name, pins) in netlist.instances.items():
        if instance in removed:
            continue
        cell = netlist.cells[master_name]
        if cell.kind != "comb" or (not cell.functions and cell.outputs()):
            live.add(instance)
            pending.extend(net for pin, net in pins.items() if macro_direction(cell, pin) == "input")
    for direction, net in netlist.ports.values():
        if direction == "output" and net:
            pending.append(net)
    seen = set()
    while pending:
        net = pending.pop()
        if net in seen:
            continue
        seen.add(net)
        driver = netlist.driver.get(net)
        if driver and driver[0] == "inst" and driver[1] not in live and driver[1] not in removed:
            instance = driver[1]
            live.add(instance)
            cell = netlist.master(instance)
            pending.extend(net for pin, net in netlist.instances[instance][1].items() if cell.directions.get(pin) == "input")
    return live


def apply(layout, patch, removed=()):
    """The layout netlist with the patch applied, for the check."""
    result = Netlist(layout.cells)
    result.ports = dict(layout.ports)
    result.instances = {name: (master, dict(pins)) for name, (master, pins) in layout.instances.items() if name not in removed}
    for name, master, connections in patch.cells:
        result.instances[name] = (master, dict(connections))
    for name, master, inputs, outputs, source in patch.registers:
        result.instances[name] = (master, {**inputs, **outputs})
        if source[0] == "port":
            result.instances[name][1][source[2]] = layout.ports[source[1]][1]
        else:
            result.instances[name][1][source[2]] = layout.instances[source[0]][1][source[1]]
    for instance, pin, net in patch.rewires:
        result.instances[instance][1][pin] = net
    result.build_maps()
    return result


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--liberty", action="append", required=True)
    parser.add_argument("--frozen", required=True, help="frozen synthesized netlist")
    parser.add_argument("--changed", required=True, help="synthesized netlist of the changed RTL")
    parser.add_argument("--layout", required=True, help="the routed database's netlist, as the ECO script dumps it")
    parser.add_argument("--edits", required=True, help="Tcl file of edits for the database")
    parser.add_argument("--inserted-port", action="append", default=[],
                        help="output ports that the layout adds, such as scan outputs (glob)")
    arguments = parser.parse_args()
    Simulation.ignored_ports = arguments.inserted_port

    cells = read_liberty(arguments.liberty, {})

    def scan_twin(master_name):
        match = re.match(r"^(sky130_fd_sc_hd__)(e?df[a-z]+_[0-9]+)$", master_name)
        if not match or match.group(1) + "s" + match.group(2) not in cells:
            raise ValueError(f"{master_name} has no scan twin")
        return match.group(1) + "s" + match.group(2)

    frozen = VerilogReader(arguments.frozen, cells).netlist
    changed = VerilogReader(arguments.changed, cells).netlist
    layout = read_layout(arguments.layout, cells)
    print(f"ECO netlists: frozen {len(frozen.instances)} cells, changed {len(changed.instances)} cells, "
          f"layout {len(layout.instances)} cells with signal pins")

    # Frozen against changed synthesis, for the record and as the reference for the layout
    pairs, frozen_simulation, changed_simulation = compare(frozen, changed)
    renamed = sorted((new, old) for new, old in pairs.items() if new != old)
    changed_roots, removed_roots, new_roots = differences(frozen_simulation, changed_simulation)
    changed_registers = sorted({name for name, label in changed_roots if name != "port"})
    new_registers = sorted({name for name, label in new_roots})
    removed_registers = sorted({name for name, label in removed_roots})
    print(f"ECO registers: {len(registers(frozen))} frozen, {len(registers(changed))} changed netlist, "
          f"{len(renamed)} renamed, {len(new_registers)} new, {len(removed_registers)} removed, "
          f"{len(changed_registers)} with another function")
    for new, old in renamed:
        print(f"  renamed {old} -> {new}")
    for name in new_registers:
        print(f"  new {name}")
    for name in removed_registers:
        print(f"  removed {name}")
    for name in changed_registers:
        print(f"  changed {name}")

    # The layout against the changed netlist: the same differences, or the layout is not the frozen design
    layout_pairs, layout_simulation, target_simulation = compare(layout, changed)
    layout_changed, layout_removed, layout_new = differences(layout_simulation, target_simulation)
    if (layout_changed, layout_removed, layout_new) != (changed_roots, removed_roots, new_roots):
        extra = sorted(set(layout_changed) ^ set(changed_roots))[:20]
        raise SystemExit(f"ECO error: the layout differs from the frozen netlist beyond the change: {extra}")
    if removed_roots:
        raise SystemExit("ECO error: removed registers are not handled")

    patch = Patch(layout, changed, layout_pairs, layout_simulation, target_simulation, scan_twin)

    # Substitution at renamed signals: a wire that keeps its name but gets a new function is fed to the
    # layout's loads of its old function inside the changed cones. Failing that, the changed cones are
    # copied whole.
    target_pins = set()
    for key in changed_roots:
        target_pins.update(root_pins(layout, layout_simulation, key))
    layout_cone = cone(layout, target_pins)
    other_pins = set()
    for key in layout_simulation.roots():
        if key not in changed_roots:
            other_pins.update(root_pins(layout, layout_simulation, key))
    shared = cone(layout, other_pins)
    substitutions = []
    for net, names in sorted(frozen.net_names.items(), key=lambda item: sorted(item[1])[0]):
        for name in sorted(names):
            if re.match(r"^_\d+_$|.*\$", name) or name in frozen.ports:
                continue
            target = next((n for n, ns in changed.net_names.items() if name in ns), None)
            if target is None:
                continue
            old_value = frozen_simulation.net(net)
            if old_value == changed_simulation.net(target):
                continue
            substitutions.append((name, old_value, target))
    print(f"ECO substitution points: {len(substitutions)} ({', '.join(name for name, _, _ in substitutions[:12])})")

    def try_substitution(points):
        trial = Patch(layout, changed, layout_pairs, layout_simulation, target_simulation, scan_twin)
        for name, old_value, target in points:
            new_net = trial.build(target)
            for net, value in sorted(layout_simulation.values.items()):
                if value != old_value or net not in layout.loads:
                    continue
                for load in layout.loads[net]:
                    if load[0] != "inst":
                        continue
                    _, instance, pin = load
                    if (instance, pin) in layout_cone and (instance, pin) not in shared:
                        if layout.master(instance).is_buffer() and layout_simulation.net(
                                layout.instances[instance][1][layout.master(instance).outputs()[0]]) == old_value:
                            continue
                        trial.rewires.append((instance, pin, new_net))
        return trial

    def check(trial):
        for instance in registers(changed):
            if instance not in trial.register_map:
                trial.new_register(instance)
        patched = apply(layout, trial)
        keys = dict(layout_simulation.keys)
        for name, *_ in trial.registers:
            keys[name] = "new:" + plain(name)
        simulation = Simulation(patched, keys)
        target_keys = {i: ("new:" + plain(i) if i not in trial.register_map else layout_simulation.keys[trial.register_map[i]])
                       for i in registers(changed)}
        target = Simulation(changed, target_keys)
        mismatched, only_layout, only_target = differences(simulation, target)
        return mismatched + only_layout + only_target

    # Points that lie behind another point are tried last, since the upstream ones may do alone.
    targets = {target for _, _, target in substitutions}
    upstream = [point for point in substitutions if not (fanin(changed, point[2]) - {point[2]}) & targets]
    patch = None
    for points in ([upstream] if upstream != substitutions else []) + ([substitutions] if substitutions else []):
        trial = try_substitution(points)
        left = check(trial)
        if not left and trial.rewires:
            patch = trial
            print(f"ECO method: substitution at {len(points)} renamed signals, {len(trial.rewires)} loads moved")
            break
        print(f"ECO method: substitution at {len(points)} signals left {len(left)} points different")
    if patch is None and substitutions:
        print("ECO method: copying the changed cones instead")
    if patch is None:
        patch = Patch(layout, changed, layout_pairs, layout_simulation, target_simulation, scan_twin)
        for key in changed_roots:
            name, label = key
            changed_instance = next(i for i in changed.instances if target_simulation.keys.get(i) == name)
            for instance, pin in root_pins(layout, layout_simulation, key):
                changed_net = changed.instances[changed_instance][1].get(pin)
                if changed_net is None:
                    raise SystemExit(f"ECO error: {changed_instance} has no pin {pin}")
                if target_simulation.net(changed_net) != layout_simulation.pin(instance, pin):
                    patch.rewires.append((instance, pin, patch.build(changed_net)))
        left = check(patch)
        if left:
            raise SystemExit(f"ECO error: the patched layout still differs at {left[:10]}")
        print(f"ECO method: changed cones copied, {len(patch.rewires)} register pins moved")

    # Sweep: what no register, macro, clock gate or port reads any more
    before = live_instances(layout)
    patched = apply(layout, patch)
    after = live_instances(patched)
    dead = sorted(i for i in layout.instances if i in before and i not in after)
    removed_nets = set()
    for instance in dead:
        for pin, net in layout.instances[instance][1].items():
            removed_nets.add(net)
    diodes = sorted(i for i, (master, pins) in layout.instances.items()
                    if "diode" in master and all(net in removed_nets for net in pins.values())
                    and all(patched.driver.get(net) is None or patched.driver[net][0] == "inst" and patched.driver[net][1] in dead
                            for net in pins.values()))
    swept = apply(layout, patch, set(dead) | set(diodes))
    used = set()
    for _, pins in swept.instances.values():
        used.update(pins.values())
    used.update(net for _, net in swept.ports.values() if net)
    removed_nets = sorted(net for net in removed_nets if net not in used)
    mismatched = check(patch)
    if mismatched:
        raise SystemExit(f"ECO error: the swept layout differs at {mismatched[:10]}")

    # Record
    masters = defaultdict(int)
    for _, master, _ in patch.cells:
        masters[master.replace("sky130_fd_sc_hd__", "")] += 1
    for _, master, _, _, _ in patch.registers:
        masters[master.replace("sky130_fd_sc_hd__", "")] += 1
    removed_masters = defaultdict(int)
    for instance in dead + diodes:
        removed_masters[layout.instances[instance][0].replace("sky130_fd_sc_hd__", "")] += 1
    print(f"ECO cells added: {len(patch.cells) + len(patch.registers)} "
          f"({', '.join(f'{count} {master}' for master, count in sorted(masters.items()))})")
    print(f"ECO cells removed: {len(dead) + len(diodes)} "
          f"({', '.join(f'{count} {master}' for master, count in sorted(removed_masters.items()))})")
    print(f"ECO nets added: {len(patch.nets)}, removed: {len(removed_nets)}, load pins moved: {len(patch.rewires)}")
    print(f"ECO check: the patched layout matches the changed netlist at every register, clock gate, macro pin "
          f"and output port on {WIDTH} random vectors")

    def tcl(word):
        return "{" + word + "}"

    with open(arguments.edits, "w") as handle:
        handle.write("# Generated by flow/lib/eco_patch.py\n")
        handle.write("set eco_nets {" + " ".join(tcl(n) for n in patch.nets) + "}\n")
        handle.write("set eco_cells {\n")
        for name, master, connections in patch.cells:
            pins = " ".join(f"{tcl(pin)} {tcl(net)}" for pin, net in sorted(connections.items()))
            handle.write(f"  {{{tcl(name)} {master} {{{pins}}}}}\n")
        handle.write("}\nset eco_registers {\n")
        for name, master, inputs, outputs, source in patch.registers:
            pins = " ".join(f"{tcl(pin)} {tcl(net)}" for pin, net in sorted({**inputs, **outputs}.items()))
            handle.write(f"  {{{tcl(name)} {master} {{{pins}}} {{{tcl(source[0])} {tcl(source[1])} {tcl(source[2])}}}}}\n")
        handle.write("}\nset eco_boundary {\n")
        for name, port in patch.boundary:
            handle.write(f"  {{{tcl(name)} {tcl(port)}}}\n")
        handle.write("}\nset eco_rewires {\n")
        for instance, pin, net in patch.rewires:
            handle.write(f"  {{{tcl(instance)} {tcl(pin)} {tcl(net)}}}\n")
        handle.write("}\nset eco_removed_cells {\n")
        for instance in dead + diodes:
            handle.write(f"  {tcl(instance)}\n")
        handle.write("}\nset eco_removed_nets {\n")
        for net in removed_nets:
            handle.write(f"  {tcl(net)}\n")
        handle.write("}\n")


if __name__ == "__main__":
    main()

#!/usr/bin/env python3
# Functional patch from two synthesized netlists

import argparse
import gzip
import hashlib
import itertools
import os
import random
import re
import sys
import time


class CompareError(Exception):
    pass


# Liberty

LIBERTY_TOKEN = re.compile(
    r'(?P<brace>[{}])'
    r'|\b(?P<group>cell|pin|bus|ff|latch|statetable|type)\s*\(\s*"?(?P<group_name>[^)"]*?)"?\s*\)\s*\{'
    r'|\b(?P<attribute>direction|function|clock|bus_type|bit_from|bit_to|clock_gating_integrated_cell)'
    r'\s*:\s*(?P<value>"[^"]*"|[^;\s]+)')


class Cell:
    def __init__(self, name, macro):
        self.name = name
        self.macro = macro
        self.directions = {}
        self.functions = {}
        self.clocks = set()
        self.buses = {}
        self.sequential = False
        self.clock_gate = False
        self.kind = None
        self.symmetry = None
        self.vector = None
        self.key = None

    def inputs(self):
        return sorted(pin for pin, direction in self.directions.items() if direction == "input")

    def outputs(self):
        return sorted(pin for pin, direction in self.directions.items() if direction == "output")


def read_liberty(path, cells, macro):
    opener = gzip.open if path.endswith(".gz") else open
    with opener(path, "rt") as handle:
        text = handle.read()
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S).replace("\\\n", " ")
    types = {}
    stack = []
    for match in LIBERTY_TOKEN.finditer(text):
        if match.group("brace") == "}":
            if not stack:
                raise CompareError(f"{path}: unbalanced braces")
            stack.pop()
            continue
        if match.group("brace") == "{":
            stack.append(("other", None))
            continue
        if match.group("group"):
            group, name = match.group("group"), match.group("group_name")
            if group == "cell":
                cell = Cell(name, macro)
                cells.setdefault(name, cell)
                stack.append(("cell", cells[name]))
            elif group in ("pin", "bus") and stack and stack[-1][0] in ("cell", "bus"):
                cell = stack[-1][1] if stack[-1][0] == "cell" else stack[-1][1][0]
                stack.append((group, (cell, name)))
            elif group in ("ff", "latch", "statetable") and stack and stack[-1][0] == "cell":
                stack[-1][1].sequential = True
                stack.append(("other", None))
            elif group == "type":
                types[name] = {}
                stack.append(("type", types[name]))
            else:
                stack.append(("other", None))
            continue
        attribute, value = match.group("attribute"), match.group("value").strip('"')
        if not stack:
            continue
        kind, owner = stack[-1]
        if kind == "type" and attribute in ("bit_from", "bit_to"):
            owner[attribute] = int(value)
        elif kind == "cell" and attribute == "clock_gating_integrated_cell":
            owner.clock_gate = True
        elif kind in ("pin", "bus"):
            cell, name = owner
            if attribute == "direction":
                if kind == "pin" and len(stack) > 1 and stack[-2][0] == "bus":
                    continue
                cell.directions[name] = value
            elif attribute == "function" and kind == "pin":
                cell.functions[name] = value
            elif attribute == "clock" and value == "true":
                cell.clocks.add(name)
            elif attribute == "bus_type":
                cell.buses[name] = value
    if stack:
        raise CompareError(f"{path}: unbalanced braces at the end")
    for cell in cells.values():
        for bus, type_name in list(cell.buses.items()):
            if isinstance(type_name, str):
                if type_name not in types:
                    raise CompareError(f"{path}: bus type {type_name} of {cell.name} is not defined")
                cell.buses[bus] = (types[type_name]["bit_from"], types[type_name]["bit_to"])


# Boolean functions of the cells, to find buffers, constants and pins that may swap

def parse_function(text, pins):
    tokens = re.findall(r"[A-Za-z_][A-Za-z0-9_]*|[01]|[!'()*&+|^]", text)
    position = 0

    def peek():
        return tokens[position] if position < len(tokens) else None

    def take():
        nonlocal position
        position += 1
        return tokens[position - 1]

    def expression():
        node = term()
        while peek() in ("+", "|", "^"):
            operator = take()
            node = (operator, node, term())
        return node

    def term():
        node = factor()
        while peek() is not None and peek() not in ("+", "|", "^", ")"):
            if peek() in ("*", "&"):
                take()
            node = ("*", node, factor())
        return node

    def factor():
        token = take()
        if token == "!":
            node = ("!", factor())
        elif token == "(":
            node = expression()
            if take() != ")":
                raise CompareError(f"function {text!r}: no closing parenthesis")
        elif token in ("0", "1"):
            node = ("const", int(token))
        elif token in pins:
            node = ("pin", token)
        else:
            raise CompareError(f"function {text!r}: unknown term {token!r}")
        while peek() == "'":
            take()
            node = ("!", node)
        return node

    tree = expression()
    if position != len(tokens):
        raise CompareError(f"function {text!r}: unparsed rest")
    return tree


def evaluate(tree, values):
    kind = tree[0]
    if kind == "pin":
        return values[tree[1]]
    if kind == "const":
        return tree[1]
    if kind == "!":
        return 1 - evaluate(tree[1], values)
    left, right = evaluate(tree[1], values), evaluate(tree[2], values)
    if kind == "*":
        return left & right
    if kind in ("+", "|"):
        return left | right
    return left ^ right


def python_of(tree):
    kind = tree[0]
    if kind == "pin":
        return "pin_" + tree[1]
    if kind == "const":
        return "mask" if tree[1] else "0"
    if kind == "!":
        return f"(mask & ~{python_of(tree[1])})"
    operator = {"*": "&", "+": "|", "|": "|", "^": "^"}[kind]
    return f"({python_of(tree[1])} {operator} {python_of(tree[2])})"


def classify(cell):
    """Sort a cell into register, clock gate, macro, buffer, constant or gate."""
    if cell.macro:
        cell.kind = "macro"
        return
    if cell.clock_gate:
        cell.kind = "clock_gate"
        return
    if cell.sequential:
        cell.kind = "register"
        return
    inputs, outputs = cell.inputs(), cell.outputs()
    if not outputs or any(pin not in cell.functions for pin in outputs):
        cell.kind = "physical"
        return
    trees = {pin: parse_function(cell.functions[pin], inputs) for pin in outputs}
    arguments = ", ".join(["mask"] + ["pin_" + pin for pin in inputs])
    cell.vector = {pin: eval(f"lambda {arguments}: {python_of(tree)}") for pin, tree in trees.items()}
    rows = list(itertools.product((0, 1), repeat=len(inputs)))
    tables = {pin: tuple(evaluate(tree, dict(zip(inputs, row))) for row in rows) for pin, tree in trees.items()}
    if not inputs:
        cell.kind = "constant"
        cell.key = ("constant", tuple(sorted((pin, table[0]) for pin, table in tables.items())))
        return
    if len(inputs) == 1 and len(outputs) == 1 and tables[outputs[0]] == (0, 1):
        cell.kind = "buffer"
        return
    cell.kind = "gate"

    # Group the inputs that swap without changing any output
    group = {pin: pin for pin in inputs}
    for first, second in itertools.combinations(range(len(inputs)), 2):
        swapped = []
        for row in rows:
            row = list(row)
            row[first], row[second] = row[second], row[first]
            swapped.append(tuple(row))
        index = {row: number for number, row in enumerate(rows)}
        if all(table[index[row]] == table[number] for table in tables.values()
               for number, row in enumerate(swapped)):
            group[inputs[second]] = group[inputs[first]]
    cell.symmetry = group
    cell.key = ("gate", tuple(inputs), tuple(sorted(tables.items())))


# Netlist

IDENTIFIER = r"(?:\\\S+|[A-Za-z_][A-Za-z0-9_$]*)"
HEADER_END = re.compile(r"^.*\);\s*$")
DECLARATION = re.compile(r"^\s*(input|output|wire)\s+(?:\[(\d+):(\d+)\]\s+)?(" + IDENTIFIER + r")\s*;\s*$")
INSTANCE = re.compile(r"^\s*([A-Za-z_][A-Za-z0-9_]*)\s+(" + IDENTIFIER + r")\s*\(\s*$")
CONNECTION = re.compile(r"^\s*\.([A-Za-z_][A-Za-z0-9_]*)\((.*)\)\s*,?\s*$")
INSTANCE_END = re.compile(r"^\s*\);\s*$")
ASSIGN = re.compile(r"^\s*assign\s+(.+?)\s*=\s*(.+?)\s*;\s*$")
EXPRESSION_TOKEN = re.compile(
    r"\s*(?:(?P<open>\{)|(?P<close>\})|(?P<comma>,)"
    r"|(?P<constant>\d+'[bB][01]+)"
    r"|(?P<name>" + IDENTIFIER + r")(?:\s*\[(?P<msb>\d+)(?::(?P<lsb>\d+))?\])?)")


def plain(name):
    return name[1:] if name.startswith("\\") else name


class Netlist:
    def __init__(self, path):
        self.path = path
        self.module = None
        self.inputs = []
        self.outputs = []
        self.ranges = {}
        self.instances = {}
        self.aliases = []
        self.parse()

    def fail(self, number, line, reason):
        raise CompareError(f"{self.path}:{number}: {reason}: {line.strip()[:160]}")

    def bits(self, expression, number, line):
        """Expand a pin's expression into net names, the most significant bit first."""
        result = []
        depth = 0
        position = 0
        while position < len(expression):
            match = EXPRESSION_TOKEN.match(expression, position)
            if not match or match.end() == position:
                if expression[position:].strip() == "":
                    break
                self.fail(number, line, "unparsed expression")
            position = match.end()
            if match.group("open"):
                depth += 1
            elif match.group("close"):
                depth -= 1
            elif match.group("comma"):
                if depth != 1:
                    self.fail(number, line, "comma outside a concatenation")
            elif match.group("constant"):
                digits = match.group("constant").split("'")[1][1:]
                width = int(match.group("constant").split("'")[0])
                if len(digits) != width:
                    self.fail(number, line, "constant of the wrong width")
                result.extend(f"1'b{digit}" for digit in digits)
            else:
                name = plain(match.group("name"))
                if match.group("msb") is not None:
                    msb = int(match.group("msb"))
                    lsb = int(match.group("lsb")) if match.group("lsb") is not None else msb
                    step = -1 if msb >= lsb else 1
                    result.extend(f"{name}[{bit}]" for bit in range(msb, lsb + step, step))
                elif name in self.ranges:
                    msb, lsb = self.ranges[name]
                    step = -1 if msb >= lsb else 1
                    result.extend(f"{name}[{bit}]" for bit in range(msb, lsb + step, step))
                else:
                    result.append(name)
        if depth != 0:
            self.fail(number, line, "unbalanced braces")
        return result

    def parse(self):
        state = "outside"
        instance = None
        with open(self.path) as handle:
            lines = handle.readlines()
        comment = False
        for number, line in enumerate(lines, 1):
            text = line.strip()
            if comment:
                if "*/" in text:
                    comment = False
                continue
            if text.startswith("/*"):
                comment = "*/" not in text
                continue
            if text == "" or text.startswith("//"):
                continue
            if state == "outside":
                match = re.match(r"^module\s+(" + IDENTIFIER + r")\s*\(", text)
                if not match:
                    self.fail(number, line, "expected a module")
                if self.module is not None:
                    self.fail(number, line, "a second module; the netlist must be flat")
                self.module = plain(match.group(1))
                state = "body" if HEADER_END.match(text) else "header"
            elif state == "header":
                if not re.match(r"^[A-Za-z0-9_\\\[\]$.,\s]*(\);)?$", text):
                    self.fail(number, line, "unparsed module header")
                if HEADER_END.match(text):
                    state = "body"
            elif state == "body":
                declaration = DECLARATION.match(line)
                start = INSTANCE.match(line)
                assign = ASSIGN.match(line)
                if declaration:
                    kind, msb, lsb, name = declaration.groups()
                    name = plain(name)
                    if msb is not None:
                        self.ranges[name] = (int(msb), int(lsb))
                    if kind in ("input", "output"):
                        nets = [name] if msb is None else self.bits(name, number, line)
                        (self.inputs if kind == "input" else self.outputs).extend(nets)
                elif start:
                    master, name = start.group(1), plain(start.group(2))
                    if name in self.instances:
                        self.fail(number, line, "instance named twice")
                    instance = {"master": master, "pins": {}, "line": number}
                    self.instances[name] = instance
                    state = "instance"
                elif assign:
                    target = self.bits(assign.group(1), number, line)
                    source = self.bits(assign.group(2), number, line)
                    if len(target) != len(source):
                        self.fail(number, line, "assignment of unequal widths")
                    self.aliases.extend(zip(target, source))
                elif text == "endmodule":
                    state = "done"
                else:
                    self.fail(number, line, "unparsed netlist line")
            elif state == "instance":
                connection = CONNECTION.match(line)
                if connection:
                    pin, expression = connection.groups()
                    if pin in instance["pins"]:
                        self.fail(number, line, "pin connected twice")
                    instance["pins"][pin] = self.bits(expression, number, line) if expression.strip() else []
                elif INSTANCE_END.match(line):
                    state = "body"
                else:
                    self.fail(number, line, "unparsed connection")
            else:
                self.fail(number, line, "text after endmodule")
        if state != "done":
            raise CompareError(f"{self.path}: ends inside {state}, without endmodule")


def read_register_record(path):
    """Map each kept register's instance to its RTL name and output pin."""
    registers = {}
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            if line.startswith("#"):
                continue
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 6:
                raise CompareError(f"{path}:{number}: expected six columns: {line.strip()[:120]}")
            source, fate, instance, pin, polarity, _ = fields
            if fate == "removed":
                continue
            if fate != "kept":
                raise CompareError(f"{path}:{number}: unknown fate {fate!r}")
            registers[instance] = (source, pin, polarity)
    return registers


# Design graph: drivers, sinks and a signature of every net's cone

class Design:
    def __init__(self, netlist_path, register_path, cells):
        self.netlist = Netlist(netlist_path)
        self.record = read_register_record(register_path)
        self.cells = cells
        self.driver = {}
        self.registers = {}
        self.source = {}
        self.signatures = {}
        self.build()

    def pin_bits(self, cell, pin, nets, name):
        if pin in cell.buses:
            msb, lsb = cell.buses[pin]
            step = -1 if msb >= lsb else 1
            bits = [f"{pin}[{bit}]" for bit in range(msb, lsb + step, step)]
            if len(bits) != len(nets):
                raise CompareError(f"{self.netlist.path}: {name}.{pin} has {len(nets)} bits, the bus {len(bits)}")
            return list(zip(bits, nets))
        if pin not in cell.directions:
            raise CompareError(f"{self.netlist.path}: {name} ({cell.name}) has no pin {pin}")
        if len(nets) > 1:
            raise CompareError(f"{self.netlist.path}: {name}.{pin} is one bit wide, given {len(nets)}")
        return [(pin, nets[0])] if nets else []

    def build(self):
        netlist = self.netlist
        for net in netlist.inputs:
            self.source[net] = ("port", net)
        for target, source in netlist.aliases:
            raise CompareError(f"{netlist.path}: assign {target} = {source}: assignments are not handled")
        seen_registers = set()
        for name, instance in netlist.instances.items():
            cell = self.cells.get(instance["master"])
            if cell is None:
                raise CompareError(f"{netlist.path}:{instance['line']}: no library cell {instance['master']}")
            instance["cell"] = cell
            connections = []
            for pin, nets in instance["pins"].items():
                connections.extend(self.pin_bits(cell, pin, nets, name))
            instance["bits"] = dict(connections)
            bus_direction = {f"{bus}[{bit}]": cell.directions.get(bus)
                             for bus, (msb, lsb) in cell.buses.items()
                             for bit in range(min(msb, lsb), max(msb, lsb) + 1)}
            for pin, net in connections:
                direction = cell.directions.get(pin) or bus_direction.get(pin)
                if direction == "output":
                    if net.startswith("1'b"):
                        raise CompareError(f"{netlist.path}: {name}.{pin} drives a constant")
                    if net in self.driver or net in self.source:
                        raise CompareError(f"{netlist.path}: net {net} has a second driver, {name}.{pin}")
                    self.driver[net] = (name, pin)
                elif direction != "input":
                    raise CompareError(f"{netlist.path}: {name}.{pin} has direction {direction}")
            if cell.kind == "register":
                if name not in self.record:
                    raise CompareError(f"{netlist.path}: register {name} is not in the register record")
                register, out_pin, polarity = self.record[name]
                if register in self.registers:
                    raise CompareError(f"{netlist.path}: register {register} has two instances")
                self.registers[register] = name
                seen_registers.add(name)
        missing = set(self.record) - seen_registers
        if missing:
            raise CompareError(f"{netlist.path}: registers of the record not in the netlist: {sorted(missing)[:5]}")

    def source_of(self, net):
        """The name of a cone's start: a register, port, macro or clock gate output, or a constant."""
        if net.startswith("1'b"):
            return ("constant", net[-1])
        if net in self.source:
            return self.source[net]
        if net not in self.driver:
            return ("undriven", net)
        name, pin = self.driver[net]
        instance = self.netlist.instances[name]
        kind = instance["cell"].kind
        if kind == "register":
            register, out_pin, polarity = self.record[name]
            if pin != out_pin:
                return ("register", register, pin, "other")
            return ("register", register, pin, polarity)
        if kind == "macro":
            return ("macro", name, pin)
        if kind == "clock_gate":
            return ("clock_gate", name, pin)
        return None

    def signature(self, net):
        """Hash of a net's cone down to its sources; buffers are wires, like pins sort together."""
        stack = [(net, False)]
        visiting = set()
        while stack:
            current, expanded = stack.pop()
            if current in self.signatures:
                continue
            source = self.source_of(current)
            if source is not None:
                self.signatures[current] = hashlib.sha1(repr(source).encode()).digest()
                continue
            name, pin = self.driver[current]
            instance = self.netlist.instances[name]
            cell = instance["cell"]
            if cell.kind == "physical":
                raise CompareError(f"{self.netlist.path}: {name} ({cell.name}) drives {current} without a function")
            inputs = [instance["bits"].get(input_pin, "1'bz") for input_pin in cell.inputs()]
            if not expanded:
                if current in visiting:
                    raise CompareError(f"{self.netlist.path}: combinational loop through {current}")
                visiting.add(current)
                stack.append((current, True))
                for input_net in inputs:
                    if input_net in visiting:
                        raise CompareError(f"{self.netlist.path}: combinational loop through {input_net}")
                    if input_net not in self.signatures:
                        stack.append((input_net, False))
                continue
            visiting.discard(current)
            if cell.kind == "buffer":
                digest = self.signatures[inputs[0]]
            elif cell.kind == "constant":
                digest = hashlib.sha1(repr(("constant", dict(cell.key[1])[pin])).encode()).digest()
            else:
                groups = {}
                for input_pin, input_net in zip(cell.inputs(), inputs):
                    groups.setdefault(cell.symmetry[input_pin], []).append(self.signatures[input_net])
                payload = (cell.key, pin, tuple((group, tuple(sorted(digests)))
                                                for group, digests in sorted(groups.items())))
                digest = hashlib.sha1(repr(payload).encode()).digest()
            self.signatures[current] = digest
        return self.signatures[net]

    def endpoints(self):
        """Every sink by a name that both netlists share, with its net and role."""
        if hasattr(self, "_endpoints"):
            return self._endpoints
        result = {}
        for net in self.netlist.outputs:
            result[("port", net, "")] = (net, "data")
        for name, instance in self.netlist.instances.items():
            cell = instance["cell"]
            if cell.kind not in ("register", "macro", "clock_gate"):
                continue
            owner = self.record[name][0] if cell.kind == "register" else name
            for pin, net in instance["bits"].items():
                base_pin = pin.split("[")[0]
                if cell.directions.get(base_pin) != "input":
                    continue
                role = "clock" if base_pin in cell.clocks else "data"
                result[(cell.kind, owner, pin)] = (net, role)
        self._endpoints = result
        return result

    def simulate(self, net, values, stimulus, mask):
        """Value of a net over many patterns at once, from the values that stimulus gives each source."""
        stack = [(net, False)]
        while stack:
            current, expanded = stack.pop()
            if current in values:
                continue
            source = self.source_of(current)
            if source is not None:
                values[current] = stimulus(source)
                continue
            name, pin = self.driver[current]
            instance = self.netlist.instances[name]
            cell = instance["cell"]
            inputs = [instance["bits"].get(input_pin, "1'bz") for input_pin in cell.inputs()]
            if not expanded:
                stack.append((current, True))
                stack.extend((input_net, False) for input_net in inputs if input_net not in values)
                continue
            if cell.kind == "buffer":
                values[current] = values[inputs[0]]
            elif cell.kind == "constant":
                values[current] = mask if dict(cell.key[1])[pin] else 0
            else:
                values[current] = cell.vector[pin](mask, *(values[input_net] for input_net in inputs))
        return values[net]

    def support(self, net):
        """Sources of a net's cone."""
        sources = set()
        stack = [net]
        seen = set()
        while stack:
            current = stack.pop()
            if current in seen:
                continue
            seen.add(current)
            source = self.source_of(current)
            if source is not None:
                sources.add(source)
                continue
            name, pin = self.driver[current]
            instance = self.netlist.instances[name]
            stack.extend(instance["bits"].get(input_pin, "1'bz") for input_pin in instance["cell"].inputs())
        return sources

    def cone(self, net):
        """Cells between a net and its sources, buffers and constants included."""
        cells = set()
        stack = [net]
        seen = set()
        while stack:
            current = stack.pop()
            if current in seen:
                continue
            seen.add(current)
            if self.source_of(current) is not None:
                continue
            name, pin = self.driver[current]
            cells.add(name)
            instance = self.netlist.instances[name]
            for input_pin in instance["cell"].inputs():
                if input_pin in instance["bits"]:
                    stack.append(instance["bits"][input_pin])
        return cells


# Patch

def tcl_word(text):
    if text == "":
        return "{}"
    if re.search(r'[\s{}\[\]$\\";]', text):
        if "{" in text or "}" in text or text.endswith("\\"):
            raise CompareError(f"name {text!r} cannot be written as a Tcl word")
        return "{" + text + "}"
    return text


def tcl_list(items):
    return " ".join(tcl_word(item) if isinstance(item, str) else "{" + tcl_list(item) + "}" for item in items)


def module_of(register):
    return register.rsplit(".", 1)[0] if "." in register else ""


PATTERNS = 8192
PROOF_LIMIT = 20


def random_stimulus(source):
    """Patterns of one source: two constant ones, then uniform, sparse and dense stretches."""
    if source[0] == "constant":
        return (1 << PATTERNS) - 1 if source[1] == "1" else 0
    if source[0] == "undriven":
        return 0
    generator = random.Random(hashlib.sha1(repr(source).encode()).digest())
    stretch = (PATTERNS - 2) // 5
    words = []
    for depth, dense in ((1, False), (3, False), (3, True), (5, False), (5, True)):
        word = generator.getrandbits(stretch)
        for _ in range(depth - 1):
            other = generator.getrandbits(stretch)
            word = word | other if dense else word & other
        words.append(word)
    value = 0
    for word in words:
        value = (value << stretch) | word
    return (value << 2) | 0b10


def exhaustive_stimulus(sources):
    """Every value of up to PROOF_LIMIT sources, one pattern each."""
    order = sorted((source for source in sources if source[0] not in ("constant", "undriven")), key=repr)
    count = 1 << len(order)
    vectors = {}
    for index, source in enumerate(order):
        period = 1 << index
        block = ((1 << period) - 1) << period
        width = 2 * period
        while width < count:
            block |= block << width
            width *= 2
        vectors[source] = block & ((1 << count) - 1)
    mask = (1 << count) - 1

    def stimulus(source):
        if source[0] == "constant":
            return mask if source[1] == "1" else 0
        if source[0] == "undriven":
            return 0
        return vectors[source]
    return stimulus, mask


def compare(base, new):
    base_points = base.endpoints()
    new_points = new.endpoints()
    base_registers = set(base.registers)
    new_registers = set(new.registers)
    only_new = sorted(new_registers - base_registers)
    only_base = sorted(base_registers - new_registers)

    # Pins of each shared register's cell, drive and threshold aside
    changed_types = []
    for register in sorted(base_registers & new_registers):
        base_cell = base.netlist.instances[base.registers[register]]["cell"]
        new_cell = new.netlist.instances[new.registers[register]]["cell"]
        if base_cell.inputs() != new_cell.inputs() or base_cell.outputs() != new_cell.outputs():
            changed_types.append((register, base_cell.name, new_cell.name))

    # Sinks of equal structure, then of equal function over random patterns, proved where the
    # cone has few sources; the rest have changed
    mask = (1 << PATTERNS) - 1
    base_values, new_values = {}, {}
    changed = []
    verdicts = {"same structure": 0, "proved equal": 0, "equal in simulation only": 0, "changed": 0}
    for key in sorted(new_points):
        net, role = new_points[key]
        if key[0] == "register" and key[1] in only_new:
            continue
        if key not in base_points:
            changed.append((key, role, "new sink"))
            verdicts["changed"] += 1
            continue
        base_net = base_points[key][0]
        if base.signature(base_net) == new.signature(net):
            verdicts["same structure"] += 1
            continue
        if base.simulate(base_net, base_values, random_stimulus, mask) != \
                new.simulate(net, new_values, random_stimulus, mask):
            changed.append((key, role, "function differs"))
            verdicts["changed"] += 1
            continue
        sources = {source for source in base.support(base_net) | new.support(net)
                   if source[0] not in ("constant", "undriven")}
        if len(sources) > PROOF_LIMIT:
            verdicts["equal in simulation only"] += 1
            continue
        stimulus, proof_mask = exhaustive_stimulus(sources)
        if base.simulate(base_net, {}, stimulus, proof_mask) == new.simulate(net, {}, stimulus, proof_mask):
            verdicts["proved equal"] += 1
        else:
            changed.append((key, role, "function differs beyond the random patterns"))
            verdicts["changed"] += 1
    lost = sorted(key for key in base_points
                  if key not in new_points and not (key[0] == "register" and key[1] in only_base))
    return only_new, only_base, changed, lost, changed_types, verdicts


def clock_references(base, new, register):
    """Base registers of the nearest enclosing module that share the new register's clock."""
    name = new.registers[register]
    cell = new.netlist.instances[name]["cell"]
    clock = new.signature(new.netlist.instances[name]["bits"][sorted(cell.clocks)[0]])
    module = module_of(register)
    while True:
        references = []
        for other, other_name in sorted(new.registers.items()):
            if other not in base.registers:
                continue
            if module and module_of(other) != module and not module_of(other).startswith(module + "."):
                continue
            other_instance = new.netlist.instances[other_name]
            other_clock = other_instance["bits"].get(sorted(other_instance["cell"].clocks)[0])
            if other_clock is not None and new.signature(other_clock) == clock:
                references.append(base.registers[other])
        if references or module == "":
            return sorted(references)
        module = module_of(module) if "." in module else ""


def write_patch(base, new, result, prefix, patch_path, report_path, started):
    only_new, only_base, changed, lost, changed_types, verdicts = result
    new_points = new.endpoints()

    def patch_name(name):
        return prefix + re.sub(r"[^A-Za-z0-9_]", "_", name)

    problems = []
    if lost:
        problems.append(f"sinks of the base that the new netlist lacks: {lost[:8]}")
    if changed_types:
        problems.append(f"registers whose cell type changed: {changed_types[:8]}")
    clock_changes = [key for key, role, why in changed if role == "clock"]
    if clock_changes:
        problems.append(f"sinks whose clock changed: {clock_changes[:8]}")

    # Cones of the changed sinks and of the new registers, in the new netlist
    cone_of = {}
    for key, role, why in changed:
        cone_of[key] = new.cone(new_points[key][0])
    for register in only_new:
        cells = set()
        for key, (net, role) in new_points.items():
            if key[0] == "register" and key[1] == register and role == "data":
                cells |= new.cone(net)
        cone_of[("register", register, "*")] = cells
    patch_cells = set().union(*cone_of.values()) if cone_of else set()
    new_instances = {new.registers[register] for register in only_new}

    # Nets that the patch reads, and those that its cells drive
    read = set(new_points[key][0] for key, role, why in changed)
    driven = set()
    for name in patch_cells | new_instances:
        instance = new.netlist.instances[name]
        cell = instance["cell"]
        for pin, net in instance["bits"].items():
            direction = cell.directions.get(pin.split("[")[0])
            if direction == "output":
                driven.add(net)
            elif not (cell.kind == "register" and pin in cell.clocks):
                read.add(net)
    for net in read:
        if net.startswith("1'b"):
            raise CompareError(f"the patch reads the constant {net}; it takes constants from tie cells only")
    created = driven & read

    # Where each net that enters the patch attaches in the base
    inputs = []
    for net in sorted(read - driven):
        source = new.source_of(net)
        if source is None:
            raise CompareError(f"net {net} enters the patch without a source")
        kind = source[0]
        if kind == "register":
            register, pin, polarity = source[1:]
            if register not in base.registers:
                raise CompareError(f"the patch reads register {register}, which the base lacks")
            base_pin, base_polarity = base.record[base.registers[register]][1:]
            if (pin, polarity) != (base_pin, base_polarity):
                problems.append(f"register {register} is read at {pin} ({polarity}), the base has {base_pin}")
            inputs.append((patch_name(net), "register", register, base.registers[register], pin))
        elif kind == "port":
            inputs.append((patch_name(net), "port", source[1], "", ""))
        elif kind in ("macro", "clock_gate"):
            if source[1] not in base.netlist.instances:
                raise CompareError(f"the patch reads {source[1]}, which the base lacks")
            inputs.append((patch_name(net), kind, source[1], source[1], source[2]))
        else:
            raise CompareError(f"net {net} enters the patch from {source}, which the patch cannot attach")

    # Base pins that take a patch net
    outputs = []
    for key, role, why in changed:
        kind, owner, pin = key
        net = patch_name(new_points[key][0])
        if kind == "register":
            outputs.append((net, "register", owner, base.registers[owner], pin))
        elif kind == "port":
            outputs.append((net, "port", owner, "", ""))
        else:
            outputs.append((net, kind, owner, owner, pin))

    cells = []
    for name in sorted(patch_cells):
        instance = new.netlist.instances[name]
        pins = []
        for pin, net in sorted(instance["bits"].items()):
            if net in read:
                pins.extend([pin, patch_name(net)])
        cells.append((patch_name(name), instance["master"], pins))

    # New registers: cell, pins and the base registers whose clock they share
    registers = []
    for register in only_new:
        name = new.registers[register]
        instance = new.netlist.instances[name]
        pins = []
        for pin, net in sorted(instance["bits"].items()):
            if pin not in instance["cell"].clocks and net in read:
                pins.extend([pin, patch_name(net)])
        references = clock_references(base, new, register)
        if not references:
            raise CompareError(f"new register {register}: no register of the base shares its clock")
        registers.append((name, register, instance["master"], pins, references))

    removed = [(register, base.registers[register]) for register in only_base]
    nets = sorted(patch_name(net) for net in created)

    # Write the data file, then the report
    with open(patch_path, "w") as handle:
        handle.write("# Functional patch data, generated by flow/eco_compare.py\n")
        handle.write(f"# base {base.netlist.path}, new {new.netlist.path}\n")
        handle.write(f"set patch_nets {{{tcl_list(nets)}}}\n")
        for variable, entries in (("patch_inputs", inputs), ("patch_cells", cells),
                                  ("patch_registers", registers), ("patch_outputs", outputs),
                                  ("patch_removed_registers", removed)):
            handle.write(f"set {variable} {{\n")
            for entry in entries:
                handle.write(f"    {{{tcl_list(entry)}}}\n")
            handle.write("}\n")

    changed_registers = sorted({key[1] for key, role, why in changed if key[0] == "register"})
    other_sinks = [(key, why) for key, role, why in changed if key[0] != "register"]
    lines = [
        f"base netlist: {base.netlist.path} ({len(base.netlist.instances)} cells, {len(base.registers)} registers)",
        f"new netlist:  {new.netlist.path} ({len(new.netlist.instances)} cells, {len(new.registers)} registers)",
        "",
        "sinks compared: " + ", ".join(f"{verdict} {count}" for verdict, count in verdicts.items()),
        f"  (random patterns: {PATTERNS}; exhaustive proof up to {PROOF_LIMIT} sources)",
        "",
        f"registers whose next state differs: {len(changed_registers)}",
    ]
    for register in changed_registers:
        pins = [key[2] for key, role, why in changed if key[0] == "register" and key[1] == register]
        cone = set().union(*(cone_of[("register", register, pin)] for pin in pins))
        lines.append(f"  {register} ({', '.join(pins)}): cone of {len(cone)} cells")
    lines.append(f"registers only in the new netlist: {len(only_new)}")
    for name, register, master, pins, references in registers:
        lines.append(f"  {register} ({master}): cone of {len(cone_of[('register', register, '*')])} cells,"
                     f" clocked as {len(references)} register(s) of the base")
    lines.append(f"registers only in the base: {len(only_base)}")
    lines += [f"  {register}" for register in only_base]
    lines.append(f"other changed sinks: {len(other_sinks)}")
    for (kind, owner, pin), why in other_sinks:
        lines.append(f"  {kind} {owner} {pin}: {why}, cone of {len(cone_of[(kind, owner, pin)])} cells")
    lines += [
        "",
        f"patch: {len(cells)} combinational cells, {len(registers)} registers, {len(nets)} nets,"
        f" {len(inputs)} nets taken from the base, {len(outputs)} base pins moved,"
        f" {len(removed)} registers removed",
        f"problems: {len(problems)}",
    ]
    lines += [f"  {problem}" for problem in problems]
    lines.append(f"run time: {time.time() - started:.1f} s")
    with open(report_path, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print("\n".join(lines))
    return problems, len(changed_registers) + len(only_new) + len(only_base) + len(other_sinks)


def main():
    parser = argparse.ArgumentParser(description="Compare two synthesized netlists and write a functional patch.")
    parser.add_argument("--base", required=True, help="netlist of the base")
    parser.add_argument("--base-registers", required=True, help="register record of the base")
    parser.add_argument("--new", required=True, help="netlist of the new RTL")
    parser.add_argument("--new-registers", required=True, help="register record of the new RTL")
    parser.add_argument("--lib", action="append", default=[], help="cell library (Liberty)")
    parser.add_argument("--macro-lib", action="append", default=[], help="macro library (Liberty)")
    parser.add_argument("--patch", required=True, help="Tcl data file to write")
    parser.add_argument("--report", required=True, help="report to write")
    parser.add_argument("--prefix", default="eco_",
                        help="prefix of the patch's cell and net names; a later patch of the same layout needs another")
    parser.add_argument("--expect-same", action="store_true", help="fail if any sink differs")
    args = parser.parse_args()
    started = time.time()

    try:
        cells = {}
        for path in args.lib:
            read_liberty(path, cells, macro=False)
        for path in args.macro_lib:
            read_liberty(path, cells, macro=True)
        for cell in cells.values():
            classify(cell)
        print(f"eco compare: {len(cells)} library cells read in {time.time() - started:.1f} s")
        base = Design(args.base, args.base_registers, cells)
        new = Design(args.new, args.new_registers, cells)
        print(f"eco compare: netlists read in {time.time() - started:.1f} s")
        result = compare(base, new)
        os.makedirs(os.path.dirname(os.path.abspath(args.patch)), exist_ok=True)
        problems, count = write_patch(base, new, result, args.prefix, args.patch, args.report,
                                      started)
    except (CompareError, OSError) as error:
        sys.exit(f"eco compare: ERROR: {error}")
    if problems:
        sys.exit(f"eco compare: ERROR: {len(problems)} problem(s) that the patch stage cannot handle")
    if args.expect_same and count:
        sys.exit(f"eco compare: ERROR: {count} sinks differ where none may")
    print(f"eco compare: {count} changed sinks or registers")


if __name__ == "__main__":
    main()

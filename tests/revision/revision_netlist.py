#!/usr/bin/env python3
"""Metal revision wiring of a gate netlist"""

import argparse
import re
import sys

BITS = 4
TIE_NET = "u_ahb_regs.g_metal_revision[{bit}].u_tie.value"
TIE_LOW = "u_ahb_regs.g_metal_revision[{bit}].u_tie.u_low"
TIE_HIGH = "u_ahb_regs.g_metal_revision[{bit}].u_tie.u_high"
LOW_MASTER = ("TIELOx1_ASAP7_75t_R", "L")
HIGH_MASTER = ("TIEHIx1_ASAP7_75t_R", "H")
READ_PORT = "hrdata[{bit}]"
READ_REGISTER = "u_ahb_regs.hrdata[{bit}]"

TOKEN = re.compile(r"""
    (?P<space>\s+)
  | (?P<comment>//[^\n]*|/\*.*?\*/)
  | (?P<escaped>\\\S+)
  | (?P<number>\d*'[sS]?[bBhHdDoO][0-9a-fA-FxXzZ_?]+|\d+)
  | (?P<name>[A-Za-z_][A-Za-z0-9_$]*)
  | (?P<symbol>[()\[\]{},;.:=])
""", re.X | re.S)
SIMPLE_NAME = re.compile(r"^[A-Za-z_][A-Za-z0-9_$]*$")
LEF_PIN = re.compile(r"^(.*)\[(\d+)\]$")


class NetlistError(Exception):
    pass


def count(number, singular, plural=None):
    return "%d %s" % (number, singular if number == 1 else plural or singular + "s")


def display(key):
    return key[1:] if key.startswith("\\") else key


def reference(key):
    """Verilog text that names net key"""
    return key + " " if key.startswith("\\") else key


def identifier(value):
    # An escaped name made of plain characters is the plain name
    if value.startswith("\\") and SIMPLE_NAME.match(value[1:]):
        return value[1:]
    return value


# Library views

class Library:
    def __init__(self):
        self.pins = {}
        self.sequential = set()

    def read_lef(self, path):
        macro = pin = None
        pins = {}
        properties = False
        with open(path) as handle:
            for number, line in enumerate(handle, 1):
                words = line.split("#", 1)[0].split()
                if not words:
                    continue
                where = "%s:%d" % (path, number)
                if words == ["PROPERTYDEFINITIONS"] or words == ["END", "PROPERTYDEFINITIONS"]:
                    properties = words[0] != "END"
                elif properties:
                    continue
                elif words[0] == "MACRO" and macro is None:
                    macro, pins = words[1], {}
                elif macro is None:
                    continue
                elif words[0] == "PIN" and pin is None:
                    pin = {"name": words[1], "direction": None, "use": "SIGNAL"}
                elif words[0] == "END" and pin is not None and words[1:] == [pin["name"]]:
                    if pin["direction"] is None:
                        raise NetlistError("%s: pin %s of %s has no DIRECTION" % (where, pin["name"], macro))
                    pins[pin["name"]] = pin
                    pin = None
                elif words[0] == "END" and pin is None and words[1:] == [macro]:
                    self.add_macro(macro, pins, where)
                    macro = None
                elif pin is not None and words[0] == "DIRECTION":
                    pin["direction"] = words[1]
                elif pin is not None and words[0] == "USE":
                    pin["use"] = words[1]
                elif pin is None and words[0] == "CLASS" and words[1] == "BLOCK":
                    self.sequential.add(macro)
        if macro is not None:
            raise NetlistError("%s: macro %s has no END" % (path, macro))

    def add_macro(self, macro, pins, where):
        if macro in self.pins:
            raise NetlistError("%s: macro %s defined twice" % (where, macro))
        # Group bus bits under their base name, most significant first
        grouped = {}
        for name, pin in pins.items():
            if pin["direction"] not in ("INPUT", "OUTPUT", "INOUT"):
                raise NetlistError("%s: pin %s of %s has direction %s" % (where, name, macro, pin["direction"]))
            if pin["use"] == "CLOCK":
                self.sequential.add(macro)
            match = LEF_PIN.match(name)
            base, index = (match.group(1), int(match.group(2))) if match else (name, None)
            entry = grouped.setdefault(base, {"direction": pin["direction"], "use": pin["use"], "bits": []})
            if entry["direction"] != pin["direction"]:
                raise NetlistError("%s: bus %s of %s mixes directions" % (where, base, macro))
            entry["bits"].append(index)
        for base, entry in grouped.items():
            bits = entry["bits"]
            if None in bits and len(bits) > 1:
                raise NetlistError("%s: pin %s of %s is both a bit and a bus" % (where, base, macro))
            entry["bits"] = [None] if bits == [None] else sorted(bits, reverse=True)
        self.pins[macro] = grouped


# Netlist

class Netlist:
    def __init__(self, path, library):
        self.path = path
        self.library = library
        with open(path) as handle:
            self.text = handle.read()
        self.widths = {}
        self.ports = {}
        self.instances = {}
        self.drivers = {}
        self.loads = {}
        self.header_end = None
        self.tokenize()
        self.position = 0
        self.parse()

    def line_of(self, offset):
        return self.text.count("\n", 0, offset) + 1

    def fail(self, message, offset=None):
        if offset is None:
            offset = self.tokens[min(self.position, len(self.tokens) - 1)][2]
        raise NetlistError("%s:%d: %s" % (self.path, self.line_of(offset), message))

    def tokenize(self):
        tokens = []
        offset = 0
        length = len(self.text)
        while offset < length:
            match = TOKEN.match(self.text, offset)
            if match is None:
                raise NetlistError("%s:%d: unparsed text %r" % (
                    self.path, self.line_of(offset), self.text[offset:offset + 20]))
            kind = match.lastgroup
            if kind not in ("space", "comment"):
                tokens.append((kind, match.group(kind), offset, match.end()))
            offset = match.end()
        tokens.append(("end", "", length, length))
        self.tokens = tokens

    # Token access

    def peek(self):
        return self.tokens[self.position]

    def take(self, *values):
        token = self.tokens[self.position]
        if values and token[1] not in values:
            self.fail("expected %s, found %r" % (" or ".join(values), token[1]))
        self.position += 1
        return token

    def take_name(self):
        token = self.tokens[self.position]
        if token[0] not in ("name", "escaped"):
            self.fail("expected a name, found %r" % token[1])
        self.position += 1
        return identifier(token[1])

    def take_integer(self):
        token = self.take()
        if token[0] != "number" or not token[1].isdigit():
            self.fail("expected an integer, found %r" % token[1], token[2])
        return int(token[1])

    # Statements

    def parse(self):
        self.take("module")
        self.module = self.take_name()
        header = []
        if self.peek()[1] == "(":
            self.take("(")
            while self.peek()[1] != ")":
                header.append(self.take_name())
                if self.peek()[1] == ",":
                    self.take(",")
            self.take(")")
        self.header_end = self.take(";")[3]
        while True:
            kind, value, start, _ = self.peek()
            if value in ("input", "output", "inout", "wire") and kind == "name":
                self.declaration()
            elif value == "assign" and kind == "name":
                self.assignment()
            elif value == "endmodule" and kind == "name":
                self.take()
                break
            elif kind in ("name", "escaped"):
                self.instance()
            else:
                self.fail("unparsed statement at %r" % value)
        if self.peek()[0] != "end":
            self.fail("text after endmodule (one flat module expected)")
        for name in header:
            if name not in self.ports:
                self.fail("port %s has no direction" % name, 0)
        self.tokens = None

    def declaration(self):
        kind = self.take()[1]
        if self.peek()[1] in ("wire", "reg") and kind != "wire":
            self.take()
        width = None
        if self.peek()[1] == "[":
            self.take("[")
            msb = self.take_integer()
            self.take(":")
            lsb = self.take_integer()
            self.take("]")
            width = (msb, lsb)
        while True:
            name = self.take_name()
            if name in self.widths and self.widths[name] != width:
                self.fail("%s declared with two widths" % name)
            self.widths[name] = width
            if kind != "wire":
                self.ports[name] = kind
                for key in self.expand_name(name):
                    if kind in ("input", "inout"):
                        self.drivers.setdefault(key, []).append(("", name))
                    if kind in ("output", "inout"):
                        self.loads.setdefault(key, []).append(("", name))
            if self.peek()[1] == ",":
                self.take(",")
                continue
            self.take(";")
            break

    def expand_name(self, name):
        width = self.widths[name]
        if width is None:
            return [name]
        msb, lsb = width
        step = -1 if msb >= lsb else 1
        return ["%s[%d]" % (name, index) for index in range(msb, lsb + step, step)]

    def expression(self):
        """Bits of one connection, most significant first: (net key or None, constant, start, end)"""
        kind, value, start, end = self.peek()
        if value == "{":
            self.take("{")
            bits = []
            while True:
                bits.extend(self.expression())
                if self.peek()[1] == ",":
                    self.take(",")
                    continue
                self.take("}")
                return bits
        if kind == "number":
            self.take()
            match = re.match(r"^(\d*)'[sS]?([bBhHdDoO])(.*)$", value)
            if not match or match.group(2) not in "bB":
                self.fail("constant %r is not a sized binary constant" % value, start)
            digits = match.group(3).replace("_", "")
            size = int(match.group(1)) if match.group(1) else len(digits)
            digits = digits.rjust(size, "0")[-size:]
            return [(None, digit, start, end) for digit in digits]
        name = self.take_name()
        if name not in self.widths:
            self.fail("%s is used but not declared" % display(name), start)
        if self.peek()[1] != "[":
            return [(key, None, start, end) for key in self.expand_name(name)]
        self.take("[")
        msb = self.take_integer()
        lsb = msb
        if self.peek()[1] == ":":
            self.take(":")
            lsb = self.take_integer()
        end = self.take("]")[3]
        width = self.widths[name]
        if width is None:
            self.fail("%s is a scalar but is indexed" % display(name), start)
        low, high = min(width), max(width)
        if not (low <= msb <= high and low <= lsb <= high):
            self.fail("%s[%d:%d] lies outside its declaration" % (display(name), msb, lsb), start)
        step = -1 if msb >= lsb else 1
        return [("%s[%d]" % (name, index), None, start, end) for index in range(msb, lsb + step, step)]

    def assignment(self):
        start = self.take("assign")[2]
        left = self.expression()
        self.take("=")
        right = self.expression()
        self.take(";")
        if len(left) != len(right):
            self.fail("assign of %d bits from %d bits" % (len(left), len(right)), start)
        # An assign acts as a buffer per bit
        for index, (target, source) in enumerate(zip(left, right)):
            if target[0] is None:
                self.fail("assign to a constant", start)
            name = "assign@%d.%d" % (self.line_of(start), index)
            connections = [("A", "INPUT", source), ("Y", "OUTPUT", target)]
            self.add_instance(name, "assign", connections)

    def instance(self):
        master_token = self.peek()
        master = self.take_name()
        if master not in self.library.pins:
            self.fail("cell %s is in none of the LEF files" % master, master_token[2])
        name = self.take_name()
        if name in self.instances:
            self.fail("instance %s appears twice" % display(name))
        pins = self.library.pins[master]
        connections = []
        seen = set()
        self.take("(")
        while self.peek()[1] != ")":
            self.take(".")
            pin_token = self.peek()
            pin = self.take_name()
            base, bits = pin, None
            if pin not in pins:
                match = LEF_PIN.match(display(pin))
                if match and match.group(1) in pins and int(match.group(2)) in pins[match.group(1)]["bits"]:
                    base, bits = match.group(1), [int(match.group(2))]
                else:
                    self.fail("%s has no pin %s" % (master, display(pin)), pin_token[2])
            entry = pins[base]
            if bits is None:
                bits = entry["bits"]
            self.take("(")
            if self.peek()[1] == ")":
                empty = self.peek()
                values = [(None, "", empty[2], empty[2])]
                if len(bits) != 1:
                    values = values * len(bits)
            else:
                values = self.expression()
            self.take(")")
            if len(values) != len(bits):
                self.fail("pin %s of %s takes %d bits, connected to %d" % (
                    display(pin), master, len(bits), len(values)), pin_token[2])
            for index, value in zip(bits, values):
                label = base if index is None else "%s[%d]" % (base, index)
                if label in seen:
                    self.fail("pin %s of %s connected twice" % (label, display(name)), pin_token[2])
                seen.add(label)
                connections.append((label, entry["direction"], value))
            if self.peek()[1] == ",":
                self.take(",")
        self.take(")")
        self.take(";")
        self.add_instance(name, master, connections)

    def add_instance(self, name, master, connections):
        record = {"master": master, "pins": {}}
        for label, direction, (key, constant, start, end) in connections:
            record["pins"][label] = (direction, key, constant, start, end)
            if key is None:
                continue
            if direction in ("OUTPUT", "INOUT"):
                self.drivers.setdefault(key, []).append((name, label))
            if direction in ("INPUT", "INOUT"):
                self.loads.setdefault(key, []).append((name, label))
        self.instances[name] = record

    # Questions

    def is_sequential(self, name):
        return self.instances[name]["master"] in self.library.sequential

    def pin_net(self, name, label):
        entry = self.instances[name]["pins"].get(label)
        return None if entry is None else entry[1]

    def signal_pins(self, name, directions):
        """Connected pins of an instance in the given directions, leaving out power pins"""
        record = self.instances[name]
        master = record["master"]
        found = []
        for label, (direction, key, constant, _, _) in record["pins"].items():
            if direction not in directions:
                continue
            if master != "assign":
                base = LEF_PIN.match(label).group(1) if LEF_PIN.match(label) else label
                if self.library.pins[master][base]["use"] in ("POWER", "GROUND"):
                    continue
            found.append((label, key, constant))
        return found


# Check

def trace_back(netlist, port):
    """Register behind an output port through buffers and inverters, and the cells passed"""
    key = port
    passed = []
    visited = set()
    while True:
        if key in visited:
            return None, passed, "loop at %s" % display(key)
        visited.add(key)
        drivers = [driver for driver in netlist.drivers.get(key, []) if driver[0]]
        if len(drivers) != 1:
            return None, passed, "net %s has %d drivers" % (display(key), len(drivers))
        name, label = drivers[0]
        if netlist.is_sequential(name):
            return (name, label), passed, None
        inputs = netlist.signal_pins(name, ("INPUT", "INOUT"))
        outputs = netlist.signal_pins(name, ("OUTPUT", "INOUT"))
        if len(inputs) != 1 or len(outputs) != 1 or inputs[0][1] is None:
            return None, passed, "%s (%s) is not a buffer or inverter" % (
                display(name), netlist.instances[name]["master"])
        passed.append(name)
        key = inputs[0][1]


def trace_forward(netlist, start):
    """Sequential pins and ports that a net reaches through combinational cells"""
    endpoints = set()
    cells = set()
    pending = [start]
    visited = {start}
    while pending:
        key = pending.pop()
        for name, label in netlist.loads.get(key, []):
            if not name:
                endpoints.add(("port", label))
                continue
            if netlist.is_sequential(name):
                endpoints.add((name, label))
                continue
            cells.add(name)
            for _, output, _ in netlist.signal_pins(name, ("OUTPUT", "INOUT")):
                if output is not None and output not in visited:
                    visited.add(output)
                    pending.append(output)
    return endpoints, cells


def cell_endpoints(netlist, name):
    endpoints = set()
    for _, output, _ in netlist.signal_pins(name, ("OUTPUT", "INOUT")):
        if output is not None:
            endpoints |= trace_forward(netlist, output)[0]
    return endpoints


def check_bit(netlist, bit, expected):
    problems = []
    names = {"low": TIE_LOW.format(bit=bit), "high": TIE_HIGH.format(bit=bit)}
    masters = {"low": LOW_MASTER, "high": HIGH_MASTER}
    chosen, other = ("high", "low") if expected else ("low", "high")
    net = identifier("\\" + TIE_NET.format(bit=bit))
    port = READ_PORT.format(bit=bit)

    # Find the pair of tie cells
    outputs = {}
    for side in ("low", "high"):
        name, (master, pin) = names[side], masters[side]
        key = identifier("\\" + name)
        record = netlist.instances.get(key)
        if record is None:
            problems.append("no instance %s" % name)
        elif record["master"] != master:
            problems.append("%s is a %s, not a %s" % (name, record["master"], master))
        else:
            outputs[side] = (key, pin, netlist.pin_net(key, pin))

    # Check the driver of the revision net
    if net not in netlist.widths:
        problems.append("no net %s" % display(net))
    elif chosen in outputs:
        drivers = netlist.drivers.get(net, [])
        wanted = outputs[chosen][:2]
        if drivers != [wanted]:
            described = ", ".join("%s/%s" % (display(name) or "port", label) for name, label in drivers)
            problems.append("%s is driven by %s, expected %s/%s alone for value %d" % (
                display(net), described or "nothing", names[chosen], wanted[1], expected))

    # Require the other tie to drive nothing
    if other in outputs and outputs[other][2] is not None:
        loads = netlist.loads.get(outputs[other][2], [])
        if loads:
            problems.append("%s/%s drives %s through %s" % (
                names[other], outputs[other][1], count(len(loads), "load"), display(outputs[other][2])))

    # Find the read register behind the port
    register, passed, reason = trace_back(netlist, port)
    register_name = wanted_name = READ_REGISTER.format(bit=bit)
    if register is None:
        problems.append("no register behind port %s: %s" % (port, reason))
    else:
        register_name = display(register[0])
        if not (register_name == wanted_name or register_name.startswith(wanted_name + "$")):
            problems.append("port %s comes from %s, not from %s" % (port, register_name, wanted_name))
        if "D" not in netlist.instances[register[0]]["pins"]:
            problems.append("register %s has no D pin" % register_name)

    # Follow the revision net to the register's D pin
    loads = netlist.loads.get(net, [])
    endpoints, cells = trace_forward(netlist, net)
    if net in netlist.widths and not loads:
        problems.append("%s has no load" % display(net))
    elif register is not None and loads:
        reached = sorted("%s/%s" % (display(name), label) for name, label in endpoints)
        if (register[0], "D") not in endpoints:
            problems.append("%s does not reach %s/D (it reaches %s)" % (
                display(net), register_name, ", ".join(reached[:4]) or "no register"))
        elif len(endpoints) > 1:
            # A metal change must move this bit alone
            others = [pin for pin in reached if pin != register_name + "/D"]
            problems.append("%s also reaches %s (%s)" % (
                display(net), count(len(others), "other endpoint"), ", ".join(others[:4])))
        dead = sorted(display(cell) for cell in cells if not cell_endpoints(netlist, cell))
        if dead:
            problems.append("%s of the cone of %s %s nothing (%s)" % (
                count(len(dead), "cell"), display(net), "reaches" if len(dead) == 1 else "reach",
                ", ".join(dead[:4])))

    summary = "%s/%s drives %s, whose %s and %s reach only %s/D, which drives %s through %s" % (
        names[chosen].rsplit(".", 1)[-1], masters[chosen][1], display(net).rsplit(".", 1)[-1],
        count(len(loads), "load pin"), count(len(cells), "cell"), register_name,
        port, count(len(passed), "buffer or inverter", "buffers or inverters"))
    return problems, summary


def check(arguments):
    try:
        library = Library()
        for path in arguments.lef:
            library.read_lef(path)
        print("revision check: %d cells from %d LEF files" % (len(library.pins), len(arguments.lef)))
        netlist = Netlist(arguments.netlist, library)
        print("revision check: %s, %d instances, %d nets" % (
            arguments.netlist, len(netlist.instances), len(netlist.drivers.keys() | netlist.loads.keys())))
    except (NetlistError, OSError) as error:
        print("REVISION CHECK FAIL: %s" % error)
        return 1

    failed = []
    for bit in range(BITS):
        expected = (arguments.revision >> bit) & 1
        problems, summary = check_bit(netlist, bit, expected)
        if problems:
            failed.append(bit)
            print("revision bit %d (expect %d): FAIL: %s" % (bit, expected, "; ".join(problems)))
        else:
            print("revision bit %d (expect %d): %s: pass" % (bit, expected, summary))

    if failed:
        print("REVISION CHECK FAIL: metal revision %d, %s %s wrong in %s" % (
            arguments.revision, "bit" if len(failed) == 1 else "bits", ", ".join(str(bit) for bit in failed),
            arguments.netlist))
        return 1
    print("REVISION CHECK PASS: metal revision %d wired in all %d bits of %s" % (
        arguments.revision, BITS, arguments.netlist))
    return 0


# Edited copies

def revision_loads(netlist, bit):
    net = identifier("\\" + TIE_NET.format(bit=bit))
    loads = [load for load in netlist.loads.get(net, []) if load[0]]
    if not loads:
        sys.exit("revision: %s has no load in %s" % (display(net), netlist.path))
    return net, loads


def write_edited(netlist, edits, path):
    text = netlist.text
    for start, end, replacement in sorted(edits, reverse=True):
        text = text[:start] + replacement + text[end:]
    with open(path, "w") as handle:
        handle.write(text)


def load_edits(netlist, net, loads, replacement):
    edits = []
    for name, label in loads:
        direction, key, _, start, end = netlist.instances[name]["pins"][label]
        if key != net or netlist.text[start:end].strip() != reference(net).strip():
            sys.exit("revision: %s/%s is not a plain reference to %s" % (display(name), label, display(net)))
        edits.append((start, end, replacement))
    return edits


def fold(arguments):
    netlist = read_for_edit(arguments)
    net, loads = revision_loads(netlist, arguments.bit)
    write_edited(netlist, load_edits(netlist, net, loads, "1'b0"), arguments.output)
    print("revision fold: %s of %s tied to 1'b0 in %s" % (count(len(loads), "load pin"), display(net), arguments.output))


def move(arguments):
    netlist = read_for_edit(arguments)
    net, loads = revision_loads(netlist, arguments.bit)
    drivers = netlist.drivers.get(net, [])
    low = identifier("\\" + TIE_LOW.format(bit=arguments.bit))
    high = identifier("\\" + TIE_HIGH.format(bit=arguments.bit))
    if drivers == [(low, "L")]:
        target, pin = high, "H"
    elif drivers == [(high, "H")]:
        target, pin = low, "L"
    else:
        sys.exit("revision: %s is not driven by one tie of its pair" % display(net))
    entry = netlist.instances.get(target, {"pins": {}})["pins"].get(pin)
    if entry is None:
        sys.exit("revision: no %s/%s in %s" % (display(target), pin, netlist.path))
    _, other, _, start, end = entry
    edits = []

    # Give an open tie output a net of its own
    if other is None:
        other = "\\%s.moved" % display(target)
        edits.append((netlist.header_end, netlist.header_end, "\n  wire %s;" % reference(other)))
        edits.append((start, end, reference(other)))
    elif netlist.loads.get(other):
        sys.exit("revision: %s already has loads" % display(other))

    edits.extend(load_edits(netlist, net, loads, reference(other)))
    write_edited(netlist, edits, arguments.output)
    print("revision move: %s of %s moved to %s/%s (net %s) in %s" % (
        count(len(loads), "load pin"), display(net), display(target), pin, display(other), arguments.output))


def swap(arguments):
    netlist = read_for_edit(arguments)
    ends = []
    for name, pin in ((TIE_LOW, "L"), (TIE_HIGH, "H")):
        key = identifier("\\" + name.format(bit=arguments.bit))
        entry = netlist.instances.get(key, {"pins": {}})["pins"].get(pin)
        if entry is None:
            sys.exit("revision: no %s/%s in %s" % (display(key), pin, netlist.path))
        ends.append((key, pin, entry[1], entry[3], entry[4]))
    (low, _, low_net, low_start, low_end), (high, _, high_net, high_start, high_end) = ends
    edits = [(low_start, low_end, reference(high_net) if high_net else ""),
             (high_start, high_end, reference(low_net) if low_net else "")]
    write_edited(netlist, edits, arguments.output)
    print("revision swap: %s/L and %s/H trade nets %s and %s in %s" % (
        display(low), display(high), display(low_net or "none"), display(high_net or "none"), arguments.output))


def read_for_edit(arguments):
    try:
        library = Library()
        for path in arguments.lef:
            library.read_lef(path)
        return Netlist(arguments.netlist, library)
    except (NetlistError, OSError) as error:
        sys.exit("revision: %s" % error)


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)

    checker = commands.add_parser("check")
    checker.add_argument("netlist")
    checker.add_argument("--lef", action="append", required=True)
    checker.add_argument("--revision", type=lambda text: int(text, 0), default=0)
    checker.set_defaults(run=check)

    for command, run in (("fold", fold), ("move", move), ("swap", swap)):
        editor = commands.add_parser(command)
        editor.add_argument("netlist")
        editor.add_argument("output")
        editor.add_argument("--bit", type=int, required=True)
        editor.add_argument("--lef", action="append", required=True)
        editor.set_defaults(run=run)

    arguments = parser.parse_args()
    if arguments.command == "check" and not 0 <= arguments.revision < (1 << BITS):
        parser.error("the metal revision takes %d bits" % BITS)
    return arguments.run(arguments)


if __name__ == "__main__":
    sys.exit(main())

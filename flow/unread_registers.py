#!/usr/bin/env python3
# Unread registers of a netlist

import argparse
import fnmatch
import re
import sys

REGISTER = re.compile(r"^(DFF|SDF|ASYNC_DFF)\w*_ASAP7_75t_\w+$")
OUTPUT_PINS = {"Q", "QN"}
KEYWORDS = {"module", "endmodule", "input", "output", "inout", "wire", "assign", "reg"}


def identifier(text):
    """Return a name without its escape and the space that ends it."""
    text = text.strip()
    if text.startswith("\\"):
        return text[1:]
    return text


def read_netlist(path):
    """Read instances and output ports of a flat netlist."""
    with open(path) as stream:
        text = re.sub(r"/\*.*?\*/", "", re.sub(r"//[^\n]*", "", stream.read()), flags=re.S)
    instances = []
    outputs = set()
    assigns = []
    for statement in text.split(";"):
        statement = statement.strip()
        if not statement:
            continue
        head = statement.split(None, 1)[0]
        if head in ("module", "endmodule", "input", "inout", "wire", "reg") or statement == "endmodule":
            continue
        if head == "output":
            for name in re.sub(r"\[[^\]]*\]", " ", statement[len("output"):]).split(","):
                outputs.add(identifier(name))
            continue
        if head == "assign":
            match = re.match(r"assign\s+(\\\S+|[\w\[\]]+)\s*=\s*(\\\S+|[\w\[\]']+)\s*$", statement)
            if not match:
                raise ValueError("unread line: " + statement[:120])
            assigns.append((identifier(match.group(1)), identifier(match.group(2))))
            continue
        if statement.startswith("endmodule"):
            continue
        match = re.match(r"(\w+)\s+(\\\S+|\w+)\s*\((.*)\)\s*$", statement, re.S)
        if not match:
            raise ValueError("unread line: " + statement[:120])
        master, name, body = match.groups()
        pins = {}
        for pin, net in re.findall(r"\.(\w+)\s*\(\s*(\\\S+\s|[^)\s]*)\s*\)", body):
            if net.strip():
                pins[pin] = identifier(net)
        instances.append((master, identifier(name), pins))
    return instances, outputs, assigns


def escaped(name):
    """Write a name as the netlist does."""
    if re.fullmatch(r"[A-Za-z_][A-Za-z0-9_]*", name):
        return name
    return "\\" + name + " "


def write_cut(path, out_path, instances, loads_of, spare):
    """Copy the netlist with the only load of one functional register tied to 0."""
    for master, name, pins in sorted(instances, key=lambda entry: entry[1]):
        if not REGISTER.match(master) or fnmatch.fnmatchcase(name, spare):
            continue
        for pin in OUTPUT_PINS & pins.keys():
            if len(loads_of.get(pins[pin], [])) != 1:
                continue
            load_master, load_name, load_pin = loads_of[pins[pin]][0]
            with open(path) as stream:
                text = stream.read()
            start = re.search(re.escape(load_master) + r"\s+" + re.escape(escaped(load_name)) + r"\s*\(", text)
            if not start:
                continue
            end = text.index(";", start.end())
            statement = text[start.start():end]
            connection = re.compile(r"\.(" + load_pin + r")\s*\(\s*" + re.escape(escaped(pins[pin]).strip()) + r"\s*\)")
            if len(connection.findall(statement)) != 1:
                continue
            statement = connection.sub(r".\1(1'b0)", statement)
            with open(out_path, "w") as stream:
                stream.write(text[:start.start()] + statement + text[end:])
            print(f"unread registers: wrote {out_path}, in which {load_name}/{load_pin},"
                  f" the only load of register {name}, is tied to 0")
            return True
    return False


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("--spare", default="spare_*", help="name pattern of spare registers")
    parser.add_argument("--write-cut", metavar="FILE",
                        help="write a copy in which one functional register's only load is cut, and stop")
    args = parser.parse_args()

    print(f"unread registers: reading {args.netlist}")
    try:
        instances, outputs, assigns = read_netlist(args.netlist)
    except (OSError, ValueError) as error:
        print(f"UNREAD REGISTERS FAIL: {error}")
        return 1

    # Count the loads of every net; scan inputs are not loads, since scan_en is held at 0
    loads = {}
    loads_of = {}
    for master, name, pins in instances:
        for pin, net in pins.items():
            if pin in OUTPUT_PINS or pin == "SI":
                continue
            loads[net] = loads.get(net, 0) + 1
            loads_of.setdefault(net, []).append((master, name, pin))
    for target, source in assigns:
        loads[source] = loads.get(source, 0) + 1
    for port in outputs:
        loads[port] = loads.get(port, 0) + 1

    if args.write_cut:
        if write_cut(args.netlist, args.write_cut, instances, loads_of, args.spare):
            return 0
        print("UNREAD REGISTERS FAIL: found no functional register with a single load to cut")
        return 1

    # List the registers that drive nothing
    registers = 0
    spares = []
    others = []
    for master, name, pins in instances:
        if not REGISTER.match(master):
            continue
        registers += 1
        nets = [net for pin, net in pins.items() if pin in OUTPUT_PINS]
        if any(loads.get(net, 0) for net in nets):
            continue
        if fnmatch.fnmatchcase(name, args.spare):
            spares.append(name)
        else:
            others.append(name)

    print(f"unread registers: {registers} registers, {len(spares)} unread spares ({args.spare}),"
          f" {len(others)} other unread")
    for name in others[:20]:
        print(f"  unread register outside the spare pattern: {name}")
    if registers == 0:
        print("UNREAD REGISTERS FAIL: the netlist has no registers")
        return 1
    if others:
        print(f"UNREAD REGISTERS FAIL: {len(others)} unread registers are not spares")
        return 1
    print("UNREAD REGISTERS PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())

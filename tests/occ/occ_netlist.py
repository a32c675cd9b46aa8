#!/usr/bin/env python3
"""Clock controller probes and broken copies of a gate netlist"""

import argparse
import re
import sys

INSTANCE = re.compile(r"^\s*([A-Za-z_][\w]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*?)\);", re.S | re.M)
PIN = re.compile(r"\.(\w+)\(\s*(\\\S+\s|[^(){}\s]+|\{[^}]*\})\s*\)", re.S)
OUTPUT_PINS = {"Y", "QN", "Q", "GCLK", "CON", "SN", "H", "L"}
REGISTER = re.compile(r"^(S?DFF|ASYNC_DFF|SDF|DHL|DLL)")
PASS_CELLS = re.compile(r"^(BUF|HB\d|CKBUF)")
INVERT_CELLS = re.compile(r"^(INV|CKINV)")


def net_name(text):
    return text.strip()


def read_netlist(path):
    with open(path) as handle:
        text = handle.read()
    instances = []
    for match in INSTANCE.finditer(text):
        cell, name, body = match.group(1), match.group(2).strip(), match.group(3)
        if cell in ("module", "input", "output", "wire", "assign"):
            continue
        pins = {pin: net_name(net) for pin, net in PIN.findall(body)}
        instances.append({"cell": cell, "name": name, "pins": pins,
                          "start": match.start(), "end": match.end()})
    return text, instances


def by_name(instances):
    return {instance["name"]: instance for instance in instances}


def trunk_gates(instances, domain):
    pattern = re.compile(r"^\\u_occ_%s\.g_trunk\[(\d+)\]\.u_gate\.u_cell$" % re.escape(domain))
    gates = {}
    for instance in instances:
        match = pattern.match(instance["name"])
        if match and instance["cell"].startswith("ICG"):
            gates[int(match.group(1))] = instance
    return gates


def hierarchical(name, pin=None):
    # escaped names need a space before the pin
    if pin is None:
        return "dut.%s%s" % (name, " " if name.startswith("\\") else "")
    return "dut.%s%s.%s" % (name, " " if name.startswith("\\") else "", pin)


def sv_string(text):
    return text.replace("\\", "\\\\").replace('"', '\\"')


def find_probes(arguments):
    _, instances = read_netlist(arguments.netlist)
    named = by_name(instances)
    driver = {}
    for instance in instances:
        for pin, net in instance["pins"].items():
            if pin in OUTPUT_PINS:
                driver[net] = (instance, pin)

    probes = []
    errors = 0
    for index, item in enumerate(arguments.domains):
        domain, trunks = item.split(":")
        trunks = int(trunks)
        gates = trunk_gates(instances, domain)
        if sorted(gates) != list(range(trunks)):
            print("probe: u_occ_%s has trunk gates %s in the netlist, expected 0 to %d"
                  % (domain, sorted(gates), trunks - 1), file=sys.stderr)
            errors += 1
            continue
        mux = named.get("\\u_occ_%s.u_mux.u_cell" % domain)
        if mux is None or "Y" not in mux["pins"]:
            print("probe: mux of u_occ_%s not found" % domain, file=sys.stderr)
            errors += 1
            continue
        probes.append((index, -1, "mux", "u_occ_%s mux" % domain, hierarchical(mux["pins"]["Y"]), 0))

        # Trace every register clock pin back through buffers to a trunk gate
        gate_of_net = {gate["pins"]["GCLK"]: number for number, gate in gates.items()}
        behind = {number: [] for number in gates}
        for instance in instances:
            if not REGISTER.match(instance["cell"]) or "CLK" not in instance["pins"]:
                continue
            net = instance["pins"]["CLK"]
            inversions = 0
            for _ in range(64):
                if net in gate_of_net:
                    behind[gate_of_net[net]].append((instance["name"], inversions))
                    break
                source = driver.get(net)
                if source is None:
                    break
                cell = source[0]["cell"]
                if PASS_CELLS.match(cell):
                    net = source[0]["pins"].get("A")
                elif INVERT_CELLS.match(cell):
                    net = source[0]["pins"].get("A")
                    inversions += 1
                else:
                    break

        for number in sorted(gates):
            gate = gates[number]
            probes.append((index, number, "gate", "u_occ_%s trunk %d gate" % (domain, number),
                           hierarchical(gate["pins"]["GCLK"]), 0))
            registers = sorted(behind[number])
            if not registers:
                print("probe: no register found behind u_occ_%s trunk %d" % (domain, number), file=sys.stderr)
                errors += 1
                continue
            picks = [registers[0], registers[-1]][:min(arguments.registers, len(registers))]
            for name, inversions in dict.fromkeys(picks):
                probes.append((index, number, "register",
                               "u_occ_%s trunk %d register %s" % (domain, number, name.lstrip("\\")),
                               hierarchical(name, "CLK"), inversions % 2))
            print("probe: u_occ_%s trunk %d drives %d registers" % (domain, number, len(registers)))

    if errors:
        return 1

    # Write the probe table for the testbench
    with open(arguments.output, "w") as handle:
        handle.write("// Probes of %s, written by tests/occ/occ_netlist.py\n\n" % arguments.netlist)
        handle.write("localparam integer PROBES = %d;\n\n" % len(probes))
        handle.write("wire [PROBES-1:0] probe_raw;\n")
        handle.write("integer probe_domain [0:PROBES-1];\n")
        handle.write("integer probe_trunk [0:PROBES-1];\n")
        handle.write("integer probe_kind [0:PROBES-1];\n")
        handle.write("reg     probe_inverted [0:PROBES-1];\n")
        handle.write("string  probe_name [0:PROBES-1];\n\n")
        kinds = {"mux": 0, "gate": 1, "register": 2}
        for number, (domain, trunk, kind, label, path, inverted) in enumerate(probes):
            handle.write("assign probe_raw[%d] = %s;\n" % (number, path))
        handle.write("\ninitial begin\n")
        for number, (domain, trunk, kind, label, path, inverted) in enumerate(probes):
            handle.write('    probe_domain[%d] = %d; probe_trunk[%d] = %d; probe_kind[%d] = %d; '
                         'probe_inverted[%d] = %d; probe_name[%d] = "%s";\n'
                         % (number, domain, number, trunk, number, kinds[kind], number, inverted,
                            number, sv_string(label)))
        handle.write("end\n")
    print("probe: %d probes written to %s" % (len(probes), arguments.output))
    return 0


def replace_instance(text, instance, replacement):
    return text[:instance["start"]] + replacement + text[instance["end"]:]


def mutate(arguments):
    text, instances = read_netlist(arguments.netlist)
    named = by_name(instances)
    domain = arguments.domain
    scope = "\\u_occ_%s." % domain

    def need(name):
        instance = named.get(name)
        if instance is None:
            sys.exit("mutate: %s not found" % name)
        return instance

    if arguments.kind == "window":
        # Hold the pulse window open one cycle longer on every trunk of the controller
        window = need(scope + "open_window$_DFF_P_")
        clock = window["pins"]["CLK"]
        inverted = "QN" in window["pins"]
        window_net = window["pins"]["QN" if inverted else "Q"]
        gates = trunk_gates(instances, domain)
        # the added register stores the inverse of its D
        added = ["DFFHQNx1_ASAP7_75t_R occ_mutant_hold (.CLK(%s), .D(%s), .QN(occ_mutant_late_raw));"
                 % (clock + " ", window_net + " ")]
        wires = ["occ_mutant_late_raw"]
        late = "occ_mutant_late_raw"
        if not inverted:
            added.append("INVx1_ASAP7_75t_R occ_mutant_invert (.A(occ_mutant_late_raw), .Y(occ_mutant_late));")
            wires.append("occ_mutant_late")
            late = "occ_mutant_late"

        # widen each gate's enable through an OR with the late window
        for number, gate in sorted(gates.items(), key=lambda item: -item[1]["start"]):
            enable = gate["pins"]["ENA"]
            widened = "occ_mutant_enable_%d" % number
            wires.append(widened)
            added.append("OR2x2_ASAP7_75t_R occ_mutant_or_%d (.A(%s), .B(%s), .Y(%s));"
                         % (number, enable + " ", late, widened))
            body = text[gate["start"]:gate["end"]]
            body = re.sub(r"\.ENA\(\s*%s\s*\)" % re.escape(enable), ".ENA(%s)" % widened, body)
            text = replace_instance(text, gate, body)
    elif arguments.kind == "latch":
        # Replace one trunk gate with a plain AND, which has no latch on its enable
        gate = need(scope + "g_trunk[%d].u_gate.u_cell" % arguments.trunk)
        pins = gate["pins"]
        text = replace_instance(text, gate, " AND2x2_ASAP7_75t_R %s (.A(%s), .B(%s), .Y(%s));"
                                % (gate["name"] + " ", pins["CLK"] + " ", pins["ENA"] + " ", pins["GCLK"] + " "))
        wires, added = [], []
    elif arguments.kind in ("select", "stuck"):
        # Take the mux select straight from scan_en, so it moves while the gates are open, or hold
        # it on the functional clock, so the gates open for shift on functional pulses
        source = "scan_en" if arguments.kind == "select" else "1'b0"
        edits = [(need(scope + "u_mux.u_cell"), "B2"), (need(scope + "u_mux.u_select"), "A")]
        for instance, pin in sorted(edits, key=lambda edit: -edit[0]["start"]):
            body = text[instance["start"]:instance["end"]]
            body = re.sub(r"\.%s\(\s*(\\\S+\s|[^()\s]+)\s*\)" % pin, ".%s(%s)" % (pin, source), body)
            text = replace_instance(text, instance, body)
        wires, added = [], []
    else:
        sys.exit("mutate: unknown kind %s" % arguments.kind)

    # Declare the new nets and cells before the end of the module
    end = text.rfind("endmodule")
    extra = "".join(" wire %s;\n" % wire for wire in wires) + "".join(" %s\n" % cell for cell in added)
    text = text[:end] + extra + text[end:]
    with open(arguments.output, "w") as handle:
        handle.write(text)
    print("mutate: %s copy of u_occ_%s written to %s" % (arguments.kind, domain, arguments.output))
    return 0


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)
    probes = commands.add_parser("probes")
    probes.add_argument("netlist")
    probes.add_argument("output")
    probes.add_argument("--registers", type=int, default=1)
    probes.add_argument("domains", nargs="+", help="DOMAIN:TRUNKS")
    broken = commands.add_parser("mutate")
    broken.add_argument("netlist")
    broken.add_argument("output")
    broken.add_argument("--domain", required=True)
    broken.add_argument("--kind", required=True, choices=["window", "latch", "select", "stuck"])
    broken.add_argument("--trunk", type=int, default=0)
    arguments = parser.parse_args()
    if arguments.command == "probes":
        return find_probes(arguments)
    return mutate(arguments)


if __name__ == "__main__":
    sys.exit(main())

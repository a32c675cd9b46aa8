# Spare cell table of a layout

import argparse
import os
import re
import sys
from collections import defaultdict

SPARE_NAME = re.compile(r"^spare_g(\d{3})_(\w+)$")
VT_SUFFIX = re.compile(r"^(\w+?)_ASAP7_75t_(R|L|SL)$")
DRIVE = re.compile(r"^(\w*?)x(p\d+|\d+(?:p\d+)?)(f|b|DC)?$")
STATUSES = {"PLACED", "FIXED", "COVER", "UNPLACED"}
COLUMNS = ["instance", "cell", "function", "x_um", "y_um", "orientation", "status", "tie_net", "clock_net", "used"]
USED_HEADER = ["instance", "cell", "function", "connections"]


def stop(message):
    print(f"spare table: FAIL {message}")
    sys.exit(1)


def function_of(master):
    match = VT_SUFFIX.match(master)
    if not match:
        return None
    drive = DRIVE.match(match.group(1))
    family = drive.group(1) if drive else match.group(1)
    if family == "INV":
        return "inverter"
    if family == "BUF":
        return "buffer"
    if family == "AO22":
        return "AO22 (multiplexer)"
    if re.fullmatch(r"DFF\w*|SDF\w*", family):
        return "flip-flop"
    if family == "TIELO":
        return "tie low"
    if family == "TIEHI":
        return "tie high"
    if re.fullmatch(r"(NAND|NOR|XOR|XNOR|AND|OR|AOI|OAI|AO|OA)\d+", family):
        return family
    return None


def unescape(name):
    """Name as the netlist spells it, without DEF's escapes"""
    return re.sub(r"\\(.)", r"\1", name)


def spare_cells(path):
    """Tag and master pairs of the braced list spare_cells in the layout settings"""
    with open(path) as handle:
        text = handle.read()
    match = re.search(r"^\s*set\s+spare_cells\s+\{([^{}]*)\}", text, re.M)
    if not match:
        stop(f"no braced list spare_cells in {path}")
    words = match.group(1).split()
    if not words or len(words) % 2:
        stop(f"spare_cells in {path} is not a list of tag and master pairs")
    return list(zip(words[0::2], words[1::2]))


def used_spares(path):
    """Spares that an ECO has used, as {instance: (cell, {pin: net})}"""
    used = {}
    header = None
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            line = line.rstrip("\n")
            if line.startswith("#") or not line.strip():
                continue
            fields = line.split("\t")
            if header is None:
                header = fields
                if header != USED_HEADER:
                    stop(f"line {number} of {path} is not the header {' '.join(USED_HEADER)}")
                continue
            if len(fields) != len(USED_HEADER):
                stop(f"line {number} of {path} has {len(fields)} fields, not {len(USED_HEADER)}")
            name, cell, _, text = fields
            connections = {}
            for pair in text.split():
                pin, equals, net = pair.partition("=")
                if not equals or not pin or not net or pin in connections:
                    stop(f"cannot read the connection '{pair}' of {name} on line {number} of {path}")
                connections[pin] = unescape(net)
            if name in used:
                stop(f"line {number} of {path} lists {name} again")
            used[name] = (cell, connections)
    if header is None:
        stop(f"no header in {path}")
    if not used:
        stop(f"{path} lists no spare")
    return used


def lef_pins(path, masters):
    """Signal pins of each master as {pin: (direction, use)}"""
    pins = {}
    master = pin = None
    with open(path) as handle:
        for line in handle:
            words = line.replace(";", " ").split()
            if not words:
                continue
            if words[0] == "MACRO":
                master = words[1] if words[1] in masters else None
                if master:
                    pins[master] = {}
            elif master is None:
                continue
            elif words[0] == "PIN":
                pin = words[1]
                pins[master][pin] = ["INPUT", "SIGNAL"]
            elif words[0] == "DIRECTION" and pin:
                pins[master][pin][0] = words[1]
            elif words[0] == "USE" and pin:
                pins[master][pin][1] = words[1]
            elif words[0] == "END" and len(words) > 1 and words[1] == pin:
                pin = None
    for master in pins:
        pins[master] = {name: tuple(kind) for name, kind in pins[master].items() if kind[1] not in ("POWER", "GROUND")}
    return pins


def statements(handle, section, path):
    """Statements of a DEF section, each as its list of words up to the ';'"""
    words = []
    for line in handle:
        if line.startswith("END " + section):
            if words:
                stop(f"{section} in {path} ends inside a statement")
            return
        words.extend(line.split())
        if words and words[-1] == ";":
            yield words
            words = []
    stop(f"{path} ends inside {section}")


def section_count(words, path):
    if len(words) != 3 or not words[1].isdigit() or words[2] != ";":
        stop(f"cannot read the section line '{' '.join(words)}' of {path}")
    return int(words[1])


def read_def(path):
    units = None
    design = None
    components = {}
    pin_nets = defaultdict(list)
    net_members = {}
    counts = {"components": 0, "nets": 0}
    declared = {}
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if words[0] == "DESIGN" and len(words) > 1:
                design = words[1]
            elif words[0] == "UNITS":
                if len(words) < 4 or words[1:3] != ["DISTANCE", "MICRONS"]:
                    stop(f"cannot read the units line of {path}: {line.strip()}")
                units = int(words[3])

            # Take every spare component's master, status, location and orientation
            elif words[0] == "COMPONENTS":
                declared["components"] = section_count(words, path)
                print(f"spare table: reading the components of {path}")
                for statement in statements(handle, "COMPONENTS", path):
                    counts["components"] += 1
                    if statement[0] != "-" or len(statement) < 4:
                        stop(f"cannot read the component {' '.join(statement[:6])}")
                    name, master = statement[1], statement[2]
                    if not name.startswith("spare_"):
                        continue
                    status = x = y = orientation = None
                    for index, word in enumerate(statement):
                        if word == "+" and index + 1 < len(statement) and statement[index + 1] in STATUSES:
                            status = statement[index + 1]
                            if status != "UNPLACED":
                                try:
                                    if statement[index + 2] != "(" or statement[index + 5] != ")":
                                        raise ValueError
                                    x, y = int(statement[index + 3]), int(statement[index + 4])
                                    orientation = statement[index + 6]
                                except (IndexError, ValueError):
                                    stop(f"cannot read the placement of {name}: {' '.join(statement)}")
                    if name in components:
                        stop(f"component {name} is listed twice")
                    components[name] = {"master": master, "status": status or "UNPLACED",
                                        "x": x, "y": y, "orientation": orientation or ""}

            # Take the connections of every net up to its first attribute, skipping the wires
            elif words[0] == "NETS":
                declared["nets"] = section_count(words, path)
                print(f"spare table: reading the nets of {path}")
                read_nets(handle, path, pin_nets, net_members, counts)
            elif words[0] == "END" and len(words) > 1 and words[1] == "DESIGN":
                break
    if units is None or design is None:
        stop(f"no DESIGN or UNITS line in {path}")
    if set(declared) != {"components", "nets"}:
        stop(f"no COMPONENTS or NETS section in {path}")
    for section in declared:
        if counts[section] != declared[section]:
            stop(f"{path} declares {declared[section]} {section} and lists {counts[section]}")
    print(f"spare table: {counts['components']} components and {counts['nets']} nets, {units} units per um")
    return design, units, components, pin_nets, net_members


def read_nets(handle, path, pin_nets, net_members, counts):
    name = None
    connecting = False
    skipping = False
    members = []
    for line in handle:
        if line.startswith("END NETS"):
            if name is not None:
                stop(f"NETS in {path} ends inside the net {name}")
            return

        # Pass over wire lines until the statement ends
        if skipping and ";" not in line:
            continue
        words = line.split()
        index = 0
        while index < len(words):
            word = words[index]
            if name is None:
                if word != "-" or index + 1 >= len(words):
                    stop(f"cannot read the net statement at '{line.strip()[:80]}'")
                name = words[index + 1]
                connecting, skipping, members = True, False, []
                index += 2
                continue
            if word == ";":
                counts["nets"] += 1
                if any(instance.startswith("spare_") for instance, _ in members):
                    net_members[name] = members
                    for member in members:
                        pin_nets[member].append(name)
                name = None
                skipping = False
                index += 1
                continue
            if connecting and word == "(":
                closing = words.index(")", index) if ")" in words[index:] else -1
                if closing < 0 or closing - index < 3:
                    stop(f"cannot read a connection of the net {name}: '{line.strip()[:80]}'")
                members.append((words[index + 1], words[index + 2]))
                index = closing + 1
                continue
            if connecting and word == "+":
                connecting = False
                skipping = True
            index += 1
    stop(f"{path} ends inside NETS")


def main():
    here = os.path.dirname(os.path.abspath(__file__))
    parser = argparse.ArgumentParser(description="Write the spare cell table of a layout's DEF and check the spares.")
    parser.add_argument("def_file", metavar="DEF")
    parser.add_argument("output", metavar="OUT.tsv")
    parser.add_argument("--config", default=os.path.join(here, "config.tcl"), help="layout settings holding spare_cells")
    parser.add_argument("--used", metavar="FILE", help="spares that an ECO has connected, with their connections")
    parser.add_argument("--lef", action="append",
                        help="cell LEF of the spare masters, once or more (default: the RVT LEF of $FLOW_HOME's asap7)")
    args = parser.parse_args()

    if args.lef is None:
        if "FLOW_HOME" not in os.environ:
            stop("FLOW_HOME is not set and no --lef was given")
        args.lef = [os.path.join(os.environ["FLOW_HOME"], "platforms/asap7/lef/asap7sc7p5t_28_R_1x_220121a.lef")]
    for path in [args.def_file, args.config] + args.lef + ([args.used] if args.used else []):
        if not os.path.isfile(path):
            stop(f"no file {path}")

    # Read the mix and its pins
    mix = spare_cells(args.config)
    tags = dict(mix)
    if len(tags) != len(mix):
        stop(f"spare_cells in {args.config} repeats a tag")
    functions = {}
    for tag, master in mix:
        functions[master] = function_of(master)
        if functions[master] is None:
            stop(f"spare {tag} has master {master} of no known function")
    pins = {}
    for lef in args.lef:
        pins.update(lef_pins(lef, set(tags.values())))
    for master in sorted(set(tags.values()) - set(pins)):
        stop(f"no master {master} in {' '.join(args.lef)}")
    print(f"spare table: {len(mix)} cells a group, from {args.config}")

    used = {}
    if args.used:
        used = used_spares(args.used)
        print(f"spare table: {len(used)} used spares listed in {args.used}")

    design, units, components, pin_nets, net_members = read_def(args.def_file)
    if not components:
        stop(f"no spare cells in {args.def_file}")

    # Sort the spares into groups
    errors = []
    groups = defaultdict(dict)
    for name, component in components.items():
        match = SPARE_NAME.match(name)
        if not match:
            errors.append(f"{name} is not named spare_gNNN_<tag>")
            continue
        group, tag = match.groups()
        if tag not in tags:
            errors.append(f"{name} has the tag {tag}, which spare_cells does not hold")
        elif component["master"] != tags[tag]:
            errors.append(f"{name} is a {component['master']}, not a {tags[tag]}")
        else:
            groups[group][tag] = name
    numbers = sorted(int(group) for group in groups)
    if numbers and numbers != list(range(len(numbers))):
        absent = sorted(set(range(numbers[-1] + 1)) - set(numbers))
        errors.append(f"groups are not numbered from 000 without gaps, {len(absent)} absent: "
                      f"{' '.join(f'{number:03d}' for number in absent[:10])}")
    strays = sorted({instance for members in net_members.values() for instance, _ in members
                     if instance.startswith("spare_") and instance not in components})
    if strays:
        errors.append(f"the nets reach {len(strays)} spares that are not components: {' '.join(strays[:10])}")
    for name in sorted(used):
        if not SPARE_NAME.match(name) or name not in components:
            errors.append(f"{name} is listed as used, but is no spare of the layout")
        elif used[name][0] != components[name]["master"]:
            errors.append(f"{name} is listed as a {used[name][0]}, but is a {components[name]['master']}")
    for group in sorted(groups):
        missing = [tag for tag, _ in mix if tag not in groups[group]]
        if missing:
            errors.append(f"group {group} has no {' '.join(missing)}")

    # Check status and connections, and build the rows
    rows = []
    for group in sorted(groups):
        tie_net = f"spare_g{group}_low"
        for tag, master in mix:
            name = groups[group].get(tag)
            if name is None:
                continue
            component = components[name]
            if component["status"] != "FIXED":
                errors.append(f"{name} is {component['status']}, not FIXED")
            clock_net = ""
            listed = used.get(name, (None, {}))[1]
            for pin in sorted(set(listed) - set(pins[master])):
                errors.append(f"{name} has no pin {pin}, which the list connects to {listed[pin]}")
            for pin, (direction, use) in sorted(pins[master].items()):
                nets = pin_nets.get((name, pin), [])

                # Take a used spare's listed pins as they are listed
                if pin in listed:
                    if [unescape(net) for net in nets] != [listed[pin]]:
                        errors.append(f"{name} {pin} is on {' '.join(nets) or 'no net'}, listed on {listed[pin]}")
                    if use == "CLOCK" and len(nets) == 1:
                        clock_net = nets[0]
                elif name in used and direction == "OUTPUT" and not functions[master].startswith("tie"):
                    if nets:
                        errors.append(f"{name} {pin} drives {' '.join(nets)}, which the list does not give")
                elif direction == "OUTPUT" and functions[master].startswith("tie"):
                    if nets != [tie_net]:
                        errors.append(f"{name} {pin} drives {' '.join(nets) or 'no net'}, not {tie_net}")
                elif direction == "OUTPUT":
                    if nets:
                        errors.append(f"{name} {pin} drives {' '.join(nets)}")
                elif use == "CLOCK":
                    if len(nets) != 1 or nets[0].startswith("spare_"):
                        errors.append(f"{name} {pin} is on {' '.join(nets) or 'no net'}, not on one clock net")
                    else:
                        clock_net = nets[0]
                elif nets != [tie_net]:
                    errors.append(f"{name} {pin} is on {' '.join(nets) or 'no net'}, not {tie_net}")
            x = "" if component["x"] is None else f"{component['x'] / units:.3f}"
            y = "" if component["y"] is None else f"{component['y'] / units:.3f}"
            connections = " ".join(f"{pin}={net}" for pin, net in listed.items()) if name in used else "-"
            rows.append([name, master, functions[master], x, y, component["orientation"], component["status"],
                         tie_net, unescape(clock_net), connections])

        # Keep each tie net to its own group
        for instance, pin in net_members.get(tie_net, []):
            match = SPARE_NAME.match(instance)
            if not match or match.group(1) != group:
                errors.append(f"{tie_net} also reaches {instance} {pin}")

    print(f"spare table: {len(groups)} groups, {len(components)} spare cells")
    if errors:
        for error in errors[:20]:
            print(f"spare table: {error}")
        if len(errors) > 20:
            print(f"spare table: and {len(errors) - 20} more")
        stop(f"{len(errors)} {'fault' if len(errors) == 1 else 'faults'} in the spares of {args.def_file}")

    # Write the table
    directory = os.path.dirname(args.output)
    if directory:
        os.makedirs(directory, exist_ok=True)
    with open(args.output + ".new", "w") as handle:
        source = f"{args.def_file} and {args.used}" if args.used else args.def_file
        handle.write(f"# Spare cells of {design}, generated by flow/spare_table.py from {source}\n")
        handle.write("\t".join(COLUMNS) + "\n")
        for row in rows:
            handle.write("\t".join(row) + "\n")
    os.replace(args.output + ".new", args.output)
    print(f"spare table: wrote {args.output}")
    if used:
        print(f"spare table: PASS {len(groups)} groups of {len(mix)} cells, {len(rows)} spare cells FIXED, "
              f"{len(rows) - len(used)} tied and {len(used)} used as listed in {args.used}")
    else:
        print(f"spare table: PASS {len(groups)} groups of {len(mix)} cells, {len(rows)} spare cells FIXED and tied")


if __name__ == "__main__":
    main()

#!/usr/bin/env python3
"""Broken scan chain for the flush selftest."""

import argparse
import re
import sys


def read_chain(path, chain):
    names = []
    with open(path) as report:
        for number, line in enumerate(report, 1):
            if not line.strip():
                continue
            fields = line.split()
            if len(fields) != 3 or not fields[0].isdigit():
                sys.exit(f"break_chain: {path}:{number} is not 'chain clock instance'")
            if int(fields[0]) == chain:
                names.append(fields[2])
    if len(names) < 3:
        sys.exit(f"break_chain: chain {chain} has {len(names)} flip-flops, too few to break")
    return names


def verilog_name(name):
    # The report escapes brackets the database's way; the netlist escapes the whole name
    plain = name.replace("\\", "")
    if re.fullmatch(r"[A-Za-z_][A-Za-z0-9_$]*", plain):
        return plain
    return "\\" + plain + " "


def instance_span(text, name):
    start = text.find(" " + verilog_name(name) + " (")
    if start < 0:
        sys.exit(f"break_chain: instance {name} not found in the netlist")
    if text.find(" " + verilog_name(name) + " (", start + 1) >= 0:
        sys.exit(f"break_chain: instance {name} found twice in the netlist")
    end = text.find(");", start)
    return start, end + 2


SCAN_INPUT = re.compile(r"\.SI\((\\\S+ |[^\s()\\]+)\s*\)")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist")
    parser.add_argument("chains")
    parser.add_argument("chain", type=int)
    parser.add_argument("output")
    args = parser.parse_args()

    names = read_chain(args.chains, args.chain)
    position = len(names) // 2
    victim = names[position]
    neighbour = names[position - 1]

    with open(args.netlist) as source:
        text = source.read()

    # Find the net that feeds the neighbour's scan input
    start, end = instance_span(text, neighbour)
    found = SCAN_INPUT.findall(text[start:end])
    if len(found) != 1:
        sys.exit(f"break_chain: {neighbour} has {len(found)} SI connections")
    bypass = found[0]

    # Rewire the victim's scan input to that net, so the neighbour drops out of the chain
    start, end = instance_span(text, victim)
    cell = text[start:end]
    found = SCAN_INPUT.findall(cell)
    if len(found) != 1:
        sys.exit(f"break_chain: {victim} has {len(found)} SI connections")
    broken = SCAN_INPUT.sub(lambda match: f".SI({bypass})", cell)
    if broken == cell:
        sys.exit(f"break_chain: SI of {victim} already reads {bypass.strip()}")

    with open(args.output, "w") as target:
        target.write(text[:start] + broken + text[end:])
    print(f"break_chain: chain {args.chain} flip-flop {position} ({victim.replace(chr(92), '')}) "
          f"SI now reads {bypass.strip()} instead of {found[0].strip()}, "
          f"which skips flip-flop {position - 1}")


if __name__ == "__main__":
    main()

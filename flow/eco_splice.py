#!/usr/bin/env python3
"""Splice the ECO's routed nets into the patched layout."""

import argparse
import re
import sys

NET_START = re.compile(r"^\s*- (\S+)")


def read_nets(path):
    """Return the DEF's lines and, for each regular net, the span of its lines."""
    with open(path) as handle:
        lines = handle.readlines()
    spans = {}
    inside = False
    name = None
    for number, line in enumerate(lines):
        if line.startswith("NETS "):
            inside = True
            continue
        if line.startswith("END NETS"):
            if name is not None:
                spans[name] = (spans[name][0], number)
            inside = False
            name = None
            continue
        if not inside:
            continue
        match = NET_START.match(line)
        if match:
            if name is not None:
                spans[name] = (spans[name][0], number)
            name = match.group(1)
            spans[name] = (number, None)
    if not spans:
        sys.exit(f"eco splice: ERROR: no NETS section in {path}")
    return lines, spans


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--patched", required=True, help="DEF of the patched layout, touched nets unrouted")
    parser.add_argument("--routed", required=True, help="DEF of the routing session")
    parser.add_argument("--touched", required=True, help="names of the touched nets, one a line")
    parser.add_argument("-o", "--output", required=True)
    args = parser.parse_args()

    with open(args.touched) as handle:
        touched = [line.strip() for line in handle if line.strip()]
    patched, patched_spans = read_nets(args.patched)
    routed, routed_spans = read_nets(args.routed)

    # Take each touched net's entry from the routing session, in the patched file's order
    replacements = {}
    for name in touched:
        if name not in patched_spans:
            sys.exit(f"eco splice: ERROR: touched net {name} is not a regular net of the patched layout")
        if name not in routed_spans:
            sys.exit(f"eco splice: ERROR: touched net {name} is not a regular net of the routing session")
        start, end = patched_spans[name]
        entry = routed[routed_spans[name][0]:routed_spans[name][1]]
        old = patched[start:end]
        # Compare the connection lists only: the routing session writes its wiring after them
        if _connections(old) != _connections(entry):
            sys.exit(f"eco splice: ERROR: net {name} has other pins in the routing session")
        routed_segments = sum(1 for line in entry if "ROUTED" in line or "NEW" in line)
        replacements[start] = (end, entry)
        print(f"eco splice: {name}: {len(old)} lines replaced by {len(entry)}, {routed_segments} wiring statements")

    output = []
    number = 0
    while number < len(patched):
        if number in replacements:
            end, entry = replacements[number]
            output.extend(entry)
            number = end
        else:
            output.append(patched[number])
            number += 1
    output = supply_pins_last(output)
    with open(args.output, "w") as handle:
        handle.writelines(output)
    print(f"eco splice: {len(replacements)} nets spliced into {args.output}")


def supply_pins_last(lines):
    """Move the supply pins to the end of PINS.

    The DEF lists pins by name, and the database reads them in that order, but the
    layout flow's database has the supply pins last, as the grid made them. The
    abstract lists pins in the database's order, so it would differ from release
    1.3's in order alone."""
    start = next(n for n, line in enumerate(lines) if line.startswith("PINS "))
    end = next(n for n, line in enumerate(lines) if line.startswith("END PINS"))
    entries = []
    for line in lines[start + 1:end]:
        if NET_START.match(line):
            entries.append([line])
        elif entries:
            entries[-1].append(line)
        else:
            sys.exit("eco splice: ERROR: unparsed line at the start of PINS")
    supply = [entry for entry in entries if "+ SPECIAL" in entry[0]]
    signal = [entry for entry in entries if "+ SPECIAL" not in entry[0]]
    print(f"eco splice: {len(supply)} supply pins moved after {len(signal)} signal pins")
    body = [line for entry in signal + supply for line in entry]
    return lines[:start + 1] + body + lines[end:]


def _connections(entry):
    """The net's pins, in order, up to its first wiring statement."""
    text = "".join(entry)
    head = re.split(r"\+ (ROUTED|FIXED|COVER|NOSHIELD|USE)", text, maxsplit=1)[0]
    return re.findall(r"\( (\S+) (\S+) \)", head)


if __name__ == "__main__":
    main()

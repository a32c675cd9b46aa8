#!/usr/bin/env python3
# Register list for the reset race bench

import argparse
import json
import re
import sys

# Cell types whose output holds state, from the elaborated and processed design
STATE_CELLS = {"$dff", "$adff", "$aldff", "$sdff", "$dffe", "$adffe", "$aldffe", "$sdffe", "$sdffce",
               "$dffsr", "$dffsre", "$dlatch", "$adlatch", "$dlatchsr"}
PART = re.compile(r"^(?P<path>.+)\[(?P<high>\d+):(?P<low>\d+)\]$")
SUBROUTINE = re.compile(r"^\s*(?:function|task)\b(?:\s+automatic)?(?:\s+(?:signed|integer|int|logic|reg|bit))?"
                        r"(?:\s*\[[^\]]*\])?\s+(?P<name>\w+)", re.MULTILINE)
WIDEST = 512


def fail(message):
    print(f"race registers: {message}", file=sys.stderr)
    sys.exit(1)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True, help="JSON of the flattened top after proc")
    parser.add_argument("--top", default="utx")
    parser.add_argument("--out", required=True)
    parser.add_argument("sources", nargs="*", help="source files, for their function and task names")
    args = parser.parse_args()

    # Static variables of functions and tasks come out as flip-flops, but every call
    # writes them before it reads them, so they hold no state of the design.
    subroutines = set()
    for source in args.sources:
        with open(source) as handle:
            subroutines.update(match.group("name") for match in SUBROUTINE.finditer(handle.read()))

    with open(args.netlist) as handle:
        design = json.load(handle)
    if args.top not in design.get("modules", {}):
        fail(f"no module {args.top} in {args.netlist}")
    module = design["modules"][args.top]
    netnames = module["netnames"]

    # Name each state cell by the variable that it drives
    # A driver cell is named after its variable, with a part select when a variable
    # is driven in pieces. Latches of the cell models carry a plain number, so they
    # are named by the one visible net that equals their output.
    registers = {}
    unnamed = []
    local = []
    for cell_name, cell in module["cells"].items():
        if cell["type"] not in STATE_CELLS:
            continue
        output = cell["connections"]["Q"]
        if cell_name.startswith("$driver$"):
            name = cell_name[len("$driver$"):]
            match = PART.match(name)
            if match and match.group("path") in netnames:
                path = match.group("path")
                high, low = int(match.group("high")), int(match.group("low"))
                full = netnames[path]["bits"]
                if full[low:high + 1] != output:
                    fail(f"{name} does not match the bits of {path}")
                select = f"[{high}:{low}]" if len(full) > 1 else ""
            elif name in netnames and netnames[name]["bits"] == output:
                path, select = name, ""
            else:
                unnamed.append(cell_name)
                continue
        else:
            owners = [net for net, info in netnames.items()
                      if not info.get("hide_name") and info["bits"] == output]
            if len(owners) != 1:
                unnamed.append(cell_name)
                continue
            path, select = owners[0], ""
        scopes = path.split(".")[:-1]
        if any(scope in subroutines for scope in scopes):
            local.append(path + select)
            continue
        key = path + select
        if key in registers:
            fail(f"{key} has two drivers")
        registers[key] = (path, select, len(output))
    if unnamed:
        fail(f"{len(unnamed)} state cells without a variable, first {unnamed[0]}")
    if not registers:
        fail("no registers found")

    # Take every memory as an array of rows, written only at a clock edge
    clocked = {}
    for cell in module["cells"].values():
        if cell["type"] in ("$memwr", "$memwr_v2"):
            path = cell["parameters"]["MEMID"].lstrip("\\")
            clocked[path] = clocked.get(path, True) and int(cell["parameters"]["CLK_ENABLE"], 2) != 0
    memories = []
    for path, info in sorted(module.get("memories", {}).items()):
        if path not in clocked:
            fail(f"memory {path} has no write port")
        if not clocked[path]:
            fail(f"memory {path} is written without a clock")
        first = int(info["start_offset"])
        memories.append((path, first, first + int(info["size"]) - 1, int(info["width"])))

    widest = max([width for _, _, width in registers.values()] + [m[3] for m in memories])
    if widest > WIDEST:
        fail(f"a register of {widest} bits is wider than the bench's {WIDEST}")

    if local:
        print(f"race registers: {len(local)} variables of functions left out: {' '.join(sorted(local))}")

    bits = sum(width for _, _, width in registers.values())
    rows = sum(last - first + 1 for _, first, last, _ in memories)

    # Number every register, and every memory row after them
    with open(args.out, "w") as out:
        out.write(f"// Generated by tests/unit/race_registers.py from {args.netlist}. Do not edit.\n")
        out.write(f"// {len(registers)} registers of {bits} bits, {len(memories)} memories of {rows} rows\n")
        out.write(f"`RACE_COUNT({len(registers) + rows})\n")
        number = 0
        for key in sorted(registers):
            path, select, width = registers[key]
            out.write(f"`RACE_REGISTER({number}, {path}{select}, {width})\n")
            number += 1
        for path, first, last, width in memories:
            out.write(f"`RACE_MEMORY({number}, {path}, {first}, {last}, {width})\n")
            number += last - first + 1
    print(f"race registers: {len(registers)} registers of {bits} bits, "
          f"{len(memories)} memories of {rows} rows, widest {widest} bits, in {args.out}")


if __name__ == "__main__":
    main()

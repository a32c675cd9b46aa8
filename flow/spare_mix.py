# Cell mix of a netlist against the spare mix

import argparse
import fnmatch
import os
import re
import sys
from collections import Counter

VT_SUFFIX = re.compile(r"^(\w+?)_ASAP7_75t_(R|L|SL)$")
DRIVE = re.compile(r"^(\w*?)x(p\d+|\d+(?:p\d+)?)(f|b|DC)?$")

# Functions in report order, each with the families it takes
FUNCTIONS = [
    ("inverters", r"INV|CKINV\w*"),
    ("buffers", r"BUF|HB\d"),
    ("NAND", r"NAND\d"),
    ("NOR", r"NOR\d"),
    ("XOR and XNOR", r"XN?OR\d"),
    ("AOI and OAI", r"(AOI|OAI)\d+|A2O1A1I|A2O1A1O1I|O2A1O1I"),
    ("multiplexing", r"(AO|OA)\d+"),
    ("AND and OR", r"(AND|OR)\d"),
    ("adders", r"FA|HA|MAJ|MAJI"),
    ("flip-flops", r"DFF\w*|SDF\w*|ASYNC\w*"),
    ("clock gates", r"ICG"),
    ("ties", r"TIEHI|TIELO"),
]
PHYSICAL = ("physical-only", r"TAPCELL\w*|FILLER|DECAP")
MACROS = "macros"

VERILOG_DECLARATIONS = {"input", "output", "inout", "wire", "tri", "supply0", "supply1", "assign"}
TOKEN = re.compile(r"""\s+|//[^\n]*|/\*.*?\*/|\(\*.*?\*\)|\\\S+|[A-Za-z_][\w$]*|\d+'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+|\d+|[()\[\]{}.,;:#=]|"[^"]*\"""", re.S)


def fail(message):
    print(f"spare mix: FAIL {message}")
    sys.exit(1)


def family_of(master):
    match = VT_SUFFIX.match(master)
    if not match:
        return None
    base = match.group(1)
    drive = DRIVE.match(base)
    return drive.group(1) if drive else base


def classify(master, macros):
    if master in macros:
        return MACROS
    family = family_of(master)
    if family is None:
        return None
    for function, pattern in FUNCTIONS + [PHYSICAL]:
        if re.fullmatch(pattern, family):
            return function
    return None


def tcl_list(path, name):
    """Words of `set NAME { ... }` in a Tcl file, read by brace depth"""
    with open(path) as handle:
        text = handle.read()
    match = re.search(r"^\s*set\s+" + re.escape(name) + r"\s+\{", text, re.M)
    if not match:
        fail(f"no braced list {name} in {path}")
    depth = 1
    position = match.end()
    while depth and position < len(text):
        if text[position] == "{":
            depth += 1
        elif text[position] == "}":
            depth -= 1
        position += 1
    if depth:
        fail(f"list {name} in {path} is not closed")
    return text[match.end():position - 1].split()


def tcl_word(path, name):
    """Value of `set NAME WORD` in a Tcl file"""
    with open(path) as handle:
        match = re.search(r"^\s*set\s+" + re.escape(name) + r"\s+(\S+)\s*$", handle.read(), re.M)
    if not match:
        fail(f"no setting {name} in {path}")
    return match.group(1)


def read_masters(path, spare_pattern):
    """Instance counts by master of a flat Verilog netlist, the spares' apart"""
    with open(path) as handle:
        text = handle.read()
    tokens = []
    position = 0
    for match in TOKEN.finditer(text):
        if match.start() != position:
            break
        position = match.end()
        token = match.group()
        if not token.isspace() and not token.startswith(("//", "/*", "(*")):
            tokens.append(token)
    if position != len(text):
        line = text.count("\n", 0, position) + 1
        fail(f"unreadable text at {path}:{line}: {text[position:position + 40]!r}")

    # Walk the statements of the one module
    counts = Counter()
    spares = Counter()
    modules = 0
    index = 0
    while index < len(tokens):
        token = tokens[index]
        if token == "module":
            modules += 1
            if modules > 1:
                fail(f"{path} holds more than one module, and the count needs a flat netlist")
        if token in ("module", "endmodule") or token in VERILOG_DECLARATIONS:
            if token != "endmodule":
                while index < len(tokens) and tokens[index] != ";":
                    index += 1
            index += 1
            continue
        if not re.fullmatch(r"[A-Za-z_][\w$]*", token) or index + 2 >= len(tokens):
            fail(f"unexpected token {token!r} in {path}")
        name = tokens[index + 1]
        opening = tokens[index + 2]
        if opening != "(" or not re.fullmatch(r"[A-Za-z_][\w$]*|\\\S+", name):
            fail(f"cannot read the statement of {token} {name} in {path}")

        # Skip the connections to the closing parenthesis
        depth = 0
        index += 2
        while index < len(tokens):
            if tokens[index] == "(":
                depth += 1
            elif tokens[index] == ")":
                depth -= 1
                if depth == 0:
                    break
            index += 1
        if index + 1 >= len(tokens) or tokens[index + 1] != ";":
            fail(f"instance {name} of {token} in {path} does not end with ');'")
        if fnmatch.fnmatchcase(name.lstrip("\\"), spare_pattern):
            spares[token] += 1
        else:
            counts[token] += 1
        index += 2
    if modules != 1:
        fail(f"{path} holds no module")
    return counts, spares


def lef_sizes(path, masters):
    sizes = {}
    current = None
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if len(words) >= 2 and words[0] == "MACRO":
                current = words[1]
            elif current in masters and len(words) >= 4 and words[0] == "SIZE" and words[2] == "BY":
                sizes[current] = (float(words[1]), float(words[3].rstrip(";")))
    return sizes


def main():
    here = os.path.dirname(os.path.abspath(__file__))
    parser = argparse.ArgumentParser(description="Count a flat netlist by cell function and set the spare mix beside it.")
    parser.add_argument("netlist")
    parser.add_argument("--config", default=os.path.join(here, "config.tcl"),
                        help="layout settings holding spare_cells and macro_masters")
    parser.add_argument("--mix", help="spare mix as 'tag master ...', instead of the config's spare_cells")
    parser.add_argument("--lef", help="cell LEF for the group's area (default: the RVT LEF of $FLOW_HOME's asap7)")
    args = parser.parse_args()

    if args.lef is None:
        if "FLOW_HOME" not in os.environ:
            fail("FLOW_HOME is not set and no --lef was given")
        args.lef = os.path.join(os.environ["FLOW_HOME"], "platforms/asap7/lef/asap7sc7p5t_28_R_1x_220121a.lef")
    for path in (args.netlist, args.config, args.lef):
        if not os.path.isfile(path):
            fail(f"no file {path}")

    # Read the spare mix
    words = args.mix.split() if args.mix else tcl_list(args.config, "spare_cells")
    source = "--mix" if args.mix else f"spare_cells of {args.config}"
    if not words or len(words) % 2:
        fail(f"the spare mix from {source} is not a list of tag and master pairs")
    mix = list(zip(words[0::2], words[1::2]))
    if len({tag for tag, _ in mix}) != len(mix):
        fail(f"the spare mix from {source} repeats a tag")
    macros = set(tcl_list(args.config, "macro_masters"))
    spare_pattern = tcl_word(args.config, "spare_pattern")
    print(f"spare mix: {len(mix)} cells from {source}, macros {' '.join(sorted(macros))}")

    # Count the netlist by function
    print(f"spare mix: reading {args.netlist}")
    counts, spares = read_masters(args.netlist, spare_pattern)
    unknown = [master for master in counts + spares if classify(master, macros) is None]
    if unknown:
        fail(f"{len(unknown)} {'master' if len(unknown) == 1 else 'masters'} of no known function:"
             f" {' '.join(sorted(unknown))}")
    by_function = Counter()
    for master, count in counts.items():
        by_function[classify(master, macros)] += count
    logic = sum(by_function[function] for function, _ in FUNCTIONS)
    if logic == 0:
        fail(f"no logic cells in {args.netlist}")
    print(f"spare mix: {sum(counts.values())} instances of {len(counts)} masters,"
          f" and {sum(spares.values())} spare cells ({spare_pattern}) counted apart")

    # Print the netlist's table
    print()
    print(f"{'function':<16}{'cells':>8}{'share':>9}")
    for function, _ in FUNCTIONS:
        print(f"{function:<16}{by_function[function]:>8}{100.0 * by_function[function] / logic:>8.1f}%")
    print(f"{'logic cells':<16}{logic:>8}{100.0:>8.1f}%")
    print(f"{'physical-only':<16}{by_function[PHYSICAL[0]]:>8}{'apart':>9}")
    print(f"{'macros':<16}{by_function[MACROS]:>8}{'apart':>9}")
    print(f"{'spare cells':<16}{sum(spares.values()):>8}{'apart':>9}")

    # Set the group's mix beside the netlist's shares
    mix_function = Counter()
    for tag, master in mix:
        function = classify(master, set())
        if function is None or function == PHYSICAL[0]:
            fail(f"spare {tag} ({master}) has no logic function")
        mix_function[function] += 1
    print()
    print(f"{'function':<16}{'group':>6}{'group share':>13}{'netlist share':>15}")
    for function, _ in FUNCTIONS:
        if mix_function[function] or by_function[function]:
            print(f"{function:<16}{mix_function[function]:>6}{100.0 * mix_function[function] / len(mix):>12.1f}%"
                  f"{100.0 * by_function[function] / logic:>14.1f}%")

    # Add up the group's area from the LEF
    sizes = lef_sizes(args.lef, {master for _, master in mix})
    missing = sorted({master for _, master in mix} - set(sizes))
    if missing:
        fail(f"no SIZE in {args.lef} for {' '.join(missing)}")
    width = sum(sizes[master][0] for _, master in mix)
    area = sum(sizes[master][0] * sizes[master][1] for _, master in mix)
    heights = sorted({sizes[master][1] for _, master in mix})
    print()
    print(f"{'tag':<8}{'master':<24}{'width um':>10}{'area um2':>10}")
    for tag, master in mix:
        print(f"{tag:<8}{master:<24}{sizes[master][0]:>10.3f}{sizes[master][0] * sizes[master][1]:>10.4f}")
    print(f"{'group':<32}{width:>10.3f}{area:>10.4f}")
    print(f"spare mix: row height {' '.join(f'{height:.3f}' for height in heights)} um")
    print(f"spare mix: PASS {logic} logic cells in {len(FUNCTIONS)} functions, group of {len(mix)} cells,"
          f" {width:.3f} um wide, {area:.4f} um2")


if __name__ == "__main__":
    main()

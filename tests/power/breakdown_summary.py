"""Summary of the power breakdown, with the total compared to sign-off's power figure.

Reads the workload and idle tables that the breakdown script writes, the fixed power of each SRAM
from the limits, the SRAM instances from the final DEF and sign-off's report, and prints one
table for each corner. Exits 1 on a missing file, an unread line or a missing figure.
"""

import argparse
import json
import re
import sys
import tomllib


def fail(message):
    print(f"power breakdown summary: cannot run: {message}")
    sys.exit(1)


def read_table(path):
    rows = {}
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        fail(f"no table {path}: {error}")
    if not lines or not lines[0].startswith("run\tcorner\tgroup"):
        fail(f"{path} has no header")
    for number, line in enumerate(lines[1:], start=2):
        fields = line.split("\t")
        if len(fields) != 7:
            fail(f"{path}:{number}: unread line '{line}'")
        run, corner, group, internal, switching, leakage, total = fields
        try:
            rows[(corner, group)] = {
                "internal": float(internal or 0), "switching": float(switching or 0),
                "leakage": float(leakage or 0), "total": float(total)}
        except ValueError:
            fail(f"{path}:{number}: unread number in '{line}'")
    return rows


def sram_masters(def_path):
    masters = {}
    try:
        text = open(def_path).read()
    except OSError as error:
        fail(f"no DEF {def_path}: {error}")
    components = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.S | re.M)
    if not components:
        fail(f"{def_path} has no components")
    for name, master in re.findall(r"^\s*-\s+(\S+)\s+(fake\S+)", components.group(1), re.M):
        masters[name.replace("\\", "")] = master
    if not masters:
        fail(f"{def_path} has no SRAM")
    return masters


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--breakdown", required=True)
    parser.add_argument("--limits", required=True)
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--signoff", required=True)
    args = parser.parse_args()

    tables = {run: read_table(f"{args.breakdown}/{run}.tsv") for run in ("workload", "idle")}
    try:
        fixed = tomllib.load(open(args.limits, "rb"))["power"]["macro_mw"]
    except (OSError, KeyError, tomllib.TOMLDecodeError) as error:
        fail(f"no [power.macro_mw] in {args.limits}: {error}")
    masters = sram_masters(args.def_path)
    try:
        signoff_mw = json.load(open(args.signoff))["figures"]["power_mw"]
    except (OSError, KeyError, ValueError) as error:
        fail(f"no power_mw in {args.signoff}: {error}")
    fixed_mw = sum(fixed.get(master, 0.0) for master in masters.values())

    for corner, label in (("slow", "SS, 100 C"), ("typical", "TT, 25 C")):
        print(f"\nPower breakdown at {label}, mW")
        print(f"{'group':58s} {'full load':>10s} {'idle':>10s}")

        def row(name, key, part="total"):
            values = []
            for run in ("workload", "idle"):
                entry = tables[run].get((corner, key))
                if entry is None:
                    fail(f"the {run} table has no group {key} at {corner}")
                values.append(entry[part])
            print(f"{name:58s} {values[0]:10.3f} {values[1]:10.3f}")
            return values

        srams = sorted(masters)
        sums = {"clock": [0.0, 0.0], "other": [0.0, 0.0], "leakage": [0.0, 0.0]}
        for name in srams:
            short = name.replace("u_macro", "").rstrip(".")
            for part, key, value_part in (("clock", f"sram_clock_pins/{name}", "total"),
                                          ("other", f"sram_other_pins/{name}", "total"),
                                          ("leakage", f"sram/{name}", "leakage")):
                values = row(f"{short} {part}", key, value_part)
                sums[part] = [a + b for a, b in zip(sums[part], values)]
        sram_total = [sum(part[i] for part in sums.values()) for i in range(2)]
        print(f"{'SRAMs from activity':58s} {sram_total[0]:10.3f} {sram_total[1]:10.3f}")
        clocks = [0.0, 0.0]
        groups = sorted({group for (c, group) in tables["workload"] if c == corner})
        for group in groups:
            if group.startswith("clock/"):
                values = row(f"clock network {group[6:]}", group)
                clocks = [a + b for a, b in zip(clocks, values)]
        print(f"{'clock networks':58s} {clocks[0]:10.3f} {clocks[1]:10.3f}")
        registers = row("registers", "registers")
        combinational = row("combinational logic", "combinational")
        for vt in ("RVT", "LVT", "SLVT"):
            row(f"leakage of {vt} cells", f"leakage/{vt}")
        cells = [clocks[i] + registers[i] + combinational[i] for i in range(2)]
        total = row("total from activity", "total")
        check = [sram_total[i] + cells[i] for i in range(2)]
        for i in range(2):
            if abs(check[i] - total[i]) > 0.01 * max(total[i], 1e-9):
                fail(f"the groups add up to {check[i]:.3f} mW, not the total {total[i]:.3f} mW")
        print(f"{'standard cells':58s} {cells[0]:10.3f} {cells[1]:10.3f}")
        if corner == "typical":
            print(f"\nSign-off adds {fixed_mw:.3f} mW for the {len(masters)} SRAMs from the limits "
                  f"([power.macro_mw]), whatever their activity.")
            estimate = total[0] + fixed_mw
            print(f"Full load at TT: {total[0]:.3f} mW from activity + {fixed_mw:.3f} mW fixed = "
                  f"{estimate:.3f} mW, against sign-off's power_mw {signoff_mw:.3f} mW "
                  f"({100.0 * (estimate - signoff_mw) / signoff_mw:+.2f}%)")


if __name__ == "__main__":
    main()

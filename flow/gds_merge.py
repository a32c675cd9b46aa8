#!/usr/bin/env python3
# GDS merge of a DEF with the ASAP7 cell layouts

import argparse
import os
import re
import sys
import time

try:
    import klayout.db as db
except ImportError:
    sys.exit("gds_merge: ERROR: no klayout module in this Python; run it with $PYTHON_EXE")

VTS = ("R", "L", "SL")
MACROS = ("fakeram7_64x256", "fakeregfile_64x64", "fakeram7_256x32")
VIA_PREFIX = "VIA_"


class MergeError(Exception):
    pass


def platform_files(platform):
    lef = os.path.join(platform, "lef")
    return {
        "technology": os.path.join(platform, "KLayout", "asap7.lyt"),
        "tech_lef": os.path.join(lef, "asap7_tech_1x_201209.lef"),
        "cell_lefs": [os.path.join(lef, f"asap7sc7p5t_28_{vt}_1x_220121a.lef") for vt in VTS],
        "macro_lefs": [os.path.join(lef, f"{macro}.lef") for macro in MACROS],
        "cell_gds": [os.path.join(platform, "gds", f"asap7sc7p5t_28_{vt}_220121a.gds") for vt in VTS],
    }


def check_inputs(paths):
    missing = [path for path in paths if not os.path.isfile(path)]
    if missing:
        raise MergeError("missing input: " + ", ".join(missing))


def read_def_summary(path):
    """Die area, design name, via names and how often the routing places each via."""
    summary = {"design": None, "die": None, "units": None, "vias": set(), "via_refs": {},
               "signal_wires": 0, "special_wires": 0}
    section = None
    point_then_name = re.compile(r"\)\s+(?:MASK\s+\d+\s+)?([^\s()+;*]+)(\s+DO\s+(\d+)\s+BY\s+(\d+))?")
    with open(path) as text:
        for line in text:
            words = line.split()
            if not words:
                continue
            keyword = words[0]
            if section is None:
                if keyword == "DESIGN":
                    summary["design"] = words[1]
                elif keyword == "DIEAREA":
                    numbers = [int(value) for value in re.findall(r"-?\d+", line)]
                    xs, ys = numbers[0::2], numbers[1::2]
                    summary["die"] = (min(xs), min(ys), max(xs), max(ys))
                elif keyword == "UNITS":
                    summary["units"] = int(words[3])
                elif keyword in ("VIAS", "NETS", "SPECIALNETS"):
                    section = keyword
                continue
            if keyword == "END" and len(words) > 1 and words[1] == section:
                section = None
                continue
            if section == "VIAS":
                if keyword == "-":
                    summary["vias"].add(words[1])
                continue
            routed = sum(words.count(word) for word in ("ROUTED", "NEW", "FIXED", "COVER"))
            summary["special_wires" if section == "SPECIALNETS" else "signal_wires"] += routed
            if "(" not in line:
                continue
            for match in point_then_name.finditer(line):
                name = match.group(1)
                if name in ("NEW", "RECT", "VIRTUAL", "SHAPE", "STYLE", "POLYGON", "MASK"):
                    continue
                count = int(match.group(3)) * int(match.group(4)) if match.group(2) else 1
                summary["via_refs"][name] = summary["via_refs"].get(name, 0) + count
    return summary


def lef_via_names(path):
    with open(path) as text:
        return {line.split()[1] for line in text if line.startswith("VIA ")}


def load_cell_layouts(paths, dbu):
    cells = {}
    for path in paths:
        layout = db.Layout()
        layout.read(path)
        if abs(layout.dbu - dbu) > 1e-12:
            raise MergeError(f"{path} has a database unit of {layout.dbu}, the layout {dbu}")
        for cell in layout.each_cell():
            if cell.name in cells:
                raise MergeError(f"cell {cell.name} is in {cells[cell.name][0]} and {path}")
            cells[cell.name] = (path, layout, cell.cell_index())
    return cells


def flat_counts(layout, top):
    """Shapes of each layer across the hierarchy, and placements of each cell."""
    placements = {top.cell_index(): 1}
    order = list(top.called_cells())
    order.sort(key=lambda index: -layout.cell(index).hierarchy_levels())
    for parent in [top.cell_index()] + order:
        factor = placements.get(parent, 0)
        if not factor:
            continue
        for instance in layout.cell(parent).each_inst():
            index = instance.cell_index
            placements[index] = placements.get(index, 0) + factor * instance.size()
    counts = {}
    for layer in layout.layer_indexes():
        total = 0
        for index, factor in placements.items():
            total += layout.cell(index).shapes(layer).size() * factor
        if total:
            counts[layer] = total
    return counts, placements


def merge(arguments):
    started = time.time()
    files = platform_files(arguments.platform)
    cell_gds = arguments.cell_gds or files["cell_gds"]
    lefs = [files["tech_lef"]] + files["cell_lefs"] + files["macro_lefs"]
    check_inputs([arguments.def_file, files["technology"]] + lefs + cell_gds)

    # Take the layer map and reader settings from the kit's technology
    technology = db.Technology()
    technology.load(files["technology"])
    options = technology.load_layout_options
    lefdef = options.lefdef_config
    if lefdef.layer_map.to_string().strip() == "":
        raise MergeError(f"{files['technology']} has no LEF/DEF layer map")

    # Name every LEF by its absolute path and read none beside the DEF
    # The technology's own LEF paths count from the DEF's folder, and a DEF read from elsewhere
    # then loses its vias with only a warning.
    lefdef.lef_files = [os.path.abspath(path) for path in lefs]
    lefdef.read_lef_with_def = False
    lefdef.macro_resolution_mode = 1

    # Read the DEF
    summary = read_def_summary(arguments.def_file)
    if summary["die"] is None or summary["units"] is None:
        raise MergeError(f"{arguments.def_file} gives no die area or units")
    if summary["design"] != arguments.top:
        raise MergeError(f"the DEF holds design {summary['design']}, not {arguments.top}")
    layout = db.Layout()
    layout.read(arguments.def_file, options)
    top = layout.cell(arguments.top)
    if top is None:
        raise MergeError(f"no cell {arguments.top} after reading {arguments.def_file}")
    print(f"gds_merge: read {arguments.def_file} ({len(lefs)} LEF files) in {time.time() - started:.1f} s")

    # Sort the cells that the DEF uses
    kit_cells = load_cell_layouts(cell_gds, layout.dbu)
    standard, macros, vias, missing = [], [], [], []
    for index in top.called_cells():
        cell = layout.cell(index)
        if cell.name.startswith(VIA_PREFIX):
            vias.append(cell)
        elif cell.name in MACROS:
            macros.append(cell)
        elif cell.name in kit_cells:
            standard.append(cell)
        else:
            missing.append(cell.name)
    if missing:
        raise MergeError("no layout for cells " + ", ".join(sorted(missing)))

    # Replace each standard cell's abstract by the kit's layout
    for cell in standard:
        path, source_layout, source_index = kit_cells[cell.name]
        source = source_layout.cell(source_index)
        if source.is_empty():
            raise MergeError(f"{cell.name} is empty in {path}")
        cell.clear()
        cell.copy_tree(source)

    # Keep the macros' LEF pins, labels and outline
    # The kit has no layout of them. Their obstructions, which cover the pins on M4 too, stay
    # out as the kit's technology has it, and the pins stay on the pin datatype alone, since
    # their supply straps are 96 nm wide and the deck forbids that width on drawn M4.
    for cell in macros:
        if cell.is_empty():
            raise MergeError(f"macro {cell.name} has no pins from its LEF")

    # Check that every via of the routing arrived
    via_names = set(summary["vias"])
    for path in lefs:
        via_names |= lef_via_names(path)
    used = summary["via_refs"]
    unknown = sorted(set(used) - via_names)
    if unknown:
        raise MergeError("the routing places vias that no LEF or DEF defines: " + ", ".join(unknown))
    placed = {}
    for instance in top.each_inst():
        name = instance.cell.name
        if name.startswith(VIA_PREFIX):
            key = name[len(VIA_PREFIX):]
            placed[key] = placed.get(key, 0) + instance.size()
    lost = {name: count - placed.get(name, 0) for name, count in used.items() if placed.get(name, 0) < count}
    wires = summary["signal_wires"] + summary["special_wires"]
    if wires and not placed:
        raise MergeError(f"the DEF has {wires} routed wires, but no via arrived in the layout")
    if lost:
        raise MergeError("vias lost: " + ", ".join(f"{name} ({count})" for name, count in sorted(lost.items())))
    for cell in vias:
        cuts = [layer for layer in layout.layer_indexes()
                if re.fullmatch(r"V\d+", layout.get_info(layer).name or "") and cell.shapes(layer).size()]
        if not cuts:
            raise MergeError(f"via {cell.name} has no cut shapes")

    # Drop cells that nothing places
    for cell in layout.top_cells():
        if cell.cell_index() != top.cell_index():
            print(f"gds_merge: dropped unplaced cell {cell.name}")
            layout.delete_cell_rec(cell.cell_index())

    # Write the GDS
    save = technology.save_layout_options
    save.format = "GDS2"
    os.makedirs(os.path.dirname(os.path.abspath(arguments.output)), exist_ok=True)
    layout.write(arguments.written, save)

    instances = sum(instance.size() for instance in top.each_inst() if instance.cell.name in kit_cells)
    print(f"gds_merge: {len(standard)} standard cells from {len(cell_gds)} GDS files, {instances} placed")
    placements = {}
    for instance in top.each_inst():
        if instance.cell.name in MACROS:
            placements[instance.cell.name] = placements.get(instance.cell.name, 0) + instance.size()
    print(f"gds_merge: {len(macros)} macros kept as LEF pins, labels and outline"
          + (": " if placements else "")
          + ", ".join(f"{name} ({count} placed)" for name, count in sorted(placements.items())))
    print(f"gds_merge: {len(vias)} via cells, {sum(placed.values())} vias placed; "
          f"the DEF has {sum(used.values())} via uses, {summary['signal_wires']} signal wires "
          f"and {summary['special_wires']} special wires")
    print(f"gds_merge: wrote {arguments.output} in {time.time() - started:.1f} s")
    summary["layer_names"] = {(layout.get_info(layer).layer, layout.get_info(layer).datatype): layout.get_info(layer).name
                              for layer in layout.layer_indexes() if layout.get_info(layer).name}
    return summary


def check_written(arguments, summary):
    """Read the GDS back, count the shapes of each layer and hold the outline to the die area."""
    layout = db.Layout()
    layout.read(arguments.written)
    tops = layout.top_cells()
    if [cell.name for cell in tops] != [arguments.top]:
        raise MergeError(f"{arguments.output} has top cells {[cell.name for cell in tops]}")
    top = tops[0]
    counts, _ = flat_counts(layout, top)
    print(f"gds_merge: {arguments.output} read back, {layout.cells()} cells, {len(counts)} layers")
    for layer in sorted(counts, key=lambda index: (layout.get_info(index).layer, layout.get_info(index).datatype)):
        info = layout.get_info(layer)
        name = summary["layer_names"].get((info.layer, info.datatype), "")
        print(f"  layer {info.layer}/{info.datatype}\t{name}\t{counts[layer]} shapes")
    cut_layers = {(21, 0), (25, 0), (35, 0), (45, 0), (55, 0), (65, 0), (75, 0), (85, 0), (95, 0)}
    cuts = sum(count for layer, count in counts.items()
               if (layout.get_info(layer).layer, layout.get_info(layer).datatype) in cut_layers)
    if summary["signal_wires"] + summary["special_wires"] and not cuts:
        raise MergeError(f"{arguments.output} has routed wires in its DEF but no shapes on V1 to V9")

    units = summary["units"]
    die = db.DBox(*[value / units for value in summary["die"]])
    box = top.dbbox()
    print(f"gds_merge: top cell {top.name} spans {box}, the DEF's die area is {die}")
    if box != die:
        raise MergeError(f"the top cell spans {box}, not the die area {die}")


def main():
    parser = argparse.ArgumentParser(description="Merge a DEF with the ASAP7 cell layouts into one GDS.")
    parser.add_argument("def_file", help="placed or routed DEF")
    parser.add_argument("-o", "--output", required=True, help="GDS to write")
    parser.add_argument("--top", default="utx", help="design and top cell name")
    parser.add_argument("--platform", default=os.path.join(os.environ.get("FLOW_HOME", ""), "platforms", "asap7"),
                        help="ASAP7 platform folder")
    parser.add_argument("--cell-gds", action="append", help="cell GDS file in place of the kit's three")
    arguments = parser.parse_args()
    arguments.written = arguments.output + ".part"
    if not os.environ.get("FLOW_HOME") and "--platform" not in sys.argv:
        print("gds_merge: ERROR: FLOW_HOME is not set", file=sys.stderr)
        return 1
    # Write to a scratch name and rename once the read-back passes
    try:
        summary = merge(arguments)
        check_written(arguments, summary)
    except (MergeError, RuntimeError) as error:
        print(f"gds_merge: ERROR: {error}", file=sys.stderr)
        if os.path.exists(arguments.written):
            os.remove(arguments.written)
        return 1
    os.replace(arguments.written, arguments.output)
    print(f"gds_merge: passed the read-back, {arguments.output} in place")
    return 0


if __name__ == "__main__":
    sys.exit(main())

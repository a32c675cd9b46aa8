#!/usr/bin/env python3
# Layer comparison of two GDS files

import argparse
import os
import re
import sys
import time
import xml.etree.ElementTree as ElementTree

try:
    import klayout.db as db
except ImportError:
    print("gds layers: FAIL no klayout module in this Python; run it with $PYTHON_EXE")
    sys.exit(1)

COLUMNS = ["layer", "datatype", "name", "level", "shapes_base", "shapes_new", "xor_area_um2",
           "texts_base", "texts_new", "texts_differing"]


def stop(message):
    print(f"gds layers: FAIL {message}")
    sys.exit(1)


def layer_names(path):
    """Name of each layer/datatype in the kit's layer properties, and those listed before M1"""
    try:
        root = ElementTree.parse(path).getroot()
    except (OSError, ElementTree.ParseError) as error:
        stop(f"cannot read the layer properties {path}: {error}")
    names = {}
    below = set()
    metal_seen = False
    for entry in root.iter("properties"):
        source = re.match(r"^\s*(\d+)/(\d+)", entry.findtext("source") or "")
        if not source:
            continue
        key = (int(source.group(1)), int(source.group(2)))
        name = re.sub(r"^\s*\d+\s*/\s*\d+\s*", "", entry.findtext("name") or "").strip()
        if name.split()[:1] == ["M1"]:
            metal_seen = True
        names.setdefault(key, name)
        if not metal_seen:
            below.add(key)
    if not metal_seen:
        stop(f"the layer properties {path} name no M1")
    return names, below


def read_layout(path, label):
    if not os.path.isfile(path):
        stop(f"no {label} GDS {path}")
    layout = db.Layout()
    try:
        layout.read(path)
    except RuntimeError as error:
        stop(f"cannot read the {label} GDS {path}: {error}")
    tops = layout.top_cells()
    if len(tops) != 1:
        stop(f"the {label} GDS {path} has {len(tops)} top cells: {' '.join(cell.name for cell in tops[:5])}")
    print(f"gds layers: {label} {path}, top cell {tops[0].name}, {layout.cells()} cells, "
          f"{len(layout.layer_indexes())} layers, dbu {layout.dbu} um")
    return layout, tops[0]


def layers_of(layout):
    return {(layout.get_info(index).layer, layout.get_info(index).datatype): index
            for index in layout.layer_indexes()}


def texts(layout, top, index):
    """Flat texts of a layer as a sorted list of (string, x, y)"""
    if index is None:
        return []
    found = []
    shapes = top.begin_shapes_rec(index)
    shapes.shape_flags = db.Shapes.STexts
    while not shapes.at_end():
        text = shapes.shape().text.transformed(shapes.trans())
        found.append((text.string, text.x, text.y))
        shapes.next()
    return sorted(found)


def main():
    parser = argparse.ArgumentParser(description="Compare two GDS files layer by layer.")
    parser.add_argument("base", metavar="BASE.gds")
    parser.add_argument("new", metavar="NEW.gds")
    parser.add_argument("output", metavar="OUT.tsv", help="list of the layers that differ")
    parser.add_argument("--properties", help="the kit's layer properties (default: asap7.lyp under $FLOW_HOME)")
    parser.add_argument("--threads", type=int, default=4)
    args = parser.parse_args()

    if args.properties is None:
        if "FLOW_HOME" not in os.environ:
            stop("FLOW_HOME is not set and no --properties was given")
        args.properties = os.path.join(os.environ["FLOW_HOME"], "platforms/asap7/KLayout/asap7.lyp")
    names, below = layer_names(args.properties)
    print(f"gds layers: {len(names)} layers named in {args.properties}, {len(below)} of them below M1")

    # Read both files
    start = time.time()
    base, base_top = read_layout(args.base, "base")
    new, new_top = read_layout(args.new, "new")
    if base_top.name != new_top.name:
        stop(f"the top cells differ: {base_top.name} in the base, {new_top.name} in the new file")
    if abs(base.dbu - new.dbu) > 1e-12:
        stop(f"the database units differ: {base.dbu} and {new.dbu} um")

    # Compare each layer hierarchically, so that identical cells cancel
    # Both files share one shape store, which the boolean across two layouts requires.
    store = db.DeepShapeStore()
    store.threads = args.threads
    base_layers = layers_of(base)
    new_layers = layers_of(new)
    rows = []
    for key in sorted(base_layers.keys() | new_layers.keys()):
        base_index = base_layers.get(key)
        new_index = new_layers.get(key)
        base_region = db.Region() if base_index is None else db.Region(base_top.begin_shapes_rec(base_index), store)
        new_region = db.Region() if new_index is None else db.Region(new_top.begin_shapes_rec(new_index), store)
        difference = base_region ^ new_region
        area = difference.area() * base.dbu * base.dbu
        base_texts = texts(base, base_top, base_index)
        new_texts = texts(new, new_top, new_index)
        texts_differing = 0
        if base_texts != new_texts:
            unmatched = set(base_texts) ^ set(new_texts)
            texts_differing = max(len(unmatched), 1)
        name = names.get(key, "")
        level = "below M1" if key in below else ("M1 and above" if name else "not in the layer properties")
        counts = (base_region.count(), new_region.count())
        if difference.is_empty() and not texts_differing:
            continue
        rows.append([str(key[0]), str(key[1]), name, level, str(counts[0]), str(counts[1]), f"{area:.6f}",
                     str(len(base_texts)), str(len(new_texts)), str(texts_differing)])
        print(f"gds layers: {key[0]}/{key[1]} {name or '(no name)'} differs, {counts[0]} and {counts[1]} shapes, "
              f"XOR {area:.6f} um2, {texts_differing} texts differ")
    print(f"gds layers: compared {len(base_layers.keys() | new_layers.keys())} layers in {time.time() - start:.0f} s")

    # Write the list, then judge it
    directory = os.path.dirname(args.output)
    if directory:
        os.makedirs(directory, exist_ok=True)
    with open(args.output + ".new", "w") as handle:
        handle.write(f"# Layers that differ between {args.base} and {args.new}, written by flow/gds_layers.py\n")
        handle.write("\t".join(COLUMNS) + "\n")
        for row in rows:
            handle.write("\t".join(row) + "\n")
    os.replace(args.output + ".new", args.output)
    print(f"gds layers: wrote {args.output}")

    # An unnamed layer may lie anywhere in the stack, so it counts as below M1
    low = [f"{row[0]}/{row[1]} {row[2] or '(no name)'}" for row in rows if row[3] != "M1 and above"]
    if low:
        stop(f"{len(low)} {'layer' if len(low) == 1 else 'layers'} below M1 or outside the layer properties "
             f"{'differs' if len(low) == 1 else 'differ'}: {', '.join(low)}")
    print(f"gds layers: PASS {len(rows)} {'layer differs' if len(rows) == 1 else 'layers differ'}, all M1 and above: "
          f"{', '.join(row[2] or row[0] + '/' + row[1] for row in rows) or 'none'}")


if __name__ == "__main__":
    main()

#!/usr/bin/env python3
"""Every GDS layer below V1 of a layout against the released layout, flattened, merged and XORed."""
import argparse
import os
import re
import sys

import klayout.db as db

# Layer numbers and names come from the kit's KLayout layer properties
# (platforms/asap7/KLayout/asap7.lyp), whose entries read "19 / 0 M1 drawing". The flow's GDS
# merge writes its metals and vias with the same numbers (the lefdef layer map of asap7.lyt).
ENTRY = re.compile(r"<name>\s*(\d+)\s*/\s*(\d+)\s+(\S+)\s*([^<]*?)\s*</name>")
ROUTING = [f"V{number}" for number in range(1, 10)] + [f"M{number}" for number in range(2, 10)]


def fail(message):
    sys.exit(f"gds layers: {message}")


def read_layer_names(path):
    if not os.path.isfile(path):
        fail(f"layer properties {path} are missing")
    with open(path) as handle:
        entries = ENTRY.findall(handle.read())
    names = {(int(layer), int(datatype)): f"{name} {purpose}".strip() for layer, datatype, name, purpose in entries}
    numbers = {}
    for (layer, datatype), name in names.items():
        first = name.split()[0]
        if first in ROUTING:
            if numbers.setdefault(first, layer) != layer:
                fail(f"{path} gives {first} two layer numbers, {numbers[first]} and {layer}")
    missing = [name for name in ROUTING if name not in numbers]
    if missing:
        fail(f"{path} names no layer {', '.join(missing)}")
    return names, {layer: name for name, layer in numbers.items()}


def read_layout(path):
    if not os.path.isfile(path):
        fail(f"{path} is missing")
    layout = db.Layout()
    layout.read(path)
    tops = layout.top_cells()
    if len(tops) != 1:
        fail(f"{path} has {len(tops)} top cells")
    return layout


def layers_of(layout):
    return {(layout.get_info(index).layer, layout.get_info(index).datatype) for index in layout.layer_indexes()}


def shapes(layout, key):
    index = layout.find_layer(*key)
    if index is None:
        return db.RecursiveShapeIterator(layout, layout.top_cell(), [])
    return layout.top_cell().begin_shapes_rec(index)


def xor(layouts, key, tile, threads):
    difference = db.Region()
    processor = db.TilingProcessor()
    processor.input("ours", shapes(layouts[0], key))
    processor.input("released", shapes(layouts[1], key))
    processor.output("difference", difference)
    processor.dbu = layouts[0].dbu
    processor.tile_size(tile, tile)
    processor.threads = threads
    processor.queue("_output(difference, (ours ^ released) & _tile)")
    processor.execute(f"xor {key[0]}/{key[1]}")
    return difference.merged()


def box_text(box, dbu):
    box = box.to_dtype(dbu)
    return f"({box.left:.3f}, {box.bottom:.3f})-({box.right:.3f}, {box.top:.3f})"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("gds", help="GDS of the changed layout")
    parser.add_argument("released", help="GDS of the released layout")
    parser.add_argument("--layer-properties", default=os.path.join(os.environ.get("FLOW_HOME", ""), "platforms",
                                                                   "asap7", "KLayout", "asap7.lyp"))
    parser.add_argument("--threads", type=int, default=8)
    parser.add_argument("--tile", type=float, default=50.0, help="tile edge in um")
    parser.add_argument("--boxes", type=int, default=5, help="differing boxes printed a layer")
    arguments = parser.parse_args()

    names, routing = read_layer_names(arguments.layer_properties)
    layouts = [read_layout(arguments.gds), read_layout(arguments.released)]
    dbu = layouts[0].dbu
    if abs(layouts[1].dbu - dbu) > 1e-12:
        fail(f"database units differ: {dbu} and {layouts[1].dbu} um")
    tops = [layout.top_cell().name for layout in layouts]
    if tops[0] != tops[1]:
        fail(f"top cells differ: {tops[0]} and {tops[1]}")
    print(f"gds layers of {tops[0]}: {arguments.gds} against {arguments.released}, {dbu:g} um a unit")

    def label(key):
        return f"{key[0]}/{key[1]} {names.get(key, 'not in the layer properties')}"

    present = sorted(layers_of(layouts[0]) | layers_of(layouts[1]))
    left_out = [key for key in present if key[0] in routing]
    compared = [key for key in present if key[0] not in routing]
    print(f"left out, V1 and M2 up: {', '.join(label(key) for key in left_out) or 'none'}")
    print(f"compared, below V1: {', '.join(label(key) for key in compared)}")
    metal1 = [key for key in compared if names.get(key, "").startswith("M1 ")]
    if not compared or not metal1:
        fail("no layer below V1, or no M1, in either layout")
    for key in present:
        if key not in layers_of(layouts[0]) or key not in layers_of(layouts[1]):
            print(f"note {label(key)}: only in {arguments.gds if key in layers_of(layouts[0]) else arguments.released}")

    failed = []
    for key in compared:
        difference = xor(layouts, key, arguments.tile, arguments.threads)
        if difference.is_empty():
            print(f"equal {label(key)}")
            continue
        failed.append(key)
        boxes = sorted((polygon.bbox() for polygon in difference.each()), key=lambda box: (box.bottom, box.left))
        area = difference.area() * dbu * dbu
        print(f"FAIL layer {label(key)}: {len(boxes)} differing shapes, {area:.6f} um2")
        for box in boxes[:arguments.boxes]:
            print(f"FAIL layer {key[0]}/{key[1]} box {box_text(box, dbu)} um")

    changed = [key for key in metal1 if key in failed]
    print(f"M1: {'differs on ' + ', '.join(label(key) for key in changed) if changed else 'equal'}"
          f" ({', '.join(f'{key[0]}/{key[1]}' for key in metal1)})")
    print(f"result: {'FAIL' if failed else 'PASS'}, {len(compared) - len(failed)} of {len(compared)} layers below V1 "
          f"equal, {len(left_out)} left out")
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()

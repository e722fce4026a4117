"""XOR of the front-end layers of two GDS files, which must be empty for a metal-only change."""
import argparse
import sys

import klayout.db as db

parser = argparse.ArgumentParser()
parser.add_argument("--layermap", required=True)
parser.add_argument("--top", required=True)
parser.add_argument("base")
parser.add_argument("respin")
args = parser.parse_args()

# FRONT-END LAYERS
# Every layer that the kit's map lists ahead of M1 (wells, fins, gates, active, the local
# interconnects and V0), and the threshold-voltage and implant layers, which it lists later.
implant_layers = {"SDT", "SLVT", "LVT", "SRAMVT"}
front_end = {}
metal_seen = False
for line in open(args.layermap):
    fields = line.split()
    if len(fields) < 4 or line.startswith("#"):
        continue
    name, purpose, number = fields[0], fields[1], int(fields[2])
    if name == "M1":
        metal_seen = True
    if purpose == "drawing" and (not metal_seen or name in implant_layers):
        front_end[number] = name
if "Gate" not in front_end.values() or "V0" not in front_end.values():
    sys.exit(f"xor: no front-end layers found in {args.layermap}")


def read(path):
    layout = db.Layout()
    layout.read(path)
    top = layout.cell(args.top)
    if top is None:
        sys.exit(f"xor: no cell {args.top} in {path}")
    return layout, top


# Regions are kept hierarchical, so that the cells' shapes are compared once for each cell and
# only the placements are flattened.
store = db.DeepShapeStore()


def region(layout, top, number):
    shapes = None
    for layer_index in layout.layer_indexes():
        info = layout.get_info(layer_index)
        if info.layer == number:
            part = db.Region(db.RecursiveShapeIterator(layout, top, layer_index), store)
            shapes = part if shapes is None else shapes + part
    return shapes if shapes is not None else db.Region()


# XOR
base_layout, base_top = read(args.base)
respin_layout, respin_top = read(args.respin)
if base_top.bbox() != respin_top.bbox():
    sys.exit(f"xor: outlines differ: {base_top.bbox()} and {respin_top.bbox()}")
differences = 0
for number, name in sorted(front_end.items()):
    base_shapes = region(base_layout, base_top, number)
    respin_shapes = region(respin_layout, respin_top, number)
    xor = base_shapes ^ respin_shapes
    count = xor.count()
    print(f"xor: {name:8} layer {number:3}: {base_shapes.count():9} shapes, {count} differing")
    if count:
        box = xor.bbox()
        print(f"xor: {name} differs within {box.left * base_layout.dbu:.3f} {box.bottom * base_layout.dbu:.3f} "
              f"{box.right * base_layout.dbu:.3f} {box.top * base_layout.dbu:.3f} um")
    differences += count
if differences:
    sys.exit(f"xor: {differences} front-end shapes differ")
print(f"xor: front-end layers equal on {len(front_end)} layers")

# GDS merge

import os
import re

import pya

build = os.environ["BUILD"]
design = os.environ["DESIGN"]
source = f"{build}/6_final.def"
target = f"{build}/6_final.gds"
print(f"gds: reading {source}")


# KLayout ends with exit code 0 after sys.exit, so every failure raises instead
class Failure(RuntimeError):
    pass


# Read the DEF with the kit's layer map. The LEF files are named here in full, because the
# technology file gives them relative to the DEF's folder and a miss there only loses the vias.
technology = pya.Technology()
technology.load(os.environ["KLAYOUT_TECH"])
options = technology.load_layout_options
config = options.lefdef_config
config.lef_files = [os.environ["TECH_LEF"]] + os.environ["SC_LEFS"].split() + os.environ.get("MACRO_LEFS", "").split()
config.read_lef_with_def = False
config.macro_resolution_mode = 2
options.lefdef_config = config
layout = pya.Layout()
layout.read(source, options)
top = layout.cell(design)
if top is None:
    raise Failure(f"{source} has no cell {design}")

# Fill each cell from the kit's GDS
for library in os.environ["SC_GDS"].split() + os.environ.get("MACRO_GDS", "").split():
    print(f"gds: merging {library}")
    layout.read(library)

# Refuse a cell that stayed empty. Macros that have no layout of their own, such as the kit's
# SRAMs, may stay so where GDS_ALLOW_EMPTY names them.
allowed = re.compile(os.environ.get("GDS_ALLOW_EMPTY") or "(?!)")
empty = sorted({layout.cell(index).name for index in top.each_child_cell()
                if layout.cell(index).is_ghost_cell() and not allowed.fullmatch(layout.cell(index).name)})
if empty:
    raise Failure(f"no layout for {len(empty)} cells: {' '.join(empty[:10])}")

# Draw each pin shape on its metal too, so that the top level's wires land on metal
metals = {"M1": 19, "M2": 20, "M3": 30, "M4": 40, "M5": 50, "M6": 60, "M7": 70, "M8": 80, "M9": 90}
pins = 0
for metal in metals.values():
    pin_layer = layout.find_layer(metal, 251)
    if pin_layer is None:
        continue
    drawn = layout.layer(metal, 0)
    for shape in top.shapes(pin_layer).each():
        top.shapes(drawn).insert(shape)
        pins += 1
print(f"gds: {pins} pin shapes drawn on their metal")

# Refuse a layout without vias or pin labels
for name, layer, datatype in (("V1", 21, 0), ("V2", 25, 0), ("V3", 35, 0), ("V4", 45, 0)):
    index = layout.find_layer(layer, datatype)
    if index is None or top.begin_shapes_rec(index).at_end():
        raise Failure(f"no {name} vias in {design}")
labels = 0
for metal in metals.values():
    label_layer = layout.find_layer(metal, 2)
    if label_layer is not None:
        labels += top.shapes(label_layer).size()
if labels == 0:
    raise Failure(f"no pin labels in {design}")
print(f"gds: {labels} pin labels")

# Write the design's own cell tree
save = pya.SaveLayoutOptions()
save.format = "GDS2"
save.select_cell(top.cell_index())
layout.write(target, save)
print(f"gds: wrote {target}")

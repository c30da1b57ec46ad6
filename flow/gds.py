import os
import re
import sys

import pya


# KLayout drops the text of sys.exit and exits with 0, so a failed check prints its message and exits with 1.
def fail(message):
    print(message, file=sys.stderr)
    sys.exit(1)


top_name = os.environ["DESIGN_TOP"]
def_file = os.environ["INPUT_DEF"]
lefs = [os.path.abspath(path) for path in os.environ["LEFS"].split()]

# TECHNOLOGY
# The platform's .lyt names its map file, and any LEF, relative to the DEF's folder, so a DEF streamed from
# elsewhere loses its vias with only a warning. A copy with absolute paths is kept beside the output.
tech = pya.Technology()
tech.load(os.environ["KLAYOUT_TECH"])
options = tech.load_layout_options
lefdef = options.lefdef_config
lefdef.map_file = os.path.abspath(os.environ["KLAYOUT_MAP"])
lefdef.lef_files = lefs
lefdef.read_lef_with_def = False
tech.load_layout_options = options
tech.save(os.environ["TECH_COPY"])

# DEF
layout = pya.Layout()
layout.read(def_file, options)
top = layout.cell(top_name)
if top is None:
    fail(f"{def_file} has no cell {top_name}")

# CELL LAYOUTS
# The cells read from LEF hold only pins and obstructions. They are emptied and the kit's layouts are read over them.
for cell in layout.each_cell():
    if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA_"):
        cell.clear()
for gds in os.environ["CELL_GDS"].split():
    layout.read(gds)

for other in [cell for cell in layout.top_cells() if cell.cell_index() != top.cell_index()]:
    other.prune_cell()

empty = sorted({layout.cell(inst.cell_index).name for inst in top.each_inst()
                if layout.cell(inst.cell_index).bbox().empty()})
if empty:
    fail(f"cells without a layout: {', '.join(empty)}")

# VIAS AND PINS
# Routing vias come from the DEF as cells named VIA_*, pins on datatype 2 and their names on datatype 25.
vias = sum(1 for inst in top.each_inst() if layout.cell(inst.cell_index).name.startswith("VIA_"))
via_layers = {19: "Via1", 29: "Via2", 49: "Via3", 66: "Via4", 125: "TopVia1"}
cut_shapes = {}
for index in layout.layer_indexes():
    info = layout.get_info(index)
    if info.layer in via_layers and info.datatype == 0:
        shapes = 0
        for inst in top.each_inst():
            cell = layout.cell(inst.cell_index)
            if cell.name.startswith("VIA_"):
                shapes += cell.shapes(index).size()
        cut_shapes[via_layers[info.layer]] = shapes
pins = 0
labels = set()
for index in layout.layer_indexes():
    info = layout.get_info(index)
    if info.datatype == 2:
        pins += top.shapes(index).size()
    if info.datatype == 25:
        for shape in top.shapes(index).each():
            if shape.is_text():
                labels.add(shape.text_string)

with open(def_file) as text:
    ports = set(re.findall(r"^\s*-\s+(\S+)\s+\+\s+NET", text.read().split("PINS", 1)[1].split("END PINS")[0], re.M))
missing = sorted(ports - labels)
print(f"{vias} via instances in {top_name}, cuts by layer: {cut_shapes}")
print(f"{pins} pin shapes, {len(labels)} pin labels for {len(ports)} ports")
if not vias or not all(cut_shapes.get(name) for name in ("Via1", "Via2", "Via3", "Via4")):
    fail("the routing vias are missing")
if missing:
    fail(f"{len(missing)} ports without a label, such as {missing[:5]}")

layout.write(os.environ["OUTPUT_GDS"])

# GDS merge

import os
import sys

import klayout.db as db

def_file, gds_file, tech_file = sys.argv[1:4]
lef_files = os.environ["GDS_LEFS"].split()
cell_gds_files = os.environ["GDS_CELLS"].split()
top_name = os.environ.get("GDS_TOP", "hampi_pna")
print(f"gds: {def_file} to {gds_file}")

# Read the routed DEF with the kit's layer map, and take each cell's
# layout from the kit's and the SRAM's GDS. The SRAM LEF names no FOREIGN
# cell, so every macro is taken from GDS by name.
technology = db.Technology()
technology.load(tech_file)
options = technology.load_layout_options
lefdef = options.lefdef_config
lefdef.lef_files = [os.path.abspath(path) for path in lef_files]
lefdef.read_lef_with_def = False
lefdef.macro_layout_files = [os.path.abspath(path) for path in cell_gds_files]
lefdef.macro_resolution_mode = 2
layout = db.Layout()
layout.read(def_file, options)
top = layout.cell(top_name)
if top is None:
    sys.exit(f"gds: no top cell {top_name}")

# Check that no cell is left without a layout
empty = []
for cell in layout.each_cell():
    if cell.cell_index() != top.cell_index() and cell.is_empty() and cell.child_cells() == 0:
        empty.append(cell.name)
if empty:
    sys.exit(f"gds: {len(empty)} cells have no layout, first {empty[:5]}")

# Copy the block's pin shapes from datatype 16 to 20, so that wires of
# the level above join them as drawn metal
copied = 0
for layer_number in (68, 69, 70, 71, 72):
    pin_layer = layout.find_layer(layer_number, 16)
    if pin_layer is None:
        continue
    drawing_layer = layout.layer(layer_number, 20)
    for shape in top.shapes(pin_layer).each():
        top.shapes(drawing_layer).insert(shape)
        copied += 1
print(f"gds: {copied} pin shapes copied to the drawing layers")

layout.write(gds_file)
print(f"gds: written, {layout.cells()} cells")

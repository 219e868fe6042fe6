# GDS stream

import os
import sys

import pya

design = os.environ["DESIGN"]

# Read the routed DEF with the platform's layer map
# Cells come in as empty placeholders, which the kit's GDS then fills, and
# the LEF paths are given in full, so that the DEF's folder does not matter.
technology = pya.Technology()
technology.load(os.environ["KLAYOUT_TECH"])
options = technology.load_layout_options
lefdef = options.lefdef_config
lefdef.lef_files = [os.environ["TECH_LEF"], os.environ["CELL_LEF"]] + os.environ["MACRO_LEFS"].split()
lefdef.macro_resolution_mode = 2
layout = pya.Layout()
layout.read(os.environ["GDS_DEF"], options)
top = layout.cell(design)
if top is None:
    sys.exit(f"gds: no cell {design} in {os.environ['GDS_DEF']}")
print(f"gds: read {os.environ['GDS_DEF']}")

# Fill the cells from the kit's GDS, read where it lies
for path in [os.environ["CELL_GDS"]] + os.environ["MACRO_GDS"].split():
    layout.read(path)
    print(f"gds: merged {path}")

# Copy the top's pin shapes to the drawing datatype
# The DEF's pins arrive on datatype 16 alone, and a wire of the SoC that
# ends on a pin must meet metal there.
copied = 0
for name, layer in [("met1", 68), ("met2", 69), ("met3", 70), ("met4", 71), ("met5", 72)]:
    pin = layout.find_layer(layer, 16)
    if pin is None:
        continue
    drawing = layout.layer(layer, 20)
    for shape in top.shapes(pin).each():
        top.shapes(drawing).insert(shape)
        copied += 1
print(f"gds: {copied} pin shapes copied to the drawing layers")

# Check that every placed cell has its layout
empty = set()
count = 0
for instance in top.each_inst():
    cell = instance.cell
    if cell.name.startswith("VIA_"):
        continue
    count += 1
    if cell.bbox().empty():
        empty.add(cell.name)
if empty:
    sys.exit(f"gds: FAIL, {len(empty)} cells have no layout, first {sorted(empty)[0]}")
print(f"gds: {count} instances, every cell with its layout")

# Write the design's hierarchy alone
save = pya.SaveLayoutOptions()
save.format = "GDS2"
save.clear_cells()
save.add_cell(top.cell_index())
layout.write(os.environ["GDS_OUT"], save)
print(f"gds: wrote {os.environ['GDS_OUT']}")

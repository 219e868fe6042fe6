# GDS stream

import os
import sys

import pya

design = os.environ["DESIGN"]


# Stop with an error status
# The layout viewer swallows sys.exit in a script and ends with status 0.
def fail(message):
    print(message, flush=True)
    os._exit(1)


# Read the routed DEF with the platform's layer map
# Cells come in as empty placeholders, which the kit's GDS then fills, and
# the LEF paths are given in full, so that the DEF's folder does not matter.
technology = pya.Technology()
technology.load(os.environ["KLAYOUT_TECH"])
options = technology.load_layout_options
lefdef = options.lefdef_config
lef_files = [os.environ["TECH_LEF"], os.environ["CELL_LEF"]] + os.environ["MACRO_LEFS"].split()
lefdef.lef_files = [os.path.abspath(path) for path in lef_files]
lefdef.macro_resolution_mode = 2
layout = pya.Layout()
layout.read(os.environ["GDS_DEF"], options)
top = layout.cell(design)
if top is None:
    fail(f"gds: no cell {design} in {os.environ['GDS_DEF']}")
print(f"gds: read {os.environ['GDS_DEF']}")

# Fill the cells from the kit's GDS, read where it lies
for path in [os.environ["CELL_GDS"]] + os.environ["MACRO_GDS"].split():
    layout.read(path)
    print(f"gds: merged {path}")

# Check that every macro lies inside the die
# A macro whose LEF the reader misses is placed without its size, so a
# mirrored one lands off its place with no error from the reader.
with open(os.environ["GDS_DEF"]) as handle:
    for line in handle:
        if line.startswith("DIEAREA"):
            numbers = [int(value) for value in line.replace("(", " ").replace(")", " ").split()[1:-1]]
            die = pya.Box(numbers[0], numbers[1], numbers[2], numbers[3])
            break
    else:
        fail(f"gds: FAIL, no DIEAREA in {os.environ['GDS_DEF']}")
for instance in top.each_inst():
    if instance.cell.name.startswith("sky130_sram") and not instance.bbox().inside(die):
        fail(f"gds: FAIL, macro {instance.cell.name} at {instance.trans} lies outside the die")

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
    fail(f"gds: FAIL, {len(empty)} cells have no layout, first {sorted(empty)[0]}")
print(f"gds: {count} instances, every cell with its layout")

# Write the design's hierarchy alone
save = pya.SaveLayoutOptions()
save.format = "GDS2"
save.clear_cells()
save.add_cell(top.cell_index())
layout.write(os.environ["GDS_OUT"], save)
print(f"gds: wrote {os.environ['GDS_OUT']}")

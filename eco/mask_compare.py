# Mask comparison of two GDS files

import os

import pya

# The layers, as name=layer/datatype, whose merged shapes must agree
layers = [item.split("=") for item in os.environ["MASK_LAYERS"].split()]
design = os.environ["DESIGN"]
expect = os.environ.get("MASK_EXPECT", "same")


# Stop with an error status
# The layout viewer swallows sys.exit in a script and ends with status 0.
def fail(message):
    print(f"mask compare: FAIL, {message}", flush=True)
    os._exit(1)


# Read both layouts
shapes = []
for path in (os.environ["MASK_BASE"], os.environ["MASK_NEW"]):
    layout = pya.Layout()
    layout.read(path)
    top = layout.cell(design)
    if top is None:
        fail(f"no cell {design} in {path}")
    shapes.append((layout, top))
    print(f"mask compare: read {path}", flush=True)

# Compare each layer's merged shapes over the whole hierarchy
differing = []
for name, pair in layers:
    number, datatype = (int(value) for value in pair.split("/"))
    regions = []
    for layout, top in shapes:
        index = layout.find_layer(number, datatype)
        if index is None:
            fail(f"{top.name} has no layer {name} ({pair})")
        regions.append(pya.Region(top.begin_shapes_rec(index)).merged())
    difference = regions[0] ^ regions[1]
    area = difference.area() * shapes[0][0].dbu ** 2
    print(f"mask compare: {name} ({pair}) {regions[0].count()} and {regions[1].count()} merged shapes, "
          f"{difference.count()} differ, {area:.4f} um2", flush=True)
    if not difference.is_empty():
        differing.append(name)

if expect == "same" and differing:
    fail(f"{', '.join(differing)} differ")
if expect == "different" and len(differing) < len(layers):
    fail(f"only {', '.join(differing) or 'no layer'} of {len(layers)} differ")
print(f"mask compare: PASS, every layer {expect}", flush=True)
os._exit(0)

# The respin under the 100 MHz grade's limits
include = ["signoff/morwong_tnl_100.limits.toml", "signoff/morwong_tnl_respin_power.toml", "signoff/morwong_tnl_rules.toml"]
design = "build/respin/design_100.json"

# The patched copy of the sources, its synthesis and the respin's layout
[files]
synth = "build/respin/synth/synth.v"
def = "build/respin/layout/final.def"
gds = "build/respin/layout/final.gds"

# A metal-only respin of the routed base: spare cells are rewired, so mcon
# and met1 to met4 with their vias change, and via4 and met5 stay as the
# base has them, with every cell, fill cell and pin. li1 is left out of the
# list, because each new mcon via carries a li1 square on the pin it lands on.
[frozen]
start = "build/layout/final.def"
keep = ["placement", "base_layers", "pins", "outline"]
layers = ["via4", "met5"]
reason = "the respin rewires spare cells of the base with new masks for mcon, met1 to met4 and via to via3 alone"

[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

# The layout's run-time copies of the SRAM LEFs add an antenna gate area to
# every input pin, which the kit's LEFs lack, so that the antenna check
# sees the nets into the macros
[[macro]]
name = "sky130_sram_2kbyte_1rw1r_32x512_8"
model = ["build/respin/src/tb/models/sky130_sram_2kbyte_1rw1r_32x512_8.sv"]
lef = "build/layout/lef/sky130_sram_2kbyte_1rw1r_32x512_8.lef"

[[macro]]
name = "sky130_sram_1kbyte_1rw1r_32x256_8"
model = ["build/respin/src/tb/models/sky130_sram_1kbyte_1rw1r_32x256_8.sv"]
lef = "build/layout/lef/sky130_sram_1kbyte_1rw1r_32x256_8.lef"

[[mode]]
name = "func"
sdc = ["constraints/morwong_tnl_100_func.sdc"]

[[mode]]
name = "capture"
sdc = ["constraints/morwong_tnl_100_capture.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/morwong_tnl_100_shift.sdc"]

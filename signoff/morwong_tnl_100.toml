# The 100 MHz grade: the same layout as signoff/morwong_tnl.toml, with
# the clock at 10.0 ns and the budgets that follow from it
include = ["signoff/morwong_tnl_100.limits.toml", "signoff/morwong_tnl_power.toml", "signoff/morwong_tnl_rules.toml"]
design = "build/grade_100/design.json"

[files]
synth = "build/synth/synth.v"
def = "build/layout/final.def"
gds = "build/layout/final.gds"

# The layout's run-time copies of the SRAM LEFs add an antenna gate area to
# every input pin, which the kit's LEFs lack, so that the antenna check
# sees the nets into the macros
[[macro]]
name = "sky130_sram_2kbyte_1rw1r_32x512_8"
model = ["tb/models/sky130_sram_2kbyte_1rw1r_32x512_8.sv"]
lef = "build/layout/lef/sky130_sram_2kbyte_1rw1r_32x512_8.lef"

[[macro]]
name = "sky130_sram_1kbyte_1rw1r_32x256_8"
model = ["tb/models/sky130_sram_1kbyte_1rw1r_32x256_8.sv"]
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

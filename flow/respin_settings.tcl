# Settings of the metal-only respin

set respin(threads) 4

# respin points
set respin(diffuse) u_array.diffuse_not_positive
set respin(saturation) u_out.color_over_one
set respin(take) u_apb.status_take
set respin(status_bit) {u_apb.status_core[3]}
set respin(product) {u_array.g_multiplier[2].u_multiplier.product[%d]}

# Registers that the base places beside the logic that the respin joins
# them to, with this many um between them in x
set respin(diffuse_registers) {u_array.diffuse_off*}
set respin(register_gap) 5.0

# Gates of the exponent bits of lane 2's product. Each inner list takes a
# spare group, whose flop holds the inverted diffuse flag for its gates,
# and each outer list a chain of inverters that brings the flag's input to
# those flops. One chain serves all four, since the groups beside the
# adder tree lie within 70 um of each other and the channel between them
# and the flag's register has few groups with inverters to spare. A nand2, or the a21oi with B1 low, gives a bit's inverse,
# and the group's inv_2 drives the bit's loads, because the and2_1 and
# mux2_1 left those nets above the 0.5 ns slew limit. The bits with the
# least slack in the base take the nearest groups.
set respin(exponent_gates) {
    {{19 nand 16 aoi} {20 nand 15 aoi} {21 nand 22 aoi} {17 nand 18 aoi}}
}

# Nets of the new logic, named as in the patched RTL. The brackets are
# escaped, as in the synthesized names, so that each net is one name in
# the netlist and not a bit of a bus.
set respin(positive_net) {u_array.diffuse_positive\[%d\]}
set respin(exponent_net) {u_array.specular_exponent\[%d\]}
set respin(exponent_inverse_net) {u_array.specular_exponent_n\[%d\]}
set respin(flag_net) u_apb.color_saturation_flag
set respin(hold_net) u_apb.color_saturation_hold
set respin(next_net) u_apb.color_saturation_next
set respin(diffuse_repeat_net) {u_array.diffuse_off_repeat\[%d\]}
set respin(saturation_repeat_net) {u_apb.color_over_one_repeat\[%d\]}

# Chains of spare inverters carry the respin points to logic far away
# (color_over_one crosses about 1 mm to the status register). The flop
# and the and2 that drive the points reach a first inverter within the
# first span, and each inverter the next within the repeat span, which
# keeps every stretch within the SDC's 0.5 ns slew limit at the slow
# corner. A stop costs as much as this much wire.
set respin(first_span) 100.0
set respin(repeat_span) 200.0
set respin(stop_cost) 50.0

# Groups that a chain may stop at hold this many free inverters. One lets
# the branches to the copy flops use the small groups, which hold one.
set respin(least_free_inverters) 1

# Settings after detailed placement

set_thread_count 8

# spares
set spares(group) {
    flop0     sky130_fd_sc_hd__sdfrtp_1
    flop1     sky130_fd_sc_hd__sdfrtp_1
    mux0      sky130_fd_sc_hd__mux2_1
    mux1      sky130_fd_sc_hd__mux2_1
    nand      sky130_fd_sc_hd__nand2_1
    nor       sky130_fd_sc_hd__nor2_1
    and       sky130_fd_sc_hd__and2_1
    or        sky130_fd_sc_hd__or2_1
    xor       sky130_fd_sc_hd__xor2_1
    inverter0 sky130_fd_sc_hd__inv_2
    inverter1 sky130_fd_sc_hd__inv_2
    aoi       sky130_fd_sc_hd__a21oi_1
    tie       sky130_fd_sc_hd__conb_1
}
# Gaps and side margins narrower than this get the small group, one cell of
# each kind, because only the reach asks for groups there. The full groups
# alone would hold 3.7% of the cell area.
set spares(small_region) 100.0
set spares(small_group) {
    flop0     sky130_fd_sc_hd__sdfrtp_1
    mux0      sky130_fd_sc_hd__mux2_1
    nand      sky130_fd_sc_hd__nand2_1
    nor       sky130_fd_sc_hd__nor2_1
    and       sky130_fd_sc_hd__and2_1
    or        sky130_fd_sc_hd__or2_1
    xor       sky130_fd_sc_hd__xor2_1
    inverter0 sky130_fd_sc_hd__inv_2
    inverter1 sky130_fd_sc_hd__inv_2
    aoi       sky130_fd_sc_hd__a21oi_1
    tie       sky130_fd_sc_hd__conb_1
}
set spares(flop_roles) {flop0 flop1}
set spares(tie_role) tie
set spares(reach) 100.0

# Aim above the specification's 3%, because the clock tree and timing repair
# add about a tenth to the cell area after this stage. The reach sets the
# count of groups here, so the small groups hold two inverters, an or2 and
# an xor2 besides, and the status register has three extra groups: 132
# groups of the smaller kind gave 2.92% of the routed cell area (run r11).
# At 10.0 ns repair grows the cells further, and 3.3% ended at 2.98% of
# the routed cells (run r24). Aimed at 3.6%, with extra groups, the groups
# moved the placement, whose ECO stage then did not route (runs r25 to
# r27), so the share stays here and the ECO stage's last step adds the
# groups that the share and the respin still need (flow/eco_fix.tcl).
set spares(share) 0.033

# Plan groups this far inside the reach, since legalizing moves them and a
# cell can lie between the points of the lattice.
set spares(plan_margin) 9.0

set spares(lattice) 15.0
set spares(shelf_width) 24.0
set spares(least_region) 15.0
set spares(adder_groups) 4
set spares(extra_spacing) 30.0
set spares(status_groups) 3
# The adder tree's extra groups stand beside lane 2's product registers,
# whose exponent bits the respin gates, one group for each pair of bits. Set
# at the middle of the whole tree, they stood 100 um from those registers,
# and at the middle of every register of the multiplier, 250 um.
set spares(adder_cells) {{u_array.g_multiplier\\\[2\\\].u_multiplier.product\\\[*}}
set spares(status_cells) {u_apb.status_core*}
set spares(core_reset) u_core_reset
set spares(chains) 7

# clock tree
# The hub stands in the middle of channel B above the slot, nearer the
# middle of the sinks than the slot's own middle, which left the north
# margin's sinks 1.3 mm from it and 0.96 ns of skew at the slow corner
set clock(hub_band) channel_b

set clock(buffer) sky130_fd_sc_hd__clkbuf_16
set clock(leaf_buffer) sky130_fd_sc_hd__clkbuf_8
set clock(gate) sky130_fd_sc_hd__sdlclkp_4
set clock(trunk_spacing) 1000.0
set clock(ndr_layers) met3:met4
set clock(leaf_sinks) 8
set clock(leaf_span) 80.0
# Six flops a copy: at eight, one sequencer word's copy read 0.222 ns at
# its clock pins at the slow corner on sign-off's parasitics (run r22),
# over the 0.2 ns below.
set clock(gate_sinks) 6
# A clock gate copy drives its flops with no buffer, so its cluster is held
# to a half perimeter: copies with 6 to 8 flops over 150 um of wire reached
# 161 ps of slew at the typical corner on sign-off's parasitics (run t2).
# At 10.0 ns a gate's six flops over a half perimeter of 98 um still read
# 0.231 ns at their clock pins at the slow corner on sign-off's parasitics
# (run r24). A span of 70 um moved the placement, whose ECO stage then did
# not route (runs r25 to r27), so the span stays here and the ECO stage's
# last step splits the copies whose clock pins read over the limit
# (flow/eco_fix.tcl).
set clock(gate_span) 100.0
set clock(branch_loads) 16
set clock(branch_span) 300.0
set clock(hub_branches) 3
# A hub inverter 700 um short of three branches spread over 400 um drove
# 1,228 um of wire and left 0.51 ns of slew at the branches on extracted
# wires (run t3), so hubs stand half way and take branches within 300 um.
set clock(hub_span) 300.0
set clock(hub_fanout) 6
set clock(hub_share) 0.5

# Inverter pairs drive the trunk and the long wires from the hub to the
# branches, because a clock buffer takes 0.1 to 0.2 ns more a stage at the
# slow corner. Those wires reach no register, so they are routed on met3 and
# met4.
set clock(trunk_cell) sky130_fd_sc_hd__clkinv_16
set clock(root_cell) sky130_fd_sc_hd__clkbuf_16
set clock(hub_cell) sky130_fd_sc_hd__clkinv_16
set clock(branch_cell) sky130_fd_sc_hd__clkinv_16

# Hub inverters, branch inverters and leaf buffers that are early are
# slowed by delay cells in front, the slower kind first, then by steps down
# these sizes. Small spare groups in the side margins sit on short leaves of
# their own, which sizing alone left up to 0.25 ns early at the slow corner.
set clock(slower_hubs) {
    sky130_fd_sc_hd__clkinv_16 sky130_fd_sc_hd__clkinv_8 sky130_fd_sc_hd__clkinv_4
    sky130_fd_sc_hd__clkinv_2 sky130_fd_sc_hd__clkinv_1
}
set clock(slower_branches) {
    sky130_fd_sc_hd__clkinv_16 sky130_fd_sc_hd__clkinv_8 sky130_fd_sc_hd__clkinv_4
}
# A leaf stops at clkbuf_4, since a clkbuf_2 on four flops over 70 um gave
# 150 ps at the typical corner (run t2).
set clock(slower_leaves) {
    sky130_fd_sc_hd__clkbuf_8 sky130_fd_sc_hd__clkbuf_4
}

# Edges at clock pins stay within 0.2 ns at the slow corner, which keeps
# them under the 150 ps that sign-off allows at the typical one.
set clock(max_slew) 0.2
# Edges inside the tree stay within 0.4 ns on the estimate: a clkbuf_2 delay
# cell held to 0.45 ns in front of a hub inverter gave 0.53 ns on extracted
# wires (run t6).
set clock(max_wire_slew) 0.4
set clock(delay_cells) {sky130_fd_sc_hd__clkbuf_2 sky130_fd_sc_hd__clkbuf_16}
set clock(balance_step) 0.04
set clock(balance_rounds) 20
set clock(port_buffer) sky130_fd_sc_hd__buf_2

# reset tree
set reset(port) rst_n
set reset(sync_stage) {u_core_reset.stage2*}
# A buf_8 leaf on 20 pins over 95 um reached 0.46 ns of slew on the
# global routes of channel A (trial rt2)
set reset(leaf_cell) sky130_fd_sc_hd__buf_12
set reset(leaf_sinks) 20
set reset(leaf_span) 150.0
set reset(branch_cell) sky130_fd_sc_hd__buf_16
set reset(branch_loads) 6
set reset(branch_span) 250.0

# A buf_16 gave 0.55 ns of slew at the slow corner on 0.36 pF, so a hub
# drives at most four branches within 400 um
set reset(hub_cell) sky130_fd_sc_hd__buf_16
set reset(hub_branches) 4
set reset(hub_span) 400.0
set reset(tap_hubs) 6
set reset(tap_span) 1000.0
set reset(bypass_cell) sky130_fd_sc_hd__mux2i_4
set reset(root_inverter) sky130_fd_sc_hd__inv_8
set reset(repeater) sky130_fd_sc_hd__buf_16
set reset(repeater_spacing) 400.0
set reset(far_leg_weight) 4.0
set reset(direct_reach) 150.0

# Edges on the held reset nets stay a tenth inside the SDC's 0.5 ns, as
# repair's own margin keeps the other nets on the global routes
set reset(max_slew) 0.45

# timing repair, after the tree and on the global routes
set repair(setup_margin) 0.0
set repair(hold_margin) 0.1

# Size down the cells of paths with slack after setup repair, at the tree
# and on the global routes (flow/area.tcl), with the respin's cones held.
# Any share above 0 gives all spare slack to area. On release 1.2's
# floorplan this took 10,342 um2 (2.0%) off the routed design, with setup
# still met after the ECO stage and the respin's cones within 0.1 ns of
# release 1.2's (trial a2); at the tree alone it took 4,371 um2 at the
# global route (a4).
set repair(recover_power) 100
set repair(recover_stages) {"clock tree" "global route"}

# Keep a tenth of the slew and load limits in hand on the global routes,
# since the routed wires were a few percent over where none was kept.
set repair(slew_margin) 10
set repair(cap_margin) 10

# An SRAM output whose net spans more than this, or loads it with more than
# this (pF, two thirds of its limit), gets a buffer at its pin
set repair(sram_output_span) 150.0
set repair(sram_output_load) 0.018
set repair(sram_output_buffer) sky130_fd_sc_hd__buf_4

# A macro input whose driver stands this far from the pin or farther (um,
# along x and y) gets a buffer at the pin, this far outside the macro's
# edge (um). Within 15 um the wire on the pin's own layer stays short enough
# to keep the antenna rule at the pin's 0.06 um2 of gate with no diffusion
# credited (a side-area ratio of 400 allows about 15 um of met3 or met4).
set route(macro_input_reach) 15.0
set route(macro_input_step) 3.0
set route(macro_input_buffer) sky130_fd_sc_hd__buf_4

# routing
set route(signal_layers) met1-met4
set route(clock_layers) met3-met4
# At 0.15 on met2, two gcell edges at the corners of u_obuf came out one
# track over capacity.
set route(layer_adjustment) {met1 0.15 met2 0.1 met3 0 met4 0}
set route(congestion_iterations) 100
# Cells under gcell edges that the first global route overflows by this
# many tracks or more, and under the gcells next to them, are padded by
# this many sites on each side before they are legalized
set route(padding_overflow) 4
set route(padding_sites) 1
set route(diode) sky130_fd_sc_hd__diode_2
set route(antenna_margin) 30
set route(antenna_rounds) 3
set route(npc_cell) sky130_fd_sc_hd__and2_0
set route(npc_replacement) sky130_fd_sc_hd__and2_1
set route(fill) {sky130_fd_sc_hd__fill_8 sky130_fd_sc_hd__fill_4 sky130_fd_sc_hd__fill_2 sky130_fd_sc_hd__fill_1}
set route(threads) 8

# eco
# Cells swapped on the routed design, each as instance, master and new
# master of the same footprint, for DRC markers that the routed design shows
set eco(swaps) {}

# Trial settings, read last so that a layout run can change any of the above
if {[info exists ::env(LAYOUT_TRIAL)] && $::env(LAYOUT_TRIAL) ne ""} {
    source $::env(LAYOUT_TRIAL)
}

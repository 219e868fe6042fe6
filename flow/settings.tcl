# Layout settings

set_thread_count 8

# floorplan
# The specification's 46% overflows global routing by far in every
# arrangement tried. 28% is the highest utilization of this arrangement
# whose routing closed.
set floorplan(utilization) 0.28

# Both grades share release 1.3's outline, which 28% gave its netlist, so
# that one die serves both bins
set floorplan(width) 2090.70
set floorplan(aspect) 0.75
set floorplan(site) unithd

# Macro tiers from west to east, with the slot for logic where it lies.
# The microcode macros stand in a column over the slot, so that both
# contexts fetch toward the sequencer, and the banks stand in the west and
# east columns with their read ports toward channel A. Orientations are N,
# S, FN and FS only, since the pins are on met3 and met4.
set floorplan(north_tier)  {bank0 FS ucode_hi FS bank1 S}
set floorplan(middle_tier) {bank2 N ucode_lo N bank3 FN}
set floorplan(south_tier)  {ibuf FS slot - obuf FS}
set floorplan(middle_align) bottom

# Spaces beside and between the macros of each tier, west to east, in um.
# The side margins carry the routes round the outer macro faces, and the
# gaps share the rest ('*'). The east margin beside obuf is wider, because
# the vertex pins and their registers crowd the southeast corner, where the
# detailed route did not close with 30 um.
set floorplan(north_spaces)  {30 * * 30}
set floorplan(middle_spaces) {30 * * 30}
set floorplan(south_spaces)  {30 0 0 50}

# Free height shared out in these proportions, from the north margin down to
# the south margin, whatever the netlist's area makes of the outline. The
# channels' shares follow the macro pins that face them (208 with the lanes'
# logic on channel A, 362 on channel B) and the growth that the later stages
# add there: the clock tree, its gate copies and repair grew channel B from
# 56.2% of its free area at placement to 65.2% routed in run r14, for the
# logic at its five faces, while the north margin ended at 7.5% of its 40%.
# Two rows of the 6.9 um macro grid (13.8 um) therefore pass from the north
# margin to channel B (42.0 and 121.2 um). Holding channel B or the slot
# below the placement density instead pushed their logic into channel A and
# the slot, and the global route overflowed two to three times as many gcell
# edges with 0.5 to 0.8 ns of setup missed (trials b70, h2, h3). The south
# margin must also take the 67 vertex pins on met3 at the east edge, 46 um
# of tracks, beside the buffers' 70 read pins.
set floorplan(band_heights) {45 105 130 60}
set floorplan(driver_reach) 200

# Pins by band and reach in um
set floorplan(command_pins) {channel_b 40}
set floorplan(vertex_pins) {south_margin 100}

# The read data face of each SRAM covers only this much of its gcell of the
# global router, because a face that cut deeper overflowed there.
set floorplan(gcell_tracks) 15
set floorplan(macro_edge_offset) 0.8

# The wider side halo leaves room for the supply straps beside each SRAM.
set floorplan(halo_x) 6.0
set floorplan(halo_y) 2.0
set floorplan(tap_distance) 14
set floorplan(row_min_width) 14
set floorplan(gap_density) 25
set floorplan(gap_width) 120
set floorplan(mouth_reach) 30
set floorplan(mouth_density) 30
# Share of a band's area, in percent, that a partial blockage leaves open
# to global placement, which fills the rest to its own density. With the
# mask fence the placed south margin read 43.3% of its 40% (run m34a3). At
# 65% it read 32.8%, with 282 gcell edges over at the global route and
# +0.044 ns after its repair (run h65s3); at 70% 32.1%, 351 edges and
# -0.083 ns; at 38% 20.2%, with the north margin at 31.6% and 1,369 edges.
set floorplan(band_density) {south_margin 65}
set floorplan(tap_master) sky130_fd_sc_hd__tapvpwrvgnd_1
set floorplan(pin_layers) {met3 met2}
set floorplan(clock_pin_offset) 20

# Every signal pin stands where release 2.0's routed design has it (run
# r29), within the sides, spans and layers above
set floorplan(pin_file) flow/pin_positions.txt

# The rows stop two rows short of the north and south die edges, so that
# the rails there and the strap vias on them lie inside the die and clear
# of the met2 pins. An even count keeps each row's orientation.
set floorplan(edge_rows) 2

# Pins on the north and south edges keep this far from the strap columns
set floorplan(strap_pin_clearance) 1.0

# scan
set scan(chains) 8
set scan(pclk_chain) 7
set scan(enable_fanout) 24
set scan(buffer) sky130_fd_sc_hd__buf_4
set scan(out_buffer) sky130_fd_sc_hd__buf_2
set scan(band_height) 20

# Register stage1 of tnl_sync and tnl_reset_sync
set scan(sync_first_stage) {(^|[./])stage1(\[[0-9]+\])?(\$|$)}

# power grid
set pdn(rail_width) 0.48
set pdn(strap_width) 1.6
set pdn(strap_spacing) 1.0
set pdn(strap_pitch) 55.2
set pdn(macro_clearance) 0.8

# Straps that meet an SRAM's north or south face stop this far short of it.
# The face carries met4 pins, and a strap ending at the outline leaves the
# router no room to reach a pin in line with it. Rows end 2 um from the
# faces, so their rails stay whole.
set pdn(face_clearance) 1.5

# The met5 straps lie on the SoC's met5 grid, VGND centred at 20.4 um and
# VPWR at 40.8 um from the block's origin, then every 40.8 um. The rings of
# both SRAMs lie within 6.5 um of the macro edge.
set pdn(macro_strap_width) 3.2
set pdn(macro_strap_pitch) 40.8
set pdn(macro_strap_offset) 20.4
set pdn(ring_reach) 8.0

# placement
# The slot ends 8 points above its placed density once the tree, the
# repair on fitted wires and the ECO have grown the cells. At 0.62 it ended
# at 73.1% against its 70% limit (run r11), and at 0.57 at 67.6%, with
# channel B at 64.7% against 65% (trial t9). With channel B taller the
# placer draws more logic into the slot: at 0.57 it reached 69.8% at the
# global route (trial h1), at 0.56 68.0% with channel B at 62.3% and the
# least overflow of the trials (trial h6). Below that, timing at the global
# route fell apart (0.55: -1.40 ns, h4; 0.53: -1.87 ns, h5).
set place(density) 0.56

# Cells that repair must not use: the probe cells carry metal on every
# layer, which the router cannot reach below met5, and the lpflow cells
# serve other supplies
set flow(dont_use) {sky130_fd_sc_hd__probe_p_8 sky130_fd_sc_hd__probec_p_8 sky130_fd_sc_hd__lpflow_*}
set place(timing_driven) 1
# The placer's seed. A change is judged on placements from two seeds. With
# the mask registers fenced (below), seeds 1, 2 and 3 overflowed 688, 736
# and 171 gcell edges at the global route, all with positive setup slack
# after its repair (runs m34a1 to m34a3), and the flow takes seed 3.
set place(seed) 3
set place(routability_driven) 1

# Fence the 512 written-row mask registers in the slot's north-west part
# during global placement only. Left free on the netlist with paired
# merges, the cluster settled in channel A or the middle column by bank 1
# on four seeds and by bank 2 on the fifth, and the global route overflowed
# 4,147 to 21,191 gcell edges, mostly on its lookups (runs m34s1 to m34s5).
# A box over the whole west half of the slot overflowed 5,618 edges in the
# north margin and over the macros instead (run m34b1).
set place(table_box) {760 300 1000 470}
set place(table_cells) {^u_state\.mask\\?\[\d+\\?\]\$}
set place(setup_margin) 0.0
set place(signal_layers) met1-met4
set place(clock_layers) met3-met4
set place(layer_adjustment) {met1 0.45 met2 0.35 met3 0.1 met4 0.1}

# clock trunk
set trunk(buffer) sky130_fd_sc_hd__clkbuf_16
set trunk(spacing) 1000
set trunk(leaf_buffer) sky130_fd_sc_hd__clkbuf_8
set trunk(register) sky130_fd_sc_hd__sdfrtp_1
set trunk(leaf_registers) 16

# Area recovery (flow/area.tcl): slack beyond the target given to area in
# placement and setup repair, and setup repair by a few cells at a time
set recovery(spend_slack) 0
set recovery(few_cells) 0

# Trial settings, read last so that a layout run can change any of the above
if {[info exists ::env(LAYOUT_TRIAL)] && $::env(LAYOUT_TRIAL) ne ""} {
    source $::env(LAYOUT_TRIAL)
}

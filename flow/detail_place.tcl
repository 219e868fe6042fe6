# Detailed placement

source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] checks.tcl]

read_db $::env(LAYOUT_DIR)/5_scan_stitch.odb
foreach lib $::env(LIBERTY_FILES) {
    read_liberty $lib
}
set_dont_use $flow(dont_use)
read_constraints $::env(LAYOUT_SDC)
source [file join [file dirname [info script]] rc.tcl]
source [file join [file dirname [info script]] area.tcl]
apply_area_settings "detail place"
set_routing_layers -signal $place(signal_layers) -clock $place(clock_layers)

# Check the stitched design
check_macros
check_supplies
check_endpoints $::env(LAYOUT_DIR)/reports/detail_place_endpoints.txt

# Release the gap blockages, which the legalizer would take as hard
foreach blockage [[ord::get_db_block] getBlockages] {
    if {[$blockage getMaxDensity] > 0} {
        odb::dbBlockage_destroy $blockage
    }
}

# Place the respin's far registers beside their logic
place_respin_registers "detail place"

# Legalize
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
detailed_placement
improve_placement

# Repair setup on the legal places, then legalize the new cells
# The scan enable tree stays as the scan stitch built it, since repair
# otherwise removes its buffers as if they were its own. Later stages leave
# it free, because its long upper nets need repair's buffers against the
# slew limit: held through every stage, 514 pins broke it at ss (run r18).
set scan_enable_nets [get_nets scan_en*]
set_dont_touch $scan_enable_nets
estimate_parasitics -placement
repair_timing -setup -setup_margin $place(setup_margin) {*}[setup_repair_options]
unset_dont_touch $scan_enable_nets
report_respin_cones "detail place"
detailed_placement
check_placement -verbose -report_file_name $::env(LAYOUT_DIR)/reports/detail_place_check.txt

write_db $::env(LAYOUT_DIR)/6_detail_place.odb
write_def $::env(LAYOUT_DIR)/6_detail_place.def
# Leave the taps, which have no logic, out of the netlist
write_verilog -remove_cells [list $floorplan(tap_master)] $::env(LAYOUT_DIR)/6_detail_place.v

# Global placement

source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] checks.tcl]

read_db $::env(LAYOUT_DIR)/3_pdn.odb
foreach lib $::env(LIBERTY_FILES) {
    read_liberty $lib
}
read_constraints $::env(LAYOUT_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl

# Check the floorplan before placing
check_macros
check_supplies
# Scan data pins stay open until the chains are stitched.
check_endpoints $::env(LAYOUT_DIR)/reports/global_place_endpoints.txt {/SCD$}

set_routing_layers -signal $place(signal_layers) -clock $place(clock_layers)
foreach {layer adjustment} $place(layer_adjustment) {
    set_global_routing_layer_adjustment $layer $adjustment
}

# Leave scan_en unbuffered for the scan stitch, which builds its tree by
# location once the chains are known
set scan_enable [[[ord::get_db_block] findBTerm scan_en] getNet]
$scan_enable setDoNotTouch 1

# Keep tie cells off their neighbours' diffusion
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1

if {$place(timing_driven)} {
    global_placement -timing_driven -density $place(density)
} else {
    global_placement -density $place(density)
}

write_db $::env(LAYOUT_DIR)/4_global_place.odb
write_def $::env(LAYOUT_DIR)/4_global_place.def

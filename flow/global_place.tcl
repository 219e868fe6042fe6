# Global placement

source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] checks.tcl]

read_db $::env(LAYOUT_DIR)/3_pdn.odb
foreach lib $::env(LIBERTY_FILES) {
    read_liberty $lib
}
set_dont_use $flow(dont_use)
read_constraints $::env(LAYOUT_SDC)
source [file join [file dirname [info script]] rc.tcl]
source [file join [file dirname [info script]] area.tcl]
apply_area_settings "global place"

# Check the floorplan before placing
check_macros
check_supplies
# Scan data pins stay open until the chains are stitched.
check_endpoints $::env(LAYOUT_DIR)/reports/global_place_endpoints.txt {/SCD$}

# Leave the routing layers at full capacity while placing. The placer reads
# the adjustments too and swells cells by them, which left about 30% more
# tracks over capacity at the global route of a 35% floorplan.
set_routing_layers -signal $place(signal_layers) -clock $place(clock_layers)

# Leave scan_en unbuffered for the scan stitch, which builds its tree by
# location once the chains are known
set scan_enable [[[ord::get_db_block] findBTerm scan_en] getNet]
$scan_enable setDoNotTouch 1

# Keep tie cells off their neighbours' diffusion
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1

# Place by timing, but leave the netlist alone while cells still move. The
# placer's own repair buffered nets at their early, stretched lengths and
# added a quarter of the cell area.
set options [list -density $place(density)]
if {$place(timing_driven)} {
    lappend options -timing_driven -keep_resize_below_overflow 0
}
if {!$place(routability_driven)} {
    lappend options -skip_routability
}
lappend options -random_seed $place(seed)

# Fence the written-row mask registers in a box while placing, when a box
# is set. Left free, the cluster and its four lookups can settle in a
# channel that their wiring overflows.
set block [ord::get_db_block]
set table_region ""
if {[llength $place(table_box)] == 4} {
    set dbu [$block getDefUnits]
    set table_region [odb::dbRegion_create $block version_table]
    lassign $place(table_box) x0 y0 x1 y1
    odb::dbBox_create $table_region [expr {round($x0 * $dbu)}] [expr {round($y0 * $dbu)}] \
        [expr {round($x1 * $dbu)}] [expr {round($y1 * $dbu)}]
    set held 0
    foreach inst [$block getInsts] {
        if {[regexp $place(table_cells) [$inst getName]]} {
            $table_region addInst $inst
            incr held
        }
    }
    puts [format "global place: %d table registers fenced in %s um" $held $place(table_box)]
}
global_placement {*}$options

# Drop the fence once placed, so that later stages move these cells freely
if {$table_region ne ""} {
    odb::dbRegion_destroy $table_region
}

# Repair slew, capacitance and fanout on the final places
estimate_parasitics -placement
repair_design

write_db $::env(LAYOUT_DIR)/4_global_place.odb
write_def $::env(LAYOUT_DIR)/4_global_place.def

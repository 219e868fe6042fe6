# Failing setup endpoints before repair on the placement, by register group
#
# Reads a stage database after the scan stitch (PROBE_DB), legalizes it as
# the detailed placement stage does, and counts the endpoints that fail at
# the slow corner on placement estimates before any timing repair, grouped
# by the register's name up to its first index. Run with the layout tool,
# with LIBERTY_FILES (slow cells and the SRAMs' copies) and LAYOUT_SDC set.

source [file join [file dirname [info script]] .. .. flow settings.tcl]
read_db $::env(PROBE_DB)
foreach lib $::env(LIBERTY_FILES) {
    read_liberty $lib
}
read_sdc $::env(LAYOUT_SDC)
source [file join [file dirname [info script]] .. .. flow rc.tcl]
set_routing_layers -signal $place(signal_layers) -clock $place(clock_layers)
foreach blockage [[ord::get_db_block] getBlockages] {
    if {[$blockage getMaxDensity] > 0} {
        odb::dbBlockage_destroy $blockage
    }
}
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
detailed_placement
estimate_parasitics -placement

set ends [find_timing_paths -path_delay max -slack_max 0 -group_path_count 100000 -endpoint_path_count 1]
if {![llength $ends]} {
    error "placed endpoints: no failing endpoint found"
}
set groups {}
foreach end $ends {
    set pin [get_full_name [get_property $end endpoint]]
    regsub {\[[0-9]+\].*$} $pin {} group
    dict incr groups $group
}
set total 0.0
set worst 0.0
foreach end $ends {
    set slack [get_property $end slack]
    set total [expr {$total + $slack}]
    set worst [expr {min($worst, $slack)}]
}
puts [format "placed endpoints: %d failing, worst slack %.3f ns, TNS %.1f ns" [llength $ends] $worst $total]
foreach {group count} [lsort -stride 2 -index 1 -integer -decreasing $groups] {
    puts [format "placed endpoints: %5d %s" $count $group]
}

# Detailed routing

source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] backend_settings.tcl]
source [file join [file dirname [info script]] checks.tcl]
source [file join [file dirname [info script]] timing.tcl]

read_db $::env(LAYOUT_DIR)/9_global_route.odb
read_corners
set ::clock_tree_built 1
read_constraints $::env(FLOW_SDC)
set_propagated_clock [all_clocks]
source [file join [file dirname [info script]] rc.tcl]
set_thread_count $route(threads)
set_routing_layers -signal $route(signal_layers) -clock $route(clock_layers)

# Route in detail on met1 to met4
lassign [split $route(signal_layers) -] bottom top
set drc_report $::env(LAYOUT_DIR)/reports/detail_route_drc.rpt
file delete $drc_report
set limit {}
if {[info exists ::env(ROUTE_ITERATIONS)] && $::env(ROUTE_ITERATIONS) ne ""} {
    set limit [list -droute_end_iter $::env(ROUTE_ITERATIONS)]
}
# Route the clock tree's nets first, so that they keep to the met3 and met4
# of their guides. Left to take their turn, some ran hundreds of microns on
# met2 in the tier gaps, which made the north tier's sinks 0.4 ns later than
# the tree was balanced for. The option comes from the layout tool's own
# settings file, where the tool has one.
set clock_nets {}
foreach net [[ord::get_db_block] getNets] {
    if {[regexp {^(apb_)?clock_} [$net getName]]} {
        lappend clock_nets [$net getName]
    }
}
set first {}
if {[info exists ::env(LAYOUT_OPTIONS)] && $::env(LAYOUT_OPTIONS) ne ""} {
    source $::env(LAYOUT_OPTIONS)
    set first [route_first_options $clock_nets]
    puts "detail route: [llength $clock_nets] clock nets routed first"
}
detailed_route -output_drc $drc_report -bottom_routing_layer $bottom -top_routing_layer $top \
    {*}$first -verbose 1 {*}$limit

# Repair the antennas that the detailed wires break, and route again
# After the first round only diodes are added, since the repair otherwise
# puts new bridges on the nets that its bridges did not mend, and the
# same nets stay over the ratio round after round.
for {set round 1} {$round <= $route(antenna_rounds)} {incr round} {
    set violations [check_antennas]
    puts "detail route: $violations antenna violations before repair round $round"
    if {!$violations} {
        break
    }
    set kind [expr {$round > 1 ? "-diode_only" : ""}]
    repair_antennas $route(diode) -ratio_margin $route(antenna_margin) {*}$kind
    detailed_route -output_drc $drc_report -bottom_routing_layer $bottom -top_routing_layer $top \
        -verbose 1 {*}$limit
}

# Count the violations left
set markers 0
if {[file exists $drc_report]} {
    set file [open $drc_report]
    while {[gets $file line] >= 0} {
        if {[string match "violation type:*" [string trim $line]]} {
            incr markers
        }
    }
    close $file
}
puts "detail route: $markers violations left, which the ECO stage routes again"

# Fill the rows and join every cell to the supplies
filler_placement $route(fill)
global_connect

# Check
check_placement -verbose -report_file_name $::env(LAYOUT_DIR)/reports/detail_route_check.txt
check_supplies
foreach net {VPWR VGND} {
    check_power_grid -net $net
}
set violations [check_antennas -report_file $::env(LAYOUT_DIR)/reports/detail_route_antennas.txt]
puts "detail route: $violations antenna violations"

# Write the routed design before extraction, which drops the router's patches
write_db $::env(LAYOUT_DIR)/10_detail_route.odb

# Time on extracted wires
# Extraction refuses a layout with shorts, which then is timed on its
# global routes instead.
if {[catch {extract_corners $::env(LAYOUT_DIR)/reports/detail_route} message]} {
    puts "detail route: extraction refused the layout, so timing comes from the global routes"
    estimate_parasitics -global_routing
}
report_corners "detail route"

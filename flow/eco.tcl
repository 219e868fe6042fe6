# Routed-design ECO

source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] backend_settings.tcl]
source [file join [file dirname [info script]] checks.tcl]
source [file join [file dirname [info script]] timing.tcl]
source [file join [file dirname [info script]] eco_settings.tcl]
source [file join [file dirname [info script]] macro_inputs.tcl]
source [file join [file dirname [info script]] eco_routing.tcl]

read_db $::env(LAYOUT_DIR)/10_detail_route.odb
read_corners
set ::clock_tree_built 1
read_constraints $::env(FLOW_SDC)
set_propagated_clock [all_clocks]
source [file join [file dirname [info script]] rc.tcl]
source [file join [file dirname [info script]] area.tcl]
apply_area_settings "eco"
set_thread_count $route(threads)
set_routing_layers -signal $route(signal_layers) -clock $route(clock_layers)
foreach {layer adjustment} $route(layer_adjustment) {
    set_global_routing_layer_adjustment $layer $adjustment
}
set block [ord::get_db_block]

# Swap the listed cells for a drive of the same footprint
# Each swap answers a DRC marker of the kit's deck on the routed design, so
# no cell moves and only the swapped cells' nets are routed again.
global_route -start_incremental
set nets {}
foreach {name from to} $eco(swaps) {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
        error "eco: no instance $name"
    }
    set master [$inst getMaster]
    if {[$master getName] ne $from} {
        error "eco: $name is [$master getName], not $from"
    }
    set replacement [[ord::get_db] findMaster $to]
    if {[$replacement getWidth] != [$master getWidth] || [$replacement getHeight] != [$master getHeight]} {
        error "eco: $to does not have the footprint of $from"
    }
    $inst swapMaster $replacement
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
            lappend nets $net
        }
    }
    puts "eco: $name from $from to $to"
}



# Route again the nets of the markers that the detailed route left
set markers_left [count_markers $::env(LAYOUT_DIR)/reports/detail_route_drc.rpt]
lappend nets {*}[marker_nets $::env(LAYOUT_DIR)/reports/detail_route_drc.rpt]
puts "eco: $markers_left markers of the detailed route"
destroy_wires $nets
puts "eco: [llength [lsort -unique $nets]] nets to route again"
global_route -end_incremental

# Route the touched nets in detail
lassign [split $route(signal_layers) -] bottom top
set drc_report $::env(LAYOUT_DIR)/reports/eco_drc.rpt
file delete $drc_report
detailed_route -output_drc $drc_report -bottom_routing_layer $bottom -top_routing_layer $top -verbose 1
set markers [count_markers $drc_report]
puts "eco: $markers violations left"

set markers [route_markers_again $drc_report $markers]
if {$markers} {
    error "eco: $markers violations left, see $drc_report"
}


# Repair slew and load on the extracted wires, and route what changed
# Only new and resized cells may move: every other cell is locked while
# the new ones are legalized, so that no routed wire loses its pin. A second
# round takes the new buffers' own nets, which the first repair could only
# estimate.
proc repair_round {round} {
    global block eco route bottom top
    extract_corners $::env(LAYOUT_DIR)/reports/eco_round$round
    set over [electrical_violations $::env(LAYOUT_DIR)/reports/eco_electrical_round$round.txt]
    puts "eco: $over slew, capacitance and fanout violations on extracted wires before repair round $round"
    remove_fillers
    set masters {}
    set locked {}
    foreach inst [$block getInsts] {
        dict set masters [$inst getName] [[$inst getMaster] getName]
        if {[$inst getPlacementStatus] eq "PLACED"} {
            $inst setPlacementStatus LOCKED
            lappend locked $inst
        }
    }
    # Repair setup where the settings ask for it
    global_route -start_incremental
    repair_design -slew_margin $eco(slew_margin) -cap_margin $eco(cap_margin)
    if {$eco(setup_repair)} {
        repair_timing -setup -setup_margin $eco(setup_margin)
    }
    repair_timing -hold -hold_margin $eco(hold_margin)
    set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
    detailed_placement
    foreach inst $locked {
        $inst setPlacementStatus PLACED
    }
    set changed {}
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {![dict exists $masters $name] || [dict get $masters $name] ne [[$inst getMaster] getName]} {
            foreach iterm [$inst getITerms] {
                set net [$iterm getNet]
                if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
                    dict set changed [$net getName] $net
                }
            }
        }
    }
    destroy_wires [dict values $changed]
    puts "eco: [dict size $changed] nets of new and resized cells to route again in round $round"
    global_route -end_incremental
    set drc_report $::env(LAYOUT_DIR)/reports/eco_repair_drc.rpt
    file delete $drc_report
    detailed_route -output_drc $drc_report -bottom_routing_layer $bottom -top_routing_layer $top -verbose 1
    set markers [count_markers $drc_report]
    puts "eco: $markers violations left after repair round $round"
    set markers [route_markers_again $drc_report $markers]
    if {$markers} {
        error "eco: $markers violations left after repair round $round, see $drc_report"
    }
    filler_placement $route(fill)
    return [dict size $changed]
}
for {set round 1} {$round <= $eco(repair_rounds)} {incr round} {
    if {![repair_round $round]} {
        break
    }
}
global_connect

# Check
check_placement -verbose -report_file_name $::env(LAYOUT_DIR)/reports/eco_check.txt
set violations [check_antennas -report_file $::env(LAYOUT_DIR)/reports/eco_antennas.txt]
puts "eco: $violations antenna violations"
report_macro_input_reach "eco"

# Write the design before extraction, which drops the router's patches;
# the last fixes (flow/eco_fix.tcl) start from it and write the final design
write_db $::env(LAYOUT_DIR)/11_eco.odb

# Time on extracted wires
extract_corners $::env(LAYOUT_DIR)/reports/eco_after
report_corners "eco"
set over [electrical_violations $::env(LAYOUT_DIR)/reports/eco_electrical.txt]
puts "eco: $over slew, capacitance and fanout violations on extracted wires"

# Global routing

source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] backend_settings.tcl]
source [file join [file dirname [info script]] checks.tcl]
source [file join [file dirname [info script]] timing.tcl]
source [file join [file dirname [info script]] ports.tcl]
source [file join [file dirname [info script]] macro_inputs.tcl]
source [file join [file dirname [info script]] area.tcl]

read_db $::env(LAYOUT_DIR)/8_cts.odb
read_corners
set ::clock_tree_built 1
read_constraints $::env(FLOW_SDC)
set_propagated_clock [all_clocks]
source [file join [file dirname [info script]] rc.tcl]
apply_area_settings "global route"
set block [ord::get_db_block]

# Route signals on met1 to met4, and leave met5 to the supplies
set_routing_layers -signal $route(signal_layers) -clock $route(clock_layers)
foreach {layer adjustment} $route(layer_adjustment) {
    set_global_routing_layer_adjustment $layer $adjustment
}

# Go on past overflow of the adjusted capacity
# Without -allow_congestion the router fails where demand exceeds the
# capacity that the layer adjustments leave. The flow goes on past it and
# leaves the verdict to the detailed route, which stops on any violation.
set congestion {}
if {[info exists ::env(ROUTE_ALLOW_CONGESTION)] && $::env(ROUTE_ALLOW_CONGESTION)} {
    set congestion -allow_congestion
    puts "global route: going on past edges over the adjusted capacity, which the detailed route must close"
}
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
set congestion_report $::env(LAYOUT_DIR)/reports/global_route_congestion.rpt
file delete $congestion_report
global_route -congestion_report_file $congestion_report -congestion_iterations $route(congestion_iterations) -verbose {*}$congestion

# Repair slew, capacitance and timing on the global routes, and route again
# An incremental route left a few gcell edges over capacity where a full one
# left none, and a full one takes a few seconds here.
estimate_parasitics -global_routing
report_reset "global route before repair"
release_reset_nets "global route"
repair_design -slew_margin $repair(slew_margin) -cap_margin $repair(cap_margin)
repair_timing -setup -setup_margin $repair(setup_margin) {*}[setup_repair_options]
recover_area "global route"
repair_timing -hold -hold_margin $repair(hold_margin)
buffer_logic_ports "global route"

# Buffer each SRAM output that drives a long net at its pin
# The SRAMs' outputs are weak, and a long net on one of them broke its
# capacitance limit on extracted wires where the estimate had kept within it.
set sram_buffers 0
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {![$iterm isOutputSignal] || $net eq "NULL"} {
            continue
        }
        set box [$net getTermBBox]
        set span [expr {double([$box dx] + [$box dy]) / [$block getDbUnitsPerMicron]}]
        set load [get_property [get_nets [$net getName]] capacitance]
        if {$span < $repair(sram_output_span) && $load < $repair(sram_output_load)} {
            continue
        }
        set pin [$iterm getBBox]
        set location [list [expr {([$pin xMin] + [$pin xMax]) / 2.0 / [$block getDbUnitsPerMicron]}] \
            [expr {([$pin yMin] + [$pin yMax]) / 2.0 / [$block getDbUnitsPerMicron]}]]
        insert_buffer -buffer_cell $repair(sram_output_buffer) -net [get_nets [$net getName]] -location $location \
            -buffer_name sram_output_buffer -net_name sram_output_net
        incr sram_buffers
    }
}
puts "global route: $sram_buffers SRAM outputs buffered at their pins"

# Buffer each macro input at its pin whose driver stands beyond reach, and
# leave the nets into macro inputs alone from here on
buffer_macro_inputs "global route"

# Swap every and2_0 for the and2_1 of the same footprint
# The kit's deck marks npc.2 where an and2_0 abuts an o21ai, a21boi or
# buf_1 cell (run c3_final), and never beside an and2_1.
set swaps 0
set wider [[ord::get_db] findMaster $route(npc_replacement)]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $route(npc_cell)} {
        $inst swapMaster $wider
        incr swaps
    }
}
puts "global route: $swaps $route(npc_cell) cells swapped for $route(npc_replacement)"

# Give the cells under the most crowded gcells room before they are legalized
# At 10.0 ns the detailed route left its markers where more nets cross a
# gcell than it has tracks, in channel A in front of the east banks, and
# the first global route overflows the same gcell edges by the most
# tracks. Cells under an edge over by at least route(padding_overflow)
# tracks, and under the gcells next to it, get route(padding_sites) sites
# on each side, so that legalizing spreads them.
set gcell [expr {$floorplan(gcell_tracks) * [[[ord::get_db_tech] findLayer met2] getPitch]}]
set crowded [dict create]
if {$route(padding_sites) > 0 && [file exists $congestion_report]} {
    set file [open $congestion_report]
    set over 0
    while {[gets $file line] >= 0} {
        regexp {capacity:(\d+) usage:(\d+)} $line -> capacity usage
        if {[regexp {bbox = \(([-0-9.]+), ([-0-9.]+)\) - \(([-0-9.]+), ([-0-9.]+)\)} $line -> x0 y0 x1 y1]} {
            if {$usage - $capacity < $route(padding_overflow)} {
                continue
            }
            set column [expr {int(($x0 + $x1) / 2.0 * [$block getDbUnitsPerMicron] / $gcell)}]
            set row [expr {int(($y0 + $y1) / 2.0 * [$block getDbUnitsPerMicron] / $gcell)}]
            foreach dx {-1 0 1} {
                foreach dy {-1 0 1} {
                    dict set crowded [expr {$column + $dx}],[expr {$row + $dy}] 1
                }
            }
        }
    }
    close $file
}
set padded {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$inst isFixed] || [$inst isDoNotTouch] || [$master getName] eq $floorplan(tap_master)} {
        continue
    }
    set box [$inst getBBox]
    set key [expr {int(([$box xMin] + [$box xMax]) / 2 / $gcell)}],[expr {int(([$box yMin] + [$box yMax]) / 2 / $gcell)}]
    if {[dict exists $crowded $key]} {
        lappend padded [$inst getName]
    }
}
if {[llength $padded]} {
    set_placement_padding -instances [get_cells $padded] -left $route(padding_sites) -right $route(padding_sites)
}
puts "global route: [llength $padded] cells under [dict size $crowded] crowded gcells padded by $route(padding_sites) sites"
detailed_placement
global_connect
file delete $congestion_report
global_route -congestion_report_file $congestion_report -congestion_iterations $route(congestion_iterations) -verbose {*}$congestion

# Count the gcell edges whose usage exceeds their capacity, which the
# router may let pass when few, and stop on any
# The report also lists edges that are just full, which are counted apart.
set edges 0
set tracks 0
set full 0
if {[file exists $congestion_report]} {
    set file [open $congestion_report]
    while {[gets $file line] >= 0} {
        if {[regexp {capacity:(\d+) usage:(\d+)} $line -> capacity usage]} {
            if {$usage > $capacity} {
                incr edges
                incr tracks [expr {$usage - $capacity}]
            } else {
                incr full
            }
        }
    }
    close $file
}
puts "global route: $edges gcell edges over capacity by $tracks tracks, $full more just full"
if {$edges && $congestion eq ""} {
    error "global route: overflow, see $congestion_report"
}

# Repair antennas with a margin below the ratios
repair_antennas $route(diode) -ratio_margin $route(antenna_margin)
set diodes 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $route(diode)} {
        incr diodes
    }
}
puts "global route: $diodes antenna diodes in the design"
global_connect
check_placement -verbose -report_file_name $::env(LAYOUT_DIR)/reports/global_route_check.txt
set violations [check_antennas -report_file $::env(LAYOUT_DIR)/reports/global_route_antennas.txt]
puts "global route: $violations antenna violations left"

# Time at global route
report_macro_input_reach "global route"
estimate_parasitics -global_routing
report_corners "global route"
report_reset "global route"
report_respin_cones "global route" slow

write_db $::env(LAYOUT_DIR)/9_global_route.odb

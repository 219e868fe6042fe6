# Clock trunk measurement

source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] macros.tcl]

read_db $::env(LAYOUT_DIR)/1_floorplan.odb
foreach lib $::env(LIBERTY_FILES) {
    read_liberty $lib
}
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

# Keep only the macros as blockages and the clk port
# The register tree and the SRAM clock pins are left to the tree builder, so
# this run times the trunk alone.
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        foreach iterm [$inst getITerms] {
            if {[$iterm getNet] ne "NULL"} {
                $iterm disconnect
            }
        }
    } else {
        odb::dbInst_destroy $inst
    }
}
set clock_net [[$block findBTerm clk] getNet]

set die [$block getDieArea]
set width [expr {double([$die xMax]) / $dbu}]
set height [expr {double([$die yMax]) / $dbu}]

# Read the bands and the north tier's free columns
set bands {}
set columns {}
set file [open $::env(LAYOUT_DIR)/reports/floorplan.txt]
foreach line [split [read $file] \n] {
    switch [lindex $line 0] {
        band {dict set bands [lindex $line 1] [lrange $line 2 5]}
        column {if {[lindex $line 1] eq "north"} {lappend columns [lrange $line 2 5]}}
    }
}
close $file
lassign [dict get $bands slot] slot_left slot_bottom slot_right slot_top
lassign [dict get $bands north_margin] - north_top
lassign [dict get $bands south_margin] - - - south_top

# Lay the trunk along the north margin, down the north tier's free column
# nearest the slot to the slot's middle, and on to the southeast corner
set pin [[lindex [[$block findBTerm clk] getBPins] 0] getBBox]
set pin_x [expr {([$pin xMin] + [$pin xMax]) / 2.0 / $dbu}]
set north_y [expr {($north_top + $height) / 2}]
set slot_x [expr {($slot_left + $slot_right) / 2}]
set slot_y [expr {($slot_bottom + $slot_top) / 2}]
set column_x $slot_x
set nearest -1
foreach column $columns {
    lassign $column left - right
    set x [expr {($left + $right) / 2}]
    if {$nearest < 0 || abs($x - $slot_x) < $nearest} {
        set nearest [expr {abs($x - $slot_x)}]
        set column_x $x
    }
}
set south_y [expr {$south_top / 2}]
set corner_x [expr {$width - $south_y}]
set path [list $pin_x $height $pin_x $north_y $column_x $north_y $column_x $slot_y \
    $slot_x $slot_y $slot_x $south_y $corner_x $south_y]

# Find the point a given distance along the path
proc along {path distance} {
    foreach {x0 y0} [lrange $path 0 end-2] {x1 y1} [lrange $path 2 end] {
        if {$x1 eq ""} {
            break
        }
        set step [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
        if {$distance <= $step} {
            set share [expr {$step > 0 ? $distance / $step : 0}]
            return [list [expr {$x0 + $share * ($x1 - $x0)}] [expr {$y0 + $share * ($y1 - $y0)}]]
        }
        set distance [expr {$distance - $step}]
    }
    return [lrange $path end-1 end]
}
set length 0.0
foreach {x0 y0} [lrange $path 0 end-2] {x1 y1} [lrange $path 2 end] {
    if {$x1 ne ""} {
        set length [expr {$length + abs($x1 - $x0) + abs($y1 - $y0)}]
    }
}

proc place_cell {master name xy} {
    global block db dbu
    set inst [odb::dbInst_create $block [$db findMaster $master] $name]
    set cell [$inst getMaster]
    set x [expr {round([lindex $xy 0] * $dbu) - [$cell getWidth] / 2}]
    set y [expr {round([lindex $xy 1] * $dbu) - [$cell getHeight] / 2}]
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    return $inst
}

# Place a repeater at the pin and then every spacing along the path
set count [expr {int(ceil($length / $trunk(spacing)))}]
set driven $clock_net
for {set k 0} {$k < $count} {incr k} {
    set distance [expr {$k == 0 ? 5.0 : $k * $length / $count}]
    set repeater [place_cell $trunk(buffer) trunk_buffer$k [along $path $distance]]
    [$repeater findITerm A] connect $driven
    set driven [odb::dbNet_create $block trunk_net$k]
    [$repeater findITerm X] connect $driven
}

# End in one leaf driver and its registers at the far corner
set end [lrange $path end-1 end]
set leaf [place_cell $trunk(leaf_buffer) trunk_leaf $end]
[$leaf findITerm A] connect $driven
set leaf_net [odb::dbNet_create $block trunk_leaf_net]
[$leaf findITerm X] connect $leaf_net
for {set k 0} {$k < $trunk(leaf_registers)} {incr k} {
    set offset [expr {($k % 4 - 1.5) * 10.0}]
    set flop [place_cell $trunk(register) trunk_register$k \
        [list [expr {[lindex $end 0] + $offset}] [expr {[lindex $end 1] + ($k / 4 - 1.5) * 5.44}]]]
    [$flop findITerm CLK] connect $leaf_net
}
puts [format "trunk: %.0f um from the clk pin to the far corner, %d repeaters" $length $count]

# Route the trunk on met3 and met4 at twice the width and spacing
set_routing_layers -signal $place(signal_layers) -clock $place(clock_layers)
source [file join [file dirname [info script]] rc.tcl]
create_ndr -name trunk -width {met3:met4 *2} -spacing {met3:met4 *2}
foreach net [$block getNets] {
    if {[string match trunk_net* [$net getName]]} {
        assign_ndr -ndr trunk -net [$net getName]
    }
}
global_route -allow_congestion

# Time it at the slow corner as the mission-mode constraints drive it
create_clock -name clk -period 12.0 [get_ports clk]
set_driving_cell -lib_cell sky130_fd_sc_hd__buf_2 -pin X [get_ports clk]
set_propagated_clock [all_clocks]
estimate_parasitics -global_routing
set trunk_arrival [get_property [get_pins trunk_leaf/A] arrival_max_rise]
set register_arrival [get_property [get_pins trunk_register0/CLK] arrival_max_rise]

set report [open $::env(LAYOUT_DIR)/reports/trunk.txt w]
puts $report [format "trunk length          %8.0f um" $length]
puts $report [format "repeaters             %8d %s" $count $trunk(buffer)]
puts $report [format "trunk insertion       %8.3f ns at the far corner's leaf driver" $trunk_arrival]
puts $report [format "with one leaf level   %8.3f ns at %d registers" $register_arrival $trunk(leaf_registers)]
close $report
report_clock_latency -clock clk

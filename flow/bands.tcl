# Band density and congestion of the placed design

source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] macros.tcl]

read_db $::env(LAYOUT_DIR)/6_detail_place.odb
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set width [expr {double([$die xMax]) / $dbu}]
set height [expr {double([$die yMax]) / $dbu}]

proc box {role} {
    global dbu
    set box [[macro_instance $role] getBBox]
    return [lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {expr {double($value) / $dbu}}]
}

proc overlap {a b} {
    lassign $a ax0 ay0 ax1 ay1
    lassign $b bx0 by0 bx1 by1
    set w [expr {min($ax1, $bx1) - max($ax0, $bx0)}]
    set h [expr {min($ay1, $by1) - max($ay0, $by0)}]
    return [expr {$w > 0 && $h > 0 ? $w * $h : 0.0}]
}

proc inside {box x y} {
    lassign $box x0 y0 x1 y1
    return [expr {$x >= $x0 && $x < $x1 && $y >= $y0 && $y < $y1}]
}

# Read the bands that the floorplan drew
set labels {north_margin "north margin" channel_a "channel A" slot "slot" channel_b "channel B" south_margin "south margin"}
set drawn {}
set file [open $::env(LAYOUT_DIR)/reports/floorplan.txt]
foreach line [split [read $file] \n] {
    if {[lindex $line 0] eq "band"} {
        dict set drawn [lindex $line 1] [lrange $line 2 5]
    }
}
close $file
set bands {}
foreach {key label} $labels {
    if {[dict exists $drawn $key]} {
        lappend bands $label [dict get $drawn $key]
    }
}

# Sum the free area and the cell area in each band
set macros [lmap role [dict keys $macro_roles] {box $role}]
set total_free [expr {$width * $height}]
foreach macro $macros {
    set total_free [expr {$total_free - [overlap $macro [list 0 0 $width $height]]}]
}
foreach {name band} $bands {
    lassign $band x0 y0 x1 y1
    set free($name) [expr {($x1 - $x0) * ($y1 - $y0)}]
    foreach macro $macros {
        set free($name) [expr {$free($name) - [overlap $macro $band]}]
    }
    set cells($name) 0.0
}
set total_cells 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
        continue
    }
    set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    set total_cells [expr {$total_cells + $area}]
    lassign [$inst getLocation] x y
    set x [expr {($x + [$master getWidth] / 2.0) / $dbu}]
    set y [expr {($y + [$master getHeight] / 2.0) / $dbu}]
    foreach {name band} $bands {
        if {[inside $band $x $y]} {
            set cells($name) [expr {$cells($name) + $area}]
            break
        }
    }
}
set rest_free $total_free
set rest_cells $total_cells
foreach {name band} $bands {
    set rest_free [expr {$rest_free - $free($name)}]
    set rest_cells [expr {$rest_cells - $cells($name)}]
}

set report [open $::env(LAYOUT_DIR)/reports/bands.txt w]
puts $report [format "%-28s %-18s %12s %12s %8s" band "size (um)" "free (um2)" "cells (um2)" density]
foreach {name band} $bands {
    lassign $band x0 y0 x1 y1
    puts $report [format "%-28s %-18s %12.0f %12.0f %7.1f%%" $name \
        [format "%.0f by %.0f" [expr {$x1 - $x0}] [expr {$y1 - $y0}]] \
        $free($name) $cells($name) [expr {100 * $cells($name) / $free($name)}]]
}
puts $report [format "%-28s %-18s %12.0f %12.0f %7.1f%%" "gaps, side margins, pockets" "" \
    $rest_free $rest_cells [expr {100 * $rest_cells / $rest_free}]]
puts $report [format "%-28s %-18s %12.0f %12.0f %7.1f%%" "all" \
    [format "%.0f by %.0f" $width $height] $total_free $total_cells [expr {100 * $total_cells / $total_free}]]
close $report
puts [read [set file [open $::env(LAYOUT_DIR)/reports/bands.txt]]]
close $file

# Route globally and count the overflowing gcells in each band
set_routing_layers -signal $place(signal_layers) -clock $place(clock_layers)
foreach {layer adjustment} $place(layer_adjustment) {
    set_global_routing_layer_adjustment $layer $adjustment
}
set congestion_file $::env(LAYOUT_DIR)/reports/congestion.rpt
file delete $congestion_file
global_route -allow_congestion -congestion_report_file $congestion_file

set names [concat [dict keys $bands] [list "gaps, side margins, pockets" "macro faces"]]
foreach name $names {
    set gcells($name) 0
    set excess($name) 0
}
if {[file exists $congestion_file]} {
    set file [open $congestion_file]
    while {[gets $file line] >= 0} {
        if {[regexp {capacity:(\d+) usage:(\d+)} $line -> capacity usage]} {
            set over [expr {$usage - $capacity}]
        } elseif {[regexp {bbox = \(([\d.]+), ([\d.]+)\) - \(([\d.]+), ([\d.]+)\)} $line -> x0 y0 x1 y1]} {
            set x [expr {($x0 + $x1) / 2}]
            set y [expr {($y0 + $y1) / 2}]
            set where "gaps, side margins, pockets"
            foreach macro $macros {
                if {[inside $macro $x $y]} {
                    set where "macro faces"
                }
            }
            foreach {name band} $bands {
                if {[inside $band $x $y]} {
                    set where $name
                    break
                }
            }
            incr gcells($where)
            incr excess($where) $over
        }
    }
    close $file
}

set report [open $::env(LAYOUT_DIR)/reports/congestion.txt w]
puts $report [format "%-28s %16s %16s" band "overflowing gcell edges" "tracks over"]
foreach name $names {
    puts $report [format "%-28s %16d %16d" $name $gcells($name) $excess($name)]
}
close $report
puts [read [set file [open $::env(LAYOUT_DIR)/reports/congestion.txt]]]
close $file

# Channel traffic table

source [file join [file dirname [info script]] .. flow settings.tcl]
source [file join [file dirname [info script]] .. flow backend_settings.tcl]
source [file join [file dirname [info script]] .. flow macros.tcl]
set_thread_count 1

read_db $::env(TRAFFIC_DB)
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set width [expr {double([$die xMax]) / $dbu}]
set height [expr {double([$die yMax]) / $dbu}]
set report [open $::env(TRAFFIC_REPORT) w]
set items $::env(TRAFFIC_ITEMS)

proc um {value} {
    global dbu
    return [expr {double($value) / $dbu}]
}

proc say {line} {
    global report
    puts $line
    puts $report $line
}

# Name the unit of an instance from its hierarchical name
proc unit_of {name} {
    if {[regexp {^(u_[a-z0-9_]+|spare)} $name -> unit]} {
        return $unit
    }
    return ""
}

# Follow a net through unnamed logic to the units that use it
proc units_of_net {net depth} {
    set found {}
    set frontier [list $net]
    set seen {}
    for {set level 0} {$level < $depth && [llength $frontier] > 0} {incr level} {
        set next {}
        foreach current $frontier {
            if {[dict exists $seen [$current getName]]} {
                continue
            }
            dict set seen [$current getName] 1
            if {[llength [$current getBTerms]] > 0} {
                dict incr found port
            }
            foreach iterm [$current getITerms] {
                set inst [$iterm getInst]
                set master [$inst getMaster]
                if {[$master isBlock]} {
                    continue
                }
                set unit [unit_of [$inst getName]]
                if {$unit ne ""} {
                    dict incr found $unit
                    continue
                }
                foreach other [$inst getITerms] {
                    if {$other ne $iterm && [$other getSigType] eq "SIGNAL" && [$other getNet] ne "NULL"} {
                        lappend next [$other getNet]
                    }
                }
            }
        }
        set frontier $next
    }
    return $found
}

# Read the bands that the floorplan wrote
set bands {}
set file [open $::env(TRAFFIC_FLOORPLAN)]
foreach line [split [read $file] \n] {
    if {[lindex $line 0] eq "band"} {
        dict set bands [lindex $line 1] [lrange $line 2 5]
    }
}
close $file

# Used pins on each face of each macro, and the units behind them
if {"faces" in $items} {
    say "face table: used signal pins on each macro face, and the units that the nets reach"
}
set macros {}
foreach role [dict keys $macro_roles] {
    set inst [macro_instance $role]
    set box [$inst getBBox]
    set x0 [um [$box xMin]]
    set y0 [um [$box yMin]]
    set x1 [um [$box xMax]]
    set y1 [um [$box yMax]]
    lappend macros [list $role $x0 $y0 $x1 $y1]
    set faces {north {} south {} west {} east {}}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$iterm getSigType] ne "SIGNAL" || [$net getSigType] ne "SIGNAL"} {
            continue
        }
        set pin [$iterm getBBox]
        set x [um [expr {([$pin xMin] + [$pin xMax]) / 2}]]
        set y [um [expr {([$pin yMin] + [$pin yMax]) / 2}]]
        set distances [dict create west [expr {$x - $x0}] east [expr {$x1 - $x}] south [expr {$y - $y0}] north [expr {$y1 - $y}]]
        set face [lindex [lsort -real -stride 2 -index 1 $distances] 0]
        dict lappend faces $face [list [[$iterm getMTerm] getName] $net]
    }
    foreach face {north south west east} {
        set pins [dict get $faces $face]
        if {[llength $pins] == 0 || "faces" ni $items} {
            continue
        }
        set units {}
        set names {}
        foreach pin $pins {
            lassign $pin name net
            lappend names [regsub {\[[0-9]+\]} $name {}]
            # Count clock, tie and reset nets as shared, without tracing them
            if {[llength [$net getITerms]] > 40} {
                dict incr units shared
                continue
            }
            dict for {unit count} [units_of_net $net 3] {
                dict incr units $unit
            }
        }
        set summary [join [lmap {unit count} [lsort -stride 2 -index 1 -integer -decreasing $units] {format "%s %d" $unit $count}] ", "]
        say [format "  %-8s %-5s %3d pins (%s) to %s" $role $face [llength $pins] [join [lsort -unique $names] " "] $summary]
    }
}

# Crossing capacity of each tier
# A tier's nets cross it only in the free columns between and beside its
# macros. Vertical tracks there are met2 and met4, less the route stage's
# layer adjustments and the met4 strap pairs.
set pitch2 [expr {[um [[$tech findLayer met2] getPitch]]}]
set pitch4 [expr {[um [[$tech findLayer met4] getPitch]]}]
set adjust2 0.0
set adjust4 0.0
foreach {layer adjustment} $route(layer_adjustment) {
    if {$layer eq "met2"} {
        set adjust2 $adjustment
    }
    if {$layer eq "met4"} {
        set adjust4 $adjustment
    }
}
set pair_width [expr {2 * $pdn(strap_width) + $pdn(strap_spacing)}]
set tiers {}
foreach tier {north middle south} {
    set members {}
    foreach macro $macros {
        lassign $macro role x0 y0 x1 y1
        if {$role in $floorplan(${tier}_tier)} {
            lappend members $macro
        }
    }
    set bottom [tcl::mathfunc::min {*}[lmap m $members {lindex $m 2}]]
    set top [tcl::mathfunc::max {*}[lmap m $members {lindex $m 4}]]
    set edges [lsort -real [concat 0 $width {*}[lmap m $members {list [lindex $m 1] [lindex $m 3]}]]]
    set free {}
    foreach {left right} $edges {
        if {$right - $left > 0.5} {
            lappend free [list $left $right]
        }
    }
    dict set tiers $tier [list $bottom $top $free]
}

if {"tiers" ni $items} {
    close $report
    exit
}

# Net pieces, with macro pins moved just outside the face they lie on
# A pin on a north or south face starts its wire above or below the tier's
# edge, and a pin on a side face starts it in the free column beside it.
proc pin_points {net} {
    set points {}
    foreach iterm [$net getITerms] {
        set box [$iterm getBBox]
        set x [um [expr {([$box xMin] + [$box xMax]) / 2}]]
        set y [um [expr {([$box yMin] + [$box yMax]) / 2}]]
        set inst [$iterm getInst]
        if {[[$inst getMaster] isBlock]} {
            set outline [$inst getBBox]
            set x0 [um [$outline xMin]]
            set y0 [um [$outline yMin]]
            set x1 [um [$outline xMax]]
            set y1 [um [$outline yMax]]
            set face [lindex [lsort -real -stride 2 -index 1 [list west [expr {$x - $x0}] east [expr {$x1 - $x}] \
                south [expr {$y - $y0}] north [expr {$y1 - $y}]]] 0]
            switch $face {
                west {set x [expr {$x0 - 2.0}]}
                east {set x [expr {$x1 + 2.0}]}
                south {set y [expr {$y0 - 2.0}]}
                north {set y [expr {$y1 + 2.0}]}
            }
        }
        lappend points [list $x $y]
    }
    foreach bterm [$net getBTerms] {
        set box [$bterm getBBox]
        lappend points [list [um [expr {([$box xMin] + [$box xMax]) / 2}]] [um [expr {([$box yMin] + [$box yMax]) / 2}]]]
    }
    return $points
}

# Join the points of a net in a rectilinear spanning tree, as index pairs
proc spanning_tree {points} {
    set count [llength $points]
    set edges {}
    set best {}
    set from {}
    for {set k 1} {$k < $count} {incr k} {
        lassign [lindex $points 0] x0 y0
        lassign [lindex $points $k] x y
        dict set best $k [expr {abs($x - $x0) + abs($y - $y0)}]
        dict set from $k 0
    }
    while {[dict size $best] > 0} {
        set next -1
        set shortest 0
        dict for {k distance} $best {
            if {$next < 0 || $distance < $shortest} {
                set next $k
                set shortest $distance
            }
        }
        lappend edges [list [dict get $from $next] $next]
        dict unset best $next
        lassign [lindex $points $next] xn yn
        dict for {k distance} $best {
            lassign [lindex $points $k] x y
            set length [expr {abs($x - $xn) + abs($y - $yn)}]
            if {$length < $distance} {
                dict set best $k $length
                dict set from $k $next
            }
        }
    }
    return $edges
}

# Free column that carries the vertical part of an edge: the one that asks
# the shortest detour from the edge's x range, and of two equal ones the one
# nearest the end that lies nearer the tier's middle
proc edge_column {free xa ya xb yb middle} {
    set low [expr {min($xa, $xb)}]
    set high [expr {max($xa, $xb)}]
    set near [expr {abs($ya - $middle) < abs($yb - $middle) ? $xa : $xb}]
    set chosen -1
    set best_detour 0.0
    set best_distance 0.0
    set index 0
    foreach column $free {
        lassign $column left right
        set detour [expr {max(0.0, $left - $high, $low - $right)}]
        set distance [expr {max(0.0, $left - $near, $near - $right)}]
        if {$chosen < 0 || $detour < $best_detour - 1e-6 ||
            (abs($detour - $best_detour) <= 1e-6 && $distance < $best_distance)} {
            set chosen $index
            set best_detour $detour
            set best_distance $distance
        }
        incr index
    }
    return $chosen
}

# Count one more in a table by tier and column
proc bump {table_name tier column} {
    upvar $table_name table
    set count [expr {[dict exists $table $tier $column] ? [dict get $table $tier $column] : 0}]
    dict set table $tier $column [incr count]
}

# Length of the union of intervals
proc covered {intervals} {
    set total 0.0
    set end -1e30
    foreach interval [lsort -real -index 0 $intervals] {
        lassign $interval low high
        if {$low > $end} {
            set total [expr {$total + $high - $low}]
            set end $high
        } elseif {$high > $end} {
            set total [expr {$total + $high - $end}]
            set end $high
        }
    }
    return $total
}

# Join the nets on either side of each buffer or inverter, so that a net
# that repair cut into pieces is judged whole
proc find_root {name} {
    global parent
    while {[dict get $parent $name] ne $name} {
        set name [dict get $parent $name]
    }
    return $name
}

set parent {}
set nets {}
foreach net [$block getNets] {
    if {[$net getSigType] ni {SIGNAL CLOCK} || [$net isSpecial]} {
        continue
    }
    lappend nets $net
    dict set parent [$net getName] [$net getName]
}
foreach inst [$block getInsts] {
    if {![regexp {__(buf|inv|clkbuf|clkinv|clkinvlp|bufinv|bufbuf|dlygate|clkdlybuf|dlymetal)} [[$inst getMaster] getName]]} {
        continue
    }
    set ends {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {[$iterm getSigType] eq "SIGNAL" && $net ne "NULL" && [dict exists $parent [$net getName]]} {
            lappend ends [$net getName]
        }
    }
    if {[llength $ends] == 2} {
        set first [find_root [lindex $ends 0]]
        set second [find_root [lindex $ends 1]]
        if {$first ne $second} {
            dict set parent $second $first
        }
    }
}

# Walk every net piece once
# pieces: tier, column and whole net to the y intervals of the pieces there
# load: tier and column to the summed extent of the pieces, in um
# cut: tier and column to the pieces that cross the tier's middle
set crossing [dict create north 0 middle 0 south 0]
set macro_role {}
foreach role [dict keys $macro_roles] {
    dict set macro_role [[macro_instance $role] getName] $role
}
set reached {}
set pieces {}
set load {}
set cut {}
set largest 0
set shown [expr {[info exists ::env(TRAFFIC_SHOW)] ? $::env(TRAFFIC_SHOW) : {}}]
puts "channel traffic: [llength $nets] nets"
foreach net $nets {
    set points [pin_points $net]
    if {[llength $points] < 2} {
        continue
    }
    set largest [expr {max($largest, [llength $points])}]

    # Old count: signal nets with pins on both sides of the tier, macro pins
    # moved off the face by 2 um toward the side of the macro's middle that
    # they lie on
    set ys {}
    foreach iterm [$net getITerms] {
        set box [$iterm getBBox]
        set y [um [expr {([$box yMin] + [$box yMax]) / 2}]]
        set inst [$iterm getInst]
        if {[[$inst getMaster] isBlock]} {
            set outline [$inst getBBox]
            set y [expr {$y > [um [expr {([$outline yMin] + [$outline yMax]) / 2}]] ? $y + 2.0 : $y - 2.0}]
        }
        lappend ys $y
    }
    foreach bterm [$net getBTerms] {
        set box [$bterm getBBox]
        lappend ys [um [expr {([$box yMin] + [$box yMax]) / 2}]]
    }
    set low [tcl::mathfunc::min {*}$ys]
    set high [tcl::mathfunc::max {*}$ys]
    set touched {}
    dict for {tier figures} $tiers {
        lassign $figures bottom top free
        if {$low < $bottom && $high > $top && [$net getSigType] eq "SIGNAL"} {
            dict incr crossing $tier
        }
        if {$high > $bottom && $low < $top} {
            lappend touched $tier
        }
    }
    if {![llength $touched]} {
        continue
    }

    # Extent of each edge of the spanning tree inside each touched tier
    set root [find_root [$net getName]]
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[[$inst getMaster] isBlock]} {
            dict set reached $root [dict get $macro_role [$inst getName]] 1
        } elseif {[set unit [unit_of [$inst getName]]] ne ""} {
            dict set reached $root $unit 1
        }
    }
    set edges [spanning_tree $points]
    foreach tier $touched {
        lassign [dict get $tiers $tier] bottom top free
        set middle [expr {($bottom + $top) / 2}]
        set spans {}
        foreach edge $edges {
            lassign [lindex $points [lindex $edge 0]] xa ya
            lassign [lindex $points [lindex $edge 1]] xb yb
            set low [expr {max(min($ya, $yb), $bottom)}]
            set high [expr {min(max($ya, $yb), $top)}]
            if {$high - $low <= 0.0} {
                continue
            }
            dict lappend spans [edge_column $free $xa $ya $xb $yb $middle] [list $low $high]
        }
        dict for {column intervals} $spans {
            set extent [covered $intervals]
            dict set load $tier $column [expr {[dict exists $load $tier $column] ? [dict get $load $tier $column] + $extent : $extent}]
            foreach interval $intervals {
                lassign $interval low high
                if {$low < $middle && $high > $middle} {
                    bump cut $tier $column
                    break
                }
            }
            set key [list $tier $column $root]
            dict lappend pieces $key {*}$intervals
            if {[$net getName] in $shown} {
                puts [format "channel traffic: %s (of %s) in %s column %d: %.1f um of %.1f" [$net getName] $root $tier $column \
                    $extent [expr {$top - $bottom}]]
            }
        }
    }
}
puts "channel traffic: spanning trees done, largest net $largest pins"

# Whole nets through each column for at least half the tier's height
set through {}
set through_nets {}
dict for {key intervals} $pieces {
    lassign $key tier column root
    lassign [dict get $tiers $tier] bottom top
    if {[covered $intervals] >= 0.5 * ($top - $bottom)} {
        bump through $tier $column
        dict set through_nets $tier $root 1
    }
}

# The macros and units that the nets through each tier reach, each net
# counted once for each of them
set through_units {}
dict for {tier roots} $through_nets {
    dict for {root -} $roots {
        if {[dict exists $reached $root]} {
            set names [dict keys [dict get $reached $root]]
        } else {
            # Follow a net between unnamed gates to the units behind them
            set names [dict keys [units_of_net [$block findNet $root] 3]]
            if {![llength $names]} {
                set names none
            }
        }
        foreach name $names {
            bump through_units $tier $name
        }
    }
}

# Global route guides on met2 and met4 across a gcell line at the tier's middle
# A guide that crosses the line spans two gcells at least, so a via's guide
# in the gcell beside the line is not counted. Guides outside every free
# column lie over a macro.
set guides {}
if {"guides" in $items} {
    set grid [$block getGCellGrid]
    if {$grid eq "NULL"} {
        error "channel traffic: the design has no gcell grid, so it was not routed globally"
    }
    set lines {}
    dict for {tier figures} $tiers {
        lassign $figures bottom top free
        set middle [expr {($bottom + $top) / 2}]
        set line 0.0
        foreach value [$grid getGridY] {
            if {abs([um $value] - $middle) < abs($line - $middle)} {
                set line [um $value]
            }
        }
        dict set lines $tier $line
    }
    set vertical [list [[$tech findLayer met2] getName] [[$tech findLayer met4] getName]]
    set guided 0
    foreach net $nets {
        set net_guides [$net getGuides]
        if {[llength $net_guides]} {
            incr guided
        }
        set seen {}
        foreach guide $net_guides {
            if {[[$guide getLayer] getName] ni $vertical} {
                continue
            }
            set box [$guide getBox]
            set y0 [um [$box yMin]]
            set y1 [um [$box yMax]]
            dict for {tier line} $lines {
                if {$y0 >= $line - 1e-3 || $y1 <= $line + 1e-3} {
                    continue
                }
                set x0 [um [$box xMin]]
                set x1 [um [$box xMax]]
                set column over
                set overlap 0.0
                set index 0
                foreach span [lindex [dict get $tiers $tier] 2] {
                    lassign $span left right
                    set common [expr {min($x1, $right) - max($x0, $left)}]
                    if {$common > $overlap} {
                        set overlap $common
                        set column $index
                    }
                    incr index
                }
                if {![dict exists $seen $tier $column]} {
                    dict set seen $tier $column 1
                    bump guides $tier $column
                }
            }
        }
    }
    if {!$guided} {
        error "channel traffic: no net has global route guides"
    }
    puts "channel traffic: $guided nets with guides"

    # The router's own capacity and usage on met2 and met4 in the gcell row
    # at each tier's middle, gcell by gcell into the column it overlaps most
    set capacity {}
    set used {}
    set xs [$grid getGridX]
    lappend xs [$die xMax]
    dict for {tier figures} $tiers {
        lassign $figures bottom top free
        set row [$grid getYIdx [expr {round(($bottom + $top) / 2 * $dbu)}]]
        for {set k 0} {$k < [llength $xs] - 1} {incr k} {
            set x0 [um [lindex $xs $k]]
            set x1 [um [lindex $xs $k+1]]
            set column over
            set overlap 0.0
            set index 0
            foreach span $free {
                lassign $span left right
                set common [expr {min($x1, $right) - max($x0, $left)}]
                if {$common > $overlap} {
                    set overlap $common
                    set column $index
                }
                incr index
            }
            foreach name $vertical {
                set layer [$tech findLayer $name]
                foreach {table query} {capacity getCapacity used getUsage} {
                    set value [$grid $query $layer $k $row]
                    set sum [expr {[dict exists [set $table] $tier $column] ? [dict get [set $table] $tier $column] : 0}]
                    dict set $table $tier $column [expr {$sum + $value}]
                }
            }
        }
    }
}

# Routed met2 and met4 wires across each tier's middle
set wired {}
if {"wires" in $items} {
    set vertical [list [[$tech findLayer met2] getName] [[$tech findLayer met4] getName]]
    set shape [odb::new_dbShape]
    set walker [odb::new_dbWireShapeItr]
    set routed 0
    foreach net $nets {
        set wire [$net getWire]
        if {$wire eq "NULL"} {
            continue
        }
        incr routed
        set seen {}
        $walker begin $wire
        while {[$walker next $shape]} {
            if {![$shape isSegment] || [[$shape getTechLayer] getName] ni $vertical} {
                continue
            }
            set y0 [um [$shape yMin]]
            set y1 [um [$shape yMax]]
            dict for {tier figures} $tiers {
                lassign $figures bottom top free
                set middle [expr {($bottom + $top) / 2}]
                if {$y0 >= $middle || $y1 <= $middle} {
                    continue
                }
                set x [um [expr {([$shape xMin] + [$shape xMax]) / 2}]]
                set column over
                set index 0
                foreach span $free {
                    lassign $span left right
                    if {$x >= $left && $x <= $right} {
                        set column $index
                    }
                    incr index
                }
                if {![dict exists $seen $tier $column]} {
                    dict set seen $tier $column 1
                    bump wired $tier $column
                }
            }
        }
    }
    if {!$routed} {
        error "channel traffic: no net has routed wires"
    }
    puts "channel traffic: $routed nets with routed wires"
}

proc figure {table tier column {format %d}} {
    if {[dict exists $table $tier $column]} {
        return [format $format [dict get $table $tier $column]]
    }
    return [format $format 0]
}

say "tier table: nets that cross each tier against its vertical tracks"
say "  old: nets with pins above and below the tier"
say "  through: nets, joined through buffers and inverters, whose wiring runs through"
say "    the column for at least half the tier's height (spanning tree of the pins)"
say "  load: summed vertical extent of the net pieces in the column over the tier's height"
say "  middle: net pieces that cross the tier's middle in the column"
if {"guides" in $items} {
    say "  guides: nets with a met2 or met4 guide across the gcell line nearest the middle"
    say "  capacity, used: the router's met2 and met4 capacity and usage in the gcell row at the middle"
}
if {"wires" in $items} {
    say "  wires: nets with a routed met2 or met4 wire across the tier's middle"
}
say "  usage: through over tracks"
say [format "  %-7s %-17s %7s %7s %5s %8s %7s %7s %7s %8s %5s %6s %7s" tier column width tracks old through load middle guides \
    capacity used wires usage]
dict for {tier figures} $tiers {
    lassign $figures bottom top free
    set height [expr {$top - $bottom}]
    set total_tracks 0.0
    set totals {through 0 load 0.0 middle 0 guides 0 capacity 0 used 0 wires 0}
    set index 0
    foreach column $free {
        lassign $column left right
        set span [expr {$right - $left}]
        set in_slot [expr {$span > 200}]
        set straps [expr {$in_slot ? 0 : ($left > 0 && $right < $width ? 2 : 1)}]
        set met4 [expr {max(0.0, $span - $straps * $pair_width)}]
        set tracks [expr {$span / $pitch2 * (1 - $adjust2) + $met4 / $pitch4 * (1 - $adjust4)}]
        set total_tracks [expr {$total_tracks + $tracks}]
        set count [figure $through $tier $index]
        set extent [expr {[figure $load $tier $index %.6f] / $height}]
        set guided [expr {"guides" in $items ? [figure $guides $tier $index] : "-"}]
        dict incr totals through $count
        dict set totals load [expr {[dict get $totals load] + $extent}]
        dict incr totals middle [figure $cut $tier $index]
        set router_capacity -
        set router_used -
        if {$guided ne "-"} {
            dict incr totals guides $guided
            set router_capacity [figure $capacity $tier $index %.0f]
            set router_used [figure $used $tier $index %.0f]
            dict set totals capacity [expr {[dict get $totals capacity] + $router_capacity}]
            dict set totals used [expr {[dict get $totals used] + $router_used}]
        }
        set routed_wires -
        if {"wires" in $items} {
            set routed_wires [figure $wired $tier $index]
            dict incr totals wires $routed_wires
        }
        say [format "  %-7s %-17s %7.1f %7.0f %5s %8d %7.1f %7s %7s %8s %5s %6s %6.0f%%" $tier [format "%.1f-%.1f" $left $right] \
            $span $tracks - $count $extent [figure $cut $tier $index] $guided $router_capacity $router_used $routed_wires \
            [expr {100.0 * $count / max($tracks, 1)}]]
        incr index
    }
    set guided -
    set router_capacity -
    set router_used -
    set routed_wires -
    if {"guides" in $items || "wires" in $items} {
        set over [expr {"guides" in $items ? [figure $guides $tier over] : "-"}]
        set over_capacity [expr {"guides" in $items ? [figure $capacity $tier over %.0f] : "-"}]
        set over_used [expr {"guides" in $items ? [figure $used $tier over %.0f] : "-"}]
        set over_wires [expr {"wires" in $items ? [figure $wired $tier over] : "-"}]
        say [format "  %-7s %-17s %7s %7s %5s %8s %7s %7s %7s %8s %5s %6s" $tier "over macros" - - - - - - $over \
            $over_capacity $over_used $over_wires]
    }
    if {"guides" in $items} {
        set guided [dict get $totals guides]
        set router_capacity [dict get $totals capacity]
        set router_used [dict get $totals used]
    }
    if {"wires" in $items} {
        set routed_wires [dict get $totals wires]
    }
    say [format "  %-7s %-17s %7.1f %7.0f %5d %8d %7.1f %7d %7s %8s %5s %6s %6.0f%%" $tier "all, y [format %.0f-%.0f $bottom $top]" \
        [expr {[tcl::mathop::+ {*}[lmap c $free {expr {[lindex $c 1] - [lindex $c 0]}}]]}] $total_tracks \
        [dict get $crossing $tier] [dict get $totals through] [dict get $totals load] [dict get $totals middle] $guided \
        $router_capacity $router_used $routed_wires [expr {100.0 * [dict get $totals through] / max($total_tracks, 1)}]]
}
say "reach table: nets through each tier, and how many of them reach the pins of each macro and unit"
foreach tier [dict keys $tiers] {
    if {![dict exists $through_units $tier]} {
        continue
    }
    set counts [dict get $through_units $tier]
    set summary [join [lmap {name count} [lsort -stride 2 -index 1 -integer -decreasing $counts] {format "%s %d" $name $count}] ", "]
    say [format "  %-7s %4d nets: %s" $tier [dict size [dict get $through_nets $tier]] $summary]
}
close $report

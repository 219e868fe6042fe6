# Channel traffic table

source [file join [file dirname [info script]] .. flow settings.tcl]
source [file join [file dirname [info script]] .. flow backend_settings.tcl]
source [file join [file dirname [info script]] .. flow macros.tcl]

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

# Count the nets that must cross each tier
set crossing [dict create north 0 middle 0 south 0]
foreach net [$block getNets] {
    if {[$net getSigType] ne "SIGNAL" || [$net isSpecial]} {
        continue
    }
    set ys {}
    set xs {}
    foreach iterm [$net getITerms] {
        set box [$iterm getBBox]
        set y [um [expr {([$box yMin] + [$box yMax]) / 2}]]

        # Count a macro pin on the side of the face that it lies on
        set inst [$iterm getInst]
        if {[[$inst getMaster] isBlock]} {
            set outline [$inst getBBox]
            set y [expr {$y > [um [expr {([$outline yMin] + [$outline yMax]) / 2}]] ? $y + 2.0 : $y - 2.0}]
        }
        lappend ys $y
        lappend xs [um [expr {([$box xMin] + [$box xMax]) / 2}]]
    }
    foreach bterm [$net getBTerms] {
        set box [$bterm getBBox]
        lappend ys [um [expr {([$box yMin] + [$box yMax]) / 2}]]
        lappend xs [um [expr {([$box xMin] + [$box xMax]) / 2}]]
    }
    if {[llength $ys] < 2} {
        continue
    }
    set low [tcl::mathfunc::min {*}$ys]
    set high [tcl::mathfunc::max {*}$ys]
    dict for {tier figures} $tiers {
        lassign $figures bottom top free
        if {$low < $bottom && $high > $top} {
            dict incr crossing $tier
        }
    }
}

say "tier table: nets that must cross each tier against its vertical tracks"
say [format "  %-7s %9s %9s %9s %8s %7s  %s" tier bottom top crossing tracks usage columns]
dict for {tier figures} $tiers {
    lassign $figures bottom top free
    set tracks 0.0
    set columns {}
    foreach column $free {
        lassign $column left right
        set span [expr {$right - $left}]
        set in_slot [expr {$span > 200}]
        set straps [expr {$in_slot ? 0 : ($left > 0 && $right < $width ? 2 : 1)}]
        set met4 [expr {max(0.0, $span - $straps * $pair_width)}]
        set count [expr {$span / $pitch2 * (1 - $adjust2) + $met4 / $pitch4 * (1 - $adjust4)}]
        set tracks [expr {$tracks + $count}]
        lappend columns [format "%.0f" $span]
    }
    set count [dict get $crossing $tier]
    say [format "  %-7s %9.1f %9.1f %9d %8.0f %6.0f%%  %s um" $tier $bottom $top $count $tracks \
        [expr {100.0 * $count / max($tracks, 1)}] [join $columns " "]]
}
close $report

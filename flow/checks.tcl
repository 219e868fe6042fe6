# Constraint and macro checks

# Read an SDC in which every object query must match
# The timer only warns on a name that matches nothing, so each query is
# wrapped to stop the stage instead.
proc read_constraints {file} {
    set queries {get_ports get_pins get_cells get_nets get_clocks get_lib_cells}
    foreach query $queries {
        rename $query ${query}_as_read
        proc $query {args} [string map [list QUERY $query] {
            set found [QUERY_as_read {*}$args]
            if {[llength $found] == 0 && "-quiet" ni $args} {
                error "constraints: QUERY $args matches nothing"
            }
            return $found
        }]
    }
    set status [catch {read_sdc $file} message]
    foreach query $queries {
        rename $query {}
        rename ${query}_as_read $query
    }
    if {$status} {
        error $message
    }
}

# Stop on unconstrained endpoints, less those that match a pattern
proc check_endpoints {report {allowed {}}} {
    check_setup -unconstrained_endpoints -verbose > $report
    set lines [split [read [set file [open $report]]] \n]
    close $file
    set listing 0
    set found {}
    foreach line $lines {
        if {[regexp {unconstrained endpoints} $line]} {
            set listing 1
        } elseif {[regexp {^\S} $line]} {
            set listing 0
        } elseif {$listing && [string trim $line] ne ""} {
            set pin [string trim $line]
            if {$allowed eq "" || ![regexp $allowed $pin]} {
                lappend found $pin
            }
        }
    }
    if {[llength $found] > 0} {
        error "constraints: [llength $found] unconstrained endpoints, first [lindex $found 0]"
    }
    puts "constraints: no unconstrained endpoint"
}

# Stop on a macro that is unplaced, off the grid, outside the core,
# overlapping another or turned
proc check_macros {} {
    set block [ord::get_db_block]
    set core [$block getCoreArea]
    set grid [[ord::get_db_tech] getManufacturingGrid]
    set boxes {}
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock]} {
            continue
        }
        set name [$inst getName]
        set box [$inst getBBox]
        if {![$inst isPlaced]} {
            error "macros: $name is not placed"
        }
        if {[$inst getOrient] ni {R0 R180 MX MY}} {
            error "macros: $name is turned ([$inst getOrient])"
        }
        lassign [$inst getLocation] x y
        if {$x % $grid || $y % $grid} {
            error "macros: $name is off the manufacturing grid"
        }
        if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] ||
            [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
            error "macros: $name lies outside the core"
        }
        foreach {other other_box} $boxes {
            if {[$box xMin] < [lindex $other_box 2] && [lindex $other_box 0] < [$box xMax] &&
                [$box yMin] < [lindex $other_box 3] && [lindex $other_box 1] < [$box yMax]} {
                error "macros: $name overlaps $other"
            }
        }
        lappend boxes $name [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
    puts "macros: [expr {[llength $boxes] / 2}] placed, legal"
}

# Stop on a supply pin that is not on a net
proc check_supplies {} {
    set open 0
    foreach inst [[ord::get_db_block] getInsts] {
        foreach iterm [$inst getITerms] {
            if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
                incr open
                set last "[$inst getName]/[[$iterm getMTerm] getName]"
            }
        }
    }
    if {$open} {
        error "supplies: $open supply pins unconnected, last $last"
    }
    puts "supplies: every supply pin connected"
}

# Connect a pin to a net that may be held against repair, such as a leaf of
# the scan enable tree, and hold the net again
proc connect_held {iterm net} {
    set held [$net isDoNotTouch]
    if {$held} {
        $net setDoNotTouch 0
    }
    $iterm connect $net
    if {$held} {
        $net setDoNotTouch 1
    }
}

# The leaf of the scan enable tree, among those that drive fewer inputs
# than the limit, whose driver stands nearest a point in um, or with
# measure "pins" whose nearest pin does. The leaves are the nets on the
# scan flops' SCE pins, which the scan stitch built.
proc nearest_enable_leaf {x y limit {measure driver}} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    if {![info exists ::enable_leaves]} {
        set leaves {}
        foreach inst [$block getInsts] {
            set sce [$inst findITerm SCE]
            if {$sce ne "NULL" && [$sce getNet] ne "NULL" && [[$inst getMaster] findMTerm SCD] ne "NULL"} {
                dict set leaves [[$sce getNet] getName] [$sce getNet]
            }
        }
        set ::enable_leaves [dict values $leaves]
    }
    set best {}
    foreach net $::enable_leaves {
        set loads 0
        set where {}
        set gap ""
        foreach iterm [$net getITerms] {
            set box [[$iterm getInst] getBBox]
            set reach [expr {abs($x - ([$box xMin] + [$box xMax]) / 2.0 / $dbu) + abs($y - ([$box yMin] + [$box yMax]) / 2.0 / $dbu)}]
            if {[$iterm isInputSignal]} {
                incr loads
                if {$measure eq "pins" && ($gap eq "" || $reach < $gap)} {
                    set gap $reach
                }
            } elseif {[$iterm isOutputSignal]} {
                set where $reach
                if {$gap eq "" || $reach < $gap || $measure ne "pins"} {
                    set gap $reach
                }
            }
        }
        if {$loads >= $limit || $where eq ""} {
            continue
        }
        if {$best eq "" || $gap < [lindex $best 0]} {
            set best [list $gap $net]
        }
    }
    if {$best eq ""} {
        error "no scan enable leaf drives fewer than $limit inputs"
    }
    return [lindex $best 1]
}

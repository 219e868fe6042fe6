# Routing and electrical procedures of the ECO stages
#
# The router's marker reports, the nets that they name or crowd, and the
# slew, capacitance and fanout violations on extracted wires. The globals
# block, eco, bottom and top are set by the stage that sources this file.

# The layout tool's own options, for the length limit of nets laid again
if {![info exists ::env(LAYOUT_OPTIONS)] || $::env(LAYOUT_OPTIONS) eq ""} {
    error "eco routing: LAYOUT_OPTIONS is not set"
}
source $::env(LAYOUT_OPTIONS)

# Count the violations in a router's report
proc count_markers {report} {
    set markers 0
    if {[file exists $report]} {
        set file [open $report]
        while {[gets $file line] >= 0} {
            if {[string match "violation type:*" [string trim $line]]} {
                incr markers
            }
        }
        close $file
    }
    return $markers
}

# Return the signal nets that a router's report names
proc marker_nets {report} {
    global block
    set nets {}
    set file [open $report]
    while {[gets $file line] >= 0} {
        if {[regexp {srcs:(.*)} $line -> sources]} {
            foreach source $sources {
                if {[regexp {^net:(.*)$} $source -> name]} {
                    set net [$block findNet [string map {\\ {}} $name]]
                    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
                        lappend nets $net
                    }
                }
            }
        }
    }
    close $file
    return $nets
}

# Return the signal nets with a wire shape within window um of a marker of
# a router's report, so that a marker where more nets cross than there are
# tracks gets the nets that crowd it, not only the two that touch
proc nets_near_markers {report window} {
    global block
    set margin [expr {round($window * [$block getDbUnitsPerMicron])}]
    set boxes {}
    set file [open $report]
    while {[gets $file line] >= 0} {
        if {[regexp {bbox = \(([-0-9.]+), ([-0-9.]+)\) - \(([-0-9.]+), ([-0-9.]+)\)} $line -> x0 y0 x1 y1]} {
            lappend boxes [lmap value [list $x0 $y0 $x1 $y1] sign {-1 -1 1 1} {
                expr {round($value * [$block getDbUnitsPerMicron]) + $sign * $margin}
            }]
        }
    }
    close $file
    set nets {}
    set shape [odb::dbShape]
    foreach net [$block getNets] {
        set wire [$net getWire]
        if {$wire eq "NULL" || [$net getSigType] in {POWER GROUND}} {
            continue
        }
        set bounds [$wire getBBox]
        set near {}
        foreach box $boxes {
            lassign $box x0 y0 x1 y1
            if {[$bounds xMin] <= $x1 && [$bounds xMax] >= $x0 && [$bounds yMin] <= $y1 && [$bounds yMax] >= $y0} {
                lappend near $box
            }
        }
        if {![llength $near]} {
            continue
        }
        set shapes [odb::dbWireShapeItr]
        $shapes begin $wire
        set found 0
        while {!$found && [$shapes next $shape]} {
            foreach box $near {
                lassign $box x0 y0 x1 y1
                if {[$shape xMin] <= $x1 && [$shape xMax] >= $x0 && [$shape yMin] <= $y1 && [$shape yMax] >= $y0} {
                    set found 1
                    break
                }
            }
        }
        if {$found} {
            lappend nets $net
        }
    }
    return $nets
}

# Take the wires off nets, so that the router lays them again, and hold
# them to a length near their pins' span
# Laid again through a crowded column, a repaired net of 79 um ran 2,199 um
# round it and cost 2.4 ns at ss (trial t4s2).
proc destroy_wires {nets} {
    global eco
    set nets [lsort -unique $nets]
    foreach net $nets {
        set wire [$net getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
        }
    }
    limit_route_length $nets $eco(route_length_factor) $eco(route_length_reach)
}

# Route the nets of the markers left again while their count falls, and
# return the count at the end
# Where a crowded corner leaves markers that swing between neighbours, the
# nets of the markers, and where there are few markers every net with a
# wire near them, are laid again from their guides, in a wider window each
# round, for a few rounds at most. With the nets near each of 1,343
# markers taken off, the incremental global route overflowed and stopped
# the stage (run r25), and letting it go on past the overflow left
# thousands of markers (run r26). One round on a single marker can leave a few new ones beside it
# (run r24), which the next, wider round takes in.
proc route_markers_again {drc_report markers} {
    global eco bottom top
    for {set round 1} {$markers && $round <= $eco(marker_rounds)} {incr round} {
        set nets [marker_nets $drc_report]
        if {$markers <= $eco(window_markers)} {
            lappend nets {*}[nets_near_markers $drc_report [expr {$round * $eco(marker_window)}]]
        }
        global_route -start_incremental
        destroy_wires $nets
        global_route -end_incremental
        file copy -force $drc_report [file rootname $drc_report]_round$round.rpt
        file delete $drc_report
        detailed_route -output_drc $drc_report -bottom_routing_layer $bottom -top_routing_layer $top -verbose 1
        set markers [count_markers $drc_report]
        puts "eco: $markers violations left after marker round $round, on [llength [lsort -unique $nets]] nets"
    }
    return $markers
}

# Count the slew, capacitance and fanout violations on extracted wires
proc electrical_violations {report} {
    report_check_types -max_slew -max_capacitance -max_fanout -violators > $report
    set file [open $report]
    set over 0
    foreach line [split [read $file] \n] {
        if {[string match "*VIOLATED*" $line]} {
            incr over
        }
    }
    close $file
    return $over
}

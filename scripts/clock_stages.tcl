# Clock arrival by stage of the tree

set corner $::env(CLOCK_CORNER)
puts "clock stages: reading $::env(CLOCK_DB) at $corner with $::env(CLOCK_PARASITICS) parasitics"
read_db $::env(CLOCK_DB)
foreach lib $::env(CLOCK_LIBS) {
    read_liberty $lib
}
set ::clock_tree_built 1
read_sdc $::env(CLOCK_SDC)
set_propagated_clock [all_clocks]
source [file join [file dirname [info script]] .. flow rc.tcl]

# Take parasitics from the wires, the global routes or the placement
switch $::env(CLOCK_PARASITICS) {
    extraction {
        source [file join [file dirname [info script]] .. flow extraction.tcl]
        extract_parasitics -ext_model_file $::env(CLOCK_RULES)
        write_spef $::env(CLOCK_STAGES).spef
        read_spef $::env(CLOCK_STAGES).spef
    }
    global_routing {estimate_parasitics -global_routing}
    placement {
        set_wire_rc -signal -capacitance $clock_wire_capacitance -resistance $clock_wire_resistance
        estimate_parasitics -placement
    }
    spef {read_spef $::env(CLOCK_SPEF)}
    default {error "clock stages: no parasitics named $::env(CLOCK_PARASITICS)"}
}
report_parasitic_annotation

set block [ord::get_db_block]

# Name the stage of a tree cell from its name
proc stage_of {name} {
    foreach {pattern stage} {
        {^clock_trunk}       trunk
        {_delay\d+$}         delay
        {^clock_.*root}      root
        {^clock_.*hub}       hub
        {^clock_.*branch}    branch
        {^clock_.*leaf}      leaf
    } {
        if {[regexp $pattern $name]} {
            return $stage
        }
    }
    return gate
}

# Arrival of the edge that reaches the sinks rising, before the falling edge
proc arrival {pin} {
    set rise [get_property [get_pins $pin] arrival_max_rise]
    set fall [get_property [get_pins $pin] arrival_max_fall]
    return [expr {$rise < 6.0 ? $rise : $fall}]
}

# Add an arrival to a stage's sum, count and latest
proc add {stage value} {
    global sums counts worst
    dict incr counts $stage
    if {![dict exists $sums $stage]} {
        dict set sums $stage 0.0
        dict set worst $stage $value
    }
    dict set sums $stage [expr {[dict get $sums $stage] + $value}]
    dict set worst $stage [expr {max([dict get $worst $stage], $value)}]
}

# Walk from each register clock pin and macro clock pin back to the port
set sums {}
set counts {}
set worst {}
set sinks 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set pins {}
    if {[$master isBlock]} {
        foreach name {clk0 clk1} {
            if {[$inst findITerm $name] ne "NULL"} {
                lappend pins [$inst findITerm $name]
            }
        }
    } elseif {[$inst findITerm CLK] ne "NULL" && [$inst findITerm GCLK] eq "NULL" && [$inst findITerm Q] ne "NULL"} {
        lappend pins [$inst findITerm CLK]
    }
    foreach iterm $pins {
        set net [$iterm getNet]
        if {$net eq "NULL"} {
            continue
        }
        set path {}
        set load $iterm
        while {1} {
            set driver NULL
            foreach other [[$load getNet] getITerms] {
                if {[$other isOutputSignal]} {
                    set driver $other
                }
            }
            if {$driver eq "NULL"} {
                break
            }
            set cell [$driver getInst]
            lappend path [list [stage_of [$cell getName]] [arrival [$load getName]] [arrival [$driver getName]]]
            set load [$cell findITerm A]
            if {$load eq "NULL"} {
                set load [$cell findITerm CLK]
            }
            if {$load eq "NULL" || [$load getNet] eq "NULL"} {
                break
            }
        }
        if {[lindex $path end 0] ne "trunk"} {
            continue
        }
        incr sinks
        add sink [lindex $path 0 1]
        foreach step $path {
            lassign $step stage at_load at_driver
            add $stage $at_driver
        }
    }
}

# Mean and latest arrival at each stage's output
set report [open $::env(CLOCK_STAGES) w]
foreach stage {trunk root hub branch leaf gate sink} {
    if {![dict exists $counts $stage]} {
        continue
    }
    set line [format "clock stages: %s %-7s %6d  mean %6.3f ns  latest %6.3f ns" $corner $stage \
        [dict get $counts $stage] [expr {[dict get $sums $stage] / [dict get $counts $stage]}] [dict get $worst $stage]]
    puts $line
    puts $report $line
}
close $report
if {!$sinks} {
    error "clock stages: no sink was traced to the trunk"
}

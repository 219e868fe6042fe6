# Clock insertion delay and skew

set corner $::env(CLOCK_CORNER)
set insertion_limit $::env(CLOCK_INSERTION)
set skew_limit $::env(CLOCK_SKEW)
puts "clock check: reading $::env(CLOCK_DB) at $corner"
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
        write_spef $::env(CLOCK_REPORT).spef
        read_spef $::env(CLOCK_REPORT).spef
    }
    global_routing {estimate_parasitics -global_routing}
    placement {
        set_wire_rc -signal -capacitance $clock_wire_capacitance -resistance $clock_wire_resistance
        estimate_parasitics -placement
    }
    spef {read_spef $::env(CLOCK_SPEF)}
    default {error "clock check: no parasitics named $::env(CLOCK_PARASITICS)"}
}

set block [ord::get_db_block]

# Collect the sinks of a net: register clock pins and macro pins, through
# buffers, inverters and clock gates
proc sinks {net} {
    set found {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
            continue
        }
        set inst [$iterm getInst]
        set master [$inst getMaster]
        if {[$master isBlock]} {
            lappend found "[$inst getName]/[[$iterm getMTerm] getName]"
            continue
        }
        set output {}
        foreach other [$inst getITerms] {
            if {[$other isOutputSignal]} {
                lappend output $other
            }
        }
        if {[$inst findITerm GCLK] ne "NULL" || [regexp {__(clk)?(buf|inv|dlygate|clkdlybuf)} [$master getName]]} {
            foreach other $output {
                if {[$other getNet] ne "NULL"} {
                    lappend found {*}[sinks [$other getNet]]
                }
            }
        } elseif {[[$iterm getMTerm] getName] eq "CLK"} {
            lappend found "[$inst getName]/CLK"
        }
    }
    return $found
}

set report [open $::env(CLOCK_REPORT) w]
set failures {}
foreach clock_name {clk pclk} {
    set port [$block findBTerm $clock_name]
    set pins [sinks [$port getNet]]
    set arrivals {}
    set macro_arrivals {}
    set slowest {0.0 none}
    foreach name $pins {
        set pin [get_pins $name]
        set slew [get_property $pin slew_max_rise]
        if {$slew > [lindex $slowest 0]} {
            set slowest [list $slew $name]
        }
        set arrival [get_property $pin arrival_max_rise]
        if {$arrival eq "" || $arrival eq "INF" || $arrival eq "-INF"} {
            lappend failures "$clock_name reaches $name with no arrival"
            continue
        }
        lappend arrivals [list $arrival $name]
        if {![string match */CLK $name]} {
            lappend macro_arrivals [list $arrival $name]
        }
    }
    if {![llength $arrivals]} {
        lappend failures "$clock_name reaches no sink"
        continue
    }
    set arrivals [lsort -real -index 0 $arrivals]
    lassign [lindex $arrivals 0] earliest earliest_pin
    lassign [lindex $arrivals end] latest latest_pin
    set skew [expr {$latest - $earliest}]
    puts [format "clock check: %s %-4s insertion %.3f ns, skew %.3f ns over %d sinks (%d macro pins), slew up to %.3f ns" \
        $corner $clock_name $latest $skew [llength $arrivals] [llength $macro_arrivals] [lindex $slowest 0]]

    puts $report [format "%s at %s: %d sinks, %d of them macro pins" $clock_name $corner [llength $arrivals] [llength $macro_arrivals]]
    puts $report [format "  insertion  %6.3f ns  (at most %.2f)  %s" $latest $insertion_limit $latest_pin]
    puts $report [format "  earliest   %6.3f ns               %s" $earliest $earliest_pin]
    puts $report [format "  skew       %6.3f ns  (at most %.2f)" $skew $skew_limit]
    puts $report [format "  slew       %6.3f ns               %s" {*}$slowest]
    foreach item [lsort -real -index 0 $macro_arrivals] {
        puts $report [format "  macro pin  %6.3f ns               %s" {*}$item]
    }

    # Count the sinks in steps of 0.1 ns, and name the earliest and latest
    set bins {}
    foreach item $arrivals {
        dict incr bins [expr {int(floor([lindex $item 0] * 10))}]
    }
    foreach bin [lsort -integer [dict keys $bins]] {
        puts $report [format "  %5.1f ns   %6d sinks" [expr {$bin / 10.0}] [dict get $bins $bin]]
    }
    foreach item [lrange $arrivals 0 9] {
        puts $report [format "  early      %6.3f ns               %s" {*}$item]
    }
    foreach item [lrange $arrivals end-9 end] {
        puts $report [format "  late       %6.3f ns               %s" {*}$item]
    }
    puts $report ""

    if {$latest > $insertion_limit} {
        lappend failures [format "%s insertion %.3f ns over %.2f" $clock_name $latest $insertion_limit]
    }
    if {$skew > $skew_limit} {
        lappend failures [format "%s skew %.3f ns over %.2f" $clock_name $skew $skew_limit]
    }
}
close $report

if {[llength $failures]} {
    puts "clock check: $corner FAIL, [join $failures {; }]"
    exit 1
}
puts "clock check: $corner PASS"

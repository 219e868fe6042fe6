# Timing by corner

# Read the Liberty of each corner, the SRAMs' typical view in both
proc read_corners {} {
    define_corners slow fast
    foreach lib $::env(SLOW_LIBS) {
        read_liberty -corner slow $lib
    }
    foreach lib $::env(FAST_LIBS) {
        read_liberty -corner fast $lib
    }

    # Keep repair off the cells of the flow's list, and off the cell that
    # the router's DRC marks beside others
    set_dont_use $::flow(dont_use)
    if {[info exists ::route(npc_cell)]} {
        set_dont_use $::route(npc_cell)
    }
}

# Print and return setup and hold WNS, TNS and failing endpoints by corner
proc report_corners {stage} {
    set figures {}
    foreach corner {slow fast} {
        foreach {side delay} {setup max hold min} {
            set ends [find_timing_paths -scenes $corner -path_delay $delay -slack_max 0 \
                -group_path_count 100000 -endpoint_path_count 1]
            set worst 0.0
            set total 0.0
            foreach end $ends {
                set slack [get_property $end slack]
                set worst [expr {min($worst, $slack)}]
                set total [expr {$total + $slack}]
            }
            # With no failing end, the worst slack is the least over the
            # path groups, each of which gives its own worst path
            if {![llength $ends]} {
                set paths [find_timing_paths -scenes $corner -path_delay $delay -group_path_count 1]
                set slacks [lmap path $paths {get_property $path slack}]
                set worst [expr {[llength $slacks] ? [tcl::mathfunc::min {*}$slacks] : 0.0}]
            }
            puts [format "%s: %-4s %-5s WNS %7.3f ns, TNS %9.3f ns, %5d failing endpoints" \
                $stage $corner $side $worst $total [llength $ends]]
            dict set figures $corner $side [list $worst $total [llength $ends]]
        }
    }
    return $figures
}

# Extract the routed wires with the kit's rules of each corner, maximum for
# slow and minimum for fast, as sign-off does. The timer takes extracted
# wires only from SPEF, so each corner's file is written and read back.
set extraction_settings [file join [file dirname [file normalize [info script]]] extraction.tcl]
proc extract_corners {prefix} {
    source $::extraction_settings
    foreach {corner rules} [list slow $::env(RCX_SLOW) fast $::env(RCX_FAST)] {
        extract_parasitics -ext_model_file $rules
        write_spef ${prefix}_$corner.spef
        read_spef -corner $corner ${prefix}_$corner.spef
    }
    report_parasitic_annotation
}

# Print the worst reset arrival and slack at the slow corner, from rst_n
# through the bypass as in capture mode and from the core synchronizer as
# in func mode, and the slew and load on the held reset tree's nets.
# Return the count of those nets past their limits.
proc report_reset {stage} {
    global reset
    set starts [list capture [get_ports $reset(port)] func [get_pins "$reset(sync_stage)/CLK"]]
    foreach {mode start} $starts {
        set path [find_timing_paths -scenes slow -from $start -path_delay max -sort_by_slack -group_path_count 1]
        if {![llength $path]} {
            puts "$stage: reset $mode has no timed path"
            continue
        }
        set path [lindex $path 0]
        puts [format "%s: reset %s arrival %.3f ns, slack %+.3f ns at %s" $stage $mode \
            [get_property $path arrival] [get_property $path slack] [get_full_name [get_property $path endpoint]]]
    }

    set nets {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[string match reset_* [$inst getName]]} {
            foreach iterm [$inst getITerms] {
                set net [$iterm getNet]
                if {[$iterm isOutputSignal] && $net ne "NULL"} {
                    dict set nets [$net getName] 1
                }
            }
        }
    }
    set worst_slew 0.0
    set worst_load 0.0
    set failed 0
    set ::reset_failing {}
    foreach name [dict keys $nets] {
        with_output_to_variable text {
            report_check_types -max_slew -max_capacitance -digits 3 -net [get_nets $name]
        }
        set check {}
        set over 0
        foreach line [split $text \n] {
            if {[regexp {^max (slew|capacitance)} $line -> check]} {
                continue
            }
            if {![regexp {^\S+\s+([-0-9.]+)\s+([-0-9.]+)\s+[-0-9.]+} $line -> limit value]} {
                continue
            }
            if {$check eq "slew"} {
                set worst_slew [expr {max($worst_slew, $value)}]
                set over [expr {$over || $value > $reset(max_slew)}]
            } elseif {$check eq "capacitance"} {
                set worst_load [expr {max($worst_load, $value / $limit)}]
                set over [expr {$over || $value > $limit}]
            }
        }
        if {$over} {
            set driver [get_pins -of_objects [get_nets $name] -filter "direction == output"]
            puts "$stage: reset net $name FAIL, past the slew or load limit, driven by [get_full_name $driver] ([get_property [get_cells -of_objects $driver] ref_name])"
            lappend ::reset_failing $name
            incr failed
        }
    }
    puts [format "%s: reset tree %d nets, worst slew %.3f ns (limit %.2f), worst load %.0f%% of its limit, %d failing" \
        $stage [dict size $nets] $worst_slew $reset(max_slew) [expr {100 * $worst_load}] $failed]
    return $failed
}

# Release the reset tree's nets that report_reset found over their limits
# to repair, with their drivers
# A line that the rows force round a macro can run longer than its
# repeater spacing (0.54 ns on one placement), and repair buffers it.
proc release_reset_nets {stage} {
    foreach name $::reset_failing {
        set net [[ord::get_db_block] findNet $name]
        $net setDoNotTouch 0
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                [$iterm getInst] setDoNotTouch 0
            }
        }
        puts "$stage: reset net $name released to repair"
    }
}

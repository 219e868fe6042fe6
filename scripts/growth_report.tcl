# Cell area by part

source [file join [file dirname [info script]] .. flow settings.tcl]
set_thread_count 1

read_db $::env(GROWTH_DB)
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

proc area {master} {
    global dbu
    return [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
}

# Name the part that a cell belongs to, from the names that each stage of
# the flow gives its cells, or "netlist" for a cell that synthesis made
proc part_of {name master} {
    set cell [$master getName]
    switch -regexp -- $cell {
        {__tapvpwrvgnd_} {return tap}
        {__fill_} {return fill}
        {__decap_} {return decap}
        {__diode_} {return antenna_diode}
    }
    switch -regexp -- $name {
        {^ant(buf|load)[0-9]+$} {return antenna_buffer}
        {^spare[0-9]+_} {return spare}
        {_delay[0-9]+$} {return clock_delay}
        {^(apb_)?clock_trunk[0-9]+$} {return clock_trunk}
        {^(apb_)?clock_(root|hub)[0-9]+$} {return clock_hub}
        {^(apb_)?clock_branch[0-9]+$} {return clock_branch}
        {^(apb_)?clock_leaf[0-9]+$} {return clock_leaf}
        {_copy[0-9]+$} {return clock_gate_copy}
        {^hold[0-9]+$} {return hold}
        {^port_buffer_} {return port_buffer}
        {^(macro_input|sram_output)_buffer[0-9]*$} {return macro_pin_buffer}
        {^(scan_en_buffer[0-9]+|scan_out[0-9]+_buffer)$} {return scan_buffer}
        {^(load_slew|max_cap|wire)[0-9]+$} {return repair_slew}
        {^(rebuffer|split|clone|gain)[0-9]+$} {return repair_timing}
        {^remap[0-9]+$} {return repair_remap}
    }
    return netlist
}

# Synthesized cells of the scan-swapped design, with their area there and
# before the swap, one line each
if {[info exists ::env(GROWTH_BASELINE)]} {
    set file [open $::env(GROWTH_BASELINE) w]
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock] || [part_of [$inst getName] $master] ne "netlist"} {
            continue
        }
        set before $master
        if {[regexp {^(.*__)s(df.*)$} [$master getName] -> prefix base]} {
            set plain [$db findMaster ${prefix}$base]
            if {$plain ne "NULL"} {
                set before $plain
            }
        }
        puts $file [format "%s %.4f %.4f %d" [$inst getName] [area $master] [area $before] \
            [string match {*__conb_*} [$master getName]]]
    }
    close $file
    puts "growth: baseline of [llength [$block getInsts]] instances written"
}

set baseline {}
set file [open $::env(GROWTH_BASELINE_IN)]
while {[gets $file line] >= 0} {
    lassign [split $line " "] name swapped netlist tie
    dict set baseline $name [list $swapped $netlist $tie]
}
close $file

# Sum each part
set parts {}
proc add {part value} {
    global parts
    dict set parts $part area [expr {([dict exists $parts $part] ? [dict get $parts $part area] : 0.0) + $value}]
    dict set parts $part count [expr {([dict exists $parts $part count] ? [dict get $parts $part count] : 0) + 1}]
}

# Join the nets on either side of each buffer or inverter, and mark the
# joined nets that reach a macro pin
set parent {}
proc find_root {name} {
    global parent
    if {![dict exists $parent $name]} {
        return $name
    }
    while {[dict get $parent $name] ne $name} {
        set name [dict get $parent $name]
    }
    return $name
}
foreach inst [$block getInsts] {
    if {![regexp {__(buf|inv|clkbuf|clkinv|clkinvlp|bufinv|bufbuf|dlygate|clkdlybuf|dlymetal)} [[$inst getMaster] getName]]} {
        continue
    }
    set ends {}
    foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] eq "SIGNAL" && [$iterm getNet] ne "NULL"} {
            lappend ends [[$iterm getNet] getName]
        }
    }
    if {[llength $ends] == 2} {
        foreach end $ends {
            if {![dict exists $parent $end]} {
                dict set parent $end $end
            }
        }
        set first [find_root [lindex $ends 0]]
        set second [find_root [lindex $ends 1]]
        if {$first ne $second} {
            dict set parent $second $first
        }
    }
}
set macro_nets {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$iterm getSigType] eq "SIGNAL" && [$net getSigType] eq "SIGNAL"} {
            dict set macro_nets [find_root [$net getName]] 1
        }
    }
}

set present {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
        continue
    }
    set name [$inst getName]
    set part [part_of $name $master]
    if {$part ne "netlist"} {
        add $part [area $master]

        # Note the repair buffers on the nets of macro pins apart as well
        if {$part in {repair_slew repair_timing} && [$inst getFirstOutput] ne "NULL"
            && [[$inst getFirstOutput] getNet] ne "NULL"
            && [dict exists $macro_nets [find_root [[[$inst getFirstOutput] getNet] getName]]]} {
            add ${part}_macro [area $master]
        }
        continue
    }
    if {![dict exists $baseline $name] && [string match {*__conb_*} [$master getName]]} {
        add tie [area $master]
        continue
    }
    if {![dict exists $baseline $name]} {
        add other [area $master]
        puts "growth: $name ([$master getName]) has no part"
        continue
    }
    dict set present $name 1
    lassign [dict get $baseline $name] swapped netlist tie

    # Count the clock tree's sizing of the synthesized clock gates with the tree
    set resized [expr {[area $master] - $swapped}]
    if {abs($resized) > 1e-6} {
        add [expr {[$inst findITerm GCLK] ne "NULL" ? "clock_gate_resize" : "repair_resize"}] $resized
    }
}

# The whole synthesized netlist and its scan swap, less the cells that
# repair took out
dict for {name figures} $baseline {
    lassign $figures swapped netlist tie
    add [expr {$tie ? "tie" : "logic"}] $netlist
    if {$swapped > $netlist} {
        add scan_swap [expr {$swapped - $netlist}]
    }
    if {![dict exists $present $name]} {
        add repair_removed [expr {-$swapped}]
    }
}

# Cell area by band of the floorplan, by part, and by the unit that each
# added cell serves: the module (first name level) of the cell that drives
# its joined net through buffers and inverters, and the macro that the
# joined net reaches, if any
if {[info exists ::env(GROWTH_BANDS)]} {
    set bands {}
    set file [open $::env(GROWTH_BANDS)]
    while {[gets $file line] >= 0} {
        if {[lindex $line 0] eq "band"} {
            lappend bands [lindex $line 1] [lrange $line 2 5]
        }
    }
    close $file
    if {![llength $bands]} {
        error "growth: $::env(GROWTH_BANDS) gives no band"
    }

    # The origin of each joined net: its driver that is not a buffer or
    # inverter, and the macro pins on it
    proc is_repeater {master} {
        return [regexp {__(buf|inv|clkbuf|clkinv|clkinvlp|bufinv|bufbuf|dlygate|clkdlybuf|dlymetal)} [$master getName]]
    }
    proc unit_of {name} {
        set first [lindex [split $name .] 0]
        return [expr {$first eq $name ? "top" : $first}]
    }
    set origin {}
    set macro_of {}
    set sink_units {}
    foreach net [$block getNets] {
        if {[$net getSigType] ni {SIGNAL CLOCK}} {
            continue
        }
        set root [find_root [$net getName]]
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            set master [$inst getMaster]
            if {[$master isBlock]} {
                dict set macro_of $root [$inst getName]
            } elseif {[$iterm isOutputSignal] && ![is_repeater $master]} {
                dict set origin $root [unit_of [$inst getName]]
            } elseif {![$iterm isOutputSignal] && ![is_repeater $master] && [unit_of [$inst getName]] ne "top"} {
                set unit [unit_of [$inst getName]]
                set count [expr {[dict exists $sink_units $root $unit] ? [dict get $sink_units $root $unit] : 0}]
                dict set sink_units $root $unit [expr {$count + 1}]
            }
        }
        if {![dict exists $origin $root]} {
            foreach bterm [$net getBTerms] {
                if {[$bterm getIoType] eq "INPUT"} {
                    dict set origin $root port
                }
            }
        }
    }
    proc served_by {inst} {
        global origin macro_of sink_units
        set output [$inst getFirstOutput]
        if {$output eq "NULL" || [$output getNet] eq "NULL"} {
            return "none"
        }
        set root [find_root [[$output getNet] getName]]
        set key [expr {[dict exists $origin $root] ? [dict get $origin $root] : "unknown"}]
        # The unit that most of the named loads belong to, as for the
        # registers behind a clock gate copy
        if {[dict exists $sink_units $root]} {
            set most 0
            dict for {unit count} [dict get $sink_units $root] {
                if {$count > $most} {
                    set most $count
                    set key $unit
                }
            }
        }
        if {[dict exists $macro_of $root]} {
            append key ">" [dict get $macro_of $root]
        }
        return $key
    }

    set by_band {}
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock] || ![$inst isPlaced]} {
            continue
        }
        set box [$inst getBBox]
        set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
        set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
        set where other
        foreach {name band} $bands {
            lassign $band b0 c0 b1 c1
            if {$x >= $b0 && $x < $b1 && $y >= $c0 && $y < $c1} {
                set where $name
                break
            }
        }
        set name [$inst getName]
        set part [part_of $name $master]
        if {$part eq "netlist"} {
            set part [expr {[dict exists $baseline $name] ? "logic" : "tie"}]
            if {$part eq "logic" && abs([area $master] - [lindex [dict get $baseline $name] 0]) > 1e-6} {
                set part resized
            }
        }
        if {$part in {tap fill decap}} {
            continue
        }
        if {$part in {logic tie resized}} {
            set served [unit_of $name]
        } elseif {$part in {clock_trunk clock_hub clock_branch clock_leaf clock_delay}} {
            set served clock_tree
        } else {
            set served [served_by $inst]
        }
        set key [list $where $part $served]
        dict set by_band $key [expr {([dict exists $by_band $key] ? [dict get $by_band $key] : 0.0) + [area $master]}]
    }
    set file [open $::env(GROWTH_BAND_REPORT) w]

    # Free area of each band: its box less the macros in it
    foreach {name band} $bands {
        lassign $band b0 c0 b1 c1
        set free [expr {($b1 - $b0) * ($c1 - $c0)}]
        foreach inst [$block getInsts] {
            if {![[$inst getMaster] isBlock]} {
                continue
            }
            set box [$inst getBBox]
            set w [expr {min($b1, [$box xMax] / double($dbu)) - max($b0, [$box xMin] / double($dbu))}]
            set h [expr {min($c1, [$box yMax] / double($dbu)) - max($c0, [$box yMin] / double($dbu))}]
            if {$w > 0 && $h > 0} {
                set free [expr {$free - $w * $h}]
            }
        }
        puts $file [format "%s free - %.3f" $name $free]
    }
    dict for {key value} $by_band {
        puts $file [format "%s %s %s %.3f" {*}$key $value]
    }
    close $file
}

set report [open $::env(GROWTH_REPORT) w]
dict for {part figures} $parts {
    puts $report [format "%s %.3f %d" $part [dict get $figures area] [dict get $figures count]]
}
close $report
puts "growth: [dict size $parts] parts of $::env(GROWTH_DB)"

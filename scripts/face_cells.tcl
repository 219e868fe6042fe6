# Cells that belong beside each macro face

source [file join [file dirname [info script]] .. flow settings.tcl]
source [file join [file dirname [info script]] .. flow macros.tcl]
set_thread_count 1

read_db $::env(FACE_DB)
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set report [open $::env(FACE_REPORT) w]

proc um {value} {
    global dbu
    return [expr {double($value) / $dbu}]
}

proc say {line} {
    global report
    puts $line
    puts $report $line
}

# Area of a cell as the scan twin that replaces a flop
proc swapped_area {master} {
    global db dbu
    if {[regexp {^(.*__)(e?df.*)$} [$master getName] -> prefix base]} {
        set twin [$db findMaster ${prefix}s$base]
        if {$twin ne "NULL"} {
            set master $twin
        }
    }
    return [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
}

proc is_register {master} {
    return [regexp {__(s?e?df|dlx|dlr|s?dlclkp)} [$master getName]]
}

# Read the bands that the floorplan drew
set bands {}
set file [open $::env(FACE_FLOORPLAN)]
foreach line [split [read $file] \n] {
    if {[lindex $line 0] eq "band"} {
        dict set bands [lindex $line 1] [lrange $line 2 5]
    }
}
close $file

# Band beside a point, or the gaps and side margins outside every band
proc band_at {x y} {
    global bands
    dict for {name box} $bands {
        lassign $box x0 y0 x1 y1
        if {$x >= $x0 && $x < $x1 && $y >= $y0 && $y < $y1} {
            return $name
        }
    }
    return columns
}

# Band of each macro pin, beside the face that it lies on
proc pin_band {iterm} {
    set box [$iterm getBBox]
    set x [um [expr {([$box xMin] + [$box xMax]) / 2}]]
    set y [um [expr {([$box yMin] + [$box yMax]) / 2}]]
    set outline [[$iterm getInst] getBBox]
    set x0 [um [$outline xMin]]
    set y0 [um [$outline yMin]]
    set x1 [um [$outline xMax]]
    set y1 [um [$outline yMax]]
    set face [lindex [lsort -real -stride 2 -index 1 [list west [expr {$x - $x0}] east [expr {$x1 - $x}] \
        south [expr {$y - $y0}] north [expr {$y1 - $y}]]] 0]
    # Step out of the face until a band is met, since the tiers' edges lie
    # on the gcell grid and the bands' on the rows
    foreach step {2 4 6 8 10 12} {
        switch $face {
            west {set where [band_at [expr {$x0 - $step}] $y]}
            east {set where [band_at [expr {$x1 + $step}] $y]}
            south {set where [band_at $x [expr {$y0 - $step}]]}
            north {set where [band_at $x [expr {$y1 + $step}]]}
        }
        if {$where ne "columns"} {
            return $where
        }
    }
    return columns
}

# Band of each port, from its pin on the die edge
proc port_band {bterm} {
    set box [$bterm getBBox]
    set x [um [expr {([$box xMin] + [$box xMax]) / 2}]]
    set y [um [expr {([$box yMin] + [$box yMax]) / 2}]]
    return [band_at $x $y]
}

# Sort the cells into logic and registers
set logic {}
set registers {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [regexp {__(tapvpwrvgnd|fill|decap|diode)_} [$master getName]]} {
        continue
    }
    if {[is_register $master]} {
        lappend registers $inst
    } else {
        lappend logic $inst
    }
}

# Sources of a net through logic: the bands of the macro output pins and
# input ports that drive it, and "register" for a register
set sources {}
proc source_bands {net} {
    global sources
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
        return {}
    }
    set name [$net getName]
    if {[dict exists $sources $name]} {
        return [dict get $sources $name]
    }
    dict set sources $name {}
    set found {}
    foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "INPUT"} {
            lappend found [port_band $bterm]
        }
    }
    foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} {
            continue
        }
        set inst [$iterm getInst]
        set master [$inst getMaster]
        if {[$master isBlock]} {
            lappend found [pin_band $iterm]
        } elseif {[is_register $master]} {
            lappend found register
        } else {
            foreach input [$inst getITerms] {
                if {[$input isInputSignal]} {
                    lappend found {*}[source_bands [$input getNet]]
                }
            }
        }
    }
    set found [lsort -unique $found]
    dict set sources $name $found
    return $found
}

# Sinks of a net through logic: the bands of the macro input pins and
# output ports that it reaches, and "register" for a register, or with
# register bands known, that register's band
set sinks {}
proc sink_bands {net} {
    global sinks register_band
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
        return {}
    }
    set name [$net getName]
    if {[dict exists $sinks $name]} {
        return [dict get $sinks $name]
    }
    dict set sinks $name {}
    set found {}
    foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "OUTPUT"} {
            lappend found [port_band $bterm]
        }
    }
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
            continue
        }
        set inst [$iterm getInst]
        set master [$inst getMaster]
        if {[$master isBlock]} {
            lappend found [pin_band $iterm]
        } elseif {[is_register $master]} {
            if {[info exists register_band]} {
                lappend found [dict get $register_band [$inst getName]]
            } else {
                lappend found register
            }
        } else {
            foreach output [$inst getITerms] {
                if {[$output isOutputSignal]} {
                    lappend found {*}[sink_bands [$output getNet]]
                }
            }
        }
    }
    set found [lsort -unique $found]
    dict set sinks $name $found
    return $found
}

proc pins_named {inst names} {
    set pins {}
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getName] in $names} {
            lappend pins $iterm
        }
    }
    return $pins
}

# Band of each register
# A register that drives only the input pins of one band's faces, or the
# ports on its edge, belongs there. So does one whose data comes from the
# output pins of one band's faces and from registers alone.
set band_of {}
foreach inst $registers {
    set out {}
    foreach iterm [pins_named $inst {Q Q_N GCLK}] {
        lappend out {*}[sink_bands [$iterm getNet]]
    }
    set in {}
    foreach iterm [pins_named $inst {D DE GATE}] {
        lappend in {*}[source_bands [$iterm getNet]]
    }
    set out [lsort -unique $out]
    set in [lsearch -all -inline -not -exact [lsort -unique $in] register]
    if {[llength $out] == 1 && $out ne "register" && $out ne "slot"} {
        set where $out
    } elseif {[llength $in] == 1 && $in ne "slot"} {
        set where $in
    } else {
        set where slot
    }
    dict set band_of [$inst getName] $where
}
set sinks {}
set register_band $band_of

# Sum each band's registers and the logic that feeds only them
set area {}
set count {}
foreach name [concat [dict keys $bands] columns] {
    dict set area $name 0.0
    dict set count $name 0
}
foreach inst $registers {
    set where [dict get $band_of [$inst getName]]
    dict set area $where [expr {[dict get $area $where] + [swapped_area [$inst getMaster]]}]
    dict incr count $where
}
foreach inst $logic {
    set found {}
    foreach output [$inst getITerms] {
        if {[$output isOutputSignal]} {
            lappend found {*}[sink_bands [$output getNet]]
        }
    }
    set found [lsort -unique $found]
    set where [expr {[llength $found] == 1 ? [lindex $found 0] : "slot"}]
    dict set area $where [expr {[dict get $area $where] + [swapped_area [$inst getMaster]]}]
    dict incr count $where
}

say "face cells: cells that feed or take only the macro faces and pin edges beside each band, as after the scan swap"
say [format "%-14s %8s %12s %18s" band cells "area (um2)" "band area (um2)"]
set total 0.0
foreach name [concat [dict keys $bands] columns] {
    set band_area ""
    if {[dict exists $bands $name]} {
        lassign [dict get $bands $name] x0 y0 x1 y1
        set band_area [format "%.0f" [expr {($x1 - $x0) * ($y1 - $y0)}]]
    }
    say [format "%-14s %8d %12.0f %18s" $name [dict get $count $name] [dict get $area $name] $band_area]
    set total [expr {$total + [dict get $area $name]}]
}
say [format "%-14s %8d %12.0f" all [tcl::mathop::+ {*}[dict values $count]] $total]
close $report

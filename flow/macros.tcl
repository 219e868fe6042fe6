# Macro roles and lookups

# Instance names end in u_macro under their wrapper, joined by '.' or '/'
set macro_roles {
    bank0    u_bank0
    bank1    u_bank1
    bank2    u_bank2
    bank3    u_bank3
    ibuf     u_ibuf
    obuf     u_obuf
    ucode_hi u_ucode_hi
    ucode_lo u_ucode_lo
}

set orientation {N R0 S R180 FN MY FS MX}

proc macro_instance {role} {
    global macro_roles
    set pattern "(^|\[./\])[dict get $macro_roles $role]\[./\]"
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] isBlock] && [regexp $pattern [$inst getName]]} {
            lappend found $inst
        }
    }
    if {[llength $found] != 1} {
        error "macro role $role matches [llength $found] instances"
    }
    return [lindex $found 0]
}

# Split a length in the given proportions
proc share {length weights} {
    set total [tcl::mathop::+ {*}$weights]
    set parts {}
    foreach weight $weights {
        lappend parts [expr {$length * $weight / double($total)}]
    }
    return $parts
}

# Distance from the signal pin of a macro that lies farthest from any
# placement row to its nearest row, with that pin's name
proc farthest_pin {inst} {
    set block [ord::get_db_block]
    set boxes {}
    foreach row [$block getRows] {
        set r [$row getBBox]
        lappend boxes [list [$r xMin] [$r yMin] [$r xMax] [$r yMax]]
    }
    set farthest 0
    set name ""
    foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] in {POWER GROUND}} {
            continue
        }
        set pin [$iterm getBBox]
        set x [expr {([$pin xMin] + [$pin xMax]) / 2}]
        set y [expr {([$pin yMin] + [$pin yMax]) / 2}]
        set nearest -1
        foreach box $boxes {
            lassign $box x0 y0 x1 y1
            set distance [expr {max($x0 - $x, 0, $x - $x1) + max($y0 - $y, 0, $y - $y1)}]
            if {$nearest < 0 || $distance < $nearest} {
                set nearest $distance
            }
        }
        if {$nearest > $farthest} {
            set farthest $nearest
            set name [[$iterm getMTerm] getName]
        }
    }
    return [list [expr {double($farthest) / [$block getDbUnitsPerMicron]}] $name]
}

# Left edges of the met4 strap pairs in um, and how many of them lie beside
# macros: a pair hard against each vertical macro edge, and the free
# columns between them filled at the strap pitch. Each box is a macro
# outline in um.
proc strap_pairs {width height boxes} {
    global pdn
    set pair_width [expr {2 * $pdn(strap_width) + $pdn(strap_spacing)}]
    set pairs {}
    foreach box $boxes {
        lassign $box left bottom right top
        lappend pairs [format %.2f [expr {$left - $pdn(macro_clearance) - $pair_width}]]
        lappend pairs [format %.2f [expr {$right + $pdn(macro_clearance)}]]
    }
    set pairs [lsort -real -unique $pairs]
    set edge_count [llength $pairs]

    set bounds [concat [list [expr {-$pair_width}]] $pairs [list $width]]
    for {set i 0} {$i < [llength $bounds] - 1} {incr i} {
        set start [expr {[lindex $bounds $i] + $pair_width}]
        set end [lindex $bounds $i+1]
        set free [expr {$end - $start}]
        if {$free < $pair_width + 2 * $pdn(strap_spacing)} {
            continue
        }

        # Skip a column that macros cover for most of the height
        set middle [expr {($start + $end) / 2}]
        set covered 0.0
        foreach box $boxes {
            lassign $box left bottom right top
            if {$middle > $left && $middle < $right} {
                set covered [expr {$covered + $top - $bottom}]
            }
        }
        if {$covered > 0.75 * $height} {
            continue
        }

        set count [expr {max(1, int(ceil($free / $pdn(strap_pitch))))}]
        set step [expr {$free / $count}]
        for {set k 0} {$k < $count} {incr k} {
            lappend pairs [format %.2f [expr {$start + ($k + 0.5) * $step - $pair_width / 2}]]
        }
    }
    return [list [lsort -real $pairs] $edge_count]
}

# Pins of the pin file by port, each its layer and box in um
proc read_pin_file {path} {
    set boxes {}
    set handle [open $path]
    set lines [split [read $handle] \n]
    close $handle
    foreach line $lines {
        if {[string trim $line] eq "" || [string match #* $line]} {
            continue
        }
        if {[llength $line] != 6} {
            error "pin file: $path has a line of [llength $line] fields, not 6: $line"
        }
        set name [lindex $line 0]
        if {[dict exists $boxes $name]} {
            error "pin file: $path gives $name twice"
        }
        dict set boxes $name [lrange $line 1 end]
    }
    return $boxes
}

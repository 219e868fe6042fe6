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

# Faces of a placed macro that carry signal pins
proc pin_faces {inst} {
    set box [$inst getBBox]
    set faces {}
    foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] in {POWER GROUND}} {
            continue
        }
        set pin [$iterm getBBox]
        set x [expr {([$pin xMin] + [$pin xMax]) / 2}]
        set y [expr {([$pin yMin] + [$pin yMax]) / 2}]
        set gaps [list \
            west  [expr {$x - [$box xMin]}] \
            east  [expr {[$box xMax] - $x}] \
            south [expr {$y - [$box yMin]}] \
            north [expr {[$box yMax] - $y}]]
        set face [lindex [lsort -stride 2 -index 1 -real $gaps] 0]
        if {$face ni $faces} {
            lappend faces $face
        }
    }
    return $faces
}

# Whether a placement row lies within a halo and one row of a face
proc row_beside {inst face} {
    global floorplan
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set box [$inst getBBox]
    set reach [expr {round((max($floorplan(halo_x), $floorplan(halo_y)) + 3.0) * $dbu)}]
    foreach row [$block getRows] {
        set r [$row getBBox]
        switch $face {
            north {set hit [expr {[$r yMin] >= [$box yMax] && [$r yMin] <= [$box yMax] + $reach}]}
            south {set hit [expr {[$r yMax] <= [$box yMin] && [$r yMax] >= [$box yMin] - $reach}]}
            east  {set hit [expr {[$r xMin] >= [$box xMax] && [$r xMin] <= [$box xMax] + $reach}]}
            west  {set hit [expr {[$r xMax] <= [$box xMin] && [$r xMax] >= [$box xMin] - $reach}]}
        }
        if {$face in {north south}} {
            set overlap [expr {[$r xMax] > [$box xMin] && [$r xMin] < [$box xMax]}]
        } else {
            set overlap [expr {[$r yMax] > [$box yMin] && [$r yMin] < [$box yMax]}]
        }
        if {$hit && $overlap} {
            return 1
        }
    }
    return 0
}

# Drivers of the macros' inputs
#
# An SRAM input pin carries only the 0.06 um2 of gate area that the
# run-time LEF gives it, so a long wire into it meets the antenna rule only
# with the driver's diffusion credited, and the router's check and
# sign-off's check credit that diffusion differently at macro pins (run r14,
# runs/antenna_macro_pins.rst). No macro input is therefore left at the end
# of a long wire: where the driver stands farther from the pin than
# route(macro_input_reach), a buffer or inverter that drives the pin alone
# moves to the pin, and any other driver gets a buffer there, so that the
# long wire ends on a standard cell's gate, which both checks treat alike.
# Every net into a macro input is then left as it is by later repair, so
# that no repair buffer lands far from a macro pin again.

# Centre of a box in microns
proc box_centre {box} {
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
}

# The signal input pins of every macro, with their nets, leaving out clocks
proc macro_input_pins {} {
    set pins {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {![[$inst getMaster] isBlock]} {
            continue
        }
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || ![$iterm isInputSignal] || [$net getSigType] ne "SIGNAL"} {
                continue
            }
            if {[$iterm getSigType] eq "CLOCK"} {
                continue
            }
            lappend pins $iterm
        }
    }
    return $pins
}

# Distance in microns from a macro input's driver to the pin, along x and y,
# or -1 where an input port drives it
proc macro_input_distance {iterm} {
    set net [$iterm getNet]
    lassign [box_centre [$iterm getBBox]] x y
    foreach other [$net getITerms] {
        if {[$other isOutputSignal]} {
            lassign [box_centre [$other getBBox]] u v
            return [expr {abs($x - $u) + abs($y - $v)}]
        }
    }
    return -1
}

# A driver that can stand at the pin instead: a buffer or inverter whose
# only load is that pin
proc movable_driver {iterm} {
    set net [$iterm getNet]
    if {[llength [$net getITerms]] != 2 || [llength [$net getBTerms]]} {
        return NULL
    }
    foreach other [$net getITerms] {
        if {[$other isOutputSignal]} {
            set inst [$other getInst]
            if {[regexp {__(buf|inv|clkbuf|clkinv)_[0-9]+$} [[$inst getMaster] getName]]
                && [$inst getPlacementStatus] eq "PLACED" && ![$inst isDoNotTouch]} {
                return $inst
            }
        }
    }
    return NULL
}

# Bring each macro input's driver that stands beyond reach to the pin, just
# outside the macro's edge: a buffer or inverter that drives the pin alone
# moves there, so that the wire before it becomes its input and the path
# keeps its stages; any other driver gets a new buffer there. Every net into
# a macro input and each new buffer are then left alone. Returns the number
# of pins whose driver was moved or added.
proc buffer_macro_inputs {label} {
    global route
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set buffered 0
    set moved 0
    set pins [macro_input_pins]
    foreach iterm $pins {
        set distance [macro_input_distance $iterm]
        if {$distance < $route(macro_input_reach)} {
            continue
        }
        # Step out of the macro across the edge that the pin lies on
        set inst [$iterm getInst]
        set macro [$inst getBBox]
        set pin [$iterm getBBox]
        lassign [box_centre $pin] x y
        set step $route(macro_input_step)
        set edges [list \
            [expr {[$pin yMin] - [$macro yMin]}] [list $x [expr {[$macro yMin] / double($dbu) - $step}]] \
            [expr {[$macro yMax] - [$pin yMax]}] [list $x [expr {[$macro yMax] / double($dbu) + $step}]] \
            [expr {[$pin xMin] - [$macro xMin]}] [list [expr {[$macro xMin] / double($dbu) - $step}] $y] \
            [expr {[$macro xMax] - [$pin xMax]}] [list [expr {[$macro xMax] / double($dbu) + $step}] $y]]
        set nearest {}
        foreach {gap location} $edges {
            if {$nearest eq "" || $gap < [lindex $nearest 0]} {
                set nearest [list $gap $location]
            }
        }
        set driver [movable_driver $iterm]
        if {$driver ne "NULL"} {
            set master [$driver getMaster]
            lassign [lindex $nearest 1] x y
            $driver setLocation [expr {round($x * $dbu) - [$master getWidth] / 2}] [expr {round($y * $dbu) - [$master getHeight] / 2}]
            incr moved
            continue
        }
        set name "[$inst getName]/[[$iterm getMTerm] getName]"
        set buffer [insert_buffer -buffer_cell $route(macro_input_buffer) -load_pins [get_pins $name] \
            -location [lindex $nearest 1] -buffer_name macro_input_buffer -net_name macro_input_net]
        set_dont_touch $buffer
        incr buffered
    }
    foreach iterm [macro_input_pins] {
        set_dont_touch [get_nets [[$iterm getNet] getName]]
    }
    puts "$label: [llength $pins] macro inputs; driver $route(macro_input_reach) um or more from the pin: $moved drivers moved to the pin, $buffered pins buffered"
    return [expr {$moved + $buffered}]
}

# The farthest driver of a macro input, for the stage's log
proc report_macro_input_reach {label} {
    set worst 0.0
    set name none
    set pins [macro_input_pins]
    foreach iterm $pins {
        set distance [macro_input_distance $iterm]
        if {$distance > $worst} {
            set worst $distance
            set name "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
        }
    }
    puts [format "%s: %d macro inputs, farthest driver %.1f um from its pin (%s)" $label [llength $pins] $worst $name]
    return $worst
}

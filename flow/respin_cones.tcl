# The metal-only respin's cones in the base design
#
# The respin rewires spare cells into three places of the base, and a
# metal-only change cannot resize a cell there, so the slack that the
# respin spends must stay in the base (design review H2): lane 2's
# product exponent bits into the adder tree's first level, the register
# of the diffuse condition with the logic before it, and the cone of
# color_over_one. Area recovery leaves the cells of these cones as they
# are, and each stage reports their worst setup slack.

source [file join [file dirname [info script]] respin_settings.tcl]

# Output pins of lane 2's product exponent bits that the respin gates
proc respin_product_pins {} {
    global respin
    set pins {}
    foreach bits [concat {*}$respin(exponent_gates)] {
        foreach {bit kind} $bits {
            lappend pins {*}[get_pins -of_objects [get_nets [format $respin(product) $bit]] -filter "direction == output"]
        }
    }
    return $pins
}

# The driver pin of a kept respin point
proc respin_point_driver {name} {
    set pins [get_pins -of_objects [get_nets $name] -filter "direction == output"]
    if {[llength $pins] != 1} {
        error "respin cones: net $name has [llength $pins] drivers"
    }
    return [lindex $pins 0]
}

# Data input pins of the cell that drives a respin point
proc respin_point_inputs {name} {
    set cell [get_cells -of_objects [respin_point_driver $name]]
    return [get_pins -of_objects $cell -filter "direction == input"]
}

# Output pins that drive the inputs of a respin point's driver. Nothing
# reads color_over_one in the base, so no path passes its driver, and the
# cone's slack is that of the paths through the nets into it.
proc respin_point_sources {name} {
    set pins {}
    foreach input [respin_point_inputs $name] {
        lappend pins {*}[get_pins -of_objects [get_nets -of_objects $input] -filter "direction == output"]
    }
    return $pins
}

# Cells of the three cones: the product registers and the logic from them
# to the next registers, and the logic before each point with its driver
proc respin_cone_cells {} {
    global respin
    set product [respin_product_pins]
    set cells [get_cells -of_objects $product]
    lappend cells {*}[get_fanout -from $product -only_cells]
    foreach point [list $respin(diffuse) $respin(saturation)] {
        set inputs [respin_point_inputs $point]
        lappend cells [get_cells -of_objects [respin_point_driver $point]]
        lappend cells {*}[get_fanin -to $inputs -only_cells]
    }
    set names {}
    set unique {}
    foreach cell $cells {
        set name [get_full_name $cell]
        # The top instance, with an empty name, stands for ports
        if {$name eq "" || [dict exists $names $name]} {
            continue
        }
        dict set names $name 1
        lappend unique $cell
    }
    if {[llength $unique] < 10} {
        error "respin cones: only [llength $unique] cells found"
    }
    return $unique
}

# Worst setup slack at the slow corner through each cone: lane 2's product
# bits, the diffuse register's inputs, and the nets into color_over_one
proc report_respin_cones {stage {scene {}}} {
    global respin
    set scenes {}
    if {$scene ne ""} {
        set scenes [list -scenes $scene]
    }
    foreach {label pins} [list \
        "lane 2 exponent" [respin_product_pins] \
        "diffuse condition" [respin_point_inputs $respin(diffuse)] \
        "color_over_one" [respin_point_sources $respin(saturation)]] {
        set paths [find_timing_paths {*}$scenes -through $pins -path_delay max]
        if {![llength $paths]} {
            error "respin cones: no path through $label"
        }
        puts [format "%s: respin cone %-18s setup slack %7.3f ns" $stage $label [get_property [lindex $paths 0] slack]]
    }
}

# Centre of a list of odb instances, in database units
proc respin_centre {insts} {
    set x 0
    set y 0
    foreach inst $insts {
        lassign [$inst getLocation] ix iy
        incr x $ix
        incr y $iy
    }
    return [list [expr {$x / [llength $insts]}] [expr {$y / [llength $insts]}]]
}

# The odb instance of a timing cell
proc respin_inst {cell} {
    set inst [[ord::get_db_block] findInst [get_full_name $cell]]
    if {$inst eq "NULL"} {
        error "respin cones: no instance [get_full_name $cell]"
    }
    return $inst
}

# Place the registers that the respin joins to far logic beside that logic
# At 10.0 ns the respin's inverter chains from color_over_one to the status
# snapshot register, and from the diffuse register to the copies beside
# lane 2's products, no longer fit in a cycle, and a metal-only change
# cannot move or resize a cell. So the base puts the snapshot bit beside
# color_over_one's driver and the diffuse registers beside lane 2's
# exponent product registers, where the spare groups that the respin takes
# are then near both ends. Legalization follows.
proc place_respin_registers {stage} {
    global respin
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]

    set driver [respin_inst [get_cells -of_objects [respin_point_driver $respin(saturation)]]]
    set status [respin_inst [get_cells -of_objects [get_pins -of_objects [get_nets $respin(status_bit)] -filter "direction == output"]]]
    set products {}
    foreach pin [respin_product_pins] {
        lappend products [respin_inst [get_cells -of_objects $pin]]
    }
    set diffuse {}
    foreach cell [all_registers -cells] {
        if {[string match $respin(diffuse_registers) [get_full_name $cell]]} {
            lappend diffuse [respin_inst $cell]
        }
    }
    if {![llength $diffuse]} {
        error "respin cones: no register matches $respin(diffuse_registers)"
    }

    foreach {insts target} [list [list $status] [respin_centre [list $driver]] \
                                 $diffuse [respin_centre $products]] {
        lassign $target tx ty
        set offset 0
        foreach inst $insts {
            lassign [$inst getLocation] x y
            set x1 [expr {$tx + $offset}]
            $inst setLocation $x1 $ty
            puts [format "%s: %s placed beside its respin logic, moved %.0f um" $stage [$inst getName] \
                [expr {(abs($x1 - $x) + abs($ty - $y)) / double($dbu)}]]
            incr offset [expr {round($respin(register_gap) * $dbu)}]
        }
    }
}

# Core reset tree

# Sourced by the clock tree stage once the clock tree stands, and built
# with its procs (place_cell, clusters, middle, drive, output_of, pin_xy).

proc buffer_cell {master} {
    return [regexp {__((clk)?(buf|inv)|bufinv|bufbuf|dlygate|dlymetal|clkdlybuf)} [$master getName]]
}

proc inverting_cell {master} {
    return [regexp {__(clk)?inv_|__bufinv_|__mux2i_} [$master getName]]
}

# Take a net's loads off it and off the buffers and inverters behind it,
# delete those, and return the loads as items with their polarity
proc clear_buffers {net} {
    global block
    set loads {}
    set removed 0
    set queue [list [list $net 0]]
    while {[llength $queue]} {
        set queue [lassign $queue item]
        lassign $item current inverted
        foreach iterm [$current getITerms] {
            if {[$iterm isOutputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            if {[buffer_cell [$inst getMaster]]} {
                set output [[output_of $inst] getNet]
                lappend queue [list $output [expr {$inverted ^ [inverting_cell [$inst getMaster]]}]]
                $iterm disconnect
                continue
            }
            lappend loads [list $iterm {*}[pin_xy $iterm] [list "[$inst getName]/[[$iterm getMTerm] getName]"] $inverted]
            $iterm disconnect
        }
        if {$current ne $net} {
            set source [[lindex [$current getITerms] 0] getInst]
            $source setDoNotTouch 0
            odb::dbInst_destroy $source
            odb::dbNet_destroy $current
            incr removed
        }
    }
    return [list $loads $removed]
}

# Rows as boxes in um, to keep new cells off the macros
set reset_rows {}
foreach row [$block getRows] {
    set box [$row getBBox]
    lappend reset_rows [lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {microns $value}]
}

# Move a point to the nearest point of a row, a few sites inside its ends
proc placeable {x y} {
    global reset_rows
    set best {}
    foreach row $reset_rows {
        lassign $row x0 y0 x1 y1
        set px [expr {min(max($x, $x0 + 5.0), $x1 - 5.0)}]
        set py [expr {($y0 + $y1) / 2}]
        set gap [expr {abs($px - $x) + abs($py - $y)}]
        if {$best eq "" || $gap < [lindex $best 0]} {
            set best [list $gap $px $py]
        }
    }
    return [lrange $best 1 2]
}

# Read the bands and free columns from the floorplan
# The north tier's columns run through every tier.
set reset_columns {}
set reset_areas {}
set file [open $::env(LAYOUT_DIR)/reports/floorplan.txt]
foreach line [split [read $file] \n] {
    switch [lindex $line 0] {
        band {lappend reset_areas [lrange $line 1 5]}
        column {
            lappend reset_areas [list "[lindex $line 1] [lindex $line 2]" {*}[lrange $line 2 5]]
            if {[lindex $line 1] eq "north"} {
                lappend reset_columns [expr {([lindex $line 2] + [lindex $line 4]) / 2}]
            }
        }
    }
}
close $file

# Name the band or column that holds a point
proc area_of {x y} {
    global reset_areas
    foreach area $reset_areas {
        lassign $area name x0 y0 x1 y1
        if {$x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1} {
            return $name
        }
    }
    return other
}

# Lay a path from one point to another across the tiers in a free column
# The leg from the column to the far point is weighted, because it can
# cross a macro where the first leg runs along a margin: a hub line through
# the slot's column ran 760 um across obuf and broke the slew limit.
proc column_path {x0 y0 x1 y1} {
    global reset_columns reset
    set best {}
    foreach column $reset_columns {
        set length [expr {abs($column - $x0) + $reset(far_leg_weight) * abs($x1 - $column)}]
        if {$best eq "" || $length < [lindex $best 0]} {
            set best [list $length $column]
        }
    }
    set column [lindex $best 1]
    return [list $x0 $y0 $column $y0 $column $y1 $x1 $y1]
}

# Carry a net along a path with a repeater at its start and then about
# every spacing, and return the net at the far end
proc repeat_along {net path prefix} {
    global block reset
    set length 0.0
    foreach {x0 y0} [lrange $path 0 end-2] {x1 y1} [lrange $path 2 end] {
        if {$x1 ne ""} {
            set length [expr {$length + abs($x1 - $x0) + abs($y1 - $y0)}]
        }
    }
    if {$length <= $reset(direct_reach)} {
        return $net
    }
    set segments [expr {max(1, int(ceil($length / $reset(repeater_spacing))))}]
    for {set k 0} {$k < $segments} {incr k} {
        set distance [expr {$k == 0 ? 5.0 : $k * $length / $segments}]
        set name "${prefix}_repeater[incr ::cells(${prefix}_repeater)]"
        set repeater [place_cell $reset(repeater) $name [placeable {*}[along $path $distance]]]
        [$repeater findITerm A] connect $net
        set net [odb::dbNet_create $block ${name}_net]
        [output_of $repeater] connect $net
    }
    return $net
}

# Find the bypass mux behind the core synchronizer's last stage
set bypass NULL
set nets {}
foreach inst [$block getInsts] {
    if {[string match $reset(sync_stage) [$inst getName]] && [$inst findITerm Q] ne "NULL"} {
        lappend nets [[$inst findITerm Q] getNet]
    }
}
while {[llength $nets] && $bypass eq "NULL"} {
    set nets [lassign $nets net]
    foreach iterm [$net getITerms] {
        set load [$iterm getInst]
        if {[$iterm isOutputSignal]} {
            continue
        }
        if {[regexp {__mux2i?_} [[$load getMaster] getName]]} {
            set bypass $load
        } elseif {[buffer_cell [$load getMaster]]} {
            lappend nets [[output_of $load] getNet]
        }
    }
}
if {$bypass eq "NULL"} {
    error "reset tree: no bypass mux behind $reset(sync_stage)"
}
if {[inverting_cell [$bypass getMaster]]} {
    $bypass swapMaster [$db findMaster $reset(bypass_cell)]
}
set root_net [[output_of $bypass] getNet]
lassign [pin_xy [output_of $bypass]] root_x root_y
puts [format "reset tree: bypass mux %s at %.0f %.0f" [$bypass getName] $root_x $root_y]

# Clear the repair buffers from rst_n to the mux and the synchronizer
set pin_net [[$block findBTerm $reset(port)] getNet]
lassign [clear_buffers $pin_net] leg_loads removed
foreach item $leg_loads {
    if {[lindex $item 4]} {
        error "reset tree: [lindex $item 3] takes $reset(port) inverted"
    }
}
puts "reset tree: $removed buffers removed between $reset(port) and [llength $leg_loads] pins"

# Lay a trunk from the pin to the loads by the nearest free column
set pin_box [[lindex [[$block findBTerm $reset(port)] getBPins] 0] getBBox]
set pin_x [microns [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]]
set pin_y [microns [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]]
lassign [middle $leg_loads] leg_x leg_y
set leg_end [repeat_along $pin_net [column_path $pin_x $pin_y $leg_x $leg_y] reset_pin]
foreach item $leg_loads {
    [lindex $item 0] connect $leg_end
}
puts [format "reset tree: %s trunk of %d repeaters to %.0f %.0f" $reset(port) $::cells(reset_pin_repeater) $leg_x $leg_y]

# Clear the repair buffers behind the mux
# A load that takes the mux's own polarity goes back on its output, and
# every other load is a reset or set pin of the tree.
lassign [clear_buffers $root_net] loads removed
set mux_polarity [inverting_cell [$bypass getMaster]]
set sinks {}
set direct 0
foreach item $loads {
    if {[lindex $item 4] == $mux_polarity} {
        lappend sinks [lrange $item 0 3]
    } else {
        set direct_items [lappend direct_items $item]
        incr direct
    }
}

# Carry each load of the mux's own polarity on a line of its own
# The APB's copy of the core reset can stand across the die from the mux,
# and on the mux's output it left 0.54 ns of slew there.
foreach item [expr {[info exists direct_items] ? $direct_items : {}}] {
    lassign $item iterm item_x item_y
    $iterm connect [repeat_along $root_net [column_path $root_x $root_y $item_x $item_y] reset_direct]
}
set pins 0
foreach item $sinks {
    if {[[[lindex $item 0] getMTerm] getName] in {RESET_B SET_B}} {
        incr pins
    }
}
puts "reset tree: $removed buffers removed behind the mux, [llength $sinks] sinks ($pins reset and set pins), $direct loads of its own polarity"

# Drive clusters of sinks from leaf buffers, leaves from branch buffers and
# branches from hub buffers, each at the middle of what it drives
# Leaves and branches keep to one band or column, since their nets
# otherwise cross the macros
proc drive_placed {items limit span master prefix {by_area 0}} {
    set groups [dict create]
    foreach item $items {
        dict lappend groups [expr {$by_area ? [area_of {*}[lrange $item 1 2]] : "all"}] $item
    }
    set inputs {}
    dict for {area group} $groups {
        foreach cluster [clusters $group $limit $span] {
            lappend inputs [drive $cluster $master "${prefix}[incr ::cells($prefix)]" [placeable {*}[middle $cluster]]]
        }
    }
    return $inputs
}
set leaves [drive_placed $sinks $reset(leaf_sinks) $reset(leaf_span) $reset(leaf_cell) reset_leaf 1]
set branches [drive_placed $leaves $reset(branch_loads) $reset(branch_span) $reset(branch_cell) reset_branch 1]
set hubs [drive_placed $branches $reset(hub_branches) $reset(hub_span) $reset(hub_cell) reset_hub]

# Feed each item from a net at a place by a line of repeaters of its own
proc feed {net x y items} {
    foreach item $items {
        lassign $item input item_x item_y
        $input connect [repeat_along $net [column_path $x $y $item_x $item_y] reset_line]
    }
}

# Feed groups of hubs from taps, and the taps from the root
# The root then drives a few lines, where feeding every hub from it gave
# 0.76 ns of slew on the root net. An inverter at the mux restores the
# polarity when the mux inverts.
set taps {}
foreach cluster [clusters $hubs $reset(tap_hubs) $reset(tap_span)] {
    set name reset_tap[incr ::cells(reset_tap)]
    lassign [placeable {*}[middle $cluster]] tap_x tap_y
    set tap [place_cell $reset(hub_cell) $name [list $tap_x $tap_y]]
    set net [odb::dbNet_create $block ${name}_net]
    [output_of $tap] connect $net
    feed $net $tap_x $tap_y $cluster
    lappend taps [list [$tap findITerm A] $tap_x $tap_y]
}
set root_master [expr {$mux_polarity ? $reset(root_inverter) : $reset(repeater)}]
set root [place_cell $root_master reset_root [placeable $root_x $root_y]]
[$root findITerm A] connect $root_net
set tree_net [odb::dbNet_create $block reset_root_net]
[output_of $root] connect $tree_net
feed $tree_net $root_x $root_y $taps
puts [format "reset tree: %d leaves, %d branches, %d hubs, %d taps, %d line repeaters" \
    [llength $leaves] [llength $branches] [llength $hubs] [llength $taps] $::cells(reset_line_repeater)]

# Hold the tree and its nets
# Repair strung the reset through chains of up to 40 buffers, so the
# cells and nets are held, and the stage checks their slew and load.
set held_cells 0
set held_nets [dict create]
foreach inst [$block getInsts] {
    if {[string match reset_* [$inst getName]]} {
        $inst setDoNotTouch 1
        incr held_cells
        set net [[output_of $inst] getNet]
        if {$net ne "NULL"} {
            dict set held_nets [$net getName] $net
        }
    }
}
dict for {name net} $held_nets {
    $net setDoNotTouch 1
}
puts "reset tree: $held_cells cells and [dict size $held_nets] nets held"
detailed_placement
global_connect

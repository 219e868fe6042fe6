# Clock tree

source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] backend_settings.tcl]
source [file join [file dirname [info script]] macros.tcl]
source [file join [file dirname [info script]] checks.tcl]
source [file join [file dirname [info script]] timing.tcl]
source [file join [file dirname [info script]] ports.tcl]
source [file join [file dirname [info script]] area.tcl]

read_db $::env(LAYOUT_DIR)/7_spares.odb
read_corners
read_constraints $::env(FLOW_SDC)
source [file join [file dirname [info script]] rc.tcl]
apply_area_settings "clock tree"
set_routing_layers -signal $route(signal_layers) -clock $route(clock_layers)

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

proc microns {value} {
    global dbu
    return [expr {double($value) / $dbu}]
}

proc box {role} {
    set box [[macro_instance $role] getBBox]
    return [lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {microns $value}]
}

proc pin_xy {iterm} {
    set box [$iterm getBBox]
    return [list [microns [expr {([$box xMin] + [$box xMax]) / 2}]] [microns [expr {([$box yMin] + [$box yMax]) / 2}]]]
}

proc output_of {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return NULL
}

proc place_cell {master name xy} {
    global block db dbu
    set inst [odb::dbInst_create $block [$db findMaster $master] $name]
    set cell [$inst getMaster]
    $inst setLocation [expr {round([lindex $xy 0] * $dbu) - [$cell getWidth] / 2}] \
        [expr {round([lindex $xy 1] * $dbu) - [$cell getHeight] / 2}]
    $inst setPlacementStatus PLACED
    return $inst
}

# Find the point a given distance along a path of corners
proc along {path distance} {
    foreach {x0 y0} [lrange $path 0 end-2] {x1 y1} [lrange $path 2 end] {
        if {$x1 eq ""} {
            break
        }
        set step [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
        if {$distance <= $step} {
            set share [expr {$step > 0 ? $distance / $step : 0}]
            return [list [expr {$x0 + $share * ($x1 - $x0)}] [expr {$y0 + $share * ($y1 - $y0)}]]
        }
        set distance [expr {$distance - $step}]
    }
    return [lrange $path end-1 end]
}

# Split items {pin x y sinks} in two along their longer side until each part
# holds at most the limit and spans at most the span on either side, or with
# perimeter set, on both sides together
proc clusters {items limit span {perimeter 0}} {
    set xs [lmap item $items {lindex $item 1}]
    set ys [lmap item $items {lindex $item 2}]
    set spread_x [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set spread_y [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    set extent [expr {$perimeter ? $spread_x + $spread_y : max($spread_x, $spread_y)}]
    if {[llength $items] <= $limit && $extent <= $span} {
        return [list $items]
    }
    set sorted [lsort -real -index [expr {$spread_x >= $spread_y ? 1 : 2}] $items]
    set half [expr {[llength $sorted] / 2}]
    return [concat [clusters [lrange $sorted 0 $half-1] $limit $span $perimeter] \
        [clusters [lrange $sorted $half end] $limit $span $perimeter]]
}

proc middle {items} {
    set xs [lmap item $items {lindex $item 1}]
    set ys [lmap item $items {lindex $item 2}]
    return [list [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]]
}

# Drive one cluster from a new buffer, at its middle unless a place is
# given, and return the buffer's input as an item
proc drive {cluster master name {xy {}}} {
    global block
    if {$xy eq ""} {
        set xy [middle $cluster]
    }
    set buffer [place_cell $master $name $xy]
    set net [odb::dbNet_create $block "${name}_net"]
    [output_of $buffer] connect $net
    set sinks {}
    foreach item $cluster {
        [lindex $item 0] connect $net
        lappend sinks {*}[lindex $item 3]
    }
    return [list [$buffer findITerm A] {*}$xy $sinks]
}

proc drive_clusters {items limit span master prefix} {
    set inputs {}
    foreach cluster [clusters $items $limit $span] {
        lappend inputs [drive $cluster $master "${prefix}[incr ::cells($prefix)]"]
    }
    return $inputs
}

# Take a net's loads off it as items
proc take_loads {net} {
    set items {}
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            continue
        }
        set inst [$iterm getInst]
        lappend items [list $iterm {*}[pin_xy $iterm] [list "[$inst getName]/[[$iterm getMTerm] getName]"]]
        $iterm disconnect
    }
    return $items
}

# Build a clock's tree below a root net, and return its hub inverters,
# branches and leaves for balancing
# Every sink sits behind a root buffer, a hub inverter, a branch inverter and
# a leaf buffer or a clock gate, so that gated and free sinks are the same
# number of stages from the root. A gate gets a copy beside each further
# cluster of its flops, so that it drives them without a tree of its own.
proc build_tree {root hub_xy prefix {taps {}}} {
    global block db clock
    set gated {}
    set free {}
    set macros {}
    foreach item [take_loads $root] {
        set inst [[lindex $item 0] getInst]
        if {[$inst findITerm GCLK] ne "NULL"} {
            lappend gated $inst
        } elseif {[[$inst getMaster] isBlock]} {
            lappend macros $item
        } else {
            lappend free $item
        }
    }
    set loads [drive_clusters $free $clock(leaf_sinks) $clock(leaf_span) $clock(leaf_buffer) ${prefix}_leaf]

    # Give each SRAM clock pin a leaf of its own, since a pin on a leaf with
    # flops reached 156 ps of slew at the typical corner (run t3)
    foreach item $macros {
        lappend loads [drive [list $item] $clock(leaf_buffer) "${prefix}_leaf[incr ::cells(${prefix}_leaf)]"]
    }

    # Give each cluster of a gate's flops the gate or a copy of it, placed
    # in the cluster, the cluster nearest the gate the gate itself
    set gate_master [$db findMaster $clock(gate)]
    set copies 0
    foreach gate $gated {
        set net [[$gate findITerm GCLK] getNet]
        set flops [take_loads $net]
        foreach flop $flops {
            if {[[[lindex $flop 0] getInst] findITerm GCLK] ne "NULL"} {
                error "clock tree: [lindex $flop 3] is a clock gate behind [$gate getName]"
            }
        }
        lassign [pin_xy [$gate findITerm CLK]] gate_x gate_y
        set groups [lsort -real -index 0 [lmap group [clusters $flops $clock(gate_sinks) $clock(gate_span) 1] {
            lassign [middle $group] x y
            list [expr {abs($x - $gate_x) + abs($y - $gate_y)}] $group
        }]]
        $gate swapMaster $gate_master
        set k 0
        foreach pair $groups {
            set group [lindex $pair 1]
            if {$k == 0} {
                set cell $gate
                set output $net
                lassign [middle $group] x y
                $gate setLocation [expr {round($x * $::dbu) - [$gate_master getWidth] / 2}] \
                    [expr {round($y * $::dbu) - [$gate_master getHeight] / 2}]
            } else {
                set cell [place_cell $clock(gate) "[$gate getName]_copy$k" [middle $group]]
                # The scan enable comes from the nearest leaf of its tree
                # with room, so that no leaf drives more than the stitch's
                # limit: the gate's own leaf took up to 80 pins with the
                # copies (run r17), and repair's buffers on such a leaf left
                # it driving 28 (run r15)
                foreach iterm [$gate getITerms] {
                    set pin [[$iterm getMTerm] getName]
                    if {![$iterm isInputSignal] || $pin eq "CLK" || [$iterm getNet] eq "NULL"} {
                        continue
                    }
                    if {$pin eq "SCE"} {
                        connect_held [$cell findITerm SCE] [nearest_enable_leaf {*}[middle $group] $::scan(enable_fanout)]
                    } else {
                        connect_held [$cell findITerm $pin] [$iterm getNet]
                    }
                }
                set output [odb::dbNet_create $block "[$gate getName]_copy${k}_clock"]
                [output_of $cell] connect $output
                incr copies
            }
            set sinks {}
            foreach flop $group {
                [lindex $flop 0] connect $output
                lappend sinks {*}[lindex $flop 3]
            }
            lappend loads [list [$cell findITerm CLK] {*}[pin_xy [$cell findITerm CLK]] $sinks]
            incr k
        }
    }
    puts [format "clock tree: %s %d free sinks on %d leaves, %d gates and %d copies" \
        $prefix [llength $free] $::cells(${prefix}_leaf) [llength $gated] $copies]

    # Drive each cluster of leaves and gates from a branch inverter
    set elements {}
    set branches {}
    set branch_inputs {}
    foreach cluster [clusters $loads $clock(branch_loads) $clock(branch_span)] {
        set name "${prefix}_branch[incr ::cells(${prefix}_branch)]"
        foreach item $cluster {
            set cell [[lindex $item 0] getInst]
            set knobs {}
            if {[$cell findITerm GCLK] eq "NULL"} {
                set knobs [concat [lmap delay $clock(delay_cells) {list delay $cell $delay}] \
                    [list [list size $cell $clock(slower_leaves)]]]
            }
            dict set elements [$cell getName] [dict create cell $cell sinks [lindex $item 3] knobs $knobs set $name]
        }
        set branch [drive $cluster $clock(branch_cell) $name]
        lappend branch_inputs $branch
        set cell [[lindex $branch 0] getInst]
        dict set branches $name [dict create cell $cell sinks [lindex $branch 3] \
            knobs [concat [lmap delay $clock(delay_cells) {list delay $cell $delay}] \
                [list [list size $cell $clock(slower_branches)]]]]
    }

    # Drive a few neighbouring branches from one inverter placed part of the
    # way out towards them from the hub, or from the trunk's tap for the
    # region that they lie in
    dict set taps hub [dict create net $root xy $hub_xy master $clock(root_cell) low -1.0 high -1.0]
    set hubs {}
    set hub_units {}
    foreach cluster [clusters $branch_inputs $clock(hub_branches) $clock(hub_span)] {
        lassign [middle $cluster] x y
        set region hub
        dict for {name tap} $taps {
            if {$y >= [dict get $tap low] && $y < [dict get $tap high]} {
                set region $name
                break
            }
        }
        lassign [dict get $taps $region xy] hub_x hub_y
        set angle [expr {atan2($y - $hub_y, $x - $hub_x)}]
        set xy [list [expr {$hub_x + $clock(hub_share) * ($x - $hub_x)}] [expr {$hub_y + $clock(hub_share) * ($y - $hub_y)}]]
        set name "${prefix}_hub[incr ::cells(${prefix}_hub)]"
        set hub [drive $cluster $clock(hub_cell) $name $xy]
        dict lappend hubs $region [list [lindex $hub 0] {*}$xy {} $angle]
        foreach item $cluster {
            dict set branches [[[lindex $item 0] getInst] getName] set $name
        }
        set cell [[lindex $hub 0] getInst]
        dict set hub_units $name [dict create cell $cell sinks [lindex $hub 3] set $prefix \
            knobs [concat [lmap delay $clock(delay_cells) {list delay $cell $delay}] \
                [list [list size $cell $clock(slower_hubs)]]]]
    }

    # Feed the hub inverters of each region in groups by direction from root
    # buffers, so that the root net drives only a few
    set count 0
    dict for {region group} $hubs {
        set tap [dict get $taps $region]
        set group [lsort -real -index 4 $group]
        set roots [expr {int(ceil([llength $group] / double($clock(hub_fanout))))}]
        for {set k 0} {$k < $roots} {incr k} {
            set part [lrange $group [expr {$k * [llength $group] / $roots}] [expr {($k + 1) * [llength $group] / $roots - 1}]]
            set driver [drive $part [dict get $tap master] "${prefix}_root[incr ::cells(${prefix}_root)]" [dict get $tap xy]]
            [lindex $driver 0] connect [dict get $tap net]
        }
        puts "clock tree: $prefix [llength $group] hub inverters fed from the $region by $roots root buffers"
        incr count $roots
    }
    puts "clock tree: $prefix [dict size $branches] branches behind [dict size $hub_units] hub inverters and $count root buffers"
    return [list $hub_units $branches $elements]
}

# Lay the trunk from the clk pin along the north margin and down the north
# tier's free column nearest the slot to the hub above the slot's middle
set die [$block getDieArea]
set height [microns [$die yMax]]
set bands {}
set columns {}
set file [open $::env(LAYOUT_DIR)/reports/floorplan.txt]
foreach line [split [read $file] \n] {
    switch [lindex $line 0] {
        band {dict set bands [lindex $line 1] [lrange $line 2 5]}
        column {if {[lindex $line 1] eq "north"} {lappend columns [lrange $line 2 5]}}
    }
}
close $file
lassign [dict get $bands slot] slot_left slot_bottom slot_right slot_top
lassign [dict get $bands north_margin] - north_top
set pin [[lindex [[$block findBTerm clk] getBPins] 0] getBBox]
set pin_x [microns [expr {([$pin xMin] + [$pin xMax]) / 2}]]
set north_y [expr {($north_top + $height) / 2}]
set hub_x [expr {($slot_left + $slot_right) / 2}]
lassign [dict get $bands $clock(hub_band)] - hub_bottom - hub_top
set hub_y [expr {($hub_bottom + $hub_top) / 2}]
set column_x $hub_x
set nearest -1
foreach column $columns {
    lassign $column left - right
    set x [expr {($left + $right) / 2}]
    if {$nearest < 0 || abs($x - $hub_x) < $nearest} {
        set nearest [expr {abs($x - $hub_x)}]
        set column_x $x
    }
}
set path [list $pin_x $height $pin_x $north_y $column_x $north_y $column_x $hub_y $hub_x $hub_y]
set length 0.0
foreach {x0 y0} [lrange $path 0 end-2] {x1 y1} [lrange $path 2 end] {
    if {$x1 ne ""} {
        set length [expr {$length + abs($x1 - $x0) + abs($y1 - $y0)}]
    }
}

# Place a repeater at the pin and then about every spacing, an even count
# The last repeater drives the hub, where each branch takes the clock.
set clock_net [[$block findBTerm clk] getNet]
set loads [take_loads $clock_net]
set segments [expr {max(2, 2 * round($length / $clock(trunk_spacing) / 2))}]
set driven $clock_net
set trunk_nets {}
for {set k 0} {$k < $segments} {incr k} {
    set distance [expr {$k == 0 ? 5.0 : $k * $length / $segments}]
    set repeater [place_cell $clock(trunk_cell) clock_trunk$k [along $path $distance]]
    [$repeater findITerm A] connect $driven
    lappend trunk_nets $driven
    set driven [odb::dbNet_create $block clock_trunk${k}_net]
    [output_of $repeater] connect $driven
}
set hub_net $driven
lappend trunk_nets $hub_net
puts [format "clock tree: trunk of %.0f um with %d repeaters" $length $segments]

# Tap the trunk where it passes a region of sinks
# The north tier and margin are fed from the trunk before it turns south,
# and channel A where the trunk crosses it, since their clock otherwise runs
# down to the hub and back up, which made them the latest sinks and set the
# insertion that balancing gave every other sink. A tap behind an odd count
# of repeaters gets inverting root cells.
set corner_distance [expr {abs($column_x - $pin_x) + ($height - $north_y)}]
lassign [dict get $bands channel_a] - channel_a_bottom - channel_a_top
set channel_a_y [expr {($channel_a_bottom + $channel_a_top) / 2}]
set channel_a_low [expr {([lindex [dict get $bands channel_b] 3] + $channel_a_bottom) / 2}]
set taps {}
foreach {region low high distance} [list \
    north $channel_a_top $height $corner_distance \
    channel_a $channel_a_low $channel_a_top [expr {$corner_distance + $north_y - $channel_a_y}]] {
    set k [expr {min($segments - 1, int(floor($distance * $segments / $length)))}]
    set master [expr {($k + 1) % 2 ? $clock(trunk_cell) : $clock(root_cell)}]
    dict set taps $region [dict create net [lindex $trunk_nets $k+1] xy [along $path $distance] master $master \
        low $low high [expr {$high + 1.0}]]
}
foreach item $loads {
    [lindex $item 0] connect $hub_net
}

# Build the clk tree from the hub and the taps, and the pclk tree from the
# pclk pin
lassign [build_tree $hub_net [list $hub_x $hub_y] clock $taps] hubs branches elements
set apb_pin [[lindex [[$block findBTerm pclk] getBPins] 0] getBBox]
set apb_xy [list [microns [expr {([$apb_pin xMin] + [$apb_pin xMax]) / 2}]] [expr {[microns [$apb_pin yMax]] + 5.0}]]
lassign [build_tree [[$block findBTerm pclk] getNet] $apb_xy apb_clock] apb_hubs apb_branches apb_elements

# Route the trunk and the hub nets on met3 and met4 at twice the width and
# spacing
create_ndr -name clock_trunk -width "$clock(ndr_layers) *2" -spacing "$clock(ndr_layers) *2"
foreach net $trunk_nets {
    assign_ndr -ndr clock_trunk -net [$net getName]
}
dict for {name unit} [dict merge $hubs $apb_hubs] {
    set hub [dict get $unit cell]
    assign_ndr -ndr clock_trunk -net [[[output_of $hub] getNet] getName]
    assign_ndr -ndr clock_trunk -net [[[$hub findITerm A] getNet] getName]
}

# Legalize the new cells and join them to the supplies
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
detailed_placement
global_connect
set_propagated_clock [all_clocks]

# Return each unit's mean arrival at its sinks
proc arrivals {units} {
    estimate_parasitics -placement
    set means {}
    dict for {name unit} $units {
        set total 0.0
        set sinks [dict get $unit sinks]
        foreach sink $sinks {
            set total [expr {$total + [get_property [get_pins $sink] arrival_max_rise]}]
        }
        dict set means $name [expr {$total / [llength $sinks]}]
    }
    return $means
}

# Return by how much the slowest edge at a cell's loads passes its limit: a
# clock pin of a register, a gate or a macro has the tighter limit
proc slew_excess {cell} {
    global clock
    set excess -1.0
    foreach iterm [[[output_of $cell] getNet] getITerms] {
        if {[$iterm isOutputSignal]} {
            continue
        }
        set load [$iterm getInst]
        set pin [[$iterm getMTerm] getName]
        set limit [expr {$pin eq "CLK" || [[$load getMaster] isBlock] ? $clock(max_slew) : $clock(max_wire_slew)}]
        set slew [get_property [get_pins "[$load getName]/$pin"] slew_max_rise]
        set excess [expr {max($excess, $slew - $limit)}]
    }
    return $excess
}

# Take one step on a knob, a delay cell of the given kind in front of its
# cell or its cell one size down, and return how to take it back; nothing if
# none is left
proc take_step {knob} {
    global db block
    lassign $knob kind cell sizes
    if {$kind eq "delay"} {
        set input [$cell findITerm A]
        set root [$input getNet]
        set delay [place_cell $sizes "[$cell getName]_delay[incr ::cells(delay)]" [pin_xy $input]]
        set net [odb::dbNet_create $block "[$delay getName]_net"]
        $input disconnect
        [$delay findITerm A] connect $root
        [output_of $delay] connect $net
        $input connect $net
        return [list delay $cell $delay $root]
    }
    set size [lsearch $sizes [[$cell getMaster] getName]]
    if {$size < 0 || $size >= [llength $sizes] - 1} {
        return {}
    }
    $cell swapMaster [$db findMaster [lindex $sizes $size+1]]
    return [list size $cell [lindex $sizes $size]]
}

proc take_back {undo} {
    global db
    if {[lindex $undo 0] eq "size"} {
        lassign $undo - cell master
        $cell swapMaster [$db findMaster $master]
        return
    }
    lassign $undo - cell delay root
    set net [[output_of $delay] getNet]
    [$cell findITerm A] disconnect
    [$cell findITerm A] connect $root
    odb::dbInst_destroy $delay
    odb::dbNet_destroy $net
}

# Slow the early units of each set down to the latest as first timed
# A unit is a cell with the sinks behind it and its knobs, coarse first.
# Each round takes one step on every early unit's current knob, and takes
# back a step that overshoots or slows an edge past its limit, or further
# past it, after which the unit goes on with its next, finer knob.
proc balance {units label} {
    global clock
    set knob {}
    set means [arrivals $units]
    set targets {}
    set latest {}
    dict for {name mean} $means {
        set key [dict get $units $name set]
        if {![dict exists $targets $key] || $mean > [dict get $targets $key]} {
            dict set targets $key $mean
            dict set latest $key $name
        }
    }
    if {[dict size $targets] <= 2} {
        dict for {key name} $latest {
            puts [format "clock tree: %s of %s are timed to %s at %.3f ns" $label $key $name [dict get $targets $key]]
        }
    }
    for {set round 1} {$round <= $clock(balance_rounds)} {incr round} {
        set steps {}
        dict for {name mean} $means {
            set unit [dict get $units $name]
            if {[dict get $targets [dict get $unit set]] - $mean <= $clock(balance_step)} {
                continue
            }
            set knobs [dict get $unit knobs]
            if {![dict exists $knob $name]} {
                dict set knob $name 0
            }
            while {[dict get $knob $name] < [llength $knobs]} {
                set current [lindex $knobs [dict get $knob $name]]
                set excess [slew_excess [lindex $current 1]]
                set undo [take_step $current]
                if {[llength $undo]} {
                    dict set steps $name [list $undo $excess]
                    break
                }
                dict incr knob $name
            }
        }
        if {![dict size $steps]} {
            break
        }
        set after [arrivals $units]
        set taken_back 0
        dict for {name step} $steps {
            lassign $step undo excess
            set unit [dict get $units $name]
            set target [dict get $targets [dict get $unit set]]
            if {[dict get $after $name] - $target > $clock(balance_step) ||
                [slew_excess [lindex $undo 1]] > max(0.0, $excess + 0.005)} {
                take_back $undo
                dict incr knob $name
                incr taken_back
            }
        }
        set means [arrivals $units]
        set spread 0.0
        dict for {name mean} $means {
            set spread [expr {max($spread, [dict get $targets [dict get $units $name set]] - $mean)}]
        }
        puts [format "clock tree: %s round %d, %d steps, %d taken back, %.3f ns behind the latest" \
            $label $round [dict size $steps] $taken_back $spread]
    }
}

# Even out the leaves and gates within each branch, the branches behind
# each hub inverter, then the hub inverters
# Placement estimates price clock nets by the signal figures, which hold the
# clock wires' figures while the tree is balanced.
set_wire_rc -signal -capacitance $clock_wire_capacitance -resistance $clock_wire_resistance
balance [dict merge $elements $apb_elements] leaves
balance [dict merge $branches $apb_branches] branches
balance $hubs hubs
balance $apb_hubs "pclk hubs"
source [file join [file dirname [info script]] rc.tcl]

# Hold the tree as built
# Timing repair would otherwise size, move or rebuild the hand-placed cells.
set tree_cells 0
foreach inst [$block getInsts] {
    if {[regexp {^(apb_)?clock_} [$inst getName]] || [$inst findITerm GCLK] ne "NULL"} {
        $inst setDoNotTouch 1
        incr tree_cells
    }
}
puts "clock tree: $tree_cells cells held"
detailed_placement
global_connect

# Build the core reset tree on the placed sinks
source [file join [file dirname [info script]] reset_tree.tcl]

# Buffer the ports that meet logic directly
buffer_logic_ports "clock tree"
detailed_placement
global_connect

# Time the design on the tree
# Port budgets count from the mean clock arrival at the registers, so the
# constraints are read again once the tree stands.
set ::clock_tree_built 1
read_constraints $::env(FLOW_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_corners "clock tree before repair"
report_reset "clock tree before repair"

release_reset_nets "clock tree"

# Repair at both corners
repair_design
repair_timing -setup -setup_margin $repair(setup_margin) {*}[setup_repair_options]
recover_area "clock tree"
repair_timing -hold -hold_margin $repair(hold_margin)
detailed_placement
check_placement -verbose -report_file_name $::env(LAYOUT_DIR)/reports/cts_check.txt
estimate_parasitics -placement
report_corners "clock tree"
if {[report_reset "clock tree"]} {
    error "clock tree: the reset tree breaks its slew or load limits"
}
report_respin_cones "clock tree" slow
report_design_area

write_db $::env(LAYOUT_DIR)/8_cts.odb

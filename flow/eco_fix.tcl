# Last fixes on the routed design
#
# After the ECO stage's repair rounds, on the flow's extraction of the
# routed wires:
# - reset tree nets over their slew or load limit are released to repair,
#   which buffers them (the tree holds its nets against repair until then);
# - clock nets whose clock pins read over the clock-pin slew get the next
#   drive of their buffer or inverter, or, behind a clock gate copy that is
#   already the largest gate, a second copy that takes half the loads;
# - cells on the paths that miss the setup target at the slow corner take
#   larger drives where that gains;
# - spare groups of logic cells go beside the drivers of the diffuse
#   register's input and of color_over_one, for the respin's inverter
#   chains, and where a cell lies farthest from a group while the groups
#   hold less than their share.
# Only new and resized cells move; every other cell is locked while they
# are legalized, and only the nets of changed cells are routed again.

source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] backend_settings.tcl]
source [file join [file dirname [info script]] checks.tcl]
source [file join [file dirname [info script]] timing.tcl]
source [file join [file dirname [info script]] eco_settings.tcl]
source [file join [file dirname [info script]] eco_fix_settings.tcl]
source [file join [file dirname [info script]] respin_settings.tcl]
source [file join [file dirname [info script]] macro_inputs.tcl]
source [file join [file dirname [info script]] eco_routing.tcl]

read_db $::env(LAYOUT_DIR)/11_eco.odb
read_corners
set ::clock_tree_built 1
read_constraints $::env(FLOW_SDC)
set_propagated_clock [all_clocks]
source [file join [file dirname [info script]] rc.tcl]
set_thread_count $route(threads)
set_routing_layers -signal $route(signal_layers) -clock $route(clock_layers)
foreach {layer adjustment} $route(layer_adjustment) {
    set_global_routing_layer_adjustment $layer $adjustment
}
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
lassign [split $route(signal_layers) -] bottom top

proc microns {value} {
    global dbu
    return [expr {double($value) / $dbu}]
}

proc centre {inst} {
    set box [$inst getBBox]
    return [list [microns [expr {([$box xMin] + [$box xMax]) / 2}]] [microns [expr {([$box yMin] + [$box yMax]) / 2}]]]
}

proc output_iterm {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return NULL
}

proc driver_iterm {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return NULL
}

# Taps, fill and diodes carry no logic
proc logic_cell {master} {
    return [expr {![$master isBlock] && [$master getType] ni {CORE_WELLTAP CORE_SPACER CORE_ANTENNACELL}}]
}

# Nets whose wires the round takes off, and cells that it lets move
set touched {}
set movable {}
proc touch {net} {
    global touched
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
        dict set touched [$net getName] $net
    }
}
proc touch_cell {inst} {
    global movable
    lappend movable $inst
    foreach iterm [$inst getITerms] {
        touch [$iterm getNet]
    }
}

# Return the clock nets whose clock pins read over the slew, each with its
# worst pin and slew, worst first
proc slow_clock_nets {} {
    global block fix
    set worst {}
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        foreach iterm [$inst getITerms] {
            set mterm [$iterm getMTerm]
            set name [$mterm getName]
            if {!([$master isBlock] ? [regexp {^clk[0-9]$} $name] : $name eq "CLK")} {
                continue
            }
            set net [$iterm getNet]
            if {$net eq "NULL"} {
                continue
            }
            set slew [get_property [get_pins "[$inst getName]/$name"] slew_max_rise]
            if {$slew eq "" || $slew <= $fix(clock_slew)} {
                continue
            }
            set key [$net getName]
            if {![dict exists $worst $key] || $slew > [lindex [dict get $worst $key] 1]} {
                dict set worst $key [list $net $slew "[$inst getName]/$name"]
            }
        }
    }
    return [lsort -real -decreasing -index 1 [dict values $worst]]
}

# Say whether the fixes can size or split a clock net's driver
proc fixable {net} {
    global fix
    set source [driver_iterm $net]
    if {$source eq "NULL"} {
        return 0
    }
    set master [[[$source getInst] getMaster] getName]
    if {[dict exists $::far_gates [[$source getInst] getName]]} {
        # A gate that found no room can still take a sharper clock edge
        if {$master ni $fix(split_cells)} {
            return 0
        }
        set feed [[[$source getInst] findITerm CLK] getNet]
        return [expr {$feed ne "NULL" && [fixable $feed]}]
    }
    if {$master in $fix(clock_sizes)} {
        set family [regsub {_[0-9]+$} $master {}]
        if {[lindex [lsearch -all -inline -glob $fix(clock_sizes) ${family}_*] end] ne $master} {
            return 1
        }
    }
    return [expr {$master in $fix(split_cells) && [llength [$net getITerms]] > 2}]
}

# Give a clock net's buffer or inverter the next drive, or split the
# clock gate copy that drives it
proc fix_clock_net {net slew pin} {
    global block db fix dbu
    set source [driver_iterm $net]
    if {$source eq "NULL"} {
        puts [format "fix: clock net %s at %.3f ns has no driver in the block, left" [$net getName] $slew]
        return 0
    }
    set inst [$source getInst]
    set master [[$inst getMaster] getName]
    set next ""
    if {$master in $fix(clock_sizes) && ![dict exists $::far_gates [$inst getName]]} {
        set family [regsub {_[0-9]+$} $master {}]
        set sizes [lsearch -all -inline -glob $fix(clock_sizes) ${family}_*]
        set next [lindex $sizes [expr {[lsearch -exact $sizes $master] + 1}]]
    }
    if {$next ne ""} {
        # The clock tree holds its cells against repair
        set held [$inst isDoNotTouch]
        $inst setDoNotTouch 0
        $inst swapMaster [$db findMaster $next]
        $inst setDoNotTouch $held
        touch_cell $inst
        puts [format "fix: clock net %s at %.3f ns (%s): %s from %s to %s" [$net getName] $slew $pin [$inst getName] $master $next]
        return 1
    }
    if {$master in $fix(split_cells) && [dict exists $::far_gates [$inst getName]]} {
        # A sharper clock edge at the gate is left to try
        set feed [[$inst findITerm CLK] getNet]
        set driver [expr {$feed eq "NULL" ? "NULL" : [driver_iterm $feed]}]
        if {$driver ne "NULL" && ![dict exists $::far_gates [[$driver getInst] getName]]} {
            set upstream [[[$driver getInst] getMaster] getName]
            set family [regsub {_[0-9]+$} $upstream {}]
            set sizes [lsearch -all -inline -glob $fix(clock_sizes) ${family}_*]
            set next [lindex $sizes [expr {[lsearch -exact $sizes $upstream] + 1}]]
            if {$upstream in $fix(clock_sizes) && $next ne ""} {
                set feeder [$driver getInst]
                set held [$feeder isDoNotTouch]
                $feeder setDoNotTouch 0
                $feeder swapMaster [$db findMaster $next]
                $feeder setDoNotTouch $held
                touch_cell $feeder
                puts [format "fix: clock net %s at %.3f ns (%s): %s found no room for a copy near its loads, its clock driver %s from %s to %s" \
                    [$net getName] $slew $pin [$inst getName] [$feeder getName] $upstream $next]
                return 1
            }
        }
        puts [format "fix: clock net %s at %.3f ns (%s): %s found no room for a copy near its loads, left" [$net getName] $slew $pin [$inst getName]]
        return 0
    }
    if {$master in $fix(split_cells)} {
        # Split the loads across the longer axis of their box
        set loads {}
        foreach iterm [$net getITerms] {
            if {[$iterm isInputSignal]} {
                lappend loads [list $iterm {*}[centre [$iterm getInst]]]
            }
        }
        if {[llength $loads] < 2} {
            puts [format "fix: clock net %s at %.3f ns has one load, left" [$net getName] $slew]
            return 0
        }
        set xs [lmap load $loads {lindex $load 1}]
        set ys [lmap load $loads {lindex $load 2}]
        set axis [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >= [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 1 : 2}]
        set loads [lsort -real -index $axis $loads]
        lassign [centre $inst] gx gy
        set half [expr {[llength $loads] / 2}]
        set near [lrange $loads 0 $half-1]
        set far [lrange $loads $half end]
        # The new copy takes the half farther from the gate
        set first [lindex $near 0]
        set last [lindex $far end]
        if {abs([lindex $first $axis] - ($axis == 1 ? $gx : $gy)) > abs([lindex $last $axis] - ($axis == 1 ? $gx : $gy))} {
            set far [lrange $loads 0 [expr {[llength $loads] - $half - 1}]]
        }
        # The new copy takes the next free copy number of the original
        # gate, as the clock tree's copies are named, so that the
        # equivalence job folds it into the original as it folds those
        set base [regsub {_copy[0-9]+$} [$inst getName] {}]
        for {set k 1} {[$block findInst "${base}_copy$k"] ne "NULL"} {incr k} {}
        set name "${base}_copy$k"
        set clone [odb::dbInst_create $block [$inst getMaster] $name]
        if {$clone eq "NULL"} {
            error "fix: cannot create $name"
        }
        set fx [expr {[tcl::mathop::+ {*}[lmap load $far {lindex $load 1}]] / [llength $far]}]
        set fy [expr {[tcl::mathop::+ {*}[lmap load $far {lindex $load 2}]] / [llength $far]}]
        $clone setLocation [expr {round($fx * $dbu)}] [expr {round($fy * $dbu)}]
        $clone setPlacementStatus PLACED
        # The scan enable comes from the leaf of its tree with room that
        # passes nearest the new copy: on the original gate's leaf, the
        # splits left 34 SCE pins over the slew limit
        foreach iterm [$inst getITerms] {
            set pin [[$iterm getMTerm] getName]
            set other [$clone findITerm $pin]
            if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} {
                continue
            }
            if {$pin eq "SCE"} {
                connect_held $other [nearest_enable_leaf $fx $fy $::scan(enable_fanout) pins]
            } else {
                connect_held $other [$iterm getNet]
            }
        }
        set split [odb::dbNet_create $block "${name}_net"]
        $split setSigType CLOCK
        [output_iterm $clone] connect $split
        set held [$net isDoNotTouch]
        $net setDoNotTouch 0
        foreach load $far {
            set iterm [lindex $load 0]
            set cell [$iterm getInst]
            set cell_held [$cell isDoNotTouch]
            $cell setDoNotTouch 0
            $iterm disconnect
            $iterm connect $split
            $cell setDoNotTouch $cell_held
        }
        $net setDoNotTouch $held
        $split setDoNotTouch $held
        $clone setDoNotTouch [$inst isDoNotTouch]
        dict set ::split_of $name [list $net $inst]
        touch $net
        touch_cell $clone
        puts [format "fix: clock net %s at %.3f ns (%s): %s split, %d of %d loads to %s" \
            [$net getName] $slew $pin [$inst getName] [llength $far] [llength $loads] $name]
        return 1
    }
    puts [format "fix: clock net %s at %.3f ns (%s) is driven by %s, which the fixes neither size further nor split, left" [$net getName] $slew $pin $master]
    return 0
}

# Spare groups as placed: index, centre of the cells
proc spare_groups {} {
    global block
    set members {}
    foreach inst [$block getInsts] {
        if {[regexp {^spare([0-9]+)_} [$inst getName] -> group]} {
            dict lappend members $group [centre $inst]
        }
    }
    set groups {}
    dict for {group points} $members {
        set xs [lmap point $points {lindex $point 0}]
        set ys [lmap point $points {lindex $point 1}]
        dict set groups $group [list [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]]
    }
    return $groups
}

# Spare area and other cell area, as the spare check counts them
proc spare_share {} {
    global block
    set spare 0.0
    set other 0.0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {![logic_cell $master]} {
            continue
        }
        set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
        if {[regexp {^spare[0-9]+_} [$inst getName]]} {
            set spare [expr {$spare + $area}]
        } else {
            set other [expr {$other + $area}]
        }
    }
    return [list $spare $other]
}

# Add a group of logic cells with its tie cell at a point, in one row
set next_group [expr {[tcl::mathfunc::max 0 {*}[dict keys [spare_groups]]] + 1}]
proc add_group {x y kind} {
    global block db fix next_group dbu
    set index $next_group
    incr next_group
    set width 0.0
    foreach {role name} $fix(group) {
        set master [$db findMaster $name]
        if {$master eq "NULL"} {
            error "fix: no cell $name"
        }
        set width [expr {$width + [microns [$master getWidth]]}]
    }
    set left [expr {$x - $width / 2}]
    set bottom [expr {round($y / 2.72) * 2.72}]
    set low [odb::dbNet_create $block "spare${index}_low"]
    set cells {}
    foreach {role name} $fix(group) {
        set master [$db findMaster $name]
        set inst [odb::dbInst_create $block $master "spare${index}_$role"]
        $inst setLocation [expr {round($left * $dbu)}] [expr {round($bottom * $dbu)}]
        $inst setPlacementStatus PLACED
        set left [expr {$left + [microns [$master getWidth]]}]
        lappend cells $role $inst
    }
    foreach {role inst} $cells {
        if {$role eq $::spares(tie_role)} {
            [$inst findITerm LO] connect $low
        } else {
            foreach iterm [$inst getITerms] {
                if {[$iterm isInputSignal]} {
                    $iterm connect $low
                }
            }
        }
    }
    foreach {role inst} $cells {
        $inst setDoNotTouch 1
        touch_cell $inst
    }
    $low setDoNotTouch 1
    touch $low
    puts [format "fix: spare group %d at (%.1f, %.1f) %s" $index $x $y $kind]
}

# Add the groups beside the diffuse register's input driver, and then where
# a cell lies farthest from a group until the share is reached
proc add_spare_groups {} {
    global block db fix respin
    set diffuse [$block findNet $respin(diffuse)]
    if {$diffuse eq "NULL"} {
        error "fix: no net $respin(diffuse)"
    }
    set register [[driver_iterm $diffuse] getInst]
    set input [[$register findITerm D] getNet]
    set source [[driver_iterm $input] getInst]
    lassign [centre $source] x y
    for {set k 0} {$k < $fix(diffuse_groups)} {incr k} {
        add_group [expr {$x + ($k - ($fix(diffuse_groups) - 1) / 2.0) * $fix(group_spacing)}] $y \
            "beside [$source getName], the driver of the diffuse register's input"
    }

    # And beside the drivers of color_over_one, which drives nothing in the
    # base, and of the status handshake's take signal, both of which the
    # respin carries on chains of spare inverters. A metal-only change
    # cannot resize them, so they take their strongest drive here: the
    # take signal's and2b_1 stood 34 um from the nearest spare inverter,
    # past a weak driver's first span (run r32).
    foreach {name count} [list $respin(saturation) $fix(saturation_groups) $respin(take) $fix(take_groups)] {
        set net [$block findNet $name]
        if {$net eq "NULL"} {
            error "fix: no net $name"
        }
        set source [[driver_iterm $net] getInst]
        set master [[$source getMaster] getName]
        set strongest [regsub {_[0-9]+$} $master "_$fix(respin_drive)"]
        if {$strongest ne $master} {
            if {[$db findMaster $strongest] eq "NULL"} {
                error "fix: no cell $strongest for [$source getName]"
            }
            set held [$source isDoNotTouch]
            $source setDoNotTouch 0
            $source swapMaster [$db findMaster $strongest]
            $source setDoNotTouch $held
            touch_cell $source
            puts "fix: [$source getName], the driver of $name, from $master to $strongest"
        }
        lassign [centre $source] x y
        for {set k 0} {$k < $count} {incr k} {
            add_group [expr {$x + ($k - ($count - 1) / 2.0) * $fix(group_spacing)}] $y \
                "beside [$source getName], the driver of $name"
        }
    }

    # Each cell's distance to its nearest group
    set cells {}
    foreach inst [$block getInsts] {
        if {[logic_cell [$inst getMaster]] && ![regexp {^spare[0-9]+_} [$inst getName]]} {
            lappend cells [centre $inst]
        }
    }
    set groups [dict values [spare_groups]]
    set nearest [lmap cell $cells {
        lassign $cell cx cy
        tcl::mathfunc::min {*}[lmap group $groups {expr {hypot([lindex $group 0] - $cx, [lindex $group 1] - $cy)}}]
    }]
    set group_area 0.0
    foreach {role name} $fix(group) {
        set master [[ord::get_db] findMaster $name]
        set group_area [expr {$group_area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
    }
    lassign [spare_share] spare other
    while {$spare < $fix(spare_share) * $other} {
        set far [tcl::mathfunc::max {*}$nearest]
        lassign [lindex $cells [lsearch -exact -real $nearest $far]] x y
        add_group $x $y [format "for the cell %.1f um from a group" $far]
        set spare [expr {$spare + $group_area}]
        set nearest [lmap cell $cells gap $nearest {
            expr {min($gap, hypot([lindex $cell 0] - $x, [lindex $cell 1] - $y))}
        }]
    }
}

# Sizes of each logic function in the cell library, smallest first, without
# the cells that the flow keeps repair off
proc size_families {} {
    global flow route
    set families {}
    foreach lib [[ord::get_db] getLibs] {
        foreach master [$lib getMasters] {
            set name [$master getName]
            if {![regexp {^(.*__[a-z0-9]+)_([0-9]+)$} $name -> family size]} {
                continue
            }
            set barred 0
            foreach pattern [concat $flow(dont_use) [list $route(npc_cell)]] {
                if {[string match $pattern $name]} {
                    set barred 1
                }
            }
            if {!$barred} {
                dict lappend families $family [list $size $master]
            }
        }
    }
    dict for {family sizes} $families {
        dict set families $family [lmap entry [lsort -integer -index 0 $sizes] {lindex $entry 1}]
    }
    return $families
}

# The next larger size of a cell's function, or NULL
proc larger {families master} {
    if {![regexp {^(.*__[a-z0-9]+)_([0-9]+)$} [$master getName] -> family size] || ![dict exists $families $family]} {
        return NULL
    }
    set sizes [dict get $families $family]
    set next [lindex $sizes [expr {[lsearch -exact $sizes $master] + 1}]]
    return [expr {$next eq "" ? "NULL" : $next}]
}

# Give the cells on the paths that miss a setup target at the slow corner
# larger drives, one size at a time, keeping a size only where it raises
# the total negative setup slack without lowering the worst setup slack or
# the fast corner's hold slack below its floor. Registers, clock gates, macros
# and held cells keep their size. The extracted wires stay as they are
# until the round routes the resized cells' nets again.
proc size_for_setup {label target} {
    global fix
    set families [size_families]
    set resized {}
    set trials 0
    for {set pass 1} {$pass <= $fix(size_passes)} {incr pass} {
        set ends [find_timing_paths -scenes slow -path_delay max -slack_max $target \
            -group_path_count $fix(size_endpoints) -endpoint_path_count 1 -sort_by_slack]
        if {![llength $ends]} {
            break
        }
        set kept 0
        set tried {}
        foreach end $ends {
            # The path's cells, by their delay from input to output
            set stages {}
            set previous ""
            foreach point [get_property $end points] {
                set pin [get_property $point pin]
                set arrival [get_property $point arrival]
                if {$previous ne "" && [get_property $pin direction] eq "output"} {
                    lappend stages [list [expr {$arrival - $previous}] [sta::sta_to_db_inst [get_cells -of_objects $pin]]]
                }
                set previous $arrival
            }
            set taken 0
            foreach stage [lsort -real -decreasing -index 0 $stages] {
                lassign $stage delay inst
                if {$delay < $fix(size_min_delay) || $taken >= $fix(size_cells)} {
                    break
                }
                set master [$inst getMaster]
                if {[dict exists $tried [$inst getName]] || [$inst isDoNotTouch] || [$master isBlock]
                    || [$inst findITerm CLK] ne "NULL" || [$inst findITerm GATE] ne "NULL"} {
                    continue
                }
                dict set tried [$inst getName] 1
                incr taken
                # Step up while each step gains
                while 1 {
                    set next [larger $families [$inst getMaster]]
                    if {$next eq "NULL"} {
                        break
                    }
                    set wns [worst_slack -max -scene slow]
                    set tns [total_negative_slack -max -scene slow]
                    set hold [worst_slack -min -scene fast]
                    set slews [sta::max_slew_violation_count]
                    set before [$inst getMaster]
                    $inst swapMaster $next
                    incr trials
                    # A larger input loads the cell's drivers, which took
                    # eight nets past the slew limit on the routed design
                    if {[total_negative_slack -max -scene slow] > $tns + 1e-4 && [worst_slack -max -scene slow] >= $wns - 1e-4
                        && [worst_slack -min -scene fast] >= min($hold, $fix(hold_floor))
                        && [sta::max_slew_violation_count] <= $slews} {
                        if {![dict exists $resized [$inst getName]]} {
                            dict set resized [$inst getName] [list $inst [$before getName]]
                        }
                        incr kept
                        continue
                    }
                    $inst swapMaster $before
                    break
                }
            }
        }
        puts [format "fix: %s sizing pass %d, %d paths under %.2f ns, %d sizes kept, slow setup WNS %.3f ns, TNS %.3f ns" \
            $label $pass [llength $ends] $target $kept [worst_slack -max -scene slow] [total_negative_slack -max -scene slow]]
        if {!$kept} {
            break
        }
    }
    dict for {name entry} $resized {
        lassign $entry inst from
        touch_cell $inst
        puts "fix: $name from $from to [[$inst getMaster] getName] ($label)"
    }
    puts "fix: [dict size $resized] cells resized for $label after $trials trials"
}

# One round: the fixes of its kinds, legalized with every other cell locked,
# and the changed nets routed again
# Return the movable cells that the legalizer moved more than the limit
# from where they were meant to stand
proc far_moves {origins} {
    global dbu fix movable
    set far {}
    foreach inst [lsort -unique $movable] {
        set name [$inst getName]
        if {![dict exists $origins $name]} {
            continue
        }
        lassign [dict get $origins $name] x y
        lassign [$inst getLocation] nx ny
        if {(abs($nx - $x) + abs($ny - $y)) / double($dbu) > $fix(max_move)} {
            lappend far $inst
        }
    }
    return $far
}

# Put the far-moved cells back where they were meant to stand and free the
# placed cells around each, so that the legalizer can shift those a little
# to make room. Every shifted cell's nets are routed again.
proc make_room {far origins locked} {
    global block dbu fix floorplan
    set reach [expr {round($fix(room_reach) * $dbu)}]
    set boxes {}
    foreach inst $far {
        lassign [dict get $origins [$inst getName]] x y
        $inst setLocation $x $y
        lappend boxes [list [expr {$x - $reach}] [expr {$y - $reach}] [expr {$x + $reach}] [expr {$y + $reach}]]
    }
    set freed {}
    foreach inst $locked {
        if {[$inst getPlacementStatus] ne "LOCKED" || [[$inst getMaster] isBlock] || [[$inst getMaster] getName] eq $floorplan(tap_master)} {
            continue
        }
        lassign [$inst getLocation] x y
        foreach box $boxes {
            lassign $box x0 y0 x1 y1
            if {$x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1} {
                $inst setPlacementStatus PLACED
                dict set freed [$inst getName] [list $inst $x $y]
                break
            }
        }
    }
    detailed_placement -max_displacement [expr {int($fix(room_reach))}]
    set shifted 0
    dict for {name entry} $freed {
        lassign $entry inst x y
        lassign [$inst getLocation] nx ny
        if {$nx != $x || $ny != $y} {
            touch_cell $inst
            incr shifted
            set move [expr {(abs($nx - $x) + abs($ny - $y)) / double($dbu)}]
            if {$move > $fix(room_reach)} {
                puts [format "fix: %s shifted %.1f um to make room" $name $move]
            }
        }
        $inst setPlacementStatus LOCKED
    }
    puts [format "fix: %d cells placed far, %d cells around them freed and %d shifted to make room" [llength $far] [dict size $freed] $shifted]
}

# Undo the fixes whose cells the legalizer moved far from where they were
# meant to stand. In a full region a split's copy went 164 um from its
# loads and a resized buffer far from its driver, each worse than before.
# A resized cell takes its old size and place again, and a copy gives its
# loads back to the gate it was split from, which is not split again.
proc undo_far_moves {masters origins} {
    global block db dbu fix movable touched
    set undone 0
    foreach inst [lsort -unique $movable] {
        set name [$inst getName]
        if {![dict exists $origins $name]} {
            continue
        }
        lassign [dict get $origins $name] x y
        lassign [$inst getLocation] nx ny
        set move [expr {(abs($nx - $x) + abs($ny - $y)) / double($dbu)}]
        if {$move <= $fix(max_move)} {
            continue
        }
        if {[dict exists $::split_of $name]} {
            lassign [dict get $::split_of $name] net gate
            set split [[output_iterm $inst] getNet]
            foreach iterm [$split getITerms] {
                if {[$iterm getInst] ne $inst} {
                    set cell [$iterm getInst]
                    set cell_held [$cell isDoNotTouch]
                    $cell setDoNotTouch 0
                    $split setDoNotTouch 0
                    $iterm disconnect
                    connect_held $iterm $net
                    $cell setDoNotTouch $cell_held
                }
            }
            $inst setDoNotTouch 0
            foreach iterm [$inst getITerms] {
                set other [$iterm getNet]
                if {$other ne "NULL"} {
                    set held [$other isDoNotTouch]
                    $other setDoNotTouch 0
                    $iterm disconnect
                    $other setDoNotTouch $held
                }
            }
            dict unset touched [$split getName]
            dict unset ::split_of $name
            dict set ::far_gates [$gate getName] 1
            set movable [lsearch -all -inline -not -exact $movable $inst]
            odb::dbInst_destroy $inst
            odb::dbNet_destroy $split
            puts [format "fix: copy %s placed %.1f um from its loads' centre, split undone" $name $move]
            incr undone
        } elseif {[dict exists $masters $name] && [dict get $masters $name] ne [[$inst getMaster] getName]} {
            set from [[$inst getMaster] getName]
            set held [$inst isDoNotTouch]
            $inst setDoNotTouch 0
            $inst swapMaster [$db findMaster [dict get $masters $name]]
            $inst setDoNotTouch $held
            $inst setLocation $x $y
            $inst setPlacementStatus PLACED
            dict set ::far_gates $name 1
            puts [format "fix: %s placed %.1f um away as %s, back to %s" $name $move $from [dict get $masters $name]]
            incr undone
        }
    }
    return $undone
}

# Give the driver of each net with a pin over the slew limit, on the
# round's extraction, the next drive of its function. Sizing and spare
# groups move cells and route their nets again, which left up to 0.72 ns
# on nets that met the limit before the stage.
proc fix_slew_nets {report} {
    global block db
    set families [size_families]
    set drivers {}
    set file [open $report]
    foreach line [split [read $file] \n] {
        if {![regexp {^(\S+)/(\S+)\s.*VIOLATED} $line -> name pin]} {
            continue
        }
        set inst [$block findInst $name]
        if {$inst eq "NULL"} {
            set inst [$block findInst [string map {[ \\[ ] \\]} $name]]
        }
        if {$inst eq "NULL"} {
            error "fix: no instance $name in the slew report $report"
        }
        set iterm [$inst findITerm $pin]
        if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
            continue
        }
        set source [driver_iterm [$iterm getNet]]
        if {$source ne "NULL"} {
            dict set drivers [[$source getInst] getName] [$source getInst]
        }
    }
    close $file
    set sized 0
    dict for {name inst} $drivers {
        set master [$inst getMaster]
        set next [larger $families $master]
        if {$next eq "NULL" || [$master isBlock] || [dict exists $::far_gates $name]} {
            puts "fix: slew driver $name ([$master getName]) has no larger drive with room, left"
            continue
        }
        set held [$inst isDoNotTouch]
        $inst setDoNotTouch 0
        $inst swapMaster $next
        $inst setDoNotTouch $held
        touch_cell $inst
        incr sized
        puts "fix: slew driver $name from [$master getName] to [$next getName]"
    }
    return $sized
}

proc fix_round {round} {
    global block eco fix route bottom top touched movable
    extract_corners $::env(LAYOUT_DIR)/reports/fix_round$round
    set failing [report_reset "fix round $round"]
    set slow [slow_clock_nets]
    set slew_report $::env(LAYOUT_DIR)/reports/fix_round${round}_electrical.txt
    set over [electrical_violations $slew_report]
    puts "fix: round $round, [llength $slow] clock nets over $fix(clock_slew) ns, $failing reset nets over their limits, $over slew, capacitance and fanout violations"
    set can 0
    foreach entry $slow {
        incr can [fixable [lindex $entry 0]]
    }
    if {$round > 1 && !$can && !$failing && !$over} {
        return 0
    }
    remove_fillers
    set masters {}
    set locked {}
    foreach inst [$block getInsts] {
        dict set masters [$inst getName] [[$inst getMaster] getName]
        if {[$inst getPlacementStatus] eq "PLACED"} {
            $inst setPlacementStatus LOCKED
            lappend locked $inst
        }
    }
    set touched {}
    set movable {}
    global_route -start_incremental
    if {$failing} {
        release_reset_nets "fix round $round"
        repair_design -slew_margin $eco(slew_margin) -cap_margin $eco(cap_margin)
    }
    if {$round == 1} {
        size_for_setup setup $fix(setup_target)
    }
    set fixed 0
    foreach entry $slow {
        incr fixed [fix_clock_net {*}$entry]
    }
    if {$over} {
        incr fixed [fix_slew_nets $slew_report]
    }
    if {$round == 1} {
        add_spare_groups
    }
    # Cells that repair added or resized move too
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {![dict exists $masters $name] || [dict get $masters $name] ne [[$inst getMaster] getName]} {
            touch_cell $inst
        }
    }
    foreach inst $movable {
        $inst setPlacementStatus PLACED
    }
    set origins {}
    foreach inst [lsort -unique $movable] {
        dict set origins [$inst getName] [$inst getLocation]
    }
    set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
    detailed_placement
    set far [far_moves $origins]
    if {[llength $far]} {
        make_room $far $origins $locked
    }
    if {[undo_far_moves $masters $origins]} {
        detailed_placement
    }
    foreach inst $locked {
        if {[$inst getPlacementStatus] eq "LOCKED"} {
            $inst setPlacementStatus PLACED
        }
    }
    destroy_wires [dict values $touched]
    puts "fix: round $round, $fixed clock nets fixed, [llength [lsort -unique $movable]] cells placed, [dict size $touched] nets to route again"
    global_route -end_incremental
    set drc_report $::env(LAYOUT_DIR)/reports/fix_drc.rpt
    file delete $drc_report
    detailed_route -output_drc $drc_report -bottom_routing_layer $bottom -top_routing_layer $top -verbose 1
    set markers [count_markers $drc_report]
    puts "fix: $markers violations left after round $round"
    set markers [route_markers_again $drc_report $markers]
    if {$markers} {
        error "fix: $markers violations left after round $round, see $drc_report"
    }
    filler_placement $route(fill)
    return [expr {$fixed + $failing + ($round == 1)}]
}
set split_of {}
set far_gates {}
for {set round 1} {$round <= $fix(clock_rounds)} {incr round} {
    if {![fix_round $round]} {
        break
    }
}
global_connect
check_supplies

# Check
check_placement -verbose -report_file_name $::env(LAYOUT_DIR)/reports/fix_check.txt
set violations [check_antennas -report_file $::env(LAYOUT_DIR)/reports/fix_antennas.txt]
puts "fix: $violations antenna violations"
report_macro_input_reach "fix"
lassign [spare_share] spare other
puts [format "fix: spare groups hold %.0f um2, %.2f%% of %.0f um2 of other cells" $spare [expr {100 * $spare / $other}] $other]

# Write the final design before extraction, which drops the router's patches
write_db $::env(LAYOUT_DIR)/12_eco_fix.odb
write_def $::env(LAYOUT_DIR)/final.def
write_verilog -remove_cells [concat [list $floorplan(tap_master)] $route(fill)] $::env(LAYOUT_DIR)/final.v

# Time on extracted wires
extract_corners $::env(LAYOUT_DIR)/reports/fix_after
report_corners "fix"
report_reset "fix"
set slow [slow_clock_nets]
puts "fix: [llength $slow] clock nets over $fix(clock_slew) ns after the fixes"
foreach entry $slow {
    lassign $entry net slew pin
    puts [format "fix: clock net %s at %.3f ns (%s)" [$net getName] $slew $pin]
}
set over [electrical_violations $::env(LAYOUT_DIR)/reports/fix_electrical.txt]
puts "fix: $over slew, capacitance and fanout violations on extracted wires"

# The fixes must leave the limits met: a round whose marker rounds laid
# hundreds of nets again round the crowded corner left nets at 2.0 ns of
# slew (a trial on run r24's routed design), and the stage stops on that.
if {$over} {
    error "fix: $over slew, capacitance and fanout violations on extracted wires, see $::env(LAYOUT_DIR)/reports/fix_electrical.txt"
}

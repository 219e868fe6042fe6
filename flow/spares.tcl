# Spare cell groups

source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] backend_settings.tcl]
source [file join [file dirname [info script]] checks.tcl]

read_db $::env(LAYOUT_DIR)/6_detail_place.odb
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

proc microns {value} {
    global dbu
    return [expr {double($value) / $dbu}]
}

proc centre {inst} {
    set box [$inst getBBox]
    return [list [microns [expr {([$box xMin] + [$box xMax]) / 2}]] [microns [expr {([$box yMin] + [$box yMax]) / 2}]]]
}

proc driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return NULL
}

proc output_of {inst} {
    foreach iterm [$inst getITerms] {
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

proc inverting {master} {
    return [regexp {__(clk)?inv_|__bufinv_|__mux2i_} [$master getName]]
}

proc distance {x0 y0 x1 y1} {
    return [expr {hypot($x1 - $x0, $y1 - $y0)}]
}

# Sum the standard-cell area and the area of one group
set cell_area 0.0
set targets {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[logic_cell $master]} {
        set cell_area [expr {$cell_area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
        lappend targets [centre $inst]
    }
}
set group_area 0.0
foreach {role name} $spares(group) {
    set master [$db findMaster $name]
    if {$master eq "NULL"} {
        error "spares: no cell $name"
    }
    set group_area [expr {$group_area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
}
set needed [expr {int(ceil($spares(share) * $cell_area / $group_area))}]
puts [format "spares: %.0f um2 of standard cells, %.1f um2 a group, %d groups needed" $cell_area $group_area $needed]

# Merge the rows into placeable regions
set spans {}
foreach row [$block getRows] {
    set box [$row getBBox]
    dict lappend spans [list [$box xMin] [$box xMax]] [list [$box yMin] [$box yMax]]
}
set regions {}
dict for {xs heights} $spans {
    lassign $xs x0 x1
    set open {}
    foreach span [lsort -integer -index 0 $heights] {
        lassign $span y0 y1
        if {$open ne "" && [lindex $open 1] == $y0} {
            lset open 1 $y1
            continue
        }
        if {$open ne ""} {
            lappend regions [list $x0 {*}[lindex $open 0] $x1 [lindex $open 1]]
        }
        set open [list $y0 $y1]
    }
    lappend regions [list $x0 [lindex $open 0] $x1 [lindex $open 1]]
}
set regions [lmap region $regions {lmap value $region {microns $value}}]
set regions [lsort -command {apply {{a b} {
    lassign $a ax0 ay0 ax1 ay1
    lassign $b bx0 by0 bx1 by1
    set first [expr {($ax1 - $ax0) * ($ay1 - $ay0)}]
    set second [expr {($bx1 - $bx0) * ($by1 - $by0)}]
    expr {$first > $second ? -1 : ($first < $second ? 1 : 0)}
}}} $regions]
puts "spares: [llength $regions] placeable regions"

# Hold a lattice over the rows to the reach as well as the cells, since the
# clock tree and timing repair add cells anywhere in them
foreach region $regions {
    lassign $region x0 y0 x1 y1
    for {set x [expr {$x0 + min($spares(lattice), $x1 - $x0) / 2}]} {$x < $x1} {set x [expr {$x + $spares(lattice)}]} {
        for {set y [expr {$y0 + min($spares(lattice), $y1 - $y0) / 2}]} {$y < $y1} {set y [expr {$y + $spares(lattice)}]} {
            lappend targets [list $x $y]
        }
    }
}

# Find the region that holds a point, or the nearest one
proc region_of {x y} {
    global regions
    set best {}
    foreach region $regions {
        lassign $region x0 y0 x1 y1
        set dx [expr {max($x0 - $x, 0.0, $x - $x1)}]
        set dy [expr {max($y0 - $y, 0.0, $y - $y1)}]
        set gap [expr {hypot($dx, $dy)}]
        if {$best eq "" || $gap < [lindex $best 0]} {
            set best [list $gap $region]
        }
    }
    return [lindex $best 1]
}

# Lay points on a grid of the given pitch over each region, largest first,
# leaving out those within half a pitch of a point already laid
proc grid_points {pitch} {
    global regions spares
    set points {}
    foreach region $regions {
        lassign $region x0 y0 x1 y1
        if {min($x1 - $x0, $y1 - $y0) < $spares(least_region)} {
            continue
        }
        set nx [expr {max(1, int(ceil(($x1 - $x0) / $pitch)))}]
        set ny [expr {max(1, int(ceil(($y1 - $y0) / $pitch)))}]
        for {set i 0} {$i < $nx} {incr i} {
            for {set j 0} {$j < $ny} {incr j} {
                set x [expr {$x0 + ($i + 0.5) * ($x1 - $x0) / $nx}]
                set y [expr {$y0 + ($j + 0.5) * ($y1 - $y0) / $ny}]
                set crowded 0
                foreach point $points {
                    if {[distance $x $y {*}[lrange $point 0 1]] < $pitch / 2} {
                        set crowded 1
                        break
                    }
                }
                if {!$crowded} {
                    lappend points [list $x $y "on the grid"]
                }
            }
        }
    }
    return $points
}

# Place extra groups in a row beside the centre of the named cells
proc extra_points {patterns count spacing kind} {
    global block
    set xs {}
    set ys {}
    foreach inst [$block getInsts] {
        foreach pattern $patterns {
            if {[string match $pattern [$inst getName]]} {
                lassign [centre $inst] x y
                lappend xs $x
                lappend ys $y
                break
            }
        }
    }
    if {![llength $xs]} {
        error "spares: no cell matches $patterns"
    }
    set x [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}]
    set y [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]
    set points {}
    for {set k 0} {$k < $count} {incr k} {
        lappend points [list [expr {$x + ($k - ($count - 1) / 2.0) * $spacing}] $y $kind]
    }
    return $points
}
set extras [concat \
    [extra_points $spares(adder_cells) $spares(adder_groups) $spares(extra_spacing) "beside the adder tree"] \
    [extra_points $spares(status_cells) $spares(status_groups) $spares(extra_spacing) "beside the status register"]]

# Start from the pitch at which a square grid keeps every point within the
# reach, and narrow it until the grid and the extras give the share
set pitch [expr {($spares(reach) - $spares(plan_margin)) * sqrt(2)}]
set points [grid_points $pitch]
while {[llength $points] + [llength $extras] < $needed && $pitch > 20.0} {
    set pitch [expr {$pitch - 2.0}]
    set points [grid_points $pitch]
}
set points [concat $points $extras]
puts [format "spares: %d groups on a grid of %.0f um pitch, %d extra" \
    [expr {[llength $points] - [llength $extras]}] $pitch [llength $extras]]

# Add groups where a cell or a point of the lattice is left farthest from one
set reach [expr {$spares(reach) - $spares(plan_margin)}]
set nearest [lrepeat [llength $targets] 1e9]
proc note_point {x y} {
    global targets nearest
    set i 0
    foreach target $targets {
        set gap [distance $x $y {*}$target]
        if {$gap < [lindex $nearest $i]} {
            lset nearest $i $gap
        }
        incr i
    }
}
foreach point $points {
    note_point {*}[lrange $point 0 1]
}
while 1 {
    set farthest [tcl::mathfunc::max {*}$nearest]
    if {$farthest <= $reach} {
        break
    }
    lassign [lindex $targets [lsearch -exact -real $nearest $farthest]] x y
    lappend points [list $x $y "added for reach"]
    note_point $x $y
    puts [format "spares: a group added at %.0f %.0f for a point %.0f um from the nearest" $x $y $farthest]
}

# Drop grid groups that the cells and lattice points near them can do
# without, those with the fewest first, while the share stays at its aim
foreach cell $targets {
    lassign $cell x y
    lappend buckets([expr {int($x / $reach)}],[expr {int($y / $reach)}]) $cell
}
proc near_cells {x y} {
    global buckets reach
    set found {}
    set bx [expr {int($x / $reach)}]
    set by [expr {int($y / $reach)}]
    foreach dx {-1 0 1} {
        foreach dy {-1 0 1} {
            if {![info exists buckets([expr {$bx + $dx}],[expr {$by + $dy}])]} {
                continue
            }
            foreach cell $buckets([expr {$bx + $dx}],[expr {$by + $dy}]) {
                if {[distance $x $y {*}$cell] <= $reach} {
                    lappend found $cell
                }
            }
        }
    }
    return $found
}
set floor [expr {int(ceil($spares(share) * $cell_area / $group_area))}]
set candidates {}
for {set i 0} {$i < [llength $points]} {incr i} {
    lassign [lindex $points $i] x y kind
    if {$kind eq "on the grid"} {
        lappend candidates [list $i [llength [near_cells $x $y]]]
    }
}
set kept [lrepeat [llength $points] 1]
set left [llength $points]
foreach candidate [lsort -integer -index 1 $candidates] {
    if {$left <= $floor} {
        break
    }
    set i [lindex $candidate 0]
    lassign [lindex $points $i] x y
    set neighbours {}
    for {set j 0} {$j < [llength $points]} {incr j} {
        if {$j != $i && [lindex $kept $j] && [distance $x $y {*}[lrange [lindex $points $j] 0 1]] <= 2 * $reach} {
            lappend neighbours [lrange [lindex $points $j] 0 1]
        }
    }
    set needed 0
    foreach cell [near_cells $x $y] {
        set covered 0
        foreach neighbour $neighbours {
            if {[distance {*}$cell {*}$neighbour] <= $reach} {
                set covered 1
                break
            }
        }
        if {!$covered} {
            set needed 1
            break
        }
    }
    if {!$needed} {
        lset kept $i 0
        incr left -1
    }
}
set points [lmap point $points keep $kept {expr {$keep ? $point : [continue]}}]
set nearest [lrepeat [llength $targets] 1e9]
foreach point $points {
    note_point {*}[lrange $point 0 1]
}
puts "spares: [llength $points] groups kept"

# Find the core reset leaves, behind the bypass mux of the synchronizer
# The mux's output is the synchronizer's output. Leaves of the buffer tree
# behind it with the same polarity drive the reset pins of the core flops.
# Repair can put buffers or inverter pairs between the last stage and the
# mux, as it did on two placements that ended without the mux found.
set bypass NULL
foreach inst [$block getInsts] {
    if {![string match "$spares(core_reset).*" [$inst getName]] || [$inst findITerm Q] eq "NULL"} {
        continue
    }
    set nets [list [[$inst findITerm Q] getNet]]
    while {[llength $nets]} {
        set nets [lassign $nets net]
        foreach iterm [$net getITerms] {
            set load [$iterm getInst]
            if {[$iterm isOutputSignal]} {
                continue
            }
            if {[regexp {__mux2i?_} [[$load getMaster] getName]]} {
                set bypass $load
            } elseif {[regexp {__(buf|clkbuf|bufbuf|inv|clkinv)_} [[$load getMaster] getName]]} {
                lappend nets [[output_of $load] getNet]
            }
        }
    }
}
if {$bypass eq "NULL"} {
    error "spares: no output cell found behind $spares(core_reset)"
}
set reset_leaves {}
set queue [list [list [[output_of $bypass] getNet] [inverting [$bypass getMaster]]]]
while {[llength $queue]} {
    set queue [lassign $queue item]
    lassign $item net inverted
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            continue
        }
        set load [$iterm getInst]
        set master [$load getMaster]
        if {[[$iterm getMTerm] getName] eq "RESET_B" && !$inverted} {
            lappend reset_leaves $net
        }
        if {[regexp {__((clk)?(buf|inv)|bufinv|bufbuf)_} [$master getName]]} {
            set output [output_of $load]
            lappend queue [list [$output getNet] [expr {$inverted ^ [inverting $master]}]]
        }
    }
}
set reset_leaves [lsort -unique $reset_leaves]
if {![llength $reset_leaves]} {
    error "spares: the core reset reaches no reset pin"
}
puts "spares: core reset from [$bypass getName], [llength $reset_leaves] leaf nets"

# Find the scan enable leaves
set enable_leaves {}
foreach inst [$block getInsts] {
    set sce [$inst findITerm SCE]
    if {$sce ne "NULL" && [$sce getNet] ne "NULL" && [[$inst getMaster] findMTerm SCD] ne "NULL"} {
        lappend enable_leaves [$sce getNet]
    }
}
set enable_leaves [lsort -unique $enable_leaves]

# Find the net of a list whose driver lies nearest a point, skipping nets
# that already drive the given number of inputs
proc nearest_net {nets x y {load_limit 0}} {
    set best {}
    foreach net $nets {
        if {$load_limit > 0} {
            set loads 0
            foreach iterm [$net getITerms] {
                if {[$iterm isInputSignal]} {
                    incr loads
                }
            }
            if {$loads >= $load_limit} {
                continue
            }
        }
        set source [driver $net]
        if {$source eq "NULL"} {
            set box [[lindex [[lindex [$net getBTerms] 0] getBPins] 0] getBBox]
            set where [list [microns [$box xMin]] [microns [$box yMin]]]
        } else {
            set where [centre [$source getInst]]
        }
        set gap [distance $x $y {*}$where]
        if {$best eq "" || $gap < [lindex $best 0]} {
            set best [list $gap $net]
        }
    }
    return [lindex $best 1]
}

# Create the groups
set clock_net [[$block findBTerm clk] getNet]
set site_width 0.46
set spare_flops {}
set index 0
set small_groups 0
set spare_area 0.0
foreach point $points {
    lassign $point x y kind
    set region [region_of $x $y]
    lassign $region x0 y0 x1 y1
    incr index

    # Give a grid point in a gap or side margin the small group
    # Those columns hold few cells, and only the reach asks for groups there.
    set group $spares(group)
    if {$kind eq "on the grid" && $x1 - $x0 < $spares(small_region)} {
        set group $spares(small_group)
        incr small_groups
    }

    # Pack the cells on shelves that fit the region
    set width_limit [expr {min($spares(shelf_width), $x1 - $x0 - 2 * $site_width)}]
    set shelves {{}}
    set shelf_width 0.0
    foreach {role name} $group {
        set master [$db findMaster $name]
        set width [microns [$master getWidth]]
        if {$shelf_width > 0 && $shelf_width + $width > $width_limit} {
            lappend shelves {}
            set shelf_width 0.0
        }
        lset shelves end [concat [lindex $shelves end] [list $role $master]]
        set shelf_width [expr {$shelf_width + $width}]
    }
    set height [expr {[llength $shelves] * 2.72}]
    set bottom [expr {min(max($y - $height / 2, $y0), $y1 - $height)}]
    set bottom [expr {round($bottom / 2.72) * 2.72}]

    set low [odb::dbNet_create $block "spare${index}_low"]
    set row 0
    foreach shelf $shelves {
        set total 0.0
        foreach {role master} $shelf {
            set total [expr {$total + [microns [$master getWidth]]}]
        }
        set left [expr {min(max($x - $total / 2, $x0 + $site_width), $x1 - $total - $site_width)}]
        set left [expr {round($left / $site_width) * $site_width}]
        foreach {role master} $shelf {
            set inst [odb::dbInst_create $block $master "spare${index}_$role"]
            set spare_area [expr {$spare_area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
            $inst setLocation [expr {round($left * $dbu)}] [expr {round(($bottom + $row * 2.72) * $dbu)}]
            $inst setPlacementStatus PLACED
            set left [expr {$left + [microns [$master getWidth]]}]
            set instances($role) $inst
        }
        incr row
    }

    # Tie every input low
    # The flops stay free of dont_touch, because the tree builder stops on a
    # dont_touch register.
    [$instances($spares(tie_role)) findITerm LO] connect $low
    foreach {role name} $group {
        set inst $instances($role)
        if {$role eq $spares(tie_role)} {
            $inst setDoNotTouch 1
            continue
        }
        if {$role in $spares(flop_roles)} {
            lassign [centre $inst] fx fy
            [$inst findITerm D] connect $low
            [$inst findITerm CLK] connect $clock_net
            [$inst findITerm RESET_B] connect [nearest_net $reset_leaves $fx $fy]
            connect_held [$inst findITerm SCE] [nearest_net $enable_leaves $fx $fy $scan(enable_fanout)]
            lappend spare_flops [list $inst $fx $fy]
            continue
        }
        foreach iterm [$inst getITerms] {
            if {[$iterm isInputSignal]} {
                $iterm connect $low
            }
        }
        $inst setDoNotTouch 1
    }
    $low setDoNotTouch 1
}

# Return a net and the nets that buffers and pairs of inverters carry it on
# to, since timing repair puts them on some of the chain's nets
proc buffered {net {inverted 0}} {
    set nets [expr {$inverted ? {} : [list $net]}]
    foreach iterm [$net getITerms] {
        set master [[$iterm getInst] getMaster]
        if {[$iterm isInputSignal] && [regexp {__(clk)?(buf|inv|dlygate|dlymetal)} [$master getName]]} {
            set output [[output_of [$iterm getInst]] getNet]
            lappend nets {*}[buffered $output [expr {$inverted ^ [inverting $master]}]]
        }
    }
    return $nets
}

# Find each chain's last flop back from its scan output, through the
# output buffer and any that repair added, and the pin that it drives there
set chains {}
for {set k 0} {$k < $spares(chains)} {incr k} {
    # The spares join the chain at the last pin whose net feeds the scan
    # output alone. Repair can put an inverter pair on a chain's last flop
    # that also drives the flop's logic, and the chain must not be cut there.
    set net [[$block findBTerm "scan_out\[$k\]"] getNet]
    set tail NULL
    set joined 0
    while 1 {
        set source [driver $net]
        if {$source eq "NULL"} {
            error "spares: scan_out\[$k\] cannot be traced back past [$net getName]"
        }
        set cell [$source getInst]
        if {[$cell findITerm SCD] ne "NULL"} {
            break
        }
        if {![regexp {__((clk)?(buf|inv)|bufinv|bufbuf|dlygate|dlymetal)} [[$cell getMaster] getName]]} {
            error "spares: scan_out\[$k\] passes [$cell getName], which is not a buffer"
        }
        set loads 0
        foreach iterm [$net getITerms] {
            if {[$iterm isInputSignal]} {
                incr loads
            }
        }
        if {$tail ne "NULL" && ($loads > 1 || [llength [$net getBTerms]] > 0)} {
            set joined 1
        }
        foreach iterm [$cell getITerms] {
            if {[$iterm isInputSignal]} {
                set input $iterm
            }
        }
        if {!$joined} {
            set tail $input
        }
        set net [$input getNet]
    }
    set last $cell

    # Trace the chain from its scan input to the last flop
    set net [[$block findBTerm "scan_in\[$k\]"] getNet]
    set xs {}
    while 1 {
        set next NULL
        foreach reached [buffered $net] {
            foreach iterm [$reached getITerms] {
                if {[[$iterm getMTerm] getName] eq "SCD"} {
                    set next [$iterm getInst]
                }
            }
        }
        if {$next eq "NULL"} {
            error "spares: chain $k cannot be traced past [$net getName]"
        }
        lappend xs [lindex [centre $next] 0]
        if {$next eq $last} {
            break
        }
        set net [[$next findITerm Q] getNet]
    }
    lappend chains [list $k [tcl::mathfunc::min {*}$xs] [tcl::mathfunc::max {*}$xs] $tail [llength $xs]]
}

# Share the spare flops out to the chains by the strips that these cover
set members {}
foreach flop $spare_flops {
    lassign $flop inst x y
    set best {}
    foreach chain $chains {
        lassign $chain k low high
        set gap [expr {max($low - $x, 0.0, $x - $high)}]
        if {$best eq "" || $gap < [lindex $best 0]} {
            set best [list $gap $k]
        }
    }
    dict lappend members [lindex $best 1] $flop
}

# Append them to each chain, down one half of the strip and back up the
# other, so that the chain ends at the top again beside its output
foreach chain $chains {
    lassign $chain k low high tail length
    if {![dict exists $members $k]} {
        continue
    }
    set flops [lsort -real -index 1 [dict get $members $k]]
    set half [expr {[llength $flops] / 2}]
    set order [concat \
        [lsort -real -decreasing -index 2 [lrange $flops $half end]] \
        [lsort -real -index 2 [lrange $flops 0 $half-1]]]
    set previous [$tail getNet]
    foreach flop $order {
        set inst [lindex $flop 0]
        [$inst findITerm SCD] connect $previous
        set previous [odb::dbNet_create $block "[$inst getName]_scan"]
        [$inst findITerm Q] connect $previous
    }
    $tail disconnect
    $tail connect $previous
    puts [format "spares: chain %d %5d flops and %3d spare flops" $k $length [llength $order]]
}

# Legalize
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
detailed_placement
check_placement -verbose -report_file_name $::env(LAYOUT_DIR)/reports/spares_check.txt

# Join the new cells to the supplies
global_connect
check_supplies

# Report the share and the farthest cell as placed
set report [open $::env(LAYOUT_DIR)/reports/spares.txt w]
set kinds {}
foreach point $points {
    dict incr kinds [lindex $point 2]
}
puts $report [format "spare groups      %6d (%s)" [llength $points] \
    [join [lmap {kind count} $kinds {format "%d %s" $count $kind}] ", "]]
puts $report [format "small groups      %6d in gaps and side margins" $small_groups]
puts $report [format "grid pitch        %6.0f um" $pitch]
puts $report [format "spare area        %6.0f um2, %.2f%% of %.0f um2 of standard cells" \
    $spare_area [expr {100 * $spare_area / $cell_area}] $cell_area]
puts $report [format "farthest point    %6.1f um from a planned group, of the cells and the lattice" [tcl::mathfunc::max {*}$nearest]]
close $report
puts [read [set file [open $::env(LAYOUT_DIR)/reports/spares.txt]]]
close $file

write_db $::env(LAYOUT_DIR)/7_spares.odb

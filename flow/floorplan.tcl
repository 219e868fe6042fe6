# Floorplan

source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] macros.tcl]

# Read the netlist
read_lef $::env(TECH_LEF)
read_lef $::env(CELL_LEF)
foreach lef $::env(MACRO_LEFS) {
    read_lef $lef
}
read_verilog $::env(LAYOUT_NETLIST)
link_design $::env(DESIGN)

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]

# Sum cell and macro area, each flop counted as the scan twin that replaces it
set cell_area 0.0
set macro_area 0.0
set db [ord::get_db]
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[regexp {^(.*__)(e?df.*)$} [$master getName] -> prefix base]} {
        set twin [$db findMaster ${prefix}s$base]
        if {$twin ne "NULL"} {
            set master $twin
        }
    }
    set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } else {
        set cell_area [expr {$cell_area + $area}]
    }
}
puts [format "floorplan: cells after the scan swap %.0f um2, macros %.0f um2" $cell_area $macro_area]

# Size the outline
set site [[lindex [[ord::get_db] getLibs] 0] findSite $floorplan(site)]
set row_height [expr {double([$site getHeight]) / $dbu}]
set gcell [expr {$floorplan(gcell_tracks) * [[$tech findLayer met2] getPitch] / double($dbu)}]
set core_area [expr {$cell_area / $floorplan(utilization) + $macro_area}]

# Take the whole number of gcells across that comes nearest the utilization
set steps [expr {sqrt($core_area / $floorplan(aspect)) / $gcell}]
set best_error 1.0
foreach count [list [expr {floor($steps)}] [expr {ceil($steps)}]] {
    set trial_width [expr {$count * $gcell}]
    set trial_height [expr {round($trial_width * $floorplan(aspect) / $row_height) * $row_height}]
    set error [expr {abs($cell_area / ($trial_width * $trial_height - $macro_area) - $floorplan(utilization))}]
    if {$error < $best_error} {
        set best_error $error
        set width $trial_width
    }
}

# Keep a frozen outline where the settings give one
if {[info exists floorplan(width)]} {
    set width $floorplan(width)
}

set height [expr {round($width * $floorplan(aspect) / $row_height) * $row_height}]
puts [format "floorplan: outline %.2f by %.2f um" $width $height]

set edge [expr {$floorplan(edge_rows) * $row_height}]
initialize_floorplan -die_area [list 0 0 $width $height] \
    -core_area [list 0 $edge $width [expr {$height - $edge}]] -site $floorplan(site)
source $::env(PLATFORM_DIR)/make_tracks.tcl

proc macro_size {role} {
    global dbu
    set master [[macro_instance $role] getMaster]
    return [list [expr {double([$master getWidth]) / $dbu}] [expr {double([$master getHeight]) / $dbu}]]
}

# Snap an edge so that the macro covers the given depth of its gcell, moving
# it inwards (ceil from the west, floor from the east) or to the nearest
proc snap {edge depth side {rounding round}} {
    global gcell
    if {$side eq "low"} {
        set depth [expr {$gcell - $depth}]
    }
    set steps [tcl::mathfunc::$rounding [expr {($edge - $depth) / $gcell}]]
    return [expr {$steps * $gcell + $depth}]
}

# Share out the free height
# Each tier is as tall as its tallest macro. The margins and the two
# channels share the rest in the set proportions.
set tier_height {}
foreach tier {north middle south} {
    set tallest 0.0
    foreach {role orient} $floorplan(${tier}_tier) {
        if {$role ne "slot"} {
            set tallest [expr {max($tallest, [lindex [macro_size $role] 1])}]
        }
    }
    dict set tier_height $tier $tallest
}
set free_height [expr {$height - [tcl::mathop::+ {*}[dict values $tier_height]]}]
lassign [share $free_height $floorplan(band_heights)] north_margin channel_a channel_b south_margin
puts [format "floorplan: bands %.1f %.1f %.1f %.1f um from north to south" \
    $north_margin $channel_a $channel_b $south_margin]
if {min($channel_a, $channel_b) < 3 * $row_height} {
    error "floorplan: outline too small for the channels"
}
set tier_bottom [dict create south $south_margin]
dict set tier_bottom middle [expr {$south_margin + [dict get $tier_height south] + $channel_b}]
dict set tier_bottom north [expr {$height - $north_margin - [dict get $tier_height north]}]

# Place the macros tier by tier
# A tier's spaces run from the west edge to the east edge, one more than its
# macros and slot. A space of '*' takes an equal part of what the others
# leave, and the slot takes all that is left.
set slot_box {}
foreach tier {north middle south} {
    set items $floorplan(${tier}_tier)
    set spaces $floorplan(${tier}_spaces)
    if {[llength $spaces] != [llength $items] / 2 + 1} {
        error "floorplan: the $tier tier needs [expr {[llength $items] / 2 + 1}] spaces"
    }
    set taken 0.0
    set shared 0
    foreach {role orient} $items {
        if {$role ne "slot"} {
            set taken [expr {$taken + [lindex [macro_size $role] 0]}]
        }
    }
    foreach space $spaces {
        if {$space eq "*"} {
            incr shared
        } else {
            set taken [expr {$taken + $space}]
        }
    }
    set rest [expr {$width - $taken}]
    if {$rest < 0} {
        error [format "floorplan: the %s tier is %.1f um too wide" $tier [expr {-$rest}]]
    }
    set share_width [expr {$shared > 0 ? $rest / $shared : 0.0}]
    set slot_width [expr {$shared > 0 ? 0.0 : $rest}]

    set bottom [dict get $tier_bottom $tier]
    set top [expr {$bottom + [dict get $tier_height $tier]}]
    set x 0.0
    set index 0
    foreach {role orient} $items {
        set space [lindex $spaces $index]
        set x [expr {$x + ($space eq "*" ? $share_width : $space)}]
        incr index
        if {$role eq "slot"} {
            set slot_box [list $x $bottom [expr {$x + $slot_width}] $top]
            set x [expr {$x + $slot_width}]
            continue
        }
        lassign [macro_size $role] macro_width macro_height
        set inst [macro_instance $role]

        # Keep the west edge on the site grid, and the face toward the tier's
        # channel side on the gcell edge offset
        set site_width [expr {double([$site getWidth]) / $dbu}]
        set place_x [expr {ceil($x / $site_width - 1e-6) * $site_width}]
        if {$index == [llength $spaces] - 1} {
            set place_x [expr {floor(($width - [lindex $spaces end] - $macro_width) / $site_width + 1e-6) * $site_width}]
        }
        if {$tier eq "north" || ($tier eq "middle" && $floorplan(middle_align) eq "top")} {
            set place_y [expr {[snap $top $floorplan(macro_edge_offset) high floor] - $macro_height}]
        } else {
            set place_y [snap $bottom $floorplan(macro_edge_offset) low ceil]
        }
        set place_x [expr {round($place_x * $dbu / 5.0) * 5.0 / $dbu}]
        set place_y [expr {round($place_y * $dbu / 5.0) * 5.0 / $dbu}]
        place_macro -macro_name [$inst getName] -location [list $place_x $place_y] \
            -orientation [dict get $orientation $orient] -exact
        $inst setPlacementStatus FIRM
        puts [format "floorplan: %-8s %-40s %8.2f %8.2f %s" $role [$inst getName] $place_x $place_y $orient]
        set x [expr {$place_x + $macro_width}]
    }
}

# Band boxes for the later stages and reports
set south_top [expr {$south_margin + [dict get $tier_height south]}]
set middle_bottom [dict get $tier_bottom middle]
set middle_top [expr {$middle_bottom + [dict get $tier_height middle]}]
set north_bottom [dict get $tier_bottom north]
set north_top [expr {$north_bottom + [dict get $tier_height north]}]
set band_boxes [list \
    north_margin [list 0 $north_top $width $height] \
    channel_a    [list 0 $middle_top $width $north_bottom] \
    channel_b    [list 0 $south_top $width $middle_bottom] \
    south_margin [list 0 0 $width $south_margin]]
if {[llength $slot_box] == 4} {
    lappend band_boxes slot $slot_box
}

# Free columns of each tier, between and beside its macros
set columns {}
foreach tier {north middle south} {
    set bottom [dict get $tier_bottom $tier]
    set top [expr {$bottom + [dict get $tier_height $tier]}]
    set edges [list 0.0 $width]
    foreach {role orient} $floorplan(${tier}_tier) {
        if {$role ne "slot"} {
            set box [[macro_instance $role] getBBox]
            lappend edges [expr {double([$box xMin]) / $dbu}] [expr {double([$box xMax]) / $dbu}]
        }
    }
    foreach {left right} [lsort -real $edges] {
        if {$right - $left > 0.5} {
            lappend columns [list $tier $left $bottom $right $top]
        }
    }
}

# Cut rows around the macros and add taps
tapcell -distance $floorplan(tap_distance) -tapcell_master $floorplan(tap_master) \
    -halo_width_x $floorplan(halo_x) -halo_width_y $floorplan(halo_y) \
    -row_min_width $floorplan(row_min_width)

# Hold the row gaps and side margins to a low density in global placement
# The placer otherwise fills them as densely as the channels, and the routes
# into the SRAM side faces and through the gaps between rows overflow. The
# middle slot is wider than any gap and stays open.
set spans {}
foreach role [dict keys $macro_roles] {
    set box [[macro_instance $role] getBBox]
    lappend spans [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
set die_width [expr {round($width * $dbu)}]
set regions {}
foreach span $spans {
    lassign $span x0 y0 x1 y1
    set left 0
    set right [list $die_width $y0 $y1]
    foreach other $spans {
        lassign $other u0 v0 u1 v1
        if {$v0 < $y1 && $y0 < $v1} {
            if {$u1 <= $x0} {
                set left [expr {max($left, $u1)}]
            }
            if {$u0 >= $x1 && $u0 < [lindex $right 0]} {
                set right [list $u0 [expr {min($y0, $v0)}] [expr {max($y1, $v1)}]]
            }
        }
    }
    if {$left == 0} {
        lappend regions [list 0 $y0 $x0 $y1]
    }
    lappend regions [list $x1 [lindex $right 1] [lindex $right 0] [lindex $right 2]]
}
foreach region $regions {
    lassign $region x0 y0 x1 y1
    set gap [expr {$x1 - $x0}]
    if {$gap > round($floorplan(row_min_width) * $dbu) && $gap < round($floorplan(gap_width) * $dbu)} {
        create_blockage -region [lmap value $region {expr {double($value) / $dbu}}] \
            -max_density $floorplan(gap_density)
    }
}

# Thin out the cells where a gap or a side margin opens into a channel
# Routes turn there from the gap into the channel, and the placer crowds the
# corners, where most macro pins lie. The middle slot's corners count too.
set band_edges [list 0 $south_margin $south_top $middle_bottom $middle_top $north_bottom $north_top $height]
set reach [expr {round($floorplan(mouth_reach) * $dbu)}]
set step [expr {round(([lindex [macro_size bank0] 1] - [lindex [macro_size ucode_hi] 1] + 1.0) * $dbu)}]
set mouths {}
foreach region $regions {
    lassign $region x0 y0 x1 y1
    set edges [expr {$x1 - $x0 < round($floorplan(gap_width) * $dbu) ? [list [list $x0 $x1]] :
        [list [list $x0 $x0] [list $x1 $x1]]}]
    foreach {bottom top} [lmap edge $band_edges {expr {round($edge * $dbu)}}] {
        # Take the bands that end at the row, give or take the microcode
        # macros' shorter height
        set next_to_row [expr {abs($top - $y0) <= $step || abs($bottom - $y1) <= $step}]
        if {$top <= $bottom || !$next_to_row} {
            continue
        }
        foreach edge $edges {
            lassign $edge u0 u1
            lappend mouths [list [expr {max(0, $u0 - $reach)}] $bottom [expr {min($die_width, $u1 + $reach)}] $top]
        }
    }
}
foreach mouth [lsort -unique $mouths] {
    create_blockage -region [lmap value $mouth {expr {double($value) / $dbu}}] -max_density $floorplan(mouth_density)
}
puts "floorplan: [llength [lsort -unique $mouths]] channel mouths held to $floorplan(mouth_density)% density"

# Hold the listed bands below the placement density, by the room that the
# later stages take there (the clock tree, its gate copies and repair)
foreach {name density} $floorplan(band_density) {
    if {![dict exists $band_boxes $name]} {
        error "floorplan: no band $name to hold to $density%"
    }
    create_blockage -region [dict get $band_boxes $name] -max_density $density
    puts "floorplan: $name open to placement on $density% of its area"
}

# Check that every macro pin has a row for its driver within reach
# A face beside a margin narrower than a tapped row has no row of its own,
# and its drivers then stand in the band next to the corner of its pins.
foreach role [dict keys $macro_roles] {
    lassign [farthest_pin [macro_instance $role]] distance pin
    if {$distance > $floorplan(driver_reach)} {
        error [format "floorplan: %s pin %s lies %.0f um from the nearest row" $role $pin $distance]
    }
    puts [format "floorplan: %-8s pins at most %.0f um from a row (%s)" $role $distance $pin]
}

# Read the pin file and match its ports with the netlist's
set pin_boxes [read_pin_file $floorplan(pin_file)]
set ports {}
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] ni {POWER GROUND}} {
        lappend ports [$bterm getName]
    }
}
set missing [lmap name $ports {if {[dict exists $pin_boxes $name]} continue; set name}]
set unknown [lmap name [dict keys $pin_boxes] {if {$name in $ports} continue; set name}]
if {[llength $missing]} {
    puts "floorplan: [llength $missing] signal ports of the netlist are not in $floorplan(pin_file): [join $missing {, }]"
}
if {[llength $unknown]} {
    puts "floorplan: [llength $unknown] ports of $floorplan(pin_file) are not in the netlist: [join $unknown {, }]"
}
if {[llength $missing] || [llength $unknown]} {
    error "floorplan: the netlist's signal ports and $floorplan(pin_file) differ"
}

# Planned spans by side
# The command pins cover their band on the west edge and the vertex pins
# theirs on the east edge, each widened by the set reach.
lassign $floorplan(pin_layers) horizontal_layer vertical_layer
proc band_span {name reach} {
    global band_boxes height
    lassign [dict get $band_boxes $name] x0 y0 x1 y1
    return [list [format %.0f [expr {max(2.0, $y0 - $reach)}]] [format %.0f [expr {min($height - 2.0, $y1 + $reach)}]]]
}
set pin_spans [list \
    west {s_axis_*} [band_span {*}$floorplan(command_pins)] \
    east {m_axis_*} [band_span {*}$floorplan(vertex_pins)] \
    south {pclk presetn psel penable pwrite paddr* pwdata* prdata* pready pslverr} \
        [list [format %.0f [expr {$width / 3}]] [format %.0f [expr {2 * $width / 3}]]] \
    north {clk rst_n} [list $floorplan(clock_pin_offset) [expr {$floorplan(clock_pin_offset) + 10}]] \
    north {scan_* test_mode} [list [expr {$floorplan(clock_pin_offset) + 20}] [format %.0f [expr {$width / 2}]]]]

# Keep the north and south pins out of the power grid's strap columns
set boxes {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        set box [$inst getBBox]
        lappend boxes [lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {expr {double($value) / $dbu}}]
    }
}
set pair_width [expr {2 * $pdn(strap_width) + $pdn(strap_spacing)}]
set excluded {}
foreach left [lindex [strap_pairs $width $height $boxes] 0] {
    lappend excluded [list [expr {$left - $floorplan(strap_pin_clearance)}] \
        [expr {$left + $pair_width + $floorplan(strap_pin_clearance)}]]
}

# Place each signal pin at its box in the pin file
# The box goes into the database as it stands. place_pin would stretch a
# met2 pin of 0.485 um to 0.49 um about its centre, which takes it off the
# manufacturing grid and across the die edge.
set die [$block getDieArea]
set problems {}
set side_counts {north 0 east 0 south 0 west 0}
foreach name $ports {
    lassign [dict get $pin_boxes $name] layer_name x0 y0 x1 y1
    set box [lmap value [list $x0 $y0 $x1 $y1] {expr {round($value * $dbu)}}]
    lassign $box u0 v0 u1 v1

    # Find its planned side and span
    set planned ""
    foreach {side patterns span} $pin_spans {
        foreach pattern $patterns {
            if {$planned eq "" && [string match $pattern $name]} {
                set planned [list $side {*}$span]
            }
        }
    }
    if {$planned eq ""} {
        lappend problems "$name has no planned side"
        continue
    }
    lassign $planned side low high

    # Check its edge, layer, span, strap columns and track
    set edges [list west [expr {$u0 == [$die xMin]}] east [expr {$u1 == [$die xMax]}] \
        south [expr {$v0 == [$die yMin]}] north [expr {$v1 == [$die yMax]}]]
    set touched [lmap {edge touches} $edges {if {!$touches} continue; set edge}]
    set inside [expr {$u0 >= [$die xMin] && $v0 >= [$die yMin] && $u1 <= [$die xMax] && $v1 <= [$die yMax]
        && $u0 < $u1 && $v0 < $v1}]
    if {!$inside || $touched ne [list $side]} {
        lappend problems "$name touches [expr {[llength $touched] ? [join $touched {, }] : {no edge}}] of the die, planned $side"
        continue
    }
    set vertical [expr {$side in {north south}}]
    set planned_layer [expr {$vertical ? $vertical_layer : $horizontal_layer}]
    set layer [$tech findLayer $layer_name]
    if {$layer_name ne $planned_layer || $layer eq "NULL"} {
        lappend problems "$name on $layer_name, planned $planned_layer"
        continue
    }
    set along [expr {$vertical ? ($x0 + $x1) / 2.0 : ($y0 + $y1) / 2.0}]
    if {$along < $low || $along > $high} {
        lappend problems [format "%s at %.3f um along the %s edge, outside %s to %s" $name $along $side $low $high]
    }
    foreach span [expr {$vertical ? $excluded : {}}] {
        lassign $span left right
        if {$along > $left && $along < $right} {
            lappend problems [format "%s at %.3f um in the strap column from %.2f to %.2f" $name $along $left $right]
        }
    }
    set grid [$block findTrackGrid $layer]
    set tracks [expr {$vertical ? [$grid getGridX] : [$grid getGridY]}]
    set centre [expr {$vertical ? ($u0 + $u1) / 2 : ($v0 + $v1) / 2}]
    if {($vertical ? $u0 + $u1 : $v0 + $v1) % 2 || [lsearch -exact -integer -sorted $tracks $centre] < 0} {
        lappend problems [format "%s off the %s tracks at %.3f um" $name $layer_name [expr {double($centre) / $dbu}]]
    }

    # Make the pin
    set pin [odb::dbBPin_create [$block findBTerm $name]]
    odb::dbBox_create $pin $layer {*}$box
    $pin setPlacementStatus PLACED
    dict incr side_counts $side
}
foreach problem $problems {
    puts "floorplan: pin $problem"
}
if {[llength $problems]} {
    error "floorplan: [llength $problems] pins of $floorplan(pin_file) break the planned sides, spans, layers or tracks"
}
puts "floorplan: [llength $ports] signal pins placed from $floorplan(pin_file)\
    ([join [lmap {side count} $side_counts {format "%d %s" $count $side}] {, }])"

# Record the sizes for the floorplan check
set outline_area [expr {$width * $height}]
set report [open $::env(LAYOUT_DIR)/reports/floorplan.txt w]
puts $report [format "outline_um %.2f %.2f" $width $height]
puts $report [format "cell_area_um2 %.0f" $cell_area]
puts $report [format "macro_area_um2 %.0f" $macro_area]
puts $report [format "utilization %.4f" [expr {$cell_area / ($outline_area - $macro_area)}]]
foreach {name box} $band_boxes {
    puts $report [format "band %s %.2f %.2f %.2f %.2f" $name {*}$box]
}
foreach column $columns {
    puts $report [format "column %s %.2f %.2f %.2f %.2f" {*}$column]
}
close $report

write_db $::env(LAYOUT_DIR)/1_floorplan.odb
write_def $::env(LAYOUT_DIR)/1_floorplan.def

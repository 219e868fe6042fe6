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

set bank_master [[macro_instance bank0] getMaster]
set ucode_master [[macro_instance ucode_hi] getMaster]
set bank_width [expr {double([$bank_master getWidth]) / $dbu}]
set bank_height [expr {double([$bank_master getHeight]) / $dbu}]
set ucode_width [expr {double([$ucode_master getWidth]) / $dbu}]
set ucode_height [expr {double([$ucode_master getHeight]) / $dbu}]
set height [expr {round($width * $floorplan(aspect) / $row_height) * $row_height}]
puts [format "floorplan: outline %.2f by %.2f um" $width $height]

set edge [expr {$floorplan(edge_rows) * $row_height}]
initialize_floorplan -die_area [list 0 0 $width $height] \
    -core_area [list 0 $edge $width [expr {$height - $edge}]] -site $floorplan(site)
source $::env(PLATFORM_DIR)/make_tracks.tcl

# Share out the free width and height
# The side margins take a set width for the routes round the outer faces,
# and the two gaps share the rest.
set free_width [expr {$width - 2 * $bank_width - $ucode_width}]
set free_height [expr {$height - 3 * $bank_height}]
set west_margin $floorplan(side_margin)
set east_margin $floorplan(side_margin)
set gap [expr {($free_width - $west_margin - $east_margin) / 2}]
lassign [share $free_height $floorplan(band_heights)] north_margin channel_a channel_b south_margin
puts [format "floorplan: side margins %.1f um, gaps %.1f um, bands %.1f %.1f %.1f %.1f um" \
    $west_margin $gap $north_margin $channel_a $channel_b $south_margin]
if {$gap < $floorplan(least_gap) || $channel_b < 3 * $row_height} {
    error "floorplan: outline too small for the macro rows"
}

# Nominal row edges from the band shares
set south_top [expr {$south_margin + $bank_height}]
set middle_top [expr {$south_top + $channel_b + $bank_height}]
set north_bottom [expr {$height - $north_margin - $bank_height}]
set west_edge $west_margin
set east_edge [expr {$width - $east_margin}]
set centre_edge [expr {($west_edge + $bank_width + $east_edge - $bank_width - $ucode_width) / 2}]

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

# Place the macros
# Port 1 faces the logic that reads it, port 0 the logic that writes it. The
# read data face covers only the set depth of its gcell, the opposite face
# takes the rest of the height's remainder, and the sides share the width's.
set placement {
    bank0    west   north FS
    ucode_hi centre north FS
    bank1    east   north S
    bank2    west   middle N
    bank3    east   middle FN
    ibuf     west   south N
    ucode_lo centre south N
    obuf     east   south FS
}
set row_bottom [dict create north $north_bottom middle [expr {$middle_top - $bank_height}] \
    south [expr {$south_top - $bank_height}]]
set row_top [dict create north [expr {$north_bottom + $bank_height}] middle $middle_top south $south_top]
foreach {role column row orient} $placement {
    set inst [macro_instance $role]
    set master [$inst getMaster]
    set macro_width [expr {double([$master getWidth]) / $dbu}]
    set macro_height [expr {double([$master getHeight]) / $dbu}]
    set remainder [expr {$macro_width - floor($macro_width / $gcell + 1e-6) * $gcell}]
    if {$remainder < 2 * $floorplan(macro_edge_offset)} {
        set remainder [expr {$remainder + $gcell}]
    }
    set side_depth [expr {$remainder / 2}]
    switch $column {
        west   {set x [snap $west_edge $side_depth low ceil]}
        centre {set x [snap $centre_edge $side_depth low]}
        east   {set x [expr {[snap $east_edge $side_depth high floor] - $macro_width}]}
    }
    if {$orient in {N FN}} {
        set y [expr {[snap [dict get $row_top $row] $floorplan(macro_edge_offset) high] - $macro_height}]
    } else {
        set y [snap [dict get $row_bottom $row] $floorplan(macro_edge_offset) low]
    }
    set x [expr {round($x * $dbu / 5.0) * 5.0 / $dbu}]
    set y [expr {round($y * $dbu / 5.0) * 5.0 / $dbu}]
    place_macro -macro_name [$inst getName] -location [list $x $y] \
        -orientation [dict get $orientation $orient] -exact
    $inst setPlacementStatus FIRM
    puts [format "floorplan: %-8s %-40s %8.2f %8.2f %s" $role [$inst getName] $x $y $orient]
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
set band_edges [list 0 [dict get $row_bottom south] [dict get $row_top south] [dict get $row_bottom middle] \
    [dict get $row_top middle] [dict get $row_bottom north] [dict get $row_top north] $height]
set reach [expr {round($floorplan(mouth_reach) * $dbu)}]
set step [expr {round(($bank_height - $ucode_height + 1.0) * $dbu)}]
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

# Place the pins by side
lassign $floorplan(pin_layers) horizontal_layer vertical_layer
set channel_b_bottom [expr {double([[[macro_instance ibuf] getBBox] yMax]) / $dbu}]
set channel_b_top [expr {double([[[macro_instance bank2] getBBox] yMin]) / $dbu}]
set apb_ports [get_ports {pclk presetn psel penable pwrite paddr* pwdata* prdata* pready pslverr}]
# The command pins cover channel B and the foot of the ibuf margin, since
# bank2's port 0 pins come down the margin above channel B. The vertex pins
# cover the south margin and the foot of the obuf margin.
set south_margin_top [expr {double([[[macro_instance obuf] getBBox] yMin]) / $dbu}]
set_io_pin_constraint -pin_names [get_ports s_axis_*] \
    -region [format "left:%.0f-%.0f" [expr {$channel_b_bottom - 40}] $channel_b_top]
set_io_pin_constraint -pin_names [get_ports m_axis_*] \
    -region [format "right:%.0f-%.0f" $row_height [expr {$south_margin_top + 60}]]
set_io_pin_constraint -pin_names $apb_ports \
    -region [format "bottom:%.0f-%.0f" [expr {$width / 3}] [expr {2 * $width / 3}]]
set_io_pin_constraint -pin_names [get_ports {clk rst_n}] \
    -region [format "top:%.0f-%.0f" $floorplan(clock_pin_offset) [expr {$floorplan(clock_pin_offset) + 10}]]
set_io_pin_constraint -pin_names [get_ports {scan_* test_mode}] \
    -region [format "top:%.0f-%.0f" [expr {$floorplan(clock_pin_offset) + 20}] [expr {$width / 2}]]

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
    set span [format "%.2f-%.2f" [expr {$left - $floorplan(strap_pin_clearance)}] \
        [expr {$left + $pair_width + $floorplan(strap_pin_clearance)}]]
    lappend excluded -exclude bottom:$span -exclude top:$span
}
place_pins -hor_layers $horizontal_layer -ver_layers $vertical_layer {*}$excluded

# Record the sizes for the floorplan check
set outline_area [expr {$width * $height}]
set report [open $::env(LAYOUT_DIR)/reports/floorplan.txt w]
puts $report [format "outline_um %.2f %.2f" $width $height]
puts $report [format "cell_area_um2 %.0f" $cell_area]
puts $report [format "macro_area_um2 %.0f" $macro_area]
puts $report [format "utilization %.4f" [expr {$cell_area / ($outline_area - $macro_area)}]]
close $report

write_db $::env(LAYOUT_DIR)/1_floorplan.odb
write_def $::env(LAYOUT_DIR)/1_floorplan.def

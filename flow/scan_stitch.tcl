# Scan stitching

source [file join [file dirname [info script]] settings.tcl]

read_db $::env(LAYOUT_DIR)/4_global_place.odb
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

proc centre {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return NULL
}

# Trace a clock pin back through buffers, inverters and clock gates to its
# port, and note whether it arrives inverted
proc clock_source {net} {
    global clock_cache
    if {[info exists clock_cache($net)]} {
        return $clock_cache($net)
    }
    set iterm [driver $net]
    if {$iterm eq "NULL"} {
        set ports [$net getBTerms]
        set result [list [expr {[llength $ports] ? [[lindex $ports 0] getName] : "none"}] 0]
    } else {
        set inst [$iterm getInst]
        set input [$inst findITerm CLK]
        if {$input eq "NULL"} {
            set input [$inst findITerm A]
        }
        if {$input eq "NULL" || [$input getNet] eq "NULL"} {
            error "scan stitch: clock of [$inst getName] cannot be traced"
        }
        lassign [clock_source [$input getNet]] port inverted
        if {[regexp {inv} [[$inst getMaster] getName]]} {
            set inverted [expr {!$inverted}]
        }
        set result [list $port $inverted]
    }
    set clock_cache($net) $result
    return $result
}

# Order flops down the left half of a strip and back up the right half, in
# bands that alternate direction, so each chain starts and ends at the top
proc loop_order {flops} {
    global scan
    set band [expr {round($scan(band_height) * [[ord::get_db_block] getDbUnitsPerMicron])}]
    set by_x [lsort -integer -index 1 $flops]
    set half [expr {[llength $by_x] / 2}]
    set order {}
    foreach part [list [lrange $by_x 0 $half-1] [lrange $by_x $half end]] direction {down up} {
        set keyed {}
        foreach flop $part {
            lassign $flop inst x y
            set row [expr {$y / $band}]
            if {$direction eq "down"} {
                set row [expr {-$row}]
            }
            set across [expr {$row % 2 ? -$x : $x}]
            lappend keyed [list $row $across $inst]
        }
        foreach item [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {
            lappend order [lindex $item 2]
        }
    }
    return $order
}

# Collect the scan flops by clock
set clocked {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] findMTerm SCD] eq "NULL"} {
        continue
    }
    lassign [clock_source [[$inst findITerm CLK] getNet]] port inverted
    if {$inverted} {
        error "scan stitch: [$inst getName] is clocked on the falling edge"
    }
    lassign [centre $inst] x y
    dict lappend clocked $port [list $inst $x $y]
}
foreach port [dict keys $clocked] {
    if {$port ni {clk pclk}} {
        error "scan stitch: [llength [dict get $clocked $port]] flops clocked from $port"
    }
}

# Split the clk flops into vertical strips of equal count
set chains {}
set core_flops [lsort -integer -index 1 [dict get $clocked clk]]
set strips [expr {$scan(chains) - 1}]
for {set k 0} {$k < $strips} {incr k} {
    set first [expr {$k * [llength $core_flops] / $strips}]
    set last [expr {($k + 1) * [llength $core_flops] / $strips - 1}]
    lappend chains [loop_order [lrange $core_flops $first $last]]
}
lappend chains [loop_order [dict get $clocked pclk]]

# Keep a synchronizer's first stage off the end of a chain
set chains [lmap chain $chains {
    set tail [expr {[llength $chain] - 1}]
    set swap $tail
    while {$swap > 0 && [regexp $scan(sync_first_stage) [[lindex $chain $swap] getName]]} {
        incr swap -1
    }
    if {$swap != $tail} {
        set moved [lindex $chain $swap]
        lset chain $swap [lindex $chain $tail]
        lset chain $tail $moved
    }
    set chain
}]

proc port_net {name} {
    set block [ord::get_db_block]
    set port [$block findBTerm $name]
    set net [$port getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block "${name}_net"]
        $port connect $net
    }
    return $net
}

proc output_net {inst pin name} {
    set iterm [$inst findITerm $pin]
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create [ord::get_db_block] $name]
        $iterm connect $net
    }
    return $net
}

proc place_at {inst x y} {
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
}

# Remove a cell that drives nothing, and the cells that fed only it
proc remove_unloaded {inst} {
    set inputs {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$iterm getSigType] in {POWER GROUND}} {
            continue
        }
        if {[$iterm isOutputSignal]} {
            if {[llength [$net getITerms]] > 1 || [llength [$net getBTerms]] > 0} {
                return
            }
        } else {
            lappend inputs $net
        }
    }
    odb::dbInst_destroy $inst
    foreach net $inputs {
        set source [driver $net]
        if {$source ne "NULL"} {
            remove_unloaded [$source getInst]
        }
    }
}

# Stitch each chain from scan_in[k] to scan_out[k]
set buffer_master [$db findMaster $scan(out_buffer)]
for {set k 0} {$k < [llength $chains]} {incr k} {
    set chain [lindex $chains $k]
    set previous [port_net "scan_in\[$k\]"]
    set length 0
    set last_xy {}
    set position 0
    foreach inst $chain {
        set scd [$inst findITerm SCD]
        if {[$scd getNet] ne "NULL"} {
            $scd disconnect
        }
        $scd connect $previous
        set previous [output_net $inst Q "scan_chain${k}_[incr position]"]
        set xy [centre $inst]
        if {$last_xy ne ""} {
            incr length [expr {abs([lindex $xy 0] - [lindex $last_xy 0]) + abs([lindex $xy 1] - [lindex $last_xy 1])}]
        }
        set last_xy $xy
    }

    # Drive scan_out[k] from the last flop through a buffer, in place of the
    # tie that synthesis left on the port
    set out_net [port_net "scan_out\[$k\]"]
    foreach iterm [$out_net getITerms] {
        if {[$iterm isOutputSignal]} {
            set tie [$iterm getInst]
            $iterm disconnect
            remove_unloaded $tie
        }
    }
    set buffer [odb::dbInst_create $block $buffer_master "scan_out${k}_buffer"]
    [$buffer findITerm A] connect $previous
    [$buffer findITerm X] connect $out_net
    place_at $buffer {*}$last_xy
    puts [format "scan stitch: chain %d %5d flops, %6.0f um" $k [llength $chain] [expr {double($length) / $dbu}]]
}

# Split a set of pins in two along its longer side until each part fits
proc clusters {items limit} {
    if {[llength $items] <= $limit} {
        return [list $items]
    }
    set xs [lmap item $items {lindex $item 1}]
    set ys [lmap item $items {lindex $item 2}]
    set spread_x [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set spread_y [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    set sorted [lsort -integer -index [expr {$spread_x >= $spread_y ? 1 : 2}] $items]
    set half [expr {[llength $sorted] / 2}]
    return [concat [clusters [lrange $sorted 0 $half-1] $limit] [clusters [lrange $sorted $half end] $limit]]
}

# Build a buffer tree on scan_en by location
set enable_net [port_net scan_en]
$enable_net setDoNotTouch 0
set sinks {}
foreach iterm [$enable_net getITerms] {
    lappend sinks [list $iterm {*}[centre [$iterm getInst]]]
}
set enable_master [$db findMaster $scan(buffer)]
set level 0
set buffers 0
while {[llength $sinks] > $scan(enable_fanout)} {
    incr level
    set next {}
    foreach cluster [clusters $sinks $scan(enable_fanout)] {
        set buffer [odb::dbInst_create $block $enable_master "scan_en_buffer[incr buffers]"]
        set net [odb::dbNet_create $block "scan_en_level${level}_$buffers"]
        [$buffer findITerm X] connect $net
        set xs [lmap item $cluster {lindex $item 1}]
        set ys [lmap item $cluster {lindex $item 2}]
        set mean_x [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}]
        set mean_y [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]
        set nearest {}
        foreach item $cluster {
            lassign $item iterm x y
            set distance [expr {abs($x - $mean_x) + abs($y - $mean_y)}]
            if {$nearest eq "" || $distance < [lindex $nearest 0]} {
                set nearest [list $distance $x $y]
            }
            $iterm disconnect
            $iterm connect $net
        }
        # Put the buffer at the sink nearest the middle, which lies in a row.
        lassign $nearest - x y
        place_at $buffer $x $y
        set input [$buffer findITerm A]
        $input connect $enable_net
        lappend next [list $input $x $y]
    }
    set sinks $next
    puts "scan stitch: scan_en level $level, [llength $next] buffers"
}

# Join the new buffers to the supplies
global_connect

write_db $::env(LAYOUT_DIR)/5_scan_stitch.odb

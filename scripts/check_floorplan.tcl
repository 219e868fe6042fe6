# Floorplan and scan check

source flow/settings.tcl
source flow/macros.tcl

read_lef $::env(TECH_LEF)
read_lef $::env(CELL_LEF)
foreach lef $::env(MACRO_LEFS) {
    read_lef $lef
}
read_def $::env(CHECK_DEF)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set width [expr {double([$die xMax] - [$die xMin]) / $dbu}]
set height [expr {double([$die yMax] - [$die yMin]) / $dbu}]

set items {outline utilization macros keepouts bands pins scan layers}
if {[info exists ::env(CHECK_ITEMS)]} {
    set items $::env(CHECK_ITEMS)
}
set failures 0
set open_items 0

# Read the open items that signoff/pending lists for this check
set pending_file signoff/pending
if {[info exists ::env(PENDING)]} {
    set pending_file $::env(PENDING)
}
set listed {}
if {[file exists $pending_file]} {
    set handle [open $pending_file]
    foreach line [split [read $handle] "\n"] {
        if {[regexp {^floorplan-(\S+)\s} $line -> item]} {
            lappend listed $item
        }
    }
    close $handle
}

# A listed miss is open and still printed; a listed item that passes is an error
proc result {item passed detail} {
    global failures open_items listed
    set is_listed [expr {$item in $listed}]
    if {$passed && !$is_listed} {
        puts "check $item: PASS $detail"
    } elseif {$passed} {
        puts "check $item: FAIL passes, but signoff/pending still lists floorplan-$item ($detail)"
        incr failures
    } elseif {$is_listed} {
        puts "check $item: OPEN $detail (listed in signoff/pending)"
        incr open_items
    } else {
        puts "check $item: FAIL $detail"
        incr failures
    }
}

proc um {value} {
    global dbu
    return [expr {double($value) / $dbu}]
}

proc box_um {box} {
    return [list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
}

# Planned macros by name pattern, row, column and orientation
set plan {
    bank0    u_bank0    north west   FS
    ucode_hi u_ucode_hi north centre FS
    bank1    u_bank1    north east   S
    bank2    u_bank2    middle west  N
    ucode_lo u_ucode_lo middle centre N
    bank3    u_bank3    middle east  FN
    ibuf     u_ibuf     south west   FS
    obuf     u_obuf     south east   FS
}
set def_orientation {R0 N R180 S MY FN MX FS}

proc find_macro {pattern} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] isBlock] && [regexp "(^|\[./\])$pattern\[./\]" [$inst getName]]} {
            lappend found $inst
        }
    }
    return $found
}

set macro_boxes {}
foreach {role pattern row column orient} $plan {
    set found [find_macro $pattern]
    if {[llength $found] == 1} {
        dict set macro_boxes $role [box_um [[lindex $found 0] getBBox]]
        set orient [[lindex $found 0] getOrient]
        if {[dict exists $def_orientation $orient]} {
            set orient [dict get $def_orientation $orient]
        }
        dict set macro_orients $role $orient
    }
}

# Outline
if {"outline" in $items} {
    set ratio [expr {$width / $height}]
    result outline [expr {abs($ratio - 4.0 / 3) < 0.01}] [format "%.1f by %.1f um, ratio %.3f" $width $height $ratio]
}

# Utilization at the floorplan
if {"utilization" in $items} {
    set target 0.46
    set figures {}
    if {[info exists ::env(CHECK_FLOORPLAN)] && [file readable $::env(CHECK_FLOORPLAN)]} {
        set file [open $::env(CHECK_FLOORPLAN)]
        foreach line [split [read $file] \n] {
            if {[llength $line] >= 2} {
                dict set figures [lindex $line 0] [lrange $line 1 end]
            }
        }
        close $file
    }
    if {![dict exists $figures utilization] || ![dict exists $figures outline_um]} {
        result utilization 0 "no floorplan figures to read"
    } else {
        set utilization [dict get $figures utilization]
        lassign [dict get $figures outline_um] planned_width planned_height
        set passed [expr {abs($utilization - $target) <= 0.01 && $floorplan(utilization) == $target &&
            abs($planned_width - $width) < 0.01 && abs($planned_height - $height) < 0.01}]
        result utilization $passed [format "%.3f at the floorplan against %.2f, setting %.2f" \
            $utilization $target $floorplan(utilization)]
    }
}

# Macro orientations and rows
if {"macros" in $items} {
    set passed 1
    set details {}
    foreach {role pattern row column orient} $plan {
        set found [find_macro $pattern]
        if {[llength $found] != 1} {
            set passed 0
            lappend details "$role matches [llength $found] macros"
            continue
        }
        set actual [dict get $macro_orients $role]
        if {$actual ne $orient} {
            set passed 0
            lappend details "$role is $actual, planned $orient"
        }
    }
    if {[dict size $macro_boxes] == 8} {
        set rows {north {bank0 ucode_hi bank1} middle {bank2 ucode_lo bank3} south {ibuf obuf}}
        foreach {upper lower} {north middle middle south} {
            foreach high [dict get $rows $upper] {
                foreach low [dict get $rows $lower] {
                    if {[lindex [dict get $macro_boxes $high] 1] <= [lindex [dict get $macro_boxes $low] 3]} {
                        set passed 0
                        lappend details "$high is not above $low"
                    }
                }
            }
        }
        foreach {row members} $rows {
            foreach left [lrange $members 0 end-1] right [lrange $members 1 end] {
                if {[lindex [dict get $macro_boxes $left] 2] >= [lindex [dict get $macro_boxes $right] 0]} {
                    set passed 0
                    lappend details "$left is not west of $right"
                }
            }
        }
    }
    result macros $passed [expr {$passed ? "8 SRAMs in their planned rows and orientations" : [join $details "; "]}]
}

# Keep-outs around the macros
if {"keepouts" in $items} {
    set halos {}
    dict for {role box} $macro_boxes {
        lassign $box x0 y0 x1 y1
        lappend halos $role [list [expr {$x0 - $floorplan(halo_x) + 0.001}] [expr {$y0 - $floorplan(halo_y) + 0.001}] \
            [expr {$x1 + $floorplan(halo_x) - 0.001}] [expr {$y1 + $floorplan(halo_y) - 0.001}]]
    }
    set intruders {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock] || ![$inst isPlaced]} {
            continue
        }
        lassign [box_um [$inst getBBox]] x0 y0 x1 y1
        foreach {role halo} $halos {
            lassign $halo h0 k0 h1 k1
            if {$x0 < $h1 && $h0 < $x1 && $y0 < $k1 && $k0 < $y1} {
                lappend intruders "[$inst getName] in $role"
            }
        }
    }
    foreach row [$block getRows] {
        lassign [box_um [$row getBBox]] x0 y0 x1 y1
        foreach {role halo} $halos {
            lassign $halo h0 k0 h1 k1
            if {$x0 < $h1 && $h0 < $x1 && $y0 < $k1 && $k0 < $y1} {
                lappend intruders "row [$row getName] in $role"
            }
        }
    }
    result keepouts [expr {[llength $intruders] == 0}] \
        [expr {[llength $intruders] ? "[llength $intruders] intrusions, first [lindex $intruders 0]" : "halos of $floorplan(halo_x) by $floorplan(halo_y) um clear"}]
}

# Density of each band against its own limit, fill and taps left out
# The slot holds logic with few macro pins at its edge, and 70% is about the
# routed density at which such logic still routes on met1 to met4. The
# channels also carry the SRAM faces' nets along them, and the margins and
# the gaps between the macros mainly carry routes round and past them.
if {"bands" in $items} {
    set limits {slot 0.70 channel_a 0.65 channel_b 0.65 north_margin 0.40 south_margin 0.40 columns 0.25}
    set bands {}
    if {[info exists ::env(CHECK_FLOORPLAN)] && [file readable $::env(CHECK_FLOORPLAN)]} {
        set file [open $::env(CHECK_FLOORPLAN)]
        foreach line [split [read $file] \n] {
            if {[lindex $line 0] eq "band"} {
                lappend bands [lindex $line 1] [lrange $line 2 5]
            } elseif {[lindex $line 0] eq "column" && [lindex $line 4] - [lindex $line 2] < 200} {
                lappend bands columns [lrange $line 2 5]
            }
        }
        close $file
    }
    set names [lsort -unique [lmap {name band} $bands {set name}]]
    if {[llength $names] != [dict size $limits]} {
        result bands 0 "the floorplan report gives [llength $names] of the [dict size $limits] regions"
    } else {
        foreach name $names {
            set cells($name) 0.0
            set free($name) 0.0
        }
        foreach {name band} $bands {
            lassign $band b0 c0 b1 c1
            set area [expr {($b1 - $b0) * ($c1 - $c0)}]
            dict for {role box} $macro_boxes {
                lassign $box x0 y0 x1 y1
                set w [expr {min($x1, $b1) - max($x0, $b0)}]
                set h [expr {min($y1, $c1) - max($y0, $c0)}]
                if {$w > 0 && $h > 0} {
                    set area [expr {$area - $w * $h}]
                }
            }
            set free($name) [expr {$free($name) + $area}]
        }
        foreach inst [$block getInsts] {
            set master [$inst getMaster]
            if {[$master isBlock] || ![$inst isPlaced] || [$master getType] in {CORE_SPACER CORE_WELLTAP}} {
                continue
            }
            lassign [box_um [$inst getBBox]] x0 y0 x1 y1
            set x [expr {($x0 + $x1) / 2}]
            set y [expr {($y0 + $y1) / 2}]
            foreach {name band} $bands {
                lassign $band b0 c0 b1 c1
                if {$x >= $b0 && $x < $b1 && $y >= $c0 && $y < $c1} {
                    set cells($name) [expr {$cells($name) + ($x1 - $x0) * ($y1 - $y0)}]
                    break
                }
            }
        }
        set passed 1
        set detail {}
        foreach name $names {
            set density [expr {$cells($name) / max($free($name), 1.0)}]
            set limit [dict get $limits $name]
            if {$density > $limit} {
                set passed 0
            }
            lappend detail [format "%s %.1f%% of %.0f%%" $name [expr {100 * $density}] [expr {100 * $limit}]]
        }
        result bands $passed [join $detail ", "]
    }
}

# Pin sides, and each pin at its place in the pin file
if {"pins" in $items} {
    set sides {}
    foreach pattern {s_axis_*} { dict set sides $pattern west }
    foreach pattern {m_axis_*} { dict set sides $pattern east }
    foreach pattern {pclk presetn psel penable pwrite paddr* pwdata* prdata* pready pslverr} {
        dict set sides $pattern south
    }
    foreach pattern {clk rst_n scan_* test_mode} { dict set sides $pattern north }
    set wrong {}
    set count 0
    foreach port [$block getBTerms] {
        set name [$port getName]
        if {[$port getSigType] in {POWER GROUND}} {
            continue
        }
        incr count
        set planned ""
        dict for {pattern side} $sides {
            if {[string match $pattern $name]} {
                set planned $side
                break
            }
        }
        set pins [$port getBPins]
        if {$planned eq "" || [llength $pins] == 0} {
            lappend wrong "$name unplanned or unplaced"
            continue
        }
        foreach pin $pins {
            foreach shape [$pin getBoxes] {
                lassign [box_um $shape] x0 y0 x1 y1
                set layer [[$shape getTechLayer] getName]
                set gaps [list west $x0 east [expr {$width - $x1}] south $y0 north [expr {$height - $y1}]]
                set side [lindex [lsort -stride 2 -index 1 -real $gaps] 0]
                if {$side ne $planned} {
                    lappend wrong "$name on $side, planned $planned"
                } elseif {$name in {clk rst_n} && $x1 > 100.0} {
                    lappend wrong "$name at x $x0, not at the northwest corner"
                } elseif {[string match scan_* $name] || $name eq "test_mode"} {
                    if {$x1 > $width / 2} {
                        lappend wrong "$name in the east half"
                    }
                }
                if {$layer ni {met2 met3}} {
                    lappend wrong "$name on $layer"
                }
            }
        }
    }
    set sides_detail [expr {[llength $wrong] ? "[llength $wrong] misplaced, first [lindex $wrong 0]" : "$count ports on their planned sides"}]

    # Compare each signal pin's shapes with its box in the pin file
    set pin_file $floorplan(pin_file)
    if {[info exists ::env(CHECK_PIN_FILE)]} {
        set pin_file $::env(CHECK_PIN_FILE)
    }
    set pin_boxes [read_pin_file $pin_file]
    set moved {}
    set held 0
    foreach port [$block getBTerms] {
        set name [$port getName]
        if {[$port getSigType] in {POWER GROUND}} {
            continue
        }
        if {![dict exists $pin_boxes $name]} {
            lappend moved "$name is not in the pin file"
            continue
        }
        set shapes {}
        foreach pin [$port getBPins] {
            foreach shape [$pin getBoxes] {
                lappend shapes [list [[$shape getTechLayer] getName] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
            }
        }
        lassign [dict get $pin_boxes $name] layer x0 y0 x1 y1
        set planned [list $layer {*}[lmap value [list $x0 $y0 $x1 $y1] {expr {round($value * $dbu)}}]]
        if {$shapes eq [list $planned]} {
            incr held
            continue
        }
        if {[llength $shapes] != 1} {
            lappend moved "$name has [llength $shapes] shapes, the pin file one on $layer"
            continue
        }
        lassign [lindex $shapes 0] actual_layer u0 v0 u1 v1
        lassign [lrange $planned 1 end] p0 q0 p1 q1
        if {$actual_layer ne $layer || $u1 - $u0 != $p1 - $p0 || $v1 - $v0 != $q1 - $q0} {
            lappend moved [format "%s is %.3f by %.3f um on %s, the pin file has %.3f by %.3f um on %s" $name \
                [um [expr {$u1 - $u0}]] [um [expr {$v1 - $v0}]] $actual_layer [um [expr {$p1 - $p0}]] [um [expr {$q1 - $q0}]] $layer]
        } else {
            lappend moved [format "%s moved by %.3f %.3f um, centre at %.3f %.3f against %.3f %.3f in the pin file" $name \
                [um [expr {$u0 - $p0}]] [um [expr {$v0 - $q0}]] [um [expr {($u0 + $u1) / 2.0}]] [um [expr {($v0 + $v1) / 2.0}]] \
                [um [expr {($p0 + $p1) / 2.0}]] [um [expr {($q0 + $q1) / 2.0}]]]
        }
    }
    foreach name [dict keys $pin_boxes] {
        if {[$block findBTerm $name] eq "NULL"} {
            lappend moved "$name of the pin file is not in the design"
        }
    }
    foreach problem [lrange $moved 0 19] {
        puts "check pins: $problem"
    }
    if {[llength $moved] > 20} {
        puts "check pins: and [expr {[llength $moved] - 20}] more"
    }
    set file_detail "$held of [dict size $pin_boxes] pins at the pin file's place ($pin_file)"
    if {[llength $moved]} {
        append file_detail ", first [lindex $moved 0]"
    }
    result pins [expr {[llength $wrong] == 0 && [llength $moved] == 0}] "$sides_detail, $file_detail"
}

# Scan chains
proc driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return NULL
}

proc clock_port {net} {
    for {set depth 0} {$depth < 64} {incr depth} {
        set iterm [driver $net]
        if {$iterm eq "NULL"} {
            set ports [$net getBTerms]
            return [expr {[llength $ports] ? [[lindex $ports 0] getName] : "none"}]
        }
        set inst [$iterm getInst]
        set input [$inst findITerm CLK]
        if {$input eq "NULL"} {
            set input [$inst findITerm A]
        }
        if {$input eq "NULL" || [$input getNet] eq "NULL"} {
            return "none"
        }
        set net [$input getNet]
    }
    return "none"
}

# The driven output of a buffer or inverter whose input is this pin
proc repeater_output {iterm} {
    if {[[$iterm getMTerm] getName] ne "A"} {
        return NULL
    }
    foreach pin {X Y} {
        set output [[$iterm getInst] findITerm $pin]
        if {$output ne "NULL" && [$output getNet] ne "NULL"} {
            return $output
        }
    }
    return NULL
}

# Whether a cell only repeats its input, as the buffers and inverters that
# repair puts into scan paths do
proc is_repeater {inst} {
    return [regexp {__(buf|bufbuf|bufinv|inv|clkbuf|clkinv|clkdlybuf|dlygate|dlymetal)} [[$inst getMaster] getName]]
}

# Whether a net reaches a port directly or through repeaters
proc reaches_port {net name {depth 0}} {
    foreach bterm [$net getBTerms] {
        if {[$bterm getName] eq $name} {
            return 1
        }
    }
    foreach iterm [$net getITerms] {
        if {$depth >= 64 || ![$iterm isInputSignal] || ![is_repeater [$iterm getInst]]} {
            continue
        }
        set output [repeater_output $iterm]
        if {$output ne "NULL" && [reaches_port [$output getNet] $name [expr {$depth + 1}]]} {
            return 1
        }
    }
    return 0
}

# Scan flops whose SCD a net drives, directly or through repeaters
proc scan_loads {net {depth 0}} {
    set found {}
    foreach iterm [$net getITerms] {
        if {[[$iterm getMTerm] getName] eq "SCD"} {
            lappend found [$iterm getInst]
        } elseif {$depth < 24 && [$iterm isInputSignal] && [is_repeater [$iterm getInst]]} {
            set output [repeater_output $iterm]
            if {$output ne "NULL"} {
                lappend found {*}[scan_loads [$output getNet] [expr {$depth + 1}]]
            }
        }
    }
    return $found
}

# Largest number of loads on any net of a buffer tree
proc widest_fanout {net} {
    set widest 0
    set loads 0
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
            continue
        }
        incr loads
        set output [repeater_output $iterm]
        if {$output ne "NULL"} {
            set widest [expr {max($widest, [widest_fanout [$output getNet]])}]
        }
    }
    return [expr {max($widest, $loads)}]
}

if {"scan" in $items} {
    set problems {}
    set flops {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] findMTerm SCD] ne "NULL"} {
            dict set flops [$inst getName] 0
        }
    }
    set chained 0
    for {set k 0} {$k < $scan(chains)} {incr k} {
        set port [$block findBTerm "scan_in\[$k\]"]
        if {$port eq "NULL" || [$port getNet] eq "NULL"} {
            lappend problems "scan_in\[$k\] missing or open"
            continue
        }
        set net [$port getNet]
        set length 0
        set clocks {}
        set last ""
        while 1 {
            set next [scan_loads $net]
            if {[llength $next] != 1} {
                break
            }
            set flop [lindex $next 0]
            if {[dict get $flops [$flop getName]]} {
                lappend problems "[$flop getName] reached twice"
                break
            }
            dict set flops [$flop getName] 1
            incr length
            dict set clocks [clock_port [[$flop findITerm CLK] getNet]] 1
            set last [$flop getName]
            set net [[$flop findITerm Q] getNet]
            if {$net eq "NULL"} {
                break
            }
        }
        set ends_at_port [expr {$net ne "NULL" && [reaches_port $net "scan_out\[$k\]"]}]
        incr chained $length
        set expected [expr {$k == $scan(pclk_chain) ? "pclk" : "clk"}]
        if {!$ends_at_port} {
            lappend problems "chain $k does not reach scan_out\[$k\]"
        }
        if {$length == 0 || [dict keys $clocks] ne [list $expected]} {
            lappend problems "chain $k has $length flops on [join [dict keys $clocks] ,], expected $expected"
        }
        if {[regexp $scan(sync_first_stage) $last]} {
            lappend problems "chain $k ends on synchronizer stage $last"
        }
        puts [format "check scan: chain %d, %d flops on %s" $k $length [join [dict keys $clocks] ,]]
    }
    set loose [expr {[dict size $flops] - $chained}]
    if {$loose} {
        lappend problems "$loose scan flops on no chain"
    }
    set enable [[$block findBTerm scan_en] getNet]
    set widest [expr {$enable eq "NULL" ? 0 : [widest_fanout $enable]}]
    if {$widest > $scan(enable_fanout)} {
        lappend problems "a scan_en net drives $widest pins"
    }
    result scan [expr {[llength $problems] == 0}] [expr {[llength $problems] ?
        "[llength $problems] problems, first [lindex $problems 0]" :
        "$scan(chains) chains hold all [dict size $flops] scan flops, scan_en fanout at most $widest"}]
}

# Routing layers
if {"layers" in $items} {
    set problems {}
    if {$place(signal_layers) ne "met1-met4"} {
        lappend problems "signal layers set to $place(signal_layers)"
    }
    lassign [split $place(clock_layers) -] low high
    if {$high ni {met1 met2 met3 met4}} {
        lappend problems "clock layers set to $place(clock_layers)"
    }
    foreach net [$block getNets] {
        foreach wire [$net getSWires] {
            foreach shape [$wire getWires] {
                if {[$shape isVia] || [[$shape getTechLayer] getName] ne "met5"} {
                    continue
                }
                if {[$net getSigType] ni {POWER GROUND}} {
                    lappend problems "signal net [$net getName] on met5"
                    continue
                }
                lassign [box_um $shape] x0 y0 x1 y1
                set over 0
                dict for {role box} $macro_boxes {
                    lassign $box m0 n0 m1 n1
                    set reach [expr {$floorplan(halo_x)}]
                    if {$x0 >= $m0 - $reach && $x1 <= $m1 + $reach && $y0 >= $n0 && $y1 <= $n1} {
                        set over 1
                    }
                }
                if {!$over} {
                    lappend problems "[$net getName] on met5 away from the SRAMs at $x0 $y0"
                }
            }
        }
    }
    foreach port [$block getBTerms] {
        foreach pin [$port getBPins] {
            foreach shape [$pin getBoxes] {
                if {[[$shape getTechLayer] getName] eq "met5" && [$port getSigType] ni {POWER GROUND}} {
                    lappend problems "port [$port getName] on met5"
                }
            }
        }
    }
    result layers [expr {[llength $problems] == 0}] [expr {[llength $problems] ?
        "[llength $problems] problems, first [lindex $problems 0]" : "signals on met1 to met4, met5 only for supply over the SRAMs"}]
}

if {$failures} {
    puts "check floorplan: FAIL ($failures of [llength $items] items)"
    exit 1
}
if {$open_items} {
    puts "check floorplan: OPEN ($open_items of [llength $items] items listed in signoff/pending)"
    exit 0
}
puts "check floorplan: PASS ([llength $items] items)"

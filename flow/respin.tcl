# Metal-only respin

source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] backend_settings.tcl]
source [file join [file dirname [info script]] respin_settings.tcl]
source [file join [file dirname [info script]] respin_chain_settings.tcl]
source [file join [file dirname [info script]] checks.tcl]
source [file join [file dirname [info script]] timing.tcl]

set out $::env(RESPIN_DIR)
file mkdir $out/reports

read_db $::env(RESPIN_BASE)
read_corners
set ::clock_tree_built 1
read_constraints $::env(FLOW_SDC)
set_propagated_clock [all_clocks]
source [file join [file dirname [info script]] rc.tcl]
set_thread_count $respin(threads)
set_routing_layers -signal $route(signal_layers) -clock $route(clock_layers)
foreach {layer adjustment} $route(layer_adjustment) {
    set_global_routing_layer_adjustment $layer $adjustment
}
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc microns {value} {
    global dbu
    return [expr {double($value) / $dbu}]
}

proc centre {inst} {
    set box [$inst getBBox]
    return [list [microns [expr {([$box xMin] + [$box xMax]) / 2}]] [microns [expr {([$box yMin] + [$box yMax]) / 2}]]]
}

proc manhattan {a b} {
    return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

proc find_net {name} {
    set net [[ord::get_db_block] findNet $name]
    if {$net eq "NULL"} {
        error "respin: no net $name"
    }
    return $net
}

proc driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    error "respin: net [$net getName] has no driver"
}

proc new_net {name} {
    set block [ord::get_db_block]
    if {[$block findNet $name] ne "NULL"} {
        error "respin: net $name is there already"
    }
    return [odb::dbNet_create $block $name]
}

# Time the design on its extracted wires
# Timing sees the extracted wires only once they come back as SPEF.
proc time_design {stage} {
    global out
    extract_corners $out/$stage
    report_corners "respin: $stage"
}

# Print the worst setup slack of the paths through the given pins at each corner
proc report_through {stage label pins} {
    foreach corner {slow fast} {
        set paths [find_timing_paths -scenes $corner -through $pins -path_delay max]
        if {![llength $paths]} {
            puts [format "respin: %s %-4s %s: no path" $stage $corner $label]
            continue
        }
        puts [format "respin: %s %-4s %s: setup slack %7.3f ns" $stage $corner $label [get_property [lindex $paths 0] slack]]
    }
}

proc product_pins {} {
    global respin
    set pins {}
    foreach bits [concat {*}$respin(exponent_gates)] {
        foreach {bit kind} $bits {
            lappend pins [get_pins -of_objects [get_nets [format $respin(product) $bit]] -filter "direction == output"]
        }
    }
    return $pins
}

# Collect the spare groups
# A group is the cells whose inputs one kept tie cell holds low. Each cell
# goes by the kind of its role in the spare settings (mux0 and mux1 are mux).
set kinds {}
foreach {role master} $spares(group) {
    dict set kinds $master [regsub {[0-9]+$} $role {}]
}
set tie_master [dict get $spares(group) $spares(tie_role)]
set groups {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $tie_master} {
        continue
    }
    set low [[$inst findITerm LO] getNet]
    if {$low eq "NULL" || ![$low isDoNotTouch]} {
        continue
    }
    set cells {}
    foreach iterm [$low getITerms] {
        if {[$iterm getInst] ne $inst} {
            lappend cells [$iterm getInst]
        }
    }
    dict set groups [$inst getName] [list $low [lsort -unique $cells] [centre $inst]]
}
if {![dict size $groups]} {
    error "respin: no spare group in the design"
}
puts "respin: [dict size $groups] spare groups"

# Time the base
time_design base
report_through base "lane 2 exponent" [product_pins]

# A cell is free while every input that carries logic still sits on its
# group's tie net, for a flop its D pin alone
set claimed {}
proc free_cells {group kind} {
    global groups kinds claimed
    lassign [dict get $groups $group] low cells
    set found {}
    foreach cell $cells {
        set master [[$cell getMaster] getName]
        if {![dict exists $kinds $master] || [dict get $kinds $master] ne $kind || $cell in $claimed} {
            continue
        }
        set free 1
        foreach iterm [$cell getITerms] {
            if {![$iterm isInputSignal] || ($kind eq "flop" && [[$iterm getMTerm] getName] ne "D")} {
                continue
            }
            if {[$iterm getNet] ne $low} {
                set free 0
            }
        }
        if {$free} {
            lappend found $cell
        }
    }
    return $found
}

# Say whether a group holds free cells of the kinds listed, a kind once for
# each cell
proc holds {group needs} {
    foreach kind [lsort -unique $needs] {
        if {[llength [free_cells $group $kind]] < [llength [lsearch -all -exact $needs $kind]]} {
            return 0
        }
    }
    return 1
}

# Find the group nearest a point that holds the cells listed
proc nearest_group {xy needs {exclude {}}} {
    global groups
    set best {}
    dict for {group entry} $groups {
        if {$group in $exclude || ![holds $group $needs]} {
            continue
        }
        set gap [manhattan $xy [lindex $entry 2]]
        if {$best eq "" || $gap < [lindex $best 0]} {
            set best [list $gap $group]
        }
    }
    if {$best eq ""} {
        error "respin: no spare group holds $needs"
    }
    return [lindex $best 1]
}

proc take_cell {group kind} {
    global claimed
    set cell [lindex [free_cells $group $kind] 0]
    lappend claimed $cell
    return $cell
}

# The free cell of a kind in a group nearest a point, or an empty string.
# The legalizer can place a group's cells far from its tie cell: for the
# diffuse register the tie stood about 25 um away and the group's first
# inverter about 85 um, and the net read 0.54 ns of slew against 0.5 ns
# (run r37).
proc nearest_free {group kind xy} {
    set best {}
    foreach cell [free_cells $group $kind] {
        set gap [manhattan $xy [centre $cell]]
        if {$best eq "" || $gap < [lindex $best 0]} {
            set best [list $gap $cell]
        }
    }
    return [lindex $best 1]
}

# Connect a pin, noting the nets that lose or gain it
# Kept cells and nets refuse new connections, so each is released here and
# kept again at the end.
set touched {}
set released {}
set moves {}
proc connect {inst pin net} {
    global touched released moves
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} {
        error "respin: [$inst getName] has no pin $pin"
    }
    set old [$iterm getNet]
    foreach item [list $inst $old $net] {
        if {$item ne "NULL" && [$item isDoNotTouch]} {
            $item setDoNotTouch 0
            lappend released $item
        }
    }
    if {$old ne "NULL"} {
        $iterm disconnect
        lappend touched $old
    }
    $iterm connect $net
    lappend touched $net
    lappend moves [format "%-34s %-32s %-6s %s -> %s" [$inst getName] [[$inst getMaster] getName] $pin \
        [expr {$old eq "NULL" ? "-" : [$old getName]}] [$net getName]]
}

# Return the scan data pins behind a repeater and the repeaters after it,
# each with whether an odd count of inverters lies on the way
proc scan_behind {inst inverted depth} {
    set found {}
    if {[regexp {__(inv|clkinv)} [[$inst getMaster] getName]]} {
        set inverted [expr {!$inverted}]
    }
    foreach output [$inst getITerms] {
        if {![$output isOutputSignal] || [$output getNet] eq "NULL"} {
            continue
        }
        foreach load [[$output getNet] getITerms] {
            if {$load eq $output || ![$load isInputSignal]} {
                continue
            }
            set next [$load getInst]
            if {[[$load getMTerm] getName] eq "SCD"} {
                lappend found [list $load $inverted]
            } elseif {$depth < 6 && [regexp {__(buf|inv|clkbuf|clkinv|dlygate)} [[$next getMaster] getName]]} {
                lappend found {*}[scan_behind $next $inverted [expr {$depth + 1}]]
            }
        }
    }
    return $found
}

# Take the pins that a net feeds in the logic, leaving scan data pins on
# the net
# A repeater that repair put on the net moves with the logic, so the scan
# data pins that it or the repeaters after it drive are carried from the
# net itself, through spare inverters where they lie far, which keeps the
# chain's order and its ungated value (run r19: rebuffer114321 on bit 21;
# run r38: a pair of inverters on bit 22). Behind an odd count of
# inverters that would change the chain's polarity, and stops the stage.
proc logic_sinks {net} {
    global respin
    set sinks {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal] || [[$iterm getMTerm] getName] eq "SCD"} {
            continue
        }
        set inst [$iterm getInst]
        if {[regexp {__(buf|inv|clkbuf|clkinv|dlygate)} [[$inst getMaster] getName]]} {
            foreach entry [scan_behind $inst 0 1] {
                lassign $entry load inverted
                set flop [$load getInst]
                if {$inverted} {
                    error "respin: scan data of [$flop getName] lies behind an odd count of inverters on [$net getName]"
                }
                connect $flop SCD [carry $net [list [centre $flop]] 0 $respin(scan_repeat_net)]
                puts "respin: scan data of [$flop getName] taken from [$net getName] ahead of [$inst getName]"
            }
        }
        lappend sinks $iterm
    }
    if {![llength $sinks]} {
        error "respin: [$net getName] feeds no logic"
    }
    return $sinks
}

proc pins_centre {nets} {
    set xs {}
    set ys {}
    foreach net $nets {
        foreach iterm [$net getITerms] {
            lassign [centre [$iterm getInst]] x y
            lappend xs $x
            lappend ys $y
        }
    }
    return [list [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]]
}

proc describe {group xy} {
    global groups
    return [format "%s at (%.1f, %.1f), %.0f um from (%.1f, %.1f)" $group {*}[lindex [dict get $groups $group] 2] \
        [manhattan $xy [lindex [dict get $groups $group] 2]] {*}$xy]
}

# Half the perimeter of the box round a list of points, as the wire
# that joins them
proc span_of {points} {
    set xs [lmap point $points {lindex $point 0}]
    set ys [lmap point $points {lindex $point 1}]
    return [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
}

# Find the stops of an inverter chain from a driver to its loads
# Each stop is a free inverter in a group of its own. The search runs over
# the groups and the parity of the inverters so far, and takes the least
# wire, with a cost for each stop, whose first stretch keeps within the
# reach of the weak driver and every other within the repeat span.
proc chain_stops {start loads parity first_span} {
    global groups respin
    if {!$parity && [span_of [concat [list $start] $loads]] <= $first_span} {
        return {}
    }
    # Take only groups with the least count of free inverters, two where a
    # chain may pass a group at both parities
    set nodes {}
    dict for {group entry} $groups {
        if {[llength [free_cells $group inverter]] >= $respin(least_free_inverters)} {
            dict set nodes $group [lindex $entry 2]
        }
    }
    set cost {}
    set previous {}
    dict for {group xy} $nodes {
        set gap [span_of [list $start [centre [nearest_free $group inverter $start]]]]
        if {$gap <= $first_span} {
            dict set cost $group,1 [expr {$gap + $respin(stop_cost)}]
        }
    }
    set done {}
    set best {}
    while {[dict size $cost] > [dict size $done]} {
        set here {}
        dict for {state value} $cost {
            if {![dict exists $done $state] && ($here eq "" || $value < [dict get $cost $here])} {
                set here $state
            }
        }
        dict set done $here 1
        lassign [split $here ,] group odd
        set xy [dict get $nodes $group]
        set value [dict get $cost $here]
        if {$odd == $parity} {
            set last [span_of [concat [list $xy] $loads]]
            if {$last <= $respin(repeat_span) && ($best eq "" || $value + $last < [lindex $best 0])} {
                set best [list [expr {$value + $last}] $here]
            }
        }
        if {$best ne "" && $value >= [lindex $best 0]} {
            break
        }
        dict for {other other_xy} $nodes {
            set gap [span_of [list $xy $other_xy]]
            set state $other,[expr {1 - $odd}]
            if {$other eq $group || $gap > $respin(repeat_span) || [dict exists $done $state]} {
                continue
            }
            set next [expr {$value + $gap + $respin(stop_cost)}]
            if {![dict exists $cost $state] || $next < [dict get $cost $state]} {
                dict set cost $state $next
                dict set previous $state $here
            }
        }
    }
    if {$best eq ""} {
        error "respin: no chain of spare inverters reaches from ($start) to its loads"
    }
    set stops {}
    set state [lindex $best 1]
    while 1 {
        set stops [linsert $stops 0 [lindex [split $state ,] 0]]
        if {![dict exists $previous $state]} {
            break
        }
        set state [dict get $previous $state]
    }
    return $stops
}

# Carry a net to its loads through a chain of spare inverters, and return
# the net at the end, named last if given
# The chain's inner nets are numbered on from earlier chains of that name.
set chain_nets {}
set carried_nets {}
proc carry {net loads parity name {last {}}} {
    global groups chain_nets respin
    set source [[driver $net] getInst]
    set start [centre $source]
    # A weak driver reaches its first stop over a shorter span
    set first_span $respin(first_span)
    if {[regexp $respin(weak_drivers) [[$source getMaster] getName]]} {
        set first_span $respin(weak_first_span)
    }
    set stops [chain_stops $start $loads $parity $first_span]
    set carried $net
    set k 0
    set here $start
    set points [list $start]
    foreach group $stops {
        incr k
        set repeater [nearest_free $group inverter $here]
        if {$repeater eq ""} {
            error "respin: group [describe $group $start] has no free inverter left for [$net getName]"
        }
        lappend ::claimed $repeater
        set here [centre $repeater]
        lappend points $here
        if {$k == [llength $stops] && $last ne ""} {
            set repeated [new_net $last]
        } else {
            dict incr chain_nets $name
            set repeated [new_net [format $name [dict get $chain_nets $name]]]
        }
        connect $repeater A $carried
        connect $repeater Y $repeated
        lappend ::carried_nets [list $repeated $k]
        puts [format "respin: %s stop %d %s at (%.1f, %.1f) drives %s" [$net getName] $k [$repeater getName] \
            {*}[centre $repeater] [$repeated getName]]
        set carried $repeated
    }
    set points [concat $points $loads]
    set length 0.0
    for {set i 1} {$i < [llength $points]} {incr i} {
        set length [expr {$length + [manhattan [lindex $points $i-1] [lindex $points $i]]}]
    }
    puts [format "respin: %s carried about %.0f um through %d inverters" [$net getName] $length [llength $stops]]
    return $carried
}

global_route -start_incremental

# Take a group for each set of exponent bits, and one for the flag
# A set's group lies nearest the pins of its product nets, and a later set
# on the same chain also near the first set's group. Each set's group holds
# the gates, their output inverters and the flop that copies the flag.
set gates {nand {nand A B Y} aoi {aoi A1 A2 Y}}
set lowest [tcl::mathfunc::min {*}[concat {*}[lmap bits [concat {*}$respin(exponent_gates)] {dict keys $bits}]]]
set used {}
set chains {}
foreach sets $respin(exponent_gates) {
    set chain {}
    foreach bits $sets {
        set nets {}
        set wanted flop
        foreach {bit kind} $bits {
            lappend nets [find_net [format $respin(product) $bit]]
            lappend wanted [lindex [dict get $gates $kind] 0] inverter
        }
        set target [pins_centre $nets]
        set best {}
        dict for {group entry} $groups {
            if {$group in $used || ![holds $group $wanted]} {
                continue
            }
            set gap [manhattan $target [lindex $entry 2]]
            if {[llength $chain]} {
                set gap [expr {$gap + [manhattan [lindex $entry 2] [lindex [dict get $groups [lindex $chain 0 0]] 2]]}]
            }
            if {$best eq "" || $gap < [lindex $best 0]} {
                set best [list $gap $group]
            }
        }
        if {$best eq ""} {
            error "respin: no spare group holds $wanted"
        }
        set group [lindex $best 1]
        lappend used $group
        set taken {}
        foreach {bit kind} $bits {
            lappend taken $bit $kind [take_cell $group [lindex [dict get $gates $kind] 0]] [take_cell $group inverter]
        }
        lappend chain [list $group [take_cell $group flop] $taken]
        puts "respin: exponent bits [join [dict keys $bits] ,] in group [describe $group $target]"
    }
    lappend chains $chain
}

set status [[driver [find_net $respin(status_bit)]] getInst]
set status_at [centre $status]
set flag_group [nearest_group $status_at {flop mux or}]
set flop [take_cell $flag_group flop]
set mux [take_cell $flag_group mux]
set either [take_cell $flag_group or]
puts "respin: flag in group [describe $flag_group $status_at]"

# Copy the inverted diffuse flag beside the exponent gates
# The flag's register lies far from lane 2, and a chain of inverters on
# the flag itself made it the latest input of the adder. Each copy is a
# spare flop in its gates' group that takes the inverse of the flag
# register's own input, a cycle ahead, so that it is high in every cycle in
# which the flag is low once the array has run an operation. The copies
# reset low, with the spare flops' reset, which gates lane 2 only while the
# array is empty.
set diffuse [find_net $respin(diffuse)]
set diffuse_register [[driver $diffuse] getInst]
set diffuse_input [[$diffuse_register findITerm D] getNet]
if {$diffuse_input eq "NULL"} {
    error "respin: [$diffuse_register getName] has no input net"
}
set copy_index 0
foreach chain $chains {
    # One chain reaches every copy flop where they fit one last stretch.
    # Where they do not, each flop gets a branch from the nearest net of the
    # chains so far that still leaves a chain of the right parity.
    set flops [lmap entry $chain {centre [lindex $entry 1]}]
    if {[span_of $flops] <= $respin(repeat_span)} {
        set inverses [lrepeat [llength $chain] [carry $diffuse_input $flops 1 $respin(diffuse_repeat_net)]]
    } else {
        set inverses {}
        set ::carried_nets [list [list $diffuse_input 0]]
        foreach target $flops {
            set sources [lsort -real -index 0 [lmap source $::carried_nets {
                list [span_of [list [centre [[driver [lindex $source 0]] getInst]] $target]] {*}$source
            }]]
            set inverse {}
            foreach source $sources {
                lassign $source - from inversions
                set base [llength $::carried_nets]
                if {![catch {carry $from [list $target] [expr {($inversions + 1) % 2}] $respin(diffuse_repeat_net)} inverse]} {
                    for {set k $base} {$k < [llength $::carried_nets]} {incr k} {
                        lset ::carried_nets $k 1 [expr {[lindex $::carried_nets $k 1] + $inversions}]
                    }
                    break
                }
                set inverse {}
            }
            if {$inverse eq ""} {
                error "respin: no branch of spare inverters reaches the copy flop at ($target)"
            }
            lappend inverses $inverse
        }
    }
    foreach entry $chain inverse $inverses {
        lassign $entry group copy_flop taken
        set positive [[$copy_flop findITerm Q] getNet]
        if {$positive eq "NULL"} {
            error "respin: [$copy_flop getName] drives no net"
        }
        set name [format $respin(positive_net) $copy_index]
        if {[$block findNet $name] ne "NULL"} {
            error "respin: net $name is there already"
        }
        $positive rename $name
        connect $copy_flop D $inverse
        puts "respin: $name in [$copy_flop getName]"
        incr copy_index

        # Gate the exponent bits of lane 2's product
        # The sinks are read before the gate joins the net, so that the
        # gate's own input stays on the product.
        foreach {bit kind gate inverter} $taken {
            lassign [dict get $gates $kind] cell product_pin positive_pin output_pin
            set product [find_net [format $respin(product) $bit]]
            set sinks [logic_sinks $product]
            set exponent_inverse [new_net [format $respin(exponent_inverse_net) [expr {$bit - $lowest}]]]
            set exponent [new_net [format $respin(exponent_net) [expr {$bit - $lowest}]]]
            connect $gate $product_pin $product
            connect $gate $positive_pin $positive
            connect $gate $output_pin $exponent_inverse
            connect $inverter A $exponent_inverse
            connect $inverter Y $exponent
            foreach sink $sinks {
                connect [$sink getInst] [[$sink getMTerm] getName] $exponent
            }
            puts "respin: [$product getName] to [$exponent getName] through [$gate getName] and [$inverter getName], [llength $sinks] pins moved"
        }
    }
}

# Build the sticky color-saturation flag beside the status register
set flag [[$flop findITerm Q] getNet]
if {$flag eq "NULL"} {
    error "respin: [$flop getName] drives no net"
}
if {[$block findNet $respin(flag_net)] ne "NULL"} {
    error "respin: net $respin(flag_net) is there already"
}
$flag rename $respin(flag_net)
set hold [new_net $respin(hold_net)]
set next [new_net $respin(next_net)]
connect $mux A0 $flag
# The take signal comes from the status handshake, which can lie far from
# the status register's bit 3, so it is carried too (even parity)
connect $mux S [carry [find_net $respin(take)] [list [centre $mux]] 0 $respin(take_repeat_net)]
connect $mux X $hold
connect $either B $hold
connect $either X $next
connect $flop D $next
connect $status D $flag
puts "respin: [$flop getName] holds $respin(flag_net) for [$status getName]"

# Carry color_over_one to the flag
set saturation [carry [find_net $respin(saturation)] [list [centre $either]] 0 $respin(saturation_repeat_net)]
connect $either A $saturation

# Keep the released cells and nets again
foreach item [lsort -unique $released] {
    $item setDoNotTouch 1
}

# Route the touched nets again
set rerouted 0
foreach net [lsort -unique $touched] {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
        incr rerouted
    }
}
puts "respin: [llength [lsort -unique $touched]] nets touched, $rerouted of them routed before"
global_route -end_incremental

lassign [split $route(signal_layers) -] bottom top
set drc_report $out/reports/respin_drc.rpt
file delete $drc_report
# Cure antennas with metal alone, since a diode would be a new cell: run
# r37's respin took one in place of a filler
detailed_route -output_drc $drc_report -bottom_routing_layer $bottom -top_routing_layer $top -verbose 1 \
    -bridge_antennas
set markers 0
if {[file exists $drc_report]} {
    set file [open $drc_report]
    while {[gets $file line] >= 0} {
        if {[string match "violation type:*" [string trim $line]]} {
            incr markers
        }
    }
    close $file
}
puts "respin: $markers violations left"

# Check
check_placement -verbose -report_file_name $out/reports/respin_check.txt
set violations [check_antennas -report_file $out/reports/respin_antennas.txt]
puts "respin: $violations antenna violations"
if {$markers || $violations} {
    error "respin: the routed respin has $markers router violations and $violations antenna violations"
}

# Write the connections and the design before extraction, which drops the
# router's patches
set report [open $out/reports/respin.txt w]
puts $report [format "%-34s %-32s %-6s %s" Instance Cell Pin "Net before -> after"]
puts $report [join $moves \n]
close $report
write_db $out/final.odb
write_def $out/final.def
write_verilog -remove_cells [concat [list $floorplan(tap_master)] $route(fill)] $out/final.v

# Time on extracted wires
time_design respin
report_through respin "lane 2 exponent" [product_pins]
report_through respin "diffuse copies" [get_pins -of_objects [get_nets [lmap k [lsearch -all [concat {*}$chains] *] {format $respin(positive_net) $k}]] -filter "direction == output"]
report_through respin "flag" [get_pins -of_objects [get_nets $respin(next_net)] -filter "direction == input"]
report_through respin "status bit 3" [get_pins -of_objects [get_nets $respin(flag_net)] -filter "direction == output"]
report_check_types -max_slew -max_capacitance -max_fanout -violators > $out/reports/respin_electrical.txt
set limits 0
set file [open $out/reports/respin_electrical.txt]
while {[gets $file line] >= 0} {
    if {[string match -nocase "*violated*" $line]} {
        incr limits
    }
}
close $file
puts "respin: $limits slew, capacitance and fanout violations"

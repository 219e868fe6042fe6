# Spare group share and reach

set share_limit $::env(SPARE_SHARE)
set share_most $::env(SPARE_SHARE_MAX)
set reach_limit $::env(SPARE_REACH)
puts "spare check: reading $::env(SPARE_DB)"
read_db $::env(SPARE_DB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc microns {value} {
    global dbu
    return [expr {double($value) / $dbu}]
}

proc area {master} {
    return [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
}

# Sort the instances into spare groups, other cells and macros
# Taps, fill and diodes carry no logic and are left out.
set spare_area 0.0
set cell_area 0.0
set cells {}
set macros {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set box [$inst getBBox]
    set x [microns [expr {([$box xMin] + [$box xMax]) / 2}]]
    set y [microns [expr {([$box yMin] + [$box yMax]) / 2}]]
    if {[$master isBlock]} {
        lappend macros [list [$inst getName] [microns [$box xMin]] [microns [$box yMin]] [microns [$box xMax]] [microns [$box yMax]]]
    } elseif {[$master getType] in {CORE_WELLTAP CORE_SPACER CORE_ANTENNACELL}} {
        continue
    } elseif {[regexp {^spare([0-9]+)_} [$inst getName] -> group]} {
        set spare_area [expr {$spare_area + [area $master]}]
        dict lappend members $group [list $x $y]
    } else {
        set cell_area [expr {$cell_area + [area $master]}]
        lappend cells [list [$inst getName] $x $y]
    }
}
if {![info exists members]} {
    puts "spare check: FAIL, no spare group found"
    exit 1
}

# Take each group's centre as the mean of its cells
set groups {}
dict for {group points} $members {
    set xs [lmap point $points {lindex $point 0}]
    set ys [lmap point $points {lindex $point 1}]
    lappend groups [list [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]]
}
set share [expr {$spare_area / $cell_area}]
puts [format "spare check: %d groups, %.0f um2, %.2f%% of %.0f um2 of other standard cells" \
    [llength $groups] $spare_area [expr {100 * $share}] $cell_area]

# Measure each cell's distance to the nearest group centre
puts "spare check: measuring [llength $cells] cells and [llength $macros] macros"
set distances {}
foreach cell $cells {
    lassign $cell name x y
    set nearest 1e9
    foreach group $groups {
        lassign $group gx gy
        set gap [expr {hypot($gx - $x, $gy - $y)}]
        if {$gap < $nearest} {
            set nearest $gap
        }
    }
    lappend distances [list $nearest $name]
}

# Measure a macro from its outline
foreach macro $macros {
    lassign $macro name x0 y0 x1 y1
    set nearest 1e9
    foreach group $groups {
        lassign $group gx gy
        set gap [expr {hypot(max($x0 - $gx, 0.0, $gx - $x1), max($y0 - $gy, 0.0, $gy - $y1))}]
        if {$gap < $nearest} {
            set nearest $gap
        }
    }
    lappend distances [list $nearest $name]
}
set distances [lsort -real -decreasing -index 0 $distances]
set farthest [lindex $distances 0 0]

# Report
set report [open $::env(SPARE_REPORT) w]
puts $report [format "spare groups            %8d" [llength $groups]]
puts $report [format "spare area              %8.0f um2" $spare_area]
puts $report [format "other standard cells    %8.0f um2" $cell_area]
puts $report [format "share                   %8.2f %%   (%.2f to %.2f %%)" [expr {100 * $share}] [expr {100 * $share_limit}] [expr {100 * $share_most}]]
puts $report [format "farthest instance       %8.1f um  (at most %.1f um)" $farthest $reach_limit]
puts $report "\nFarthest instances from a group (um)"
foreach item [lrange $distances 0 9] {
    puts $report [format "%8.1f  %s" {*}$item]
}
close $report

set failures {}
if {$share < $share_limit} {
    lappend failures [format "share %.2f%% under %.2f%%" [expr {100 * $share}] [expr {100 * $share_limit}]]
}
if {$share > $share_most} {
    lappend failures [format "share %.2f%% over %.2f%%" [expr {100 * $share}] [expr {100 * $share_most}]]
}
if {$farthest > $reach_limit} {
    set count 0
    foreach item $distances {
        if {[lindex $item 0] > $reach_limit} {
            incr count
        }
    }
    lappend failures [format "%d instances beyond %.1f um, farthest %s at %.1f um" \
        $count $reach_limit [lindex $distances 0 1] $farthest]
}
puts [format "spare check: farthest instance %.1f um from a group" $farthest]
if {[llength $failures]} {
    puts "spare check: FAIL, [join $failures {; }]"
    exit 1
}
puts "spare check: PASS"

# Setup slack at other core periods

# Read the routed design at the slow corner with sign-off's parasitics
read_db $::env(PERIOD_DB)
foreach lib $::env(PERIOD_LIBS) {
    read_liberty $lib
}
read_spef $::env(PERIOD_SPEF)

# Write the mode's constraints at the period
# The grade's constraints scale with the core period: the command stream's
# budget is 45% of it, the vertex stream's 40%, and every set_max_delay is
# one period. Nothing else in them depends on the period.
set period $::env(PERIOD_VALUE)
set file [open $::env(PERIOD_SDC)]
set text [read $file]
close $file
set grade 10.0
set scaled {}
set changed 0
foreach line [split $text \n] {
    if {[regexp {^create_clock -name clk -period ([0-9.]+)} $line -> value]} {
        if {$value == $grade} {
            set line [string map [list "-period $value" "-period $period"] $line]
            incr changed
        }
    } elseif {[regexp {^set_max_delay ([0-9.]+) } $line -> value]} {
        set line [string map [list "set_max_delay $value " "set_max_delay $period "] $line]
        incr changed
    } elseif {[regexp {^(set_(input|output)_delay \{\*\}\$core_clock -max) (4\.5|4\.0) (.*)$} $line -> head kind value tail]} {
        set line "$head [format %.3f [expr {$value / $grade * $period}]] $tail"
        incr changed
    }
    lappend scaled $line
}
if {!$changed} {
    error "period scan: nothing in $::env(PERIOD_SDC) follows the period"
}
set sdc [file join $::env(PERIOD_WORK) [file rootname [file tail $::env(PERIOD_SDC)]]_$period.sdc]
set file [open $sdc w]
puts $file [join $scaled \n]
close $file

# Time the mode
set ::clock_tree_built 1
read_sdc $sdc
set_propagated_clock [all_clocks]
set paths [find_timing_paths -path_delay max -sort_by_slack -group_path_count 1]
if {![llength $paths]} {
    error "period scan: no path timed in $sdc"
}
set path [lindex $paths 0]
set slack [get_property $path slack]
puts [format "period scan: %s at %.1f ns, %d lines scaled, worst setup %+.3f ns at %s" \
    $::env(PERIOD_MODE) $period $changed $slack [get_full_name [get_property $path endpoint]]]
if {$slack < 0} {
    puts "period scan: FAIL, $::env(PERIOD_MODE) misses $period ns"
    exit 1
}

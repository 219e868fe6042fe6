# Antenna check of the routed design, as sign-off makes it
#
# The router's own antenna check credits a driver's diffusion on pieces of
# wire at macro pins where OpenROAD's check_antennas, which sign-off runs,
# credits none (run r14, runs/antenna_macro_pins.rst). This stage reads the
# final DEF with the technology LEF, the cell LEF and the run-time SRAM LEFs
# that sign-off reads, runs that check over every net, and stops on any
# violation, as the ECO stage stops on any routing marker.

foreach lef [concat [list $::env(TECH_LEF) $::env(CELL_LEF)] $::env(MACRO_LEFS)] {
    read_lef $lef
}
read_def $::env(ANTENNA_DEF)
set block [ord::get_db_block]

# With no wire the check would judge nothing, which is no pass
set wired 0
foreach net [$block getNets] {
    if {[$net getWire] ne "NULL"} {
        incr wired
    }
}
if {!$wired} {
    puts "antenna check: the design has no routed net"
    exit 1
}
puts "antenna check: $wired routed nets"

set report $::env(ANTENNA_REPORT).new
file delete $report
set violations [check_antennas -report_file $report]
puts "antenna check: $violations nets over the antenna rules"
if {$violations} {
    set file [open $report]
    set lines [split [read $file] \n]
    close $file
    foreach line [lrange $lines 0 39] {
        puts "antenna check: $line"
    }
    puts "antenna check: FAIL, see $report"
    exit 1
}
file rename -force $report $::env(ANTENNA_REPORT)
puts "antenna check: PASS"

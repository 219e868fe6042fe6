# Placed timing by path kind

# Read the placed design at the slow corner
set platform $::env(FLOW_HOME)/platforms/sky130hd
set sram_lefs [glob $::env(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros/lef/sky130_sram_*_32x*_8.lef]
read_lef $platform/lef/sky130_fd_sc_hd.tlef
read_lef $platform/lef/sky130_fd_sc_hd_merged.lef
foreach lef $sram_lefs {
    read_lef $lef
}
foreach lib $::env(TIMING_LIBS) {
    read_liberty $lib
}
read_def $::env(TIMING_DEF)

# Read the mode's constraints, which carry the derates and the uncertainty
read_sdc $::env(TIMING_SDC)
source [file join [file dirname [info script]] .. flow rc.tcl]
estimate_parasitics -placement

# Path kinds
# A kind names the macro pins that its paths pass or end at, or the units
# whose registers' data pins they end at. Cell names keep their unit's path.
set kinds {
    "bank read address"  {-to pins {*u_bank*/addr1* *u_bank*/csb1*}}
    "bank read to lane"  {-through pins {*u_bank*/dout1*}}
    "issue decision"     {-to registers {u_seq.*}}
    "microcode fetch"    {-to pins {*u_ucode*/addr* *u_ucode*/csb*}}
    "multiplier"         {-to registers {u_array.g_multiplier*}}
    "adder"              {-to registers {u_array.*u_pair_* u_array.*u_total*}}
    "reciprocal"         {-to registers {u_sfu.u_estimate* u_sfu.u_correction* u_sfu.u_refined*}}
    "special function"   {-to registers {u_sfu.*}}
    "output unit"        {-to registers {u_out.*}}
    "state store"        {-to registers {u_state.*}}
}

# Return what a report command prints
proc captured {args} {
    with_output_to_variable text $args
    return $text
}

# Return the data pins of the registers whose names match one of the
# patterns, so that reset and scan paths stay out of a kind
proc registers_named {patterns} {
    set found {}
    foreach cell [all_registers -cells] {
        set name [get_full_name $cell]
        foreach pattern $patterns {
            if {[string match $pattern $name]} {
                foreach pin [get_pins -of_objects $cell] {
                    if {[get_property $pin lib_pin_name] eq "D"} {
                        lappend found $pin
                    }
                }
                break
            }
        }
    }
    return $found
}

set mode $::env(TIMING_MODE)
set report [open $::env(TIMING_REPORT) w]
puts $report "Placed timing, mode $mode, slow corner, ideal clocks\n"

# Report the worst path of each kind
foreach {kind selection} $kinds {
    lassign $selection option type patterns
    if {$type eq "pins"} {
        set objects [get_pins -quiet $patterns]
    } else {
        set objects [registers_named $patterns]
    }
    if {![llength $objects]} {
        puts $report "worst $kind: nothing matches $patterns"
        continue
    }
    set paths [find_timing_paths $option $objects -path_delay max -group_path_count 1]
    if {![llength $paths]} {
        puts $report "worst $kind: no timed path"
        continue
    }
    set path [lindex $paths 0]
    puts $report [format "worst %s: slack %.3f ns, %s to %s" $kind [sta::time_sta_ui [$path slack]] \
        [get_full_name [$path startpoint]] [get_full_name [$path pin]]]
    puts $report [captured report_checks $option $objects -path_delay max -format full_clock_expanded -digits 3]
}

# Report the worst paths of each clock
puts $report "Worst paths by clock\n"
puts $report [captured report_checks -path_delay max -group_path_count 3 -format end -digits 3]
puts $report [captured report_checks -path_delay min -group_path_count 3 -format end -digits 3]
puts $report [captured report_tns -digits 3]
puts $report [captured report_wns -digits 3]
puts $report [captured report_worst_slack -max -digits 3]
puts $report [captured report_worst_slack -min -digits 3]
close $report

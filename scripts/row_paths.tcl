# Paths into the context row registers

# Use the threads given
if {[info exists ::env(ROW_THREADS)]} {
    set_thread_count $::env(ROW_THREADS)
}

# Read the design at the slow corner
set design $::env(ROW_DB)
puts "row paths: reading $design"
if {[file extension $design] eq ".def"} {
    foreach lef $::env(ROW_LEFS) {
        read_lef $lef
    }
    read_def $design
} else {
    read_db $design
}
foreach lib $::env(ROW_LIBS) {
    read_liberty $lib
}

# Propagate the clock once the tree is built. Before it, the clk port
# drives the registers' clock pins itself.
set ::clock_tree_built 1
foreach iterm [[[[ord::get_db_block] findBTerm clk] getNet] getITerms] {
    if {[[$iterm getMTerm] getName] eq "CLK"} {
        set ::clock_tree_built 0
        break
    }
}

# Take parasitics from the SPEF, or else from the flow's estimates
source [file join [file dirname [info script]] .. flow rc.tcl]
if {$::env(ROW_SPEF) ne ""} {
    puts "row paths: parasitics from $::env(ROW_SPEF)"
    read_spef $::env(ROW_SPEF)
} elseif {[grt::have_routes]} {
    puts "row paths: parasitics estimated from the global routes"
    estimate_parasitics -global_routing
} else {
    puts "row paths: parasitics estimated from the placement"
    estimate_parasitics -placement
}

# Read the mode's constraints
read_sdc $::env(ROW_SDC)
if {$::clock_tree_built} {
    set_propagated_clock [all_clocks]
    puts "row paths: clocks propagated through the tree"
} else {
    puts "row paths: ideal clocks, since the tree is not built"
}

# Name the families by capture context
# lookup: from the other context's row through the version table lookup,
# its ready and this context's grant, which the synthesis keeps by name.
# macro: from the microcode macro's read data, launched at the falling edge.
set macro u_seq.u_ucode_hi.u_macro
set families {}
foreach context {0 1} {
    set other [expr {1 - $context}]
    set ends [get_pins -quiet [format {u_seq.g_ctx\[%d\].u_ctx.row_q\[*/D} $context]]
    set rows [get_pins -quiet [format {u_seq.g_ctx\[%d\].u_ctx.row_q\[*/CLK} $other]]
    set grant [get_nets -quiet [format {u_seq.ctx_grant\[%d\]} $context]]
    set reads [get_pins -quiet $macro/dout*]
    lappend families lookup $context [list $rows $grant $ends] [list -from $rows -through $grant -to $ends]
    lappend families macro $context [list $reads $ends] [list -through $reads -to $ends]
}

# Report the worst path of each
set report [open $::env(ROW_REPORT) w]
set failed 0
foreach {family context objects selection} $families {
    set name "$family into ctx$context"
    puts "row paths: timing $name"
    if {0 in [lmap object $objects {llength $object}]} {
        puts "row paths: FAIL, $name: a register, net or macro pin of the family is missing"
        incr failed
        continue
    }
    set paths [find_timing_paths {*}$selection -path_delay max -group_path_count 1]
    if {![llength $paths]} {
        puts "row paths: FAIL, $name finds no path"
        incr failed
        continue
    }
    set path [lindex $paths 0]
    with_output_to_variable text {
        report_checks {*}$selection -path_delay max -format full_clock_expanded -digits 4
    }
    puts $report "$name\n$text"

    # Take both clock edges and the launch clock's arrival from the report.
    # The pin property would give the clock net's own arrival as data,
    # which before the tree is the unbuffered port driving every register.
    set edges [regexp -all -inline {([-0-9.]+)\s+clock (\S+) \((rise|fall) edge\)} $text]
    set start [get_property $path startpoint]
    set pins [[$path path] pins]
    set launch_pin [get_full_name [lindex $pins [expr {[lsearch -exact $pins $start] + 1}]]]
    set launch ""
    foreach line [split $text \n] {
        if {[string first " $launch_pin (" $line] >= 0 && [regexp {^\s*\S+\s+(\S+)} $line -> launch]} {
            break
        }
    }
    if {[llength $edges] != 8 || $launch eq ""} {
        puts "row paths: FAIL, $name: no clock edges or launch clock arrival in the report"
        incr failed
        continue
    }
    lassign $edges - launch_edge launch_clock launch_sense - capture_edge capture_clock capture_sense
    set capture [sta::time_sta_ui [$path target_clk_arrival]]

    # Count the cells on the data path, the launching register or macro too
    set stages 0
    foreach point [get_property $path points] {
        if {[get_property [get_property $point pin] direction] eq "output"} {
            incr stages
        }
    }

    puts [format "row paths: %s ctx%d: slack %+.3f ns, from %s to %s, launch %s %s %.3f + %.3f ns at %s, capture %s %s %.3f + %.3f ns at %s, data arrival %.3f ns, required %.3f ns, %d stages" \
        $family $context [get_property $path slack] [get_full_name $start] [get_full_name [get_property $path endpoint]] \
        $launch_clock $launch_sense $launch_edge [expr {$launch - $launch_edge}] $launch_pin \
        $capture_clock $capture_sense $capture_edge [expr {$capture - $capture_edge}] [get_full_name [get_property $path endpoint_clock_pin]] \
        [get_property $path arrival] [get_property $path required] $stages]
}
close $report
puts "row paths: reports in $::env(ROW_REPORT)"

if {$failed} {
    puts "row paths: FAIL, $failed of [expr {[llength $families] / 4}] figures missing"
    exit 1
}

# Slack, net load and clock insertion on one set of parasitics

set corner $::env(CORRELATE_CORNER)
puts "correlate: reading $::env(CORRELATE_DB) with $::env(CORRELATE_PARASITICS) parasitics"
read_db $::env(CORRELATE_DB)
foreach lib $::env(CORRELATE_LIBS) {
    read_liberty $lib
}
set ::clock_tree_built 1
read_sdc $::env(CORRELATE_SDC)
set_propagated_clock [all_clocks]
source $::env(CORRELATE_RC)
switch $::env(CORRELATE_PARASITICS) {
    global_routing {estimate_parasitics -global_routing}
    placement {estimate_parasitics -placement}
    spef {read_spef $::env(CORRELATE_SPEF)}
    default {error "correlate: no parasitics named $::env(CORRELATE_PARASITICS)"}
}

set out [open $::env(CORRELATE_OUT) w]

# Take the worst endpoints of the first run for every later one
if {![file exists $::env(CORRELATE_ENDPOINTS)]} {
    set file [open $::env(CORRELATE_ENDPOINTS) w]
    foreach path [find_timing_paths -path_delay max -group_path_count 40 -endpoint_path_count 1 -sort_by_slack] {
        puts $file [get_full_name [get_property $path endpoint]]
    }
    close $file
}

# Setup slack and data arrival at each endpoint
foreach endpoint [split [string trim [read [open $::env(CORRELATE_ENDPOINTS)]]] \n] {
    set pins [get_pins -quiet $endpoint]
    if {![llength $pins]} {
        set pins [get_ports -quiet $endpoint]
    }
    if {![llength $pins]} {
        error "correlate: no pin or port $endpoint"
    }
    set path [lindex [find_timing_paths -to $pins -path_delay max -group_path_count 1] 0]
    puts $out [format "path %s %.4f %.4f" $endpoint [get_property $path slack] [get_property $path arrival]]
}

# Wire load and the latest arrival at the loads of each net
foreach name [split [string trim [read [open $::env(CORRELATE_NETS)]]] \n] {
    set net [get_nets -quiet $name]
    if {![llength $net]} {
        puts $out "net $name missing"
        continue
    }
    set latest 0.0
    set first 1e9
    foreach pin [get_pins -of_objects $net -filter "direction == input"] {
        set arrival [get_property $pin arrival_max_rise]
        if {$arrival ne "" && $arrival ne "INF"} {
            set latest [expr {max($latest, $arrival)}]
        }
    }
    foreach pin [get_pins -of_objects $net -filter "direction == output"] {
        set first [get_property $pin arrival_max_rise]
    }
    puts $out [format "net %s %.5f %.4f" $name [get_property $net wire_capacitance] [expr {$latest - $first}]]
}
close $out
puts "correlate: wrote $::env(CORRELATE_OUT)"

# Layout tool options beyond OpenROAD's commands

# Options of detailed_route that route the given nets first, so that they
# keep to the layers of their guides
proc route_first_options {nets} {
    return [list -first_nets $nets]
}

# Let timing-driven placement and setup repair give the slack beyond their
# target for area and power. The setting is kept in the design.
proc spend_slack_for_area {} {
    set_opt_config -spend_slack 1
}

# Options of repair_timing that change a few cells at a time, each timed,
# in place of sizing all cells together
proc few_cells_repair_options {} {
    return [list -few_cells]
}

# Hold each net that a repair lays again to a length near the span of its
# pins, so that the router takes it the short way and lets other nets give
# way. The setting is kept in the design.
proc limit_route_length {nets factor reach} {
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    foreach net $nets {
        set box [$net getTermBBox]
        set span [expr {([$box dx] + [$box dy]) / double($dbu)}]
        set name [string map {[ \[ ] \]} [$net getName]]
        set_net_routing -max_length [expr {max($factor * $span, $span + $reach)}] [get_nets $name]
    }
}

# Layout tool options beyond OpenROAD's commands

# Options of detailed_route that route the given nets first, so that they
# keep to the layers of their guides
proc route_first_options {nets} {
    return [list -first_nets $nets]
}

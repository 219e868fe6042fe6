# Timing view and parasitics of one corner

source [file join [file dirname [info script]] views_read.tcl]
set corner $::env(VIEWS_CORNER)

# Extract the routed wires
# The platform's rules hold a single RC model and no minimum or maximum
# corner, so every corner's SPEF is extracted with that one model.
define_process_corner -ext_model_index 0 $corner
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $::env(VIEWS_SPEF)
read_spef $::env(VIEWS_SPEF)

# Constrain the mission mode on the built tree
# The port budgets of the SDC count from the tree's arrivals.
set ::clock_tree_built 1
read_sdc $::env(VIEWS_SDC)
set_propagated_clock [all_clocks]

# Report the worst slack
foreach {side delay} {setup max hold min} {
    set worst ""
    foreach path [find_timing_paths -path_delay $delay -group_path_count 1] {
        set slack [get_property $path slack]
        if {$worst eq "" || $slack < $worst} {
            set worst $slack
        }
    }
    if {$worst eq ""} {
        error "views: no $side path at $corner"
    }
    puts [format "views: %s %s worst slack %.3f ns" $corner $side $worst]
}

# Write the model
write_timing_model -library_name $::env(VIEWS_LIBRARY) -cell_name $::env(DESIGN) $::env(VIEWS_LIB)
puts "views: wrote $::env(VIEWS_LIB) and $::env(VIEWS_SPEF)"

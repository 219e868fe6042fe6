# Timing view and parasitics of one corner

source [file join [file dirname [info script]] views_read.tcl]
set corner $::env(VIEWS_CORNER)

# Extract the routed wires with the kit's rules for this corner
# Each rules file holds one model, so its index is 0 at every corner.
set rules $::env(VIEWS_RCX_RULES)
define_process_corner -ext_model_index 0 $corner
source [file join [file dirname [info script]] extraction.tcl]
extract_parasitics -ext_model_file $rules
puts "views: $corner extracted with [file tail $rules]"

# Write the SPEF with its rules named in a comment under the header line
set spef $::env(VIEWS_SPEF)
write_spef $spef.raw
set raw [open $spef.raw r]
set out [open $spef w]
puts $out [gets $raw]
puts $out "// Extraction rules: [file tail $rules]"
fconfigure $raw -translation binary
fconfigure $out -translation binary
fcopy $raw $out
close $raw
close $out
file delete $spef.raw
read_spef $spef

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

# Constraints of one mode

source [file join [file dirname [info script]] views_read.tcl]
read_spef $::env(VIEWS_SPEF)

# Read the mode on the built tree
set ::clock_tree_built 1
read_sdc $::env(VIEWS_MODE_SDC)
set_propagated_clock [all_clocks]

# Write the mode with its port budgets resolved
# Each budget counts from the register clock pin whose arrival lies nearest
# the mean at the corner loaded here. The file names that pin as the
# reference, and so sources no other file.
write_sdc -digits 4 $::env(VIEWS_OUT_SDC)
puts "views: wrote $::env(VIEWS_OUT_SDC)"

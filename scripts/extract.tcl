# Extraction of a routed design with one set of rules

puts "extract: $::env(EXTRACT_DB) with $::env(EXTRACT_RULES)"
read_db $::env(EXTRACT_DB)
source [file join [file dirname [info script]] .. flow extraction.tcl]
extract_parasitics -ext_model_file $::env(EXTRACT_RULES)
write_spef $::env(EXTRACT_SPEF)
puts "extract: wrote $::env(EXTRACT_SPEF)"

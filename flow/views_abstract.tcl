# Abstract of the block

source [file join [file dirname [info script]] views_read.tcl]

# Block each layer that the block uses over the whole die, so that the SoC
# routes no wire across it. Note that met5 is blocked too, since the block
# has straps and via4 stacks over the SRAMs.
write_abstract_lef -bloat_occupied_layers $::env(VIEWS_LEF)
puts "views: wrote $::env(VIEWS_LEF)"

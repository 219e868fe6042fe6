# Synthesis of a candidate for an RTL proof

# Take the output folder, the top, the file list and NAME=VALUE parameters of the top
set out_dir [lindex $argv 0]
set top [lindex $argv 1]
set file_list [lindex $argv 2]
set parameters [lrange $argv 3 end]
set threads [expr {[info exists ::env(SYNTH_THREADS)] ? $::env(SYNTH_THREADS) : 4}]

# Read libraries, slow corner first, macros last
set pdk $::env(PDK_ROOT)/sky130A/libs.ref
read_liberty $pdk/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ss_100C_1v60.lib
read_liberty $pdk/sky130_sram_macros/lib/sky130_sram_2kbyte_1rw1r_32x512_8_TT_1p8V_25C.lib
read_liberty $pdk/sky130_sram_macros/lib/sky130_sram_1kbyte_1rw1r_32x256_8_TT_1p8V_25C.lib

# Read the design
set files {}
foreach line [split [read [set list [open $file_list]]] \n] {
    if {[string trim $line] ne ""} { lappend files [string trim $line] }
}
close $list
set options {}
foreach parameter $parameters {
    lappend options -parameter $parameter
}
read_rtl -top $top -no_guesses {*}$options {*}$files

# Keep every register by name and polarity, so that the proof can pair them
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity
set_thread_count $threads

# Build for area, since no clock is constrained
synthesize -stages $out_dir/stages

write_netlist $out_dir/synth.v
write_register_record $out_dir/registers.tsv
report_cell_usage > $out_dir/cells.txt

# Synthesis of morwong_tnl

# Take the output folder, the file list and the SDC from the command line
lassign $argv out_dir file_list sdc_file
set top morwong_tnl
set threads [expr {[info exists ::env(SYNTH_THREADS)] ? $::env(SYNTH_THREADS) : 8}]

# Read libraries, slow corner first so that it sets the units, macros last
set pdk $::env(PDK_ROOT)/sky130A/libs.ref
set platform $::env(FLOW_HOME)/platforms/sky130hd
read_liberty $pdk/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ss_100C_1v60.lib
read_liberty $pdk/sky130_sram_macros/lib/sky130_sram_2kbyte_1rw1r_32x512_8_TT_1p8V_25C.lib
read_liberty $pdk/sky130_sram_macros/lib/sky130_sram_1kbyte_1rw1r_32x256_8_TT_1p8V_25C.lib

# Read the technology and cell views for the wire estimate
read_lef -tech $platform/lef/sky130_fd_sc_hd.tlef
read_lef $platform/lef/sky130_fd_sc_hd_merged.lef
read_lef $pdk/sky130_sram_macros/lef/sky130_sram_2kbyte_1rw1r_32x512_8.lef
read_lef $pdk/sky130_sram_macros/lef/sky130_sram_1kbyte_1rw1r_32x256_8.lef

# Keep cells that the layout flow or scan insertion own out of the logic.
# Every register must become dfrtp, dfstp or dfxtp, which have the scan
# twins sdfrtp, sdfstp and sdfxtp that the flow swaps in after the floorplan.
set_dont_use {
    sky130_fd_sc_hd__probe_p_* sky130_fd_sc_hd__probec_p_* sky130_fd_sc_hd__lpflow_* sky130_fd_sc_hd__macro_sparecell
    sky130_fd_sc_hd__dfbbn_* sky130_fd_sc_hd__dfbbp_* sky130_fd_sc_hd__dfrbp_* sky130_fd_sc_hd__dfrtn_*
    sky130_fd_sc_hd__dfsbp_* sky130_fd_sc_hd__dfxbp_* sky130_fd_sc_hd__edfxbp_* sky130_fd_sc_hd__edfxtp_*
    sky130_fd_sc_hd__sdf* sky130_fd_sc_hd__sedf*
    sky130_fd_sc_hd__dlr* sky130_fd_sc_hd__dlx* sky130_fd_sc_hd__dlclkp_*
    sky130_fd_sc_hd__dlygate* sky130_fd_sc_hd__dlymetal* sky130_fd_sc_hd__clkdlybuf4s*
    sky130_fd_sc_hd__clkbuf_* sky130_fd_sc_hd__clkinv_* sky130_fd_sc_hd__clkinvlp_*
    sky130_fd_sc_hd__einvn_* sky130_fd_sc_hd__einvp_* sky130_fd_sc_hd__ebufn_*
}

# A floorplan of the top, where one is given: the rough placement that gives
# the wire loads is then made in its die, round its macros and towards its
# pins
if {[info exists ::env(SYNTH_FLOORPLAN_DEF)] && $::env(SYNTH_FLOORPLAN_DEF) ne ""} {
    # With SYNTH_FLOORPLAN_PLACED set, the registers are drawn to their
    # places in the file too, as after an earlier layout
    if {[info exists ::env(SYNTH_FLOORPLAN_PLACED)] && $::env(SYNTH_FLOORPLAN_PLACED)} {
        read_def -placement $::env(SYNTH_FLOORPLAN_DEF)
    } else {
        read_def $::env(SYNTH_FLOORPLAN_DEF)
    }
}

# Read the design
set files {}
foreach line [split [read [set list [open $file_list]]] \n] {
    if {[string trim $line] ne ""} { lappend files [string trim $line] }
}
close $list
read_rtl -top $top -no_guesses {*}$files

# Keep registers by name and polarity, so that sign-off's RTL check and
# eqcheck can pair them one to one
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

set_thread_count $threads

# Read the mission-mode constraints (they source /opt/signoff/sdc.tcl)
read_sdc -read_dir /opt/signoff $sdc_file

# Keep the two respin points and the reserved STATUS bit, which nothing
# reads in the base design but which the metal-only respin rewires
set respin_nets [get_nets {u_array.diffuse_not_positive u_out.color_over_one}]
set reserved_bit [get_cells {u_apb.status_core[3]*}]
if {[llength $respin_nets] != 2 || [llength $reserved_bit] != 1} {
    error "respin points not found: [llength $respin_nets] nets, [llength $reserved_bit] STATUS bit 3 registers"
}
set_dont_touch $respin_nets
set_dont_touch $reserved_bit

# What counts most beside the constraints: balanced unless SYNTH_GOAL names
# another goal of the synthesis
set goal balanced
if {[info exists ::env(SYNTH_GOAL)] && $::env(SYNTH_GOAL) ne ""} {
    set goal $::env(SYNTH_GOAL)
}
synthesize -stages $out_dir/stages -goal $goal

# Check that the kept points came through under their names
if {[llength [get_nets -quiet {u_array.diffuse_not_positive u_out.color_over_one}]] != 2} {
    error "a respin net was lost in synthesis"
}

# Write results
write_netlist $out_dir/synth.v
write_register_record $out_dir/registers.tsv
report_results > $out_dir/results.txt
report_cell_usage > $out_dir/cells.txt
report_estimate -path_count 4 > $out_dir/estimate.txt
report_self_check > $out_dir/self_check.txt

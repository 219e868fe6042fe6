# Release 1.3 probe: can the SDC give SRAM input pins their own transition
# limit apart from the design's? Run with the static timer of the layout
# tools: sta -no_splash -exit runs/trials/sdc_pin_transition.tcl
# Each object kind is tried in turn; the timer rejects pins, instances and
# nets, and takes the design, ports and clocks (-clock_path, -data_path).
set lib $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ss_100C_1v60.lib
set dir [file join [pwd] build probe_transition]
file mkdir $dir
set v [file join $dir probe.v]
set f [open $v w]
puts $f {module probe(input a, input clk, output y);
wire n1, n2;
sky130_fd_sc_hd__inv_1 u1(.A(a), .Y(n1));
sky130_fd_sc_hd__inv_1 u2(.A(n1), .Y(n2));
sky130_fd_sc_hd__dfxtp_1 r(.D(n2), .CLK(clk), .Q(y));
endmodule}
close $f
read_liberty $lib
read_verilog $v
link_design probe
create_clock -period 10 [get_ports clk]
set_input_delay 1 -clock clk [get_ports a]
foreach {kind objects} {
    design     {[current_design]}
    port       {[get_ports a]}
    clock_data {-data_path [get_clocks clk]}
    clock_tree {-clock_path [get_clocks clk]}
    pin        {[get_pins u2/A]}
    instance   {[get_cells u2]}
    net        {[get_nets n1]}
} {
    if {[catch {eval set_max_transition 0.5 $objects} message]} {
        puts "transition limit, $kind: refused ($message)"
    } else {
        puts "transition limit, $kind: taken"
    }
}

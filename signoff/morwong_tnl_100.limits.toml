# Morwong-TNL sign-off limits, 100 MHz grade

kind = "block"
kit = "sky130hd"

# twice the planned 38,000 cells
cells = 76000

[limits]
ir_drop_pct = 3.0

# signals on met1 to met4; supply on met4 straps, and on met5 only over the
# SRAMs, whose rings met5 alone can reach, on the tracks of the SoC's met5 grid
[routing]
top_layer = "met4"
top_supply_layer = "met5"

# each SRAM counts with 6 mW for power and IR drop
[power]
macro_mw.sky130_sram_2kbyte_1rw1r_32x512_8 = 6.0
macro_mw.sky130_sram_1kbyte_1rw1r_32x256_8 = 6.0

# crossings and asynchronous inputs settle within one core period
[timing]
max_delay_ns = 10.0

# core clock
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 10.0
uncertainty_ns = [0.05, 0.36]

# APB clock
[[timing.clock]]
name = "pclk"
modes = ["func"]
period_ns = 20.0
uncertainty_ns = [0.05, 0.36]

# scan capture and shift at 25 MHz
[[timing.clock]]
name = "*"
modes = ["capture", "shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.36]

# command stream, both directions: 45% of the period, as at 83.3 MHz
[[timing.port]]
name = ["s_axis_*"]
modes = ["func"]
input_ns = [0.0, 4.5]
output_ns = [0.0, 4.5]

# vertex stream, both directions: 40% of the period, as at 83.3 MHz
[[timing.port]]
name = ["m_axis_*"]
modes = ["func"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

# APB
[[timing.port]]
name = ["psel", "penable", "pwrite", "paddr*", "pwdata*", "prdata*", "pready", "pslverr"]
modes = ["func"]
input_ns = [0.0, 10.0]
output_ns = [0.0, 10.0]

# every other port and mode, and the drive and load of all ports
[[timing.port]]
name = "*"
input_ns = [0.0, 10.0]
output_ns = [0.0, 10.0]
driver = "sky130_fd_sc_hd__buf_2"
load_ff = 15.0

# position-only vertex, input register to output register
[[goal]]
figure = "bench_max_position_latency_cycles"
max = 26

# sustained throughput, as cycles per vertex times lanes: about 16 for a
# position-only vertex and 96 for a two-light vertex, within 5%
[[goal]]
figure = "position_lane_cycles"
value = "bench_position_cycles_per_vertex * bench_lanes"
max = 16.8

[[goal]]
figure = "lit2_lane_cycles"
value = "bench_lit2_cycles_per_vertex * bench_lanes"
max = 100.8

# the 83.3 MHz grade's outline, which this grade shares: 46% starting utilization of the frozen netlist
# (333,256 um2 of cells after the scan swap over the core less the
# 2,088,656 um2 of macros) gives a 2,813,126 um2 core; the die adds the
# edge rows and the rounding of a 4:3 outline to the routing grid
[[goal]]
figure = "die_area_um2"
max = 2850000

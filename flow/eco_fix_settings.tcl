# Settings of the last fixes on the routed design (flow/eco_fix.tcl)

# Clock-pin slew that the fixes bring every clock net within at the slow
# corner on the flow's extraction, in ns: the flow's 0.2 ns rule less a
# little, since sign-off's parasitics read up to 0.01 ns either side of the
# flow's at the clock pins (run r24: 0.231 ns against 0.233 ns).
set fix(clock_slew) 0.19

# Setup slack that the sizing seeks at the slow corner, in ns. The flow's
# extraction read setup 0.04 ns under sign-off's on run r24 (-0.419 against
# -0.380 ns), so a small target keeps sign-off's figure at it or above.
set fix(setup_target) 0.02
# Passes over the paths under the target, endpoints a pass, and on each
# path the cells tried, those with the longest delay first down to the least
set fix(size_passes) 4
set fix(size_endpoints) 200
set fix(size_cells) 8
set fix(size_min_delay) 0.15
# Hold slack at the fast corner that a size may not take the design below
set fix(hold_floor) 0.08

# Rounds of the clock and slew fixes, each on the wires that the last one
# routed. A split loads the clock net before the gate, which the next round
# sizes, so three rounds left that net at 0.22 ns.
set fix(clock_rounds) 5

# A clock net over the slew takes the next drive of its buffer or inverter.
# A gate copy that is already the largest clock gate is split in two, the
# new copy taking the half of the loads on the far side of the longer axis
# of their box. A net behind the largest buffer or inverter is left: split
# in two, such inverters loaded the net before them past the 0.5 ns slew
# limit (0.57 ns, on run r24's routed design).
set fix(clock_sizes) {
    sky130_fd_sc_hd__clkbuf_1 sky130_fd_sc_hd__clkbuf_2 sky130_fd_sc_hd__clkbuf_4
    sky130_fd_sc_hd__clkbuf_8 sky130_fd_sc_hd__clkbuf_16
    sky130_fd_sc_hd__clkinv_1 sky130_fd_sc_hd__clkinv_2 sky130_fd_sc_hd__clkinv_4
    sky130_fd_sc_hd__clkinv_8 sky130_fd_sc_hd__clkinv_16
}
set fix(split_cells) {sky130_fd_sc_hd__sdlclkp_4}

# Distance in um that a resized cell or a split's copy may be moved by the
# legalizer before its fix is undone
set fix(max_move) 40.0
# Reach in um around such a cell's place within which the placed cells may
# shift to make room for it before the fix is undone, and how far they may
# shift: unbounded, a shifted nand4 went 55 um from its nets
set fix(room_reach) 12.0

# Spare groups that the fixes add, of logic cells only, since a flop would
# have to join a scan chain, the clock tree and the core reset on a routed
# design. Each has its own tie cell, as the spare stage's groups do.
set fix(group) {
    mux0      sky130_fd_sc_hd__mux2_1
    nand      sky130_fd_sc_hd__nand2_1
    nor       sky130_fd_sc_hd__nor2_1
    and       sky130_fd_sc_hd__and2_1
    or        sky130_fd_sc_hd__or2_1
    xor       sky130_fd_sc_hd__xor2_1
    inverter0 sky130_fd_sc_hd__inv_2
    inverter1 sky130_fd_sc_hd__inv_2
    aoi       sky130_fd_sc_hd__a21oi_1
    tie       sky130_fd_sc_hd__conb_1
}

# Groups beside the driver of the diffuse register's input, whose inverse
# the respin carries to lane 2 on a chain of spare inverters. The groups
# that the spare stage puts beside lane 2 spend their inverters on the
# exponent bits, and the respin found no free inverter within its first
# span of that driver (run r24).
set fix(diffuse_groups) 2
# And beside color_over_one's driver, a nor3b_1, which reached the flag's
# or2 77 um away at 1.09 ns of slew (run r24's routed design), so that the
# respin's chain from it starts within a few um.
set fix(saturation_groups) 2
# And beside the status handshake's take signal's driver
set fix(take_groups) 2
# Drive that the drivers of color_over_one and the take signal take: the
# nor3b_1 read 0.58 ns of slew at an inverter 20 um away in the respin (run
# r24's routed design).
set fix(respin_drive) 4
set fix(group_spacing) 12.0

# Share of the other standard cells that the spare groups hold at least
# after the fixes; the groups for it go where a cell lies farthest from
# a group. Repair at 10.0 ns grows the cells after the spare stage, which
# left 2.98% of them to the groups (run r24), under the specification's 3%.
set fix(spare_share) 0.0305

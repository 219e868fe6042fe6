c3_final: the second pass's routed design and its sign-off
==========================================================

This run is release 1.0's base. A new worktree of commit 459217a, with an
empty build folder, ran ``make signoff``: synthesis, the flow on the
microcode-column floorplan at 28%, spares, clock tree, routing, the ECO
stage, the GDS and the full sign-off of the base. Its final DEF is byte
for byte the one that the incremental builds of the same commit gave. The
own checks, the respin and the views then ran in the same folder at the
release commit, whose changes touch no layout input.

Flow
----

========================== =============================================
Stage                      Result
========================== =============================================
Floorplan                  2,090.7 x 1,566.7 um, 28.1%, bands 56.0, 97.9,
                           107.3 and 56.0 um
Spares                     131 groups (40 small), 3.1% of the routed cell
                           area, farthest cell 84 um from a group
Clock tree                 trunk of 2,053 um, hub in channel B
Global route               1,310 gcell edges over the adjusted capacity
Detailed route             0 violations after 649 s
ECO                        one cell swapped, 3 nets routed again, 0
                           violations, 0 antenna violations
Timing at the ECO stage    setup +0.665 ns at ss, hold +0.109 ns at ff, on
                           extracted wires; 44 slew, capacitance and
                           fanout violations
========================== =============================================

The detailed route swung between one and 45 markers round the northwest
corner of bank3 (x 1,372 to 1,378 um, y 1,001 to 1,009 um), where the
east gap opens into channel A beside the strap pair, before it closed.

Spare chains
------------

An earlier build of the same floorplan failed sign-off's equiv and rtl
checks on 261 registers of ``u_seq`` and the banks' read addresses. The
netlist after the spare stage already differed from the RTL, while the
placed one was proved equal::

    pin rebuffer64347 sky130_fd_sc_hd__inv_1 A \\u_state.mask[350] -> spare61_flop0_scan

Repair had put an inverter pair on chain 3's last flop that also feeds
the flop's logic, and the spare stage joined its flops at that pair's
input, which fed the spare chain into the state store. The stage now joins
them at the last pin whose net feeds the scan output alone, and the
equivalence of the routed netlist with the frozen RTL holds.

Sign-off
--------

The base configuration ended OPEN, with every miss listed::

    SIGNOFF OPEN morwong_tnl (not signed off): 26 passed; open: clocks, electrical, goals; not applicable: frozen, rebuilt, levels, faults, record
    OPEN  electrical   10 of 28 items passed
            fail slew/func/ss_100C_1v60: 51 pins over; worst antbuf84367/A 1.431 ns (at most 0.5)
            fail capacitance/func/ss_100C_1v60: 1 pins over; worst u_seq.u_ucode_hi.u_macro/dout1[28] 35.83 fF (at most 27.56)
    OPEN  clocks       21 of 24 items passed
            fail slew/func/tt_025C_1v80: 151.83 ps (at most 150), u_out.ob_data[5]$_DFF_P_/CLK; 8 of 6706 pins over
    OPEN  goals        3 of 4 items passed
            fail die_area_um2: 3.2755e+06 (at most 2.85e+06)

================================ =====================
Figure                           Release (1682ac1)
================================ =====================
Setup, func, ss                  +0.240 ns
Setup, capture and shift, ss     +0.556 ns
Hold, ff                         +0.083 ns
DRC, LVS, antennas, equiv, rtl   pass
IR drop                          0.23%
Power                            114.8 mW
Cell area                        498,922 um2
================================ =====================

The first run, at 459217a, failed DRC on five npc.2 markers, each an and2_0 beside an
o21ai, a21boi or buf_1 cell, and the ECO stage now swaps those five for
and2_1 as it did the first pass's one. The slew misses sit on long nets,
most at the antenna repair's buffers, which the route stage repaired on
global-route estimates. A repair round on extracted wires in the ECO stage
changed 121 nets and left 23 router markers after its incremental route,
so it is not kept, and the misses stay open.

Own checks
----------

========================== =========================================================
Check                      Result
========================== =========================================================
Scan shift                 PASS, 8 chains of 967, 938, 923, 924, 939, 928, 956, 131
Reset known                PASS, RTL and routed netlist
Spare groups               PASS, 131 groups, 3.05% of 483,934 um2, farthest 84.0 um
Equivalence, routed        EQUIVALENT to the frozen RTL
Clock, sign-off's SPEF     FAIL at ss: insertion 3.627 ns (skew 0.631 ns); tt and ff
                           pass (2.042 and 1.353 ns, skew 0.345 and 0.215 ns)
Floorplan                  OPEN on utilization; bands on the routed design: slot
                           69.3% of 70%, channel B 59.1% of 65%
========================== =========================================================

On the platform's extraction rules, which the tree was balanced and first
checked on, the same tree gave 2.48 ns of insertion and 0.99 ns of skew.
The figures above are on sign-off's parasitics and are the ones that the
README gives.

Not checked here: more than one seed of the flow, and the views in a
top-level design.

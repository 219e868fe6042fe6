b5_signoff: full sign-off of the routed design
==============================================

This run rebuilt the whole design from an empty build folder at commit
6981eb0 (synthesis, layout, spares, clock tree, routing, fill and GDS, in
about a minute of layout time) and ran the sign-off command in full on the
routed DEF and GDS, then the project's own checks on the same layout. The
RTL is the frozen RTL of commit e5f2ff2.

Sign-off
--------

The verdict is open, with DRC the only check that fails::

    SIGNOFF OPEN morwong_tnl (not signed off): 28 passed; open: drc
    OPEN  drc  3 of 4 items passed, 1038 s
        fail rule/npc.2: 1 of 'npc.2 : min. npc spacing, should be manually
        merged if less than : 0.27um' at (1110.98, 507.54) in morwong_tnl

The marker lies between an ``o21ai_0`` and an ``and2_0`` that the legalizer
left one site apart with no filler between them. Their npc shapes come
closer than the rule allows. It is listed as an open item, and the fix is an
ECO on the routed database that closes or widens such gaps.

========================== ============================== ==============
Figure                     Value                          Limit
========================== ============================== ==============
Setup, func, ss            +0.774 ns                      0
Setup, capture/shift, ss   +1.946 ns                      0
Hold, every mode, ff       +0.093 ns                      0
Clock latency, ss (mean)   2.708 ns
Clock skew (sign-off)      0.398 ns
Port skew                  0.213 ns
Router violations          0                              0
IR drop                    0.070% (1.26 mV)               3%
Power, workload            113.0 mW (82.2 mW in SRAMs)
Utilization (sign-off)     69.5% (cells, taps, macros)
========================== ============================== ==============

The IR drop is taken with 957 VPWR and 1,049 VGND feed points where the
SoC's met5 straps cross the block's met4 straps, and 6 mW for each SRAM.
The SRAMs have typical views only, so power, IR drop and every timing
figure through a macro are estimates.

Own checks
----------

===================== ========================================================
Check                 Result on this layout
===================== ========================================================
Scan shift            PASS, 8 chains of 1019, 952, 923, 934, 917, 936, 1020, 131
Reset known           PASS on the RTL and on the routed netlist
Spare groups          PASS, 174 groups, 5.09% of cell area, farthest 86.3 um
Clock tree            FAIL at ss: clk skew 0.707 ns against 0.70 ns (insertion
                      2.169 ns); PASS at tt (0.382 ns) and ff (0.250 ns)
Floorplan, routed     OPEN: utilization 0.201 against 0.46 (listed)
Floorplan, placed     OPEN: utilization and the middle slot at 65.1% (listed)
===================== ========================================================

The clock check extracts with the platform's rules and reads 2.17 ns of
insertion where sign-off's own extraction reads 2.71 ns of mean arrival, so
the two skew figures differ. Its earliest sinks are spare flops on short
leaves.

Not run: the layer-by-layer GDS comparison and the respin, which come
later. Density rules were not checked (the configuration does not ask for
them).

b6_eco: routed-design ECO for the npc.2 marker
==============================================

Run b5_signoff left one DRC marker, npc.2 at (1110.98, 507.54) um, where an
``o21ai_0`` (``_36430_``) abuts an ``and2_0`` (``_36387_``) in one row. The
new stage ``flow/eco.tcl`` reads the routed database, swaps listed cells for
a drive of the same footprint, destroys and routes again only the swapped
cells' nets, and writes the final design. No cell moves.

First swap
----------

The o21ai_0 became an o21ai_1 (4 nets routed again, 0 router violations,
slack unchanged at every corner). Sign-off's DRC still marked the same
place::

    FAIL  drc  3 of 4 items passed, 880 s
        fail rule/npc.2: 1 of 'npc.2 : min. npc spacing, should be manually
        merged if less than : 0.27um' at (1110.98, 507.52) in morwong_tnl

Two-cell layouts of the kit's cells, checked with the kit's deck, showed
which cell carries the shape (markers of npc.2):

=================== =======
Pair, abutted       Markers
=================== =======
o21ai_0, and2_0     1
o21ai_1, and2_0     1
o21ai_0, and2_1     0
o21ai_1, and2_1     0
=================== =======

Second swap
-----------

The ECO now keeps the o21ai_0 and turns the and2_0 into an and2_1 (3 nets
routed again, 0 router violations, 0 antenna violations, slack unchanged).
The full sign-off of the result, rebuilt from an empty folder at commit
ff9f308, passes every check::

    PASS  drc          4 of 4 items passed
    SIGNOFF PASS morwong_tnl: 29 passed; not applicable: frozen, rebuilt,
    levels, faults, record

Setup (+0.774 ns func and +1.946 ns capture and shift at ss), hold
(+0.093 ns at ff), IR drop (0.07%) and power (113.0 mW) are those of
b5_signoff. The project's own checks on this layout are given in the
README's targets table. The clock check still misses the skew limit at ss,
and the floorplan's utilization and middle-slot density stay open, so the
block is not signed off.

Own checks on the same layout
-----------------------------

===================== ========================================================
Check                 Result
===================== ========================================================
Scan shift            PASS, 8 chains of 1019, 952, 923, 934, 917, 936, 1020, 131
Reset known           PASS on the RTL and on the routed netlist
Spare groups          PASS, 174 groups, 5.09% of cell area, farthest 86.3 um
Clock tree            FAIL at ss: clk skew 0.707 ns against 0.70 ns (insertion
                      2.169 ns); PASS at tt (0.382 ns) and ff (0.250 ns)
Floorplan, routed     OPEN: utilization 0.201 against 0.46 (listed)
===================== ========================================================

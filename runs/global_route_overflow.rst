Global routing overflows
========================

On the first placement (the flow as found, as in r0_wide), global routing
on met1 to met4, with met5 left to the supplies and the layer adjustments
then set (0.45, 0.35, 0.1 and 0.1), ends with overflow, and the stage stops
there as it must. The overflow comes
from the floorplan and the placement: routed the same way before the spare
groups and the clock tree, the placed design already asked for more than
the tracks could carry on 15% of the die, up to 3.6 times the capacity in
the gcells at (1959.6, 69.0) um, beside the output buffer's SRAM at the
southeast corner. The router also counts 1,738 nets that must cross the
edge of the area from (538.2, 386.4) to (1304.1, 1506.9) um, where the
macros leave 1,185 tracks. That area holds the middle column: the gaps
beside both microcode SRAMs and the middle slot.

The spare groups, the clock tree and its timing repair raise the share of
the die over capacity from 15% to 20%. Lowering every adjustment to zero,
which hands the detailed router all the tracks, still left 10,581
overflowing gcell edges. The cure lies in the floorplan: wider gaps in the
middle column, or logic moved out of the southeast corner. The congestion
report at global placement already showed 11,099 overflowing gcell edges
at the macro faces.

The router also finds supply wires of ``VPWR`` and ``VGND`` outside the die
area, from the power grid stage.

Overflowing gcell edges by layer, from the router's final report:

============ ======================== ================
Layer        Adjustments of the stage No adjustment
============ ======================== ================
met1         18,289                   933
met2         21,615                   4,451
met3         6,724                    1,003
met4         9,056                    4,194
All          55,684                   10,581
============ ======================== ================

The column without adjustment was routed on the tree before its last
change (110 spare groups), which differs from this one by a few dozen clock
cells.

To try the later stages all the same, ``ROUTE_ALLOW_CONGESTION=1`` lets
the stage go on past the overflow. That trial timed the design on its
global routes at::

    global route: slow setup WNS  -2.185 ns, TNS  -147.758 ns,   305 failing endpoints
    global route: slow hold  WNS   0.634 ns, TNS     0.000 ns,     0 failing endpoints
    global route: fast setup WNS   7.335 ns, TNS     0.000 ns,     0 failing endpoints
    global route: fast hold  WNS  -0.131 ns, TNS    -0.994 ns,    32 failing endpoints

Setup at the slow corner went from 1.08 ns of slack on placement estimates
to -2.19 ns, since the routes detour round the crowded channels. Antenna
repair with a 30% margin left no violation on the global routes. The final
placement routes without overflow (see the record of the final routing).

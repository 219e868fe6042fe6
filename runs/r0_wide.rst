r0_wide: the flow as found
==========================

The flow as it stood widened the outline so that the plan's 67 um gaps and
30 um margins fit, which gave 2,007.9 by 1,506.9 um and 31% utilization, and
let the timing-driven global placement keep its own repair. Nothing repaired
the design after the cells had reached their places.

The placer repaired slew and capacitance early, while the nets were still
stretched, and kept 14,336 buffers, a quarter of the cell area. The nets
that it had not repaired were then driven far beyond their limits at their
final length. The worst path of the run starts at an ``o21ai_0`` that drives
0.18 pF with a transition of 9.3 ns::

    [INFO GPL-0107] Timing-driven: repair_design delta area: 81543.207 um^2 (+24.58%)
    [INFO GPL-1013] Total timing-driven delta area: 93752.42 (+28.26%)
         1    0.176    9.277    7.292    8.095 ^ _38629_/Y (sky130_fd_sc_hd__o21ai_0)
                                        -3.191   slack (VIOLATED)

The global route overflowed in every band, most at the macro faces, where
the router led wires across the SRAMs, which block met1 to met4::

    [WARNING GRT-9012] 25% of the die asks for more than detailed routing can
    fill, up to 382% near (1297.2, 1449.0) um.

The fix was to place by timing without the placer's repair and to repair
once on the final places (``r2_u46.rst``), and later to repair setup after
detailed placement (``r5_u20_rt.rst``).

======================== ==================== ====================
Figure                   r0_wide              r9_final
======================== ==================== ====================
Outline                  2,007.9 x 1,506.9 um 2,235.6 x 1,675.5 um
Utilization              0.311                0.201
Cell area after placing  429,559 um2          403,797 um2
WNS, TNS (func)          -3.191 ns, -369.5 ns +0.215 ns, 0
WNS (capture, shift)     -2.104 ns            -3.796 ns
Overflow                 >= 19,526 edges      125 edges
======================== ==================== ====================

This run used the first synthesis (28,880 cells), r9_final the RTL with the
registered instruction row. The capture and shift figures are reset
crossings that the test modes' constraints bound too tightly
(``r9_final.rst``).

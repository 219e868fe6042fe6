r2_u46: repair after placement
==============================

Three placement trials on the r1_46 floorplan separated the placer's own
repair from the repair that the design needs (``e1_plain``,
``e2_td_nokeep``, ``e3_td_norepair``). Placing by timing with
``-keep_resize_below_overflow 0``, so that the placer weights nets by slack
but leaves the netlist alone, and then running ``repair_design`` once on
the final places gave the best slack and a sixth less cell area than the
placer's own repair.

================================== ========= ========== ==========
Trial                              Area      WNS        TNS
================================== ========= ========== ==========
r1_46, placer's own repair         434,378   -15.18 ns  -2,911.7 ns
e1_plain, no timing, repair after  377,695   -4.72 ns   -2,018.3 ns
e2_td_nokeep, timing, repair after 376,848   -2.62 ns   -410.6 ns
e3_td_norepair, timing, no repair  331,698   -108.81 ns -133,934.6 ns
================================== ========= ========== ==========

The global placement still overlaps cells with the macros, and the first
band report counted those cells where they stood and routed them from
there. The band and congestion stage now reads the detailed placement
(``flow/bands.tcl``, ``flow/flow.mk``), which the floorplan check reads too.

r2_u46 is the 46% outline with these two changes. It still overflows the
global route by far (``r1_46.rst``). Routing was not checked beyond the
global route.

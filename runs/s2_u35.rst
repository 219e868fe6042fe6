s2_u35: registers held at the macro pins
========================================

The placer counts wire length straight across a macro, so it puts a
register that drives a port 0 pin on the north face of bank0 wherever its
other connections pull it, often in channel A below the macro. Its route to
the pin must then go round through a gap. These runs held every register
that drives a macro input or takes a macro output, directly or through one
cell, beside its pin during global placement (726 registers), and released
them before legalization.

Holding made the global route worse in three of four pairs that differ in
nothing else, and the trial at 46% overflowed either way. The registers
pulled their logic cones out to the faces, the wires grew longer, and the
channels next to the gaps became fuller.

============================ ====================== ======================
Settings (35% unless noted)  Free placement         Held registers
============================ ====================== ======================
10 um side margins           s_u35: 6,803 / 20,461  s2_u35: 9,604 / 32,051
30 um side margins           s4: 5,546 / 21,505     s3: 12,189 / 36,039
Band shares 26, 72, 72, 32   s5: 11,407 / 33,059    s6: 7,010 / 26,294
30 um margins, no mouths     s15: 4,904 / 16,016    s17: 11,931 / 34,235
46%                          r3b: >= 19,863         r3: >= 19,784
============================ ====================== ======================

The figures are overflowing gcell edges and tracks over. The code was taken
out of ``flow/global_place.tcl``. The drivers of the SRAM pins now stand in
rows within reach of every pin, which ``flow/floorplan.tcl`` checks (at
most 200 um, 7 um in the final floorplan).

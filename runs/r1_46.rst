r1_46: the outline at 46%
=========================

At 46% utilization, counted on the cell area after the scan swap
(331,698 um2), the 4:3 outline is 1,932.0 by 1,449.8 um. The macro rows
leave 86 um of free width and 200 um of free height. With 10 um side
margins, which hold only the routes to the outer faces' pins, the two gaps
between the macro columns are 33 um wide, and the bands from north to south
are 35.7, 71.3, 55.5 and 37.7 um high.

The global route overflowed by far. The placer filled the middle slot to
85%, and the router led thousands of wires across the SRAMs, where met1 to
met4 are blocked::

    middle slot                  545 by 417               227056       192482    84.8%
    [WARNING GRT-9012] 65% of the die asks for more than detailed routing can
    fill, up to 398% near (662.4, 897.0) um.

The cause is the traffic between the macro rows, not the cell area alone.
Every SRAM has pins on all four faces, so no face can stand against the
core edge. Port 0 of bank0, bank1 and ucode_hi faces the north margin, and
its write data, read data for the per-draw constants and merges, addresses
and the microcode load from APB (about 220 nets) reach the logic below only
through the two gaps and the side margins. The south row has the same for
the input buffer's writes and the microcode of context 1. At 46% the two
gaps together carry roughly 130 vertical tracks, and the placer, which
measures wire length straight across the macros, puts the ends of these
nets on both sides of a macro row, so that their routes either detour
through the gaps or cross the macro.

The 46% outline was tried again after each later fix, with the same
outcome.

======================= ========== ========== ================ ================
Run                     Cell area  WNS (func) Overflow (edges) Tracks over
======================= ========== ========== ================ ================
r1_46                   434,378    -15.18 ns  >= 19,738        69,101
r2_u46                  380,957    -2.87 ns   >= 19,640        75,941
r3_u46                  385,647    -3.21 ns   >= 19,784        72,164
r6_u46                  441,485    +0.34 ns   >= 19,541        74,791
r8_u46                  437,077    +0.31 ns   >= 19,723        76,914
======================= ========== ========== ================ ================

With the placement and repair of r9_final the 46% outline meets setup in
mission mode at placement (r6_u46, r8_u46), but it does not route globally.
The router's report is cut off at 10,000 edges a direction in every one of
these runs, so the true overflow is larger than shown.

Floorplan arrangements at 46% and the utilization that routes
===============================================================

The three-row grid of the first pass did not route at the specification's
46%. These runs tried three arrangements of the eight SRAMs at 46%, each
from the channel traffic table, and then took the best one up from 20% to
find the highest utilization whose routing closes. Each arrangement's
settings are in ``runs/trials``, and ``make LAYOUT=build/runs/NAME
LAYOUT_TRIAL=runs/trials/NAME.tcl layout-reports traffic`` rebuilds it.

Traffic table
-------------

``make traffic`` counts the used pins on each macro face from the
floorplan's netlist, and the nets of the placed design whose pins lie on
both sides of a macro tier. Such a net must cross the tier in one of its
free columns (the side margins and the gaps between the macros), where the
vertical tracks are met2 and met4 less the route stage's layer adjustments
and the strap pairs. Every 2 KB SRAM has 72 used pins on its port 0 face
(``din0``, ``dout0``, ``wmask0`` and four address bits), 35 on its port 1
face (``dout1``, ``clk1``, two address bits), 10 on its port 0 side and 6 on
its port 1 side. The 1 KB SRAMs have 74, 34, 9 and 4. Bank port 0 nets reach
the state store (merge, constant reads, row writes), port 1 nets the lane
operand registers. The microcode's port 0 carries APB writes and context 1
fetches, its port 1 context 0 fetches.

Arrangements at 46%
-------------------

Every run here is 1,939 by 1,455 um with side margins of 14 um, the least
that the drivers of a port 0 side face need, and all macros in the
orientations listed. Overflow is counted at detailed placement under the
placement's layer adjustments (met1 0.45, met2 0.35, met3 and met4 0.1). The
router's report stops at about 10,000 edges a direction, so every total is
a lower bound.

============ =================================================== ================ =============== ================
Run          Arrangement                                         Overflow (edges) Tier crossing   Over macros
============ =================================================== ================ =============== ================
a0_u46       the withdrawn grid, for reference: slot in the      >= 19,775        north 279/255,  11,505
             middle tier between bank2 and bank3                                  south 213/255
f1_u46       slot at the east end of the middle tier, between    >= 20,000        north 258/255,  11,689
             the microcode macros at the east ends of the north                   south 315/255
             and south tiers
f2_u46       slot tier at the south between ibuf and obuf, the   >= 20,000        north 356/255,  12,835
             microcode macros in a centre column above it                         middle 293/255
a0m_u46      a0 with north and south margins of 24 um            >= 16,146        north 276/255,  9,155
                                                                                  south 143/255
f1m_u46      f1 with margins of 24 um                            >= 20,000        north 317/255,  11,904
                                                                                  south 127/255
============ =================================================== ================ =============== ================

In every arrangement at 46% the nets that must cross a tier with two
gaps exceed its free columns' tracks (255 on 91 um of free width), and the
router leads the rest straight over the SRAMs, where met1 to met4 are
blocked: most overflowing edges lie over macros. Margins narrowed to 24 um
keep less logic on the far side of a tier (a0m's south tier fell from 213 to
143 crossings), but the channels then carry the logic and overflow in turn.

Utilization ladder
------------------

The runs below go through the spares, the clock tree and the route
stage's global route (layer adjustments met1 0.15, met2 0.1), and some
through detailed routing. ``f2w`` is f2 with 30 um side margins and the
first pass's band shares (36, 72, 56, 38). ``f2t`` gives the bands the
shares of the macro pins that face them: 218 pins on the north margin,
208 and the lanes' logic on channel A, 362 on channel B and 70 on the south
margin, so channel B grows from 94 to 124 um and the south margin shrinks
from 64 to 35 um at 26%.

============ =========== ========================== =================================
Run          Outline um  Global route (edges over)  Detailed route
============ =========== ========================== =================================
f1w_u20      2,236x1,676 11,113                     not run
f1m_u30      2,063x1,548 13,458                     not run
f2m_u30      2,063x1,548 4,262                      not run
f2w_u20      2,236x1,676 59                         not run
f2w_u22      2,202x1,651 133                        not run
f2w_u23      2,174x1,629 345                        not run
f2w_u26      2,118x1,588 179                        0 violations
f2v_u26      2,118x1,588 551 (ucode_hi in N)        not run
f2x_u26      2,118x1,588 444 (mouths held to 20%)   not run
f2w_u29      2,063x1,548 1,481                      1,791 violations after three
                                                    starts, stopped
f2w_u32      2,063x1,548 6,736                      stopped
f2t_u26      2,118x1,588 203                        0 violations
f2t_u28      2,091x1,567 575                        0 violations
f2t_u30      2,063x1,548 9,318                      71,479 violations at the first
                                                    iteration, stopped
f2t_u32      2,035x1,526 7,842                      stopped
============ =========== ========================== =================================

Every edge that the route stage's global route left over capacity at
f2w_u26, f2t_u26 and f2t_u28 still had free tracks under the full
capacity, and the detailed route closed with no violation. At 30% the
overflow moved to the southwest quadrant, round ibuf and the command pins
in channel B, and the detailed route did not converge.

Outcome
-------

The flow now builds f2t at 28% with two changes from run c1_u28: the band
shares 60, 105, 115 and 60, which give the south margin the 46 um of met3
tracks that the 67 vertex pins need at the east edge, and a 50 um east
margin beside ``obuf``, because the detailed route did not close round the
southeast corner with 30 um. The outline is 2,090.7 by 1,566.7 um
(3.276 mm2), 12.5% less than the first pass's 3.746 mm2 and 15% over the
specification's 2.85 mm2. The die area stays an open item with this
figure.

Not run: more seeds of each point, f2t between 28% and 30%, and an RTL
change that would cut the traffic through the gaps (merge register and
write-data mux at each bank's port 0 face, lane operand registers at the
read faces). The tier crossing of the placed designs at 26% was under 20%
of the tracks in every tier, so the overflow left there sits at the mouths
of the gaps, not in them.

Last-fix stage trials on the row update's layout
================================================

No layout of the row update (commit 384e7ba) passed the last-fix stage:
on placement seed 2 it ended with 34 slew violations and took setup at
10.0 ns from -0.436 ns after the ECO stage to -1.016 ns. Trials f1 to f8
ran the stage again and again on one routed design of that commit, built
through the ECO stage from an empty folder on seed 2 (its ECO stage ended
at -0.436 ns, as trial t4s2's in ``row_update.rst`` did), each with the
change in the table on top of the one before. Figures are the stage's own, on the flow's
extraction at the slow corner.

What went wrong
---------------

The violations sat in the output unit, the most crowded part of the slot.
The stage's fixes resize cells and split clock gate copies, and only the
changed cells move. Where no place was free near a changed cell, the
legalizer put it far away::

    [WARNING DPL-9537] On the routed layout 3 cell(s) moved over 12 rows,
    u_out.g_constant\[1\].g_row\[2\].u_gate.u_cell_copy24 by 163.7 um,
    since no place was free nearer.

A split copy 164 um from its one load read 0.257 ns at the load's clock
pin, a resized ``a221oi`` 80 um from its load left 0.61 ns of slew on its
input, and resized clock buffers moved 20 to 95 um. Trial f4, which
undoes such moves, took setup from -0.997 to -0.451 ns, so the far moves
made most of the loss; the path's capture clock was not traced again.
The split copies'
scan enables, taken from the original gate's leaf, added long branches to
a leaf that was full already (34 SCE pins at up to 0.54 ns).

Trials
------

===== ============================================== ========== ================ ===========
Trial Change                                         Slew, load Clock nets over  Setup at
                                                     violations 0.19 ns (worst)  10.0 ns
===== ============================================== ========== ================ ===========
t4s2  The stage as at 384e7ba (previous trial)       34                          -1.016 ns
f1    A split copy's scan enable from the nearest    32         4 (0.252 ns)     -1.007 ns
      leaf with room, by its driver
f2    The same by the leaf's nearest pin; sizing     27         4 (0.256 ns)     -1.013 ns
      keeps no size that adds a slew violation
f3    Each round sizes the drivers of nets over the  2          3 (0.257 ns)     -0.997 ns
      limits; five rounds
f4    A fix whose cell moved over 20 um is undone    0          16 (0.211 ns)    -0.451 ns
f5    The same at 40 um, and no cell is tried again  0          10 (0.211 ns)    -0.593 ns
      after its undo
f6    Cells within 12 um of a far-placed fix are     2          0                -0.622 ns
      freed to make room before the undo
f7    The freed cells shift at most 12 um            0          2 (0.208 ns)     -0.620 ns
f8    A gate copy with no room for a split takes a   0          2 (0.208 ns)     -0.620 ns
      larger clock driver instead, where one exists
===== ============================================== ========== ================ ===========

Trial f6 left 0.83 ns of slew on one net: a freed ``nand4`` went 55 um
from its nets, which f7's bound stops. In f8 the two clock nets left
hang on gate copies whose loads spread over 60 um, behind ``clkinv_16``
drivers, so the new rule finds nothing to do there. The flow keeps f8's
stage (commits 265bd68 to 989622d).

Setup at 10.0 ns after the stage is -0.620 ns against -0.436 ns after the
ECO stage: f4's -0.451 ns undid more of the clock fixes and left 16 clock
nets over 0.19 ns. The 10.0 ns grade is missed either way.

Not checked
-----------

The trials ran on one routed design of the row update's RTL, which the
mends of release 2.1 replaced. They were judged on the flow's extraction
only; sign-off did not run on any of them.

Clean routing and antennas
==========================

This run (b4_clean_route) rebuilt the layout from the floorplan to the GDS
in ``build/layout`` after the fixes below, and ran sign-off's placement,
routing, antenna, grid, slack, clock and electrical checks on it. It starts
from the routed design of "Routing the final placement" (b3_final).

Shorts at the die edge
----------------------

The core had the same outline as the die, so the rails of the first and
last rows lay on the north and south die edges, half outside the die. The
met4 straps ran to the outer edge of those rails, 0.24 um past the die,
and their via stacks to met1 carried met2 pads on the edge, where the
pins on met2 sit. Seven pins were placed over a strap column and shorted
to VGND.

The rows now stop two rows short of the north and south edges
(``floorplan(edge_rows)``), so every rail, strap and via stack lies inside
the die, 4.7 um clear of the 0.49 um pins. The strap columns are now
computed by one procedure, which the floorplan also calls, so that the
pins on those edges keep 1 um clear of every strap pair
(``floorplan(strap_pin_clearance)``). After the power grid, no supply shape
lies outside the die, and no pin of the north or south edge lies under a
strap.

Spacing at the SRAM faces
-------------------------

All 21 markers were met4 spacing between a strap end and the router's
met4 stub into an SRAM pin, 0.5 to 0.6 um from the north face of
``u_obuf`` and from the south faces of the north row. The core straps that
cross the SRAM columns were cut at the macro outline, in line with the
met4 pins on those faces, for example::

    VGND met4 strap 423.17 to 424.77 um, ending at y 1185.40
    _00117_ (u_state.u_bank0 dout1[20]) met4 stub at x 424.12 from y 1185.58

The macro grid now has a halo of 1.5 um at the north and south faces
(``pdn(face_clearance)``), and none at the sides, where the strap pairs
beside the macros feed the met5 straps. The straps end 1.2 to 2.1 um short
of each face. The rows end 2 um from the faces, so no rail is cut.

Antennas
--------

The run-time copies of the SRAM LEFs under ``build/layout/lef`` carry
``ANTENNAGATEAREA 0.06`` on each input pin (57 and 59 pins), written by
``flow/sram_lef.py``, and the whole layout flow reads them. The global
route stage no longer adds the gate area to the database itself. Sign-off
sees these pins only if the ``[[macro]]`` entries name the copies.

With no short or spacing fault left, the detailed router repaired the
antennas itself, with 330 jumpers and 31 diodes, and the flow's check then
found none. The detailed route stage now repairs with diodes alone after
its first round, since the old run's second and third rounds only put new
bridges on the same three nets. That branch did not run here.

Global routing
--------------

The rebuilt placement left two gcell edges at the corners of ``u_obuf``
one track over capacity under the met2 adjustment of 0.15. At 0.1 on met2
no edge is over.

Results
-------

::

    global route: 0 gcell edges over capacity by 0 tracks, 0 more just full
    global route: 0 antenna violations left
    detail route: 0 violations left
    detail route: 0 antenna violations

Sign-off (``--only placement,routing,antenna,grid,slack,clocks,electrical``,
``build/signoff_fix``) passed every item in these checks. Each check still
fails on its row in the list of open items, which must go. A second run of
the antenna and macro checks, on a copy of the configuration that names
the LEF copies, also passed, and then had no note of unchecked SRAM
inputs.

=============================== ==================== ====================
Figure                          b3_final             b4_clean_route
=============================== ==================== ====================
Router violations               16                   0
Routing markers at sign-off     21                   0
Shorts at sign-off              7                    0
Antenna nets at sign-off        3, SRAMs unchecked   0, SRAMs checked
Setup slack, func ss            +0.99 ns             +1.05 ns
Hold slack, all corners         +0.10 ns             +0.08 ns (ff)
Clock arrival and skew, ss      2.76 and 0.50 ns     2.70 and 0.43 ns
Standard-cell area              471,981 um2          478,463 um2
Core area                       3,745,793 um2        3,721,469 um2
Signal wire length              2,282,135 um         2,298,909 um
=============================== ==================== ====================

The scan check on ``final.v`` passed all 8 chains, and the spare check
passed (174 groups, 5.01%, farthest cell 87.4 um from a group). The
project's clock check failed at ss on extracted wires: skew 0.719 ns
against 0.70, from ``spare95_flop0`` at 1.450 ns to ``u_state.mask[47]``
at 2.169 ns. It passed at tt and ff, and at every corner on the global
routes (0.447 ns at ss). Its extraction uses the platform's pattern rules,
which read 2.17 ns of insertion where sign-off's extraction reads 2.70, and
it could not run on the old layout, whose shorts stopped extraction.

The layout was built with the working copy of ``flow/ports.tcl``, whose
port buffers now leave each port on the net of its own name.

Not run: drc, lvs, power, ir and the equivalence of ``final.v``. The
clock check's skew at ss is still open.

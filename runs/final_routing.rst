Routing the final placement
===========================

This run took the final placement (the committed flow through detailed
placement, rebuilt by ``make layout``) through the spare groups, the
clock tree, global and detailed routing, fill and the GDS merge, and then
through sign-off's timing, clock and layout checks.

Global routing
--------------

With the layer adjustments of the first placement (0.45, 0.35, 0.1 and 0.1
on met1 to met4) the router finished, but its report listed 802 gcell
edges over capacity, by 1,027 tracks, which it had let pass. The stage
therefore now counts the edges itself and stops on any. Adjustments of
0.15 on met1 and met2 and none on met3 and met4 leave no edge over
capacity. Slew and timing are then repaired on the global routes, and the
design is routed again in full, because an incremental route after the
repair left two or three edges over capacity by one or two tracks::

    global route: 0 gcell edges over capacity by 0 tracks, 1 more just full
    global route: 0 antenna violations left
    global route: slow setup WNS   1.031 ns, TNS     0.000 ns,     0 failing endpoints
    global route: fast hold  WNS   0.112 ns, TNS     0.000 ns,     0 failing endpoints

Detailed routing
----------------

Detailed routing on 8 threads took 41 s in 1.1 GB, the antenna repairs and
reroutes included. It left 16 violations. Seven are shorts between VGND
and port pins on met2 at the bottom and top edges of the die (``pwdata[9]``,
``pwdata[30]``, ``pready``, ``scan_en``, ``scan_in[2]``, ``scan_in[3]``,
``scan_out[3]``): the pins sit over the via stacks that join the met4 VGND
straps to the met1 rail on the die edge, and these straps reach 0.24 um
past the die. Nine are met4 spacing faults beside the supply straps and the
obstruction of ``u_obuf``. The first detailed route left 343 antenna
violations. Three rounds of repair and rerouting left 3.

Since extraction refuses a layout with shorts, the stage times the routed
design on its global routes, and the project's clock check, on extracted
wires by default, cannot run on it. On the global routes it reads 3.31 ns
of insertion and 0.64 ns of skew at ss.

Sign-off
--------

``signoff run signoff/morwong_tnl.toml --only
slack,clocks,electrical,placement,routing,antenna,grid --out
build/signoff_backend`` took 4 min:

=========== ===================================================================
Check       Result
=========== ===================================================================
placement   every item passes; the row in the list of open items must go
grid        every item passes; the row in the list of open items must go
slack       every item passes, setup 0.99 ns (func, ss), hold 0.10 ns (ff); the row must go
clocks      every item passes, clock slew 144.7 ps at tt; the row must go
electrical  every item passes; the row must go
antenna     3 nets over the ratio on met3 (685, 653 and 468 against 400); the SRAM inputs unchecked
routing     21 met4 spacing markers and the 7 shorts above; no open net
=========== ===================================================================

Sign-off read a mean clock arrival of 2.76 ns, a skew of 0.50 ns and a
port skew of 0.25 ns at ss, on its own extraction.

=============================== ================== ====================
Figure                          First placement    Final placement
=============================== ================== ====================
Global route overflow (tracks)  55,684, stopped    0
Router violations               12,921 (trial)     16
Antenna nets after routing      515 (trial)        3
Setup slack, func ss            -1.43 ns (trial)   +0.99 ns
Hold slack, all corners         -0.14 ns (trial)   +0.10 ns
Clock latency and skew, ss      2.85 and 0.65 ns   2.76 and 0.50 ns
=============================== ================== ====================

Not run: drc, lvs, power, ir and the equivalence of the routed netlist
``build/layout/final.v``, whose gate copies and spare flops the equivalence check has not
seen yet. The shorts at the pins and the strap ends belong to the pin
placement and the power grid, and need a change there before the routing
check can pass.

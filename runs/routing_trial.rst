Routing trial past the overflow
===============================

Global routing overflows on the first placement (see the record of global
routing), so the flow stops there. This trial went on past the overflow
with ``ROUTE_ALLOW_CONGESTION=1``, to try detailed routing, fill, the GDS
merge and sign-off's layout checks on the result. Its figures show what
the congestion costs. They are no result of the design.

Detailed routing ran on 8 threads for 262 s in 1.7 GB, within a bound of
45 minutes that the stage no longer sets, and gave up after two starts that
each left about 12,900 violations. It then also left the
antenna cure undone. The routed layout has shorts, so extraction refused
it, and the stage timed the design on its global routes instead::

    detail route: 12921 violations left
    detail route: 515 antenna violations
    detail route: extraction refused the layout, so timing comes from the global routes
    detail route: slow setup WNS  -1.864 ns, TNS   -80.209 ns,   180 failing endpoints
    detail route: fast hold  WNS   0.188 ns, TNS     0.000 ns,     0 failing endpoints

The GDS merge read the routed DEF, filled all 126,551 instances from the
kit's cell and SRAM GDS and copied the 1,421 pin shapes of the top to the
drawing layers.

Sign-off (``signoff run signoff/morwong_tnl.toml --only
slack,clocks,electrical,placement,routing,antenna,grid --out
build/signoff_backend``, 2 min 46 s) gave:

=========== ====================================================================
Check       Result on the trial layout
=========== ====================================================================
placement   every item passes; the row in the list of open items must go
grid        every item passes; the row in the list of open items must go
routing     13,092 router violations, 6,838 shorts, no open net, nothing above met4
antenna     470 nets over the ratio; the SRAM inputs unchecked for want of a gate area in their LEF
clocks      tree and port skew pass; 6 of 6,711 clock pins over 150 ps at tt (153.9 ps)
electrical  229 pins over the 0.5 ns slew limit at ss (worst 5.4 ns), ibuf ``dout1[0]`` at 27.97 fF of 27.56
slack       func ss setup -1.43 ns (108 endpoints, into ``ucode_hi`` ``addr0``); capture and shift: ``rst_n`` to the reset synchronizers -4.83 ns recovery, -5.43 ns setup
=========== ====================================================================

Sign-off read a mean clock arrival of 2.85 ns and a skew of 0.65 ns at ss
on its own extraction of this layout. The project's clock check, on the
trial's global routes, read 3.82 ns of insertion and 0.88 ns of skew at ss
(3.11 and 0.45 ns on placement estimates), because the clock wires detour
round the crowded channels like every other net. The spare check on the
routed database passed at 3.18% and 90.8 um.

Nothing here was repaired after routing: the shorts and detours of an
overflowing route make its slew and slack figures meaningless. Not run:
drc, lvs, power, ir and the equivalence of the routed netlist.

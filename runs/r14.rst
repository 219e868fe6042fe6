r14: release 1.1
================

A worktree of commit 0e0e14e with an empty build folder ran ``make signoff
SIGNOFF_ARGS=--record``: synthesis, the flow at 0.57 placement density,
spares, clock tree, routing, the ECO stage with its three repair rounds, the
GDS and the base's sign-off, then the own checks. Sign-off found one
antenna marker, listed in ``signoff/pending`` by commit 5d988db, which
changes no layout input. At that commit, in the same folder,
``make signoff-base SIGNOFF_ARGS=--record``, ``make signoff-checks`` and
``make signoff-respin signoff-views`` ran the base's sign-off, the own
checks, the respin and the views again. The figures below are from those
runs.

Flow
----

========================== =============================================
Stage                      Result
========================== =============================================
Placement                  slot 62.0%, channel B 53.7% of their free area
Spares                     133 groups, 3.11% of the routed cell area,
                           farthest cell 88.5 um
Clock tree                 2,053 um trunk; 9 hub inverters from the
                           corner, 18 from channel A, 52 from the hub
Global route               1,042 gcell edges over the adjusted capacity;
                           32 SRAM outputs buffered; 20 and2_0 swapped
Detailed route             0 markers after 10 iterations
ECO                        3 repair rounds on extracted wires, 0 markers,
                           0 slew, load or fanout violations on the
                           flow's extraction
========================== =============================================

Sign-off of the base
--------------------

At commit 5d988db::

    OPEN  antenna      0 of 1 items passed
            fail nets: 1 nets break an antenna rule: net113799 on met4 at u_seq.u_ucode_lo.u_macro/addr0[0] (ratio 2908.80, at most 400.00)
    PASS  electrical   28 of 28 items passed
    PASS  slack        66 of 66 items passed
    PASS  clocks       24 of 24 items passed
    PASS  drc          3 of 3 items passed
    PASS  lvs          11 of 11 items passed
    OPEN  goals        3 of 4 items passed
    SIGNOFF OPEN morwong_tnl (not signed off): 27 passed; open: antenna, goals

Setup slack at ss is +0.320 ns in mission mode and +0.917 ns in the test
modes, hold slack +0.114 ns at ff, clock-pin slew at tt 138.9 ps, static IR
drop 0.27% and power 114.9 mW. The first pass at 0e0e14e gave the same
figures and failed only on the antenna item, not yet listed then.

The antenna marker sits on the net from a repair inverter to
``ucode_lo``'s ``addr0[0]``: 108 um of met4 at a side-area ratio of 2,909
against 400. The router's antenna check passes the net, crediting the
driver's diffusion area (it allows 3,436), and the routed design's own
check reported no violation. Sign-off's check credits no diffusion on the
met4 piece at this pin. Two antenna diodes put at the pin by the ECO stage,
on a copy of the routed design (trial t15), took the ratio to 889, still
over 400, so the release keeps the net as routed and the item stays open.

Clock
-----

The project's clock check on sign-off's parasitics, with the flow's own
extraction beside it, over all 6,595 ``clk`` sinks:

====== ============================== ==============================
Corner Sign-off's parasitics          Flow's extraction
====== ============================== ==============================
ss     insertion 3.332, skew 0.636 ns insertion 3.352, skew 0.666 ns
tt     insertion 1.901, skew 0.373 ns insertion 1.890, skew 0.387 ns
ff     insertion 1.283, skew 0.249 ns insertion 1.272, skew 0.256 ns
====== ============================== ==============================

Own checks
----------

Scan shift, reset-known, spare (3.11%, farthest cell 88.5 um), the
equivalence of the routed netlist with the frozen RTL and the clock check
pass. The floorplan check fails on one item::

    check utilization: OPEN 0.281 at the floorplan against 0.46, setting 0.28 (listed in signoff/pending)
    check bands: FAIL channel_a 50.6% of 65%, channel_b 65.2% of 65%, columns 17.9% of 25%, north_margin 6.8% of 40%, slot 68.0% of 70%, south_margin 35.4% of 40%

Channel B ends 0.2 points over its limit on the routed design (53.7% at
placement). The placement density that keeps the slot within its limit
puts it there: at 0.58 the detailed route did not close (run r13), and at
0.62 the slot ended at 73.1% (run r11). The item passes on the placed
design, which continuous integration checks, so ``signoff/pending`` cannot
list it without failing there, and it stays a failing check.

Respin
------

The respin stage rewired 32 spare cells, 5 of them flops, on the base: the
exponent bits of lane 2 in the four groups beside its product registers,
31 to 74 um from the bits' pins, the diffuse copies through a chain of three
inverters, and the flag beside the status register, with ``color_over_one``
carried through six inverters. Its own timing on the flow's extraction
left lane 2's exponent bits +1.211 ns of setup slack at ss. Sign-off of the
respin::

    PASS  frozen       6 of 6 items passed
    OPEN  antenna      0 of 1 items passed
            fail nets: 1 nets break an antenna rule: net113799 on met4 at u_seq.u_ucode_lo.u_macro/addr0[0] (ratio 2908.80, at most 400.00)
    PASS  electrical   28 of 28 items passed
    PASS  slack        66 of 66 items passed
    PASS  drc          3 of 3 items passed
    OPEN  goals        6 of 7 items passed
    SIGNOFF OPEN morwong_tnl_respin (not signed off): 28 passed; open: antenna, goals

No cell was added, moved, resized or removed, and 69 nets were routed
again. Setup slack at ss is +0.320 ns in mission mode and +0.917 ns in
the test modes, hold slack +0.113 ns at ff, clock-pin slew at tt 138.9 ps
and static IR drop 0.27%, as in the base.

The layer comparison passed with nothing below mcon changed (mcon 2.9,
met1 117.0, met2 150.6, met3 321.9 and met4 96.3 um2 of changed area), the
merged li1 mask is unchanged, the respin's netlist is equivalent to the
patched RTL and not to the frozen one, its eight chains shift, and the
views of both revisions pass their check.

The respin's sign-off ran first without ``--record`` and failed its record
item against release 1.0's figures in ``runs/signoff.csv``; it then ran
again with ``--record``, which gave the figures above.

Clock tree of release 1.1
=========================

Release 1.0's tree missed the insertion limit at ss on sign-off's
parasitics (3.63 ns against 3.5) and the clock-pin slew limit at tt on one
leaf (151.8 ps against 150). The flow's own check had read 2.48 ns, because
it timed the tree without reading the extracted SPEF back
(``runs/correlation.rst``).

Cause
-----

Every ``clk`` sink hung below the hub in channel B, so the clock of the
north tier and margin ran about 1 mm down the trunk to the hub and back up.
Those sinks were the latest by 0.7 ns before balancing, and balancing slows
every other unit to the latest: the hub inverters of release 1.0 carry one
to six delay cells each. On sign-off's parasitics the north sinks came out
0.33 to 0.41 ns later than the estimate, because their hub nets ran 290 to
440 um on met2 in the tier gaps.

Fix
---

* Root cells on the trunk where it passes a region: the north tier and
  margin take ``clkinv_16`` roots at the trunk's corner (behind one
  repeater, so inverting), channel A and the upper middle tier
  ``clkbuf_16`` roots where the trunk crosses channel A, and every other
  region the roots at the hub. Every hub inverter of ``clk`` is then
  balanced against all others.
* The detailed route takes the clock nets first, so that they keep to the
  met3 and met4 of their guides.
* The tree is balanced on placement estimates with the fitted figures of
  the double-width clock wires, set as signal figures, since the layout
  tool prices clock nets by those.
* Leaves are sized from sign-off's slews: gate copies take flops within a
  half perimeter of 100 um, balancing stops a leaf at ``clkbuf_4``, each
  SRAM clock pin has a leaf of its own, hub inverters stand half way to
  branches within 300 um, and edges inside the tree are held to 0.4 ns on
  the estimate.

Runs
----

Each trial ran the committed flow of its time from the spares on, on the
placement of the fitted estimates, and sign-off's slack, clocks and
electrical checks on the result. Insertion and skew are the project's clock
check on sign-off's parasitics, over all 6,591 ``clk`` sinks, SRAM pins
included.

========== ============================ ================ ================ ================ ==========
Run        Tree                         ss insertion /   tt insertion /   ff insertion /   Slew at tt
                                        skew (ns)        skew (ns)        skew (ns)        (sign-off)
========== ============================ ================ ================ ================ ==========
c3_final   release 1.0                  3.627 / 0.631    2.042 / 0.345    1.353 / 0.215    151.8 ps
t2         taps, fitted estimates,      3.109 / 0.482    1.761 / 0.275    1.177 / 0.168    160.7 ps
           clock nets routed first
t3         gate copies within 100 um,   3.169 / 0.517    1.809 / 0.304    1.243 / 0.221    127.3 ps
           leaves down to clkbuf_4
t7         hubs half way within 300 um, 3.253 / 0.508    1.865 / 0.330    1.250 / 0.220    131.8 ps
           a leaf for each SRAM pin
r14        release 1.1: t7 with inner   3.332 / 0.636    1.901 / 0.373    1.283 / 0.249    138.9 ps
           edges held to 0.4 ns, 0.57
           placement density
========== ============================ ================ ================ ================ ==========

Run t2 left 36 register clock pins over 150 ps at tt, all on gate copies
with six to eight flops over 150 to 210 um of wire and on leaves that
balancing had cut to ``clkbuf_2``. Run t3 left an SRAM clock pin at 156 ps
on a shared leaf and three branch inputs at 0.52 to 0.54 ns of slew at ss,
behind a hub inverter with 1,228 um of wire. Run t6, with the hub change,
left a ``clkbuf_2`` delay cell in front of a hub inverter at 0.53 ns, which
the 0.4 ns bound on the estimate answers.

Run r14 is release 1.1 (``runs/r14.rst``). Its skew at ss, 0.636 ns, is
larger than the trials' 0.48 to 0.52 ns and within the limit; the cause was
not traced. The flow's own extraction read 3.352 ns and 0.666 ns there.

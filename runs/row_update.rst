Row update at 10.0 ns: the new RTL at the global route and routed
=================================================================

The sequencer's row register now takes its next value from candidates
formed before the issue decision, with the grant as the last select, and
the two-stage adders add in their second stage. This record gives what the
change did at the global route on both placement seeds, what was tried in
the layout, and where the routed design stands. The baseline is in
``runs/row_update_baseline.rst``.

Global route
------------

Every trial below holds release 2.0's pins unless noted, runs the flow of
its commit at 10.0 ns, and reports the four path families with
``make row-paths`` on ``9_global_route.odb``. Overflow is the flow's count
of gcell edges over capacity.

====== ==== ================================= ========= ========== ===================================
Trial  Seed Design                            Overflow  WNS (ns)   lookup 0 / macro 0 / lookup 1 / macro 1
====== ==== ================================= ========= ========== ===================================
r29    2    release 2.0                       1,844     -0.561     -0.196 / +0.926 / -0.561 / -0.271
t1     2    first row update, pin placer      1,219     -5.874     -0.314 / -0.059 / -0.324 / -0.051
t3     2    first row update                  3,358     -1.651     -1.412 / -0.187 / -1.225 / -0.761
t3     1    first row update                  2,043     -0.604     -0.227 / +0.014 / -0.604 / -0.166
t7     2    row update, pickup per outcome    1,631     -1.293     +0.118 / +0.199 / -0.511 / +0.143
t7     1    the same                          2,733     -1.475     -0.524 / -0.138 / -1.475 / -0.700
t4     2    t7 and the adder stages (main)    2,071     -0.977     +0.393 / +0.438 / -0.043 / +0.221
t4     1    the same                          638       -3.602     +0.084 / +0.262 / -0.060 / +0.139
t5     2    t4 with the row registers at      2,190     -0.878     -0.117 / +0.174 / -0.775 / +0.331
            their macro faces (review K1)
t5     1    the same                          837       -3.732     -1.750 / -0.009 / -1.418 / -0.070
t6     1    t4 with the adder tree held in    16,545    -1.704     -0.731 / +0.018 / -1.253 / -1.037
            the slot while placing
====== ==== ================================= ========= ========== ===================================

The first row update still passed the grant through the pickup, which the
sequencer formed from the grant and the ending instruction, and through
two muxes after it (t3). With the pickup given for both outcomes of the
grant, the grant drives only the last select, and on seed 2 the lookup
family gains 0.59 and 0.52 ns over release 2.0 and the macro's read into
context 1 0.49 ns (t4). The design's other figures vary from one netlist
to the next far more than the change itself: the same flow gives 638 to
16,545 edges of overflow, and where the version table or the adder tree
lands decides most of the rest (``runs/seed1_junction.rst``). Placing
context 1's row register at ``ucode_hi``'s north face (t5, the patch
``runs/trials/row_faces.patch``) gains 0.11 ns on its macro read but moves
the register 429 to 502 um from the lookups and loses 0.73 and 0.51 ns on
the lookup family, so it is not kept. Holding the tree's registers in the
slot (t6) changed the whole placement and overflowed.

Routing
-------

t4 was routed on both seeds. The detailed route leaves no marker on either
(seed 1 of release 2.0 left 2,293). Setup after the detailed route is
-0.447 ns on seed 2 (10 endpoints) and -1.344 ns on seed 1, where the tree
and two lanes sit in the east column.

================================== ============ ============ ============= =============
Stage (flow's extraction, ss)      seed 2       seed 1       seed 2, limit seed 1, limit
================================== ============ ============ ============= =============
Detailed route                     -0.447       -1.344       -0.447        -1.344
ECO                                -1.838       -2.236       -0.436        -0.541
Last fixes                         -0.860 *     -0.935 *     -1.016 *      -0.487 *
================================== ============ ============ ============= =============

\* The last-fix stage stops: 34, 15, 34 and 19 slew, capacitance and
fanout violations are left on extracted wires.

Without a limit, the ECO stage's rounds lay repaired nets again through
the full east column, where one net of 79 um ran 2,199 um and cost 2.4 ns.
Turning off the ECO's setup repair, its hold repair or both, or leaving the
layer adjustments out of its incremental route, did not help (-1.9 to
-2.8 ns). Holding each net laid again to twice its pins' span or the span
and 50 um keeps the ECO stage at -0.436 and -0.541 ns with no marker, and
is kept in the flow.

On seed 2 the last-fix stage then loses 0.58 ns: context 1's row
registers' capture clock arrives 0.25 ns earlier after the stage's clock
fixes (2.695 against 2.947 ns at the launching register), and 246
endpoints fail. Splitting clock gate copies of the output unit's constant
rows adds load to a scan enable net, whose SCE pins then read 0.66 ns of
slew. Repairing such violations in later rounds, and fixing the clocks
before the sizing, were tried and changed neither figure; neither is kept.

Not run
-------

No layout of the new RTL reached the end of the last-fix stage, so sign-off
was not run on it and release 2.1 was not built. Release 2.0 (commit
134ac0e, run r29) stays the release. Other seeds, hold on the new
candidates and the 83.3 MHz grade's timing of them were not examined.

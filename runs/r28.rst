r28: r24's layout again, with the last fixes on the routed design
==================================================================

Run r24 routed clean at 10.0 ns on placement seed 2 and failed sign-off and
the own checks on four counts (``r25.rst``): one reset line pin at
0.517 ns, the spare share at 2.98%, the respin stage (no spare inverter
near the diffuse register) and a clock gate copy's pins at 0.231 ns
(review H1). The answers that runs r25 to r27 gave at the spare and clock
tree stages moved the placement, and none of those layouts passed the ECO
stage. This run keeps r24's layout and answers the four counts on the
routed design instead.

What changed
------------

- Commit e52cd8f puts the spare share (3.3%), the status register's spare
  groups, the gate copies' span (100 um) and the ECO stage's repair rounds
  back as r24 had them.
- Commit 932c114 adds the last-fix stage (``flow/eco_fix.tcl``,
  ``flow/eco_fix_settings.tcl``) after the ECO stage, on the flow's
  extraction of the routed wires: reset tree nets over their slew limit are
  released to repair; clock nets whose clock pins read over 0.19 ns take
  the next drive of their buffer or inverter, or a second copy of their
  clock gate for half the flops; spare groups of logic cells go beside the
  diffuse register's input driver and where a cell lies farthest from a
  group, up to 3.05% of the other cells. Only new and resized cells move,
  and only their nets are routed again.
- Commit 319fef9 makes the respin carry the status handshake's take signal
  to the flag on a chain of spare inverters, starts a chain from a drive-1
  cell within 30 um, and gives ``color_over_one``'s driver its strongest
  drive and two spare groups beside it in the last-fix stage.

The run
-------

A worktree of commit e52cd8f with an empty build folder ran ``make
detail-route``. Its global route and detailed route were byte for byte
r24's (the same MD5 of ``9_global_route.odb`` and
``10_detail_route.odb``), and its ECO stage, with r24's rounds, wrote
the same ``11_eco.odb``. The worktree was then moved to commit 319fef9 and
ran ``make signoff SIGNOFF_ARGS=--record SIGNOFF_CORES=4`` in the same
folder, which ran the ECO stage again (its script had moved its routing
procedures to a file of their own) with the same result, then the
last-fix stage and everything after.

Last-fix stage::

    fix round 1: reset net reset_line_repeater82_net FAIL, past the slew or load limit
    fix: round 1, 35 clock nets over 0.19 ns, 1 reset nets over their limits
    fix: round 1, 34 clock nets fixed, 108 cells placed, 124 nets to route again
    fix: 0 violations left after round 1
    fix: round 2, 2 clock nets fixed, 2 cells placed, 4 nets to route again
    fix: spare groups hold 16238 um2, 3.05% of 531796 um2 of other cells
    fix: slow setup WNS  -0.420 ns, TNS    -3.938 ns,    32 failing endpoints
    fix: fast hold  WNS   0.091 ns, TNS     0.000 ns,     0 failing endpoints
    fix: reset tree 396 nets, worst slew 0.423 ns (limit 0.45), worst load 18% of its limit, 0 failing
    fix: 0 slew, capacitance and fanout violations on extracted wires

Three nets stay over 0.19 ns (0.190 to 0.205 ns), each behind a
``clkinv_16`` and each at clock gates' clock pins, not at registers. The
buffer on the reset line added 0.62 ns to the reset's capture arrival
(8.49 to 9.11 ns on the flow's extraction).

Respin stage: the take signal carried about 934 um through 8 inverters,
``color_over_one`` 93 um from its ``nor3b_4`` to the flag, the diffuse
register's input 116 um through one inverter; no slew, load or fanout
violation. At 10.0 ns on the flow's extraction, lane 2's exponent paths
read -0.160 ns, the diffuse copies -0.255 ns and the flag +3.639 ns: the
first two stay under the 0.2 ns that review J4 asks for.

Sign-off: all four configurations ended SIGNOFF OPEN on listed items only.
``morwong_tnl`` and ``morwong_tnl_respin``: setup +0.848 ns at ss, hold
+0.095 ns, open only on the die area. ``morwong_tnl_100`` and its respin:
setup -0.379 ns in func at ss (18 endpoints, a context's row register to
bank 3's read address), capture and shift met, electrical passed, open on
that slack and the die area. Own checks: spare check PASS (3.05%, farthest
cell 83.6 um), clock check PASS at ss, tt and ff on sign-off's parasitics
(clk insertion 3.297 ns, skew 0.496 ns, clock-pin slew at most 0.189 ns
at ss), scan, reset-known, floorplan (outline row only), layer
comparison, views and the period scan (10.5 ns for both revisions) passed.
The equivalence of the routed netlist with the RTL, for both revisions,
did not: the equivalence tool left the 19 split clock gates, named ``*_split``, without
a partner and ended inconclusive (exit 2). Commit 134ac0e names a split
gate as the next copy of its original, which the equivalence job folds as
it folds the tree's copies; with that naming the proof of a trial's
netlist (below) was EQUIVALENT.

Trials on r24's routed design
-----------------------------

The last-fix stage was developed on a copy of r24's layout folder:

- Splitting behind a ``clkinv_16`` as well as behind gates loaded the nets
  before those inverters to 0.57 ns of slew, over the 0.5 ns limit; not
  kept.
- Without the take chain the respin's take net read 1.42 ns of slew at the
  flag's mux, and the ``nor3b_1`` read 1.09 ns at the flag's or2 and
  0.58 ns at a spare inverter 20 um away.
- Sizing the cells of the paths under 0.02 ns at the slow corner, one size
  at a time and kept only where setup TNS rises: TNS -3.96 to -0.90 ns,
  32 to 8 failing endpoints, 46 cells resized, routed with one marker that
  the first marker round cleared. The worst endpoint, context 1's
  ``row_q[5]``, stays at -0.43 ns: its path has about 35 stages, and a
  size up on any of them gains under 0.03 ns or loses. Kept (commit
  134ac0e).
- Sizing the paths through lane 2's exponent product bits to 0.65 ns as
  well (for J4) raised their estimate from 0.246 to 0.523 ns, but the 13
  further cells left markers whose third marker round laid 473 nets again,
  which left nets at 2.0 ns of slew and setup at -1.14 ns; not kept, and
  the stage now stops on any slew, load or fanout violation left.

Seed 1 (r28s1)
--------------

A worktree of commit 319fef9 ran the same flow on placement seed 1
(``runs/trials/r24s1.tcl``) through the ECO stage. The global route ended
at -0.070 ns, the detailed route left 2,293 markers (as r24s1), the ECO
stage's first reroute 778, its first marker round 6,101, and the second
marker round's incremental global route stopped on congestion
(GRT-0232). Seed 1 does not close at 10.0 ns.

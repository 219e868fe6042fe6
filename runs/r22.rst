r21 and r22: release 1.3
========================

Release 1.3 is release 1.2 with area recovered after setup repair at the
clock tree and on the global routes, the respin's cones held
(``runs/area_recovery.rst``, trial a2).

r21
---

A worktree of commit d7c554f with an empty build folder ran ``make signoff
SIGNOFF_ARGS=--record``. The layout and both sign-off runs ended as r22's
below, figure for figure. Two own checks failed: the equivalence of the
base's routed netlist and of the respin's ended inconclusive (exit 2, no
answer), because the equivalence job folds a clock gate copy into its original
only where both latches' enables come from the same nets through buffers
and inverters, and the recovery had put a ``bufinv_8`` (an inverter) into
the scan enable tree ahead of 19 copies, which the job did not take as an
inverter. Commit e0d7646 takes ``bufinv`` cells as inverters, and a test on
a hand-made netlist (``make gate-copies-test``, in CI) folds the one copy
that must fold and keeps the two that must stay; the script before the
change folds none of the three. The fixed job proved r21's routed base
netlist EQUIVALENT to the frozen RTL.

r22
---

A worktree of commit 3a5671e (e0d7646 with the test in CI) with an empty
build folder ran ``make signoff SIGNOFF_ARGS=--record``: synthesis, the
flow, the ECO stage, the final antenna check, the GDS and the base's
sign-off, the own checks, the respin with its sign-off and own checks, the
layer comparison and the views of both revisions. make printed ``signoff:
every step passed`` and exited with status 0. Its final DEF and netlist,
and the respin's final DEF, are byte for byte those of r21.

Flow
----

========================== =============================================
Stage                      Result
========================== =============================================
Clock tree                 area recovery 524,318 to 522,402 um2, 641
                           cells of the respin's cones held
Global route               area recovery 520,767 to 513,578 um2; 819 gcell
                           edges over the adjusted capacity; 452 macro
                           inputs
Detailed route             0 markers
ECO                        0 markers, three repair rounds on extracted
                           wires; setup +0.040 ns at ss on the flow's
                           extraction
Antenna check (final)      0 nets over the rules, base and respin
Bands (routed)             channel A 45.4%, channel B 60.4% (of 65%),
                           slot 66.4% (of 70%), columns 18.1%, north
                           margin 9.7%, south margin 35.4%: PASS
========================== =============================================

Sign-off
--------

Base::

    PASS  antenna      1 of 1 items passed, 79 s
    PASS  electrical   28 of 28 items passed, 108 s
    PASS  slack        66 of 66 items passed, 114 s
    PASS  clocks       24 of 24 items passed, 207 s
    PASS  ir           2 of 2 items passed, 360 s
    PASS  lvs          11 of 11 items passed, 532 s
    PASS  drc          3 of 3 items passed, 854 s
    OPEN  goals        3 of 4 items passed, 0 s
    SIGNOFF OPEN morwong_tnl (not signed off): 28 passed; open: goals; not applicable: frozen, rebuilt, levels, faults, record

Respin::

    PASS  frozen       6 of 6 items passed, 320 s
    PASS  electrical   28 of 28 items passed, 641 s
    PASS  slack        66 of 66 items passed, 642 s
    PASS  drc          3 of 3 items passed, 897 s
    OPEN  goals        6 of 7 items passed, 0 s
    SIGNOFF OPEN morwong_tnl_respin (not signed off): 29 passed; open: goals; not applicable: rebuilt, levels, faults, record

The open goal of both is the die area (3,275,532 um2 against 2,850,000),
listed in ``signoff/pending``; the run read the pending text of 3a5671e,
which still named four attempts. Sign-off's figures: 517,737 um2 of
standard cells, power 114.31 mW on the bench's workload (respin 114.32),
IR drop 0.34% (VPWR) and 0.28% (VGND) in both, clock-pin slew 129.2 ps at
tt. The frozen check counts 0 cells added, removed, resized or moved and
99 nets routed again (81 in release 1.2). The respin's own timing puts
lane 2's exponent paths at +1.128 ns (base +1.684 ns), the diffuse copies
at +0.907 ns and the flag at +1.913 ns at ss on the flow's extraction.

Worst paths
-----------

Mission mode, ss, setup +0.222 ns (release 1.2: +0.320 ns, from the
parser's input register). The path is the issue decision into a bank's
read address: from a context row register of the sequencer through the
decision logic (an ``or4_1`` of 1.21 ns and an ``or3_4`` of 0.66 ns among
it) to bank3's ``addr1[6]``, which the SRAM captures on the falling edge
of its port 1 clock::

    Startpoint: u_seq.g_ctx[0].u_ctx.row_q[3]$_DFFE_PP_
    Endpoint: u_state.u_bank3.u_macro
                    0.0411    0.0002   14.2822 ^ u_state.u_bank3.u_macro/addr1[6] (sky130_sram_2kbyte_1rw1r_32x512_8)
                             -0.3600   14.4568   clock uncertainty
                              0.1503   14.6071   clock reconvergence pessimism
                             -0.1030   14.5041   library setup time
                                      -14.2822   data arrival time
                                        0.2219   slack (MET)

Capture and shift modes, ss, setup +1.555 ns (release 1.2: +1.080 ns):
the reset's recovery check under its 12.0 ns bound, from ``rst_n`` through
the reset distribution to a spare flop::

    Startpoint: rst_n (input port)
    Endpoint: spare121_flop0 (rising edge-triggered flip-flop clocked by clk)
                             12.0000   12.0000   max_delay
                              0.3639   12.3639   library recovery time
                                      -10.8093   data arrival time
                                        1.5546   slack (MET)

Every mode, ff, hold +0.113 ns, between two sequencer words whose clock
gate copies sit on different branches, as in release 1.2::

    Startpoint: u_seq.g_set[0].g_beat[1].word_q[42]$_DFF_P_
    Endpoint: u_seq.g_set[1].g_beat[3].word_q[42]$_DFF_P_

Own checks
----------

Scan check PASS (8 chains, 969 to 131 flops), reset-known PASS, spare check
3.11% with the farthest cell 93.5 um, equivalence of the final netlist
EQUIVALENT (901 gate copies folded), clock check on sign-off's parasitics
3.228 / 0.501 ns (insertion / skew) at ss, 1.846 / 0.305 at tt, 1.237 /
0.196 at ff, floorplan check OPEN only on utilization, respin scan and
equivalence PASS, the respin against the frozen RTL NOT-EQUIVALENT as it
must be, li1 mask PASS, layer comparison PASS with nothing below mcon
changed, views check PASS for both revisions (SPEF 587.5, 530.4 and 466.2
pF for the base at ss, tt and ff).

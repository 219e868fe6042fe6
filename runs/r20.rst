r20: release 1.2
================

A worktree of commit 19edd58 with an empty build folder ran ``make signoff
SIGNOFF_ARGS=--record``: synthesis, the flow at 0.56 placement density on
the band heights 45, 105, 130 and 60 um, spares, clock tree, routing, the
ECO stage, the final antenna check, the GDS and the base's sign-off, the own
checks, the respin with its sign-off and own checks, the layer comparison
and the views of both revisions. make printed ``signoff: every step
passed`` and exited with status 0. The run was made twice from an empty
folder on two machines, with the same recorded figures and the same power
feed points. The figures below are from the second.

Run r19 (commit 230f19e) had the same base layout inputs and gave the same
final DEF; its respin stopped where a repair buffer on gated product bit 21
also drove the next flop's scan data, which 19edd58 joins to the bit's own
net.

Flow
----

========================== =============================================
Stage                      Result
========================== =============================================
Global route               801 gcell edges over the adjusted capacity by
                           1,592 tracks; 452 macro inputs, 220 far drivers
                           moved to the pin, 134 pins buffered
Detailed route             0 markers
ECO                        0 markers; farthest macro input driver 23.3 um
                           from its pin
Antenna check (final)      0 nets over the rules, base and respin
Bands (routed)             channel A 45.7%, channel B 61.0% (of 65%),
                           slot 68.1% (of 70%), columns 18.8%, north
                           margin 10.3%, south margin 36.3%: PASS
========================== =============================================

Sign-off
--------

Base::

    PASS  antenna      1 of 1 items passed, 165 s
    PASS  electrical   28 of 28 items passed, 220 s
    PASS  slack        66 of 66 items passed, 238 s
    PASS  clocks       24 of 24 items passed, 371 s
    PASS  lvs          11 of 11 items passed, 914 s
    PASS  drc          3 of 3 items passed, 1595 s
    OPEN  goals        3 of 4 items passed, 0 s
    SIGNOFF OPEN morwong_tnl (not signed off): 28 passed; open: goals; not applicable: frozen, rebuilt, levels, faults, record

Respin::

    PASS  frozen       6 of 6 items passed, 306 s
    PASS  electrical   28 of 28 items passed, 819 s
            note: 172 listed macro pins are held to the SDC's limits in place of their own
    OPEN  goals        6 of 7 items passed, 0 s
    SIGNOFF OPEN morwong_tnl_respin (not signed off): 29 passed; open: goals; not applicable: rebuilt, levels, faults, record

The open goal of both is the die area (3,275,532 um2 against 2,850,000),
listed in ``signoff/pending`` with the starting utilization. The frozen
check counts 0 cells added, removed, resized or moved and 81 nets routed
again. The respin used 30 spare cells, 5 of them flops; its own timing puts
lane 2's exponent paths at +1.110 ns (base +1.666 ns), the diffuse copies
at +0.847 ns and the flag at +1.828 ns at ss on the flow's extraction.

Worst paths
-----------

Mission mode, ss, setup +0.320 ns. The path leaves the parser's input
register through 25 repeaters (about 6.1 ns of wire and buffers) and 5.0 ns
of logic, an ``or4_4`` of 1.19 ns among it, with a hold delay cell of 1.17
ns before the endpoint; the capture clock arrives at 2.82 ns::

    Startpoint: u_parser.in_data[62]$_DFFE_PP_
    Endpoint: u_parser.skid_data[9]$_DFFE_PP_
        0.0761    0.0004   14.7569 ^ u_parser.skid_data[9]$_DFFE_PP_/CLK (sky130_fd_sc_hd__sdfxtp_1)
                 -0.3600   14.3969   clock uncertainty
                  0.2634   14.6603   clock reconvergence pessimism
                 -0.4626   14.1978   library setup time
                          -13.8773   data arrival time
                            0.3205   slack (MET)

Capture and shift modes, ss, setup +1.080 ns: the reset's recovery check
under its 12.0 ns bound, from ``rst_n`` through 45 buffers of the reset
distribution (11.1 ns)::

    Startpoint: rst_n (input port)
    Endpoint: u_state.mask[251]$_DFFE_PP0P_
                 12.0000   12.0000   max_delay
                  0.4275   12.4275   library recovery time
                          -11.3476   data arrival time
                            1.0799   slack (MET)

Every mode, ff, hold +0.113 ns, between two sequencer words whose clock
gate copies sit on different branches; the skew of the two copies sets
it::

    Startpoint: u_seq.g_set[0].g_beat[1].word_q[47]$_DFF_P_
    Endpoint: u_seq.g_set[1].g_beat[3].word_q[47]$_DFF_P_
        0.0700    0.1329    1.1675 ^ u_seq.g_set[1].g_beat[3].u_gate.u_cell_copy15/GCLK (sky130_fd_sc_hd__sdlclkp_4)
                  0.0500    1.2182   clock uncertainty
                 -0.0614    1.0945   library hold time
                           -1.2075   data arrival time
                            0.1130   slack (MET)

Own checks
----------

Scan check PASS (8 chains, scan enable fanout at most 21), reset-known PASS,
spare check 3.05% with the farthest cell 93.5 um, equivalence of the final
netlist EQUIVALENT, clock check on sign-off's parasitics 3.227 / 0.502 ns
(insertion / skew) at ss, 1.832 / 0.291 at tt, 1.231 / 0.189 at ff,
floorplan check OPEN only on utilization, respin scan and equivalence
PASS, li1 mask PASS, layer comparison PASS with nothing below mcon
changed, views check PASS for both revisions.

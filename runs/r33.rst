r31 to r33: release 2.1
=======================

Release 2.1 mends four faults of the RTL (the B operand's source field,
the normal words of a vertex without normals, short output stalls and
merges that held up state packets) on top of the row update, and lays the
base out again at 10.0 ns with its metal-only respin. Runs r31 to r33
built it. r33 is the release run.

Seed 2 (r31)
------------

The release 2.1 netlist (30,924 cells after synthesis, against 30,057 at
commit 384e7ba) overflowed 5,680 gcell edges at the global route on seed
2, against 3,806 for the row update's netlist on the same seed. The
detailed route left 490 markers, nearly all along the west edge between
the die edge and the west column (x 0 to 50 um, y 550 to 1,000 um). The
ECO stage cleared them, but its first repair round on 181 electrical
violations left 641, and the marker rounds' incremental global route
stopped::

    [WARNING GRT-9012] 1% of the die asks for more than detailed routing can
    fill, up to 336% near (27.6, 966.0) um.
    [ERROR GRT-0232] Routing congestion too high.

The nets through that strip are mostly repair's buffer chains from bank
0's and bank 2's read data to the operand registers of lanes 0 and 2
(``word_a``), 72 nets against 59 for the row update's layout, whose own
global route already showed 387% demand at the same spot.

Seed 1 (r31s1, r32)
-------------------

On seed 1 (``runs/trials/r24s1.tcl``) the global route overflowed 157
gcell edges, and the detailed route and the ECO stage left no marker.
After the last-fix stage setup at 10.0 ns read -0.188 ns on the flow's
extraction, with no slew violation and one clock net at 0.198 ns. The
flow moved to seed 1 (commit deffa29). Run r32, from an empty folder on
that commit, gave the same final DEF byte for byte and signed off the
base: SIGNOFF OPEN under both grades, on the die area and, at 10.0 ns,
on setup (-0.142 ns). Two steps failed:

- The respin stopped: ``respin: no chain of spare inverters reaches from
  (840.42 34.0) to its loads``. The take signal's driver, an ``and2b_1``,
  stood 34.4 um from the nearest spare inverter, past the 30 um that a
  weak driver may reach to its first stop. The last-fix stage now gives
  that driver its drive-4 size and two spare groups beside it, as it does
  for ``color_over_one`` (commit 1956eda).
- The floorplan check on the routed design failed on the south margin,
  42.9% of its 40% (37.4% after placement). Holding the south
  margin to 30% while placing (trial s30) overflowed 8,923 gcell edges at
  the global route with -3.707 ns, and was stopped. Holding it to 33%
  (trial s33) overflowed 2,344 edges at -1.782 ns; it routed with no
  marker, but its ECO stage ended at -2.536 ns at 10.0 ns with 94 slew,
  load and fanout violations left, and it was stopped there. The logic
  that the hold keeps out of the margin crowds the slot and channel B
  beside it, which costs more than the margin's limit is worth, so the
  release keeps the margin at 43.0%.

The release run (r33)
---------------------

A worktree of commit 1956eda with an empty build folder ran ``make
signoff SIGNOFF_ARGS=--record``. Every step passed except the floorplan
check on the routed design, on the south margin (43.0% of 40%), and make
exited with status 2 (``signoff: steps failed: floorplan-check-final``).

Last-fix stage (flow's extraction)::

    fix: _28952_, the driver of u_apb.status_take, from sky130_fd_sc_hd__and2b_1 to sky130_fd_sc_hd__and2b_4
    fix: 46 cells resized for setup after 674 trials
    fix: 4 cells placed far, 118 cells around them freed and 55 shifted to make room
    fix: round 1, 16 clock nets fixed, 218 cells placed, 304 nets to route again
    fix: slow setup WNS  -0.186 ns, TNS    -0.673 ns,    11 failing endpoints
    fix: 1 clock nets over 0.19 ns after the fixes
    fix: 0 slew, capacitance and fanout violations on extracted wires

Respin stage at 10.0 ns (flow's extraction)::

    respin: u_array.diffuse_off\[1\] carried about 183 um through 1 inverters
    respin: u_apb.status_take carried about 1040 um through 8 inverters
    respin: u_out.color_over_one carried about 193 um through 2 inverters
    respin: 61 nets touched, 31 of them routed before
    respin: respin slow lane 2 exponent: setup slack   0.693 ns
    respin: respin slow diffuse copies: setup slack   0.839 ns
    respin: respin slow flag: setup slack   2.347 ns
    respin: 0 slew, capacitance and fanout violations

Each respin path keeps more than the 0.2 ns that review J4 asks for, which
release 2.0 did not (-0.159 and -0.255 ns).

Sign-off
--------

=========================== ======== ========================= ============ =====================
Configuration               Result   Setup at ss, func          Hold at ff   Open
=========================== ======== ========================= ============ =====================
``morwong_tnl``             OPEN     +0.857 ns                  +0.095 ns    die area
``morwong_tnl_respin``      OPEN     +0.857 ns                  +0.095 ns    die area
``morwong_tnl_100``         OPEN     -0.143 ns (6 of 15,357)    +0.095 ns    setup func ss, die area
``morwong_tnl_100_respin``  OPEN     -0.143 ns (6 of 15,363)    +0.095 ns    setup func ss, die area
=========================== ======== ========================= ============ =====================

Every other sign-off check passed in all four, electrical, routing, DRC,
LVS, antennas, IR drop, the bench, coverage and mutants among them. IR
drop 0.35% (VPWR) and 0.31% (VGND) at 12.0 ns, 0.42% and 0.37% at 10.0 ns.
Power on the bench's workload: 119.6 mW at 12.0 ns and 132.9 mW at
10.0 ns in both revisions. Mutants: 29 of 30 caught in the base and 28 of
30 in the respin, the survivors being mutant 18 (both) and mutant 16 (the
respin), as in release 2.0.

The path that misses 10.0 ns, from ``timing/func/ss_100C_1v60/setup.rpt``
of ``morwong_tnl_100``::

    Startpoint: u_seq.u_ucode_hi.u_macro (falling edge-triggered flip-flop clocked by clk)
    Endpoint: u_seq.g_ctx[1].u_ctx.row_q[2]$_DFFE_PP_ (rising edge-triggered flip-flop clocked by clk)
        0.0002    7.7016 v u_seq.u_ucode_hi.u_macro/clk0
        0.4484    8.1500 v u_seq.u_ucode_hi.u_macro/dout0[24]
        0.0001   12.1442 v u_seq.g_ctx[1].u_ctx.row_q[2]$_DFFE_PP_/D (sky130_fd_sc_hd__sdfxtp_1)
        0.0002   12.7540 ^ u_seq.g_ctx[1].u_ctx.row_q[2]$_DFFE_PP_/CLK
       -0.4366   12.0016   library setup time
                 -0.1426   slack (VIOLATED)

It is the fetched instruction's row, read from ``ucode_hi`` after the
falling edge, through four repair inverters, the row's add and the
candidate select into context 1's row register: the microcode family of
``row_update_baseline.rst``, which read -0.154 ns in release 2.0. The
report's other misses are three more row registers from the same read
(-0.137, -0.095 and -0.061 ns) and ``ucode_hi``'s address from context
0's row register (-0.047 ns), the fetch address that is muxed at the
macro. Sign-off counts six failing endpoints and its report lists five; the
path from one context's row register through the issue decision into the
other's, release 2.0's worst at -0.298 ns, is not among them.

Own checks
----------

- Scan: 8 chains shift correctly in both revisions (990, 1,012, 1,012,
  947, 947, 963, 983 and 131 flops).
- Reset-known: passed.
- Spares: 143 groups, 3.06% of the other cells, farthest instance 84.1 um
  from a group: passed.
- Equivalence of the routed netlist with the RTL: EQUIVALENT for the base
  (1,172 clock gate copies folded) and for the respin with its patched
  RTL; the base against the patched RTL differs, as it must.
- Clock check on sign-off's parasitics: ``clk`` insertion 3.172 ns, skew
  0.424 ns and clock-pin slew up to 0.190 ns at ss; 1.832 ns, 0.290 ns and
  0.111 ns at tt; 1.239 ns, 0.197 ns and 0.078 ns at ff. ``pclk`` 1.839 ns
  and 0.316 ns at ss. Passed, and passed on the flow's extraction.
- Floorplan on the routed design: FAIL on the bands, the south margin at
  43.0% of 40%; channel A 62.5% of 65%, channel B 59.3% of 65%, the slot
  61.5% of 70%, the north margin 11.0% of 40%, the columns 19.8% of 25%.
  All 237 pins stand at the pin file's place. Utilization is open as
  listed.
- The respin: sign-off's ``frozen`` check finds no cell added, moved,
  resized or removed and no change to the base layers, pins or outline;
  the mask comparison finds every layer the same up to li1, and the
  layer comparison nothing below mcon changed (mcon to met4 changed). Its
  8 scan chains shift.
- Views of both revisions: written. Their timing sessions read setup
  -0.275 ns at ss and hold +0.266, +0.117 and +0.050 ns at ss, tt and ff
  on their own extraction, with the SDC's port drivers left out.
- Period scan on sign-off's parasitics of the 100 MHz grade: func at
  10.0 ns -0.143 ns and at 10.5 ns +0.107 ns in both revisions, capture
  and shift +4.439 ns at 10.5 ns, so both close every mode at 10.5 ns.
  The scan's test at 5.0 ns failed as it must.

Not run or not checked
----------------------

The south margin's limit was not met by any layout of this netlist that
routed. Its cells grew by 6,455 um2 from detailed placement to the final
DEF of r33 (a short script over both DEFs, cells below the margin's top
row): spare groups 2,340 um2, repair's remapped cells +2,077, clock gate
copies 1,599, the reset tree 1,275 and the clock tree 1,018, while the
synthesized logic there shrank by 1,829. The reference model and the bench ran on the RTL; the four mends
were not checked on the routed netlist beyond sign-off's gate-level
bench runs.

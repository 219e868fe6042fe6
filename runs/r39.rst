r34 to r39: release 2.2
=======================

Release 2.2 copies merged rows in pairs again, two cycles a row, with up
to two copied rows held while a parser write or a constant read takes
port 0. Synthesis gave 31,396 cells (6,894 registers) against 30,924
(6,759) for release 2.1: the second hold slot adds 128 registers for the
row and 6 for its number. The base was laid out again at 10.0 ns in
release 2.1's outline and pins, with its respin. Runs r34 to r39 built it.
r39 is the release run.

The mask cluster (r34, m34s2 to m34s5)
--------------------------------------

The trials' settings are in ``runs/trials`` under their run names. The
m34s trials ran on commit ccd89fc's flow, m34a and m34b with the fence of
commit 37ae551, and the h trials at commits 37ae551 and 4c6d123. From
commit ec69416 on, with the contact added to the cell LEF, the same
settings place otherwise.

On release 2.1's flow (placement seed 1) the new netlist overflowed 4,147
gcell edges at the global route, against 157 for release 2.1 (r34). The
detailed route left 1,619 markers and the ECO stage stopped::

    [WARNING GRT-9012] 3% of the die asks for more than detailed routing can
    fill, up to 385% near (2056.2, 979.8) um.
    [ERROR GRT-0232] Routing congestion too high.

The overflow lay round the written-row mask registers, which had settled
in channel A by bank 1 (median x 1,684 um, y 1,061 um). Of the net
crossings at the overflowing gcells there (x 1,280 to 1,700 um, y 880 to
1,110 um), 49% were the mask registers' nets and 26% nets traced to no
named register within three cells. In release 2.1 the cluster lay in the
slot and under the input buffer (median x 774 um, y 135 um).

Four more seeds (``runs/trials/m34s2.tcl`` to ``m34s5.tcl``) gave the
same picture:

====== ================= =========================
Seed   Mask median (um)  Global route, edges over
====== ================= =========================
1      1,684, 1,061      4,147
2      1,334, 1,055      16,521
3      1,336, 1,055      5,093
4      1,328, 1,058      11,790
5      194, 528          21,191
====== ================= =========================

The mask fence (m34a1 to m34a3, m34b1)
--------------------------------------

Global placement now fences the 512 mask registers in a 240 by 170 um box
in the slot's north-west part (x 760 to 1,000 um, y 300 to 470 um) and
drops the fence once placed (commit 37ae551, ``place(table_box)``). The
figures are the global route's overflow and its repair's final setup
slack at 10.0 ns:

=================== ====== ============ =================
Run                 Seed   Edges over   Setup after repair
=================== ====== ============ =================
m34a1               1      688          +0.085 ns
m34a2               2      736          +0.037 ns
m34a3               3      171          +0.122 ns
m34b1 (west half)   1      5,618        -0.320 ns
=================== ====== ============ =================

A box over the slot's whole west half (x 720 to 1,100 um, y 200 to
470 um) let the sequencer crowd the north margin and the area over the
macros instead. The flow takes the small box on seed 3.

The south margin (r35, h38 to h80)
----------------------------------

r35, commit 37ae551 from an empty folder, routed with no marker and
reached -0.094 ns after the last fixes, but two things failed:

- The floorplan check on the placed design read the south margin at
  43.3% of its 40%, and on seeds 1 and 2 the fence gave 41.2% and 42.0%,
  against 35.6% without it. The logic that the fence displaced from the
  slot went south. CI's floorplan step failed on it.
- The last-fix stage stopped on two slew violations. Making room in round
  2, the legalizer shifted a buffer (``load_slew107464``) 72.6 um, past
  the 12 um that it was asked to keep to, and the net into it read
  0.58 ns against 0.50 ns. Sizing its driver did not bring it back.

A partial blockage over the south margin (``floorplan(band_density)``)
leaves a share of its area open to the placer, which fills that share to
its own density, so the figure is not the band's resulting density:

====== ===== ================= ============ ================= ==================
Run    Seed  Open share        South margin Edges over (GR)   Setup after repair
====== ===== ================= ============ ================= ==================
h38s3  3     38%               20.2%        1,369             -0.401 ns
h38s1  1     38%               18.6%        929               -0.460 ns
h65s3  3     65%               32.8%        282               +0.044 ns
h70s3  3     70%               32.1%        351               -0.083 ns
h75s3  3     75%               34.7%        233               +0.097 ns
h80s3  3     80%               36.3%        444               +0.035 ns
====== ===== ================= ============ ================= ==================

At 38% the north margin rose to 31.6%. h75s3 and h80s3 went on through
the last-fix stage and ended at -0.322 and -0.478 ns, against -0.361 ns
for h65s3 (run r36), so the spread among them is the placement's, and the
flow keeps 65%. Release 2.1's trials s30 and s33 left only 30% and 33%
of the margin open.

A mend of the last-fix stage was tried on r35's ECO database (f9 to
f11): when a freed cell shifts farther than 40 um, no room is made and
the far cells' fixes are undone (``runs/trials/fix_room_undo.patch``, the
form of f11). In all three forms ten fixes were undone in round 1, and the
detailed route then failed: with the freed cells put back without their
orientation (f9), 44 shorts between VPWR and VGND on met1; with the
orientation (f10), and again with every moved cell put back (f11), the
router found no access point on five pins (DRT-0073).
It is not kept. On the layouts with the blockage the stage shifted no
cell that far.

r36, and the set flops' contact
-------------------------------

r36, commit 4c6d123 from an empty folder, placed as h65s3 byte for byte.
It routed with no marker and ended the last fixes at -0.361 ns with no
electrical violation. Sign-off read +1.007 ns at 12.0 ns and -0.245 ns at
10.0 ns (5 of 15,641 endpoints), and the floorplan check on the routed
design passed every band, the south margin at 38.6%. Sign-off's DRC
failed on four markers in two cells::

    fail rule/ct.1_b: 4 of 'ct.1_b : maximum length of mcon : 0.17um' at
    (173.77, 491.21) in morwong_tnl, (173.77, 491.05) in morwong_tnl,
    (614.45, 578.25) in morwong_tnl and 1 more

Both are scan flops with set (``u_ibuf.free_words[9]``, an
``sdfstp_1``, and ``u_seq.credit_q[2]``, an ``sdfstp_2``). Each cell's
layout holds an mcon at (6.64, 1.445) um on the li1 port of SET_B, under
the met1 strap that joins the pin's two ports, and the kit's LEF lists no
contact on that port. The router's own contact (``VIA_L1M1_PR``) stood on
the port 0.125 um from it, and the two cuts merged into one 0.295 um
long. The layout now reads a copy of the cell LEF with that contact
listed on the three ``sdfstp`` sizes (``flow/cell_lef.py``, commit
ec69416).

r37, and the respin's chains
-----------------------------

r37, commit ec69416 from an empty folder, placed otherwise than r36,
although the contact in the cell LEF was its only change: 46 gcell edges
over at the global route, no marker after the detailed route and
-0.151 ns after the last fixes, with no electrical violation and no
clock net over 0.19 ns. The base signed off OPEN under both grades, on
the die area and, at 10.0 ns, on setup (-0.085 ns, 3 of 15,615
endpoints), with DRC clean. Both respin sign-offs failed:

- Electrical: 0.535 ns of slew at ``spare133_inverter0/A`` and on the
  diffuse register's output net, against 0.5 ns. The respin's chain
  search measured each spare group at its tie cell. The tie of group 133
  stood about 25 um from the register, within the weak driver's 30 um,
  but the group's first free inverter stood about 85 um away, where the
  legalizer had put it.
- Frozen: ``FILLER_378_1345`` gone and ``ANTENNA_17`` new. The detailed
  router's antenna cure in the respin put a diode in place of a filler.

The chain search now measures the first stretch to the group's free
inverter nearest the driver, each stop takes the free inverter nearest
the one before, and the respin's detailed route cures antennas with metal
alone (``-bridge_antennas``, commit 758c624). Run again on r37's routed
base, the respin stage took ``spare133_inverter1``, about 28 um from the
register, and reported no slew, capacitance or fanout violation and no
antenna violation, with 5 jumpers and no diode.

r38, and the respin's scan data
--------------------------------

r38, commit 758c624 from an empty folder, built the base byte for byte as
r37 (the same final DEF), and its respin reported no electrical or
antenna violation. Both respin sign-offs ended OPEN on listed items only,
but the respin's own scan check failed::

    scan shift: FAIL chain 1 is open after 92 flops, at
    \u_array.g_multiplier[2].u_multiplier.product[22]$_DFF_P_

Repair had put two inverters (``rebuffer119298``, ``rebuffer119299``) on
lane 2's product bit 22, and the second also drove the scan data of bit
20. The respin moves the first repeater with the logic onto the gated
exponent net, and took scan data back only from one buffer deep, so bit
20's scan data took the gated value. The stage now follows repeaters up
to six deep and carries the ungated bit to each scan data pin that it
finds, through spare inverters of even parity where the pin lies past a
stretch (commit 8135620). Two other forms were tried on r38's routed
base and dropped:

============================================ ============================
Form                                         Result
============================================ ============================
Scan data joined to the bit's flop directly  0.61 ns of slew on bit 22
Repeaters left on the bit, the logic pins    exponent -1.262 ns, 27 slew
behind them moved to the gate                violations
Bit carried through spare inverters (kept)   +0.656 ns, no violation,
                                             8 chains shift
============================================ ============================

The release run (r39)
---------------------

A worktree of commit 8135620 with an empty build folder ran ``make
signoff SIGNOFF_ARGS=--record``, and make printed ``signoff: every step
passed``; its exit status was not captured. The base's final DEF is byte
for byte r37's and r38's.

Last-fix stage and respin stage at 10.0 ns (flow's extraction)::

    fix: slow setup WNS  -0.151 ns, TNS    -0.440 ns,     4 failing endpoints
    fix: 0 clock nets over 0.19 ns after the fixes
    fix: 0 slew, capacitance and fanout violations on extracted wires
    respin: 61 nets touched, 33 of them routed before
    respin: respin slow lane 2 exponent: setup slack   0.656 ns
    respin: respin slow diffuse copies: setup slack   0.662 ns
    respin: respin slow flag: setup slack   2.452 ns
    respin: 0 slew, capacitance and fanout violations

Sign-off
--------

=========================== ======== ========================= ============ =====================
Configuration               Result   Setup at ss, func          Hold at ff   Open
=========================== ======== ========================= ============ =====================
``morwong_tnl``             OPEN     +0.920 ns                  +0.097 ns    die area
``morwong_tnl_respin``      OPEN     +0.920 ns                  +0.096 ns    die area
``morwong_tnl_100``         OPEN     -0.085 ns (3 of 15,615)    +0.097 ns    setup func ss, die area
``morwong_tnl_100_respin``  OPEN     -0.082 ns (3 of 15,621)    +0.096 ns    setup func ss, die area
=========================== ======== ========================= ============ =====================

Every other sign-off check passed in all four, electrical, routing, DRC,
LVS, antennas, frozen (the respins), IR drop, the bench, coverage and
mutants among them. IR drop 0.31% (VPWR) and 0.29% (VGND) at 12.0 ns,
0.38% and 0.34% at 10.0 ns. Power on the bench's workload: 121.0 mW at
12.0 ns and 134.5 mW at 10.0 ns in both revisions. Mutant survivors:
18 (both revisions) and 16 (the respin), as in release 2.1.

The path that misses 10.0 ns, from ``timing/func/ss_100C_1v60/setup.rpt``
of ``morwong_tnl_100``::

    Startpoint: u_seq.g_ctx[0].u_ctx.row_q[0]$_DFFE_PP_ (rising edge-triggered flip-flop clocked by clk)
    Endpoint: u_seq.u_ucode_lo.u_macro (falling edge-triggered flip-flop clocked by clk)
        0.0005    3.0998 ^ u_seq.g_ctx[0].u_ctx.row_q[0]$_DFFE_PP_/CLK (sky130_fd_sc_hd__sdfxtp_4)
        0.0002   12.5169 ^ u_seq.u_ucode_lo.u_macro/csb1 (sky130_sram_1kbyte_1rw1r_32x256_8)
                 12.4316   data required time
                 -0.0853   slack (VIOLATED)

It runs from context 0's row register through the issue decision into
``ucode_lo``'s chip select. The other two misses run from ``ucode_hi``'s
read data, taken after the falling edge, into the row registers of
contexts 1 and 0 (-0.080 and -0.077 ns).

Own checks
----------

- Scan: 8 chains shift correctly in both revisions (1,010, 1,010, 1,034,
  966, 966, 990, 1,011 and 131 flops).
- Reset-known: passed.
- Spares: 155 groups, 3.05% of the other cells, farthest instance 82.7 um
  from a group: passed.
- Equivalence of the routed netlist with the RTL: EQUIVALENT for the base
  (1,162 clock gate copies folded) and for the respin with its patched
  RTL; the base against the patched RTL differs, as it must.
- Clock check on sign-off's parasitics: ``clk`` insertion 3.164 ns, skew
  0.325 ns and clock-pin slew up to 0.185 ns at ss; 1.817 ns, 0.225 ns and
  0.109 ns at tt; 1.233 ns, 0.164 ns and 0.075 ns at ff. ``pclk`` 1.979 ns
  and 0.210 ns at ss. Passed, and passed on the flow's extraction.
- Floorplan on the routed design: every band passes (channel A 60.7% of
  65%, channel B 61.8% of 65%, the slot 66.1% of 70%, the south margin
  35.7% and the north margin 28.3% of 40%, the columns 19.9% of 25%).
  All 237 pins stand at the pin file's place. Utilization is open as
  listed.
- The respin: sign-off's ``frozen`` check passes; the mask comparison
  finds every layer the same up to li1, and the layer comparison nothing
  below mcon changed (mcon to met4 changed). Its 8 scan chains shift.
- Views of both revisions: written and checked. Their timing sessions read
  setup -0.282 ns at ss and hold +0.169, +0.053 and +0.007 ns at ss, tt
  and ff on their own extraction, with the SDC's port drivers left out.
- Period scan on sign-off's parasitics of the 100 MHz grade: both
  revisions close every mode at 10.5 ns. The scan's test at 5.0 ns failed
  as it must.

Not run or not checked
----------------------

Only seed 3 with the fence and the blockage was taken through routing
and sign-off; the other settings were judged at the global route, and
h75s3 and h80s3 after the last fixes. The merge mend was checked in the
bench on the RTL and by sign-off's gate-level bench runs, not otherwise
on the routed netlist.

r29: release 2.0
================

Run r29 is release 2.0's run: the layout at 10.0 ns on placement seed 2,
its metal-only respin, and sign-off of both revisions under the 100 MHz
and the 83.3 MHz grades' limits.

The run
-------

A worktree of commit 134ac0e with an empty build folder ran ``make signoff
SIGNOFF_ARGS=--record``. A first start of the same command was cut off by
the machine's shutdown during the respin's sign-off, and its folder was
lost with the machine; the run recorded here started again from an empty
folder on the new machine. make printed ``signoff: every step passed`` as
its last line and its log holds no make error; its exit status was not
captured. A second ``make signoff SIGNOFF_ARGS=--record`` in the same
folder found every layout stage's stamp unchanged, ran every sign-off and
own-check step again with the same figures (the same ``runs/signoff.csv``),
and exited with status 0.

The layout is r24's through the ECO stage, as in r28: the MD5 of
``10_detail_route.odb`` is r24's (``aaffc6ad...``) and that of
``11_eco.odb`` r28's (``bc3e544e...``). The stages took 16 min for the
detailed route, 8 min for the ECO stage and 8 min for the last-fix stage.

Last-fix stage (flow's extraction)::

    fix round 1: reset net reset_line_repeater82_net released to repair
    fix: setup sizing pass 1, 44 paths under 0.02 ns, 52 sizes kept, slow setup WNS -0.406 ns, TNS -0.807 ns
    fix: setup sizing pass 4, 10 paths under 0.02 ns, 1 sizes kept, slow setup WNS -0.389 ns, TNS -0.709 ns
    fix: 46 cells resized for setup after 533 trials
    fix: round 2, 3 clock nets fixed, 3 cells placed, 9 nets to route again
    fix: spare groups hold 16238 um2, 3.05% of 532130 um2 of other cells
    fix: slow setup WNS  -0.431 ns, TNS    -0.904 ns,     8 failing endpoints
    fix: fast hold  WNS   0.091 ns, TNS     0.000 ns,     0 failing endpoints
    fix: reset capture arrival 9.119 ns, slack +1.242 ns at u_state.mask[253]$_DFFE_PP0P_/RESET_B
    fix: 0 slew, capacitance and fanout violations on extracted wires

In the first round the stage resized or split the drivers of 34 clock
nets, and in the second 3 more. Three clock nets stay at 0.192 to
0.205 ns on the flow's extraction, each behind a ``clkinv_16`` and each
at clock gates' clock pins; on sign-off's parasitics no clock pin reads
over 0.189 ns at ss (clock check below).

Respin stage at 10.0 ns (flow's extraction)::

    respin: u_apb.status_take carried about 934 um through 8 inverters
    respin: u_out.color_over_one carried about 93 um through 0 inverters
    respin: u_array.diffuse_off\[1\] carried about 116 um through 1 inverters
    respin: 58 nets touched, 30 of them routed before
    respin: respin slow lane 2 exponent: setup slack  -0.159 ns
    respin: respin slow diffuse copies: setup slack  -0.255 ns
    respin: respin slow flag: setup slack   3.672 ns
    respin: 0 slew, capacitance and fanout violations

The flag meets the 0.2 ns that review J4 asks for on the flow's
extraction; lane 2's exponent and the diffuse copies do not. On sign-off's
parasitics at 10.0 ns only the two base endpoints below miss in the
respin, so both respin paths are at or above zero there.

Sign-off
--------

=========================== ======== ========================= ============ =====================
Configuration               Result   Setup at ss, func          Hold at ff   Open
=========================== ======== ========================= ============ =====================
``morwong_tnl``             OPEN     +0.847 ns                  +0.095 ns    die area
``morwong_tnl_respin``      OPEN     +0.847 ns                  +0.096 ns    die area
``morwong_tnl_100``         OPEN     -0.298 ns (2 of 14,724)    +0.095 ns    setup func ss, die area
``morwong_tnl_100_respin``  OPEN     -0.299 ns (2 of 14,730)    +0.096 ns    setup func ss, die area
=========================== ======== ========================= ============ =====================

Every other sign-off check passed in all four, electrical, routing, DRC,
LVS, antennas, IR drop, the bench, coverage and mutants among them.
Power on the bench's workload: 116.14 mW at 12.0 ns and 128.76 mW at
10.0 ns. The mutant run has two survivors in the respin (16, the
multiplier's underflow test, and 18, the sequencer's write-slot lookup)
and one in the base (18), as listed in the README.

Worst path of each group at ss (setup) and ff (hold), from sign-off's
``timing/MODE/CORNER/setup.rpt`` and ``hold.rpt`` (group: slack in ns,
start to end). The capture and shift modes time ``clk`` at the scan
clock's period, hence the large register slack there.

``morwong_tnl_100``::

    func ss setup  clk: -0.2982  u_seq.g_ctx[0].u_ctx.row_q[4]$_DFFE_PP_ -> u_seq.g_ctx[1].u_ctx.row_q[5]$_DFFE_PP_
                   clk: -0.1982  u_seq.g_ctx[1].u_ctx.row_q[0]$_DFFE_PP_ -> u_seq.g_ctx[0].u_ctx.row_q[5]$_DFFE_PP_
                   asynchronous: 0.9640  u_core_reset.stage2$_DFF_PN0_ -> spare83_flop0 (recovery)
                   delay: 5.5824  u_apb.ucode_error$_DFFE_PP_ -> u_apb.ucode_address[7]$_DFFE_PP0P_
                   pclk: 4.3185  paddr[6] -> u_apb.ucode_address[7]$_DFFE_PP0P_
    func ff hold   clk: 0.0964  u_out.scale_1[23]$_DFF_P_ -> u_out.g_constant[2].scale_row[22]$_DFF_P_
                   pclk: 0.0955  pwdata[16] -> u_apb.ucode_low[16]$_DFF_P_
                   asynchronous: 0.2034  u_core_reset.stage2$_DFF_PN0_ -> u_apb.u_ucode_handshake.acknowledge$_DFF_PN0_
    capture ss setup  delay: 1.2767  rst_n -> u_state.mask[253]$_DFFE_PP0P_
    capture ff hold   clk: 0.0964  (as func)
    shift ss setup    delay: 1.2767  rst_n -> u_state.mask[253]$_DFFE_PP0P_
    shift ff hold     clk: 0.0964  (as func)

``morwong_tnl_100_respin``: func ss setup clk -0.2989 on the same path,
hold 0.0962 (pclk) and 0.0965 (clk) at ff, capture and shift 1.2763 on
``rst_n``.

``morwong_tnl`` (12.0 ns)::

    func ss setup  clk: 0.8466  u_seq.u_ucode_hi.u_macro -> u_seq.g_ctx[1].u_ctx.row_q[5]$_DFFE_PP_
                   asynchronous: 2.9640  u_core_reset.stage2$_DFF_PN0_ -> spare83_flop0 (recovery)
    func ff hold   clk: 0.0964, pclk: 0.0955 (as the 100 MHz grade)
    capture ss setup  delay: 3.2767  rst_n -> u_state.mask[253]$_DFFE_PP0P_
    shift ss setup    delay: 3.2767  rst_n -> u_state.mask[253]$_DFFE_PP0P_

``morwong_tnl_respin``: the same figures to the fourth decimal in setup,
hold 0.0962 at ff.

The path that misses 10.0 ns has 47 stages. Its launch clock reaches
``row_q[4]`` 3.042 ns after the edge and its capture clock ``row_q[5]``
2.842 ns after it; the data arrives at 12.388 ns against 12.090 ns
required (0.36 ns uncertainty, 0.451 ns library setup of the
``sdfxtp_1``). It runs from a context's row register through the issue
decision to the other context's grant, and through the light offset's
add (``light_offset_next``) into that context's next row: the issue
decision of review J2.

Own checks
----------

- Scan: 8 chains shift correctly in both revisions (979, 1,031, four of
  914, 958 and 131 flops).
- Reset-known: passed.
- Spares: 140 groups, 3.05% of the other cells, farthest instance
  83.6 um from a group: passed.
- Equivalence of the routed netlist with the RTL: EQUIVALENT for the base
  and for the respin with its patched RTL; 1,000 clock gate copies folded.
  The base against the patched RTL is NOT-EQUIVALENT, as it must be.
- Clock check on sign-off's parasitics: ``clk`` insertion 3.309 ns, skew
  0.507 ns, clock-pin slew at most 0.189 ns at ss; 1.920, 0.340 ns and
  0.111 ns at tt; 1.297, 0.234 ns and 0.081 ns at ff. ``pclk`` 1.548 ns
  and 0.353 ns at ss. Passed. On the flow's extraction: 3.411 ns and
  0.578 ns at ss, passed.
- Pins: the floorplan check finds all 237 ports on their planned sides.
  Against the pin table written from run r20 (releases 1.2 and 1.3), 210
  signal pins sit at other places along their edge ranges, up to 248 um
  away, since the pin placer ran on the grade's netlist; sides and layers
  are the same (``make pin-table`` on r29, compared by a short script).
- Floorplan on the routed design: channel A 47.2% of 65%, channel B 63.7%
  of 65%, the slot 69.5% of 70%, the columns 19.7% of 25%; open only on
  the listed utilization.
- The respin: sign-off's ``frozen`` check finds 0 cells added, removed,
  resized or moved and 149 nets routed again; the mask comparison finds
  every layer the same up to li1, and the layer comparison finds nothing
  below mcon changed (mcon to met4 changed). Its 8 scan chains shift.
- Views of both revisions: written. The views' timing sessions read setup
  -0.429 ns at ss and hold +0.093, +0.025 and -0.007 ns at ss, tt and ff on
  their own extraction, with the SDC's port drivers left out as the views
  need. The -0.007 ns is an APB data input (``pwdata[25]`` to
  ``u_apb.ucode_low[25]``) arriving with an ideal edge; sign-off, with the
  ``buf_2`` driver, reads that path class at +0.096 ns, and the registers'
  own hold paths read +0.09 ns in the views' session too (a probe with
  ``report_checks`` on the ff SPEF). The timing view carries the pin's
  hold arc.
- Period scan on sign-off's parasitics of the 100 MHz grade: func at
  10.0 ns -0.298 ns (base) and -0.299 ns (respin); at 10.5 ns +0.096 ns,
  capture and shift +1.774 ns, in both revisions; so both close every
  mode at 10.5 ns. The scan's test at 5.0 ns failed as it must.

Each step named in the log (both sign-off pairs, the scan, reset-known,
spare, equivalence, clock, floorplan, respin, mask, layer comparison,
views and period-scan steps) ran and passed.

Capture clock delay on r29's ECO database (trial r29c)
------------------------------------------------------

After the sizing, the two failing inputs were context row registers whose
own launched paths had over 0.8 ns to spare, so a trial put delay buffers
(``clkbuf_2``) in front of such a register's clock pin where its input
gained, the paths that it launches kept 0.3 ns, its hold kept 0.08 ns and
its clock arrived within 3.4 ns at ss on the flow's extraction
(``runs/trials/capture_clock_delay.patch``, on the last-fix stage). On a
copy of r29's folder after the ECO stage:

- ``u_seq.g_ctx[1].u_ctx.row_q[5]``, the worst: one buffer would take it
  to -0.177 ns but its clock to 3.406 ns; not kept. These registers sit at
  the latest end of the tree already, so the 3.5 ns insertion cap leaves
  no room.
- ``u_seq.g_ctx[0].u_ctx.row_q[5]``: one buffer kept (-0.099 ns).
- ``row_q[2]`` of both contexts: a buffer left their launched paths at
  -0.51 and -0.57 ns; not kept.
- The one new buffer and its net left a marker that the marker rounds did
  not clear: 1, 944, 1 and 849 violations after rounds 1 to 4, and the
  stage stopped.

Delaying the capture clock does not close 10.0 ns within the insertion
cap, and the trial is not kept.

Release 1.3's pins (trials r30, r30s1)
--------------------------------------

r29's pin placer put 210 of the 237 signal pins at other places along
their edge ranges than the pin table of releases 1.2 and 1.3 (written from
run r20). A trial placed every signal pin from that table instead
(``runs/trials/release_1_3_pins.patch``: ``scripts/pin_positions.py``
turns the table into ``place_pin`` commands, ``flow/pin_positions.tcl``,
which the floorplan sources in place of the pin placer), from an empty
folder through the global route on both seeds:

=========== ================== ================== ===================
Run         Seed               Setup at ss (GR)   Gcell edges over
=========== ================== ================== ===================
r29         2, placer's pins   -0.561 ns, 21      1,844
r30         2, release 1.3's   -0.858 ns, 34      4,073
r28s1       1, placer's pins   -0.070 ns          3,015
r30s1       1, release 1.3's   -1.349 ns, 310     5,369
=========== ================== ================== ===================

On seed 2 the global route's warning named its worst gcells near
(1,256, 966) um, where the east column meets channel A, at up to 296% of
their tracks; on seed 1 near the west edge at (28, 856) um, at up to
406%. Both are worse than either seed with the placer's pins, by more
than the overflow that the release's detailed route closed, so neither
was routed, and release 2.0 keeps the placer's pins.

Seed 1
------

The release flow through the ECO stage is the flow of r28s1, which ran on
placement seed 1 (``r28.rst``): it stops in the ECO stage with
thousands of markers, and seed 1 does not close at 10.0 ns. The last-fix
stage comes after the ECO stage and changes nothing before it, so it was
not run on seed 1 again.

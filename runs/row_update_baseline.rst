Row update baseline: the context row registers at 10.0 ns
=========================================================

Each sequencer context holds the bank row of its current instruction in
``row_q`` (6 bits), so that the issue decision starts from a register.
The register takes the fetched row as the instruction is captured, plus the
light offset where the instruction is relative (``fetch_data[56]``), and
the offset it adds is ``light_offset_next``, which steps by 5 where the
context is granted a loop instruction. Release 2.0 misses the 100 MHz
grade on exactly these registers: sign-off reads -0.298 ns into
``row_q[5]`` of context 1 and -0.198 ns into ``row_q[5]`` of context 0
(record "r29: release 2.0", section Sign-off). This record gives the
baseline of the two path families that end there, on r29's routed design
(``12_eco_fix.odb``), so that a change to the row update can be measured
against it.

Path families
-------------

============ ============================================== ===============================================
Family       Path into ``u_seq.g_ctx[k].u_ctx.row_q[*]``    Selection in the report
============ ============================================== ===============================================
``lookup``   From the other context's row register through  ``-from`` the clock pins of
             its version table lookup, conflict compare     ``u_seq.g_ctx[1-k].u_ctx.row_q[*]``,
             and ready, context k's grant,                  ``-through`` the net ``u_seq.ctx_grant[k]``,
             ``light_offset_next`` and the 6-bit add        ``-to`` the D pins of context k's row
``macro``    From the microcode macro's read data through   ``-through`` the ``dout*`` pins of
             the relative-row select and the add            ``u_seq.u_ucode_hi.u_macro``, ``-to`` the D
                                                            pins of context k's row
============ ============================================== ===============================================

The synthesis keeps ``u_seq.ctx_grant`` by name, so the lookup family can
pass through it on every stage of the layout. Context 0 reads the macro's
port 1 (``clk1``, ``dout1``) and context 1 its port 0 (``clk0``, ``dout0``).

The macro gives its read data after the falling edge of its clock, so the
macro family is a half-cycle path. It is launched by the fall of ``clk`` at
5.0 ns, its ``dout`` changes 0.41 to 0.45 ns after the fall reaches the
macro's clock pin, and it is captured by the rise at 10.0 ns. The macro's
clock pins and the row registers' clock pins sit at 2.75 to 2.98 ns of
insertion delay, so from the fall at the macro to the required time at the
row register there are 4.22 ns (context 1) and 4.13 ns (context 0) on
sign-off's parasitics.

Running the report
------------------

``make row-paths`` runs ``scripts/row_paths.tcl`` on ``ROW_DB``, an
``.odb`` or a DEF (by default the build's final database), at the slow
corner with the mission-mode constraints of the grade
(``constraints/morwong_tnl_100_func.sdc``). It takes its parasitics in one
of three ways:

- ``ROW_SPEF=FILE`` reads the given SPEF, such as sign-off's.
- ``ROW_EXTRACT=1`` first extracts a database with the flow's own
  extraction (``scripts/extract.tcl`` with the kit's maximum rules and the
  cut resistances of ``flow/extraction.tcl``), as the fix stage and
  ``make rc-fit`` do, and reads the file it writes.
- Otherwise the flow's estimates of ``flow/rc.tcl`` are used, from the
  global routes where the database holds them (``9_global_route.odb``) and
  from the placement otherwise (``6_detail_place.odb``,
  ``4_global_place.odb`` or a DEF).

The clocks are propagated where the clock tree is built, and ideal before
it. The script prints one line a family and context, with the slack, the
start and end pins, the launch and capture edges with each clock's arrival
at its pin, the data arrival and required times and the stage count (the
cells from the launching register or macro to the gate that drives D). It
writes the four clock-expanded reports to ``row_paths.rpt`` in
``ROW_DIR`` (by default ``build/row_paths``), and exits with status 1
where a family finds no path or misses one of its pins or nets. Set
``ROW_DIR`` to a folder of your own when ``BUILD`` names a folder that you
must not write to. For a placed design of another build folder::

    make row-paths BUILD=FOLDER ROW_DB=FOLDER/layout/6_detail_place.odb ROW_DIR=OUT

and for its global route, ``ROW_DB=FOLDER/layout/9_global_route.odb``.

Figures
-------

Setup at ss in mission mode at 10.0 ns. The lookup family is launched by
the rise of ``clk`` at 0.0 ns and the macro family by its fall at 5.0 ns.
Both are captured by the rise at 10.0 ns. Clock arrivals are given as the
time after their edge at which the clock reaches the start register's or
the macro's clock pin and the end register's clock pin. Register names
leave out the prefix ``u_seq.g_ctx[k].u_ctx.`` and the suffix
``$_DFFE_PP_``.

On sign-off's parasitics (``parasitics/ss_100C_1v60.spef`` of the 100 MHz
grade's sign-off of the base revision):

====== ============ =============== ============== ======== ======= ======== ======== ========= ======
Family Direction    Start           End            Slack    Launch  Capture  Arrival  Required  Stages
                                                   (ns)     clock   clock    (ns)     (ns)
====== ============ =============== ============== ======== ======= ======== ======== ========= ======
lookup ctx1 to ctx0 ctx1 row_q[0]   ctx0 row_q[5]  -0.200   3.141   2.750    12.211   12.011    37
lookup ctx0 to ctx1 ctx0 row_q[4]   ctx1 row_q[5]  -0.298   3.041   2.842    12.387   12.090    44
macro  into ctx0    dout1[24]       ctx0 row_q[5]  +0.888   2.907   2.750    11.146   12.034    12
macro  into ctx1    dout0[24]       ctx1 row_q[5]  -0.154   2.850   2.842    12.227   12.073    24
====== ============ =============== ============== ======== ======= ======== ======== ========= ======

On the flow's extraction of the same database:

====== ============ =============== ============== ======== ======= ======== ======== ========= ======
Family Direction    Start           End            Slack    Launch  Capture  Arrival  Required  Stages
                                                   (ns)     clock   clock    (ns)     (ns)
====== ============ =============== ============== ======== ======= ======== ======== ========= ======
lookup ctx1 to ctx0 ctx1 row_q[0]   ctx0 row_q[5]  -0.280   3.165   2.828    12.371   12.091    37
lookup ctx0 to ctx1 ctx0 row_q[2]   ctx1 row_q[5]  -0.431   3.193   2.863    12.543   12.112    44
macro  into ctx0    dout1[24]       ctx0 row_q[5]  +0.836   2.978   2.828    11.278   12.114    12
macro  into ctx1    dout0[24]       ctx1 row_q[5]  -0.125   2.862   2.863    12.221   12.095    24
====== ============ =============== ============== ======== ======= ======== ======== ========= ======

Three of the four miss on both, and every worst path ends at ``row_q[5]``,
the top bit of the add. The flow's extraction reads the lookup family 0.08
and 0.13 ns worse than sign-off's parasitics, and the macro family into
context 1 0.03 ns better. Its -0.431 ns equals the setup WNS that the fix
stage printed on the same extraction.

The macro family into context 1 also misses. Its worst bit is
``dout0[24]`` (``fetch_data[56]``, the relative-row select), not a row
bit, and from the ``a32oi_4`` ``_29226_`` on it shares the last 15 cells
of the worst lookup path, which the grant reaches through ``_27603_``.
That tail takes 2.62 ns from the output of ``_29226_`` to the D pin on
sign-off's parasitics, and 8 of its 15 cells are repair inverters in
pairs. Sign-off's report gives one path an endpoint, so this second path
into ``row_q[5]`` does not appear in it. Closing context 1's ``row_q[5]``
therefore needs 0.154 ns on the select and the add as well as 0.298 ns on
the lookup.

Report lines
------------

Sign-off's own report (``timing/func/ss_100C_1v60/setup.rpt``), the worst
``clk`` path::

                        0.1030    0.0003    3.0422 ^ u_seq.g_ctx[0].u_ctx.row_q[4]$_DFFE_PP_/CLK (sky130_fd_sc_hd__sdfxtp_2)
         2   40.2790    0.1060    0.1390    9.3549 ^ _27603_/Y (sky130_fd_sc_hd__inv_8)
         1    5.0889    0.1424    0.2052    9.7652 v _29226_/Y (sky130_fd_sc_hd__a32oi_4)
                        0.0945    0.0001   12.3878 v u_seq.g_ctx[1].u_ctx.row_q[5]$_DFFE_PP_/D (sky130_fd_sc_hd__sdfxtp_1)
                        0.1090    0.0008   12.8421 ^ u_seq.g_ctx[1].u_ctx.row_q[5]$_DFFE_PP_/CLK (sky130_fd_sc_hd__sdfxtp_1)
                                  0.0580   12.5402   clock reconvergence pessimism
                                 -0.4505   12.0897   library setup time
                                           -0.2982   slack (VIOLATED)

The macro family into context 1 on sign-off's parasitics
(``row_paths.rpt``)::

       5.0000    5.0000   clock clk (fall edge)
       0.0002    7.8498 v u_seq.u_ucode_hi.u_macro/clk0 (sky130_sram_1kbyte_1rw1r_32x256_8)
       0.4138    8.2635 v u_seq.u_ucode_hi.u_macro/dout0[24] (sky130_sram_1kbyte_1rw1r_32x256_8)
       0.2446    9.7307 ^ _29226_/Y (sky130_fd_sc_hd__a32oi_4)
       0.1680   12.2269 v _39152_/Y (sky130_fd_sc_hd__o21ai_1)
      10.0000   10.0000   clock clk (rise edge)
       0.0008   12.8420 ^ u_seq.g_ctx[1].u_ctx.row_q[5]$_DFFE_PP_/CLK (sky130_fd_sc_hd__sdfxtp_1)
       0.0412   12.5232   clock reconvergence pessimism
                -0.1542   slack (VIOLATED)

The script's line for the worst figure::

    row paths: lookup ctx1: slack -0.298 ns, from u_seq.g_ctx[0].u_ctx.row_q[4]$_DFFE_PP_/Q to
    u_seq.g_ctx[1].u_ctx.row_q[5]$_DFFE_PP_/D, launch clk rise 0.000 + 3.041 ns at
    u_seq.g_ctx[0].u_ctx.row_q[4]$_DFFE_PP_/CLK, capture clk rise 10.000 + 2.842 ns at
    u_seq.g_ctx[1].u_ctx.row_q[5]$_DFFE_PP_/CLK, data arrival 12.387 ns, required 12.090 ns, 44 stages

The session reads the same SPEF and constraints as sign-off, and its
figures come within 1.4 ps of sign-off's own report (-0.2978 against
-0.2982 ns and -0.1996 against -0.1982 ns). The difference lies at the
``clk`` port, which sign-off times at 0.2547 ns behind its ``buf_2``
driver and this session at 0.2530 ns. The stage count of the worst path is 44 here, where the record
of r29 gives 47.

The run
-------

Both runs read r29's build folder and wrote only to a scratch folder
outside it (``ROW_DIR``). The report session ran on 4 threads, and the
extraction on the tool's default of one. With R29 for r29's folder and OUT
for the scratch folder::

    make row-paths BUILD=R29 ROW_DIR=OUT/signoff \
        ROW_SPEF=R29/signoff/morwong_tnl_100/parasitics/ss_100C_1v60.spef
    make row-paths BUILD=R29 ROW_DIR=OUT/flow ROW_EXTRACT=1

The first took 2 s. The second took 15 s, of which the extraction took
12 s (11.5 s in ``extract_parasitics``). Both exited with status 0.

Checks of the script:

- The fix stage's own file of the final extraction
  (``reports/fix_after_slow.spef``) gives the same four reports, to the
  last digit, as the new extraction. The two files number the instances
  differently and differ in the last digits of a few coupling
  capacitances.
- On r29's ``9_global_route.odb`` with the global-route estimates, the
  lookup family into context 1 reads -0.561 ns, the setup figure at the
  global route that the record of r29 gives for seed 2 (section "Release
  1.3's pins"). On ``6_detail_place.odb`` and ``4_global_place.def``, with
  placement estimates and ideal clocks, all four figures were found (worst
  -0.504 and -3.041 ns). Each run took 1 to 2 s.
- With an SDC that adds a false path to context 1's row D pins, the script
  printed ``row paths: FAIL, lookup into ctx1 finds no path`` and the same
  for the macro family, and make exited with an error.

Not run: hold, the tt and ff corners, the respin revision, the 83.3 MHz
grade, the capture and shift modes and path-based analysis. Sign-off's timer
was not run again; its report was read. The script was run on r29's folder
alone, not on another build.

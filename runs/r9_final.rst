r9_final: the final floorplan
=============================

This run is the final floorplan and placement, built by ``make`` from an
empty folder on the RTL with the registered instruction row (28,791 cells,
333,256 um2 after the scan swap). It reproduces r7_u20 exactly.

Floorplan
---------

The outline is 2,235.6 by 1,675.5 um at 20.1% utilization (``s31_u20_mouth30.rst``
gives the reason). The macros keep the plan's rows and orientations. The
side margins are 30 um, the gaps 164.8 um, and the bands from north to south
75.9, 151.8, 118.1 and 80.1 um high. Every SRAM pin has a row within 7 um.

============== ================== =========== ============ =======
Band           Size (um)          Free (um2)  Cells (um2)  Density
============== ================== =========== ============ =======
North margin   2,236 x 73         163,154     6,227        3.8%
Channel A      2,236 x 157        351,213     77,358       22.0%
Middle slot    807 x 417          336,273     217,242      64.6%
Channel B      2,236 x 114        254,456     88,646       34.8%
South margin   2,236 x 81         181,218     12,800       7.1%
Gaps, margins                     370,823     28,077       7.6%
============== ================== =========== ============ =======

The global route leaves 125 gcell edges over capacity by 164 tracks in
all, 74 of the edges in channel B and 38 in channel A. The floorplan check
passes every item but utilization (0.201 against 0.46).

Timing
------

Placed timing at the slow corner with ideal clocks, 5% OCV and 0.36 ns
uncertainty, by ``scripts/report_placed_timing.tcl``:

========= ========= ========= =========
Mode      WNS       TNS       Hold
========= ========= ========= =========
func      +0.215 ns 0         +0.263 ns
capture   -3.796 ns -12.8 ns  -0.554 ns
shift     -3.796 ns -12.8 ns  -0.554 ns
========= ========= ========= =========

Worst path of each kind in mission mode:

===================== ========= ==================================================================
Kind                  Slack     Path
===================== ========= ==================================================================
Bank read address     +1.001 ns ``u_seq.g_ctx[0].u_ctx.row_q[2]`` to ``u_bank1/addr1[7]``
Bank read to lane     +3.299 ns ``u_bank3/dout1[10]`` to ``g_lane[3].word_a[10]``
Issue decision        +0.548 ns ``u_state.command_addr[3]`` to ``g_ctx[1].u_ctx.row_q[5]``
Multiplier            +0.419 ns ``g_lane[3].word_a[2]`` to ``g_multiplier[3].product_top[15]``
Adder tree            +0.893 ns ``g_multiplier[0].product[9]`` to ``u_pair_low.total[15]``
Reciprocal            +0.505 ns ``u_sfu.u_correction.sum[2]`` to ``u_sfu.u_refined.product[17]``
Output unit           +0.328 ns ``u_out.u_scale.product[2]`` to ``u_out.u_offset.sum[22]``
State store           +0.853 ns ``u_state.merge_slot[2]`` to ``u_state.merge_row[5]``
===================== ========= ==================================================================

Every capture and shift failure is a reset crossing. In the test modes
``rst_n`` has 10 ns of input delay, and its paths into the ``pclk``
registers (the APB end of the handshakes and the core reset synchronizer in
``u_apb``) also fall under the 12 ns bound between the clocks, so 2 ns are
left for about 1,800 um of wire from the northwest corner to the APB::

    Startpoint: rst_n (input port clocked by clk)
                               10.000   10.025 ^ input external delay
                                        16.134   data arrival time
                               12.000   12.000   max_delay
                                        -3.796   slack (VIOLATED)

The hold figures are before the clock tree, with ideal clocks.

Registered instruction row
--------------------------

In the earlier runs the bank read address started with the light-relative
row add, ``instr_row + light_offset_q``, a ripple of full adders that took
2.6 ns before the mask lookup began. ``rtl/tnl_seq_context.sv`` now adds the
offset when the instruction is taken from the microcode and keeps the row
in ``row_q``. The add uses the light offset as it stands after that edge,
and a vertex that starts under a waiting instruction gets the bare row,
since its offset starts at zero, so the behaviour is unchanged cycle for
cycle. The unused ``instr_light_rel`` register went with it. All 12 bench
runs passed, and the reference model checked the 11 test cases.

================== ================================ =================================
Figure (func)      r5_u20_rt, row added at issue    r9_final, registered row
================== ================================ =================================
Bank read address  +0.457 ns, ``instr_light_rel``   +1.001 ns, ``row_q``
Worst slack        +0.036 ns                        +0.215 ns
================== ================================ =================================

Clock trunk
-----------

``flow/trunk.tcl`` on this floorplan lays 3,800 um of trunk from the ``clk``
pin to the southeast corner with four ``clkbuf_16``, routed on met3 and met4
at twice the width and spacing::

    trunk insertion          1.721 ns at the far corner's leaf driver
    with one leaf level      2.099 ns at 16 registers

That leaves 1.4 ns of the 3.5 ns insertion limit for the leaf levels below
the far driver.

Pictures
--------

``doc/images/r9_final_placement.png`` shows the placement density of the
detailed placement, and ``doc/images/r9_final_congestion.png`` the estimated
congestion (RUDY) of the global placement, both drawn by ``flow/picture.tcl``
at 5 um a pixel.

Not checked
-----------

Equivalence of the repaired netlist, the sign-off command's early run, the
clock tree, detailed routing, DRC, hold repair and IR drop were not run.
The 46% outline of the specification is not met.

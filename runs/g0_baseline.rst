g0: release 1.3's flow at 10.0 ns
==================================

The baseline of the 100 MHz grade is release 1.3's RTL and flow with the
constraints of the grade: ``clk`` at 10.0 ns, the command stream at 4.5 ns
and the vertex stream at 4.0 ns each way, and every ``set_max_delay`` at
10.0 ns. Synthesis ran to the grade's SDC, and the floorplan keeps release
1.3's outline (2,090.7 by 1,566.7 um) through ``floorplan(width)``, since
the outline would otherwise follow the larger netlist. The runs stopped at
the global route. Commit 5d2e31b, trial files ``g0s1.tcl`` and ``g0s2.tcl``.

Synthesis at 10.0 ns gave 30,403 cells (6,484 registers) against 28,791 at
12.0 ns, and the scan-swapped cells cover 342,596 um2 against 333,256 um2,
so the same outline starts at 28.7% in place of 28.1%.

Figures
-------

Setup at ss in mission mode on the flow's estimates. Before repair: the
stitched placement legalized, before any timing repair
(``runs/trials/placed_endpoints.tcl``). Clock tree: after the tree and its
repair. Overflow: gcell edges over the adjusted capacity at the global
route. The release 1.3 row is its trial a2 at 12.0 ns
(``runs/area_recovery.rst``).

=================== ============================ ====================== ====================== ======== ========
Seed                Before repair                Clock tree             Global route           Overflow Area
                    (WNS, TNS, endpoints)        (WNS, TNS, endpoints)  (WNS, TNS, endpoints)  (edges)  (um2)
=================== ============================ ====================== ====================== ======== ========
1                   -8.754, -2,430.8, 1,372      -1.023, -35.9, 190     -1.305, -93.5, 269     2,695    553,363
2                   -4.969, -2,117.3, 1,112      -0.722, -20.1, 107     -1.653, -127.3, 392    1,195    542,007
Release 1.3, 12 ns  -4.816, -1,485.6, 811        not recorded           -0.256, 10             819      515,254
=================== ============================ ====================== ====================== ======== ========

The failing endpoints before repair, by register group, seed 1 (seed 2 in
brackets)::

    placed endpoints:   522 u_state.mask           (448)
    placed endpoints:   169 u_seq.g_ctx            (148)
    placed endpoints:    67 u_array.g_multiplier   (69)
    placed endpoints:    62 u_out.ob_data          (53)
    placed endpoints:    53 u_state.command_word   (18)
    placed endpoints:    36 u_state.vertex_count   (40)
    placed endpoints:    24 u_out.u_scale.product  (24)
    placed endpoints:    24 u_sfu.u_estimate.product (24)
    placed endpoints:     9 each bank's addr1, 8 each microcode address port

``u_state.mask`` is the version table's written-row masks of the seven
delta slots, ``u_seq.g_ctx`` the context rows that the issue decision
writes, and the address pins of all eight microcode ports and the four
banks' read ports fail as well. After repair at the global route the worst
paths on seed 2 start at ``u_state.command_addr`` (the port 0 write
address) and run through the sequencer's read-conflict check into the
context rows (-0.998 ns, 95 endpoints), the microcode addresses (-1.124
ns) and the bank read addresses (-1.078 ns).

The core reset misses as the review foresaw: on seed 1 at the global
route, ``rst_n`` reaches ``spare79_flop1/RESET_B`` at 10.40 ns in capture
mode, through 12 buffers in series to the bypass mux and about 30 after
it, -0.04 ns against the bound.

Synthesis at 12.0 ns
--------------------

Trial g1s1 synthesized at 12.0 ns and laid out at 10.0 ns on seed 1, with
the respin registers placed as in g2 below. It ended at -1.628 ns, -216.6
ns and 446 endpoints at the global route with 1,458 edges over and 536,714
um2, and lane 2's exponent cone fell to +0.078 ns. Synthesis at the
grade's period stays.

Routed
------

Trial g2s2 (commit 9e2a91e: the baseline RTL with the respin registers
beside their logic and six flops a gate copy) went on through the detailed
route on seed 2. The global route ended at -1.291 ns with 1,309 edges
over. The detailed route left 137 markers after 20 iterations and the ECO
stage 96, all between x 1,200 and 1,400 um and y 900 and 1,150 um, where
channel A meets the column between the microcode macros and the east
banks. Repair buffers make 8,400 of the 15,800 um2 of cells there. The
baseline does not route at 10.0 ns.

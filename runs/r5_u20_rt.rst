r5_u20_rt: setup repair after detailed placement
================================================

With the repair of ``r2_u46.rst`` alone, the placed design at 20% missed
setup in mission mode by 1.17 ns (r4_u20). The worst paths were the scan
inputs to the first flop of each chain, which the mission-mode constraints
time with 10 ns of input delay, the sequencer's row add in the bank read
address, and long nets of the lanes and the adder tree.

The detailed placement stage now runs ``repair_timing -setup`` on the legal
placement and legalizes again. It met setup for 41,000 um2 more cell area
(11%; the repair's own 1.7% counts the macros too)::

    final |    2123 |    6041 |     9586 |      0 |     6 |    +1.7% |    0.036 |        0.0 |      0 |

The repair first removed buffers of the scan enable tree as if they were
its own, which left a net of 43 scan enables and failed the floorplan
check's scan item (r7_u20 in its first form). The stage now holds the
``scan_en*`` nets with ``set_dont_touch`` during the repair. The repair
also buffers the scan paths from the scan inputs, so the floorplan check
now follows a chain through buffers and inverters. The changed check was
seen to pass on r9_final and to fail on a copy of its DEF with one SCD pin
disconnected::

    check scan: chain 6, 560 flops on clk
    check scan: FAIL 2 problems, first chain 6 does not reach scan_out[6]

============================ ============ ============
Figure (func)                r4_u20       r5_u20_rt
============================ ============ ============
WNS                          -1.173 ns    +0.036 ns
TNS                          -9.2 ns      0
Cell area                    368,855 um2  410,273 um2
Bank read address            -0.910 ns    +0.457 ns
============================ ============ ============

The repair rebuilt 640 cones of logic, so equivalence has to be proved on
the repaired netlist. That was not run.

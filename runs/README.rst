Layout runs
===========

Each run takes the synthesized netlist through the floorplan, the scan swap,
the power grid, global placement, scan stitching and detailed placement, and
then routes the placed design globally for the band and congestion reports.
The runs of the first table stop there. Those of the later tables go on
through the spares, the clock tree, global and detailed routing and the
ECO stage, and the release runs through sign-off. You find each run under
``build/runs/NAME``, which is not committed.

Figures
-------

The table gives these figures for every run.

============ =================================================================
Column       Meaning
============ =================================================================
Stage        ``placed``: the flow's stages through detailed placement and the
             band global route. ``trial``: a placement trial on the power grid
             database of another run, with detailed placement and global route
WNS, TNS     Setup, mission mode, slow corner (ss, 1.60 V, 100 C), ideal
             clocks, 5% OCV and 0.36 ns uncertainty, estimated wires
Hold         Worst hold slack in the same analysis
Overflow     Gcell edges whose global route usage exceeds capacity, and the
             tracks by which they exceed it, under the layer adjustments of
             the band stage. The router's report keeps 10,000 edges per
             direction, so ``>=`` marks a count that was cut off
Area         Standard-cell area of the placed design, repair included, taps
             and macros left out
Util.        Standard-cell area after the scan swap over the core less the
             macro footprints, at the floorplan
============ =================================================================

The rows from b1_first_route on run the stages after detailed placement.
Their stage ``route`` stops at global routing, ``trial`` goes on past its
overflow, and ``routed`` ends with the GDS. Their WNS and hold are those of
the built clock tree: at global route for b1, and from sign-off's own
extraction, hold over all corners, for b2 to b4. Their area is the
standard-cell area of the routed design, or after the clock tree for b1.
DRC counts the router's violations.

The rows starting with ``cong_`` trace the global-route overflow to its
nets, as the record "cong_head_h3: channel B made taller for its traffic"
describes. Up to cong_h3p_s5 they ran on the flow before b4's changes,
cong_head, cong_head_h3 and cong_final on b4's. cong_final is a ``route``
row whose WNS and hold are taken at global route, and whose DRC is that of
its detailed route, which went no further.

Runs up to s2_u35 used the first synthesis of the RTL (28,880 cells), the
runs from s4_u35_m30_nohold to r6_u46 a later synthesis of the same RTL
(28,551 cells), and r7_u20, r8_u46 and r9_final the RTL with the registered
instruction row (28,791 cells). Names starting with ``s`` are the outline
and setting trials, and ``uNN`` in a name gives the utilization in percent.
Held registers, channel mouths and band shares are described in
``s2_u35.rst`` and ``s31_u20_mouth30.rst``.

==========================  ==========  =========  =======  =========  =====  ================  =======  ======  =====  ===========================================================================
Run                         Date        Stage      WNS      TNS        Hold   Overflow          DRC      Area    Util.  What changed
==========================  ==========  =========  =======  =========  =====  ================  =======  ======  =====  ===========================================================================
r0_wide                     2026-12-21  placed     -3.19    -369.5     0.23   >= 19526 / 58058  not run  429559  0.311  Flow as found: outline widened for 67 um gaps, placer's own repair
r1_46                       2026-12-21  placed     -15.18   -2911.7    0.17   >= 19738 / 69101  not run  434378  0.466  46% outline, 10 um side margins, placer's own repair kept
e1_plain                    2026-12-21  trial      -4.72    -2018.3    0.27   >= 19772 / 78031  not run  377695  0.466  r1 floorplan, placement without timing, repair afterwards
e2_td_nokeep                2026-12-21  trial      -2.62    -410.6     0.20   >= 19497 / 79924  not run  376848  0.466  r1 floorplan, timing-driven placement without its repair, repair afterwards
e3_td_norepair              2026-12-21  trial      -108.81  -133934.6  0.20   >= 16528 / 63553  not run  331698  0.466  e2 without the repair afterwards
e4_u25                      2026-12-21  trial      -0.77    -4.7       0.25   3797 / 13656      not run  367507  0.251  e2 on a 25% outline
s_u35                       2026-12-21  placed     -1.15    -37.4      0.24   6803 / 20461      not run  370046  0.346  35%, repair after placement
r2_u46                      2026-12-21  placed     -2.87    -348.6     0.20   >= 19640 / 75941  not run  380957  0.466  46%, repair after placement, bands judged on the legal placement
s2_u35                      2026-12-21  placed     -1.33    -69.5      0.27   9604 / 32051      not run  374643  0.346  35%, registers held at macro pins
s4_u35_m30_nohold           2026-12-21  placed     -1.52    -37.4      0.27   5546 / 21505      not run  370343  0.346  35%, 30 um side margins
s3_u35_m30                  2026-12-21  placed     -2.14    -79.2      0.29   12189 / 36039     not run  370909  0.346  s4 with held registers
s5_u35                      2026-12-21  placed     -0.97    -11.9      0.22   11407 / 33059     not run  369200  0.346  s4 with band shares 26, 72, 72, 32
s6_u35                      2026-12-21  placed     -2.75    -149.1     0.27   7010 / 26294      not run  371962  0.346  s5 with held registers
s8_u35_mouth_notd           2026-12-21  placed     -4.33    -1021.1    0.25   7090 / 30336      not run  370265  0.346  s7 without timing-driven placement
s7_u35_mouth                2026-12-21  placed     -4.38    -561.7     0.26   12484 / 40605     not run  371855  0.346  s4 with channel mouths at 35%
s9_u30                      2026-12-21  placed     -1.10    -18.1      0.27   11630 / 32593     not run  369197  0.300  30%, s4 settings
s10_u25                     2026-12-21  placed     -3.87    -1342.3    0.27   6273 / 26204      not run  381542  0.251  25%, s4 settings
e6_region_u35               2026-12-21  trial      -5.75    -202.2     0.25   12200 / 47873     not run  371704  0.346  s4 floorplan, state tables and sequencer fenced in the middle slot
e5_region_u25               2026-12-21  trial      -5.28    -128.5     0.29   5050 / 20675      not run  370120  0.251  s10 floorplan, the same fence
e8_d45_u25                  2026-12-21  trial      -3.65    -764.0     0.28   3854 / 12112      not run  370951  0.251  s10 floorplan, placement density 0.45
e7_d45_u35                  2026-12-21  trial      -2.81    -679.1     0.19   >= 18274 / 70629  not run  380653  0.346  s4 floorplan, placement density 0.45
s12_u15                     2026-12-21  placed     -1.44    -6.4       0.30   1116 / 2126       not run  370552  0.150  15%, density 0.45
s11_u20                     2026-12-21  placed     -1.16    -32.5      0.28   1933 / 7402       not run  371793  0.200  20%, density 0.45
e9_rd_u35                   2026-12-21  trial      -1.88    -13.1      0.25   5414 / 19224      not run  366234  0.346  s4 floorplan, routability-driven placement
e10_rd_u25                  2026-12-21  trial      -4.71    -1671.4    0.28   5906 / 21253      not run  377433  0.251  s10 floorplan, routability-driven placement
e12_noadjgp_adj10_u35       2026-12-21  trial      -1.55    -6.7       0.29   4134 / 12462      not run  365034  0.346  s4 floorplan, layer adjustments out of placement, met3 and met4 at 0.1
e11_noadjgp_u35             2026-12-21  trial      -1.55    -6.7       0.29   4964 / 16520      not run  365034  0.346  e12 with met3 and met4 at 0.2 and 0.15
r3b_u46_nohold              2026-12-21  placed     -3.56    -888.0     0.20   >= 19863 / 74241  not run  387439  0.466  46%, adjustments out of placement
r3_u46                      2026-12-21  placed     -3.21    -573.4     0.29   >= 19784 / 72164  not run  385647  0.466  r3b with held registers
s14_u30                     2026-12-21  placed     -2.78    -41.3      0.30   6242 / 18364      not run  373890  0.300  30%, held registers and mouths, 10 um margins
s13_u35                     2026-12-21  placed     -2.13    -53.4      0.30   8880 / 25111      not run  371892  0.346  35%, as s14
s16_u35_m30_nohold          2026-12-21  placed     -4.33    -538.8     0.26   11937 / 35510     not run  371763  0.346  35%, 30 um margins, mouths
s15_u35_m30_nohold_nomouth  2026-12-21  placed     -1.14    -22.1      0.27   4904 / 16016      not run  369143  0.346  35%, 30 um margins
s18_u35_m10_nohold_nomouth  2026-12-21  placed     -1.96    -64.3      0.23   4468 / 15760      not run  370234  0.346  35%, 10 um margins
s17_u35_m30_hold_nomouth    2026-12-21  placed     -2.69    -135.6     0.29   11931 / 34235     not run  373073  0.346  35%, 30 um margins, held registers
s20_u35_bands_m16           2026-12-21  placed     -1.27    -28.5      0.25   4364 / 16011      not run  368086  0.346  35%, band shares 26, 72, 72, 32, 16 um margins
s19_u35_bands               2026-12-21  placed     -2.92    -139.0     0.21   >= 14473 / 38382  not run  379132  0.346  35%, band shares 26, 72, 72, 32
s22_u25                     2026-12-21  placed     -1.17    -38.3      0.24   2693 / 7920       not run  372142  0.251  25%, 16 um margins
s21_u30                     2026-12-21  placed     -1.52    -10.8      0.26   1875 / 4201       not run  368047  0.300  30%, 16 um margins
s23_u20                     2026-12-21  placed     -1.22    -11.5      0.32   668 / 1239        not run  368014  0.200  20%, 16 um margins
s24_u35                     2026-12-21  placed     -3.61    -58.1      0.26   5585 / 19354      not run  369015  0.346  35%, 16 um margins
s26_u20_m30_mouth40         2026-12-21  placed     -1.13    -9.1       0.27   193 / 234         not run  367043  0.200  20%, 30 um margins, mouths at 40%
s25_u20_m30                 2026-12-21  placed     -1.27    -13.2      0.29   1077 / 2199       not run  367025  0.200  20%, 30 um margins
s28_u30_mouth40             2026-12-21  placed     -1.99    -29.8      0.26   4214 / 14305      not run  374325  0.300  30%, as s26
s27_u25_mouth40             2026-12-21  placed     -5.56    -2113.0    0.25   13921 / 45695     not run  394176  0.251  25%, as s26
s30_u30_norout              2026-12-21  placed     -1.13    -18.9      0.25   10219 / 28121     not run  369603  0.300  30%, as s26 without routability swelling
s29_u25_norout              2026-12-21  placed     -1.66    -36.5      0.26   6101 / 15739      not run  367982  0.251  25%, as s26 without routability swelling
s31_u20_mouth30             2026-12-21  placed     -1.17    -9.2       0.27   184 / 334         not run  368855  0.200  20%, 30 um margins, mouths at 30%
s32_u22_mouth40             2026-12-21  placed     -1.29    -17.6      0.29   1308 / 2793       not run  368342  0.221  22%, as s26
s34_u22                     2026-12-21  placed     -1.48    -23.1      0.27   703 / 1221        not run  369164  0.221  22%, as s31
s33_u20                     2026-12-21  placed     -1.22    -5.4       0.27   1860 / 5358       not run  370155  0.200  s31 with the vertex pins over 150 um more edge
s36_u20_seed3               2026-12-21  placed     -1.15    -6.0       0.33   282 / 745         not run  368327  0.200  s31, placement seed 3
s35_u20_seed2               2026-12-21  placed     -1.10    -4.4       0.27   586 / 947         not run  368924  0.200  s31, placement seed 2
r4_u20                      2026-12-21  placed     -1.17    -9.2       0.27   184 / 334         not run  368855  0.200  Final settings, no setup repair
r5_u20_rt                   2026-12-21  placed     0.04     0.0        0.25   111 / 211         not run  410273  0.200  r4 with setup repair after detailed placement
r6_u46                      2026-12-21  placed     0.34     0.0        0.19   >= 19541 / 74791  not run  441485  0.466  46% with the r5 flow
r8_u46                      2026-12-21  placed     0.31     0.0        0.21   >= 19723 / 76914  not run  437077  0.455  46% with the final flow and RTL
r7_u20                      2026-12-21  placed     0.21     0.0        0.26   125 / 164         not run  403797  0.201  Final flow with the registered instruction row
r9_final                    2026-12-21  placed     0.21     0.0        0.26   125 / 164         not run  403797  0.201  r7 again from an empty folder with the final scripts
u25                         2026-12-21  grid                                                    not run          0.251  Floorplan and grid for e4
t_mouth                     2026-12-21  floorplan                                               not run          0.466  First mouth blockages, floorplan only
t_mouth2                    2026-12-21  floorplan                                               not run          0.201  Mouth code tidied, same blockages as r7
b1_first_route              2026-12-21  route      -2.19    -147.8     -0.13  n/a / 55684       not run  474583  0.311  r0 placement with spares and the designed clock tree; global route stops on overflow
b2_first_trial              2026-12-21  trial      -1.43    -37.4      -0.14  n/a / 55684       12921    490484  0.311  b1 routed past the overflow for a trial of the later stages
b3_final                    2026-12-21  routed     0.99     0.0        0.10   0 / 0             16       471981  0.201  Final placement, spares for reach, designed tree, routed, filled and streamed
b4_clean_route              2026-12-21  routed     1.05     0.0        0.08   0 / 0             0        478463  0.201  Rows off the die edges, pins off the straps, straps off SRAM faces
cong_b76                    2026-12-21  placed     1.21     0.0        0.26   63 / 80           not run  408450  0.201  Band shares 20, 72, 76, 34: channel B 160 um, north margin 42 um
cong_p0                     2026-12-21  placed     1.25     0.0        0.31   66 / 68           not run  407433  0.201  cong_b76 with the north banks' port 0 registers held at their pins
cong_tab                    2026-12-21  placed     1.14     0.0        0.26   133 / 139         not run  408365  0.201  cong_b76 with the masks held in an array under ucode_hi
cong_fence                  2026-12-21  placed     1.05     0.0        0.26   675 / 974         not run  417048  0.201  cong_b76 with the masks fenced under ucode_hi
cong_ca40                   2026-12-21  placed     0.89     0.0        0.25   740 / 1407        not run  411703  0.201  cong_b76 with channel A under ucode_hi held to 40% density
cong_pad                    2026-12-21  placed     1.05     0.0        0.28   73 / 67           not run  408899  0.201  cong_b76 with three sites of padding on each side of the masks
cong_d55                    2026-12-21  placed     1.29     0.0        0.26   99 / 97           not run  410284  0.201  cong_b76 at placement density 0.55
cong_m40                    2026-12-21  placed     1.30     0.0        0.26   90 / 96           not run  408307  0.201  cong_b76 with side margins of 40 um
cong_h3p_s5                 2026-12-21  placed     1.13     0.0        0.24   96 / 115          not run  408247  0.201  Band shares 30, 66, 71, 34, vertex pins up to 20 um above u_obuf, seed 5
cong_head                   2026-12-21  placed     1.05     0.0        0.26   123 / 167         not run  407502  0.201  b4 flow from an empty folder, the reference for the band shares
cong_head_h3                2026-12-21  placed     1.37     0.0        0.29   73 / 88           not run  406538  0.201  b4 flow with band shares 30, 66, 71, 34: channel B 150 um, north margin 64 um
cong_final                  2026-12-21  route      0.59     0.0        0.16   0 / 0             0        469886  0.201  cong_head_h3 by make from an empty folder, routed in detail, no fill or sign-off
b5_signoff                  2026-12-21  signoff    0.77     0.0        0.09   0 / 0             1        471712  0.201  Full sign-off of the committed flow from an empty folder: OPEN, one npc.2 marker
b6_eco_o21ai                2026-12-21  signoff    0.77     0.0        0.09   0 / 0             1        471712  0.201  ECO: o21ai_0 to o21ai_1 beside the marker; npc.2 stays
b6_eco                      2026-12-21  signoff    0.77     0.0        0.09   0 / 0             0        471712  0.201  ECO: and2_0 to and2_1 beside the marker; SIGNOFF PASS
==========================  ==========  =========  =======  =========  =====  ================  =======  ======  =====  ===========================================================================

Second pass
-----------

The runs of the second pass redesigned the floorplan for the
specification's 46% and closed the block on the result. Their settings are
in ``runs/trials``, read after the flow's own settings (``make
LAYOUT=build/runs/NAME LAYOUT_TRIAL=runs/trials/NAME.tcl ...``), and the
record "Floorplan arrangements at 46% and the utilization that routes"
(``floorplan_arrangements.rst``) gives their figures. Overflow is counted
at placement for the 46% runs and at the route stage's global route for
the others.

============ ========== ===================== =========== ===== ====================================================================
Run          Stage      Overflow (edges)      DRC         Util. What changed
============ ========== ===================== =========== ===== ====================================================================
a0_u46       placed     >= 19,775             not run     0.466 The first pass's grid at 46%, 14 um margins, for reference
f1_u46       placed     >= 20,000             not run     0.466 Slot at the east end of the middle tier
f2_u46       placed     >= 20,000             not run     0.466 Slot tier at the south under a microcode column
a0m_u46      placed     >= 16,146             not run     0.466 a0 with 24 um north and south margins
f1m_u46      placed     >= 20,000             not run     0.466 f1 with 24 um margins
f2w_u20..32  route      59 to 6,736           see record  0.20+ f2 with 30 um margins, from 20% to 32%
f2t_u26      routed     203                   0           0.260 f2 with band shares from the face traffic
f2t_u28      routed     575                   0           0.281 f2t at 28%
f2t_u30      route      9,318                 stopped     0.300 f2t at 30%: overflow round ibuf and the command pins
c1_u28       routed     1,106                 0           0.281 f2t with the south margin sized for the vertex pins and a 50 um east
                                                                margin beside obuf
h0_u28       tree       not run               not run     0.281 c1 with the hub in the slot, clock check on estimated wires
h1_u28       tree       not run               not run     0.281 c1 with the hub in channel B, the same check
c3_final     signoff    1,310                 0           0.281 The committed flow from an empty folder: c1 with the hub in channel
                                                                B, spare chains joined after shared buffers, full sign-off
respin_c3    signoff    not run               0           0.281 The metal-only respin on c3_final, full sign-off
f2p_u46      route      >= 19,998             not run     0.463 Bank port units, f2 with bands sized from the cells beside each face
f2pv_u46     placed     >= 20,000             not run     0.463 f2p_u46 with ucode_hi turned to N, its port 0 face on channel A
f2pv_u32     route      5,588                 not run     0.320 f2pv at 32% with the release's side margins
f2p_u32      route      15,165                not run     0.320 f2pv_u32 with ucode_hi at FS
f2pv_u30     route      2,010                 not run     0.301 f2pv at 30% with 14 um side margins beside the full tiers
f2pv_u29     route      13,018                not run     0.290 f2pv_u30 at 29%; placement far from timing closure
t2           routed     969                   0           0.281 Release 1.1's flow on c1: kit's extraction rules, fitted estimates,
                                                                trunk taps, clock nets routed first, repair on extracted wires
t3           routed     1,118                 0           0.281 t2 with gate copies within 100 um and leaves down to clkbuf_4
t6           routed     894                   0           0.281 t3 with hubs half way within 300 um and a leaf for each SRAM pin
t7           routed     970                   0           0.281 t6 with the adder tree's spares beside lane 2's product registers
t8           routed     not run               0           0.281 t7's routed design through two repair rounds with timing repair
t9           routed     1,003                 0           0.281 t8's flow at 0.57 placement density: slot 67.6%, channel B 64.7%
r11          signoff    956                   0           0.281 Release 1.1's first run from an empty folder, both revisions: two
                                                                stale pending rows, spares at 2.92%, slot at 73.1%
r12          routed     956                   0           0.281 r11's layout inputs from an empty folder: the same final DEF and
                                                                netlist byte for byte; stopped after the ECO stage
r13          route      1,698                 1,079 left  0.281 Probe cells barred, larger small spare groups, 0.58 density: the
                                                                detailed route did not close at ucode_lo's port 0 face; stopped
r14          signoff    1,042                 0           0.281 Release 1.1: r13 at 0.57 density, from an empty folder
t1           routed     1,105                 0           0.281 Release 1.2's trials (not release 1.1's t2 to t9): r14 with every
                                                                macro input buffered at its pin beyond 15 um; antenna check PASS
t2           routed     1,263                 0           0.281 t1 with gate copies split at whole clusters of eight; not kept
t3           routed     1,335                 0           0.281 t2 with far drivers moved to the pin; antenna check PASS
b50          placed     not run               not run     0.281 t3 with channel B held to 50 while placing; stopped at the tree
b65          placed     not run               not run     0.281 The same held to 65; stopped in the spares stage
b70          route      2,585                 not run     0.281 The same held to 70: channel A 64.0%, -0.80 ns at the global route
h1           route      1,028                 not run     0.281 t3 with 13.8 um from the north margin to channel B: slot 69.8%
h2           route      1,978                 not run     0.281 h1 with the slot held to 90 while placing
h3           route      3,655                 not run     0.281 h1 with the slot held to 80 while placing
h4           route      1,323                 not run     0.281 h1's heights at 0.55 density, copies as in r14: -1.40 ns
h5           route      1,959                 not run     0.281 h1 at 0.53 density: -1.87 ns
h6           routed     965                   0           0.281 h1's heights at 0.56 density, copies as in r14: channel B 62.6%,
                                                                slot 68.1%, antenna check PASS
r15          signoff    965                   0           0.281 h6's settings committed: base sign-off OPEN on goals only; the
                                                                floorplan check's scan item failed on a merged scan enable leaf
r16          spares     not run               not run     0.281 Scan enable tree held against repair: stopped in the spares stage
r17          routed     974                   0           0.281 r16 with held nets released around each connection: gate copies
                                                                overloaded the held leaves; stopped
r18          signoff    895                   0           0.281 r17 with each gate copy on the nearest enable leaf with room: 514
                                                                slew pins on the held tree; stopped
r19          signoff    801                   0           0.281 r18 with the scan enable tree free again after detailed placement:
                                                                base OPEN on goals only; the respin stopped at a repair buffer
                                                                on gated bit 21's scan data
r20          signoff    801                   0           0.281 Release 1.2: r19 with the respin's scan data joined to the bit's
                                                                net, from an empty folder; every step passed
a1_spend     route      1,140                 not run     0.281 Release 1.3's trials (``area_recovery.rst``): r20 with the layout
                                                                tool's slack spent on area in placement and repair
a2_recover   routed     819                   0           0.281 r20 with area recovered after setup repair at the tree and on
                                                                the global routes, the respin's cones held; respin stage run
a3_few       route      1,857                 not run     0.281 r20 with setup repair by a few cells at a time: 1.14 ns short
a4_recover.. route      779                   not run     0.281 a2's recovery at the tree alone (a4_recover_tree)
a5_spend..   route      1,087                 not run     0.281 a1 with a4 (a5_spend_recover)
s1_fpsynth   route      1,097                 not run     0.281 r20's flow on a netlist synthesized with the floorplan's DEF
s2_place..   route      908                   not run     0.281 r20's flow on a netlist synthesized with the placed DEF
                                                                (s2_placesynth)
o28s2        routed     1,212                 10 left     0.281 r20 on placement seed 2: 10 markers left after the ECO stage
o28hs1, 2    route      1,241, 796            not run     0.281 r20 with channel A raised to 115 shares, seeds 1 and 2
o29s1, 2     route      2,380, 2,196          not run     0.290 r20's arrangement at 29%, seeds 1 and 2
o29hs1..3    route      1,613, 819, 1,673     not run     0.290 29% with channel A raised to 115 shares, seeds 1 to 3
a2s2         routed     1,623                 23 left     0.281 Release 1.3's flow on placement seed 2: 23 markers left after
                                                                the ECO stage
r21          signoff    819                   0           0.281 Release 1.3's first run: r20 with a2's area recovery, from an
                                                                empty folder; the equivalence of both routed netlists ended
                                                                inconclusive on 19 clock gate copies that were not folded
r22          signoff    819                   0           0.281 Release 1.3: r21 with the equivalence job's folding fixed,
                                                                from an empty folder
============ ========== ===================== =========== ===== ====================================================================

The 100 MHz grade's runs lay out at 10.0 ns in release 1.3's outline
(``g0_baseline.rst``, ``grade_rtl.rst``, ``reset_tree.rst``). WNS is the
flow's slow setup slack at the global route, or after the ECO stage for
the routed rows, and ``s1`` and ``s2`` in a name are the placement seed.

============ ========== ========= ========== =========== ====================================================================
Run          Stage      WNS (ns)  Overflow   DRC         What changed
============ ========== ========= ========== =========== ====================================================================
g0s1, g0s2   route      -1.305,   2,695,     not run     Release 1.3's RTL and flow at 10.0 ns, the outline frozen
                        -1.653    1,195
g1s1         route      -1.628    1,458      not run     g0 with synthesis at 12.0 ns
g2s2         routed     -1.291    1,309      96 left     g0 with the respin registers beside their logic and six flops
                                                         a gate copy
t1s1, t1s2   route      -1.438,   4,019,     not run     g2 with the version table's registered enables (J1)
                        -2.913    8,205
t12s1, s2    route      -2.084,   3,476,     not run     t1 with the fetch address muxed at the macros (J2, J5)
                        -2.976    12,170
tBs1, tBs2   route,     -0.851,   2,964,     1 left      g2 with J2 and J5; tBs2 routed with one marker left after the
             routed     -0.498    1,656                  ECO stage
tCs1, tCs2   route      -0.297,   2,618,     not run     tB with the placed reset tree (J3)
                        -0.628    1,838
t3s1, tDs1,  route      -1.341,   2,486,     not run     tC with J1's lighter form; t3s2 stopped at the reset tree's
tDs2                    -0.817,   2,052,                 slew check
                        -3.083    2,088
r23          routed     -0.243    2,979      3,315       The release flow on seed 1: the detailed route's first call
                                                         left 3,315 markers at channel A's east junction; stopped
c4s2         routed     -0.561    1,796      0           The release flow before the padding, on seed 2
a12s1        routed     -0.142    993        0           The release RTL and flow built to the 83.3 MHz grade's
                        (12 ns)                          constraints
r24          signoff    -0.419    1,844      0           The release flow on seed 2 with the crowded cells padded, from
                                                         an empty folder: electrical, spare and respin failures
r24s1        routed     -0.518    3,015      2,293       r24's flow on seed 1
r25          routed     -1.413    1,889      940 (ECO)   r24 with more spares and tighter gate copies: the ECO's repair
                        (GR)                             round left 940 markers and more after its marker rounds
r25s1        routed     -0.858    2,944      3,146       r25's flow on seed 1; stopped in the ECO stage
                        (GR)
r26          routed     -0.821    2,023      12,023      r25 with two sites of padding: stopped in the ECO stage
                        (GR)                 (ECO)
r27          routed     -1.413    1,889      8,470 (ECO) Main's last flow, r25's layout: stopped in the ECO stage
                        (GR)
r28          signoff    -0.420    1,844      0           r24's layout again, byte for byte through the ECO stage, with
                                                         the last-fix stage: all four sign-offs open on listed items
                                                         only; equivalence failed on the split gates' names
r28s1        routed     -0.070    3,015      2,293       r28's flow on seed 1: stopped in the ECO stage (GRT-0232)
                        (GR)
r29          signoff    -0.431    1,844      0           Release 2.0 (commit 134ac0e) from an empty folder: r24's layout
                        (fix)                            with the last fixes and sizing; 10.0 ns missed by 0.298 ns on
                                                         sign-off's parasitics, 10.5 ns closes
r29c         fix stage  -0.389    1,844      849 (fix)   r29's ECO database with delay buffers before failing
                        (sizing)                         registers' clock pins: one kept, the rest past the insertion
                                                         cap or the launched paths; stopped on markers
r30, r30s1   route      -0.858,   4,073,     not run     r29 with every signal pin at release 1.3's place (r29.rst)
                        -1.349    5,369
f1 to f8     fix stage  -0.620    3,806      0           The last-fix stage's trials on the row update's routed design
                        (f8)                             (commit 384e7ba, seed 2): far moves undone, room made, slew
                                                         drivers sized (fix_stage.rst)
r31          routed     -0.440    5,680      641 (ECO)   Release 2.1's RTL on seed 2: 490 markers after the detailed route
                        (GR)                             along the west edge; the ECO stage's marker rounds stopped on
                                                         congestion (GRT-0232)
r31s1        routed     -0.188    157        0           r31 on seed 1 (runs/trials/r24s1.tcl): no marker, and the
                        (fix)                            last-fix stage passes
r32          signoff    -0.188    157        0           Release 2.1's flow on seed 1 from an empty folder: base OPEN on
                        (fix)                            goals and 10.0 ns only; the respin stopped on the take signal's
                                                         chain, and the south margin read 42.9% of its 40%
s30          route      -3.707    8,923      not run     r32 with the south margin held to 30% while placing; stopped
                        (GR)
s33          routed     -2.536    2,344      0           r32 with the south margin held to 33% while placing: 94 slew,
                        (ECO)                            load and fanout violations left after the ECO stage; stopped
r33          signoff    -0.186    157        0           Release 2.1 (r32 with the take signal's driver sized and spare
                        (fix)                            groups beside it), from an empty folder
r34          routed     -0.911    4,147      1,619       Release 2.2's RTL on release 2.1's flow (seed 1): the mask
                        (GR)                 (stopped)   registers in channel A by bank 1; the ECO stage stopped on
                                                         congestion (GRT-0232)
m34s2..s5    route      -6.872,   16,521,    not run     r34 on placement seeds 2 to 5 (runs/trials/m34s2.tcl to
                        -1.199,   5,093,                 m34s5.tcl)
                        -2.971,   11,790,
                        -10.927   21,191
m34a1..a3    route      -0.698,   688,       not run     The mask registers fenced in the slot while placing, seeds 1
                        -1.744,   736,                   to 3
                        -0.035    171
m34b1        route      -0.411    5,618      not run     The fence over the slot's west half, seed 1
r35          routed     -0.094    171        0           m34a3 from an empty folder (commit 37ae551): placed south
                        (fix)                            margin 43.3%; the last-fix stage stopped on 2 slew violations
f9..f11      fix stage  not read  171        44 shorts,  r35's ECO database, no room made where a freed cell would
                                             DRT-0073    shift past 40 um (runs/trials/fix_room_undo.patch)
h38s3, s1    route      -0.404,   1,369,     not run     38% of the south margin open to placement, seeds 3 and 1
                        -0.789    929
h65..h80s3   route      -1.090,   282,       not run     65%, 70%, 75% and 80% of the south margin open to placement
                        -1.112,   351,
                        -0.340,   233,
                        -1.783    444
r36          signoff    -0.361    282        0           Commit 4c6d123 from an empty folder: sign-off's DRC failed
                        (fix)                            on four ct.1_b markers in two set flops
r37          signoff    -0.151    46         0           Commit ec69416, the set flops' contact listed: base OPEN on
                        (fix)                            goals and 10.0 ns; both respins failed on slew and a diode
r38          signoff    -0.151    46         0           Commit 758c624, the respin's chains measured to their
                        (fix)                            inverters: base as r37; the respin's scan chain 1 open at
                                                         lane 2's product bit 22
r39          signoff    -0.151    46         0           Release 2.2 (commit 8135620), from an empty folder
                        (fix)
============ ========== ========= ========== =========== ====================================================================

Records
-------

============================== ==================================================
Record                         Decided
============================== ==================================================
``r0_wide.rst``                Starting point and the placer's own repair
``r1_46.rst``                  The 46% outline overflows global routing by far
``r2_u46.rst``                 Repair after placement, bands on the legal design
``s2_u35.rst``                 Registers held at macro pins make routing worse
``e11_noadjgp_u35.rst``        Layer adjustments only at global routing
``s31_u20_mouth30.rst``        Outline sweep, channel mouths, the open outline
``r5_u20_rt.rst``              Setup repair after detailed placement
``r9_final.rst``               Final floorplan, registered row, trunk, pictures
``spare_groups.rst``           Spare grid held to the reach over every row
``clock_tree.rst``             A designed tree in place of the tree builder's
``global_route_overflow.rst``  The first placement overflows global routing
``routing_trial.rst``          What routing past the overflow costs
``final_routing.rst``          Routing the final placement, and sign-off
``clean_routing.rst``          Shorts, spacing and antennas cleared for sign-off
``cong_head_h3.rst``           Cause of the overflow; channel B made taller
``cong_p0.rst``                North banks' port 0 registers at their faces
``cong_tables.rst``            Placing the version tables
``b5_signoff.rst``             Full sign-off of the routed design and own checks
``b6_eco.rst``                 ECO on the routed design for the npc.2 marker
``floorplan_arrangements.rst`` Arrangements at 46% and the utilization ladder
``c3_final.rst``               The second pass's routed design and sign-off
``respin_eco.rst``             The metal-only respin and the layer comparison
``area_rtl.rst``               The bank port units' RTL, kept as a trial patch
``area_attempt.rst``           Bank port units at 46% and the ladder down to 29%
``correlation.rst``            The flow's parasitics against sign-off's, before and after the fit
``clock_tree_1_1.rst``         The clock tree fed from the trunk, and its leaves sized by sign-off
``r11_r13.rst``                Release 1.1's first runs: repeatability, stale rows, spares, slot
``r14.rst``                    Release 1.1's release run and its sign-off
``traffic_count.rst``          Tier crossings counted by the wiring in each column
``growth_budget.rst``          Cell area by part and stage; what 46% allows
``antenna_macro_pins.rst``     Why the router's and sign-off's antenna checks differ at SRAM pins
``channel_b_growth.rst``       Channel B's growth by stage and part, and release 1.2's trials
``r15_r18.rst``                Release 1.2's first release runs and the scan enable tree
``r20.rst``                    Release 1.2's release run and both revisions' sign-off
``transition_limit.rst``       Release 1.2's growth by part; the SDC cannot hold SRAM pins apart
``area_recovery.rst``          Release 1.3's cuts, growth and the outline ladder to 29%
``r22.rst``                    Release 1.3's release runs r21 and r22, and both revisions' sign-off
``g0_baseline.rst``            Release 1.3's flow at 10.0 ns: the 100 MHz grade's baseline
``grade_rtl.rst``              The 100 MHz grade's RTL and flow changes at the global route
``r25.rst``                    The grade's release runs r24 to r26, none of which passes
``grade_routing.rst``          Routing the 100 MHz grade on both seeds
``reset_tree.rst``             A placed reset tree from rst_n in place of repair's chains
``r28.rst``                    r24's layout with the last fixes on the routed design, and seed 1
``r29.rst``                    Release 2.0's run, its worst paths, the capture clock delay trial and release 1.3's pins
``row_update_baseline.rst``    Release 2.0's two path families into the sequencer's row registers at 10.0 ns
``seed1_junction.rst``         Seed 1's markers at channel A's junction with the east column, traced to the version table
``row_update.rst``             The row update's RTL at the global route on both seeds, its routes and the ECO length limit
``fix_stage.rst``             The last-fix stage's far moves, and the trials that keep its fixes in place
``r33.rst``                    Release 2.1's runs r31 to r33, seed 2's congestion at the west edge, and both revisions' sign-off
``r39.rst``                    Release 2.2's runs r34 to r39: the mask fence, the south margin's blockage, the set flops' contact, the respin's chains
============================== ==================================================

Release 1.3: area recovery and the outline ladder
=================================================

Release 1.2 (run r20) holds 528,079 um2 of standard cells, 1.585 times the
scan-swapped netlist, on a die of 3,275,532 um2 at 28.1% starting
utilization (``transition_limit.rst`` gives its growth by part). This
record tries the cuts that the growth leaves open, on release 1.2's
floorplan first, and then raises the utilization in steps. The transition
limit (H4) was closed there already.

Every trial ran the committed flow to the global route stage in its own
folder (``make LAYOUT=build/runs/NAME LAYOUT_TRIAL=runs/trials/NAME.tcl
global-route``), with the settings file of the same name, at eight threads.
The flow of commit d7c554f holds the area settings (``flow/area.tcl``);
trials that ran before area recovery became the flow's default set it to
0 in their file.

Starting points
---------------

Release 1.2's flow, rebuilt on this machine from an empty folder, gave the
release's figures again: 801 gcell edges over capacity at the global route,
+0.093 ns of setup at ss there, 461,473 um2 at detailed placement and
526,905 um2 at the global route.

The keep rule (design review H3) compares the placement before timing
repair with r14's. r14 (release 1.1, commit 5d988db) rebuilt to detailed
placement began repair at -2.495 ns, -545.4 ns of TNS and 645 failing
endpoints. Release 1.2 itself begins at -4.816 ns, -1,485.6 ns and 811
endpoints, on its taller channel B and 0.56 placement density: the rule is
already unmet by the base that every cut below starts from. The cuts after
placement leave that placement as it is; those that change it are marked.

The endpoints that fail before repair, by register group
(``runs/trials/placed_endpoints.tcl`` on release 1.2's stitched design; 835
in all path groups, 811 in the clock's group that repair counts)::

    placed endpoints:   448 u_state.mask
    placed endpoints:   133 u_seq.g_ctx
    placed endpoints:    51 u_array.g_multiplier
    placed endpoints:    23 u_out.u_scale.product
    placed endpoints:    16 u_state.command_word
    placed endpoints:    16 u_out.u_offset.sum
    placed endpoints:    14 u_sfu.u_refined.product
    placed endpoints:    10 u_obuf.write_pointer
    placed endpoints:    10 u_sfu.u_correction.sum
    placed endpoints:     8 u_seq.u_ucode_hi.u_macro/addr0 (and 8 on each other microcode address port)
    placed endpoints:     7 u_state.u_bank3.u_macro/addr1 (6, 4 and 4 on banks 2, 1 and 0)

By the kinds that the repair serves: the version table's written-row masks
(448, the seven delta slots by 64 rows, every bit failing on the shared set
and clear controls), the issue decision (133 context rows), SRAM address
nets (32 microcode and 21 bank read addresses, the half-cycle bank reads),
and the multipliers and adders of the lanes, the output unit and the
special function unit (about 140).

An earlier version of this record named the 448 endpoints wrongly, as the
write masks of the state banks held in mask registers beside the banks'
mask pins. They are the version table's masks, and the banks' ``wmask0``
pins are tied high.

Cuts tried
----------

Figures at ss. Before repair: worst slack, TNS and failing endpoints of the
placement before timing repair; after: its worst slack after repair.
Overflow: gcell edges over capacity at the global route stage's second
route. Area: standard cells at the global route. Cone: the worst setup
slack through lane 2's product exponent bits at the global route, the
respin's tightest cone.

================= ============================= ====== ======== =============== ======= =======
Run               Before repair                 After  Overflow WNS at global   Area    Cone
                  (ns, ns, endpoints)           (ns)   (edges)  route (ns, ends) (um2)  (ns)
================= ============================= ====== ======== =============== ======= =======
base, seed 1      -4.816, -1,485.6, 811         +0.384 801      +0.093, 0       526,905 1.703
a1_spend          -4.799, -1,474.8, 806         +0.148 1,140    +0.175, 0       522,346 1.077
a2_recover        as base                       +0.384 819      -0.256, 10      515,254 1.683
a3_few            as base                       -4.816 1,857    -1.140, 98      497,964 0.619
a4_recover_tree   as base                       +0.384 779      -0.114, 3       522,534 1.707
a5_spend_recover  -4.799, -1,474.8, 806         +0.148 1,087    -0.150, 1       519,139 1.072
s1_fpsynth        -4.149, -974.9, 693           +0.737 1,097    -0.337, 11      515,636 1.212
s2_placesynth     -5.424, -971.6, 854           +0.704 908      -0.207, 6       525,187 1.454
o28s2 (seed 2)    -3.807, -1,088.7, 800         +0.329 1,212    -0.427, 4       521,891 1.260
================= ============================= ====== ======== =============== ======= =======

- a1_spend: the layout tool's slack spending (``recovery(spend_slack)``)
  in placement and every setup repair. 4,559 um2 less at the global
  route, 339 more overflowing edges, and lane 2's cone lost 0.63 ns: the
  setting acts on every path in placement and repair, so the respin's
  cones cannot be held out of it (H2). Not kept.
- a2_recover: ``repair_timing -recover_power`` after setup repair at the
  clock tree and on the global routes, with the cells of the respin's
  cones held by ``set_dont_touch`` (638 to 641 cells) while it runs. 7,189
  um2 came off at the global route and 1,916 at the tree; the global route
  then ended 0.256 ns short on 10 endpoints, which the ECO stage's repair
  on extracted wires closed (below). Kept.
- a3_few: setup repair by a few cells at a time. At placement it changed
  nothing (-4.816 ns after repair), and the tree and the global route
  ended 1.1 ns short. Not kept.
- a4_recover_tree: a2's recovery at the tree alone, 4,371 um2. a2 does more
  for the same loss of overflow.
- a5_spend_recover: a1 with a4. 7,766 um2, but 1,087 edges, above r14's
  1,042, and a1's loss on the cones. Not kept.
- s1_fpsynth: synthesis with release 1.2's floorplan DEF, so that its wire
  estimate places the logic in this die round the macros (301 um2 more
  netlist). Placement began nearer closure (693 endpoints), but the global
  route overflowed 1,097 edges and ended 0.337 ns short, and the cone lost
  0.49 ns. The netlist would also need a floorplan made from a first
  synthesis, a loop in the build. Not kept.
- s2_placesynth: synthesis with release 1.2's placed DEF, registers drawn
  to their places. Worse before repair (-5.424 ns, 854 endpoints), 1,718
  um2 less at the global route. Not kept.
- Synthesis with area as its goal kept the balanced build, which its area
  build did not beat (the area build rated 0.0% worse), so the netlist is
  the same byte for byte and no layout ran.
- o28s2: release 1.2 on a second placement seed, no cut. 5,014 um2 less and
  411 more edges than seed 1: one draw of the placer moves area and
  overflow as much as every cut but a2.

Not tried: repair to a margin from the correlation table. The flow's
setup margin is already 0 at placement, at the tree and at the global
route, less than the global route's 1.6% mean error (0.19 ns) would ask,
and the ECO stage keeps 0.05 ns on the flow's extraction against sign-off's
parasitics; no margin is left to take off. Area mapping by placed slack
in synthesis was tried only in the form of s1 and s2, which map the whole
netlist with the floorplan's or the placement's wires; mapping only the
logic off the critical paths for area was not tried.

The routed candidate (a2)
-------------------------

a2 routed in detail with no marker left, and after the ECO stage (three
repair rounds on extracted wires) setup met at ss by +0.040 ns on the
flow's extraction (release 1.2's flow, rebuilt: +0.188 ns), hold +0.120 ns
at ff. Its growth, against release 1.2's at the same stages:

=================================== ============== ========= ============== =========
Part (um2)                          6_detail_place     8_cts 9_global_route    11_eco
=================================== ============== ========= ============== =========
Repair buffers, slew and load               33,879    28,210         26,183    27,048
Repair buffers, timing                      65,640    85,279         81,185    82,241
Repair, remapped gates                      24,143    35,358         36,192    36,192
Repair, resizing                            19,248    14,378         11,821    11,821
Repair, cells removed                      -19,103   -30,203        -31,540   -31,540
Standard cells (a2)                        461,473   523,008        515,254   517,737
Standard cells (release 1.2)               461,473   524,928        526,905   528,079
=================================== ============== ========= ============== =========

The respin stage on a2's routed design (``make respin-layout`` into the
trial's folder) kept the cones' slack: lane 2's exponent +1.684 ns in the
base and +1.128 ns with the respin, the diffuse copies +0.907 ns and the
flag +1.913 ns, against release 1.2's +1.666, +1.110, +0.847 and +1.828 ns
on the same flow's extraction.

Release 1.3 against release 1.2, by part
----------------------------------------

``make growth`` on the ECO stage's database of run r20's flow (rebuilt
here, with the same 528,079 um2) and of run r21 (release 1.3), in um2:

=================================== =========== =========== ========
Part (um2)                          Release 1.2 Release 1.3 Change
=================================== =========== =========== ========
Synthesized logic                       292,667     292,667        0
Tie cells                                   233         233        0
Scan swap                                40,581      40,581        0
Scan enable and output buffers            4,977       4,736     -241
Repair buffers, slew and load            29,272      27,048   -2,224
Repair buffers, timing                   86,374      82,241   -4,133
Repair, remapped gates                   33,057      36,192   +3,135
Repair, resizing                         14,914      11,821   -3,093
Repair, cells removed                   -27,833     -31,540   -3,707
Spare groups                             15,641      15,620      -21
Clock gate copies                        20,292      20,292        0
Clock tree, other cells                  14,585      14,585        0
Port buffers                                410         410        0
Buffers at macro pins                     1,059         998      -61
Hold buffers                              1,639       1,668      +29
Antenna diodes and buffers                  212         184      -28
Standard cells                          528,079     517,737  -10,342
Growth over the swapped netlist           1.585       1.554   -0.031
Power on the bench's workload (mW)       114.47      114.31    -0.16
=================================== =========== =========== ========

The recovery sized cells down (resizing 3,093 um2 less) and took out
buffers (3,707 um2 more removed, 4,133 fewer timing buffers and 2,224
fewer slew buffers), while the repair after it rebuilt more cones (3,135
um2 more remapped gates). The clock tree, its gate copies (H1) and the
spares are unchanged.

Sign-off's power on the bench's workload fell by 0.16 mW only. Of release
1.3's 114.31 mW, ``runs/trials/power_by_kind.py`` on sign-off's table of
instances gives the SRAMs 34.19 mW from their Liberty, to which sign-off
adds the 6 mW for each macro that the locked limits state (48 mW), the
clock tree and its gates 18.21 mW, the flops 9.18 mW and the other cells
4.73 mW. The recovery acts on the last part alone.

Both seeds routed
-----------------

Release 1.3's flow on placement seed 2 (a2s2) overflowed 1,623 edges at the
global route, 0.506 ns short there; its detailed route left 12 markers,
and 23 violations were left after the ECO stage routed their nets again. Release 1.2's flow on the same seed (o28s2, the cut off) left
9 markers and then 10 violations after the ECO stage. Neither seed 2 run
closes, with the cut or without it: the flow closes on the placement of
seed 1, and the cut does not change which seed routes.

The outline ladder
------------------

Each step ran release 1.2's arrangement with a2's recovery off, on two
placement seeds, and the same step again with channel A raised, since the
first two overflowed most along channel A. r14's global route overflowed
1,042 edges.

============= ====== ===================== ============================= ======== =============== =======
Run           Util.  Band shares           Before repair                 Overflow WNS at global   Area
                     (N, A, B, S)          (ns, ns, endpoints)           (edges)  route (ns, ends) (um2)
============= ====== ===================== ============================= ======== =============== =======
base, seed 1  28.1%  45, 105, 130, 60      -4.816, -1,485.6, 811         801      +0.093, 0       526,905
o28s2         28.1%  45, 105, 130, 60      -3.807, -1,088.7, 800         1,212    -0.427, 4       521,891
o28hs1        28.1%  35, 115, 130, 60      -3.735, -1,140.2, 851         1,241    -0.668, 9       527,525
o28hs2        28.1%  35, 115, 130, 60      -2.826, -830.7, 636           796      -0.096, 2       521,485
o29s1         29%    45, 105, 130, 60      -6.363, -871.3, 581           2,380    -1.668, 190     511,639
o29s2         29%    45, 105, 130, 60      -3.715, -1,107.8, 799         2,196    -0.247, 11      523,143
o29hs1        29%    35, 115, 130, 60      -3.742, -701.5, 654           1,613    +0.153, 0       529,678
o29hs2        29%    35, 115, 130, 60      -3.814, -669.6, 631           819      -0.520, 27      517,047
o29hs3        29%    35, 115, 130, 60      -3.700, -1,098.8, 663         1,673    -2.784, 36      516,335
============= ====== ===================== ============================= ======== =============== =======

The 29% outline is 2,076.9 by 1,558.6 um (3,237,048 um2, 1.2% less die).
Where the edges over capacity stand (``runs/trials/overflow_by_band.py``,
edges by the band or tier column that holds the gcell)::

    build/layout: 801 gcell edges over capacity
      channel_a              Horizontal    365
      column middle 0.00     Vertical      232
      macros                 Horizontal     70
      macros                 Vertical       64
    build/runs/o29s1: 2380 gcell edges over capacity
      channel_a              Horizontal    907
      macros                 Vertical      599
      macros                 Horizontal    491
      column middle 0.00     Vertical      244
    build/runs/o29hs3: 1673 gcell edges over capacity
      channel_a              Horizontal    781
      macros                 Horizontal    391
      column middle 0.00     Vertical      244
      macros                 Vertical      189

At 29% channel A overflows along its length, most where the east gaps
open into it (x 1,200 to 1,500 um, beside bank1 and bank3), and the gcells
at the macros' faces beside it take two to ten times the release's
count. The middle tier's west margin column is over in every run, 28.1%
included, and the release's detailed route closes it.

Tier crossings counted by column on o29s1's global routes (``make
traffic-route``): the gaps carry 22% to 62% of their tracks (north 33%
and 22%, middle 62% and 49%), and only the middle tier's west margin is
over (120%, against 102% in the release). The tier crossings do not bind
at 29%, so the bank port units patch, which takes port 0 traffic off the
gap columns, was not tried on this step.

No placement at 29% met both conditions for a detailed route, overflow
within the release's and timing nearly met: o29hs2, the only one under
r14's 1,042 edges, missed by 0.520 ns at the global route and by 1.896 ns
at the tree. 30% and above were not tried. Raising channel A at 28.1%
(o28hs1, o28hs2) gave 1,241 and 796 edges against the release's 801 and
1,212 on the same seeds, no gain beyond the spread of the placer, and was
not kept.

The outline therefore stays at 28.1%, and this fifth attempt ends at 29%,
limited by channel A's horizontal tracks and the macro faces beside it.

Not done
--------

- A third seed for the steps at 28.1% and the cuts: each cut ran on seed
  1 only, and o28s2 shows that the seed alone moves the area by about
  5,000 um2 and the overflow by about 400 edges. Neither seed 2 run
  routes, so the release depends on seed 1's placement.
- Mapping only the logic off the critical paths for area in synthesis.
- The bank port units patch at 29%, for the reason above.

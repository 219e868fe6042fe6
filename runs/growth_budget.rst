growth_budget: standard-cell area by part, and what the 46% outline allows
===========================================================================

The outline is sized on the netlist's standard-cell area after the scan
swap (333,256 um2), but every stage of the layout adds cells to it. This
record takes release 1.0's layout apart by stage and part, to show which
parts can shrink before the outline of the revision is fixed, and the
utilization that the band densities allow for the grown netlist.

The layout is c3_final rebuilt at commit 1429b73, with its stages copied
into ``build/c3_rebuilt``. ``make growth`` reads each stage's database
there and sorts every cell into a part by the names that the flow gives
its cells (``spareN_*``, ``clock_trunk``, ``clock_root``, ``clock_hub``,
``clock_branch``, ``clock_leaf``, ``*_copyN`` for clock gate copies,
``*_delayN``, ``holdN``, ``port_buffer_*``, ``scan_en_buffer*``, the repair
buffers ``load_slew``, ``max_cap``, ``rebuffer`` and ``remap``, the antenna
cells ``antbuf``, ``antload`` and ``ANTENNA_``), and by master for taps,
fill, decap and diodes::

    make growth LAYOUT=build/c3_rebuilt

Every synthesized cell is measured against its area in the scan-swapped
netlist, so that resizing and removal by repair are parts of their own and
the synthesized logic and scan swap rows stay those of the netlist. Tie
cells that placement splits off for each load are counted with the ties.
Taps, fill and decap are listed under the total and are not in it.

Area by part
------------

=================================== =========== ============== ========= ========= ============== =============== =========
Part (um2)                          2_scan_swap 6_detail_place  7_spares     8_cts 9_global_route 10_detail_route    11_eco
=================================== =========== ============== ========= ========= ============== =============== =========
Synthesized logic                       292,667        292,667   292,667   292,667        292,667         292,667   292,667
Tie cells                                     8            158       158       158            158             158       158
Scan swap                                40,581         40,581    40,581    40,581         40,581          40,581    40,581
Scan enable and output buffers                           4,195     4,195     6,018          6,005           6,005     6,005
Repair buffers, slew and load                           22,473    22,473    27,897         33,512          33,512    33,512
Repair buffers, timing                                  43,475    43,475    43,043         55,708          55,708    55,708
Repair, remapped gates                                  16,157    16,157    17,080         22,472          22,472    22,472
Repair, resizing                                        11,995    11,995    10,668         14,528          14,528    14,528
Repair, cells removed                                  -14,156   -14,156   -15,420        -18,236         -18,236   -18,236
Spare groups                                                      14,594    14,730         14,778          14,778    14,778
Clock trunk                                                                     60             60              60        60
Clock roots and hubs                                                         2,064          2,064           2,064     2,064
Clock branches                                                               4,099          4,099           4,099     4,099
Clock leaf buffers                                                           5,236          5,236           5,236     5,236
Clock gate copies                                                           17,950         17,950          17,950    17,950
Clock gate sizing                                                              477            477             477       477
Clock delay cells                                                            2,863          2,863           2,863     2,863
Port buffers                                                                   480            480             480       480
Hold buffers                                                                   995          2,900           2,900     2,900
Antenna diodes                                                                                 90             210       210
Antenna buffers                                                                               332             410       410
Standard cells                          333,256        417,545   432,139   471,646        498,723         498,922   498,922
Growth over the netlist                   1.139          1.427     1.477     1.612          1.704           1.705     1.705
Growth over the swapped netlist           1.000          1.253     1.297     1.415          1.497           1.497     1.497
Slew and load buffers on macro nets                      4,463     4,463     4,379          5,753           5,753     5,753
Timing buffers on macro nets                             9,623     9,589     9,956         10,769          10,769    10,769
Taps                                     18,090         18,090    18,090    18,090         18,090          18,090    18,090
Fill                                                                                                      564,543   564,543
=================================== =========== ============== ========= ========= ============== =============== =========

The synthesized netlist is 292,674 um2, the figure that synthesis gives
for ``synth.v`` (2,381,330 um2) less the eight SRAMs, and 333,256 um2
after the scan swap, the figure that the floorplan sizes the outline on.
The growth factor rows divide the standard cells by these two. The routed
design holds 498,922 um2, the cell area that sign-off gave for c3_final,
1.497 times the swapped netlist. The review case G3 quotes 1.42 and 1.45
for the two passes, which leave the spares out: the spare check's base
(the cells less the spares and diodes) is 483,934 um2 here, 1.452 times.
The detailed route adds only antenna cells (120 um2 of diodes and 78 of
buffers), and the ECO stage's swaps keep each cell's footprint.

Repair is the largest part. Placement adds 79,944 um2 of it (slew and load
buffers 22,473, timing buffers 43,475, remapped gates 16,157, resizing
11,995, less 14,156 of synthesized cells taken out), the clock tree stage
3,324 and the route stage 24,716, so 107,984 um2 in all at global route,
32% of the swapped netlist. Of the repair buffers at global route, 16,522
um2 (5,753 for slew and load, 10,769 for timing) lie on nets that reach a
macro pin. The clock tree holds 32,749 um2, of which 17,950 are the 797
gate copies. Spares are 14,778 um2 (131 groups), 3.05% of the spare
check's base.

What can shrink
---------------

=============================== ========== ========== =============================
Part                            Routed     Saving     Reason
                                (um2)      (um2)
=============================== ========== ========== =============================
Clock gate copies, 8 sinks      17,950     7,274      924 gates and copies serve
                                                      4,650 gated sinks, 5.0 a
                                                      gate, because the clusters
                                                      are halved (456 have 6
                                                      sinks); one cell for every
                                                      8 sinks of a gate needs at
                                                      least 601
Clock gate copies, 16 sinks     17,950     13,107     at least 342 cells; the slew
                                                      at 16 sinks is not measured
Gate copies as sdlclkp_2        as above   855        2.50 um2 less a cell at 342
                                                      cells; slew not measured
Spares at 3.0%                  14,778     about 250  3.0% of the check's base in
                                                      place of 3.05%; the share
                                                      follows the total, so
                                                      groups cannot go lower
Repair on macro nets            16,522     not        bank port units keep the
                                           measured   port 0 data at the faces,
                                                      but add their own registers
                                                      and muxes
Repair elsewhere                91,462     none       see below
Hold buffers                    2,900      none       held by the 0.1 ns margin
Clock delay cells               2,863      not        follow the skew left after
                                           measured   the tree; the tree is to be
                                                      fitted again (review G5)
=============================== ========== ========== =============================

Shorter wires do not shrink repair in the runs so far. With the same flow,
RTL and arrangement (the first pass's grid), the placed design's area
(repair included, taps out) was 403,797 um2 at 20% (r7_u20) and 437,077
um2 at 46% (r8_u46), 33,280 um2 more in the smaller outline, because the
denser bands and the detours round the tiers lengthen the nets that repair
buffers. Repair is therefore budgeted as it stands at 28%, and the 46%
figure is a risk on top.

With the copies cut to 16 sinks at the smaller gate and the spares at
3.0%, the parts shown save about 14,200 um2, which brings the routed design
from 498,922 to about 484,700 um2 (1.454 times the swapped netlist). With 8
sinks the saving is about 9,000 um2 (1.470).

Utilization that the densities allow
-------------------------------------

The review's densities are 65% in the four bands, 70% in the slot and 25%
in the gaps and side margins. For a utilization u the core area is 333,256
/ u + 2,088,656 um2 (the SRAMs) at an aspect of 0.75, the three tiers are
416.54 um tall, the bands take the rest of the height over the whole width,
the slot is the width less two 2 KB SRAMs (683.1 um) and the 14 um side
margins of the 46% runs, and the gaps are the free width beside the full
tiers (the width less two 2 KB SRAMs and a 1 KB SRAM of 479.78 um), the
south tier's side margins and the 19.0 um above ``ucode_lo``. At 46% this
gives a core of 1,937 by 1,453 um with 392,978 um2 of bands, 225,976 of
slot and 96,381 of gaps, which hold 437,714 um2, 1.313 times the swapped
netlist. The review's 444,560 um2 (1.33) is 1.6% more. On the outline
rounded to the routing grid (1,939 by 1,455 um) this model holds 442,268
um2.

================================== ======== ====================
Netlist grown by                   Factor   Utilization allowed
================================== ======== ====================
What the 46% core holds            1.313    46.0%
The review's passes                1.42     42.2%
The routed design, parts shrunk    1.454    41.1%
The routed design, 8-sink copies   1.470    40.6%
The routed design as built         1.497    39.8%
As built, with r8_u46's extra      1.597    37.1%
placement repair
================================== ======== ====================

The parts that can shrink move the allowed utilization by about 1.3
points, to about 41%. The 46% outline needs the growth held to 1.31, about
61,000 um2 less than the routed design, which the parts above cannot give:
all the repair on macro nets is 16,522 um2. Unless the bank port units cut
the repair of the tier-crossing nets by far more than that, the outline of
the revision should be sized for about 40% to 41%.

Not checked
-----------

No layout was built at 46% for this record, and the savings of the gate
copies, the smaller gate and the bank port units are estimates from the
28% design's counts, not runs. The densities are the review's limits, not
densities measured at 46%. The growth is of one seed.

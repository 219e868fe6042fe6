area_attempt: the bank port units at 46% and the utilization that routes
=========================================================================

Release 1.0 routes the microcode-column arrangement at 28.1% (3.276 mm2).
These runs take the netlist with the bank port units (``runs/area_rtl.rst``;
29,041 cells, 339,147 um2 after the scan swap against 333,256 before) through
the same arrangement at the specification's 46%, and then down a ladder of
utilizations to find the highest one that routes. The RTL change is kept as
the patch ``runs/trials/bank_port_units.patch``, since it did not become the
base. Each run's settings are in ``runs/trials`` and rebuild in a copy of the
repository with the patch applied::

    git apply runs/trials/bank_port_units.patch
    make LAYOUT=build/runs/NAME LAYOUT_TRIAL=runs/trials/NAME.tcl \
        layout-reports traffic global-route traffic-route
    make LAYOUT=build/runs/NAME LAYOUT_TRIAL=runs/trials/NAME.tcl \
        PLACED_TIMING_DIR=build/runs/NAME/timing_placed placed-timing

Every trial runs on 4 threads (``set_thread_count 4``, ``route(threads)
4``). Names starting with ``f2pv`` turn ``ucode_hi`` to N, so that its port
0 face meets channel A (review case G1), and ``f2p`` keep the release's FS.

Cells beside each face
----------------------

``make face-cells`` sorts the floorplan's netlist by band. A register
belongs to a band when its output reaches only the input pins of that
band's macro faces or the ports on its edge, or when its data comes only
from that band's macro output pins and from registers. A logic cell belongs
to a band when everything it drives belongs there. The rest is central
logic, listed as the slot. Side faces count as the columns. On the 46%
floorplan, as after the scan swap:

============== ====== ============ =================
Band           Cells  Area (um2)   Grown 1.497 times
============== ====== ============ =================
North margin   361    5,868        8,784
Channel A      113    2,882        4,314
Channel B      574    9,465        14,169
South margin   539    7,988        11,958
Side faces     551    7,966        11,925
Central logic  26,895 304,977       456,550
============== ====== ============ =================

The port units, the lane operand registers (``word_a``), the parser's input
registers and the vertex registers are all that must sit at a face, 10% of
the area. The central logic grown by the budget (456,550 um2) is larger than
the slot holds at 70% at any utilization tried, so whatever the band shares,
much of it lands in the channels and the north margin, and every net between
there and the slot crosses a tier.

The bands were sized by this table. The margins hold their faces' cells at
40%, the floorplan check's margin limit, on the rows left by the edge rows
and the halo, with 24 um at least: at 19 um the floorplan cut every row
above the north tier. The south margin takes 46 um below 46%, the met3
tracks that the vertex pins need. The channels hold their faces' cells at
65% and share the rest of the free height equally.

At 46%
------

The outline is 1,938.9 by 1,455.2 um (46.3%) with 14 um side margins and
bands of 24.0, 74.8, 82.8 and 24.0 um. The crossing counts are those of ``make
traffic`` (placed) and ``make traffic-route`` (GR), against the 255 tracks
of each full tier:

========= ===================== ================ ================
Run       Tier                  Placed           GR (guides)
========= ===================== ================ ================
f2p_u46   north                 521 (204%)       595 (345 + 345)
f2p_u46   middle                580 (227%)       683 (320 + 489)
f2p_u46   south (1,734 tracks)  265 (15%)        279 (771)
f2pv_u46  north                 391 (153%)       not run
f2pv_u46  middle                511 (200%)       not run
========= ===================== ================ ================

The guides are those across each tier's middle in the free columns plus
those over the macros. Of the 563 nets through the north tier at GR, 280
reach the state store and 152 the output unit, both central logic that the
placer put in channel A and the north margin. The write bus and constant
lane 0 alone are about 90.

The route stage ended with the router's own count at 96,184 gcell edges over
capacity (126,913 tracks), and the flow's count cut off at 19,998. Of the
edges that the flow counts, 16,044 lie in the gaps and over the macros, and
the rest in the channels. The congestion picture (``4_global_place.png``) is
red in every gap and along both channels. Setup at GR was -3.851 ns at ss
(627 endpoints), against +0.857 ns placed.

Turning ``ucode_hi`` (f2pv_u46) moved 130 nets off the north tier and 69 off
the middle, but both stay at 1.5 to 2 times their tracks, so it was taken no
further than placement. The turn was kept for the ladder.

============== ======= ======= ======= ======= ======= =======
Density        N marg. Chan. A Slot    Chan. B S marg. Gaps
============== ======= ======= ======= ======= ======= =======
f2p_u46        53.9%   71.2%   71.2%   66.4%   55.4%   22.1%
f2pv_u46       51.3%   70.9%   71.6%   67.2%   55.4%   20.6%
============== ======= ======= ======= ======= ======= =======

Every band is over its limit at 46%, the margins far over, and no band
shares can mend that: the core holds 1.32 times the netlist at the review's
densities and the placed design already holds 1.30 (442,514 um2).

Ladder
------

The density budget alone allows about 40%. The tier counts at 46% set the
first step lower: with the crossings falling toward the release's 370 to 440
as the bands empty, the middle tier reaches about 80% of its tracks near 32%
(591 tracks there).

=========== ===== ============ ================= ================= ========== =========================
Run         Util. Outline (um) North tier        Middle tier       GR edges   Detailed route
                               placed / GR       placed / GR       (tracks)
=========== ===== ============ ================= ================= ========== =========================
f2pv_u32    0.320 2,049x1,537  249 / 263 (44%)   459 / 471 (80%)   5,588      not run
                                                                   (10,355)
f2p_u32     0.320 2,049x1,537  472 / 483 (82%)   799 / 813 (137%)  15,165     not run
                                                                   (28,367)
f2pv_u30    0.301 2,070x1,553  286 / 301 (46%)   398 / 405 (62%)   2,010      not run
                                                                   (3,941)
f2pv_u29    0.290 2,084x1,564  475 / 482 (69%)   779 / 784 (113%)  13,018     not run
                                                                   (24,471)
=========== ===== ============ ================= ================= ========== =========================

f2pv_u32 kept the release's 30 um side margins. Its overflow lay in the gaps
round the microcode column (2,707 edges in the middle third), in channel A
under ``ucode_hi``'s port 0 face and at the mouth of the middle tier's west
gap, which 237 nets crossed on 209 tracks (113%), while the side margins of
the full tiers carried 18% to 49% of theirs. f2p_u32 turned ``ucode_hi``
back to FS to clear channel A, but the placer then filled the north and
south margins (32% and 50%), and both tiers ran over. f2pv_u30 gave the side
margins' width of the full tiers to their gaps (14 um margins, 98 um gaps).
Its tiers are at 46% and 62% of their tracks, near the release's 50% and
60%, and the overflow is spread over the mouths of the gaps and over the
macros (1,038 edges, 550 of them in the middle third), channel A (531) and
channel B (403). The worst edges are horizontal ones in channel A at x 1,400
um beside the east gap, 6 to 7 tracks over on nets of the state store's mask
registers, more than the met1 adjustment gives back, so they are over the
full track count.

f2pv_u29 is f2pv_u30 at 29%, with bands of 24.1, 118.5, 125.6 and 46.2 um,
to bring the channels' overflow under the release's 1,310 edges. Its
placement came out like f2p_u32's instead: 897 endpoints failed before
repair (130 at f2pv_u30), repair left -1.135 ns and added 38,000 um2 more
than at 30%, the north and south margins filled to 32% and 48%, and the
middle tier ran over (784 nets on 696 tracks). So the margins fill and the
tiers overflow whenever the timing-driven placement starts far from closure,
with either orientation of ``ucode_hi``, and f2p_u32 does not show that the
FS orientation is the cause.

============== ======= ======= ======= ======= ======= ======= ============================
Run            N marg. Chan. A Slot    Chan. B S marg. Gaps    Placed setup func / capture /
                                                               shift (ns), GR setup
============== ======= ======= ======= ======= ======= ======= ============================
f2p_u46        53.9%   71.2%   71.2%   66.4%   55.4%   22.1%   +0.857 / +0.605 / +0.605,
                                                               GR -3.851
f2pv_u46       51.3%   70.9%   71.6%   67.2%   55.4%   20.6%   +0.611 / +1.953 / +1.953
f2pv_u32       9.6%    37.8%   66.1%   56.7%   29.5%   15.4%   +0.703 / +1.695 / +1.695,
                                                               GR -0.995
f2p_u32        32.1%   39.3%   67.6%   51.1%   50.1%   17.8%   +0.134 / +2.564 / +2.564,
                                                               GR -1.473
f2pv_u30       13.0%   36.0%   64.0%   48.7%   32.8%   14.8%   +0.658 / +4.348 / +4.348,
                                                               GR -0.296
f2pv_u29       32.4%   33.9%   65.3%   48.4%   47.5%   14.7%   -1.135 / +0.371 / +0.371,
                                                               GR -3.135
============== ======= ======= ======= ======= ======= ======= ============================

Placed setup is that of ``make placed-timing`` (ss, ideal clocks, estimated
wires) and GR setup that of the route stage at ss with the built tree. Hold
was met in every mode placed.

Outcome
-------

No point of this attempt reached the detailed route, so none closes it, and
the best figure that closes stays the release's 28.1%. The nearest is
f2pv_u30 at 30.1% (2,070 by 1,553 um, 3.215 mm2), whose global route left
2,010 edges over capacity, against 1,310 for c3_final, which closed, and
1,481 for f2w_u29, which did not.

The limit is no longer the tier crossings. The port units took the port 0
traffic off the tiers (at 30% the north and middle tiers are at 46% and 62%
of their tracks), but the central logic is about 90% of the netlist, and at
the grown size it does not fit in the slot and channel B. The nets of what
the placer puts in channel A overflow the gaps round the microcode column at
32%, and at 30% the channels' horizontal tracks and the gaps' mouths. The
densities would allow about 40%, but routing does not come near that in this
arrangement. The placements also fall into two kinds at the same settings:
where timing-driven placement starts far from closure (f2p_u32, f2pv_u29)
the margins fill and the overflow is three to seven times larger.

Flow change
-----------

The spare stage looked for the core reset's bypass mux on the output net of
the synchronizer's last stage. At f2pv_u32 repair had put a buffer
(``load_slew59487``) there, and the stage stopped. It now follows buffers
from the last stage to the mux, which gives the same mux where there is no
buffer.

Not run
-------

One seed a point, so the two kinds of placement were not told apart by seed.
The detailed route did not run, since every ladder point's global route
overflowed beyond the release's 1,310 edges, and no point between 28.1% and
30% was run, the ladder's four points being used. The layouts were not
signed off, and no equivalence proof, scan check or floorplan check ran on
them. f2pv_u46 went no further than placement.
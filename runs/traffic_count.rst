traffic_count: tier crossings counted by the wiring in each free column
=========================================================================

The traffic table used to count a net as crossing a macro tier only when
its pins lay above and below the tier. A net that ends inside the tier,
such as a net from the slot to a side pin near the top of a bank, fills a
gap track for most of the tier's height and was not counted, and neither
was a long net that repair had cut into pieces at buffers inside a gap.
This record counts the crossings of release 1.0's layout again with a
count that follows the wiring, and checks it against the global router.

The layout is c3_final rebuilt at commit 1429b73 (28.1%, 2,090.7 by
1,566.7 um). Its stages were copied into ``build/c3_rebuilt`` and read
from there::

    make traffic traffic-route traffic-final LAYOUT=build/c3_rebuilt \
        -o build/c3_rebuilt/1_floorplan.odb -o build/c3_rebuilt/6_detail_place.odb \
        -o build/c3_rebuilt/9_global_route.odb -o build/c3_rebuilt/11_eco.odb

The ``-o`` options keep make from rebuilding the copied stages.

Count
-----

``make traffic`` now joins the nets on either side of every buffer and
inverter into one net, so that the pieces that repair made are judged
together. Each piece's pins (macro pins moved 2 um out of the face they lie
on) are joined by a rectilinear spanning tree. The vertical part of every
tree edge that lies inside a tier is given to the free column that needs
the shortest detour from the edge's x range, and of two equal ones to the
one nearest the end that lies nearer the tier's middle. A net is counted in a column when
its pieces there run through at least half the tier's height.

The tier totals do not depend on the shape of the tree, because any
connected wiring of a net whose pins span a height must cover that height
with vertical wire, and inside a tier such wire can lie only in a free
column or over a macro. The tree decides only which column carries it.
The guides of the global route place that wire where the router put it, so
``make traffic-route`` counts, on ``9_global_route.odb``, the nets with a
met2 or met4 guide across the gcell line nearest each tier's middle (a
guide that crosses the line spans two gcells, so a via's guide does not
count), and adds the router's own met2 and met4 capacity and usage in that
gcell row. ``make traffic-final`` counts, on the routed design, the nets
with a met2 or met4 wire across each tier's middle. The tracks are those of
the old table: met2 and met4 across the column, less the route stage's
layer adjustments and the strap pairs.

The table is a report and has no pass or fail limit, so it has no test
on a bad input. It fails where it cannot count: a database without a gcell
grid or guides for ``traffic-route``, or without routed wires for
``traffic-final``.

Results
-------

Nets through each free column on the placed design (``6_detail_place``),
the global route (``9_global_route``, GR) and the routed design
(``11_eco``), against the column's tracks:

====== =========== ====== ====== == ======= === ====== === ====== ======
Tier   Column (um) Tracks Old       Through     Middle     Guides Wires
                          placed GR placed  GR  placed GR  GR     routed
====== =========== ====== ====== == ======= === ====== === ====== ======
north  0-30        88               50      51  52     55  56     55
north  714-806     272              99      102 105    118 119    118
north  1286-1377   269              160     165 193    201 202    199
north  2060-2091   88               52      54  52     56  57     56
north  all         717    49     37 361     372 402    430 434    428
middle 0-30        88               73      73  74     75  75     74
middle 714-806     272              187     194 213    233 234    231
middle 1286-1377   269              116     122 126    140 139    138
middle 2060-2091   88               52      54  52     56  56     55
middle all         717    70     63 428     443 465    504 504    498
south  all         2196   61     39 279     283 725    831 831    829
====== =========== ====== ====== == ======= === ====== === ====== ======

No guide crosses the middle line over a macro in any tier. The estimate
across the middle line falls within 2 nets of the router's guides in every
column of the global-routed design, and the routed wires within 6 of the
guides in every tier, so the spanning tree puts the wiring in the columns
where the router puts it, and the placed design's count can stand for the
router's before routing. The 3 to 5 routed wires a tier that the table
puts over a macro run on the met2 track at a macro's edge, less than 0.3
um inside its outline, and belong to the column beside it. The router's
own usage in the middle row also counts the straps and the gcells that a
macro edge cuts:
in the west gap of the north tier it reports 367 tracks of capacity and
214 used, that is 272 free of blockage with 119 in use, the table's track
count.

The north tier is crossed by 361 nets at placement and 372 at global route,
about 50% of its 717 tracks, where the old count gave 49 and 37 and the
specification gives 78. The middle tier is crossed by 428 and 443, about
60%, where the old count gave 70 and 63 and the specification 47. The
specification's figures came from an earlier placement of the same
arrangement (commit cecf8ca). The old count also falls from
placement to global route, because the clock tree stage and the route
stage add buffers that cut more nets inside the gaps. The fullest
columns are both of the middle tier's west side: the margin with 73 of 88
tracks (83%) and the west gap with 194 of 272 (71%, 234 guides or 86% at
the middle line).

Of the 336 distinct nets through the north tier at placement, 189 reach
the state store (``u_state``, the banks' port 0 logic), 36 the APB unit and
33 the sequencer (``ucode_hi`` port 0), and 14 to 19 reach each macro's pins
directly, mostly read addresses and controls, as the reach table of
``make traffic`` lists. A net can run through two columns, so the column
counts add to more than the distinct nets.

One net of review case G2, bank0's ``addr1[5]``, shows the difference. At
placement it is ``net62618``, from the repair buffer ``load_slew62618`` in
channel A (y 1,044.7 um) to the pin at y 1,430.5 um on bank0's east side.
Both ends lie below the tier's top, so the old count missed it, while it
fills a track of the west gap for 342 of the tier's 416.5 um.

What this means at 46%
----------------------

At 46% a full tier keeps 91 um of free width and 255 tracks, against 245
um and 717 tracks here. The 361 and 428 nets that run through the north
and middle tiers of the release would fill those tracks 1.4 and 1.7 times
over. Review G1 expects about 198 north crossings of the changed netlist,
counted from the signals that must cross. On the release the count by the
wiring is six to seven times the old rule's, so the changed netlist should be
counted again this way, on a placed design, before the outline is fixed.

Not checked
-----------

The count was run on one seed of one layout. The 46% layouts and the
changed netlist of the revision were not counted. A rule other than half
the tier's height was not tried; the middle-line column gives the count
for any single height.

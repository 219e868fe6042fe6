s31_u20_mouth30: the smallest outline that comes near routing
=============================================================

After 46% failed (``r1_46.rst``), the outline was swept down in
utilization, keeping the 4:3 rectangle and the three macro rows, to find
the smallest one that routes globally without overflow. Each step also
tried the settings that the congestion maps pointed to: the width of the
side margins, the band shares, the density target, routability swelling,
fences and partial blockages at the channel mouths.

None of the outlines from 46% down to 15% routed without any overflow. The
placements are sensitive to small changes, so the same settings gave very
different results at one outline, and only the best run of each outline is
listed here. At 20% the overflow falls to between 125 and about 1,900
gcell edges, against tens of thousands at 35% and above.

=========== ==================== ======================== ===================
Utilization Outline (um)         Best run                 Overflow
=========== ==================== ======================== ===================
0.466       1,932.0 x 1,449.8    every run                >= 19,500 / 69,000
0.346       2,014.8 x 1,512.3    e12_noadjgp_adj10_u35    4,134 / 12,462
0.300       2,063.1 x 1,547.7    s21_u30                  1,875 / 4,201
0.251       2,132.1 x 1,599.4    s22_u25                  2,693 / 7,920
0.221       2,187.3 x 1,640.2    s34_u22                  703 / 1,221
0.201       2,235.6 x 1,675.5    r9_final (s31 settings)  125 / 164
0.150       2,394.3 x 1,795.2    s12_u15 (density 0.45)   1,116 / 2,126
=========== ==================== ======================== ===================

Partial blockages at the channel mouths, where a gap or a side margin opens
into a channel and the macro corners with most pins lie, made the 35%
outline worse (s7 against s4, s16 against s15), because they push cells
away from the pins they serve. At 20%, where there is room for that, they
cut the overflow to a fifth (s26 and s31 against s25). Side margins of 10
and 16 um overflowed along their whole length, and 30 um cleared them.
Turning routability swelling off (s29, s30), a lower density target (e7,
e8), and fencing the state tables and the sequencer in the middle slot (e5,
e6) all made it worse. Three seeds of the s31 settings gave 184, 282 and
586 overflowing edges.

The remaining overflow of r9_final lies in channel B at the corner of bank3
and obuf, where bank3's read address and obuf's port 0 address pins meet
the output unit's traffic, and at the corner of bank0 and ucode_hi, where
the version lookup sits::

    channel A                                  38               41
    middle slot                                11               10
    channel B                                  74              105

The floorplan is set to 20% (``floorplan(utilization)``), with 30 um side
margins and mouths at 30% density. This is an open item: the outline is
2,235.6 by 1,675.5 um (3.75 mm2) against 1,932.0 by 1,449.8 um (2.80 mm2)
at the specification's 46%, and even so about a hundred gcell edges remain
over capacity. The floorplan check fails its utilization item for this
reason. The cause is the traffic between the macro rows through gaps that
the 46% outline leaves at 33 um, together with the dense version lookup
logic, whose 448 mask bits feed three 64-way lookups. Detailed routing,
which might absorb or not absorb the rest, was not run.

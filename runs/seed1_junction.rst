s1trace: seed 1's markers at the junction of channel A and the east column
===========================================================================

On placement seed 1, release 2.0's netlist leaves 2,293 markers after the
detailed route, and the ECO stage's incremental global route later stops
on congestion (run r28s1 in the record "r28: r24's layout again, with the
last fixes on the routed design"). The record "Routing the 100 MHz grade"
places them where channel A meets the column between the microcode macros
and the east banks. This trace finds that the nets there belong to the
version table in the state unit (``u_state.mask`` and the logic that
writes it, selects the merge's next row from it and looks rows up in it).
They do not belong to the lanes or the adder tree. Seed 1 packs more of
the merge's row select into the mouth of the east gap than seed 2 does,
and half as many again of the table's nets cross the microcode macros'
east ends. No flow setting was changed.

The run
-------

A worktree of commit 134ac0e (release 2.0) with an empty build folder ran
``make global-route`` and then the detailed route target, both with
``LAYOUT_TRIAL=runs/trials/r24s1.tcl``. Both reproduce r24s1 and r28s1::

    global route: 1414 cells under 912 crowded gcells padded by 1 sites
    global route: 3015 gcell edges over capacity by 6677 tracks, 164 more just full
    global route: slow setup WNS  -0.070 ns, TNS    -0.183 ns,     5 failing endpoints
    detail route: 2293 violations left, which the ECO stage routes again
    detail route: slow setup WNS  -0.518 ns, TNS    -5.696 ns,    30 failing endpoints

The ECO stage was not run. Everything below was read from this run's
``9_global_route.odb``, ``10_detail_route.odb``, the global route's
congestion report and the router's DRC report. The same reads were made on
release 2.0's run r29 (seed 2) and on the new design's layouts t4s1 and
t4s2 (changed RTL, release 2.0's pins held, seeds 1 and 2). Those three
folders were only read.

Where the markers are
---------------------

Of the 2,293 markers, 1,877 lie in x 1,200 to 1,420 um, y 940 to 1,160 um
(the junction), 381 in the west margin beside bank2 (x under 60 um, y 500
to 1,050 um) and 35 elsewhere. At the junction 1,386 are shorts and 480
spacing faults, on met2 (872), met3 (547), met1 (239) and met4 (208). They
pile up at the macro corners round the east gap's mouth. In 20 um squares
there are 397 at ``ucode_lo``'s northeast corner (x 1,280 to 1,300 um, y
980 to 1,020 um), 119 at ``ucode_hi``'s southeast corner (y 1,100 to
1,120 um) and 168 at bank3's northwest corner (x 1,360 to 1,380 um, y
1,000 to 1,040 um). In all, 1,134 of the junction's markers lie in x 1,240
to 1,300 um, beside the microcode macros' east ends.

The global route's two worst gcell edges are those two microcode corners::

    violation type: Horizontal congestion
        comment: capacity:15 usage:31 congestion:16
        bbox = (1276.5000, 993.6000) - (1283.4000, 1000.5000) on Layer -
    violation type: Horizontal congestion
        comment: capacity:13 usage:28 congestion:15
        bbox = (1276.5000, 1117.8000) - (1283.4000, 1124.7000) on Layer -

Between them, every horizontal gcell edge from x 1,242 to 1,290 um across
channel A (about 20 to a column) is over, most by 5 to 7 tracks. The
markers' nets are the nets of these edges. The first corner edge carries 31 nets, and 30 of them
have pins in the middle tier's east gap and 21 in the strip above
``ucode_lo``. The second carries 28, and 27 of them have pins in the north
tier's east gap. The nets with the most markers are pairs of repair
inverters that run from the middle tier's gap to channel A round
``ucode_lo``'s corner. ``net124216`` (40 markers) runs from (1,200, 1,010)
to (1,293, 676) toward ``ucode_lo``'s fetch address pins ``addr1[1:3]`` on
the macro's east side. ``net125782`` (40) joins mask write logic at
(1,296, 747) and (1,235, 1,002), and ``net140852`` (31) joins merge row
logic at (1,294, 926) and (1,160, 1,005).

The windows are the junction above, the microcode corners (x 1,240 to
1,300 um, y 985 to 1,130 um), channel A under bank1 (x 1,420 to 1,700 um),
the middle tier's east gap (x 1,285 to 1,378 um, y 594 to 940 um) and the
west margin beside bank2. Each entry gives the edges over capacity and the
tracks by which they are over.

====================== ============= ============= ============= ==========
Window                 Seed 1        Seed 2 (r29)  t4s2          t4s1
====================== ============= ============= ============= ==========
Whole die              3,015 / 6,677 1,844 / 4,174 2,071 / 4,356 638 / 965
Junction               886 / 2,624   438 / 1,041   363 / 941     86 / 127
Microcode corners      178 / 896     83 / 177      22 / 48       6 / 11
Channel A under bank1  444 / 956     694 / 1,682   158 / 278     1 / 1
Middle tier's east gap 222 / 331     0 / 0         560 / 1,243   27 / 30
West margin            666 / 1,680   414 / 1,085   505 / 1,323   0 / 0
Route markers          2,293         0             0             0
====================== ============= ============= ============= ==========

The west margin's nets are the parser's writes into the command word and
lanes 0 and 2's read data from bank0 and bank2. That margin overflows on
seed 2 as well, which routes, and it was not traced further.

The nets through the hot gcells
-------------------------------

Each net through a junction edge over by four tracks or more (270 edges on
seed 1), and each net of a junction marker, was followed through unnamed
cells, up to 16 cells each way, to the nearest named register or macro pin
at each end. The nets were then sorted by what they join.

The first column counts the nets of seed 1's 270 hot edges, the second
the nets of its 1,877 junction markers, and the last two the nets of the
hot edges in the same window on seed 2 (73 edges) and t4s2 (98 edges).

========================= ====== ======= ====== ====== =============================================
Nets joining              Seed 1 Seed 1  Seed 2 t4s2   What the ends are
                          edges  markers edges  edges
========================= ====== ======= ====== ====== =============================================
Merge row select          503    459     200    72     mask bits, ``merge_row`` and ``merge_slot`` to
                                                       ``merge_stage_row``
Mask write and hold       333    237     103    108    command address, last slot and the mask bits
                                                       to the mask registers
Other mask readers        54     25      56     94     mask bits to other state
Lookups and addresses     153    89      83     71     contexts' lookups to the banks' read addresses,
                                                       contexts to the microcode fetch addresses
Lanes                     48     52      46     60     bank1 and bank3 read data, operand registers,
                                                       multipliers
Other state               35     31      21     40     port 0 command and constant reads
Clock, reset and spares   30     18      12     10     clock, reset, scan enable, spare cells
Other                     1      8       0      12
All                       1,157  919     521    467
========================= ====== ======= ====== ====== =============================================

About 77% of the seed 1 nets belong to the version table (890 of 1,157, and
721 of the 919 marker nets), and 1,096 of the 1,157 have a pin inside the
junction itself. The hot gcells are therefore crowded by logic that stands
in them, and not by nets that pass through. No net of the adder tree
passes there on seed 1, seed 2 or t4s2, where the tree stands in the slot,
and lanes 1 and 3 have about 50 nets on each.

What puts the version table there
---------------------------------

The version table has no macro pin of its own. Its cells (the 512 mask
registers and the fan-in cones of ``merge_stage_row``, ``merge_row``, the
mask registers and the four banks' read addresses, about 6,200 cells) reach
the rest of the design through about 2,300 outside pins. Most of these lie
to the west: the sequencer and its contexts under ``ucode_hi``, the vertex
counts and the parser in channel A's west part. The other 36 are the
banks' ``addr1`` pins, 18 on each side. Nothing pulls the table east.

As far as these figures show, it stands east because channel A between
the microcode macros is full. That box (x 806 to 1,286 um, y 997 to
1,121 um) holds 36,300 um2 of cells on seed 1 and 37,300 on seed 2, about
62% of its area. The sequencer and its contexts, which fetch from both
microcode macros' port 1 faces (``dout1`` at x 947 to 1,141 um), take
13,300 and 14,400 um2 of it. The version table's share is 16,500 and 16,200 um2, and the rest of it spills
out through the mouth of the east gap into the gap and into channel A
under bank1. That gap lies between the macros' read address pins
(``ucode_hi`` and ``ucode_lo`` ``addr1`` at x 1,203 to 1,285 um, bank1 and
bank3 ``addr1`` at x 1,378 to 1,468 um).

Share of the version table's cell area (mask registers counted at 25 um2):

=========================== ======== ======== ======== ========
Region                      Seed 1   Seed 2   t4s2     t4s1
=========================== ======== ======== ======== ========
West of the microcode       7%       8%       5%       36%
Channel A under microcode   30%      29%      31%      52%
Junction                    20%      19%      18%      7%
East gap, north tier        8%       11%      11%      1%
East gap, middle tier       9%       5%       11%      1%
Channel A under bank1       20%      24%      18%      0%
Channel B                   5%       1%       6%       4%
=========================== ======== ======== ======== ========

The shares are close on all three, so where the logic is cut decides the
overflow. On seed 1 the merge's row select sits further into the mouth:
36% of its cell area lies in the junction (25% on seed 2, 23% on t4s2),
and 1,280 of its 2,033 cells lie in x 1,200 to 1,400 um (973 on seed 2,
1,083 on t4s2). Only 127 lie in x 1,400 to 1,500 um, against 396 on seed
2. The table's nets then cross the microcode macros' east ends in larger
numbers. Counted on the
global route's met1 and met3 guides across x = 1,250 um, in y 990 to
1,125 um:

========================= ======== ======== ========
Nets across x = 1,250 um  Seed 1   Seed 2   t4s2
========================= ======== ======== ========
Version table             526      343      318
Contexts and addresses    41       79       52
Others                    26       20       23
All                       593      442      393
========================= ======== ======== ========

Those 180 extra version table nets turn between the east gap and the
strips beside ``ucode_lo`` and ``ucode_hi``, whose corner gcells have 13
and 15 tracks. The two worst edges and 60% of the junction's markers lie
there. On seed 2 the spill runs further east under bank1. Channel A
overflows more there (694 edges), but by at most 7 tracks an edge, and
the detailed route closes. Which way the spill runs is left to the
placer's seed.

The new design on seeds 1 and 2
-------------------------------

On t4s2 the version table stands as on release 2.0's two seeds, and the
adder tree (``u_array.u_pair_low`` and ``u_array.g_tree_one.*``) stands in
the slot. On t4s1 the competition for channel A under the microcode macros
goes the other way. The version table takes the middle and the west gap
(88% of it west of x 1,200 um). The sequencer keeps only 5,800 um2 under
the microcode macros, and context 0 moves into the junction (25% of its
area). Channel A under bank1 (x 1,420 to 2,060 um) then holds no version
table at all, against 13,400 um2 on seed 1. Lane 1 takes it instead
(8,600 um2, its operand registers at bank1's read data pins ``dout1``,
x 1,530 to 1,917 um), with lane 0 (2,000 um2) and the tree (6,000 um2).
``u_pair_low`` (lanes 0 and 1) is 90% in channel A under bank1, and
``u_pair_high``, ``u_total`` and lane 3's multiplier are 98% to 99% in
channel B under bank3.

So t4s1's tree placement comes from the same fact as seed 1's markers:
nothing anchors the version table, and it shares channel A with the
sequencer. The outcome is the opposite one. The version table leaves the
east, lanes 1 and 3 leave the slot for the east column, and the tree
follows the lanes. It is not the same congestion (t4s1 has 127
tracks over at the junction and no marker), and its cost is timing. Its
logs give -3.602 ns at the global route and -1.344 ns after the detailed
route, against -0.977 and -0.447 ns on t4s2.

Pictures
--------

``doc/images/s1trace_congestion.png`` shows seed 1's global route at 3 um
a pixel. The version table's cells are green, the adder tree's cones
yellow, and every gcell edge over by three tracks or more is a white
cross. ``doc/images/s1trace_junction.png`` shows the junction (x 1,150 to
1,560 um, y 880 to 1,240 um) at 1.1 um a pixel, with the version table in
green and the detailed route's markers as white crosses.
``doc/images/t4s1_placement.png`` shows t4s1 in the same way as the first
picture, with the version table west and the tree under bank1 and bank3.
They were drawn by OpenROAD's ``save_image`` in its GUI mode (offscreen)
on DEF files that the layout tool wrote from the ``.odb`` files, because
``flow/picture.tcl`` cannot highlight cells or show markers. The drawing
and tracing scripts are not in the repository. A RUDY picture of the same
DEF by ``flow/picture.tcl`` showed channel A red along its whole length and
did not single out the junction, so it is not kept.

Not checked
-----------

- The ECO stage on this run, and any fix. No setting was tried that holds
  the version table in place (the record "cong_tables: placing the version
  tables" lists earlier attempts at that).
- Why seed 1 packs the merge's row select into the mouth. The global
  placement was not followed iteration by iteration, and no other seed was
  run. t4s2 overflows the middle tier's east gap more than seed 1 does
  (560 edges) and still routes, so the gap's own overflow was not judged
  a cause.
- Why t4s1 places the version table west. The changed RTL was not compared
  with release 2.0's, and t4s1's failing paths were not traced.
- The west margin's 381 markers, beyond the net sorting above.
- Whether this run's databases are byte-identical to r24s1's. Only the
  figures above were compared.

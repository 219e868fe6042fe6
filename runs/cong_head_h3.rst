cong_head_h3: channel B made taller for its traffic
===================================================

The floorplan left global routing over capacity: 125 gcell edges in r9_final
under the layer adjustments of the band stage, and more after the spare
groups and the clock tree. This record finds which nets cross the
overflowing edges, and moves height from the north margin to channel B,
where most of them lie.

Method
------

Each placed or clock-tree database was routed globally under the band
stage's adjustments (0.45, 0.35, 0.1 and 0.1 on met1 to met4). The router
lists the nets through every overflowing gcell edge, and writes guides for
every net. Each net was traced through buffers and inverters to the
registers or macro pins at its ends, and put in one group: the state
store's port 0 (the command registers, ``din0``, ``dout0``, ``addr0`` and
the writes into the masks), the output stage to ``u_obuf``, the version
lookup and sequencer, the clock nets, the clock gates' enables, the scan
enable and chains, the spare groups, and so on. Demand is the guide length
per layer. The scripts for this stayed in the run folders and are not part
of the flow.

cong_head is the committed flow of b4_clean_route from an empty folder,
cong_head_h3 the same with the new band shares. The trials before them ran
on the flow as it stood before the clean-routing changes; their figures
compare with each other, not with these two.

Cause
-----

Usage over the whole die is low (33% of the tracks after the tree), and
the overflow lies in a few places. In cong_head, placed, 71 of the 117
overflowing edges and 117 of the 167 tracks are horizontal edges in
channel B, most of them at its east mouth beside the east gap (x 1,480 to
1,650 um), where the output unit's results come down the gap and turn east
into the output register, the holding register and ``u_obuf``'s write
port::

    channel B H    71 edges  117 tracks | output stage to obuf 52%, state store port 0 18%,
                                          other logic 13%, output unit 8%
    channel A H    20 edges   21 tracks | version lookup 60%, other logic 20%, state store port 0 17%
    channel A V     6 edges    6 tracks | version lookup 68%, other logic 20%, state store port 0 12%

Inside the 170 by 115 um east mouth the output stage to ``u_obuf`` asks for
83,000 um of guide on 697 nets, the output unit for 23,000 um and the state
store's port 0 for 14,000 um, mostly the parser's writes into bank3's
command register.

By layer, from the router's final report (tracks over capacity):

============ ========= ========= ========= =========
Database     met1      met2      met3      met4
============ ========= ========= ========= =========
Placed       83        32        58        0
After tree   154       82        93        0
============ ========= ========= ========= =========

met4 carries 21 to 23% of its capacity and has no overflow, so the met4
straps (49 pairs, 206 um of the 2,236 um width) do not limit the
channels.

Demand by group over the whole die (mm of guide):

===================================== ======== ========== ================
Group                                 Placed   After tree Share after tree
===================================== ======== ========== ================
Version lookup and sequencer          1,057    1,072      16.6%
Output unit                           1,047    1,047      16.2%
Other logic                           891      914        14.1%
Dot-product array                     845      816        12.6%
State store port 0                    710      693        10.7%
Clock nets                            303      439        6.8%
Output stage to ``u_obuf``            395      401        6.2%
Scan enable and chains                339      317        4.9%
Spare groups                          0        244        3.8%
Other SRAM pins                       220      189        2.9%
Clock gate enables (GATE, SCE)        41       178        2.8%
Bank port 1                           140      151        2.3%
All                                   5,987    6,460
===================================== ======== ========== ================

From placement to the tree the demand grows by 473 mm (8%): the clock
nets by 136 mm, the enable nets to the 709 gate copies by 137 mm, and the
spare groups bring 244 mm. Nets driven by buffers that repair inserted
carry 40 to 43% of all guide length, but these buffers split long nets
rather than add routes. Of the north banks' port 0 registers, 45 of the
64 command registers and 43 of the 48 constant-row registers sit in
channel A, under the banks' port 1 faces, so ``din0`` and ``dout0`` go
round the macros to the north faces: 91 nets and 20,000 um of vertical
guide in the 30 um east margin beside bank1 after the tree. That margin
overflowed with them only when the north margin was 42 um (cong_b76, 56
edges after the tree).

Fix
---

``floorplan(band_heights)`` goes from 36, 72, 56, 38 to 30, 66, 71, 34:
the north margin from 75.9 to 63.6 um (it holds 3.7% of its area in
cells), channel A from 151.8 to 139.8 um, channel B from 118.1 to 150.4 um
and the south margin from 80.1 to 72.0 um. A first trial with 20, 72, 76,
34 (cong_b76, north margin 42 um) cleared channel B as well, but then the
routes round bank1 to its port 0 face overflowed the east margin after the
tree. The outline, the macro columns and every other setting stay.

Before and after
----------------

Overflow under the band stage's adjustments is the band report's count
(edges / tracks) on the placed design, and the router's own count after
the tree. The route stage is the flow's global route after the tree and
the repairs, under its own adjustments (0.15, 0.1, 0 and 0); its count
decides whether the stage stops. WNS is mission mode at ss.

============= ====== ============= ============ ============ =========== ==========
Run           Seed   Placed        Channel B    After tree   Route stage Placed WNS
============= ====== ============= ============ ============ =========== ==========
cong_head     1      123 / 167     72 / 117     286 / 329    0 / 0       +1.052 ns
cong_head     2      341 / 333     32 / 45      456 / 509    1 / 1       +1.453 ns
cong_head     3      177 / 209     88 / 114     406 / 474    0 / 0       +1.216 ns
cong_head     4      158 / 216     103 / 158    not run      not run     +1.174 ns
cong_head     5      145 / 188     49 / 74      347 / 418    0 / 0       +1.404 ns
cong_head     6      156 / 201     61 / 72      317 / 354    0 / 0       +1.185 ns
cong_head_h3  1      73 / 88       7 / 7        179 / 194    0 / 0       +1.372 ns
cong_head_h3  2      86 / 85       6 / 7        193 / 207    0 / 0       +1.160 ns
cong_head_h3  3      59 / 68       3 / 3        201 / 223    0 / 0       +1.030 ns
cong_head_h3  4      60 / 65       6 / 7        not run      not run     +1.388 ns
cong_head_h3  5      89 / 96       3 / 3        190 / 205    0 / 0       +1.088 ns
cong_head_h3  6      96 / 129      5 / 5        not run      not run     +1.255 ns
============= ====== ============= ============ ============ =========== ==========

Over the six seeds the placed overflow falls from 123 to 341 edges (mean
183) to 59 to 96 (mean 77), channel B's from 32 to 103 edges to 3 to 7, and
the overflow after the tree from 286 to 456 edges (mean 362) to 179 to 201
(mean 191). Seed 4 stopped in both at the spare stage, and seed 6 in
cong_head_h3 (see below).

On the older flow, with 0.15 on met2 at the route stage, the old shares
left 0, 2, 1 and 9 edges over seeds 1 to 4, and the new ones 1, 0, 0 and 1
over seeds 2 to 5 (seed 1 stopped at the spare stage). With the old shares
the leftover edges lay at channel B's east mouth and at ``u_obuf``'s foot;
with the new ones only in a gcell column of 7 tracks on ``u_obuf``'s east
edge at its foot, crossed by the vertex pins' nets and the clock's branch
nets.

``make LAYOUT=build/runs/cong_final layout-reports global-route
detail-route`` with the committed scripts and the new shares reproduced
cong_head_h3's placement from an empty folder::

    global route: 0 gcell edges over capacity by 0 tracks, 0 more just full
    global route: slow setup WNS   0.586 ns, TNS     0.000 ns,     0 failing endpoints
    detail route: 0 violations left
    detail route: 0 antenna violations
    detail route: fast hold  WNS  -0.007 ns, TNS    -0.010 ns,     3 failing endpoints

Placed timing of cong_final, func at ss: WNS +1.372 ns, hold +0.286 ns.
After the tree, under the band stage's adjustments, channel B keeps 21
edges, and the rest lies in channel A and the middle slot round the
version lookup (see the record "cong_tables: placing the version tables").

What got worse, and what was not checked
----------------------------------------

The project's clock check at ss on extracted wires, which b4_clean_route
already failed with 0.719 ns of skew against 0.70, reads a little more
with the new shares. Each trial was routed in detail for it:

============= ========= ========= ========= =========
Skew at ss    Seed 1    Seed 2    Seed 3    Seed 5
============= ========= ========= ========= =========
cong_head     0.719 ns  0.624 ns  0.689 ns  0.686 ns
cong_head_h3  0.805 ns  0.683 ns  0.699 ns  0.708 ns
============= ========= ========= ========= =========

cong_final, built by make with the spare script of the latest commit,
reads 0.842 ns. In cong_head and cong_head_h3 at seed 1 the earliest sink
is a spare flop at 1.44 ns and the latest a functional register, at 2.17
and 2.24 ns. The check passes at tt and ff on cong_final.

All nine detailed routes ended with no violation. Six of them left hold
at ff up to 11 ps short on the router's own extraction (1 to 3 endpoints),
with the old shares and the new; sign-off's extraction was not run on
them.

About one run in three stopped in the spare stage with "chain N cannot be
traced past" a register, with the old and the new shares alike. In the
one examined (cong_head seed 4, ``u_ibuf.write_pointer[1]``) timing repair
had put an ``inv_1`` and a ``bufinv_16`` in the chain net, and the spare
script's ``inverting`` pattern takes ``bufinv`` for a buffer, so it finds
the next scan input inverted and stops.

Not run on the new floorplan: sign-off, fill and the GDS, the scan and
spare checks, equivalence, IR drop.

Outcome
-------

The new band shares were not adopted. The committed floorplan already
routes with no overflow under the route stage's own adjustments, with 0
violations after detailed routing (b4_clean_route), while the new shares
raised the clock skew at ss on extracted wires from 0.624 to 0.719 ns over
the seeds to 0.683 to 0.805 ns. The cause found here stays on record for
the next floorplan change: channel B's east mouth and the version tables.

Spare groups
============

The spare stage lays groups on a square grid over every placeable region,
adds three beside the adder tree and two beside the status snapshot
register, and adds groups wherever a point is still out of reach. A group
is two ``sdfrtp_1`` flops, two ``mux2_1``, ``nand2_1``, ``nor2_1``,
``and2_1``, ``or2_1``, ``xor2_1``, two ``inv_2``, ``a21oi_1`` and the
``conb_1`` that ties every input low (130.1 um2).

First placement
---------------

On the placed design of the first floorplan (2,008 by 1,507 um), a grid
sized for the specification's 3% of the cell area, with groups added for
reach, gave 110 groups and 3.35% as placed. After the clock tree and
timing repair the other cells had grown from 427,455 to 473,694 um2 and the
share fell to 3.06%. Aiming at 3.3% gave 115 groups, 3.19% after the tree,
with every instance within 90.8 um.

Final placement
---------------

The final floorplan is 2,236 by 1,676 um at 20% utilization, with wide
bands of few cells. There the 3.3% grid (170 um pitch) left cells over
100 um from a group, and groups added at the cells alone did not hold: on
the routed design nine cells that timing repair had put into empty rows
lay up to 134.7 um from a group. The stage now holds a 15 um lattice over
the rows to the reach as well as the cells, starts from the grid pitch at
which every point of a region is within the reach (129 um), and drops
grid groups that no cell or lattice point needs, as long as the share
stays at its aim.

The reach, not the share, then sets the count: 174 groups, 5.58% of the
placed cells and 5.08% of the routed ones. The spare flops are appended to
chains 0 to 6 by the strips that the scan stitch gave each chain, down one
half of the strip and back up the other, so that each chain still ends
beside its scan output. The scan stitch gave each chain 907 or 908 flops;
the spares add between 10 and 99 to each.

Lines from the spare check on the routed design (``make spare-check``)::

    spare check: 174 groups, 22832 um2, 5.08% of 449089 um2 of other standard cells
    spare check: measuring 41889 cells and 8 macros
    spare check: farthest instance 91.2 um from a group
    spare check: PASS

With a reach of 1 um (``make spare-check-test``) it fails as it must::

    spare check: FAIL, 41890 instances beyond 1.0 um, farthest u_array.g_operands_one.g_lane\[3\].u_gate.u_cell at 91.2 um

============================== ============= ============== ===============
Figure                         3.3%, cells   3.3%, cells    Reach, lattice
============================== ============= ============== ===============
Placement                      first         final          final
Groups                         115           135            174
Share as placed                3.50%         4.32%          5.58%
Share routed                   not routed    3.98%          5.08%
Farthest instance, routed      not routed    134.7 um       91.2 um
============================== ============= ============== ===============

The respin nets ``u_array.diffuse_not_positive`` and
``u_out.color_over_one`` and the flop ``u_apb.status_core[3]`` are still in
the routed design. The groups beside the adder tree stand at the centre of
the adder tree's cells rather than at those nets, and those beside the
status register at the centre of ``u_apb.status_core``.

r15 to r18: release 1.2's first release runs
=============================================

Each ran ``make signoff SIGNOFF_ARGS=--record`` in a worktree of its commit
with an empty build folder.

r15 (commit c785aed)
--------------------

The flow of trial h6 with its settings committed. The final DEF was
byte-identical to h6's. The base's sign-off ended::

    PASS  antenna      1 of 1 items passed
    PASS  electrical   28 of 28 items passed
    PASS  slack        66 of 66 items passed
    OPEN  goals        3 of 4 items passed
    SIGNOFF OPEN morwong_tnl (not signed off): 28 passed; open: goals

with setup +0.265 ns (func) at ss and hold +0.110 ns at ff. The floorplan
check on the routed design passed its bands (channel B 62.6% of 65%, slot
68.1% of 70%) and failed its scan item::

    check scan: FAIL 1 problems, first a scan_en net drives 28 pins

The scan enable tree was within the stitch's 24 pins a leaf through the
spares stage. The clock tree stage's repair then merged two of its leaves
(the tree was held against repair only while detailed placement repaired
setup), and the global route and ECO stages kept the merged leaf. Commit
3e94677 holds the tree against every later repair.

r16 (commit 3e94677)
--------------------

Stopped in the spares stage: the database refuses to connect a pin to a
held net (ODB-0373 on ``scan_en_level1_23``), and the spare flops take
their scan enable from the tree's leaves. Commit c90af22 releases a net's
hold around each such connection.

r17 (commit c90af22)
--------------------

Stopped after the ECO stage, by hand. After the clock tree, 13 leaves of
the scan enable tree drove 25 to 80 pins: each clock gate copy had taken
its gate's scan enable net, and until then repair had buffered those
leaves, which is how r15's 28-pin leaf came about: 23 flops and the
inputs of five repair buffers that took the copies off it. Commit 4578f0a
gives each copy the nearest leaf with room.

r18 (commit 4578f0a)
--------------------

Every leaf of the scan enable tree stayed within 24 pins, but held against
repair through every stage the tree broke the slew limit::

    FAIL  electrical   19 of 28 items passed
            fail slew/func/ss_100C_1v60: 514 pins over; worst scan_en_buffer546/A 3.22 ns (at most 0.5)

The stitch builds the tree by location with buffers at its levels, and
its long upper nets had always had repair's buffers. The run was stopped
in its DRC. Commit 230f19e frees the tree again after detailed placement,
as in release 1.1, and keeps the copies' own leaves, so that no leaf is
overloaded for repair to split. The release run r19 starts from that
commit.

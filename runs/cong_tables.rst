cong_tables: placing the version tables
=======================================

Once channel B was taller (cong_b76), most of the overflow left lies in
channel A and the middle slot round the version tables: the 448 written-row
mask bits of the seven delta slots, read by three 64-way lookups (the row
lookup of each sequencer context and the write-hit lookup of the port 0
row) and by the merge's selection of one slot's 64 bits. In cong_b76,
placed, the lookup and sequencer nets fill 243,000 um of guide in the
480 by 150 um of channel A under ``ucode_hi``, 53% of the demand there, and
make 47 to 91% of the net crossings at the overflowing edges of channel A
and the middle slot.

The placement of this cluster has two outcomes. In most runs the mask
registers sit in channel A under ``ucode_hi`` (cong_b76: x 829 to 1,215 um,
y 936 to 1,208 um). In others they sit in the gap between bank0 and
``ucode_hi`` and in channel A west of it (cong_p0 seed 3: x 563 to 1,077 um,
y 1,017 to 1,379 um), and the placed design overflows by 290 to 740
edges (cong_p0 seed 3: 362 tracks of them on the vertical edges of that
gap). Five ways of holding the cluster in its usual place were tried on
cong_b76, each for the reason given:

=============== ============================================= ====================== ==========
Run             Setting                                       Placed overflow        Placed WNS
=============== ============================================= ====================== ==========
cong_b76        none (reference, seeds 1, 2, 3)               63, 58, 95 edges       +1.207 ns
cong_tab        the 512 mask registers held in an array of     133, 200 (seeds 1, 2)  +1.144 ns
                one row a slot under ``ucode_hi`` during
                placement, to anchor the lookups
cong_fence      the mask registers fenced in 340 by 200 um     675                    +1.051 ns
                under ``ucode_hi``
cong_ca40       channel A under ``ucode_hi`` held to 40%       740                    +0.891 ns
                density, to spread the lookups' pins
cong_pad        three sites of padding on each side of the     73, 684 (seeds 1, 2)   +1.053 ns
                mask registers, for the same reason
cong_d55        placement density 0.55 in place of 0.62       99, 293 (seeds 1, 2)   +1.287 ns
=============== ============================================= ====================== ==========

The array stretched each slot's lookup over 450 um, and channel A
overflowed along it (117 and 170 edges). Inside the fence the mask
registers spread evenly, and channel A and the middle slot overflowed by
325 and 337 edges. With the 40% cap, with padding at seed 2 and with the
lower density at seed 2 the masks moved into the gap (median x 775 um),
which is the bad outcome. None is kept.

The cluster's demand belongs to the RTL: every mask bit has four readers,
and the lookups sit in the issue decision, which must close in one cycle.
A smaller reader, such as a written-row lookup kept beside the masks and
sending only a slot number to the sequencer, is a design change that this
work did not try.

Not checked: more seeds of each setting, and most trials after the tree
(cong_tab seed 1, cong_fence, cong_pad seed 2 and cong_d55 seed 2
stopped at the spare stage).

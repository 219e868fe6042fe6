# Morwong-TNL

Morwong-TNL is the transform-and-lighting engine of an automotive
instrument-cluster graphics SoC. It reads command packets from command
fetch on a 64-bit AXI4-Stream, keeps per-draw state in four renamed state
banks, runs per-vertex microcode that issues one dot product per cycle on
four multiplier lanes, and sends two 64-bit beats per vertex to rasterizer
setup. It is one flat block in sky130hd with eight SRAM macros from the kit,
closed at 12.0 ns (83.3 MHz) at ss, 1.60 V, 100 C. It ships in two
revisions: the base (revision 0) and a metal-only respin (revision 1) that
zeroes the specular term of a light whose diffuse dot product is not
positive and adds a sticky color-saturation flag to STATUS bit 3.

Release 2.2 is the latest release. It copies merged state rows two cycles
a row again and is laid out again in release 2.0's outline and pins. It
meets timing at 83.3 MHz and misses 10.0 ns by 0.085 ns, and the die area
stays open in both grades, as given below.

## Release 2.2

Release 2.2 is commit 8135620. Its worktree with an empty build folder ran
`make signoff SIGNOFF_ARGS=--record` (run r39, `runs/r39.rst`): synthesis,
the layout of the base at 10.0 ns on placement seed 3, its sign-off under
both grades' limits, the own checks, the respin, its sign-off under both
grades and own checks, the layer comparison, the views of both revisions and
the period scan. make printed `signoff: every step passed`; its exit status was not captured. Commits after 8135620 change documents,
records and the list of open items only. SRAM timing rests on the kit's
typical-only views, so every figure that involves the macros is an
estimate.

![Routed layout](doc/images/r39_layout.png)

The routed base of run r39 (release 2.2), in release 2.0's arrangement on
placement seed 3: the banks in the west and east columns, the microcode
SRAMs in a centre column over the logic slot, and the input and output
buffers beside the slot. The written-row mask registers were fenced in the
slot's north-west part while placing.

| Target | Requirement | Base, 83.3 MHz | Respin, 83.3 MHz | Base, 100 MHz | Respin, 100 MHz | Source |
|---|---|---|---|---|---|---|
| Core clock, ss 1.60 V 100 C | setup slack >= 0 at 12.0 ns, or at 10.0 ns | +0.920 ns (func), +5.192 ns (capture, shift) | +0.920 ns, +5.192 ns | -0.085 ns (func, 3 of 15,615 endpoints, missed), +3.192 ns (capture, shift) | -0.082 ns (func, 3 of 15,621, missed), +3.192 ns | sign-off |
| Hold, every corner | slack >= 0 | +0.097 ns at ff | +0.096 ns | +0.097 ns | +0.096 ns | sign-off |
| Respin's paths at 10.0 ns, flow's extraction | >= 0.2 ns (review J4) | | | | exponent +0.656 ns, diffuse copies +0.662 ns, flag +2.452 ns | respin stage |
| Merge of a written row | two cycles a row (review R2) | 894 cycles for seven 64-row versions | the same | the same | the same | bench `versions` |
| Position-only latency | <= 26 cycles | 24 cycles | 24 cycles | 24 cycles | 24 cycles | bench `latency` |
| Position-only throughput | <= 16.8 lane cycles | 16.0 (4.00 cycles at LANES 4) | 16.0 | 16.0 | 16.0 | bench `workload` |
| Two-light throughput | <= 100.8 lane cycles | 97.5 (24.37 cycles at LANES 4) | 97.5 | 97.5 | 97.5 | bench `workload` |
| Output stalls at LANES 4 | 0 cycles for 1 or 2, at most n + 1 for n | met for n of 1 to 10 at every offset | met | met | met | bench `backpressure` |
| Clock insertion | <= 3.5 ns | 3.16 ns at ss | as the base | 3.16 ns at ss | as the base | clock check on sign-off's parasitics |
| Clock skew | <= 0.7 ns | 0.33 ns at ss | as the base | 0.33 ns at ss | as the base | clock check on sign-off's parasitics |
| Clock-pin slew | <= 150 ps at tt, 0.2 ns at ss | 109 ps at tt, 185 ps at ss | as the base | 109 ps, 185 ps | as the base | clock check on sign-off's parasitics |
| Cells | about 38,000 | 31,388 at LANES 4 | 31,290 | as at 83.3 MHz | as at 83.3 MHz | synthesis |
| Outline | 4:3 | 2,090.7 x 1,566.7 um (1.334) | the same | the same | the same | floorplan check |
| Starting utilization | 46% | 28.1% (missed) | the same | the same | the same | floorplan check |
| Die area | <= 2.85 mm2 | 3.276 mm2 (missed) | the same | the same | the same | sign-off goal |
| Signal layers | met1 to met4 | met1 to met4, met5 supply only | the same | the same | the same | floorplan check, sign-off |
| Static IR drop | <= 3% per rail | 0.31% (VPWR), 0.29% (VGND) | 0.31%, 0.29% | 0.38%, 0.34% | 0.38%, 0.34% | sign-off |
| Power on the bench's workload | | 121.0 mW | 121.0 mW | 134.5 mW | 134.5 mW | sign-off |
| Spare cells | 3% of cell area, 100 um reach | 3.05%, farthest cell 82.7 um | the respin's cells from the spares | as at 83.3 MHz | as at 83.3 MHz | spare check |
| Scan | full scan, 8 chains | 8 chains shift correctly | 8 chains shift correctly | the same | the same | scan check |
| Slew, capacitance | within limits | within limits at every corner | within limits | within limits | within limits | sign-off |
| DRC, LVS, antennas | clean | clean | clean | clean | clean | sign-off |
| Band densities | channels <= 65%, slot <= 70%, margins <= 40% | channel A 60.7%, channel B 61.8%, slot 66.1%, south margin 35.7%, north margin 28.3% | as the base | as the base | as the base | floorplan check on the routed design |
| Equivalence | final netlist = own RTL | proved | proved (patched RTL) | the same netlist | the same netlist | equivalence, sign-off `equiv`, `rtl` |
| Metal-only respin | no change below mcon, no cell added or moved | | 0 cells added, moved or resized, 61 nets touched; nothing below mcon changed | | as at 83.3 MHz | layer comparison, sign-off `frozen` |

All four configurations end SIGNOFF OPEN, not PASS, so the block is not
signed off. The 83.3 MHz grade's two are open only on the outline. The
100 MHz grade's two are open on the outline and on setup in mission mode
at ss, by 0.085 ns in the base and 0.082 ns in the respin against release
2.1's 0.143 ns, and both revisions close every mode at 10.5 ns (`make
period-scan`). The floorplan check on the routed design passes every band.
Each miss is listed in `signoff/pending` with its figure.

The paths that miss 10.0 ns run from context 0's row register through the
issue decision into `ucode_lo`'s chip select (-0.085 ns), and from
`ucode_hi`'s read data, taken after the falling edge, into the row
registers of contexts 1 and 0 (-0.080 and -0.077 ns) (`runs/r39.rst`).

| Figure | Release 2.1 (r33) | Release 2.2 (r39) |
|---|---|---|
| Cells after synthesis | 30,916 | 31,388 |
| Global route, gcell edges over | 157 | 46 |
| Setup at ss after the last fixes, flow's extraction, 10.0 ns | -0.186 ns | -0.151 ns |
| Setup at ss, sign-off, 100 MHz limits | -0.143 ns | -0.085 ns |
| Setup at ss, sign-off, 83.3 MHz limits | +0.857 ns | +0.920 ns |
| Standard cells, routed | 549,089 um2 | 571,648 um2 |
| Power on the bench's workload, 83.3 MHz | 119.6 mW | 121.0 mW |
| South margin on the routed design | 43.0% | 35.7% |
| Shortest period at which both revisions close | 10.5 ns | 10.5 ns |

What release 2.2 changes (`runs/r39.rst`):

- A merge copies rows in pairs again: two reads from the delta slot, then
  their two writes to the base, two cycles a row while port 0 is otherwise
  free. A row whose write finds port 0 taken by a parser write or a
  constant read is held, up to two rows, and written in the next free
  cycle, so state packets and empty draws still never wait for a merge
  (specification, State). Seven 64-row merges with the command stream idle
  now end 894 cycles after the waiting vertex leaves, against about 1,340
  in release 2.1. The `versions` run times them (case `merge_rate`), and
  the check failed on release 2.1's RTL. The second hold slot adds 135
  registers.
- Global placement fences the 512 written-row mask registers in a box in
  the slot's north-west part and drops the fence once placed. Left free on
  the new netlist, the cluster settled by bank 1 or bank 2 on five seeds,
  and the global route overflowed 4,147 to 21,191 gcell edges, mostly on
  its lookups. The flow moves to placement seed 3.
- A partial blockage leaves 65% of the south margin's area to the placer,
  since the fence pushed logic south (43.3% after placement). The routed
  design now keeps every band within its limit.
- The layout reads a copy of the cell LEF that lists a contact on the
  SET_B port of the scan flops with set, which the kit's LEF leaves out.
  The router's own contact beside it made a cut longer than the DRC deck
  allows (run r36).
- The respin measures its chains to the spare inverter that it takes, not
  to the group's tie cell, and cures antennas with metal alone. On run
  r37 a chain's first stretch was 85 um and its net over the slew limit,
  and the antenna cure put in a diode. It also carries a product bit's
  ungated value to scan data pins that repair's repeaters fed up to six
  deep, where it looked one buffer deep before: on run r38 a pair of
  inverters on bit 22 left a scan chain of the respin open.

What stays open:

- 10.0 ns: missed by 0.085 ns in both revisions in mission mode at ss,
  listed for both revisions of the grade in `signoff/pending`.
- The die area and the starting utilization, as in release 2.0.
- The flow closes on one placement draw (seed 3 with the fence); other
  seeds were judged at the global route only.
- Channel B (61.8% of 65%) and channel A (60.7%) sit within five points
  of their limits, the slot (66.1% of 70%) within four.
- Sign-off's mutant run catches 29 of 30 mutants in the base and 28 in
  the respin. The survivors are release 2.0's: mutant 18 in the
  sequencer's write-slot lookup (both revisions) and mutant 16 in the
  multiplier's underflow test (the respin's draw), proved equal to the RTL
  (`make mutant-16`).

Scripts and patches that the layout no longer needs stay in the tree
outside the build and CI: `runs/trials/capture_clock_delay.patch` runs on
the last-fix stage at commit 134ac0e (release 2.0), `runs/trials/row_faces.patch`
(review K1) at commit 384e7ba, and `runs/trials/fix_room_undo.patch`, a
last-fix trial that was not kept, at commit 37ae551. `make
sequencer-equivalence` proves the sequencer equal to release 2.0's at
commit 384e7ba; from commit ff48e57 on the sequencer differs by design,
and the target fails as it must.

## Release 2.1

Release 2.1 is commit 1956eda. Its worktree with an empty build folder ran
`make signoff SIGNOFF_ARGS=--record` (run r33, `runs/r33.rst`): synthesis,
the layout of the base at 10.0 ns on placement seed 1, its sign-off under
both grades' limits, the own checks, the respin, its sign-off under both
grades and own checks, the layer comparison, the views of both revisions and
the period scan. make ended with one step failed, the floorplan check on the
routed design, on the south margin's density (below), and exited with status
2; every other sign-off and own-check step passed. Commits after 1956eda
change documents, records and the list of open items only. SRAM timing rests
on the kit's typical-only views, so every figure that involves the macros is
an estimate.

![Routed layout](doc/images/r33_layout.png)

The routed base of run r33 (release 2.1), in release 2.0's arrangement on
placement seed 1: the banks in the west and east columns, the microcode
SRAMs in a centre column over the logic slot, and the input and output
buffers beside the slot.

| Target | Requirement | Base, 83.3 MHz | Respin, 83.3 MHz | Base, 100 MHz | Respin, 100 MHz | Source |
|---|---|---|---|---|---|---|
| Core clock, ss 1.60 V 100 C | setup slack >= 0 at 12.0 ns, or at 10.0 ns | +0.857 ns (func), +5.938 ns (capture, shift) | +0.857 ns, +5.938 ns | -0.143 ns (func, 6 of 15,357 endpoints, missed), +3.938 ns (capture, shift) | -0.143 ns (func, 6 of 15,363, missed), +3.938 ns | sign-off |
| Hold, every corner | slack >= 0 | +0.095 ns at ff | +0.095 ns | +0.095 ns | +0.095 ns | sign-off |
| Respin's paths at 10.0 ns, flow's extraction | >= 0.2 ns (review J4) | | | | exponent +0.693 ns, diffuse copies +0.839 ns, flag +2.347 ns | respin stage |
| Position-only latency | <= 26 cycles | 24 cycles | 24 cycles | 24 cycles | 24 cycles | bench `latency` |
| Position-only throughput | <= 16.8 lane cycles | 16.0 (4.00 cycles at LANES 4) | 16.0 | 16.0 | 16.0 | bench `workload` |
| Two-light throughput | <= 100.8 lane cycles | 97.5 (24.37 cycles at LANES 4) | 97.5 | 97.5 | 97.5 | bench `workload` |
| Output stalls at LANES 4 | 0 cycles for 1 or 2, at most n + 1 for n | met for n of 1 to 10 at every offset | met | met | met | bench `backpressure` |
| Clock insertion | <= 3.5 ns | 3.17 ns at ss | as the base | 3.17 ns at ss | as the base | clock check on sign-off's parasitics |
| Clock skew | <= 0.7 ns | 0.42 ns at ss | as the base | 0.42 ns at ss | as the base | clock check on sign-off's parasitics |
| Clock-pin slew | <= 150 ps at tt, 0.2 ns at ss | 111 ps at tt, 190 ps at ss | as the base | 111 ps, 190 ps | as the base | clock check on sign-off's parasitics |
| Cells | about 38,000 | 30,916 at LANES 4 | 30,647 | as at 83.3 MHz | as at 83.3 MHz | synthesis |
| Outline | 4:3 | 2,090.7 x 1,566.7 um (1.334) | the same | the same | the same | floorplan check |
| Starting utilization | 46% | 28.1% (missed) | the same | the same | the same | floorplan check |
| Die area | <= 2.85 mm2 | 3.276 mm2 (missed) | the same | the same | the same | sign-off goal |
| Signal layers | met1 to met4 | met1 to met4, met5 supply only | the same | the same | the same | floorplan check, sign-off |
| Static IR drop | <= 3% per rail | 0.35% (VPWR), 0.31% (VGND) | 0.35%, 0.31% | 0.42%, 0.37% | 0.42%, 0.37% | sign-off |
| Power on the bench's workload | | 119.6 mW | 119.6 mW | 132.9 mW | 132.9 mW | sign-off |
| Spare cells | 3% of cell area, 100 um reach | 3.06%, farthest cell 84.1 um | the respin's cells from the spares | as at 83.3 MHz | as at 83.3 MHz | spare check |
| Scan | full scan, 8 chains | 8 chains shift correctly | 8 chains shift correctly | the same | the same | scan check |
| Slew, capacitance | within limits | within limits at every corner | within limits | within limits | within limits | sign-off |
| DRC, LVS, antennas | clean | clean | clean | clean | clean | sign-off |
| Band densities | channels <= 65%, slot <= 70%, margins <= 40% | channel A 62.5%, channel B 59.3%, slot 61.5%, south margin 43.0% (missed) | as the base | as the base | as the base | floorplan check on the routed design |
| Equivalence | final netlist = own RTL | proved | proved (patched RTL) | the same netlist | the same netlist | equivalence, sign-off `equiv`, `rtl` |
| Metal-only respin | no change below mcon, no cell added or moved | | 0 cells added, moved or resized, 61 nets touched; nothing below mcon changed | | as at 83.3 MHz | layer comparison, sign-off `frozen` |

All four configurations end SIGNOFF OPEN, not PASS, so the block is not
signed off. The 83.3 MHz grade's two are open only on the outline. The
100 MHz grade's two are open on the outline and on setup in mission mode
at ss, by 0.143 ns against release 2.0's 0.298 ns, and both revisions
close every mode at 10.5 ns (`make period-scan`). The floorplan check on
the routed design fails on the south margin, 43.0% against its 40%. Each
miss is listed in `signoff/pending` with its figure.

The paths that miss 10.0 ns run from `ucode_hi`'s read data, taken after
the falling edge, through the row's add into context 1's row registers
(-0.143 to -0.061 ns), and from context 0's row register into
`ucode_hi`'s address (-0.047 ns). The row-to-row path through the issue
decision, release 2.0's worst, is not among the misses that sign-off's
report lists (`runs/r33.rst`).

| Figure | Release 2.0 (r29) | Release 2.1 (r33) |
|---|---|---|
| Cells after synthesis | 30,231 | 30,916 |
| Global route, gcell edges over | 1,844 | 157 |
| Setup at ss after the last fixes, flow's extraction, 10.0 ns | -0.431 ns | -0.186 ns |
| Setup at ss, sign-off, 100 MHz limits | -0.298 ns | -0.143 ns |
| Setup at ss, sign-off, 83.3 MHz limits | +0.847 ns | +0.857 ns |
| Standard cells, routed | 548,466 um2 | 549,089 um2 |
| Power on the bench's workload, 83.3 MHz | 116.14 mW | 119.6 mW |
| Shortest period at which both revisions close | 10.5 ns | 10.5 ns |

What release 2.1 changes (`runs/fix_stage.rst`, `runs/r33.rst`):

- The sequencer reads the three-bit source field, so sources 4 to 7 give
  a zero B operand with no operand wait, and a vertex without normals
  presents zero normal words (specification, Microcode).
- The output buffer moves a held beat straight to its output register
  when nothing in the buffer precedes it, and keeps word 0 that lands on
  a stalled beat, so a stall of 1 or 2 cycles adds nothing to later
  vertices and a stall of n cycles at most n + 1 (interface, Stream
  backpressure against full buffers).
- A merge writes the base only in port 0 cycles that parser writes and
  constant reads leave free, holding a copied row until such a cycle, so
  state packets and empty draws never wait for a merge (interface,
  Requests that meet, and Empty draws).
- The bench has a test for each: the cases `zero_sources` and
  `no_normals`, written by the reference model and played by the `lights`
  run, a sweep of output stalls in the `backpressure` run, and the merge
  rounds in the `versions` run. Each failed on the RTL before its mend.
  The figures stay 24 cycles of latency and 4.00 and 24.37 cycles a
  vertex.
- From the work after release 2.0: the sequencer's row register takes
  candidates formed before the issue decision, with the grant as the last
  select; the two-stage adders add in their second stage; every signal
  pin is placed from `flow/pin_positions.txt`, written from release
  2.0's routed design, and the floorplan check fails on a moved pin; and
  the ECO stages hold each net that they lay again near its pins' span.
- The last-fix stage keeps its fixes where they were meant to stand: a
  cell that the legalizer moves over 40 um gets room made round it, and
  a fix that still lands far is undone. It sizes the drivers of nets over
  the slew limit, and a split gate copy takes its scan enable from the
  nearest leaf with room. On the row update's layout this took the stage
  from 34 slew violations and -1.016 ns to none and -0.620 ns at 10.0 ns.
  The take signal's driver now also gets its strongest drive and two
  spare groups, as `color_over_one`'s has.
- The layout runs on placement seed 1. On seed 2 the new netlist's ECO
  stage stopped on congestion along the west edge (run r31), where bank
  0's and bank 2's read data run to lanes 0 and 2 past the west column.

What stays open:

- 10.0 ns: missed by 0.143 ns in both revisions in mission mode at ss,
  listed for both revisions of the grade in `signoff/pending`.
- The south margin: 43.0% of its 40% on the routed design (37.4% after
  placement). Holding it while placing overflowed the global route by
  8,923 gcell edges at 30% and 2,344 at 33% (trials s30 and s33), against
  157, and at 33% the ECO stage ended at -2.536 ns at 10.0 ns with 94
  electrical violations, so the layout keeps it and `make signoff` ends
  with the floorplan check failed. Of the margin's growth after placement
  (6,455 um2), spare groups take 2,340 um2, repair's remapped cells
  2,077, clock gate copies 1,599 and the reset and clock trees 2,293,
  while its flat logic shrank by 1,829.
- The die area, as in release 2.0.
- Placement seed 2 no longer routes: its ECO stage stopped on congestion
  at the west edge (run r31). The layout closes on one placement draw.
- Sign-off's mutant run catches 29 of 30 mutants in the base and 28 in
  the respin. The survivors are release 2.0's: mutant 18 in the
  sequencer's write-slot lookup (both revisions), which delays an output
  beat by a cycle with the same data, found by simulation, and whose
  proof at the top ends without an answer; and mutant 16 in the
  multiplier's underflow test (the respin's draw), proved equal to the
  RTL (`make mutant-16`).
- Channel A (62.5% of 65%) sits within three points of its limit.

Scripts and patches that the layout no longer needs stay in the tree
outside the build and CI: `runs/trials/capture_clock_delay.patch` runs on
the last-fix stage at commit 134ac0e (release 2.0), and
`runs/trials/row_faces.patch` (review K1) at commit 384e7ba. `make
sequencer-equivalence` proves the sequencer equal to release 2.0's at
commit 384e7ba; from commit ff48e57 on the sequencer differs by design,
and the target fails as it must.

## Release 2.0

Release 2.0 is commit 134ac0e. It adds the SoC's faster bin: one layout,
built to 10.0 ns (100 MHz) in release 1.3's outline, pin sides and bands, and
signed off under the 100 MHz grade's limits and the 83.3 MHz grade's in
both revisions (`signoff/morwong_tnl_100.toml`,
`signoff/morwong_tnl_100_respin.toml` beside the 83.3 MHz grade's two).
The grade's constraints (`constraints/morwong_tnl_100_*.sdc`) differ from
the 83.3 MHz grade's only in the clock, the stream budgets and the reset
and crossing bounds (`doc/specification.rst`, "Speed grades").

Its worktree with an empty build folder ran `make signoff
SIGNOFF_ARGS=--record` (run r29, `runs/r29.rst`): synthesis, the layout of
the base at 10.0 ns on placement seed 2, sign-off under both grades, the
own checks, the respin, its sign-off under both grades and own checks,
the layer comparison, the views of both revisions and the period scan.
make printed `signoff: every step passed`; its exit status was not
captured, and a second `make signoff SIGNOFF_ARGS=--record` in the same
folder, which found every layout stage up to date, ran every sign-off and
own-check step again with the same figures and exited with status 0.
Commits after 134ac0e change documents, records and the list of open
items only. SRAM timing rests on the kit's typical-only views, so every figure that involves the macros
is an estimate.

The block meets the 83.3 MHz grade with more slack than release 1.3 and
misses 10.0 ns by 0.298 ns in mission mode at ss, on 2 endpoints of the
issue decision. On r29's parasitics both revisions close every mode at
10.5 ns (95.2 MHz), the shortest period in steps of 0.5 ns (`make period-scan`).

![Routed layout](doc/images/r29_layout.png)

The routed base of run r29 (release 2.0), in release 1.3's arrangement:
the banks in the west and east columns, the microcode SRAMs in a centre
column over the logic slot, the input and output buffers beside the slot,
and channel B between the slot and the middle tier.

| Target | Requirement | Base, 83.3 MHz | Respin, 83.3 MHz | Base, 100 MHz | Respin, 100 MHz | Source |
|---|---|---|---|---|---|---|
| Core clock, ss 1.60 V 100 C | setup slack >= 0 at 12.0 ns, or at 10.0 ns | +0.847 ns (func), +3.277 ns (capture, shift) | +0.847 ns, +3.276 ns | -0.298 ns (func, 2 of 14,724 endpoints, missed), +1.277 ns (capture, shift) | -0.299 ns (func, 2 of 14,730, missed), +1.276 ns | sign-off |
| Hold, every corner | slack >= 0 | +0.095 ns at ff | +0.096 ns | +0.095 ns | +0.096 ns | sign-off |
| Respin's paths at 10.0 ns, flow's extraction | >= 0.2 ns (review J4) | | | | exponent -0.159 ns, diffuse copies -0.255 ns (missed), flag +3.672 ns | respin stage |
| Position-only latency | <= 26 cycles | 24 cycles | 24 cycles | 24 cycles | 24 cycles | bench `latency` |
| Position-only throughput | <= 16.8 lane cycles | 16.0 (4.00 cycles at LANES 4) | 16.0 | 16.0 | 16.0 | bench `workload` |
| Two-light throughput | <= 100.8 lane cycles | 97.5 (24.37 cycles at LANES 4) | 97.5 | 97.5 | 97.5 | bench `workload` |
| Clock insertion | <= 3.5 ns | 3.31 ns at ss | as the base | 3.31 ns at ss | as the base | clock check on sign-off's parasitics |
| Clock skew | <= 0.7 ns | 0.51 ns at ss | as the base | 0.51 ns at ss | as the base | clock check on sign-off's parasitics |
| Clock-pin slew | <= 150 ps at tt, 0.2 ns at ss | 111 ps at tt, 189 ps at ss | as the base | 111 ps, 189 ps | as the base | clock check on sign-off's parasitics |
| Cells | about 38,000 | 30,231 at LANES 4 | 29,789 | as at 83.3 MHz | as at 83.3 MHz | synthesis |
| Outline | 4:3 | 2,090.7 x 1,566.7 um (1.334) | the same | the same | the same | floorplan check |
| Starting utilization | 46% | 28.1% (missed) | the same | the same | the same | floorplan check |
| Die area | <= 2.85 mm2 | 3.276 mm2 (missed) | the same | the same | the same | sign-off goal |
| Signal layers | met1 to met4 | met1 to met4, met5 supply only | the same | the same | the same | floorplan check, sign-off |
| Static IR drop | <= 3% per rail | 0.24% (VPWR), 0.25% (VGND) | 0.24%, 0.25% | 0.28%, 0.29% | 0.28%, 0.29% | sign-off |
| Power on the bench's workload | | 116.14 mW | 116.14 mW | 128.76 mW | 128.77 mW | sign-off |
| Spare cells | 3% of cell area, 100 um reach | 3.05%, farthest cell 83.6 um | the respin's cells from the spares | as at 83.3 MHz | as at 83.3 MHz | spare check |
| Scan | full scan, 8 chains | 8 chains shift correctly | 8 chains shift correctly | the same | the same | scan check |
| Slew, capacitance | within limits | within limits at every corner | within limits | within limits | within limits | sign-off |
| DRC, LVS, antennas | clean | clean | clean | clean | clean | sign-off |
| Band densities | channels <= 65%, slot <= 70% | channel B 63.7%, slot 69.5% | as the base | as the base | as the base | floorplan check on the routed design |
| Equivalence | final netlist = own RTL | proved (frozen RTL) | proved (patched RTL) | the same netlist | the same netlist | equivalence, sign-off `equiv`, `rtl` |
| Metal-only respin | no change below mcon, no cell added or moved | | 0 cells added, moved, resized or removed, 149 nets routed again; nothing below mcon changed | | as at 83.3 MHz | layer comparison, sign-off `frozen` |

All four configurations end SIGNOFF OPEN, not PASS, so the block is not
signed off. The 83.3 MHz grade's two are open only on the outline, as
release 1.3's were, now with +0.847 ns of setup against release 1.3's
+0.222 ns. The 100 MHz grade's two are open on the outline and on setup
in mission mode at ss, both listed in `signoff/pending` with their
figures. Every own check passes, and `make signoff` exits with status 0.

The path that misses runs from context 0's row register through the issue
decision to context 1's grant, and through the light offset's add into
context 1's row register (47 stages, `runs/r29.rst`): the issue decision
that review J2 names. It was
attacked three times, each with its record: the fetch address muxed at the
microcode macros and the read-conflict check taken off the version table,
with the placed reset tree, judged on two seeds (`runs/grade_rtl.rst`);
the layout on seed 2 with the crowded cells padded and the ECO stage's
marker rounds (`runs/r25.rst`); and sizing on the routed design in the
last-fix stage, which took the failing endpoints from 35 to 8 on the
flow's extraction (`runs/r28.rst`, `runs/r29.rst`). A later clock at the
two row registers was tried on r29's routed design and found no room under
the 3.5 ns insertion cap, since they sit at the latest end of the tree.

| Figure | Release 1.3 (r22) | 10.0 ns baseline, seed 1 (g0) | Release 2.0 (r29) |
|---|---|---|---|
| Placement before repair, at 10.0 ns | not measured | -8.754 ns, 1,372 endpoints | not measured |
| Global route, setup at ss | -0.256 ns at 12.0 ns (trial a2) | -1.305 ns | -0.561 ns |
| Gcell edges over at the global route | 819 | 2,695 | 1,844 |
| Detailed route and ECO markers | 0 | 96 left (g2s2, seed 2) | 0 |
| Setup at ss, sign-off, 100 MHz limits | | | -0.298 ns (func), met in capture and shift |
| Setup at ss, sign-off, 83.3 MHz limits | +0.222 ns | | +0.847 ns |
| Standard cells, routed | 517,737 um2 | | 548,466 um2 |
| Shortest period at which both revisions close | | | 10.5 ns |

What release 2.0 changes (`runs/g0_baseline.rst`, `runs/grade_rtl.rst`,
`runs/reset_tree.rst`, `runs/grade_routing.rst`, `runs/r25.rst`,
`runs/r28.rst`, `runs/r29.rst`):

- Each microcode port's fetch address is chosen at its macro among
  registered candidates, and the read-conflict check compares the port 0
  write address with the instruction's own lookup instead of reading the
  version table (review J2, J5). At the global route on seed 2 this took
  the slack from -1.29 to -0.50 ns. The version lookup is made again every
  cycle, and the pickup takes the vertex's own version with no cycle
  added, so the latency stays 24 cycles.
- A placed reset tree carries `rst_n` and the core synchronizer's output to
  every reset pin (review J3): 10.40 to 5.65 ns in capture mode at the
  global route; in r29 the reset meets the 10.0 ns bound in capture and
  shift with 1.277 ns to spare on sign-off's parasitics.
- The status snapshot bit and the diffuse-condition registers stand beside
  the logic that the respin joins them to (review J4).
- Clock gate copies hold six flops within 100 um.
- The layout runs on placement seed 2, pads the cells under the most
  crowded gcells before the global route's legalization, and the ECO stage
  routes markers again with the nets near them.
- A last-fix stage on the routed design (`flow/eco_fix.tcl`), on the
  flow's extraction: reset nets over their slew limit are released to
  repair; clock nets whose clock pins read over 0.19 ns take the next drive
  of their buffer or inverter, or a second copy of their clock gate (review
  H1, closed: 0.189 ns at most at ss on sign-off's parasitics); the cells of
  the paths within 0.02 ns of setup are sized one at a time where that
  gains; spare groups of logic cells go beside the drivers that the respin
  joins and where a cell lies farthest from a group, up to 3.05% of the
  other cells; `color_over_one`'s driver takes its strongest drive. Only new
  and resized cells move, and only their nets are routed again. The stage
  stops on any slew, load or fanout violation left.
- The respin carries the status handshake's take signal to the flag on a
  chain of spare inverters and starts a chain from a drive-1 cell within
  30 um, so that it has no slew, load or fanout violation.
- The version table's registered enables (review J1) cut the placement's
  failing endpoints but ended worse at the global route on both seeds, so
  they are not kept. The area recovery record now names the 448
  `u_state.mask` endpoints correctly, as the version table's masks.
- Test cases: the ring case's stale-pick tail (review J2), a version in
  delta slot 6 that leaves row 29 unwritten, and an arith draw at the
  multiplier's flush.

What stays open:

- 10.0 ns: missed by 0.298 ns (base) and 0.299 ns (respin) in mission mode
  at ss, listed for both revisions of the grade in `signoff/pending`.
- Review J4 at 10.0 ns: the respin's exponent paths and diffuse copies
  keep -0.159 and -0.255 ns on the flow's extraction, under the 0.2 ns
  asked for; on sign-off's parasitics they meet 10.0 ns. Sizing the
  exponent paths in the base did not route (`runs/r28.rst`).
- Placement seed 1 does not route at 10.0 ns: its detailed route leaves
  thousands of markers at the junction of channel A and the east column,
  and its ECO stage stops (run r28s1).
- The lanes, the output unit and the special-function unit were not
  rebalanced between their stages: the miss lies in the issue decision.
- Channel B (63.7% of 65%) and the slot (69.5% of 70%) sit within about a
  point of their limits.
- Sign-off's mutant run draws 30 mutants. In r29 the base's run catches
  29 and the respin's 28; the survivors are one in the sequencer's
  write-slot lookup (both revisions), which no reachable state tells apart
  by the argument in `runs/grade_rtl.rst`, without a proof, and one in the
  multiplier's underflow test (the respin's draw), which no input can tell
  apart.
- The pins: each signal pin keeps release 1.3's side, layer and edge
  range, but the pin placer, run on the grade's netlist at the floorplan,
  put 210 of the 237 at other places along their ranges, up to 248 um
  from release 1.3's pin table. The grade was to keep release 1.3's pins.
  Placing every pin from that table was tried (r30, r30s1): it doubled the
  global route's overflow on both seeds (4,073 and 5,369 gcell edges
  against 1,844 and 3,015) and took setup at the global route to -0.858 and -1.349 ns, against
  -0.561 and -0.070 ns, so it
  was not routed (`runs/r29.rst`). `doc/pin_table.rst` is now release 2.0's, and
  `doc/integration.rst` says so.
- The die area, as in release 1.3.

## Release 1.3

![Routed layout](doc/images/r22_layout.png)

The routed base of run r22 (release 1.3): the banks in the west and east
columns, the microcode SRAMs in a centre column over the logic slot, the
input and output buffers beside the slot, and channel B, 121 um tall,
between the slot and the middle tier.

Release 1.3 is commit 3a5671e. Its worktree with an empty build folder ran
`make signoff SIGNOFF_ARGS=--record` (run r22, `runs/r22.rst`): synthesis,
the layout of the base, its sign-off and the own checks, the respin, its
sign-off and own checks, the layer comparison and the views of both
revisions. make printed `signoff: every step passed` and exited with
status 0. Commits after 3a5671e change documents and records only. SRAM
timing rests on the kit's typical-only views, so every figure that
involves the macros is an estimate.

| Target | Requirement | Base (revision 0) | Respin (revision 1) | Source |
|---|---|---|---|---|
| Core clock, ss 1.60 V 100 C | 12.0 ns, setup slack >= 0 | +0.222 ns (func), +1.555 ns (capture, shift) | +0.222 ns (func), +1.554 ns (capture, shift) | sign-off |
| Hold, every corner | slack >= 0 | +0.113 ns at ff | +0.113 ns at ff | sign-off |
| Position-only latency | <= 26 cycles | 24 cycles | 24 cycles | bench `latency` |
| Position-only throughput | <= 16.8 lane cycles | 16.0 (4.00 cycles at LANES 4) | 16.0 | bench `workload` |
| Two-light throughput | <= 100.8 lane cycles | 97.5 (24.37 cycles at LANES 4) | 97.5 | bench `workload` |
| Clock insertion | <= 3.5 ns | 3.23 ns at ss | as the base | clock check on sign-off's parasitics |
| Clock skew | <= 0.7 ns | 0.50 ns at ss | as the base | clock check on sign-off's parasitics |
| Clock-pin slew at tt | <= 150 ps | 129.2 ps | 129.2 ps | sign-off |
| Cells | about 38,000 | 28,783 at LANES 4 (26,424 at LANES 2) | 28,895 | synthesis |
| Outline | 4:3 | 2,090.7 x 1,566.7 um (1.334) | the same | floorplan check, `[frozen]` |
| Starting utilization | 46% | 28.1% (missed) | the same | floorplan check |
| Die area | <= 2.85 mm2 | 3.276 mm2 (missed) | the same | sign-off goal |
| Signal layers | met1 to met4 | met1 to met4, met5 supply only | the same | floorplan check, sign-off |
| Static IR drop | <= 3% per rail, 6 mW per SRAM | 0.34% | 0.34% | sign-off |
| Spare cells | 3% of cell area, 100 um reach | 3.11%, farthest cell 93.5 um | 30 spare cells named by the stage, 5 of them flops | spare check |
| Scan | full scan, 8 chains | 8 chains shift correctly | 8 chains shift correctly | scan check |
| Slew, capacitance | within limits | within limits at every corner | within limits at every corner | sign-off |
| DRC, LVS, antennas | clean | clean | clean | sign-off |
| Band densities | channels <= 65%, slot <= 70% | channel B 60.4%, slot 66.4% | as the base | floorplan check on the routed design |
| Equivalence | final netlist = own RTL | proved (frozen RTL) | proved (patched RTL) | equivalence, sign-off `equiv`, `rtl` |
| Metal-only respin | no change below mcon, no cell added or moved | | 0 cells added, moved, resized or removed, 99 nets routed again; nothing below mcon changed | layer comparison, sign-off `frozen` |

Both sign-off configurations end SIGNOFF OPEN, not PASS, so the block is
not signed off. The one item open in `signoff/pending` is the outline: the
starting utilization is 28.1% and the die 3.276 mm2, against 46% and 2.85
mm2, now after five attempts. Every own check passes, and `make signoff`
exits with status 0.

Release 1.3 recovers area, and against release 1.2 it has:

| Figure | Release 1.2 (r20) | Release 1.3 (r22) |
|---|---|---|
| Die area | 3,275,532 um2 | 3,275,532 um2 |
| Starting utilization | 28.1% | 28.1% |
| Standard cells, routed (`make growth`) | 528,079 um2 | 517,737 um2 (-2.0%) |
| Growth over the scan-swapped netlist | 1.585 | 1.554 |
| Power on the bench's workload (sign-off) | 114.47 mW | 114.31 mW (-0.1%) |
| Setup at ss, func | +0.320 ns | +0.222 ns |

- After setup repair at the clock tree and on the global routes, the
  flow sizes down the cells of paths with slack and takes out buffers
  that are not needed (`repair_timing -recover_power`), while the cells of
  the respin's cones are held (`flow/area.tcl`). Every stage from placement
  on prints the cones' worst slack. The respin kept their slack: lane 2's
  exponent +1.128 ns, the diffuse copies +0.907 ns and the flag +1.913 ns
  at ss on the flow's extraction, against release 1.2's +1.110, +0.847 and
  +1.828 ns.
- Other cuts were tried and not kept (`runs/area_recovery.rst`): the
  layout tool's slack spending (it cannot be held off the respin's cones,
  and took 0.63 ns from lane 2's), repair by a few cells at a time (it
  repaired nothing), synthesis with the floorplan's or the placement's
  wires (more overflow), and synthesis for area (the same netlist). The
  transition limit stays at 0.5 ns, since the SDC cannot hold the SRAM
  pins apart from other nets (`runs/transition_limit.rst`).
- The outline was tried at 29%, on release 1.2's band shares and with
  channel A taller, on five placements: each overflowed global routing by
  819 to 2,380 gcell edges along channel A and the macro faces beside it,
  against 1,042 for release 1.1, and the one within that missed setup by
  0.52 ns there. 28.1% stays, and `signoff/pending` names this fifth
  attempt.
- The cut acts after placement, which stays release 1.2's. That placement
  starts timing repair at -4.816 ns and 811 failing endpoints, against
  -2.495 ns and 645 for release 1.1's (r14), so the review's rule that a
  cut start no further from closure than r14 (H3 in
  `doc/design_review.rst`) is unmet by the base that the cut keeps.
- The clock tree and its gate copies are release 1.2's (H1). Their
  slowest clock pin reads 129.2 ps at tt, within 150 ps, but 0.222 ns at
  ss on sign-off's parasitics, over the 0.2 ns that the review names for
  ss; release 1.2's tree has the same pin at 0.226 ns on the flow's
  extraction.
- Power fell by 0.1% only. Of sign-off's 114.3 mW, the SRAMs take 82.2 mW
  (48 mW of it the 6 mW for each macro that the configuration adds), the
  clock tree and its gates 18.2 mW, the flops 9.2 mW, and the other logic,
  where the recovery acts, 4.7 mW (`runs/trials/power_by_kind.py` on
  sign-off's table of instances).
- The flow closes on its own placement draw only. On a second placement
  seed the detailed route left violations after the ECO stage, 23 with
  the cut (trial a2s2) and 10 with release 1.2's flow (o28s2), so the cut
  does not decide which placement routes.
- On the way, the equivalence job now takes a `bufinv` cell as an inverter
  when it folds the clock gate copies, which the recovery's buffers in the
  scan enable tree needed (run r21).

The block's pins and supply are release 1.2's, and the pin table is
unchanged.

## Release 1.2

Release 1.2 is commit 19edd58. Its worktree with an empty build folder ran
`make signoff SIGNOFF_ARGS=--record` (run r20, `runs/r20.rst`): synthesis,
the layout of the base, its sign-off and the own checks, the respin, its
sign-off and own checks, the layer comparison and the views of both
revisions. Commits after 19edd58 change documents and records only. SRAM
timing rests on the kit's typical-only views, so every figure that
involves the macros is an estimate.

| Target | Requirement | Base (revision 0) | Respin (revision 1) | Source |
|---|---|---|---|---|
| Core clock, ss 1.60 V 100 C | 12.0 ns, setup slack >= 0 | +0.320 ns (func), +1.080 ns (capture, shift) | +0.320 ns (func), +1.080 ns (capture, shift) | sign-off |
| Hold, every corner | slack >= 0 | +0.113 ns at ff | +0.113 ns at ff | sign-off |
| Position-only latency | <= 26 cycles | 24 cycles | 24 cycles | bench `latency` |
| Position-only throughput | <= 16.8 lane cycles | 16.0 (4.00 cycles at LANES 4) | 16.0 | bench `workload` |
| Two-light throughput | <= 100.8 lane cycles | 97.5 (24.37 cycles at LANES 4) | 97.5 | bench `workload` |
| Clock insertion | <= 3.5 ns | 3.23 ns at ss | as the base | clock check on sign-off's parasitics |
| Clock skew | <= 0.7 ns | 0.50 ns at ss | as the base | clock check on sign-off's parasitics |
| Clock-pin slew at tt | <= 150 ps | 128.7 ps | 128.7 ps | sign-off |
| Cells | about 38,000 | 28,783 at LANES 4 (26,424 at LANES 2) | 28,895 | synthesis |
| Outline | 4:3 | 2,090.7 x 1,566.7 um (1.334) | the same | floorplan check, `[frozen]` |
| Starting utilization | 46% | 28.1% (missed) | the same | floorplan check |
| Die area | <= 2.85 mm2 | 3.276 mm2 (missed) | the same | sign-off goal |
| Signal layers | met1 to met4 | met1 to met4, met5 supply only | the same | floorplan check, sign-off |
| Static IR drop | <= 3% per rail, 6 mW per SRAM | 0.34% | 0.34% | sign-off |
| Spare cells | 3% of cell area, 100 um reach | 3.05%, farthest cell 93.5 um | 30 spare cells used, 5 of them flops | spare check |
| Scan | full scan, 8 chains | 8 chains shift correctly | 8 chains shift correctly | scan check |
| Slew, capacitance | within limits | within limits at every corner | within limits at every corner | sign-off |
| DRC, LVS, antennas | clean | clean | clean | sign-off |
| Band densities | channels <= 65%, slot <= 70% | channel B 61.0%, slot 68.1% | as the base | floorplan check on the routed design |
| Equivalence | final netlist = own RTL | proved (frozen RTL) | proved (patched RTL) | equivalence, sign-off `equiv`, `rtl` |
| Metal-only respin | no change below mcon, no cell added or moved | | 0 cells added, moved, resized or removed, 81 nets routed again; nothing below mcon changed | layer comparison, sign-off `frozen` |

Both sign-off configurations end SIGNOFF OPEN, not PASS, so the block is
not signed off. The one item open in `signoff/pending` is the outline: the
starting utilization is 28.1% and the die 3.276 mm2, against 46% and 2.85
mm2, after four attempts (`runs/floorplan_arrangements.rst`,
`runs/area_attempt.rst`); the bank port units stay a trial patch
(`runs/trials/bank_port_units.patch`). Every own check passes, and `make
signoff` exits with status 0.

Release 1.2 closed release 1.1's antenna marker and band miss at their
causes:

- Sign-off's antenna check does not always credit a driver's diffusion on
  a piece of wire into an SRAM pin, where the router's check does
  (`runs/antenna_macro_pins.rst`). No SRAM input now sits at the end of a
  long wire: after repair on the global routes, a far buffer or inverter
  that drives an SRAM input alone moves to the pin (220 of them), any
  other far driver gets a buffer at the pin (134), and later repair
  leaves those nets alone (`flow/macro_inputs.tcl`). The flow's last stage
  runs sign-off's antenna check over the whole design with the same LEFs
  and stops on any violation, for the base and the respin; run on a copy
  of release 1.1's routed design it stops on net113799.
- Channel B grew by 9 points from placement to the routed design, mostly
  at the clock tree stage (gate copies, the tree and its repair) for the
  logic at its five SRAM faces, while the north margin held 7.5% of its
  40% (`runs/channel_b_growth.rst`, `make growth`). Channel B took two
  rows of the 6.9 um macro grid from the north margin, and placement runs
  at 0.56 density, so that channel B ends at 61.0% and the slot at 68.1%.
  Holding either band below the placement density pushed its logic out
  and cost routing and timing (trials b50 to b70, h2, h3).
- On the way, the scan enable tree's leaves are kept within the stitch's
  24 pins after the clock tree, and the respin joins the scan data that a
  repair buffer on a gated bit drives to the bit's own net
  (`runs/r15_r18.rst`).

The block's pins moved with the bands: the command pins on the west edge
now lie from 432.8 to 598.7 um, and the scan and test pins on the north
edge shifted along it (`doc/pin_table.rst`).

Sign-off's power figure on the bench's workload is 114.5 mW for the base
(114.9 mW in release 1.1), with 528,100 um2 of standard cells against
522,600 on sign-off's count. The flow repeats exactly at its fixed
thread counts: trial h6 and run r15 gave byte-identical final DEF files,
and so did runs r19 and r20, whose base layout inputs are the same.

## Release 1.1

Release 1.1 is commit 5d988db. It holds both revisions of the block: the
frozen RTL and its testbench, the respin's RTL and bench patches, the
constraints of the three modes, every layout script, both sign-off
configurations, and the make rules that build the hand-off views (GDS, LEF
abstract, Liberty at ss, tt and ff, netlist, SPEF and SDC of each mode).
Its layout inputs are those of commit 0e0e14e, whose worktree with an empty
build folder ran `make signoff SIGNOFF_ARGS=--record` (run r14,
`runs/r14.rst`) through the base's sign-off and the own checks. Sign-off
found one antenna marker, which 5d988db lists in `signoff/pending`. At
5d988db, in the same folder, the base's sign-off, the own checks, the
respin and the views ran again (`make signoff-base signoff-checks
signoff-respin signoff-views`), with no layout stage to redo, and gave
every figure below. Commits after 5d988db change documents only. SRAM
timing rests on the kit's typical-only views, so every figure that
involves the macros is an estimate.

| Target | Requirement | Base (revision 0) | Respin (revision 1) | Source |
|---|---|---|---|---|
| Core clock, ss 1.60 V 100 C | 12.0 ns, setup slack >= 0 | +0.320 ns (func), +0.917 ns (capture, shift) | +0.320 ns (func), +0.917 ns (capture, shift) | sign-off |
| Hold, every corner | slack >= 0 | +0.114 ns at ff | +0.113 ns at ff | sign-off |
| Position-only latency | <= 26 cycles | 24 cycles | 24 cycles | bench `latency` |
| Position-only throughput | <= 16.8 lane cycles | 16.0 (4.00 cycles at LANES 4) | 16.0 | bench `workload` |
| Two-light throughput | <= 100.8 lane cycles | 97.5 (24.37 cycles at LANES 4) | 97.5 | bench `workload` |
| Clock insertion | <= 3.5 ns | 3.33 ns at ss | as the base | clock check on sign-off's parasitics |
| Clock skew | <= 0.7 ns | 0.64 ns at ss | as the base | clock check on sign-off's parasitics |
| Clock-pin slew at tt | <= 150 ps | 138.9 ps | 138.9 ps | sign-off |
| Cells | about 38,000 | 28,783 at LANES 4 (26,424 at LANES 2) | 28,895 | synthesis |
| Outline | 4:3 | 2,090.7 x 1,566.7 um (1.334) | the same | floorplan check, `[frozen]` |
| Starting utilization | 46% | 28.1% (missed) | the same | floorplan check |
| Die area | <= 2.85 mm2 | 3.276 mm2 (missed) | the same | sign-off goal |
| Signal layers | met1 to met4 | met1 to met4, met5 supply only | the same | floorplan check, sign-off |
| Static IR drop | <= 3% per rail, 6 mW per SRAM | 0.27% | 0.27% | sign-off |
| Spare cells | 3% of cell area, 100 um reach | 3.11%, farthest cell 88.5 um | 32 spare cells used, 5 of them flops | spare check |
| Scan | full scan, 8 chains | 8 chains shift correctly | 8 chains shift correctly | scan check |
| Slew, capacitance | within limits | within limits at every corner | within limits at every corner | sign-off |
| DRC, LVS, antennas | clean | DRC and LVS clean; 1 antenna marker (open) | DRC and LVS clean; the base's antenna marker (open) | sign-off |
| Equivalence | final netlist = own RTL | proved (frozen RTL) | proved (patched RTL) | equivalence, sign-off `equiv`, `rtl` |
| Metal-only respin | no change below mcon, no cell added or moved | | 0 cells added, moved, resized or removed, 69 nets routed again; nothing below mcon changed | layer comparison, sign-off `frozen` |

Both sign-off configurations end SIGNOFF OPEN, not PASS, so the block is
not signed off. Two items stand open in `signoff/pending` with their
figures and causes:

- The outline: the starting utilization is 28.1% and the die 3.276 mm2,
  against 46% and 2.85 mm2. Four attempts failed at 46%: three
  arrangements of the SRAMs overflowed global routing by at least 16,000
  gcell edges (`runs/floorplan_arrangements.rst`), and bank port units at
  each bank's port 0 face took the port 0 traffic off the tiers, but the
  grown logic spilled out of the slot, and no utilization from 46% down to
  29% routed within the release's overflow (`runs/area_attempt.rst`). The
  release keeps the 28.1% floorplan of release 1.0, and the bank port
  units stay a trial patch (`runs/trials/bank_port_units.patch`).
- One antenna marker: the met4 route into `ucode_lo`'s `addr0[0]` reaches
  a side-area ratio of 2,909 against 400 on sign-off's check, which the
  router's own check passes by crediting the driver's diffusion. Two
  diodes at the pin lowered it to 889 on a trial and did not clear it.

The project's floorplan check also fails on one band: channel B ends at
65.2% of its free area on the routed design against its 65% limit, while
the slot, at 68.0%, keeps within its 70%. The placement density that keeps
the slot within its limit leaves channel B just over its own
(`runs/r11_r13.rst`, `runs/r14.rst`). Every other own check passes.

Release 1.1 closed release 1.0's other misses at their cause: the flow now
extracts with the kit's rules of each corner and reads the SPEF back, its
estimates are fitted to that extraction (`runs/correlation.rst`), the
clock tree takes the north tier and channel A from the trunk
(`runs/clock_tree_1_1.rst`), long SRAM outputs are buffered at their pins,
and the ECO stage repairs slew and load on extracted wires.

`make signoff` exits with status 0 only if every step passes, and here
it exits non-zero on the floorplan check, which the summary after the runs
names. A sign-off run that ends OPEN counts as passed there, since every
open item stands in `signoff/pending`. The flow
repeats exactly at its fixed thread counts (8 for the layout, 4 for the
respin and the views): two runs from empty folders at commits a95281e and
73a9a4e gave byte-identical final DEF and netlist, as did two runs of the
backend from one placement, and a detailed route run again from one global
route gave a byte-identical database.

## Release 1.0

Release 1.0 is commit 1429b73, with the figures of run c3_final. Both
revisions ended SIGNOFF OPEN on the outline, the clock insertion (3.63 ns at
ss against 3.5), 51 slew pins at ss in the base and 57 in the respin (5 at
tt and 4 at ff), one SRAM output over its load limit at every corner, and
eight clock pins at 151.8 ps at tt. A later run of `make signoff` from a
clean checkout of 1429b73 passed 27 checks in the base and 28 in the
respin, and exited non-zero on the project's clock check.

## Using the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog RTL of the base, one module per file (`morwong_tnl` is the top) |
| `eco/` | The respin: RTL and bench patches, and the make include that applies them to a copy |
| `tb/` | Self-checking top-level testbench and SRAM simulation models |
| `model/` | Reference model of both revisions, microcode assembler and test-case generator |
| `tests/cases/` | Test inputs and expected outputs written by the model |
| `constraints/` | SDC for the modes `func`, `capture` and `shift` of each grade |
| `flow/` | Layout scripts, one per stage, and their make includes |
| `scripts/` | Own checks, reports and view writers that the sign-off command does not make |
| `signoff/` | Sign-off configurations of both revisions and both grades, locked limits and the list of open items |
| `tools/` | Everything that names the installed tools, with their versions |
| `doc/` | Specification, interface, design review and integration notes |
| `runs/` | Table of layout runs, trial settings and a record of each run that decided something |

The test command, which `.ci/run` calls, is:

    make ci

It runs the reference model on the test cases at both revisions, the
sign-off command's lock, design, bench, mutant and coverage checks, the
respin's bench, the bench at LANES 2 (with a test that two faults of the
array's second-pass operands fail it), the four-state reset checks, the layout flow through
detailed placement, an equivalence check of the placed netlist against the
RTL, a test of the equivalence job's folding of clock gate copies, the
early sign-off on the placed design under both grades and the floorplan and scan checks,
each own check once on a bad input. It takes about 10 minutes.
Other targets:

| Target | What it does |
|---|---|
| `make synth` | Synthesis at the slow corner into `build/synth/` |
| `make layout` | The layout flow through detailed placement |
| `make traffic` | Used pins on each macro face, and the nets through each free column of each macro tier on the placed design |
| `make traffic-route` | The tier table on the global routes, with the router's guides and usage across each tier's middle |
| `make traffic-final` | The tier table on the routed design, with its wires across each tier's middle |
| `make growth` | Standard-cell area by part at each layout stage, the growth over the netlist, and channel B's and the slot's growth by part |
| `make antenna-check` | Sign-off's antenna check over the final DEF, which the GDS waits for |
| `make face-cells` | Cells that feed or take only the macro faces beside each band |
| `make clock-check` | Clock insertion and skew at every corner (`CLOCK_PARASITICS=spef` on sign-off's parasitics) |
| `make clock-check-flow` | The same on the flow's own extraction |
| `make rc-fit` | Fits `flow/rc.tcl`, the estimates' wire figures, to the routed design's extraction |
| `make backend` | Spares, clock tree, routing, fill, the routed-design ECO, the last fixes on the routed design and GDS into `build/layout/` |
| `make respin` | The respin's sources, synthesis, spare-cell stage and GDS into `build/respin/` |
| `make views` | Hand-off views of the base (`REVISION=respin` for the respin) into `build/views/` |
| `make gds-compare` | Layer-by-layer comparison of the two GDS files |
| `make signoff` | Both revisions to GDS, the sign-off command on each under both grades' limits, the own checks, the comparison, the views and the period scan |
| `make period-scan` | Setup of both revisions at periods from 10.0 to 12.0 ns on sign-off's parasitics of the 100 MHz grade, and the shortest period at which every mode closes |
| `make placed-timing` | Slow-corner timing of the placed design in every mode |
| `make reference` | The reference model against every test case at both revisions |
| `make bench-lanes2` | The bench runs at LANES 2 in the four-state simulator, on a copy of the package; `make bench-lanes2-test` shows them failing on two faults |
| `tb/run.sh` | Every bench run in Verilator, outside the sign-off command |

`build/` holds every output. Make it a link to a cache folder before the
first build if you want outputs outside the checkout.

## Tools

The project needs the installed sign-off command (`signoff`, version 1.6d),
which is the project's sign-off, OpenROAD for pictures and for the final
antenna check, which runs sign-off's own check on the flow's DEF, KLayout for the
GDS merge and comparison, Verilator, Python 3 and the sky130A PDK with its
SRAM macros. The synthesis, layout, simulation and equivalence tools, their
versions and which step each runs are listed in `tools/README.rst`.

## Documents

- `doc/specification.rst`: the design, its formats, units, latency, floorplan, clock tree, spares, respin and test
- `doc/interface.rst`: ports, what happens where requests meet, and the two revisions
- `doc/integration.rst`: views, outline, pins, power, clocks, port budgets and test for chip integration
- `doc/design_review.rst`: faults found in the plan and the floorplan, their fixes and tests

r24 to r26: the release runs of the 100 MHz grade
=================================================

Three release runs laid the block out at 10.0 ns on placement seed 2, to
sign both revisions off under the 83.3 MHz and the 100 MHz grade's limits.
None of them ended with a layout that passes, so release 2.0 is not made.

r24
---

A worktree of commit a911908 with an empty build folder ran ``make signoff
SIGNOFF_ARGS=--record``. Its ECO stage left one met3 marker where more nets
crossed than there were tracks, and the run stopped. With the marker rounds
widened to the nets near a marker (b32ae38) the same worktree went on from
the ECO stage, routed clean and signed off, and failed on three counts:

- sign-off's electrical check, in all three modes: one reset line repeater's
  input at 0.517 ns, which the flow had held against repair;
- the spare check: 2.98% of the cells, under 3%, because repair at 10.0 ns
  grew the cells after the spare stage had sized its groups;
- the respin stage: no spare inverter within its first span of the diffuse
  register, whose nearest groups spend theirs on the exponent bits.

Its sign-off under the 100 MHz grade missed setup by 0.380 ns at ss in
mission mode, on 17 endpoints from a context's row register to a bank's
read address, and passed capture and shift with the reset tree. Under the
83.3 MHz grade setup was +0.848 ns. The own clock check on sign-off's
parasitics read 0.231 ns at the clock pins of one sequencer word's gate,
six flops over a half perimeter of 98 um. Commits a020f2c and 688e4a5
answer all four.

r25
---

A worktree of commit 688e4a5 with an empty build folder ran ``make signoff
SIGNOFF_ARGS=--record``. The changed spare groups and gate copies moved the
placement: the global route ended at -1.413 ns (one bank read into a lane
operand register; 127 endpoints), with 1,889 gcell edges over. The
detailed route left 255 markers at channel A's east end, which the ECO
stage's first reroute cleared. Its first repair round on extracted wires
then changed 1,191 nets, their routing left 1,343 markers, and taking the
nets near every marker off the global routes overflowed them, which
stopped the stage::

    eco: 1191 nets of new and resized cells to route again in round 1
    eco: 1343 violations left after repair round 1
    [ERROR GRT-0232] Routing congestion too high.

Commit 2508585 left setup repair out of the rounds, widened the marker
rounds only round a few markers and let their global routes go on past
overflow. Run again from the ECO stage, the first reroute and two marker
rounds cleared the 255 markers, but the repair round, with repair_design
and hold repair only, changed 661 nets and left 940 markers, and each
marker round after it left thousands (7,732, 10,646, 11,111, 11,036), so
the run was stopped. Commit 7eee6ee takes the last two changes back.

r26
---

r26 was r25 with the padding raised to two sites a side on the cells
under gcell edges three tracks over (``route(padding_sites)`` 2 and
``route(padding_overflow)`` 3, 1,598 cells under 1,093 gcells), in place of
one site under edges four tracks over. The global
route ended at -0.821 ns with 2,023 edges over, and the detailed route
left 23 markers. With 2508585's ECO stage the first reroute left 725
markers, the marker rounds cleared them to 0 at the third round, and the
first repair round's routing then left 6,710 and, after the rounds,
12,023. The run was stopped, and the setting was not kept.

r27
---

Main's last flow (commit 3ad4ff8: setup repair back in the ECO rounds, the
window's nets only round up to 50 markers, and the incremental global
routes stopping on overflow) ran from an empty folder through the ECO stage
on seed 2. Its layout up to the detailed route was r25's, figure for
figure, and its ECO stage went as r25's first did: the first reroute
cleared the 255 markers, the first repair round changed 1,191 nets and left
1,343 markers, and the first marker round, on their own 786 nets, left
8,470. The run was stopped there.

What is left
------------

Every layout of the grade that routes at all does so on seed 2, with the
crowded cells at channel A's east end padded, and the ECO stage's repairs
on extracted wires then crowd the same place again, since every change
there has to be routed through it. r24 closed it once, with 391 nets
changed in its first round, and r25 and r26 did not, with 661 to 1,191.
The causes that the records give are the traffic through channel A
between the sequencer and the version table in the middle and the east
banks, and the cells that timing repair at 10.0 ns adds there (8,400 of
15,800 um2 of cells in that corner are repair buffers in g2s2). A channel
A taller at the expense of the north margin, or the east banks' port 0
logic placed at their faces, are the next steps; neither was tried.

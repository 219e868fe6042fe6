Routing the 100 MHz grade
=========================

Once the fetch address and the reset tree had brought the global route
within about half a nanosecond of 10.0 ns (``grade_rtl.rst``), the routed
design became the limit. Every placement overflows global routing in
channel A in front of the east banks and where channel A meets the column
between the microcode macros and the east banks (x 1,270 to 1,470 um, y 990
to 1,110 um), because the sequencer's and the version table's nets to the
east banks cross there, and the detailed route leaves its markers at
exactly those places. This record gives each routed attempt.

========= ====================================== ========== ============== ============= =============
Run       Flow                                   Overflow   Detailed route ECO stage     WNS at 10 ns
                                                 (edges)    markers        markers       (flow, ns)
========= ====================================== ========== ============== ============= =============
g2s2      release 1.3's RTL, seed 2              1,309      137            96            not reached
tBs2      J2 and J5, seed 2                      1,656      1              1             -0.445 (DR)
r23       J2, J5, the reset tree, seed 1         2,979      3,315 (first   stopped       -0.243 (GR)
                                                            call)
c4s2      r23's flow on seed 2                   1,796      0              4 (repair     not reached
                                                                           round 2)
r24       c4s2 with the crowded cells padded     1,844      0              0 with the    -0.419
          and the ECO's marker rounds                                      marker rounds
r24s1     r24's flow on seed 1                   3,015      2,293          6,101         -0.518 (DR)
r25       r24 with more spares, gate copies      1,889      255            940 after     -1.413 (GR)
          within 70 um and the ECO's fixes                                 repair round
                                                                           1, then
                                                                           11,036
r25s1     r25's flow on seed 1                   2,944      3,146          stopped       -0.858 (GR)
r26       r25 with two sites of padding over     2,023      23             12,023 after  -0.821 (GR)
          edges three tracks over                                          repair round
                                                                           1
a12s1     r24's RTL and flow built to 12.0 ns,   993        0              0             -0.142 at
          seed 1                                                                         12.0 ns
========= ====================================== ========== ============== ============= =============

Seed 1 does not route at 10.0 ns with any of these flows: its first
detailed route call ends with thousands of markers, which the router
reports as "more nets than tracks" at the junction named above
(``1278.28 992.17`` to ``1386.83 1033.16`` in r23). Seed 2 routes, and the
release lays out on it (``place(seed)`` in ``flow/settings.tcl``).

Two changes helped seed 2 close in r24, though neither held for the
layouts after it (``r25.rst``):

- The cells under every gcell edge that the first global route overflows
  by four tracks or more, and under the gcells next to it, get one site of
  padding on each side before the global route stage legalizes them
  (1,083 cells under 667 gcells in r24). At equal passes of the detailed
  route's first call the markers fell by about half (1,099 against 1,974
  after three passes, and 10 against 517 at the end of the first call).
- The ECO stage routes the nets of each marker that a detailed route
  leaves again, with every net that has a wire near it, in a wider window
  each round. In r24 one met3 marker at (1,377, 1,102) stayed after its own
  two nets were routed again, and cleared once the 31 nets within 3 um of
  it were.

Building to the 83.3 MHz grade's constraints (a12s1) routes easily, with
993 edges over at the global route, but ends 0.142 ns short of 12.0 ns at
a bank's chip select, so it is no way round the grade's miss either.

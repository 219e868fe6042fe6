The 100 MHz grade's RTL and flow changes at the global route
=============================================================

Each change below was laid out at 10.0 ns on placement seeds 1 and 2 from
synthesis to the global route, in release 1.3's outline, and judged against
the baseline g0 (``runs/g0_baseline.rst``) by the setup slack and overflow
at the global route, the area, and the placement before repair. Figures at
ss in mission mode on the flow's estimates; TNS in ns; overflow in gcell
edges over the adjusted capacity; area in um2 at the global route.

================ =========================================== =========================== =========================== ================
Trial            Change                                      Seed 1 (WNS, TNS, ends,     Seed 2 (WNS, TNS, ends,     Cells
                                                             overflow, area)             overflow, area)             (synthesis)
================ =========================================== =========================== =========================== ================
g0               release 1.3's RTL and flow                  -1.305, -93.5, 269,         -1.653, -127.3, 392,        30,403
                                                             2,695, 553,363              1,195, 542,007
g2               respin registers beside their logic (J4),   not run                     -1.291, -113.1, 347,        30,403
                 six flops a gate copy (H1)                                              1,309, 544,375
t1               g2 and the version table's registered       -1.438, -132.9, 296,        -2.913, -488.9, 401,        31,636
                 enables (J1)                                4,019, 551,658              8,205, 565,168
t12              t1 and the fetch address muxed at the        -2.084, -74.0, 221,         -2.976, -724.1, 656,        30,941
                 microcode macros (J2, J5)                   3,476, 544,005              12,170, 557,356
tB               g2 and J2, J5 without J1                    -0.851, -51.7, 262,         -0.498, -0.9, 8,            30,239
                                                             2,964, 537,108              1,656, 528,966
tC               tB and the placed reset tree (J3)           -0.297, -4.2, 40,           -0.628, -5.6, 50,           30,239
                                                             2,618, 553,882              1,838, 547,675
tD               tC (final reset tree) and J1 with written   -0.817, -55.7, 245,         -3.083, -77.1, 186,         30,740
                 flags in place of the next masks            2,052, 535,636              2,088, 545,398
r23              tC with the final reset tree and the ECO    -0.243, -1.7, 25,           (c4s2, below)               30,239
                 marker rounds: the release                  2,979, 535,365
================ =========================================== =========================== =========================== ================

The fetch address (J2, J5)
--------------------------

Before the change the worst paths at the global route started at the port
0 write address ``u_state.command_addr`` and ran through the sequencer's
read-conflict check, which read the version table at the written row, into
the context rows, the microcode addresses and the bank read addresses. The
conflict check now compares the written row with each context's own lookup
and reads no table, and each microcode port's address is chosen among
registered candidates by a mux that is kept apart for that port
(``fetch_address_hi0`` and so on), so that only the grant crosses to the
macros. Against g2, seed 2 ended at -0.498 ns with 8 failing endpoints in
place of -1.291 ns and 347, and seed 1 at -0.851 ns, while synthesis
counted 164 fewer cells.

The version table (J1)
----------------------

Two forms were tried, both with the table's change edges kept (checked by
a shadow copy of release 1.3's table against the new one in every bench
run, which failed once on a deliberately broken copy). The first
registered a per-slot set select, a one-hot row select and a per-slot
retire predicted from the next cycle's masks. The second predicted the
retire from a per-slot written flag and the present merge search, which
synthesis counted 201 cells smaller with J2 beside it.

Both take the table out of the placement's failing endpoints, and the
second cuts the placement's TNS before repair by almost two thirds::

    tC seed 1:  placed endpoints: 1263 failing, worst slack -6.147 ns, TNS -1673.1 ns
                placed endpoints:   443 u_state.mask
    t3 seed 1:  placed endpoints: 813 failing, worst slack -2.764 ns, TNS -601.0 ns
                placed endpoints:    68 u_state.mask

After repair, though, neither form ended better at the global route on
either seed. The first raised the overflow on both seeds (t1, t12). The
second (tD) lowered it on seed 1 and raised it on seed 2, and ended 0.5
and 2.5 ns further from closure than tC. The paths that decide the global
route after repair are the issue decision's (context rows to the bank read
addresses), which the table does not feed, and the added registers and
their fan-out move the sequencer's cluster. The release keeps release
1.3's table, and the two forms stay in the history (commits f07bb07 and
4951b31, taken out by eeb6bc8).

The reset tree (J3)
-------------------

``runs/reset_tree.rst`` describes the tree. Against tB it brought the
capture arrival from 10.40 to 5.49 ns at the global route on seed 1 and
lowered the overflow on that seed. Its first form stopped the clock tree
stage on three placements, where the bypass mux's output (0.48 to 0.54 ns,
following the slew of its select input) and 500 to 700 um repeater lines
broke the tree's 0.45 ns check. The tree now checks and holds only the
nets that its own cells drive, leaves the mux's output to repair, carries
the mux's loads of its own polarity on a line of their own, and places its
line repeaters every 400 um.

Mutants
-------

Sign-off's mutant run draws 30 mutants of the RTL. With the grade's RTL
two survive, and no RTL was changed to remove either:

- ``rtl/tnl_float_mul.sv`` line 80, bit 6 of ``exponent_sum`` stuck at 1
  in ``exponent_sum < 9'd128``. A 9-bit sum is below 128 exactly when bits
  8 and 7 are clear, so bit 6 never changes the comparison; all 512 sums
  were checked by hand. The arith case gained a draw at exponent sums from
  2 to 129 on both of the multiplier's paths, which catches three nearby
  mutants that every bench run had missed (a carry path that never
  flushes, and both compare bits stuck).
- ``rtl/tnl_seq_lookup.sv`` line 52, bit 0 of ``write_slot`` stuck at 0 as
  the select of ``newest[write_slot]``. It can differ only when port 0
  writes a delta slot that a running vertex can see, and the parser writes
  only the open version's slot, which no running vertex can see, while a
  merge writes only the base. This is an argument from the RTL, not a
  proof, and the mutant stays listed.

The version case gained a version in delta slot 6 that does not write row
29 after an earlier version did, which caught the first registered-enable
form's surviving mutant (mask bit [6][29] set without a write), and the
ring case gained the stale-pick tail of review J2.

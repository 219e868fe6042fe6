respin_eco: the metal-only respin and the layer comparison
==========================================================

Run respin_c3 is release 1.0's respin. ``make signoff`` built it on the
routed base of run c3_final: the sources were patched in a copy by
``eco/rtl.patch`` and ``eco/bench.patch``, the patched RTL was synthesized
for the netlist checks and the equivalence hints, and ``flow/respin.tcl``
rewired spare cells of the routed base and routed the touched nets again.

On the release base
-------------------

The stage found the 131 spare groups by their kept tie nets and took the
groups nearest each change. It used 34 spare cells, 5 of them flops.

=================================== ====================================================
Change                              Spare cells
=================================== ====================================================
Lane 2 exponent bits 15 to 22       spare127, spare128, spare130 and spare131 beside the
                                    product registers: in each a nand2 and an a21oi (B1
                                    low) for two bits, their two inverters as drivers,
                                    and flop0 as a copy of the inverted diffuse flag
Input of the four copies            five spare inverters from ``u_array.diffuse_off[1]``
                                    in channel B, about 720 um
Color-saturation flag               spare76 beside the status register: flop0, mux0 and
                                    the or2
``color_over_one`` to the flag      six spare inverters over about 740 um
=================================== ====================================================

62 nets were touched, 32 of which had wires. The router left 0 violations
and the antenna check 0 violations. The stage's own timing on extracted
wires::

    respin: base slow lane 2 exponent: setup slack   1.283 ns
    respin: respin slow lane 2 exponent: setup slack   0.420 ns
    respin: respin slow diffuse copies: setup slack   0.549 ns
    respin: respin slow flag: setup slack   1.941 ns
    respin: respin: fast hold  WNS   0.110 ns, TNS     0.000 ns,     0 failing endpoints

The first try on this base planned two inverter chains to the copies, as
on the first pass's base, and the second found no path: the small spare
groups hold one inverter, and a chain may pass a group at both parities.
One chain now serves the four copies, and chains pass only groups with two
free inverters.

Sign-off and checks
-------------------

The respin's configuration ended OPEN on the same items as the base, and
its frozen check passed::

    SIGNOFF OPEN morwong_tnl_respin (not signed off): 27 passed; open: clocks, electrical, goals; not applicable: rebuilt, levels, faults, record
    PASS  frozen
    figures: cells_added 0, cells_moved 0, cells_resized 0, cells_removed 0, nets_rerouted 109

Setup is +0.240 ns in mission mode and +0.555 ns in the test modes at ss,
hold +0.083 ns at ff, DRC, LVS and antennas are clean, and the IR drop is
0.23%, all as in the base. The slew misses grow from 51 pins to 57 with
the rewired nets, and stay listed with the base's.

========================== ==========================================================
Check                      Result
========================== ==========================================================
Scan shift                 PASS, the base's eight chain lengths
Equivalence                EQUIVALENT to the patched RTL; NOT-EQUIVALENT to the frozen
                           RTL, as it must be
li1 mask                   PASS, 1,516,560 merged shapes in both, none different
Layer comparison           PASS, nothing below mcon changed
========================== ==========================================================

The layer-by-layer comparison of the two GDS files (``make gds-compare``)
reports::

    gds compare: PASS, nothing below mcon changed; changed: mcon (67/44, 3.053 um2, 0 texts), met1 (68/20, 165.345 um2, 0 texts), via (68/44, 10.759 um2, 0 texts), met2 (69/20, 414.588 um2, 0 texts), via2 (69/44, 9.720 um2, 0 texts), met3 (70/20, 361.198 um2, 0 texts), via3 (70/44, 4.320 um2, 0 texts), met4 (71/20, 328.209 um2, 0 texts); 100 s

``make gds-compare-test`` shows the comparison failing on a copy of the
base with one cell moved by 3 um and on a shape on an unknown layer, and
passing on the base against itself and on a copy with one added met2
shape.

The ``[frozen]`` table lists via4 and met5 as the layers that must stay,
because sign-off's frozen check takes its ``layers`` as the unchanged
ones. li1 cannot be listed, since every new mcon via carries a li1 square
that sign-off counts as a change; the li1 mask check above shows the
merged li1 unchanged.


First trial on the first pass's base
------------------------------------


This run made the metal-only respin of the routed and ECO'd base of run
b6_eco. The sources were patched in a copy by ``eco/rtl.patch``, which was
synthesized for the netlist checks, and the layout stage
``flow/respin.tcl`` rewired spare cells of ``build/layout/11_eco.odb``
and routed the touched nets again. No ``eco/bench.patch`` existed yet, so
the bench of the copy is the base's bench.

What the stage did
------------------

The stage found the 174 spare groups by their kept tie nets and took the
groups nearest each change. It used 39 spare cells, 5 of them flops, and
moved 30 pins of the base's logic.

=================================== ====================================================
Change                              Spare cells
=================================== ====================================================
Lane 2 exponent bits 15 to 22       groups spare6, spare170, spare171 and spare172 beside
                                    the product registers: in each a nand2 and an a21oi
                                    (B1 low) for two bits, their two inv_2 as drivers, and
                                    flop0 as a copy of the inverted diffuse flag
Input of the four copies            spare12 (both inverters), spare13, spare9, spare8 and
                                    spare5: two chains of three inverters from
                                    ``u_array.diffuse_off[1]``, 422 and 529 um
Color-saturation flag               spare86 beside the status register: flop0, mux0 and
                                    the or2
``color_over_one`` to the flag      inverter0 of spare72, 118, 117, 116, 115, 90, 89, 88,
                                    87 and 86: ten inverters over about 1,180 um
=================================== ====================================================

The 29 loads of the eight product nets moved to the gated nets
``u_array.specular_exponent[0..7]``, their scan data pins stayed on the
products, and the D pin of ``u_apb.status_core[3]`` moved from a tie net
to ``u_apb.color_saturation_flag``. ``build/respin/layout/reports/respin.txt``
lists every pin before and after. 70 nets were touched, of which 35 had
wires. The router left 0 violations and the antenna check 0 violations,
and the stage took 12 s.

Timing at its cause
-------------------

The first layout gated the bits with and2, mux2 and a nand2 with an
inverter, fed by one inverter of ``diffuse_not_positive`` beside its
register, 200 to 300 um away. Its own timing on extracted wires showed the
cause::

    respin: respin: slow setup WNS  -0.470 ns, TNS    -0.905 ns,     5 failing endpoints
    spare12_inverter0/Y    0.50    0.76   -0.26 (VIOLATED)
    spare170_mux1/X        0.50    0.65   -0.15 (VIOLATED)

The one inverter drove eight pins over about 550 um, and the and2_1 and
mux2_1 outputs drove the bits' loads, which lie on both sides of the
product registers. Three steps closed it: every bit got an inv_2 as its
driver behind a nand2 or an a21oi, chains of spare inverters took the
long wires, and, since a chain on the flag itself made it the adder's
latest input, each gate group got a flop that holds the inverted flag a
cycle after the flag register's own input. The copies reset low, which
gates lane 2 only while the array is empty.

========================================= =========== ===========
Setup slack, slow corner, stage's timing  Base        Respin
========================================= =========== ===========
Design WNS                                +2.209 ns   +2.208 ns
Paths through lane 2's product            +1.129 ns   +0.649 ns
Paths through the diffuse copies          no path     +0.630 ns
Paths into the flag                       no path     +3.158 ns
Hold WNS, fast corner                     +0.170 ns   +0.170 ns
Slew, capacitance, fanout violations      0           0
========================================= =========== ===========

Sign-off
--------

The quick sign-off (``make respin-signoff-quick``) passed structure,
placement, crossings, antenna, equiv, frozen, routing and rtl. Its goals
check could not judge the bench's figures, which a run without the bench
does not measure, and the die area stays open as for the base::

    PASS  frozen       6 of 6 items passed, 136 s
    PASS  rtl          7 of 7 items passed, 425 s
        note: not a full proof: 187 of 20034 compare points rest on 20000 random cycles
    ERROR goals        3 of 7 items passed, 0 s

The full sign-off (``make respin-signoff``, on four cores) took 22 minutes and ended::

    SIGNOFF FAIL morwong_tnl_respin (not signed off): 23 passed; failed: bench,
    coverage, mutants, gatesim, power, ir, goals, record

Every failure comes from the base's bench, which still reads STATUS bit 3
as reserved and expects the specular term of back-facing lights::

    fail run/test=arith,cases=cases: BENCH FAIL, after: 45937.3 ns  ERROR STATUS
    bit 3 reads 1; it is reserved in this revision

Power and IR drop need a passing workload run, the goals its figures, and
the record a row of ``runs/signoff.csv``, which needs a passing run. DRC,
LVS, slack, electrical, clocks, frozen, equiv and rtl passed.

======================== ================ ================
Figure                   Base (b6_eco)    Respin
======================== ================ ================
Setup, func, ss          +0.774 ns        +0.774 ns
Setup, lane 2 adder, ss  not taken        +0.845 ns
Hold, ff                 +0.093 ns        +0.093 ns
Clock skew (sign-off)    0.398 ns         0.399 ns
DRC, router violations   0, 0             0, 0
Cells changed            0                0
Nets rerouted            not taken        92
Wire length              2.3447 m         2.3491 m
======================== ================ ================

The worst setup path is the base's, an SRAM address path. The respin's
worst path runs from the copy flop ``spare6_flop0`` into
``u_pair_high.total[15]``.

Masks
-----

Sign-off's frozen check counts a li1 square in each new mcon via as a li1
change, so the configuration holds via4 and met5 and leaves li1 to
``make respin-masks``, which merges li1 over the whole hierarchy of both
GDS files: 1,509,752 merged shapes in each, none different. The same
comparison on mcon finds 183 differing shapes, as it must.

Equivalence
-----------

``make respin-equivalence`` proves the routed netlist equal to the patched
RTL::

    740 copies of clock gates folded into their originals, 0 kept
    5 flops named after the registers they hold
    Verdict: EQUIVALENT (exit 0)

Before the job folded the clock tree's copies of the clock gates, it ended
inconclusive on the respin's routed netlist and on the base's alike, with
1,117 registers without a partner. The base's routed netlist, proved with
the folding, is equal to the frozen RTL. ``make respin-equivalence-test``
proves the respin's netlist against the frozen RTL, which must fail, and
it does::

    Verdict: NOT-EQUIVALENT (exit 1)
    Found difference for PO: prdata[3] (index 0)

The scan check (``make respin-scan``) traces and shifts all eight chains
of the respin's netlist, with the base's lengths of 1019, 952, 923, 934,
917, 936, 1020 and 131 flops.

Not checked
-----------

The revision 1 bench (``make respin-bench``) runs the new behaviour at both
points, and the base's RTL fails those runs as it must
(``tb/respin_base_test.sh``). The copy
flops reset low, while ``diffuse_not_positive`` resets low too, so in the
first cycle after reset lane 2 is gated although the flag is low. The
array is empty then, which the bench has not shown. The setup slack of the
lane 2 paths in the base was not taken from sign-off, only from the stage's
own timing.

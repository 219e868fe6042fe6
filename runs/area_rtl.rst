area_rtl: bank port units at the state banks' port 0
====================================================

At 46% the microcode-column arrangement overflowed global routing on the
nets that must cross the north tier (356 against 255 tracks) and the middle
tier (293 against 255). Most of them came from the state banks' port 0
faces. The state store drove ``din0``, ``dout0``, ``addr0``, ``csb0`` and
``web0`` of all four banks from its central logic, 75 nets a bank, and the
merge's copy and the per-draw constants both went through ``dout0`` to the
centre and back.

The change below is kept as the patch ``runs/trials/bank_port_units.patch``
(RTL, file list and the respin bench patch's offset), which ``git apply``
puts on a copy of the repository. It did not become the base, because no
utilization above the release's routed with it (``runs/area_attempt.rst``),
so the frozen RTL, the specification and the interface stay as released.

In the patch each bank has its own port unit, ``u_state.u_port0`` to ``u_port3``
(module ``tnl_bank_port``), which holds the command register at the pins,
the write-data and address mux, parity generation and the constant word
register. A merge copies a word from the bank's own read data into the
unit's command register, so merge data stays at the face. Between the
central logic and the banks only these cross:

* the write bus: a select for each bank, write, address, load, copy,
  constant and parity-inject bits, and the two bus words (24 bits each,
  one for banks 0 and 2, one for banks 1 and 3);
* two constant lanes of 24 bits, lane 0 from ``u_port1`` and lane 1 from
  ``u_port3``. Each carries the first bank's word of a row and then the
  second's, so a row takes two cycles and the reads are two cycles apart.

The central copy of the write and address (``u_state.command_write``,
``command_addr``) is loaded at the edge that loads the units and still
drives ``port0_wr_valid/addr``, so the sequencer's conflict check is as
before. Microcode words now reach ``u_ucode_hi`` and ``u_ucode_lo`` over
the bus data (``write_bus_data``) in the cycle of ``ucode_wr_valid``. A
state row write waits for that cycle. The microcode's address, enables and
the context 1 fetch data stay as they were, since port 0 is also the fetch
port of context 1.

Results
-------

The nets are counted in the synthesized netlist. A bank's port 0 pins
before, and its unit's registers with the logic that feeds only them after,
count as the bank. Synthesis shares the parity trees and the select
decoding between units that take the same bus word, and builds buffer
trees on the selects, so the netlist counts lie above the 39 unit inputs
and 24 lane wires that the RTL has.

==================================== =========== ===========
Figure                               Before      After
==================================== =========== ===========
Cells (synthesis, macros included)   28,791      29,041
Registers                            6,484       6,609
Standard-cell area (um2)             292,674     297,784
Setup by synthesis' layout estimate  +0.05 ns    +0.04 ns
Nets, central logic to bank 0 / 1    75 / 75     74 / 80
Nets, central logic to bank 2 / 3    75 / 75     70 / 77
Nets, central logic to banks 0 and 1 140         107
Nets, central logic to banks 2 and 3 140         105
Nets, central logic to all four      270         147
``din0`` nets shared with the banks  0 of 64     40 of 64
small_draws, cycles per draw         24.00       24.09
Position-only, cycles per vertex     4.00        4.00
Two-light, cycles per vertex         24.37       24.37
Position-only latency, cycles        24          24
Mutants caught, all / control        29/30 20/20 29/30 20/20
Line / branch coverage               99.47/99.16 99.48/99.18
==================================== =========== ===========

The latest path that synthesis estimates is now the issue decision's,
from ``u_state.command_addr`` to a context's row register, at +0.04 ns.
The surviving mutant is the one of release 1.0, an input bit of an
exponent compare in the output unit that no input can show. Four of the
30 mutants drawn over all modules and two of the 20 in control logic fall
in the state store, one of them in the new unit (a parity bit, caught by
the viewport run).

The small_draws figure rises by 0.09 because its first draw takes 26
cycles instead of 24. The first merge reads a row in a gap between two
constant reads, which moves its later read pairs by one cycle, and the
last pair's writes meet the next state packet's first two row writes,
which wait. Every later draw takes 24 cycles as before. A stream of draws
gets one constant read every two cycles, six cycles a draw, as release 1.0
did, so two-vertex draws (eight issue cycles) keep their rate.

What was run
------------

``make bench`` (lock, design, bench, mutants and coverage), ``make
respin-bench``, ``make reference`` and ``make reset-known`` pass on the
changed RTL, with the testbench unchanged. The respin's RTL patch applies
as it stands, and its bench patch only moves by one line of
``design.json``. The equivalence proof ran on the synthesized netlist
(``EQCHECK_NETLIST=build/synth/synth.v``) and found it equivalent to the
RTL. The proof of the placed netlist, the layout, the crossing check on a
final netlist and gate simulation were not run. The tier crossings of the
placed trials are in ``runs/area_attempt.rst``.

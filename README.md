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

![Routed layout](doc/images/c3_final_layout.png)

The routed base of run c3_final: the banks in the west and east columns,
the microcode SRAMs in a centre column over the logic slot, and the input
and output buffers beside the slot.

## Release 1.0

Release 1.0 is the commit tagged `release-1.0`. It holds both revisions of
the block: the frozen RTL and its testbench, the respin's RTL and bench
patches, the constraints of the three modes, every layout script, both
sign-off configurations, and the make rules that build the hand-off views
(GDS, LEF abstract, Liberty at ss, tt and ff, netlist, SPEF and SDC of each
mode). The figures below come from runs c3_final (`runs/c3_final.rst`) and
respin_c3 (`runs/respin_eco.rst`). A worktree of commit 459217a with an
empty build folder ran `make signoff`, and after commit 1682ac1 added the
ECO's npc.2 swaps, which rerun only the ECO stage, `make signoff
SIGNOFF_ARGS=--record` ran again in the same folder. The commits after
1682ac1 change only documents, the descriptions of the open items and the
generated feed points and pin table. SRAM timing rests on the kit's
typical-only views, so every figure that involves the macros is an
estimate.

| Target | Requirement | Base (revision 0) | Respin (revision 1) | Source |
|---|---|---|---|---|
| Core clock, ss 1.60 V 100 C | 12.0 ns, setup slack >= 0 | +0.240 ns (func), +0.556 ns (capture, shift) | +0.240 ns (func), +0.555 ns (capture, shift) | sign-off |
| Hold, every corner | slack >= 0 | +0.083 ns at ff | +0.083 ns at ff | sign-off |
| Position-only latency | <= 26 cycles | 24 cycles | 24 cycles | bench `latency` |
| Position-only throughput | <= 16.8 lane cycles | 16.0 (4.00 cycles at LANES 4) | 16.0 | bench `workload` |
| Two-light throughput | <= 100.8 lane cycles | 97.5 (24.37 cycles at LANES 4) | 97.5 | bench `workload` |
| Clock insertion | <= 3.5 ns | 3.63 ns at ss (missed), 2.04 at tt, 1.35 at ff | as the base | clock check on sign-off's parasitics |
| Clock skew | <= 0.7 ns | 0.63 ns at ss, 0.35 at tt, 0.22 at ff | as the base | clock check on sign-off's parasitics |
| Cells | about 38,000 | 28,773 at LANES 4 (26,424 at LANES 2) | 28,773 | synthesis |
| Outline | 4:3 | 2,090.7 x 1,566.7 um (1.334) | the same | floorplan check, `[frozen]` |
| Starting utilization | 46% | 28.1% (missed) | the same | floorplan check |
| Die area | <= 2.85 mm2 | 3.276 mm2 (missed) | the same | sign-off goal |
| Signal layers | met1 to met4 | met1 to met4, met5 supply only | the same | floorplan check, sign-off |
| Static IR drop | <= 3% per rail, 6 mW per SRAM | 0.23% | 0.23% | sign-off |
| Spare cells | 3% of cell area, 100 um reach | 3.05%, farthest cell 84.0 um | 34 spare cells used, 5 of them flops | spare check |
| Scan | full scan, 8 chains | 8 chains shift correctly | 8 chains shift correctly | scan check |
| Slew, capacitance | within limits | 51 slew pins and 1 SRAM output over (missed) | 57 slew pins and 1 SRAM output over (missed) | sign-off |
| DRC, LVS, antennas | clean | clean | clean | sign-off |
| Equivalence | final netlist = own RTL | proved (frozen RTL) | proved (patched RTL) | equivalence, sign-off `equiv`, `rtl` |
| Metal-only respin | no change below mcon, no cell added or moved | | 0 cells added, moved, resized or removed, 109 nets routed again; nothing below mcon changed | layer comparison, sign-off `frozen` |

Both sign-off configurations end SIGNOFF OPEN, not PASS, so the block is
not signed off. Every miss stands in `signoff/pending` with its figure and
cause:

- The starting utilization is 28.1% and the die 3.276 mm2, against 46% and
  2.85 mm2. Three arrangements of the SRAMs were tried at 46%, and each
  overflowed global routing by at least 16,000 gcell edges. The chosen one
  routes at 28% and not at 30% (runs/floorplan_arrangements.rst).
- The clock's insertion is 3.63 ns at ss against 3.5 ns on sign-off's
  parasitics. Its skew, 0.63 ns, is within the limit.
- 51 pins of the base are over the 0.5 ns slew limit at ss on extracted
  wires, and one SRAM output carries 35.8 fF against 27.6 fF. Eight clock
  pins reach 151.8 ps of slew at tt against 150 ps.

Everything else passes: timing in every mode at every corner, DRC, LVS,
antennas, IR drop, equivalence of each revision's routed netlist with its
own RTL, the bench, coverage and mutants, and the project's scan, reset,
spare, floorplan and layer-comparison checks.

The RTL is frozen at commit e5f2ff2. The respin's RTL is the patch
`eco/rtl.patch` on a copy of it, and the respin's layout the stage
`flow/respin.tcl` on the routed base.

## Using the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog RTL of the base, one module per file (`morwong_tnl` is the top) |
| `eco/` | The respin: RTL and bench patches, and the make include that applies them to a copy |
| `tb/` | Self-checking top-level testbench and SRAM simulation models |
| `model/` | Reference model of both revisions, microcode assembler and test-case generator |
| `tests/cases/` | Test inputs and expected outputs written by the model |
| `constraints/` | SDC for the modes `func`, `capture` and `shift` |
| `flow/` | Layout scripts, one per stage, and their make includes |
| `scripts/` | Own checks, reports and view writers that the sign-off command does not make |
| `signoff/` | Sign-off configurations of both revisions, locked limits and the list of open items |
| `tools/` | Everything that names the installed tools, with their versions |
| `doc/` | Specification, interface, design review and integration notes |
| `runs/` | Table of layout runs, trial settings and a record of each run that decided something |

The test command, which `.ci/run` calls, is:

    make ci

It runs the reference model on the test cases at both revisions, the
sign-off command's lock, design, bench, mutant and coverage checks, the
respin's bench, the four-state reset checks, the layout flow through
detailed placement, an equivalence check of the placed netlist against the
RTL, the early sign-off on the placed design and the floorplan and scan
checks, each own check once on a bad input. It takes about 7 minutes.
Other targets:

| Target | What it does |
|---|---|
| `make synth` | Synthesis at the slow corner into `build/synth/` |
| `make layout` | The layout flow through detailed placement |
| `make traffic` | Used pins on each macro face, and the nets through each free column of each macro tier on the placed design |
| `make traffic-route` | The tier table on the global routes, with the router's guides and usage across each tier's middle |
| `make traffic-final` | The tier table on the routed design, with its wires across each tier's middle |
| `make growth` | Standard-cell area by part at each layout stage, and the growth over the netlist |
| `make backend` | Spares, clock tree, routing, fill, the routed-design ECO and GDS into `build/layout/` |
| `make respin` | The respin's sources, synthesis, spare-cell stage and GDS into `build/respin/` |
| `make views` | Hand-off views of the base (`REVISION=respin` for the respin) into `build/views/` |
| `make gds-compare` | Layer-by-layer comparison of the two GDS files |
| `make signoff` | Both revisions to GDS, the sign-off command on each, the own checks, the comparison and the views |
| `make placed-timing` | Slow-corner timing of the placed design in every mode |
| `make reference` | The reference model against every test case at both revisions |
| `tb/run.sh` | Every bench run in Verilator, outside the sign-off command |

`build/` holds every output. Make it a link to a cache folder before the
first build if you want outputs outside the checkout.

## Tools

The project needs the installed sign-off command (`signoff`, version 1.6d),
which is the project's sign-off, OpenROAD for pictures, KLayout for the
GDS merge and comparison, Verilator, Python 3 and the sky130A PDK with its
SRAM macros. The synthesis, layout, simulation and equivalence tools, their
versions and which step each runs are listed in `tools/README.rst`.

## Documents

- `doc/specification.rst`: the design, its formats, units, latency, floorplan, clock tree, spares, respin and test
- `doc/interface.rst`: ports, what happens where requests meet, and the two revisions
- `doc/integration.rst`: views, outline, pins, power, clocks, port budgets and test for chip integration
- `doc/design_review.rst`: faults found in the plan and the floorplan, their fixes and tests

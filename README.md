# Morwong-TNL

Morwong-TNL is the transform-and-lighting engine of an automotive
instrument-cluster graphics SoC. It reads command packets from command
fetch on a 64-bit AXI4-Stream, keeps per-draw state in four renamed state
banks, runs per-vertex microcode that issues one dot product per cycle on
four multiplier lanes, and sends two 64-bit beats per vertex to rasterizer
setup. It is one flat block in sky130hd with eight SRAM macros from the kit,
closed at 12.0 ns (83.3 MHz) at ss, 1.60 V, 100 C.

![Routed layout](doc/images/b4_clean_route_layout.png)

The routed layout of run b4_clean_route: three rows of SRAMs, the
sequencer, adder tree, special-function unit and output unit in the middle
slot, the lanes in the channel above it and the parser and state store in
the channel below.

## Targets

Figures come from commit ff9f308, rebuilt from an empty build folder and run
through the full sign-off and the project's own checks in run b6_eco
(`runs/b6_eco.rst`), with the RTL frozen at commit e5f2ff2. SRAM timing rests on the kit's typical-only views, so every
figure that involves the macros is an estimate.

| Target | Requirement | Measured | Source |
|---|---|---|---|
| Core clock, ss 1.60 V 100 C | 12.0 ns, setup slack >= 0 | +0.774 ns (func), +1.946 ns (capture, shift) | sign-off |
| Hold, every corner | slack >= 0 | +0.093 ns at ff | sign-off |
| Position-only latency | <= 26 cycles | 24 cycles | bench `latency` |
| Position-only throughput | <= 16.8 lane cycles | 16.0 (4.00 cycles at LANES 4) | bench `workload` |
| Two-light throughput | <= 100.8 lane cycles | 97.5 (24.37 cycles at LANES 4) | bench `workload` |
| Clock insertion | <= 3.5 ns | 2.17 ns at ss (own check), 2.71 ns mean arrival (sign-off) | clock check |
| Clock skew | <= 0.7 ns | 0.707 ns at ss (own check, missed), 0.398 ns (sign-off) | clock check |
| Cells | about 38,000 | 28,783 at LANES 4 (26,424 at LANES 2) | synthesis |
| Outline | 4:3 | 2,235.6 x 1,675.5 um (1.334) | floorplan check |
| Starting utilization | 46% | 20.1% (missed, see `signoff/pending`) | floorplan check |
| Signal layers | met1 to met4 | met1 to met4, met5 supply only | floorplan check, sign-off |
| Static IR drop | <= 3% per rail, 6 mW per SRAM | 0.07% | sign-off |
| Spare cells | 3% of cell area, 100 um reach | 5.09%, farthest cell 86.3 um | spare check |
| Scan | full scan, 8 chains | 8 chains shift correctly | scan check |
| DRC, LVS, antennas | clean | clean (one npc.2 marker cleared by ECO) | sign-off |

The sign-off command ends SIGNOFF PASS on the routed design, but the block is
not signed off, because three of the project's own targets are missed: the
starting utilization, the middle slot's density and the clock skew at ss. Every open item stands in `signoff/pending` with its figure and
cause. The metal-only respin has not been made yet.

The RTL is frozen at commit e5f2ff2. A later RTL change needs a reason from a
report, a review or a failing test.

## Using the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog RTL, one module per file (`morwong_tnl` is the top) |
| `tb/` | Self-checking top-level testbench and SRAM simulation models |
| `model/` | Reference model, microcode assembler and test-case generator |
| `tests/cases/` | Test inputs and expected outputs written by the model |
| `constraints/` | SDC for the modes `func`, `capture` and `shift` |
| `flow/` | Layout scripts, one per stage, and their make include |
| `scripts/` | Own checks and reports that the sign-off command does not make |
| `signoff/` | Sign-off configuration, locked limits and the list of open items |
| `tools/` | Everything that names the installed tools, with their versions |
| `doc/` | Specification, interface, design review and integration notes |
| `runs/` | Table of layout runs and a record of each run that decided something |

The test command, which `.ci/run` calls, is:

    make ci

It runs the reference model on the test cases, the sign-off command's lock,
design, bench and mutant checks, the layout flow through detailed placement,
an equivalence check of the placed netlist against the RTL, the early
sign-off on the placed design and the floorplan checks. Other targets:

| Target | What it does |
|---|---|
| `make synth` | Synthesis at the slow corner into `build/synth/` |
| `make cells` | Cell counts at LANES 4 and LANES 2 |
| `make layout` | The layout flow through detailed placement |
| `make placed-timing` | Slow-corner timing of the placed design in every mode |
| `make equivalence` | Equivalence of the last netlist of the flow with the RTL |
| `make bench` | Sign-off's bench checks in `build/signoff_bench` |
| `make backend` | Spares, clock tree, routing, fill, the routed-design ECO and GDS into `build/layout/` |
| `make signoff` | The whole design to GDS, the full sign-off and the own checks |
| `make reference` | The reference model against every test case |
| `tb/run.sh` | Every bench run in Verilator, outside the sign-off command |

`build/` holds every output. Make it a link to a cache folder before the
first build if you want outputs outside the checkout.

## Tools

The project needs the installed sign-off command (`signoff`, version 1.6d),
which is the project's sign-off, OpenROAD for pictures, Verilator, Python 3
and the sky130A PDK with its SRAM macros. The synthesis, layout,
simulation and equivalence tools, their versions and which step each runs
are listed in `tools/README.rst`.

## Documents

- `doc/specification.rst`: the design, its formats, units, latency and test
- `doc/interface.rst`: ports, and what happens where requests meet
- `doc/integration.rst`: outline, pins, power and clock for chip integration
- `doc/design_review.rst`: faults found in the plan, their fixes and tests

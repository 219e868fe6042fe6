# Morwong-TNL

Morwong-TNL is the transform-and-lighting engine of an automotive
instrument-cluster graphics SoC. It reads command packets from command
fetch on a 64-bit AXI4-Stream, keeps per-draw state in four renamed state
banks, runs per-vertex microcode that issues one dot product per cycle on
four multiplier lanes, and sends two 64-bit beats per vertex to rasterizer
setup. It is one flat block in sky130hd with eight SRAM macros from the kit,
closed at 12.0 ns (83.3 MHz) at ss, 1.60 V, 100 C.

![Placement](doc/images/placement.png)

FIGURE_CAPTION

## Targets

Figures come from commit FIGURE_COMMIT. SRAM timing rests on the kit's
typical-only views, so every figure that involves the macros is an
estimate.

TARGETS_TABLE

The block is not signed off. Every open item stands in `signoff/pending`
with its figure and cause.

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

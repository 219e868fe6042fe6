Clock tree for the 3.5 ns cap
=============================

The specification caps insertion delay at 3.5 ns and skew at 0.7 ns over
all sinks, SRAM clock pins included, at every corner. The slow corner
binds. The figures come from the project's clock check, with the SRAMs on
their typical view, so they are estimates.

Tree builder alone
------------------

On the first placement, built from the ``clk`` port with ``-max_skew
0.3``, the tree builder balanced gated and free sinks well, but its tree
was 10 to 13 stages deep, with many stages of one or two loads, and
reached 4.25 ns at ss. Its slowest path passed ten ``clkbuf_16`` before the
clock gate, each 0.25 to 0.5 ns at ss. Larger clusters and longer buffer
distances did not lower its insertion (4.43 and 4.84 ns).

With the placed trunk and ``-clk_nets`` on the hub and the gated nets, as
planned, it built three levels behind every clock gate even for 24 flops
(0.9 to 1.0 ns each), left the gated branches unbalanced against the rest,
and reached 6.5 ns. 43 of the 127 gated nets spread over more than 300 um
(up to 840 by 786 um), so a gate cannot drive its flops within the slew
limit without a tree of its own.

Designed tree
-------------

The tree is now built by script, and every sink sits the same number of
stages from the port:

* a trunk of two ``clkinv_16``, at the pin and halfway along the north
  margin and down the gap beside ``ucode_hi``, ending at the hub in the
  middle of the middle slot (1,944 um on the final floorplan);
* root buffers (``clkbuf_16``) at the hub, each feeding up to six hub
  inverters (``clkinv_16``) placed 40% of the way out towards their
  branches;
* branch inverters (``clkinv_16``), each at the middle of up to 16 loads
  within 300 um;
* one stage of loads: a clock gate, or a copy of it, beside each cluster
  of up to 8 of its flops, or a ``clkbuf_8`` leaf over up to 8 free sinks.
  The SRAM clock pins sit on these leaves with the flops.

Inverters carry the long wires because a clock buffer takes 0.1 to 0.2 ns
more a stage at ss. The trunk is therefore made of inverters where the
floorplan names ``clkbuf_16``. The wires between the root buffers, hub
inverters and branch inverters reach no register, so they are routed on
met3 and met4 with twice the width and spacing. The script then evens out
the leaves within each branch, the branches behind each hub inverter, and
the hub inverters, by stepping cells down in size and by delay cells in
front of early hub inverters, and holds every tree cell against later
repair. ``pclk`` gets the same kind of tree from its pin in the APB area.

On the final floorplan the tree has 12 root buffers, 70 hub inverters, 178
branch inverters and 598 leaves. A gate whose flops spread wider than a
cluster gets a copy beside each further cluster, so the 127 gates became
853 (709 copies on ``clk``, 17 on ``pclk``), all ``sdlclkp_4``. Each copy
takes its GATE and SCE inputs from the nets of the original.

Lines from the clock check on the built tree (``make clock-check
CLOCK_CHECK_DB=build/layout/8_cts.odb CLOCK_PARASITICS=placement``)::

    clock check: ss clk  insertion 3.353 ns, skew 0.564 ns over 6717 sinks (16 macro pins), slew up to 0.238 ns
    clock check: ss pclk insertion 1.139 ns, skew 0.141 ns over 131 sinks (0 macro pins), slew up to 0.177 ns
    clock check: tt clk  insertion 2.133 ns, skew 0.413 ns over 6717 sinks (16 macro pins), slew up to 0.148 ns
    clock check: ff clk  insertion 1.623 ns, skew 0.376 ns over 6717 sinks (16 macro pins), slew up to 0.111 ns

and on the global routes of the routed design (``CLOCK_PARASITICS=global_routing``)::

    clock check: ss clk  insertion 3.311 ns, skew 0.636 ns over 6717 sinks (16 macro pins), slew up to 0.247 ns
    clock check: tt clk  insertion 1.931 ns, skew 0.353 ns over 6717 sinks (16 macro pins), slew up to 0.154 ns
    clock check: ff clk  insertion 1.348 ns, skew 0.233 ns over 6717 sinks (16 macro pins), slew up to 0.115 ns

With an insertion limit of 1 ns (``make clock-check-test``) it fails at
every corner, as it must. On extracted wires, its default, it cannot run
on the routed design, whose seven shorts extraction refuses, so that check
fails (see the record of the final routing).

========================= ============= ============== =============== ===============
clk at ss                 Builder, port Builder, trunk Designed, first Designed, final
========================= ============= ============== =============== ===============
Insertion                 4.25 ns       6.46 ns        3.11 ns         3.35 ns
Skew                      0.28 ns       2.41 ns        0.45 ns         0.56 ns
Slowest edge at a sink    not measured  not measured   0.23 ns         0.24 ns
========================= ============= ============== =============== ===============

Timing repair then ran at the slow and the fast corner on the built tree,
with the flow constraints read again so that the port budgets follow it.
On the final floorplan, setup at ss went from -0.61 ns (25 endpoints) to
+1.15 ns, and hold at ff from -0.02 ns (2 endpoints) to +0.10 ns. The
repair rebuilt logic cones and resized most cells, which the respin script
must allow for.

Not checked: the equivalence of a netlist with the gate copies, and the
pulse width and duty cycle of the inverter trunk.
